// ============================================================================
// dcf_p1_detect.sv
// P1 symbol detector with delay-line correlations
// ============================================================================

module dcf_p1_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        smp_valid,
  input  logic [15:0] smp_n,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        sample_in_reset,

  input  logic [7:0]  p1_threshold,

  output logic        p1_found,
  output logic [15:0] p1_index,
  output logic [15:0] p1_corr_re,
  output logic [15:0] p1_corr_im
);

  localparam int SUM_BITS    = 22;
  localparam int ENERGY_BITS = 19;
  localparam int SCALED_BITS = 20;
  localparam int METRIC_BITS = 24;

  localparam logic [10:0] HOLD_LAST    = 11'd1087;
  localparam logic [4:0]  CONFIRM_LAST = 5'd23;
  localparam logic [2:0]  BLANK_COUNT  = 3'd4;

  // ==========================================================================
  // Sample schedule
  // ==========================================================================

  // stage[t] is high t cycles after the pop. Every resource below is used
  // within one span of at most 8 stages, so pops 8 or more cycles apart
  // never meet on a resource. S_BA is read last in stage 13, before the
  // next sample changes it in its stage 5.
  logic [13:1] stage;

  // A sample-domain reset restarts the search as a core reset does. Samples
  // still in the stages are dropped with it, and nothing is popped while
  // sample_in_reset is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (sample_in_reset) begin
      stage <= '0;
    end else begin
      stage <= {stage[12:1], smp_valid};
    end
  end

  // ==========================================================================
  // Quantizer and sample index
  // ==========================================================================

  logic [3:0]  code_i;
  logic [3:0]  code_q;
  logic [7:0]  newest_code;
  logic [15:0] index_now;
  logic [15:0] index_late;
  logic [10:0] filled;
  logic [3:0]  tap_present;
  logic        sample_clock;
  logic        late_clock;

  // bits 10:7, saturated
  function automatic logic [3:0] quantize(input logic [11:0] value);
    if (value[11] && !value[10]) begin
      return 4'b1000;
    end
    if (!value[11] && value[10]) begin
      return 4'b0111;
    end
    return value[10:7];
  endfunction

  assign code_i = quantize(smp_i);
  assign code_q = quantize(smp_q);

  dcf_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (smp_valid | sample_in_reset),
    .scan_en (scan_en),
    .gclk    (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      newest_code <= '0;
      index_now   <= '0;
      tap_present <= '0;
      filled      <= '0;
    end else begin
      newest_code <= {code_i, code_q};
      index_now   <= smp_n;
      tap_present <= {filled >= 11'd1024, filled >= 11'd964, filled >= 11'd542, filled >= 11'd482};
      if (sample_in_reset) begin
        filled <= '0;
      end else if (!filled[10]) begin
        filled <= filled + 11'd1;
      end
    end
  end

  dcf_clock_gate u_late_gate (
    .clk     (clk),
    .enable  (stage[7]),
    .scan_en (scan_en),
    .gclk    (late_clock)
  );

  always_ff @(posedge late_clock or negedge rst_n) begin
    if (!rst_n) begin
      index_late <= '0;
    end else begin
      index_late <= index_now;
    end
  end

  // ==========================================================================
  // Delay line
  // ==========================================================================

  logic       line_rd_en;
  logic [9:0] line_rd_addr;
  logic [7:0] line_rd_data;

  // reads of taps A, D, B and C in stages 0 to 3, write in stage 2
  assign line_rd_en = smp_valid | stage[1] | stage[2] | stage[3];

  always_comb begin
    line_rd_addr = smp_n[9:0] - 10'd482;
    if (stage[1]) begin
      line_rd_addr = index_now[9:0];
    end
    if (stage[2]) begin
      line_rd_addr = index_now[9:0] - 10'd542;
    end
    if (stage[3]) begin
      line_rd_addr = index_now[9:0] - 10'd964;
    end
  end

  dcf_sram_1024x8 u_delay_line (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (stage[2]),
    .wr_addr   (index_now[9:0]),
    .wr_data   (newest_code),
    .rd_en     (line_rd_en),
    .rd_addr   (line_rd_addr),
    .rd_data   (line_rd_data)
  );

  // ==========================================================================
  // Taps
  // ==========================================================================

  // A level is 2 x code + 1. An absent tap (delay line not yet filled) is 0.
  function automatic logic signed [4:0] level(input logic [3:0] code, input logic present);
    return present ? $signed({code, 1'b1}) : 5'sd0;
  endfunction

  logic signed [4:0] newest_re;
  logic signed [4:0] newest_im;
  logic signed [4:0] tap_a_re;
  logic signed [4:0] tap_a_im;
  logic signed [4:0] tap_b_re;
  logic signed [4:0] tap_b_im;
  logic signed [4:0] tap_c_re;
  logic signed [4:0] tap_c_im;
  logic signed [4:0] tap_d_re;
  logic signed [4:0] tap_d_im;
  logic              tap_a_clock;
  logic              tap_b_clock;
  logic              tap_c_clock;
  logic              tap_d_clock;

  assign newest_re = $signed({newest_code[7:4], 1'b1});
  assign newest_im = $signed({newest_code[3:0], 1'b1});

  dcf_clock_gate u_tap_a_gate (.clk(clk), .enable(stage[2]), .scan_en(scan_en), .gclk(tap_a_clock));
  dcf_clock_gate u_tap_d_gate (.clk(clk), .enable(stage[3]), .scan_en(scan_en), .gclk(tap_d_clock));
  dcf_clock_gate u_tap_b_gate (.clk(clk), .enable(stage[4]), .scan_en(scan_en), .gclk(tap_b_clock));
  dcf_clock_gate u_tap_c_gate (.clk(clk), .enable(stage[5]), .scan_en(scan_en), .gclk(tap_c_clock));

  always_ff @(posedge tap_a_clock) begin
    tap_a_re <= level(line_rd_data[7:4], tap_present[0]);
    tap_a_im <= level(line_rd_data[3:0], tap_present[0]);
  end

  always_ff @(posedge tap_d_clock) begin
    tap_d_re <= level(line_rd_data[7:4], tap_present[3]);
    tap_d_im <= level(line_rd_data[3:0], tap_present[3]);
  end

  always_ff @(posedge tap_b_clock) begin
    tap_b_re <= level(line_rd_data[7:4], tap_present[1]);
    tap_b_im <= level(line_rd_data[3:0], tap_present[1]);
  end

  always_ff @(posedge tap_c_clock) begin
    tap_c_re <= level(line_rd_data[7:4], tap_present[2]);
    tap_c_im <= level(line_rd_data[3:0], tap_present[2]);
  end

  // ==========================================================================
  // Frequency-shift removal
  // ==========================================================================

  // Rotation by exp(-j 2 pi m / 1024), m the sample's own index, with the
  // phase taken at the middle of each block of 16 samples.
  function automatic logic [4:0] shift_cos(input logic [3:0] step);
    case (step)
      4'd0:    return 5'd31;
      4'd1:    return 5'd31;
      4'd2:    return 5'd30;
      4'd3:    return 5'd29;
      4'd4:    return 5'd28;
      4'd5:    return 5'd27;
      4'd6:    return 5'd25;
      4'd7:    return 5'd23;
      4'd8:    return 5'd21;
      4'd9:    return 5'd18;
      4'd10:   return 5'd16;
      4'd11:   return 5'd13;
      4'd12:   return 5'd10;
      4'd13:   return 5'd8;
      4'd14:   return 5'd5;
      default: return 5'd2;
    endcase
  endfunction

  logic [9:0]        rotate_index;
  logic signed [6:0] cos_next;
  logic signed [6:0] sin_next;
  logic signed [6:0] rotate_cos;
  logic signed [6:0] rotate_sin;
  logic signed [4:0] rotate_in_re;
  logic signed [4:0] rotate_in_im;
  logic signed [11:0] rotate_sum_re;
  logic signed [11:0] rotate_sum_im;
  logic signed [7:0] rotated_re;
  logic signed [7:0] rotated_im;
  logic              coef_clock;
  logic              rotated_clock;

  // coefficients one stage ahead of their rotation
  always_comb begin
    rotate_index = index_now[9:0];
    if (stage[4]) begin
      rotate_index = index_now[9:0] - 10'd542;
    end
    if (stage[5]) begin
      rotate_index = index_now[9:0] - 10'd482;
    end
  end

  always_comb begin
    logic signed [6:0] cos_part;
    logic signed [6:0] sin_part;
    cos_part = $signed({2'b00, shift_cos(rotate_index[7:4])});
    sin_part = $signed({2'b00, shift_cos(4'd15 - rotate_index[7:4])});
    case (rotate_index[9:8])
      2'd0: begin
        cos_next = cos_part;
        sin_next = sin_part;
      end
      2'd1: begin
        cos_next = -sin_part;
        sin_next = cos_part;
      end
      2'd2: begin
        cos_next = -cos_part;
        sin_next = -sin_part;
      end
      default: begin
        cos_next = sin_part;
        sin_next = -cos_part;
      end
    endcase
  end

  dcf_clock_gate u_coef_gate (
    .clk     (clk),
    .enable  (stage[2] | stage[3] | stage[4] | stage[5]),
    .scan_en (scan_en),
    .gclk    (coef_clock)
  );

  always_ff @(posedge coef_clock) begin
    rotate_cos <= cos_next;
    rotate_sin <= sin_next;
  end

  // operands: newest, tap D, tap B, tap A in stages 3 to 6
  always_comb begin
    rotate_in_re = newest_re;
    rotate_in_im = newest_im;
    if (stage[4]) begin
      rotate_in_re = tap_d_re;
      rotate_in_im = tap_d_im;
    end
    if (stage[5]) begin
      rotate_in_re = tap_b_re;
      rotate_in_im = tap_b_im;
    end
    if (stage[6]) begin
      rotate_in_re = tap_a_re;
      rotate_in_im = tap_a_im;
    end
  end

  assign rotate_sum_re = rotate_in_re * rotate_cos + rotate_in_im * rotate_sin;
  assign rotate_sum_im = rotate_in_im * rotate_cos - rotate_in_re * rotate_sin;

  dcf_clock_gate u_rotated_gate (
    .clk     (clk),
    .enable  (stage[3] | stage[4] | stage[5] | stage[6]),
    .scan_en (scan_en),
    .gclk    (rotated_clock)
  );

  always_ff @(posedge rotated_clock) begin
    rotated_re <= 8'(rotate_sum_re >>> 3);
    rotated_im <= 8'(rotate_sum_im >>> 3);
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  // conj(level) x rotated, taken in stages 4 to 7 for B-A enter, C-A leave,
  // C-A enter and B-A leave. The C-A terms are used conjugated.
  logic signed [4:0]  product_level_re;
  logic signed [4:0]  product_level_im;
  logic signed [12:0] product_re;
  logic signed [12:0] product_im;
  logic               product_clock;

  always_comb begin
    product_level_re = tap_a_re;
    product_level_im = tap_a_im;
    if (stage[6]) begin
      product_level_re = newest_re;
      product_level_im = newest_im;
    end
    if (stage[7]) begin
      product_level_re = tap_c_re;
      product_level_im = tap_c_im;
    end
  end

  dcf_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (stage[4] | stage[5] | stage[6] | stage[7]),
    .scan_en (scan_en),
    .gclk    (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_re <= 13'(product_level_re * rotated_re + product_level_im * rotated_im);
    product_im <= 13'(product_level_re * rotated_im - product_level_im * rotated_re);
  end

  // ==========================================================================
  // Running sums
  // ==========================================================================

  logic signed [SUM_BITS-1:0] sum_ba_re;
  logic signed [SUM_BITS-1:0] sum_ba_im;
  logic signed [SUM_BITS-1:0] sum_ca_re;
  logic signed [SUM_BITS-1:0] sum_ca_im;
  logic [ENERGY_BITS-1:0]     energy_ba;
  logic [ENERGY_BITS-1:0]     energy_ca;
  logic                       sum_ba_clock;
  logic                       sum_ca_clock;
  logic                       energy_ba_clock;
  logic                       energy_ca_clock;

  function automatic logic [8:0] power(input logic signed [4:0] re, input logic signed [4:0] im);
    return 9'(re * re) + 9'(im * im);
  endfunction

  dcf_clock_gate u_sum_ba_gate (
    .clk     (clk),
    .enable  (stage[5] | stage[8] | sample_in_reset),
    .scan_en (scan_en),
    .gclk    (sum_ba_clock)
  );

  dcf_clock_gate u_sum_ca_gate (
    .clk     (clk),
    .enable  (stage[6] | stage[7] | sample_in_reset),
    .scan_en (scan_en),
    .gclk    (sum_ca_clock)
  );

  always_ff @(posedge sum_ba_clock or negedge rst_n) begin
    if (!rst_n) begin
      sum_ba_re <= '0;
      sum_ba_im <= '0;
    end else if (sample_in_reset) begin
      sum_ba_re <= '0;
      sum_ba_im <= '0;
    end else if (stage[5]) begin
      sum_ba_re <= sum_ba_re + SUM_BITS'(product_re);
      sum_ba_im <= sum_ba_im + SUM_BITS'(product_im);
    end else begin
      sum_ba_re <= sum_ba_re - SUM_BITS'(product_re);
      sum_ba_im <= sum_ba_im - SUM_BITS'(product_im);
    end
  end

  always_ff @(posedge sum_ca_clock or negedge rst_n) begin
    if (!rst_n) begin
      sum_ca_re <= '0;
      sum_ca_im <= '0;
    end else if (sample_in_reset) begin
      sum_ca_re <= '0;
      sum_ca_im <= '0;
    end else if (stage[6]) begin
      sum_ca_re <= sum_ca_re - SUM_BITS'(product_re);
      sum_ca_im <= sum_ca_im + SUM_BITS'(product_im);
    end else begin
      sum_ca_re <= sum_ca_re + SUM_BITS'(product_re);
      sum_ca_im <= sum_ca_im - SUM_BITS'(product_im);
    end
  end

  // Taps A and D are both held in stage 4, so their energies are summed
  // there, which leaves stage 5 one square pair and two sums.
  logic [9:0] leaving_energy;
  logic       leaving_energy_clock;

  dcf_clock_gate u_leaving_energy_gate (
    .clk     (clk),
    .enable  (stage[4]),
    .scan_en (scan_en),
    .gclk    (leaving_energy_clock)
  );

  always_ff @(posedge leaving_energy_clock) begin
    leaving_energy <= 10'(power(tap_a_re, tap_a_im)) + 10'(power(tap_d_re, tap_d_im));
  end

  // energy changes, C-A in stage 5 and B-A in stage 6, added a stage later
  logic signed [10:0] energy_change;
  logic signed [10:0] energy_change_next;
  logic               energy_change_clock;

  always_comb begin
    if (stage[5]) begin
      energy_change_next = 11'(power(newest_re, newest_im)) + 11'(power(tap_b_re, tap_b_im))
                         - 11'(leaving_energy);
    end else begin
      energy_change_next = 11'(power(newest_re, newest_im)) - 11'(power(tap_c_re, tap_c_im));
    end
  end

  dcf_clock_gate u_energy_change_gate (
    .clk     (clk),
    .enable  (stage[5] | stage[6]),
    .scan_en (scan_en),
    .gclk    (energy_change_clock)
  );

  always_ff @(posedge energy_change_clock) begin
    energy_change <= energy_change_next;
  end

  dcf_clock_gate u_energy_ca_gate (
    .clk     (clk),
    .enable  (stage[6] | sample_in_reset),
    .scan_en (scan_en),
    .gclk    (energy_ca_clock)
  );

  dcf_clock_gate u_energy_ba_gate (
    .clk     (clk),
    .enable  (stage[7] | sample_in_reset),
    .scan_en (scan_en),
    .gclk    (energy_ba_clock)
  );

  always_ff @(posedge energy_ca_clock or negedge rst_n) begin
    if (!rst_n) begin
      energy_ca <= '0;
    end else if (sample_in_reset) begin
      energy_ca <= '0;
    end else begin
      energy_ca <= energy_ca + ENERGY_BITS'(energy_change);
    end
  end

  always_ff @(posedge energy_ba_clock or negedge rst_n) begin
    if (!rst_n) begin
      energy_ba <= '0;
    end else if (sample_in_reset) begin
      energy_ba <= '0;
    end else begin
      energy_ba <= energy_ba + ENERGY_BITS'(energy_change);
    end
  end

  // ==========================================================================
  // Energy scale and threshold
  // ==========================================================================

  // scaled energy is 1.9375 x energy, the pair gain of the rotated products
  logic [SCALED_BITS-1:0] scaled_next;
  logic [SCALED_BITS-1:0] scaled_ca;
  logic [SCALED_BITS-1:0] scaled_ba;
  logic [SCALED_BITS-1:0] bound_next;
  logic [SCALED_BITS-1:0] bound_ca;
  logic [SCALED_BITS-1:0] bound_ba;
  logic                   scaled_ca_clock;
  logic                   scaled_ba_clock;
  logic                   bound_ca_clock;
  logic                   bound_ba_clock;
  logic [ENERGY_BITS-1:0] energy_pick;
  logic [11:0]            bound_energy;

  assign energy_pick  = stage[7] ? energy_ca : energy_ba;
  assign scaled_next  = {energy_pick, 1'b0} - SCALED_BITS'(energy_pick >> 4);
  assign bound_energy = stage[8] ? scaled_ca[19:8] : scaled_ba[19:8];
  assign bound_next   = p1_threshold * bound_energy;

  dcf_clock_gate u_scaled_ca_gate (.clk(clk), .enable(stage[7]), .scan_en(scan_en), .gclk(scaled_ca_clock));
  dcf_clock_gate u_scaled_ba_gate (.clk(clk), .enable(stage[8]), .scan_en(scan_en), .gclk(scaled_ba_clock));
  dcf_clock_gate u_bound_ca_gate  (.clk(clk), .enable(stage[8]), .scan_en(scan_en), .gclk(bound_ca_clock));
  dcf_clock_gate u_bound_ba_gate  (.clk(clk), .enable(stage[9]), .scan_en(scan_en), .gclk(bound_ba_clock));

  always_ff @(posedge scaled_ca_clock) begin
    scaled_ca <= scaled_next;
  end

  always_ff @(posedge scaled_ba_clock) begin
    scaled_ba <= scaled_next;
  end

  always_ff @(posedge bound_ca_clock) begin
    bound_ca <= bound_next;
  end

  always_ff @(posedge bound_ba_clock) begin
    bound_ba <= bound_next;
  end

  // ==========================================================================
  // Magnitude and metric
  // ==========================================================================

  // Four stages, C-A in stages 8 to 11 and B-A in stages 9 to 12.
  // magnitude = max(M, M - M/8 + m/2), metric = magnitude - scaled energy
  logic signed [SUM_BITS-1:0]    mag_in_re;
  logic signed [SUM_BITS-1:0]    mag_in_im;
  logic [SUM_BITS-1:0]           abs_re;
  logic [SUM_BITS-1:0]           abs_im;
  logic [SUM_BITS-1:0]           sorted_larger;
  logic [SUM_BITS-1:0]           sorted_smaller;
  logic [SUM_BITS:0]             larger;
  logic [SUM_BITS:0]             blend;
  logic signed [METRIC_BITS-1:0] metric_larger;
  logic signed [METRIC_BITS-1:0] metric_blend;
  logic signed [METRIC_BITS-1:0] metric;
  logic                          pass;
  logic                          abs_clock;
  logic                          sort_clock;
  logic                          blend_clock;
  logic                          metric_clock;
  logic [SCALED_BITS-1:0]        scaled_pick;
  logic [SCALED_BITS-1:0]        bound_pick;

  assign mag_in_re = stage[8] ? sum_ca_re : sum_ba_re;
  assign mag_in_im = stage[8] ? sum_ca_im : sum_ba_im;

  dcf_clock_gate u_abs_gate    (.clk(clk), .enable(stage[8] | stage[9]),   .scan_en(scan_en), .gclk(abs_clock));
  dcf_clock_gate u_sort_gate   (.clk(clk), .enable(stage[9] | stage[10]),  .scan_en(scan_en), .gclk(sort_clock));
  dcf_clock_gate u_blend_gate  (.clk(clk), .enable(stage[10] | stage[11]), .scan_en(scan_en), .gclk(blend_clock));
  dcf_clock_gate u_metric_gate (.clk(clk), .enable(stage[11] | stage[12]), .scan_en(scan_en), .gclk(metric_clock));

  always_ff @(posedge abs_clock) begin
    abs_re <= mag_in_re[SUM_BITS-1] ? SUM_BITS'(-mag_in_re) : SUM_BITS'(mag_in_re);
    abs_im <= mag_in_im[SUM_BITS-1] ? SUM_BITS'(-mag_in_im) : SUM_BITS'(mag_in_im);
  end

  always_ff @(posedge sort_clock) begin
    if (abs_re >= abs_im) begin
      sorted_larger  <= abs_re;
      sorted_smaller <= abs_im;
    end else begin
      sorted_larger  <= abs_im;
      sorted_smaller <= abs_re;
    end
  end

  always_ff @(posedge blend_clock) begin
    larger <= (SUM_BITS+1)'(sorted_larger);
    blend  <= (SUM_BITS+1)'(sorted_larger) - (SUM_BITS+1)'(sorted_larger >> 3) + (SUM_BITS+1)'(sorted_smaller >> 1);
  end

  assign scaled_pick   = stage[11] ? scaled_ca : scaled_ba;
  assign bound_pick    = stage[11] ? bound_ca : bound_ba;
  assign metric_larger = METRIC_BITS'(larger) - METRIC_BITS'(scaled_pick);
  assign metric_blend  = METRIC_BITS'(blend) - METRIC_BITS'(scaled_pick);

  always_ff @(posedge metric_clock) begin
    if (blend > larger) begin
      metric <= metric_blend;
      pass   <= blend > (SUM_BITS+1)'(bound_pick);
    end else begin
      metric <= metric_larger;
      pass   <= larger > (SUM_BITS+1)'(bound_pick);
    end
  end

  // ==========================================================================
  // C-A hold and B-A peak search
  // ==========================================================================

  logic                          hold_valid;
  logic [10:0]                   hold_age;
  logic signed [METRIC_BITS-1:0] hold_metric;
  logic signed [SUM_BITS-1:0]    hold_re;
  logic signed [SUM_BITS-1:0]    hold_im;
  logic                          peak_valid;
  logic [4:0]                    peak_wait;
  logic signed [METRIC_BITS-1:0] peak_metric;
  logic signed [SUM_BITS-1:0]    peak_re;
  logic signed [SUM_BITS-1:0]    peak_im;
  logic [15:0]                   peak_index;
  logic [2:0]                    blank;
  logic                          hold_still;
  logic                          hold_take;
  logic                          peak_take;
  logic                          declare;
  logic                          decide_ca;
  logic                          decide_ba;

  assign decide_ca  = stage[12] & (blank == 3'd0);
  assign decide_ba  = stage[13] & (blank == 3'd0);
  assign hold_still = hold_valid & (hold_age != HOLD_LAST);
  assign hold_take  = decide_ca & pass & (~hold_still | (metric > hold_metric));
  assign peak_take  = decide_ba & pass & hold_valid & (~peak_valid | (metric > peak_metric));
  assign declare    = decide_ba & ~peak_take & peak_valid & (peak_wait == CONFIRM_LAST);

  // hold, peak and blank registers change only at their decision stages, and
  // hold and peak also in a sample-domain reset
  logic hold_clock;
  logic peak_clock;

  dcf_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (stage[12] | declare | sample_in_reset),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  dcf_clock_gate u_peak_gate (
    .clk     (clk),
    .enable  (stage[13] | sample_in_reset),
    .scan_en (scan_en),
    .gclk    (peak_clock)
  );

  // hold of the C-A plateau
  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid  <= 1'b0;
      hold_age    <= '0;
      hold_metric <= '0;
    end else if (sample_in_reset) begin
      hold_valid <= 1'b0;
    end else if (declare) begin
      hold_valid <= 1'b0;
    end else if (decide_ca) begin
      if (hold_take) begin
        hold_valid  <= 1'b1;
        hold_age    <= '0;
        hold_metric <= metric;
      end else if (hold_valid) begin
        hold_valid <= hold_still;
        hold_age   <= hold_age + 11'd1;
      end
    end
  end

  // peak candidate
  always_ff @(posedge peak_clock or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid  <= 1'b0;
      peak_wait   <= '0;
      peak_metric <= '0;
      peak_index  <= '0;
    end else if (sample_in_reset) begin
      peak_valid <= 1'b0;
    end else if (peak_take) begin
      peak_valid  <= 1'b1;
      peak_wait   <= '0;
      peak_metric <= metric;
      peak_index  <= index_late;
    end else if (declare) begin
      peak_valid <= 1'b0;
    end else if (decide_ba & peak_valid) begin
      peak_wait <= peak_wait + 5'd1;
    end
  end

  // blanking of the samples that follow a detection
  always_ff @(posedge peak_clock or negedge rst_n) begin
    if (!rst_n) begin
      blank <= '0;
    end else if (declare) begin
      blank <= BLANK_COUNT;
    end else if (stage[13] & (blank != 3'd0)) begin
      blank <= blank - 3'd1;
    end
  end

  // ==========================================================================
  // Correlation vector
  // ==========================================================================

  // The peak and hold sums are shifted right in place until all four parts
  // fit 11 bits, then multiplied bit-serially, most significant bit first,
  // with each partial product registered a cycle ahead of its add. Hold and
  // peak updates are blanked for 4 samples, which covers the at most 24
  // cycles of this sequence.
  typedef enum logic [1:0] {
    VECTOR_IDLE,
    VECTOR_NORMALIZE,
    VECTOR_MULTIPLY,
    VECTOR_DONE
  } vector_state_t;

  vector_state_t      vector_state;
  logic [3:0]         bit_count;
  logic               fits;
  logic               load_term;
  logic signed [22:0] product_acc_re;
  logic signed [22:0] product_acc_im;
  logic signed [11:0] term_re;
  logic signed [11:0] term_im;
  logic signed [11:0] term_next_re;
  logic signed [11:0] term_next_im;
  logic               term_negative;
  logic               vector_busy;

  function automatic logic fits_11(input logic signed [SUM_BITS-1:0] value);
    return (value[SUM_BITS-1:10] == '0) | (value[SUM_BITS-1:10] == '1);
  endfunction

  assign fits        = fits_11(peak_re) & fits_11(peak_im) & fits_11(hold_re) & fits_11(hold_im);
  assign vector_busy = (vector_state != VECTOR_IDLE);
  assign load_term   = ((vector_state == VECTOR_NORMALIZE) & fits) | (vector_state == VECTOR_MULTIPLY);

  // partial products of the current bit of the hold factor
  always_comb begin
    logic signed [11:0] from_re;
    logic signed [11:0] from_im;
    from_re      = 12'($signed(peak_re[10:0]));
    from_im      = 12'($signed(peak_im[10:0]));
    term_next_re = (hold_re[10] ? from_re : 12'sd0) - (hold_im[10] ? from_im : 12'sd0);
    term_next_im = (hold_im[10] ? from_re : 12'sd0) + (hold_re[10] ? from_im : 12'sd0);
  end

  // the sequence and the vector outputs change only from a declare on
  logic vector_clock;

  dcf_clock_gate u_vector_gate (
    .clk     (clk),
    .enable  (vector_busy | declare | sample_in_reset),
    .scan_en (scan_en),
    .gclk    (vector_clock)
  );

  always_ff @(posedge vector_clock or negedge rst_n) begin
    if (!rst_n) begin
      vector_state   <= VECTOR_IDLE;
      bit_count      <= '0;
      product_acc_re <= '0;
      product_acc_im <= '0;
      term_re        <= '0;
      term_im        <= '0;
      term_negative  <= 1'b0;
    end else begin
      if (load_term) begin
        term_re       <= term_next_re;
        term_im       <= term_next_im;
        term_negative <= (vector_state == VECTOR_NORMALIZE);
      end
      case (vector_state)
        VECTOR_IDLE: begin
          if (declare) begin
            vector_state <= VECTOR_NORMALIZE;
          end
        end
        VECTOR_NORMALIZE: begin
          bit_count      <= '0;
          product_acc_re <= '0;
          product_acc_im <= '0;
          if (fits) begin
            vector_state <= VECTOR_MULTIPLY;
          end
        end
        VECTOR_MULTIPLY: begin
          // the sign bit of the hold factor weighs -2^10
          if (term_negative) begin
            product_acc_re <= (product_acc_re <<< 1) - 23'(term_re);
            product_acc_im <= (product_acc_im <<< 1) - 23'(term_im);
          end else begin
            product_acc_re <= (product_acc_re <<< 1) + 23'(term_re);
            product_acc_im <= (product_acc_im <<< 1) + 23'(term_im);
          end
          bit_count <= bit_count + 4'd1;
          if (bit_count == 4'd10) begin
            vector_state <= VECTOR_DONE;
          end
        end
        default: begin
          vector_state <= VECTOR_IDLE;
        end
      endcase

      // A vector in progress at a sample-domain reset is dropped. Only the
      // state is cleared, which keeps the clear off the multiply path.
      if (sample_in_reset) begin
        vector_state <= VECTOR_IDLE;
      end
    end
  end

  // peak and hold sums, loaded on a take and reused by the vector sequence
  logic peak_sum_clock;
  logic hold_sum_clock;

  dcf_clock_gate u_peak_sum_gate (
    .clk     (clk),
    .enable  (peak_take | (vector_state == VECTOR_NORMALIZE)),
    .scan_en (scan_en),
    .gclk    (peak_sum_clock)
  );

  dcf_clock_gate u_hold_sum_gate (
    .clk     (clk),
    .enable  (hold_take | (vector_state == VECTOR_NORMALIZE) | (vector_state == VECTOR_MULTIPLY)),
    .scan_en (scan_en),
    .gclk    (hold_sum_clock)
  );

  always_ff @(posedge peak_sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      peak_re <= '0;
      peak_im <= '0;
    end else if (peak_take) begin
      peak_re <= sum_ba_re;
      peak_im <= sum_ba_im;
    end else if (!fits) begin
      peak_re <= peak_re >>> 1;
      peak_im <= peak_im >>> 1;
    end
  end

  always_ff @(posedge hold_sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold_re <= '0;
      hold_im <= '0;
    end else if (hold_take) begin
      hold_re <= sum_ca_re;
      hold_im <= sum_ca_im;
    end else if (load_term) begin
      hold_re <= {hold_re[SUM_BITS-1:11], hold_re[9:0], 1'b0};
      hold_im <= {hold_im[SUM_BITS-1:11], hold_im[9:0], 1'b0};
    end else if (!fits) begin
      hold_re <= hold_re >>> 1;
      hold_im <= hold_im >>> 1;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_found <= 1'b0;
    end else begin
      p1_found <= (vector_state == VECTOR_DONE) & ~sample_in_reset;
    end
  end

  always_ff @(posedge vector_clock or negedge rst_n) begin
    if (!rst_n) begin
      p1_index   <= '0;
      p1_corr_re <= '0;
      p1_corr_im <= '0;
    end else begin
      if (declare) begin
        p1_index <= peak_index + 16'd1;
      end
      if (vector_state == VECTOR_DONE) begin
        p1_corr_re <= product_acc_re[22:7];
        p1_corr_im <= product_acc_im[22:7];
      end
    end
  end

  // no new detection before the vector of the last one is out
  always_ff @(posedge clk) begin
    if (declare) begin
      assert (!vector_busy);
    end
  end

endmodule
