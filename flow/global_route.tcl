# ==============================================================================
# global_route.tcl : global route, timing repair on routes and antennas
# ==============================================================================

set stage_input      8_cts
set stage_corners    {ss_100C_1v60 ff_n40C_1v95}
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock_report.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -congestion_report_file $reports_dir/congestion.rpt -verbose
source $flow_dir/mouth_congestion.tcl
report_mouth_congestion $reports_dir/mouth_congestion.txt
estimate_parasitics -global_routing
report_corner_slacks $reports_dir/global_route_before_repair.txt

# ------------------------------------------------------------------------------
# Timing repair on routes
# ------------------------------------------------------------------------------

# The channel mouths route at up to 140% of what detailed routing fills
# with ease, so nets that change after repair are routed again with all the
# others. An incremental route pushed its overflow onto late nets and took
# the worst slack from +0.2 to -0.6 ns.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -congestion_report_file $reports_dir/congestion.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The run-time memory abstract gives every input a gate area, so nets into
# the memories are held to the rule here as well. Diodes alone are used, so
# that no repair leaves a gate with an open output.
repair_antennas $antenna_diode -ratio_margin $antenna_margin -diode_only
check_antennas -report_file $reports_dir/antennas_global.txt
source $flow_dir/supply.tcl

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_clock_tree_summary "on global routes" $reports_dir/global_route_clocks.txt
report_corner_slacks $reports_dir/global_route_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    >> $reports_dir/global_route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/global_route_limits.txt

write_db  $results_dir/9_global_route.odb
write_def $results_dir/9_global_route.def
