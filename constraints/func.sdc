# =============================================================================
# func.sdc
# Functional mode constraints for chest, in ps and fF
# =============================================================================

# Mode, unless shift.sdc has named it
if {![info exists mode]} {
    set mode func
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# dsp_clk, at the speed grade's period in ps: 889 (1.125 GHz) or 833
# (1.2 GHz). DSP_PERIOD is set by each sign-off configuration's modes, by
# the flow's settings and by the project's scripts; without it the SDC stops,
# so that no grade is timed at another's period.
if {![info exists ::env(DSP_PERIOD)]} {
    error "func.sdc: DSP_PERIOD (the dsp_clk period of the speed grade, in ps) is not set"
}
set func_period $::env(DSP_PERIOD)
if {$func_period ni {889 833}} {
    error "func.sdc: DSP_PERIOD $func_period is not a speed grade (889 or 833 ps)"
}
set dsp_period [dict get [list func $func_period shift 10000] $mode]
create_clock -name dsp_clk -period $dsp_period [get_ports dsp_clk]
set_clock_uncertainty -setup 27 [get_clocks dsp_clk]
set_clock_uncertainty -hold  8  [get_clocks dsp_clk]

# apb_clk
set apb_period 10000
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks apb_clk]
set_clock_uncertainty -hold  8  [get_clocks apb_clk]

# Tree latency once built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Sign-off holds scan_en in each mode. The flow leaves it free, so that shift
# paths get hold repair at the functional period. scan_en switches only
# between shift and capture, so the flow bounds it at the apb_clk registers by
# one apb_clk period rather than by the crossing bound.
if {[info exists ::env(SCAN_EN_FREE)]} {
    set_max_delay $apb_period -from [get_ports scan_en] -to [get_clocks apb_clk]
} else {
    set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set apb_outside [at_mean_arrival apb_clk]

# RE stream, dsp_clk
# TREADY leaves the same 310 ps outside as the inputs, because its receiver
# sits across the notch with them.
set re_inputs [get_ports {s_axis_re_tvalid s_axis_re_tdata[*] s_axis_re_tuser[*] s_axis_re_tlast}]
set_input_delay  {*}$dsp_outside -max 310 $re_inputs
set_input_delay  {*}$dsp_outside -min 0   $re_inputs
set_output_delay {*}$dsp_outside -max 310 [get_ports s_axis_re_tready]
set_output_delay {*}$dsp_outside -min 0   [get_ports s_axis_re_tready]

# Estimates, dsp_clk
set estimates [get_ports {m_axis_est_tvalid m_axis_est_tdata[*] m_axis_est_tuser[*] m_axis_est_tlast}]
set_output_delay {*}$dsp_outside -max 445 $estimates
set_output_delay {*}$dsp_outside -min 0   $estimates

# APB, apb_clk
# The bridge keeps the same 4.5 ns of the cycle for read data as for requests.
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# Interrupt, apb_clk
set_output_delay {*}$apb_outside -max 4500 [get_ports irq]
set_output_delay {*}$apb_outside -min 0    [get_ports irq]

# Scan
# Chains 0 to 6 hold dsp_clk registers and chain 7 the apb_clk registers. The
# tester takes a fifth of each clock's period on either side.
set dsp_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set dsp_scan_budget  [expr {0.2 * $dsp_period}]
set apb_scan_budget  [expr {0.2 * $apb_period}]
set_input_delay  {*}$dsp_outside -max $dsp_scan_budget $dsp_scan_inputs
set_input_delay  {*}$dsp_outside -min 0                $dsp_scan_inputs
set_output_delay {*}$dsp_outside -max $dsp_scan_budget $dsp_scan_outputs
set_output_delay {*}$dsp_outside -min 0                $dsp_scan_outputs
set_input_delay  {*}$apb_outside -max $apb_scan_budget [get_ports scan_in[7]]
set_input_delay  {*}$apb_outside -min 0                [get_ports scan_in[7]]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports scan_out[7]]
set_output_delay {*}$apb_outside -min 0                [get_ports scan_out[7]]

# scan_en, dsp_clk
set_input_delay  {*}$dsp_outside -max $dsp_scan_budget [get_ports scan_en]
set_input_delay  {*}$dsp_outside -min 0                [get_ports scan_en]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets assert asynchronously and are released through reset_sync. The
# bound, one functional dsp_clk period in every mode, keeps each synchronizer
# within a cycle of the pin, and hold is not checked because the synchronizer
# resamples the release. Their input delay counts from the clock edge itself,
# not from the tree.
set async_bound $func_period
set resets [get_ports {dsp_rst_n apb_rst_n}]
set_input_delay 0 -clock dsp_clk [get_ports dsp_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
set_max_delay $async_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# -----------------------------------------------------------------------------
# Crossings between dsp_clk and apb_clk
# -----------------------------------------------------------------------------

# Every crossing is a four-phase handshake whose data is held stable and taken
# only after its request has passed a synchronizer. The same bound keeps the
# data ahead of the request, and hold is not checked.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks apb_clk]
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks dsp_clk]
