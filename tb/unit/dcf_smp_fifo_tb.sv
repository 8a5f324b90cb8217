// ============================================================================
// dcf_smp_fifo_tb.sv
// Unit testbench of both sample FIFOs under random resets
// ============================================================================

`timescale 1ns/1ps

module dcf_smp_fifo_tb;

  localparam int MAX_PAIRS  = 1 << 20;
  localparam int MAX_RESETS = 16384;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int  seed;
  int  reset_count;
  int  close_share;
  int  race_share;
  int  slot_edges;
  int  sample_bound;
  int  core_bound;
  real sample_period;
  real sample_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("resets=%d", reset_count)) begin
      reset_count = 300;
    end
    if (!$value$plusargs("close=%d", close_share)) begin
      close_share = 6;
    end
    if (!$value$plusargs("race=%d", race_share)) begin
      race_share = 0;
    end
    if (!$value$plusargs("slot=%d", slot_edges)) begin
      slot_edges = 4;
    end
    if (!$value$plusargs("sample_ps=%f", sample_period)) begin
      sample_period = 21875.0;
    end
    if (!$value$plusargs("sample_bound=%d", sample_bound)) begin
      sample_bound = 13;
    end
    if (!$value$plusargs("core_bound=%d", core_bound)) begin
      core_bound = 9;
    end
    sample_period = sample_period / 1000.0;
    void'($urandom(seed));
    sample_phase = real'($urandom_range(999)) / 1000.0 * sample_period;
    $display("run: seed %0d, sample clock %.3f ns at phase %.3f ns, %0d resets, bounds %0d and %0d edges",
             seed, sample_period, sample_phase, reset_count, sample_bound, core_bound);
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core     = 1'b0;
  logic clk_sample   = 1'b0;
  logic rst_core_n   = 1'b1;
  logic rst_sample_n = 1'b1;

  always #5.0 clk_core = ~clk_core;

  // Both resets fall 1 ns into the run, not at time 0, so that the reset
  // synchronizers and every register behind them see a falling edge.
  initial begin
    #1;
    rst_core_n   = 1'b0;
    rst_sample_n = 1'b0;
  end

  initial begin
    #1;
    #(sample_phase);
    forever #(sample_period / 2.0) clk_sample = ~clk_sample;
  end

  logic rst_n;
  logic rst_sample_sync_n;

  dcf_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  dcf_reset_sync u_rst_sample (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_n),
    .test_mode (1'b0),
    .rst_out_n (rst_sample_sync_n)
  );

  // ==========================================================================
  // FIFOs and pacer, wired as in the top module
  // ==========================================================================

  logic [11:0] smp_a_i;
  logic [11:0] smp_a_q;
  logic [11:0] smp_b_i;
  logic [11:0] smp_b_q;
  logic        smp_valid;
  logic        not_empty_a;
  logic        not_empty_b;
  logic [11:0] head_a_i;
  logic [11:0] head_a_q;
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
  logic        pop;
  logic [15:0] pop_n;

  dcf_smp_fifo u_fifo_a (
    .clk_sample         (clk_sample),
    .rst_sample_n       (rst_sample_sync_n),
    .in_i               (smp_a_i),
    .in_q               (smp_a_q),
    .in_valid           (smp_valid),
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .pop                (pop),
    .not_empty          (not_empty_a),
    .head_i             (head_a_i),
    .head_q             (head_a_q),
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

  dcf_smp_fifo #(
    .FOLLOWER (1'b1)
  ) u_fifo_b (
    .clk_sample         (clk_sample),
    .rst_sample_n       (rst_sample_sync_n),
    .in_i               (smp_b_i),
    .in_q               (smp_b_q),
    .in_valid           (smp_valid),
    .clk                (clk_core),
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
    .clk         (clk_core),
    .rst_n       (rst_n),
    .not_empty_a (not_empty_a),
    .not_empty_b (not_empty_b),
    .pop         (pop),
    .n           (pop_n)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 10) begin
      $display("BENCH FAIL at %0t: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Sample edges and reset record
  // ==========================================================================

  // edge_count is the number of the last rising sample edge
  int edge_count = 0;

  always @(posedge clk_sample) begin
    edge_count <= edge_count + 1;
  end

  // every reset as an interval of sample edges, and its kind
  int  reset_assert [MAX_RESETS];
  int  reset_release[MAX_RESETS];
  bit  reset_core   [MAX_RESETS];
  int  resets_done = 0;


  // ==========================================================================
  // Samples offered
  // ==========================================================================

  // A pair is numbered by id. Branch A carries the id and branch B its
  // complement, so a pop shows whether both heads came from one pair.
  int  offer_edge[MAX_PAIRS];
  int  next_id = 0;
  bit  offering = 1'b1;
  bit  dense    = 1'b0;

  task automatic drive_pair(input int id);
    smp_a_i = 12'(id);
    smp_a_q = 12'(id >> 12);
    smp_b_i = ~12'(id);
    smp_b_q = ~12'(id >> 12);
  endtask

  initial begin : offer
    int slot;

    smp_valid = 1'b0;
    drive_pair(0);
    slot = 0;
    forever begin
      @(negedge clk_sample);
      if (offering && (slot == 0 || dense) && next_id < MAX_PAIRS && $urandom_range(7) != 0) begin
        offer_edge[next_id] = edge_count + 1;
        drive_pair(next_id);
        smp_valid = 1'b1;
        next_id++;
      end else begin
        smp_valid = 1'b0;
        smp_a_i   = 12'($urandom);
        smp_a_q   = 12'($urandom);
        smp_b_i   = 12'($urandom);
        smp_b_q   = 12'($urandom);
      end

      // one slot in four edges, now and then a longer gap
      if (slot >= slot_edges - 1) begin
        slot = ($urandom_range(15) == 0) ? -int'($urandom_range(12)) : 0;
      end else begin
        slot++;
      end
    end
  end

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  // length of a pulse in ns: below one edge, one edge, or long
  function automatic real pulse_length(input real period);
    case ($urandom_range(3))
      0: return real'($urandom_range(1, 900)) / 1000.0 * period;
      1: return period;
      2: return real'($urandom_range(2, 6)) * period;
      default: return real'($urandom_range(7, 60)) * period;
    endcase
  endfunction

  // waits for the edge before the write side comes up, or gives up
  task automatic wait_for_raise();
    for (int edge_index = 0; edge_index < 64; edge_index++) begin
      @(posedge clk_sample);
      #0.1;
      if (write_clear && !write_open) begin
        return;
      end
    end
  endtask

  task automatic record_assert(input bit core);
    reset_assert[resets_done] = edge_count;
    reset_core[resets_done]   = core;
  endtask

  task automatic record_release(input int index);
    reset_release[index] = edge_count;
  endtask

  task automatic sample_pulse(input real length);
    int index;
    index = resets_done;
    record_assert(1'b0);
    resets_done++;
    rst_sample_n = 1'b0;
    #(length);
    rst_sample_n = 1'b1;
    record_release(index);
  endtask

  task automatic core_pulse(input real length);
    int index;
    index = resets_done;
    record_assert(1'b1);
    resets_done++;
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    record_release(index);
  endtask

  int  kind;
  real first_length;
  real second_length;
  real overlap;

  initial begin : resets
    // both held with the clocks running, from a random state
    repeat (12 + $urandom_range(12)) @(posedge clk_sample);
    #(real'($urandom_range(1000)) / 1000.0 * sample_period);
    if ($urandom_range(1) == 1) begin
      rst_sample_n = 1'b1;
      #(real'($urandom_range(100)) * 0.5);
      rst_core_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
      #(real'($urandom_range(100)) * 0.5);
      rst_sample_n = 1'b1;
    end
    // the start counts as a core reset from edge 0
    reset_assert[0]  = 0;
    reset_release[0] = edge_count;
    reset_core[0]    = 1'b1;
    resets_done      = 1;

    for (int event_index = 0; event_index < reset_count; event_index++) begin
      // a quiet stretch, one in close_share of them shorter than the restart
      if ($urandom_range(close_share - 1) == 0) begin
        #(real'($urandom_range(1, 20000)) / 1000.0 * sample_period);
      end else begin
        #(real'($urandom_range(30000, 300000)) / 1000.0 * sample_period);
      end

      kind = $urandom_range(5);
      if (race_share > 0 && $urandom_range(race_share - 1) == 0) begin
        kind = 6 + $urandom_range(1);
      end
      first_length  = pulse_length(sample_period);
      second_length = pulse_length(sample_period);
      case (kind)
        0, 1: sample_pulse(first_length);
        2, 3: core_pulse(first_length);
        6, 7: begin
          // a second, short pulse in the period before the raise, while the
          // write side cannot yet have seen it
          if (kind == 6) sample_pulse(3.0 * sample_period);
          else core_pulse(3.0 * sample_period);
          // with a sample on every edge around it, so that a gap shows
          wait_for_raise();
          dense = 1'b1;
          #(real'($urandom_range(1, 1900)) / 1000.0 * sample_period);
          if (kind == 6) sample_pulse(real'($urandom_range(1, 900)) / 1000.0 * sample_period);
          else core_pulse(real'($urandom_range(1, 900)) / 1000.0 * sample_period);
          repeat (5) @(posedge clk_sample);
          dense = 1'b0;
        end
        default: begin
          // overlapping pulses, either one first, released in any order
          overlap = real'($urandom_range(1000)) / 1000.0 * first_length;
          fork
            if (kind == 4) sample_pulse(first_length);
            else core_pulse(first_length);
            begin
              #(overlap);
              if (kind == 4) core_pulse(second_length);
              else sample_pulse(second_length);
            end
          join
        end
      endcase
    end

    // a long quiet end, then the FIFOs drain
    repeat (400) @(posedge clk_sample);
    offering = 1'b0;
    repeat (100) @(posedge clk_sample);
    finish_run();
  end

  // ==========================================================================
  // Restart after each release
  // ==========================================================================

  // The sample on the pins at edge E is written at edge E + 1 when
  // write_open is high before that edge. After each release the restart is
  // the first E from which write_open stays high, counted from the edge
  // before the release, judged over 64 edges in which no reset comes.
  int  watch_release = -1;
  bit  watch_core;
  int  watch_resets;
  int  last_closed;
  int  worst_sample = 0;
  int  worst_core   = 0;
  int  restarts     = 0;

  task automatic start_watch(input bit core);
    watch_release = edge_count;
    watch_core    = core;
    watch_resets  = resets_done;
    last_closed   = edge_count;
  endtask

  always @(posedge rst_core_n) begin
    if (rst_sample_n) begin
      start_watch(1'b1);
    end
  end

  always @(posedge rst_sample_n) begin
    if (rst_core_n) begin
      start_watch(1'b0);
    end
  end

  always @(posedge clk_sample) begin
    int restart;
    if (watch_release >= 0) begin
      if (!rst_sample_n || !rst_core_n || resets_done != watch_resets) begin
        watch_release = -1;
      end else if (edge_count - watch_release >= 64) begin
        restart = last_closed + 1 - watch_release;
        restarts++;
        if (watch_core) begin
          worst_core = (restart > worst_core) ? restart : worst_core;
        end else begin
          worst_sample = (restart > worst_sample) ? restart : worst_sample;
        end
        watch_release = -1;
      end else if (!write_open) begin
        last_closed = edge_count;
      end
    end
  end

  // Core edges from the fall of rst_sample_n to the rise of sample_in_reset,
  // for a sample reset that finds the handshake up and idle
  realtime stop_time;
  bit      stop_watch = 1'b0;
  int      worst_stop = 0;

  int      up_edges   = 0;

  always @(posedge clk_sample) begin
    up_edges <= read_up ? up_edges + 1 : 0;
  end

  // up for four sample edges, so the write side has seen the acknowledge
  always @(negedge rst_sample_n) begin
    stop_watch = rst_core_n && write_open && up_edges >= 4;
    stop_time  = $realtime;
  end

  always @(posedge clk_core) begin
    int delay;
    if (stop_watch && (!rst_core_n || resets_done == 0)) begin
      stop_watch = 1'b0;
    end else if (stop_watch && sample_in_reset) begin
      delay = int'(($realtime - stop_time) / 10.0 + 0.999);
      worst_stop = (delay > worst_stop) ? delay : worst_stop;
      stop_watch = 1'b0;
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int  last_popped   = -1;
  int  popped        = 0;
  int  lost          = 0;
  int  period_start  = 0;
  bit  period_first  = 1'b1;
  int  down_edge     = 0;
  bit  read_up_seen  = 1'b0;

  // a lost pair must lie near a reset: from 16 edges before it is asserted
  // to the stated bound after it is released
  function automatic bit near_reset(input int edge_number);
    for (int index = 0; index < resets_done; index++) begin
      int bound;
      bound = reset_core[index] ? core_bound : sample_bound;
      if (edge_number >= reset_assert[index] - 16 &&
          (reset_release[index] == 0 || edge_number < reset_release[index] + bound)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a sample offered from the third edge of a sample reset to its release is
  // never written
  function automatic bit inside_sample_reset(input int edge_number);
    for (int index = 0; index < resets_done; index++) begin
      if (!reset_core[index] && edge_number >= reset_assert[index] + 3 &&
          (reset_release[index] == 0 || edge_number <= reset_release[index])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // judged from the third core edge, once the reset has acted
  int core_edges = 0;

  always @(posedge clk_core) begin
    core_edges++;
    if (core_edges >= 3) begin
      check_edge();
    end
  end

  task automatic check_edge();
    logic [23:0] word_b;
    int          id_a;
    int          id_b;

    // down periods of the read side, in sample edges
    if (read_up && !read_up_seen) begin
      period_first = 1'b1;
    end
    if (!read_up && read_up_seen) begin
      down_edge = edge_count;
    end
    read_up_seen = read_up;

    if (not_empty_a !== not_empty_b) begin
      fail($sformatf("not_empty differs between the branches: %b and %b", not_empty_a, not_empty_b));
    end
    if (sample_in_reset !== sample_in_reset_b) begin
      fail("sample_in_reset differs between the branches");
    end
    if (overflow_a || overflow_b) begin
      fail("overflow at a rate the pacer serves");
    end

    if (pop === 1'b1) begin
      id_a = int'({head_a_q, head_a_i});
      word_b = ~{head_b_q, head_b_i};
      id_b = int'(word_b);
      if (!(not_empty_a && not_empty_b)) begin
        fail("pop from an empty FIFO");
      end else if (id_a != id_b) begin
        fail($sformatf("branches popped different pairs: A %0d, B %0d", id_a, id_b));
      end else if (id_a >= next_id) begin
        fail($sformatf("popped pair %0d was never offered (%0d offered)", id_a, next_id));
      end else if (id_a <= last_popped) begin
        fail($sformatf("popped pair %0d after pair %0d", id_a, last_popped));
      end else begin
        if (period_first) begin
          // the first pop after a restart comes from after the down period began
          if (offer_edge[id_a] <= down_edge && last_popped >= 0) begin
            fail($sformatf("pair %0d of edge %0d popped after a restart whose down period began at edge %0d",
                           id_a, offer_edge[id_a], down_edge));
          end
        end
        if (inside_sample_reset(offer_edge[id_a])) begin
          fail($sformatf("pair %0d offered at edge %0d inside a sample reset was popped", id_a, offer_edge[id_a]));
        end
        for (int skipped = last_popped + 1; skipped < id_a; skipped++) begin
          lost++;
          if (period_first) begin
            if (!near_reset(offer_edge[skipped])) begin
              fail($sformatf("pair %0d of edge %0d lost away from any reset", skipped, offer_edge[skipped]));
            end
          end else begin
            fail($sformatf("pair %0d of edge %0d lost while the read side ran", skipped, offer_edge[skipped]));
          end
        end
        period_first = 1'b0;
        last_popped  = id_a;
        popped++;
      end
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    if (last_popped != next_id - 1) begin
      fail($sformatf("%0d pairs offered, the last popped is %0d", next_id, last_popped));
    end
    if (restarts < reset_count / 4) begin
      fail($sformatf("only %0d restarts measured", restarts));
    end
    if (worst_sample > sample_bound) begin
      fail($sformatf("restart %0d edges after a sample reset, bound %0d", worst_sample, sample_bound));
    end
    if (worst_stop > 14) begin
      fail($sformatf("sample_in_reset rose %0d core edges after rst_sample_n fell, bound 14", worst_stop));
    end
    if (worst_core > core_bound) begin
      fail($sformatf("restart %0d edges after a core reset, bound %0d", worst_core, core_bound));
    end
    $display("pairs: %0d offered, %0d popped, %0d lost near %0d resets", next_id, popped, lost, resets_done);
    $display("FIGURE restart_after_sample_reset %0d", worst_sample);
    $display("FIGURE restart_after_core_reset %0d", worst_core);
    $display("FIGURE sample_in_reset_delay %0d", worst_stop);
    $display("restarts measured: %0d", restarts);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #(50ms);
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
