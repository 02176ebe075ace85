// Top level of the echo and cross-polar interference canceller.
module sic_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [39:0] tx_ref_data,
  input  logic        tx_ref_valid,
  input  logic [47:0] rx_in_data,
  input  logic        rx_in_valid,
  output logic [47:0] rx_out_data,
  output logic        rx_out_valid,
  input  logic [39:0] err_data,
  input  logic        err_valid,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // RESETS
  // test_mode bypasses every synchronizer so that scan controls the resets.
  // The core synchronizer's output has a copy in each band, both cleared
  // by its one second stage, so that both bands leave reset at the same
  // edge and no reset net crosses the partition cluster.
  logic [1:0] core_rst_sync;      // west, east
  logic core_rst_n;               // west band
  logic core_rst_east_n;          // east band
  logic apb_rst_sync;
  logic core_ready_sync;
  /* verilator lint_off SYNCASYNCNET */
  logic apb_rst_n;                // clears pready and pslverr, sampled on pclk for the APB state
  logic core_ready;               // resets the link, sampled on pclk for the APB state
  /* verilator lint_on SYNCASYNCNET */

  sic_reset_sync #(
    .COPIES (2)
  ) u_core_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .data_out  (core_rst_sync)
  );

  assign core_rst_n = test_mode ? rst_n : core_rst_sync[0];
  assign core_rst_east_n = test_mode ? rst_n : core_rst_sync[1];

  sic_sync u_apb_rst_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (1'b1),
    .data_out (apb_rst_sync)
  );

  assign apb_rst_n = test_mode ? presetn : apb_rst_sync;

  // The APB side takes the core as out of reset from the third pclk edge
  // after rst_n rises. The same reset clears the APB half of the link, so
  // that presetn alone never cuts a request short.
  sic_sync u_core_ready_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (core_ready_sync)
  );

  assign core_ready = test_mode ? rst_n : core_ready_sync;

  // APB
  logic        start;
  logic [11:2] start_address;
  logic        start_write;
  logic [15:0] start_wdata;
  logic        link_idle;
  logic        link_done;
  logic [31:0] link_rdata;

  sic_apb_regs u_apb_regs (
    .pclk          (pclk),
    .presetn       (apb_rst_n),
    .core_ready    (core_ready),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .start         (start),
    .start_address (start_address),
    .start_write   (start_write),
    .start_wdata   (start_wdata),
    .link_idle     (link_idle),
    .link_done     (link_done),
    .link_rdata    (link_rdata)
  );

  // BRIDGE AND TOP REGISTERS
  logic        rx_stream_error;
  logic        tx_stream_error;
  logic        err_stream_error;
  logic        est_slot_error;
  logic        capture_done;
  logic        capture_busy;
  logic        capture_arm;
  logic        capture_read;
  logic        tap_read;
  logic [10:2] east_address;
  logic [7:0]  align_h;
  logic [7:0]  align_v;
  logic [3:0]  err_delay;
  logic [3:0]  xpic_step;
  logic        xpic_adapt;
  logic        xpic_clear;
  logic [3:0]  cfg_wr;
  logic [3:0]  cfg_rd;
  logic [5:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [23:0] cfg_rdata_hh;
  logic [23:0] cfg_rdata_hv;
  logic [31:0] read_bus_data;
  logic        read_bus_valid;

  sic_cfg_bridge u_cfg_bridge (
    .pclk             (pclk),
    .link_rst_n       (core_ready),
    .start            (start),
    .start_address    (start_address),
    .start_write      (start_write),
    .start_wdata      (start_wdata),
    .link_idle        (link_idle),
    .link_done        (link_done),
    .link_rdata       (link_rdata),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .rx_stream_error  (rx_stream_error),
    .tx_stream_error  (tx_stream_error),
    .err_stream_error (err_stream_error),
    .est_slot_error   (est_slot_error),
    .capture_done     (capture_done),
    .capture_busy     (capture_busy),
    .read_bus_data    (read_bus_data),
    .read_bus_valid   (read_bus_valid),
    .cfg_rdata_hh     (cfg_rdata_hh),
    .cfg_rdata_hv     (cfg_rdata_hv),
    .align_h          (align_h),
    .align_v          (align_v),
    .err_delay        (err_delay),
    .xpic_step        (xpic_step),
    .xpic_adapt       (xpic_adapt),
    .xpic_clear       (xpic_clear),
    .capture_arm      (capture_arm),
    .capture_read     (capture_read),
    .tap_read         (tap_read),
    .east_address     (east_address),
    .cfg_wr           (cfg_wr),
    .cfg_rd           (cfg_rd),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata)
  );

  // EAST STATION
  logic [1:0]  east_cfg_wr;
  logic [1:0]  east_cfg_rd;
  logic [5:0]  east_cfg_addr;
  logic [15:0] east_cfg_wdata;
  logic [3:0]  east_err_delay;
  logic [3:0]  east_xpic_step;
  logic        east_xpic_adapt;
  logic        east_xpic_clear;
  logic [4:0]  east_tap_index;
  logic        east_capture_arm;
  logic        east_capture_read;
  logic [8:0]  east_capture_address;
  logic [23:0] cfg_rdata_vh;
  logic [23:0] cfg_rdata_vv;
  logic [15:0] tap_value;
  logic        capture_ready;
  logic [31:0] capture_data;

  sic_east_station u_east_station (
    .clk                     (clk),
    .rst_n                   (core_rst_east_n),
    .cfg_wr                  (cfg_wr[3:2]),
    .cfg_rd                  (cfg_rd[3:2]),
    .address                 (east_address),
    .wdata                   (cfg_wdata),
    .err_delay               (err_delay),
    .xpic_step               (xpic_step),
    .xpic_adapt              (xpic_adapt),
    .xpic_clear              (xpic_clear),
    .capture_arm             (capture_arm),
    .capture_read            (capture_read),
    .tap_read                (tap_read),
    .station_cfg_wr          (east_cfg_wr),
    .station_cfg_rd          (east_cfg_rd),
    .station_cfg_addr        (east_cfg_addr),
    .station_cfg_wdata       (east_cfg_wdata),
    .station_err_delay       (east_err_delay),
    .station_xpic_step       (east_xpic_step),
    .station_xpic_adapt      (east_xpic_adapt),
    .station_xpic_clear      (east_xpic_clear),
    .station_tap_index       (east_tap_index),
    .station_capture_arm     (east_capture_arm),
    .station_capture_read    (east_capture_read),
    .station_capture_address (east_capture_address),
    .cfg_rdata_vh            (cfg_rdata_vh),
    .cfg_rdata_vv            (cfg_rdata_vv),
    .tap_value               (tap_value),
    .capture_ready           (capture_ready),
    .capture_data            (capture_data),
    .read_bus_data           (read_bus_data),
    .read_bus_valid          (read_bus_valid)
  );

  // FRAME AND ERROR PINS
  logic [7:0]  phase;
  logic [7:0]  phase_east;
  logic        ref_valid;
  logic [19:0] ref_h;
  logic [19:0] ref_v;
  logic [3:0]  est_valid;
  logic        err_pin_seen;
  logic        err_pin_valid;
  logic [39:0] err_pin_data;
  logic        station_valid;
  logic [19:0] station_h;
  logic [19:0] station_v;

  sic_frame u_frame (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_east_n       (core_rst_east_n),
    .rx_in_valid      (rx_in_valid),
    .tx_ref_valid     (tx_ref_valid),
    .tx_ref_data      (tx_ref_data),
    .err_pin_valid    (err_pin_seen),
    .est_valid        (est_valid),
    .phase            (phase),
    .phase_east       (phase_east),
    .ref_valid        (ref_valid),
    .ref_h            (ref_h),
    .ref_v            (ref_v),
    .rx_stream_error  (rx_stream_error),
    .tx_stream_error  (tx_stream_error),
    .err_stream_error (err_stream_error),
    .est_slot_error   (est_slot_error)
  );

  sic_err_pipe u_err_pipe (
    .clk           (clk),
    .rst_n         (core_rst_east_n),
    .phase         (phase_east),
    .err_valid     (err_valid),
    .err_data      (err_data),
    .pin_seen      (err_pin_seen),
    .pin_valid     (err_pin_valid),
    .pin_data      (err_pin_data),
    .station_valid (station_valid),
    .station_h     (station_h),
    .station_v     (station_v)
  );

  // PARTITIONS
  logic [31:0] est_hh;
  logic [31:0] est_hv;
  logic [31:0] est_vh;
  logic [31:0] est_vv;
  logic [15:0] path_scan_out;     // stitched by the flow

  sic_path u_path_hh (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .ref_data   (ref_h),
    .ref_valid  (ref_valid),
    .err_data   (station_h),
    .err_valid  (station_valid),
    .cfg_wr     (cfg_wr[0]),
    .cfg_rd     (cfg_rd[0]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata_hh),
    .est_data   (est_hh),
    .est_valid  (est_valid[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (path_scan_out[3:0])
  );

  sic_path u_path_hv (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .ref_data   (ref_h),
    .ref_valid  (ref_valid),
    .err_data   (station_v),
    .err_valid  (station_valid),
    .cfg_wr     (cfg_wr[1]),
    .cfg_rd     (cfg_rd[1]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata_hv),
    .est_data   (est_hv),
    .est_valid  (est_valid[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (path_scan_out[7:4])
  );

  sic_path u_path_vh (
    .clk        (clk),
    .rst_n      (core_rst_east_n),
    .ref_data   (ref_v),
    .ref_valid  (ref_valid),
    .err_data   (station_h),
    .err_valid  (station_valid),
    .cfg_wr     (east_cfg_wr[0]),
    .cfg_rd     (east_cfg_rd[0]),
    .cfg_addr   (east_cfg_addr),
    .cfg_wdata  (east_cfg_wdata),
    .cfg_rdata  (cfg_rdata_vh),
    .est_data   (est_vh),
    .est_valid  (est_valid[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (path_scan_out[11:8])
  );

  sic_path u_path_vv (
    .clk        (clk),
    .rst_n      (core_rst_east_n),
    .ref_data   (ref_v),
    .ref_valid  (ref_valid),
    .err_data   (station_v),
    .err_valid  (station_valid),
    .cfg_wr     (east_cfg_wr[1]),
    .cfg_rd     (east_cfg_rd[1]),
    .cfg_addr   (east_cfg_addr),
    .cfg_wdata  (east_cfg_wdata),
    .cfg_rdata  (cfg_rdata_vv),
    .est_data   (est_vv),
    .est_valid  (est_valid[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (path_scan_out[15:12])
  );

  // RECEIVED PATH
  logic [23:0] rx_aligned_h;
  logic [23:0] rx_aligned_v;
  logic [23:0] y_h;
  logic [23:0] y_v;

  sic_rx_align u_rx_align (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .phase        (phase),
    .rx_in_valid  (rx_in_valid),
    .rx_in_data   (rx_in_data),
    .align_h      (align_h),
    .align_v      (align_v),
    .rx_aligned_h (rx_aligned_h),
    .rx_aligned_v (rx_aligned_v)
  );

  sic_combiner u_combiner_h (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_east_n (core_rst_east_n),
    .phase      (phase),
    .phase_east (phase_east),
    .rx_aligned (rx_aligned_h),
    .est_west   (est_hh),
    .est_east   (est_vh),
    .y          (y_h)
  );

  sic_combiner u_combiner_v (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_east_n (core_rst_east_n),
    .phase      (phase),
    .phase_east (phase_east),
    .rx_aligned (rx_aligned_v),
    .est_west   (est_hv),
    .est_east   (est_vv),
    .y          (y_v)
  );

  // XPIC
  sic_xpic u_xpic (
    .clk          (clk),
    .rst_n        (core_rst_east_n),
    .test_mode    (test_mode),
    .phase        (phase_east),
    .y_h          (y_h),
    .y_v          (y_v),
    .err_valid    (err_pin_valid),
    .err_data     (err_pin_data),
    .err_delay    (east_err_delay),
    .adapt        (east_xpic_adapt),
    .step         (east_xpic_step),
    .clear        (east_xpic_clear),
    .tap_index    (east_tap_index),
    .tap_value    (tap_value),
    .rx_out_data  (rx_out_data),
    .rx_out_valid (rx_out_valid)
  );

  // CAPTURE
  sic_capture u_capture (
    .clk          (clk),
    .rst_n        (core_rst_east_n),
    .phase        (phase_east),
    .y_h          (y_h),
    .y_v          (y_v),
    .arm          (east_capture_arm),
    .read_request (east_capture_read),
    .read_address (east_capture_address),
    .busy         (capture_busy),
    .done         (capture_done),
    .read_ready   (capture_ready),
    .read_data    (capture_data)
  );

  // SCAN
  // The chains are stitched by the flow, so the RTL ties every output low
  // and leaves the top's own scan inputs open.
  assign scan_out = 20'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] unused_scan;
  assign unused_scan = {scan_in[19:16], path_scan_out};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
