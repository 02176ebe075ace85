`timescale 1ns/1ps

module xpic_unit_tb;

  // SETTINGS
  localparam real CLK_PERIOD = 10.0;
  localparam int BOUND = 8;             // error spacing that the error pipe keeps
  localparam int FIRST_ERROR = 20;
  localparam int REPORT_LIMIT = 20;     // failure lines printed
  localparam int ORDER_TAP [4] = '{0, 8, 4, 12};   // HH, VH, HV, VV

  // PORTS
  logic        clk;
  logic        rst_n;
  logic [7:0]  phase;
  logic [23:0] y_h;
  logic [23:0] y_v;
  logic        err_valid;
  logic [39:0] err_data;
  logic [3:0]  err_delay;
  logic        adapt;
  logic [3:0]  step;
  logic        clear;
  logic [4:0]  tap_index;
  logic [15:0] tap_value;
  logic [47:0] rx_out_data;
  logic        rx_out_valid;

  sic_xpic dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .phase        (phase),
    .y_h          (y_h),
    .y_v          (y_v),
    .err_valid    (err_valid),
    .err_data     (err_data),
    .err_delay    (err_delay),
    .adapt        (adapt),
    .step         (step),
    .clear        (clear),
    .tap_index    (tap_index),
    .tap_value    (tap_value),
    .rx_out_data  (rx_out_data),
    .rx_out_valid (rx_out_valid)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // ARITHMETIC
  function automatic logic [15:0] identity_i(input int tap);
    return (tap == 0 || tap == 12) ? 16'h4000 : 16'h0000;
  endfunction

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  function automatic longint rnd(input longint value, input int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint part(input logic [39:0] word, input int low, input int bits);
    longint value;
    value = longint'((word >> low) & ((40'd1 << bits) - 1));
    return value >= (longint'(1) << (bits - 1)) ? value - (longint'(1) << bits) : value;
  endfunction

  function automatic int one_hot(input logic [7:0] pick);
    int found;
    found = -1;
    for (int entry = 0; entry < 8; entry++) begin
      if (pick[entry]) found = (found == -1) ? entry : -2;
    end
    return found;
  endfunction

  // REFERENCE
  // Write k of an error at edge E has its product formed at edge E+1+k,
  // enters the staging register at E+3+k and lands at E+4+k, as
  // sat16(tap - delta) on the tap as it stands at the landing. XPIC_CLEAR
  // at the same edge wins.
  typedef struct {
    int          tap;
    int          product_edge;
    int          stage_edge;
    int          land_edge;
    logic [19:0] error;
    bit          regressor_v;
    int          shift;
    bit          known;
    longint      delta_i;
    longint      delta_q;
  } write_t;

  logic [15:0] ref_i [16];
  logic [15:0] ref_q [16];
  write_t      pending [$];
  int          group;
  int          last_error_edge;
  logic [4:0]  read_index;
  bit          regressor_due;

  task automatic reset_reference();
    for (int tap = 0; tap < 16; tap++) begin
      ref_i[tap] = identity_i(tap);
      ref_q[tap] = 16'h0000;
    end
    pending.delete();
    group = 0;
    last_error_edge = -1;
    read_index = '0;
    regressor_due = 0;
  endtask

  // FIGURES
  int edge_count = 0;
  int clocks = 0;
  int errors = 0;
  int close_errors = 0;
  int closest = 0;
  int writes = 0;
  int product_writes = 0;
  int clears = 0;
  int clear_landing = 0;
  int clear_before_1 = 0;
  int clear_before_2 = 0;
  int resets = 0;
  int resets_in_update = 0;
  int lane_fetches = 0;
  int forward_delta = 0;
  int forward_staged = 0;
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) $display("FAIL edge=%0d %s", edge_count, message);
  endtask

  // CHECKS
  // Reads of the DUT before the #1 see the registers as they stood before
  // the edge, reads after it the values that the edge loaded.
  initial reset_reference();

  always @(negedge rst_n) reset_reference();

  always @(posedge clk) begin
    logic [7:0]  pick [4];
    logic [4:0]  index;
    logic [15:0] before_i [16];
    logic [15:0] before_q [16];
    bit          written [16];
    bit          staged;
    int          lane_tap [4];

    edge_count++;
    if (rst_n === 1'b1) begin
      clocks++;
      pick = '{dut.pick_h_i, dut.pick_h_q, dut.pick_v_i, dut.pick_v_q};
      index = read_index;
      read_index = tap_index;
      before_i = ref_i;
      before_q = ref_q;

      // Forward hits
      if (dut.product_write) begin
        product_writes++;
        if (dut.delta_write && dut.delta_tap == dut.product_tap) begin
          forward_delta++;
          fail($sformatf("tap %0d fetched for an update while its write is in the rounding shift", dut.product_tap));
        end
        if (dut.staged_write && dut.staged_tap == dut.product_tap) begin
          forward_staged++;
          fail($sformatf("tap %0d fetched for an update while its write is staged", dut.product_tap));
        end
      end

      // Rounding shift register
      staged = 0;
      foreach (pending[k]) begin
        if (pending[k].stage_edge == edge_count) begin
          staged = 1;
          if (dut.delta_write !== 1'b1 || dut.delta_tap != 4'(pending[k].tap) ||
              longint'($signed(dut.delta_i)) != pending[k].delta_i ||
              longint'($signed(dut.delta_q)) != pending[k].delta_q) begin
            fail($sformatf("delta write %b tap %0d %0d %0d, expected tap %0d %0d %0d", dut.delta_write,
                           dut.delta_tap, $signed(dut.delta_i), $signed(dut.delta_q), pending[k].tap,
                           pending[k].delta_i, pending[k].delta_q));
          end
        end
      end
      if (!staged && dut.delta_write !== 1'b0) begin
        fail($sformatf("delta write %b with no update due", dut.delta_write));
      end

      // Clears against writes in flight
      if (clear) begin
        clears++;
        foreach (pending[k]) begin
          if (pending[k].land_edge == edge_count) clear_landing++;
          if (pending[k].land_edge == edge_count + 1) clear_before_1++;
          if (pending[k].land_edge == edge_count + 2) clear_before_2++;
        end
      end

      // Landing writes
      foreach (written[tap]) written[tap] = 0;
      for (int k = pending.size() - 1; k >= 0; k--) begin
        if (pending[k].land_edge == edge_count) begin
          ref_i[pending[k].tap] = sat16(longint'($signed(ref_i[pending[k].tap])) - pending[k].delta_i);
          ref_q[pending[k].tap] = sat16(longint'($signed(ref_q[pending[k].tap])) - pending[k].delta_q);
          written[pending[k].tap] = !clear;
          writes++;
          pending.delete(k);
        end
      end

      // XPIC_CLEAR
      if (clear) begin
        for (int tap = 0; tap < 16; tap++) begin
          ref_i[tap] = identity_i(tap);
          ref_q[tap] = 16'h0000;
        end
      end

      // Error register
      // A new error restarts the rotation of the error registers, so the
      // writes of an earlier error whose products are not yet formed are
      // lost. Only the spacing mode below the bound reaches this.
      if (err_valid) begin
        if (last_error_edge >= 0) begin
          if (edge_count - last_error_edge < BOUND) close_errors++;
          if (closest == 0 || edge_count - last_error_edge < closest) closest = edge_count - last_error_edge;
        end
        for (int k = pending.size() - 1; k >= 0; k--) begin
          if (pending[k].product_edge > edge_count) pending.delete(k);
        end
        if (adapt) begin
          for (int order = 0; order < 4; order++) begin
            write_t entry;
            entry.tap = ORDER_TAP[order] + group;
            entry.product_edge = edge_count + 1 + order;
            entry.stage_edge = edge_count + 3 + order;
            entry.land_edge = edge_count + 4 + order;
            entry.error = order >= 2 ? err_data[39:20] : err_data[19:0];
            entry.regressor_v = order % 2 == 1;
            entry.shift = int'(step);
            entry.known = 0;
            pending.push_back(entry);
          end
          regressor_due = 1;
        end
        group = (group + 1) % 4;
        errors++;
        last_error_edge = edge_count;
      end

      #1;

      // Update steps
      // The regressors are those that the error register took, whose
      // pairing with the error the top bench checks.
      if (regressor_due) begin
        regressor_due = 0;
        foreach (pending[k]) begin
          if (!pending[k].known) begin
            logic [23:0] y;
            longint e_i;
            longint e_q;
            longint y_i;
            longint y_q;
            y = pending[k].regressor_v ? dut.error_y_next : dut.error_y;
            e_i = part(40'(pending[k].error), 0, 10);
            e_q = part(40'(pending[k].error), 10, 10);
            y_i = part(40'(y), 0, 12);
            y_q = part(40'(y), 12, 12);
            pending[k].delta_i = rnd(e_i * y_i + e_q * y_q, pending[k].shift);
            pending[k].delta_q = rnd(e_q * y_i - e_i * y_q, pending[k].shift);
            pending[k].known = 1;
          end
        end
      end

      // Taps
      for (int tap = 0; tap < 16; tap++) begin
        if (dut.tap_i[tap] !== ref_i[tap] || dut.tap_q[tap] !== ref_q[tap]) begin
          fail($sformatf("tap %0d holds %h %h, expected %h %h", tap, dut.tap_i[tap], dut.tap_q[tap],
                         ref_i[tap], ref_q[tap]));
        end
      end

      // Operand lanes
      for (int lane = 0; lane < 4; lane++) begin
        lane_tap[lane] = one_hot(pick[lane]);
        if (lane_tap[lane] < 0) begin
          fail($sformatf("lane %0d select %b is not one-hot", lane, pick[lane]));
          lane_tap[lane] = 0;
        end
        lane_tap[lane] += lane >= 2 ? 8 : 0;
        if (written[lane_tap[lane]]) lane_fetches++;
      end
      if (dut.coef_h_i !== ref_i[lane_tap[0]] || dut.coef_h_q !== ref_q[lane_tap[1]] ||
          dut.coef_v_i !== ref_i[lane_tap[2]] || dut.coef_v_q !== ref_q[lane_tap[3]]) begin
        fail($sformatf("lanes %h %h %h %h from taps %0d %0d %0d %0d, expected %h %h %h %h",
                       dut.coef_h_i, dut.coef_h_q, dut.coef_v_i, dut.coef_v_q,
                       lane_tap[0], lane_tap[1], lane_tap[2], lane_tap[3],
                       ref_i[lane_tap[0]], ref_q[lane_tap[1]], ref_i[lane_tap[2]], ref_q[lane_tap[3]]));
      end

      // Read-back
      if (tap_value !== (index[0] ? before_q[index[4:1]] : before_i[index[4:1]])) begin
        fail($sformatf("read-back of index %0d gives %h, expected %h", index, tap_value,
                       index[0] ? before_q[index[4:1]] : before_i[index[4:1]]));
      end
    end
  end

  // STIMULUS
  // Inputs change at the falling edge for the rising edge that follows.
  int seed;
  int run_clocks;
  int spacing;
  int next_error;
  int clear_edge = -1;
  int reset_edge = -1;

  function automatic int next_gap();
    if (spacing >= BOUND) begin
      return spacing + (($urandom_range(0, 2) == 0) ? $urandom_range(0, 12) : 0);
    end
    return ($urandom_range(0, 1) == 0) ? $urandom_range(spacing, 4) : $urandom_range(spacing, 16);
  endfunction

  initial begin
    int next_edge;
    int reset_delay;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("clocks=%d", run_clocks)) run_clocks = 400000;
    if (!$value$plusargs("spacing=%d", spacing)) spacing = BOUND;
    void'($urandom(seed));
    rst_n = 1'b0;
    phase = '0;
    y_h = '0;
    y_v = '0;
    err_valid = 1'b0;
    err_data = '0;
    err_delay = '0;
    adapt = 1'b1;
    step = 4'd9;
    clear = 1'b0;
    tap_index = '0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    next_error = edge_count + FIRST_ERROR;
    while (clocks < run_clocks) begin
      @(negedge clk);
      next_edge = edge_count + 1;

      // Random one-hot phase, idle now and then as after a restart
      phase = ($urandom_range(0, 19) == 0) ? 8'd0 : 8'd1 << $urandom_range(0, 7);
      y_h = $urandom;
      y_v = $urandom;
      tap_index = $urandom;
      if ($urandom_range(0, 99) == 0) err_delay = $urandom;
      err_valid = 1'b0;
      clear = 1'b0;

      // Errors, at the rails now and then
      if (next_edge >= next_error) begin
        err_valid = 1'b1;
        if ($urandom_range(0, 3) == 0) begin
          err_data = {2{20'h7fdff}} ^ {40{$urandom_range(0, 1) == 1}};
        end else begin
          err_data = {$urandom, $urandom};
        end
        adapt = $urandom_range(0, 7) != 0;
        step = $urandom;
        next_error = next_edge + next_gap();
        if ($urandom_range(0, 2) == 0) clear_edge = next_edge + $urandom_range(0, 9);
        if ($urandom_range(0, 60) == 0) reset_edge = next_edge + $urandom_range(1, 8);
      end
      if (next_edge == clear_edge) clear = 1'b1;

      // Asynchronous reset before or after the rising edge, away from the
      // checks 1 ns after it
      if (next_edge == reset_edge) begin
        err_valid = 1'b0;
        clear = 1'b0;
        reset_delay = ($urandom_range(0, 1) == 0) ? $urandom_range(1, 4) : $urandom_range(7, 9);
        repeat (reset_delay) #1;
        resets++;
        if (pending.size() > 0) resets_in_update++;
        rst_n = 1'b0;
        @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        next_error = edge_count + 1 + $urandom_range(1, 8);
        clear_edge = -1;
      end
    end

    $display("SUMMARY seed=%0d spacing=%0d clocks=%0d errors=%0d close_errors=%0d closest=%0d writes=%0d product_writes=%0d clears=%0d clear_landing=%0d clear_before_1=%0d clear_before_2=%0d resets=%0d resets_in_update=%0d lane_fetches=%0d forward_delta=%0d forward_staged=%0d failures=%0d",
             seed, spacing, clocks, errors, close_errors, closest, writes, product_writes, clears, clear_landing,
             clear_before_1, clear_before_2, resets, resets_in_update, lane_fetches, forward_delta,
             forward_staged, failures);
    $display("END");
    $finish;
  end

endmodule
