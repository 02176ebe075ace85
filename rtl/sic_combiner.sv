// Two-stage subtraction of the copolar and crosspolar estimates from one received stream.
module sic_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic [2:0]  slot,
  input  logic [23:0] rx_aligned,
  input  logic [31:0] est_west,
  input  logic [31:0] est_east,
  output logic [23:0] y,
  output logic [23:0] y_next
);

  logic signed [16:0] partial_i;
  logic signed [16:0] partial_q;
  logic signed [16:0] station_i;
  logic signed [16:0] station_q;
  logic signed [17:0] clean_i;
  logic signed [17:0] clean_q;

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
    end else if (running && slot == 3'd4) begin
      partial_i <= 17'($signed(rx_aligned[11:0])) - 17'($signed(est_west[15:0]));
      partial_q <= 17'($signed(rx_aligned[23:12])) - 17'($signed(est_west[31:16]));
    end
  end

  // STATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_i <= '0;
      station_q <= '0;
    end else if (running && slot == 3'd5) begin
      station_i <= partial_i;
      station_q <= partial_q;
    end
  end

  // STAGE 2, EAST ESTIMATE
  assign clean_i = 18'(station_i) - 18'($signed(est_east[15:0]));
  assign clean_q = 18'(station_q) - 18'($signed(est_east[31:16]));

  assign y_next = {saturate12(clean_q), saturate12(clean_i)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
    end else if (running && slot == 3'd6) begin
      y <= y_next;
    end
  end

endmodule
