// The CMAC forms every product of the lane, one complex 16 x 16 multiply a cycle, in four stages.
// Stage 1 selects the operands of the issuing slot, stage 2 forms eight 16 x 8 partial products from Booth
// rows, stage 3 adds them into the real and imaginary parts with the optional conjugation of B and the
// rounding constant, and stage 4 saturates and accumulates the carrier and comb sums.
// The rounded product is in its result register four cycles after issue, while the PLL takes its
// unrounded products from the stage 3 register one cycle earlier.
module acr_cmac (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [10:0]      slot,
  input  logic             conj,
  input  logic             round,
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

  // Operand select
  logic [15:0] select_a_i;
  logic [15:0] select_a_q;
  logic [15:0] select_b_i;
  logic [15:0] select_b_q;
  logic        error_slot;

  assign error_slot = slot[0] | slot[1] | slot[2];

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

  // Stage 1 register
  logic [15:0] operand_a_i;
  logic [15:0] operand_a_q;
  logic [15:0] operand_b_i;
  logic [15:0] operand_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_i <= '0;
      operand_a_q <= '0;
      operand_b_i <= '0;
      operand_b_q <= '0;
    end else begin
      operand_a_i <= select_a_i;
      operand_a_q <= select_a_q;
      operand_b_i <= select_b_i;
      operand_b_q <= select_b_q;
    end
  end

  // Partial products as radix-4 Booth rows. B is recoded in two groups of four digits, so the low
  // product is A times the low byte read as signed and the high product is A times the high byte plus
  // bit 7. Their sum is A * B, and neither needs a fifth row for an unsigned byte.
  function automatic logic booth_negative(input logic [2:0] window);
    return window[2] & ~(window[1] & window[0]);
  endfunction

  function automatic logic [23:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] window);
    logic [16:0] magnitude;
    case (window)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = {multiplicand[15], multiplicand};
      3'b011, 3'b100: magnitude = {multiplicand, 1'b0};
      default: magnitude = 17'd0;
    endcase
    return 24'($signed(magnitude ^ {17{booth_negative(window)}}));
  endfunction

  function automatic logic [23:0] partial_product(input logic [15:0] multiplicand, input logic [8:0] window);
    logic [23:0] increments;
    increments = {16'd0, 1'b0, booth_negative(window[8:6]), 1'b0, booth_negative(window[6:4]),
                  1'b0, booth_negative(window[4:2]), 1'b0, booth_negative(window[2:0])};
    return booth_row(multiplicand, window[2:0])
         + (booth_row(multiplicand, window[4:2]) << 2)
         + (booth_row(multiplicand, window[6:4]) << 4)
         + (booth_row(multiplicand, window[8:6]) << 6)
         + increments;
  endfunction

  // Stage 2 register
  logic [23:0] ii_high;
  logic [23:0] ii_low;
  logic [23:0] qq_high;
  logic [23:0] qq_low;
  logic [23:0] iq_high;
  logic [23:0] iq_low;
  logic [23:0] qi_high;
  logic [23:0] qi_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ii_high <= '0;
      ii_low <= '0;
      qq_high <= '0;
      qq_low <= '0;
      iq_high <= '0;
      iq_low <= '0;
      qi_high <= '0;
      qi_low <= '0;
    end else begin
      ii_high <= partial_product(operand_a_i, operand_b_i[15:7]);
      ii_low <= partial_product(operand_a_i, {operand_b_i[7:0], 1'b0});
      qq_high <= partial_product(operand_a_q, operand_b_q[15:7]);
      qq_low <= partial_product(operand_a_q, {operand_b_q[7:0], 1'b0});
      iq_high <= partial_product(operand_a_i, operand_b_q[15:7]);
      iq_low <= partial_product(operand_a_i, {operand_b_q[7:0], 1'b0});
      qi_high <= partial_product(operand_a_q, operand_b_i[15:7]);
      qi_low <= partial_product(operand_a_q, {operand_b_i[7:0], 1'b0});
    end
  end

  // Stage controls, registered here from one cycle ahead so that the shared frame tokens drive
  // only these flops and not the adders
  logic stage3_conj;
  logic stage3_round;
  logic stage4_carrier_first;
  logic stage4_carrier_add;
  logic stage4_comb_first;
  logic stage4_comb_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_conj <= 1'b0;
      stage3_round <= 1'b0;
      stage4_carrier_first <= 1'b0;
      stage4_carrier_add <= 1'b0;
      stage4_comb_first <= 1'b0;
      stage4_comb_add <= 1'b0;
    end else begin
      stage3_conj <= conj;
      stage3_round <= round;
      stage4_carrier_first <= carrier_first;
      stage4_carrier_add <= carrier_add;
      stage4_comb_first <= comb_first;
      stage4_comb_add <= comb_add;
    end
  end

  // Combine, conjugate and round
  logic [32:0] product_ii;
  logic [32:0] product_qq;
  logic [32:0] product_iq;
  logic [32:0] product_qi;
  logic        negate_qq;
  logic        negate_iq;
  logic [32:0] round_term;
  logic [32:0] next_re;
  logic [32:0] next_im;
  logic [32:8] full_re;
  logic [32:15] full_im;

  assign product_ii = {ii_high[23], ii_high, 8'd0} + 33'($signed(ii_low));
  assign product_qq = {qq_high[23], qq_high, 8'd0} + 33'($signed(qq_low));
  assign product_iq = {iq_high[23], iq_high, 8'd0} + 33'($signed(iq_low));
  assign product_qi = {qi_high[23], qi_high, 8'd0} + 33'($signed(qi_low));

  // Conjugating B flips the sign of the B_Q products, which stays exact for B_Q = -32768
  assign negate_qq = ~stage3_conj;
  assign negate_iq = stage3_conj;
  assign round_term = {18'd0, stage3_round, 14'd0};

  assign next_re = product_ii + (product_qq ^ {33{negate_qq}}) + {32'd0, negate_qq} + round_term;
  assign next_im = product_qi + (product_iq ^ {33{negate_iq}}) + {32'd0, negate_iq} + round_term;

  // Stage 3 register, without the low bits that only carry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_re <= '0;
      full_im <= '0;
    end else begin
      full_re <= 25'(next_re >> 8);
      full_im <= 18'(next_im >> 15);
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
