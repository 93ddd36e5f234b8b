// A tracker synthesizes one analog carrier c = a * exp(j theta) with a 24-bit NCO, a second-order PLL and a
// complex amplitude adapted by sign-error LMS, and it reports lock from a filtered phase error.
// Everything runs on frame tokens, which arrive one cycle early and are registered here. The amplitude is
// updated one component at a time in frame cycles 3 and 4, the CMAC results are picked up in the cycles of
// the tracker's own slots, and the phase is updated in two steps before the table is read for the cosine
// and then the sine of the new phase.
module acr_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sign_token,  // frame cycle 1
  input  logic [1:0]  next_lms,    // frame cycles 2 and 3
  input  logic [4:0]  next_slot,   // 4 + k to 8 + k
  input  logic [3:0]  next_pll,    // 10 + k to 13 + k
  input  logic        enable,
  input  logic        error_sign_i,
  input  logic        error_sign_q,
  input  logic [3:0]  mu,
  input  logic [23:0] frequency,
  input  logic [16:0] lock_threshold,
  input  logic [15:0] lock_amplitude,
  input  logic [7:0]  lock_count,
  input  logic [15:0] product_i,
  input  logic [15:0] product_q,
  input  logic [23:0] proportional,
  input  logic [16:0] integral,
  output logic [15:0] amplitude_i,
  output logic [15:0] amplitude_q,
  output logic [15:0] phasor_i,
  output logic [15:0] phasor_q,
  output logic [15:0] carrier_i,
  output logic [15:0] carrier_q,
  output logic [15:0] phase_error,
  output logic [16:0] filtered_error,
  output logic        locked
);

  function automatic logic [23:0] saturate24(input logic [25:0] value);
    logic [23:0] result;
    if (value[25:23] == 3'b000 || value[25:23] == 3'b111) begin
      result = value[23:0];
    end else begin
      result = value[25] ? 24'h800000 : 24'h7fffff;
    end
    return result;
  endfunction

  // Frame controls, one cycle after the tokens they are taken from. The clock stops only after a
  // cycle without tokens, which has cleared them.
  logic [1:0] lms_token;
  logic [4:0] slot_token;
  logic [3:0] pll_token;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_token <= '0;
      slot_token <= '0;
      pll_token <= '0;
    end else begin
      lms_token <= next_lms;
      slot_token <= next_slot;
      pll_token <= next_pll;
    end
  end

  // Tracker state
  logic [23:0] state_i;
  logic [23:0] state_q;
  logic [15:0] multiplied_i;
  logic [15:0] multiplied_q;
  logic [23:0] integrator;
  logic [23:0] phase;

  assign amplitude_i = state_i[23:8];
  assign amplitude_q = state_q[23:8];

  // Amplitude LMS, I in cycle 3 and Q in cycle 4
  logic        negate_first;
  logic        negate_second;
  logic [16:0] correction;
  logic [24:0] next_step;
  logic [24:0] step;
  logic [23:0] state_old;
  logic [25:0] state_sum;
  logic [23:0] state_new;

  assign correction = ({multiplied_i[15], multiplied_i} ^ {17{negate_first}})
                    + ({multiplied_q[15], multiplied_q} ^ {17{negate_second}})
                    + {16'd0, negate_first}
                    + {16'd0, negate_second};

  // The step is shifted before its register, so that MU_A does not reach the state adder
  assign next_step = $signed({correction, 8'd0}) >>> mu;
  assign state_old = lms_token[1] ? state_q : state_i;
  assign state_sum = 26'($signed(state_old)) + 26'($signed(step));
  assign state_new = enable ? saturate24(state_sum) : 24'd0;

  // The signs of the two terms are registered first, so that the frame token only drives two flops
  // and not the adder. These registers load every cycle and are read only in cycles 2 to 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negate_first <= 1'b0;
      negate_second <= 1'b0;
      step <= '0;
    end else begin
      negate_first <= sign_token ? error_sign_i : error_sign_q;
      negate_second <= sign_token ? error_sign_q : ~error_sign_i;
      step <= next_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_i <= '0;
      state_q <= '0;
    end else begin
      if (lms_token[0]) begin
        state_i <= state_new;
      end
      if (lms_token[1]) begin
        state_q <= state_new;
      end
    end
  end

  // The phasor of the carrier product is kept for the next frame's LMS, because the table
  // overwrites the phasor register before a late frame arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplied_i <= {1'b0, acr_sine_pkg::sine_quarter(8'd255)};
      multiplied_q <= {1'b0, acr_sine_pkg::sine_quarter(8'd0)};
    end else if (slot_token[0]) begin
      multiplied_i <= phasor_i;
      multiplied_q <= phasor_q;
    end
  end

  // Slot results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= '0;
      carrier_i <= '0;
      carrier_q <= '0;
    end else begin
      if (slot_token[1]) begin
        phase_error <= enable ? product_q : 16'd0;
      end
      if (slot_token[4]) begin
        carrier_i <= product_i;
        carrier_q <= product_q;
      end
    end
  end

  // Lock detector
  logic [16:0] error_magnitude;
  logic [17:0] error_difference;
  logic [13:0] filter_step;
  logic [15:0] amplitude_part;
  logic [16:0] amplitude_magnitude;
  logic        amplitude_large;
  logic        amplitude_ok;
  logic [7:0]  lock_counter;

  assign error_magnitude = phase_error[15] ? 17'd0 - {1'b1, phase_error} : {1'b0, phase_error};
  assign error_difference = {1'b0, error_magnitude} - {1'b0, filtered_error};

  // One comparator checks the amplitude, I in cycle 7 + k and Q in 8 + k
  assign amplitude_part = slot_token[2] ? amplitude_i : amplitude_q;
  assign amplitude_magnitude = amplitude_part[15] ? 17'd0 - {1'b1, amplitude_part} : {1'b0, amplitude_part};
  assign amplitude_large = amplitude_magnitude >= {1'b0, lock_amplitude};

  // Loaded every cycle and read only in cycles 8 + k and 9 + k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_step <= '0;
      amplitude_ok <= 1'b0;
    end else begin
      filter_step <= 14'($signed(error_difference) >>> 4);
      amplitude_ok <= amplitude_large | (~slot_token[2] & amplitude_ok);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered_error <= '0;
      lock_counter <= '0;
    end else begin
      if (slot_token[3]) begin
        filtered_error <= filtered_error + {{3{filter_step[13]}}, filter_step};
      end
      if (slot_token[4]) begin
        if (filtered_error < lock_threshold && amplitude_ok) begin
          lock_counter <= (lock_counter == 8'd255) ? 8'd255 : lock_counter + 8'd1;
        end else begin
          lock_counter <= '0;
        end
      end
    end
  end

  assign locked = (lock_count != 8'd0) && (lock_counter >= lock_count);

  // PLL
  // One adder advances the phase by FREQ_k in cycle 5 + k, after the previous frame's table lookups,
  // then by kp in 11 + k and by the new integrator in 12 + k.
  logic [24:0] integrator_sum;
  logic [23:0] phase_addend;

  assign integrator_sum = 25'($signed(integrator)) + 25'($signed(integral));
  assign phase_addend = slot_token[0] ? frequency
                      : pll_token[0] ? proportional
                      : integrator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
      phase <= '0;
    end else begin
      if (pll_token[0]) begin
        integrator <= enable ? saturate24({integrator_sum[24], integrator_sum}) : 24'd0;
      end
      if (slot_token[0] | pll_token[0] | pll_token[1]) begin
        phase <= phase + phase_addend;
      end
    end
  end

  // Cosine in 13 + k, sine in 14 + k
  acr_sine u_sine (
    .clk      (clk),
    .rst_n    (rst_n),
    .phase    (phase[23:14]),
    .load_cos (pll_token[2]),
    .load_sin (pll_token[3]),
    .phasor_i (phasor_i),
    .phasor_q (phasor_q)
  );

endmodule
