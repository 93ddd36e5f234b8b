# gmunden-acr constraints shared by the modes; func.sdc, bist.sdc and shift.sdc set acr_mode

source /opt/signoff/sdc.tcl

# Read alone, as synthesis does, this file constrains operation
if {![info exists acr_mode]} {
  set acr_mode func
}

# Clocks
if {$acr_mode eq "shift"} {
  set clk_period 40.0
  set pclk_period 40.0
  set tck_period 40.0
} else {
  set clk_period 8.4796
  set pclk_period 20.0
  set tck_period 50.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
if {$acr_mode eq "shift"} {
  # Shift: chains shift through SCD, and the reset pins drive the flops directly
  set_case_analysis 1 [get_ports scan_en]
  # Shift: reset synchronizers bypassed
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Operation and BIST: scan muxes pass D
  set_case_analysis 0 [get_ports scan_en]
  # Operation and BIST: resets through their synchronizers
  set_case_analysis 0 [get_ports scan_mode]
}
if {$acr_mode eq "func"} {
  # Operation: every macro on its functional port (BIST engine's A_BIST_EN register low)
  set_case_analysis 0 [get_pins {g_lane[*].u_lane/u_bist/bist_en*/Q}]
} elseif {$acr_mode eq "bist"} {
  # BIST: every macro on its A_BIST port, the whole array under test as the BIST run drives it
  set_case_analysis 1 [get_pins {g_lane[*].u_lane/u_bist/bist_en*/Q}]
}

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. In operation each interface
# has its own budget, in shift every port gets half the 40 ns period.
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set tck_outside [at_mean_arrival tck]
proc acr_budget {operation period} {
  if {$::acr_mode eq "shift"} { return [expr {$period / 2}] }
  return $operation
}

# clk: front end and equalizer
set front_end [get_ports {fe_valid* fe_i* fe_q*}]
set_input_delay {*}$clk_outside -max [acr_budget 3.4 $clk_period] $front_end
set_input_delay {*}$clk_outside -min 0.0 $front_end
set equalizer [get_ports {eq_valid* eq_i* eq_q*}]
set_output_delay {*}$clk_outside -max [acr_budget 3.8 $clk_period] $equalizer
set_output_delay {*}$clk_outside -min 0.0 $equalizer

# pclk: APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$pclk_outside -max [acr_budget 10.0 $pclk_period] $apb_in
set_input_delay {*}$pclk_outside -min 0.0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -max [acr_budget 10.0 $pclk_period] $apb_out
set_output_delay {*}$pclk_outside -min 0.0 $apb_out

# tck: TAP. trst_n is timed like TMS, as the host releases it from its own TCK.
set tap_in [get_ports {tap_tms tap_tdi trst_n}]
set_input_delay {*}$tck_outside -max [acr_budget 25.0 $tck_period] $tap_in
set_input_delay {*}$tck_outside -min 0.0 $tap_in
# TDO leaves a rising-edge register and the chip retimes it on the falling edge at its pad,
# which needs it within 10 ns of the rising edge: 40 ns of the 50 ns period are outside.
set_output_delay {*}$tck_outside -max [acr_budget 40.0 $tck_period] [get_ports tap_tdo]
set_output_delay {*}$tck_outside -min 0.0 [get_ports tap_tdo]

# Scan ports, half the period of the chain's clock. The stitching puts the tck chain on the
# last port pair and the pclk chain on the one before; every other chain is in clk.
set scan_chain_count [llength [get_ports scan_in*]]
foreach scan_chain [lsort -integer [lmap scan_port [get_ports scan_in*] {regsub {.*\[(\d+)\]} [get_name $scan_port] {\1}}]] {
  switch [expr {$scan_chain_count - 1 - $scan_chain}] {
    0 { set scan_outside $tck_outside; set scan_period $tck_period }
    1 { set scan_outside $pclk_outside; set scan_period $pclk_period }
    default { set scan_outside $clk_outside; set scan_period $clk_period }
  }
  foreach {scan_direction scan_port} [list input "scan_in\[$scan_chain\]" output "scan_out\[$scan_chain\]"] {
    set_${scan_direction}_delay {*}$scan_outside -max [expr {$scan_period / 2}] [get_ports $scan_port]
    set_${scan_direction}_delay {*}$scan_outside -min 0.0 [get_ports $scan_port]
  }
}
set scan_control [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_outside -max [expr {$clk_period / 2}] $scan_control
set_input_delay {*}$clk_outside -min 0.0 $scan_control

# Resets: an input delay for the port budget of shift, and a bound below
set_input_delay {*}$clk_outside [acr_budget 0.0 $clk_period] [get_ports rst_n]
set_input_delay {*}$pclk_outside [acr_budget 0.0 $pclk_period] [get_ports preset_n]

# Asynchronous resets: rst_n and preset_n are asserted at any time and released through the
# reset synchronizers, or in shift straight to the flops. Each gets a bound of its fastest
# destination clock's period in place of a port budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous reset: no hold check against a clock it does not come from
set_false_path -hold -from [get_ports rst_n]
# Asynchronous reset of the APB side, bound to the pclk period
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports preset_n]
# Asynchronous reset: no hold check against a clock it does not come from
set_false_path -hold -from [get_ports preset_n]

# Crossings, pclk to clk
set request_sync [get_pins u_bridge/u_req_sync/sync_stage1*/D]
set apb_held [get_cells {u_apb/req_addr* u_apb/req_write* u_apb/req_wdata*}]
set core_copy [get_cells {u_bridge/addr* u_bridge/bus_write* u_bridge/bus_wdata*}]
# APB request into its synchronizer, bound to the destination period
set_max_delay $clk_period -ignore_clock_latency -to $request_sync
# APB request: asynchronous to clk, no hold check
set_false_path -hold -to $request_sync
# Held address, write flag and data, stable while the request is high and copied on its
# synchronized edge
set_max_delay $clk_period -ignore_clock_latency -from $apb_held -to $core_copy
# Held request: no hold check, the copy is taken long after the last change
set_false_path -hold -from $apb_held -to $core_copy

# Crossings, clk to pclk
set ack_sync [get_pins u_apb/u_ack_sync/sync_stage1*/D]
set ready_sync [get_pins u_apb/u_ready_sync/sync_stage1*/D]
set core_response [get_cells {u_bridge/ack_rdata* u_bridge/ack_err*}]
set apb_response [get_cells {u_apb/prdata* u_apb/pslverr*}]
# Acknowledge into its synchronizer, bound to the destination period
set_max_delay $pclk_period -ignore_clock_latency -to $ack_sync
# Acknowledge: asynchronous to pclk, no hold check
set_false_path -hold -to $ack_sync
# Core-ready status into its synchronizer, bound to the destination period
set_max_delay $pclk_period -ignore_clock_latency -to $ready_sync
# Core-ready status: asynchronous to pclk, no hold check
set_false_path -hold -to $ready_sync
# Read data and error flag, stable while the acknowledge is high
set_max_delay $pclk_period -ignore_clock_latency -from $core_response -to $apb_response
# Held response: no hold check, it is read long after the last change
set_false_path -hold -from $core_response -to $apb_response

# Crossings, tck to clk
set bist_request_sync [get_pins u_bist/u_request_sync/sync_stage1*/D]
# BIST request level into its synchronizer, bound to the destination period
set_max_delay $clk_period -ignore_clock_latency -to $bist_request_sync
# BIST request: asynchronous to clk, no hold check
set_false_path -hold -to $bist_request_sync

# Crossings, clk to tck
set done_sync [get_pins u_tap/u_done_sync/sync_stage1*/D]
set tap_ready_sync [get_pins u_tap/u_ready_sync/sync_stage1*/D]
set bist_result [get_cells u_bist/fail*]
set tap_result [get_cells u_tap/result*]
# BIST done into its synchronizer, bound to the destination period
set_max_delay $tck_period -ignore_clock_latency -to $done_sync
# BIST done: asynchronous to tck, no hold check
set_false_path -hold -to $done_sync
# Core-ready status into the TAP's synchronizer, bound to the destination period
set_max_delay $tck_period -ignore_clock_latency -to $tap_ready_sync
# Core-ready status: asynchronous to tck, no hold check
set_false_path -hold -to $tap_ready_sync
# Fail bits, stable while done is high
set_max_delay $tck_period -ignore_clock_latency -from $bist_result -to $tap_result
# Held fail bits: no hold check, they are copied long after the last change
set_false_path -hold -from $bist_result -to $tap_result
