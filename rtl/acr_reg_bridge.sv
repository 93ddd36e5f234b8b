// Core side of the APB handshake and master of the core register bus. On a
// rising edge of the synchronized request, seen low since our own reset, we
// copy the held address and data, strobe the addressed slice for one cycle
// and take the OR of every slice's response two cycles later. The response
// is held with the acknowledge until the request falls. A request withdrawn
// before its response is still performed but never acknowledged.
module acr_reg_bridge #(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    req,
  input  logic [11:2]             req_addr,
  input  logic                    req_write,
  input  logic [31:0]             req_wdata,
  output logic                    ack,
  output logic [31:0]             ack_rdata,
  output logic                    ack_err,

  output logic [LANES:0]          bus_req,
  output logic                    bus_write,
  output logic [7:0]              bus_addr,
  output logic [31:0]             bus_wdata,
  input  logic [32*(LANES+1)-1:0] bus_rdata,
  input  logic [LANES:0]          bus_err
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    STROBE,
    WAIT,
    RESPONSE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        req_sync;
  logic [1:0]  sync_filled;
  logic        armed;
  logic        accept;
  logic [11:2] addr;
  logic        unmapped;
  logic [31:0] response_data;
  logic        response_err;

  acr_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Request edge
  // The synchronizer reads low for two cycles after reset whatever the
  // request is, so a low only counts once it holds a real sample. A request
  // that is high when rst_n releases is then never served.
  assign accept = (state == IDLE) && armed && req_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_filled <= '0;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync && sync_filled[1]) begin
      armed <= 1'b1;
    end else if (accept) begin
      armed <= 1'b0;
    end
  end

  // Qualified copy of the held request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr <= '0;
      bus_write <= 1'b0;
      bus_wdata <= '0;
    end else if (accept) begin
      addr <= req_addr;
      bus_write <= req_write;
      bus_wdata <= req_wdata;
    end
  end

  assign bus_addr = {addr[7:2], 2'b00};

  // Response
  always_comb begin
    response_data = '0;
    for (int slice = 0; slice <= LANES; slice++) begin
      response_data = response_data | bus_rdata[32*slice +: 32];
    end
  end

  assign response_err = (|bus_err) || unmapped;

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bus_req <= '0;
      unmapped <= 1'b0;
      ack <= 1'b0;
      ack_rdata <= '0;
      ack_err <= 1'b0;
    end else begin
      bus_req <= '0;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          for (int slice = 0; slice <= LANES; slice++) begin
            bus_req[slice] <= (addr[11:8] == 4'(slice));
          end
          unmapped <= (addr[11:8] > 4'(LANES));
          state <= STROBE;
        end
        STROBE: begin
          state <= WAIT;
        end
        WAIT: begin
          state <= RESPONSE;
        end
        RESPONSE: begin
          ack_rdata <= response_data;
          ack_err <= response_err;
          if (armed || !req_sync) begin
            state <= IDLE;
          end else begin
            ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin  // ACKNOWLEDGE
          if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
