// gmunden-acr top level: lanes, register access, TAP and memory BIST
module acr_top #(
  parameter int          LANES = 3,
  parameter int          SCAN_CHAINS = 40,
  parameter logic [31:0] IDCODE = 32'h10AC_5001
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       fe_valid,
  input  logic [16*LANES-1:0]    fe_i,
  input  logic [16*LANES-1:0]    fe_q,
  output logic [LANES-1:0]       eq_valid,
  output logic [16*LANES-1:0]    eq_i,
  output logic [16*LANES-1:0]    eq_q,

  input  logic                   pclk,
  input  logic                   preset_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tap_tms,
  input  logic                   tap_tdi,
  output logic                   tap_tdo,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // The SRAM wrappers' assertions are disabled by the core reset
  /* verilator lint_off SYNCASYNCNET */
  logic                   core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                   apb_rst_n;

  logic                   req;
  logic [11:2]            req_addr;
  logic                   req_write;
  logic [31:0]            req_wdata;
  logic                   ack;
  logic [31:0]            ack_rdata;
  logic                   ack_err;

  logic [LANES:0]         bus_req;
  logic                   bus_write;
  logic [7:0]             bus_addr;
  logic [31:0]            bus_wdata;
  logic [32*(LANES+1)-1:0] bus_rdata;
  logic [LANES:0]         bus_err;

  logic                   bist_request;
  logic                   bist_done;
  logic [4*LANES-1:0]     bist_fail;
  logic                   bist_busy;
  logic                   bist_completed;
  logic                   bist_aborted;
  logic                   lane_start;
  logic                   lane_stop;
  logic [LANES-1:0]       lane_done;
  logic [4*LANES-1:0]     lane_fail;

  // Scan chains are stitched in the netlist
  assign scan_out = '0;

  // Resets
  acr_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  acr_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_n_in  (preset_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // Register access
  acr_apb_slave u_apb (
    .pclk       (pclk),
    .preset_n   (apb_rst_n),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_err    (ack_err)
  );

  acr_reg_bridge #(
    .LANES (LANES)
  ) u_bridge (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .req       (req),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .ack_err   (ack_err),
    .bus_req   (bus_req),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_rdata (bus_rdata),
    .bus_err   (bus_err)
  );

  acr_shared_regs #(
    .LANES       (LANES),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .reg_req      (bus_req[0]),
    .reg_write    (bus_write),
    .reg_addr     (bus_addr),
    .reg_wdata    (bus_wdata),
    .reg_rdata    (bus_rdata[31:0]),
    .reg_err      (bus_err[0]),
    .bist_busy    (bist_busy),
    .bist_done    (bist_completed),
    .bist_aborted (bist_aborted),
    .bist_fail    (bist_fail)
  );

  // Test access and memory BIST
  acr_tap #(
    .IDCODE (IDCODE),
    .LANES  (LANES)
  ) u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .bist_request (bist_request),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  acr_bist_ctrl #(
    .LANES (LANES)
  ) u_bist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .request    (bist_request),
    .done       (bist_done),
    .fail       (bist_fail),
    .busy       (bist_busy),
    .completed  (bist_completed),
    .aborted    (bist_aborted),
    .lane_start (lane_start),
    .lane_stop  (lane_stop),
    .lane_done  (lane_done),
    .lane_fail  (lane_fail)
  );

  // Lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    acr_lane u_lane (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .fe_valid   (fe_valid[k]),
      .fe_i       (fe_i[16*k +: 16]),
      .fe_q       (fe_q[16*k +: 16]),
      .eq_valid   (eq_valid[k]),
      .eq_i       (eq_i[16*k +: 16]),
      .eq_q       (eq_q[16*k +: 16]),
      .reg_req    (bus_req[k+1]),
      .reg_write  (bus_write),
      .reg_addr   (bus_addr),
      .reg_wdata  (bus_wdata),
      .reg_rdata  (bus_rdata[32*(k+1) +: 32]),
      .reg_err    (bus_err[k+1]),
      .bist_start (lane_start),
      .bist_stop  (lane_stop),
      .bist_done  (lane_done[k]),
      .bist_fail  (lane_fail[4*k +: 4]),
      /* verilator lint_off PINCONNECTEMPTY */
      .bist_busy  ()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

endmodule
