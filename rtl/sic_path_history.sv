// Reference history in SRAM with its read-data register.
module sic_path_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] ref_data,
  input  logic        ref_valid,
  input  logic        sram_enable,
  input  logic        sram_write,
  input  logic        sram_read,
  input  logic [7:0]  sram_address,
  input  logic        read_valid,
  output logic [19:0] read_word
);

  // PORT REGISTER
  logic [19:0] ref_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_sample <= 20'd0;
    end else if (ref_valid) begin
      ref_sample <= ref_data;
    end
  end

  // SRAM
  logic [31:0] sram_read_data;
  logic [19:0] read_data;

  sic_sram_256x32 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data ({12'd0, ref_sample}),
    .read_data  (sram_read_data)
  );

  // The read-data register sits at the SRAM pins with nothing in front, so masking follows it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 20'd0;
    end else begin
      read_data <= sram_read_data[19:0];
    end
  end

  assign read_word = read_valid ? read_data : 20'd0;

endmodule
