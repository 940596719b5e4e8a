# ==============================================================================
# endpoint_slack.tcl : setup slack of every late endpoint at the slow corner
# ==============================================================================

# Run by the layout tool (make rank-positions), with the environment:
#   ENDPOINT_ODB    routed database
#   ENDPOINT_SPEF   the sign-off's slow-corner parasitics of that layout
#   ENDPOINT_SDC    functional constraints (PIX_CLK_PERIOD sets their grade)
#   ENDPOINT_OUT    report: one line an endpoint, slack in ns
#   ENDPOINT_WITHIN endpoints with less slack than this are listed (ns), each
#                   with the number of combinational cells on its worst path
#   FLOW_KIT        folder of the memory's run-time view (build/flow/kit)
# The slow Liberty and the memory's run-time view are those of the layout.

foreach name {ENDPOINT_ODB ENDPOINT_SPEF ENDPOINT_SDC ENDPOINT_OUT ENDPOINT_WITHIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "endpoint_slack.tcl: $name is not set"
    }
}
set kit_dir build/flow/kit
if {[info exists ::env(FLOW_KIT)] && $::env(FLOW_KIT) ne ""} {
    set kit_dir $::env(FLOW_KIT)
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db   $::env(ENDPOINT_ODB)
set clock_tree_built 1
read_sdc  $::env(ENDPOINT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ENDPOINT_SPEF)

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(ENDPOINT_WITHIN)]
# The endpoints and slacks first: a later report frees the path objects
set ends {}
foreach path $paths {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set listing [open $::env(ENDPOINT_OUT) w]
puts $listing "# slack_ns depth endpoint"
foreach end $ends {
    lassign $end name slack
    # The report runs in a scope of its own, so the pin goes in by name
    sta::with_output_to_variable full [list report_checks -to [list $name] -path_delay max -format full -fields {}]
    # Combinational cells on the data path, from the launch to the endpoint
    set depth [regexp -all -line {^\s+-?[0-9.]+\s+-?[0-9.]+ [v^] \S+/(X|Y|COUT|SUM) \(} $full]
    if {[string first "Startpoint" $full] < 0} {
        error "endpoint_slack.tcl: no path reported to $name"
    }
    puts $listing [format "%8.3f %4d %s" $slack $depth $name]
}
close $listing
puts "endpoint_slack: worst setup slack [format %.3f [sta::worst_slack -max]] ns, report $::env(ENDPOINT_OUT)"
