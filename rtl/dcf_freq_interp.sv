// ============================================================================
// dcf_freq_interp.sv
// Grid window and frequency interpolation of one branch
// ============================================================================

module dcf_freq_interp #(
  parameter int FI_TAPS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // cycle 2
  input  logic                  ctrl_valid,
  input  logic                  ctrl_write,
  input  logic                  ctrl_head,
  input  logic [2:0]            ctrl_head_slot,
  input  logic [2:0]            ctrl_slot,
  input  logic                  ctrl_start,
  input  logic                  ctrl_shift,
  input  logic                  ctrl_clear,
  input  logic                  ctrl_hold,
  input  logic                  ctrl_hold_load,
  input  logic [1:0]            ctrl_move,
  input  logic [7:0]            est_re,
  input  logic [7:0]            est_im,

  // cycle 3
  input  logic [11:0]           sample_re,
  input  logic [11:0]           sample_im,
  input  logic [12*FI_TAPS-1:0] weights,

  // head operation entering the rotator, and the rotator result
  input  logic                  turn_head,
  input  logic [2:0]            turn_slot,
  output logic [7:0]            head_pick_re,
  output logic [7:0]            head_pick_im,
  input  logic                  fetch_load,
  input  logic                  copy_load,
  input  logic [2:0]            copy_slot,
  input  logic                  copy_down,
  input  logic [7:0]            turn_re,
  input  logic [7:0]            turn_im,

  // cycle 6
  output logic [7:0]            chan_re,
  output logic [7:0]            chan_im,
  output logic [11:0]           cell_re,
  output logic [11:0]           cell_im
);

  localparam int PAIRS     = (FI_TAPS + 1) / 2;
  localparam int SLOT_BITS = $clog2(FI_TAPS);

  // ==========================================================================
  // Window, head and prefetch registers
  // ==========================================================================

  // The window holds the grid points of the current carrier. The head keeps
  // the first FI_TAPS grid points for the next symbol start, and the next
  // register holds the grid point that enters the window at the next shift.
  // Head slots 1 to FI_TAPS - 1 also have copies turned by one sample of
  // move either way, which replace them when a symbol starts with a move.
  // Slot 0 needs none because carrier 0 always rewrites it.
  logic       window_clock;
  logic       fetch_clock;
  logic       copy_clock;
  logic       pick_clock;
  logic       move_up;
  logic       move_down;
  logic [7:0] window_re [FI_TAPS];
  logic [7:0] window_im [FI_TAPS];
  logic [7:0] head_re   [FI_TAPS];
  logic [7:0] head_im   [FI_TAPS];
  logic [7:0] next_re;
  logic [7:0] next_im;

  dcf_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (ctrl_valid),
    .scan_en (scan_en),
    .gclk    (window_clock)
  );

  dcf_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (fetch_load),
    .scan_en (scan_en),
    .gclk    (fetch_clock)
  );

  dcf_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (copy_load),
    .scan_en (scan_en),
    .gclk    (copy_clock)
  );

  dcf_clock_gate u_pick_gate (
    .clk     (clk),
    .enable  (turn_head),
    .scan_en (scan_en),
    .gclk    (pick_clock)
  );

  always_ff @(posedge fetch_clock) begin
    next_re <= turn_re;
    next_im <= turn_im;
  end

  always_ff @(posedge pick_clock) begin
    head_pick_re <= head_re[turn_slot[SLOT_BITS-1:0]];
    head_pick_im <= head_im[turn_slot[SLOT_BITS-1:0]];
  end

  assign move_up   = (ctrl_move == 2'b01);
  assign move_down = (ctrl_move == 2'b11);

  for (genvar tap = 0; tap < FI_TAPS; tap++) begin : g_window
    logic [7:0] held_re;
    logic [7:0] held_im;
    logic [7:0] moved_re;
    logic [7:0] moved_im;
    logic [7:0] start_re;
    logic [7:0] start_im;

    if (tap == FI_TAPS - 1) begin : g_last
      assign moved_re = next_re;
      assign moved_im = next_im;
    end else begin : g_inner
      assign moved_re = window_re[tap + 1];
      assign moved_im = window_im[tap + 1];
    end

    if (tap == 0) begin : g_first
      assign start_re = ctrl_clear ? 8'd0 : head_re[tap];
      assign start_im = ctrl_clear ? 8'd0 : head_im[tap];
    end else begin : g_turned
      logic [7:0] up_re;
      logic [7:0] up_im;
      logic [7:0] down_re;
      logic [7:0] down_im;

      always_ff @(posedge copy_clock) begin
        if (copy_slot == 3'(tap)) begin
          if (copy_down) begin
            down_re <= turn_re;
            down_im <= turn_im;
          end else begin
            up_re <= turn_re;
            up_im <= turn_im;
          end
        end
      end

      assign start_re = ctrl_clear ? 8'd0 : (move_up ? up_re : (move_down ? down_re : head_re[tap]));
      assign start_im = ctrl_clear ? 8'd0 : (move_up ? up_im : (move_down ? down_im : head_im[tap]));
    end

    assign held_re = ctrl_start ? start_re : (ctrl_shift ? moved_re : window_re[tap]);
    assign held_im = ctrl_start ? start_im : (ctrl_shift ? moved_im : window_im[tap]);

    always_ff @(posedge window_clock) begin
      if (ctrl_write & (ctrl_slot == 3'(tap))) begin
        window_re[tap] <= est_re;
        window_im[tap] <= est_im;
      end else begin
        window_re[tap] <= held_re;
        window_im[tap] <= held_im;
      end

      if (ctrl_head & (ctrl_head_slot == 3'(tap))) begin
        head_re[tap] <= est_re;
        head_im[tap] <= est_im;
      end else if (ctrl_start) begin
        head_re[tap] <= start_re;
        head_im[tap] <= start_im;
      end
    end
  end

  // ==========================================================================
  // Hold register
  // ==========================================================================

  // In the first P2 symbol of a frame the channel estimate is the newest P2
  // pilot estimate. These registers are read in cycle 5 of a cell, which is
  // safe only because the next cell loads them at least 8 cycles later.
  logic       hold_used;
  logic [7:0] hold_re;
  logic [7:0] hold_im;

  always_ff @(posedge window_clock) begin
    hold_used <= ctrl_hold;
    if (ctrl_hold_load) begin
      hold_re <= est_re;
      hold_im <= est_im;
    end
  end

  // ==========================================================================
  // Stage 3: partial tap products
  // ==========================================================================

  // Each 12-bit weight is split into a low unsigned and a high signed six-bit
  // part, so a tap product spans stages 3 and 4.
  logic               valid_s3;
  logic               valid_s4;
  logic               valid_s5;
  logic               product_clock;
  logic               pair_clock;
  logic               output_clock;
  logic signed [13:0] low_re  [FI_TAPS];
  logic signed [13:0] low_im  [FI_TAPS];
  logic signed [13:0] high_re [FI_TAPS];
  logic signed [13:0] high_im [FI_TAPS];
  logic [11:0]        sample_re_s3;
  logic [11:0]        sample_im_s3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
    end else begin
      valid_s3 <= ctrl_valid;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4;
    end
  end

  dcf_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (valid_s3),
    .scan_en (scan_en),
    .gclk    (product_clock)
  );

  dcf_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (valid_s4),
    .scan_en (scan_en),
    .gclk    (pair_clock)
  );

  dcf_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (valid_s5),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  for (genvar tap = 0; tap < FI_TAPS; tap++) begin : g_product
    logic [5:0] weight_low;
    logic [5:0] weight_high;

    assign weight_low  = weights[12*tap +: 6];
    assign weight_high = weights[12*tap + 6 +: 6];

    always_ff @(posedge product_clock) begin
      low_re[tap]  <= $signed(window_re[tap]) * $signed({1'b0, weight_low});
      low_im[tap]  <= $signed(window_im[tap]) * $signed({1'b0, weight_low});
      high_re[tap] <= $signed(window_re[tap]) * $signed(weight_high);
      high_im[tap] <= $signed(window_im[tap]) * $signed(weight_high);
    end
  end

  always_ff @(posedge product_clock) begin
    sample_re_s3 <= sample_re;
    sample_im_s3 <= sample_im;
  end

  // ==========================================================================
  // Stage 4: tap products summed in pairs
  // ==========================================================================

  logic signed [21:0] pair_re [PAIRS];
  logic signed [21:0] pair_im [PAIRS];
  logic [11:0]        sample_re_s4;
  logic [11:0]        sample_im_s4;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic signed [21:0] sum_re;
    logic signed [21:0] sum_im;

    if (2 * pair + 1 < FI_TAPS) begin : g_two
      assign sum_re = 22'(low_re[2*pair]) + (22'(high_re[2*pair]) <<< 6) +
                      22'(low_re[2*pair+1]) + (22'(high_re[2*pair+1]) <<< 6);
      assign sum_im = 22'(low_im[2*pair]) + (22'(high_im[2*pair]) <<< 6) +
                      22'(low_im[2*pair+1]) + (22'(high_im[2*pair+1]) <<< 6);
    end else begin : g_one
      assign sum_re = 22'(low_re[2*pair]) + (22'(high_re[2*pair]) <<< 6);
      assign sum_im = 22'(low_im[2*pair]) + (22'(high_im[2*pair]) <<< 6);
    end

    always_ff @(posedge pair_clock) begin
      pair_re[pair] <= sum_re;
      pair_im[pair] <= sum_im;
    end
  end

  always_ff @(posedge pair_clock) begin
    sample_re_s4 <= sample_re_s3;
    sample_im_s4 <= sample_im_s3;
  end

  // ==========================================================================
  // Stage 5: tap sum, rounding and saturation
  // ==========================================================================

  function automatic logic [7:0] finish(input logic signed [23:0] total);
    logic signed [13:0] scaled;
    scaled = total[23:10];
    if (scaled > 14'sd127) begin
      finish = 8'h7f;
    end else if (scaled < -14'sd128) begin
      finish = 8'h80;
    end else begin
      finish = scaled[7:0];
    end
  endfunction

  logic signed [23:0] total_re;
  logic signed [23:0] total_im;

  always_comb begin
    total_re = 24'sd512;
    total_im = 24'sd512;
    for (int pair = 0; pair < PAIRS; pair++) begin
      total_re = total_re + 24'(pair_re[pair]);
      total_im = total_im + 24'(pair_im[pair]);
    end
  end

  always_ff @(posedge output_clock) begin
    chan_re <= hold_used ? hold_re : finish(total_re);
    chan_im <= hold_used ? hold_im : finish(total_im);
    cell_re <= sample_re_s4;
    cell_im <= sample_im_s4;
  end

  // no new cell while an earlier one is in cycles 3 to 5
  always_ff @(posedge clk) begin
    if (rst_n && ctrl_valid) begin
      assert (!(valid_s3 | valid_s4 | valid_s5));
    end
  end

endmodule
