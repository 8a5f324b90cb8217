// ============================================================================
// dcf_nco_derot.sv
// Phase accumulator and rotation CORDIC derotator
// ============================================================================

module dcf_nco_derot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [15:0] smp_n,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  input  logic [23:0] phase_step,

  output logic        drot_valid,
  output logic [11:0] drot_re,
  output logic [11:0] drot_im,
  output logic [15:0] drot_n
);

  localparam int WIDTH      = 18;
  localparam int ANGLE_BITS = 18;
  localparam int ITERATIONS = 15;
  localparam int LAST_STAGE = ITERATIONS + 3;

  // ==========================================================================
  // Pipeline token
  // ==========================================================================

  // valid[k] is high k cycles after the pop
  logic [LAST_STAGE:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST_STAGE-1:1], smp_valid};
    end
  end

  // ==========================================================================
  // Phase accumulator and input
  // ==========================================================================

  logic [23:0]        phase;
  logic signed [11:0] in_re;
  logic signed [11:0] in_im;
  logic [15:0]        index_first;
  logic [15:0]        index_middle;
  logic [15:0]        index_last;
  logic               input_clock;
  logic               middle_clock;
  logic               last_clock;

  dcf_clock_gate u_input_gate (.clk(clk), .enable(smp_valid), .scan_en(scan_en), .gclk(input_clock));

  // each sample is turned by its own step, phase(n) = phase(n-1) + step(n)
  always_ff @(posedge input_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + phase_step;
    end
  end

  always_ff @(posedge input_clock) begin
    in_re       <= smp_i;
    in_im       <= smp_q;
    index_first <= smp_n;
  end

  // The index rides in three registers that each hold for 8 cycles, the
  // shortest spacing of two samples.
  dcf_clock_gate u_middle_gate (.clk(clk), .enable(valid[7]),  .scan_en(scan_en), .gclk(middle_clock));
  dcf_clock_gate u_last_gate   (.clk(clk), .enable(valid[14]), .scan_en(scan_en), .gclk(last_clock));

  always_ff @(posedge middle_clock) begin
    index_middle <= index_first;
  end

  always_ff @(posedge last_clock) begin
    index_last <= index_middle;
  end

  // ==========================================================================
  // Quarter turns
  // ==========================================================================

  logic [ANGLE_BITS-1:0] angle;
  logic [ANGLE_BITS-1:0] angle_rounded;
  logic signed [12:0]    turned_re;
  logic signed [12:0]    turned_im;
  logic signed [15:0]    residual;
  logic                  turn_clock;

  assign angle         = phase[23:24-ANGLE_BITS];
  assign angle_rounded = angle + 18'h08000;

  dcf_clock_gate u_turn_gate (.clk(clk), .enable(valid[1]), .scan_en(scan_en), .gclk(turn_clock));

  always_ff @(posedge turn_clock) begin
    residual <= $signed(angle[15:0]);
    case (angle_rounded[17:16])
      2'd0: begin
        turned_re <= 13'(in_re);
        turned_im <= 13'(in_im);
      end
      2'd1: begin
        turned_re <= 13'(in_im);
        turned_im <= -13'(in_re);
      end
      2'd2: begin
        turned_re <= -13'(in_re);
        turned_im <= -13'(in_im);
      end
      default: begin
        turned_re <= -13'(in_im);
        turned_im <= 13'(in_re);
      end
    endcase
  end

  // ==========================================================================
  // Gain compensation
  // ==========================================================================

  // 311/16 is 32 over the CORDIC gain, so the result carries 5 guard bits
  logic signed [WIDTH-1:0] stage_x [ITERATIONS+1];
  logic signed [WIDTH-1:0] stage_y [ITERATIONS+1];
  logic signed [17:0]      stage_z [ITERATIONS+1];
  logic signed [WIDTH-1:0] start_x;
  logic signed [WIDTH-1:0] start_y;
  logic signed [17:0]      start_z;
  logic signed [21:0]      scaled_re;
  logic signed [21:0]      scaled_im;
  logic                    scale_clock;

  assign scaled_re = 22'(turned_re) * 22'sd311;
  assign scaled_im = 22'(turned_im) * 22'sd311;

  dcf_clock_gate u_scale_gate (.clk(clk), .enable(valid[2]), .scan_en(scan_en), .gclk(scale_clock));

  always_ff @(posedge scale_clock) begin
    start_x <= WIDTH'(scaled_re >>> 4);
    start_y <= WIDTH'(scaled_im >>> 4);
    start_z <= 18'(residual);
  end

  assign stage_x[0] = start_x;
  assign stage_y[0] = start_y;
  assign stage_z[0] = start_z;

  // ==========================================================================
  // Rotation by minus the residual
  // ==========================================================================

  function automatic logic signed [17:0] arctangent(input int step);
    case (step)
      0:       return 18'sd32768;
      1:       return 18'sd19344;
      2:       return 18'sd10221;
      3:       return 18'sd5188;
      4:       return 18'sd2604;
      5:       return 18'sd1303;
      6:       return 18'sd652;
      7:       return 18'sd326;
      8:       return 18'sd163;
      9:       return 18'sd81;
      10:      return 18'sd41;
      11:      return 18'sd20;
      12:      return 18'sd10;
      13:      return 18'sd5;
      default: return 18'sd3;
    endcase
  endfunction

  for (genvar step = 0; step < ITERATIONS; step++) begin : g_iteration
    logic                    iteration_clock;
    logic signed [WIDTH-1:0] next_x;
    logic signed [WIDTH-1:0] next_y;
    logic signed [17:0]      next_z;

    dcf_clock_gate u_iteration_gate (
      .clk     (clk),
      .enable  (valid[step + 3]),
      .scan_en (scan_en),
      .gclk    (iteration_clock)
    );

    always_ff @(posedge iteration_clock) begin
      if (stage_z[step] < 0) begin
        next_x <= stage_x[step] - (stage_y[step] >>> step);
        next_y <= stage_y[step] + (stage_x[step] >>> step);
        next_z <= stage_z[step] + arctangent(step);
      end else begin
        next_x <= stage_x[step] + (stage_y[step] >>> step);
        next_y <= stage_y[step] - (stage_x[step] >>> step);
        next_z <= stage_z[step] - arctangent(step);
      end
    end

    assign stage_x[step + 1] = next_x;
    assign stage_y[step + 1] = next_y;
    assign stage_z[step + 1] = next_z;
  end

  // ==========================================================================
  // Rounding, saturation and output
  // ==========================================================================

  function automatic logic [11:0] round_saturate(input logic signed [WIDTH-1:0] value);
    logic signed [WIDTH-5:0] rounded;
    rounded = (WIDTH-4)'((value + 18'sd16) >>> 5);
    if (rounded > 14'sd2047) begin
      return 12'h7FF;
    end
    if (rounded < -14'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  logic output_clock;

  dcf_clock_gate u_output_gate (.clk(clk), .enable(valid[LAST_STAGE]), .scan_en(scan_en), .gclk(output_clock));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drot_valid <= 1'b0;
    end else begin
      drot_valid <= valid[LAST_STAGE];
    end
  end

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      drot_re <= '0;
      drot_im <= '0;
      drot_n  <= '0;
    end else begin
      drot_re <= round_saturate(stage_x[ITERATIONS]);
      drot_im <= round_saturate(stage_y[ITERATIONS]);
      drot_n  <= index_last;
    end
  end

endmodule
