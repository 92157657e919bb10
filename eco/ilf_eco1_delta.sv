// Logic that the access_error change adds to the register block, on the nets of the signed-off layout.
module ilf_eco1_delta (
  // TAPS
  input  logic [4:0] word_n,        // QN of word_q
  input  logic       read_n,        // QN of read_q
  input  logic       write_n,       // QN of write_q
  input  logic [1:0] phase_n,       // QN of phase_q
  input  logic       reset,         // synchronized hresetn, inverted
  input  logic       hwdata_bit,    // hwdata[3]
  input  logic       status_n,      // QN of the spare flop that holds int_status_q[3]
  input  logic       enable_n,      // QN of the spare flop that holds int_enable_q[3]
  input  logic       hrdata0_old,   // hrdata[0], hrdata[1] and hrdata[3] of the base
  input  logic       hrdata1_old,
  input  logic       hrdata3_old,
  input  logic       irq_next_old,  // D of the irq register in the base

  // NEW VALUES
  output logic       hrdata0,
  output logic       hrdata1,
  output logic       hrdata3,
  output logic       irq_next,
  output logic       status_next,
  output logic       enable_next
);

  localparam logic [4:0] WORD_ID         = 5'h00;
  localparam logic [4:0] WORD_INT_STATUS = 5'h09;
  localparam logic [4:0] WORD_INT_ENABLE = 5'h0A;
  localparam logic [1:0] DATA_OKAY       = 2'd0;
  localparam logic [1:0] DATA_ERROR      = 2'd2;

  logic [4:0] word;
  logic [1:0] phase;
  logic       status;
  logic       enable;
  logic       plain_write;
  logic       id_read;

  assign word = ~word_n;
  assign phase = ~phase_n;
  assign status = ~status_n;
  assign enable = ~enable_n;
  assign plain_write = phase == DATA_OKAY && !write_n;
  assign id_read = !read_n && word == WORD_ID;

  // ID 0x494C4601 becomes 0x494C4602
  assign hrdata0 = hrdata0_old && !id_read;
  assign hrdata1 = hrdata1_old || id_read;

  // Bit 3 of INT_STATUS and INT_ENABLE, which read 0 in the base
  assign hrdata3 = hrdata3_old || (!read_n && ((word == WORD_INT_STATUS && status) || (word == WORD_INT_ENABLE && enable)));

  // A new error wins over a W1C write, as for the other bits.
  assign status_next = !reset && ((status && !(plain_write && word == WORD_INT_STATUS && hwdata_bit)) || phase == DATA_ERROR);
  assign enable_next = !reset && (plain_write && word == WORD_INT_ENABLE ? hwdata_bit : enable);
  assign irq_next = irq_next_old || (!reset && status && enable);

endmodule
