// ============================================================================
// dcf_pilot_est.sv
// LS pilot estimate and pilot store of one branch
// ============================================================================

module dcf_pilot_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // cycle 1
  input  logic        cell_valid,
  input  logic [11:0] cell_re,
  input  logic [11:0] cell_im,
  input  logic [7:0]  cell_recip,

  // cycle 2
  input  logic        ctrl_valid,
  input  logic        ctrl_negate,
  input  logic        ctrl_write,
  input  logic [10:0] ctrl_grid,
  input  logic        ctrl_fetch,
  input  logic [10:0] ctrl_fetch_grid,
  input  logic        ctrl_fetch_valid,
  output logic [7:0]  est_re,
  output logic [7:0]  est_im,

  // cycle 3
  output logic [11:0] sample_re,
  output logic [11:0] sample_im,

  // cycle 6
  output logic        fetch_load,
  output logic [7:0]  fetch_re,
  output logic [7:0]  fetch_im
);

  // ==========================================================================
  // Stage 1: cell times 1/A
  // ==========================================================================

  logic               stage1_clock;
  logic signed [15:0] low_re;
  logic signed [15:0] high_re;
  logic signed [15:0] low_im;
  logic signed [15:0] high_im;
  logic [11:0]        sample_re_s1;
  logic [11:0]        sample_im_s1;

  dcf_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (cell_valid),
    .scan_en (scan_en),
    .gclk    (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    low_re       <= $signed(cell_re) * $signed({1'b0, cell_recip[3:0]});
    high_re      <= $signed(cell_re) * $signed({1'b0, cell_recip[7:4]});
    low_im       <= $signed(cell_im) * $signed({1'b0, cell_recip[3:0]});
    high_im      <= $signed(cell_im) * $signed({1'b0, cell_recip[7:4]});
    sample_re_s1 <= cell_re;
    sample_im_s1 <= cell_im;
  end

  // ==========================================================================
  // Stage 2: sign, rounding and saturation
  // ==========================================================================

  function automatic logic [7:0] finish(input logic signed [15:0] low,
                                        input logic signed [15:0] high,
                                        input logic               negate);
    logic signed [20:0] low_term;
    logic signed [20:0] high_term;
    logic signed [20:0] bias;
    logic signed [20:0] total;
    logic signed [9:0]  scaled;
    // -(a + b) is formed as ~a + ~b + 2 to keep one carry chain
    low_term  = negate ? ~21'(low) : 21'(low);
    high_term = negate ? ~(21'(high) <<< 4) : (21'(high) <<< 4);
    bias      = negate ? 21'sd1026 : 21'sd1024;
    total     = low_term + high_term + bias;
    scaled    = total[20:11];
    if (scaled > 10'sd127) begin
      finish = 8'h7f;
    end else if (scaled < -10'sd128) begin
      finish = 8'h80;
    end else begin
      finish = scaled[7:0];
    end
  endfunction

  assign est_re = finish(low_re, high_re, ctrl_negate);
  assign est_im = finish(low_im, high_im, ctrl_negate);

  logic        stage2_clock;
  logic [15:0] write_data;
  logic        write_s2;
  logic [10:0] write_grid;
  logic        fetch_s2;
  logic [10:0] fetch_grid_s2;
  logic        fetch_valid_s2;

  dcf_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (ctrl_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    write_data     <= {est_im, est_re};
    write_grid     <= ctrl_grid;
    fetch_grid_s2  <= ctrl_fetch_grid;
    fetch_valid_s2 <= ctrl_fetch_valid;
    sample_re      <= sample_re_s1;
    sample_im      <= sample_im_s1;
  end

  // ==========================================================================
  // Store access sequence
  // ==========================================================================

  // Writes go out in cycle 3 and prefetch reads in cycle 4 of a cell, so the
  // two ports never meet in one cycle and a read sees every earlier write.
  logic        fetch_s3;
  logic [10:0] fetch_grid_s3;
  logic        fetch_valid_s3;
  logic        fetch_s4;
  logic        fetch_half_s4;
  logic        fetch_store_s4;
  logic        fetch_valid_s4;
  logic        fetch_half_s5;
  logic        fetch_store_s5;
  logic        fetch_valid_s5;
  logic        stage3_clock;
  logic        stage4_clock;
  logic        stage5_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_s2   <= 1'b0;
      fetch_s2   <= 1'b0;
      fetch_s3   <= 1'b0;
      fetch_s4   <= 1'b0;
      fetch_load <= 1'b0;
    end else begin
      write_s2   <= ctrl_valid & ctrl_write;
      fetch_s2   <= ctrl_valid & ctrl_fetch;
      fetch_s3   <= fetch_s2;
      fetch_s4   <= fetch_s3;
      fetch_load <= fetch_s4;
    end
  end

  dcf_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (fetch_s2),
    .scan_en (scan_en),
    .gclk    (stage3_clock)
  );

  dcf_clock_gate u_stage4_gate (
    .clk     (clk),
    .enable  (fetch_s3),
    .scan_en (scan_en),
    .gclk    (stage4_clock)
  );

  dcf_clock_gate u_stage5_gate (
    .clk     (clk),
    .enable  (fetch_s4),
    .scan_en (scan_en),
    .gclk    (stage5_clock)
  );

  always_ff @(posedge stage3_clock) begin
    fetch_grid_s3  <= fetch_grid_s2;
    fetch_valid_s3 <= fetch_valid_s2;
  end

  always_ff @(posedge stage4_clock) begin
    fetch_half_s4  <= fetch_grid_s3[0];
    fetch_store_s4 <= fetch_grid_s3[10];
    fetch_valid_s4 <= fetch_valid_s3;
  end

  always_ff @(posedge stage5_clock) begin
    fetch_half_s5  <= fetch_half_s4;
    fetch_store_s5 <= fetch_store_s4;
    fetch_valid_s5 <= fetch_valid_s4;
  end

  // ==========================================================================
  // Pilot stores
  // ==========================================================================

  logic [3:0]  write_mask;
  logic [1:0]  write_enable;
  logic [1:0]  read_enable;
  logic [8:0]  write_address;
  logic [8:0]  read_address;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  assign write_mask    = write_grid[0] ? 4'b1100 : 4'b0011;
  assign write_enable  = {write_s2 & write_grid[10], write_s2 & ~write_grid[10]};
  assign read_enable   = {fetch_s3 & fetch_grid_s3[10], fetch_s3 & ~fetch_grid_s3[10]};
  assign write_address = write_grid[9:1];
  assign read_address  = fetch_grid_s3[9:1];

  dcf_sram_512x32 u_store0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (write_enable[0]),
    .wr_addr   (write_address),
    .wr_data   ({write_data, write_data}),
    .wr_mask   (write_mask),
    .rd_en     (read_enable[0]),
    .rd_addr   (read_address),
    .rd_data   (read_data0)
  );

  dcf_sram_512x32 u_store1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (write_enable[1]),
    .wr_addr   (write_address),
    .wr_data   ({write_data, write_data}),
    .wr_mask   (write_mask),
    .rd_en     (read_enable[1]),
    .rd_addr   (read_address),
    .rd_data   (read_data1)
  );

  always_ff @(posedge clk) begin
    if (rst_n && |(write_enable & read_enable)) begin
      assert (write_address != read_address);
    end
  end

  // ==========================================================================
  // Prefetched estimate
  // ==========================================================================

  logic [31:0] read_word;
  logic [15:0] read_half;

  assign read_word = fetch_store_s5 ? read_data1 : read_data0;
  assign read_half = fetch_half_s5 ? read_word[31:16] : read_word[15:0];
  assign fetch_re  = fetch_valid_s5 ? read_half[7:0] : 8'd0;
  assign fetch_im  = fetch_valid_s5 ? read_half[15:8] : 8'd0;

endmodule
