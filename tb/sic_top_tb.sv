module sic_top_tb;

  // CASE RECORDS
  localparam int MAX_RECORDS = 1 << 21;
  localparam logic [7:0] KIND_TX = 8'h01;
  localparam logic [7:0] KIND_RX = 8'h02;
  localparam logic [7:0] KIND_ERR = 8'h03;
  localparam logic [7:0] KIND_OUT = 8'h10;
  localparam logic [7:0] KIND_OUT_UNDEFINED = 8'h11;
  localparam logic [7:0] KIND_WRITE = 8'h20;
  localparam logic [7:0] KIND_READ = 8'h21;
  localparam logic [7:0] KIND_READ_ERROR = 8'h22;
  localparam logic [7:0] KIND_READ_EITHER = 8'h23;
  localparam logic [7:0] KIND_CORE_RESET = 8'h30;
  localparam logic [7:0] KIND_APB_RESET = 8'h31;
  localparam logic [7:0] KIND_APB_RESET_IN_ACCESS = 8'h32;
  localparam logic [7:0] KIND_APB_RESET_IN_CYCLE = 8'h33;
  localparam logic [7:0] KIND_CORE_RESET_IN_CYCLE = 8'h34;
  localparam logic [7:0] KIND_CAPTURE = 8'h40;
  localparam logic [7:0] KIND_CANDIDATE = 8'h41;
  localparam logic [7:0] KIND_END = 8'hFF;

  // DESIGN FACTS
  localparam logic [31:0] ID_VALUE = 32'h5349_4301;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_CAPTURE_H = 12'h800;
  localparam logic [11:0] ADDR_CAPTURE_V = 12'hC00;
  localparam int CAPTURE_DONE_BIT = 4;
  localparam int CAPTURE_WORDS = 256;
  localparam int FRAME_CLOCKS = 8;
  localparam int OUT_DELAY = 11;          // rx_out loads at clock 12 of the frame whose clock 1 takes rx_in_valid
  localparam int ACCEPT_EDGE = 4;         // first clk edge after rst_n rises that takes a valid

  // BENCH SETTINGS
  localparam realtime NS = 1ns;          // delays work under any timescale the build gives
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_START = 3.3;
  localparam int POWER_UP_CYCLES = 3;
  localparam int INITIAL_RESET_CLOCKS = 16;
  localparam int INITIAL_APB_RESET_CYCLES = 4;
  localparam int APB_ACCESS_CYCLES = 16;  // core-side bound, setup phase included
  localparam int APB_RESET_HOLD = 2;      // extra cycles held after presetn rises
  localparam real RESET_SETTLE_NS = 1.0;  // presetn to pready low
  localparam real RESET_LEAD_NS = 1.0;    // a reset in an access cycle falls this long before the edge ending it
  localparam int COMPLETION_CYCLE = 15;   // cycle field of a reset in the cycle in which pready is high
  localparam int ERROR_EDGES = 2;         // pclk edge after an rst_n fall by which pready and pslverr rise
  localparam int ORDER_MARGIN = 64;       // clocks a case leaves after a write that the streams depend on
  localparam int CAPTURE_WAIT_CLOCKS = 8192;
  localparam int WATCHDOG_CLOCKS = 20000;
  localparam int CAPTURE_WATCHDOG_CLOCKS = 40000;

  // PORTS
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [39:0] tx_ref_data;
  logic tx_ref_valid;
  logic [47:0] rx_in_data;
  logic rx_in_valid;
  logic [39:0] err_data;
  logic err_valid;
  logic [47:0] rx_out_data;
  logic rx_out_valid;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic test_mode;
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
    .err_data     (err_data),
    .err_valid    (err_valid),
    .rx_out_data  (rx_out_data),
    .rx_out_valid (rx_out_valid),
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

  // RUN STATE
  string test_name = "";
  real period_ns = 7.44;
  logic [79:0] records [MAX_RECORDS];
  int end_index = -1;
  int end_clock = 0;
  int output_horizon = 0;
  int max_clock = 0;
  int capture_checks = 0;
  bit case_loaded = 0;
  bit finished = 0;

  int output_index [$];
  int core_reset_index [$];
  int apb_reset_index [$];
  logic [79:0] stream_queue [$];

  int cycle = 0;                          // clk rising edges so far
  int ref_cycle = 0;
  bit ref_known = 0;
  int accept_cycle = 0;
  int output_next = 0;
  int core_reset_next = 0;
  int apb_resets_done = 0;
  real core_fall_time = 0.0;
  real core_release_time = -1.0e9;

  bit frame_started = 0;
  bit quiet_required = 1;
  int frame_anchor = 0;
  bit core_checks_on = 0;
  bit apb_checks_on = 0;

  int records_done = 0;
  int inputs_driven = 0;
  int outputs_checked = 0;
  int apb_accesses = 0;
  int mismatches = 0;
  int late_writes = 0;
  int core_waits_max = 0;                 // core-side accesses answered without pslverr

  int input_edges [$];
  int first_output_cycle = -1;
  int last_output_cycle = -1;
  int output_pulses = 0;
  int latency_max = 0;
  int latency_pairs = 0;

  bit apb_busy = 0;
  bit apb_hold = 1;

  // REPORTING
  function automatic void summary();
    $display("SUMMARY test=%s records=%0d inputs=%0d outputs_checked=%0d apb_accesses=%0d late_writes=%0d core_waits_max=%0d mismatches=%0d",
             test_name, records_done, inputs_driven, outputs_checked, apb_accesses, late_writes, core_waits_max, mismatches);
  endfunction

  function automatic void fail(input string message);
    if (finished)
      return;
    finished = 1;
    mismatches++;
    $display("ERROR at %0.1f ns, clock %0d: %s", $realtime / NS, ref_known ? cycle - ref_cycle : -1, message);
    summary();
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic logic [7:0] kind_of(input logic [79:0] record);
    return record[79:72];
  endfunction

  function automatic int clock_of(input logic [79:0] record);
    return int'(record[71:48]);
  endfunction

  function automatic int now_clock();
    return ref_known ? cycle - ref_cycle : -ACCEPT_EDGE - 1;
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("NOTE no +period_ns given, clk runs at %0.2f ns", period_ns);
    clk = 1'b0;
    forever #(period_ns / 2.0 * NS) clk = ~clk;
  end

  // pclk starts off any multiple of the clk half period so that edges of the two clocks never coincide.
  initial begin
    pclk = 1'b0;
    #(PCLK_START * NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0 * NS);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0 * NS);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // CASE LOADING
  task automatic load_case();
    int file;
    logic [7:0] kind;
    int count;
    int last_stream_clock;
    int last_output_clock;
    string path;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return;
    end
    path = {"tests/cases/", test_name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);

    for (int index = 0; index < MAX_RECORDS; index++)
      records[index] = '0;
    $readmemh(path, records);

    last_stream_clock = 0;
    last_output_clock = -1;
    for (int index = 0; index < MAX_RECORDS && end_index < 0 && !finished; index++) begin
      kind = kind_of(records[index]);
      if (clock_of(records[index]) > max_clock)
        max_clock = clock_of(records[index]);
      case (kind)
        KIND_TX, KIND_RX, KIND_ERR: begin
          if (clock_of(records[index]) < last_stream_clock)
            fail($sformatf("%s record %0d: stream records out of clock order", path, index));
          last_stream_clock = clock_of(records[index]);
          stream_queue.push_back(records[index]);
        end
        KIND_OUT, KIND_OUT_UNDEFINED: begin
          if (clock_of(records[index]) <= last_output_clock)
            fail($sformatf("%s record %0d: output records out of clock order", path, index));
          last_output_clock = clock_of(records[index]);
          output_index.push_back(index);
        end
        KIND_CORE_RESET, KIND_APB_RESET: begin
          if (records[index][47:0] == 0)
            fail($sformatf("%s record %0d: reset of zero length", path, index));
          if (kind == KIND_CORE_RESET) begin
            core_reset_index.push_back(index);
            if (clock_of(records[index]) + int'(records[index][31:0]) > max_clock)
              max_clock = clock_of(records[index]) + int'(records[index][31:0]);
          end else
            apb_reset_index.push_back(index);
        end
        KIND_CAPTURE: begin
          count = int'(records[index][23:0]);
          if (count < CAPTURE_WORDS)
            fail($sformatf("%s record %0d: fewer candidates than captured words", path, index));
          for (int candidate = index + 1; candidate <= index + count; candidate++)
            if (candidate >= MAX_RECORDS || kind_of(records[candidate]) != KIND_CANDIDATE)
              fail($sformatf("%s record %0d: capture candidate expected", path, candidate));
          capture_checks++;
          index += count;
        end
        KIND_WRITE, KIND_READ, KIND_READ_ERROR, KIND_READ_EITHER: ;
        KIND_APB_RESET_IN_ACCESS:
          if (records[index][47:0] == 0)
            fail($sformatf("%s record %0d: reset of zero length", path, index));
        KIND_APB_RESET_IN_CYCLE, KIND_CORE_RESET_IN_CYCLE:
          if (records[index][27:16] == 0)
            fail($sformatf("%s record %0d: reset of zero length", path, index));
        KIND_END: begin
          end_index = index;
          end_clock = clock_of(records[index]);
        end
        8'h00:
          fail($sformatf("%s ends at record %0d without an end record", path, index));
        default:
          fail($sformatf("%s record %0d: unknown kind 0x%02h", path, index, kind));
      endcase
    end
    if (finished)
      return;
    if (end_index < 0) begin
      fail($sformatf("%s has no end record", path));
      return;
    end

    output_horizon = last_output_clock > end_clock ? last_output_clock : end_clock;
    $display("CASE %s: %0d records, %0d outputs, last clock %0d", path, end_index + 1, output_index.size(), max_clock);
    case_loaded = 1;
  endtask

  // Both resets start high for a few cycles before they are asserted. The reset synchronizers then
  // settle high whatever state they start in, so their outputs fall and every flip-flop with an
  // asynchronous reset sees the edge, including those behind a clock gate that is closed in reset.
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    tx_ref_valid = 1'b0;
    rx_in_valid = 1'b0;
    err_valid = 1'b0;
    tx_ref_data = '0;
    rx_in_data = '0;
    err_data = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    load_case();
  end

  // OUTPUT CHECKS
  function automatic string sample_text(input logic [47:0] sample);
    return $sformatf("%012h (H I %0d Q %0d, V I %0d Q %0d)", sample,
                     $signed(sample[11:0]), $signed(sample[23:12]), $signed(sample[35:24]), $signed(sample[47:36]));
  endfunction

  // The frame rule needs no model: once a frame has started, rx_out_valid is high exactly after
  // clock 12 of every frame. Outputs in the 11 clocks after a frame restart are left to the case.
  function automatic void check_frame();
    bit slot;

    if (frame_started && cycle >= frame_anchor + OUT_DELAY) begin
      slot = (cycle - frame_anchor) % FRAME_CLOCKS == OUT_DELAY % FRAME_CLOCKS;
      if (slot && rx_out_valid !== 1'b1)
        fail($sformatf("rx_out_valid missing after clock 12 of the frame (frame started at edge %0d)", frame_anchor));
      if (!slot && rx_out_valid !== 1'b0)
        fail($sformatf("rx_out_valid off clock 12 of the frame (frame started at edge %0d)", frame_anchor));
    end else if (quiet_required && rx_out_valid !== 1'b0)
      fail("rx_out_valid high before the first sample after reset could come out");
  endfunction

  function automatic void check_outputs();
    int clock;
    int expected_clock;
    logic [47:0] expected;
    bit defined;

    // Port rules
    assert (!$isunknown(rx_out_valid))
      else fail("rx_out_valid unknown");
    assert (rst_n || rx_out_valid === 1'b0)
      else fail("rx_out_valid high while rst_n is low");
    assert (rx_out_valid !== 1'b1 || !$isunknown(rx_out_data))
      else fail($sformatf("rx_out_data unknown while rx_out_valid is high: %012h", rx_out_data));

    if (rx_out_valid === 1'b1) begin
      output_pulses++;
      if (first_output_cycle < 0)
        first_output_cycle = cycle;
      last_output_cycle = cycle;
      if (input_edges.size() != 0) begin
        int latency = cycle + 1 - input_edges.pop_front();
        latency_pairs++;
        if (latency > latency_max)
          latency_max = latency;
      end
    end

    check_frame();
    if (!ref_known)
      return;

    // Past the case's last clock the frame rule alone judges rx_out_valid, because a capture
    // read-out can run longer than the case reaches.
    clock = cycle - ref_cycle;
    if (clock > output_horizon)
      return;
    if (output_next < output_index.size()) begin
      expected_clock = clock_of(records[output_index[output_next]]);
      expected = records[output_index[output_next]][47:0];
      defined = kind_of(records[output_index[output_next]]) == KIND_OUT;
      if (expected_clock < clock)
        fail($sformatf("sample %0d missing: rx_out was to load at clock %0d, expected %s",
                       output_next, expected_clock, defined ? sample_text(expected) : "undefined data"));
    end else begin
      expected_clock = -1;
      defined = 1;
    end

    if (rx_out_valid === 1'b1 && !finished) begin
      if (expected_clock != clock)
        fail($sformatf("unexpected rx_out_valid, rx_out loaded at clock %0d with %s (next expected sample %0d at clock %0d)",
                       clock, sample_text(rx_out_data), output_next, expected_clock));
      else if (defined && rx_out_data !== expected) begin
        fail($sformatf("sample %0d at clock %0d: expected %s, got %s",
                       output_next, clock, sample_text(expected), sample_text(rx_out_data)));
      end
      output_next++;
      outputs_checked++;
    end
  endfunction

  // CORE DOMAIN DRIVE
  function automatic void core_reset_fall();
    rst_n = 1'b0;
    core_fall_time = $realtime;
    frame_started = 0;
    quiet_required = 1;
    input_edges.delete();
  endfunction

  function automatic void core_reset_rise();
    rst_n = 1'b1;
    core_release_time = $realtime;
    accept_cycle = cycle + ACCEPT_EDGE;
  endfunction

  function automatic void drive_core_reset();
    int start;
    int length;
    int next;

    if (cycle == POWER_UP_CYCLES) begin
      rst_n = 1'b0;
      core_fall_time = $realtime;
    end
    if (cycle == POWER_UP_CYCLES + 2)
      core_checks_on = 1;
    if (!ref_known) begin
      if (cycle == INITIAL_RESET_CLOCKS) begin
        rst_n = 1'b1;
        core_release_time = $realtime;
        ref_cycle = cycle + ACCEPT_EDGE;
        accept_cycle = ref_cycle;
        ref_known = 1;
      end
      return;
    end
    if (core_reset_next >= core_reset_index.size())
      return;

    start = clock_of(records[core_reset_index[core_reset_next]]);
    length = int'(records[core_reset_index[core_reset_next]][31:0]);
    next = cycle + 1 - ref_cycle;
    if (rst_n && next == start) begin
      core_reset_fall();
    end else if (!rst_n && next == start + length) begin
      core_reset_rise();
      core_reset_next++;
    end else if (rst_n && next > start)
      fail($sformatf("core reset record %0d starts at clock %0d, inside an earlier reset",
                     core_reset_index[core_reset_next], start));
  endfunction

  function automatic void note_rx_input(input int edge_cycle);
    if (!rst_n || edge_cycle < accept_cycle)
      return;
    input_edges.push_back(edge_cycle);
    if (!frame_started) begin
      frame_started = 1;
      frame_anchor = edge_cycle;
    end else if ((edge_cycle - frame_anchor) % FRAME_CLOCKS != 0) begin
      frame_anchor = edge_cycle;
      quiet_required = 0;
    end
  endfunction

  // Idle data is random, so a design that takes data on an edge without its valid gets wrong samples.
  function automatic void drive_streams();
    logic [79:0] record;
    logic [63:0] noise;
    int next;

    tx_ref_valid = 1'b0;
    rx_in_valid = 1'b0;
    err_valid = 1'b0;
    noise = {$urandom, $urandom};
    tx_ref_data = noise[39:0];
    noise = {$urandom, $urandom};
    rx_in_data = noise[47:0];
    noise = {$urandom, $urandom};
    err_data = noise[39:0];
    if (!ref_known)
      return;

    next = cycle + 1 - ref_cycle;
    while (stream_queue.size() != 0 && clock_of(stream_queue[0]) <= next && !finished) begin
      record = stream_queue.pop_front();
      if (clock_of(record) < next)
        fail($sformatf("stream record for clock %0d came too late to drive", clock_of(record)));
      case (kind_of(record))
        KIND_TX: begin
          if (tx_ref_valid)
            fail($sformatf("two TX records at clock %0d", next));
          tx_ref_valid = 1'b1;
          tx_ref_data = record[39:0];
        end
        KIND_RX: begin
          if (rx_in_valid)
            fail($sformatf("two RX records at clock %0d", next));
          rx_in_valid = 1'b1;
          rx_in_data = record[47:0];
          note_rx_input(cycle + 1);
        end
        default: begin
          if (err_valid)
            fail($sformatf("two error records at clock %0d", next));
          err_valid = 1'b1;
          err_data = record[39:0];
        end
      endcase
      inputs_driven++;
    end
  endfunction

  // Outputs are sampled and inputs driven at the falling edge, half a period away from every rising edge.
  always @(negedge clk) begin
    if (case_loaded && !finished) begin
      if (core_checks_on)
        check_outputs();
      drive_core_reset();
      drive_streams();
    end
  end

  // APB MASTER
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr, output bit abandoned,
                              output real setup_time, input bit at_once = 0);
    int waits;

    abandoned = 0;
    rdata = '0;
    slverr = 1'b0;
    if (!at_once) begin
      do
        @(negedge pclk);
      while (!presetn || apb_hold || apb_busy);
      apb_busy = 1;
    end

    setup_time = $realtime;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(negedge pclk);
    penable = 1'b1;

    waits = 0;
    forever begin
      #(PCLK_PERIOD / 4.0 * NS);
      if (!presetn) begin
        abandoned = 1;
        break;
      end
      if (pready === 1'b1) begin
        rdata = prdata;
        slverr = pslverr;
        @(posedge pclk);
        abandoned = !presetn;
        break;
      end
      waits++;
      if (waits + 2 > APB_ACCESS_CYCLES + (at_once ? APB_RESET_HOLD : 0)) begin
        fail($sformatf("APB %s of 0x%03h: no pready within %0d pclk cycles", write ? "write" : "read", address,
                       waits + 1));
        break;
      end
      @(negedge pclk);
    end

    if (!abandoned)
      @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    apb_accesses++;
    if (!at_once)
      apb_busy = 0;

    if (!abandoned && address[11:2] == 0 && !at_once && waits != 0)
      fail($sformatf("ID access took %0d wait states", waits));
    if (!abandoned && address[11:2] != 0 && slverr === 1'b0 && waits > core_waits_max)
      core_waits_max = waits;

    // Core reset throughout the access
    if (!abandoned && !rst_n && core_fall_time <= setup_time - 2.0 * PCLK_PERIOD * NS) begin
      if (address[11:2] == 0) begin
        if (!write && (slverr !== 1'b0 || rdata !== ID_VALUE))
          fail($sformatf("ID read during core reset: pslverr %b, data %08h", slverr, rdata));
      end else if (slverr !== 1'b1 || waits != 0)
        fail($sformatf("APB %s of 0x%03h during core reset: pslverr %b after %0d wait states, expected an error at once",
                       write ? "write" : "read", address, slverr, waits));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic slverr;
    bit abandoned;
    real setup_time;

    apb_transfer(1'b0, address, '0, rdata, slverr, abandoned, setup_time);
    if (abandoned)
      fail($sformatf("bench read of 0x%03h abandoned by presetn", address));
    else if (slverr !== 1'b0)
      fail($sformatf("bench read of 0x%03h: pslverr", address));
  endtask

  // A write must not fail unless the core was in reset close to it, because the error
  // window follows the core reset through a synchronizer.
  task automatic apb_record(input int index, input logic [79:0] record);
    logic [11:0] address;
    logic [31:0] rdata;
    logic slverr;
    bit abandoned;
    bit near_reset;
    real setup_time;

    address = record[43:32];
    apb_transfer(kind_of(record) == KIND_WRITE, address, record[31:0], rdata, slverr, abandoned, setup_time);
    if (kind_of(record) == KIND_WRITE && now_clock() > clock_of(record) + ORDER_MARGIN) begin
      late_writes++;
      if (late_writes <= 3)
        $display("NOTE record %0d: write to 0x%03h for clock %0d completed at clock %0d", index, address,
                 clock_of(record), now_clock());
    end
    near_reset = !rst_n || core_fall_time >= setup_time - 4.0 * PCLK_PERIOD * NS
                 || core_release_time >= setup_time - 4.0 * PCLK_PERIOD * NS;
    case (kind_of(record))
      KIND_WRITE:
        if (abandoned)
          $display("NOTE record %0d: write of %08h to 0x%03h abandoned by presetn", index, record[31:0], address);
        else if (!near_reset && slverr !== 1'b0)
          fail($sformatf("record %0d: write of %08h to 0x%03h answered with pslverr", index, record[31:0], address));
      KIND_READ_EITHER:
        if (abandoned)
          fail($sformatf("record %0d: read of 0x%03h abandoned by presetn, nothing to compare", index, address));
        else if (slverr !== 1'b0)
          fail($sformatf("record %0d: read of 0x%03h answered with pslverr", index, address));
        else if (rdata !== {16'd0, record[31:16]} && rdata !== {16'd0, record[15:0]})
          fail($sformatf("record %0d: read of 0x%03h expected %04h or %04h, got %08h", index, address, record[31:16],
                         record[15:0], rdata));
        else
          $display("NOTE record %0d: 0x%03h reads %0h, the %s value", index, address, rdata,
                   rdata === {16'd0, record[31:16]} ? "earlier" : "written");
      KIND_READ:
        if (abandoned)
          fail($sformatf("record %0d: read of 0x%03h abandoned by presetn, nothing to compare", index, address));
        else if (slverr !== 1'b0)
          fail($sformatf("record %0d: read of 0x%03h answered with pslverr, expected %08h", index, address, record[31:0]));
        else if (rdata !== record[31:0])
          fail($sformatf("record %0d: read of 0x%03h expected %08h, got %08h", index, address, record[31:0], rdata));
      default:
        if (abandoned)
          fail($sformatf("record %0d: read of 0x%03h abandoned by presetn, nothing to compare", index, address));
        else if (slverr !== 1'b1)
          fail($sformatf("record %0d: read of 0x%03h expected pslverr, got data %08h", index, address, rdata));
    endcase
  endtask

  // APB RESETS
  task automatic apb_reset(input int cycles);
    logic [31:0] rdata;
    logic slverr;
    bit abandoned;
    real setup_time;

    apb_hold = 1;
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    while (apb_busy)
      @(negedge pclk);
    @(negedge pclk);
    presetn = 1'b1;

    // First pclk cycle after the release
    apb_busy = 1;
    apb_transfer(1'b0, 12'h000, '0, rdata, slverr, abandoned, setup_time, 1);
    apb_busy = 0;
    apb_hold = 0;
    if (abandoned)
      fail("ID read after presetn rose was abandoned");
    else if (slverr !== 1'b0 || rdata !== ID_VALUE)
      fail($sformatf("ID read in the first pclk cycle after presetn rose: pslverr %b, data %08h", slverr, rdata));
  endtask

  // An ID read is answered in its setup phase, so pready is high through its access phase. presetn
  // falls there, just after the port rules have sampled, and must take pready low at once, not at
  // the next pclk edge.
  task automatic apb_reset_in_access(input int cycles);
    logic [31:0] rdata;
    logic slverr;
    bit abandoned;
    real setup_time;

    do
      @(negedge pclk);
    while (!presetn || apb_hold || apb_busy);
    apb_busy = 1;
    apb_hold = 1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h000;
    @(negedge pclk);
    penable = 1'b1;
    #(PCLK_PERIOD / 4.0 * NS);
    if (pready !== 1'b1 || prdata !== ID_VALUE)
      fail($sformatf("ID read before presetn: pready %b, data %08h", pready, prdata));
    #(RESET_SETTLE_NS * NS);
    presetn = 1'b0;
    #(RESET_SETTLE_NS * NS);
    if (pready !== 1'b0)
      fail($sformatf("pready %b %0.1f ns after presetn fell in the access phase", pready, RESET_SETTLE_NS));
    psel = 1'b0;
    penable = 1'b0;
    apb_accesses++;
    repeat (cycles) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;

    apb_transfer(1'b0, 12'h000, '0, rdata, slverr, abandoned, setup_time, 1);
    apb_busy = 0;
    apb_hold = 0;
    if (abandoned)
      fail("ID read after presetn rose was abandoned");
    else if (slverr !== 1'b0 || rdata !== ID_VALUE)
      fail($sformatf("ID read in the first pclk cycle after presetn rose: pslverr %b, data %08h", slverr, rdata));
  endtask

  // RESETS IN A GIVEN CYCLE OF AN ACCESS
  // Cycle 0 is the setup phase, and the reset falls RESET_LEAD_NS before the pclk edge that ends the
  // given cycle, or the cycle in which pready is high. presetn resets the master as well, which drops
  // psel and clears its write data at once but leaves the address, so a slave that took the data
  // after that edge would write zero. The master of an access that rst_n meets carries on, and the
  // access must end with pready and pslverr high by edge ERROR_EDGES after the fall, unless pready
  // was already high, when it completes normally with its data.
  task automatic reset_in_cycle(input int index, input logic [79:0] record);
    bit core;
    bit write;
    logic [11:0] address;
    int fall_cycle;
    int length;
    logic [31:0] data;
    int access_cycle;
    int fall_access_cycle;
    int fall_clock;
    bit fallen;
    logic [31:0] rdata;
    logic slverr;
    bit abandoned;
    real setup_time;

    core = kind_of(record) == KIND_CORE_RESET_IN_CYCLE;
    write = record[47];
    address = record[43:32];
    fall_cycle = int'(record[31:28]);
    length = int'(record[27:16]);
    data = {16'd0, record[15:0]};

    do
      @(negedge pclk);
    while (!presetn || apb_hold || apb_busy || !rst_n);
    apb_busy = 1;
    if (!core)
      apb_hold = 1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : '0;

    fallen = 0;
    fall_access_cycle = -1;
    fall_clock = 0;
    access_cycle = 0;
    if (fall_cycle == 0) begin
      #((PCLK_PERIOD / 2.0 - RESET_LEAD_NS) * NS);
      fallen = 1;
      fall_access_cycle = 0;
      if (core) begin
        core_reset_fall();
        fall_clock = cycle;
      end
    end
    if (core || !fallen) begin
      @(negedge pclk);
      penable = 1'b1;
      access_cycle = 1;
      forever begin
        #(PCLK_PERIOD / 4.0 * NS);
        if (pready === 1'b1 && !fallen && fall_cycle != COMPLETION_CYCLE) begin
          fail($sformatf("record %0d: access to 0x%03h completed in cycle %0d, before its reset in cycle %0d",
                         index, address, access_cycle, fall_cycle));
          break;
        end
        if (!fallen && (access_cycle == fall_cycle || (fall_cycle == COMPLETION_CYCLE && pready === 1'b1))) begin
          #((PCLK_PERIOD / 4.0 - RESET_LEAD_NS) * NS);
          fallen = 1;
          fall_access_cycle = access_cycle;
          if (!core)
            break;
          core_reset_fall();
          fall_clock = cycle;
          #((RESET_LEAD_NS / 2.0) * NS);
        end
        if (pready === 1'b1) begin
          rdata = prdata;
          slverr = pslverr;
          @(posedge pclk);
          break;
        end
        if (access_cycle + 2 > APB_ACCESS_CYCLES + ERROR_EDGES) begin
          fail($sformatf("record %0d: access to 0x%03h has no pready within %0d pclk cycles", index, address,
                         access_cycle + 1));
          break;
        end
        @(negedge pclk);
        access_cycle++;
      end
    end
    if (finished)
      return;
    if (!fallen) begin
      fail($sformatf("record %0d: reset in cycle %0d of an access never fell", index, fall_cycle));
      return;
    end
    apb_accesses++;

    if (!core) begin
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      pwdata = '0;
      repeat (length) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;

      apb_transfer(1'b0, 12'h000, '0, rdata, slverr, abandoned, setup_time, 1);
      apb_busy = 0;
      apb_hold = 0;
      if (abandoned)
        fail("ID read after presetn rose was abandoned");
      else if (slverr !== 1'b0 || rdata !== ID_VALUE)
        fail($sformatf("ID read in the first pclk cycle after presetn rose: pslverr %b, data %08h", slverr, rdata));
      return;
    end

    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    apb_busy = 0;
    if (fall_cycle == COMPLETION_CYCLE) begin
      if (slverr !== 1'b0)
        fail($sformatf("record %0d: access to 0x%03h with rst_n falling as it completes answered with pslverr",
                       index, address));
      else if (!write && rdata !== data)
        fail($sformatf("record %0d: read of 0x%03h with rst_n falling as it completes expected %08h, got %08h",
                       index, address, data, rdata));
    end else if (slverr !== 1'b1)
      fail($sformatf("record %0d: %s of 0x%03h with rst_n falling in cycle %0d ended without pslverr (data %08h)",
                     index, write ? "write" : "read", address, fall_cycle, rdata));
    else if (access_cycle - fall_access_cycle > ERROR_EDGES)
      fail($sformatf("record %0d: pready and pslverr set at pclk edge %0d after rst_n fell, expected edge %0d at the latest",
                     index, access_cycle - fall_access_cycle, ERROR_EDGES));

    while (!finished && cycle - fall_clock < length)
      @(negedge clk);
    core_reset_rise();
  endtask

  initial begin
    repeat (POWER_UP_CYCLES + 2) @(posedge pclk);
    apb_checks_on = 1;
  end

  // APB port rules, sampled with the master's own strobe before the rising edge
  always begin
    @(negedge pclk);
    #(PCLK_PERIOD / 4.0 * NS);
    if (apb_checks_on && !finished) begin
      assert (presetn || pready === 1'b0)
        else fail("pready high while presetn is low");
      assert (!$isunknown(pready))
        else fail("pready unknown");
      assert (pready !== 1'b1 || !($isunknown(pslverr) || $isunknown(prdata)))
        else fail($sformatf("prdata or pslverr unknown while pready is high: %b %08h", pslverr, prdata));
    end
  end

  initial begin
    repeat (POWER_UP_CYCLES) @(posedge pclk);
    @(negedge pclk);
    apb_reset(INITIAL_APB_RESET_CYCLES);
    wait (case_loaded);
    foreach (apb_reset_index[reset]) begin
      wait_for_clock(clock_of(records[apb_reset_index[reset]]));
      apb_reset(int'(records[apb_reset_index[reset]][31:0]));
      apb_resets_done++;
    end
  end

  // CAPTURE CHECK
  task automatic check_capture(input int index);
    logic [31:0] words_h [CAPTURE_WORDS];
    logic [31:0] words_v [CAPTURE_WORDS];
    logic [31:0] status;
    logic [47:0] candidate;
    int count;
    int deadline;
    int hits;
    int best_hits;
    int best_offset;

    count = int'(records[index][23:0]);
    deadline = now_clock() + CAPTURE_WAIT_CLOCKS;
    do begin
      apb_read(ADDR_STATUS, status);
      if (!finished && status[CAPTURE_DONE_BIT] !== 1'b1 && now_clock() > deadline)
        fail($sformatf("record %0d: CAPTURE_DONE not set within %0d clocks", index, CAPTURE_WAIT_CLOCKS));
    end while (!finished && status[CAPTURE_DONE_BIT] !== 1'b1);

    for (int word = 0; word < CAPTURE_WORDS && !finished; word++) begin
      apb_read(ADDR_CAPTURE_H + 12'(4 * word), words_h[word]);
      apb_read(ADDR_CAPTURE_V + 12'(4 * word), words_v[word]);
    end
    if (finished)
      return;

    best_hits = -1;
    best_offset = 0;
    for (int offset = 0; offset + CAPTURE_WORDS <= count; offset++) begin
      hits = 0;
      for (int word = 0; word < CAPTURE_WORDS; word++) begin
        candidate = records[index + 1 + offset + word][47:0];
        if (words_h[word] === {8'h00, candidate[23:0]} && words_v[word] === {8'h00, candidate[47:24]})
          hits++;
      end
      if (hits > best_hits) begin
        best_hits = hits;
        best_offset = offset;
      end
      if (hits == CAPTURE_WORDS)
        break;
    end

    if (best_hits == CAPTURE_WORDS) begin
      $display("CAPTURE record %0d: all %0d words match from candidate %0d of %0d", index, CAPTURE_WORDS, best_offset, count);
      return;
    end
    for (int word = 0; word < CAPTURE_WORDS; word++) begin
      candidate = records[index + 1 + best_offset + word][47:0];
      if (words_h[word] !== {8'h00, candidate[23:0]} || words_v[word] !== {8'h00, candidate[47:24]}) begin
        fail($sformatf("record %0d: capture hits no candidate run; best from candidate %0d, %0d of %0d words, word %0d H expected %08h got %08h, V expected %08h got %08h",
                       index, best_offset, best_hits, CAPTURE_WORDS, word,
                       {8'h00, candidate[23:0]}, words_h[word], {8'h00, candidate[47:24]}, words_v[word]));
        break;
      end
    end
  endtask

  // RECORD PLAYER
  task automatic wait_for_clock(input int clock);
    while (!finished && (!ref_known || cycle - ref_cycle < clock))
      @(negedge clk);
  endtask

  task automatic finish_case();
    wait_for_clock(end_clock);
    while (!finished && (output_next < output_index.size() || stream_queue.size() != 0
                         || core_reset_next < core_reset_index.size() || !rst_n
                         || apb_resets_done < apb_reset_index.size() || apb_hold))
      @(negedge clk);
    if (finished)
      return;

    // The latency runs from the edge that samples rx_in_valid of a sample (clock 1 of its frame) to the
    // first edge that samples its rx_out_valid high (clock 13), so the register at clock 12 gives 12.
    // Samples and outputs pair in order since the last reset.
    if (test_name == "workload") begin
      if (output_pulses < 2 || latency_pairs == 0) begin
        fail("workload gave too few outputs to measure the figures");
        return;
      end
      $display("FIGURE clocks_per_sample %0.3f",
               real'(last_output_cycle - first_output_cycle) / real'(output_pulses - 1));
      $display("FIGURE rx_latency_clocks %0d", latency_max);
    end
    summary();
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // Stream records are queued at load time and driven at their clocks. APB and capture records run
  // here in file order, each after its clock and after the access before it.
  initial begin
    logic [79:0] record;

    wait (case_loaded);
    for (int index = 0; index <= end_index && !finished; index++) begin
      record = records[index];
      records_done++;
      case (kind_of(record))
        KIND_WRITE, KIND_READ, KIND_READ_ERROR, KIND_READ_EITHER: begin
          wait_for_clock(clock_of(record));
          apb_record(index, record);
        end
        KIND_APB_RESET_IN_ACCESS: begin
          wait_for_clock(clock_of(record));
          apb_reset_in_access(int'(record[31:0]));
        end
        KIND_APB_RESET_IN_CYCLE, KIND_CORE_RESET_IN_CYCLE: begin
          wait_for_clock(clock_of(record));
          reset_in_cycle(index, record);
        end
        KIND_CAPTURE: begin
          wait_for_clock(clock_of(record));
          check_capture(index);
          records_done += int'(record[23:0]);
          index += int'(record[23:0]);
        end
        KIND_END:
          finish_case();
        default: ;
      endcase
    end
  end

  // WATCHDOG
  initial begin
    wait (case_loaded);
    forever begin
      @(negedge clk);
      if (ref_known && cycle - ref_cycle > max_clock + WATCHDOG_CLOCKS + capture_checks * CAPTURE_WATCHDOG_CLOCKS)
        fail($sformatf("watchdog: case not finished %0d clocks after its last record", WATCHDOG_CLOCKS));
    end
  end

endmodule
