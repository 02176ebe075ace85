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
  input  logic                  accumulate_first,
  input  logic                  estimate_load,
  output logic [31:0]           est_data,
  output logic                  est_valid
);

  localparam int MACS = (TAPS + 7) / 8;
  localparam int SUM_WIDTH = 35 + $clog2(TAPS);
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) <<< 19;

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

  // The operands load the coefficients as read at the end of cycle 4 + i, and the products follow a clock later.
  logic signed [23:0] operand_coef_i [MACS];
  logic signed [23:0] operand_coef_q [MACS];
  logic signed [9:0]  operand_sample_i [MACS];
  logic signed [9:0]  operand_sample_q [MACS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int mac = 0; mac < MACS; mac++) begin
        operand_coef_i[mac] <= '0;
        operand_coef_q[mac] <= '0;
        operand_sample_i[mac] <= '0;
        operand_sample_q[mac] <= '0;
      end
    end else begin
      for (int mac = 0; mac < MACS; mac++) begin
        operand_coef_i[mac] <= candidate_coef_i[mac][mac_step];
        operand_coef_q[mac] <= candidate_coef_q[mac][mac_step];
        operand_sample_i[mac] <= candidate_sample[mac][mac_step][9:0];
        operand_sample_q[mac] <= candidate_sample[mac][mac_step][19:10];
      end
    end
  end

  // PRODUCTS
  logic signed [33:0] product_ii [MACS];
  logic signed [33:0] product_qq [MACS];
  logic signed [33:0] product_iq [MACS];
  logic signed [33:0] product_qi [MACS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int mac = 0; mac < MACS; mac++) begin
        product_ii[mac] <= '0;
        product_qq[mac] <= '0;
        product_iq[mac] <= '0;
        product_qi[mac] <= '0;
      end
    end else begin
      for (int mac = 0; mac < MACS; mac++) begin
        product_ii[mac] <= 34'(operand_coef_i[mac]) * 34'(operand_sample_i[mac]);
        product_qq[mac] <= 34'(operand_coef_q[mac]) * 34'(operand_sample_q[mac]);
        product_iq[mac] <= 34'(operand_coef_i[mac]) * 34'(operand_sample_q[mac]);
        product_qi[mac] <= 34'(operand_coef_q[mac]) * 34'(operand_sample_i[mac]);
      end
    end
  end

  // ACCUMULATION
  logic signed [SUM_WIDTH-1:0] accumulator_i;
  logic signed [SUM_WIDTH-1:0] accumulator_q;
  logic signed [SUM_WIDTH-1:0] total_i;
  logic signed [SUM_WIDTH-1:0] total_q;

  // The rounding constant of rnd(., 20) seeds the sum.
  always_comb begin
    total_i = accumulate_first ? ROUNDING : accumulator_i;
    total_q = accumulate_first ? ROUNDING : accumulator_q;
    for (int mac = 0; mac < MACS; mac++) begin
      total_i = total_i + SUM_WIDTH'(product_ii[mac]) - SUM_WIDTH'(product_qq[mac]);
      total_q = total_q + SUM_WIDTH'(product_iq[mac]) + SUM_WIDTH'(product_qi[mac]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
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
