// APB3 slave with the ID register and the error response for a core in reset.
module sic_apb_regs (
  input  logic        pclk,
  input  logic        presetn,        // synchronized
  input  logic        core_ready,     // core out of reset, asserted asynchronously
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        start,
  output logic [11:2] start_address,
  output logic        start_write,
  output logic [15:0] start_wdata,
  input  logic        link_idle,
  input  logic        link_done,
  input  logic [31:0] link_rdata
);

  localparam logic [31:0] Identification = 32'h5349_4301;

  logic active;       // transfer taken, not yet completed
  logic pending;      // core access waiting for the link
  logic waiting;      // core access on the link
  logic accept;
  logic complete;

  // A transfer is taken in its first cycle with psel high, so one whose
  // setup phase fell into the reset is still served. The core reset reaches
  // these flops asynchronously. Completion clears every state bit, so a
  // transfer that meets the reset edge can at worst end with pslverr.
  assign accept = psel && !active;
  assign complete = psel && penable && pready;
  assign start = pending && core_ready && link_idle;

  // No register takes more than 16 bits, and the byte offset is ignored.
  assign start_address = paddr[11:2];
  assign start_write = pwrite;
  assign start_wdata = pwdata[15:0];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] unused_apb;
  assign unused_apb = {paddr[1:0], pwdata[31:16]};
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      active <= 1'b0;
      pending <= 1'b0;
      waiting <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else if (complete) begin
      active <= 1'b0;
      pending <= 1'b0;
      waiting <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (accept) begin
      active <= 1'b1;
      if (paddr[11:2] == 10'd0) begin
        pready <= 1'b1;
        prdata <= Identification;
      end else if (!core_ready) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
      end else begin
        pending <= 1'b1;
      end
    end else if ((pending || waiting) && !core_ready) begin
      pending <= 1'b0;
      waiting <= 1'b0;
      pready <= 1'b1;
      pslverr <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
      waiting <= 1'b1;
    end else if (waiting && link_done) begin
      waiting <= 1'b0;
      pready <= 1'b1;
      prdata <= link_rdata;
    end
  end

endmodule
