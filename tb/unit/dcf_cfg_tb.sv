// ============================================================================
// dcf_cfg_tb.sv
// Unit testbench of dcf_cfg against the cycle model
// ============================================================================

`timescale 1ns/1ps

module dcf_cfg_tb;

  localparam int    MAX_CYCLES = 20000;
  localparam string STIMULUS   = "tests/cases/cfg_unit_stimulus.mem";
  localparam string EXPECTED   = "tests/cases/cfg_unit_expected.mem";

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                clk;
  logic                rst_n;
  logic                cfg_in_valid;
  logic                cfg_in_ready;
  logic [15:0]         cfg_in_data;
  logic                cfg_out_valid;
  logic                cfg_out_ready;
  logic [15:0]         cfg_out_data;
  logic                p1_accept;
  dcf_pkg::frame_cfg_t frame_cfg;
  logic [7:0]          p1_threshold;
  logic                fifo_overflow_a;
  logic                fifo_overflow_b;
  logic                p1_found_a;
  logic                p1_found_b;
  logic                branch_missing;
  logic                fft_overrun;
  logic                void_symbol;
  logic                tag_missing;
  logic                tag_overflow;
  logic [15:0]         offset_a;
  logic [15:0]         offset_b;

  dcf_cfg dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .cfg_out_data    (cfg_out_data),
    .p1_accept       (p1_accept),
    .frame_cfg       (frame_cfg),
    .p1_threshold    (p1_threshold),
    .fifo_overflow_a (fifo_overflow_a),
    .fifo_overflow_b (fifo_overflow_b),
    .p1_found_a      (p1_found_a),
    .p1_found_b      (p1_found_b),
    .branch_missing  (branch_missing),
    .fft_overrun     (fft_overrun),
    .void_symbol     (void_symbol),
    .tag_missing     (tag_missing),
    .tag_overflow    (tag_overflow),
    .offset_a        (offset_a),
    .offset_b        (offset_b)
  );

  initial clk = 1'b0;

  always #5.0 clk = ~clk;

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [63:0] stimulus [MAX_CYCLES];
  logic [47:0] expected [MAX_CYCLES];
  logic [47:0] seen;
  int          cycles;
  int          errors;
  int          words_out;

  assign seen = {1'b0, cfg_in_ready, cfg_out_valid, cfg_out_data, frame_cfg, p1_threshold};

  initial begin
    for (int index = 0; index < MAX_CYCLES; index++) begin
      stimulus[index] = '1;
    end
    $readmemh(STIMULUS, stimulus);
    $readmemh(EXPECTED, expected);
    cycles = 0;
    while (cycles < MAX_CYCLES && stimulus[cycles] != '1) begin
      cycles++;
    end
  end

  // ==========================================================================
  // Read order
  // ==========================================================================

  // Independent of the model, every read header taken gets one response in
  // its turn with its address, a read above address 7 gets 0x0000, and a
  // later event packet carries its bad_packet bit. A core reset drops them.
  // Status words are taken before the packet words of the same edge. An
  // event packet built before the read was decoded can still clear its
  // bad_packet here, which the comparison with the model does not allow.
  logic [3:0] reads_asked [$];
  logic       data_expected;
  logic       status_data_next;
  logic       response_next;
  logic [3:0] response_address;
  logic       bad_waiting;
  int         order_errors;
  int         unknown_answered;

  task automatic order_error(input string message);
    order_errors++;
    if (order_errors <= 10) begin
      $display("read order: %s (at %0t)", message, $time);
    end
  endtask

  initial begin
    data_expected    = 1'b0;
    status_data_next = 1'b0;
    response_next    = 1'b0;
    bad_waiting      = 1'b0;
    order_errors     = 0;
    unknown_answered = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reads_asked.delete();
      data_expected    = 1'b0;
      status_data_next = 1'b0;
      bad_waiting      = 1'b0;
    end else begin
      if (cfg_out_valid && cfg_out_ready) begin
        if (!status_data_next) begin
          status_data_next = 1'b1;
          response_next    = (cfg_out_data[15:12] == 4'h8);
          response_address = cfg_out_data[11:8];
          if (response_next && reads_asked.size() == 0) begin
            order_error($sformatf("response to address %0h with no read waiting", response_address));
          end else if (response_next) begin
            if (response_address != reads_asked[0]) begin
              order_error($sformatf("response to address %0h, address %0h read first", response_address,
                                    reads_asked[0]));
            end
            void'(reads_asked.pop_front());
          end
        end else begin
          status_data_next = 1'b0;
          if (response_next && response_address > 4'd7) begin
            unknown_answered++;
            if (cfg_out_data != 16'h0000) begin
              order_error($sformatf("read of address %0h answered %04x", response_address, cfg_out_data));
            end
          end
          if (!response_next && cfg_out_data[12]) begin
            bad_waiting = 1'b0;
          end
        end
      end

      if (cfg_in_valid && cfg_in_ready) begin
        if (data_expected) begin
          data_expected = 1'b0;
        end else if (cfg_in_data[15:12] == 4'h1) begin
          data_expected = 1'b1;
        end else if (cfg_in_data[15:12] == 4'h2) begin
          reads_asked.push_back(cfg_in_data[11:8]);
          if (cfg_in_data[11]) bad_waiting = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Drive and compare
  // ==========================================================================

  // Inputs change 1 ns after the rising edge and outputs are compared at the
  // falling edge, so a reset asserted in a cycle is seen in that cycle.
  initial begin
    errors    = 0;
    words_out = 0;
    {cfg_in_valid, cfg_in_data, cfg_out_ready, p1_accept} = '0;
    {fifo_overflow_a, fifo_overflow_b, p1_found_a, p1_found_b, branch_missing} = '0;
    {fft_overrun, void_symbol, tag_missing, tag_overflow, offset_a, offset_b} = '0;

    // Reset falls 1 ns into the run, not at time 0, so that an asynchronous
    // reset sees its falling edge in simulation.
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    if (cycles < 100) begin
      $display("BENCH FAIL: %0d cycles read from %s", cycles, STIMULUS);
      $error("no cases");
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      {rst_n, cfg_in_valid, cfg_in_data, cfg_out_ready, p1_accept,
       fifo_overflow_a, fifo_overflow_b, p1_found_a, p1_found_b,
       branch_missing, fft_overrun, void_symbol, tag_missing,
       tag_overflow, offset_a, offset_b} = stimulus[cycle][60:0];
      @(negedge clk);
      if (seen !== expected[cycle]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: ready %b valid %b data %04x frame %06x threshold %02x",
                   cycle, seen[46], seen[45], seen[44:29], seen[28:8], seen[7:0]);
          $display("  expected ready %b valid %b data %04x frame %06x threshold %02x",
                   expected[cycle][46], expected[cycle][45], expected[cycle][44:29],
                   expected[cycle][28:8], expected[cycle][7:0]);
        end
      end
      if (cfg_out_valid && cfg_out_ready) begin
        words_out++;
      end
    end

    $display("FIGURE cfg_cycles %0d", cycles);
    $display("FIGURE cfg_words_out %0d", words_out);
    $display("FIGURE cfg_unknown_reads %0d", unknown_answered);
    if (reads_asked.size() != 0) begin
      order_error($sformatf("%0d reads not answered at the end", reads_asked.size()));
    end
    if (bad_waiting) begin
      order_error("an unknown read raised no bad_packet event");
    end
    if (unknown_answered == 0) begin
      order_error("no read above address 7 answered");
    end
    if (errors == 0 && order_errors == 0 && words_out > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d cycles differ from the model, %0d read order errors", errors, order_errors);
      $error("mismatch");
    end
    $finish;
  end

  // ==========================================================================
  // Port rules
  // ==========================================================================

  logic        held_valid;
  logic [15:0] held_data;

  always @(posedge clk) begin
    if (rst_n && held_valid) begin
      assert (cfg_out_valid && cfg_out_data == held_data)
        else $error("status word dropped or changed while cfg_out_ready was low");
    end
    held_valid <= rst_n && cfg_out_valid && !cfg_out_ready;
    held_data  <= cfg_out_data;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      assert (!cfg_in_ready && !cfg_out_valid)
        else $error("port active in reset");
    end
  end

  // watchdog
  initial begin
    #(10.0 * (MAX_CYCLES + 100));
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
