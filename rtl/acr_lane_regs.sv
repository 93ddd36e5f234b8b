// Lane register slice on the core register bus, with the request registered at the lane boundary.
module acr_lane_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_req,
  input  logic             reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  output logic             reg_err,
  output logic [2:0]       tracker_enable,
  output logic             comb_enable,
  output logic [11:0]      delay,
  output logic             delay_write,
  output logic [3:0]       mu_amplitude,
  output logic [3:0]       mu_weight,
  output logic [16:0]      lock_threshold,
  output logic [15:0]      lock_amplitude,
  output logic [7:0]       lock_count,
  output logic [2:0][23:0] frequency,
  output logic [2:0][15:0] gain_p,
  output logic [2:0][15:0] gain_i,
  input  logic [2:0]       locked,
  input  logic             stopped,
  input  logic             overrun_set,
  input  logic [2:0][15:0] amplitude_i,
  input  logic [2:0][15:0] amplitude_q,
  input  logic [2:0][16:0] filtered_error,
  input  logic [1:0][15:0] weight_i,
  input  logic [1:0][15:0] weight_q,
  input  logic [10:0]      fill_1,
  input  logic [10:0]      fill_2
);

  // Boundary register, read only in the cycle after a request. The word is decoded in front of it,
  // one flop per register, so that the read mux has no select decoder and no wide fanout of the
  // address bits.
  localparam int WORDS = 23;

  logic             request;
  logic             write;
  logic [WORDS-1:0] word;
  logic             unmapped;
  logic [31:0]      data;
  logic [WORDS-1:0] next_word;

  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      next_word[k] = (reg_addr[7:2] == 6'(k)) && (k != 7);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      word <= '0;
      unmapped <= 1'b0;
      data <= '0;
    end else begin
      request <= reg_req;
      write <= reg_write;
      word <= next_word;
      unmapped <= ~(|next_word);
      data <= reg_wdata;
    end
  end

  // Decode
  logic write_ctrl;
  logic write_status;
  logic write_delay;
  logic write_step;
  logic write_threshold;
  logic write_amplitude;
  logic write_count;
  logic [2:0] write_frequency;
  logic [2:0] write_gain;

  assign write_ctrl = request && write && word[0];
  assign write_status = request && write && word[1];
  assign write_delay = request && write && word[2];
  assign write_step = request && write && word[3];
  assign write_threshold = request && write && word[4];
  assign write_amplitude = request && write && word[5];
  assign write_count = request && write && word[6];
  assign write_frequency[0] = request && write && word[8];
  assign write_gain[0] = request && write && word[9];
  assign write_frequency[1] = request && write && word[12];
  assign write_gain[1] = request && write && word[13];
  assign write_frequency[2] = request && write && word[16];
  assign write_gain[2] = request && write && word[17];

  assign delay_write = write_delay;

  // DELAY is clamped on write
  logic [11:0] delay_clamped;

  assign delay_clamped = (data[11:0] < 12'd8) ? 12'd8
                       : (data[11:0] > 12'd4088) ? 12'd4088
                       : data[11:0];

  logic overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_enable <= '0;
      comb_enable <= 1'b0;
      delay <= 12'd2725;
      mu_amplitude <= 4'd12;
      mu_weight <= 4'd12;
      lock_threshold <= 17'h00400;
      lock_amplitude <= 16'h0100;
      lock_count <= 8'd64;
      frequency <= '0;
      gain_p <= '0;
      gain_i <= '0;
      overrun <= 1'b0;
    end else begin
      if (write_ctrl) begin
        tracker_enable <= data[2:0];
        comb_enable <= data[3];
      end
      if (write_delay) begin
        delay <= delay_clamped;
      end
      if (write_step) begin
        mu_amplitude <= data[3:0];
        mu_weight <= data[11:8];
      end
      if (write_threshold) begin
        lock_threshold <= data[16:0];
      end
      if (write_amplitude) begin
        lock_amplitude <= data[15:0];
      end
      if (write_count) begin
        lock_count <= data[7:0];
      end
      if (write_frequency[0]) begin
        frequency[0] <= data[23:0];
      end
      if (write_frequency[1]) begin
        frequency[1] <= data[23:0];
      end
      if (write_frequency[2]) begin
        frequency[2] <= data[23:0];
      end
      if (write_gain[0]) begin
        gain_p[0] <= data[15:0];
        gain_i[0] <= data[31:16];
      end
      if (write_gain[1]) begin
        gain_p[1] <= data[15:0];
        gain_i[1] <= data[31:16];
      end
      if (write_gain[2]) begin
        gain_p[2] <= data[15:0];
        gain_i[2] <= data[31:16];
      end
      // A refused sample in the cycle of a clearing write keeps the flag set
      if (overrun_set) begin
        overrun <= 1'b1;
      end else if (write_status && data[8]) begin
        overrun <= 1'b0;
      end
    end
  end

  // Read
  logic [31:0] readable [0:WORDS-1];
  logic [31:0] read_value;

  assign readable[0] = {28'd0, comb_enable, tracker_enable};
  assign readable[1] = {23'd0, overrun, 3'd0, stopped, 1'b0, locked};
  assign readable[2] = {20'd0, delay};
  assign readable[3] = {20'd0, mu_weight, 4'd0, mu_amplitude};
  assign readable[4] = {15'd0, lock_threshold};
  assign readable[5] = {16'd0, lock_amplitude};
  assign readable[6] = {24'd0, lock_count};
  assign readable[7] = 32'd0;
  assign readable[8] = {8'd0, frequency[0]};
  assign readable[9] = {gain_i[0], gain_p[0]};
  assign readable[10] = {amplitude_q[0], amplitude_i[0]};
  assign readable[11] = {15'd0, filtered_error[0]};
  assign readable[12] = {8'd0, frequency[1]};
  assign readable[13] = {gain_i[1], gain_p[1]};
  assign readable[14] = {amplitude_q[1], amplitude_i[1]};
  assign readable[15] = {15'd0, filtered_error[1]};
  assign readable[16] = {8'd0, frequency[2]};
  assign readable[17] = {gain_i[2], gain_p[2]};
  assign readable[18] = {amplitude_q[2], amplitude_i[2]};
  assign readable[19] = {15'd0, filtered_error[2]};
  assign readable[20] = {weight_q[0], weight_i[0]};
  assign readable[21] = {weight_q[1], weight_i[1]};
  assign readable[22] = {5'd0, fill_2, 5'd0, fill_1};

  always_comb begin
    read_value = '0;
    for (int k = 0; k < WORDS; k++) begin
      read_value = read_value | ({32{word[k]}} & readable[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_err <= 1'b0;
    end else begin
      reg_rdata <= (request && !write) ? read_value : 32'd0;
      reg_err <= request && unmapped;
    end
  end

endmodule
