// 512 x 32 line-delay macro with its read capture register
module acr_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Read capture
  // No logic in front of this register: after the macro's 6.38 ns
  // clock-to-output only about 1.1 ns is left. A_DOUT holds between reads,
  // so loading every cycle gives the word of the latest read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  // BIST handover
  // The macro forbids any access in the cycle before, of and after an
  // A_BIST_EN change, and its Liberty has no arc for it, so only these
  // assertions catch a broken handover.
  logic macro_access;

  assign macro_access = (men && (wen || ren)) || (bist_men && (bist_wen || bist_ren));

  /* verilator lint_off SYNCASYNCNET */
  // Written without |-> so that Icarus can read the file
  assert property (@(posedge clk) disable iff (!rst_n)
    !((bist_en != $past(bist_en)) && (macro_access || $past(macro_access))));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(($past(bist_en) != $past(bist_en, 2)) && macro_access));
  /* verilator lint_on SYNCASYNCNET */

endmodule
