// The sequencer owns the lane's front-end port register and decides which samples start a frame.
// A sample is accepted while the lane runs and no frame has started in the ten cycles before it, and a
// refused sample sets the overrun flag unless the BIST engine has stopped the lane.
// Each accepted sample sends a token down a shift register through frame cycles 1 to 17, so overlapping
// frames are tracked independently. The units take their controls from the token positions one cycle
// early and register them next to their logic.
module acr_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_valid,
  input  logic [15:0] fe_i,
  input  logic [15:0] fe_q,
  input  logic        lane_stop,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        accept,
  output logic [15:1] frame_token,
  output logic        frame_active,
  output logic        lane_idle,
  output logic        overrun_set,
  output logic [10:0] next_slot,
  output logic        carrier_first,
  output logic        carrier_add,
  output logic        comb_first,
  output logic        comb_add
);

  logic        sample_valid;
  logic        busy;
  logic [17:1] token;

  // Port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_valid <= fe_valid;
      sample_i <= fe_i;
      sample_q <= fe_q;
    end
  end

  // Acceptance
  // busy is token[10:1] reduced one cycle early, so that accept is two gates deep
  assign accept = sample_valid & ~lane_stop & ~busy;
  assign overrun_set = sample_valid & ~lane_stop & busy;

  // Frame tokens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
      busy <= 1'b0;
    end else begin
      token <= {token[16:1], accept};
      busy <= accept | (|token[9:1]);
    end
  end

  assign frame_token = token[15:1];
  assign frame_active = accept | (|token);
  assign lane_idle = ~(|token);

  // CMAC slot control
  // Slot s issues in cycle s + 2 and reaches stage 4 three cycles later, where the sums collect
  // slots 3 to 5 and slots 9 and 10. Both leave here one cycle early and are registered in the CMAC.
  assign next_slot = token[11:1];
  assign carrier_first = token[7];
  assign carrier_add = token[8] | token[9];
  assign comb_first = token[13];
  assign comb_add = token[14];

endmodule
