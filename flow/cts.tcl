# ==============================================================================
# cts.tcl : clock trees, timing repair and legal placement
# ==============================================================================

set stage_input   7_detail_place
set stage_corners {ss_100C_1v60 ff_n40C_1v95}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock_report.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Every switching port gets a buffer of its own, which later repairs keep.
# Ports held by case analysis are left out, since they do not switch.
buffer_ports -inputs -outputs
detailed_placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf $clock_root_cell \
    -buf_list $clock_tree_cells
set_propagated_clock [all_clocks]

# The pixel tree's root is moved to the center of the south band, between
# the pin and the sequencer, and legalized with the repairs below.
set core         [$block getCoreArea]
set band_top     [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set root_iterm   [lindex [[[$block findBTerm pix_clk] getNet] getITerms] 0]
set root         [$root_iterm getInst]
set root_x       [expr {([$core xMin] + [$core xMax] - [[$root getMaster] getWidth]) / 2}]
set root_y       [expr {([$core yMin] + $band_top) / 2}]
$root setLocation $root_x $root_y
puts "pix_clk root [$root getName] at [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] um"

# Port delays count from the mean clock arrival at the registers, which the
# constraints measure only once the tree stands. Shift paths get hold repair
# with the scan and test enables freed.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach port $test_ports {
    unset_case_analysis [get_ports $port]
}

estimate_parasitics -placement
report_clock_tree_summary "after the tree"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Pin swaps and rebuilt cones would leave the equivalence proof harder
# than the slack is worth here, so logic stays as synthesized.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
source $flow_dir/supply.tcl

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_tree_summary "after repair" $reports_dir/cts_clocks.txt
report_corner_slacks $reports_dir/cts_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    >> $reports_dir/cts_timing.txt

write_db  $results_dir/8_cts.odb
write_def $results_dir/8_cts.def
