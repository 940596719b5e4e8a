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

# ------------------------------------------------------------------------------
# Worst functional paths by group
# ------------------------------------------------------------------------------

# The five worst ends from one pin set to another, in one clock. Paths
# between pix_clk and pclk are left out, since the crossing's maximum delay
# bounds them and not a clock edge.
proc worst_five {group from to} {
    set options [list -path_delay max -to $to -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $from] > 0} {
        lappend options -from $from
    }
    set found {}
    foreach path [find_timing_paths {*}$options] {
        set launch  [get_full_name [get_property $path startpoint_clock]]
        set capture [get_full_name [get_property $path endpoint_clock]]
        if {$launch eq $capture && [llength $found] < 5} {
            lappend found $path
        }
    }
    if {[llength $found] < 5} {
        error "handoff: $group has [llength $found] timed paths where five are needed"
    }
    return $found
}

# One path of report_checks' JSON as a dict: its scalars, and each list of
# points as a list of dicts. Any other line stops the run.
proc read_path_json {text} {
    set path    [dict create]
    set checks  0
    set section ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line in {"" "\{\"checks\": \["}} {
            continue
        } elseif {$line eq "\{" && $section eq ""} {
            incr checks
        } elseif {$line eq "\{"} {
            set point [dict create]
        } elseif {$line in {"\}," "\}"}} {
            if {$section ne ""} {
                dict lappend path $section $point
            }
        } elseif {[regexp {^"(\w+)": \[$} $line -> section]} {
            dict set path $section {}
        } elseif {$line in {"\]," "\]"}} {
            set section ""
        } elseif {[regexp {^"(\w+)": "?(.*?)"?,?$} $line -> key value]} {
            if {$section eq ""} {
                dict set path $key $value
            } else {
                dict set point $key $value
            }
        } else {
            error "handoff: unparsed line in a path report: $line"
        }
    }
    if {$checks != 1} {
        error "handoff: $checks paths in a report of one"
    }
    return $path
}

