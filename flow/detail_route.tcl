# ==============================================================================
# detail_route.tcl : detailed route of signals and clocks on met1 to met4
# ==============================================================================

set stage_input      9_global_route
set stage_corners    {ss_100C_1v60 ff_n40C_1v95}
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

detailed_route \
    -bottom_routing_layer met1 \
    -top_routing_layer    $top_signal_layer \
    -droute_end_iter      $route_end_iteration \
    -output_drc           $reports_dir/route_drc.rpt \
    -verbose 1

check_antennas -report_file $reports_dir/antennas_route.txt

write_db  $results_dir/10_detail_route.odb
write_def $results_dir/10_detail_route.def
