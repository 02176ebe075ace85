// Request and acknowledge bridge from the APB domain to the core registers and partitions.
module sic_cfg_bridge (
  // APB side
  input  logic        pclk,
  input  logic        link_rst_n,
  input  logic        start,
  input  logic [11:2] start_address,
  input  logic        start_write,
  input  logic [15:0] start_wdata,
  output logic        link_idle,
  output logic        link_done,
  output logic [31:0] link_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rx_stream_error,
  input  logic        tx_stream_error,
  input  logic        err_stream_error,
  input  logic        est_slot_error,
  input  logic        capture_done,     // from the east band
  input  logic        capture_busy,     // from the east band
  input  logic [31:0] read_bus_data,    // from the east station
  input  logic        read_bus_valid,
  input  logic [23:0] cfg_rdata_hh,
  input  logic [23:0] cfg_rdata_hv,
  output logic [7:0]  align_h,
  output logic [7:0]  align_v,
  output logic [3:0]  err_delay,
  output logic [3:0]  xpic_step,
  output logic        xpic_adapt,
  output logic        xpic_clear,
  output logic        capture_arm,
  output logic        capture_read,
  output logic        tap_read,
  output logic [10:2] east_address,
  output logic [3:0]  cfg_wr,
  output logic [3:0]  cfg_rd,
  output logic [5:0]  cfg_addr,
  output logic [15:0] cfg_wdata
);

  // APB SIDE
  // The request and the acknowledge synchronizer are reset with the core,
  // not by presetn, so that a request in flight completes with the data it
  // was presented with. New data are held only while both lines are low.
  // The request and the held request load from the one start register.
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [11:2] held_address;
  logic        held_write;
  logic [15:0] held_wdata;

  always_ff @(posedge pclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      held_address <= start_address;
      held_write <= start_write;
      held_wdata <= start_wdata;
    end
  end

  sic_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (link_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // The core reset clears both lines between pclk edges, so the APB state
  // reads them through registers.
  always_ff @(posedge pclk) begin
    link_idle <= !request && !acknowledge_sync;
    link_done <= request && acknowledge_sync;
  end

  // CORE SIDE HANDSHAKE
  // Done and Idle differ in one bit, so the core reset cannot pass the
  // state through Issue and load link_rdata while the APB side takes an
  // acknowledged read. Synthesis must keep this encoding.
  typedef enum logic [1:0] {
    Idle  = 2'b00,
    Issue = 2'b01,
    Wait  = 2'b11,
    Done  = 2'b10
  } state_t;

  (* fsm_encoding = "none" *)
  state_t      state;
  logic        request_sync;
  logic [11:2] address;
  logic        write;
  logic [15:0] wdata;
  logic [1:0]  wait_count;
  logic        wait_done;

  sic_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The held request is stable from the rise of request_sync until the
  // acknowledge has gone round, so it is taken over here once.
  always_ff @(posedge clk) begin
    if (state == Idle && request_sync) begin
      address <= held_address;
      write <= held_write;
      wdata <= held_wdata;
    end
  end

  // DECODE
  logic       path_space;
  logic       capture_space;
  logic       tap_space;
  logic [1:0] path;
  logic       issue;
  logic       store;
  logic       store_ctrl;
  logic       store_align_h;
  logic       store_align_v;
  logic       store_err_delay;
  logic       store_xpic_step;
  logic       store_status;

  assign path_space = address[11:10] == 2'b01;
  assign capture_space = address[11];
  assign tap_space = address[11:7] == 5'b00010;
  assign path = address[9:8];
  assign issue = state == Issue;
  assign store = issue && write;
  assign store_ctrl = store && address[11:2] == 10'd1;
  assign store_align_h = store && address[11:2] == 10'd2;
  assign store_align_v = store && address[11:2] == 10'd3;
  assign store_err_delay = store && address[11:2] == 10'd4;
  assign store_xpic_step = store && address[11:2] == 10'd5;
  assign store_status = store && address[11:2] == 10'd6;

  // LANDING
  // The east band's busy, done and read bus cross the partition cluster and
  // land here with no gate in front. Busy and done land in the same clock.
  logic        landed_capture_busy;
  logic        landed_capture_done;
  logic        landed_read_valid;
  logic [31:0] landed_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed_capture_busy <= 1'b0;
      landed_capture_done <= 1'b0;
      landed_read_valid <= 1'b0;
    end else begin
      landed_capture_busy <= capture_busy;
      landed_capture_done <= capture_done;
      landed_read_valid <= read_bus_valid;
    end
  end

  always_ff @(posedge clk) begin
    landed_read_data <= read_bus_data;
  end

  // A CAPTURE write while a capture runs is ignored.
  logic arm;

  assign arm = store_ctrl && wdata[2] && !landed_capture_busy;

  // SEQUENCE
  // A west partition access waits until the partition has applied the write
  // or its read data has reached the entry registers, three clocks after the
  // strobe. An east partition write has been applied by then too, one clock
  // later through the east station. A read of the east band (VH, VV, XPIC
  // taps, capture memories) waits for its data to land from the read bus.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      acknowledge <= 1'b0;
      wait_count <= 2'd0;
    end else begin
      case (state)
        Idle: begin
          if (request_sync) begin
            state <= Issue;
          end
        end
        Issue: begin
          wait_count <= 2'd0;
          if (path_space || (!write && (capture_space || tap_space))) begin
            state <= Wait;
          end else begin
            state <= Done;
            acknowledge <= 1'b1;
          end
        end
        Wait: begin
          wait_count <= wait_count + 2'd1;
          if (wait_done) begin
            state <= Done;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= Idle;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  logic east_read;

  assign east_read = !write && ((path_space && path[1]) || tap_space || capture_space);
  assign wait_done = east_read ? landed_read_valid : wait_count == 2'd3;

  // FORWARDING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr <= 4'd0;
      cfg_rd <= 4'd0;
      capture_read <= 1'b0;
      tap_read <= 1'b0;
      capture_arm <= 1'b0;
      xpic_clear <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        cfg_wr[p] <= issue && write && path_space && path == 2'(p);
        cfg_rd[p] <= issue && !write && path_space && path == 2'(p);
      end
      capture_read <= issue && !write && capture_space;
      tap_read <= issue && !write && tap_space;
      capture_arm <= arm;
      xpic_clear <= store_ctrl && wdata[1];
    end
  end

  // The partitions and the east station take the address and data from
  // copies loaded every clock, so that the load enable of the held request
  // stays inside the bridge. The copies are one clock behind and change
  // together with the strobes.
  logic [10:2] forward_address;
  logic [15:0] forward_wdata;

  always_ff @(posedge clk) begin
    forward_address <= address[10:2];
    forward_wdata <= wdata;
  end

  assign cfg_addr = forward_address[7:2];
  assign cfg_wdata = forward_wdata;
  assign east_address = forward_address;

  // CONFIGURATION REGISTERS
  // The gates stay open during reset, as on the XPIC taps.
  logic align_h_clk;
  logic align_v_clk;
  logic err_delay_clk;
  logic xpic_step_clk;

  sic_clock_gate u_align_h_gate (
    .clk         (clk),
    .enable      (!rst_n || store_align_h),
    .test_enable (test_mode),
    .gated_clk   (align_h_clk)
  );

  sic_clock_gate u_align_v_gate (
    .clk         (clk),
    .enable      (!rst_n || store_align_v),
    .test_enable (test_mode),
    .gated_clk   (align_v_clk)
  );

  sic_clock_gate u_err_delay_gate (
    .clk         (clk),
    .enable      (!rst_n || store_err_delay),
    .test_enable (test_mode),
    .gated_clk   (err_delay_clk)
  );

  sic_clock_gate u_xpic_step_gate (
    .clk         (clk),
    .enable      (!rst_n || store_xpic_step),
    .test_enable (test_mode),
    .gated_clk   (xpic_step_clk)
  );

  always_ff @(posedge align_h_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_h <= 8'd0;
    end else begin
      align_h <= wdata[7:0];
    end
  end

  always_ff @(posedge align_v_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_v <= 8'd0;
    end else begin
      align_v <= wdata[7:0];
    end
  end

  always_ff @(posedge err_delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_delay <= 4'd0;
    end else begin
      err_delay <= wdata[3:0];
    end
  end

  always_ff @(posedge xpic_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      xpic_step <= 4'd0;
    end else begin
      xpic_step <= wdata[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xpic_adapt <= 1'b0;
    end else if (store_ctrl) begin
      xpic_adapt <= wdata[0];
    end
  end

  // STATUS
  // A new event wins over a write-one-to-clear in the same clock. Arming a
  // capture clears CAPTURE_DONE.
  logic [4:0] status;
  logic [4:0] status_set;
  logic [4:0] status_clear;

  assign status_set = {landed_capture_done, est_slot_error, err_stream_error, tx_stream_error, rx_stream_error};
  assign status_clear = (store_status ? wdata[4:0] : 5'd0) | {arm, 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 5'd0;
    end else begin
      status <= status_set | (status & ~status_clear);
    end
  end

  // READ DATA ENTRY
  // The west partitions' read data are taken into registers with no gate in
  // front and selected a clock later.
  logic [23:0] path_entry [2];

  always_ff @(posedge clk) begin
    path_entry[0] <= cfg_rdata_hh;
    path_entry[1] <= cfg_rdata_hv;
  end

  // READ DATA
  logic [23:0] path_rdata;
  logic [31:0] remote_rdata;
  logic [31:0] top_rdata;

  assign path_rdata = path_entry[path[0]];
  assign remote_rdata = east_read ? landed_read_data : {{8{path_rdata[23]}}, path_rdata};

  always_comb begin
    case (address[11:2])
      10'd1: top_rdata = {29'd0, landed_capture_busy, 1'b0, xpic_adapt};
      10'd2: top_rdata = {24'd0, align_h};
      10'd3: top_rdata = {24'd0, align_v};
      10'd4: top_rdata = {28'd0, err_delay};
      10'd5: top_rdata = {28'd0, xpic_step};
      10'd6: top_rdata = {27'd0, status};
      default: top_rdata = 32'd0;
    endcase
  end

  // The read data keep no reset. The APB side takes them only after the
  // acknowledge has crossed.
  always_ff @(posedge clk) begin
    if (issue && !write) begin
      link_rdata <= top_rdata;
    end else if (state == Wait && wait_done && !write) begin
      link_rdata <= remote_rdata;
    end
  end

endmodule
