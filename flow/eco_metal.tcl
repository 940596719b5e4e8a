# ==============================================================================
# eco_metal.tcl : metal-only change on the routed database
# ==============================================================================

set stage_input      final
set stage_corners    {ss_100C_1v60 ff_n40C_1v95}
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock_report.tcl

set change_file [flow_env ECO_CHANGES ""]
set eco_dir     [flow_env ECO_RESULTS ""]
if {$change_file eq "" || $eco_dir eq ""} {
    error "eco_metal: set ECO_CHANGES and ECO_RESULTS"
}
file mkdir $eco_dir

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

# Every cell's place and every net's wires, to hold the change to metal and
# to count what the router touched besides the changed nets
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    return $places
}

proc net_wires {block} {
    set wires [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            dict set wires [$net getName] [list [$wire getLength] [$wire count] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $wires
}

set places_before [cell_places $block]
set wires_before  [net_wires $block]

# ------------------------------------------------------------------------------
# Change file
# ------------------------------------------------------------------------------

# One change a line:
#   net NAME                  a new net
#   connect INST PIN NET      the pin leaves its net, if any, for NET
#   disconnect INST PIN       the pin is left open
set changes {}
set channel [open $change_file r]
set line_number 0
foreach line [split [read $channel] \n] {
    incr line_number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(net|connect|disconnect)\s} $line -> verb]} {
        error "eco_metal: $change_file:$line_number: cannot read '$line'"
    }
    set words [regexp -all -inline {\S+} $line]
    set expected [dict get {net 2 connect 4 disconnect 3} $verb]
    if {[llength $words] != $expected} {
        error "eco_metal: $change_file:$line_number: '$verb' takes [expr {$expected - 1}] names"
    }
    lappend changes [list $line_number {*}$words]
}
close $channel
if {[llength $changes] == 0} {
    error "eco_metal: $change_file holds no change"
}

proc find_pin {block inst_name pin_name where} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_metal: $where: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco_metal: $where: $inst_name has no pin $pin_name"
    }
    return $iterm
}

# Spares and their tie nets are marked so that repairs leave them alone.
# The mark is lifted for the change and put back after it.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    $inst setDoNotTouch $held
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# The global route of the other nets is kept, and only the nets that the
# change touches are routed again.
global_route -start_incremental

set touched [dict create]
set rewired [dict create]
foreach change $changes {
    set where "$change_file:[lindex $change 0]"
    switch [lindex $change 1] {
        net {
            set name [lindex $change 2]
            if {[$block findNet $name] ne "NULL"} {
                error "eco_metal: $where: net $name exists already"
            }
            odb::dbNet_create $block $name
        }
        connect {
            lassign $change number verb inst_name pin_name net_name
            set iterm [find_pin $block $inst_name $pin_name $where]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "eco_metal: $where: no net $net_name (declare a new one with 'net')"
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] $old
            }
            rewire $iterm $net
            dict set touched $net_name $net
            dict set rewired $inst_name 1
        }
        disconnect {
            lassign $change number verb inst_name pin_name
            set iterm [find_pin $block $inst_name $pin_name $where]
            set old [$iterm getNet]
            if {$old eq "NULL"} {
                error "eco_metal: $where: $inst_name/$pin_name is open already"
            }
            dict set touched [$old getName] $old
            rewire $iterm NULL
            dict set rewired $inst_name 1
        }
    }
}

# A net left with no pin is removed with its wires
dict for {name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental

detailed_route \
    -bottom_routing_layer met1 \
    -top_routing_layer    $top_signal_layer \
    -droute_end_iter      $route_end_iteration \
    -output_drc           $eco_dir/route_drc.rpt \
    -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# No cell may move, change or appear: fill and spares are base layers too.
# The router mends an antenna violation that a change of layer cannot mend
# with a diode of its own and fill beside it, which changes the base layers.
set places_after [cell_places $block]
set added  {}
set moved  {}
set diodes {}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
        lappend added $name
        if {[string match *diode* [lindex $place 0]]} {
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend diodes [[$iterm getNet] getName]
                }
            }
        }
    } elseif {[dict get $places_before $name] ne $place} {
        lappend moved $name
    }
}
set removed [expr {[dict size $places_before] + [llength $added] - [dict size $places_after]}]
if {[llength $diodes] > 0} {
    error "eco_metal: antenna violation on [lsort -unique $diodes], which the router mended with new cells\
           ([lrange $added 0 9]); connect a spare diode to the net in the change file"
}
if {[llength $added] > 0 || [llength $moved] > 0 || $removed > 0} {
    error "eco_metal: cells added [llength $added], moved [llength $moved], removed $removed:\
           [lrange [concat $added $moved] 0 9]"
}

# The router may also rip up neighbours of the changed nets
set wires_after [net_wires $block]
set rerouted {}
dict for {name wire} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
        lappend rerouted $name
    }
}
set neighbours {}
foreach name $rerouted {
    if {![dict exists $touched $name]} {
        lappend neighbours $name
    }
}

# A violation stops the stage, since a repair diode would change the base
# layers. The spare diodes are connected by the change file instead.
check_antennas -report_file $eco_dir/antennas.txt
set antenna_nets [ant::antenna_violation_count]
set open_nets 0
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
        incr open_nets
    }
}

set report [open $eco_dir/eco_metal.txt w]
puts $report "change file        $change_file"
puts $report "start              $results_dir/final.odb"
puts $report "changes            [llength $changes]"
puts $report "cells rewired      [dict size $rewired]"
puts $report "nets rerouted      [dict size $touched] changed: [lsort [dict keys $touched]]"
puts $report "other nets touched [llength $neighbours] by the router: [lrange [lsort $neighbours] 0 19]"
puts $report "cells moved        0 of [dict size $places_after]"
puts $report "unrouted nets      $open_nets"
puts $report "antenna violations $antenna_nets"
close $report
puts [exec cat $eco_dir/eco_metal.txt]

if {$antenna_nets > 0} {
    error "eco_metal: $antenna_nets antenna violations, see $eco_dir/antennas.txt; connect a spare diode"
}
if {$open_nets > 0} {
    error "eco_metal: $open_nets changed nets have no wires"
}

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

foreach corner $stage_corners {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
    write_spef $eco_dir/final_$corner.spef
}
foreach corner $stage_corners {
    read_spef -corner $corner $eco_dir/final_$corner.spef
}
report_corner_slacks $eco_dir/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/limits.txt
puts [exec cat $eco_dir/timing.txt]
