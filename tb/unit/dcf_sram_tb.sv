// ============================================================================
// dcf_sram_tb.sv
// SRAM wrappers against a memory model and their macro clock edges
// ============================================================================

`timescale 1ns/1ps

module dcf_sram_tb;

  localparam int WRAPPERS = 3;
  localparam int WIDE     = 0;
  localparam int NARROW   = 1;
  localparam int SHALLOW  = 2;
  localparam int WRITE    = 0;
  localparam int READ     = 1;

  localparam int DEPTH [WRAPPERS] = '{512, 1024, 256};
  localparam int BITS  [WRAPPERS] = '{32, 8, 32};
  localparam int WORDS = 1024;

  logic clk = 1'b0;
  int   seed = 1;
  int   density = 30;
  int   errors = 0;

  always #5.0 clk = ~clk;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic        scan_en;
  logic        test_mode;
  logic        wr_en   [WRAPPERS];
  logic [9:0]  wr_addr [WRAPPERS];
  logic [31:0] wr_data [WRAPPERS];
  logic [3:0]  wr_mask;
  logic        rd_en   [WRAPPERS];
  logic [9:0]  rd_addr [WRAPPERS];
  logic [31:0] wide_rd_data;
  logic [7:0]  narrow_rd_data;
  logic [31:0] shallow_rd_data;

  dcf_sram_512x32 wide (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (wr_en[WIDE]),
    .wr_addr   (wr_addr[WIDE][8:0]),
    .wr_data   (wr_data[WIDE]),
    .wr_mask   (wr_mask),
    .rd_en     (rd_en[WIDE]),
    .rd_addr   (rd_addr[WIDE][8:0]),
    .rd_data   (wide_rd_data)
  );

  dcf_sram_1024x8 narrow (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (wr_en[NARROW]),
    .wr_addr   (wr_addr[NARROW]),
    .wr_data   (wr_data[NARROW][7:0]),
    .rd_en     (rd_en[NARROW]),
    .rd_addr   (rd_addr[NARROW]),
    .rd_data   (narrow_rd_data)
  );

  dcf_sram_256x32 shallow (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (wr_en[SHALLOW]),
    .wr_addr   (wr_addr[SHALLOW][7:0]),
    .wr_data   (wr_data[SHALLOW]),
    .wr_mask   (wr_mask),
    .rd_en     (rd_en[SHALLOW]),
    .rd_addr   (rd_addr[SHALLOW][7:0]),
    .rd_data   (shallow_rd_data)
  );

  function automatic logic [31:0] read_data(input int wrapper);
    case (wrapper)
      WIDE:    return wide_rd_data;
      NARROW:  return {24'd0, narrow_rd_data};
      default: return shallow_rd_data;
    endcase
  endfunction

  function automatic string macro_name(input int wrapper);
    string name;
    case (wrapper)
      WIDE:    name = "512x32";
      NARROW:  name = "1024x8";
      default: name = "256x32";
    endcase
    return name;
  endfunction

  function automatic string port_name(input int port);
    string name;
    name = port == WRITE ? "write" : "read";
    return name;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // ==========================================================================
  // Macro clock edges
  // ==========================================================================

  // Rising edges at each macro clock pin, counted through the cycle and
  // compared at the falling edge of the core clock.
  int edges [WRAPPERS][2];

  always @(posedge wide.u_macro.clk0) edges[WIDE][WRITE]++;
  always @(posedge wide.u_macro.clk1) edges[WIDE][READ]++;
  always @(posedge narrow.u_macro.clk0) edges[NARROW][WRITE]++;
  always @(posedge narrow.u_macro.clk1) edges[NARROW][READ]++;
  always @(posedge shallow.u_macro.clk0) edges[SHALLOW][WRITE]++;
  always @(posedge shallow.u_macro.clk1) edges[SHALLOW][READ]++;

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [31:0] memory     [WRAPPERS][1024];
  logic [31:0] written    [WRAPPERS][1024];
  bit          selected   [WRAPPERS][2];
  bit          edge_due   [WRAPPERS][2];
  bit          read_due   [WRAPPERS];
  logic [31:0] read_word  [WRAPPERS];
  logic [31:0] read_known [WRAPPERS];
  logic [31:0] held_word  [WRAPPERS];
  logic [31:0] held_known [WRAPPERS];
  bit          read_back  [WRAPPERS][1024];
  int          cycle = 0;
  int          trailing_edges = 0;
  int          idle_cycles = 0;
  int          reads_checked = 0;
  int          holds_checked = 0;
  int          blocked = 0;

  // Each rising edge: the select of that edge, the edge that each port must
  // see, and the memory after a write.
  always @(posedge clk) begin
    bit select;
    bit after;
    cycle++;
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++) begin
      for (int port = 0; port < 2; port++) begin
        select = (port == WRITE ? wr_en[wrapper] : rd_en[wrapper]) & ~test_mode;
        after  = selected[wrapper][port];
        edge_due[wrapper][port] = scan_en | select | after;
        if (after && !select && !scan_en) trailing_edges++;
        if (!edge_due[wrapper][port]) idle_cycles++;
        if ((port == WRITE ? wr_en[wrapper] : rd_en[wrapper]) && test_mode) blocked++;
        selected[wrapper][port] = select;
      end

      // the capture register loads one edge after a read
      if (read_due[wrapper]) begin
        held_word[wrapper]  = read_word[wrapper];
        held_known[wrapper] = read_known[wrapper];
        if (read_known[wrapper] != 0) reads_checked++;
      end
      read_due[wrapper] = selected[wrapper][READ];
      if (read_due[wrapper]) begin
        read_word[wrapper]  = memory[wrapper][rd_addr[wrapper]];
        read_known[wrapper] = written[wrapper][rd_addr[wrapper]];
        if (read_known[wrapper] != 0) read_back[wrapper][rd_addr[wrapper]] = 1'b1;
      end
      if (scan_en) held_known[wrapper] = '0;

      // lanes that were ever written are known
      if (selected[wrapper][WRITE]) begin
        for (int lane = 0; lane < BITS[wrapper] / 8; lane++) begin
          if (wrapper == NARROW || wr_mask[lane]) begin
            memory[wrapper][wr_addr[wrapper]][lane * 8 +: 8]  = wr_data[wrapper][lane * 8 +: 8];
            written[wrapper][wr_addr[wrapper]][lane * 8 +: 8] = 8'hff;
          end
        end
      end
    end
  end

  // Each falling edge: the edges of the cycle and the captured word.
  always @(negedge clk) begin
    logic [31:0] word;
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++) begin
      for (int port = 0; port < 2; port++) begin
        if (cycle > 2 && edges[wrapper][port] != int'(edge_due[wrapper][port])) begin
          fail($sformatf("%s port of the %s macro: %0d clock edges in cycle %0d, expected %0d",
                         port_name(port), macro_name(wrapper), edges[wrapper][port], cycle,
                         edge_due[wrapper][port]));
        end
        edges[wrapper][port] = 0;
      end

      word = read_data(wrapper);
      if (held_known[wrapper] != 0) begin
        if ((word & held_known[wrapper]) !== (held_word[wrapper] & held_known[wrapper])) begin
          fail($sformatf("%s read data %08h in cycle %0d, expected %08h in the known bits %08h",
                         macro_name(wrapper), word, cycle, held_word[wrapper] & held_known[wrapper],
                         held_known[wrapper]));
        end
        holds_checked++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // one cycle of every wrapper, driven at the falling edge
  task automatic drive(input bit write, input bit read, input int write_address, input int read_address);
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++) begin
      wr_en[wrapper]   = write;
      rd_en[wrapper]   = read;
      wr_addr[wrapper] = 10'(write_address % DEPTH[wrapper]);
      rd_addr[wrapper] = 10'(read_address % DEPTH[wrapper]);
      wr_data[wrapper] = $urandom;
    end
    wr_mask = 4'($urandom);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive(1'b0, 1'b0, 0, 0);
    end
  endtask

  // Random traffic over every address. No word is read in the cycle it is
  // written, since the two ports then race in the macro model, and addresses
  // equal modulo 256 are the same word of the 256x32 wrapper.
  task automatic traffic(input int cycles, input int percent);
    int write_address;
    int read_address;
    repeat (cycles) begin
      @(negedge clk);
      write_address = $urandom % WORDS;
      read_address  = $urandom % WORDS;
      if (read_address % 256 == write_address % 256) read_address = (read_address + 1) % WORDS;
      drive(($urandom % 100) < percent, ($urandom % 100) < percent, write_address, read_address);
      wr_mask = 4'hf;
      if (($urandom % 4) == 0) wr_mask = 4'($urandom);
    end
  endtask

  initial begin
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++) begin
      for (int address = 0; address < 1024; address++) written[wrapper][address] = '0;
      held_known[wrapper] = '0;
      read_known[wrapper] = '0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("density=%d", density));
    void'($urandom(seed));
    // Two edges of shift first load the issued registers, which power up
    // unknown and could pass one unselected edge before any access.
    scan_en   = 1'b1;
    test_mode = 1'b0;
    drive(1'b0, 1'b0, 0, 0);
    idle(2);
    @(negedge clk);
    scan_en = 1'b0;
    idle(4);

    // isolated writes and reads
    for (int address = 0; address < 16; address++) begin
      @(negedge clk);
      drive(1'b1, 1'b0, address, 0);
      wr_mask = 4'hf;
      idle(2);
    end
    for (int address = 0; address < 16; address++) begin
      @(negedge clk);
      drive(1'b0, 1'b1, 0, address);
      idle(3);
    end

    // bursts, and a select on every other cycle
    for (int address = 16; address < 32; address++) begin
      @(negedge clk);
      drive(1'b1, address >= 20, address, address - 16);
      if (address % 4 == 3) idle(1);
    end
    for (int address = 0; address < 32; address += 2) begin
      @(negedge clk);
      drive(1'b1, 1'b1, address + 32, address);
      idle(1);
    end

    // A read of one word, then a write to the next one several cycles later
    // with no read edge between them: the stopped read clock of the case.
    for (int address = 0; address < 8; address++) begin
      @(negedge clk);
      drive(1'b0, 1'b1, 0, address);
      idle(8);
      @(negedge clk);
      drive(1'b1, 1'b0, address + 1, 0);
      idle(1);
    end

    // every word of every wrapper written with all lanes, then read back
    for (int address = 0; address < WORDS; address++) begin
      @(negedge clk);
      drive(1'b1, 1'b0, address, 0);
      wr_mask = 4'hf;
    end
    for (int address = 0; address < WORDS; address++) begin
      @(negedge clk);
      drive(1'b0, 1'b1, 0, address);
    end
    idle(2);

    traffic(4000, density);
    traffic(1000, 5);
    traffic(1000, 90);

    // test mode holds both selects inactive, with requests on words already
    // written, then every word is read back
    @(negedge clk);
    test_mode = 1'b1;
    for (int step = 0; step < 200; step++) begin
      @(negedge clk);
      drive(($urandom % 2) == 0, ($urandom % 2) == 0, $urandom % 16, $urandom % 16);
    end
    @(negedge clk);
    test_mode = 1'b0;
    drive(1'b0, 1'b0, 0, 0);
    for (int address = 0; address < 16; address++) begin
      @(negedge clk);
      drive(1'b0, 1'b1, 0, address);
    end
    idle(2);

    // scan shift opens every gate while the macros stay deselected
    @(negedge clk);
    test_mode = 1'b1;
    idle(2);
    scan_en = 1'b1;
    traffic(50, 50);
    @(negedge clk);
    scan_en = 1'b0;
    drive(1'b0, 1'b0, 0, 0);
    idle(2);
    test_mode = 1'b0;
    for (int address = 0; address < 16; address++) begin
      @(negedge clk);
      drive(1'b0, 1'b1, 0, address);
    end

    traffic(1000, density);
    idle(4);

    $display("cycles %0d, trailing edges %0d, idle port cycles %0d, reads checked %0d, held words checked %0d, requests in test mode %0d",
             cycle, trailing_edges, idle_cycles, reads_checked, holds_checked, blocked);
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++) begin
      int words_read;
      words_read = 0;
      for (int address = 0; address < DEPTH[wrapper]; address++) words_read += int'(read_back[wrapper][address]);
      $display("%s: %0d of %0d words read back", macro_name(wrapper), words_read, DEPTH[wrapper]);
      if (words_read != DEPTH[wrapper]) fail($sformatf("%s: only %0d of %0d words read back", macro_name(wrapper),
                                                       words_read, DEPTH[wrapper]));
    end
    if (trailing_edges == 0 || idle_cycles == 0) fail("no trailing edge or no idle cycle was checked");
    if (reads_checked < 100) fail($sformatf("only %0d reads checked", reads_checked));
    if (blocked == 0) fail("no request was made in test mode");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #10ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
