# SCAN ENABLE BUDGET IN SHIFT MODE
# Sign-off holds scan_en and test_mode by case analysis in both modes, so no sign-off run times them.
# Here they switch: the top is timed at the slow corner in shift mode with the two ports free, and
# every path from them must meet the shift period, through the slice views' own setup arcs, while
# each slice pin sees them within the top's share of the budget.
# Environment: BUDGET_ODB BUDGET_SPEF BUDGET_SLICE_LIB (the slice's slow view), FLOW_HOME, and
# BUDGET_TOP_SHARE_PS to override the top's share (a failing run uses it).
foreach name {BUDGET_ODB BUDGET_SPEF BUDGET_SLICE_LIB FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "scan_enable_budget: $name is not set"
    }
}
foreach name {BUDGET_ODB BUDGET_SPEF BUDGET_SLICE_LIB} {
    if {![file readable $::env($name)]} {
        error "scan_enable_budget: $::env($name) is missing"
    }
}

# BUDGET
# The tester drives scan_en and test_mode within 450 ps of clk_core at the ports (the top's SDC), the
# top's tree brings them from the ports to every slice pin within 1,500 ps, and the slice has the rest
# of the 10 ns shift cycle, which its view's setup arcs on scan_en and test_mode cover.
set top_share 1500.0
if {[info exists ::env(BUDGET_TOP_SHARE_PS)]} {
    set top_share $::env(BUDGET_TOP_SHARE_PS)
}

# LIBRARIES AND LAYOUT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $family _] group date
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(BUDGET_SLICE_LIB)
read_db $::env(BUDGET_ODB)
read_spef $::env(BUDGET_SPEF)

# CONSTRAINTS
# The shift-mode SDC with the test pins free, without the flow's false path from them.
set ::env(SIGNOFF_MODE) shift
set ::env(SDC_FREE_TEST_PINS) 1
set ::clock_tree_built 1
source [file dirname [info script]]/../constraints/qsc_top.sdc
set test_ports [get_ports {scan_en test_mode}]
unset_path_exceptions -setup -from $test_ports

# SLICE PINS
# The top's share is the delay from the port to the slice pin on the latest path.
set slices [get_cells -filter "ref_name == qsc_slice" *]
if {[llength $slices] != 8} {
    error "scan_enable_budget: [llength $slices] slices, expected 8"
}
set late 0
set latest 0.0
foreach slice $slices {
    foreach port {scan_en test_mode} {
        set pin [get_pins [get_full_name $slice]/$port]
        # A slice pin without a setup arc in the view (test_mode) ends an unconstrained path.
        set path [find_timing_paths -from $test_ports -to $pin -path_delay max -unconstrained]
        if {[llength $path] != 1} {
            error "scan_enable_budget: no timed path to [get_full_name $pin]"
        }
        set points [get_property $path points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        if {![string is double -strict $delay] || $delay < 0 || $delay > 1e6} {
            error "scan_enable_budget: no delay to [get_full_name $pin] ($delay)"
        }
        set latest [expr {max($latest, $delay)}]
        puts [format "scan_enable_budget: %-22s %7.1f ps from [get_full_name [get_property [lindex $points 0] pin]]" \
            [get_full_name $pin] $delay]
        if {$delay > $top_share} { incr late }
    }
}

# PATHS FROM THE PORTS
set paths [find_timing_paths -from $test_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    error "scan_enable_budget: no timed path from scan_en or test_mode"
}
set worst 1e9
set failing 0
foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { incr failing }
}
report_checks -from $test_ports -path_delay max -group_path_count 3 -format end

puts [format "scan_enable_budget: latest slice pin %.1f ps against %.1f ps, %d late" $latest $top_share $late]
puts [format "scan_enable_budget: %d endpoints, worst slack %.1f ps at a %.0f ps period, %d failing" \
    [llength $paths] $worst [get_property [get_clocks clk_core] period] $failing]
if {$late > 0 || $failing > 0} {
    puts "scan_enable_budget: FAIL"
    exit 1
}
puts "scan_enable_budget: PASS"
