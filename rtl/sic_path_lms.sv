// Regressor banks, error register and the coefficient update pipeline.
module sic_path_lms #(
  parameter int TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] err_data,
  input  logic        err_valid,
  input  logic        adapt,
  input  logic [3:0]  step,
  input  logic [3:0]  err_delay,
  input  logic [2:0]  frame_cycle,
  input  logic        error_bank,
  input  logic        next_error_bank,
  input  logic        bank_record,
  input  logic        bank_index,
  input  logic [1:0]  bank_group,
  input  logic        bank_ready,
  input  logic        regressor_load,
  input  logic [2:0]  regressor_entry,
  input  logic [19:0] read_word,
  output logic [4:0]  bank_offset,
  output logic [1:0]  select_group,
  output logic [2:0]  select_entry,
  output logic        write_valid,
  output logic [1:0]  write_group,
  output logic [2:0]  write_entry,
  output logic [20:0] step_i,
  output logic [20:0] step_q,
  output logic        phase_error
);

  localparam int GROUP_TAPS = TAPS / 4;

  // ERROR REGISTER
  logic        error_valid;
  logic [19:0] error_sample;
  logic        error_hold;

  // A running update keeps its error, so an error landing before its last product is not stored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_sample <= 20'd0;
    end else begin
      error_valid <= err_valid;
      if (err_valid && !error_hold) begin
        error_sample <= err_data;
      end
    end
  end

  // Settings as they stood at the clock that loaded the error register.
  logic       adapt_sampled;
  logic [3:0] step_sampled;
  logic [3:0] err_delay_sampled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_sampled <= 1'b0;
      step_sampled <= 4'd0;
      err_delay_sampled <= 4'd0;
    end else begin
      adapt_sampled <= adapt;
      step_sampled <= step;
      err_delay_sampled <= err_delay;
    end
  end

  // ERROR OFFSET
  logic       error_early;
  logic [4:0] error_offset;
  logic [4:0] latest_offset;

  // The error register loaded at the end of the previous cycle, so cycles 1 to 4 mean q_e of 0 to 3.
  assign error_early = frame_cycle >= 3'd1 && frame_cycle <= 3'd4;
  assign error_offset = 5'(err_delay_sampled) + 5'(error_early);
  assign bank_offset = error_valid ? error_offset : latest_offset;

  // The reset value assumes q_e = 0 with ERR_DELAY at its reset value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_offset <= 5'd1;
    end else if (error_valid) begin
      latest_offset <= error_offset;
    end
  end

  // REGRESSOR BANKS
  logic [1:0][GROUP_TAPS-1:0][19:0] bank_sample;
  logic [1:0][1:0]                  bank_group_stored;
  logic [1:0][4:0]                  bank_offset_stored;
  logic [1:0]                       bank_valid;
  logic                             fill_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_group_stored <= '0;
      bank_offset_stored <= '0;
      bank_valid <= '0;
      fill_bank <= 1'b0;
    end else if (bank_record) begin
      bank_group_stored[bank_index] <= bank_group;
      bank_offset_stored[bank_index] <= bank_offset;
      bank_valid[bank_index] <= bank_ready;
      fill_bank <= bank_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_sample <= '0;
    end else if (regressor_load) begin
      bank_sample[fill_bank][regressor_entry] <= read_word;
    end
  end

  // UPDATE START
  logic       offset_match;
  logic       start;
  logic       update_active;
  logic [2:0] update_entry;
  logic       update_bank;
  logic [1:0] update_group;
  logic [3:0] update_shift;

  assign offset_match = error_offset == bank_offset_stored[error_bank];
  assign start = error_valid && adapt_sampled && bank_valid[error_bank] && offset_match && !update_active;
  assign phase_error = error_valid && adapt_sampled && bank_valid[error_bank] && !offset_match;

  // PRODUCT SELECTION
  logic       product_bank;
  logic [2:0] product_entry;
  logic [1:0] product_group;
  logic [3:0] product_shift;

  // Entry 0 is selected for every error, accepted or not, and product_valid marks the accepted ones.
  always_comb begin
    if (update_active) begin
      product_bank = update_bank;
      product_entry = update_entry;
      product_group = update_group;
      product_shift = update_shift;
    end else begin
      product_bank = error_bank;
      product_entry = 3'd0;
      product_group = bank_group_stored[error_bank];
      product_shift = step_sampled;
    end
  end

  assign error_hold = (start || update_active) && 4'(product_entry) != 4'(GROUP_TAPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_active <= 1'b0;
      update_entry <= 3'd0;
      update_bank <= 1'b0;
      update_group <= 2'd0;
      update_shift <= 4'd0;
    end else if (start || update_active) begin
      update_active <= error_hold;
      update_entry <= product_entry + 3'd1;
      update_bank <= product_bank;
      update_group <= product_group;
      update_shift <= product_shift;
    end
  end

  // REGRESSOR OPERAND
  // The regressor loads a clock before its product, so a bank write at that clock is forwarded.
  logic        operand_bank;
  logic [2:0]  operand_entry;
  logic [19:0] regressor;

  assign operand_bank = error_hold ? product_bank : next_error_bank;
  assign operand_entry = error_hold ? product_entry + 3'd1 : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regressor <= 20'd0;
    end else if (regressor_load && fill_bank == operand_bank && regressor_entry == operand_entry) begin
      regressor <= read_word;
    end else begin
      regressor <= bank_sample[operand_bank][operand_entry];
    end
  end

  // PRODUCTS
  logic signed [9:0]  error_i;
  logic signed [9:0]  error_q;
  logic signed [9:0]  sample_i;
  logic signed [9:0]  sample_q;
  logic signed [19:0] product_ii;
  logic signed [19:0] product_qq;
  logic signed [19:0] product_qi;
  logic signed [19:0] product_iq;
  logic               product_valid;
  logic [1:0]         product_group_stored;
  logic [2:0]         product_entry_stored;
  logic [3:0]         product_shift_stored;

  assign error_i = error_sample[9:0];
  assign error_q = error_sample[19:10];
  assign sample_i = regressor[9:0];
  assign sample_q = regressor[19:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_qi <= '0;
      product_iq <= '0;
      product_valid <= 1'b0;
      product_group_stored <= 2'd0;
      product_entry_stored <= 3'd0;
      product_shift_stored <= 4'd0;
    end else begin
      product_ii <= 20'(error_i) * 20'(sample_i);
      product_qq <= 20'(error_q) * 20'(sample_q);
      product_qi <= 20'(error_q) * 20'(sample_i);
      product_iq <= 20'(error_i) * 20'(sample_q);
      product_valid <= start || update_active;
      product_group_stored <= product_group;
      product_entry_stored <= product_entry;
      product_shift_stored <= product_shift;
    end
  end

  // COEFFICIENT PRE-READ
  assign select_group = product_group_stored;
  assign select_entry = product_entry_stored;

  // SUMS
  // The rounding constant of rnd(., STEP) is added here, so the next clock only shifts.
  logic signed [21:0] half;
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;
  logic               sum_valid;
  logic [1:0]         sum_group;
  logic [2:0]         sum_entry;
  logic [3:0]         sum_shift;

  assign half = (22'sd1 <<< product_shift_stored) >>> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      sum_valid <= 1'b0;
      sum_group <= 2'd0;
      sum_entry <= 3'd0;
      sum_shift <= 4'd0;
    end else begin
      sum_i <= 22'(product_ii) + 22'(product_qq) + half;
      sum_q <= 22'(product_qi) - 22'(product_iq) + half;
      sum_valid <= product_valid;
      sum_group <= product_group_stored;
      sum_entry <= product_entry_stored;
      sum_shift <= product_shift_stored;
    end
  end

  // ROUNDING SHIFT
  logic signed [21:0] rounded_i;
  logic signed [21:0] rounded_q;

  assign rounded_i = sum_i >>> sum_shift;
  assign rounded_q = sum_q >>> sum_shift;
  assign step_i = rounded_i[20:0];
  assign step_q = rounded_q[20:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_group <= 2'd0;
      write_entry <= 3'd0;
    end else begin
      write_valid <= sum_valid;
      write_group <= sum_group;
      write_entry <= sum_entry;
    end
  end

endmodule
