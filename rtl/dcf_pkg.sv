// ============================================================================
// dcf_pkg.sv
// Shared constants and codes of the dcf block
// ============================================================================

package dcf_pkg;

  // FFT size codes
  localparam logic [1:0] FFT_1K = 2'd0;
  localparam logic [1:0] FFT_2K = 2'd1;
  localparam logic [1:0] FFT_4K = 2'd2;
  localparam logic [1:0] FFT_8K = 2'd3;

  // Guard interval codes
  localparam logic [2:0] GI_1_128  = 3'd0;
  localparam logic [2:0] GI_1_32   = 3'd1;
  localparam logic [2:0] GI_1_16   = 3'd2;
  localparam logic [2:0] GI_19_256 = 3'd3;
  localparam logic [2:0] GI_1_8    = 3'd4;
  localparam logic [2:0] GI_19_128 = 3'd5;
  localparam logic [2:0] GI_1_4    = 3'd6;

  // Longest frame: 16 P2 symbols in 1K and the largest accepted data part
  // fill the frame-level PN table exactly.
  localparam int          PN_LENGTH        = 2624;
  localparam logic [11:0] MAX_DATA_SYMBOLS = 12'd2608;

  // Symbol kinds carried by the symbol tag
  localparam logic [1:0] SYM_P2   = 2'd0;
  localparam logic [1:0] SYM_DATA = 2'd1;
  localparam logic [1:0] SYM_VOID = 2'd2;

  // Symbol tag, pushed by dcf_fft_out and popped by dcf_cell_seq
  typedef struct packed {
    logic        frame_start;
    logic [1:0]  kind;
    logic [11:0] index;
    logic        pn;
    logic [1:0]  fft_size;
    logic [2:0]  pilot;
    logic [1:0]  move_a;
    logic [1:0]  move_b;
  } symbol_tag_t;

  // Configuration as applied at a P1
  typedef struct packed {
    logic [1:0]  fft_size;
    logic [2:0]  guard;
    logic [2:0]  pilot;
    logic [11:0] data_symbols;
    logic        generation;
  } frame_cfg_t;

endpackage
