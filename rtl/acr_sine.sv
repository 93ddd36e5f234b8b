// Quarter-wave sine lookup with quadrant folding, holding one carrier phasor.
module acr_sine
  import acr_sine_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  phase,
  input  logic        load_cos,
  input  logic        load_sin,
  output logic [15:0] phasor_i,
  output logic [15:0] phasor_q
);

  logic [1:0]  quadrant;
  logic [7:0]  index;
  logic [14:0] magnitude;
  logic [15:0] value;

  // Cosine is the sine a quarter turn ahead
  assign quadrant = phase[9:8] + {1'b0, load_cos};
  assign index = quadrant[0] ? ~phase[7:0] : phase[7:0];
  assign magnitude = sine_quarter(index);
  assign value = quadrant[1] ? -{1'b0, magnitude} : {1'b0, magnitude};

  // Reset value is the phasor of phase zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_i <= {1'b0, sine_quarter(8'd255)};
      phasor_q <= {1'b0, sine_quarter(8'd0)};
    end else begin
      if (load_cos) begin
        phasor_i <= value;
      end
      if (load_sin) begin
        phasor_q <= value;
      end
    end
  end

endmodule
