// Received-stream alignment through one history SRAM per polarization.
module sic_rx_align (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  phase,          // only some clocks are used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rx_in_valid,
  input  logic [47:0] rx_in_data,
  input  logic [7:0]  align_h,
  input  logic [7:0]  align_v,
  output logic [23:0] rx_aligned_h,
  output logic [23:0] rx_aligned_v
);

  logic [47:0] pin_data;
  logic        write_now;
  logic        read_now;
  logic        register_now;
  logic [7:0]  write_pointer;
  logic        filled;             // all 256 words written since reset

  // PIN REGISTER
  // A missing valid leaves the last captured sample in place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
    end else if (rx_in_valid) begin
      pin_data <= rx_in_data;
    end
  end

  // SCHEDULE
  assign write_now = phase[1];
  assign read_now = phase[2];
  assign register_now = phase[3];

  // The pointer steps with the write, which every frame makes at clock 2
  // even when a restart cuts it short after that clock, so the pointer
  // follows the frame count and frame n writes address n mod 256. The read
  // at clock 3 of frame n finds the pointer at n + 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      filled <= 1'b0;
    end else if (write_now) begin
      write_pointer <= write_pointer + 8'd1;
      if (write_pointer == 8'd255) begin
        filled <= 1'b1;
      end
    end
  end

  // MEMORIES
  logic [7:0]  align [2];
  logic [23:0] aligned [2];

  assign align[0] = align_h;
  assign align[1] = align_v;

  for (genvar p = 0; p < 2; p++) begin : g_polarization
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] read_data;       // bits 31:24 are written as zero
    /* verilator lint_on UNUSEDSIGNAL */
    logic        read_written;
    logic        data_written;
    logic [23:0] data;

    sic_sram_256x32 u_sram (
      .clk        (clk),
      .enable     (write_now || read_now),
      .write      (write_now),
      .read       (read_now),
      .address    (write_now ? write_pointer : write_pointer - 8'd1 - align[p]),
      .write_data ({8'd0, pin_data[24*p +: 24]}),
      .read_data  (read_data)
    );

    // Words not yet written since reset read as zero.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_written <= 1'b0;
      end else if (read_now) begin
        read_written <= filled || align[p] < write_pointer;
      end
    end

    // READ-DATA REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data_written <= 1'b0;
        data <= '0;
      end else if (register_now) begin
        data_written <= read_written;
        data <= read_data[23:0];
      end
    end

    assign aligned[p] = data_written ? data : 24'd0;
  end

  assign rx_aligned_h = aligned[0];
  assign rx_aligned_v = aligned[1];

endmodule
