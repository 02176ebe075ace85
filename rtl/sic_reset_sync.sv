// Reset release synchronizer with a copy of its output for each group of
// loads. Two flip-flops, each of which feeds the next flip-flop and nothing
// else, synchronize the release. The synchronized reset then clears a
// third register per group, which loads a constant 1, so that every copy
// leaves reset at the same edge, one clock after the second stage, and no
// copy depends on how another resolved a metastable first stage. The copies
// are equal, and synthesis merges equal registers, so each copy is kept:
// one register would drive every group, and its net would cross between
// the bands that the copies serve. test_mode bypasses the synchronizer for
// the copies' reset as for every other register, so that scan controls it.
module sic_reset_sync #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] data_out
);

  logic first_stage;
  logic second_stage;
  logic sync_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign sync_rst_n = test_mode ? rst_n : second_stage;

  // COPIES
  // Each copy is cleared by the synchronized reset and so is an ordinary
  // register of the clk domain, asserted with rst_n through the second stage.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge sync_rst_n) begin
      if (!sync_rst_n) begin
        data_out[c] <= 1'b0;
      end else begin
        data_out[c] <= 1'b1;
      end
    end
  end

endmodule
