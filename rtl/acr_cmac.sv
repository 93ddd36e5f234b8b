// The CMAC forms every product of the lane, one complex 16 x 16 multiply a cycle, in four stages.
// Stage 1 selects the operands of the issuing slot and recodes B into radix-4 Booth digits, with the
// conjugation applied by negating the digits of B_Q. Stage 2 adds the sixteen Booth rows of each part and
// the rounding constant into a carry-save pair, stage 3 propagates the carries, and stage 4 saturates and
// accumulates the carrier and comb sums.
// The rounded product is in its result register four cycles after issue, while the PLL takes its
// unrounded products from the stage 3 register one cycle earlier.
module acr_cmac (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [10:0]      next_slot,
  input  logic             carrier_first,
  input  logic             carrier_add,
  input  logic             comb_first,
  input  logic             comb_add,
  input  logic [15:0]      error_i,
  input  logic [15:0]      error_q,
  input  logic [2:0][15:0] carrier_i,
  input  logic [2:0][15:0] carrier_q,
  input  logic [2:0][15:0] amplitude_i,
  input  logic [2:0][15:0] amplitude_q,
  input  logic [2:0][15:0] phasor_i,
  input  logic [2:0][15:0] phasor_q,
  input  logic [2:0][15:0] gain_p,
  input  logic [2:0][15:0] gain_i,
  input  logic [2:0][15:0] phase_error,
  input  logic [1:0][15:0] weight_i,
  input  logic [1:0][15:0] weight_q,
  input  logic [1:0][15:0] tap_i,
  input  logic [1:0][15:0] tap_q,
  output logic [15:0]      product_i,
  output logic [15:0]      product_q,
  output logic [23:0]      pll_proportional,
  output logic [16:0]      pll_integral,
  output logic [17:0]      carrier_sum_i,
  output logic [17:0]      carrier_sum_q,
  output logic [17:0]      comb_sum_i,
  output logic [17:0]      comb_sum_q
);

  // Slot of the next cycle, registered here so that the frame tokens drive only these flops
  logic [10:0] slot;
  logic        error_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      error_slot <= 1'b0;
    end else begin
      slot <= next_slot;
      error_slot <= next_slot[0] | next_slot[1] | next_slot[2];
    end
  end

  // Operand select
  logic [15:0] select_a_i;
  logic [15:0] select_a_q;
  logic [15:0] select_b_i;
  logic [15:0] select_b_q;

  assign select_a_i = ({16{error_slot}} & error_i)
                    | ({16{slot[3]}} & amplitude_i[0])
                    | ({16{slot[4]}} & amplitude_i[1])
                    | ({16{slot[5]}} & amplitude_i[2])
                    | ({16{slot[6]}} & gain_p[0])
                    | ({16{slot[7]}} & gain_p[1])
                    | ({16{slot[8]}} & gain_p[2])
                    | ({16{slot[9]}} & weight_i[0])
                    | ({16{slot[10]}} & weight_i[1]);

  assign select_a_q = ({16{error_slot}} & error_q)
                    | ({16{slot[3]}} & amplitude_q[0])
                    | ({16{slot[4]}} & amplitude_q[1])
                    | ({16{slot[5]}} & amplitude_q[2])
                    | ({16{slot[6]}} & gain_i[0])
                    | ({16{slot[7]}} & gain_i[1])
                    | ({16{slot[8]}} & gain_i[2])
                    | ({16{slot[9]}} & weight_q[0])
                    | ({16{slot[10]}} & weight_q[1]);

  assign select_b_i = ({16{slot[0]}} & carrier_i[0])
                    | ({16{slot[1]}} & carrier_i[1])
                    | ({16{slot[2]}} & carrier_i[2])
                    | ({16{slot[3]}} & phasor_i[0])
                    | ({16{slot[4]}} & phasor_i[1])
                    | ({16{slot[5]}} & phasor_i[2])
                    | ({16{slot[6]}} & phase_error[0])
                    | ({16{slot[7]}} & phase_error[1])
                    | ({16{slot[8]}} & phase_error[2])
                    | ({16{slot[9]}} & tap_i[0])
                    | ({16{slot[10]}} & tap_i[1]);

  // The PLL slots multiply by a real phase error, so their B has no imaginary part
  assign select_b_q = ({16{slot[0]}} & carrier_q[0])
                    | ({16{slot[1]}} & carrier_q[1])
                    | ({16{slot[2]}} & carrier_q[2])
                    | ({16{slot[3]}} & phasor_q[0])
                    | ({16{slot[4]}} & phasor_q[1])
                    | ({16{slot[5]}} & phasor_q[2])
                    | ({16{slot[9]}} & tap_q[0])
                    | ({16{slot[10]}} & tap_q[1]);

  // Radix-4 Booth digits of B, digit j from bits 2j + 1 to 2j - 1, as {negative, double, single}.
  // A zero digit may be marked negative, which its row's increment cancels.
  function automatic logic [23:0] booth_digits(input logic [15:0] multiplier);
    logic [16:0] padded;
    logic [2:0]  window;
    logic [7:0]  single;
    logic [7:0]  double;
    logic [7:0]  negative;
    padded = {multiplier, 1'b0};
    for (int j = 0; j < 8; j++) begin
      window = padded[2*j +: 3];
      single[j] = window[1] ^ window[0];
      double[j] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      negative[j] = window[2] & ~(window[1] & window[0]);
    end
    return {negative, double, single};
  endfunction

  logic [23:0] digits_b_i;
  logic [23:0] digits_b_q;
  logic [7:0]  negative_qq;
  logic [7:0]  negative_iq;
  logic        round;

  assign digits_b_i = booth_digits(select_b_i);
  assign digits_b_q = booth_digits(select_b_q);

  // Conjugating B flips the sign of the B_Q products. Negating their digits keeps it exact for
  // B_Q = -32768.
  assign negative_qq = digits_b_q[23:16] ^ {8{~error_slot}};
  assign negative_iq = digits_b_q[23:16] ^ {8{error_slot}};
  assign round = ~(slot[6] | slot[7] | slot[8]);

  // Stage 1 register. The increments of the top rows and the rounding bit share bit 14, so
  // their count is formed here.
  logic [15:0] operand_a_i;
  logic [15:0] operand_a_q;
  logic [7:0]  single_b_i;
  logic [7:0]  double_b_i;
  logic [7:0]  negative_b_i;
  logic [7:0]  single_b_q;
  logic [7:0]  double_b_q;
  logic [7:0]  negative_b_qq;
  logic [7:0]  negative_b_iq;
  logic [1:0]  corner_re;
  logic [1:0]  corner_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_i <= '0;
      operand_a_q <= '0;
      single_b_i <= '0;
      double_b_i <= '0;
      negative_b_i <= '0;
      single_b_q <= '0;
      double_b_q <= '0;
      negative_b_qq <= '0;
      negative_b_iq <= '0;
      corner_re <= '0;
      corner_im <= '0;
    end else begin
      operand_a_i <= select_a_i;
      operand_a_q <= select_a_q;
      {negative_b_i, double_b_i, single_b_i} <= digits_b_i;
      {single_b_q, double_b_q} <= {digits_b_q[7:0], digits_b_q[15:8]};
      negative_b_qq <= negative_qq;
      negative_b_iq <= negative_iq;
      corner_re <= 2'(digits_b_i[23]) + 2'(negative_qq[7]) + 2'(round);
      corner_im <= 2'(digits_b_i[23]) + 2'(negative_iq[7]) + 2'(round);
    end
  end

  // Booth rows of one 16 x 16 product as eight 33-bit vectors. Each row's sign bit is inverted
  // and its weight of -2^16 goes into one constant, so no row is sign-extended. The increment of a
  // negative row sits in the free low bits of the next row, and the constant in the free high
  // bits of row 0 when the product is the first of its part.
  localparam logic [32:0] ROW_OFFSET = 33'h1_5556_0000;  // -2 * 2^16 * (1 + 4 + ... + 4^7) mod 2^33

  function automatic logic [263:0] booth_rows(input logic [15:0] multiplicand, input logic [7:0] single,
                                               input logic [7:0] double, input logic [7:0] negative,
                                               input logic first);
    logic [263:0] rows;
    logic [16:0]  row;
    logic [32:0]  vector;
    for (int j = 0; j < 8; j++) begin
      row = (({17{single[j]}} & {multiplicand[15], multiplicand}) | ({17{double[j]}} & {multiplicand, 1'b0}))
          ^ {17{negative[j]}};
      vector = 33'({~row[16], row[15:0]}) << (2 * j);
      if (j > 0) begin
        vector[2*j-2] = negative[j-1];
      end else if (first) begin
        vector[32:17] = ROW_OFFSET[32:17];
      end
      rows[33*j +: 33] = vector;
    end
    return rows;
  endfunction

  // Carry-save adder tree, 17 vectors to a sum and a carry vector in six levels of full adders
  function automatic logic [65:0] add_three(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [31:0] carry;
    carry = (a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  function automatic logic [65:0] carry_save(input logic [560:0] rows);
    logic [395:0] level_1;
    logic [263:0] level_2;
    logic [197:0] level_3;
    logic [131:0] level_4;
    logic [98:0]  level_5;
    for (int k = 0; k < 5; k++) begin
      level_1[66*k +: 66] = add_three(rows[99*k +: 33], rows[99*k+33 +: 33], rows[99*k+66 +: 33]);
    end
    level_1[395:330] = rows[560:495];
    for (int k = 0; k < 4; k++) begin
      level_2[66*k +: 66] = add_three(level_1[99*k +: 33], level_1[99*k+33 +: 33], level_1[99*k+66 +: 33]);
    end
    for (int k = 0; k < 2; k++) begin
      level_3[66*k +: 66] = add_three(level_2[99*k +: 33], level_2[99*k+33 +: 33], level_2[99*k+66 +: 33]);
    end
    level_3[197:132] = level_2[263:198];
    for (int k = 0; k < 2; k++) begin
      level_4[66*k +: 66] = add_three(level_3[99*k +: 33], level_3[99*k+33 +: 33], level_3[99*k+66 +: 33]);
    end
    level_5[65:0] = add_three(level_4[32:0], level_4[65:33], level_4[98:66]);
    level_5[98:66] = level_4[131:99];
    return add_three(level_5[32:0], level_5[65:33], level_5[98:66]);
  endfunction

  // Stage 2 register, the real and imaginary parts with rounding as carry-save pairs
  logic [65:0] next_re;
  logic [65:0] next_im;
  logic [32:0] sum_re;
  logic [32:0] carry_re;
  logic [32:0] sum_im;
  logic [32:0] carry_im;

  assign next_re = carry_save({33'({corner_re, 14'd0}),
                               booth_rows(operand_a_q, single_b_q, double_b_q, negative_b_qq, 1'b0),
                               booth_rows(operand_a_i, single_b_i, double_b_i, negative_b_i, 1'b1)});
  assign next_im = carry_save({33'({corner_im, 14'd0}),
                               booth_rows(operand_a_i, single_b_q, double_b_q, negative_b_iq, 1'b0),
                               booth_rows(operand_a_q, single_b_i, double_b_i, negative_b_i, 1'b1)});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      carry_re <= '0;
      sum_im <= '0;
      carry_im <= '0;
    end else begin
      {carry_re, sum_re} <= next_re;
      {carry_im, sum_im} <= next_im;
    end
  end

  // Stage controls, registered here from one cycle ahead so that the shared frame tokens drive
  // only these flops and not the adders
  logic stage4_carrier_first;
  logic stage4_carrier_add;
  logic stage4_comb_first;
  logic stage4_comb_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_carrier_first <= 1'b0;
      stage4_carrier_add <= 1'b0;
      stage4_comb_first <= 1'b0;
      stage4_comb_add <= 1'b0;
    end else begin
      stage4_carrier_first <= carrier_first;
      stage4_carrier_add <= carrier_add;
      stage4_comb_first <= comb_first;
      stage4_comb_add <= comb_add;
    end
  end

  // Stage 3 register, without the low bits that only carry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]  whole_re;
  logic [32:0]  whole_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [32:8]  full_re;
  logic [32:15] full_im;

  assign whole_re = sum_re + carry_re;
  assign whole_im = sum_im + carry_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_re <= '0;
      full_im <= '0;
    end else begin
      full_re <= whole_re[32:8];
      full_im <= whole_im[32:15];
    end
  end

  // Unrounded parts for the PLL
  assign pll_proportional = full_re[31:8];
  assign pll_integral = full_im[32:16];

  // Saturate and accumulate
  function automatic logic [15:0] saturate(input logic [17:0] value);
    logic [15:0] result;
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      result = value[15:0];
    end else begin
      result = value[17] ? 16'h8000 : 16'h7fff;
    end
    return result;
  endfunction

  logic [15:0] rounded_i;
  logic [15:0] rounded_q;
  logic [17:0] addend_i;
  logic [17:0] addend_q;

  assign rounded_i = saturate(full_re[32:15]);
  assign rounded_q = saturate(full_im[32:15]);
  assign addend_i = 18'($signed(rounded_i));
  assign addend_q = 18'($signed(rounded_q));

  // The carrier sum is also the carrier hold register, because the next sample cannot arrive before
  // the last carrier product is in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
      carrier_sum_i <= '0;
      carrier_sum_q <= '0;
      comb_sum_i <= '0;
      comb_sum_q <= '0;
    end else begin
      product_i <= rounded_i;
      product_q <= rounded_q;
      if (stage4_carrier_first) begin
        carrier_sum_i <= addend_i;
        carrier_sum_q <= addend_q;
      end else if (stage4_carrier_add) begin
        carrier_sum_i <= carrier_sum_i + addend_i;
        carrier_sum_q <= carrier_sum_q + addend_q;
      end
      if (stage4_comb_first) begin
        comb_sum_i <= addend_i;
        comb_sum_q <= addend_q;
      end else if (stage4_comb_add) begin
        comb_sum_i <= comb_sum_i + addend_i;
        comb_sum_q <= comb_sum_q + addend_q;
      end
    end
  end

endmodule
