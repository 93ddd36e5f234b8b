// Memory BIST engine of one lane. It stops the lane, waits until no frame is
// in flight and hands the four macros to their BIST port with two idle
// cycles on each side of the A_BIST_EN change. It then runs March C-
// (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) on all four
// macros at once, one operation a cycle, and hands them back the same way,
// after which the lane clears its comb weights and line delays.
module acr_bist_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        stop,
  output logic        done,
  output logic [3:0]  fail,
  output logic        busy,

  output logic        lane_stop,
  input  logic        lane_idle,
  output logic        lane_clear,

  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [31:0] bist_din,
  input  logic [31:0] rdata0,
  input  logic [31:0] rdata1,
  input  logic [31:0] rdata2,
  input  logic [31:0] rdata3
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    GAP_IN,
    SETTLE_IN,
    MARCH,
    GAP_OUT,
    SETTLE_OUT,
    CLEAR
  } state_t;

  state_t     state;
  logic       gap_cycle;
  logic [2:0] element;
  logic       phase;
  logic       din_bit;

  logic       descending;
  logic       paired;
  logic       last_word;
  logic       last_op;
  logic [2:0] next_element;
  logic       next_phase;
  logic [8:0] next_addr;
  logic       next_write;

  logic       check_1;
  logic       check_2;
  logic       expect_1;
  logic       expect_2;
  logic [3:0] mismatch;

  assign busy = lane_stop;
  assign bist_din = {32{din_bit}};

  // March position
  // element 0 to 5 in the order above; phase 1 is the write that follows
  // the read of elements 1 to 4
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign paired = (element != 3'd0) && (element != 3'd5);
  assign last_word = descending ? (bist_addr == 9'd0) : (bist_addr == 9'd511);
  assign last_op = (element == 3'd5) && last_word;

  always_comb begin
    next_element = element;
    next_phase = 1'b0;
    next_addr = bist_addr;
    if (paired && !phase) begin
      next_phase = 1'b1;
    end else if (!last_word) begin
      next_addr = descending ? bist_addr - 9'd1 : bist_addr + 9'd1;
    end else begin
      next_element = element + 3'd1;
      next_addr = ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
    end
  end

  assign next_write = (next_element == 3'd0) || next_phase;

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      gap_cycle <= 1'b0;
      lane_stop <= 1'b0;
      lane_clear <= 1'b0;
      done <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      din_bit <= 1'b0;
      element <= '0;
      phase <= 1'b0;
    end else begin
      done <= 1'b0;
      lane_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            lane_stop <= 1'b1;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (lane_idle) begin
            state <= GAP_IN;
          end
        end
        GAP_IN: begin
          gap_cycle <= !gap_cycle;
          if (gap_cycle) begin
            bist_en <= 1'b1;
            state <= SETTLE_IN;
          end
        end
        SETTLE_IN: begin
          gap_cycle <= !gap_cycle;
          if (gap_cycle && stop) begin
            state <= GAP_OUT;
          end else if (gap_cycle) begin
            bist_men <= 1'b1;
            bist_wen <= 1'b1;
            bist_ren <= 1'b0;
            bist_addr <= '0;
            din_bit <= 1'b0;
            element <= '0;
            phase <= 1'b0;
            state <= MARCH;
          end
        end
        MARCH: begin
          if (stop || last_op) begin
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            state <= GAP_OUT;
          end else begin
            bist_wen <= next_write;
            bist_ren <= !next_write;
            bist_addr <= next_addr;
            din_bit <= (next_element == 3'd1) || (next_element == 3'd3);
            element <= next_element;
            phase <= next_phase;
          end
        end
        GAP_OUT: begin
          gap_cycle <= !gap_cycle;
          if (gap_cycle) begin
            bist_en <= 1'b0;
            state <= SETTLE_OUT;
          end
        end
        SETTLE_OUT: begin
          gap_cycle <= !gap_cycle;
          if (gap_cycle) begin
            lane_clear <= 1'b1;
            state <= CLEAR;
          end
        end
        default: begin  // CLEAR
          lane_stop <= 1'b0;
          done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // Compare
  // A read shows in rdata two cycles after its controls, so the check and
  // the expected background follow it down a two-stage pipeline.
  assign mismatch[0] = (rdata0 != {32{expect_2}});
  assign mismatch[1] = (rdata1 != {32{expect_2}});
  assign mismatch[2] = (rdata2 != {32{expect_2}});
  assign mismatch[3] = (rdata3 != {32{expect_2}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
      fail <= '0;
    end else begin
      check_1 <= bist_men && bist_ren;
      check_2 <= check_1;
      expect_1 <= (element == 3'd2) || (element == 3'd4);
      expect_2 <= expect_1;
      if (state == IDLE && start) begin
        fail <= '0;
      end else if (check_2) begin
        fail <= fail | mismatch;
      end
    end
  end

endmodule
