// Geometry, register map and helpers shared by the ilf testbench.
`timescale 1ns/1ps
`ifndef ILF_LANES
`define ILF_LANES 16
`endif
package ilf_tb_pkg;

  localparam int PORTS          = 8;
  localparam int MAX_PORT_BEATS = 65536;
  localparam int MAX_BLOCKS     = 262144;
  localparam int MAX_CTU_ROWS   = 256;
  localparam int MAX_CTU_COLS   = 256;
  localparam int LANES          = `ILF_LANES; // set by the design's configuration, as for the block
  localparam int STEP_CYCLES    = 16 / LANES; // core cycles of a pipeline step

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_START      = 12'h008;
  localparam logic [11:0] ADDR_SOFT_RESET = 12'h00C;
  localparam logic [11:0] ADDR_PIC_WIDTH  = 12'h010;
  localparam logic [11:0] ADDR_PIC_HEIGHT = 12'h014;
  localparam logic [11:0] ADDR_CTU_SIZE   = 12'h018;
  localparam logic [11:0] ADDR_LAG        = 12'h01C;
  localparam logic [11:0] ADDR_STATUS     = 12'h020;
  localparam logic [11:0] ADDR_INT_STATUS = 12'h024;
  localparam logic [11:0] ADDR_INT_ENABLE = 12'h028;
  localparam logic [11:0] ADDR_PIC_COUNT  = 12'h02C;
  localparam logic [11:0] ADDR_FILTERED   = 12'h040;

  localparam logic [31:0] ID_VALUE          = 32'h494C4601;
  localparam logic [31:0] PIC_WIDTH_RESET   = 32'h780;
  localparam logic [31:0] PIC_HEIGHT_RESET  = 32'h438;
  localparam logic [31:0] CTU_SIZE_RESET    = 32'h6;
  localparam logic [31:0] LAG_RESET         = 32'h1;

  localparam logic [31:0] STATUS_BUSY       = 32'h1;
  localparam logic [31:0] STATUS_ARMED      = 32'h2;
  localparam logic [31:0] INT_PICTURE_DONE  = 32'h1;
  localparam logic [31:0] INT_HEADER_ERROR  = 32'h2;
  localparam logic [31:0] INT_START_OVERRUN = 32'h4;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam logic [31:0] TKEEP_VALUE = 32'h3FFF_FFFF;

  // GEOMETRY
  typedef struct packed {
    int width;                                  // luma samples
    int height;
    int ctu_log2;
    int lag;
    int per_ctu;                                // B, block columns in a CTU
    int cols;                                   // W / 4
    int rows;                                   // H / 4
    int ctu_cols;                               // N
    int ctu_rows;                               // R
  } geometry_t;

  function automatic geometry_t make_geometry(int width, int height, int ctu_log2, int lag);
    geometry_t geometry;
    int size;
    size = 1 << ctu_log2;
    geometry.width    = width;
    geometry.height   = height;
    geometry.ctu_log2 = ctu_log2;
    geometry.lag      = lag;
    geometry.per_ctu  = size / 4;
    geometry.cols     = width / 4;
    geometry.rows     = height / 4;
    geometry.ctu_cols = (width + size - 1) / size;
    geometry.ctu_rows = (height + size - 1) / size;
    return geometry;
  endfunction

  function automatic int ctu_block_rows(geometry_t geometry, int row);
    int left;
    left = geometry.rows - geometry.per_ctu * row;
    return left < geometry.per_ctu ? left : geometry.per_ctu;
  endfunction

  // Transfer window of the row-port order
  function automatic int window_first_col(geometry_t geometry, int column);
    return column == 0 ? 0 : geometry.per_ctu * column - 1;
  endfunction

  function automatic int window_last_col(geometry_t geometry, int column);
    return column == geometry.ctu_cols - 1 ? geometry.cols - 1 : geometry.per_ctu * column + geometry.per_ctu - 2;
  endfunction

  function automatic int transfer_beats(geometry_t geometry, int row, int column);
    int width;
    width = window_last_col(geometry, column) - window_first_col(geometry, column) + 1;
    return 1 + width * ctu_block_rows(geometry, row);
  endfunction

  // Output slot of a transfer, one rectangle in raster order
  function automatic int slot_first_col(geometry_t geometry, int column);
    return column == 0 ? 0 : geometry.per_ctu * column - 2;
  endfunction

  function automatic int slot_last_col(geometry_t geometry, int column);
    return column == geometry.ctu_cols - 1 ? geometry.cols - 1 : geometry.per_ctu * column + geometry.per_ctu - 3;
  endfunction

  function automatic int slot_first_row(geometry_t geometry, int row);
    return row == 0 ? 0 : geometry.per_ctu * row - 1;
  endfunction

  function automatic int slot_last_row(geometry_t geometry, int row);
    int height;
    height = ctu_block_rows(geometry, row);
    return row == geometry.ctu_rows - 1 ? geometry.per_ctu * row + height - 1 : geometry.per_ctu * row + height - 2;
  endfunction

  function automatic int port_picture_beats(geometry_t geometry, int port);
    int total;
    total = 0;
    for (int row = port; row < geometry.ctu_rows; row += PORTS)
      total += geometry.ctu_cols + geometry.cols * ctu_block_rows(geometry, row);
    return total;
  endfunction

  // CTUs that the last beat of slot (r, column) completes in row r-1, or in row r on the last row
  function automatic int slot_ctu_count(geometry_t geometry, int column);
    return (column >= 1 ? 1 : 0) + (column == geometry.ctu_cols - 1 ? 1 : 0);
  endfunction

  function automatic bit legal_size(int value);
    return value >= 8 && value <= 4096 && value % 8 == 0;
  endfunction

  // RANDOM NUMBERS
  // Each process steps its own xorshift state, so a run repeats exactly in every simulator.
  function automatic logic [63:0] random_seed(int seed, int stream);
    logic [63:0] state;
    state = (64'h9E37_79B9_7F4A_7C15 * 64'(seed + 1)) ^ (64'hD1B5_4A32_D192_ED03 * 64'(stream + 11));
    return state == 64'd0 ? 64'd1 : state;
  endfunction

  function automatic logic [63:0] random_step(logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    return next ^ (next << 17);
  endfunction

  function automatic int random_pick(logic [63:0] state, int limit);
    return limit <= 1 ? 0 : int'(state[63:32] % 32'(limit));
  endfunction

  // ERRORS
  // Failures are printed and counted here, and the verdict raises the one $error, because a run ends at the first.
  int    error_count = 0;
  string first_error = "";

  // COVERAGE BINS
  // A bench built around ilf_tb may name bins here. The verdict then fails for every bin that was never hit.
  string coverage_name = "";
  int    coverage_bins = 0;
  int    coverage_hits [16] = '{default: 0};

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 25)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    else if (error_count == 26)
      $display("ERROR further errors are counted but not printed");
  endfunction

endpackage
