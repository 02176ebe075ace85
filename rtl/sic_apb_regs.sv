// APB3 slave with the ID register and the error response for a core in reset.
module sic_apb_regs (
  input  logic        pclk,
  input  logic        presetn,        // synchronized, asserted asynchronously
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
  input  logic        link_idle,      // registered on pclk
  input  logic        link_done,      // registered on pclk
  input  logic [31:0] link_rdata
);

  localparam logic [31:0] Identification = 32'h5349_4301;

  // PCLK-TIMED COPIES
  // Both resets fall between pclk edges, so the state reads them only
  // through these copies and sees a fall at one edge in every bit. A copy
  // that goes metastable has the rest of the 20 ns period to settle before
  // anything samples it, as a synchronizer's first stage has.
  logic run;          // APB domain out of reset
  logic core_up;      // core out of reset

  always_ff @(posedge pclk) begin
    run <= presetn;
    core_up <= core_ready;
  end

  // TRANSFER CAPTURE
  // The link takes the transfer from these registers, never from the bus,
  // which the master's own reset can change. No register takes more than
  // 16 bits, and the byte offset is ignored.
  logic accept;
  logic active;       // transfer taken, not yet completed

  assign accept = psel && !active;

  always_ff @(posedge pclk) begin
    if (accept) begin
      start_address <= paddr[11:2];
      start_write <= pwrite;
      start_wdata <= pwdata[15:0];
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] unused_apb;
  assign unused_apb = {paddr[1:0], pwdata[31:16]};
  /* verilator lint_on UNUSEDSIGNAL */

  // START
  // Besides run, the one flip-flop that reads presetn itself. It rises no
  // sooner than the edge after the one that took the transfer, and not once
  // presetn has fallen, so a capture that a falling presetn disturbed is
  // never sent. The request and the held request both load from it.
  logic pending;      // core access waiting for the link

  always_ff @(posedge pclk) begin
    start <= run && presetn && core_up && link_idle && pending && !start;
  end

  // STATE
  logic        waiting;      // core access on the link
  logic        ready;        // pready as the state sees it
  logic        error;
  logic        complete;
  logic        active_next;
  logic        pending_next;
  logic        waiting_next;
  logic        ready_next;
  logic        error_next;
  logic [31:0] prdata_next;

  assign complete = psel && penable && ready;

  always_comb begin
    active_next = active;
    pending_next = pending;
    waiting_next = waiting;
    ready_next = ready;
    error_next = error;
    prdata_next = prdata;
    if (!run) begin
      active_next = 1'b0;
      pending_next = 1'b0;
      waiting_next = 1'b0;
      ready_next = 1'b0;
      error_next = 1'b0;
      prdata_next = 32'd0;
    end else if (complete) begin
      active_next = 1'b0;
      pending_next = 1'b0;
      waiting_next = 1'b0;
      ready_next = 1'b0;
      error_next = 1'b0;
    end else if (accept) begin
      active_next = 1'b1;
      if (paddr[11:2] == 10'd0) begin
        ready_next = 1'b1;
        prdata_next = Identification;
      end else if (!core_up) begin
        ready_next = 1'b1;
        error_next = 1'b1;
      end else begin
        pending_next = 1'b1;
      end
    end else if ((pending || waiting) && !core_up) begin
      pending_next = 1'b0;
      waiting_next = 1'b0;
      ready_next = 1'b1;
      error_next = 1'b1;
    end else if (start) begin
      pending_next = 1'b0;
      waiting_next = 1'b1;
    end else if (waiting && link_done) begin
      waiting_next = 1'b0;
      ready_next = 1'b1;
      prdata_next = link_rdata;
    end
  end

  always_ff @(posedge pclk) begin
    active <= active_next;
    pending <= pending_next;
    waiting <= waiting_next;
    ready <= ready_next;
    error <= error_next;
    prdata <= prdata_next;
  end

  // RESPONSE
  // Copies of ready and error that presetn clears at once. Nothing in the
  // slave reads them.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= ready_next;
      pslverr <= error_next;
    end
  end

endmodule
