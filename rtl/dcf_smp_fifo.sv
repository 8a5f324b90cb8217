// ============================================================================
// dcf_smp_fifo.sv
// Sample capture and asynchronous FIFO into the core clock
// ============================================================================

module dcf_smp_fifo (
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
  output logic        sample_in_reset
);

  // ==========================================================================
  // Resets from both sides
  // ==========================================================================

  logic core_running_sample;
  logic sample_running_core;
  logic write_rst_n;
  logic read_rst_n;

  dcf_sync u_core_running (
    .clk      (clk_sample),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (core_running_sample)
  );

  dcf_sync u_sample_running (
    .clk      (clk),
    .rst_n    (rst_sample_n),
    .data_in  (1'b1),
    .data_out (sample_running_core)
  );

  // test mode hands each side its own reset port
  assign write_rst_n = test_mode ? rst_sample_n : (rst_sample_n & core_running_sample);
  assign read_rst_n  = test_mode ? rst_n : (rst_n & sample_running_core);

  assign sample_in_reset = ~sample_running_core;

  // ==========================================================================
  // Sample side
  // ==========================================================================

  logic [11:0] port_i;
  logic [11:0] port_q;
  logic        port_valid;

  // port registers
  always_ff @(posedge clk_sample or negedge write_rst_n) begin
    if (!write_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_sample) begin
    port_i <= in_i;
    port_q <= in_q;
  end

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_meta;
  logic [3:0] read_gray_sample;
  logic [3:0] read_binary_sample;
  logic       full;
  logic       write;
  logic       dropped;

  // read pointer into the sample clock
  always_ff @(posedge clk_sample or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_meta   <= 4'd0;
      read_gray_sample <= 4'd0;
    end else begin
      read_gray_meta   <= read_gray;
      read_gray_sample <= read_gray_meta;
    end
  end

  assign read_binary_sample[3] = read_gray_sample[3];
  assign read_binary_sample[2] = ^read_gray_sample[3:2];
  assign read_binary_sample[1] = ^read_gray_sample[3:1];
  assign read_binary_sample[0] = ^read_gray_sample[3:0];

  assign full  = (write_binary[2:0] == read_binary_sample[2:0]) & (write_binary[3] != read_binary_sample[3]);
  assign write = port_valid & ~full;

  // write pointer
  always_ff @(posedge clk_sample or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
      dropped      <= 1'b0;
    end else begin
      if (write) begin
        write_binary <= write_binary + 4'd1;
        write_gray   <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
      end
      if (port_valid & full) begin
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
  logic [3:0] write_gray_meta;
  logic [3:0] write_gray_core;
  logic       dropped_core;

  // write pointer into the core clock
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_meta <= 4'd0;
      write_gray_core <= 4'd0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_core <= write_gray_meta;
    end
  end

  assign not_empty = (write_gray_core != read_gray);

  // read pointer
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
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
    .rst_n    (read_rst_n),
    .data_in  (dropped),
    .data_out (dropped_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (dropped_core) begin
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
