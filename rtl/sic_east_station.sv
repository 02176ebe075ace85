// East configuration station and read bus, at the east band's mouth of the crossings from the bridge.
module sic_east_station (
  input  logic        clk,
  input  logic        rst_n,          // east copy of the core reset

  // from the bridge
  input  logic [1:0]  cfg_wr,         // VH, VV
  input  logic [1:0]  cfg_rd,
  input  logic [10:2] address,
  input  logic [15:0] wdata,
  input  logic [3:0]  err_delay,
  input  logic [3:0]  xpic_step,
  input  logic        xpic_adapt,
  input  logic        xpic_clear,
  input  logic        capture_arm,
  input  logic        capture_read,
  input  logic        tap_read,

  // to the east units
  output logic [1:0]  station_cfg_wr,
  output logic [1:0]  station_cfg_rd,
  output logic [5:0]  station_cfg_addr,
  output logic [15:0] station_cfg_wdata,
  output logic [3:0]  station_err_delay,
  output logic [3:0]  station_xpic_step,
  output logic        station_xpic_adapt,
  output logic        station_xpic_clear,
  output logic [4:0]  station_tap_index,
  output logic        station_capture_arm,
  output logic        station_capture_read,
  output logic [8:0]  station_capture_address,

  // read sources
  input  logic [23:0] cfg_rdata_vh,
  input  logic [23:0] cfg_rdata_vv,
  input  logic [15:0] tap_value,
  input  logic        capture_ready,
  input  logic [31:0] capture_data,

  // to the bridge
  output logic [31:0] read_bus_data,
  output logic        read_bus_valid
);

  logic        station_tap_read;
  logic [10:2] station_address;

  // STATION
  // Every net from the bridge lands here with no gate in front, and the
  // east units take their copies from these flops. The address and data
  // keep no reset, like the bridge's copies that they take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_cfg_wr <= 2'd0;
      station_cfg_rd <= 2'd0;
      station_err_delay <= 4'd0;
      station_xpic_step <= 4'd0;
      station_xpic_adapt <= 1'b0;
      station_xpic_clear <= 1'b0;
      station_capture_arm <= 1'b0;
      station_capture_read <= 1'b0;
      station_tap_read <= 1'b0;
    end else begin
      station_cfg_wr <= cfg_wr;
      station_cfg_rd <= cfg_rd;
      station_err_delay <= err_delay;
      station_xpic_step <= xpic_step;
      station_xpic_adapt <= xpic_adapt;
      station_xpic_clear <= xpic_clear;
      station_capture_arm <= capture_arm;
      station_capture_read <= capture_read;
      station_tap_read <= tap_read;
    end
  end

  always_ff @(posedge clk) begin
    station_address <= address;
    station_cfg_wdata <= wdata;
  end

  assign station_cfg_addr = station_address[7:2];
  assign station_tap_index = station_address[6:2];
  assign station_capture_address = station_address[10:2];

  // READ BUS
  // A partition read is due three clocks after its strobe lands here, when
  // cfg_rdata has loaded behind the partition's pin register. A tap read is
  // due at the same clock, after the XPIC's read index and tap value
  // registers. The capture raises its own ready.
  logic [1:0] read_due;
  logic [23:0] path_rdata;
  logic [31:0] remote_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_due <= 2'd0;
      read_bus_valid <= 1'b0;
    end else begin
      read_due <= {read_due[0], |station_cfg_rd || station_tap_read};
      read_bus_valid <= read_due[1] || capture_ready;
    end
  end

  // The address is held through the access, so it selects the source.
  assign path_rdata = station_address[8] ? cfg_rdata_vv : cfg_rdata_vh;
  assign remote_rdata = station_address[10] ? {{8{path_rdata[23]}}, path_rdata} : {{16{tap_value[15]}}, tap_value};

  // The read data keep no reset, like the bridge's.
  always_ff @(posedge clk) begin
    if (capture_ready) begin
      read_bus_data <= capture_data;
    end else if (read_due[1]) begin
      read_bus_data <= remote_rdata;
    end
  end

endmodule
