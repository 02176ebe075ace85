// Reset release synchronizer with a second-stage copy for each group of
// loads. The copies are equal, and synthesis merges equal registers, so
// each copy is kept: one register would drive every group, and its net
// would cross between the bands that the copies serve.
module sic_reset_sync #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] data_out
);

  logic first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  // SECOND STAGE
  // Each copy loads from the one first stage, so all copies leave reset at
  // the same edge.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data_out[c] <= 1'b0;
      end else begin
        data_out[c] <= first_stage;
      end
    end
  end

endmodule
