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
  output logic [TAPS-1:0][23:0] coef_q,
  output logic [TAPS-1:0]       tap_written,
  output logic [23:0]           written_i,
  output logic [23:0]           written_q
);

  localparam int GROUP_TAPS = TAPS / 4;

  // PRE-READ
  // The tap is read two clocks before its write. That is exact because a tap is never written
  // twice within three clocks (a group has at least three taps), and a clear at either clock is
  // passed on so that the add sees the cleared tap.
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

  // LOW HALF OF THE ADD
  logic [12:0]        low_total_i;   // carry and bits 11:0
  logic [12:0]        low_total_q;
  logic signed [11:0] high_current_i;
  logic signed [11:0] high_current_q;
  logic signed [8:0]  high_step_i;
  logic signed [8:0]  high_step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_total_i <= '0;
      low_total_q <= '0;
      high_current_i <= '0;
      high_current_q <= '0;
      high_step_i <= '0;
      high_step_q <= '0;
    end else begin
      low_total_i <= 13'(clear ? 12'd0 : current_i[11:0]) + 13'(step_i[11:0]);
      low_total_q <= 13'(clear ? 12'd0 : current_q[11:0]) + 13'(step_q[11:0]);
      high_current_i <= clear ? 12'sd0 : current_i[23:12];
      high_current_q <= clear ? 12'sd0 : current_q[23:12];
      high_step_i <= step_i[20:12];
      high_step_q <= step_q[20:12];
    end
  end

  // HIGH HALF AND SATURATION
  logic signed [12:0] high_total_i;
  logic signed [12:0] high_total_q;
  logic signed [24:0] total_i;
  logic signed [24:0] total_q;
  logic [23:0]        updated_i;
  logic [23:0]        updated_q;

  assign high_total_i = 13'(high_current_i) + 13'(high_step_i) + 13'(low_total_i[12]);
  assign high_total_q = 13'(high_current_q) + 13'(high_step_q) + 13'(low_total_q[12]);
  assign total_i = {high_total_i, low_total_i[11:0]};
  assign total_q = {high_total_q, low_total_q[11:0]};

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

  assign written_i = updated_i;
  assign written_q = updated_q;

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
      assign tap_written[group * GROUP_TAPS + entry] = write_valid && write_group == 2'(group) && write_entry == 3'(entry);
    end
  end

endmodule
