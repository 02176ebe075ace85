// Capture of 256 cleaned samples per polarization, with read-back between writes.
module sic_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic [2:0]  slot,
  input  logic [23:0] y_h,            // loads at clock 7
  input  logic [23:0] y_v,
  input  logic        arm,
  input  logic        read_request,
  input  logic [8:0]  read_address,   // {polarization, word}
  output logic        busy,
  output logic        done,
  output logic        read_ready,
  output logic [31:0] read_data
);

  logic       armed;
  logic       start;
  logic       active;
  logic [7:0] write_address;
  logic       write_now;
  logic       write_slot;
  logic       read_pending;
  logic       read_now;
  logic       read_v;
  logic       loading;

  // WRITE SEQUENCE
  // Arming takes effect with the next y formed after it, and the capture
  // writes that y at clock 8.
  assign write_slot = running && slot == 3'd7;
  assign write_now = write_slot && active;

  assign start = armed && running && slot == 3'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      active <= 1'b0;
      write_address <= 8'd0;
    end else begin
      if (arm) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end
      if (start) begin
        active <= 1'b1;
        write_address <= 8'd0;
      end else if (write_now) begin
        write_address <= write_address + 8'd1;
        if (write_address == 8'd255) begin
          active <= 1'b0;
        end
      end
    end
  end

  assign busy = armed || active;
  assign done = write_now && write_address == 8'd255;

  // READ-BACK
  // Reads never use clock 8 of the frame, the only clock at which the
  // capture writes.
  assign read_now = read_pending && !write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_v <= 1'b0;
      loading <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      if (read_request) begin
        read_pending <= 1'b1;
      end else if (read_now) begin
        read_pending <= 1'b0;
      end
      if (read_now) begin
        read_v <= read_address[8];
      end
      loading <= read_now;
      read_ready <= loading;
    end
  end

  // MEMORIES
  logic [31:0] memory_data [2];

  for (genvar p = 0; p < 2; p++) begin : g_polarization
    logic read_this;

    assign read_this = read_now && read_address[8] == 1'(p);

    sic_sram_256x32 u_sram (
      .clk        (clk),
      .enable     (write_now || read_this),
      .write      (write_now),
      .read       (read_this),
      .address    (write_now ? write_address : read_address[7:0]),
      .write_data ({8'd0, p == 0 ? y_h : y_v}),
      .read_data  (memory_data[p])
    );
  end

  // READ-DATA REGISTER
  always_ff @(posedge clk) begin
    if (loading) begin
      read_data <= memory_data[read_v];
    end
  end

endmodule
