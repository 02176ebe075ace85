// Two-stage synchronizer with asynchronous reset.
module sic_sync #(
  parameter int WIDTH = 1,
  parameter int COPIES = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [WIDTH-1:0]             data_in,
  output logic [COPIES-1:0][WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= '0;
    end else begin
      first_stage <= data_in;
    end
  end

  // SECOND STAGE
  // Each copy loads from the one first stage, so all copies leave reset at
  // the same edge. A copy is placed beside its loads.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data_out[c] <= '0;
      end else begin
        data_out[c] <= first_stage;
      end
    end
  end

endmodule
