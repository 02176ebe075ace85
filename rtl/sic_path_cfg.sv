// Configuration registers and read-back of the partition.
module sic_path_cfg #(
  parameter int TAPS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  cfg_wr,
  input  logic                  cfg_rd,
  input  logic [5:0]            cfg_addr,
  input  logic [15:0]           cfg_wdata,
  output logic [23:0]           cfg_rdata,
  input  logic [TAPS-1:0][23:0] coef_i,
  input  logic [TAPS-1:0][23:0] coef_q,
  input  logic                  ref_stream_error,
  input  logic                  phase_error,
  output logic                  adapt,
  output logic                  clear,
  output logic [7:0]            delay,           // effective bulk delay D
  output logic [3:0]            err_delay,
  output logic [3:0]            step
);

  localparam logic [5:0] ADDRESS_CTRL = 6'h00;
  localparam logic [5:0] ADDRESS_DELAY = 6'h01;
  localparam logic [5:0] ADDRESS_ERR_DELAY = 6'h02;
  localparam logic [5:0] ADDRESS_STEP = 6'h03;
  localparam logic [5:0] ADDRESS_STATUS = 6'h04;
  localparam logic [5:0] ADDRESS_TAPS = 6'h05;
  localparam logic [7:0] DELAY_MAX = 8'(255 - 16 - (TAPS - 1));

  // PORT REGISTERS
  logic        write_request;
  logic        read_request;
  logic [5:0]  address;
  logic [7:0]  write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      read_request <= 1'b0;
      address <= 6'd0;
      write_data <= 8'd0;
    end else begin
      write_request <= cfg_wr;
      read_request <= cfg_rd;
      address <= cfg_addr;
      write_data <= cfg_wdata[7:0];
    end
  end

  // CONTROL REGISTERS
  logic       config_clock;
  logic [7:0] delay_setting;

  // Every gate also opens while rst_n is low, because a simulation that starts in reset has no
  // edge on rst_n and the gated registers would otherwise never take their reset values.
  sic_clock_gate u_gate (
    .clk         (clk),
    .enable      (write_request || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      adapt <= 1'b0;
      delay_setting <= 8'd2;
      err_delay <= 4'd0;
      step <= 4'd0;
    end else begin
      case (address)
        ADDRESS_CTRL: adapt <= write_data[0];
        ADDRESS_DELAY: delay_setting <= write_data[7:0];
        ADDRESS_ERR_DELAY: err_delay <= write_data[3:0];
        ADDRESS_STEP: step <= write_data[3:0];
        default: ;
      endcase
    end
  end

  assign clear = write_request && address == ADDRESS_CTRL && write_data[1];

  // BULK DELAY
  always_comb begin
    if (delay_setting < 8'd2) begin
      delay = 8'd2;
    end else if (delay_setting > DELAY_MAX) begin
      delay = DELAY_MAX;
    end else begin
      delay = delay_setting;
    end
  end

  // STATUS
  logic [2:0] status;
  logic [2:0] status_event;

  assign status_event = {phase_error, ref_stream_error, delay != delay_setting};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 3'd0;
    end else if (write_request && address == ADDRESS_STATUS) begin
      status <= (status & ~write_data[2:0]) | status_event;
    end else begin
      status <= status | status_event;
    end
  end

  // READ-BACK
  logic [23:0] read_value;

  always_comb begin
    read_value = 24'd0;
    case (address)
      ADDRESS_CTRL: read_value[0] = adapt;
      ADDRESS_DELAY: read_value[7:0] = delay_setting;
      ADDRESS_ERR_DELAY: read_value[3:0] = err_delay;
      ADDRESS_STEP: read_value[3:0] = step;
      ADDRESS_STATUS: read_value[2:0] = status;
      ADDRESS_TAPS: read_value[4:0] = 5'(TAPS);
      default: begin
        for (int tap = 0; tap < TAPS; tap++) begin
          if (address[5:1] == 5'(tap + 8)) begin
            read_value = address[0] ? coef_q[tap] : coef_i[tap];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 24'd0;
    end else if (read_request) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
