// In-loop filter top level: row ports, scheduler, filter pipeline, register block and row counters.
`ifndef ILF_LANES
`define ILF_LANES 16
`endif

module ilf #(
  parameter int LANES = `ILF_LANES
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         hclk,
  input  logic         core_rst_n,
  input  logic         hresetn,

  // ROW PORTS
  input  logic         row0_valid,
  input  logic [271:0] row0_data,
  output logic         row0_ready,

  input  logic         row1_valid,
  input  logic [271:0] row1_data,
  output logic         row1_ready,

  input  logic         row2_valid,
  input  logic [271:0] row2_data,
  output logic         row2_ready,

  input  logic         row3_valid,
  input  logic [271:0] row3_data,
  output logic         row3_ready,

  input  logic         row4_valid,
  input  logic [271:0] row4_data,
  output logic         row4_ready,

  input  logic         row5_valid,
  input  logic [271:0] row5_data,
  output logic         row5_ready,

  input  logic         row6_valid,
  input  logic [271:0] row6_data,
  output logic         row6_ready,

  input  logic         row7_valid,
  input  logic [271:0] row7_data,
  output logic         row7_ready,

  // OUTPUT STREAM
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic [23:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // ROW COUNTERS
  output logic [15:0]  ref_progress0,
  output logic [15:0]  ref_progress1,
  output logic [15:0]  ref_progress2,
  output logic [15:0]  ref_progress3,
  output logic [15:0]  ref_progress4,
  output logic [15:0]  ref_progress5,
  output logic [15:0]  ref_progress6,
  output logic [15:0]  ref_progress7,

  // AHB-LITE
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // SCAN
  input  logic [15:0]  scan_in,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic [15:0]  scan_out
);

  // LANES
  // The pipeline is built for 4, 8 and 16 lanes, so any other value stops elaboration.
  if (LANES != 16 && LANES != 8 && LANES != 4) begin : g_lanes_not_accepted
    $fatal(1, "LANES = %0d is not accepted, use 4, 8 or 16", LANES);
  end

  // RESETS
  logic core_pin_reset_n;
  logic core_reset_n;
  logic core_reset_next_n;
  logic hreset_n;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_pin_reset_n)
  );

  reset_sync u_hclk_reset_sync (
    .clk        (hclk),
    .async_rst_n(hresetn),
    .test_mode  (test_mode),
    .rst_n      (hreset_n)
  );

  // PIN GROUPS
  logic         row_valid [8];
  logic [271:0] row_data [8];
  logic         row_ready [8];
  logic [15:0]  ref_progress [8];

  assign row_valid[0] = row0_valid;
  assign row_data[0] = row0_data;
  assign row0_ready = row_ready[0];
  assign row_valid[1] = row1_valid;
  assign row_data[1] = row1_data;
  assign row1_ready = row_ready[1];
  assign row_valid[2] = row2_valid;
  assign row_data[2] = row2_data;
  assign row2_ready = row_ready[2];
  assign row_valid[3] = row3_valid;
  assign row_data[3] = row3_data;
  assign row3_ready = row_ready[3];
  assign row_valid[4] = row4_valid;
  assign row_data[4] = row4_data;
  assign row4_ready = row_ready[4];
  assign row_valid[5] = row5_valid;
  assign row_data[5] = row5_data;
  assign row5_ready = row_ready[5];
  assign row_valid[6] = row6_valid;
  assign row_data[6] = row6_data;
  assign row6_ready = row_ready[6];
  assign row_valid[7] = row7_valid;
  assign row_data[7] = row7_data;
  assign row7_ready = row_ready[7];

  assign ref_progress0 = ref_progress[0];
  assign ref_progress1 = ref_progress[1];
  assign ref_progress2 = ref_progress[2];
  assign ref_progress3 = ref_progress[3];
  assign ref_progress4 = ref_progress[4];
  assign ref_progress5 = ref_progress[5];
  assign ref_progress6 = ref_progress[6];
  assign ref_progress7 = ref_progress[7];

  // The chains are stitched in layout.
  assign scan_out = 16'd0;

  // CONTROL SIGNALS
  logic [10:0]  cfg_width_blocks;
  logic [10:0]  cfg_height_blocks;
  logic [2:0]   cfg_ctu_log2;
  logic [8:0]   cfg_ctu_cols;
  logic [8:0]   cfg_ctu_rows;

  logic [7:0]   grant;
  logic [8:0]   limit [8];
  logic [7:0]   port_header_waiting;
  logic [7:0]   port_last_beat;
  logic [7:0]   port_header_error;
  logic [7:0]   port_header_taken;
  logic [7:0]   port_last_pop;
  logic [7:0]   port_released;
  logic [7:0]   header_waiting;
  logic [7:0]   last_beat;
  logic [7:0]   header_error;
  logic [7:0]   header_taken;
  logic [7:0]   last_pop;
  logic [7:0]   released;
  logic         advance;
  logic [7:0]   offer;
  logic [271:0] offer_data [8];
  logic [7:0]   offer_header;
  logic [7:0]   offer_last;
  logic         last_taken;
  logic         header_loading;
  logic [15:0]  loading_position;

  logic         beat_valid;
  logic         beat_ready;
  logic [271:0] beat_data;
  logic         beat_header;
  logic         beat_last;
  logic [2:0]   beat_port;

  logic [7:0]   slot_row;
  logic [7:0]   slot_col;
  logic         slot_first_col;
  logic         slot_last_col;
  logic         slot_first_row;
  logic         slot_last_row;
  logic         slot_picture_start;

  logic         enable;
  logic         start_pending;
  logic [10:0]  pending_width_blocks;
  logic [10:0]  pending_height_blocks;
  logic [2:0]   pending_ctu_log2;
  logic [8:0]   pending_ctu_cols;
  logic [8:0]   pending_ctu_rows;
  logic [1:0]   pending_lag;
  logic         start_taken;
  logic         picture_done;
  logic         busy;
  logic         header_error_event;

  // PIPELINE SIGNALS
  logic               pipe_enable;
  logic [1:0]         pipe_phase;
  logic               phase_advance;
  logic               pipeline_idle;
  logic               output_room;
  logic [12:0][66:0]  stage_tag;
  logic [237:0]       slot_header;
  logic [239:0]       vertical_block;
  logic [20:0]        vertical_control;
  logic [159:0]       above_luma;
  logic [79:0]        above_chroma;
  logic [79:0]        above_line;
  logic [159:0]       rerun_luma;
  logic [10:0]        rerun_control;
  logic [18:0]        previous_slice;
  logic [39:0]        deferred_chroma_p0;
  logic [201:0]       previous_sao;
  logic [79:0]        left_column;
  logic [29:0]        left_above;
  logic [319:0]       deferred_fresh;
  logic [319:0]       deferred_held;
  logic               strip_read_enable;
  logic [5:0]         strip_read_address;
  logic [271:0]       strip_read_data;
  logic               strip_write_enable;
  logic [5:0]         strip_write_address;
  logic [271:0]       strip_write_data;
  logic [239:0]       horizontal_block;
  logic [239:0]       horizontal_next;
  logic [1:0]         horizontal_control;
  logic [239:0]       sao_block;
  logic               slot_written;
  logic [2:0]         slot_written_port;
  logic               slot_output_done;
  logic [7:0]         slot_output_row;
  logic [7:0]         slot_output_col;
  logic               slot_output_last_col;
  logic               slot_output_last_row;
  logic               pipe_empty;

  // ROW PORTS
  for (genvar n = 0; n < 8; n++) begin : g_port
    row_port #(.PORT(n)) u_row_port (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .rst_next_n       (core_reset_next_n),
      .test_mode        (test_mode),
      .row_valid        (row_valid[n]),
      .row_data         (row_data[n]),
      .row_ready        (row_ready[n]),
      .cfg_width_blocks (cfg_width_blocks),
      .cfg_height_blocks(cfg_height_blocks),
      .cfg_ctu_log2     (cfg_ctu_log2),
      .cfg_ctu_cols     (cfg_ctu_cols),
      .cfg_ctu_rows     (cfg_ctu_rows),
      .grant            (grant[n]),
      .limit            (limit[n]),
      .header_waiting   (port_header_waiting[n]),
      .last_beat        (port_last_beat[n]),
      .header_error     (port_header_error[n]),
      .header_taken     (port_header_taken[n]),
      .last_pop         (port_last_pop[n]),
      .released         (port_released[n]),
      .advance          (advance),
      .offer            (offer[n]),
      .offer_data       (offer_data[n]),
      .offer_header     (offer_header[n]),
      .offer_last       (offer_last[n])
    );
  end

  // COLLECTOR
  row_collect u_row_collect (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .offer              (offer),
    .offer_data         (offer_data),
    .offer_header       (offer_header),
    .offer_last         (offer_last),
    .advance            (advance),
    .port_header_waiting(port_header_waiting),
    .port_last_beat     (port_last_beat),
    .port_header_error  (port_header_error),
    .port_header_taken  (port_header_taken),
    .port_last_pop      (port_last_pop),
    .port_released      (port_released),
    .header_waiting     (header_waiting),
    .last_beat          (last_beat),
    .header_error       (header_error),
    .header_taken       (header_taken),
    .last_pop           (last_pop),
    .released           (released),
    .last_taken         (last_taken),
    .header_loading     (header_loading),
    .loading_position   (loading_position),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_header        (beat_header),
    .beat_last          (beat_last),
    .beat_port          (beat_port)
  );

  // SCHEDULER
  scheduler u_scheduler (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .enable               (enable),
    .start_pending        (start_pending),
    .pending_width_blocks (pending_width_blocks),
    .pending_height_blocks(pending_height_blocks),
    .pending_ctu_log2     (pending_ctu_log2),
    .pending_ctu_cols     (pending_ctu_cols),
    .pending_ctu_rows     (pending_ctu_rows),
    .pending_lag          (pending_lag),
    .start_taken          (start_taken),
    .picture_done         (picture_done),
    .busy                 (busy),
    .header_error_event   (header_error_event),
    .cfg_width_blocks     (cfg_width_blocks),
    .cfg_height_blocks    (cfg_height_blocks),
    .cfg_ctu_log2         (cfg_ctu_log2),
    .cfg_ctu_cols         (cfg_ctu_cols),
    .cfg_ctu_rows         (cfg_ctu_rows),
    .header_waiting       (header_waiting),
    .last_beat            (last_beat),
    .header_error         (header_error),
    .header_taken         (header_taken),
    .last_pop             (last_pop),
    .released             (released),
    .grant                (grant),
    .limit                (limit),
    .last_taken           (last_taken),
    .header_loading       (header_loading),
    .loading_position     (loading_position),
    .slot_row             (slot_row),
    .slot_col             (slot_col),
    .slot_first_col       (slot_first_col),
    .slot_last_col        (slot_last_col),
    .slot_first_row       (slot_first_row),
    .slot_last_row        (slot_last_row),
    .slot_picture_start   (slot_picture_start),
    .slot_written         (slot_written),
    .slot_written_port    (slot_written_port),
    .slot_output_done     (slot_output_done),
    .slot_output_port     (slot_output_row[2:0]),
    .slot_output_last_col (slot_output_last_col),
    .slot_output_last_row (slot_output_last_row),
    .pipe_empty           (pipe_empty)
  );

  // FILTER PIPELINE
  deblock_v #(.LANES(LANES)) u_deblock_v (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .cfg_width_blocks  (cfg_width_blocks),
    .cfg_height_blocks (cfg_height_blocks),
    .cfg_ctu_log2      (cfg_ctu_log2),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_header       (beat_header),
    .beat_port         (beat_port),
    .slot_row          (slot_row),
    .slot_col          (slot_col),
    .slot_first_col    (slot_first_col),
    .slot_last_col     (slot_last_col),
    .slot_first_row    (slot_first_row),
    .slot_last_row     (slot_last_row),
    .slot_picture_start(slot_picture_start),
    .rerun_luma        (rerun_luma),
    .rerun_control     (rerun_control),
    .output_room       (output_room),
    .pipe_enable       (pipe_enable),
    .phase             (pipe_phase),
    .phase_advance     (phase_advance),
    .pipeline_idle     (pipeline_idle),
    .stage_tag         (stage_tag),
    .slot_header       (slot_header),
    .vertical_block    (vertical_block),
    .vertical_control  (vertical_control)
  );

  strip_delay u_strip_delay (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .strip_read_enable  (strip_read_enable),
    .strip_read_address (strip_read_address),
    .strip_read_data    (strip_read_data),
    .strip_write_enable (strip_write_enable),
    .strip_write_address(strip_write_address),
    .strip_write_data   (strip_write_data)
  );

  deblock_h #(.LANES(LANES)) u_deblock_h (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .pipe_enable        (pipe_enable),
    .phase              (pipe_phase),
    .phase_advance      (phase_advance),
    .stage_tag          (stage_tag),
    .slot_header        (slot_header),
    .vertical_block     (vertical_block),
    .vertical_control   (vertical_control),
    .above_luma         (above_luma),
    .above_chroma       (above_chroma),
    .previous_slice     (previous_slice),
    .deferred_chroma_p0 (deferred_chroma_p0),
    .strip_read_enable  (strip_read_enable),
    .strip_read_address (strip_read_address),
    .strip_read_data    (strip_read_data),
    .strip_write_enable (strip_write_enable),
    .strip_write_address(strip_write_address),
    .strip_write_data   (strip_write_data),
    .horizontal_block   (horizontal_block),
    .horizontal_next    (horizontal_next),
    .horizontal_control (horizontal_control)
  );

  line_store #(.LANES(LANES)) u_line_store (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .pipe_enable      (pipe_enable),
    .phase            (pipe_phase),
    .phase_advance    (phase_advance),
    .stage_tag        (stage_tag),
    .horizontal_block (horizontal_block),
    .horizontal_next  (horizontal_next),
    .deferred_fresh   (deferred_fresh),
    .deferred_held    (deferred_held),
    .above_luma       (above_luma),
    .above_chroma     (above_chroma),
    .above_line       (above_line),
    .slot_written     (slot_written),
    .slot_written_port(slot_written_port)
  );

  left_context u_left_context (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .pipe_enable       (pipe_enable),
    .stage_tag         (stage_tag),
    .slot_header       (slot_header),
    .vertical_block    (vertical_block),
    .vertical_control  (vertical_control),
    .horizontal_block  (horizontal_block),
    .horizontal_next   (horizontal_next),
    .above_line        (above_line),
    .rerun_luma        (rerun_luma),
    .rerun_control     (rerun_control),
    .previous_slice    (previous_slice),
    .deferred_chroma_p0(deferred_chroma_p0),
    .previous_sao      (previous_sao),
    .left_column       (left_column),
    .left_above        (left_above),
    .deferred_fresh    (deferred_fresh),
    .deferred_held     (deferred_held)
  );

  sao #(.LANES(LANES)) u_sao (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .pipe_enable       (pipe_enable),
    .phase             (pipe_phase),
    .phase_advance     (phase_advance),
    .cfg_width_blocks  (cfg_width_blocks),
    .cfg_height_blocks (cfg_height_blocks),
    .cfg_ctu_log2      (cfg_ctu_log2),
    .stage_tag         (stage_tag),
    .slot_header       (slot_header),
    .horizontal_block  (horizontal_block),
    .horizontal_next   (horizontal_next),
    .horizontal_control(horizontal_control),
    .above_line        (above_line),
    .previous_sao      (previous_sao),
    .left_column       (left_column),
    .left_above        (left_above),
    .deferred_fresh    (deferred_fresh),
    .deferred_held     (deferred_held),
    .sao_block         (sao_block)
  );

  axis_out u_axis_out (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .rst_next_n          (core_reset_next_n),
    .pipe_enable         (pipe_enable),
    .stage_tag           (stage_tag),
    .sao_block           (sao_block),
    .pipeline_idle       (pipeline_idle),
    .output_room         (output_room),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .slot_output_done    (slot_output_done),
    .slot_output_row     (slot_output_row),
    .slot_output_col     (slot_output_col),
    .slot_output_last_col(slot_output_last_col),
    .slot_output_last_row(slot_output_last_row),
    .pipe_empty          (pipe_empty)
  );

  // REGISTER BLOCK
  ahb_regs u_ahb_regs (
    .hclk                 (hclk),
    .hreset_n             (hreset_n),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .irq                  (irq),
    .core_clk             (core_clk),
    .core_pin_reset_n     (core_pin_reset_n),
    .test_mode            (test_mode),
    .core_reset_n         (core_reset_n),
    .core_reset_next_n    (core_reset_next_n),
    .enable               (enable),
    .start_pending        (start_pending),
    .pending_width_blocks (pending_width_blocks),
    .pending_height_blocks(pending_height_blocks),
    .pending_ctu_log2     (pending_ctu_log2),
    .pending_ctu_cols     (pending_ctu_cols),
    .pending_ctu_rows     (pending_ctu_rows),
    .pending_lag          (pending_lag),
    .start_taken          (start_taken),
    .picture_done         (picture_done),
    .busy                 (busy),
    .header_error_event   (header_error_event),
    .ref_progress         (ref_progress)
  );

  // ROW COUNTERS
  row_counters u_row_counters (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .picture_start       (start_taken),
    .cfg_ctu_rows        (cfg_ctu_rows),
    .slot_output_done    (slot_output_done),
    .slot_output_row     (slot_output_row),
    .slot_output_col     (slot_output_col),
    .slot_output_last_col(slot_output_last_col),
    .slot_output_last_row(slot_output_last_row),
    .ref_progress        (ref_progress)
  );

endmodule
