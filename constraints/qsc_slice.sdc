set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "qsc_slice.sdc: SIGNOFF_MODE is '$mode', expected func or shift"
}

# CLOCKS
# Times in ps and loads in fF, the units of the ASAP7 libraries.
set period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories come with a typical view only, so they carry a wider derate than the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# TEST MODE
# The mode pins are held only in sign-off. The flow leaves them free (SDC_FREE_TEST_PINS=1) so that
# hold repair also covers the shift paths between scan flops.
set free_test_pins [expr {[info exists ::env(SDC_FREE_TEST_PINS)] && $::env(SDC_FREE_TEST_PINS) eq "1"}]
if {!$free_test_pins} {
    # Functional mode runs with test logic off, shift mode with the chains enabled and the clock gates open.
    set test_value [dict get {func 0 shift 1} $mode]
    set_case_analysis $test_value [get_ports test_mode]
    set_case_analysis $test_value [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# A timing view is written without drivers, since write_timing_model counts the driving cell into
# every arc and the top has drivers of its own.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# SLICE PORTS ON CLK_CORE
# Every port meets a register at the top, behind up to 230 um of repeated wire on the spine, so
# 400 ps of the period is left to the top and the slice keeps a port register of its own.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 400 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