# Time of a clock edge in its first period, in seconds
proc edge_time {clock edge} {
    return [lindex [[get_clocks $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]]
}

# Facts of the worst path from a start instance to an end pin, times in ns
proc path_facts {group start end} {
    with_output_to_variable text {
        report_checks -path_delay max -from $start -to $end -format json
    }
    set path [read_path_json $text]
    foreach key {source_clock_path source_path target_clock_path} {
        if {![dict exists $path $key] || [llength [dict get $path $key]] == 0} {
            error "handoff: no $key in the path to [get_full_name $end]"
        }
    }

    # Launch and capture edges, with capture at the first edge after launch
    set launch_edge  [edge_time [dict get $path source_clock] [dict get $path source_clock_edge]]
    set capture_edge [edge_time [dict get $path target_clock] [dict get $path target_clock_edge]]
    set period       [[get_clocks [dict get $path target_clock]] period]
    set cycles       [expr {floor(($launch_edge - $capture_edge) / $period + 1e-6) + 1}]
    set capture_edge [expr {$capture_edge + $cycles * $period}]

    # Clock latencies at both registers. Source arrivals hold the launch
    # edge and target arrivals do not.
    set launch_pin      [lindex [dict get $path source_clock_path] end]
    set launch_latency  [expr {[dict get $launch_pin arrival] - $launch_edge}]
    set capture_latency [dict get [lindex [dict get $path target_clock_path] end] arrival]
    set skew [expr {$capture_latency - $launch_latency + [dict get $path crpr]}]

    # Cells between the registers, and the largest cell or wire delay
    set points [concat [list $launch_pin] [dict get $path source_path]]
    set first  [dict get [lindex $points 0] instance]
    set last   [dict get [lindex $points end] instance]
    set cells  {}
    set largest 0.0
    set largest_at ""
    for {set index 1} {$index < [llength $points]} {incr index} {
        set from  [lindex $points [expr {$index - 1}]]
        set to    [lindex $points $index]
        set delay [expr {[dict get $to arrival] - [dict get $from arrival]}]
        set instance [dict get $to instance]
        if {$instance ne $first && $instance ne $last && $instance ni $cells} {
            lappend cells $instance
        }
        if {$delay > $largest} {
            set largest $delay
            if {$instance eq [dict get $from instance]} {
                set largest_at "cell $instance ([dict get $to cell])"
            } else {
                set largest_at "wire [dict get $to net] to [dict get $to pin]"
            }
        }
    }

    # A path that starts or ends at a memory rests on its typical-only view
    # or on the read access measured without the macro's wiring
    set at_memory [expr {[get_property $start is_memory]
                         || [get_property [get_property $end instance] is_memory]}]
    set basis [expr {$at_memory ? "estimate" : "layout"}]
    return [dict create group $group basis $basis \
        slack   [expr {[dict get $path slack] * 1e9}] \
        window  [expr {($capture_edge - $launch_edge) * 1e9}] \
        launch  "[dict get $path source_clock] [dict get $path source_clock_edge]" \
        data    [expr {([dict get $path data_arrival_time] - [dict get $launch_pin arrival]) * 1e9}] \
        setup   [expr {[dict get $path margin] * 1e9}] \
        skew    [expr {$skew * 1e9}] \
        depth   [llength $cells] \
        largest [expr {$largest * 1e9}] \
        largest_at $largest_at \
        start   [dict get $path startpoint] \
        end     [dict get $path endpoint] \
        from    $start \
        to      $end]
}

# ------------------------------------------------------------------------------
# Fifteen functional paths at the setup corner
# ------------------------------------------------------------------------------

if {$check eq "max"} {
    # Memories, registers and clock gates
    set memories [get_cells -hier -filter "ref_name == $sram_master"]
    if {[llength $memories] == 0} {
        error "handoff: no instance of $sram_master in $database"
    }

    # Scan and asynchronous pins are not functional ends
    set async_pins    [dict create]
    foreach pin [all_registers -async_pins] {
        dict set async_pins $pin 1
    }
    set scan_pins     {SCD SCE}
    set flop_clocks   {}
    set memory_clocks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_memory]} {
            lappend memory_clocks $pin
        } else {
            lappend flop_clocks $pin
        }
    }
    set flop_data   {}
    set memory_data {}
    foreach pin [all_registers -edge_triggered -data_pins] {
        if {[get_property [get_property $pin instance] is_memory]} {
            lappend memory_data $pin
        } elseif {[get_property $pin name] ni $scan_pins && ![dict exists $async_pins $pin]} {
            lappend flop_data $pin
        }
    }

    # A clock-gate enable is a register end, since the advance enable and the
    # pass tags that load every stage end there. The enable of a gate that
    # clocks a memory pin is a memory end, as the select of that port is.
    set gate_enables   {}
    set memory_enables {}
    foreach instance [get_cells -hier *] {
        if {![get_property $instance is_clock_gate]} {
            continue
        }
        set clocks_memory 0
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
            foreach load [get_pins -of_objects [get_nets -of_objects $output]] {
                if {[get_property [get_property $load instance] is_memory]} {
                    set clocks_memory 1
                }
            }
        }
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            if {![get_property $pin is_clock] && [get_property $pin name] ni $scan_pins} {
                if {$clocks_memory} {
                    lappend memory_enables $pin
                } else {
                    lappend gate_enables $pin
                }
            }
        }
    }
    if {[llength $memory_enables] == 0} {
        error "handoff: no memory clock gate found in $database"
    }

    foreach {name pins} [list "memory clock pins" $memory_clocks "memory input pins" $memory_data \
                             "flip-flop clock pins" $flop_clocks "flip-flop data pins" $flop_data] {
        if {[llength $pins] == 0} {
            error "handoff: no $name found in $database"
        }
    }

    # Fifteen paths
    set rows {}
    foreach {group from to} [list \
            register      $flop_clocks   [concat $flop_data $gate_enables] \
            "to memory"   {}             [concat $memory_data $memory_enables] \
            "from memory" $memory_clocks $flop_data] {
        foreach path [worst_five $group $from $to] {
            set start [get_property [get_property $path startpoint] instance]
            lappend rows [path_facts $group $start [get_property $path endpoint]]
        }
    }

    # Summary table, then the path reports
    set functional_output $::env(HANDOFF_FUNCTIONAL_OUT)

    set start_width 5
    set end_width   3
    foreach row $rows {
        set start_width [expr {max($start_width, [string length [dict get $row start]])}]
        set end_width   [expr {max($end_width, [string length [dict get $row end]])}]
    }
    set row_format "%-11s %-8s %7.3f %-12s %6.3f %6.3f %5d %6.3f %6.3f %6.3f"
    append row_format "  %-${start_width}s  %-${end_width}s  %s"

    set channel [open $functional_output w]
    puts $channel "worst functional setup paths, func, $corner, propagated clocks, parasitics from $spef"
    puts $channel "register     flip-flop clock pin to D or DE of a flip-flop or the enable of a clock gate"
    puts $channel "to memory    any start to an address, data, mask or select pin of a memory, or to the"
    puts $channel "             enable of a memory clock gate"
    puts $channel "from memory  memory read data to its capture flip-flop"
    puts $channel "The memories are the [llength $memories] instances of $sram_master."
    puts $channel "Memory paths are estimates: the read arcs carry the access measured at ss on the macro's"
    puts $channel "transistor netlist without its wiring, and the input checks rest on its typical-only view."
    puts $channel "Crossings between pix_clk and pclk, scan pins and asynchronous pins are left out. Window"
    puts $channel "is the capture edge less the launch edge. Data runs from the launch clock pin, depth"
    puts $channel "counts the cells between start and end, setup is the end's setup time, and skew is the"
    puts $channel "capture clock latency less the launch clock latency with the reconvergence credit added."
    puts $channel "Slack = window + skew - data - setup - uncertainty, in ns."
    puts $channel ""
    puts $channel [format [string map {%7.3f %7s %6.3f %6s %5d %5s} $row_format] \
        group basis slack launch window data depth setup skew largest start end "largest at"]
    foreach row $rows {
        puts $channel [format $row_format [dict get $row group] [dict get $row basis] [dict get $row slack] \
            [dict get $row launch] [dict get $row window] [dict get $row data] [dict get $row depth] \
            [dict get $row setup] [dict get $row skew] [dict get $row largest] \
            [dict get $row start] [dict get $row end] [dict get $row largest_at]]
    }
    puts $channel ""

    foreach row $rows {
        with_output_to_variable text {
            report_checks -path_delay max -from [dict get $row from] -to [dict get $row to] \
                -format full_clock_expanded -fields {fanout cap slew} -digits 3
        }
        puts $channel "[dict get $row group] path, [dict get $row basis]"
        puts $channel $text
    }
    close $channel
    puts "handoff: worst functional paths at $corner written to $functional_output"
}
