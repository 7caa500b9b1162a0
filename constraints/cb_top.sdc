# ============================================================================
# cb_top.sdc
# Top-level constraints of the slice, func and shift modes
# ============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clock clk
# ============================================================================
set period [dict get {func 943 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Scan control
# ----------------------------------------------------------------------------
# scan_mode is static through a test and is held in every mode.
set shift [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $shift [get_ports scan_mode]

# Shift mode leaves scan_en free, so that its change between shift and
# capture is timed at the shift clock into every scan flop and clock gate.
if {![info exists ::env(SIGNOFF_MODE)]} {
  # The flow reads this file without a mode and times scan_en at the
  # functional clock. scan_en changes only while clk runs at the 10 ns
  # shift period (Sassolungo-CB specification, section 5), so its paths
  # get ten functional cycles, 9,430 ps, which lie within one shift cycle.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9  -hold  -from [get_ports scan_en]
} elseif {$mode eq "func"} {
  # Functional operation holds the scan flops on their data inputs.
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
# The top's timing views are written without the driver, because a timing
# model would count the driver of the clock port into every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Budgets count from the mean clock arrival at the registers and hold in both
# modes, since the neighbours do not change with the mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Shader export, from the shader array across the quadrant
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 500 [get_ports {ex_valid ex_color* ex_coverage* ex_quad_* ex_target*}]
set_input_delay  {*}$outside -min 0   [get_ports {ex_valid ex_color* ex_coverage* ex_quad_* ex_target*}]
set_output_delay {*}$outside -max 500 [get_ports ex_ready]
set_output_delay {*}$outside -min 0   [get_ports ex_ready]

# ----------------------------------------------------------------------------
# AXI port to the adjacent L2 slice
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 380 [get_ports -filter "direction == input"  axi_*]
set_input_delay  {*}$outside -min 0   [get_ports -filter "direction == input"  axi_*]
set_output_delay {*}$outside -max 380 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" axi_*]

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 470 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$outside -min 0   [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 470 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0   [get_ports {reg_ack reg_rdata*}]

# ----------------------------------------------------------------------------
# Scan, from the tester on the west edge
# ----------------------------------------------------------------------------
# The tester's side of a shift path is given half the shift period. In func
# mode the tester samples nothing, and the scan outputs, which the chains'
# last flops drive, get a fifth of the period.
set scan_share  [dict get {func 0.2 shift 0.5} $mode]
set scan_budget [expr {round($scan_share * $period)}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

# ============================================================================
# Reset
# ============================================================================
# rst_n asserts asynchronously and is released through the synchronizer.
# Its fall reaches the synchronizers' asynchronous pins within 0.4 of the
# period, and the seven handshake outputs fall within the rest of the cycle
# in which it asserts, so the whole path from rst_n, with the neighbour's
# port budget, is held to one period.
set_max_delay [expr {round(0.4 * $period)}] -ignore_clock_latency \
  -from [get_ports rst_n] -to [all_registers -async_pins]
# The timer follows a clear pin to the flop's output only when asked. In
# shift mode the synchronizers' scan bypass carries the path.
set ::sta_preset_clear_arcs_enabled 1
set handshake_outputs [get_ports {ex_ready reg_ack axi_awvalid axi_wvalid axi_arvalid axi_bready axi_rready}]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n] -to $handshake_outputs
# Release is synchronized, so the synchronizer's removal check carries no
# meaning for a pin that the neighbour drives without a clock.
set_false_path -hold -from [get_ports rst_n]
