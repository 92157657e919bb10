--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -36,7 +36,7 @@
   input  logic [15:0] ref_progress [8]
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h494C_4601;
+  localparam logic [31:0] BLOCK_ID = 32'h494C_4602;
 
   localparam logic [4:0] WORD_ID         = 5'h00;
   localparam logic [4:0] WORD_CTRL       = 5'h01;
@@ -191,8 +191,8 @@
   logic [12:0] height_q;
   logic [2:0]  ctu_log2_q;
   logic [1:0]  lag_q;
-  logic [2:0]  int_status_q;
-  logic [2:0]  int_enable_q;
+  logic [3:0]  int_status_q;
+  logic [3:0]  int_enable_q;
   logic        armed_q;
   logic        start_sent_q;
   logic        pin_reset_seen_q;
@@ -206,7 +206,7 @@
 
   logic        start_write;
   logic        soft_reset_write;
-  logic [2:0]  clear_mask;
+  logic [3:0]  clear_mask;
   logic        overrun_event;
   logic        start_ready;
   logic        start_send;
@@ -224,16 +224,18 @@
   logic        started_event;
   logic        done_event;
   logic        header_event;
+  logic        access_error_event;
 
   assign plain_write = phase_q == DATA_OKAY && write_q;
   assign checked_write = phase_q == DATA_WAIT && value_legal;
   assign start_write = plain_write && word_q == WORD_START && hwdata[0];
   assign soft_reset_write = plain_write && word_q == WORD_SOFT_RESET && hwdata[0];
-  assign clear_mask = plain_write && word_q == WORD_INT_STATUS ? hwdata[2:0] : 3'd0;
+  assign clear_mask = plain_write && word_q == WORD_INT_STATUS ? hwdata[3:0] : 4'd0;
   assign overrun_event = start_write && armed_live;
   assign started_event = status_valid && status_word[STATUS_WIDTH-2];
   assign done_event = status_valid && status_word[STATUS_WIDTH-3];
   assign header_event = status_valid && status_word[STATUS_WIDTH-4];
+  assign access_error_event = phase_q == DATA_ERROR;
 
   always_ff @(posedge hclk) begin
     if (!hreset_n) begin
@@ -243,14 +245,14 @@
       height_q <= 13'h438;
       ctu_log2_q <= 3'd6;
       lag_q <= 2'd1;
-      int_enable_q <= 3'd0;
+      int_enable_q <= 4'd0;
     end else begin
       if (plain_write && word_q == WORD_CTRL) begin
         enable_q <= hwdata[0];
         ctrl_written_q <= 1'b1;
       end
       if (plain_write && word_q == WORD_INT_ENABLE) begin
-        int_enable_q <= hwdata[2:0];
+        int_enable_q <= hwdata[3:0];
       end
       if (checked_write && word_q == WORD_PIC_WIDTH) begin
         width_q <= hwdata[12:0];
@@ -270,10 +272,10 @@
   // A new event wins over a W1C write to the same bit.
   always_ff @(posedge hclk) begin
     if (!hreset_n) begin
-      int_status_q <= 3'd0;
+      int_status_q <= 4'd0;
       irq <= 1'b0;
     end else begin
-      int_status_q <= (int_status_q & ~clear_mask) | {overrun_event, header_event, done_event};
+      int_status_q <= (int_status_q & ~clear_mask) | {access_error_event, overrun_event, header_event, done_event};
       irq <= |(int_status_q & int_enable_q);
     end
   end
