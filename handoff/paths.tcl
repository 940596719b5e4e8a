# ==============================================================================
# paths.tcl : worst paths of the routed layout at one corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner   $::env(HANDOFF_CORNER)
set check    $::env(HANDOFF_CHECK)
set database $::env(HANDOFF_DB)
set spef     $::env(HANDOFF_SPEF)
set output   $::env(HANDOFF_OUT)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $database
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Five worst ends
# ------------------------------------------------------------------------------

# One path an end, the worst five over every group
set paths [find_timing_paths -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
set paths [lrange $paths 0 4]

set channel [open $output w]
puts $channel "worst $check paths, func, $corner, parasitics from $spef"
foreach path $paths {
    puts $channel [format "%8.3f  %-22s %s -> %s" [get_property $path slack] \
        [get_property [get_property $path endpoint_clock] full_name] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel

foreach path $paths {
    with_output_to_variable text {
        report_checks -path_delay $check -to [get_property $path endpoint] -format full_clock_expanded \
            -fields {fanout cap slew} -digits 3
    }
    set channel [open $output a]
    puts $channel $text
    close $channel
}
puts "handoff: worst $check paths at $corner written to $output"
