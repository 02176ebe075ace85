`timescale 1ns/1ps

module error_bound_tb;

  // SETTINGS
  localparam real CLK_PERIOD = 7.44;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_START = 3.3;     // keeps the pclk edges off the clk edges
  localparam int RESET_CLOCKS = 24;
  localparam int ACCESS_LIMIT = 40;     // pclk cycles before an access counts as hung
  localparam int ERRORS_PER_PHASE = 6;
  localparam int ERROR_SPACING = 16;    // every other sample, so that no two updates overlap
  localparam int WINDOW = 15;           // clocks watched after each error
  localparam int FIRST_ERROR_FRAME = 40;  // every regressor bank is valid from frame 29 on

  // Constant, nonzero streams make every update step nonzero and keep the
  // coefficients far from saturation over the whole run.
  localparam logic [19:0] REF_H = {10'sd7, 10'sd5};
  localparam logic [19:0] REF_V = {-10'sd4, 10'sd6};
  localparam logic [23:0] RX_H = {12'sd20, 12'sd40};
  localparam logic [23:0] RX_V = {12'sd20, 12'sd40};
  localparam logic [19:0] ERROR = {-10'sd2, 10'sd3};

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic [39:0] tx_ref_data;
  logic        tx_ref_valid;
  logic [47:0] rx_in_data;
  logic        rx_in_valid;
  logic [47:0] rx_out_data;
  logic        rx_out_valid;
  logic [39:0] err_data;
  logic        err_valid;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [19:0] scan_out;

  sic_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .tx_ref_data  (tx_ref_data),
    .tx_ref_valid (tx_ref_valid),
    .rx_in_data   (rx_in_data),
    .rx_in_valid  (rx_in_valid),
    .rx_out_data  (rx_out_data),
    .rx_out_valid (rx_out_valid),
    .err_data     (err_data),
    .err_valid    (err_valid),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_START);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // COEFFICIENT STATE
  // The names are those of the elaborated netlist, flattened into escaped
  // identifiers.
  logic [575:0] state_hh;
  logic [575:0] state_hv;
  logic [575:0] state_vh;
  logic [575:0] state_vv;
  logic [511:0] state_xpic;

  assign state_hh = {dut.\u_path_hh.u_coef.coef_i , dut.\u_path_hh.u_coef.coef_q };
  assign state_hv = {dut.\u_path_hv.u_coef.coef_i , dut.\u_path_hv.u_coef.coef_q };
  assign state_vh = {dut.\u_path_vh.u_coef.coef_i , dut.\u_path_vh.u_coef.coef_q };
  assign state_vv = {dut.\u_path_vv.u_coef.coef_i , dut.\u_path_vv.u_coef.coef_q };
  assign state_xpic = {dut.\u_xpic.tap_i , dut.\u_xpic.tap_q };

  // MEASUREMENT
  // Clock 1 is the edge that samples err_valid at the pin. A unit's figure
  // is the clock of the first edge after which any of its coefficients
  // differs, and 0 when none changed inside the window.
  int edge_count = 0;
  int first_frame_edge = -1;
  int current_delay = 0;
  int current_phase = 0;
  bit measuring = 0;
  int error_edge = 0;
  int error_delay = 0;
  int error_phase = 0;
  int first [5];
  int changes = 0;
  int strays = 0;
  int measured = 0;
  logic [575:0] last_hh;
  logic [575:0] last_hv;
  logic [575:0] last_vh;
  logic [575:0] last_vv;
  logic [511:0] last_xpic;
  bit [4:0] changed;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (err_valid === 1'b1) begin
      if (measuring) begin
        $display("OVERLAP edge=%0d", edge_count);
      end
      measuring = 1;
      error_edge = edge_count;
      error_delay = current_delay;
      error_phase = current_phase;
      foreach (first[unit]) first[unit] = 0;
    end
    #1;
    changed = {state_xpic !== last_xpic, state_vv !== last_vv, state_vh !== last_vh,
               state_hv !== last_hv, state_hh !== last_hh};
    if (rst_n === 1'b1 && $isunknown({state_hh, state_hv, state_vh, state_vv, state_xpic})) begin
      $display("UNKNOWN edge=%0d coefficients", edge_count);
    end
    if (|changed && rst_n === 1'b1) begin
      changes++;
      if (measuring) begin
        for (int unit = 0; unit < 5; unit++) begin
          if (changed[unit] && first[unit] == 0) begin
            first[unit] = edge_count - error_edge + 1;
          end
        end
      end else begin
        strays++;
        $display("STRAY edge=%0d units=%b", edge_count, changed);
      end
    end
    last_hh = state_hh;
    last_hv = state_hv;
    last_vh = state_vh;
    last_vv = state_vv;
    last_xpic = state_xpic;
    if (measuring && edge_count - error_edge + 1 == WINDOW) begin
      measuring = 0;
      measured++;
      $display("UPDATE err_delay=%0d phase=%0d u_path_hh=%0d u_path_hv=%0d u_path_vh=%0d u_path_vv=%0d u_xpic=%0d",
               error_delay, error_phase, first[0], first[1], first[2], first[3], first[4]);
    end
  end

  // SAMPLE STREAMS
  // Driven at the falling edge for the rising edge that follows. Clock 1
  // of frame n is edge first_frame_edge + 8n.
  int error_edges [$];

  always @(negedge clk) begin
    int next_edge;
    next_edge = edge_count + 1;
    rx_in_valid <= 1'b0;
    tx_ref_valid <= 1'b0;
    err_valid <= 1'b0;
    if (first_frame_edge >= 0 && next_edge >= first_frame_edge) begin
      if ((next_edge - first_frame_edge) % 8 == 0) begin
        rx_in_valid <= 1'b1;
      end
      if ((next_edge - first_frame_edge) % 8 == 4) begin
        tx_ref_valid <= 1'b1;
      end
    end
    if (error_edges.size() > 0 && error_edges[0] == next_edge) begin
      void'(error_edges.pop_front());
      err_valid <= 1'b1;
    end
  end

  // APB MASTER
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    cycles = 0;
    @(posedge pclk);
    while (pready !== 1'b1) begin
      cycles++;
      if (cycles > ACCESS_LIMIT) begin
        $display("HUNG apb address=0x%03h", address);
        $finish;
      end
      @(posedge pclk);
    end
    if (pslverr !== 1'b0) begin
      $display("APBERROR address=0x%03h", address);
      $finish;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic set_err_delay(input int delay);
    apb_write(12'h010, delay);
    apb_write(12'h408, delay);
    apb_write(12'h508, delay);
    apb_write(12'h608, delay);
    apb_write(12'h708, delay);
    current_delay = delay;
  endtask

  // The error of output sample n at phase j is sampled at clock
  // 12 + 8*ERR_DELAY + j of frame n.
  function automatic int error_edge_of(input int sample, input int delay, input int phase);
    return first_frame_edge + 8 * sample + 11 + 8 * delay + phase;
  endfunction

  task automatic run_phase(input int phase);
    int sample;
    int last_edge;
    sample = FIRST_ERROR_FRAME;
    while (error_edge_of(sample, current_delay, phase) < edge_count + 24) begin
      sample++;
    end
    current_phase = phase;
    for (int index = 0; index < ERRORS_PER_PHASE; index++) begin
      last_edge = error_edge_of(sample + index * ERROR_SPACING / 8, current_delay, phase);
      error_edges.push_back(last_edge);
    end
    while (edge_count < last_edge + WINDOW + 2) begin
      @(posedge clk);
    end
  endtask

  // SEQUENCE
  int delays [3] = '{0, 7, 15};

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    tx_ref_data = {REF_V, REF_H};
    tx_ref_valid = 1'b0;
    rx_in_data = {RX_V, RX_H};
    rx_in_valid = 1'b0;
    err_data = {ERROR, ERROR};
    err_valid = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;

    repeat (RESET_CLOCKS) @(posedge clk);
    #1.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge clk);

    // Both adaptations on at STEP 0
    apb_write(12'h400, 32'h1);
    apb_write(12'h500, 32'h1);
    apb_write(12'h600, 32'h1);
    apb_write(12'h700, 32'h1);
    apb_write(12'h004, 32'h1);
    first_frame_edge = edge_count + 8;

    foreach (delays[index]) begin
      set_err_delay(delays[index]);
      for (int phase = 1; phase <= 8; phase++) begin
        run_phase(phase);
      end
    end

    $display("SUMMARY measured=%0d changes=%0d strays=%0d", measured, changes, strays);
    $display("END");
    $finish;
  end

endmodule
