// One lane of the rejector: the sequencer, the CMAC, three carrier trackers, the comb with its four line
// delay macros, the BIST engine and the register slice.
// Each accepted sample starts a frame in which the CMAC forms eleven products that update the trackers and
// the comb, so that the prediction of the next sample is complete when it can arrive and only a subtraction
// is left. The tracker and comb state sits behind one clock gate that runs while a frame is in flight.
module acr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fe_valid,
  input  logic [15:0] fe_i,
  input  logic [15:0] fe_q,
  output logic        eq_valid,
  output logic [15:0] eq_i,
  output logic [15:0] eq_q,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  input  logic        bist_start,
  input  logic        bist_stop,
  output logic        bist_done,
  output logic [3:0]  bist_fail,
  output logic        bist_busy
);

  // Registers
  logic [2:0]       tracker_enable;
  logic             comb_enable;
  logic [11:0]      delay;
  logic             delay_write;
  logic [3:0]       mu_amplitude;
  logic [3:0]       mu_weight;
  logic [16:0]      lock_threshold;
  logic [15:0]      lock_amplitude;
  logic [7:0]       lock_count;
  logic [2:0][23:0] frequency;
  logic [2:0][15:0] gain_p;
  logic [2:0][15:0] gain_i;
  logic [2:0]       locked;
  logic             lane_stop;
  logic             overrun_set;
  logic [2:0][15:0] amplitude_i;
  logic [2:0][15:0] amplitude_q;
  logic [2:0][16:0] filtered_error;
  logic [1:0][15:0] weight_i;
  logic [1:0][15:0] weight_q;
  logic [10:0]      fill_1;
  logic [10:0]      fill_2;

  acr_lane_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .tracker_enable (tracker_enable),
    .comb_enable    (comb_enable),
    .delay          (delay),
    .delay_write    (delay_write),
    .mu_amplitude   (mu_amplitude),
    .mu_weight      (mu_weight),
    .lock_threshold (lock_threshold),
    .lock_amplitude (lock_amplitude),
    .lock_count     (lock_count),
    .frequency      (frequency),
    .gain_p         (gain_p),
    .gain_i         (gain_i),
    .locked         (locked),
    .stopped        (lane_stop),
    .overrun_set    (overrun_set),
    .amplitude_i    (amplitude_i),
    .amplitude_q    (amplitude_q),
    .filtered_error (filtered_error),
    .weight_i       (weight_i),
    .weight_q       (weight_q),
    .fill_1         (fill_1),
    .fill_2         (fill_2)
  );

  // Sequencer
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        accept;
  logic [15:1] token;
  logic        frame_active;
  logic        lane_idle;
  logic [10:0] next_slot;
  logic        carrier_first;
  logic        carrier_add;
  logic        comb_first;
  logic        comb_add;

  acr_sequencer u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_valid      (fe_valid),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .lane_stop     (lane_stop),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .accept        (accept),
    .frame_token   (token),
    .frame_active  (frame_active),
    .lane_idle     (lane_idle),
    .overrun_set   (overrun_set),
    .next_slot     (next_slot),
    .carrier_first (carrier_first),
    .carrier_add   (carrier_add),
    .comb_first    (comb_first),
    .comb_add      (comb_add)
  );

  // Clock gate of the tracker and comb state
  // The gate runs for every frame cycle, for the BIST clear and for a DELAY write, which arms the
  // delay change held in the comb. It also runs during reset, because a simulation that holds the
  // reset from time zero gives the gated flops no reset edge otherwise.
  logic lane_clear;
  logic gate_enable;
  logic gclk;

  assign gate_enable = frame_active | lane_clear | delay_write | ~rst_n;

  acr_clkgate u_cg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // CMAC
  logic [15:0]      error_i;
  logic [15:0]      error_q;
  logic [2:0][15:0] carrier_i;
  logic [2:0][15:0] carrier_q;
  logic [2:0][15:0] phasor_i;
  logic [2:0][15:0] phasor_q;
  logic [2:0][15:0] phase_error;
  logic [1:0][15:0] tap_i;
  logic [1:0][15:0] tap_q;
  logic [15:0]      product_i;
  logic [15:0]      product_q;
  logic [23:0]      pll_proportional;
  logic [16:0]      pll_integral;
  logic [17:0]      carrier_sum_i;
  logic [17:0]      carrier_sum_q;
  logic [17:0]      comb_sum_i;
  logic [17:0]      comb_sum_q;

  acr_cmac u_cmac (
    .clk              (clk),
    .rst_n            (rst_n),
    .next_slot        (next_slot),
    .carrier_first    (carrier_first),
    .carrier_add      (carrier_add),
    .comb_first       (comb_first),
    .comb_add         (comb_add),
    .error_i          (error_i),
    .error_q          (error_q),
    .carrier_i        (carrier_i),
    .carrier_q        (carrier_q),
    .amplitude_i      (amplitude_i),
    .amplitude_q      (amplitude_q),
    .phasor_i         (phasor_i),
    .phasor_q         (phasor_q),
    .gain_p           (gain_p),
    .gain_i           (gain_i),
    .phase_error      (phase_error),
    .weight_i         (weight_i),
    .weight_q         (weight_q),
    .tap_i            (tap_i),
    .tap_q            (tap_q),
    .product_i        (product_i),
    .product_q        (product_q),
    .pll_proportional (pll_proportional),
    .pll_integral     (pll_integral),
    .carrier_sum_i    (carrier_sum_i),
    .carrier_sum_q    (carrier_sum_q),
    .comb_sum_i       (comb_sum_i),
    .comb_sum_q       (comb_sum_q)
  );

  // Trackers, each picking up its own slots one cycle after the one before, with their frame
  // controls one cycle early
  acr_tracker u_trk0 (
    .clk            (gclk),
    .rst_n          (rst_n),
    .sign_token     (token[1]),
    .next_lms       (token[3:2]),
    .next_slot      (token[8:4]),
    .next_pll       (token[13:10]),
    .enable         (tracker_enable[0]),
    .error_sign_i   (error_i[15]),
    .error_sign_q   (error_q[15]),
    .mu             (mu_amplitude),
    .frequency      (frequency[0]),
    .lock_threshold (lock_threshold),
    .lock_amplitude (lock_amplitude),
    .lock_count     (lock_count),
    .product_i      (product_i),
    .product_q      (product_q),
    .proportional   (pll_proportional),
    .integral       (pll_integral),
    .amplitude_i    (amplitude_i[0]),
    .amplitude_q    (amplitude_q[0]),
    .phasor_i       (phasor_i[0]),
    .phasor_q       (phasor_q[0]),
    .carrier_i      (carrier_i[0]),
    .carrier_q      (carrier_q[0]),
    .phase_error    (phase_error[0]),
    .filtered_error (filtered_error[0]),
    .locked         (locked[0])
  );

  acr_tracker u_trk1 (
    .clk            (gclk),
    .rst_n          (rst_n),
    .sign_token     (token[1]),
    .next_lms       (token[3:2]),
    .next_slot      (token[9:5]),
    .next_pll       (token[14:11]),
    .enable         (tracker_enable[1]),
    .error_sign_i   (error_i[15]),
    .error_sign_q   (error_q[15]),
    .mu             (mu_amplitude),
    .frequency      (frequency[1]),
    .lock_threshold (lock_threshold),
    .lock_amplitude (lock_amplitude),
    .lock_count     (lock_count),
    .product_i      (product_i),
    .product_q      (product_q),
    .proportional   (pll_proportional),
    .integral       (pll_integral),
    .amplitude_i    (amplitude_i[1]),
    .amplitude_q    (amplitude_q[1]),
    .phasor_i       (phasor_i[1]),
    .phasor_q       (phasor_q[1]),
    .carrier_i      (carrier_i[1]),
    .carrier_q      (carrier_q[1]),
    .phase_error    (phase_error[1]),
    .filtered_error (filtered_error[1]),
    .locked         (locked[1])
  );

  acr_tracker u_trk2 (
    .clk            (gclk),
    .rst_n          (rst_n),
    .sign_token     (token[1]),
    .next_lms       (token[3:2]),
    .next_slot      (token[10:6]),
    .next_pll       (token[15:12]),
    .enable         (tracker_enable[2]),
    .error_sign_i   (error_i[15]),
    .error_sign_q   (error_q[15]),
    .mu             (mu_amplitude),
    .frequency      (frequency[2]),
    .lock_threshold (lock_threshold),
    .lock_amplitude (lock_amplitude),
    .lock_count     (lock_count),
    .product_i      (product_i),
    .product_q      (product_q),
    .proportional   (pll_proportional),
    .integral       (pll_integral),
    .amplitude_i    (amplitude_i[2]),
    .amplitude_q    (amplitude_q[2]),
    .phasor_i       (phasor_i[2]),
    .phasor_q       (phasor_q[2]),
    .carrier_i      (carrier_i[2]),
    .carrier_q      (carrier_q[2]),
    .phase_error    (phase_error[2]),
    .filtered_error (filtered_error[2]),
    .locked         (locked[2])
  );

  // Comb and line delays
  logic [3:0]       sram_men;
  logic [3:0]       sram_wen;
  logic [3:0]       sram_ren;
  logic [3:0][8:0]  sram_addr;
  logic [3:0][31:0] sram_din;
  logic [3:0][31:0] sram_rdata;

  acr_comb u_comb (
    .clk           (clk),
    .gclk          (gclk),
    .rst_n         (rst_n),
    .accept        (accept),
    .frame_token   (token[11:1]),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .carrier_sum_i (carrier_sum_i),
    .carrier_sum_q (carrier_sum_q),
    .comb_sum_i    (comb_sum_i),
    .comb_sum_q    (comb_sum_q),
    .comb_enable   (comb_enable),
    .mu            (mu_weight),
    .delay         (delay),
    .delay_write   (delay_write),
    .lane_clear    (lane_clear),
    .error_i       (error_i),
    .error_q       (error_q),
    .weight_i      (weight_i),
    .weight_q      (weight_q),
    .tap_i         (tap_i),
    .tap_q         (tap_q),
    .fill_1        (fill_1),
    .fill_2        (fill_2),
    .sram_men      (sram_men),
    .sram_wen      (sram_wen),
    .sram_ren      (sram_ren),
    .sram_addr     (sram_addr),
    .sram_din      (sram_din),
    .sram_rdata    (sram_rdata),
    .eq_valid      (eq_valid),
    .eq_i          (eq_i),
    .eq_q          (eq_q)
  );

  // BIST engine and macros
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [31:0] bist_din;

  acr_bist_engine u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .stop       (bist_stop),
    .done       (bist_done),
    .fail       (bist_fail),
    .busy       (bist_busy),
    .lane_stop  (lane_stop),
    .lane_idle  (lane_idle),
    .lane_clear (lane_clear),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .rdata0     (sram_rdata[0]),
    .rdata1     (sram_rdata[1]),
    .rdata2     (sram_rdata[2]),
    .rdata3     (sram_rdata[3])
  );

  acr_sram u_ld1_even (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (sram_men[0]),
    .wen       (sram_wen[0]),
    .ren       (sram_ren[0]),
    .addr      (sram_addr[0]),
    .din       (sram_din[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rdata     (sram_rdata[0])
  );

  acr_sram u_ld1_odd (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (sram_men[1]),
    .wen       (sram_wen[1]),
    .ren       (sram_ren[1]),
    .addr      (sram_addr[1]),
    .din       (sram_din[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rdata     (sram_rdata[1])
  );

  acr_sram u_ld2_even (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (sram_men[2]),
    .wen       (sram_wen[2]),
    .ren       (sram_ren[2]),
    .addr      (sram_addr[2]),
    .din       (sram_din[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rdata     (sram_rdata[2])
  );

  acr_sram u_ld2_odd (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (sram_men[3]),
    .wen       (sram_wen[3]),
    .ren       (sram_ren[3]),
    .addr      (sram_addr[3]),
    .din       (sram_din[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rdata     (sram_rdata[3])
  );

endmodule
