// ============================================================================
// dcf_cell_path_tb.sv
// Cell path bench against the model's cases
// ============================================================================

`timescale 1ns/1ps

module dcf_cell_path_tb;
  import dcf_pkg::*;

  parameter int FI_TAPS = 4;

  // cycles from the handshake at fft_in to the first cycle of dmp_valid
  localparam int LATENCY = 10;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  longint      cycle = 0;

  always #5.0 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        fft_in_valid = 1'b0;
  logic        fft_in_ready;
  logic [11:0] fft_in_a_re = '0;
  logic [11:0] fft_in_a_im = '0;
  logic [11:0] fft_in_b_re = '0;
  logic [11:0] fft_in_b_im = '0;
  logic [12:0] fft_in_carrier = '0;
  logic        tag_push = 1'b0;
  symbol_tag_t tag = '0;
  logic        tag_missing;
  logic        tag_overflow;
  logic        dmp_valid;
  logic        dmp_ready = 1'b0;
  logic [11:0] dmp_re;
  logic [11:0] dmp_im;
  logic [7:0]  dmp_csi;
  logic [12:0] dmp_carrier;

  // ==========================================================================
  // Cell path as instanced in the top
  // ==========================================================================

  logic                  cell_valid;
  logic [11:0]           cell_a_re;
  logic [11:0]           cell_a_im;
  logic [11:0]           cell_b_re;
  logic [11:0]           cell_b_im;
  logic [7:0]            cell_recip;
  logic                  ctrl_valid;
  logic                  ctrl_negate;
  logic                  ctrl_write;
  logic [11:0]           ctrl_grid;
  logic                  ctrl_head;
  logic [2:0]            ctrl_slot;
  logic                  ctrl_start;
  logic                  ctrl_shift;
  logic                  ctrl_clear;
  logic                  ctrl_fetch;
  logic [11:0]           ctrl_fetch_grid;
  logic                  ctrl_fetch_valid;
  logic                  ctrl_hold;
  logic                  ctrl_hold_load;
  logic [1:0]            ctrl_move_a;
  logic [1:0]            ctrl_move_b;
  logic                  turn_head;
  logic [2:0]            turn_slot;
  logic                  turn_down;
  logic [8:0]            turn_angle_a;
  logic [8:0]            turn_angle_b;
  logic [12*FI_TAPS-1:0] weights;
  logic                  comb_valid;
  logic [12:0]           comb_carrier;
  logic                  cell_done;

  logic [7:0]  est_a_re;
  logic [7:0]  est_a_im;
  logic [7:0]  est_b_re;
  logic [7:0]  est_b_im;
  logic [11:0] sample_a_re;
  logic [11:0] sample_a_im;
  logic [11:0] sample_b_re;
  logic [11:0] sample_b_im;
  logic        fetch_a_load;
  logic        copy_a_load;
  logic [2:0]  copy_a_slot;
  logic        copy_a_down;
  logic [7:0]  turn_a_re;
  logic [7:0]  turn_a_im;
  logic [7:0]  head_a_re;
  logic [7:0]  head_a_im;
  logic        fetch_b_load;
  logic        copy_b_load;
  logic [2:0]  copy_b_slot;
  logic        copy_b_down;
  logic [7:0]  turn_b_re;
  logic [7:0]  turn_b_im;
  logic [7:0]  head_b_re;
  logic [7:0]  head_b_im;
  logic [7:0]  chan_a_re;
  logic [7:0]  chan_a_im;
  logic [7:0]  chan_b_re;
  logic [7:0]  chan_b_im;
  logic [11:0] comb_a_re;
  logic [11:0] comb_a_im;
  logic [11:0] comb_b_re;
  logic [11:0] comb_b_im;

  dcf_cell_seq #(.FI_TAPS(FI_TAPS)) u_cell_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .fft_in_valid     (fft_in_valid),
    .fft_in_ready     (fft_in_ready),
    .fft_in_a_re      (fft_in_a_re),
    .fft_in_a_im      (fft_in_a_im),
    .fft_in_b_re      (fft_in_b_re),
    .fft_in_b_im      (fft_in_b_im),
    .fft_in_carrier   (fft_in_carrier),
    .tag_push         (tag_push),
    .tag              (tag),
    .tag_missing      (tag_missing),
    .tag_overflow     (tag_overflow),
    .cell_valid       (cell_valid),
    .cell_a_re        (cell_a_re),
    .cell_a_im        (cell_a_im),
    .cell_b_re        (cell_b_re),
    .cell_b_im        (cell_b_im),
    .cell_recip       (cell_recip),
    .ctrl_valid       (ctrl_valid),
    .ctrl_negate      (ctrl_negate),
    .ctrl_write       (ctrl_write),
    .ctrl_grid        (ctrl_grid),
    .ctrl_head        (ctrl_head),
    .ctrl_slot        (ctrl_slot),
    .ctrl_start       (ctrl_start),
    .ctrl_shift       (ctrl_shift),
    .ctrl_clear       (ctrl_clear),
    .ctrl_fetch       (ctrl_fetch),
    .ctrl_fetch_grid  (ctrl_fetch_grid),
    .ctrl_fetch_valid (ctrl_fetch_valid),
    .ctrl_hold        (ctrl_hold),
    .ctrl_hold_load   (ctrl_hold_load),
    .ctrl_move_a      (ctrl_move_a),
    .ctrl_move_b      (ctrl_move_b),
    .weights          (weights),
    .turn_head        (turn_head),
    .turn_slot        (turn_slot),
    .turn_down        (turn_down),
    .turn_angle_a     (turn_angle_a),
    .turn_angle_b     (turn_angle_b),
    .comb_valid       (comb_valid),
    .comb_carrier     (comb_carrier),
    .cell_done        (cell_done)
  );

  dcf_pilot_est u_pilot_a (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .cell_valid       (cell_valid),
    .cell_re          (cell_a_re),
    .cell_im          (cell_a_im),
    .cell_recip       (cell_recip),
    .ctrl_valid       (ctrl_valid),
    .ctrl_negate      (ctrl_negate),
    .ctrl_write       (ctrl_write),
    .ctrl_grid        (ctrl_grid),
    .ctrl_fetch       (ctrl_fetch),
    .ctrl_fetch_grid  (ctrl_fetch_grid),
    .ctrl_fetch_valid (ctrl_fetch_valid),
    .est_re           (est_a_re),
    .est_im           (est_a_im),
    .sample_re        (sample_a_re),
    .sample_im        (sample_a_im),
    .turn_head        (turn_head),
    .turn_slot        (turn_slot),
    .turn_down        (turn_down),
    .turn_angle       (turn_angle_a),
    .head_re          (head_a_re),
    .head_im          (head_a_im),
    .fetch_load       (fetch_a_load),
    .copy_load        (copy_a_load),
    .copy_slot        (copy_a_slot),
    .copy_down        (copy_a_down),
    .turn_re          (turn_a_re),
    .turn_im          (turn_a_im)
  );

  dcf_pilot_est u_pilot_b (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .cell_valid       (cell_valid),
    .cell_re          (cell_b_re),
    .cell_im          (cell_b_im),
    .cell_recip       (cell_recip),
    .ctrl_valid       (ctrl_valid),
    .ctrl_negate      (ctrl_negate),
    .ctrl_write       (ctrl_write),
    .ctrl_grid        (ctrl_grid),
    .ctrl_fetch       (ctrl_fetch),
    .ctrl_fetch_grid  (ctrl_fetch_grid),
    .ctrl_fetch_valid (ctrl_fetch_valid),
    .est_re           (est_b_re),
    .est_im           (est_b_im),
    .sample_re        (sample_b_re),
    .sample_im        (sample_b_im),
    .turn_head        (turn_head),
    .turn_slot        (turn_slot),
    .turn_down        (turn_down),
    .turn_angle       (turn_angle_b),
    .head_re          (head_b_re),
    .head_im          (head_b_im),
    .fetch_load       (fetch_b_load),
    .copy_load        (copy_b_load),
    .copy_slot        (copy_b_slot),
    .copy_down        (copy_b_down),
    .turn_re          (turn_b_re),
    .turn_im          (turn_b_im)
  );

  dcf_freq_interp #(.FI_TAPS(FI_TAPS)) u_interp_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .ctrl_valid     (ctrl_valid),
    .ctrl_write     (ctrl_write),
    .ctrl_head      (ctrl_head),
    .ctrl_head_slot (ctrl_grid[2:0]),
    .ctrl_slot      (ctrl_slot),
    .ctrl_start     (ctrl_start),
    .ctrl_shift     (ctrl_shift),
    .ctrl_clear     (ctrl_clear),
    .ctrl_hold      (ctrl_hold),
    .ctrl_hold_load (ctrl_hold_load),
    .ctrl_move      (ctrl_move_a),
    .est_re         (est_a_re),
    .est_im         (est_a_im),
    .sample_re      (sample_a_re),
    .sample_im      (sample_a_im),
    .weights        (weights),
    .turn_head      (turn_head),
    .turn_slot      (turn_slot),
    .head_pick_re   (head_a_re),
    .head_pick_im   (head_a_im),
    .fetch_load     (fetch_a_load),
    .copy_load      (copy_a_load),
    .copy_slot      (copy_a_slot),
    .copy_down      (copy_a_down),
    .turn_re        (turn_a_re),
    .turn_im        (turn_a_im),
    .chan_re        (chan_a_re),
    .chan_im        (chan_a_im),
    .cell_re        (comb_a_re),
    .cell_im        (comb_a_im)
  );

  dcf_freq_interp #(.FI_TAPS(FI_TAPS)) u_interp_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .ctrl_valid     (ctrl_valid),
    .ctrl_write     (ctrl_write),
    .ctrl_head      (ctrl_head),
    .ctrl_head_slot (ctrl_grid[2:0]),
    .ctrl_slot      (ctrl_slot),
    .ctrl_start     (ctrl_start),
    .ctrl_shift     (ctrl_shift),
    .ctrl_clear     (ctrl_clear),
    .ctrl_hold      (ctrl_hold),
    .ctrl_hold_load (ctrl_hold_load),
    .ctrl_move      (ctrl_move_b),
    .est_re         (est_b_re),
    .est_im         (est_b_im),
    .sample_re      (sample_b_re),
    .sample_im      (sample_b_im),
    .weights        (weights),
    .turn_head      (turn_head),
    .turn_slot      (turn_slot),
    .head_pick_re   (head_b_re),
    .head_pick_im   (head_b_im),
    .fetch_load     (fetch_b_load),
    .copy_load      (copy_b_load),
    .copy_slot      (copy_b_slot),
    .copy_down      (copy_b_down),
    .turn_re        (turn_b_re),
    .turn_im        (turn_b_im),
    .chan_re        (chan_b_re),
    .chan_im        (chan_b_im),
    .cell_re        (comb_b_re),
    .cell_im        (comb_b_im)
  );

  dcf_combiner u_combiner (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .comb_valid   (comb_valid),
    .comb_carrier (comb_carrier),
    .chan_a_re    (chan_a_re),
    .chan_a_im    (chan_a_im),
    .cell_a_re    (comb_a_re),
    .cell_a_im    (comb_a_im),
    .chan_b_re    (chan_b_re),
    .chan_b_im    (chan_b_im),
    .cell_b_re    (comb_b_re),
    .cell_b_im    (comb_b_im),
    .dmp_valid    (dmp_valid),
    .dmp_ready    (dmp_ready),
    .dmp_re       (dmp_re),
    .dmp_im       (dmp_im),
    .dmp_csi      (dmp_csi),
    .dmp_carrier  (dmp_carrier),
    .cell_done    (cell_done)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  case_name;
  string  expect_name;
  int     ready_percent;
  int     seed;
  int     errors = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "main";
    end
    if (!$value$plusargs("expect=%s", expect_name)) begin
      expect_name = $sformatf("%s_%0d", case_name, FI_TAPS);
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  // ==========================================================================
  // Expected cells
  // ==========================================================================

  typedef struct {
    int          number;
    logic [11:0] re;
    logic [11:0] im;
    logic [7:0]  csi;
    int          carrier;
  } expected_t;

  expected_t expected [$];
  longint    handshake_cycle [$];
  int        expect_count = 0;

  task automatic load_expected();
    int        file;
    string     line;
    expected_t item;
    file = $fopen({"tests/cases/cell_path_", expect_name, ".expect"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL no expected file for %s", expect_name);
      $fatal(1);
    end
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%d %h %h %h %d", item.number, item.re, item.im, item.csi,
                  item.carrier) != 5) begin
        $display("BENCH FAIL unparsed expected line: %s", line);
        $fatal(1);
      end
      expected.push_back(item);
    end
    $fclose(file);
    expect_count = expected.size();
  endtask

  // ==========================================================================
  // Demapper side
  // ==========================================================================

  int     received = 0;
  int     missing_seen = 0;
  longint latency_max = 0;
  longint latency_min = 1000;
  longint first_seen = 0;
  bit     seen_current = 1'b0;
  longint last_output = -1;
  longint output_gaps = 0;
  int     output_intervals = 0;

  // a negative percentage toggles dmp_ready every cycle
  always @(negedge clk) begin
    if (rst_n && ready_percent < 0) begin
      dmp_ready <= ~dmp_ready;
    end else if (rst_n) begin
      dmp_ready <= ($urandom_range(99) < ready_percent);
    end else begin
      dmp_ready <= 1'b0;
    end
  end

  // control outputs known from the first cycle of reset on
  always @(negedge clk) begin
    if (cycle > 1 && $isunknown({fft_in_ready, dmp_valid, tag_missing, tag_overflow})) begin
      $display("ERROR unknown control output at cycle %0d", cycle);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && tag_missing) begin
      missing_seen++;
    end
  end

  always @(posedge clk) begin
    expected_t item;
    longint    latency;
    if (!rst_n) begin
      seen_current <= 1'b0;
    end
    if (rst_n && dmp_valid && !seen_current) begin
      first_seen   <= cycle;
      seen_current <= 1'b1;
    end
    if (rst_n && dmp_valid && dmp_ready) begin
      seen_current <= 1'b0;
      if (expected.size() == 0) begin
        $display("ERROR extra cell carrier %0d at cycle %0d", dmp_carrier, cycle);
        errors++;
      end else begin
        item = expected.pop_front();
        latency = (seen_current ? first_seen : cycle) - handshake_cycle[item.number];
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (dmp_re !== item.re || dmp_im !== item.im || dmp_csi !== item.csi ||
            dmp_carrier !== 13'(item.carrier)) begin
          if (errors < 20) begin
            $display("ERROR cell %0d carrier %0d: got %h %h %h %0d, expected %h %h %h %0d",
                     item.number, item.carrier, dmp_re, dmp_im, dmp_csi, dmp_carrier,
                     item.re, item.im, item.csi, item.carrier);
          end
          errors++;
        end
        if (last_output >= 0 && ready_percent == 100) begin
          output_gaps += cycle - last_output;
          output_intervals++;
        end
        last_output = cycle;
        received++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int     sequence_number = 0;
  longint first_handshake = -1;
  longint last_handshake = 0;

  task automatic send_cell(input int carrier, input logic [11:0] a_re, input logic [11:0] a_im,
                           input logic [11:0] b_re, input logic [11:0] b_im);
    fft_in_valid   <= 1'b1;
    fft_in_carrier <= 13'(carrier);
    fft_in_a_re    <= a_re;
    fft_in_a_im    <= a_im;
    fft_in_b_re    <= b_re;
    fft_in_b_im    <= b_im;
    while (!fft_in_ready) begin
      @(negedge clk);
    end
    handshake_cycle.push_back(cycle);
    if (first_handshake < 0) begin
      first_handshake = cycle;
    end
    last_handshake = cycle;
    sequence_number++;
    @(negedge clk);
    fft_in_valid <= 1'b0;
  endtask

  task automatic run_stimulus(output int missing_expected, output int overflow_expected);
    int    file;
    string line;
    string kind;
    int    fields [8];
    int    count;
    file = $fopen({"tests/cases/cell_path_", case_name, ".stim"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL no stimulus file for %s", case_name);
      $fatal(1);
    end
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 1) == "//") begin
        continue;
      end
      kind = line.substr(0, 0);
      case (kind)
        "D": begin
          count = $sscanf(line, "D %d %h %h %h %h", fields[0], fields[1], fields[2],
                          fields[3], fields[4]);
          if (count != 5) begin
            $display("BENCH FAIL unparsed stimulus line: %s", line);
            $fatal(1);
          end
          send_cell(fields[0], 12'(fields[1]), 12'(fields[2]), 12'(fields[3]), 12'(fields[4]));
        end
        "T": begin
          count = $sscanf(line, "T %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2],
                          fields[3], fields[4], fields[5], fields[6], fields[7]);
          if (count != 8) begin
            $display("BENCH FAIL unparsed stimulus line: %s", line);
            $fatal(1);
          end
          tag.frame_start <= fields[0][0];
          tag.kind        <= fields[1][1:0];
          tag.index       <= fields[2][11:0];
          tag.move_a      <= fields[3][1:0];
          tag.move_b      <= fields[4][1:0];
          tag.pn          <= fields[5][0];
          tag.fft_size    <= fields[6][1:0];
          tag.pilot       <= fields[7][2:0];
          tag_push        <= 1'b1;
          @(negedge clk);
          tag_push        <= 1'b0;
        end
        "W": begin
          count = $sscanf(line, "W %d", fields[0]);
          fft_in_valid <= 1'b0;
          repeat (fields[0]) @(negedge clk);
        end
        "R": begin
          // core reset once every earlier cell has left, with the last one
          // still in the pipeline
          while (expected.size() != 0 && expected[0].number < sequence_number) begin
            @(negedge clk);
          end
          rst_n <= 1'b0;
          repeat (3) @(negedge clk);
          if (fft_in_ready !== 1'b0 || dmp_valid !== 1'b0) begin
            $display("ERROR ready or valid high in reset");
            errors++;
          end
          rst_n <= 1'b1;
        end
        "E": begin
          count = $sscanf(line, "E %d %d %d", missing_expected, overflow_expected, fields[0]);
          if (count != 3 || fields[0] != expect_count) begin
            $display("BENCH FAIL stimulus and expected files disagree");
            $fatal(1);
          end
        end
        default: begin
          $display("BENCH FAIL unparsed stimulus line: %s", line);
          $fatal(1);
        end
      endcase
    end
    fft_in_valid <= 1'b0;
    $fclose(file);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int missing_expected;
    int overflow_expected;
    missing_expected  = -1;
    overflow_expected = -1;

    // Reset falls 1 ns into the run, not at time 0, because a register with
    // an asynchronous reset on a gated clock takes its reset value in
    // simulation only from the falling edge, and its gate stays closed in reset.
    #1 rst_n = 1'b0;
    load_expected();
    repeat (4) @(negedge clk);
    if (fft_in_ready !== 1'b0 || dmp_valid !== 1'b0) begin
      $display("ERROR ready or valid high in reset");
      errors++;
    end
    rst_n <= 1'b1;
    run_stimulus(missing_expected, overflow_expected);
    repeat (40) @(negedge clk);

    if (expected.size() != 0) begin
      $display("ERROR %0d expected cells never arrived", expected.size());
      errors++;
    end
    if (missing_seen != missing_expected) begin
      $display("ERROR tag_missing seen %0d times, expected %0d", missing_seen, missing_expected);
      errors++;
    end
    if (tag_overflow !== 1'(overflow_expected)) begin
      $display("ERROR tag_overflow %b, expected %0d", tag_overflow, overflow_expected);
      errors++;
    end
    if (ready_percent == 100 && (latency_min != LATENCY || latency_max != LATENCY)) begin
      $display("ERROR latency %0d to %0d cycles, expected %0d", latency_min, latency_max, LATENCY);
      errors++;
    end
    $display("cells in %0d, out %0d of %0d", sequence_number, received, expect_count);
    if (ready_percent == 100) begin
      $display("FIGURE cell_latency %0d", latency_max);
      $display("FIGURE cell_interval %0.3f",
               real'(last_handshake - first_handshake) / real'(sequence_number - 1));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000ms;
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

endmodule
