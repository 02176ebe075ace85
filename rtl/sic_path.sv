// Leakage-path partition of the echo and cross-polar canceller.
module sic_path #(
  parameter int TAPS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] ref_data,
  input  logic        ref_valid,
  input  logic [19:0] err_data,
  input  logic        err_valid,
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [23:0] cfg_rdata,
  output logic [31:0] est_data,
  output logic        est_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // CONFIGURATION
  logic                  adapt;
  logic                  clear;
  logic [7:0]            delay;
  logic [3:0]            err_delay;
  logic [3:0]            step;
  logic                  ref_stream_error;
  logic                  phase_error;
  logic [TAPS-1:0][23:0] coef_i;
  logic [TAPS-1:0][23:0] coef_q;

  sic_path_cfg #(
    .TAPS (TAPS)
  ) u_cfg (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .cfg_wr           (cfg_wr),
    .cfg_rd           (cfg_rd),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .coef_i           (coef_i),
    .coef_q           (coef_q),
    .ref_stream_error (ref_stream_error),
    .phase_error      (phase_error),
    .adapt            (adapt),
    .clear            (clear),
    .delay            (delay),
    .err_delay        (err_delay),
    .step             (step)
  );

  // SCHEDULE
  logic [4:0] bank_offset;
  logic [2:0] frame_cycle;
  logic       error_bank;
  logic       sram_enable;
  logic       sram_write;
  logic       sram_read;
  logic [7:0] sram_address;
  logic       read_valid;
  logic       window_shift;
  logic       regressor_load;
  logic [2:0] regressor_entry;
  logic       bank_record;
  logic       bank_index;
  logic [1:0] bank_group;
  logic       bank_ready;
  logic       next_error_bank;
  logic       frame_start;
  logic [2:0] operand_step;
  logic       accumulate_last;
  logic       estimate_load;

  sic_path_seq #(
    .TAPS (TAPS)
  ) u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .ref_valid        (ref_valid),
    .delay            (delay),
    .bank_offset      (bank_offset),
    .frame_cycle      (frame_cycle),
    .error_bank       (error_bank),
    .sram_enable      (sram_enable),
    .sram_write       (sram_write),
    .sram_read        (sram_read),
    .sram_address     (sram_address),
    .read_valid       (read_valid),
    .window_shift     (window_shift),
    .regressor_load   (regressor_load),
    .regressor_entry  (regressor_entry),
    .bank_record      (bank_record),
    .bank_index       (bank_index),
    .bank_group       (bank_group),
    .bank_ready       (bank_ready),
    .next_error_bank  (next_error_bank),
    .frame_start      (frame_start),
    .operand_step     (operand_step),
    .accumulate_last  (accumulate_last),
    .estimate_load    (estimate_load),
    .ref_stream_error (ref_stream_error)
  );

  // HISTORY AND WINDOW
  logic [19:0]           read_word;
  logic [TAPS-1:0][19:0] window;

  sic_path_history u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .ref_data     (ref_data),
    .ref_valid    (ref_valid),
    .sram_enable  (sram_enable),
    .sram_write   (sram_write),
    .sram_read    (sram_read),
    .sram_address (sram_address),
    .read_valid   (read_valid),
    .read_word    (read_word)
  );

  sic_path_window #(
    .TAPS (TAPS)
  ) u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .shift     (window_shift),
    .read_word (read_word),
    .window    (window)
  );

  // FILTER
  logic [TAPS-1:0] tap_written;
  logic [23:0]     written_i;
  logic [23:0]     written_q;

  sic_path_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk              (clk),
    .rst_n            (rst_n),
    .window           (window),
    .window_shift     (window_shift),
    .read_word        (read_word),
    .coef_i           (coef_i),
    .coef_q           (coef_q),
    .clear            (clear),
    .tap_written      (tap_written),
    .written_i        (written_i),
    .written_q        (written_q),
    .operand_step     (operand_step),
    .frame_start      (frame_start),
    .accumulate_last  (accumulate_last),
    .estimate_load    (estimate_load),
    .est_data         (est_data),
    .est_valid        (est_valid)
  );

  // UPDATE
  logic [1:0]         select_group;
  logic [2:0]         select_entry;
  logic               write_valid;
  logic [1:0]         write_group;
  logic [2:0]         write_entry;
  logic signed [20:0] step_i;
  logic signed [20:0] step_q;

  sic_path_lms #(
    .TAPS (TAPS)
  ) u_lms (
    .clk             (clk),
    .rst_n           (rst_n),
    .err_data        (err_data),
    .err_valid       (err_valid),
    .adapt           (adapt),
    .step            (step),
    .err_delay       (err_delay),
    .frame_cycle     (frame_cycle),
    .error_bank      (error_bank),
    .next_error_bank (next_error_bank),
    .bank_record     (bank_record),
    .bank_index      (bank_index),
    .bank_group      (bank_group),
    .bank_ready      (bank_ready),
    .regressor_load  (regressor_load),
    .regressor_entry (regressor_entry),
    .read_word       (read_word),
    .bank_offset     (bank_offset),
    .select_group    (select_group),
    .select_entry    (select_entry),
    .write_valid     (write_valid),
    .write_group     (write_group),
    .write_entry     (write_entry),
    .step_i          (step_i),
    .step_q          (step_q),
    .phase_error     (phase_error)
  );

  sic_path_coef #(
    .TAPS (TAPS)
  ) u_coef (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (clear),
    .select_group (select_group),
    .select_entry (select_entry),
    .write_valid  (write_valid),
    .write_group  (write_group),
    .write_entry  (write_entry),
    .step_i       (step_i),
    .step_q       (step_q),
    .coef_i       (coef_i),
    .coef_q       (coef_q),
    .tap_written  (tap_written),
    .written_i    (written_i),
    .written_q    (written_q)
  );

  // SCAN
  // The chains are stitched in the flow, which also takes scan_en and scan_in.
  assign scan_out = 4'd0;

endmodule
