`timescale 1ns/1ps

module four_state_tb;

  // SETTINGS
  localparam real CLK_PERIOD = 7.44;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_START = 3.3;     // keeps the pclk edges off the clk edges
  localparam int RESET_CLOCKS = 24;
  localparam int APB_RESET_CYCLES = 5;
  localparam int IDLE_CLOCKS = 300;
  localparam int TRAFFIC_FRAMES = 80;
  localparam int LATE_FRAMES = 40;
  localparam int CORE_PULSE_CLOCKS = 10;
  localparam int APB_PULSE_CYCLES = 2;
  localparam int ACCESS_LIMIT = 40;     // pclk cycles before an access counts as hung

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
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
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

  // CHECK WINDOWS
  // A window opens once the reset has passed its synchronizer (the core's
  // fourth edge after release, the APB side's third) and stays open to the end,
  // later resets included, because every checked flop has a reset value.
  int  core_edges_since_release = -1;
  int  apb_edges_since_release = -1;
  bit  core_window = 0;
  bit  apb_window = 0;
  int  core_samples = 0;
  int  apb_samples = 0;
  int  unknowns = 0;
  int  probes = 0;
  string unknown_names [$];

  function automatic void probe(input string name, input logic unknown, input string value);
    probes++;
    if (unknown) begin
      unknowns++;
      foreach (unknown_names[index]) begin
        if (unknown_names[index] == name) begin
          return;
        end
      end
      unknown_names.push_back(name);
      $display("UNKNOWN time_ns=%0.3f signal=%s value=%s", $realtime, name, value);
    end
  endfunction

  always @(posedge rst_n) core_edges_since_release = 0;
  always @(posedge presetn) apb_edges_since_release = 0;

  always @(posedge clk) begin
    if (core_edges_since_release >= 0 && core_edges_since_release < 4) begin
      core_edges_since_release++;
      if (core_edges_since_release == 4) begin
        core_window = 1;
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_edges_since_release >= 0 && apb_edges_since_release < 3) begin
      apb_edges_since_release++;
      if (apb_edges_since_release == 3) begin
        apb_window = 1;
      end
    end
  end

  // CORE DOMAIN PROBES
  // Sampled 1 ns after the clk edge, while clk is high, so that every gated
  // clock shows the state of its enable latch.
  always @(posedge clk) begin
    #1;
    if (core_window) begin
      core_samples++;
      `include "core_probes.svh"
    end
  end

  // APB DOMAIN PROBES
  always @(posedge pclk) begin
    #1;
    if (apb_window) begin
      apb_samples++;
      `include "apb_probes.svh"
    end
  end

  // OUTPUT ACTIVITY
  // Counted so that a run in which nothing came out cannot pass.
  int out_pulses = 0;
  int out_nonzero = 0;

  always @(posedge clk) begin
    if (core_window && rx_out_valid === 1'b1) begin
      out_pulses++;
      if (rx_out_data !== 48'd0 && !$isunknown(rx_out_data)) begin
        out_nonzero++;
      end
    end
  end

  // APB MASTER
  int apb_reads = 0;
  int apb_errors = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int cycles;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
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
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    logic [31:0] value;
    logic error;
    apb_access(1'b0, address, 32'd0, value, error);
    apb_reads++;
    if (error === 1'b1) begin
      apb_errors++;
    end
    $display("READ address=0x%03h data=%h pslverr=%b", address, value, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic error;
    apb_access(1'b1, address, data, value, error);
    $display("WRITE address=0x%03h data=%h pslverr=%b", address, data, error);
  endtask

  // SAMPLE STREAMS
  // Every stream runs on its own phase of the 8-clock frame while traffic
  // is on. The values come from a fixed seed.
  bit traffic = 0;
  int slot = 0;
  int seed = 1;

  always @(negedge clk) begin
    tx_ref_valid <= 1'b0;
    rx_in_valid <= 1'b0;
    err_valid <= 1'b0;
    if (traffic) begin
      slot = (slot + 1) % 8;
      if (slot == 2) begin
        tx_ref_valid <= 1'b1;
        tx_ref_data <= {$random(seed), $random(seed)};
      end
      if (slot == 0) begin
        rx_in_valid <= 1'b1;
        rx_in_data <= {$random(seed), $random(seed)};
      end
      if (slot == 5) begin
        err_valid <= 1'b1;
        err_data <= {$random(seed), $random(seed)};
      end
    end
  end

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    tx_ref_data = '0;
    tx_ref_valid = 1'b0;
    rx_in_data = '0;
    rx_in_valid = 1'b0;
    err_data = '0;
    err_valid = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // APB out of reset first, core still held
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #2 presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_read(12'h000);
    apb_read(12'h004);
    while ($realtime < RESET_CLOCKS * CLK_PERIOD) @(posedge clk);
    #1.3 rst_n = 1'b1;

    // Idle
    repeat (IDLE_CLOCKS) @(posedge clk);
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h018);
    apb_read(12'h100);
    apb_read(12'h414);
    apb_read(12'h700);

    // Traffic with both adaptations on
    apb_write(12'h004, 32'h1);
    apb_write(12'h400, 32'h1);
    apb_write(12'h500, 32'h1);
    apb_write(12'h600, 32'h1);
    apb_write(12'h700, 32'h1);
    traffic = 1;
    repeat (TRAFFIC_FRAMES * 8) @(posedge clk);
    apb_read(12'h018);
    apb_read(12'h440);
    apb_read(12'h108);

    // APB reset alone in traffic
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_PULSE_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_read(12'h004);

    // Core reset alone in traffic
    @(posedge clk);
    #2 rst_n = 1'b0;
    repeat (CORE_PULSE_CLOCKS) @(posedge clk);
    #1.3 rst_n = 1'b1;
    repeat (LATE_FRAMES * 8) @(posedge clk);
    apb_read(12'h018);
    apb_read(12'h400);

    $display("SUMMARY core_samples=%0d apb_samples=%0d probes=%0d unknown=%0d unknown_signals=%0d out_pulses=%0d out_nonzero=%0d apb_reads=%0d apb_errors=%0d",
             core_samples, apb_samples, probes, unknowns, unknown_names.size(), out_pulses, out_nonzero, apb_reads, apb_errors);
    $display("END");
    $finish;
  end

endmodule
