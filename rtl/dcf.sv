// ============================================================================
// dcf.sv
// DVB-T2 synchronization and diversity-combining front end
// ============================================================================

module dcf
  import dcf_pkg::*;
#(
  // two taps bring the block nearest its planned 37,000 cells
  parameter int FI_TAPS = 2
) (
  // clocks, resets and test
  input  logic        clk_core,
  input  logic        clk_sample,
  input  logic        rst_core_n,
  input  logic        rst_sample_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // samples in, west
  input  logic [11:0] smp_a_i,
  input  logic [11:0] smp_a_q,
  input  logic        smp_a_valid,
  input  logic [11:0] smp_b_i,
  input  logic [11:0] smp_b_q,
  input  logic        smp_b_valid,

  // FFT out, north
  output logic        fft_out_valid,
  input  logic        fft_out_ready,
  output logic [11:0] fft_out_a_re,
  output logic [11:0] fft_out_a_im,
  output logic [11:0] fft_out_b_re,
  output logic [11:0] fft_out_b_im,
  output logic        fft_out_symbol,

  // FFT in, north
  input  logic        fft_in_valid,
  output logic        fft_in_ready,
  input  logic [11:0] fft_in_a_re,
  input  logic [11:0] fft_in_a_im,
  input  logic [11:0] fft_in_b_re,
  input  logic [11:0] fft_in_b_im,
  input  logic [12:0] fft_in_carrier,

  // demapper, east
  output logic        dmp_valid,
  input  logic        dmp_ready,
  output logic [11:0] dmp_re,
  output logic [11:0] dmp_im,
  output logic [7:0]  dmp_csi,
  output logic [12:0] dmp_carrier,

  // configuration and status, south
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [15:0] cfg_in_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [15:0] cfg_out_data
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n;
  logic rst_sample_sync_n;

  dcf_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  dcf_reset_sync u_rst_sample (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sample_sync_n)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Sample FIFOs and pacer
  // ==========================================================================

  logic        not_empty_a;
  logic        not_empty_b;
  logic [11:0] head_a_i;
  logic [11:0] head_a_q;
  logic [11:0] head_b_i;
  logic [11:0] head_b_q;
  logic        fifo_overflow_a;
  logic        fifo_overflow_b;
  logic        sample_in_reset;
  logic        sample_in_reset_b;
  logic        pop;
  logic [15:0] pop_n;
  logic        write_open;
  logic        write_clear;
  logic        read_up;
  logic        read_clear;

  dcf_smp_fifo u_fifo_a (
    .clk_sample         (clk_sample),
    .rst_sample_n       (rst_sample_sync_n),
    .in_i               (smp_a_i),
    .in_q               (smp_a_q),
    .in_valid           (smp_a_valid),
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .pop                (pop),
    .not_empty          (not_empty_a),
    .head_i             (head_a_i),
    .head_q             (head_a_q),
    .overflow           (fifo_overflow_a),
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

  // branch B follows the handshake of branch A, so both restart on one sample
  dcf_smp_fifo #(
    .FOLLOWER (1'b1)
  ) u_fifo_b (
    .clk_sample         (clk_sample),
    .rst_sample_n       (rst_sample_sync_n),
    .in_i               (smp_b_i),
    .in_q               (smp_b_q),
    .in_valid           (smp_b_valid),
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .pop                (pop),
    .not_empty          (not_empty_b),
    .head_i             (head_b_i),
    .head_q             (head_b_q),
    .overflow           (fifo_overflow_b),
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
  // Configuration
  // ==========================================================================

  frame_cfg_t  frame_cfg;
  logic [7:0]  p1_threshold;
  logic        p1_accept;
  logic        branch_missing;
  logic        fft_overrun;
  logic        void_symbol;
  logic        tag_missing;
  logic        tag_overflow;
  logic        p1_found_a;
  logic        p1_found_b;
  logic [15:0] offset_a;
  logic [15:0] offset_b;

  dcf_cfg u_cfg (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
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

  // ==========================================================================
  // Front end, branch A
  // ==========================================================================

  logic [15:0] p1_index_a;
  logic [15:0] p1_corr_a_re;
  logic [15:0] p1_corr_a_im;
  logic        gi_valid_a;
  logic [15:0] gi_n_a;
  logic [15:0] gi_a_re;
  logic [15:0] gi_a_im;
  logic [23:0] phase_step_a;
  logic        drot_valid_a;
  logic [11:0] drot_a_re;
  logic [11:0] drot_a_im;
  logic [15:0] drot_n_a;

  dcf_p1_detect u_p1_a (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .smp_valid       (pop),
    .smp_n           (pop_n),
    .smp_i           (head_a_i),
    .smp_q           (head_a_q),
    .sample_in_reset (sample_in_reset),
    .p1_threshold    (p1_threshold),
    .p1_found        (p1_found_a),
    .p1_index        (p1_index_a),
    .p1_corr_re      (p1_corr_a_re),
    .p1_corr_im      (p1_corr_a_im)
  );

  dcf_cfo_cordic u_cfo_a (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .p1_found   (p1_found_a),
    .p1_index   (p1_index_a),
    .p1_corr_re (p1_corr_a_re),
    .p1_corr_im (p1_corr_a_im),
    .gi_valid   (gi_valid_a),
    .gi_n       (gi_n_a),
    .gi_re      (gi_a_re),
    .gi_im      (gi_a_im),
    .fft_size   (frame_cfg.fft_size),
    .smp_valid  (pop),
    .smp_n      (pop_n),
    .phase_step (phase_step_a)
  );

  assign offset_a = phase_step_a[23:8];

  dcf_nco_derot u_nco_a (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .smp_valid  (pop),
    .smp_n      (pop_n),
    .smp_i      (head_a_i),
    .smp_q      (head_a_q),
    .phase_step (phase_step_a),
    .drot_valid (drot_valid_a),
    .drot_re    (drot_a_re),
    .drot_im    (drot_a_im),
    .drot_n     (drot_n_a)
  );

  // ==========================================================================
  // Front end, branch B
  // ==========================================================================

  logic [15:0] p1_index_b;
  logic [15:0] p1_corr_b_re;
  logic [15:0] p1_corr_b_im;
  logic        gi_valid_b;
  logic [15:0] gi_n_b;
  logic [15:0] gi_b_re;
  logic [15:0] gi_b_im;
  logic [23:0] phase_step_b;
  logic        drot_valid_b;
  logic [11:0] drot_b_re;
  logic [11:0] drot_b_im;
  logic [15:0] drot_n_b;

  dcf_p1_detect u_p1_b (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .smp_valid       (pop),
    .smp_n           (pop_n),
    .smp_i           (head_b_i),
    .smp_q           (head_b_q),
    .sample_in_reset (sample_in_reset_b),
    .p1_threshold    (p1_threshold),
    .p1_found        (p1_found_b),
    .p1_index        (p1_index_b),
    .p1_corr_re      (p1_corr_b_re),
    .p1_corr_im      (p1_corr_b_im)
  );

  dcf_cfo_cordic u_cfo_b (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .p1_found   (p1_found_b),
    .p1_index   (p1_index_b),
    .p1_corr_re (p1_corr_b_re),
    .p1_corr_im (p1_corr_b_im),
    .gi_valid   (gi_valid_b),
    .gi_n       (gi_n_b),
    .gi_re      (gi_b_re),
    .gi_im      (gi_b_im),
    .fft_size   (frame_cfg.fft_size),
    .smp_valid  (pop),
    .smp_n      (pop_n),
    .phase_step (phase_step_b)
  );

  assign offset_b = phase_step_b[23:8];

  dcf_nco_derot u_nco_b (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .smp_valid  (pop),
    .smp_n      (pop_n),
    .smp_i      (head_b_i),
    .smp_q      (head_b_q),
    .phase_step (phase_step_b),
    .drot_valid (drot_valid_b),
    .drot_re    (drot_b_re),
    .drot_im    (drot_b_im),
    .drot_n     (drot_n_b)
  );

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic        timing_start_a;
  logic        timing_start_b;
  logic [15:0] timing_index_a;
  logic [15:0] timing_index_b;
  logic        timing_stop;
  logic        window_valid_a;
  logic        window_open_a;
  logic [1:0]  window_move_a;
  logic        window_valid_b;
  logic        window_open_b;
  logic [1:0]  window_move_b;
  logic        take;
  logic        take_zero;
  logic        available_a;
  logic        available_b;
  logic        aligned_not_empty_a;
  logic        aligned_not_empty_b;
  logic        aligned_overflow_a;
  logic        aligned_overflow_b;
  logic [11:0] aligned_a_re;
  logic [11:0] aligned_a_im;
  logic [11:0] aligned_b_re;
  logic [11:0] aligned_b_im;
  logic [1:0]  aligned_a_move;
  logic [1:0]  aligned_b_move;
  logic        tag_push;
  symbol_tag_t tag;

  dcf_gi_corr u_gi_a (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .drot_valid   (drot_valid_a),
    .drot_re      (drot_a_re),
    .drot_im      (drot_a_im),
    .drot_n       (drot_n_a),
    .timing_start (timing_start_a),
    .timing_index (timing_index_a),
    .timing_stop  (timing_stop),
    .frame_cfg    (frame_cfg),
    .window_valid (window_valid_a),
    .window_open  (window_open_a),
    .window_move  (window_move_a),
    .gi_valid     (gi_valid_a),
    .gi_n         (gi_n_a),
    .gi_re        (gi_a_re),
    .gi_im        (gi_a_im)
  );

  dcf_gi_corr u_gi_b (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .drot_valid   (drot_valid_b),
    .drot_re      (drot_b_re),
    .drot_im      (drot_b_im),
    .drot_n       (drot_n_b),
    .timing_start (timing_start_b),
    .timing_index (timing_index_b),
    .timing_stop  (timing_stop),
    .frame_cfg    (frame_cfg),
    .window_valid (window_valid_b),
    .window_open  (window_open_b),
    .window_move  (window_move_b),
    .gi_valid     (gi_valid_b),
    .gi_n         (gi_n_b),
    .gi_re        (gi_b_re),
    .gi_im        (gi_b_im)
  );

  dcf_aligner u_align_a (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .drot_valid   (drot_valid_a),
    .drot_re      (drot_a_re),
    .drot_im      (drot_a_im),
    .window_valid (window_valid_a),
    .window_move  (window_move_a),
    .window_open  (window_open_a),
    .flush        (timing_start_a),
    .take         (take),
    .take_zero    (take_zero),
    .available    (available_a),
    .not_empty    (aligned_not_empty_a),
    .out_re       (aligned_a_re),
    .out_im       (aligned_a_im),
    .out_move     (aligned_a_move),
    .overflow     (aligned_overflow_a)
  );

  dcf_aligner u_align_b (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .drot_valid   (drot_valid_b),
    .drot_re      (drot_b_re),
    .drot_im      (drot_b_im),
    .window_valid (window_valid_b),
    .window_move  (window_move_b),
    .window_open  (window_open_b),
    .flush        (timing_start_b),
    .take         (take),
    .take_zero    (take_zero),
    .available    (available_b),
    .not_empty    (aligned_not_empty_b),
    .out_re       (aligned_b_re),
    .out_im       (aligned_b_im),
    .out_move     (aligned_b_move),
    .overflow     (aligned_overflow_b)
  );

  dcf_fft_out u_fft_out (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .p1_found_a      (p1_found_a),
    .p1_index_a      (p1_index_a),
    .p1_found_b      (p1_found_b),
    .p1_index_b      (p1_index_b),
    .drot_valid_a    (drot_valid_a),
    .drot_n_a        (drot_n_a),
    .drot_valid_b    (drot_valid_b),
    .drot_n_b        (drot_n_b),
    .sample_in_reset (sample_in_reset),
    .frame_cfg       (frame_cfg),
    .p1_accept       (p1_accept),
    .timing_start_a  (timing_start_a),
    .timing_start_b  (timing_start_b),
    .timing_index_a  (timing_index_a),
    .timing_index_b  (timing_index_b),
    .timing_stop     (timing_stop),
    .available_a     (available_a),
    .available_b     (available_b),
    .not_empty_a     (aligned_not_empty_a),
    .not_empty_b     (aligned_not_empty_b),
    .overflow_a      (aligned_overflow_a),
    .overflow_b      (aligned_overflow_b),
    .take            (take),
    .take_zero       (take_zero),
    .sample_a_re     (aligned_a_re),
    .sample_a_im     (aligned_a_im),
    .sample_a_move   (aligned_a_move),
    .sample_b_re     (aligned_b_re),
    .sample_b_im     (aligned_b_im),
    .sample_b_move   (aligned_b_move),
    .fft_out_valid   (fft_out_valid),
    .fft_out_ready   (fft_out_ready),
    .fft_out_a_re    (fft_out_a_re),
    .fft_out_a_im    (fft_out_a_im),
    .fft_out_b_re    (fft_out_b_re),
    .fft_out_b_im    (fft_out_b_im),
    .fft_out_symbol  (fft_out_symbol),
    .tag_push        (tag_push),
    .tag             (tag),
    .branch_missing  (branch_missing),
    .fft_overrun     (fft_overrun),
    .void_symbol     (void_symbol)
  );

  // ==========================================================================
  // Cell path
  // ==========================================================================

  logic                  cell_valid;
  logic [11:0]           cell_a_re;
  logic [11:0]           cell_a_im;
  logic [11:0]           cell_b_re;
  logic [11:0]           cell_b_im;
  logic [7:0]            cell_recip;
  logic                  ctrl_valid;
  logic                  ctrl_negate;
  logic                  ctrl_write;
  logic [11:0]           ctrl_grid;
  logic                  ctrl_head;
  logic [2:0]            ctrl_slot;
  logic                  ctrl_start;
  logic                  ctrl_shift;
  logic                  ctrl_clear;
  logic                  ctrl_fetch;
  logic [11:0]           ctrl_fetch_grid;
  logic                  ctrl_fetch_valid;
  logic                  ctrl_hold;
  logic                  ctrl_hold_load;
  logic [1:0]            ctrl_move_a;
  logic [1:0]            ctrl_move_b;
  logic                  turn_head;
  logic [2:0]            turn_slot;
  logic                  turn_down;
  logic [8:0]            turn_angle_a;
  logic [8:0]            turn_angle_b;
  logic [12*FI_TAPS-1:0] weights;
  logic                  comb_valid;
  logic [12:0]           comb_carrier;
  logic                  cell_done;
  logic [7:0]            est_a_re;
  logic [7:0]            est_a_im;
  logic [7:0]            est_b_re;
  logic [7:0]            est_b_im;
  logic [11:0]           sample_a_re;
  logic [11:0]           sample_a_im;
  logic [11:0]           sample_b_re;
  logic [11:0]           sample_b_im;
  logic                  fetch_a_load;
  logic                  copy_a_load;
  logic [2:0]            copy_a_slot;
  logic                  copy_a_down;
  logic [7:0]            turn_a_re;
  logic [7:0]            turn_a_im;
  logic [7:0]            head_a_re;
  logic [7:0]            head_a_im;
  logic                  fetch_b_load;
  logic                  copy_b_load;
  logic [2:0]            copy_b_slot;
  logic                  copy_b_down;
  logic [7:0]            turn_b_re;
  logic [7:0]            turn_b_im;
  logic [7:0]            head_b_re;
  logic [7:0]            head_b_im;
  logic [7:0]            chan_a_re;
  logic [7:0]            chan_a_im;
  logic [7:0]            chan_b_re;
  logic [7:0]            chan_b_im;
  logic [11:0]           comb_a_re;
  logic [11:0]           comb_a_im;
  logic [11:0]           comb_b_re;
  logic [11:0]           comb_b_im;

  dcf_cell_seq #(
    .FI_TAPS (FI_TAPS)
  ) u_cell_seq (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fft_in_valid     (fft_in_valid),
    .fft_in_ready     (fft_in_ready),
    .fft_in_a_re      (fft_in_a_re),
    .fft_in_a_im      (fft_in_a_im),
    .fft_in_b_re      (fft_in_b_re),
    .fft_in_b_im      (fft_in_b_im),
    .fft_in_carrier   (fft_in_carrier),
    .tag_push         (tag_push),
    .tag              (tag),
    .tag_missing      (tag_missing),
    .tag_overflow     (tag_overflow),
    .cell_valid       (cell_valid),
    .cell_a_re        (cell_a_re),
    .cell_a_im        (cell_a_im),
    .cell_b_re        (cell_b_re),
    .cell_b_im        (cell_b_im),
    .cell_recip       (cell_recip),
    .ctrl_valid       (ctrl_valid),
    .ctrl_negate      (ctrl_negate),
    .ctrl_write       (ctrl_write),
    .ctrl_grid        (ctrl_grid),
    .ctrl_head        (ctrl_head),
    .ctrl_slot        (ctrl_slot),
    .ctrl_start       (ctrl_start),
    .ctrl_shift       (ctrl_shift),
    .ctrl_clear       (ctrl_clear),
    .ctrl_fetch       (ctrl_fetch),
    .ctrl_fetch_grid  (ctrl_fetch_grid),
    .ctrl_fetch_valid (ctrl_fetch_valid),
    .ctrl_hold        (ctrl_hold),
    .ctrl_hold_load   (ctrl_hold_load),
    .ctrl_move_a      (ctrl_move_a),
    .ctrl_move_b      (ctrl_move_b),
    .weights          (weights),
    .turn_head        (turn_head),
    .turn_slot        (turn_slot),
    .turn_down        (turn_down),
    .turn_angle_a     (turn_angle_a),
    .turn_angle_b     (turn_angle_b),
    .comb_valid       (comb_valid),
    .comb_carrier     (comb_carrier),
    .cell_done        (cell_done)
  );

  dcf_pilot_est u_pilot_a (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .cell_valid       (cell_valid),
    .cell_re          (cell_a_re),
    .cell_im          (cell_a_im),
    .cell_recip       (cell_recip),
    .ctrl_valid       (ctrl_valid),
    .ctrl_negate      (ctrl_negate),
    .ctrl_write       (ctrl_write),
    .ctrl_grid        (ctrl_grid),
    .ctrl_fetch       (ctrl_fetch),
    .ctrl_fetch_grid  (ctrl_fetch_grid),
    .ctrl_fetch_valid (ctrl_fetch_valid),
    .est_re           (est_a_re),
    .est_im           (est_a_im),
    .sample_re        (sample_a_re),
    .sample_im        (sample_a_im),
    .turn_head        (turn_head),
    .turn_slot        (turn_slot),
    .turn_down        (turn_down),
    .turn_angle       (turn_angle_a),
    .head_re          (head_a_re),
    .head_im          (head_a_im),
    .fetch_load       (fetch_a_load),
    .copy_load        (copy_a_load),
    .copy_slot        (copy_a_slot),
    .copy_down        (copy_a_down),
    .turn_re          (turn_a_re),
    .turn_im          (turn_a_im)
  );

  dcf_pilot_est u_pilot_b (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .cell_valid       (cell_valid),
    .cell_re          (cell_b_re),
    .cell_im          (cell_b_im),
    .cell_recip       (cell_recip),
    .ctrl_valid       (ctrl_valid),
    .ctrl_negate      (ctrl_negate),
    .ctrl_write       (ctrl_write),
    .ctrl_grid        (ctrl_grid),
    .ctrl_fetch       (ctrl_fetch),
    .ctrl_fetch_grid  (ctrl_fetch_grid),
    .ctrl_fetch_valid (ctrl_fetch_valid),
    .est_re           (est_b_re),
    .est_im           (est_b_im),
    .sample_re        (sample_b_re),
    .sample_im        (sample_b_im),
    .turn_head        (turn_head),
    .turn_slot        (turn_slot),
    .turn_down        (turn_down),
    .turn_angle       (turn_angle_b),
    .head_re          (head_b_re),
    .head_im          (head_b_im),
    .fetch_load       (fetch_b_load),
    .copy_load        (copy_b_load),
    .copy_slot        (copy_b_slot),
    .copy_down        (copy_b_down),
    .turn_re          (turn_b_re),
    .turn_im          (turn_b_im)
  );

  dcf_freq_interp #(
    .FI_TAPS (FI_TAPS)
  ) u_interp_a (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ctrl_valid     (ctrl_valid),
    .ctrl_write     (ctrl_write),
    .ctrl_head      (ctrl_head),
    .ctrl_head_slot (ctrl_grid[2:0]),
    .ctrl_slot      (ctrl_slot),
    .ctrl_start     (ctrl_start),
    .ctrl_shift     (ctrl_shift),
    .ctrl_clear     (ctrl_clear),
    .ctrl_hold      (ctrl_hold),
    .ctrl_hold_load (ctrl_hold_load),
    .ctrl_move      (ctrl_move_a),
    .est_re         (est_a_re),
    .est_im         (est_a_im),
    .sample_re      (sample_a_re),
    .sample_im      (sample_a_im),
    .weights        (weights),
    .turn_head      (turn_head),
    .turn_slot      (turn_slot),
    .head_pick_re   (head_a_re),
    .head_pick_im   (head_a_im),
    .fetch_load     (fetch_a_load),
    .copy_load      (copy_a_load),
    .copy_slot      (copy_a_slot),
    .copy_down      (copy_a_down),
    .turn_re        (turn_a_re),
    .turn_im        (turn_a_im),
    .chan_re        (chan_a_re),
    .chan_im        (chan_a_im),
    .cell_re        (comb_a_re),
    .cell_im        (comb_a_im)
  );

  dcf_freq_interp #(
    .FI_TAPS (FI_TAPS)
  ) u_interp_b (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ctrl_valid     (ctrl_valid),
    .ctrl_write     (ctrl_write),
    .ctrl_head      (ctrl_head),
    .ctrl_head_slot (ctrl_grid[2:0]),
    .ctrl_slot      (ctrl_slot),
    .ctrl_start     (ctrl_start),
    .ctrl_shift     (ctrl_shift),
    .ctrl_clear     (ctrl_clear),
    .ctrl_hold      (ctrl_hold),
    .ctrl_hold_load (ctrl_hold_load),
    .ctrl_move      (ctrl_move_b),
    .est_re         (est_b_re),
    .est_im         (est_b_im),
    .sample_re      (sample_b_re),
    .sample_im      (sample_b_im),
    .weights        (weights),
    .turn_head      (turn_head),
    .turn_slot      (turn_slot),
    .head_pick_re   (head_b_re),
    .head_pick_im   (head_b_im),
    .fetch_load     (fetch_b_load),
    .copy_load      (copy_b_load),
    .copy_slot      (copy_b_slot),
    .copy_down      (copy_b_down),
    .turn_re        (turn_b_re),
    .turn_im        (turn_b_im),
    .chan_re        (chan_b_re),
    .chan_im        (chan_b_im),
    .cell_re        (comb_b_re),
    .cell_im        (comb_b_im)
  );

  dcf_combiner u_combiner (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .comb_valid   (comb_valid),
    .comb_carrier (comb_carrier),
    .chan_a_re    (chan_a_re),
    .chan_a_im    (chan_a_im),
    .cell_a_re    (comb_a_re),
    .cell_a_im    (comb_a_im),
    .chan_b_re    (chan_b_re),
    .chan_b_im    (chan_b_im),
    .cell_b_re    (comb_b_re),
    .cell_b_im    (comb_b_im),
    .dmp_valid    (dmp_valid),
    .dmp_ready    (dmp_ready),
    .dmp_re       (dmp_re),
    .dmp_im       (dmp_im),
    .dmp_csi      (dmp_csi),
    .dmp_carrier  (dmp_carrier),
    .cell_done    (cell_done)
  );

endmodule
