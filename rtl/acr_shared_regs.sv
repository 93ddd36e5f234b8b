// Shared register slice: ID, CONFIG, BIST and SCRATCH
module acr_shared_regs #(
  parameter int LANES = 3,
  parameter int SCAN_CHAINS = 40
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               reg_req,
  input  logic               reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]         reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]        reg_wdata,
  output logic [31:0]        reg_rdata,
  output logic               reg_err,

  input  logic               bist_busy,
  input  logic               bist_done,
  input  logic               bist_aborted,
  input  logic [4*LANES-1:0] bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h4143_5201;
  localparam logic [31:0] CONFIG_VALUE = {16'h0000, 8'(SCAN_CHAINS), 4'h0, 4'(LANES)};

  logic        req_q;
  logic        write_q;
  logic [7:2]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] scratch;
  logic [15:0] fail_field;
  logic [31:0] read_value;
  logic        mapped;

  // Bus input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= reg_req;
      write_q <= reg_write;
      addr_q <= reg_addr[7:2];
      wdata_q <= reg_wdata;
    end
  end

  // Decode
  assign fail_field = 16'(bist_fail);

  always_comb begin
    mapped = 1'b1;
    case (addr_q)
      6'h00: read_value = ID_VALUE;
      6'h01: read_value = CONFIG_VALUE;
      6'h02: read_value = {fail_field, 12'h000, |bist_fail, bist_aborted, bist_done, bist_busy};
      6'h03: read_value = scratch;
      default: begin
        read_value = '0;
        mapped = 1'b0;
      end
    endcase
  end

  // SCRATCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (req_q && write_q && (addr_q == 6'h03)) begin
      scratch <= wdata_q;
    end
  end

  // Response, zero outside its cycle so the bridge can OR the slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_err <= 1'b0;
    end else begin
      reg_rdata <= req_q ? read_value : '0;
      reg_err <= req_q && !mapped;
    end
  end

endmodule
