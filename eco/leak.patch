diff -ruN a/rtl/sic_path.sv b/rtl/sic_path.sv
--- a/rtl/sic_path.sv
+++ b/rtl/sic_path.sv
@@ -27,6 +27,7 @@
   logic [7:0]            delay;
   logic [3:0]            err_delay;
   logic [3:0]            step;
+  logic [4:0]            leak;
   logic                  ref_stream_error;
   logic                  phase_error;
   logic [TAPS-1:0][23:0] coef_i;
@@ -51,7 +52,8 @@
     .clear            (clear),
     .delay            (delay),
     .err_delay        (err_delay),
-    .step             (step)
+    .step             (step),
+    .leak             (leak)
   );
 
   // SCHEDULE
@@ -164,6 +166,7 @@
   // UPDATE
   logic [1:0]         select_group;
   logic [2:0]         select_entry;
+  logic [4:0]         select_leak;
   logic               write_valid;
   logic [1:0]         write_group;
   logic [2:0]         write_entry;
@@ -179,6 +182,7 @@
     .err_valid       (err_valid),
     .adapt           (adapt),
     .step            (step),
+    .leak            (leak),
     .err_delay       (err_delay),
     .frame_cycle     (frame_cycle),
     .error_bank      (error_bank),
@@ -193,6 +197,7 @@
     .bank_offset     (bank_offset),
     .select_group    (select_group),
     .select_entry    (select_entry),
+    .select_leak     (select_leak),
     .write_valid     (write_valid),
     .write_group     (write_group),
     .write_entry     (write_entry),
@@ -210,6 +215,7 @@
     .clear        (clear),
     .select_group (select_group),
     .select_entry (select_entry),
+    .select_leak  (select_leak),
     .write_valid  (write_valid),
     .write_group  (write_group),
     .write_entry  (write_entry),
diff -ruN a/rtl/sic_path_cfg.sv b/rtl/sic_path_cfg.sv
--- a/rtl/sic_path_cfg.sv
+++ b/rtl/sic_path_cfg.sv
@@ -18,7 +18,8 @@
   output logic                  clear,
   output logic [7:0]            delay,           // effective bulk delay D
   output logic [3:0]            err_delay,
-  output logic [3:0]            step
+  output logic [3:0]            step,
+  output logic [4:0]            leak
 );
 
   localparam logic [5:0] ADDRESS_CTRL = 6'h00;
@@ -27,6 +28,7 @@
   localparam logic [5:0] ADDRESS_STEP = 6'h03;
   localparam logic [5:0] ADDRESS_STATUS = 6'h04;
   localparam logic [5:0] ADDRESS_TAPS = 6'h05;
+  localparam logic [5:0] ADDRESS_LEAK = 6'h06;
   localparam logic [7:0] DELAY_MAX = 8'(255 - 16 - (TAPS - 1));
 
   // PORT REGISTERS
@@ -68,12 +70,14 @@
       delay_setting <= 8'd2;
       err_delay <= 4'd0;
       step <= 4'd0;
+      leak <= 5'd0;
     end else begin
       case (address)
         ADDRESS_CTRL: adapt <= write_data[0];
         ADDRESS_DELAY: delay_setting <= write_data[7:0];
         ADDRESS_ERR_DELAY: err_delay <= write_data[3:0];
         ADDRESS_STEP: step <= write_data[3:0];
+        ADDRESS_LEAK: leak <= write_data[4:0];
         default: ;
       endcase
     end
@@ -120,6 +124,7 @@
       ADDRESS_STEP: read_value[3:0] = step;
       ADDRESS_STATUS: read_value[2:0] = status;
       ADDRESS_TAPS: read_value[4:0] = 5'(TAPS);
