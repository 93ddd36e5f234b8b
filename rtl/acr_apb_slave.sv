// APB3 slave in the pclk domain. Each access is passed to the core clock as a
// four-phase request and acknowledge, with address, write flag and write data
// held in pclk registers while the request is high. The access completes
// with the read data and error flag that come back with the acknowledge, or
// at once with PSLVERR while the core-ready status is low.
module acr_apb_slave (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        req,
  output logic [11:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  logic        core_ready;
  logic        ack_sync;
  logic        hold_rst_n;
  logic        access;
  logic        start_request;
  logic        fail_now;
  logic        complete_now;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // Core-ready status
  // The raw rst_n also clears these flops, so a pulse shorter than a clk
  // cycle still reaches the slave.
  acr_sync u_ready_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // The slave's own reset takes two pclk cycles to release, longer than the
  // core needs to drop an acknowledge for a request that preset_n withdrew,
  // so no stale acknowledge can complete the next access.
  acr_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (preset_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // Request control
  assign access = psel && !pready;
  assign start_request = access && !req && !ack_sync && core_ready;
  assign fail_now = access && penable && !core_ready;
  assign complete_now = req && ack_sync && core_ready;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      req <= 1'b0;
    end else if (fail_now || complete_now) begin
      req <= 1'b0;
    end else if (start_request) begin
      req <= 1'b1;
    end
  end

  // Held address and data
  // They are reset with the core and not by preset_n, because the core may
  // still be copying them after preset_n has withdrawn the request.
  assign hold_rst_n = scan_mode ? rst_n : core_ready;

  always_ff @(posedge pclk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      req_addr <= '0;
      req_write <= 1'b0;
      req_wdata <= '0;
    end else if (start_request) begin
      req_addr <= paddr[11:2];
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  // Completion
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      pready <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready <= fail_now || complete_now;
      pslverr_q <= fail_now || (complete_now && ack_err);
      if (complete_now && !ack_err && !req_write) begin
        prdata_q <= ack_rdata;
      end else begin
        prdata_q <= '0;
      end
    end
  end

  // An rst_n that arrives in the completion cycle still turns the access
  // into an error, since the reset has undone whatever the access did.
  assign pslverr = pslverr_q || (pready && !core_ready);
  assign prdata = core_ready ? prdata_q : '0;

endmodule
