// Error pin register and the station that feeds the four partitions.
module sic_err_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  phase,           // east copy of the frame phase
  input  logic        err_valid,
  input  logic [39:0] err_data,
  output logic        pin_seen,        // every sampled err_valid, for the stream check
  output logic        pin_valid,       // accepted errors only
  output logic [39:0] pin_data,
  output logic        station_valid,
  output logic [19:0] station_h,
  output logic [19:0] station_v
);

  logic [3:0] since_accepted;
  logic       running;

  assign running = |phase;

  // PIN REGISTER
  // Nothing may sit between the pins and these flops, because the error
  // arrives with only 35% of the period left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_seen <= 1'b0;
      pin_data <= '0;
    end else begin
      pin_seen <= err_valid;
      pin_data <= err_data;
    end
  end

  // ACCEPTANCE
  // An error less than 8 clocks after the last accepted one, or one before
  // frame 0, is dropped here, because the update multipliers are still busy.
  assign pin_valid = pin_seen && running && since_accepted == 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_accepted <= 4'd8;
    end else if (pin_valid) begin
      since_accepted <= 4'd1;
    end else if (since_accepted != 4'd8) begin
      since_accepted <= since_accepted + 4'd1;
    end
  end

  // STATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
      station_h <= '0;
      station_v <= '0;
    end else begin
      station_valid <= pin_valid;
      if (pin_valid) begin
        station_h <= pin_data[19:0];
        station_v <= pin_data[39:20];
      end
    end
  end

endmodule