+      ADDRESS_LEAK: read_value[4:0] = leak;
       default: begin
         for (int tap = 0; tap < TAPS; tap++) begin
           if (address[5:1] == 5'(tap + 8)) begin
diff -ruN a/rtl/sic_path_coef.sv b/rtl/sic_path_coef.sv
--- a/rtl/sic_path_coef.sv
+++ b/rtl/sic_path_coef.sv
@@ -8,6 +8,7 @@
   input  logic                  clear,
   input  logic [1:0]            select_group,
   input  logic [2:0]            select_entry,
+  input  logic [4:0]            select_leak,
   input  logic                  write_valid,
   input  logic [1:0]            write_group,
   input  logic [2:0]            write_entry,
@@ -23,11 +24,13 @@
   localparam int GROUP_TAPS = TAPS / 4;
 
   // PRE-READ
-  // The tap is read two clocks before its write. That is exact because a tap is never written
-  // twice within three clocks (a group has at least three taps), and a clear at either clock is
-  // passed on so that the add sees the cleared tap.
+  // The tap is read three clocks before its write. That is exact because the top passes on no
+  // error within 8 clocks of the last, so a tap is never written twice within 8 clocks, and a
+  // clear at any of the three clocks is passed on so that the add sees the cleared tap.
   logic signed [23:0] selected_i;
   logic signed [23:0] selected_q;
+  logic signed [23:0] source_i;
+  logic signed [23:0] source_q;
   logic signed [23:0] current_i;
   logic signed [23:0] current_q;
 
@@ -46,14 +49,104 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      source_i <= '0;
+      source_q <= '0;
+    end else begin
+      source_i <= clear ? 24'sd0 : selected_i;
+      source_q <= clear ? 24'sd0 : selected_q;
+    end
+  end
+
+  // LEAK
+  // With t = c >>> (s - 1), rnd(c, s) is (t >>> 1) + t[0], so c - rnd(c, s) is c + ~(t >>> 1) + !t[0]
+  // and the rounding bit goes in as the carry of the one add. A 24-bit tap shifted by 23 or more
+  // is all sign, which gives a term of zero for every LEAK from 24 up.
+  logic [1:0][23:0] retained;
+
+  for (genvar part = 0; part < 2; part++) begin : g_leak
+    logic [23:0] source;
+    logic [4:0]  shift [3];        // LEAK - 1, one copy for each 8 bits
+    logic        on [3];           // LEAK is not 0
+    logic [23:0] negated;          // ~(t >>> 1), or 0 with the leak off
+    logic        carry;
+    logic [23:0] half;
+
+    // The shifter stages and the prefix levels are kept, because the mapper otherwise rebuilt the
+    // add as a carry chain (5.8 ns before any wire against 7.44 ns, with the shift ahead of it).
+    (* keep *) logic [5:0][23:0] shifted;          // shifted[k] is c >>> shift[k-1:0]
+    (* keep *) logic [5:0][22:0] generate_bits;    // generate_bits[k] spans 2**k bits
+    (* keep *) logic [4:0][22:0] propagate_bits;
+
+    assign source = part == 0 ? source_i : source_q;
+
+    // Each 8 bits of a part take their own copy of the shift, so that the fanout of LEAK is built
+    // ahead of the registers. One copy for each part left 2 ns of buffers behind it once routed.
+    // Synthesis would merge the copies, so the block is marked keep.
+    (* keep *)
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        for (int lane = 0; lane < 3; lane++) begin
+          shift[lane] <= 5'd0;
+          on[lane] <= 1'b0;
+        end
+      end else begin
+        for (int lane = 0; lane < 3; lane++) begin
+          shift[lane] <= select_leak - 5'd1;
+          on[lane] <= select_leak != 5'd0;
+        end
+      end
+    end
+
+    // Shift
+    assign shifted[0] = source;
+    for (genvar level = 0; level < 5; level++) begin : g_shift
+      for (genvar index = 0; index < 24; index++) begin : g_bit
+        localparam int FROM = index + 2 ** level < 24 ? index + 2 ** level : 23;
+
+        assign shifted[level + 1][index] = shift[index / 8][level] ? shifted[level][FROM] : shifted[level][index];
+      end
+    end
+
+    for (genvar index = 0; index < 24; index++) begin : g_negate
+      assign negated[index] = on[index / 8] && !shifted[5][index < 23 ? index + 1 : 23];
+    end
+    assign carry = on[0] && !shifted[5][0];
+
+    // Prefix add
+    assign half = source ^ negated;
+    assign propagate_bits[0] = half[22:0];
+    assign generate_bits[0] = (source[22:0] & negated[22:0]) | {22'd0, half[0] && carry};
+    for (genvar level = 0; level < 5; level++) begin : g_prefix
+      localparam int DISTANCE = 2 ** level;
+
+      for (genvar index = 0; index < 23; index++) begin : g_bit
+        if (index >= DISTANCE) begin : g_node
+          assign generate_bits[level + 1][index] = generate_bits[level][index]
+                                                   || (propagate_bits[level][index] && generate_bits[level][index - DISTANCE]);
+        end else begin : g_done
+          assign generate_bits[level + 1][index] = generate_bits[level][index];
+        end
+        if (level < 4 && index >= 2 * DISTANCE) begin : g_span
+          assign propagate_bits[level + 1][index] = propagate_bits[level][index] && propagate_bits[level][index - DISTANCE];
+        end else if (level < 4) begin : g_unused
+          assign propagate_bits[level + 1][index] = propagate_bits[level][index];
+        end
+      end
+    end
+
+    assign retained[part] = half ^ {generate_bits[5], carry};
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       current_i <= '0;
       current_q <= '0;
     end else if (clear) begin
       current_i <= '0;
       current_q <= '0;
     end else begin
-      current_i <= selected_i;
-      current_q <= selected_q;
+      current_i <= retained[0];
+      current_q <= retained[1];
     end
   end
 
diff -ruN a/rtl/sic_path_lms.sv b/rtl/sic_path_lms.sv
--- a/rtl/sic_path_lms.sv
+++ b/rtl/sic_path_lms.sv
@@ -8,6 +8,7 @@
   input  logic        err_valid,
   input  logic        adapt,
   input  logic [3:0]  step,
+  input  logic [4:0]  leak,
   input  logic [3:0]  err_delay,
   input  logic [2:0]  frame_cycle,
   input  logic        error_bank,
@@ -22,6 +23,7 @@
   output logic [4:0]  bank_offset,
   output logic [1:0]  select_group,
   output logic [2:0]  select_entry,
+  output logic [4:0]  select_leak,
   output logic        write_valid,
   output logic [1:0]  write_group,
   output logic [2:0]  write_entry,
@@ -53,16 +55,19 @@
   // Settings as they stood at the clock that loaded the error register.
   logic       adapt_sampled;
   logic [3:0] step_sampled;
+  logic [4:0] leak_sampled;
   logic [3:0] err_delay_sampled;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       adapt_sampled <= 1'b0;
       step_sampled <= 4'd0;
+      leak_sampled <= 5'd0;
       err_delay_sampled <= 4'd0;
     end else begin
       adapt_sampled <= adapt;
       step_sampled <= step;
+      leak_sampled <= leak;
       err_delay_sampled <= err_delay;
     end
   end
@@ -123,6 +128,7 @@
   logic       update_bank;
   logic [1:0] update_group;
   logic [3:0] update_shift;
+  logic [4:0] update_leak;
 
   assign offset_match = error_offset == bank_offset_stored[error_bank];
   assign start = error_valid && adapt_sampled && bank_valid[error_bank] && offset_match && !update_active;
@@ -133,6 +139,7 @@
   logic [2:0] product_entry;
   logic [1:0] product_group;
   logic [3:0] product_shift;
+  logic [4:0] product_leak;
 
   // Entry 0 is selected for every error, accepted or not, and product_valid marks the accepted ones.
   always_comb begin
@@ -141,11 +148,13 @@
       product_entry = update_entry;
       product_group = update_group;
       product_shift = update_shift;
+      product_leak = update_leak;
     end else begin
       product_bank = error_bank;
       product_entry = 3'd0;
       product_group = bank_group_stored[error_bank];
       product_shift = step_sampled;
+      product_leak = leak_sampled;
     end
   end
 
@@ -158,12 +167,14 @@
       update_bank <= 1'b0;
       update_group <= 2'd0;
       update_shift <= 4'd0;
+      update_leak <= 5'd0;
     end else if (start || update_active) begin
       update_active <= error_hold;
       update_entry <= product_entry + 3'd1;
       update_bank <= product_bank;
       update_group <= product_group;
       update_shift <= product_shift;
+      update_leak <= product_leak;
     end
   end
 
@@ -228,8 +239,11 @@
   end
 
   // COEFFICIENT PRE-READ
-  assign select_group = product_group_stored;
-  assign select_entry = product_entry_stored;
+  // The tap is selected in the clock of its product, three clocks ahead of its write, so that
+  // the leak term is formed before the add.
+  assign select_group = product_group;
+  assign select_entry = product_entry;
+  assign select_leak = product_leak;
 
   // SUMS
   // The rounding constant of rnd(., STEP) is added here, so the next clock only shifts.
diff -ruN a/scripts/four_state.py b/scripts/four_state.py
--- a/scripts/four_state.py
+++ b/scripts/four_state.py
@@ -74,6 +74,7 @@
     "cfg_rdata",
     "adapt",
     "clear",
+    "leak",
     "u_seq.frame_cycle",
     "u_seq.sram_enable",
     "u_seq.sram_write",
@@ -92,6 +93,11 @@
     "u_lms.sum_valid",
     "u_lms.write_valid",
     "u_lms.phase_error",
+    "u_lms.select_leak",
+    "u_coef.g_leak[0].shift",
+    "u_coef.g_leak[1].shift",
+    "u_coef.g_leak[0].on",
+    "u_coef.g_leak[1].on",
     "u_cfg.u_gate.gated_clk",
     "u_window.u_gate.gated_clk",
 ] + [f"u_coef.g_group[{group}].u_gate.gated_clk" for group in range(4)]
diff -ruN a/tb/sic_path_leak_tb.sv b/tb/sic_path_leak_tb.sv
--- a/tb/sic_path_leak_tb.sv
+++ b/tb/sic_path_leak_tb.sv
@@ -0,0 +1,314 @@
+// Partition bench for the clocks at which an update takes LEAK and meets CLEAR.
+module sic_path_leak_tb;
+
+  // SETTINGS
+  localparam int TAPS = 12;                // the partition's default
+  localparam int GROUP_TAPS = TAPS / 4;
+  localparam int RESET_CLOCKS = 12;
+  localparam int FIRST_REFERENCE = 24;     // edge of the first ref_valid
+  localparam int ERROR_CYCLE = 5;          // err_valid is sampled at edges 8m + 5
+  localparam int WARM_ERRORS = 24;         // every regressor bank is valid well before the last
+  localparam int SETTLE_CLOCKS = 24;       // an update has written its group by then
+  localparam int WATCHDOG_CLOCKS = 100000;
+  localparam int SATURATION = 8388607;
+
+  // A constant reference and error give every tap of a group the same regressor and step, so a
+  // group's taps stay equal to one another as long as each update uses one LEAK.
+  localparam logic [19:0] REFERENCE = {10'sd0, 10'sd100};
+  localparam logic [19:0] ERROR = {-10'sd2, 10'sd3};
+  localparam int STEP_I = 300;             // e * conj(x) at STEP 0
+  localparam int STEP_Q = -200;
+  localparam logic [4:0] LEAK_A = 5'd1;
+  localparam logic [4:0] LEAK_B = 5'd3;
+
+  localparam logic [5:0] ADDRESS_CTRL = 6'h00;
+  localparam logic [5:0] ADDRESS_LEAK = 6'h06;
+  localparam logic [5:0] ADDRESS_COEF = 6'h10;
+
+  // PORTS
+  logic        clk;
+  logic        rst_n;
+  logic [19:0] ref_data;
+  logic        ref_valid;
+  logic [19:0] err_data;
+  logic        err_valid;
+  logic        cfg_wr;
+  logic        cfg_rd;
+  logic [5:0]  cfg_addr;
+  logic [15:0] cfg_wdata;
+  logic [23:0] cfg_rdata;
+  logic [31:0] est_data;
+  logic        est_valid;
+  logic [3:0]  scan_out;
+
+  sic_path dut (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .ref_data  (ref_data),
+    .ref_valid (ref_valid),
+    .err_data  (err_data),
+    .err_valid (err_valid),
+    .cfg_wr    (cfg_wr),
+    .cfg_rd    (cfg_rd),
+    .cfg_addr  (cfg_addr),
+    .cfg_wdata (cfg_wdata),
+    .cfg_rdata (cfg_rdata),
+    .est_data  (est_data),
+    .est_valid (est_valid),
+    .scan_en   (1'b0),
+    .test_mode (1'b0),
+    .scan_in   (4'd0),
+    .scan_out  (scan_out)
+  );
+
+  // CLOCK
+  real period_ns = 7.44;
+  int edge_count = 0;
+
+  initial begin
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      $display("NOTE no +period_ns given, clk runs at %0.2f ns", period_ns);
+    clk = 1'b0;
+    forever #(period_ns / 2.0 * 1ns) clk = ~clk;
+  end
+
+  always @(posedge clk)
+    edge_count <= edge_count + 1;
+
+  // REPORTING
+  int checks = 0;
+  bit finished = 0;
+
+  function automatic void fail(input string message);
+    if (finished)
+      return;
+    finished = 1;
+    $display("ERROR at edge %0d: %s", edge_count, message);
+    $display("SUMMARY checks=%0d", checks);
+    $display("BENCH FAIL");
+    $finish;
+  endfunction
+
+  // STREAMS
+  // Inputs change at the falling edge for the rising edge that follows. ref_valid comes every 8
+  // clocks, and an error or a configuration write is driven at the edge that its schedule names.
+  bit errors_on = 0;
+  int error_edge = -1;
+  int write_edge = -1;
+  logic [5:0] write_address;
+  logic [15:0] write_data;
+  bit read_request = 0;
+  logic [5:0] read_address;
+
+  always @(negedge clk) begin
+    int next;
+
+    next = edge_count + 1;
+    ref_valid <= next >= FIRST_REFERENCE && (next - FIRST_REFERENCE) % 8 == 0;
+    err_valid <= (errors_on && next % 8 == ERROR_CYCLE) || next == error_edge;
+    cfg_wr <= 1'b0;
+    cfg_rd <= 1'b0;
+    if (next == write_edge) begin
+      cfg_wr <= 1'b1;
+      cfg_addr <= write_address;
+      cfg_wdata <= write_data;
+    end else if (read_request) begin
+      cfg_rd <= 1'b1;
+      cfg_addr <= read_address;
+      read_request = 0;
+    end
+  end
+
+  task automatic wait_edge(input int target);
+    while (edge_count < target)
+      @(posedge clk);
+  endtask
+
+  task automatic cfg_write(input logic [5:0] address, input logic [15:0] data);
+    write_address = address;
+    write_data = data;
+    write_edge = edge_count + 2;
+    wait_edge(write_edge + 1);
+  endtask
+
+  // The port register takes the read at one edge and cfg_rdata loads at the next.
+  task automatic cfg_read(input logic [5:0] address, output int value);
+    int request_edge;
+
+    read_address = address;
+    read_request = 1;
+    request_edge = edge_count + 1;
+    wait_edge(request_edge + 2);
+    @(negedge clk);
+    value = int'($signed(cfg_rdata));
+  endtask
+
+  task automatic read_taps(output int taps_i [TAPS], output int taps_q [TAPS]);
+    for (int tap = 0; tap < TAPS; tap++) begin
+      cfg_read(ADDRESS_COEF + 6'(2 * tap), taps_i[tap]);
+      cfg_read(ADDRESS_COEF + 6'(2 * tap + 1), taps_q[tap]);
+    end
+  endtask
+
+  // EXPECTED UPDATE
+  function automatic int updated(input int value, input logic [4:0] leak, input int step);
+    int term;
+    int total;
+
+    term = leak == 5'd0 ? 0 : (value + (1 <<< (int'(leak) - 1))) >>> int'(leak);
+    total = value - term + step;
+    if (total > SATURATION)
+      return SATURATION;
+    if (total < -SATURATION - 1)
+      return -SATURATION - 1;
+    return total;
+  endfunction
+
+  // One error per step, with the LEAK write sampled at the port `offset` edges from the error.
+  // The write is applied an edge after the port takes it, and the update takes LEAK as it stands
+  // just before the edge that loads the error register.
+  task automatic leak_step(input int offset, input logic [4:0] old_leak, input logic [4:0] new_leak);
+    int before_i [TAPS];
+    int before_q [TAPS];
+    int after_i [TAPS];
+    int after_q [TAPS];
+    int changed;
+    int group;
+    logic [4:0] used;
+    int expect_i;
+    int expect_q;
+
+    read_taps(before_i, before_q);
+    error_edge = edge_count + 24;
+    error_edge += (ERROR_CYCLE - error_edge % 8 + 8) % 8;
+    write_address = ADDRESS_LEAK;
+    write_data = 16'(new_leak);
+    write_edge = error_edge + offset;
+    used = offset <= -2 ? new_leak : old_leak;
+    wait_edge((error_edge > write_edge ? error_edge : write_edge) + SETTLE_CLOCKS);
+    read_taps(after_i, after_q);
+
+    changed = 0;
+    group = -1;
+    for (int index = 0; index < 4; index++)
+      for (int entry = 0; entry < GROUP_TAPS; entry++) begin
+        int tap;
+        tap = index * GROUP_TAPS + entry;
+        if (after_i[tap] != before_i[tap] || after_q[tap] != before_q[tap]) begin
+          if (group != index)
+            changed++;
+          group = index;
+        end
+      end
+    if (changed != 1) begin
+      fail($sformatf("offset %0d: %0d groups changed by one error", offset, changed));
+      return;
+    end
+    for (int entry = 0; entry < GROUP_TAPS; entry++) begin
+      int tap;
+      tap = group * GROUP_TAPS + entry;
+      expect_i = updated(before_i[tap], used, STEP_I);
+      expect_q = updated(before_q[tap], used, STEP_Q);
+      if (updated(before_i[tap], old_leak, STEP_I) == updated(before_i[tap], new_leak, STEP_I))
+        fail($sformatf("offset %0d: tap %0d at %0d gives the same result with either LEAK", offset, tap, before_i[tap]));
+      if (after_i[tap] != expect_i || after_q[tap] != expect_q)
+        fail($sformatf("offset %0d: tap %0d went from (%0d, %0d) to (%0d, %0d), expected (%0d, %0d) with LEAK %0d",
+                       offset, tap, before_i[tap], before_q[tap], after_i[tap], after_q[tap], expect_i, expect_q,
+                       used));
+      checks++;
+    end
+  endtask
+
+  // A CLEAR write reaches the port `offset` edges from a single error, after every group has been
+  // refilled. The clear acts an edge after the port takes it, so a tap whose write comes later
+  // holds its step added to zero, and every other tap is zero.
+  task automatic clear_step(input int offset);
+    int taps_i [TAPS];
+    int taps_q [TAPS];
+    int clear_edge;
+    int group;
+
+    errors_on = 1;
+    wait_edge(edge_count + 32);
+    errors_on = 0;
+    wait_edge(edge_count + SETTLE_CLOCKS);
+    error_edge = edge_count + 24;
+    error_edge += (ERROR_CYCLE - error_edge % 8 + 8) % 8;
+    write_address = ADDRESS_CTRL;
+    write_data = 16'd3;
+    write_edge = error_edge + offset;
+    clear_edge = write_edge + 1;
+    wait_edge((error_edge > write_edge ? error_edge : write_edge) + SETTLE_CLOCKS);
+    read_taps(taps_i, taps_q);
+
+    group = -1;
+    for (int tap = 0; tap < TAPS; tap++)
+      if (taps_i[tap] != 0 || taps_q[tap] != 0) begin
+        if (group >= 0 && group != tap / GROUP_TAPS)
+          fail($sformatf("clear offset %0d: taps of two groups are nonzero", offset));
+        group = tap / GROUP_TAPS;
+      end
+    if (group < 0 && clear_edge < error_edge + 4)
+      fail($sformatf("clear offset %0d: no tap holds the step of an update written after the clear", offset));
+    for (int entry = 0; entry < GROUP_TAPS && group >= 0; entry++) begin
+      int tap;
+      bit later;
+      tap = group * GROUP_TAPS + entry;
+      later = error_edge + 4 + entry > clear_edge;
+      if (taps_i[tap] != (later ? STEP_I : 0) || taps_q[tap] != (later ? STEP_Q : 0))
+        fail($sformatf("clear offset %0d: tap %0d is (%0d, %0d), expected %s", offset, tap, taps_i[tap], taps_q[tap],
+                       later ? "the step" : "zero"));
+      checks++;
+    end
+  endtask
+
+  // SEQUENCE
+  initial begin
+    logic [4:0] leak;
+
+    rst_n = 1'b0;
+    ref_data = REFERENCE;
+    ref_valid = 1'b0;
+    err_data = ERROR;
+    err_valid = 1'b0;
+    cfg_wr = 1'b0;
+    cfg_rd = 1'b0;
+    cfg_addr = '0;
+    cfg_wdata = '0;
+    wait_edge(RESET_CLOCKS);
+    @(negedge clk);
+    rst_n = 1'b1;
+
+    // Adaptation at STEP 0 with the first leak, and errors every frame until the banks are valid
+    cfg_write(ADDRESS_LEAK, 16'(LEAK_A));
+    cfg_write(ADDRESS_CTRL, 16'd1);
+    errors_on = 1;
+    wait_edge(FIRST_REFERENCE + 8 * WARM_ERRORS);
+    errors_on = 0;
+    wait_edge(edge_count + SETTLE_CLOCKS);
+
+    // Every offset from 8 edges before the error to 7 after, twice over
+    leak = LEAK_A;
+    for (int pass = 0; pass < 2; pass++)
+      for (int offset = -8; offset < 8; offset++) begin
+        leak_step(offset, leak, leak == LEAK_A ? LEAK_B : LEAK_A);
+        leak = leak == LEAK_A ? LEAK_B : LEAK_A;
+      end
+
+    // CLEAR at every edge from 4 before the error to 8 after it
+    for (int offset = -4; offset <= 8; offset++)
+      clear_step(offset);
+
+    $display("SUMMARY checks=%0d", checks);
+    finished = 1;
+    $display("BENCH PASS");
+    $finish;
+  end
+
+  // WATCHDOG
+  initial begin
+    wait_edge(WATCHDOG_CLOCKS);
+    fail("watchdog");
+  end
+
+endmodule
diff -ruN a/tb/sic_top_tb.sv b/tb/sic_top_tb.sv
--- a/tb/sic_top_tb.sv
+++ b/tb/sic_top_tb.sv
@@ -145,6 +145,21 @@
   bit apb_busy = 0;
   bit apb_hold = 1;
 
+  // COEFFICIENT READ-BACK
+  // Consecutive reads of partition coefficients form one block. Each block is printed as the peak
+  // and norm of every path's taps, and the largest change of a tap part since the path's last
+  // block, in units of 1.0 (2**20 LSB).
+  localparam int COEF_PARTS = 48;
+  localparam real COEF_UNIT = 1048576.0;
+  int block_index = 0;
+  int block_reads = 0;
+  int block_count [4];
+  real block_peak [4];
+  real block_square [4];
+  real block_changed [4];
+  int coef_last [4][COEF_PARTS];
+  bit coef_known [4][COEF_PARTS];
+
   // REPORTING
   function automatic void summary();
     $display("SUMMARY test=%s records=%0d inputs=%0d outputs_checked=%0d apb_accesses=%0d late_writes=%0d mismatches=%0d",
@@ -503,6 +518,56 @@
     end
   end
 
+  function automatic bit coefficient_address(input logic [11:0] address);
+    return address[11:10] == 2'b01 && address[7:6] != 2'b00;
+  endfunction
+
+  function automatic void note_coefficient(input logic [11:0] address, input logic [31:0] data);
+    int path;
+    int part;
+    int value;
+    real magnitude;
+
+    path = int'(address[9:8]);
+    part = int'(address[7:2]) - 16;
+    value = int'($signed(data[23:0]));
+    magnitude = (value < 0 ? -real'(value) : real'(value)) / COEF_UNIT;
+    if (block_reads == 0)
+      for (int index = 0; index < 4; index++) begin
+        block_count[index] = 0;
+        block_peak[index] = 0.0;
+        block_square[index] = 0.0;
+        block_changed[index] = 0.0;
+      end
+    block_reads++;
+    block_count[path]++;
+    if (magnitude > block_peak[path])
+      block_peak[path] = magnitude;
+    block_square[path] += magnitude * magnitude;
+    if (coef_known[path][part]) begin
+      magnitude = real'(value - coef_last[path][part]) / COEF_UNIT;
+      if (magnitude < 0.0)
+        magnitude = -magnitude;
+      if (magnitude > block_changed[path])
+        block_changed[path] = magnitude;
+    end
+    coef_last[path][part] = value;
+    coef_known[path][part] = 1;
+  endfunction
+
+  function automatic void print_block();
+    string names [4] = '{"hh", "hv", "vh", "vv"};
+
+    if (block_reads == 0)
+      return;
+    for (int path = 0; path < 4; path++)
+      if (block_count[path] != 0)
+        $display("TAPS block %0d %s peak %0.4f norm %0.4f changed %0.4f", block_index, names[path],
+                 block_peak[path], $sqrt(block_square[path]), block_changed[path]);
+    block_index++;
+    block_reads = 0;
+  endfunction
+
   // APB MASTER
   task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata, output logic slverr, output bit abandoned,
@@ -597,6 +662,8 @@
     real setup_time;
 
     address = record[43:32];
+    if (kind_of(record) != KIND_READ || !coefficient_address(address))
+      print_block();
     apb_transfer(kind_of(record) == KIND_WRITE, address, record[31:0], rdata, slverr, abandoned, setup_time);
     if (kind_of(record) == KIND_WRITE && now_clock() > clock_of(record) + ORDER_MARGIN) begin
       late_writes++;
@@ -619,6 +686,8 @@
           fail($sformatf("record %0d: read of 0x%03h answered with pslverr, expected %08h", index, address, record[31:0]));
         else if (rdata !== record[31:0])
           fail($sformatf("record %0d: read of 0x%03h expected %08h, got %08h", index, address, record[31:0], rdata));
+        else if (coefficient_address(address))
+          note_coefficient(address, rdata);
       default:
         if (abandoned)
           fail($sformatf("record %0d: read of 0x%03h abandoned by presetn, nothing to compare", index, address));
@@ -801,6 +870,7 @@
       @(negedge clk);
     if (finished)
       return;
+    print_block();
 
     // The latency runs from the edge that samples rx_in_valid of a sample (clock 1 of its frame) to the
     // first edge that samples its rx_out_valid high (clock 13), so the register at clock 12 gives 12.
diff -ruN a/tests/error_bound/error_bound_tb.sv b/tests/error_bound/error_bound_tb.sv
--- a/tests/error_bound/error_bound_tb.sv
+++ b/tests/error_bound/error_bound_tb.sv
@@ -277,7 +277,13 @@
     presetn = 1'b1;
     repeat (8) @(posedge clk);
 
-    // Both adaptations on at STEP 0
+    // Both adaptations on at STEP 0, with a different leak in each partition. The shifts keep
+    // the leak term nonzero over the run while the taps stay far from where leak and step balance,
+    // so that every update still changes a tap.
+    apb_write(12'h418, 32'd6);
+    apb_write(12'h518, 32'd7);
+    apb_write(12'h618, 32'd8);
+    apb_write(12'h718, 32'd9);
     apb_write(12'h400, 32'h1);
     apb_write(12'h500, 32'h1);
     apb_write(12'h600, 32'h1);
diff -ruN a/tests/four_state/four_state_tb.sv b/tests/four_state/four_state_tb.sv
--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -277,9 +277,14 @@
     apb_read(12'h018);
     apb_read(12'h100);
     apb_read(12'h414);
+    apb_read(12'h418);
     apb_read(12'h700);
 
-    // Traffic with both adaptations on
+    // Traffic with both adaptations on and the leak set
+    apb_write(12'h418, 32'd3);
+    apb_write(12'h518, 32'd8);
+    apb_write(12'h618, 32'd15);
+    apb_write(12'h718, 32'd24);
     apb_write(12'h004, 32'h1);
     apb_write(12'h400, 32'h1);
     apb_write(12'h500, 32'h1);
