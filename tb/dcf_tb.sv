// ============================================================================
// dcf_tb.sv
// Self-checking top-level testbench of the dcf block
// ============================================================================

`timescale 1ns/1ps

module dcf_tb;

  // ==========================================================================
  // Case layout
  // ==========================================================================

  localparam int SAMPLE_DEPTH    = 1 << 17;
  localparam int PAIR_DEPTH      = 1 << 17;
  localparam int SYMBOL_DEPTH    = 256;
  localparam int CELL_DEPTH      = 1 << 17;
  localparam int DEMAP_DEPTH     = 1 << 17;
  localparam int EVENT_DEPTH     = 1024;
  localparam int REFERENCE_DEPTH = 1 << 16;
  localparam int READ_DEPTH      = 16;
  localparam int INFO_DEPTH      = 64;

  // info words
  localparam int INFO_FORMAT        = 0;
  localparam int INFO_SAMPLES       = 1;
  localparam int INFO_PAIRS         = 2;
  localparam int INFO_SYMBOLS       = 3;
  localparam int INFO_CELLS         = 4;
  localparam int INFO_DEMAP         = 5;
  localparam int INFO_EVENTS        = 6;
  localparam int INFO_SEGMENTS      = 7;
  localparam int INFO_SAMPLE_PS     = 8;
  localparam int INFO_WATCHDOG      = 9;
  localparam int INFO_STATUS_SEEN   = 10;
  localparam int INFO_STATUS_NEVER  = 11;
  localparam int INFO_REF_SYMBOLS   = 12;
  localparam int INFO_REF_MARGIN    = 13;
  localparam int INFO_EXACT_SYMBOLS = 14;
  localparam int INFO_RESIDUAL_FROM = 15;
  localparam int INFO_RESIDUAL_PPM  = 16;
  localparam int INFO_ACCEPTS       = 17;
  localparam int INFO_APPLIED       = 18;
  localparam int INFO_READS         = 19;
  localparam int INFO_HELD_SYMBOL   = 20;
  localparam int INFO_OFFSET_A      = 21;
  localparam int INFO_OFFSET_B      = 22;
  localparam int INFO_SEGMENT_BASE  = 32;

  // status packets
  localparam logic [3:0] OP_READ_DATA   = 4'h8;
  localparam logic [3:0] OP_EVENT       = 4'h9;
  localparam int         EV_P1_ACCEPT   = 2;
  localparam int         EV_CFG_APPLIED = 3;

  // event codes
  localparam int EVENT_CFG_WORD     = 1;
  localparam int EVENT_RESET_CORE   = 2;
  localparam int EVENT_RESET_SAMPLE = 3;
  localparam int EVENT_PAUSE        = 4;
  localparam int EVENT_BURST        = 5;
  localparam int EVENT_TEST_CELLS   = 6;
  localparam int EVENT_TEST_PAIRS   = 7;
  localparam int EVENT_TEST_RESET   = 8;
  localparam int EVENT_RESET_IDLE   = 9;

  localparam int FORMAT_VERSION  = 1;
  localparam int ENGINE_DELAY    = 64;
  localparam int LATENCY_LIMIT   = 10;
  localparam int DRAIN_CYCLES    = 1000;
  localparam int SETTLE_CYCLES   = 64;
  localparam int RESTART_EDGES   = 16;
  localparam int REPORT_LIMIT    = 12;
  localparam int HELD_SETTLE     = 16;
  localparam int FROZEN_SKIP     = 2;
  localparam int FROZEN_PAIRS    = 64;
  localparam int IDLE_CYCLES     = 64;
  localparam int IDLE_WAIT_LIMIT = 40000;

  // frequency words, top 16 bits of a 24-bit turn per sample at the line rate of the 8 MHz channel
  localparam real LINE_RATE_HZ  = 80.0e6 / 8.75;
  localparam real OFFSET_LSB_HZ = LINE_RATE_HZ / 65536.0;
  localparam int  ADDR_OFFSET_A = 6;
  localparam int  ADDR_OFFSET_B = 7;
  localparam int  OFFSET_CHECK  = 20;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic        clk_core;
  logic        clk_sample;
  logic        rst_core_n;
  logic        rst_sample_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic [11:0] smp_a_i;
  logic [11:0] smp_a_q;
  logic        smp_a_valid;
  logic [11:0] smp_b_i;
  logic [11:0] smp_b_q;
  logic        smp_b_valid;

  logic        fft_out_valid;
  logic        fft_out_ready;
  logic [11:0] fft_out_a_re;
  logic [11:0] fft_out_a_im;
  logic [11:0] fft_out_b_re;
  logic [11:0] fft_out_b_im;
  logic        fft_out_symbol;

  logic        fft_in_valid;
  logic        fft_in_ready;
  logic [11:0] fft_in_a_re;
  logic [11:0] fft_in_a_im;
  logic [11:0] fft_in_b_re;
  logic [11:0] fft_in_b_im;
  logic [12:0] fft_in_carrier;

  logic        dmp_valid;
  logic        dmp_ready;
  logic [11:0] dmp_re;
  logic [11:0] dmp_im;
  logic [7:0]  dmp_csi;
  logic [12:0] dmp_carrier;

  logic        cfg_in_valid;
  logic        cfg_in_ready;
  logic [15:0] cfg_in_data;
  logic        cfg_out_valid;
  logic        cfg_out_ready;
  logic [15:0] cfg_out_data;

  dcf dut (
    .clk_core       (clk_core),
    .clk_sample     (clk_sample),
    .rst_core_n     (rst_core_n),
    .rst_sample_n   (rst_sample_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_a_i        (smp_a_i),
    .smp_a_q        (smp_a_q),
    .smp_a_valid    (smp_a_valid),
    .smp_b_i        (smp_b_i),
    .smp_b_q        (smp_b_q),
    .smp_b_valid    (smp_b_valid),
    .fft_out_valid  (fft_out_valid),
    .fft_out_ready  (fft_out_ready),
    .fft_out_a_re   (fft_out_a_re),
    .fft_out_a_im   (fft_out_a_im),
    .fft_out_b_re   (fft_out_b_re),
    .fft_out_b_im   (fft_out_b_im),
    .fft_out_symbol (fft_out_symbol),
    .fft_in_valid   (fft_in_valid),
    .fft_in_ready   (fft_in_ready),
    .fft_in_a_re    (fft_in_a_re),
    .fft_in_a_im    (fft_in_a_im),
    .fft_in_b_re    (fft_in_b_re),
    .fft_in_b_im    (fft_in_b_im),
    .fft_in_carrier (fft_in_carrier),
    .dmp_valid      (dmp_valid),
    .dmp_ready      (dmp_ready),
    .dmp_re         (dmp_re),
    .dmp_im         (dmp_im),
    .dmp_csi        (dmp_csi),
    .dmp_carrier    (dmp_carrier),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_in_data    (cfg_in_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_ready  (cfg_out_ready),
    .cfg_out_data   (cfg_out_data)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] info       [INFO_DEPTH];
  logic [47:0] samples    [SAMPLE_DEPTH];
  logic [51:0] pairs      [PAIR_DEPTH];
  logic [31:0] symbols    [SYMBOL_DEPTH];
  logic [47:0] cells      [CELL_DEPTH];
  logic [47:0] demap      [DEMAP_DEPTH];
  logic [63:0] events     [EVENT_DEPTH];
  logic [63:0] references [REFERENCE_DEPTH];
  logic [31:0] reads      [READ_DEPTH];

  string test_name;
  string case_folder;
  string case_path;
  real   core_period_ns;
  real   sample_period_ns;
  bit    back_pressure;
  bit    print_cell_figures;
  bit    print_sample_figure;

  int sample_count;
  int pair_count;
  int symbol_count;
  int cell_count;
  int demap_count;
  int event_count;
  int segment_count;

  int segment_pair   [4];
  int segment_symbol [4];
  int segment_demap  [4];
  int segment_cell   [4];

  int error_count;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT) begin
      $display("error: %s (at %0t)", message, $time);
    end
  endtask

  function automatic int signed_field(input logic [63:0] word, input int low, input int width);
    logic [63:0] field;
    field = (word >> low) & ((64'd1 << width) - 1);
    if (field[width-1]) begin
      return int'(field) - (1 << width);
    end
    return int'(field);
  endfunction

  task automatic load_case();
    string path;

    foreach (info[i]) info[i] = '0;
    path = {case_path, "/info.hex"};
    $readmemh(path, info);
    if (info[INFO_FORMAT] != FORMAT_VERSION) begin
      $display("error: %s missing or of another format", path);
      $display("BENCH FAIL: case %s cannot be read", test_name);
      $finish;
    end

    sample_count  = info[INFO_SAMPLES];
    pair_count    = info[INFO_PAIRS];
    symbol_count  = info[INFO_SYMBOLS];
    cell_count    = info[INFO_CELLS];
    demap_count   = info[INFO_DEMAP];
    event_count   = info[INFO_EVENTS];
    segment_count = info[INFO_SEGMENTS];
    if (sample_count > SAMPLE_DEPTH || pair_count > PAIR_DEPTH || symbol_count > SYMBOL_DEPTH
        || cell_count > CELL_DEPTH || demap_count > DEMAP_DEPTH || event_count > EVENT_DEPTH
        || segment_count < 1 || segment_count > 4) begin
      $display("BENCH FAIL: case %s exceeds the bench's arrays", test_name);
      $finish;
    end
    for (int s = 0; s < 4; s++) begin
      segment_pair[s]   = info[INFO_SEGMENT_BASE + 4 * s];
      segment_symbol[s] = info[INFO_SEGMENT_BASE + 4 * s + 1];
      segment_demap[s]  = info[INFO_SEGMENT_BASE + 4 * s + 2];
      segment_cell[s]   = info[INFO_SEGMENT_BASE + 4 * s + 3];
    end
    segment_pair[segment_count]   = pair_count;
    segment_symbol[segment_count] = symbol_count;
    segment_demap[segment_count]  = demap_count;
    segment_cell[segment_count]   = cell_count;

    // a file that is short leaves its last entries unknown, which the checks report
    $readmemh({case_path, "/samples.hex"}, samples, 0, sample_count - 1);
    if (pair_count > 0) $readmemh({case_path, "/pairs.hex"}, pairs, 0, pair_count - 1);
    if (symbol_count > 0) $readmemh({case_path, "/symbols.hex"}, symbols, 0, symbol_count - 1);
    if (cell_count > 0) $readmemh({case_path, "/cells.hex"}, cells, 0, cell_count - 1);
    if (demap_count > 0) $readmemh({case_path, "/demap.hex"}, demap, 0, demap_count - 1);
    if (event_count > 0) $readmemh({case_path, "/events.hex"}, events, 0, event_count - 1);
    if (info[INFO_REF_SYMBOLS] > 0) $readmemh({case_path, "/reference.hex"}, references);
    if (info[INFO_READS] > READ_DEPTH) begin
      $display("BENCH FAIL: case %s has too many register reads", test_name);
      $finish;
    end
    if (info[INFO_READS] > 0) $readmemh({case_path, "/reads.hex"}, reads, 0, info[INFO_READS] - 1);
  endtask

  // ==========================================================================
  // Clocks and run set-up
  // ==========================================================================

  initial begin
    clk_core     = 1'b0;
    clk_sample   = 1'b0;
    rst_core_n   = 1'b0;
    rst_sample_n = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    error_count  = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 12.5;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    case_path = {case_folder, "/", test_name};
    load_case();

    sample_period_ns    = info[INFO_SAMPLE_PS] / 1000.0;
    held_symbol         = int'(info[INFO_HELD_SYMBOL]) - 1;
    held_released       = 1'b0;
    pairs_frozen        = 1'b0;
    back_pressure       = (test_name == "backpressure");
    print_cell_figures  = !back_pressure;
    print_sample_figure = (test_name == "capacity");
    $display("run %s: %0d samples, %0d pairs, %0d symbols, %0d demapper cells, core %.3f ns, sample %.3f ns",
             test_name, sample_count, pair_count, symbol_count, demap_count,
             core_period_ns, sample_period_ns);

    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      forever #(sample_period_ns / 2.0) clk_sample = ~clk_sample;
    join_none
  end

  // ==========================================================================
  // Reset state as seen by the bench
  // ==========================================================================

  bit core_in_reset;
  int core_segment;

  always_comb core_in_reset = !rst_core_n;

  // ==========================================================================
  // Tuners: samples in
  // ==========================================================================

  int  next_sample;
  int  next_event;
  bit  stimulus_done;

  task automatic offer_slot(input bit valid, input logic [47:0] word);
    // one sample per branch on every fourth sample edge, junk in between
    for (int edge_index = 0; edge_index < 4; edge_index++) begin
      @(posedge clk_sample);
      if (edge_index == 0 && valid) begin
        smp_a_i     <= word[47:36];
        smp_a_q     <= word[35:24];
        smp_b_i     <= word[23:12];
        smp_b_q     <= word[11:0];
        smp_a_valid <= 1'b1;
        smp_b_valid <= 1'b1;
      end else begin
        smp_a_i     <= 12'($urandom);
        smp_a_q     <= 12'($urandom);
        smp_b_i     <= 12'($urandom);
        smp_b_q     <= 12'($urandom);
        smp_a_valid <= 1'b0;
        smp_b_valid <= 1'b0;
      end
    end
  endtask

  task automatic reset_core(input int length);
    // the reset must find one symbol in return and the next one partly sent
    for (int wait_cycles = 0; wait_cycles < 40000 && !(engine_holds_symbol() && in_symbol); wait_cycles++) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    if (!engine_holds_symbol()) begin
      fail("core reset: the FFT engine holds no complete symbol still to return");
    end
    if (!in_symbol) begin
      fail("core reset: the FFT engine holds no pairs of a partial symbol");
    end
    rst_core_n = 1'b0;
    $display("core reset asserted at %0t: symbol %0d returned to carrier %0d of %0d, %0d more waiting, %0d pairs of symbol %0d",
             $time, engine_symbol, engine_busy ? engine_carrier : 0, engine_busy ? engine_cells : 0,
             completed.size(), in_symbol ? pairs_in_symbol : 0, symbol_index);
    release_core(length);
  endtask

  task automatic reset_idle(input int length);
    // every port quiet and every output of the segment checked before the reset
    int quiet;

    quiet = 0;
    for (int wait_cycles = 0; wait_cycles < IDLE_WAIT_LIMIT && quiet < IDLE_CYCLES; wait_cycles++) begin
      @(posedge clk_core);
      quiet = (fft_out_valid || fft_in_valid || dmp_valid || cfg_in_valid || cfg_out_valid
               || engine_busy || completed.size() > 0 || cfg_queue.size() > 0) ? 0 : quiet + 1;
    end
    @(negedge clk_core);
    if (quiet < IDLE_CYCLES) begin
      fail("idle core reset: the block did not go quiet");
    end
    if (pair_index != segment_pair[core_segment + 1]) begin
      fail($sformatf("idle core reset: fft_out stopped at pair %0d of the model's %0d", pair_index,
                     segment_pair[core_segment + 1]));
    end
    if (demap_index != segment_demap[core_segment + 1]) begin
      fail($sformatf("idle core reset: dmp stopped at cell %0d of the model's %0d", demap_index,
                     segment_demap[core_segment + 1]));
    end
    rst_core_n = 1'b0;
    $display("core reset with the block idle asserted at %0t, %0d register reads answered", $time, read_index);
    release_core(length);
  endtask

  task automatic release_core(input int length);
    // configuration words that follow the reset are offered while it lasts
    while (next_event < event_count && int'(events[next_event][31:24]) == EVENT_CFG_WORD
           && events[next_event][63:32] == events[next_event - 1][63:32]) begin
      cfg_queue.push_back(events[next_event][15:0]);
      next_event++;
    end
    repeat (length) @(posedge clk_core);

    // released after an edge, so that the next edge is the first cycle out of reset
    #(core_period_ns / 4.0);
    core_segment++;
    rst_core_n = 1'b1;
    $display("core reset released at %0t", $time);

    // cfg_in_ready rises at the third or fourth edge and the waiting word goes at the next
    fork
      begin
        int words_before;
        words_before = cfg_words_sent;
        repeat (5) @(posedge clk_core);
        #(core_period_ns / 4.0);
        if (cfg_words_sent == words_before) begin
          fail("cfg_in: word offered from the first cycle after the core reset not taken by the fifth edge");
        end
      end
    join_none

    // The FIFO write side starts a few sample edges after a release, so the next
    // sample is taken at edge 16, by the slot that follows.
    repeat (RESTART_EDGES - 2) @(posedge clk_sample);
  endtask

  task automatic reset_sample(input int length);
    @(negedge clk_sample);
    check_sample_cut();
    rst_sample_n = 1'b0;
    $display("sample reset asserted at %0t: %0d of %0d pairs of symbol %0d sent", $time, pairs_in_symbol,
             symbol_size, symbol_index);
    repeat (length) @(posedge clk_sample);

    // one sample at the first edge after the release, which the block must not take
    #(sample_period_ns / 4.0);
    rst_sample_n = 1'b1;
    $display("sample reset released at %0t", $time);
    smp_a_i     = samples[next_sample][47:36];
    smp_a_q     = samples[next_sample][35:24];
    smp_b_i     = samples[next_sample][23:12];
    smp_b_q     = samples[next_sample][11:0];
    smp_a_valid = 1'b1;
    smp_b_valid = 1'b1;
    next_sample++;
    @(posedge clk_sample);
    smp_a_valid <= 1'b0;
    smp_b_valid <= 1'b0;

    // next sample taken at edge 16, as after a core reset
    repeat (RESTART_EDGES - 3) @(posedge clk_sample);
  endtask

  task automatic check_sample_cut();
    if (!in_symbol || pairs_in_symbol == 0) begin
      fail("sample reset: no symbol in progress at fft_out");
    end else if (!symbols[symbol_index][31]) begin
      fail($sformatf("sample reset: symbol %0d in progress is not a data symbol", symbol_index));
    end
  endtask

  task automatic offer_burst(input int edges);
    // a sample on every edge, four times the line rate, to overflow both FIFOs
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      @(posedge clk_sample);
      smp_a_i     <= 12'($urandom);
      smp_a_q     <= 12'($urandom);
      smp_b_i     <= 12'($urandom);
      smp_b_q     <= 12'($urandom);
      smp_a_valid <= 1'b1;
      smp_b_valid <= 1'b1;
    end
    @(posedge clk_sample);
    smp_a_valid <= 1'b0;
    smp_b_valid <= 1'b0;
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  int          held_symbol;
  bit          held_released;
  bit          pairs_frozen;
  int          frozen_seen;
  int          frozen_checked;
  logic [47:0] frozen_last;

  function automatic bit cell_path_idle();
    return !engine_busy && handshake_carrier.size() == 0 && !dmp_valid;
  endfunction

  task automatic test_cells();
    // The held symbol's cells come back in test mode with no sample offered,
    // because the front end would lose the samples that its held SRAMs drop.
    while (!(completed.size() > 0 && completed[0] == held_symbol && cell_path_idle())) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    test_mode     = 1'b1;
    held_released = 1'b1;
    $display("test mode set at %0t for the cells of symbol %0d", $time, held_symbol);
    while (!(engine_symbol == held_symbol && cell_path_idle())) begin
      @(posedge clk_core);
    end
    repeat (HELD_SETTLE) @(posedge clk_core);
    @(negedge clk_core);
    test_mode = 1'b0;
    $display("test mode cleared at %0t", $time);
  endtask

  task automatic test_pairs();
    // samples keep coming, and every pair must repeat the read data held in the aligners
    while (!(completed.size() == 0 && cell_path_idle())) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    test_mode      = 1'b1;
    pairs_frozen   = 1'b1;
    frozen_seen    = 0;
    frozen_checked = 0;
    $display("test mode set at %0t with samples offered, at pair %0d", $time, pair_index);
  endtask

  task automatic test_reset(input int length);
    int words_before;

    @(negedge clk_core);
    if (pairs_frozen) begin
      $display("test mode: %0d pairs checked for held read data", frozen_checked);
      if (frozen_checked < FROZEN_PAIRS) begin
        fail($sformatf("test mode: %0d pairs checked for held read data, %0d needed", frozen_checked,
                       FROZEN_PAIRS));
      end
    end
    pairs_frozen = 1'b0;
    rst_core_n   = 1'b0;
    $display("core reset in test mode asserted at %0t", $time);
    while (next_event < event_count && int'(events[next_event][31:24]) == EVENT_CFG_WORD
           && events[next_event][63:32] == events[next_event - 1][63:32]) begin
      cfg_queue.push_back(events[next_event][15:0]);
      next_event++;
    end
    repeat (length) @(posedge clk_core);
    #(core_period_ns / 4.0);
    core_segment++;
    rst_core_n   = 1'b1;
    words_before = cfg_words_sent;

    // the port reaches the registers directly, so ready rises at the first edge
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    if (!cfg_in_ready) begin
      fail("test mode: cfg_in_ready low after the first rising edge after the core reset");
    end
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    if (cfg_words_sent == words_before) begin
      fail("test mode: word offered from the first cycle after the core reset not taken at the second edge");
    end

    // both synchronizers hold the release by now, so leaving test mode keeps the core out of reset
    repeat (2) @(posedge clk_core);
    @(negedge clk_core);
    test_mode = 1'b0;
    $display("test mode cleared at %0t", $time);
    repeat (RESTART_EDGES - 2) @(posedge clk_sample);
  endtask

  task automatic run_events(input int index);
    logic [63:0] event_word;
    int          code;
    int          argument;

    while (next_event < event_count && int'(events[next_event][63:32]) == index) begin
      event_word = events[next_event];
      code       = int'(event_word[31:24]);
      argument   = int'(event_word[23:0]);
      next_event++;
      case (code)
        EVENT_CFG_WORD: cfg_queue.push_back(argument[15:0]);
        EVENT_RESET_CORE: reset_core(argument);
        EVENT_RESET_SAMPLE: reset_sample(argument);
        EVENT_PAUSE: repeat (argument) offer_slot(1'b0, '0);
        EVENT_BURST: offer_burst(argument);
        EVENT_TEST_CELLS: test_cells();
        EVENT_TEST_PAIRS: test_pairs();
        EVENT_TEST_RESET: test_reset(argument);
        EVENT_RESET_IDLE: reset_idle(argument);
        default: fail($sformatf("event %0d: unknown code %0d", next_event - 1, code));
      endcase
    end
  endtask

  initial begin : tuners
    smp_a_i       = '0;
    smp_a_q       = '0;
    smp_b_i       = '0;
    smp_b_q       = '0;
    smp_a_valid   = 1'b0;
    smp_b_valid   = 1'b0;
    next_sample   = 0;
    next_event    = 0;
    stimulus_done = 1'b0;
    core_segment  = 0;

    // both resets released, then the configuration is sent
    repeat (8) @(posedge clk_sample);
    #(sample_period_ns / 4.0);
    rst_sample_n = 1'b1;
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    rst_core_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    while (next_sample < sample_count) begin
      run_events(next_sample);
      if (next_sample < sample_count) begin
        offer_slot(1'b1, samples[next_sample]);
        next_sample++;
      end
    end
    run_events(sample_count);
    offer_slot(1'b0, '0);
    stimulus_done = 1'b1;
  end

  // ==========================================================================
  // L1 decoder: configuration in, status out
  // ==========================================================================

  logic [15:0] cfg_queue [$];
  logic [15:0] status_words [$];
  int          cfg_words_sent;

  always @(posedge clk_core) begin : cfg_source
    bit accepted;

    accepted = cfg_in_valid && cfg_in_ready;
    if (core_in_reset && cfg_in_ready) begin
      fail("cfg_in_ready high while the core is in reset");
    end
    if (accepted) begin
      cfg_words_sent++;
      void'(cfg_queue.pop_front());
    end
    if (cfg_queue.size() > 0) begin
      cfg_in_valid <= 1'b1;
      cfg_in_data  <= cfg_queue[0];
    end else begin
      cfg_in_valid <= 1'b0;
      cfg_in_data  <= 16'($urandom);
    end
  end

  initial begin
    cfg_in_valid   = 1'b0;
    cfg_in_data    = '0;
    cfg_words_sent = 0;
  end

  // status sink
  bit          status_data_next;
  logic [15:0] status_header;
  logic [15:0] events_seen;
  int          accept_packets;
  int          applied_packets;
  int          read_index;
  int          status_segment;

  task automatic status_word(input logic [15:0] word);
    if (!status_data_next) begin
      status_header = word;
      status_data_next = 1'b1;
      if (word[7:0] != 8'd0 || !(word[15:12] == OP_READ_DATA || (word[15:12] == OP_EVENT && word[11:8] == 4'd0))) begin
        fail($sformatf("cfg_out: %04h does not start a status packet", word));
        status_data_next = 1'b0;
      end
      return;
    end
    status_data_next = 1'b0;
    if (status_header[15:12] == OP_EVENT) begin
      if (word == 16'd0) begin
        fail("cfg_out: event packet with no flag");
      end
      events_seen |= word;
      if (word[EV_P1_ACCEPT]) accept_packets++;
      if (word[EV_CFG_APPLIED]) applied_packets++;
    end else if (read_index >= int'(info[INFO_READS])) begin
      fail($sformatf("cfg_out: read response %04h %04h with no read asked", status_header, word));
    end else begin
      if (status_header[11:8] != reads[read_index][19:16] || word != reads[read_index][15:0]) begin
        fail($sformatf("cfg_out: register %0h reads %04h, expected register %0h = %04h", status_header[11:8],
                       word, reads[read_index][19:16], reads[read_index][15:0]));
      end
      if (reads[read_index][OFFSET_CHECK]) begin
        check_offset(int'(reads[read_index][19:16]), word);
      end
      read_index++;
    end
  endtask

  // The word truncates the phase step, so it stands for the middle of its LSB,
  // which must lie within one LSB of the offset applied to the branch.
  task automatic check_offset(input int address, input logic [15:0] word);
    real read_hz;
    real applied_hz;

    read_hz    = (real'($signed(word)) + 0.5) * OFFSET_LSB_HZ;
    applied_hz = real'($signed(info[address == ADDR_OFFSET_A ? INFO_OFFSET_A : INFO_OFFSET_B])) / 1000.0;
    $display("register %0h: frequency word %04h, %.1f Hz against %.1f Hz applied", address, word, read_hz,
             applied_hz);
    if (address != ADDR_OFFSET_A && address != ADDR_OFFSET_B) begin
      fail($sformatf("register %0h held to an applied offset", address));
    end else if ((read_hz > applied_hz ? read_hz - applied_hz : applied_hz - read_hz) > OFFSET_LSB_HZ) begin
      fail($sformatf("register %0h: %.1f Hz read, %.1f Hz applied, more than one LSB (%.1f Hz) apart", address,
                     read_hz, applied_hz, OFFSET_LSB_HZ));
    end
  endtask

  always @(posedge clk_core) begin : cfg_sink
    // a packet cut by a core reset is not resumed
    if (core_segment != status_segment) begin
      status_segment   = core_segment;
      status_data_next = 1'b0;
    end
    if (core_in_reset && cfg_out_valid) begin
      fail("cfg_out_valid high while the core is in reset");
    end
    if (cfg_out_valid && cfg_out_ready && !core_in_reset) begin
      status_words.push_back(cfg_out_data);
      status_word(cfg_out_data);
    end
    check_stall(PORT_CFG_OUT, "cfg_out", cfg_out_valid, cfg_out_ready, {36'd0, cfg_out_data});
    cfg_out_ready <= back_pressure ? !cfg_out_ready : 1'b1;
  end

  initial begin
    cfg_out_ready    = 1'b0;
    status_data_next = 1'b0;
    events_seen      = '0;
    accept_packets   = 0;
    applied_packets  = 0;
    read_index       = 0;
    status_segment   = 0;
  end

  // valid and data held while a transfer waits
  localparam int PORT_FFT_OUT = 0;
  localparam int PORT_DMP     = 1;
  localparam int PORT_CFG_OUT = 2;

  logic [51:0] stall_data [3];
  bit          stalled    [3];

  task automatic check_stall(input int port, input string name, input logic valid, input logic ready,
                             input logic [51:0] data);
    if (core_in_reset) begin
      stalled[port] = 1'b0;
      return;
    end
    if (stalled[port] && !valid) begin
      fail($sformatf("%s: valid dropped before the transfer", name));
    end else if (stalled[port] && data != stall_data[port]) begin
      fail($sformatf("%s: data changed from %013h to %013h while waiting for ready", name,
                     stall_data[port], data));
    end
    stalled[port]    = valid && !ready;
    stall_data[port] = data;
  endtask

  initial begin
    foreach (stalled[port]) stalled[port] = 1'b0;
  end

  // ==========================================================================
  // FFT engine: pairs out, cells back
  // ==========================================================================

  int  pair_index;
  int  pairs_in_symbol;
  int  symbol_index;
  int  symbol_size;
  bit  in_symbol;
  int  received_symbols;
  int  flag_cycle;
  real interval_sum;
  int  interval_count;
  int  core_cycle;
  int  completed [$];
  int  completed_cycle [$];

  // counted at the falling edge, so every block reads one value at a rising edge
  always @(negedge clk_core) core_cycle++;

  initial begin
    core_cycle     = 0;
    pair_index     = 0;
    symbol_index   = -1;
    in_symbol      = 1'b0;
    interval_sum   = 0.0;
    interval_count = 0;
    fft_out_ready  = 1'b0;
  end

  task automatic finish_symbol();
    if (symbol_index >= 0 && symbol_index < symbol_count) begin
      completed.push_back(symbol_index);
      completed_cycle.push_back(core_cycle);
    end
    if (print_sample_figure && symbol_size > 1) begin
      interval_sum += real'(core_cycle - flag_cycle) / real'(symbol_size - 1);
      interval_count++;
    end
    in_symbol = 1'b0;
  endtask

  int last_core_segment;

  task automatic check_frozen(input logic [47:0] data);
    // the first pairs may still carry reads issued before test mode
    frozen_seen++;
    if (frozen_seen > FROZEN_SKIP + 1) begin
      frozen_checked++;
      if (data !== frozen_last) begin
        fail($sformatf("test mode: pair %0d is %012h after %012h, with every SRAM select held", pair_index,
                       data, frozen_last));
      end
    end
    frozen_last = data;
  endtask

  always @(posedge clk_core) begin : fft_out_sink
    logic [51:0] got;
    logic [51:0] expected;

    // a core reset drops the symbol in flight, and checking moves to the next segment
    if (core_segment != last_core_segment) begin
      last_core_segment = core_segment;
      pair_index        = segment_pair[core_segment];
      symbol_index      = segment_symbol[core_segment] - 1;
      in_symbol         = 1'b0;
    end

    if (core_in_reset && fft_out_valid) begin
      fail("fft_out_valid high while the core is in reset");
    end
    if (core_in_reset) begin
      in_symbol = 1'b0;
    end

    if (fft_out_valid && fft_out_ready && !core_in_reset) begin
      got = {3'd0, fft_out_symbol, fft_out_a_re, fft_out_a_im, fft_out_b_re, fft_out_b_im};

      if (fft_out_symbol) begin
        if (in_symbol) begin
          fail($sformatf("symbol %0d: flag after %0d of %0d pairs", symbol_index, pairs_in_symbol, symbol_size));
          in_symbol = 1'b0;
        end
        symbol_index++;
        received_symbols++;
        pairs_in_symbol = 0;
        in_symbol       = 1'b1;
        flag_cycle      = core_cycle;
        symbol_size     = (symbol_index < symbol_count) ? int'(symbols[symbol_index][29:16]) : 0;
        if (symbol_index >= segment_symbol[core_segment + 1]) begin
          fail($sformatf("symbol %0d: more symbols than the model sends", symbol_index));
        end
      end else if (!in_symbol) begin
        fail($sformatf("pair %0d: no symbol flag before it", pair_index));
      end

      if (in_symbol) begin
        pairs_in_symbol++;
        if (pairs_in_symbol == symbol_size) begin
          finish_symbol();
        end
      end

      if (info[INFO_REF_SYMBOLS] > 0 && core_segment == 0) begin
        collect_reference();
      end

      if (pairs_frozen) begin
        check_frozen(got[47:0]);
      end else if (pair_index < segment_pair[core_segment + 1]) begin
        expected = pairs[pair_index];
        if (got !== expected) begin
          fail($sformatf("pair %0d: got %013h, expected %013h", pair_index, got, expected));
        end
      end else begin
        fail($sformatf("pair %0d: beyond the %0d pairs of the model", pair_index, segment_pair[core_segment + 1]));
      end
      pair_index++;
    end

    check_stall(PORT_FFT_OUT, "fft_out", fft_out_valid, fft_out_ready,
                {3'd0, fft_out_symbol, fft_out_a_re, fft_out_a_im, fft_out_b_re, fft_out_b_im});
    // random, so that ready stays low while the skid entry is full
    fft_out_ready <= back_pressure ? 1'($urandom) : 1'b1;
  end

  initial begin
    last_core_segment = 0;
    received_symbols  = 0;
    pairs_in_symbol   = 0;
    symbol_size       = 0;
  end

  // cells of each received symbol, returned in carrier order
  int  engine_symbol;
  int  engine_carrier;
  int  engine_cells;
  int  engine_base;
  bit  engine_busy;
  bit  engine_counted;
  int  cells_returned;
  int  symbol_cell_base [SYMBOL_DEPTH];

  initial begin
    fft_in_valid   = 1'b0;
    fft_in_a_re    = '0;
    fft_in_a_im    = '0;
    fft_in_b_re    = '0;
    fft_in_b_im    = '0;
    fft_in_carrier = '0;
    engine_busy    = 1'b0;
    cells_returned = 0;
  end

  // cell blocks follow each other in symbol order
  initial begin
    @(posedge clk_core);
    symbol_cell_base[0] = 0;
    for (int s = 1; s < symbol_count; s++) begin
      symbol_cell_base[s] = symbol_cell_base[s - 1] + int'(symbols[s - 1][15:0]);
    end
  end

  function automatic bit engine_holds_symbol();
    return engine_busy || completed.size() > 0;
  endfunction

  always @(posedge clk_core) begin : fft_engine
    bit accepted;

    accepted = fft_in_valid && fft_in_ready;
    if (core_in_reset && fft_in_ready) begin
      fail("fft_in_ready high while the core is in reset");
    end

    // the engine drops every symbol of the block, whole or partial, while the core is in reset
    if (core_in_reset) begin
      completed.delete();
      completed_cycle.delete();
      engine_busy = 1'b0;
      accepted    = 1'b0;
    end
    if (accepted) begin
      cells_returned++;
      if (engine_counted) begin
        cell_accepted(int'(fft_in_carrier));
      end
      engine_carrier++;
      if (engine_carrier == engine_cells) begin
        engine_busy = 1'b0;
      end
    end

    if (!engine_busy && completed.size() > 0 && core_cycle >= completed_cycle[0] + ENGINE_DELAY
        && (completed[0] != held_symbol || held_released)) begin
      engine_symbol  = completed.pop_front();
      void'(completed_cycle.pop_front());
      engine_carrier = 0;
      engine_cells   = int'(symbols[engine_symbol][15:0]);
      engine_base    = symbol_cell_base[engine_symbol];
      engine_busy    = (engine_cells > 0);

      // cells of a void symbol give no demapper cells
      engine_counted = !symbols[engine_symbol][30];
    end

    if (engine_busy) begin
      fft_in_valid   <= 1'b1;
      fft_in_a_re    <= cells[engine_base + engine_carrier][47:36];
      fft_in_a_im    <= cells[engine_base + engine_carrier][35:24];
      fft_in_b_re    <= cells[engine_base + engine_carrier][23:12];
      fft_in_b_im    <= cells[engine_base + engine_carrier][11:0];
      fft_in_carrier <= 13'(engine_carrier);
    end else begin
      fft_in_valid   <= 1'b0;
      fft_in_carrier <= 13'($urandom);
    end
  end

  // ==========================================================================
  // Demapper: combined cells out
  // ==========================================================================

  int  demap_index;
  int  handshake_carrier [$];
  int  handshake_cycle [$];
  int  latency_max;
  int  demap_received;
  int  last_demap_cycle;
  int  last_demap_carrier;
  real cell_interval_sum;
  int  cell_interval_count;
  bit  fft_in_gap;
  bit  demap_waiting;

  initial begin
    dmp_ready           = 1'b0;
    demap_index         = 0;
    latency_max         = 0;
    demap_received      = 0;
    last_demap_cycle    = -1;
    last_demap_carrier  = -1;
    cell_interval_sum   = 0.0;
    cell_interval_count = 0;
    fft_in_gap          = 1'b1;
    demap_waiting       = 1'b0;
  end

  function automatic void cell_accepted(input int carrier);
    handshake_carrier.push_back(carrier);
    handshake_cycle.push_back(core_cycle);
  endfunction

  int last_demap_segment;

  always @(posedge clk_core) begin : demapper
    logic [47:0] got;
    logic [47:0] expected;
    int          carrier;
    int          latency;

    if (core_segment != last_demap_segment) begin
      last_demap_segment = core_segment;
      demap_index        = segment_demap[core_segment];
      last_demap_carrier = -1;
      last_demap_cycle   = -1;
      handshake_carrier.delete();
      handshake_cycle.delete();
    end

    if (core_in_reset && dmp_valid) begin
      fail("dmp_valid high while the core is in reset");
    end
    if (!fft_in_valid) begin
      fft_in_gap = 1'b1;
    end

    // latency counts the handshake edge as cycle 0 and the first edge that samples dmp_valid high
    if (dmp_valid && !demap_waiting && !core_in_reset) begin
      carrier = int'(dmp_carrier);
      while (handshake_carrier.size() > 0 && handshake_carrier[0] != carrier) begin
        void'(handshake_carrier.pop_front());
        void'(handshake_cycle.pop_front());
      end
      if (handshake_carrier.size() == 0) begin
        fail($sformatf("demapper cell for carrier %0d with no cell taken at fft_in", carrier));
      end else begin
        latency = core_cycle - handshake_cycle[0];
        void'(handshake_carrier.pop_front());
        void'(handshake_cycle.pop_front());
        if (!back_pressure) begin
          if (latency > latency_max) latency_max = latency;
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("carrier %0d: %0d cycles from fft_in to dmp_valid", carrier, latency));
          end
        end
      end
    end
    demap_waiting = dmp_valid && !dmp_ready;

    if (dmp_valid && dmp_ready && !core_in_reset) begin
      got = {3'd0, dmp_carrier, dmp_csi, dmp_re, dmp_im};
      demap_received++;
      if (demap_index < segment_demap[core_segment + 1]) begin
        // bit 45 marks a cell that passed in test mode, whose carrier alone is known
        expected = demap[demap_index];
        if (expected[45] ? got[44:32] !== expected[44:32] : got !== expected) begin
          fail($sformatf("demapper cell %0d: got %012h, expected %012h", demap_index, got, expected));
        end
      end else begin
        fail($sformatf("demapper cell %0d: beyond the %0d cells of the model", demap_index, segment_demap[core_segment + 1]));
      end
      demap_index++;

      carrier = int'(dmp_carrier);
      if (carrier > last_demap_carrier && last_demap_cycle >= 0 && !fft_in_gap) begin
        cell_interval_sum += real'(core_cycle - last_demap_cycle);
        cell_interval_count++;
      end
      last_demap_carrier = carrier;
      last_demap_cycle   = core_cycle;
      fft_in_gap         = 1'b0;
    end

    check_stall(PORT_DMP, "dmp", dmp_valid, dmp_ready, {7'd0, dmp_carrier, dmp_csi, dmp_re, dmp_im});
    dmp_ready <= back_pressure ? !dmp_ready : 1'b1;
  end

  initial last_demap_segment = 0;

  // ==========================================================================
  // Reference checks: symbol timing and residual offset
  // ==========================================================================

  // Each reference symbol holds N + 2 x margin clean samples of both branches,
  // starting margin samples before the true FFT window.
  int  reference_pair;
  int  reference_symbol;
  int  reference_base;
  real residual_worst;

  initial begin
    reference_pair   = 0;
    reference_symbol = 0;
    reference_base   = 0;
    residual_worst   = 0.0;
  end

  logic [47:0] symbol_pairs [8192];

  task automatic collect_reference();
    if (fft_out_symbol) begin
      reference_pair = 0;
    end
    if (reference_pair < 8192) begin
      symbol_pairs[reference_pair] = {fft_out_a_re, fft_out_a_im, fft_out_b_re, fft_out_b_im};
    end
    reference_pair++;
    if (reference_pair == symbol_size && reference_symbol < int'(info[INFO_REF_SYMBOLS])) begin
      check_reference(reference_symbol, symbol_size);
      reference_base += symbol_size + 2 * int'(info[INFO_REF_MARGIN]);
      reference_symbol++;
    end
  endtask

  task automatic check_reference(input int symbol, input int size);
    int  margin;
    int  best_lag [2];
    real best [2];
    real residual;
    real first_re, first_im, second_re, second_im, cross_re, cross_im;
    real ref_re, ref_im, out_re, out_im, sum_re, sum_im;

    margin = int'(info[INFO_REF_MARGIN]);
    for (int branch = 0; branch < 2; branch++) begin
      best[branch]     = -1.0;
      best_lag[branch] = 0;
      for (int lag = -margin; lag <= margin; lag++) begin
        sum_re = 0.0;
        sum_im = 0.0;
        for (int n = 0; n < size; n++) begin
          ref_re = real'(signed_field(references[reference_base + margin + lag + n], 48 - 32 * branch, 16));
          ref_im = real'(signed_field(references[reference_base + margin + lag + n], 32 - 32 * branch, 16));
          out_re = real'(signed_field({16'd0, symbol_pairs[n]}, 36 - 24 * branch, 12));
          out_im = real'(signed_field({16'd0, symbol_pairs[n]}, 24 - 24 * branch, 12));
          sum_re += ref_re * out_re + ref_im * out_im;
          sum_im += ref_re * out_im - ref_im * out_re;
        end
        if (sum_re * sum_re + sum_im * sum_im > best[branch]) begin
          best[branch]     = sum_re * sum_re + sum_im * sum_im;
          best_lag[branch] = lag;
        end
      end

      // exact window for the first symbols
      if (symbol < int'(info[INFO_EXACT_SYMBOLS]) && best_lag[branch] != 0) begin
        fail($sformatf("symbol %0d branch %s: FFT window %0d samples from the true position",
                       symbol, branch == 0 ? "a" : "b", best_lag[branch]));
      end

      // residual offset from the two halves of the window
      first_re  = 0.0;
      first_im  = 0.0;
      second_re = 0.0;
      second_im = 0.0;
      for (int n = 0; n < size; n++) begin
        ref_re = real'(signed_field(references[reference_base + margin + best_lag[branch] + n], 48 - 32 * branch, 16));
        ref_im = real'(signed_field(references[reference_base + margin + best_lag[branch] + n], 32 - 32 * branch, 16));
        out_re = real'(signed_field({16'd0, symbol_pairs[n]}, 36 - 24 * branch, 12));
        out_im = real'(signed_field({16'd0, symbol_pairs[n]}, 24 - 24 * branch, 12));
        if (n < size / 2) begin
          first_re += ref_re * out_re + ref_im * out_im;
          first_im += ref_re * out_im - ref_im * out_re;
        end else begin
          second_re += ref_re * out_re + ref_im * out_im;
          second_im += ref_re * out_im - ref_im * out_re;
        end
      end
      cross_re = second_re * first_re + second_im * first_im;
      cross_im = second_im * first_re - second_re * first_im;
      residual = $atan2(cross_im, cross_re) / 3.141592653589793;
      $display("symbol %0d branch %s: window lag %0d, residual offset %.5f carrier",
               symbol, branch == 0 ? "a" : "b", best_lag[branch], residual);
      if (symbol >= int'(info[INFO_RESIDUAL_FROM]) && info[INFO_RESIDUAL_PPM] != 0) begin
        if ((residual < 0 ? -residual : residual) > residual_worst) begin
          residual_worst = (residual < 0 ? -residual : residual);
        end
        if ((residual < 0 ? -residual : residual) * 1.0e6 > real'(info[INFO_RESIDUAL_PPM])) begin
          fail($sformatf("symbol %0d branch %s: residual offset %.5f carrier above the bound %.5f",
                         symbol, branch == 0 ? "a" : "b", residual, real'(info[INFO_RESIDUAL_PPM]) / 1.0e6));
        end
      end
    end
  endtask

  // ==========================================================================
  // Macro port clocks
  // ==========================================================================

  // Each macro's checker in tb/dcf_port_clocks.sv counts itself here. Its
  // runs name the number of macros, which a renamed wrapper or a macro of
  // another type would leave short.
  int     macros_expected;
  int     macros_checked;
  longint port_edges_checked;

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin : watchdog
    longint limit;
    wait (info[INFO_FORMAT] == FORMAT_VERSION);
    limit = longint'(info[INFO_WATCHDOG]);
    repeat (limit) @(posedge clk_core);
    fail($sformatf("watchdog: run still going after %0d core cycles", limit));
    report();
  end

  initial begin : finish
    int quiet;

    wait (stimulus_done);
    quiet = 0;
    while (quiet < DRAIN_CYCLES) begin
      @(posedge clk_core);
      quiet = (fft_out_valid || fft_in_valid || dmp_valid || cfg_in_valid || cfg_out_valid
               || engine_busy || completed.size() > 0) ? 0 : quiet + 1;
    end
    report();
  end

  task automatic report();
    int segment_end;

    segment_end = segment_pair[core_segment + 1];
    if (pair_index != segment_end) begin
      fail($sformatf("fft_out: comparison stopped at pair %0d of the model's %0d", pair_index, segment_end));
    end
    // a stimulus that ends inside a frame leaves the model's last symbol short too
    if (in_symbol && !(symbol_index < symbol_count && symbols[symbol_index][15:0] == 16'd0)) begin
      fail($sformatf("symbol %0d: %0d of %0d pairs at the end", symbol_index, pairs_in_symbol, symbol_size));
    end
    if (demap_index != segment_demap[core_segment + 1]) begin
      fail($sformatf("dmp: comparison stopped at cell %0d of the model's %0d", demap_index,
                     segment_demap[core_segment + 1]));
    end
    if (next_event != event_count) begin
      fail($sformatf("%0d of %0d events run", next_event, event_count));
    end
    if (cfg_queue.size() != 0) begin
      fail($sformatf("%0d configuration words never taken", cfg_queue.size()));
    end
    if (reference_symbol < int'(info[INFO_REF_SYMBOLS])) begin
      fail($sformatf("%0d of %0d reference symbols checked", reference_symbol, info[INFO_REF_SYMBOLS]));
    end
    check_status();
    if ($value$plusargs("port_clocks=%d", macros_expected)) begin
      $display("macro port clocks: %0d macros, %0d edges checked", macros_checked, port_edges_checked);
      if (macros_checked != macros_expected) begin
        fail($sformatf("macro port clocks: %0d macros checked, %0d expected", macros_checked, macros_expected));
      end
    end

    $display("run %s: %0d pairs, %0d symbols, %0d cells returned, %0d demapper cells, %0d status words, %0d errors",
             test_name, pair_index, received_symbols, cells_returned, demap_received, status_words.size(), error_count);
    if (print_cell_figures && cell_interval_count > 0) begin
      $display("FIGURE cell_interval %.3f", cell_interval_sum / cell_interval_count);
      $display("FIGURE cell_latency %0d", latency_max);
      if (cell_interval_sum / cell_interval_count > 8.0) begin
        fail($sformatf("mean cell interval %.3f cycles above 8", cell_interval_sum / cell_interval_count));
      end
    end
    if (print_sample_figure) begin
      if (interval_count == 0) begin
        fail("no whole symbol for the sample interval");
      end else begin
        $display("FIGURE sample_interval %.3f", interval_sum / interval_count);
        if (interval_sum / interval_count > 8.0) begin
          fail($sformatf("mean sample interval %.3f cycles above 8", interval_sum / interval_count));
        end
      end
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Status packets
  // ==========================================================================

  task automatic check_status();
    logic [15:0] missing;
    logic [15:0] unexpected;

    missing    = info[INFO_STATUS_SEEN][15:0] & ~events_seen;
    unexpected = info[INFO_STATUS_NEVER][15:0] & events_seen;
    if (missing != 0) begin
      fail($sformatf("status: events %04h never reported", missing));
    end
    if (unexpected != 0) begin
      fail($sformatf("status: events %04h reported", unexpected));
    end
    if (accept_packets != int'(info[INFO_ACCEPTS])) begin
      fail($sformatf("status: %0d packets report a P1 accepted, the model accepts %0d",
                     accept_packets, info[INFO_ACCEPTS]));
    end
    if (applied_packets != int'(info[INFO_APPLIED])) begin
      fail($sformatf("status: %0d packets report a configuration applied, the model applies %0d",
                     applied_packets, info[INFO_APPLIED]));
    end
    if (read_index != int'(info[INFO_READS])) begin
      fail($sformatf("status: %0d of %0d register reads answered", read_index, info[INFO_READS]));
      for (int index = read_index; index < int'(info[INFO_READS]) && index < READ_DEPTH; index++) begin
        fail($sformatf("status: read %0d of register %0h = %04h not answered", index, reads[index][19:16],
                       reads[index][15:0]));
      end
    end
    if (status_data_next) begin
      fail("cfg_out: status packet cut short");
    end
  endtask

endmodule
