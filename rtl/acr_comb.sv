// The comb predicts the line-periodic part of the signal from two taps, one and two lines back, and also
// forms the error and the carrier-cancelled sample of every frame and drives the equalizer port.
// Line delay 1 stores the carrier-cancelled samples and line delay 2 stores the integer-delayed read of line
// delay 1, each split over an even and an odd macro so that both interpolation neighbours are read at once.
// Reads that reach past the samples written since the line delay was last marked empty return zero, and the
// two complex weights adapt by sign-error LMS, one component a cycle early in each frame.
module acr_comb (
  input  logic             clk,
  input  logic             gclk,
  input  logic             rst_n,
  input  logic             accept,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:1]      frame_token,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]      sample_i,
  input  logic [15:0]      sample_q,
  input  logic [17:0]      carrier_sum_i,
  input  logic [17:0]      carrier_sum_q,
  input  logic [17:0]      comb_sum_i,
  input  logic [17:0]      comb_sum_q,
  input  logic             comb_enable,
  input  logic [3:0]       mu,
  input  logic [11:0]      delay,
  input  logic             delay_write,
  input  logic             lane_clear,
  output logic [15:0]      error_i,
  output logic [15:0]      error_q,
  output logic [1:0][15:0] weight_i,
  output logic [1:0][15:0] weight_q,
  output logic [1:0][15:0] tap_i,
  output logic [1:0][15:0] tap_q,
  output logic [10:0]      fill_1,
  output logic [10:0]      fill_2,
  output logic [3:0]       sram_men,
  output logic [3:0]       sram_wen,
  output logic [3:0]       sram_ren,
  output logic [3:0][8:0]  sram_addr,
  output logic [3:0][31:0] sram_din,
  input  logic [3:0][31:0] sram_rdata,
  output logic             eq_valid,
  output logic [15:0]      eq_i,
  output logic [15:0]      eq_q
);

  function automatic logic [15:0] saturate16(input logic [19:0] value);
    logic [15:0] result;
    if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
      result = value[15:0];
    end else begin
      result = value[19] ? 16'h8000 : 16'h7fff;
    end
    return result;
  endfunction

  function automatic logic [23:0] saturate24(input logic [25:0] value);
    logic [23:0] result;
    if (value[25:23] == 3'b000 || value[25:23] == 3'b111) begin
      result = value[23:0];
    end else begin
      result = value[25] ? 24'h800000 : 24'h7fffff;
    end
    return result;
  endfunction

  // Error and comb input
  logic [17:0] comb_hold_i;
  logic [17:0] comb_hold_q;
  logic [19:0] residual_wide_i;
  logic [19:0] residual_wide_q;
  logic [19:0] error_wide_i;
  logic [19:0] error_wide_q;
  logic [15:0] residual_i;
  logic [15:0] residual_q;

  assign residual_wide_i = 20'($signed(sample_i)) - 20'($signed(carrier_sum_i));
  assign residual_wide_q = 20'($signed(sample_q)) - 20'($signed(carrier_sum_q));
  assign error_wide_i = 20'($signed(sample_i)) - 20'($signed(carrier_sum_i)) - 20'($signed(comb_hold_i));
  assign error_wide_q = 20'($signed(sample_q)) - 20'($signed(carrier_sum_q)) - 20'($signed(comb_hold_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i <= '0;
      error_q <= '0;
      residual_i <= '0;
      residual_q <= '0;
    end else if (accept) begin
      error_i <= saturate16(error_wide_i);
      error_q <= saturate16(error_wide_q);
      residual_i <= saturate16(residual_wide_i);
      residual_q <= saturate16(residual_wide_q);
    end
  end

  // Equalizer port, two stages behind the error register
  logic [15:0] stage2_i;
  logic [15:0] stage2_q;
  logic [15:0] stage3_i;
  logic [15:0] stage3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_i <= '0;
      stage2_q <= '0;
      stage3_i <= '0;
      stage3_q <= '0;
      eq_valid <= 1'b0;
      eq_i <= '0;
      eq_q <= '0;
    end else begin
      stage2_i <= error_i;
      stage2_q <= error_q;
      stage3_i <= stage2_i;
      stage3_q <= stage2_q;
      eq_valid <= frame_token[3];
      if (frame_token[3]) begin
        eq_i <= stage3_i;
        eq_q <= stage3_q;
      end
    end
  end

  // Line delay, pointer and fill counts
  logic [11:0] delay_active;
  logic        delay_pending;
  logic        mark_empty;
  logic [9:0]  newest;
  logic [9:0]  whole_1;
  logic [9:0]  whole_2;
  logic [1:0]  quarter;

  assign whole_1 = delay_active[11:2];
  assign quarter = delay_active[1:0];
  assign whole_2 = whole_1 + {9'd0, quarter[1]};
  assign mark_empty = lane_clear | (accept & delay_pending);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      delay_active <= 12'd2725;
      delay_pending <= 1'b0;
      newest <= 10'h3ff;
    end else begin
      if (delay_write) begin
        delay_pending <= 1'b1;
      end else if (accept) begin
        delay_pending <= 1'b0;
      end
      if (accept & delay_pending) begin
        delay_active <= delay;
      end
      if (accept) begin
        newest <= newest + 10'd1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill_1 <= '0;
      fill_2 <= '0;
    end else if (mark_empty) begin
      fill_1 <= '0;
      fill_2 <= '0;
    end else begin
      if (frame_token[2] && !fill_1[10]) begin
        fill_1 <= fill_1 + 11'd1;
      end
      if (frame_token[10] && !fill_2[10]) begin
        fill_2 <= fill_2 + 11'd1;
      end
    end
  end

  // Read positions and zeroing by distance
  logic [9:0] index_1;
  logic [9:0] index_2;
  logic       valid_1a;
  logic       valid_1b;
  logic       valid_2a;
  logic       valid_2b;

  assign index_1 = newest + 10'd2 - whole_1;
  assign index_2 = newest + 10'd2 - whole_2;
  assign valid_1a = ({1'b0, fill_1} + 12'd1) >= {2'd0, whole_1};
  assign valid_1b = (quarter != 2'd0) && ({1'b0, fill_1} >= {2'd0, whole_1});
  assign valid_2a = {1'b0, fill_2} >= {2'd0, whole_2};
  assign valid_2b = quarter[0] && ({1'b0, fill_2} > {2'd0, whole_2});

  // Neighbour selects of both taps, registered with the read so that the interpolation starts from
  // the capture registers. Each pair picks the even or the odd macro's word, or neither for a zeroed
  // word: the first word of line delay 1 (also written to line delay 2), the words that tap 1 weights
  // twice, once and once, and the two words that tap 2 averages.
  logic [1:0] first_1;
  logic [1:0] pair_1;
  logic [1:0] single_1;
  logic [1:0] other_1;
  logic [1:0] first_2;
  logic [1:0] second_2;

  function automatic logic [1:0] pick_word(input logic odd_first, input logic first, input logic keep);
    return {odd_first == first, odd_first != first} & {2{keep}};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_1 <= '0;
      pair_1 <= '0;
      single_1 <= '0;
      other_1 <= '0;
      first_2 <= '0;
      second_2 <= '0;
    end else begin
      if (frame_token[7]) begin
        first_1 <= pick_word(index_1[0], 1'b1, valid_1a);
        pair_1 <= (quarter == 2'd3) ? pick_word(index_1[0], 1'b0, valid_1b) : pick_word(index_1[0], 1'b1, valid_1a);
        single_1 <= (quarter == 2'd2) ? pick_word(index_1[0], 1'b0, valid_1b) : pick_word(index_1[0], 1'b1, valid_1a);
        other_1 <= (quarter == 2'd0) ? pick_word(index_1[0], 1'b1, valid_1a) : pick_word(index_1[0], 1'b0, valid_1b);
      end
      // For even b tap 2 is the mean of the first word with itself
      if (frame_token[8]) begin
        first_2 <= pick_word(index_2[0], 1'b1, valid_2a);
        second_2 <= quarter[0] ? pick_word(index_2[0], 1'b0, valid_2b) : pick_word(index_2[0], 1'b1, valid_2a);
      end
    end
  end

  // Macro controls, line delay 1 written in cycle 2 and read in cycle 8
  logic [8:0] odd_word_1;
  logic [8:0] odd_word_2;
  logic       read_even_1;
  logic       read_odd_1;
  logic       read_even_2;
  logic       read_odd_2;
  logic       write_even_1;
  logic       write_odd_1;
  logic       write_even_2;
  logic       write_odd_2;

  assign odd_word_1 = index_1[0] ? index_1[9:1] : index_1[9:1] - 9'd1;
  assign odd_word_2 = index_2[0] ? index_2[9:1] : index_2[9:1] - 9'd1;
  assign read_even_1 = frame_token[7] & (index_1[0] ? valid_1b : valid_1a);
  assign read_odd_1 = frame_token[7] & (index_1[0] ? valid_1a : valid_1b);
  assign read_even_2 = frame_token[8] & (index_2[0] ? valid_2b : valid_2a);
  assign read_odd_2 = frame_token[8] & (index_2[0] ? valid_2a : valid_2b);
  assign write_even_1 = frame_token[1] & ~newest[0];
  assign write_odd_1 = frame_token[1] & newest[0];
  assign write_even_2 = frame_token[9] & ~newest[0];
  assign write_odd_2 = frame_token[9] & newest[0];

  // Addresses only matter while the enable is high, so they load every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= '0;
      sram_wen <= '0;
      sram_ren <= '0;
      sram_addr <= '0;
    end else begin
      sram_men <= {read_odd_2 | write_odd_2, read_even_2 | write_even_2, read_odd_1 | write_odd_1, read_even_1 | write_even_1};
      sram_wen <= {write_odd_2, write_even_2, write_odd_1, write_even_1};
      sram_ren <= {read_odd_2, read_even_2, read_odd_1, read_even_1};
      sram_addr[0] <= frame_token[1] ? newest[9:1] : index_1[9:1];
      sram_addr[1] <= frame_token[1] ? newest[9:1] : odd_word_1;
      sram_addr[2] <= frame_token[8] ? index_2[9:1] : newest[9:1] + 9'd1;
      sram_addr[3] <= frame_token[8] ? odd_word_2 : newest[9:1] + 9'd1;
    end
  end

  // Reads arrive from line delay 1 in cycle 10 and from line delay 2 in cycle 11.
  // The first word of line delay 1 goes on into line delay 2 in the same cycle.
  function automatic logic [31:0] choose(input logic [1:0] select, input logic [31:0] even, input logic [31:0] odd);
    return ({32{select[0]}} & even) | ({32{select[1]}} & odd);
  endfunction

  logic [31:0] word_1a;
  logic [31:0] pair;
  logic [31:0] single;
  logic [31:0] other;
  logic [31:0] word_2a;
  logic [31:0] word_2b;

  assign word_1a = choose(first_1, sram_rdata[0], sram_rdata[1]);
  assign pair = choose(pair_1, sram_rdata[0], sram_rdata[1]);
  assign single = choose(single_1, sram_rdata[0], sram_rdata[1]);
  assign other = choose(other_1, sram_rdata[0], sram_rdata[1]);
  assign word_2a = choose(first_2, sram_rdata[2], sram_rdata[3]);
  assign word_2b = choose(second_2, sram_rdata[2], sram_rdata[3]);

  assign sram_din[0] = {residual_i, residual_q};
  assign sram_din[1] = {residual_i, residual_q};
  assign sram_din[2] = word_1a;
  assign sram_din[3] = word_1a;

  // Tap 1 weights the two neighbours (4 - b) and b as twice one word plus one of each
  logic [17:0] sum_1i;
  logic [17:0] sum_1q;
  logic [16:0] sum_2i;
  logic [16:0] sum_2q;
  logic [15:0] next_tap_1i;
  logic [15:0] next_tap_1q;
  logic [15:0] next_tap_2i;
  logic [15:0] next_tap_2q;

  assign sum_1i = {pair[31], pair[31:16], 1'b0} + 18'($signed(single[31:16])) + 18'($signed(other[31:16])) + 18'd2;
  assign sum_1q = {pair[15], pair[15:0], 1'b0} + 18'($signed(single[15:0])) + 18'($signed(other[15:0])) + 18'd2;
  assign next_tap_1i = 16'(sum_1i >> 2);
  assign next_tap_1q = 16'(sum_1q >> 2);

  // Tap 2 is the mean of two words rounded half up
  assign sum_2i = 17'($signed(word_2a[31:16])) + 17'($signed(word_2b[31:16])) + 17'd1;
  assign sum_2q = 17'($signed(word_2a[15:0])) + 17'($signed(word_2b[15:0])) + 17'd1;
  assign next_tap_2i = 16'(sum_2i >> 1);
  assign next_tap_2q = 16'(sum_2q >> 1);

  // Each tap is kept for two frames, because the LMS of a frame uses the taps of its own sample
  logic [1:0][15:0] previous_i;
  logic [1:0][15:0] previous_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tap_i <= '0;
      tap_q <= '0;
      previous_i <= '0;
      previous_q <= '0;
    end else begin
      if (frame_token[10]) begin
        tap_i[0] <= next_tap_1i;
        tap_q[0] <= next_tap_1q;
        previous_i[0] <= tap_i[0];
        previous_q[0] <= tap_q[0];
      end
      if (frame_token[11]) begin
        tap_i[1] <= next_tap_2i;
        tap_q[1] <= next_tap_2q;
        previous_i[1] <= tap_i[1];
        previous_q[1] <= tap_q[1];
      end
    end
  end

  // Comb hold, copied after this frame's sample has used the previous prediction
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      comb_hold_i <= '0;
      comb_hold_q <= '0;
    end else if (frame_token[10]) begin
      comb_hold_i <= comb_sum_i;
      comb_hold_q <= comb_sum_q;
    end
  end

  // Weight LMS, w1 I, w1 Q, w2 I and w2 Q in cycles 3 to 6
  logic [23:0] state_1i;
  logic [23:0] state_1q;
  logic [23:0] state_2i;
  logic [23:0] state_2q;
  logic        first_weight;
  logic        negate_first;
  logic        negate_second;
  logic [3:0]  update;
  logic [15:0] source_i;
  logic [15:0] source_q;
  logic [16:0] correction;
  logic [24:0] next_step;
  logic [24:0] step;
  logic [23:0] state_old;
  logic [25:0] state_sum;
  logic [23:0] state_new;

  assign source_i = first_weight ? previous_i[0] : previous_i[1];
  assign source_q = first_weight ? previous_q[0] : previous_q[1];
  assign correction = ({source_i[15], source_i} ^ {17{negate_first}})
                    + ({source_q[15], source_q} ^ {17{negate_second}})
                    + {16'd0, negate_first}
                    + {16'd0, negate_second};

  // The step is shifted before its register, so that MU_W does not reach the state adder
  assign next_step = $signed({correction, 8'd0}) >>> mu;
  assign state_old = ({24{update[0]}} & state_1i)
                   | ({24{update[1]}} & state_1q)
                   | ({24{update[2]}} & state_2i)
                   | ({24{update[3]}} & state_2q);
  assign state_sum = 26'($signed(state_old)) + 26'($signed(step));
  assign state_new = comb_enable ? saturate24(state_sum) : 24'd0;

  // The tap choice, the signs and the component to update are registered first, so that the frame
  // tokens only drive these flops and not the adders. The choice and the signs load every cycle and
  // are read in cycles 2 to 5. The clock stops only after a cycle without tokens, which has cleared
  // the update flags.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      first_weight <= 1'b0;
      negate_first <= 1'b0;
      negate_second <= 1'b0;
      update <= '0;
      step <= '0;
    end else begin
      first_weight <= frame_token[1] | frame_token[2];
      negate_first <= (frame_token[1] | frame_token[3]) ? error_i[15] : error_q[15];
      negate_second <= (frame_token[1] | frame_token[3]) ? error_q[15] : ~error_i[15];
      update <= frame_token[5:2];
      step <= next_step;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_1i <= '0;
      state_1q <= '0;
      state_2i <= '0;
      state_2q <= '0;
    end else if (lane_clear) begin
      state_1i <= '0;
      state_1q <= '0;
      state_2i <= '0;
      state_2q <= '0;
    end else begin
      if (update[0]) begin
        state_1i <= state_new;
      end
      if (update[1]) begin
        state_1q <= state_new;
      end
      if (update[2]) begin
        state_2i <= state_new;
      end
      if (update[3]) begin
        state_2q <= state_new;
      end
    end
  end

  assign weight_i[0] = state_1i[23:8];
  assign weight_q[0] = state_1q[23:8];
  assign weight_i[1] = state_2i[23:8];
  assign weight_q[1] = state_2q[23:8];

endmodule
