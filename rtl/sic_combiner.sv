// Two-stage subtraction of the copolar and crosspolar estimates from one received stream.
module sic_combiner (
  input  logic        clk,
  input  logic        rst_n,          // stage 1
  input  logic        rst_east_n,     // station and y
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  phase,          // stage 1, west band
  input  logic [7:0]  phase_east,     // station and y
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0] rx_aligned,
  input  logic [31:0] est_west,
  input  logic [31:0] est_east,
  output logic [23:0] y
);

  logic signed [16:0] partial_i;
  logic signed [16:0] partial_q;
  logic signed [16:0] station_i;
  logic signed [16:0] station_q;
  logic signed [15:0] station_est_i;  // east estimate, landed
  logic signed [15:0] station_est_q;

  function automatic logic [11:0] saturate12(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return 12'h7ff;
    end else if (value < -18'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  // STAGE 1, WEST ESTIMATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_i <= '0;
      partial_q <= '0;
    end else if (phase[4]) begin
      partial_i <= 17'($signed(rx_aligned[11:0])) - 17'($signed(est_west[15:0]));
      partial_q <= 17'($signed(rx_aligned[23:12])) - 17'($signed(est_west[31:16]));
    end
  end

  // STATION
  // The partial sums cross the partition cluster and land here with no gate
  // in front, so the station loads in every clock. It takes the partial sum
  // at clock 6 and holds it to clock 13, past the read at clock 7.
  always_ff @(posedge clk or negedge rst_east_n) begin
    if (!rst_east_n) begin
      station_i <= '0;
      station_q <= '0;
    end else begin
      station_i <= partial_i;
      station_q <= partial_q;
    end
  end

  // EAST ESTIMATE
  // The estimate pins are late in the clock, so the estimate lands here
  // before y reads it. The landing register loads in every clock, and y at
  // clock 7 takes the copy of clock 6. The estimate register is held from
  // clock 0 to clock 8, so that copy equals the pins at clock 7.
  always_ff @(posedge clk or negedge rst_east_n) begin
    if (!rst_east_n) begin
      station_est_i <= '0;
      station_est_q <= '0;
    end else begin
      station_est_i <= est_east[15:0];
      station_est_q <= est_east[31:16];
    end
  end

  // STAGE 2
  always_ff @(posedge clk or negedge rst_east_n) begin
    if (!rst_east_n) begin
      y <= '0;
    end else if (phase_east[6]) begin
      y <= {saturate12(18'(station_q) - 18'(station_est_q)),
            saturate12(18'(station_i) - 18'(station_est_i))};
    end
  end

endmodule
