// Time-multiplexed complex filter that forms the path estimate.
module sic_path_fir #(
  parameter int TAPS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TAPS-1:0][19:0] window,
  input  logic [TAPS-1:0][23:0] coef_i,
  input  logic [TAPS-1:0][23:0] coef_q,
  input  logic [2:0]            mac_step,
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

  // OPERAND SELECTION
  logic [MACS-1:0][7:0][23:0] candidate_coef_i;
  logic [MACS-1:0][7:0][23:0] candidate_coef_q;
  logic [MACS-1:0][7:0][19:0] candidate_sample;

  for (genvar mac = 0; mac < MACS; mac++) begin : g_mac
    for (genvar step = 0; step < 8; step++) begin : g_step
      if (MACS * step + mac < TAPS) begin : g_tap
        assign candidate_coef_i[mac][step] = coef_i[MACS * step + mac];
        assign candidate_coef_q[mac][step] = coef_q[MACS * step + mac];
        assign candidate_sample[mac][step] = window[MACS * step + mac];
      end else begin : g_absent
        assign candidate_coef_i[mac][step] = '0;
        assign candidate_coef_q[mac][step] = '0;
        assign candidate_sample[mac][step] = '0;
      end
    end
  end

  // PARTIAL PRODUCTS
  // Each coefficient is split into 12-bit halves so that the multiply fits in the cycle that reads it.
  logic signed [12:0] low_i [MACS];
  logic signed [12:0] high_i [MACS];
  logic signed [12:0] low_q [MACS];
  logic signed [12:0] high_q [MACS];
  logic signed [9:0]  sample_i [MACS];
  logic signed [9:0]  sample_q [MACS];

  always_comb begin
    for (int mac = 0; mac < MACS; mac++) begin
      low_i[mac] = {1'b0, candidate_coef_i[mac][mac_step][11:0]};
      high_i[mac] = {candidate_coef_i[mac][mac_step][23], candidate_coef_i[mac][mac_step][23:12]};
      low_q[mac] = {1'b0, candidate_coef_q[mac][mac_step][11:0]};
      high_q[mac] = {candidate_coef_q[mac][mac_step][23], candidate_coef_q[mac][mac_step][23:12]};
      sample_i[mac] = candidate_sample[mac][mac_step][9:0];
      sample_q[mac] = candidate_sample[mac][mac_step][19:10];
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
  logic signed [SUM_WIDTH-1:0] product_sum_i;
  logic signed [SUM_WIDTH-1:0] product_sum_q;
  logic signed [SUM_WIDTH-1:0] high_sum_i;
  logic signed [SUM_WIDTH-1:0] high_sum_q;
  logic signed [SUM_WIDTH-1:0] low_sum_i;
  logic signed [SUM_WIDTH-1:0] low_sum_q;

  always_comb begin
    high_sum_i = '0;
    high_sum_q = '0;
    low_sum_i = '0;
    low_sum_q = '0;
    for (int mac = 0; mac < MACS; mac++) begin
      high_sum_i = high_sum_i + SUM_WIDTH'(partial_ii_high[mac]) - SUM_WIDTH'(partial_qq_high[mac]);
      high_sum_q = high_sum_q + SUM_WIDTH'(partial_iq_high[mac]) + SUM_WIDTH'(partial_qi_high[mac]);
      low_sum_i = low_sum_i + SUM_WIDTH'(partial_ii_low[mac]) - SUM_WIDTH'(partial_qq_low[mac]);
      low_sum_q = low_sum_q + SUM_WIDTH'(partial_iq_low[mac]) + SUM_WIDTH'(partial_qi_low[mac]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum_i <= '0;
      product_sum_q <= '0;
    end else begin
      product_sum_i <= (high_sum_i <<< 12) + low_sum_i;
      product_sum_q <= (high_sum_q <<< 12) + low_sum_q;
    end
  end

  // ACCUMULATION
  logic signed [SUM_WIDTH-1:0] accumulator_i;
  logic signed [SUM_WIDTH-1:0] accumulator_q;
  logic signed [SUM_WIDTH-1:0] total_i;
  logic signed [SUM_WIDTH-1:0] total_q;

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
        est_data <= {saturate(total_q[SUM_WIDTH-1:20]), saturate(total_i[SUM_WIDTH-1:20])};
      end
    end
  end

endmodule
