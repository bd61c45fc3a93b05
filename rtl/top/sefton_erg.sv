// Sefton-ERG top level

module sefton_erg (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        host_clk,
  input  logic        host_rst_n,

  input  logic        adc_valid,
  input  logic [11:0] adc_i0,
  input  logic [11:0] adc_q0,
  input  logic [11:0] adc_i1,
  input  logic [11:0] adc_q1,

  output logic        dac_valid,
  output logic [13:0] dac_i0,
  output logic [13:0] dac_q0,
  output logic [13:0] dac_i1,
  output logic [13:0] dac_q1,

  input  logic        cfg_tvalid,
  output logic        cfg_tready,
  input  logic [31:0] cfg_tdata,
  input  logic        cfg_tlast,

  output logic        sts_tvalid,
  input  logic        sts_tready,
  output logic [31:0] sts_tdata,
  output logic        sts_tlast,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Clocks and resets
  logic       core_root_clk;
  logic       host_root_clk;
  logic [3:0] part_clk;
  logic       track_clk;
  logic       decision_clk;
  logic       writer_clk;
  logic       combiner_clk;
  logic       track_enable;
  logic       decision_enable;
  logic       bist_clk;
  logic       core_reset_n;
  logic       host_reset_n;
  logic       tck_reset_n;

  // Configuration
  logic        control_run;
  logic [15:0] code_len;
  logic [23:0] chip_step;
  logic [23:0] car_step;
  logic [23:0] det_threshold;
  logic [15:0] check_threshold;
  logic [23:0] lock_threshold;
  logic [15:0] loop_gains;
  logic [7:0]  pullin_dumps;
  logic [7:0]  loss_dumps;
  logic [6:0]  frame_steps;
  logic [7:0]  step_periods;

  // Front end and derotator
  logic        x_valid;
  logic [11:0] x_i0;
  logic [11:0] x_q0;
  logic [11:0] x_i1;
  logic [11:0] x_q1;
  logic        window_end;
  logic        det_present;
  logic [23:0] det_level;
  logic        start_pending;
  logic        nco_run;
  logic [23:0] kappa;
  logic [23:0] adj;
  logic        adj_strobe;
  logic        y_valid;
  logic [11:0] y_i0;
  logic [11:0] y_q0;
  logic [11:0] y_i1;
  logic [11:0] y_q1;

  // Tracking and code
  logic [2:0]  state;
  logic [1:0]  dec_valid;
  logic [1:0]  dec_bit;
  logic [14:0] dec_index0;
  logic [14:0] dec_index1;
  logic        period_start;
  logic        capture_done;
  logic        check_done;
  logic        check_pass;
  logic [15:0] mismatches;
  logic        commit_done;
  logic        rep_read;
  logic [8:0]  rep_addr;
  logic [63:0] rep_data;
  logic        rep_rvalid;
  logic [23:0] prompt;
  logic [31:0] periods;
  logic        check_failed;

  // Partition buses
  logic        code_valid;
  logic        code_first;
  logic [15:0] code_data;
  logic        trk_valid;
  logic        trk_locked;
  logic [23:0] trk_pos0;
  logic [23:0] trk_pos1;
  logic [9:0]  trk_rho0;
  logic [9:0]  trk_rho1;
  logic        seq_fetch;
  logic        seq_apply;
  logic [5:0]  seq_step;
  logic [3:0]       reg_wr;
  logic [3:0]       reg_rd;
  logic [7:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [3:0][31:0] reg_rdata;
  logic [3:0]       reg_rvalid;
  logic [3:0]       part_clock_request;
  logic [3:0]       part_clock_ready;
  logic [3:0]       echo_valid;
  logic [3:0][15:0] echo_i0;
  logic [3:0][15:0] echo_q0;
  logic [3:0][15:0] echo_i1;
  logic [3:0][15:0] echo_q1;

  // Test
  logic             bist_toggle;
  logic             bist_running;
  logic             bist_clock_enable;
  logic             sram_hold;
  logic             sram_bist_en;
  logic             bist_done;
  logic [10:0]      bist_fail;
  logic [7:0]       wrp_mode;
  logic             part_bist_start;
  logic [3:0]       part_bist_done;
  logic [3:0][1:0]  part_bist_fail;
  logic             capture_a_bist_read;
  logic             capture_a_bist_write;
  logic [8:0]       capture_a_bist_addr;
  logic [31:0]      capture_a_bist_wdata;
  logic [31:0]      capture_a_bist_rdata;
  logic             capture_b_bist_read;
  logic             capture_b_bist_write;
  logic [8:0]       capture_b_bist_addr;
  logic [31:0]      capture_b_bist_wdata;
  logic [31:0]      capture_b_bist_rdata;
  logic             master_bist_read;
  logic             master_bist_write;
  logic [8:0]       master_bist_addr;
  logic [63:0]      master_bist_wdata;
  logic [63:0]      master_bist_rdata;

  clock_control u_clock_control (
    .core_clk           (core_clk),
    .host_clk           (host_clk),
    .tck                (tck),
    .core_rst_n         (core_rst_n),
    .host_rst_n         (host_rst_n),
    .trst_n             (trst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .state              (state),
    .start_pending      (start_pending),
    .nco_run            (nco_run),
    .bist_running       (bist_running),
    .bist_clock_enable  (bist_clock_enable),
    .sram_hold          (sram_hold),
    .part_clock_request (part_clock_request),
    .part_clock_ready   (part_clock_ready),
    .core_root_clk      (core_root_clk),
    .host_root_clk      (host_root_clk),
    .part_clk           (part_clk),
    .track_clk          (track_clk),
    .decision_clk       (decision_clk),
    .writer_clk         (writer_clk),
    .combiner_clk       (combiner_clk),
    .track_enable       (track_enable),
    .decision_enable    (decision_enable),
    .bist_clk           (bist_clk),
    .core_reset_n       (core_reset_n),
    .host_reset_n       (host_reset_n),
    .tck_reset_n        (tck_reset_n)
  );

  // West strip: front end, derotator, tracking
  front_end u_front_end (
    .clk           (core_root_clk),
    .rst_n         (core_reset_n),
    .adc_valid     (adc_valid),
    .adc_i0        (adc_i0),
    .adc_q0        (adc_q0),
    .adc_i1        (adc_i1),
    .adc_q1        (adc_q1),
    .det_threshold (det_threshold),
    .pass          (track_enable),
    .x_valid       (x_valid),
    .x_i0          (x_i0),
    .x_q0          (x_q0),
    .x_i1          (x_i1),
    .x_q1          (x_q1),
    .window_end    (window_end),
    .det_present   (det_present),
    .det_level     (det_level)
  );

  derotator u_derotator (
    .clk        (track_clk),
    .rst_n      (core_reset_n),
    .x_valid    (x_valid),
    .x_i0       (x_i0),
    .x_q0       (x_q0),
    .x_i1       (x_i1),
    .x_q1       (x_q1),
    .nco_run    (nco_run),
    .kappa      (kappa),
    .adj        (adj),
    .adj_strobe (adj_strobe),
    .y_valid    (y_valid),
    .y_i0       (y_i0),
    .y_q0       (y_q0),
    .y_i1       (y_i1),
    .y_q1       (y_q1)
  );

  track_loop u_track_loop (
    .clk             (core_root_clk),
    .track_clk       (track_clk),
    .decision_clk    (decision_clk),
    .rst_n           (core_reset_n),
    .decision_enable (decision_enable),
    .control_run     (control_run),
    .code_length     (code_len),
    .chip_step       (chip_step),
    .car_step        (car_step),
    .lock_threshold  (lock_threshold),
    .loop_gains      (loop_gains),
    .pullin_dumps    (pullin_dumps),
    .loss_dumps      (loss_dumps),
    .frame_steps     (frame_steps),
    .step_periods    (step_periods),
    .window_end      (window_end),
    .det_present     (det_present),
    .y_i0            (y_i0),
    .y_q0            (y_q0),
    .y_i1            (y_i1),
    .y_q1            (y_q1),
    .start_pending   (start_pending),
    .nco_run         (nco_run),
    .kappa           (kappa),
    .adj             (adj),
    .adj_strobe      (adj_strobe),
    .trk_valid       (trk_valid),
    .trk_locked      (trk_locked),
    .trk_pos0        (trk_pos0),
    .trk_pos1        (trk_pos1),
    .seq_fetch       (seq_fetch),
    .seq_apply       (seq_apply),
    .seq_step        (seq_step),
    .state           (state),
    .dec_valid       (dec_valid),
    .dec_bit         (dec_bit),
    .dec_index0      (dec_index0),
    .dec_index1      (dec_index1),
    .period_start    (period_start),
    .check_done      (check_done),
    .check_pass      (check_pass),
    .commit_done     (commit_done),
    .rep_read        (rep_read),
    .rep_addr        (rep_addr),
    .rep_data        (rep_data),
    .rep_rvalid      (rep_rvalid),
    .prompt          (prompt),
    .periods         (periods),
    .check_failed    (check_failed),
    .bist_request    (bist_running),
    .bist_running    (bist_running)
  );

  // South strip: code writer and the top SRAMs
  code_writer u_code_writer (
    .clk                  (writer_clk),
    .master_clk           (track_clk),
    .rst_n                (core_reset_n),
    .state                (state),
    .code_length          (code_len),
    .check_threshold      (check_threshold),
    .dec_valid            (dec_valid),
    .dec_bit              (dec_bit),
    .dec_index0           (dec_index0),
    .dec_index1           (dec_index1),
    .period_start         (period_start),
    .capture_done         (capture_done),
    .check_done           (check_done),
    .check_pass           (check_pass),
    .mismatches           (mismatches),
    .commit_done          (commit_done),
    .code_valid           (code_valid),
    .code_first           (code_first),
    .code_data            (code_data),
    .rep_read             (rep_read),
    .rep_addr             (rep_addr),
    .rep_data             (rep_data),
    .rep_rvalid           (rep_rvalid),
    .bist_hold            (sram_hold),
    .capture_a_bist_en    (sram_bist_en),
    .capture_a_bist_read  (capture_a_bist_read),
    .capture_a_bist_write (capture_a_bist_write),
    .capture_a_bist_addr  (capture_a_bist_addr),
    .capture_a_bist_wdata (capture_a_bist_wdata),
    .capture_a_bist_rdata (capture_a_bist_rdata),
    .capture_b_bist_en    (sram_bist_en),
    .capture_b_bist_read  (capture_b_bist_read),
    .capture_b_bist_write (capture_b_bist_write),
    .capture_b_bist_addr  (capture_b_bist_addr),
    .capture_b_bist_wdata (capture_b_bist_wdata),
    .capture_b_bist_rdata (capture_b_bist_rdata),
    .master_bist_en       (sram_bist_en),
    .master_bist_read     (master_bist_read),
    .master_bist_write    (master_bist_write),
    .master_bist_addr     (master_bist_addr),
    .master_bist_wdata    (master_bist_wdata),
    .master_bist_rdata    (master_bist_rdata)
  );

  // North end of the west strip: host streams and registers
  packet_decoder u_packet_decoder (
    .clk                (core_root_clk),
    .rst_n              (core_reset_n),
    .host_clk           (host_root_clk),
    .host_rst_n         (host_reset_n),
    .scan_en            (scan_en),
    .cfg_tvalid         (cfg_tvalid),
    .cfg_tready         (cfg_tready),
    .cfg_tdata          (cfg_tdata),
    .cfg_tlast          (cfg_tlast),
    .sts_tvalid         (sts_tvalid),
    .sts_tready         (sts_tready),
    .sts_tdata          (sts_tdata),
    .sts_tlast          (sts_tlast),
    .control_run        (control_run),
    .code_len           (code_len),
    .chip_step          (chip_step),
    .car_step           (car_step),
    .det_threshold      (det_threshold),
    .check_threshold    (check_threshold),
    .lock_threshold     (lock_threshold),
    .loop_gains         (loop_gains),
    .pullin_dumps       (pullin_dumps),
    .loss_dumps         (loss_dumps),
    .frame_steps        (frame_steps),
    .step_periods       (step_periods),
    .state              (state),
    .det_present        (det_present),
    .check_failed       (check_failed),
    .bist_running       (bist_running),
    .periods            (periods),
    .det_level          (det_level),
    .prompt             (prompt),
    .mismatches         (mismatches),
    .reg_wr             (reg_wr),
    .reg_rd             (reg_rd),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_rvalid         (reg_rvalid),
    .part_clock_request (part_clock_request),
    .part_clock_ready   (part_clock_ready)
  );

  // Partition array
  echo_partition u_part0 (
    .clk        (part_clk[0]),
    .rst_n      (core_reset_n),
    .code_valid (code_valid),
    .code_first (code_first),
    .code_data  (code_data),
    .trk_valid  (trk_valid),
    .trk_locked (trk_locked),
    .trk_pos0   (trk_pos0),
    .trk_pos1   (trk_pos1),
    .trk_rho0   (trk_rho0),
    .trk_rho1   (trk_rho1),
    .seq_fetch  (seq_fetch),
    .seq_apply  (seq_apply),
    .seq_step   (seq_step),
    .reg_wr     (reg_wr[0]),
    .reg_rd     (reg_rd[0]),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata[0]),
    .reg_rvalid (reg_rvalid[0]),
    .echo_valid (echo_valid[0]),
    .echo_i0    (echo_i0[0]),
    .echo_q0    (echo_q0[0]),
    .echo_i1    (echo_i1[0]),
    .echo_q1    (echo_q1[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .wrp_mode   (wrp_mode[1:0]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[0]),
    .bist_fail  (part_bist_fail[0])
  );

  echo_partition u_part1 (
    .clk        (part_clk[1]),
    .rst_n      (core_reset_n),
    .code_valid (code_valid),
    .code_first (code_first),
    .code_data  (code_data),
    .trk_valid  (trk_valid),
    .trk_locked (trk_locked),
    .trk_pos0   (trk_pos0),
    .trk_pos1   (trk_pos1),
    .trk_rho0   (trk_rho0),
    .trk_rho1   (trk_rho1),
    .seq_fetch  (seq_fetch),
    .seq_apply  (seq_apply),
    .seq_step   (seq_step),
    .reg_wr     (reg_wr[1]),
    .reg_rd     (reg_rd[1]),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata[1]),
    .reg_rvalid (reg_rvalid[1]),
    .echo_valid (echo_valid[1]),
    .echo_i0    (echo_i0[1]),
    .echo_q0    (echo_q0[1]),
    .echo_i1    (echo_i1[1]),
    .echo_q1    (echo_q1[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .wrp_mode   (wrp_mode[3:2]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[1]),
    .bist_fail  (part_bist_fail[1])
  );

  echo_partition u_part2 (
    .clk        (part_clk[2]),
    .rst_n      (core_reset_n),
    .code_valid (code_valid),
    .code_first (code_first),
    .code_data  (code_data),
    .trk_valid  (trk_valid),
    .trk_locked (trk_locked),
    .trk_pos0   (trk_pos0),
    .trk_pos1   (trk_pos1),
    .trk_rho0   (trk_rho0),
    .trk_rho1   (trk_rho1),
    .seq_fetch  (seq_fetch),
    .seq_apply  (seq_apply),
    .seq_step   (seq_step),
    .reg_wr     (reg_wr[2]),
    .reg_rd     (reg_rd[2]),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata[2]),
    .reg_rvalid (reg_rvalid[2]),
    .echo_valid (echo_valid[2]),
    .echo_i0    (echo_i0[2]),
    .echo_q0    (echo_q0[2]),
    .echo_i1    (echo_i1[2]),
    .echo_q1    (echo_q1[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .wrp_mode   (wrp_mode[5:4]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[2]),
    .bist_fail  (part_bist_fail[2])
  );

  echo_partition u_part3 (
    .clk        (part_clk[3]),
    .rst_n      (core_reset_n),
    .code_valid (code_valid),
    .code_first (code_first),
    .code_data  (code_data),
    .trk_valid  (trk_valid),
    .trk_locked (trk_locked),
    .trk_pos0   (trk_pos0),
    .trk_pos1   (trk_pos1),
    .trk_rho0   (trk_rho0),
    .trk_rho1   (trk_rho1),
    .seq_fetch  (seq_fetch),
    .seq_apply  (seq_apply),
    .seq_step   (seq_step),
    .reg_wr     (reg_wr[3]),
    .reg_rd     (reg_rd[3]),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata[3]),
    .reg_rvalid (reg_rvalid[3]),
    .echo_valid (echo_valid[3]),
    .echo_i0    (echo_i0[3]),
    .echo_q0    (echo_q0[3]),
    .echo_i1    (echo_i1[3]),
    .echo_q1    (echo_q1[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .wrp_mode   (wrp_mode[7:6]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[3]),
    .bist_fail  (part_bist_fail[3])
  );

  // East strip: combiner and DAC registers
  combiner u_combiner (
    .clk        (combiner_clk),
    .valid_clk  (core_root_clk),
    .track_clk  (track_clk),
    .rst_n      (core_reset_n),
    .echo_valid (echo_valid),
    .echo_i0    (echo_i0),
    .echo_q0    (echo_q0),
    .echo_i1    (echo_i1),
    .echo_q1    (echo_q1),
    .nco_run    (nco_run),
    .kappa      (kappa),
    .adj        (adj),
    .adj_strobe (adj_strobe),
    .x_valid    (x_valid),
    .rho0       (trk_rho0),
    .rho1       (trk_rho1),
    .dac_valid  (dac_valid),
    .dac_i0     (dac_i0),
    .dac_q0     (dac_q0),
    .dac_i1     (dac_i1),
    .dac_q1     (dac_q1)
  );

  // East end of the south strip: test access port and memory BIST
  test_controller u_test_controller (
    .tck         (tck),
    .rst_n       (tck_reset_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_toggle (bist_toggle),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .wrp_mode    (wrp_mode)
  );

  mbist u_mbist (
    .clk                  (core_root_clk),
    .bist_clk             (bist_clk),
    .rst_n                (core_reset_n),
    .trst_n               (trst_n),
    .start_toggle         (bist_toggle),
    .bist_running         (bist_running),
    .bist_clock_enable    (bist_clock_enable),
    .sram_hold            (sram_hold),
    .sram_bist_en         (sram_bist_en),
    .capture_a_bist_read  (capture_a_bist_read),
    .capture_a_bist_write (capture_a_bist_write),
    .capture_a_bist_addr  (capture_a_bist_addr),
    .capture_a_bist_wdata (capture_a_bist_wdata),
    .capture_a_bist_rdata (capture_a_bist_rdata),
    .capture_b_bist_read  (capture_b_bist_read),
    .capture_b_bist_write (capture_b_bist_write),
    .capture_b_bist_addr  (capture_b_bist_addr),
    .capture_b_bist_wdata (capture_b_bist_wdata),
    .capture_b_bist_rdata (capture_b_bist_rdata),
    .master_bist_read     (master_bist_read),
    .master_bist_write    (master_bist_write),
    .master_bist_addr     (master_bist_addr),
    .master_bist_wdata    (master_bist_wdata),
    .master_bist_rdata    (master_bist_rdata),
    .part_bist_start      (part_bist_start),
    .part_bist_done       (part_bist_done),
    .part_bist_fail       (part_bist_fail),
    .status_done          (bist_done),
    .status_fail          (bist_fail)
  );

  // Top scan chains are stitched by the flow
  assign scan_out[19:16] = 4'b0000;

endmodule
