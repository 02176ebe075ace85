// Adaptive 2x2 cross-polar interference canceller with four complex taps per path.
module sic_xpic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  phase,          // east copy of the frame phase
  input  logic [23:0] y_h,            // loads at clock 7
  input  logic [23:0] y_v,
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

  // Saturation looks only at the bits above the result's sign, which keeps
  // the test off the carry chain.
  function automatic logic [11:0] saturate12(input logic signed [17:0] value);
    if (value[17:11] == 7'h00 || value[17:11] == 7'h7f) begin
      return value[11:0];
    end else begin
      return value[17] ? 12'h800 : 12'h7ff;
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [22:0] value);
    if (value[22:15] == 8'h00 || value[22:15] == 8'hff) begin
      return value[15:0];
    end else begin
      return value[22] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  // Carry-save step: three addends to a sum word and a carry word, whose
  // free bit 0 takes one more addend bit
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                           input logic extra);
    return {32'(a & b | a & c | b & c) << 1 | 32'(extra), a ^ b ^ c};
  endfunction

  // REGRESSOR HISTORY
  // Entry 0 is the combiner's y register and entry k holds y[n-k]. The
  // latest error (ERR_DELAY 15, phase 8) needs entry 19. The history steps
  // once per frame, so that its depth follows the frame count: at clock 7
  // with the y register, or, for a frame that a restart cut short before
  // clock 7, at clock 2 of the frame after it. That owed step shifts in
  // the y register as it stands, the value of a sample in flight.
  logic        shift;
  logic        y_shift;            // clock 7: the y register has loaded
  logic        owed_shift;         // clock 2 after a frame without clock 7
  logic        frame_shifted;      // this frame's step is made
  logic [23:0] history_h [1:19];
  logic [23:0] history_v [1:19];
  logic [23:0] regressor_h [20];
  logic [23:0] regressor_v [20];

  assign y_shift = phase[6];
  assign owed_shift = phase[1] && !frame_shifted;
  assign shift = y_shift || owed_shift;

  // Set by the step of a frame and cleared at clock 2 of every frame, so at
  // clock 2 it tells whether the frame before made its step. A restart at
  // clock 2 clears it for the frame it cuts short, which therefore owes a
  // step at the next clock 2. It starts set, since no frame precedes frame 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_shifted <= 1'b1;
    end else if (y_shift) begin
      frame_shifted <= 1'b1;
    end else if (phase[1]) begin
      frame_shifted <= 1'b0;
    end
  end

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
  // Clocks 3 to 8 form the past terms j = 1..3 of the next sample from
  // y[n], y[n-1] and y[n-2]. Clocks 9 and 10 form the current terms from
  // the y register, which loads at clock 7. Odd clocks serve output H, even
  // clocks output V. The coefficients and the y factors are registered a
  // clock ahead of their products, so no select sits in front of a
  // multiplier.
  logic [1:0]  factor_entry;       // history entry for the next clock's products
  logic [7:0]  phase_next;
  logic [2:0]  fetch_next;         // {V output, tap} fetched at the next clock

  function automatic logic [2:0] fetch_of(input logic [7:0] slot);
    fetch_of[2] = slot[2] || slot[4] || slot[6] || slot[0];
    fetch_of[1] = slot[3] || slot[4] || slot[5] || slot[6];
    fetch_of[0] = slot[1] || slot[2] || slot[5] || slot[6];
  endfunction

  assign factor_entry[1] = phase[5] || phase[6];
  assign factor_entry[0] = phase[3] || phase[4];

  // The fetch selects of the next clock are decoded from the ring stepped
  // on by one. The guess is wrong only in the first clock after a frame
  // start or restart. That fetch serves the j = 1 product of H, which is
  // zero after reset and belongs to an undefined output after a restart.
  assign phase_next = {phase[6:0], phase[7]};
  assign fetch_next = fetch_of(phase_next);

  // COEFFICIENT OPERANDS
  // The registers take the values that the taps hold after this clock, so
  // every coefficient is still the one present just before its product's
  // clock. Each operand lane has its own one-hot tap select and its own
  // match with the write of that clock, registered a clock ahead, so that
  // every flop drives one bit of 16 mux inputs at most.
  logic [15:0] written_i;
  logic [15:0] written_q;
  logic [15:0] coef_h_i;
  logic [15:0] coef_h_q;
  logic [15:0] coef_v_i;
  logic [15:0] coef_v_q;
  logic [15:0] cross_h_i;          // copies for the cross products
  logic [15:0] cross_h_q;
  logic [15:0] cross_v_i;
  logic [15:0] cross_v_q;
  logic        delta_write;
  logic [3:0]  delta_tap;
  logic [15:0] staged_i;
  logic [15:0] staged_q;
  logic        staged_write;
  logic [3:0]  staged_tap;
  logic        product_write;
  logic [3:0]  product_tap;
  logic [7:0]  pick_next;
  logic        match_h_next;
  logic        match_v_next;
  logic [7:0]  pick_h_i;           // taps 0 to 7 (HH, HV)
  logic [7:0]  pick_h_q;
  logic [7:0]  pick_v_i;           // taps 8 to 15 (VH, VV)
  logic [7:0]  pick_v_q;
  logic        match_h_i;
  logic        match_h_q;
  logic        match_v_i;
  logic        match_v_q;
  logic [15:0] fetched_h_i;
  logic [15:0] fetched_h_q;
  logic [15:0] fetched_v_i;
  logic [15:0] fetched_v_q;

  function automatic logic [15:0] identity_i(input logic [3:0] tap);
    return (tap == 4'd0 || tap == 4'd12) ? 16'h4000 : 16'h0000;
  endfunction

  // Fetch selects
  // Synthesis would merge the four copies, so the block is marked keep.
  assign pick_next = 8'd1 << fetch_next;
  assign match_h_next = delta_write && delta_tap == {1'b0, fetch_next};
  assign match_v_next = delta_write && delta_tap == {1'b1, fetch_next};

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_h_i <= 8'd1 << fetch_of(8'd0);
      pick_h_q <= 8'd1 << fetch_of(8'd0);
      pick_v_i <= 8'd1 << fetch_of(8'd0);
      pick_v_q <= 8'd1 << fetch_of(8'd0);
      match_h_i <= 1'b0;
      match_h_q <= 1'b0;
      match_v_i <= 1'b0;
      match_v_q <= 1'b0;
    end else begin
      pick_h_i <= pick_next;
      pick_h_q <= pick_next;
      pick_v_i <= pick_next;
      pick_v_q <= pick_next;
      match_h_i <= match_h_next;
      match_h_q <= match_h_next;
      match_v_i <= match_v_next;
      match_v_q <= match_v_next;
    end
  end

  // Tap muxes
  always_comb begin
    fetched_h_i = '0;
    fetched_h_q = '0;
    fetched_v_i = '0;
    fetched_v_q = '0;
    for (int entry = 0; entry < 8; entry++) begin
      fetched_h_i |= {16{pick_h_i[entry]}} & tap_i[entry];
      fetched_h_q |= {16{pick_h_q[entry]}} & tap_q[entry];
      fetched_v_i |= {16{pick_v_i[entry]}} & tap_i[8 + entry];
      fetched_v_q |= {16{pick_v_q[entry]}} & tap_q[8 + entry];
    end
  end

  // Only HH[0] and VV[0] clear to a nonzero value. Each operand has a
  // second register for the cross products (iq and qi), so that a flop
  // drives the partial products of one multiplier only. On the routed top
  // of run top, restart and reset mends the single copy reached its 24
  // loads through four buffers, 1.2 ns of the worst path. Synthesis would
  // merge the copies, so the block is marked keep.
  logic [15:0] next_h_i;
  logic [15:0] next_h_q;
  logic [15:0] next_v_i;
  logic [15:0] next_v_q;

  assign next_h_i = clear ? {1'b0, pick_h_i[0], 14'h0000} : match_h_i ? staged_i : fetched_h_i;
  assign next_h_q = clear ? 16'h0000 : match_h_q ? staged_q : fetched_h_q;
  assign next_v_i = clear ? {1'b0, pick_v_i[4], 14'h0000} : match_v_i ? staged_i : fetched_v_i;
  assign next_v_q = clear ? 16'h0000 : match_v_q ? staged_q : fetched_v_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_h_i <= '0;
      coef_h_q <= '0;
      coef_v_i <= '0;
      coef_v_q <= '0;
      cross_h_i <= '0;
      cross_h_q <= '0;
      cross_v_i <= '0;
      cross_v_q <= '0;
    end else begin
      coef_h_i <= next_h_i;
      coef_h_q <= next_h_q;
      coef_v_i <= next_v_i;
      coef_v_q <= next_v_q;
      cross_h_i <= next_h_i;
      cross_h_q <= next_h_q;
      cross_v_i <= next_v_i;
      cross_v_q <= next_v_q;
    end
  end

  // FILTER PARTIAL PRODUCTS
  // Each coefficient is split into a signed upper and an unsigned lower
  // byte, because a whole 12x16 product does not fit the period. The two
  // 12x8 products are registered and added in the next clock.
  logic [23:0] held_h;             // upper-byte products
  logic [23:0] held_v;
  logic [23:0] low_held_h;         // lower-byte products
  logic [23:0] low_held_v;
  logic signed [19:0] high_h_ii;
  logic signed [19:0] high_h_qq;
  logic signed [19:0] high_h_iq;
  logic signed [19:0] high_h_qi;
  logic signed [19:0] high_v_ii;
  logic signed [19:0] high_v_qq;
  logic signed [19:0] high_v_iq;
  logic signed [19:0] high_v_qi;
  logic signed [19:0] low_h_ii;
  logic signed [19:0] low_h_qq;
  logic signed [19:0] low_h_iq;
  logic signed [19:0] low_h_qi;
  logic signed [19:0] low_v_ii;
  logic signed [19:0] low_v_qq;
  logic signed [19:0] low_v_iq;
  logic signed [19:0] low_v_qi;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_h <= '0;
      held_v <= '0;
      low_held_h <= '0;
      low_held_v <= '0;
    end else begin
      held_h <= regressor_h[5'(factor_entry)];
      held_v <= regressor_v[5'(factor_entry)];
      low_held_h <= regressor_h[5'(factor_entry)];
      low_held_v <= regressor_v[5'(factor_entry)];
    end
  end

  // The 16 multipliers, in the order of the registers below: the upper
  // bytes as signed factors, the lower bytes as unsigned ones
  // (sic_multiplier, whose final adder keeps its prefix levels).
  logic [7:0]  product_coef [16];
  logic [11:0] product_y [16];
  logic [19:0] product_next [16];

  assign product_coef = '{coef_h_i[15:8],
                          coef_h_q[15:8],
                          cross_h_i[15:8],
                          cross_h_q[15:8],
                          coef_v_i[15:8],
                          coef_v_q[15:8],
                          cross_v_i[15:8],
                          cross_v_q[15:8],
                          coef_h_i[7:0],
                          coef_h_q[7:0],
                          cross_h_i[7:0],
                          cross_h_q[7:0],
                          coef_v_i[7:0],
                          coef_v_q[7:0],
                          cross_v_i[7:0],
                          cross_v_q[7:0]};
  assign product_y = '{held_h[11:0],
                       held_h[23:12],
                       held_h[23:12],
                       held_h[11:0],
                       held_v[11:0],
                       held_v[23:12],
                       held_v[23:12],
                       held_v[11:0],
                       low_held_h[11:0],
                       low_held_h[23:12],
                       low_held_h[23:12],
                       low_held_h[11:0],
                       low_held_v[11:0],
                       low_held_v[23:12],
                       low_held_v[23:12],
                       low_held_v[11:0]};

  for (genvar index = 0; index < 16; index++) begin : g_product
    sic_multiplier #(.A_WIDTH(8), .A_SIGNED(index < 8), .B_WIDTH(12)) u_multiplier (
      .a(product_coef[index]),
      .b(product_y[index]),
      .product(product_next[index])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_h_ii <= '0;
      high_h_qq <= '0;
      high_h_iq <= '0;
      high_h_qi <= '0;
      high_v_ii <= '0;
      high_v_qq <= '0;
      high_v_iq <= '0;
      high_v_qi <= '0;
      low_h_ii <= '0;
      low_h_qq <= '0;
      low_h_iq <= '0;
      low_h_qi <= '0;
      low_v_ii <= '0;
      low_v_qq <= '0;
      low_v_iq <= '0;
      low_v_qi <= '0;
    end else begin
      high_h_ii <= product_next[0];
      high_h_qq <= product_next[1];
      high_h_iq <= product_next[2];
      high_h_qi <= product_next[3];
      high_v_ii <= product_next[4];
      high_v_qq <= product_next[5];
      high_v_iq <= product_next[6];
      high_v_qi <= product_next[7];
      low_h_ii <= product_next[8];
      low_h_qq <= product_next[9];
      low_h_iq <= product_next[10];
      low_h_qi <= product_next[11];
      low_v_ii <= product_next[12];
      low_v_qq <= product_next[13];
      low_v_iq <= product_next[14];
      low_v_qi <= product_next[15];
    end
  end

  // FILTER SUMS
  // The four products of a clock are added straight into the output's
  // accumulator, which starts with the rounding constant of rnd(sum, 14).
  // Terms of H arrive at clocks 4, 6, 8, 10 and those of V at 5, 7, 9, 11.
  // Nine words in four carry-save levels, to two words that a prefix adder
  // adds. With negated set, the +1 of each of the four inverted words enters
  // at a free bit 0.
  function automatic logic [63:0] tree_sum(input logic [31:0] words [9], input logic negated);
    logic [63:0] first [3];
    logic [63:0] second [2];
    logic [63:0] third;
    logic [63:0] fourth;

    for (int group = 0; group < 3; group++) begin
      first[group] = compress(words[3*group], words[3*group + 1], words[3*group + 2], negated);
    end
    second[0] = compress(first[0][31:0], first[0][63:32], first[1][31:0], 1'b0);
    second[1] = compress(first[1][63:32], first[2][31:0], first[2][63:32], 1'b0);
    third = compress(second[0][31:0], second[0][63:32], second[1][31:0], 1'b0);
    fourth = compress(third[31:0], third[63:32], second[1][63:32], 1'b0);
    return fourth;
  endfunction

  logic [63:0] pair_i;
  logic [63:0] pair_q;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic signed [31:0] base_i;
  logic signed [31:0] base_q;
  logic signed [31:0] total_h_i;
  logic signed [31:0] total_h_q;
  logic signed [31:0] total_v_i;
  logic signed [31:0] total_v_q;
  logic [4:0]  control_next;
  logic        base_h_i [2];       // one copy per 16-bit half
  logic        base_h_q [2];
  logic        base_v_i [2];
  logic        base_v_q [2];
  logic        base_round_i;
  logic        base_round_q;
  logic        load_h_i [2];
  logic        load_h_q [2];
  logic        load_v_i [2];
  logic        load_v_q [2];
  logic [23:0] out_h;
  logic        formed;

  // {load V, load H, add to V, add to H, start}
  function automatic logic [4:0] control_of(input logic [7:0] slot);
    logic first_term;
    logic term_v;

    first_term = slot[3] || slot[4];
    term_v = slot[4] || slot[6] || slot[0] || slot[2];
    control_of[4] = term_v;
    control_of[3] = slot[3] || slot[5] || slot[7] || slot[1];
    control_of[2] = !first_term && term_v;
    control_of[1] = !first_term && !term_v;
    control_of[0] = first_term;
  endfunction

  // Sum controls
  // The base selects and the load enables are decoded a clock ahead from
  // the ring stepped on by one, as the fetch selects are, and share their
  // wrong guess in the first clock after a frame start or restart. That
  // clock's sums belong to the sample in flight, which is zero after reset
  // and not defined after a restart. Synthesis would merge the copies, so
  // the block is marked keep and every copy is its own array element. Equal
  // bits of one packed vector are merged even under keep.
  localparam logic [4:0] CONTROL_IDLE = control_of(8'd0);

  assign control_next = control_of(phase_next);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int half = 0; half < 2; half++) begin
        load_v_i[half] <= CONTROL_IDLE[4];
        load_v_q[half] <= CONTROL_IDLE[4];
        load_h_i[half] <= CONTROL_IDLE[3];
        load_h_q[half] <= CONTROL_IDLE[3];
        base_v_i[half] <= CONTROL_IDLE[2];
        base_v_q[half] <= CONTROL_IDLE[2];
        base_h_i[half] <= CONTROL_IDLE[1];
        base_h_q[half] <= CONTROL_IDLE[1];
      end
      base_round_i <= CONTROL_IDLE[0];
      base_round_q <= CONTROL_IDLE[0];
    end else begin
      for (int half = 0; half < 2; half++) begin
        load_v_i[half] <= control_next[4];
        load_v_q[half] <= control_next[4];
        load_h_i[half] <= control_next[3];
        load_h_q[half] <= control_next[3];
        base_v_i[half] <= control_next[2];
        base_v_q[half] <= control_next[2];
        base_h_i[half] <= control_next[1];
        base_h_q[half] <= control_next[1];
      end
      base_round_i <= control_next[0];
      base_round_q <= control_next[0];
    end
  end

  // Base and five-operand sums
  assign base_i = {{16{base_h_i[1]}}, {16{base_h_i[0]}}} & total_h_i
                | {{16{base_v_i[1]}}, {16{base_v_i[0]}}} & total_v_i
                | {18'd0, base_round_i, 13'd0};
  assign base_q = {{16{base_h_q[1]}}, {16{base_h_q[0]}}} & total_h_q
                | {{16{base_v_q[1]}}, {16{base_v_q[0]}}} & total_v_q
                | {18'd0, base_round_q, 13'd0};

  // The subtracted products of sum_i enter inverted.
  assign pair_i = tree_sum('{base_i,
                            32'(high_h_ii) <<< 8, 32'(low_h_ii), ~(32'(high_h_qq) <<< 8), ~32'(low_h_qq),
                            32'(high_v_ii) <<< 8, 32'(low_v_ii), ~(32'(high_v_qq) <<< 8), ~32'(low_v_qq)}, 1'b1);
  assign pair_q = tree_sum('{base_q,
                            32'(high_h_iq) <<< 8, 32'(low_h_iq), 32'(high_h_qi) <<< 8, 32'(low_h_qi),
                            32'(high_v_iq) <<< 8, 32'(low_v_iq), 32'(high_v_qi) <<< 8, 32'(low_v_qi)}, 1'b0);

  sic_prefix_adder #(.WIDTH(32)) u_sum_i (.a(pair_i[31:0]), .b(pair_i[63:32]), .carry_in(1'b1), .sum(sum_i));
  sic_prefix_adder #(.WIDTH(32)) u_sum_q (.a(pair_q[31:0]), .b(pair_q[63:32]), .carry_in(1'b0), .sum(sum_q));

  // Totals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_h_i <= '0;
      total_h_q <= '0;
      total_v_i <= '0;
      total_v_q <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (load_h_i[half]) begin
          total_h_i[16*half +: 16] <= sum_i[16*half +: 16];
        end
        if (load_h_q[half]) begin
          total_h_q[16*half +: 16] <= sum_q[16*half +: 16];
        end
        if (load_v_i[half]) begin
          total_v_i[16*half +: 16] <= sum_i[16*half +: 16];
        end
        if (load_v_q[half]) begin
          total_v_q[16*half +: 16] <= sum_q[16*half +: 16];
        end
      end
    end
  end

  // OUTPUT
  // The V sum is complete at clock 11, so rx_out takes it rounded and
  // saturated at clock 12 without a register between. H is held a clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_h <= '0;
      formed <= 1'b0;
      rx_out_data <= '0;
      rx_out_valid <= 1'b0;
    end else begin
      if (phase[2]) begin
        out_h <= {saturate12(18'(total_h_q >>> 14)), saturate12(18'(total_h_i >>> 14))};
      end
      if (y_shift) begin
        formed <= 1'b1;
      end else if (phase[3]) begin
        formed <= 1'b0;
      end
      rx_out_valid <= phase[3] && formed;
      if (phase[3] && formed) begin
        rx_out_data <= {saturate12(18'(total_v_q >>> 14)), saturate12(18'(total_v_i >>> 14)), out_h};
      end
    end
  end

  // ERROR REGISTER
  // The register also takes the two regressors y[n-g] of the error's
  // sample n. Before this clock the history holds y[n] at entry ERR_DELAY
  // for phases 1 and 2 (pin register at clock 5 or 6 of the frame) and one
  // entry deeper for the later phases.
  logic [19:0] error_e;         // e.H for HH and VH, then e.V
  logic [19:0] error_e_next;
  logic [23:0] error_y;         // y.H and y.V in turn
  logic [23:0] error_y_next;
  logic        error_adapt;
  logic [3:0]  error_step;
  logic [1:0]  error_group;
  logic [1:0]  group_count;
  logic [4:0]  entry_early;
  logic [4:0]  entry_late;
  logic [4:0]  error_entry_h;
  logic [4:0]  error_entry_v;
  logic        update_busy;
  logic [1:0]  update_path;    // HH, VH, HV, VV

  // The entry sums are registered, because ERR_DELAY comes from the bridge
  // at the far end of the die, and so is the entry select, a clock ahead
  // from the phase ring stepped on by one, one copy per polarization,
  // because it drives the select of 24 regressor muxes of 20 entries. The
  // select follows a change two clocks late. Accepted errors are at least
  // 8 clocks apart, so this matters only for an error in the two clocks
  // after an ERR_DELAY write, which still uses the old value. The guess of
  // the phase is wrong only in the first clock after a frame start or
  // restart, for an error sampled at that edge, whose update is not
  // defined.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_early <= '0;
      entry_late <= 5'd1;
    end else begin
      entry_early <= 5'(err_delay) + 5'(group_count);
      entry_late <= 5'(err_delay) + 5'(group_count) + 5'd1;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_entry_h <= 5'd1;
      error_entry_v <= 5'd1;
    end else begin
      error_entry_h <= (phase_next[5] || phase_next[6]) ? entry_early : entry_late;
      error_entry_v <= (phase_next[5] || phase_next[6]) ? entry_early : entry_late;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_e <= '0;
      error_e_next <= '0;
      error_y <= '0;
      error_y_next <= '0;
      error_adapt <= 1'b0;
      error_step <= '0;
      error_group <= '0;
      group_count <= '0;
      update_busy <= 1'b0;
      update_path <= '0;
    end else if (err_valid) begin
      error_e <= err_data[19:0];
      error_e_next <= err_data[39:20];
      error_y <= regressor_h[error_entry_h];
      error_y_next <= regressor_v[error_entry_v];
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
      if (update_path == 2'd1) begin
        error_e <= error_e_next;
      end
      error_y <= error_y_next;
      error_y_next <= error_y;
    end
  end

  // UPDATE PRODUCT
  // The operands rotate through the error registers in the order HH, VH,
  // HV, VV, so that no select sits in front of the multiplier.
  logic signed [21:0] update_ii;
  logic signed [21:0] update_qq;
  logic signed [21:0] update_qi;
  logic signed [21:0] update_iq;
  logic [3:0]  product_step;
  logic signed [22:0] product_half;
  logic [9:0]  update_e [4];
  logic [11:0] update_y [4];
  logic [21:0] update_next [4];

  assign update_e = '{error_e[9:0], error_e[19:10], error_e[19:10], error_e[9:0]};
  assign update_y = '{error_y[11:0], error_y[23:12], error_y[11:0], error_y[23:12]};

  for (genvar index = 0; index < 4; index++) begin : g_update
    sic_multiplier #(.A_WIDTH(10), .A_SIGNED(1'b1), .B_WIDTH(12)) u_multiplier (
      .a(update_e[index]),
      .b(update_y[index]),
      .product(update_next[index])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_ii <= '0;
      update_qq <= '0;
      update_qi <= '0;
      update_iq <= '0;
      product_write <= 1'b0;
      product_tap <= '0;
      product_step <= '0;
      product_half <= '0;
    end else begin
      product_write <= update_busy && error_adapt;
      update_ii <= update_next[0];
      update_qq <= update_next[1];
      update_qi <= update_next[2];
      update_iq <= update_next[3];
      product_tap <= {update_path[0], update_path[1], error_group};
      product_step <= error_step;
      product_half <= error_step == 4'd0 ? 23'sd0 : 23'sd1 <<< (error_step - 4'd1);
    end
  end

  // ROUNDING SHIFT
  // The update is rnd(e * conj(y), XPIC_STEP), so the Q part takes e.Q y.I - e.I y.Q.
  logic signed [22:0] unshifted_i;
  logic signed [22:0] unshifted_q;
  logic signed [22:0] delta_i;
  logic signed [22:0] delta_q;
  logic [15:0] old_i;
  logic [15:0] old_q;

  // The rounding constant joins the two products in one carry-save step, and
  // the inverted product of the Q part takes its +1 at the step's free bit 0.
  logic [63:0] rounding_i;
  logic [63:0] rounding_q;

  assign rounding_i = compress(32'(update_ii), 32'(update_qq), 32'(product_half), 1'b0);
  assign rounding_q = compress(32'(update_qi), ~32'(update_iq), 32'(product_half), 1'b1);
  sic_prefix_adder #(.WIDTH(23)) u_unshifted_i (
    .a(rounding_i[22:0]), .b(rounding_i[54:32]), .carry_in(1'b0), .sum(unshifted_i));
  sic_prefix_adder #(.WIDTH(23)) u_unshifted_q (
    .a(rounding_q[22:0]), .b(rounding_q[54:32]), .carry_in(1'b0), .sum(unshifted_q));

  // The tap is fetched with the rounding shift, as it will stand after that
  // clock. No write to it can be in flight then: one error writes four
  // different taps, and a tap comes back only with the fourth error after.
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
      delta_i <= unshifted_i >>> product_step;
      delta_q <= unshifted_q >>> product_step;
      delta_tap <= product_tap;
      old_i <= clear ? identity_i(product_tap) : tap_i[product_tap];
      old_q <= clear ? 16'h0000 : tap_q[product_tap];
    end
  end

  // STAGED WRITE
  // The new value is registered before it is written, so that the sum and
  // its saturation drive one register, and the 16 taps and the operand
  // lanes' bypass take it from there. A write whose sum is formed in the
  // clock of an XPIC_CLEAR lands after the clear, so it takes its step from
  // the identity. That sum is formed beside the other and selected after
  // saturation, because the clear comes late from the east station.
  logic [15:0] cleared_i;
  logic [15:0] cleared_q;

  logic [22:0] written_sum_i;
  logic [22:0] written_sum_q;
  logic [22:0] cleared_sum_i;
  logic [22:0] cleared_sum_q;

  sic_prefix_adder #(.WIDTH(23)) u_written_i (
    .a(23'($signed(old_i))), .b(~delta_i), .carry_in(1'b1), .sum(written_sum_i));
  sic_prefix_adder #(.WIDTH(23)) u_written_q (
    .a(23'($signed(old_q))), .b(~delta_q), .carry_in(1'b1), .sum(written_sum_q));
  sic_prefix_adder #(.WIDTH(23)) u_cleared_i (
    .a(23'($signed(identity_i(delta_tap)))), .b(~delta_i), .carry_in(1'b1), .sum(cleared_sum_i));
  sic_prefix_adder #(.WIDTH(23)) u_cleared_q (
    .a(23'd0), .b(~delta_q), .carry_in(1'b1), .sum(cleared_sum_q));

  assign written_i = saturate16(written_sum_i);
  assign written_q = saturate16(written_sum_q);
  assign cleared_i = saturate16(cleared_sum_i);
  assign cleared_q = saturate16(cleared_sum_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_i <= '0;
      staged_q <= '0;
      staged_write <= 1'b0;
      staged_tap <= '0;
    end else begin
      staged_i <= clear ? cleared_i : written_i;
      staged_q <= clear ? cleared_q : written_q;
      staged_write <= delta_write;
      staged_tap <= delta_tap;
    end
  end

  // TAPS
  // XPIC_CLEAR restores the identity and wins over a write at the same
  // clock. The gates stay open during reset, so that a simulator that only
  // acts on the reset edge still loads the identity.
  for (genvar t = 0; t < 16; t++) begin : g_tap
    logic        gated_clk;
    logic [15:0] value_i;
    logic [15:0] value_q;

    sic_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || clear || (staged_write && staged_tap == 4'(t))),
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
        value_i <= staged_i;
        value_q <= staged_q;
      end
    end

    assign tap_i[t] = value_i;
    assign tap_q[t] = value_q;
  end

  // READ-BACK
  // The index from the bridge and the selected tap are both registered,
  // so that neither end of the 2 mm crossing has the read mux on it.
  logic [4:0] read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      tap_value <= '0;
    end else begin
      read_index <= tap_index;
      tap_value <= read_index[0] ? tap_q[read_index[4:1]] : tap_i[read_index[4:1]];
    end
  end

endmodule
