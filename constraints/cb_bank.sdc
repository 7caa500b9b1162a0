# ============================================================================
# cb_bank.sdc
# Bank partition constraints, func and shift modes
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

# The register files have a typical view only, so they carry twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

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
# Views for the top are written without the driver, because a timing model
# would count the driver of the clock port into every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Every crossing runs from a port flop in one partition to a port flop in
# another. Each side gets 40% of the period between its flop and its pin, and
# the top's channel gets the remaining 20%, so that 60% of the period lies
# outside this partition on every port path:
#   943 ps x 0.6 = 566 ps of input delay and of output delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {round(0.6 * $period)}]

# ----------------------------------------------------------------------------
# Reset and strap from the top
# ----------------------------------------------------------------------------
set_input_delay {*}$outside -max $budget [get_ports {rst_n position*}]
set_input_delay {*}$outside -min 0       [get_ports {rst_n position*}]

# ----------------------------------------------------------------------------
# Configuration broadcast
# ----------------------------------------------------------------------------
set_input_delay {*}$outside -max $budget [get_ports cfg_*]
set_input_delay {*}$outside -min 0       [get_ports cfg_*]

# ----------------------------------------------------------------------------
# Source colours
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max $budget [get_ports {src_valid src_color*}]
set_input_delay  {*}$outside -min 0       [get_ports {src_valid src_color*}]
set_output_delay {*}$outside -max $budget [get_ports src_credit]
set_output_delay {*}$outside -min 0       [get_ports src_credit]

# ----------------------------------------------------------------------------
# Fragment operations
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max $budget [get_ports {op_valid op[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {op_valid op[*]}]
set_output_delay {*}$outside -max $budget [get_ports op_credit]
set_output_delay {*}$outside -min 0       [get_ports op_credit]

# ----------------------------------------------------------------------------
# Completion and latency
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max $budget [get_ports perf_clear]
set_input_delay  {*}$outside -min 0       [get_ports perf_clear]
set_output_delay {*}$outside -max $budget [get_ports {done_* bank_lat_max*}]
set_output_delay {*}$outside -min 0       [get_ports {done_* bank_lat_max*}]

# ----------------------------------------------------------------------------
# Memory port
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max $budget [get_ports {mem_req_credit mem_rd_* mem_wr_*}]
set_input_delay  {*}$outside -min 0       [get_ports {mem_req_credit mem_rd_* mem_wr_*}]
set_output_delay {*}$outside -max $budget [get_ports {mem_req_valid mem_req[*]}]
set_output_delay {*}$outside -min 0       [get_ports {mem_req_valid mem_req[*]}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max $budget [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$outside -min 0       [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0       [get_ports scan_out*]
