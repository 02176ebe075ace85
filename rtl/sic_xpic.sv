// Adaptive 2x2 cross-polar interference canceller with four complex taps per path.
module sic_xpic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        running,
  input  logic [2:0]  slot,
  input  logic [23:0] y_h,            // loads at clock 7
  input  logic [23:0] y_v,
  input  logic [23:0] y_next_h,       // what y_h loads at clock 7
  input  logic [23:0] y_next_v,
  input  logic        err_valid,      // error pin register
  input  logic [39:0] err_data,
  input  logic [3:0]  err_delay,
  input  logic        adapt,
  input  logic [3:0]  step,
  input  logic        clear,
  input  logic [4:0]  tap_index,      // {path, tap, part}
  output logic [15:0] tap_value,
  output logic [47:0] rx_out_data,
  output logic        rx_out_valid
);

  // Taps are indexed 4*path + tap, with paths HH, HV, VH, VV as in the
  // register map.
  logic [15:0] tap_i [16];
  logic [15:0] tap_q [16];

  function automatic logic [11:0] saturate12(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return 12'h7ff;
    end else if (value < -18'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'h7fff;
    end else if (value < -23'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // REGRESSOR HISTORY
  // Entry 0 is the combiner's y register and entry k holds y[n-k]. The
  // latest error (ERR_DELAY 15, phase 8) needs entry 19.
  logic        shift;
  logic [23:0] history_h [1:19];
  logic [23:0] history_v [1:19];
  logic [23:0] regressor_h [20];
  logic [23:0] regressor_v [20];

  assign shift = running && slot == 3'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 19; k++) begin
        history_h[k] <= '0;
        history_v[k] <= '0;
      end
    end else if (shift) begin
      history_h[1] <= y_h;
      history_v[1] <= y_v;
      for (int k = 2; k <= 19; k++) begin
        history_h[k] <= history_h[k-1];
        history_v[k] <= history_v[k-1];
      end
    end
  end

  always_comb begin
    regressor_h[0] = y_h;
    regressor_v[0] = y_v;
    for (int k = 1; k <= 19; k++) begin
      regressor_h[k] = history_h[k];
      regressor_v[k] = history_v[k];
    end
  end

  // FILTER SCHEDULE
  // Clocks 2 to 7 form the past terms j = 1..3 of the next sample from
  // y[n], y[n-1] and y[n-2]. Clocks 8 and 9 form the current terms from the
  // y register. Even clocks serve output H, odd clocks output V.
  logic [2:0]  product_clock;
  logic        filter_v;
  logic [1:0]  filter_tap;
  logic [1:0]  filter_entry;
  logic [3:0]  tap_from_h;
  logic [3:0]  tap_from_v;

  assign product_clock = slot + 3'd2;
  assign filter_v = product_clock[0];
  assign filter_tap = product_clock[2:1];
  assign filter_entry = filter_tap == 2'd0 ? 2'd0 : filter_tap - 2'd1;
  assign tap_from_h = {1'b0, filter_v, filter_tap};
  assign tap_from_v = {1'b1, filter_v, filter_tap};

  // FILTER OPERANDS
  // The multipliers take their operands from registers loaded one clock
  // ahead, because a 12x16 product fills the whole period. The registers
  // take the values that the tap and the history hold after that clock, so
  // every coefficient is still the one present just before its product's
  // clock. Only clock 7 shifts the history, and it feeds the product at 8.
  logic [15:0] written_i;
  logic [15:0] written_q;
  logic [15:0] coef_h_i;
  logic [15:0] coef_h_q;
  logic [15:0] coef_v_i;
  logic [15:0] coef_v_q;
  logic [23:0] operand_y_h;
  logic [23:0] operand_y_v;
  logic        delta_write;
  logic [3:0]  delta_tap;

  function automatic logic [15:0] identity_i(input logic [3:0] tap);
    return (tap == 4'd0 || tap == 4'd12) ? 16'h4000 : 16'h0000;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_h_i <= '0;
      coef_h_q <= '0;
      coef_v_i <= '0;
      coef_v_q <= '0;
      operand_y_h <= '0;
      operand_y_v <= '0;
    end else begin
      if (clear) begin
        coef_h_i <= identity_i(tap_from_h);
        coef_h_q <= 16'h0000;
      end else if (delta_write && delta_tap == tap_from_h) begin
        coef_h_i <= written_i;
        coef_h_q <= written_q;
      end else begin
        coef_h_i <= tap_i[tap_from_h];
        coef_h_q <= tap_q[tap_from_h];
      end
      if (clear) begin
        coef_v_i <= identity_i(tap_from_v);
        coef_v_q <= 16'h0000;
      end else if (delta_write && delta_tap == tap_from_v) begin
        coef_v_i <= written_i;
        coef_v_q <= written_q;
      end else begin
        coef_v_i <= tap_i[tap_from_v];
        coef_v_q <= tap_q[tap_from_v];
      end
      operand_y_h <= shift ? y_next_h : regressor_h[5'(filter_entry)];
      operand_y_v <= shift ? y_next_v : regressor_v[5'(filter_entry)];
    end
  end

  // FILTER PRODUCTS
  logic signed [27:0] product_h_ii;
  logic signed [27:0] product_h_qq;
  logic signed [27:0] product_h_iq;
  logic signed [27:0] product_h_qi;
  logic signed [27:0] product_v_ii;
  logic signed [27:0] product_v_qq;
  logic signed [27:0] product_v_iq;
  logic signed [27:0] product_v_qi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_h_ii <= '0;
      product_h_qq <= '0;
      product_h_iq <= '0;
      product_h_qi <= '0;
      product_v_ii <= '0;
      product_v_qq <= '0;
      product_v_iq <= '0;
      product_v_qi <= '0;
    end else begin
      product_h_ii <= $signed(coef_h_i) * $signed(operand_y_h[11:0]);
      product_h_qq <= $signed(coef_h_q) * $signed(operand_y_h[23:12]);
      product_h_iq <= $signed(coef_h_i) * $signed(operand_y_h[23:12]);
      product_h_qi <= $signed(coef_h_q) * $signed(operand_y_h[11:0]);
      product_v_ii <= $signed(coef_v_i) * $signed(operand_y_v[11:0]);
      product_v_qq <= $signed(coef_v_q) * $signed(operand_y_v[23:12]);
      product_v_iq <= $signed(coef_v_i) * $signed(operand_y_v[23:12]);
      product_v_qi <= $signed(coef_v_q) * $signed(operand_y_v[11:0]);
    end
  end

  // FILTER SUMS
  logic signed [29:0] pair_i;
  logic signed [29:0] pair_q;
  logic signed [31:0] past_h_i;
  logic signed [31:0] past_h_q;
  logic signed [31:0] past_v_i;
  logic signed [31:0] past_v_q;
  logic signed [17:0] total_h_i;
  logic signed [17:0] total_h_q;
  logic signed [17:0] total_v_i;
  logic signed [17:0] total_v_q;
  logic [23:0] out_h;
  logic [23:0] out_v;
  logic        formed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_i <= '0;
      pair_q <= '0;
    end else begin
      pair_i <= 30'(product_h_ii) - 30'(product_h_qq) + 30'(product_v_ii) - 30'(product_v_qq);
      pair_q <= 30'(product_h_iq) + 30'(product_h_qi) + 30'(product_v_iq) + 30'(product_v_qi);
    end
  end

  // Past terms of H arrive at clocks 4, 6, 8 and those of V at 5, 7, 9.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      past_h_i <= '0;
      past_h_q <= '0;
      past_v_i <= '0;
      past_v_q <= '0;
    end else begin
      if (running && slot == 3'd3) begin
        past_h_i <= 32'(pair_i) + 32'sd8192;
        past_h_q <= 32'(pair_q) + 32'sd8192;
      end else if (running && (slot == 3'd5 || slot == 3'd7)) begin
        past_h_i <= past_h_i + 32'(pair_i);
        past_h_q <= past_h_q + 32'(pair_q);
      end
      if (running && slot == 3'd4) begin
        past_v_i <= 32'(pair_i) + 32'sd8192;
        past_v_q <= 32'(pair_q) + 32'sd8192;
      end else if (running && (slot == 3'd6 || slot == 3'd0)) begin
        past_v_i <= past_v_i + 32'(pair_i);
        past_v_q <= past_v_q + 32'(pair_q);
      end
    end
  end

  // The rounding constant of rnd(sum, 14) enters with the first past term.
  assign total_h_i = 18'((past_h_i + 32'(pair_i)) >>> 14);
  assign total_h_q = 18'((past_h_q + 32'(pair_q)) >>> 14);
  assign total_v_i = 18'((past_v_i + 32'(pair_i)) >>> 14);
  assign total_v_q = 18'((past_v_q + 32'(pair_q)) >>> 14);

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_h <= '0;
      out_v <= '0;
      formed <= 1'b0;
      rx_out_data <= '0;
      rx_out_valid <= 1'b0;
    end else begin
      if (running && slot == 3'd1) begin
        out_h <= {saturate12(total_h_q), saturate12(total_h_i)};
      end
      if (running && slot == 3'd2) begin
        out_v <= {saturate12(total_v_q), saturate12(total_v_i)};
      end
      if (shift) begin
        formed <= 1'b1;
      end else if (running && slot == 3'd3) begin
        formed <= 1'b0;
      end
      rx_out_valid <= running && slot == 3'd3 && formed;
      if (running && slot == 3'd3 && formed) begin
        rx_out_data <= {out_v, out_h};
      end
    end
  end

  // ERROR REGISTER
  // The register also takes the two regressors y[n-g] of the error's
  // sample n. Before this clock the history holds y[n] at entry ERR_DELAY
  // for phases 1 and 2 (pin register at clock 5 or 6 of the frame) and one
  // entry deeper for the later phases.
  logic [19:0] error_h;
  logic [19:0] error_v;
  logic [23:0] error_y_h;
  logic [23:0] error_y_v;
  logic        error_adapt;
  logic [3:0]  error_step;
  logic [1:0]  error_group;
  logic [1:0]  group_count;
  logic [4:0]  error_entry;
  logic        update_busy;
  logic [1:0]  update_path;    // HH, VH, HV, VV

  assign error_entry = 5'(err_delay) + 5'(group_count) + 5'(slot != 3'd5 && slot != 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_h <= '0;
      error_v <= '0;
      error_y_h <= '0;
      error_y_v <= '0;
      error_adapt <= 1'b0;
      error_step <= '0;
      error_group <= '0;
      group_count <= '0;
      update_busy <= 1'b0;
      update_path <= '0;
    end else if (err_valid) begin
      error_h <= err_data[19:0];
      error_v <= err_data[39:20];
      error_y_h <= regressor_h[error_entry];
      error_y_v <= regressor_v[error_entry];
      error_adapt <= adapt;
      error_step <= step;
      error_group <= group_count;
      group_count <= group_count + 2'd1;
      update_busy <= 1'b1;
      update_path <= 2'd0;
    end else if (update_busy) begin
      update_path <= update_path + 2'd1;
      if (update_path == 2'd3) begin
        update_busy <= 1'b0;
      end
    end
  end

  // UPDATE PRODUCT
  logic [19:0] update_e;
  logic [23:0] update_y;
  logic signed [21:0] update_ii;
  logic signed [21:0] update_qq;
  logic signed [21:0] update_qi;
  logic signed [21:0] update_iq;
  logic        product_write;
  logic [3:0]  product_tap;
  logic [3:0]  product_step;

  assign update_e = update_path[1] ? error_v : error_h;
  assign update_y = update_path[0] ? error_y_v : error_y_h;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_ii <= '0;
      update_qq <= '0;
      update_qi <= '0;
      update_iq <= '0;
      product_write <= 1'b0;
      product_tap <= '0;
      product_step <= '0;
    end else begin
      product_write <= update_busy && error_adapt;
      update_ii <= $signed(update_e[9:0]) * $signed(update_y[11:0]);
      update_qq <= $signed(update_e[19:10]) * $signed(update_y[23:12]);
      update_qi <= $signed(update_e[19:10]) * $signed(update_y[11:0]);
      update_iq <= $signed(update_e[9:0]) * $signed(update_y[23:12]);
      product_tap <= {update_path[0], update_path[1], error_group};
      product_step <= error_step;
    end
  end

  // ROUNDING SHIFT
  // The update is rnd(e * conj(y), XPIC_STEP), so the Q part takes e.Q y.I - e.I y.Q.
  logic signed [22:0] raw_i;
  logic signed [22:0] raw_q;
  logic signed [22:0] half;
  logic signed [22:0] delta_i;
  logic signed [22:0] delta_q;
  logic [15:0] old_i;
  logic [15:0] old_q;

  assign raw_i = 23'(update_ii) + 23'(update_qq);
  assign raw_q = 23'(update_qi) - 23'(update_iq);
  assign half = product_step == 4'd0 ? 23'sd0 : 23'sd1 <<< (product_step - 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_i <= '0;
      delta_q <= '0;
      delta_write <= 1'b0;
      delta_tap <= '0;
      old_i <= '0;
      old_q <= '0;
    end else begin
      delta_write <= product_write;
      delta_i <= (raw_i + half) >>> product_step;
      delta_q <= (raw_q + half) >>> product_step;
      delta_tap <= product_tap;
      if (clear) begin
        old_i <= identity_i(product_tap);
        old_q <= 16'h0000;
      end else if (delta_write && delta_tap == product_tap) begin
        old_i <= written_i;
        old_q <= written_q;
      end else begin
        old_i <= tap_i[product_tap];
        old_q <= tap_q[product_tap];
      end
    end
  end

  // TAPS
  // The tap is fetched with the rounding shift, as it will stand after that
  // clock, which is the value just before its write. XPIC_CLEAR restores the
  // identity and wins over an update at the same clock. The gates stay open
  // during reset, so that a simulator that only acts on the reset edge
  // still loads the identity.
  assign written_i = saturate16(23'($signed(old_i)) - delta_i);
  assign written_q = saturate16(23'($signed(old_q)) - delta_q);

  for (genvar t = 0; t < 16; t++) begin : g_tap
    logic        gated_clk;
    logic [15:0] value_i;
    logic [15:0] value_q;

    sic_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || clear || (delta_write && delta_tap == 4'(t))),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_i <= identity_i(4'(t));
        value_q <= 16'h0000;
      end else if (clear) begin
        value_i <= identity_i(4'(t));
        value_q <= 16'h0000;
      end else begin
        value_i <= written_i;
        value_q <= written_q;
      end
    end

    assign tap_i[t] = value_i;
    assign tap_q[t] = value_q;
  end

  // READ-BACK
  assign tap_value = tap_index[0] ? tap_q[tap_index[4:1]] : tap_i[tap_index[4:1]];

endmodule
