// Time-multiplexed complex filter that forms the path estimate.
module sic_path_fir #(
  parameter int TAPS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TAPS-1:0][19:0] window,
  input  logic                  window_shift,
  input  logic [19:0]           read_word,
  input  logic [TAPS-1:0][23:0] coef_i,
  input  logic [TAPS-1:0][23:0] coef_q,
  input  logic                  clear,
  input  logic [TAPS-1:0]       tap_written,
  input  logic [23:0]           written_i,
  input  logic [23:0]           written_q,
  input  logic [2:0]            operand_step,
  input  logic                  frame_start,
  input  logic                  accumulate_last,
  input  logic                  estimate_load,
  output logic [31:0]           est_data,
  output logic                  est_valid
);

  localparam int MACS = (TAPS + 7) / 8;
  localparam int SUM_WIDTH = 35 + $clog2(TAPS);
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) <<< 19;

  // MULTIPLIER HALVES
  function automatic logic signed [21:0] multiply_half(input logic signed [12:0] coefficient_part, input logic signed [9:0] sample);
    return 22'(coefficient_part) * 22'(sample);
  endfunction

  // STEP SELECT
  logic [7:0] step_select_stored;
  logic [7:0] step_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_select_stored <= 8'b0001_0000;
    end else begin
      step_select_stored <= 8'd1 << operand_step;
    end
  end

  // A frame start restarts the counter at 1, so the next products are those of step 5.
  assign step_select = frame_start ? 8'b0010_0000 : step_select_stored;

  // OPERAND SELECTION
  logic [MACS-1:0][23:0] picked_i;
  logic [MACS-1:0][23:0] picked_q;
  logic [MACS-1:0]       picked_written;
  logic [MACS-1:0][19:0] picked_sample;
  logic [MACS-1:0][19:0] shifted_sample;

  always_comb begin
    picked_i = '0;
    picked_q = '0;
    picked_written = '0;
    picked_sample = '0;
    shifted_sample = '0;
    for (int mac = 0; mac < MACS; mac++) begin
      for (int step = 0; step < 8; step++) begin
        if (MACS * step + mac < TAPS) begin
          picked_i[mac] = picked_i[mac] | (coef_i[MACS * step + mac] & {24{step_select[step]}});
          picked_q[mac] = picked_q[mac] | (coef_q[MACS * step + mac] & {24{step_select[step]}});
          picked_written[mac] = picked_written[mac] | (tap_written[MACS * step + mac] & step_select[step]);
          picked_sample[mac] = picked_sample[mac] | (window[MACS * step + mac] & {20{step_select[step]}});
        end
      end
    end
    for (int step = 0; step < 8; step++) begin
      if (step == 0) begin
        shifted_sample[0] = shifted_sample[0] | (read_word & {20{step_select[0]}});
      end else if (MACS * step < TAPS) begin
        shifted_sample[0] = shifted_sample[0] | (window[MACS * step - 1] & {20{step_select[step]}});
      end
    end
    for (int mac = 1; mac < MACS; mac++) begin
      shifted_sample[mac] = picked_sample[mac - 1];
    end
  end

  // OPERAND REGISTERS
  // The operands load a clock before their products, so a coefficient write, a clear or a
  // window shift at that clock is forwarded.
  logic [MACS-1:0][23:0] operand_i;
  logic [MACS-1:0][23:0] operand_q;
  logic [MACS-1:0][19:0] operand_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i <= '0;
      operand_q <= '0;
      operand_sample <= '0;
    end else begin
      for (int mac = 0; mac < MACS; mac++) begin
        if (clear) begin
          operand_i[mac] <= '0;
          operand_q[mac] <= '0;
        end else if (picked_written[mac]) begin
          operand_i[mac] <= written_i;
          operand_q[mac] <= written_q;
        end else begin
          operand_i[mac] <= picked_i[mac];
          operand_q[mac] <= picked_q[mac];
        end
        operand_sample[mac] <= window_shift ? shifted_sample[mac] : picked_sample[mac];
      end
    end
  end

  // PARTIAL PRODUCTS
  // Each coefficient is split into 12-bit halves so that the multiply fits in one clock.
  logic signed [12:0] low_i [MACS];
  logic signed [12:0] high_i [MACS];
  logic signed [12:0] low_q [MACS];
  logic signed [12:0] high_q [MACS];
  logic signed [9:0]  sample_i [MACS];
  logic signed [9:0]  sample_q [MACS];

  always_comb begin
    for (int mac = 0; mac < MACS; mac++) begin
      low_i[mac] = {1'b0, operand_i[mac][11:0]};
      high_i[mac] = {operand_i[mac][23], operand_i[mac][23:12]};
      low_q[mac] = {1'b0, operand_q[mac][11:0]};
      high_q[mac] = {operand_q[mac][23], operand_q[mac][23:12]};
      sample_i[mac] = operand_sample[mac][9:0];
      sample_q[mac] = operand_sample[mac][19:10];
    end
  end

  logic signed [21:0] partial_ii_low [MACS];
  logic signed [21:0] partial_ii_high [MACS];
  logic signed [21:0] partial_qq_low [MACS];
  logic signed [21:0] partial_qq_high [MACS];
  logic signed [21:0] partial_iq_low [MACS];
  logic signed [21:0] partial_iq_high [MACS];
  logic signed [21:0] partial_qi_low [MACS];
  logic signed [21:0] partial_qi_high [MACS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int mac = 0; mac < MACS; mac++) begin
        partial_ii_low[mac] <= '0;
        partial_ii_high[mac] <= '0;
        partial_qq_low[mac] <= '0;
        partial_qq_high[mac] <= '0;
        partial_iq_low[mac] <= '0;
        partial_iq_high[mac] <= '0;
        partial_qi_low[mac] <= '0;
        partial_qi_high[mac] <= '0;
      end
    end else begin
      for (int mac = 0; mac < MACS; mac++) begin
        partial_ii_low[mac] <= multiply_half(low_i[mac], sample_i[mac]);
        partial_ii_high[mac] <= multiply_half(high_i[mac], sample_i[mac]);
        partial_qq_low[mac] <= multiply_half(low_q[mac], sample_q[mac]);
        partial_qq_high[mac] <= multiply_half(high_q[mac], sample_q[mac]);
        partial_iq_low[mac] <= multiply_half(low_i[mac], sample_q[mac]);
        partial_iq_high[mac] <= multiply_half(high_i[mac], sample_q[mac]);
        partial_qi_low[mac] <= multiply_half(low_q[mac], sample_i[mac]);
        partial_qi_high[mac] <= multiply_half(high_q[mac], sample_i[mac]);
      end
    end
  end

  // PRODUCT SUMS
  localparam int PART_WIDTH = 23 + $clog2(MACS);

  logic signed [PART_WIDTH-1:0] high_part_i;
  logic signed [PART_WIDTH-1:0] high_part_q;
  logic signed [PART_WIDTH-1:0] low_part_i;
  logic signed [PART_WIDTH-1:0] low_part_q;
  logic signed [PART_WIDTH-1:0] high_sum_i;
  logic signed [PART_WIDTH-1:0] high_sum_q;
  logic signed [PART_WIDTH-1:0] low_sum_i;
  logic signed [PART_WIDTH-1:0] low_sum_q;

  always_comb begin
    high_part_i = '0;
    high_part_q = '0;
    low_part_i = '0;
    low_part_q = '0;
    for (int mac = 0; mac < MACS; mac++) begin
      high_part_i = high_part_i + PART_WIDTH'(partial_ii_high[mac]) - PART_WIDTH'(partial_qq_high[mac]);
      high_part_q = high_part_q + PART_WIDTH'(partial_iq_high[mac]) + PART_WIDTH'(partial_qi_high[mac]);
      low_part_i = low_part_i + PART_WIDTH'(partial_ii_low[mac]) - PART_WIDTH'(partial_qq_low[mac]);
      low_part_q = low_part_q + PART_WIDTH'(partial_iq_low[mac]) + PART_WIDTH'(partial_qi_low[mac]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_sum_i <= '0;
      high_sum_q <= '0;
      low_sum_i <= '0;
      low_sum_q <= '0;
    end else begin
      high_sum_i <= high_part_i;
      high_sum_q <= high_part_q;
      low_sum_i <= low_part_i;
      low_sum_q <= low_part_q;
    end
  end

  // ACCUMULATION
  logic signed [SUM_WIDTH-1:0] accumulator_i;
  logic signed [SUM_WIDTH-1:0] accumulator_q;
  logic signed [SUM_WIDTH-1:0] product_sum_i;
  logic signed [SUM_WIDTH-1:0] product_sum_q;
  logic signed [SUM_WIDTH-1:0] total_i;
  logic signed [SUM_WIDTH-1:0] total_q;

  assign product_sum_i = SUM_WIDTH'($signed({high_sum_i, 12'd0})) + SUM_WIDTH'(low_sum_i);
  assign product_sum_q = SUM_WIDTH'($signed({high_sum_q, 12'd0})) + SUM_WIDTH'(low_sum_q);
  assign total_i = accumulator_i + product_sum_i;
  assign total_q = accumulator_q + product_sum_q;

  // The rounding constant of rnd(., 20) seeds the sum at the clock that takes the last step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= ROUNDING;
      accumulator_q <= ROUNDING;
    end else if (accumulate_last) begin
      accumulator_i <= ROUNDING;
      accumulator_q <= ROUNDING;
    end else begin
      accumulator_i <= total_i;
      accumulator_q <= total_q;
    end
  end

  // ESTIMATE
  // The products that reach the adder in the estimate's clock are those of step 7. With fewer
  // than 8 steps that step is empty, so the estimate is taken from the accumulator alone.
  localparam int STEPS = (TAPS + MACS - 1) / MACS;

  logic signed [SUM_WIDTH-1:0] estimate_i;
  logic signed [SUM_WIDTH-1:0] estimate_q;

  assign estimate_i = STEPS < 8 ? accumulator_i : total_i;
  assign estimate_q = STEPS < 8 ? accumulator_q : total_q;

  function automatic logic [15:0] saturate(input logic [SUM_WIDTH-21:0] value);
    if (value[SUM_WIDTH-21:15] == '0 || value[SUM_WIDTH-21:15] == '1) begin
      return value[15:0];
    end
    return value[SUM_WIDTH-21] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_data <= 32'd0;
      est_valid <= 1'b0;
    end else begin
      est_valid <= estimate_load;
      if (estimate_load) begin
        est_data <= {saturate(estimate_q[SUM_WIDTH-1:20]), saturate(estimate_i[SUM_WIDTH-1:20])};
      end
    end
  end

endmodule
