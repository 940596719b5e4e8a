# ==============================================================================
# memory_clock_on_root.tcl : one memory clock pin moved to the root net
# ==============================================================================

# The clock gate of one memory's clk0 pin leaves its tree for the net of the
# pix_clk port, ahead of the whole tree, as a tree that missed the gate as a
# sink would leave it. Both nets are routed again and the final DEF is
# written anew.

set stage_input      final
set stage_corners    {ss_100C_1v60 ff_n40C_1v95}
set clock_tree_built 1
source flow/load.tcl

set gate_name u_lane0.u_pm_mem.u_port0_gate.u_cell
set gate      [$block findInst $gate_name]
if {$gate eq "NULL"} {
    puts "memory_clock_on_root: no clock gate $gate_name"
    exit 1
}
set pin       [$gate findITerm CLK]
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
puts "memory_clock_on_root: $gate_name/CLK moved from [$leaf_net getName] to [$root_net getName]"
