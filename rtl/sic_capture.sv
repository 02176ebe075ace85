// Capture of 256 cleaned samples per polarization, with read-back between writes.
module sic_capture (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  phase,          // east copy of the frame phase
  /* verilator lint_on UNUSEDSIGNAL */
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
  logic       last_write;
  logic       write_slot;
  logic       read_pending;
  logic       read_now;
  logic       read_v;
  logic       loading;

  // WRITE SEQUENCE
  // Arming takes effect with the next y formed after it, and the capture
  // writes that y at clock 8.
  assign write_slot = phase[7];
  assign write_now = write_slot && active;
  assign last_write = write_now && write_address == 8'd255;

  assign start = armed && phase[6];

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
        if (last_write) begin
          active <= 1'b0;
        end
      end
    end
  end

  // DONE AND BUSY
  // Both leave as flops, because the bridge sits at the far end of the die.
  // Busy covers the clock in which done is high, so that an arm in that
  // clock is ignored rather than clearing CAPTURE_DONE before it is set.
  logic armed_next;
  logic active_next;

  assign armed_next = arm || (armed && !start);
  assign active_next = start || (active && !last_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      done <= last_write;
      busy <= armed_next || active_next || last_write;
    end
  end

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
