// Shared memory BIST controller. A rising edge of the TAP's request level,
// synchronized and seen low since our own reset, starts every lane at once.
// A request that falls during the run stops every lane. When all lanes have
// finished we hold their fail bits and, for a run that was not stopped and
// is still requested, raise done until the request falls.
module acr_bist_ctrl #(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               request,
  output logic               done,
  output logic [4*LANES-1:0] fail,

  output logic               busy,
  output logic               completed,
  output logic               aborted,

  output logic               lane_start,
  output logic               lane_stop,
  input  logic [LANES-1:0]   lane_done,
  input  logic [4*LANES-1:0] lane_fail
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    HOLD
  } state_t;

  state_t           state;
  logic             request_sync;
  logic [1:0]       sync_filled;
  logic             armed;
  logic             start_now;
  logic [LANES-1:0] finished;
  logic             all_finished;

  acr_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Start edge
  // A low counts only once the synchronizer holds a real sample, so a
  // request level held across rst_n never starts a run.
  assign start_now = (state == IDLE) && armed && request_sync;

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
    end else if (!request_sync && sync_filled[1]) begin
      armed <= 1'b1;
    end else if (start_now) begin
      armed <= 1'b0;
    end
  end

  assign busy = (state == RUN);
  assign all_finished = &(finished | lane_done);

  // Run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lane_start <= 1'b0;
      lane_stop <= 1'b0;
      finished <= '0;
      done <= 1'b0;
      fail <= '0;
      completed <= 1'b0;
      aborted <= 1'b0;
    end else begin
      lane_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start_now) begin
            lane_start <= 1'b1;
            finished <= '0;
            fail <= '0;
            completed <= 1'b0;
            aborted <= 1'b0;
            state <= RUN;
          end
        end
        RUN: begin
          finished <= finished | lane_done;
          if (!request_sync) begin
            lane_stop <= 1'b1;
          end
          if (all_finished) begin
            fail <= lane_fail;
            lane_stop <= 1'b0;
            completed <= !lane_stop;
            aborted <= lane_stop;
            if (!lane_stop && request_sync) begin
              done <= 1'b1;
              state <= HOLD;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin  // HOLD
          if (!request_sync) begin
            done <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
