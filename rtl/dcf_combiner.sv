// ============================================================================
// dcf_combiner.sv
// Maximum-ratio combining and demapper port
// ============================================================================

module dcf_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // cycle 6
  input  logic        comb_valid,
  input  logic [12:0] comb_carrier,
  input  logic [7:0]  chan_a_re,
  input  logic [7:0]  chan_a_im,
  input  logic [11:0] cell_a_re,
  input  logic [11:0] cell_a_im,
  input  logic [7:0]  chan_b_re,
  input  logic [7:0]  chan_b_im,
  input  logic [11:0] cell_b_re,
  input  logic [11:0] cell_b_im,

  // demapper port
  output logic        dmp_valid,
  input  logic        dmp_ready,
  output logic [11:0] dmp_re,
  output logic [11:0] dmp_im,
  output logic [7:0]  dmp_csi,
  output logic [12:0] dmp_carrier,

  output logic        cell_done
);

  // ==========================================================================
  // Stage 6: partial conjugate products and squares
  // ==========================================================================

  // Each 8-bit channel estimate is split into a low unsigned and a high
  // signed nibble, so a conjugate product spans stages 6 to 8.
  typedef struct packed {
    logic signed [15:0] re_by_re_low;
    logic signed [15:0] re_by_re_high;
    logic signed [15:0] im_by_im_low;
    logic signed [15:0] im_by_im_high;
    logic signed [15:0] im_by_re_low;
    logic signed [15:0] im_by_re_high;
    logic signed [15:0] re_by_im_low;
    logic signed [15:0] re_by_im_high;
    logic signed [15:0] square_re;
    logic signed [15:0] square_im;
  } partial_t;

  function automatic partial_t partial(input logic [7:0]  chan_re,
                                       input logic [7:0]  chan_im,
                                       input logic [11:0] cell_re,
                                       input logic [11:0] cell_im);
    partial.re_by_re_low  = $signed(cell_re) * $signed({1'b0, chan_re[3:0]});
    partial.re_by_re_high = $signed(cell_re) * $signed(chan_re[7:4]);
    partial.im_by_im_low  = $signed(cell_im) * $signed({1'b0, chan_im[3:0]});
    partial.im_by_im_high = $signed(cell_im) * $signed(chan_im[7:4]);
    partial.im_by_re_low  = $signed(cell_im) * $signed({1'b0, chan_re[3:0]});
    partial.im_by_re_high = $signed(cell_im) * $signed(chan_re[7:4]);
    partial.re_by_im_low  = $signed(cell_re) * $signed({1'b0, chan_im[3:0]});
    partial.re_by_im_high = $signed(cell_re) * $signed(chan_im[7:4]);
    partial.square_re     = $signed(chan_re) * $signed(chan_re);
    partial.square_im     = $signed(chan_im) * $signed(chan_im);
  endfunction

  logic        valid_s6;
  logic        valid_s7;
  logic        stage6_clock;
  logic        stage7_clock;
  partial_t    partial_a;
  partial_t    partial_b;
  logic [12:0] carrier_s6;

  dcf_clock_gate u_stage6_gate (
    .clk     (clk),
    .enable  (comb_valid),
    .scan_en (scan_en),
    .gclk    (stage6_clock)
  );

  always_ff @(posedge stage6_clock) begin
    partial_a  <= partial(chan_a_re, chan_a_im, cell_a_re, cell_a_im);
    partial_b  <= partial(chan_b_re, chan_b_im, cell_b_re, cell_b_im);
    carrier_s6 <= comb_carrier;
  end

  // ==========================================================================
  // Stage 7: pair sums per branch
  // ==========================================================================

  typedef struct packed {
    logic signed [16:0] re_low;
    logic signed [16:0] re_high;
    logic signed [16:0] im_low;
    logic signed [16:0] im_high;
    logic [16:0]        power;
  } pair_t;

  function automatic pair_t pair_sum(input partial_t terms);
    pair_sum.re_low  = 17'(terms.re_by_re_low) + 17'(terms.im_by_im_low);
    pair_sum.re_high = 17'(terms.re_by_re_high) + 17'(terms.im_by_im_high);
    pair_sum.im_low  = 17'(terms.im_by_re_low) - 17'(terms.re_by_im_low);
    pair_sum.im_high = 17'(terms.im_by_re_high) - 17'(terms.re_by_im_high);
    pair_sum.power   = 17'(unsigned'(terms.square_re)) + 17'(unsigned'(terms.square_im));
  endfunction

  logic        valid_s8;
  logic        stage8_clock;
  pair_t       pair_a;
  pair_t       pair_b;
  logic [12:0] carrier_s7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s6 <= 1'b0;
      valid_s7 <= 1'b0;
      valid_s8 <= 1'b0;
    end else begin
      valid_s6 <= comb_valid;
      valid_s7 <= valid_s6;
      valid_s8 <= valid_s7;
    end
  end

  dcf_clock_gate u_stage7_gate (
    .clk     (clk),
    .enable  (valid_s6),
    .scan_en (scan_en),
    .gclk    (stage7_clock)
  );

  always_ff @(posedge stage7_clock) begin
    pair_a     <= pair_sum(partial_a);
    pair_b     <= pair_sum(partial_b);
    carrier_s7 <= carrier_s6;
  end

  // ==========================================================================
  // Stage 8: conjugate products and squared magnitudes per branch
  // ==========================================================================

  typedef struct packed {
    logic signed [20:0] re;
    logic signed [20:0] im;
    logic [16:0]        power;
  } branch_t;

  function automatic branch_t branch_sum(input pair_t pair);
    branch_sum.re    = 21'(pair.re_low) + (21'(pair.re_high) <<< 4);
    branch_sum.im    = 21'(pair.im_low) + (21'(pair.im_high) <<< 4);
    branch_sum.power = pair.power;
  endfunction

  branch_t     branch_a;
  branch_t     branch_b;
  logic [12:0] carrier_s8;

  dcf_clock_gate u_stage8_gate (
    .clk     (clk),
    .enable  (valid_s7),
    .scan_en (scan_en),
    .gclk    (stage8_clock)
  );

  always_ff @(posedge stage8_clock) begin
    branch_a   <= branch_sum(pair_a);
    branch_b   <= branch_sum(pair_b);
    carrier_s8 <= carrier_s7;
  end

  // ==========================================================================
  // Stage 9: branch sum, scaling and saturation
  // ==========================================================================

  typedef struct packed {
    logic [11:0] re;
    logic [11:0] im;
    logic [7:0]  csi;
    logic [12:0] carrier;
  } cell_t;

  function automatic logic [11:0] scale_cell(input logic signed [20:0] first,
                                              input logic signed [20:0] second);
    logic signed [21:0] total;
    logic signed [15:0] scaled;
    total  = 22'(first) + 22'(second) + 22'sd32;
    scaled = total[21:6];
    if (scaled > 16'sd2047) begin
      scale_cell = 12'h7ff;
    end else if (scaled < -16'sd2048) begin
      scale_cell = 12'h800;
    end else begin
      scale_cell = scaled[11:0];
    end
  endfunction

  function automatic logic [7:0] scale_csi(input logic [16:0] first,
                                           input logic [16:0] second);
    logic [17:0] total;
    logic [11:0] scaled;
    total  = 18'(first) + 18'(second) + 18'd32;
    scaled = total[17:6];
    scale_csi = (scaled > 12'd255) ? 8'hff : scaled[7:0];
  endfunction

  cell_t result;

  assign result.re      = scale_cell(branch_a.re, branch_b.re);
  assign result.im      = scale_cell(branch_a.im, branch_b.im);
  assign result.csi     = scale_csi(branch_a.power, branch_b.power);
  assign result.carrier = carrier_s8;

  // ==========================================================================
  // Output register and waiting entry
  // ==========================================================================

  // The stage 8 registers are the second entry: a cell that finds the
  // output register full waits there, and the input credit keeps the next
  // cell out of stage 8 until it has moved on. dmp_ready only picks one of
  // two next states prepared without it. The keep attributes hold the two
  // candidate cells as nets, because synthesis otherwise folds the choice
  // into the saturation logic, several gates ahead of the register.
  cell_t out_cell;
  logic  waiting;
  logic  offered;
  logic  hold_valid;
  logic  hold_waiting;
  (* keep *) cell_t hold_cell;
  (* keep *) cell_t move_cell;

  assign offered      = valid_s8 | waiting;
  assign hold_valid   = dmp_valid | offered;
  assign hold_waiting = dmp_valid & offered;
  assign hold_cell    = dmp_valid ? out_cell : result;
  assign move_cell    = offered ? result : out_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmp_valid <= 1'b0;
      out_cell  <= '0;
      waiting   <= 1'b0;
      cell_done <= 1'b0;
    end else begin
      dmp_valid <= dmp_ready ? offered : hold_valid;
      out_cell  <= dmp_ready ? move_cell : hold_cell;
      waiting   <= dmp_ready ? 1'b0 : hold_waiting;
      cell_done <= dmp_valid & dmp_ready;
    end
  end

  assign dmp_re      = out_cell.re;
  assign dmp_im      = out_cell.im;
  assign dmp_csi     = out_cell.csi;
  assign dmp_carrier = out_cell.carrier;

  // the input credit keeps a waiting cell from being overwritten
  always_ff @(posedge clk) begin
    if (rst_n & waiting & valid_s7) begin
      assert (dmp_valid & dmp_ready);
    end
  end

endmodule
