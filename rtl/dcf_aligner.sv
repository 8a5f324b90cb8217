// ============================================================================
// dcf_aligner.sv
// Window-sample FIFO of one branch in a 512-word delay line
// ============================================================================

module dcf_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        drot_valid,
  input  logic [11:0] drot_re,
  input  logic [11:0] drot_im,

  input  logic        window_valid,
  input  logic [1:0]  window_move,
  input  logic        window_open,
  input  logic        flush,

  input  logic        take,
  input  logic        take_zero,
  output logic        available,
  output logic        not_empty,
  output logic [11:0] out_re,
  output logic [11:0] out_im,
  output logic [1:0]  out_move,
  output logic        overflow
);

  // ==========================================================================
  // Sample capture
  // ==========================================================================

  logic [11:0] held_re;
  logic [11:0] held_im;
  logic        capture_clock;

  dcf_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (drot_valid),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    held_re <= drot_re;
    held_im <= drot_im;
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [9:0] fill;
  logic       full;
  logic       write;
  logic       read;

  assign full      = fill[9];
  assign not_empty = fill != 10'd0;
  assign available = not_empty | ~window_open;
  assign write     = window_valid & ~flush & ~full;
  assign read      = take & not_empty & ~flush & ~take_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      fill          <= 10'd0;
      overflow      <= 1'b0;
    end else begin
      overflow <= window_valid & ~flush & full;
      if (flush) begin
        write_pointer <= 9'd0;
        read_pointer  <= 9'd0;
        fill          <= 10'd0;
      end else begin
        if (write) begin
          write_pointer <= write_pointer + 9'd1;
        end
        if (read) begin
          read_pointer <= read_pointer + 9'd1;
        end
        fill <= fill + 10'(write) - 10'(read);
      end
    end
  end

  // ==========================================================================
  // Delay line
  // ==========================================================================

  logic [31:0] line_word;

  dcf_sram_512x32 u_delay_line (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (write),
    .wr_addr   (write_pointer),
    .wr_data   ({6'd0, window_move, held_re, held_im}),
    .wr_mask   (4'b1111),
    .rd_en     (read),
    .rd_addr   (read_pointer),
    .rd_data   (line_word)
  );

  // ==========================================================================
  // Output, two cycles after take
  // ==========================================================================

  // An empty FIFO answers a take with a zero sample, so a cut or short symbol
  // still reaches its full length. take_zero does the same and keeps what the
  // FIFO holds.
  logic pad_first;
  logic pad_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_first  <= 1'b0;
      pad_second <= 1'b0;
    end else begin
      pad_first  <= take & (~not_empty | take_zero);
      pad_second <= pad_first;
    end
  end

  assign out_re   = pad_second ? 12'd0 : line_word[23:12];
  assign out_im   = pad_second ? 12'd0 : line_word[11:0];
  assign out_move = pad_second ? 2'b00 : line_word[25:24];

  // Port 0 writes the tail and port 1 reads the head, which meet only when
  // the FIFO is empty or full, and neither case issues both.
  always_ff @(posedge clk) begin
    if (write && read) begin
      assert (write_pointer != read_pointer);
    end
  end

endmodule
