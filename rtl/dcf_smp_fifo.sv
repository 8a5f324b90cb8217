// ============================================================================
// dcf_smp_fifo.sv
// Sample capture and asynchronous FIFO into the core clock
// ============================================================================

module dcf_smp_fifo #(
  // a follower takes the handshake of its leader, so both restart together
  parameter bit FOLLOWER = 1'b0
) (
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_valid,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        pop,
  output logic        not_empty,
  output logic [11:0] head_i,
  output logic [11:0] head_q,
  output logic        overflow,
  output logic        sample_in_reset,

  // handshake, driven by the leader
  output logic        write_open,
  output logic        write_clear,
  output logic        read_up,
  output logic        read_clear,

  // handshake of the leader, read by a follower
  input  logic        leader_write_open,
  input  logic        leader_write_clear,
  input  logic        leader_read_up,
  input  logic        leader_read_clear
);

  logic [3:0] write_gray;
  logic [3:0] read_gray;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // Neither reset reaches the other side. The sample side holds no register
  // with an asynchronous reset, and each side clears its own pointer only
  // while the other is known not to read it.
  if (FOLLOWER) begin : g_follower

    assign write_open  = leader_write_open;
    assign write_clear = leader_write_clear;
    assign read_up     = leader_read_up;
    assign read_clear  = leader_read_clear;

  end else begin : g_leader

    logic sample_run;
    logic read_up_sample;
    logic core_up_sample;
    logic write_down;
    logic write_down_core;
    logic core_up;
    logic stop_pending;
    logic cleared;
    logic raise;
    logic lower;

    // sample side
    dcf_sync u_stop (
      .clk      (clk_sample),
      .rst_n    (1'b1),
      .data_in  (rst_sample_n),
      .data_out (sample_run)
    );

    dcf_sync u_read_up (
      .clk      (clk_sample),
      .rst_n    (1'b1),
      .data_in  (read_up),
      .data_out (read_up_sample)
    );

    dcf_sync u_core_up (
      .clk      (clk_sample),
      .rst_n    (1'b1),
      .data_in  (core_up),
      .data_out (core_up_sample)
    );

    // A stop that comes while the core has not yet seen the raise is held,
    // and writes stay closed, until the handshake can be lowered. Every
    // sample reset then leaves a gap that the core sees as a reset.
    assign lower = ~core_up_sample | (read_up_sample & (stop_pending | ~sample_run));
    assign raise = cleared & sample_run & ~read_up_sample & core_up_sample;

    assign write_clear = write_down & ~(read_up_sample & core_up_sample);
    assign write_open  = ~write_down & sample_run & ~stop_pending;

    // Written as selects so that a four-state start settles while both
    // resets are held.
    always_ff @(posedge clk_sample) begin
      write_down   <= write_down ? ~raise : lower;
      stop_pending <= write_down ? 1'b0 : (stop_pending | ~sample_run);
      cleared      <= write_clear;
    end

    // core side, whose reset value reads as not yet seen down
    dcf_sync u_write_down (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (write_down),
      .data_out (write_down_core)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        core_up <= 1'b0;
        read_up <= 1'b0;
      end else begin
        core_up <= core_up | write_down_core;
        read_up <= core_up & ~write_down_core;
      end
    end

    assign read_clear = ~read_up & write_down_core;

  end

  assign sample_in_reset = ~read_up;

  // ==========================================================================
  // Sample side
  // ==========================================================================

  logic [11:0] port_i;
  logic [11:0] port_q;
  logic        port_valid;

  // port registers
  always_ff @(posedge clk_sample) begin
    port_valid <= in_valid;
    port_i     <= in_i;
    port_q     <= in_q;
  end

  logic [3:0] write_binary;
  logic [3:0] read_gray_sample;
  logic [3:0] read_binary_sample;
  logic       offered;
  logic       full;
  logic       write;
  logic       dropped;

  // read pointer into the sample clock
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_sync
    dcf_sync u_sync (
      .clk      (clk_sample),
      .rst_n    (1'b1),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_sample[bit_index])
    );
  end

  assign read_binary_sample[3] = read_gray_sample[3];
  assign read_binary_sample[2] = ^read_gray_sample[3:2];
  assign read_binary_sample[1] = ^read_gray_sample[3:1];
  assign read_binary_sample[0] = ^read_gray_sample[3:0];

  assign offered = port_valid & write_open;
  assign full    = (write_binary[2:0] == read_binary_sample[2:0]) & (write_binary[3] != read_binary_sample[3]);
  assign write   = offered & ~full;

  // write pointer and drop flag
  always_ff @(posedge clk_sample) begin
    if (write_clear) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
      dropped      <= 1'b0;
    end else begin
      if (write) begin
        write_binary <= write_binary + 4'd1;
        write_gray   <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
      end
      if (offered & full) begin
        dropped <= 1'b1;
      end
    end
  end

  // storage, one clock gate per entry
  logic [23:0] entry [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_entry
    logic        entry_clock;
    logic [23:0] word;

    dcf_clock_gate u_entry_gate (
      .clk     (clk_sample),
      .enable  (write & (write_binary[2:0] == 3'(slot))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= {port_i, port_q};
    end

    assign entry[slot] = word;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic [3:0] read_binary;
  logic [3:0] write_gray_core;
  logic       dropped_core;

  // write pointer into the core clock
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_sync
    dcf_sync u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_core[bit_index])
    );
  end

  // The copies run freely and are read only while read_up is high. It rises
  // at the third core edge after the write side comes up, by when both
  // stages hold values sampled after the write pointer was cleared.
  assign not_empty = read_up & (write_gray_core != read_gray);

  // Read pointer without reset. A core reset must not move it while the
  // sample side still reads it, so it is cleared once that side is down.
  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (pop & not_empty) begin
      read_binary <= read_binary + 4'd1;
      read_gray   <= (read_binary + 4'd1) ^ ((read_binary + 4'd1) >> 1);
    end
  end

  // The entry under the read pointer was written at least two core edges
  // before not_empty rose, so the head is stable whenever it is popped.
  assign head_i = entry[read_binary[2:0]][23:12];
  assign head_q = entry[read_binary[2:0]][11:0];

  // overflow flag, sticky until a core reset
  dcf_sync u_dropped (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (dropped),
    .data_out (dropped_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (read_up & dropped_core) begin
      overflow <= 1'b1;
    end
  end

  // pop only when a sample is waiting
  always_ff @(posedge clk) begin
    if (pop) begin
      assert (not_empty);
    end
  end

endmodule
