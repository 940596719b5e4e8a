# ==============================================================================
# clock_trim.tcl : delay cells ahead of early clock units, on extracted wires
# ==============================================================================

# The tree is balanced on placement estimates. Routed, the units in the
# channels come out up to 0.12 ns later than those in the south band, whose
# estimate holds, so the earliest units are trimmed here on the extracted
# wires of the slow corner. A unit is a clock gate or register group on
# pix_clk. One whose earliest register stands more than clock_trim_spread
# before the latest register of the clock gets the shortest delay chain that
# lifts it within that spread, as long as its own latest register stays
# below the clock's. A memory clock gate then follows its capture registers
# back to its lead.

proc trim_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc trim_lib_cell {inst} {
    return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

# Register and memory clock pins behind a net, through buffers and
# inverters. Gates behind a gate are units of their own.
proc trim_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [trim_lib_cell $inst]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            set output [trim_output_net $inst]
            if {$output ne "NULL"} {
                lappend sinks {*}[trim_sinks $output]
            }
        } elseif {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[[$inst getMaster] isBlock]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc trim_arrivals {pins} {
    global trunk_clock slow_corner
    set times {}
    foreach pin $pins {
        set time [clock_arrival [get_pins $pin] $trunk_clock $slow_corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return $times
}

# The unit's clock input is moved behind a chain of delay cells
proc trim_insert {inst cells} {
    global block trim_count
    $inst setDoNotTouch 0
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
            set input $iterm
        }
    }
    set net [$input getNet]
    lassign [list [expr {([[$input getBBox] xMin] + [[$input getBBox] xMax]) / 2}] \
                  [expr {([[$input getBBox] yMin] + [[$input getBBox] yMax]) / 2}]] x y
    set chain {}
    foreach cell $cells {
        set master [[ord::get_db] findMaster $cell]
        set name   clock_trim_[incr trim_count]
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $output
            }
        }
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        lappend chain $buffer
        set net $output
    }
    $input disconnect
    $input connect $net
    $inst setDoNotTouch 1
    return $chain
}

