// Sample frame, stream checks, TX retiming and estimate slot check.
module sic_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_in_valid,
  input  logic        tx_ref_valid,
  input  logic [39:0] tx_ref_data,
  input  logic        err_pin_valid,
  input  logic [3:0]  est_valid,
  output logic        running,
  output logic [2:0]  slot,        // last clock of the frame, modulo 8
  output logic        ref_valid,
  output logic [19:0] ref_h,
  output logic [19:0] ref_v,
  output logic        rx_stream_error,
  output logic        tx_stream_error,
  output logic        err_stream_error,
  output logic        est_slot_error
);

  logic        frame_start;
  logic        rx_pin_valid;
  logic        tx_pin_valid;
  logic [39:0] tx_pin_data;

  // FRAME COUNTER
  // Clock 1 is the edge at which the RX pin register takes rx_in_valid, so
  // the pin itself must start the frame and load the TX retiming register.
  assign frame_start = rx_in_valid || (running && slot == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= 3'd0;
    end else begin
      if (rx_in_valid) begin
        running <= 1'b1;
        slot <= 3'd1;
      end else if (running) begin
        slot <= slot + 3'd1;
      end
    end
  end

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_pin_valid <= 1'b0;
      tx_pin_valid <= 1'b0;
      tx_pin_data <= '0;
    end else begin
      rx_pin_valid <= rx_in_valid;
      tx_pin_valid <= tx_ref_valid;
      if (tx_ref_valid) begin
        tx_pin_data <= tx_ref_data;
      end
    end
  end

  // TX RETIMING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_h <= '0;
      ref_v <= '0;
    end else begin
      ref_valid <= frame_start;
      if (frame_start) begin
        ref_h <= tx_pin_data[19:0];
        ref_v <= tx_pin_data[39:20];
      end
    end
  end

  // STREAM CHECKS
  // Each stream expects its next valid exactly 8 clocks after the last one.
  // The gap counter stops at 9 so that a long pause is never taken for 8.
  logic [2:0] stream_valid;
  logic [2:0] stream_seen;
  logic [3:0] stream_gap [3];
  logic [2:0] stream_error;

  assign stream_valid = {err_pin_valid, tx_pin_valid, rx_pin_valid};

  for (genvar s = 0; s < 3; s++) begin : g_stream
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_seen[s] <= 1'b0;
        stream_gap[s] <= 4'd0;
      end else if (stream_valid[s]) begin
        stream_seen[s] <= 1'b1;
        stream_gap[s] <= 4'd1;
      end else if (stream_gap[s] != 4'd9) begin
        stream_gap[s] <= stream_gap[s] + 4'd1;
      end
    end

    assign stream_error[s] = stream_seen[s] && (stream_valid[s] ? stream_gap[s] != 4'd8 : stream_gap[s] == 4'd8);
  end

  assign rx_stream_error = stream_error[0];
  assign tx_stream_error = stream_error[1];
  assign err_stream_error = stream_error[2];

  // ESTIMATE SLOT
  // Every estimate must come in the cycle after clock 0 of the frame.
  assign est_slot_error = |est_valid && !(running && slot == 3'd0);

endmodule
