# ==============================================================================
# corner.tcl : Liberty and SPEF of one corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner     $::env(HANDOFF_CORNER)
set database   $::env(HANDOFF_DB)
set sdc        $::env(HANDOFF_SDC)
set output_dir $::env(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# One corner loaded
# ------------------------------------------------------------------------------

# With several corners in one session every view would take the slow
# corner's clock-to-output, so each corner has a session of its own.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $database

proc routed {block} {
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

set routed [routed [ord::get_db_block]]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$routed} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set spef $output_dir/montijo_psp.$corner.spef
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
    write_spef $spef
    read_spef $spef
    puts "handoff: $corner parasitics extracted from the routed $database"
} else {
    # A placed database has no wires to extract, so its SPEF holds the
    # placement estimate and its clocks stay ideal.
    estimate_parasitics -placement -spef_file $spef
    puts "handoff: $corner parasitics estimated from the placed $database"
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name montijo_psp_$corner -cell_name montijo_psp $output_dir/montijo_psp.$corner.lib
puts "handoff: $corner Liberty written"