proc trim_remove {inst chain} {
    $inst setDoNotTouch 0
    foreach iterm [[lindex $chain 0] getITerms] {
        if {[$iterm isInputSignal]} {
            set source [$iterm getNet]
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
            $iterm disconnect
            $iterm connect $source
        }
    }
    foreach buffer $chain {
        set net [trim_output_net $buffer]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    $inst setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Units of the pixel clock
# ------------------------------------------------------------------------------

set trunk_clock  pix_clk
set trim_count   0
set trim_cells   0
set trim_units   {}
set trim_memory  {}
foreach inst [$block getInsts] {
    set cell [trim_lib_cell $inst]
    if {$cell eq ""} {
        continue
    }
    set name [$inst getName]
    if {![get_property $cell is_clock_gate] && ![string match clock_group_* $name]} {
        continue
    }
    set output [trim_output_net $inst]
    if {$output eq "NULL"} {
        continue
    }
    set sinks [trim_sinks $output]
    if {[llength $sinks] == 1 && [[[$block findInst [file dirname [lindex $sinks 0]]] getMaster] isBlock]} {
        lappend trim_memory [list $inst [lindex $sinks 0]]
        continue
    }
    if {[llength [trim_arrivals [lrange $sinks 0 0]]] == 0} {
        continue
    }
    lappend trim_units [list $inst $sinks]
}

proc trim_extremes {} {
    global trim_units
    set low  ""
    set high ""
    foreach unit $trim_units {
        set times [trim_arrivals [lindex $unit 1]]
        set unit_low  [tcl::mathfunc::min {*}$times]
        set unit_high [tcl::mathfunc::max {*}$times]
        set low  [expr {$low eq "" ? $unit_low : min($low, $unit_low)}]
        set high [expr {$high eq "" ? $unit_high : max($high, $unit_high)}]
    }
    return [list $low $high]
}

lassign [trim_extremes] low_before high
set floor [expr {$high - $clock_trim_spread}]
puts [format "clock trim: %s registers from %.3f to %.3f ns at %s, floor %.3f ns" \
    $trunk_clock $low_before $high $slow_corner $floor]

# ------------------------------------------------------------------------------
# Register units
# ------------------------------------------------------------------------------

set trimmed 0
foreach unit $trim_units {
    lassign $unit inst sinks
    set times [trim_arrivals $sinks]
    if {[tcl::mathfunc::min {*}$times] >= $floor} {
        continue
    }
    set chain {}
    foreach cells $pad_chains {
        if {[llength $chain] > 0} {
            trim_remove $inst $chain
        }
        set chain [trim_insert $inst $cells]
        set times [trim_arrivals $sinks]
        if {[tcl::mathfunc::max {*}$times] > $high} {
            trim_remove $inst $chain
            set chain {}
            break
        }
        if {[tcl::mathfunc::min {*}$times] >= $floor} {
            break
        }
    }
    if {[llength $chain] > 0} {
        incr trimmed
        incr trim_cells [llength $chain]
        puts [format "clock trim: %-48s %s, earliest %.3f ns" [$inst getName] \
            [join [lmap buffer $chain {[$buffer getMaster] getName}] " "] [tcl::mathfunc::min {*}$times]]
    }
}

# ------------------------------------------------------------------------------
# Memory clock gates
# ------------------------------------------------------------------------------

# A memory pin whose capture registers were trimmed may lead them by more
# than the macro's output hold allows. A lead within two tolerances of the
# limit is brought back towards half the limit, and never below it less one
# tolerance, since the extracted wires of a new chain add to its estimate.
set memory_clock_lead [expr {$sram_clock_lead_max / 2}]
foreach memory $trim_memory {
    lassign $memory inst pin
    set wrapper  [regsub {.u_macro/.*$} $pin ""]
    set captures [get_pins "${wrapper}?u_capture?capture_q*/CLK"]
    set capture_mean [mean [trim_arrivals [lmap capture $captures {get_full_name $capture}]]]
    set lead [expr {$capture_mean - [lindex [trim_arrivals [list $pin]] 0]}]
    if {$lead <= $sram_clock_lead_max - 2 * $pad_tolerance} {
        continue
    }
    set chain {}
    set best  {}
    foreach cells $pad_chains {
        if {[llength $chain] > 0} {
            trim_remove $inst $chain
        }
        set chain [trim_insert $inst $cells]
        set new_lead [expr {$capture_mean - [lindex [trim_arrivals [list $pin]] 0]}]
        if {$new_lead < $memory_clock_lead - $pad_tolerance} {
            break
        }
        if {$best eq "" || abs($new_lead - $memory_clock_lead) < [lindex $best 0]} {
            set best [list [expr {abs($new_lead - $memory_clock_lead)}] $cells]
        }
    }
    trim_remove $inst $chain
    if {$best ne ""} {
        set cells [lindex $best 1]
        trim_insert $inst $cells
        incr trimmed
        incr trim_cells [llength $cells]
        set new_lead [expr {$capture_mean - [lindex [trim_arrivals [list $pin]] 0]}]
        puts [format "clock trim: %-48s %s, lead %.3f to %.3f ns" $pin [join $cells " "] $lead $new_lead]
    } else {
        puts [format "clock trim: %-48s lead %.3f ns, no chain keeps it over %.3f ns" $pin $lead \
            [expr {$memory_clock_lead - $pad_tolerance}]]
    }
}

foreach inst [$block getInsts] {
    if {[string match clock_trim_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

lassign [trim_extremes] low_after high_after
puts [format "clock trim: %d units trimmed with %d cells, %s registers from %.3f to %.3f ns" \
    $trimmed $trim_cells $trunk_clock $low_after $high_after]
