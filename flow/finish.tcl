# ==============================================================================
# finish.tcl : fill cells, final database and routed timing
# ==============================================================================

set stage_input      11_eco
set stage_corners    {ss_100C_1v60 ff_n40C_1v95}
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock_report.tcl

filler_placement $fill_cells
source $flow_dir/supply.tcl
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog $results_dir/final.v

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

# Each corner is extracted with its own rules: max RC at ss, min RC at ff
foreach corner $stage_corners {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
    write_spef $results_dir/final_$corner.spef
}
foreach corner $stage_corners {
    read_spef -corner $corner $results_dir/final_$corner.spef
}

report_design_area
report_clock_tree_summary "routed and extracted" $reports_dir/final_clocks.txt
report_corner_slacks $reports_dir/final_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    >> $reports_dir/final_timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    >> $reports_dir/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/final_limits.txt
