# ==============================================================================
# constraints.tcl : constraints of one mode, as the timer reads them
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(HANDOFF_DB)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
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

# Behind the tree the port delays count from the mean clock arrival, which
# the constraints resolve into reference pins of this layout.
if {[routed [ord::get_db_block]]} {
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(HANDOFF_SDC)
}

write_sdc -digits 4 $::env(HANDOFF_OUT)

# The release, mode and grade go into the file's first line
if {[info exists ::env(HANDOFF_TITLE)]} {
    set channel [open $::env(HANDOFF_OUT) r]
    set text [read $channel]
    close $channel
    set channel [open $::env(HANDOFF_OUT) w]
    puts $channel "# $::env(HANDOFF_TITLE)"
    puts -nonewline $channel $text
    close $channel
}
puts "handoff: [file tail $::env(HANDOFF_SDC)] written for $database"
