set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "qsc_top.sdc: SIGNOFF_MODE is '$mode', expected func or shift"
}

# CLOCKS
# Times in ps and loads in fF, the units of the ASAP7 libraries. clk_cfg is clk_core divided by two
# outside the chip with rising edges aligned, so the two are related and every crossing is timed over
# one clk_core period in each direction, less the phase error below. In shift mode the tester drives both at 10 ns.
set core_period [dict get {func 1000 shift 10000} $mode]
set cfg_period [dict get {func 2000 shift 10000} $mode]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# clk_cfg may reach its pin up to 50 ps before or after the clk_core edge that it coincides with
# (integration notes), which leaves room for a divider on the chip. The crossings carry that phase
# error in both directions and both modes, as uncertainty between the two clocks on top of each
# clock's own.
set cfg_phase_error 50
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {30 + $cfg_phase_error}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $cfg_phase_error}]
}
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
# The slice's views give each output one delay table, the latest path with the slice's own late
# derate (1.05) in it, so the slices take an early derate of 0.95 / 1.05 that turns the table into the
# early path. With 0.95, the top's sign-off read u_slice_0/rsp_data[34] 371 ps after the slice's clock
# pin where flat timing read 353, and passed hold by 12.8 ps where flat timing failed by 9.3 (run 28).
# The late derate stays at 1.05, which counts the slice's own twice on setup. Flat timing reads the
# slices' cells and loads no slice view.
if {[llength [get_lib_cells -quiet */qsc_slice]] > 0} {
    set_timing_derate -early -cell_delay [expr {0.95 / 1.05}] [get_lib_cells */qsc_slice]
}

# TEST MODE
# The mode pins are held only in sign-off. The flow leaves them free (SDC_FREE_TEST_PINS=1) so that
# hold repair also covers the shift paths between scan flops.
set free_test_pins [expr {[info exists ::env(SDC_FREE_TEST_PINS)] && $::env(SDC_FREE_TEST_PINS) eq "1"}]
if {!$free_test_pins} {
    # Functional mode runs with test logic off, shift mode with the chains enabled and the clock gates open.
    set test_value [dict get {func 0 shift 1} $mode]
    set_case_analysis $test_value [get_ports test_mode]
    set_case_analysis $test_value [get_ports scan_en]
} else {
    # Flow only: no sign-off mode lets scan_en or test_mode switch, so their setup paths are left out
    # of repair. Timed, the scan_en tree to the far slices (about 600 ps) sent every repair after the
    # scan_en pins of 7,000 flops.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# PORT DRIVERS AND LOADS
# A timing view is written without drivers, since write_timing_model counts the driving cell into
# every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival clk_core]
set at_cfg [at_mean_arrival clk_cfg]

# UPDATE PORTS ON CLK_CORE
set update_inputs [get_ports {upd*_req_valid upd*_req_data[*] upd*_rsp_ready}]
set update_outputs [get_ports {upd*_req_ready upd*_rsp_valid upd*_rsp_data[*]}]
set_input_delay {*}$at_core -max 450 $update_inputs
set_input_delay {*}$at_core -min 0 $update_inputs
set_output_delay {*}$at_core -max 450 $update_outputs
set_output_delay {*}$at_core -min 0 $update_outputs

# MEMORY LINK ON CLK_CORE
set link_inputs [get_ports {mem_req_credit mem_rsp_valid mem_rsp_data[*]}]
set link_outputs [get_ports {mem_req_valid mem_req_data[*] mem_rsp_credit}]
set_input_delay {*}$at_core -max 550 $link_inputs
set_input_delay {*}$at_core -min 0 $link_inputs
set_output_delay {*}$at_core -max 550 $link_outputs
set_output_delay {*}$at_core -min 0 $link_outputs

# AXI4-LITE ON CLK_CFG
set axi_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready
                           cfg_arvalid cfg_araddr[*] cfg_rready}]
set axi_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid
                            cfg_rdata[*] cfg_rresp[*]}]
set_input_delay {*}$at_cfg -max 1000 $axi_inputs
set_input_delay {*}$at_cfg -min 0 $axi_inputs
set_output_delay {*}$at_cfg -max 1000 $axi_outputs
set_output_delay {*}$at_cfg -min 0 $axi_outputs

# TEST PORTS
# Chains 0 to 7 shift on clk_core and chain 8 on clk_cfg. The tester gets the update ports' budget
# on clk_core and half the period on clk_cfg. scan_en and test_mode are held in both modes here; when
# they switch in shift mode, the top's tree must bring them to every slice pin within 1,500 ps of the
# port and the slice takes the rest of the 10 ns cycle (scripts/scan_enable_budget.tcl checks both).
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                 scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$at_core -max 450 $core_test_inputs
set_input_delay {*}$at_core -min 0 $core_test_inputs
set_output_delay {*}$at_core -max 450 $core_test_outputs
set_output_delay {*}$at_core -min 0 $core_test_outputs
set_input_delay {*}$at_cfg -max 1000 [get_ports {scan_in[8]}]
set_input_delay {*}$at_cfg -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$at_cfg -max 1000 [get_ports {scan_out[8]}]
set_output_delay {*}$at_cfg -min 0 [get_ports {scan_out[8]}]

# RESETS
# rst_core_n and rst_cfg_n are asynchronous and each meets a two-flop synchroniser in its own domain,
# so the wire to the first stage keeps a bound of one clk_core period and hold is not checked there.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
