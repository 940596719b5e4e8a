# ==============================================================================
# memory_clock_on_root.tcl : one memory clock pin moved to the root net
# ==============================================================================

# The clk0 pin of one memory leaves its leaf buffer for the net of the
# pix_clk port, ahead of the whole tree, as a tree that missed the pin as a
# sink would leave it. Both nets are routed again and the final DEF is
# written anew. The leaf buffer stays in place and drives nothing.

set stage_input      final
set stage_corners    {ss_100C_1v60 ff_n40C_1v95}
set clock_tree_built 1
source flow/load.tcl

set memory_name u_lane0.u_pm_mem.u_macro
set memory      [$block findInst $memory_name]
if {$memory eq "NULL"} {
    puts "memory_clock_on_root: no memory $memory_name"
    exit 1
}
set pin       [$memory findITerm clk0]
set leaf_net  [$pin getNet]
set root_net  [[$block findBTerm pix_clk] getNet]

global_route -start_incremental
$pin disconnect
$pin connect $root_net
global_route -end_incremental

detailed_route \
    -bottom_routing_layer met1 \
    -top_routing_layer    $top_signal_layer \
    -droute_end_iter      $route_end_iteration \
    -verbose 1

write_def $results_dir/final.def
puts "memory_clock_on_root: $memory_name/clk0 moved from [$leaf_net getName] to [$root_net getName]"
