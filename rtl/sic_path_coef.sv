// Coefficient bank with one clock gate per update group.
module sic_path_coef #(
  parameter int TAPS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  clear,
  input  logic [1:0]            select_group,
  input  logic [2:0]            select_entry,
  input  logic                  write_valid,
  input  logic [1:0]            write_group,
  input  logic [2:0]            write_entry,
  input  logic signed [20:0]    step_i,
  input  logic signed [20:0]    step_q,
  output logic [TAPS-1:0][23:0] coef_i,
  output logic [TAPS-1:0][23:0] coef_q
);

  localparam int GROUP_TAPS = TAPS / 4;

  // PRE-READ
  // The tap is read a clock before its write, which is exact because no tap is written on two
  // consecutive clocks. A clear at that clock is passed on so that the add sees the cleared tap.
  logic signed [23:0] selected_i;
  logic signed [23:0] selected_q;
  logic signed [23:0] current_i;
  logic signed [23:0] current_q;

  always_comb begin
    selected_i = '0;
    selected_q = '0;
    for (int group = 0; group < 4; group++) begin
      for (int entry = 0; entry < GROUP_TAPS; entry++) begin
        if (select_group == 2'(group) && select_entry == 3'(entry)) begin
          selected_i = coef_i[group * GROUP_TAPS + entry];
          selected_q = coef_q[group * GROUP_TAPS + entry];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_i <= '0;
      current_q <= '0;
    end else if (clear) begin
      current_i <= '0;
      current_q <= '0;
    end else begin
      current_i <= selected_i;
      current_q <= selected_q;
    end
  end

  // SATURATING ADD
  logic signed [24:0] total_i;
  logic signed [24:0] total_q;
  logic [23:0]        updated_i;
  logic [23:0]        updated_q;

  assign total_i = 25'(current_i) + 25'(step_i);
  assign total_q = 25'(current_q) + 25'(step_q);

  always_comb begin
    if (total_i[24] != total_i[23]) begin
      updated_i = total_i[24] ? 24'h800000 : 24'h7FFFFF;
    end else begin
      updated_i = total_i[23:0];
    end
    if (total_q[24] != total_q[23]) begin
      updated_q = total_q[24] ? 24'h800000 : 24'h7FFFFF;
    end else begin
      updated_q = total_q[23:0];
    end
  end

  // GROUPS
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic group_clock;

    sic_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || (write_valid && write_group == 2'(group)) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (group_clock)
    );

    for (genvar entry = 0; entry < GROUP_TAPS; entry++) begin : g_tap
      logic [23:0] tap_i;
      logic [23:0] tap_q;

      // The group's clock gate already qualifies the write and the clear.
      always_ff @(posedge group_clock or negedge rst_n) begin
        if (!rst_n) begin
          tap_i <= '0;
          tap_q <= '0;
        end else if (clear) begin
          tap_i <= '0;
          tap_q <= '0;
        end else if (write_entry == 3'(entry)) begin
          tap_i <= updated_i;
          tap_q <= updated_q;
        end
      end

      assign coef_i[group * GROUP_TAPS + entry] = tap_i;
      assign coef_q[group * GROUP_TAPS + entry] = tap_q;
    end
  end

endmodule
