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
  input  logic [11:0] ctrl_grid,
  input  logic        ctrl_fetch,
  input  logic [11:0] ctrl_fetch_grid,
  input  logic        ctrl_fetch_valid,
  output logic [7:0]  est_re,
  output logic [7:0]  est_im,

  // cycle 3
  output logic [11:0] sample_re,
  output logic [11:0] sample_im,

  // rotator operation entering stage F
  input  logic        turn_head,
  input  logic [2:0]  turn_slot,
  input  logic        turn_down,
  input  logic [8:0]  turn_angle,
  input  logic [7:0]  head_re,
  input  logic [7:0]  head_im,

  // rotator result, cycle 10 for a prefetch
  output logic        fetch_load,
  output logic        copy_load,
  output logic [2:0]  copy_slot,
  output logic        copy_down,
  output logic [7:0]  turn_re,
  output logic [7:0]  turn_im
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
  logic [11:0] write_grid;
  logic        fetch_s2;
  logic [11:0] fetch_grid_s2;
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

  // Prefetch reads go out in cycle 4 and writes, through the rotator, in
  // cycle 8 of a cell. Cells are 8 cycles apart at least, so the two ports
  // never meet in one cycle and a read sees every earlier write.
  logic        fetch_s3;
  logic [11:0] fetch_grid_s3;
  logic        fetch_valid_s3;
  logic        fetch_s4;
  logic        fetch_half_s4;
  logic [1:0]  fetch_store_s4;
  logic        fetch_valid_s4;
  logic        fetch_half_s5;
  logic [1:0]  fetch_store_s5;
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
    end else begin
      write_s2   <= ctrl_valid & ctrl_write;
      fetch_s2   <= ctrl_valid & ctrl_fetch;
      fetch_s3   <= fetch_s2;
      fetch_s4   <= fetch_s3;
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
    fetch_store_s4 <= fetch_grid_s3[11:10];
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

  function automatic logic [2:0] store_select(input logic [1:0] macro);
    case (macro)
      2'd0:    store_select = 3'b001;
      2'd1:    store_select = 3'b010;
      2'd2:    store_select = 3'b100;
      default: store_select = 3'b000;
    endcase
  endfunction

  // Grid points 0 to 1023 lie in u_store0, 1024 to 2047 in u_store1 and
  // 2048 to 2559 in u_store2, two to a word. Only an 8K PP1 grid reaches
  // u_store2, and select 3 never occurs.
  logic        store_write;
  logic [3:0]  write_mask;
  logic [2:0]  write_enable;
  logic [2:0]  read_enable;
  logic [8:0]  write_address;
  logic [8:0]  read_address;
  logic [31:0] read_data0;
  logic [31:0] read_data1;
  logic [31:0] read_data2;

  assign write_mask    = write_grid[0] ? 4'b1100 : 4'b0011;
  assign write_enable  = {3{store_write}} & store_select(write_grid[11:10]);
  assign read_enable   = {3{fetch_s3}} & store_select(fetch_grid_s3[11:10]);
  assign write_address = write_grid[9:1];
  assign read_address  = fetch_grid_s3[9:1];

  dcf_sram_512x32 u_store0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (write_enable[0]),
    .wr_addr   (write_address),
    .wr_data   ({turn_im, turn_re, turn_im, turn_re}),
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
    .wr_data   ({turn_im, turn_re, turn_im, turn_re}),
    .wr_mask   (write_mask),
    .rd_en     (read_enable[1]),
    .rd_addr   (read_address),
    .rd_data   (read_data1)
  );

  dcf_sram_256x32 u_store2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (write_enable[2]),
    .wr_addr   (write_address[7:0]),
    .wr_data   ({turn_im, turn_re, turn_im, turn_re}),
    .wr_mask   (write_mask),
    .rd_en     (read_enable[2]),
    .rd_addr   (read_address[7:0]),
    .rd_data   (read_data2)
  );

  always_ff @(posedge clk) begin
    if (rst_n && |(write_enable & read_enable)) begin
      assert (write_address != read_address);
    end
    if (rst_n) begin
      assert (!(store_write && write_grid[11:10] == 2'd3));
      assert (!(fetch_s3 && fetch_grid_s3[11:10] == 2'd3));
    end
  end

  // ==========================================================================
  // Prefetched estimate
  // ==========================================================================

  logic [31:0] read_word;
  logic [15:0] read_half;
  logic [15:0] fetch_data;

  // 3:1 select in stage R, after the capture registers of the wrappers
  always_comb begin
    case (fetch_store_s5)
      2'd0:    read_word = read_data0;
      2'd1:    read_word = read_data1;
      default: read_word = read_data2;
    endcase
  end

  assign read_half  = fetch_half_s5 ? read_word[31:16] : read_word[15:0];
  assign fetch_data = fetch_valid_s5 ? read_half : 16'd0;

  // ==========================================================================
  // Rotator
  // ==========================================================================

  // One operation every other cycle at most: the store write of a cell
  // (turned back by the phase of its grid point), its prefetch (turned
  // forward) or a head copy. A write enters stage F in cycle 3 and reaches
  // the store in cycle 8, a prefetch enters in cycle 5 and loads the next
  // register in cycle 10.
  // cos and sin of x / 512 turn in units of 2^-9, x = 0 to 64
  function automatic logic [19:0] octant(input logic [6:0] index);
    case (index)
      7'd0:   octant = {10'd512, 10'd0};
      7'd1:   octant = {10'd512, 10'd6};
      7'd2:   octant = {10'd512, 10'd13};
      7'd3:   octant = {10'd512, 10'd19};
      7'd4:   octant = {10'd511, 10'd25};
      7'd5:   octant = {10'd511, 10'd31};
      7'd6:   octant = {10'd511, 10'd38};
      7'd7:   octant = {10'd510, 10'd44};
      7'd8:   octant = {10'd510, 10'd50};
      7'd9:   octant = {10'd509, 10'd56};
      7'd10:  octant = {10'd508, 10'd63};
      7'd11:  octant = {10'd507, 10'd69};
      7'd12:  octant = {10'd506, 10'd75};
      7'd13:  octant = {10'd505, 10'd81};
      7'd14:  octant = {10'd504, 10'd88};
      7'd15:  octant = {10'd503, 10'd94};
      7'd16:  octant = {10'd502, 10'd100};
      7'd17:  octant = {10'd501, 10'd106};
      7'd18:  octant = {10'd500, 10'd112};
      7'd19:  octant = {10'd498, 10'd118};
      7'd20:  octant = {10'd497, 10'd124};
      7'd21:  octant = {10'd495, 10'd130};
      7'd22:  octant = {10'd493, 10'd137};
      7'd23:  octant = {10'd492, 10'd143};
      7'd24:  octant = {10'd490, 10'd149};
      7'd25:  octant = {10'd488, 10'd155};
      7'd26:  octant = {10'd486, 10'd161};
      7'd27:  octant = {10'd484, 10'd167};
      7'd28:  octant = {10'd482, 10'd172};
      7'd29:  octant = {10'd480, 10'd178};
      7'd30:  octant = {10'd478, 10'd184};
      7'd31:  octant = {10'd475, 10'd190};
      7'd32:  octant = {10'd473, 10'd196};
      7'd33:  octant = {10'd471, 10'd202};
      7'd34:  octant = {10'd468, 10'd207};
      7'd35:  octant = {10'd465, 10'd213};
      7'd36:  octant = {10'd463, 10'd219};
      7'd37:  octant = {10'd460, 10'd225};
      7'd38:  octant = {10'd457, 10'd230};
      7'd39:  octant = {10'd454, 10'd236};
      7'd40:  octant = {10'd452, 10'd241};
      7'd41:  octant = {10'd449, 10'd247};
      7'd42:  octant = {10'd445, 10'd252};
      7'd43:  octant = {10'd442, 10'd258};
      7'd44:  octant = {10'd439, 10'd263};
      7'd45:  octant = {10'd436, 10'd269};
      7'd46:  octant = {10'd433, 10'd274};
      7'd47:  octant = {10'd429, 10'd279};
      7'd48:  octant = {10'd426, 10'd284};
      7'd49:  octant = {10'd422, 10'd290};
      7'd50:  octant = {10'd419, 10'd295};
      7'd51:  octant = {10'd415, 10'd300};
      7'd52:  octant = {10'd411, 10'd305};
      7'd53:  octant = {10'd407, 10'd310};
      7'd54:  octant = {10'd404, 10'd315};
      7'd55:  octant = {10'd400, 10'd320};
      7'd56:  octant = {10'd396, 10'd325};
      7'd57:  octant = {10'd392, 10'd330};
      7'd58:  octant = {10'd388, 10'd334};
      7'd59:  octant = {10'd384, 10'd339};
      7'd60:  octant = {10'd379, 10'd344};
      7'd61:  octant = {10'd375, 10'd348};
      7'd62:  octant = {10'd371, 10'd353};
      7'd63:  octant = {10'd366, 10'd358};
      7'd64:  octant = {10'd362, 10'd362};
      default: octant = 20'd0;
    endcase
  endfunction

  // -a is formed as ~a + 1, with both carries added in the one sum
  function automatic logic [7:0] turn_finish(input logic signed [17:0] first,
                                             input logic signed [17:0] second,
                                             input logic               negate_first,
                                             input logic               negate_second);
    logic signed [19:0] first_term;
    logic signed [19:0] second_term;
    logic signed [19:0] total;
    logic signed [10:0] scaled;
    first_term  = negate_first ? ~20'(first) : 20'(first);
    second_term = negate_second ? ~20'(second) : 20'(second);
    total       = first_term + second_term + 20'sd256 + 20'(negate_first) + 20'(negate_second);
    scaled      = total[19:9];
    if (scaled > 11'sd127) begin
      turn_finish = 8'h7f;
    end else if (scaled < -11'sd128) begin
      turn_finish = 8'h80;
    end else begin
      turn_finish = scaled[7:0];
    end
  endfunction

  // stage F: operation and octant fold. An operation is write, fetch or
  // copy (bits 0, 1 and 2 of its kind).
  logic [2:0] kind_f;
  logic [2:0] kind_r;
  logic [2:0] kind_m;
  logic [2:0] kind_n;
  logic [2:0] kind_s;
  logic       conjugate;
  logic [6:0] fold;

  assign kind_f    = {turn_head, fetch_s4, write_s2};
  assign conjugate = write_s2 | (turn_head & turn_down);
  assign fold      = turn_angle[6] ? 7'd64 - {1'b0, turn_angle[5:0]} : {1'b0, turn_angle[5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_r <= 3'd0;
      kind_m <= 3'd0;
      kind_n <= 3'd0;
      kind_s <= 3'd0;
    end else begin
      kind_r <= kind_f;
      kind_m <= kind_r;
      kind_n <= kind_m;
      kind_s <= kind_n;
    end
  end

  logic       turn_f_clock;
  logic       turn_r_clock;
  logic       turn_m_clock;
  logic       real_clock;
  logic       imag_clock;
  logic [2:0] slot_r;
  logic       down_r;
  logic [6:0] fold_r;
  logic       swap_r;
  logic       negate_cos_r;
  logic       negate_sin_r;

  dcf_clock_gate u_turn_f_gate (
    .clk     (clk),
    .enable  (|kind_f),
    .scan_en (scan_en),
    .gclk    (turn_f_clock)
  );

  dcf_clock_gate u_turn_r_gate (
    .clk     (clk),
    .enable  (|kind_r),
    .scan_en (scan_en),
    .gclk    (turn_r_clock)
  );

  dcf_clock_gate u_turn_m_gate (
    .clk     (clk),
    .enable  (|{kind_m, kind_n}),
    .scan_en (scan_en),
    .gclk    (turn_m_clock)
  );

  dcf_clock_gate u_real_gate (
    .clk     (clk),
    .enable  (|kind_n),
    .scan_en (scan_en),
    .gclk    (real_clock)
  );

  dcf_clock_gate u_imag_gate (
    .clk     (clk),
    .enable  (|kind_s),
    .scan_en (scan_en),
    .gclk    (imag_clock)
  );

  // quadrant q = angle[8:7]: cos is negative for q = 1, 2 and sin for q = 2, 3
  always_ff @(posedge turn_f_clock) begin
    slot_r       <= turn_slot;
    down_r       <= turn_down;
    fold_r       <= fold;
    swap_r       <= turn_angle[6] ^ turn_angle[7];
    negate_cos_r <= turn_angle[8] ^ turn_angle[7];
    negate_sin_r <= turn_angle[8] ^ conjugate;
  end

  // stage R: coefficient magnitudes and operand
  logic [19:0] pair;
  logic [2:0]  slot_m;
  logic        down_m;
  logic [9:0]  cos_m;
  logic [9:0]  sin_m;
  logic        negate_cos_m;
  logic        negate_sin_m;
  logic [7:0]  operand_re;
  logic [7:0]  operand_im;

  assign pair = octant(fold_r);

  always_ff @(posedge turn_r_clock) begin
    slot_m       <= slot_r;
    down_m       <= down_r;
    cos_m        <= swap_r ? pair[9:0] : pair[19:10];
    sin_m        <= swap_r ? pair[19:10] : pair[9:0];
    negate_cos_m <= negate_cos_r;
    negate_sin_m <= negate_sin_r;
    if (kind_r[0]) begin
      operand_re <= write_data[7:0];
      operand_im <= write_data[15:8];
    end else if (kind_r[1]) begin
      operand_re <= fetch_data[7:0];
      operand_im <= fetch_data[15:8];
    end else begin
      operand_re <= head_re;
      operand_im <= head_im;
    end
  end

  // Stage M takes two cycles, the products of the real part (Re cos and
  // Im sin) and then those of the imaginary part (Re sin and Im cos), so
  // operations enter stage F two cycles apart at least.
  logic               imag_m;
  logic [9:0]         re_factor;
  logic [9:0]         im_factor;
  logic signed [17:0] re_product;
  logic signed [17:0] im_product;
  logic               negate_re;
  logic               negate_im;
  logic [2:0]         slot_s;
  logic               down_s;

  assign imag_m    = |kind_n;
  assign re_factor = imag_m ? sin_m : cos_m;
  assign im_factor = imag_m ? cos_m : sin_m;

  always_ff @(posedge turn_m_clock) begin
    re_product <= $signed(operand_re) * $signed({1'b0, re_factor});
    im_product <= $signed(operand_im) * $signed({1'b0, im_factor});
    negate_re  <= imag_m ? negate_sin_m : negate_cos_m;
    negate_im  <= imag_m ? negate_cos_m : ~negate_sin_m;
    slot_s     <= slot_m;
    down_s     <= down_m;
  end

  // stage S: signed sum, rounding and saturation, real part first
  logic [7:0] turn_part;

  assign turn_part = turn_finish(re_product, im_product, negate_re, negate_im);

  always_ff @(posedge real_clock) begin
    turn_re <= turn_part;
  end

  always_ff @(posedge imag_clock) begin
    turn_im   <= turn_part;
    copy_slot <= slot_s;
    copy_down <= down_s;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
      fetch_load  <= 1'b0;
      copy_load   <= 1'b0;
    end else begin
      store_write <= kind_s[0];
      fetch_load  <= kind_s[1];
      copy_load   <= kind_s[2];
    end
  end

  // one operation in stages F and R at a time
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_s2 & fetch_s4) && !(turn_head & (write_s2 | fetch_s4)));
      assert (!((|kind_f) && (|kind_r)));
    end
  end

endmodule
