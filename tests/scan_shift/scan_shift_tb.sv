// Shifts a pattern through every scan chain of a placed netlist.
module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 1024;

  // CLOCKS AND CONTROLS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #10 clk = ~clk;
  always #10 pclk = ~pclk;

  // DEVICE
  `include "scan_shift_dut.svh"

  // SHIFT
  logic [CHAINS-1:0] pattern [CYCLES];
  int samples;

  initial begin
    $readmemh("pattern.hex", pattern);
    samples = $fopen("samples.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      #5;
      $fwrite(samples, "%0d %h\n", cycle, scan_out);
    end
    $fwrite(samples, "end %0d\n", CYCLES);
    $fclose(samples);
    $finish;
  end

endmodule