@@ -388,8 +390,8 @@
       WORD_CTU_SIZE:   read_value = {29'd0, ctu_log2_q};
       WORD_LAG:        read_value = {30'd0, lag_q};
       WORD_STATUS:     read_value = {30'd0, armed_q, busy_q};
-      WORD_INT_STATUS: read_value = {29'd0, int_status_q};
-      WORD_INT_ENABLE: read_value = {29'd0, int_enable_q};
+      WORD_INT_STATUS: read_value = {28'd0, int_status_q};
+      WORD_INT_ENABLE: read_value = {28'd0, int_enable_q};
       WORD_PIC_COUNT:  read_value = {16'd0, pic_count_q};
       default:         read_value = word_q[4] ? {16'd0, filtered_q[word_q[2:0]]} : 32'd0;
     endcase
--- a/tb/ilf_tb.sv
+++ b/tb/ilf_tb.sv
@@ -401,6 +401,19 @@
     irq_before <= irq;
   end
 
+  // irq as it stands between edges, for checks of the edge at which it moves
+  logic    irq_settled = 1'b0;
+  realtime irq_high_from = -1.0;             // falling hclk edge that first saw irq high
+  realtime irq_low_from = -1.0;
+
+  always @(negedge hclk) begin
+    if (irq && !irq_settled)
+      irq_high_from = $realtime;
+    if (!irq && irq_settled)
+      irq_low_from = $realtime;
+    irq_settled = irq;
+  end
+
   always @(negedge hresetn)
     if (hclk_checks) begin
       #0.05;
@@ -541,6 +554,7 @@
   logic [31:0] model_ctu = CTU_SIZE_RESET;
   logic [31:0] model_lag = LAG_RESET;
   logic [31:0] model_int_enable = 32'd0;
+  logic        model_access_error = 1'b0;
 
   task automatic model_reset();
     model_ctrl = 32'd0;
@@ -549,6 +563,7 @@
     model_ctu = CTU_SIZE_RESET;
     model_lag = LAG_RESET;
     model_int_enable = 32'd0;
+    model_access_error = 1'b0;
   endtask
 
   function automatic bit is_register(logic [11:0] address);
@@ -582,7 +597,8 @@
       ADDR_PIC_HEIGHT: model_height = data & 32'h1FFF;
       ADDR_CTU_SIZE: model_ctu = data & 32'h7;
       ADDR_LAG: model_lag = data & 32'h3;
-      ADDR_INT_ENABLE: model_int_enable = data & 32'h7;
+      ADDR_INT_STATUS: if (data[3]) model_access_error = 1'b0;
+      ADDR_INT_ENABLE: model_int_enable = data & 32'hF;
       default: ;
     endcase
   endfunction
@@ -670,8 +686,11 @@
   endfunction
 
   function automatic void check_int_status(logic [31:0] value);
-    if (value[31:3] != 29'd0)
+    if (value[31:4] != 28'd0)
       fail($sformatf("INT_STATUS reads %h, unused bits set", value));
+    if (value[3] != model_access_error)
+      fail($sformatf("INT_STATUS.access_error reads %b, expected %b from the responses so far", value[3],
+                     model_access_error));
     if (value[1] && !header_error_allowed)
       fail("INT_STATUS.header_error is set, but every header was right");
     if (value[2] && !overrun_allowed)
@@ -711,6 +730,8 @@
                      (op_write[index] ? write_is_error(op_address[index], op_size[index], op_wdata[index]) :
                                         read_is_error(op_address[index], op_size[index]));
     check_response(index, error_expected);
+    if (error_expected)
+      model_access_error = 1'b1;
     if (op_select[index] && op_trans[index][1] && !error_expected) begin
       if (op_write[index] && op_apply[index])
         model_write(op_address[index], op_wdata[index]);
@@ -1247,10 +1268,47 @@
     ahb_read(address, value);
   endtask
 
+  // ACCESS ERROR FLAG
+  // One transfer between a clear of INT_STATUS.access_error and a read of INT_STATUS, back to back. With set_first
+  // a hole read sets the flag again before the transfer, so an OKAY transfer must leave it set.
+  task automatic flag_case(logic select, logic [1:0] trans, logic write, logic [11:0] address, logic [2:0] size,
+                           logic [31:0] data, bit error, bit set_first);
+    string kind;
+    op_count = 0;
+    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_INT_STATUS, 3'd2, INT_ACCESS_ERROR);
+    if (set_first)
+      op_add(1'b1, HTRANS_NONSEQ, 1'b0, 12'h030, 3'd2, 32'd0);
+    op_add(select, trans, write, address, size, data);
+    op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_INT_STATUS, 3'd2, 32'd0);
+    ahb_run();
+    kind = !select ? "unselected" : trans == HTRANS_IDLE ? "IDLE" : trans == HTRANS_BUSY ? "BUSY" : "NONSEQ";
+    if (op_rdata[op_count - 1][3] != (error || set_first))
+      fail($sformatf("INT_STATUS.access_error reads %b after the %s %s%s, expected %b", op_rdata[op_count - 1][3],
+                     kind, op_text(op_count - 2), set_first ? " with the flag set" : "", error || set_first));
+  endtask
+
+  task automatic okay_case(logic select, logic [1:0] trans, logic write, logic [11:0] address, logic [2:0] size,
+                           logic [31:0] data);
+    flag_case(select, trans, write, address, size, data, 1'b0, 1'b0);
+    flag_case(select, trans, write, address, size, data, 1'b0, 1'b1);
+  endtask
+
+  // irq is sampled at falling edges, so it moved at the rising edge half a cycle before the first sample.
+  function automatic void irq_edge_check(realtime sampled, realtime edge_time, string what);
+    realtime expected;
+    expected = edge_time + hclk_period / 2.0;
+    if (sampled < edge_time - hclk_period)
+      fail($sformatf("%s: irq did not move, expected at the edge of %0.3f ns", what, edge_time));
+    else if (sampled < expected - 0.01 || sampled > expected + 0.01)
+      fail($sformatf("%s: irq moved at %0.3f ns, expected at the edge of %0.3f ns", what, sampled - hclk_period / 2.0,
+                     edge_time));
+  endfunction
+
   task automatic test_ahb();
     logic [31:0] value;
     logic [31:0] sizes [12];
     int          earlier;
+    realtime     earlier_edge;
     power_up(1'b0);
 
     // RESET VALUES AND HOLES
@@ -1271,6 +1329,7 @@
     write_check(ADDR_CTRL, 32'h0);
     write_check(ADDR_INT_ENABLE, 32'hFFFF_FFF8);
     write_check(ADDR_INT_ENABLE, 32'hFFFF_FFFF);
+    write_check(ADDR_INT_ENABLE, INT_ACCESS_ERROR);
     write_check(ADDR_INT_ENABLE, 32'h5);
     write_check(ADDR_INT_ENABLE, 32'h0);
     sizes = '{32'd8, 32'd4096, 32'hFFFF_E100, 32'd0, 32'd4, 32'd12, 32'd4104, 32'h1FF8, 32'h1FFF, 32'hFFFF_E000,
@@ -1338,6 +1397,163 @@
     end
     ahb_write(ADDR_INT_ENABLE, 32'd0);
 
+    // ACCESS ERROR: KEPT AND CLEARED
+    read_expect(ADDR_INT_STATUS, INT_ACCESS_ERROR, "after the ERROR responses above");
+    ahb_write(ADDR_INT_STATUS, 32'd0);
+    read_expect(ADDR_INT_STATUS, INT_ACCESS_ERROR, "writing 0 to INT_STATUS");
+    ahb_write(ADDR_INT_STATUS, INT_PICTURE_DONE | INT_HEADER_ERROR | INT_START_OVERRUN);
+    read_expect(ADDR_INT_STATUS, INT_ACCESS_ERROR, "clearing the other bits of INT_STATUS");
+    ahb_write(ADDR_INT_STATUS, 32'hFFFF_FFF7);
+    read_expect(ADDR_INT_STATUS, INT_ACCESS_ERROR, "writing 1 to every bit of INT_STATUS but access_error");
+    ahb_write(ADDR_INT_STATUS, INT_ACCESS_ERROR);
+    read_expect(ADDR_INT_STATUS, 32'd0, "clearing access_error");
+
+    // ACCESS ERROR: EVERY ERROR SETS IT
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b0, 12'h030, 3'd2, 32'd0, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, 12'h03C, 3'd2, 32'h8, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b0, 12'h060, 3'd2, 32'd0, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b0, 12'h800, 3'd2, 32'd0, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, 12'hFFC, 3'd2, 32'h8, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_CTRL, 3'd0, 32'd0, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_CTRL, 3'd1, 32'd1, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_ID, 3'd3, 32'd0, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_PIC_WIDTH, 3'd1, 32'd64, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_INT_ENABLE, 3'd0, 32'hF, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_INT_STATUS, 3'd0, INT_ACCESS_ERROR, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_INT_STATUS + 12'd1, 3'd2, 32'd0, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_CTRL + 12'd2, 3'd2, 32'd1, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_INT_STATUS + 12'd3, 3'd2, INT_ACCESS_ERROR, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_ID, 3'd2, ID_VALUE, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_STATUS, 3'd2, 32'd0, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_PIC_COUNT, 3'd2, 32'd0, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_FILTERED, 3'd2, 32'd0, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_FILTERED + 12'd28, 3'd2, 32'd0, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_PIC_WIDTH, 3'd2, 32'd0, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_PIC_WIDTH, 3'd2, 32'd4104, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_PIC_HEIGHT, 3'd2, 32'd12, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_PIC_HEIGHT, 3'd2, 32'h1FF8, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_CTU_SIZE, 3'd2, 32'd3, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_CTU_SIZE, 3'd2, 32'd7, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_LAG, 3'd2, 32'd0, 1'b1, 1'b0);
+    flag_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_LAG, 3'd2, 32'd4, 1'b1, 1'b0);
+
+    // ACCESS ERROR: OKAY TRANSFERS LEAVE IT
+    for (logic [11:0] address = 12'h000; address <= 12'h05C; address += 12'd4)
+      if (is_register(address))
+        okay_case(1'b1, HTRANS_NONSEQ, 1'b0, address, 3'd2, 32'd0);
+    okay_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_CTRL, 3'd2, 32'd0);
+    okay_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_START, 3'd2, 32'd0);
+    okay_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_SOFT_RESET, 3'd2, 32'd0);
+    okay_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_PIC_WIDTH, 3'd2, 32'd64);
+    okay_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_PIC_HEIGHT, 3'd2, 32'd4096);
+    okay_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_CTU_SIZE, 3'd2, 32'd4);
+    okay_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_LAG, 3'd2, 32'd3);
+    okay_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_INT_STATUS, 3'd2, 32'h7);
+    okay_case(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_INT_ENABLE, 3'd2, 32'd0);
+    okay_case(1'b1, HTRANS_IDLE, 1'b0, 12'h030, 3'd2, 32'd0);
+    okay_case(1'b1, HTRANS_IDLE, 1'b1, ADDR_ID, 3'd0, 32'd0);
+    okay_case(1'b1, HTRANS_IDLE, 1'b1, ADDR_INT_STATUS, 3'd2, INT_ACCESS_ERROR);
+    okay_case(1'b1, HTRANS_BUSY, 1'b0, 12'h061, 3'd1, 32'd0);
+    okay_case(1'b1, HTRANS_BUSY, 1'b1, ADDR_LAG, 3'd2, 32'd0);
+    okay_case(1'b1, HTRANS_BUSY, 1'b1, ADDR_INT_STATUS, 3'd2, INT_ACCESS_ERROR);
+    okay_case(1'b0, HTRANS_NONSEQ, 1'b0, 12'h030, 3'd2, 32'd0);
+    okay_case(1'b0, HTRANS_NONSEQ, 1'b1, ADDR_STATUS, 3'd0, 32'd0);
+    okay_case(1'b0, HTRANS_NONSEQ, 1'b1, ADDR_INT_STATUS, 3'd2, INT_ACCESS_ERROR);
+    ahb_write(ADDR_INT_STATUS, INT_ACCESS_ERROR);
+
+    // ACCESS ERROR: CLEAR AND ERROR BACK TO BACK
+    // A clearing write completes in its data phase, and the next transfer takes ERROR no earlier than its own data
+    // phase, so one manager cannot make the two meet in one cycle. The rule that the event wins is checked at the
+    // two nearest cases instead: the clear right after an error, and an error right after the clear.
+    op_count = 0;
+    op_add(1'b1, HTRANS_NONSEQ, 1'b0, 12'h030, 3'd2, 32'd0);
+    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_INT_STATUS, 3'd2, INT_ACCESS_ERROR);
+    op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_INT_STATUS, 3'd2, 32'd0);
+    op_add(1'b1, HTRANS_NONSEQ, 1'b0, 12'h030, 3'd2, 32'd0);
+    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_INT_STATUS, 3'd2, INT_ACCESS_ERROR);
+    op_add(1'b1, HTRANS_NONSEQ, 1'b1, 12'h034, 3'd2, INT_ACCESS_ERROR);
+    op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_INT_STATUS, 3'd2, 32'd0);
+    ahb_run();
+    if (op_rdata[2] != 32'd0)
+      fail($sformatf("INT_STATUS reads %h after a clear right behind an ERROR response", op_rdata[2]));
+    if (op_rdata[6] != INT_ACCESS_ERROR)
+      fail($sformatf("INT_STATUS reads %h after an ERROR response right behind a clear", op_rdata[6]));
+
+    // ACCESS ERROR: IRQ
+    ahb_write(ADDR_INT_ENABLE, INT_PICTURE_DONE | INT_HEADER_ERROR | INT_START_OVERRUN);
+    earlier_edge = irq_high_from;
+    hclk_cycles(4);
+    if (irq || irq_high_from != earlier_edge)
+      fail("irq rose with access_error set and its enable clear");
+    ahb_write(ADDR_INT_ENABLE, 32'hF);
+    hclk_cycles(2);
+    irq_edge_check(irq_high_from, op_time[0] + hclk_period, "access_error enabled while set");
+    ahb_write(ADDR_INT_ENABLE, INT_PICTURE_DONE | INT_HEADER_ERROR | INT_START_OVERRUN);
+    hclk_cycles(2);
+    irq_edge_check(irq_low_from, op_time[0] + hclk_period, "enable of access_error cleared");
+    ahb_write(ADDR_INT_ENABLE, INT_ACCESS_ERROR);
+    ahb_write(ADDR_INT_STATUS, INT_ACCESS_ERROR);
+    hclk_cycles(2);
+    irq_edge_check(irq_low_from, op_time[0] + hclk_period, "access_error cleared");
+
+    // The flag is set at the edge that ends the first ERROR cycle, so the transfer right behind reads it, and irq
+    // follows at the next edge, where the response ends.
+    op_count = 0;
+    op_add(1'b1, HTRANS_NONSEQ, 1'b0, 12'h030, 3'd2, 32'd0);
+    op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_INT_STATUS, 3'd2, 32'd0);
+    ahb_run();
+    hclk_cycles(2);
+    if (op_rdata[1] != INT_ACCESS_ERROR)
+      fail($sformatf("INT_STATUS reads %h in the transfer right behind an ERROR response", op_rdata[1]));
+    irq_edge_check(irq_high_from, op_time[0], "hole read with access_error enabled");
+    ahb_write(ADDR_INT_STATUS, INT_ACCESS_ERROR);
+    hclk_cycles(2);
+    irq_edge_check(irq_low_from, op_time[0] + hclk_period, "access_error cleared after a hole read");
+    ahb_write(ADDR_LAG, 32'd0);
+    hclk_cycles(2);
+    irq_edge_check(irq_high_from, op_time[0], "LAG written with 0 and access_error enabled");
+
+    // ACCESS ERROR: HRESETN
+    // The flag and its enable are set and irq is high when hresetn falls in the first ERROR cycle of a hole read. The
+    // reset ends the response with OKAY at the next edge.
+    ahb_write(ADDR_INT_ENABLE, 32'hF);
+    hclk_cycles(2);
+    if (!irq)
+      fail("irq is low with access_error set and enabled");
+    op_count = 0;
+    op_add(1'b1, HTRANS_NONSEQ, 1'b0, 12'h030, 3'd2, 32'd0);
+    op_taken[0] = 1'b0;
+    @(negedge hclk);
+    fork
+      ahb_run();
+      begin
+        @(posedge hclk);
+        #(hclk_period / 2.0);
+        settle(1'b1, 1'b1);
+        assert_hclk_reset();
+      end
+    join
+    #(minimum_reset());
+    settle(1'b0, 1'b1);
+    release_hclk_reset();
+
+    // Address phases that end at the first two edges after the release meet the reset still held by the
+    // synchronizer, so these hole accesses are not taken and leave the flag clear.
+    op_count = 0;
+    op_add(1'b1, HTRANS_NONSEQ, 1'b1, 12'h030, 3'd2, 32'h8);
+    op_add(1'b1, HTRANS_NONSEQ, 1'b0, 12'hFFC, 3'd2, 32'd0);
+    op_taken[0] = 1'b0;
+    op_taken[1] = 1'b0;
+    ahb_run();
+    hclk_cycles(2);
+    read_expect(ADDR_INT_STATUS, 32'd0, "after hresetn and two hole accesses held off by it");
+    read_expect(ADDR_INT_ENABLE, 32'd0, "after hresetn");
+    if (irq)
+      fail("irq is high after hresetn");
+    hclk_cycles(12);
+    check_all_registers();
+    ahb_write(ADDR_INT_ENABLE, 32'd0);
+
     // INTERRUPTS FROM A PICTURE WITH A WRONG HEADER
     configure();
     header_error_allowed = 1'b1;
@@ -1354,8 +1570,16 @@
       fail("irq is low with picture_done set and enabled");
     ahb_write(ADDR_INT_STATUS, 32'd0);
     read_expect(ADDR_INT_STATUS, INT_PICTURE_DONE | INT_HEADER_ERROR, "writing 0 to INT_STATUS");
+
+    // Refused writes to INT_STATUS clear nothing and set access_error.
+    op_count = 0;
+    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_INT_STATUS, 3'd0, 32'hF);
+    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_INT_STATUS + 12'd2, 3'd2, 32'hF);
+    ahb_run();
+    read_expect(ADDR_INT_STATUS, INT_PICTURE_DONE | INT_HEADER_ERROR | INT_ACCESS_ERROR,
+                "non-word and unaligned writes of 1s to INT_STATUS");
     ahb_write(ADDR_INT_STATUS, INT_PICTURE_DONE);
-    read_expect(ADDR_INT_STATUS, INT_HEADER_ERROR, "clearing picture_done");
+    read_expect(ADDR_INT_STATUS, INT_HEADER_ERROR | INT_ACCESS_ERROR, "clearing picture_done");
     hclk_cycles(2);
     if (irq)
       fail("irq stays high after picture_done was cleared");
@@ -1364,11 +1588,13 @@
     if (!irq)
       fail("irq is low with header_error set and enabled");
     ahb_write(ADDR_INT_STATUS, INT_HEADER_ERROR);
-    read_expect(ADDR_INT_STATUS, 32'd0, "clearing header_error");
+    read_expect(ADDR_INT_STATUS, INT_ACCESS_ERROR, "clearing header_error");
     header_error_allowed = 1'b0;
     hclk_cycles(2);
     if (irq)
       fail("irq stays high after header_error was cleared");
+    ahb_write(ADDR_INT_STATUS, INT_ACCESS_ERROR);
+    read_expect(ADDR_INT_STATUS, 32'd0, "clearing access_error after the picture");
     ahb_read(ADDR_PIC_COUNT, value);
 
     // START WHILE ARMED
--- a/tb/ilf_tb_pkg.sv
+++ b/tb/ilf_tb_pkg.sv
@@ -28,7 +28,7 @@
   localparam logic [11:0] ADDR_PIC_COUNT  = 12'h02C;
   localparam logic [11:0] ADDR_FILTERED   = 12'h040;
 
-  localparam logic [31:0] ID_VALUE          = 32'h494C4601;
+  localparam logic [31:0] ID_VALUE          = 32'h494C4602;
   localparam logic [31:0] PIC_WIDTH_RESET   = 32'h780;
   localparam logic [31:0] PIC_HEIGHT_RESET  = 32'h438;
   localparam logic [31:0] CTU_SIZE_RESET    = 32'h6;
@@ -39,6 +39,7 @@
   localparam logic [31:0] INT_PICTURE_DONE  = 32'h1;
   localparam logic [31:0] INT_HEADER_ERROR  = 32'h2;
   localparam logic [31:0] INT_START_OVERRUN = 32'h4;
+  localparam logic [31:0] INT_ACCESS_ERROR  = 32'h8;
 
   localparam logic [1:0] HTRANS_IDLE   = 2'b00;
   localparam logic [1:0] HTRANS_BUSY   = 2'b01;
