# ==============================================================================
# clock_report.tcl : clock arrivals, memory clock lead and slack by corner
# ==============================================================================

# Midpoint of the early and late rising arrival of a clock at a pin, or an
# empty string where that clock does not reach it
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins of a clock, without memories and clock gates
proc clock_sinks {clock} {
    global sram_master
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] ne $sram_master} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Buffers and delay cells, clock gates, and the least and most cells from
# the port to a register or memory, walked through the clock network. Antenna
# diodes on its nets, and the router's antenna loads, whose outputs are open,
# are left out.
proc clock_network {clock} {
    set block  [ord::get_db_block]
    set port   [get_full_name [get_property [get_clocks $clock] sources]]
    set cells  0
    set gates  0
    set depths {}
    set stack  [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] net depth
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend depths $depth
                continue
            }
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            set outputs {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend outputs [$output getNet]
                }
            }
            if {$cell eq ""} {
                continue
            } elseif {[llength $outputs] == 0 && ![get_property $cell is_sequential]} {
                continue
            } elseif {[get_property $cell is_clock_gate]} {
                incr gates
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                incr cells
            } else {
                if {[get_property $cell is_sequential]} {
                    lappend depths $depth
                }
                continue
            }
            foreach net $outputs {
                lappend stack [list $net [expr {$depth + 1}]]
            }
        }
    }
    return [list $cells $gates [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}

# Per clock and corner: register count, arrivals and skew at the registers.
# Per memory clock pin: its lead on the mean of its capture registers.
proc report_clock_tree_summary {title {file ""}} {
    global sram_master sram_clock_lead_max
    set lines [list "clock arrivals, $title"]
    lappend lines [format "%-8s %-14s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        foreach clock {pix_clk pclk} {
            set times {}
            foreach pin [clock_sinks $clock] {
                set time [clock_arrival $pin $clock $corner]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            lappend lines [format "%-8s %-14s %6d %8.3f %8.3f %8.3f %8.3f" \
                $clock $corner [llength $times] $low [mean $times] $high [expr {$high - $low}]]
        }
    }

    lappend lines "" [format "%-8s %8s %8s %8s" clock buffers gates stages]
    foreach clock {pix_clk pclk} {
        lassign [clock_network $clock] cells gates least most
        lappend lines [format "%-8s %8d %8d %5d-%-2d" $clock $cells $gates $least $most]
    }

    lappend lines "" [format "%-32s %-14s %8s %8s %8s" "memory clock pin" corner pin captures lead]
    set worst -1e9
    foreach memory [get_cells -hierarchical *u_macro] {
        if {[get_property $memory ref_name] ne $sram_master} {
            continue
        }
        set name    [get_full_name $memory]
        set wrapper [regsub {.u_macro$} $name ""]
        set captures [get_pins "${wrapper}?u_capture?capture_q*/CLK"]
        if {[llength $captures] == 0} {
            error "no capture registers found for $name"
        }
        foreach corner [lmap scene [sta::scenes] {$scene name}] {
            set capture_mean [mean [lmap pin $captures {clock_arrival $pin pix_clk $corner}]]
            foreach port {clk0 clk1} {
                set time [clock_arrival [get_pins $name/$port] pix_clk $corner]
                if {$time eq ""} {
                    continue
                }
                set lead [expr {$capture_mean - $time}]
                set worst [expr {max($worst, $lead)}]
                lappend lines [format "%-32s %-14s %8.3f %8.3f %8.3f" \
                    $name/$port $corner $time $capture_mean $lead]
            }
        }
    }
    lappend lines [format "largest memory clock lead %.3f ns, limit %.2f ns" $worst $sram_clock_lead_max]
    set text [join $lines \n]
    puts $text
    if {$file ne ""} {
        set channel [open $file w]
        puts $channel $text
        close $channel
    }
    return $worst
}

proc report_corner_slacks {file} {
    set channel [open $file w]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        puts $channel [format "%-14s setup %7.3f  hold %7.3f" $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    with_output_to_variable setup_tns {report_tns -max}
    with_output_to_variable hold_tns  {report_tns -min}
    puts $channel "setup $setup_tns"
    puts $channel "hold $hold_tns"
    close $channel
    puts [exec cat $file]
}
