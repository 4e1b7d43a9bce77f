# MODE
if {![info exists sdc_mode]} {
  set sdc_mode func
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
  }
}
if {![info exists test_pins_free]} {
  set test_pins_free 0
}

switch -- $sdc_mode {
  func {
    set core_period 833
    set hclk_period 2500
    set core_setup_uncertainty 25
    set hclk_setup_uncertainty 75
    set test_value 0
  }
  shift {
    set core_period 10000
    set hclk_period 10000
    set core_setup_uncertainty 75
    set hclk_setup_uncertainty 75
    set test_value 1
  }
  default {
    error "barometer_uge.sdc: unknown mode '$sdc_mode' (func or shift)"
  }
}
set hold_uncertainty 8

# Every figure below is in ps and fF, which holds only while a standard-cell library
# was read first (the SRAM's own Liberty is in ns and pF).
if {abs([sta::time_ui_sta 1.0] / 1e-12 - 1.0) > 1e-3} {
  error "barometer_uge.sdc: the session's time unit is not 1 ps"
}

# CORE_CLK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# HCLK
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PINS
if {!$test_pins_free} {
  # Functional mode holds scan_en and test_mode low and shift mode holds them high. The
  # flow leaves them free instead, so that shift paths through the clock gates get hold repair.
  set_case_analysis $test_value [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# Shift mode gives every port 20% of its clock.
if {$sdc_mode eq "func"} {
  set feedback_budget 420
  set group_budget 300
  set bus_budget 1100
} else {
  set feedback_budget [expr {0.2 * $core_period}]
  set group_budget [expr {0.2 * $core_period}]
  set bus_budget [expr {0.2 * $hclk_period}]
}
set core_test_budget [expr {0.2 * $core_period}]
set hclk_test_budget [expr {0.2 * $hclk_period}]

# FEEDBACK STREAM
set feedback_inputs [get_ports -filter "direction == input" fb_*]
set feedback_outputs [get_ports -filter "direction == output" fb_*]
set_input_delay -max $feedback_budget {*}$core_outside $feedback_inputs
set_input_delay -min 0 {*}$core_outside $feedback_inputs
set_output_delay -max $feedback_budget {*}$core_outside $feedback_outputs
set_output_delay -min 0 {*}$core_outside $feedback_outputs

# GROUP MASKS
set group_inputs [get_ports -filter "direction == input" grp_*]
set group_outputs [get_ports -filter "direction == output" grp_*]
set_input_delay -max $group_budget {*}$core_outside $group_inputs
set_input_delay -min 0 {*}$core_outside $group_inputs
set_output_delay -max $group_budget {*}$core_outside $group_outputs
set_output_delay -min 0 {*}$core_outside $group_outputs

# AHB-LITE
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay -max $bus_budget {*}$hclk_outside $bus_inputs
set_input_delay -min 0 {*}$hclk_outside $bus_inputs
set_output_delay -max $bus_budget {*}$hclk_outside $bus_outputs
set_output_delay -min 0 {*}$hclk_outside $bus_outputs

# CORE RESET
set_input_delay -max $core_test_budget {*}$core_outside [get_ports core_rst_n]
set_input_delay -min 0 {*}$core_outside [get_ports core_rst_n]

# SCAN
# Chains 0 to 6 run on core_clk and chain 7 on hclk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay -max $core_test_budget {*}$core_outside $core_scan_inputs
set_input_delay -min 0 {*}$core_outside $core_scan_inputs
set_output_delay -max $core_test_budget {*}$core_outside $core_scan_outputs
set_output_delay -min 0 {*}$core_outside $core_scan_outputs
set_input_delay -max $hclk_test_budget {*}$hclk_outside [get_ports {scan_in[7]}]
set_input_delay -min 0 {*}$hclk_outside [get_ports {scan_in[7]}]
set_output_delay -max $hclk_test_budget {*}$hclk_outside [get_ports {scan_out[7]}]
set_output_delay -min 0 {*}$hclk_outside [get_ports {scan_out[7]}]

# scan_en and test_mode are timed on core_clk, so their paths to hclk registers are
# bounded as crossings below.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay -max $core_test_budget {*}$core_outside $test_inputs
set_input_delay -min 0 {*}$core_outside $test_inputs

# CLOCK CROSSINGS
# The clocks are asynchronous. Each crossing is bounded by one core_clk period of the mode
# rather than cut, so a held word (settings image, status snapshot) settles before its
# request or acknowledge has passed both synchronizer stages, on either side.
set crossing_bound $core_period

# Bound on core_clk to hclk crossings (acknowledges, status snapshot, core reset, scan_en)
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

# Bound on hclk to core_clk crossings (start and status requests, settings image)
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]

# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
