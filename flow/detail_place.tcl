# ==============================================================================
# detail_place.tcl : legal placement and placed timing
# ==============================================================================

set stage_input 6_spares
source [file join [file dirname [info script]] load.tcl]

# Tie cells beside some cells break the n-well rule npc.2, so they keep one
# site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max > $reports_dir/placed_timing.txt
report_tns >> $reports_dir/placed_timing.txt
report_worst_slack -min >> $reports_dir/placed_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    >> $reports_dir/placed_timing.txt

# Memory reads, from the data after the falling edge to the capture registers.
# The memory has a typical view only, so these slacks are estimates.
set report [open $reports_dir/memory_reads.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set memory  [$inst getName]
    set wrapper [regsub {.u_macro$} $memory ""]
    set capture [get_pins -quiet "${wrapper}?u_capture?capture_q*/D"]
    set paths   [find_timing_paths -from [get_cells $memory] -to $capture -path_delay max]
    if {[llength $capture] == 0 || [llength $paths] == 0} {
        error "no read path from $memory to its capture registers"
    }
    set path [lindex $paths 0]
    puts $report [format "%-28s %3d capture pins  worst slack %6.2f ns  at %s" $memory [llength $capture] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
puts [exec cat $reports_dir/memory_reads.txt]

write_db  $results_dir/7_detail_place.odb
write_def $results_dir/7_detail_place.def
write_verilog $results_dir/montijo_psp.v
