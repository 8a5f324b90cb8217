// ============================================================================
// front_end_tb.sv
// Unit testbench of one branch's acquisition front end
// ============================================================================

`timescale 1ns/1ps

module front_end_tb;

  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_EVENTS  = 16;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk        = 1'b0;
  logic clk_sample = 1'b0;
  logic rst_n        = 1'b1;
  logic rst_sample_n = 1'b1;

  real sample_half = 10.9375;

  always #5.0 clk = ~clk;
  always #(sample_half) clk_sample = ~clk_sample;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        in_valid;
  logic [11:0] in_b_i;
  logic [11:0] in_b_q;
  logic        in_b_valid;

  logic        pop;
  logic [15:0] n;
  logic        not_empty_a;
  logic        not_empty_b;
  logic [11:0] head_i;
  logic [11:0] head_q;
  logic [11:0] head_b_i;
  logic [11:0] head_b_q;
  logic        overflow_a;
  logic        overflow_b;
  logic        sample_in_reset;
  logic        sample_in_reset_b;
  logic        write_open;
  logic        write_clear;
  logic        read_up;
  logic        read_clear;

  logic        p1_found;
  logic [15:0] p1_index;
  logic [15:0] p1_corr_re;
  logic [15:0] p1_corr_im;
  logic        p1_found_b;
  logic [15:0] p1_index_b;
  logic [15:0] p1_corr_b_re;
  logic [15:0] p1_corr_b_im;
  logic        gi_valid;
  logic [15:0] gi_n;
  logic [15:0] gi_re;
  logic [15:0] gi_im;
  logic [23:0] phase_step;
  logic        drot_valid;
  logic [11:0] drot_re;
  logic [11:0] drot_im;
  logic [15:0] drot_n;
  logic [7:0]  p1_threshold;
  logic [1:0]  fft_size;

  dcf_smp_fifo u_fifo_a (
    .clk_sample         (clk_sample),
    .rst_sample_n       (rst_sample_n),
    .in_i               (in_i),
    .in_q               (in_q),
    .in_valid           (in_valid),
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .pop                (pop),
    .not_empty          (not_empty_a),
    .head_i             (head_i),
    .head_q             (head_q),
    .overflow           (overflow_a),
    .sample_in_reset    (sample_in_reset),
    .write_open         (write_open),
    .write_clear        (write_clear),
    .read_up            (read_up),
    .read_clear         (read_clear),
    .leader_write_open  (1'b0),
    .leader_write_clear (1'b0),
    .leader_read_up     (1'b0),
    .leader_read_clear  (1'b0)
  );

  // branch B follows the handshake of branch A, as in the top module
  dcf_smp_fifo #(
    .FOLLOWER (1'b1)
  ) u_fifo_b (
    .clk_sample         (clk_sample),
    .rst_sample_n       (rst_sample_n),
    .in_i               (in_b_i),
    .in_q               (in_b_q),
    .in_valid           (in_b_valid),
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .pop                (pop),
    .not_empty          (not_empty_b),
    .head_i             (head_b_i),
    .head_q             (head_b_q),
    .overflow           (overflow_b),
    .sample_in_reset    (sample_in_reset_b),
    .write_open         (),
    .write_clear        (),
    .read_up            (),
    .read_clear         (),
    .leader_write_open  (write_open),
    .leader_write_clear (write_clear),
    .leader_read_up     (read_up),
    .leader_read_clear  (read_clear)
  );

  dcf_pacer u_pacer (
    .clk         (clk),
    .rst_n       (rst_n),
    .not_empty_a (not_empty_a),
    .not_empty_b (not_empty_b),
    .pop         (pop),
    .n           (n)
  );

  dcf_p1_detect u_p1_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .smp_valid       (pop),
    .smp_n           (n),
    .smp_i           (head_i),
    .smp_q           (head_q),
    .sample_in_reset (sample_in_reset),
    .p1_threshold    (p1_threshold),
    .p1_found        (p1_found),
    .p1_index        (p1_index),
    .p1_corr_re      (p1_corr_re),
    .p1_corr_im      (p1_corr_im)
  );

  // branch B's detector, as in the top module
  dcf_p1_detect u_p1_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .smp_valid       (pop),
    .smp_n           (n),
    .smp_i           (head_b_i),
    .smp_q           (head_b_q),
    .sample_in_reset (sample_in_reset_b),
    .p1_threshold    (p1_threshold),
    .p1_found        (p1_found_b),
    .p1_index        (p1_index_b),
    .p1_corr_re      (p1_corr_b_re),
    .p1_corr_im      (p1_corr_b_im)
  );

  dcf_cfo_cordic u_cfo_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .p1_found   (p1_found),
    .p1_index   (p1_index),
    .p1_corr_re (p1_corr_re),
    .p1_corr_im (p1_corr_im),
    .gi_valid   (gi_valid),
    .gi_n       (gi_n),
    .gi_re      (gi_re),
    .gi_im      (gi_im),
    .fft_size   (fft_size),
    .smp_valid  (pop),
    .smp_n      (n),
    .phase_step (phase_step)
  );

  dcf_nco_derot u_nco_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .smp_valid  (pop),
    .smp_n      (n),
    .smp_i      (head_i),
    .smp_q      (head_q),
    .phase_step (phase_step),
    .drot_valid (drot_valid),
    .drot_re    (drot_re),
    .drot_im    (drot_im),
    .drot_n     (drot_n)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [23:0] samples     [MAX_SAMPLES];
  logic [23:0] samples_b   [MAX_SAMPLES];
  logic [39:0] drot_expect [MAX_SAMPLES];
  logic [47:0] p1_expect   [MAX_EVENTS];
  logic [47:0] p1_b_expect [MAX_EVENTS];
  logic [47:0] gi_list     [MAX_EVENTS];
  logic [31:0] counts      [5];
  string       case_dir;
  string       test_name;
  int          sample_count;
  int          p1_count;
  int          p1_b_count;
  int          gi_count;
  int          cut_index;
  bit          cut_run;
  int          sample_reset_cycles;
  int          corrupt;
  int          errors;

  // ==========================================================================
  // Sample feed
  // ==========================================================================

  // One sample every fourth clk_sample edge. In the stream runs branch B gets
  // each sample one edge later, so that the pacer waits for the later FIFO.
  // The runs with a reset feed both branches on one edge, because only then
  // do both restart on the same sample.
  int          feed_index;
  int          feed_limit;
  int          feed_phase;
  bit          feed_enable;
  bit          feed_marker;
  bit          marker_on_port;
  int          presented_index;
  bit          resync_armed;
  int          resync_index;
  bit          branch_lag;
  logic [11:0] late_i;
  logic [11:0] late_q;
  logic        late_valid;
  logic [11:0] feed_b_i;
  logic [11:0] feed_b_q;

  assign in_b_valid = branch_lag ? late_valid : in_valid;
  assign in_b_i     = branch_lag ? late_i : feed_b_i;
  assign in_b_q     = branch_lag ? late_q : feed_b_q;

  always @(posedge clk_sample) begin
    in_valid       <= 1'b0;
    marker_on_port <= 1'b0;
    late_valid     <= in_valid & ~marker_on_port;
    late_i         <= feed_b_i;
    late_q         <= feed_b_q;
    if (feed_marker) begin
      in_valid       <= 1'b1;
      in_i           <= 12'h5A5;
      in_q           <= 12'hA5A;
      feed_b_i       <= 12'h5A5;
      feed_b_q       <= 12'hA5A;
      marker_on_port <= 1'b1;
      feed_marker    <= 1'b0;
    end else if (feed_enable && feed_index < feed_limit) begin
      feed_phase <= (feed_phase + 1) % 4;
      if (feed_phase == 0) begin
        in_valid        <= 1'b1;
        in_i            <= samples[feed_index][23:12];
        in_q            <= samples[feed_index][11:0];
        feed_b_i        <= samples_b[feed_index][23:12];
        feed_b_q        <= samples_b[feed_index][11:0];
        presented_index <= feed_index;
        feed_index      <= feed_index + 1;
      end
    end
    // first sample taken by the port register after a sample reset
    if (resync_armed && rst_sample_n && in_valid) begin
      resync_index <= presented_index;
      resync_armed <= 1'b0;
    end
  end

  // ==========================================================================
  // Pop monitor
  // ==========================================================================

  // Every popped head must be the next sample fed, in order, apart from the
  // samples lost to a sample-domain reset.
  int  pop_expect;
  int  last_pop_cycle;
  int  cycle;
  bit  resync_pending;
  bit  check_pops;
  int  pop_cycle [65536];

  always @(posedge clk) begin
    int expected;
    cycle <= cycle + 1;
    if (pop) begin
      if (cycle - last_pop_cycle < 8) begin
        $display("BENCH FAIL pops %0d cycles apart", cycle - last_pop_cycle);
        errors++;
      end
      last_pop_cycle <= cycle;
      pop_cycle[n]   <= cycle;
      expected = pop_expect;

      // capture restarts up to 13 sample edges after the release, so the
      // first sample kept is one of the first four offered after it
      if (resync_pending) begin
        expected = resync_index;
        for (int lost = 0; lost < 4; lost++) begin
          if ({head_i, head_q} === samples[resync_index + lost]) begin
            expected = resync_index + lost;
            break;
          end
        end
      end
      if (check_pops && {head_i, head_q} !== samples[expected]) begin
        $display("BENCH FAIL pop n=%0d head %h expected sample %0d %h", n, {head_i, head_q}, expected, samples[expected]);
        errors++;
      end
      if (check_pops && {head_b_i, head_b_q} !== samples_b[expected]) begin
        $display("BENCH FAIL branch B pop n=%0d head %h expected %h", n, {head_b_i, head_b_q}, samples_b[expected]);
        errors++;
      end
      pop_expect     <= expected + 1;
      resync_pending <= 1'b0;
    end
    if ((overflow_a | overflow_b) && test_name != "overflow") begin
      $display("BENCH FAIL FIFO overflow");
      $fatal(1);
    end
  end

  // ==========================================================================
  // Known control outputs
  // ==========================================================================

  bit check_known;

  always @(posedge clk) begin
    if (check_known && $isunknown({pop, n, not_empty_a, not_empty_b, sample_in_reset, sample_in_reset_b,
                                   overflow_a, overflow_b, p1_found, p1_found_b, drot_valid, phase_step})) begin
      if (errors < 10) begin
        $display("BENCH FAIL unknown control output: pop %b not_empty %b %b in_reset %b %b overflow %b %b p1_found %b %b drot_valid %b",
                 pop, not_empty_a, not_empty_b, sample_in_reset, sample_in_reset_b, overflow_a, overflow_b,
                 p1_found, p1_found_b, drot_valid);
      end
      errors++;
    end
  end

  // ==========================================================================
  // Guard vectors
  // ==========================================================================

  int gi_k;

  always @(posedge clk) begin
    gi_valid <= 1'b0;
    if (drot_valid && gi_k < gi_count && drot_n == 16'(gi_list[gi_k][47:32] + 16'd1)) begin
      gi_valid <= 1'b1;
      gi_n     <= gi_list[gi_k][47:32];
      gi_re    <= gi_list[gi_k][31:16];
      gi_im    <= gi_list[gi_k][15:0];
      gi_k     <= gi_k + 1;
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int          drot_k;
  int          p1_k;
  int          compare_below;
  bit          compare_all;
  logic [15:0] last_drot_n;
  bit          drot_seen;
  int          drot_total;

  // latencies: 19 cycles through the NCO, P1 within 38 cycles of the pop of
  // sample p1_index + 23
  always @(posedge clk) begin
    if (drot_valid && cycle - pop_cycle[drot_n] != 19) begin
      $display("BENCH FAIL drot_n %0d out %0d cycles after its pop", drot_n, cycle - pop_cycle[drot_n]);
      errors++;
    end
    if (p1_found && cycle - pop_cycle[16'(p1_index + 16'd23)] > 38) begin
      $display("BENCH FAIL p1_found %0d cycles after the pop of p1_index + 23", cycle - pop_cycle[16'(p1_index + 16'd23)]);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (drot_valid) begin
      if (drot_seen && drot_n !== 16'(last_drot_n + 16'd1)) begin
        $display("BENCH FAIL drot_n %0d after %0d", drot_n, last_drot_n);
        errors++;
      end
      if (compare_all || int'(drot_n) < compare_below) begin
        if ({drot_n, drot_re, drot_im} !== drot_expect[drot_k]) begin
          if (errors < 10) begin
            $display("BENCH FAIL drot %0d: got n=%0d %0d %0d expected %h", drot_k, drot_n,
                     $signed(drot_re), $signed(drot_im), drot_expect[drot_k]);
          end
          errors++;
        end
        drot_k <= drot_k + 1;
      end
      last_drot_n <= drot_n;
      drot_seen   <= 1'b1;
      drot_total  <= drot_total + 1;
    end
    if (p1_found) begin
      if (drot_seen && 16'(last_drot_n - p1_index) >= 16'd32 && 16'(last_drot_n - p1_index) < 16'h8000) begin
        $display("BENCH FAIL p1_found late: index %0d, drot_n %0d already out", p1_index, last_drot_n);
        errors++;
      end
      if (compare_all || int'(p1_index) < compare_below) begin
        if (p1_k >= p1_count || {p1_index, p1_corr_re, p1_corr_im} !== p1_expect[p1_k]) begin
          $display("BENCH FAIL p1 %0d: got %0d %0d %0d expected %h", p1_k, p1_index,
                   $signed(p1_corr_re), $signed(p1_corr_im), p1_expect[p1_k]);
          errors++;
        end else begin
          $display("p1 %0d at index %0d vector %0d %0d, %0d cycles after the pop of index + 23", p1_k, p1_index,
                   $signed(p1_corr_re), $signed(p1_corr_im), cycle - pop_cycle[16'(p1_index + 16'd23)]);
        end
        p1_k <= p1_k + 1;
      end
    end
  end

  // branch B's P1 events, with the same bound
  int p1_b_k;

  always @(posedge clk) begin
    if (p1_found_b) begin
      if (cycle - pop_cycle[16'(p1_index_b + 16'd23)] > 38) begin
        $display("BENCH FAIL branch B p1_found %0d cycles after the pop of p1_index + 23",
                 cycle - pop_cycle[16'(p1_index_b + 16'd23)]);
        errors++;
      end
      if (compare_all || int'(p1_index_b) < compare_below) begin
        if (p1_b_k >= p1_b_count || {p1_index_b, p1_corr_b_re, p1_corr_b_im} !== p1_b_expect[p1_b_k]) begin
          $display("BENCH FAIL branch B p1 %0d: got %0d %0d %0d expected %h", p1_b_k, p1_index_b,
                   $signed(p1_corr_b_re), $signed(p1_corr_b_im), p1_b_expect[p1_b_k]);
          errors++;
        end else begin
          $display("branch B p1 %0d at index %0d vector %0d %0d", p1_b_k, p1_index_b,
                   $signed(p1_corr_b_re), $signed(p1_corr_b_im));
        end
        p1_b_k <= p1_b_k + 1;
      end
    end
  end

  // No P1 while the sample domain is in reset. After the sample reset of a
  // cut run, every tap of a P1's peak must hold a sample from after the gap,
  // which begins at sample cut_index.
  bit restarted;

  always @(posedge clk) begin
    if ((p1_found && sample_in_reset) || (p1_found_b && sample_in_reset_b)) begin
      $display("BENCH FAIL p1_found %b %b while the sample domain is in reset", p1_found, p1_found_b);
      errors++;
    end
    if (restarted && p1_found && $signed(16'(p1_index - 16'(cut_index))) < 16'sd1025) begin
      $display("BENCH FAIL branch A P1 at index %0d from taps that reach before the gap at %0d", p1_index, cut_index);
      errors++;
    end
    if (restarted && p1_found_b && $signed(16'(p1_index_b - 16'(cut_index))) < 16'sd1025) begin
      $display("BENCH FAIL branch B P1 at index %0d from taps that reach before the gap at %0d", p1_index_b,
               cut_index);
      errors++;
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic core_reset_checks();
    repeat (20) begin
      @(posedge clk);
      if (pop | drot_valid | p1_found | not_empty_a | (n != 0) | (phase_step != 0)) begin
        $display("BENCH FAIL activity during core reset");
        errors++;
      end
    end
  endtask

  task automatic clear_expectations();
    drot_k      = 0;
    p1_k        = 0;
    p1_b_k      = 0;
    gi_k        = 0;
    pop_expect  = 0;
    drot_seen   = 1'b0;
    drot_total  = 0;
    feed_index  = 0;
    feed_phase  = 0;
  endtask

  task automatic wait_drained();
    wait (feed_index == sample_count);
    repeat (400) @(posedge clk);
  endtask

  initial begin
    errors        = 0;
    corrupt       = -1;
    compare_all   = 1'b1;
    compare_below = 0;
    resync_pending = 1'b0;
    resync_armed  = 1'b0;
    check_pops    = 1'b1;
    feed_enable   = 1'b0;
    feed_marker   = 1'b0;
    check_known   = 1'b0;
    restarted     = 1'b0;
    last_pop_cycle = -100;
    cycle         = 0;
    in_valid      = 1'b0;
    in_i          = '0;
    in_q          = '0;
    gi_valid      = 1'b0;
    gi_n          = '0;
    gi_re         = '0;
    gi_im         = '0;
    p1_threshold  = 8'd96;
    fft_size      = 2'd0;
    clear_expectations();

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "build/fea/case1";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("threshold=%d", p1_threshold));
    void'($value$plusargs("fft_size=%d", fft_size));
    if (test_name == "overflow") begin
      sample_half = 7.2;
    end
    branch_lag = test_name == "stream";
    $readmemh({case_dir, "/counts.hex"}, counts);
    sample_count = int'(counts[0]);
    p1_count     = int'(counts[1]);
    gi_count     = int'(counts[2]);
    cut_index    = int'(counts[3]);
    p1_b_count   = int'(counts[4]);
    cut_run      = test_name == "cut" || test_name == "cut_declare";
    if (sample_count == 0 || sample_count > MAX_SAMPLES || $isunknown(counts[4]) || cut_run != (cut_index != 0)) begin
      $display("BENCH FAIL case %s not readable or not for test %s", case_dir, test_name);
      $fatal(1);
    end
    feed_limit = cut_run ? cut_index : sample_count;
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/samples_b.hex"}, samples_b);
    $readmemh({case_dir, "/drot.hex"}, drot_expect);
    $readmemh({case_dir, "/p1.hex"}, p1_expect);
    $readmemh({case_dir, "/p1_b.hex"}, p1_b_expect);
    $readmemh({case_dir, "/gi.hex"}, gi_list);
    if (corrupt >= 0) begin
      drot_expect[corrupt][0] = ~drot_expect[corrupt][0];
    end
    $display("case %s: %0d samples, %0d P1, %0d guard vectors, test %s", case_dir, sample_count, p1_count, gi_count, test_name);

    // Both domains from reset, which falls 1 ns into the run, not at time 0,
    // because a register with an asynchronous reset on a gated clock is reset
    // in simulation only by the falling edge, and its gate stays closed in reset.
    #1;
    rst_n        = 1'b0;
    rst_sample_n = 1'b0;
    repeat (5) @(posedge clk);
    @(posedge clk_sample);
    rst_sample_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    check_known = 1'b1;

    // The first sample reaches the pins at the 13th sample edge after the
    // sample release, the restart bound, and must be kept.
    repeat (11) @(posedge clk_sample);
    feed_enable = 1'b1;

    case (test_name)
      "stream": begin
        wait_drained();
      end

      "core_reset": begin
        // core reset alone in mid-traffic, then the case again from its start
        wait (feed_index == 5200);
        @(posedge clk);
        #3 rst_n = 1'b0;
        feed_enable = 1'b0;
        core_reset_checks();
        @(posedge clk);
        rst_n <= 1'b1;
        clear_expectations();
        // a sample in the first cycle after the release must be dropped
        feed_marker = 1'b1;
        repeat (8) @(posedge clk_sample);
        feed_enable = 1'b1;
        wait_drained();
      end

      "sample_reset": begin
        // sample reset alone in mid-traffic, the feed carries on
        wait (feed_index == 5200);
        @(posedge clk_sample);
        #5 rst_sample_n = 1'b0;
        compare_all    = 1'b0;
        compare_below  = int'(n);
        resync_armed   = 1'b1;

        // the core sees the reset through the FIFO handshake within 14 edges,
        // and samples written before it are still popped in order
        repeat (14) @(posedge clk);
        resync_pending = 1'b1;
        repeat (16) begin
          @(posedge clk);
          if (!sample_in_reset || not_empty_a || pop) begin
            $display("BENCH FAIL sample reset: in_reset %b not_empty %b pop %b", sample_in_reset, not_empty_a, pop);
            errors++;
          end
        end
        // released where the feed puts a sample on the pins at the next edge
        @(posedge clk_sample iff feed_phase == 0);
        rst_sample_n <= 1'b1;
        wait_drained();
        if (resync_pending) begin
          $display("BENCH FAIL no pop after the sample reset");
          errors++;
        end
      end

      "cut", "cut_declare": begin
        // Both branches stop after the same sample, which lies in a P1, and
        // the sample domain alone is reset once every sample is through.
        wait (feed_index == cut_index);
        if (test_name == "cut") begin
          repeat (400) @(posedge clk);
          @(posedge clk_sample);
          #5 rst_sample_n = 1'b0;
          restarted = 1'b1;
          repeat (14) @(posedge clk);
          repeat (16) begin
            @(posedge clk);
            if (!sample_in_reset || !sample_in_reset_b || not_empty_a || pop) begin
              $display("BENCH FAIL sample reset: in_reset %b %b not_empty %b pop %b", sample_in_reset,
                       sample_in_reset_b, not_empty_a, pop);
              errors++;
            end
          end
          @(posedge clk_sample);
          rst_sample_n <= 1'b1;
        end else begin
          // The last sample declares branch A's P1. A reset of two sample
          // edges, 8 cycles after its pop, ends before the vector would.
          wait (pop && n == 16'(cut_index - 1));
          repeat (8) @(posedge clk);
          #5 rst_sample_n = 1'b0;
          restarted = 1'b1;
          repeat (2) @(posedge clk_sample);
          rst_sample_n <= 1'b1;
          wait (sample_in_reset);
          sample_reset_cycles = 0;
          while (sample_in_reset) begin
            @(posedge clk);
            sample_reset_cycles++;
          end
          $display("sample_in_reset high for %0d cycles", sample_reset_cycles);
        end

        // the rest of the case from the restart bound on, every sample kept
        repeat (11) @(posedge clk_sample);
        feed_limit = sample_count;
        wait_drained();
      end

      "overflow": begin
        // samples every 72 ns against pops every 100 ns: the FIFOs must
        // fill, drop samples and hold the flag
        compare_all   = 1'b0;
        compare_below = 0;
        check_pops    = 1'b0;
        wait (overflow_a & overflow_b);
        // the flag survives a sample reset and clears with a core reset
        sample_half = 10.9375;
        @(posedge clk_sample);
        #5 rst_sample_n = 1'b0;
        repeat (10) @(posedge clk_sample);
        rst_sample_n <= 1'b1;
        repeat (2000) begin
          @(posedge clk);
          if (!(overflow_a & overflow_b)) begin
            $display("BENCH FAIL overflow flag not held");
            errors++;
          end
        end
        @(posedge clk);
        #3 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        drot_seen = 1'b0;
        rst_n <= 1'b1;
        repeat (200) @(posedge clk);
        if (overflow_a | overflow_b) begin
          $display("BENCH FAIL overflow flag not cleared by the core reset");
          errors++;
        end
        drot_total = 1;
      end

      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        errors++;
      end
    endcase

    if (compare_all && drot_k != sample_count) begin
      $display("BENCH FAIL %0d derotated samples compared, %0d expected", drot_k, sample_count);
      errors++;
    end
    if (compare_all && p1_k != p1_count) begin
      $display("BENCH FAIL %0d P1 events, %0d expected", p1_k, p1_count);
      errors++;
    end
    if (compare_all && p1_b_k != p1_b_count) begin
      $display("BENCH FAIL %0d P1 events on branch B, %0d expected", p1_b_k, p1_b_count);
      errors++;
    end
    if (!compare_all && drot_total == 0) begin
      $display("BENCH FAIL no samples after the sample reset");
      errors++;
    end
    $display("%0d derotated samples compared, %0d and %0d P1 events, %0d errors", drot_k, p1_k, p1_b_k, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

endmodule
