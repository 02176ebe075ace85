// Partition frame counter and history SRAM schedule.
module sic_path_seq #(
  parameter int TAPS = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ref_valid,
  input  logic [7:0] delay,            // effective bulk delay D
  input  logic [4:0] bank_offset,      // error offset E for the bank read now
  output logic [2:0] frame_cycle,
  output logic       error_bank,
  output logic       sram_enable,
  output logic       sram_write,
  output logic       sram_read,
  output logic [7:0] sram_address,
  output logic       read_valid,
  output logic       window_shift,
  output logic       regressor_load,
  output logic [2:0] regressor_entry,
  output logic       bank_record,
  output logic       bank_index,
  output logic [1:0] bank_group,
  output logic       bank_ready,
  output logic       next_error_bank,
  output logic       frame_start,
  output logic [2:0] operand_step,
  output logic       accumulate_last,
  output logic       estimate_load,
  output logic       ref_stream_error
);

  localparam int GROUP_TAPS = TAPS / 4;

  // FRAME COUNTER
  logic       ref_valid_stored;
  logic       started;
  logic [2:0] cycle_count;
  logic       frame_active;
  logic [2:0] next_count;
  logic [7:0] cycle_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid_stored <= 1'b0;
    end else begin
      ref_valid_stored <= ref_valid;
    end
  end

  assign frame_active = started || ref_valid_stored;
  assign frame_cycle = ref_valid_stored ? 3'd0 : cycle_count;
  assign cycle_strobe = frame_active ? 8'd1 << frame_cycle : 8'd0;
  assign next_count = frame_active ? frame_cycle + 3'd1 : cycle_count;
  assign frame_start = ref_valid_stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      cycle_count <= 3'd0;
    end else begin
      started <= frame_active;
      cycle_count <= next_count;
    end
  end

  // A valid off the slot restarts the frame, and a missing one leaves it running.
  assign ref_stream_error = started && (ref_valid_stored ? cycle_count != 3'd0 : cycle_count == 3'd0);

  // WRITE POINTER AND FILL
  logic [7:0] write_pointer;
  logic       history_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      history_full <= 1'b0;
    end else if (cycle_strobe[0]) begin
      write_pointer <= write_pointer + 8'd1;
      if (write_pointer == 8'd255) begin
        history_full <= 1'b1;
      end
    end
  end

  // After the write in cycle 0 the pointer is one ahead of the frame number.
  logic [7:0] frame_number;
  logic [1:0] group;
  logic [7:0] group_offset;

  assign frame_number = write_pointer - 8'd1;
  assign group = frame_number[1:0];
  assign group_offset = 8'(group) * 8'(GROUP_TAPS);
  assign error_bank = write_pointer[0];
  assign next_error_bank = write_pointer[0] ^ cycle_strobe[0];

  // READ ADDRESSES
  logic [7:0] frame_delay;
  logic [7:0] read_address;
  logic       regressor_cycle;
  logic [7:0] regressor_first;

  assign regressor_cycle = frame_active && frame_cycle >= 3'd2 && 4'(frame_cycle) <= 4'(GROUP_TAPS + 1);
  assign regressor_first = read_address - 8'(bank_offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_delay <= 8'd2;
      read_address <= 8'd0;
    end else if (cycle_strobe[0]) begin
      frame_delay <= delay;
      read_address <= write_pointer - delay + 8'd2;
    end else if (cycle_strobe[1]) begin
      read_address <= frame_number - frame_delay - group_offset;
    end else if (regressor_cycle) begin
      read_address <= sram_address - 8'd1;
    end
  end

  // SRAM ACCESS
  always_comb begin
    if (cycle_strobe[0]) begin
      sram_address = write_pointer;
    end else if (cycle_strobe[2]) begin
      sram_address = regressor_first;
    end else begin
      sram_address = read_address;
    end
  end

  assign sram_write = cycle_strobe[0];
  assign sram_read = cycle_strobe[1] || regressor_cycle;
  assign sram_enable = sram_write || sram_read;

  // READ TAGS
  logic       pending_filter;
  logic       pending_regressor;
  logic [2:0] pending_entry;
  logic       pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_filter <= 1'b0;
      pending_regressor <= 1'b0;
      pending_entry <= 3'd0;
      pending_valid <= 1'b0;
      window_shift <= 1'b0;
      regressor_load <= 1'b0;
      regressor_entry <= 3'd0;
      read_valid <= 1'b0;
    end else begin
      pending_filter <= cycle_strobe[1];
      pending_regressor <= regressor_cycle;
      pending_entry <= frame_cycle - 3'd2;
      pending_valid <= history_full || sram_address < write_pointer;
      window_shift <= pending_filter;
      regressor_load <= pending_regressor;
      regressor_entry <= pending_entry;
      read_valid <= pending_valid;
    end
  end

  // BANK RECORD
  logic [8:0] deepest_offset;

  assign deepest_offset = 9'(frame_delay) + 9'(bank_offset) + 9'(TAPS - 1);
  assign bank_record = cycle_strobe[2];
  assign bank_index = frame_number[0];
  assign bank_group = group;
  assign bank_ready = history_full || 9'(write_pointer) > deepest_offset;

  // FILTER SCHEDULE
  // The filter steps follow the counter alone, so a restart moves them one clock late.
  // operand_step is the step whose operands load at the end of the next cycle if no frame starts in it.
  assign operand_step = frame_active ? frame_cycle - 3'd2 : cycle_count - 3'd4;
  assign estimate_load = cycle_strobe[5] && (history_full || write_pointer > 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_last <= 1'b0;
    end else begin
      accumulate_last <= next_count == 3'd5;
    end
  end

endmodule
