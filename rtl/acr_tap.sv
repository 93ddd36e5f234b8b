// IEEE 1149.1 TAP of the block, reset directly by trst_n so that it follows
// TMS from the first TCK after release. Besides IDCODE and BYPASS it has
// MBIST_CTRL, which sets the BIST request level, and MBIST_STATUS, which
// reads the result that we copy from the core when its synchronized done
// rises. Every register is clocked on the rising edge, TDO included.
module acr_tap #(
  parameter logic [31:0] IDCODE = 32'h10AC_5001,
  parameter int          LANES = 3
) (
  input  logic               tck,
  input  logic               trst_n,
  input  logic               tms,
  input  logic               tdi,
  output logic               tdo,

  output logic               bist_request,
  input  logic               bist_done,
  input  logic [4*LANES-1:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  state_t             state;
  state_t             state_next;
  logic [3:0]         ir;
  logic [3:0]         ir_shift;
  logic [3:0]         ir_shift_next;
  logic [31:0]        dr_shift;
  logic [31:0]        dr_shift_next;
  logic [31:0]        dr_capture;
  logic [31:0]        dr_shifted;

  logic               done_sync;
  logic               done_seen;
  logic               done_rise;
  logic               valid;
  logic [4*LANES-1:0] result;
  logic               ctrl_update;

  // Controller
  always_comb begin
    if (tms) begin
      case (state)
        TEST_LOGIC_RESET: state_next = TEST_LOGIC_RESET;
        RUN_TEST_IDLE:    state_next = SELECT_DR;
        SELECT_DR:        state_next = SELECT_IR;
        CAPTURE_DR:       state_next = EXIT1_DR;
        SHIFT_DR:         state_next = EXIT1_DR;
        EXIT1_DR:         state_next = UPDATE_DR;
        PAUSE_DR:         state_next = EXIT2_DR;
        EXIT2_DR:         state_next = UPDATE_DR;
        UPDATE_DR:        state_next = SELECT_DR;
        SELECT_IR:        state_next = TEST_LOGIC_RESET;
        CAPTURE_IR:       state_next = EXIT1_IR;
        SHIFT_IR:         state_next = EXIT1_IR;
        EXIT1_IR:         state_next = UPDATE_IR;
        PAUSE_IR:         state_next = EXIT2_IR;
        EXIT2_IR:         state_next = UPDATE_IR;
        default:          state_next = SELECT_DR;
      endcase
    end else begin
      case (state)
        TEST_LOGIC_RESET: state_next = RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state_next = RUN_TEST_IDLE;
        SELECT_DR:        state_next = CAPTURE_DR;
        CAPTURE_DR:       state_next = SHIFT_DR;
        SHIFT_DR:         state_next = SHIFT_DR;
        EXIT1_DR:         state_next = PAUSE_DR;
        PAUSE_DR:         state_next = PAUSE_DR;
        EXIT2_DR:         state_next = SHIFT_DR;
        UPDATE_DR:        state_next = RUN_TEST_IDLE;
        SELECT_IR:        state_next = CAPTURE_IR;
        CAPTURE_IR:       state_next = SHIFT_IR;
        SHIFT_IR:         state_next = SHIFT_IR;
        EXIT1_IR:         state_next = PAUSE_IR;
        PAUSE_IR:         state_next = PAUSE_IR;
        EXIT2_IR:         state_next = SHIFT_IR;
        default:          state_next = RUN_TEST_IDLE;
      endcase
    end
  end

  // Instruction register
  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tdi, ir_shift[3:1]};
    end
  end

  // Data registers
  // One shift register serves them all. Its length follows the
  // instruction: 32 for IDCODE, 20 for MBIST_STATUS, 1 for the rest.
  always_comb begin
    case (ir)
      IR_IDCODE:       dr_capture = IDCODE;
      IR_MBIST_CTRL:   dr_capture = {31'd0, bist_request};
      IR_MBIST_STATUS: dr_capture = {12'd0, 16'(result), 1'b0, |result, bist_request, valid};
      default:         dr_capture = '0;
    endcase
  end

  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    case (ir)
      IR_IDCODE:       dr_shifted[31] = tdi;
      IR_MBIST_STATUS: dr_shifted[19] = tdi;
      default:         dr_shifted[0] = tdi;
    endcase
  end

  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      dr_shift_next = dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift_next = dr_shifted;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      ir <= IR_IDCODE;
      ir_shift <= '0;
      dr_shift <= '0;
      tdo <= 1'b0;
    end else begin
      state <= state_next;
      ir_shift <= ir_shift_next;
      dr_shift <= dr_shift_next;
      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
      if (state_next == SHIFT_IR) begin
        tdo <= ir_shift_next[0];
      end else if (state_next == SHIFT_DR) begin
        tdo <= dr_shift_next[0];
      end else begin
        tdo <= 1'b0;
      end
    end
  end

  // BIST request and result
  // The core holds its fail bits stable while done is high, so the copy on
  // the synchronized done edge is safe.
  acr_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  assign done_rise = done_sync && !done_seen;
  assign ctrl_update = (state == UPDATE_DR) && (ir == IR_MBIST_CTRL);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_seen <= 1'b0;
      bist_request <= 1'b0;
      valid <= 1'b0;
      result <= '0;
    end else begin
      done_seen <= done_sync;
      if (done_rise && bist_request) begin
        result <= bist_fail;
        valid <= 1'b1;
        bist_request <= 1'b0;
      end else if (ctrl_update && !dr_shift[0]) begin
        bist_request <= 1'b0;
      end else if (ctrl_update && !bist_request && !done_sync) begin
        result <= '0;
        valid <= 1'b0;
        bist_request <= 1'b1;
      end
    end
  end

endmodule
