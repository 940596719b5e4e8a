# ==============================================================================
# global_place.tcl : first global placement and legalization
# ==============================================================================

set stage_input 3_pdn
source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------------------
# Capture registers
# ------------------------------------------------------------------------------

# A memory read has half a period, so each capture register is put beside its
# data pin, outside the halo, and held there while the other cells are spread.
set core      [$block getCoreArea]
set halo_dbu  [expr {round($macro_halo * $dbu)}]
set row_dbu   [expr {round($row_height * $dbu)}]
set site_dbu  [expr {round($site_width * $dbu)}]
set captures  {}
foreach inst [$block getInsts] {
    if {![regexp {u_capture[./]capture_q\\?\[[0-9]+\\?\]} [$inst getName]]} {
        continue
    }
    set pin ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set pin $iterm
        }
    }
    if {$pin eq ""} {
        error "capture register [$inst getName] is not driven by a memory"
    }
    set memory_box [[$pin getInst] getBBox]
    set pin_box    [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {2 * $pin_x > [$memory_box xMin] + [$memory_box xMax]} {
        set x [expr {[$memory_box xMax] + $halo_dbu}]
    } else {
        set x [expr {[$memory_box xMin] - $halo_dbu - [[$inst getMaster] getWidth]}]
    }
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_dbu) * $row_dbu}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend captures $inst
}
puts "capture registers put beside their pins: [llength $captures]"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
foreach inst $captures {
    $inst setPlacementStatus PLACED
}

# Global placement leaves a few hundred cells over the memories, which the
# legalizer moves by up to half a memory width. Legal places here let the
# chains and the repair that follow see where the cells really stand.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db  $results_dir/4_global_place.odb
write_def $results_dir/4_global_place.def
