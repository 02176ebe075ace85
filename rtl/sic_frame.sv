// Sample frame, stream checks, TX retiming and estimate slot check.
module sic_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_east_n,  // phase_east ring
  input  logic        rx_in_valid,
  input  logic        tx_ref_valid,
  input  logic [39:0] tx_ref_data,
  input  logic        err_pin_valid,  // from the east band
  input  logic [3:0]  est_valid,      // 3:2 from the east band
  output logic [7:0]  phase,       // running && slot == k, registered
  output logic [7:0]  phase_east,  // copy of phase for the east band
  output logic        ref_valid,
  output logic [19:0] ref_h,
  output logic [19:0] ref_v,
  output logic        rx_stream_error,
  output logic        tx_stream_error,
  output logic        err_stream_error,
  output logic        est_slot_error
);

  logic        frame_start;
  logic        running;
  logic [2:0]  slot;               // last clock of the frame, modulo 8
  logic        rx_pin_valid;
  logic        tx_pin_valid;
  logic [39:0] tx_pin_data;

  // FRAME COUNTER
  // Clock 1 is the edge at which the RX pin register takes rx_in_valid, so
  // the pin itself must start the frame and load the TX retiming register.
  assign frame_start = rx_in_valid || phase[0];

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

  // PHASE DECODE
  // Every slot enable is a flop loaded with the decode of the next slot, so
  // that no counter is decoded across the die.
  logic [2:0] slot_next;
  logic       running_next;

  assign running_next = running || rx_in_valid;
  assign slot_next = rx_in_valid ? 3'd1 : running ? slot + 3'd1 : slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 8'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        phase[k] <= running_next && slot_next == 3'(k);
      end
    end
  end

  // EAST PHASE
  // The east band takes its enables from a second copy, kept as a ring that
  // needs nothing but rx_in_valid, so that only the pin crosses the die and
  // the flops can sit with the XPIC. It holds the same value as phase in
  // every clock.
  always_ff @(posedge clk or negedge rst_east_n) begin
    if (!rst_east_n) begin
      phase_east <= 8'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (k == 1) begin
          phase_east[k] <= rx_in_valid || phase_east[0];
        end else begin
          phase_east[k] <= !rx_in_valid && phase_east[(k + 7) % 8];
        end
      end
    end
  end

  // PIN AND LANDING REGISTERS
  // The error pin's valid and the east partitions' est_valid cross the
  // partition cluster and land here with no gate in front.
  logic       landed_err_seen;
  logic [1:0] landed_est_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_pin_valid <= 1'b0;
      tx_pin_valid <= 1'b0;
      tx_pin_data <= '0;
      landed_err_seen <= 1'b0;
      landed_est_valid <= 2'd0;
    end else begin
      landed_err_seen <= err_pin_valid;
      landed_est_valid <= est_valid[3:2];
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

  assign stream_valid = {landed_err_seen, tx_pin_valid, rx_pin_valid};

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
  // Every estimate must come in the cycle after clock 0 of the frame. The
  // landed east bits come a clock later and are checked against clock 1.
  assign est_slot_error = (|est_valid[1:0] && !phase[0]) || (|landed_est_valid && !phase[1]);

endmodule
