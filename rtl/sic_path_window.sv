// Filter window that shifts in one history word per sample.
module sic_path_window #(
  parameter int TAPS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  shift,
  input  logic [19:0]           read_word,
  output logic [TAPS-1:0][19:0] window
);

  logic window_clock;

  sic_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= {window[TAPS-2:0], read_word};
    end
  end

endmodule
