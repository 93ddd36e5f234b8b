// The sequencer owns the lane's front-end port register and decides which samples start a frame.
// A sample is accepted while the lane runs and no frame has started in the ten cycles before it, and a
// refused sample sets the overrun flag unless the BIST engine has stopped the lane.
// Each accepted sample sends a token down a shift register through frame cycles 1 to 17, so overlapping
// frames are tracked independently, and the CMAC slot controls are decoded from the token positions.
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
  output logic [16:1] frame_token,
  output logic        frame_active,
  output logic        lane_idle,
  output logic        overrun_set,
  output logic [10:0] slot,
  output logic        cmac_conj,
  output logic        cmac_round,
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
  assign busy = |token[10:1];
  assign accept = sample_valid & ~lane_stop & ~busy;
  assign overrun_set = sample_valid & ~lane_stop & busy;

  // Frame tokens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token <= {token[16:1], accept};
    end
  end

  assign frame_token = token[16:1];
  assign frame_active = accept | (|token);
  assign lane_idle = ~(|token);

  // CMAC slot control
  // Slot s issues in cycle s + 2, reaches stage 3 two cycles later and stage 4 three cycles later.
  // Slots 0 to 2 conjugate B, slots 6 to 8 keep full precision, and the sums collect slots 3 to 5
  // and slots 9 and 10. The stage controls leave here one cycle early and are registered in the CMAC.
  assign slot = token[12:2];
  assign cmac_conj = token[3] | token[4] | token[5];
  assign cmac_round = ~(token[9] | token[10] | token[11]);
  assign carrier_first = token[7];
  assign carrier_add = token[8] | token[9];
  assign comb_first = token[13];
  assign comb_add = token[14];

endmodule
