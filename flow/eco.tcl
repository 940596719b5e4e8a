# ==============================================================================
# eco.tcl : repair on extracted wires and incremental route
# ==============================================================================

set stage_input      10_detail_route
set stage_corners    {ss_100C_1v60 ff_n40C_1v95}
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock_report.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Extracted wires
# ------------------------------------------------------------------------------

proc extract_corners {name} {
    global stage_corners corner_rc_rules results_dir
    foreach corner $stage_corners {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
        write_spef $results_dir/${name}_$corner.spef
    }
    foreach corner $stage_corners {
        read_spef -corner $corner $results_dir/${name}_$corner.spef
    }
}

proc open_items {} {
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                      + [sta::max_fanout_violation_count]}]
    set late   [expr {[worst_slack -max] < 0}]
    set early  [expr {[worst_slack -min] < 0}]
    puts "limit violations $limits, setup [format %.3f [worst_slack -max]], hold [format %.3f [worst_slack -min]]"
    return [expr {$limits + $late + $early}]
}

# ------------------------------------------------------------------------------
# Extracted routed wires
# ------------------------------------------------------------------------------

# Release 2.0 trimmed the clock here with delay chains ahead of the earliest
# register groups. At the 90 MHz grade the trim gained no setup slack and
# cost 0.05 ns of hold at ff, so the routed tree stands as built.
extract_corners eco_0
report_clock_tree_summary "routed" $reports_dir/routed_clocks.txt

# ------------------------------------------------------------------------------
# Repair and incremental route
# ------------------------------------------------------------------------------

# Detours that the router takes round the crowded channel mouths leave a
# few nets over their slew and load limits, which only extraction shows.
# The nets that a round adds are estimated until they are routed, so each
# round is judged on a new extraction, for at most eco_rounds rounds.
report_corner_slacks $reports_dir/eco_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/eco_limits_before.txt

for {set round 1} {$round <= $eco_rounds && [open_items] > 0} {incr round} {
    puts "eco round $round"
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
    repair_timing -hold  -hold_margin  $hold_margin
    detailed_placement
    global_route -end_incremental

    detailed_route \
        -bottom_routing_layer met1 \
        -top_routing_layer    $top_signal_layer \
        -droute_end_iter      $route_end_iteration \
        -output_drc           $reports_dir/eco_drc.rpt \
        -verbose 1
    extract_corners eco_$round
}
if {[open_items] > 0} {
    puts "eco: items left after [expr {$round - 1}] rounds"
}
report_corner_slacks $reports_dir/eco_after.txt
check_antennas -report_file $reports_dir/antennas_eco.txt
source $flow_dir/supply.tcl

write_db  $results_dir/11_eco.odb
write_def $results_dir/11_eco.def
