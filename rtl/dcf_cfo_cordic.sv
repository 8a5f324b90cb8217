// ============================================================================
// dcf_cfo_cordic.sv
// Frequency-offset estimator with a vectoring CORDIC
// ============================================================================

module dcf_cfo_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        p1_found,
  input  logic [15:0] p1_index,
  input  logic [15:0] p1_corr_re,
  input  logic [15:0] p1_corr_im,

  input  logic        gi_valid,
  input  logic [15:0] gi_n,
  input  logic [15:0] gi_re,
  input  logic [15:0] gi_im,

  input  logic [1:0]  fft_size,

  input  logic        smp_valid,
  input  logic [15:0] smp_n,

  output logic [23:0] phase_step
);

  localparam int WIDTH      = 22;
  localparam int ANGLE_BITS = 20;
  localparam int STEPS      = 18;

  // ==========================================================================
  // Event requests
  // ==========================================================================

  logic        p1_waiting;
  logic [15:0] p1_event;
  logic [15:0] p1_vector_re;
  logic [15:0] p1_vector_im;
  logic        gi_waiting;
  logic [15:0] gi_event;
  logic [15:0] gi_vector_re;
  logic [15:0] gi_vector_im;
  logic        p1_clock;
  logic        gi_clock;
  logic        start_p1;
  logic        start_gi;

  dcf_clock_gate u_p1_gate (.clk(clk), .enable(p1_found), .scan_en(scan_en), .gclk(p1_clock));
  dcf_clock_gate u_gi_gate (.clk(clk), .enable(gi_valid), .scan_en(scan_en), .gclk(gi_clock));

  always_ff @(posedge p1_clock) begin
    p1_event     <= p1_index;
    p1_vector_re <= p1_corr_re;
    p1_vector_im <= p1_corr_im;
  end

  always_ff @(posedge gi_clock) begin
    gi_event     <= gi_n;
    gi_vector_re <= gi_re;
    gi_vector_im <= gi_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_waiting <= 1'b0;
      gi_waiting <= 1'b0;
    end else begin
      if (p1_found) begin
        p1_waiting <= 1'b1;
      end else if (start_p1) begin
        p1_waiting <= 1'b0;
      end
      if (gi_valid) begin
        gi_waiting <= 1'b1;
      end else if (start_gi) begin
        gi_waiting <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Vectoring CORDIC
  // ==========================================================================

  // Each iteration takes two cycles, a shift and an add, because a variable
  // shift and a 22-bit add do not fit one cycle at the slow corner. The
  // direction and the arctangent are registered with the shifted parts.
  typedef enum logic [2:0] {
    ESTIMATE_IDLE,
    ESTIMATE_SHIFT,
    ESTIMATE_ADD,
    ESTIMATE_SCALE,
    ESTIMATE_ROUND,
    ESTIMATE_STEP
  } estimate_state_t;

  function automatic logic [ANGLE_BITS-1:0] arctangent(input logic [4:0] step);
    case (step)
      5'd0:    return 20'd131072;
      5'd1:    return 20'd77376;
      5'd2:    return 20'd40884;
      5'd3:    return 20'd20753;
      5'd4:    return 20'd10417;
      5'd5:    return 20'd5213;
      5'd6:    return 20'd2607;
      5'd7:    return 20'd1304;
      5'd8:    return 20'd652;
      5'd9:    return 20'd326;
      5'd10:   return 20'd163;
      5'd11:   return 20'd81;
      5'd12:   return 20'd41;
      5'd13:   return 20'd20;
      5'd14:   return 20'd10;
      5'd15:   return 20'd5;
      5'd16:   return 20'd3;
      default: return 20'd1;
    endcase
  endfunction

  estimate_state_t         state;
  logic                    armed;
  logic [4:0]              step;
  logic                    event_is_p1;
  logic [15:0]             event_index;
  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic [ANGLE_BITS-1:0]   angle_step;
  logic                    turn_up;
  logic [ANGLE_BITS-1:0]   angle;
  logic                    angle_small;
  logic [3:0]              gi_shift;
  logic signed [WIDTH-1:0] load_x;
  logic signed [WIDTH-1:0] load_y;
  logic [15:0]             load_re;
  logic [15:0]             load_im;

  // Every register below changes only while an estimate runs or a step waits
  // for its sample, so the whole sequence is clocked through one gate.
  logic busy;
  logic estimate_clock;

  assign busy = (state != ESTIMATE_IDLE) | p1_waiting | gi_waiting | armed;

  dcf_clock_gate u_estimate_gate (.clk(clk), .enable(busy), .scan_en(scan_en), .gclk(estimate_clock));

  assign start_p1 = (state == ESTIMATE_IDLE) & p1_waiting;
  assign start_gi = (state == ESTIMATE_IDLE) & ~p1_waiting & gi_waiting;
  assign load_re  = start_p1 ? p1_vector_re : gi_vector_re;
  assign load_im  = start_p1 ? p1_vector_im : gi_vector_im;
  assign load_x   = WIDTH'($signed(load_re)) <<< 3;
  assign load_y   = WIDTH'($signed(load_im)) <<< 3;

  // guard angle from -2^15 to 2^15 - 1
  assign angle_small = (angle[ANGLE_BITS-1:15] == '0) | (angle[ANGLE_BITS-1:15] == '1);

  always_ff @(posedge estimate_clock or negedge rst_n) begin
    if (!rst_n) begin
      state       <= ESTIMATE_IDLE;
      step        <= '0;
      event_is_p1 <= 1'b0;
      event_index <= '0;
      x           <= '0;
      y           <= '0;
      x_shifted   <= '0;
      y_shifted   <= '0;
      angle_step  <= '0;
      turn_up     <= 1'b0;
      angle       <= '0;
      gi_shift    <= 4'd6;
    end else begin
      case (state)
        ESTIMATE_IDLE: begin
          step <= '0;
          if (start_p1 | start_gi) begin
            state       <= ESTIMATE_SHIFT;
            event_is_p1 <= start_p1;
            event_index <= start_p1 ? p1_event : gi_event;
            // a vector in the left half plane is turned by half a cycle
            if (load_x < 0) begin
              x     <= -load_x;
              y     <= -load_y;
              angle <= 20'h80000;
            end else begin
              x     <= load_x;
              y     <= load_y;
              angle <= '0;
            end
          end
        end
        ESTIMATE_SHIFT: begin
          x_shifted  <= x >>> step;
          y_shifted  <= y >>> step;
          angle_step <= arctangent(step);
          turn_up    <= y[WIDTH-1];
          state      <= ESTIMATE_ADD;
        end
        ESTIMATE_ADD: begin
          if (turn_up) begin
            x     <= x - y_shifted;
            y     <= y + x_shifted;
            angle <= angle - angle_step;
          end else begin
            x     <= x + y_shifted;
            y     <= y - x_shifted;
            angle <= angle + angle_step;
          end
          step  <= step + 5'd1;
          state <= (step == 5'(STEPS - 1)) ? ESTIMATE_SCALE : ESTIMATE_SHIFT;
        end
        ESTIMATE_SCALE: begin
          gi_shift <= 4'd6 + 4'(fft_size) + 4'(angle_small);
          state    <= ESTIMATE_ROUND;
        end
        ESTIMATE_ROUND: begin
          state <= ESTIMATE_STEP;
        end
        default: begin
          state <= ESTIMATE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Phase step
  // ==========================================================================

  // A P1 angle covers 1024 samples and a guard angle one FFT length. A guard
  // angle of 1/32 cycle or more is taken at full weight, so a frequency step
  // is pulled in within one symbol, and a smaller one at half weight, so the
  // noise of the sign-bit correlation is not passed on in full near lock.
  logic [23:0]             target;
  logic [15:0]             apply_last;
  logic signed [ANGLE_BITS:0] angle_wide;
  logic signed [ANGLE_BITS:0] rounded_p1;
  logic signed [ANGLE_BITS:0] rounded_gi;
  logic signed [ANGLE_BITS:0] correction;
  logic [15:0]             apply_distance;
  logic                    apply_now;

  assign angle_wide = (ANGLE_BITS+1)'($signed(angle));
  assign rounded_p1 = (angle_wide + 21'sd32) >>> 6;
  assign rounded_gi = (angle_wide + (21'sd1 <<< (gi_shift - 4'd1))) >>> gi_shift;

  assign apply_distance = smp_n - apply_last;
  assign apply_now      = armed & smp_valid & ~apply_distance[15];

  always_ff @(posedge estimate_clock or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
      target     <= '0;
      apply_last <= '0;
      armed      <= 1'b0;
      phase_step <= '0;
    end else begin
      if (state == ESTIMATE_ROUND) begin
        correction <= event_is_p1 ? rounded_p1 : rounded_gi;
      end
      if (state == ESTIMATE_STEP) begin
        if (event_is_p1) begin
          target <= 24'(correction);
        end else begin
          target <= target + 24'(correction);
        end
        apply_last <= event_index + 16'd63;
        armed      <= 1'b1;
      end else if (apply_now) begin
        armed <= 1'b0;
      end
      // the new step is in place from the pop after apply_last
      if (apply_now & (state != ESTIMATE_STEP)) begin
        phase_step <= target;
      end
    end
  end

  // an event must be estimated before its step is due
  always_ff @(posedge clk) begin
    if (smp_valid & (state != ESTIMATE_IDLE)) begin
      assert (smp_n != 16'(event_index + 16'd63));
    end
  end

endmodule
