# ==============================================================================
# cts.tcl : clock trees, timing repair and legal placement
# ==============================================================================

set stage_input   7_detail_place
set stage_corners {ss_100C_1v60 ff_n40C_1v95}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock_report.tcl

# ------------------------------------------------------------------------------
# Pixel clock trunk
# ------------------------------------------------------------------------------

set trunk_clock          pix_clk
set trunk_cell           sky130_fd_sc_hd__clkbuf_16
set trunk_ndr            clock_trunk
set trunk_spacing        *2
set band_taps_per_column 3
set channel_taps         6
set tap_loads_max        6
set group_cell           sky130_fd_sc_hd__clkbuf_8

# A gate whose registers spread over more than deep_gate_span (half the
# perimeter of their box, um) gets its own tree from the root net.
set deep_gate_span       800.0

# Balance aims, ns at the slow corner. A memory clock pin aims at half of the
# lead that the memory's capture registers allow.
set memory_clock_lead    [expr {$sram_clock_lead_max / 2}]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Every switching port gets a buffer of its own, which later repairs keep.
# Ports held by case analysis are left out, since they do not switch.
buffer_ports -inputs -outputs
detailed_placement

# ------------------------------------------------------------------------------
# Floorplan by query
# ------------------------------------------------------------------------------

proc microns {value} {
    global dbu
    return [format %.1f [expr {$value / double($dbu)}]]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core     [$block getCoreArea]
set halo_dbu [expr {round(($macro_halo + 1.0) * $dbu)}]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}

# Memory columns west to east as {west east}, and the band below them
set spans      [dict create]
set band_top   [$core yMax]
set column_top [$core yMin]
foreach memory $memories {
    set box [$memory getBBox]
    dict set spans [$box xMin] [$box xMax]
    set band_top   [expr {min($band_top, [$box yMin])}]
    set column_top [expr {max($column_top, [$box yMax])}]
}
set columns [lmap west [lsort -integer [dict keys $spans]] {list $west [dict get $spans $west]}]

# Channels between neighbouring columns as {west east axis}
set channels {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    set west [lindex $left 1]
    set east [lindex $right 0]
    lappend channels [list $west $east [expr {($west + $east) / 2}]]
}
puts "memory columns [llength $columns], channels [llength $channels],\
      south band to y [microns $band_top] um"

# Nearest place inside the core and clear of every memory and its halo
proc legal_spot {x y} {
    global memories halo_dbu core
    set x [expr {max([$core xMin] + $halo_dbu, min([$core xMax] - $halo_dbu, $x))}]
    set y [expr {max([$core yMin] + $halo_dbu, min([$core yMax] - $halo_dbu, $y))}]
    foreach memory $memories {
        set box   [$memory getBBox]
        set west  [expr {[$box xMin] - $halo_dbu}]
        set east  [expr {[$box xMax] + $halo_dbu}]
        set south [expr {[$box yMin] - $halo_dbu}]
        set north [expr {[$box yMax] + $halo_dbu}]
        if {$x <= $west || $x >= $east || $y <= $south || $y >= $north} {
            continue
        }
        set moves [list [list [expr {$x - $west}] $west $y] [list [expr {$east - $x}] $east $y] \
                        [list [expr {$y - $south}] $x $south] [list [expr {$north - $y}] $x $north]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

proc nearest_channel {x} {
    global channels
    set best 0
    for {set index 1} {$index < [llength $channels]} {incr index} {
        if {abs($x - [lindex $channels $index 2]) < abs($x - [lindex $channels $best 2])} {
            set best $index
        }
    }
    return $best
}

# Band taps share the width under each column out to the channel axes.
# Above the band every point belongs to the nearest channel, which is cut
# into channel_taps equal lengths.
proc tap_of {x y} {
    global band_top column_top columns channels band_taps_per_column channel_taps core
    if {$y < $band_top} {
        set west [$core xMin]
        set index 0
        foreach column $columns {
            set east [expr {$index < [llength $channels] ? [lindex $channels $index 2] : [$core xMax]}]
            if {$x < $east || $index == [llength $columns] - 1} {
                set part [expr {int(($x - $west) * $band_taps_per_column / double($east - $west))}]
                return "band_${index}_[expr {max(0, min($band_taps_per_column - 1, $part))}]"
            }
            set west $east
            incr index
        }
    }
    set part [expr {int(($y - $band_top) * $channel_taps / double($column_top - $band_top))}]
    return "channel_[nearest_channel $x]_[expr {max(0, min($channel_taps - 1, $part))}]"
}

# ------------------------------------------------------------------------------
# Clock gates beside their registers
# ------------------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc lib_property {inst property} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    return [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] $property]}]
}

set clock_port [get_full_name [get_property [get_clocks $trunk_clock] sources]]
set root_net   [[$block findBTerm $clock_port] getNet]
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        error "$trunk_clock is buffered before the tree: [[$iterm getInst] getName]"
    }
}

# A gate whose one sink is a memory clock pin stands beside that pin. A gate
# whose registers spread wider than deep_gate_span needs a deep tree of its
# own, so it hangs on the root net where that runs along the band, below the
# mean place of its registers. The others stand at the mean place of their
# registers.
proc memory_pin {gate} {
    set sinks [loads [output_net $gate]]
    if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
        return [lindex $sinks 0]
    }
    return ""
}

# A memory gate takes the row and site just outside the halo at its pin and
# is fixed there, so that legalization moves its neighbours rather than the
# gate. Left to the legalizer, one gate in a crowded channel ended 46 um from
# its pin.
proc place_beside {inst x y} {
    global block
    set width [[$inst getMaster] getWidth]
    lassign [legal_spot $x $y] spot_x spot_y
    if {$spot_x < $x} {
        set spot_x [expr {$spot_x - $width}]
    }
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$spot_x < [$box xMin] || $spot_x + $width > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] + [$box yMax] - 2 * $spot_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    set row   [lindex $best 1]
    set box   [$row getBBox]
    set pitch [$row getSpacing]
    set fixed {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other isFixed] && [$other_box yMin] == [$box yMin] && ![[$other getMaster] isBlock]} {
            lappend fixed [list [$other_box xMin] [$other_box xMax]]
        }
    }

    # Tap cells, spares and other gates keep their sites, so the gate steps
    # away from the halo until its sites are free of them
    set outward [expr {$spot_x < $x ? -1 : 1}]
    set site_x  [expr {[$box xMin] + round(double($spot_x - [$box xMin]) / $pitch) * $pitch}]
    for {set step 0} {$step < 40} {incr step} {
        set free 1
        foreach span $fixed {
            if {$site_x < [lindex $span 1] && $site_x + $width > [lindex $span 0]} {
                set free 0
            }
        }
        if {$free} {
            break
        }
        incr site_x [expr {$outward * $pitch}]
    }
    if {!$free} {
        error "no free sites beside the clock pin for [$inst getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $site_x [$box yMin]
    $inst setPlacementStatus FIRM
}

set arm_y        [expr {([$core yMin] + $band_top) / 2}]
set gates        {}
set deep_gates   {}
set memory_gates [dict create]
foreach iterm [loads $root_net] {
    set inst [$iterm getInst]
    if {![lib_property $inst is_clock_gate]} {
        continue
    }
    set pin [memory_pin $inst]
    if {$pin ne ""} {
        dict set memory_gates $inst $pin
        place_beside $inst {*}[centre [$pin getBBox]]
        continue
    }
    set places [lmap sink [loads [output_net $inst]] {centre [[$sink getInst] getBBox]}]
    if {[llength $places] == 0} {
        continue
    }
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $deep_gate_span * $dbu} {
        set x [expr {max([lindex $channels 0 2], min([lindex $channels end 2], $x))}]
        set y [expr {$arm_y + 4 * $row_height * $dbu}]
        lappend deep_gates $iterm
    } else {
        lappend gates $inst
    }
    $inst setLocation {*}[legal_spot $x $y]
}
puts "clock gates beside their registers: [llength $gates], on the root net: [llength $deep_gates],\
      beside memory clock pins: [dict size $memory_gates]"

# ------------------------------------------------------------------------------
# Taps, arms and root
# ------------------------------------------------------------------------------

# The output net is named apart from its buffer. With the same name, the
# sign-off extraction's reader left the trunk nets without wire parasitics.
proc add_buffer {name cell input_net x y loads} {
    global block
    set master [[ord::get_db] findMaster $cell]
    set inst   [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation {*}[legal_spot [expr {$x - [$master getWidth] / 2}] $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc mean_place {iterms} {
    set places [lmap iterm $iterms {centre [[$iterm getInst] getBBox]}]
    return [list [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}] \
                 [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]]
}

# Gate that clocks the registers which a memory's data outputs drive
proc capture_gate {memory} {
    foreach output [$memory getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [loads [$output getNet]] {
            foreach pin [input_pins [$load getInst]] {
                if {[$pin getNet] eq "NULL"} {
                    continue
                }
                foreach driver [[$pin getNet] getITerms] {
                    if {[$driver isOutputSignal] && [lib_property [$driver getInst] is_clock_gate]} {
                        return [$driver getInst]
                    }
                }
            }
        }
    }
    return ""
}

# Gates and memory clock pins hang on their tap. A memory clock pin that
# faces the channel of its capture registers joins the tap of their gate. The
# write pin of a two-port memory faces the other channel and joins the tap
# beside it, since from the gate's tap its wire ran round the memory and
# loaded that tap with 0.21 pF. Registers without a gate share one group
# buffer in each tap, which stands in for a gate.
set tap_loads     [dict create]
set tap_registers [dict create]
set capture_gates [dict create]
foreach iterm [loads $root_net] {
    if {[lsearch -exact $deep_gates $iterm] >= 0} {
        continue
    }
    set inst [$iterm getInst]
    lassign [centre [$inst getBBox]] x y
    set memory ""
    if {[[$inst getMaster] isBlock]} {
        set memory $inst
        lassign [centre [$iterm getBBox]] x y
    } elseif {[dict exists $memory_gates $inst]} {
        set memory [[dict get $memory_gates $inst] getInst]
    }
    if {$memory ne ""} {
        set gate [capture_gate $memory]
        if {$gate eq ""} {
            error "no clock gate found for the capture registers of [$memory getName]"
        }
        dict set capture_gates $memory $gate
        lassign [centre [$gate getBBox]] gate_x gate_y
        if {[nearest_channel $x] == [nearest_channel $gate_x]} {
            set x $gate_x
            set y $gate_y
        }
    }
    if {$memory ne "" || [lib_property $inst is_clock_gate]} {
        dict lappend tap_loads [tap_of $x $y] [list $iterm $x $y]
    } else {
        dict lappend tap_registers [tap_of $x $y] $iterm
    }
}

# A tap with more than tap_loads_max gates and memories is cut into equal
# parts along its channel or the band, and the group of registers without a
# gate joins the nearest part.
set parts [dict create]
dict for {tap sinks} $tap_loads {
    set axis  [expr {[string match band* $tap] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set count [expr {int(ceil([llength $sinks] / double($tap_loads_max)))}]
    set index 0
    foreach sink $sinks {
        dict lappend parts ${tap}_[expr {$index * $count / [llength $sinks]}] [lindex $sink 0]
        incr index
    }
}

# A channel tap stands on the channel axis at the mean height of its sinks,
# a band tap at the mean place of its sinks.
set taps   {}
set groups {}
dict for {tap pins} $parts {
    lassign [mean_place $pins] x y
    if {[regexp {^channel_([0-9]+)_} $tap -> index]} {
        set x [lindex $channels $index 2]
    }
    lappend taps [add_buffer clock_tap_$tap $trunk_cell $root_net $x $y $pins]
    puts [format "tap %-14s %3d gates and memory pins at %7s %7s um" $tap [llength $pins] [microns $x] [microns $y]]
}
dict for {region registers} $tap_registers {
    lassign [mean_place $registers] x y
    set nearest ""
    foreach inst $taps {
        if {![string match clock_tap_${region}_* [$inst getName]]} {
            continue
        }
        lassign [centre [$inst getBBox]] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $inst]
        }
    }
    if {$nearest eq ""} {
        set tap [add_buffer clock_tap_${region}_0 $trunk_cell $root_net $x $y {}]
        lappend taps $tap
    } else {
        set tap [lindex $nearest 1]
    }
    lappend groups [add_buffer clock_group_$region $group_cell [output_net $tap] $x $y $registers]
    puts [format "group %-12s %3d registers on %s" $region [llength $registers] [$tap getName]]
}

# Each channel has an arm at its foot for the taps up the channel. The band
# taps hang on two arms, west and east of the pin, so that each lane's
# arctangent and result stages, which follow one another along the band,
# share their arm.
lassign [centre [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]] pin_x pin_y
set arm_loads  [dict create]
set arm_places [dict create]
foreach inst $taps {
    lassign [centre [$inst getBBox]] x y
    if {[string match clock_tap_band* [$inst getName]]} {
        set arm [expr {$x < $pin_x ? "band_west" : "band_east"}]
    } else {
        set arm channel_[nearest_channel $x]
    }
    dict lappend arm_loads  $arm {*}[input_pins $inst]
    dict lappend arm_places $arm $x
}
set arms [dict create]
dict for {arm pins} $arm_loads {
    if {[regexp {^channel_([0-9]+)$} $arm -> index]} {
        set x [lindex $channels $index 2]
    } else {
        set x [expr {[tcl::mathop::+ {*}[dict get $arm_places $arm]] / [llength [dict get $arm_places $arm]]}]
    }
    dict set arms $arm [add_buffer clock_arm_$arm $trunk_cell $root_net $x $arm_y $pins]
}

set root_loads [concat {*}[lmap inst [dict values $arms] {input_pins $inst}] $deep_gates]
set root  [add_buffer clock_root $trunk_cell $root_net $pin_x [expr {[$core yMin] + $halo_dbu}] $root_loads]
set trunk [concat [list $root] [dict values $arms] $taps]
puts "$trunk_clock trunk: root, [dict size $arms] arms, [llength $taps] taps, [llength $groups] register groups"

# Wider spacing on the root and arm nets, which run the length of the band
# and the channels. Tap nets stay on the default rule, since they fan out
# inside the crowded channels.
create_ndr -name $trunk_ndr -spacing $trunk_spacing
foreach net [concat [list $root_net] [lmap inst [concat [list $root] [dict values $arms]] {output_net $inst}]] {
    assign_ndr -ndr $trunk_ndr -net [$net getName]
}
detailed_placement

# ------------------------------------------------------------------------------
# Trees behind the gates and groups
# ------------------------------------------------------------------------------

# Every net behind a clock gate needs listing, or it gets no tree. The other
# clocks get their gated trees first, so that the trees from their ports are
# balanced against them. A memory gate drives its one pin directly and is
# left off the list.
proc gated_nets {net} {
    global memory_gates
    set nets {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[lib_property $inst is_clock_gate] && ![dict exists $memory_gates $inst]} {
            set gated [output_net $inst]
            lappend nets $gated {*}[gated_nets $gated]
        }
    }
    return $nets
}

proc net_names {nets} {
    return [join [lmap net $nets {$net getName}] " "]
}

set tap_nets   [lmap inst $taps {output_net $inst}]
set leaf_trees [lmap inst $groups {output_net $inst}]
foreach net $tap_nets {
    lappend leaf_trees {*}[gated_nets $net]
}
set deep_trees {}
foreach iterm $deep_gates {
    lappend deep_trees [output_net [$iterm getInst]] {*}[gated_nets [output_net [$iterm getInst]]]
}
set other_ports {}
foreach clock [all_clocks] {
    if {[get_name $clock] ne $trunk_clock} {
        set net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
        lappend other_ports $net
        lappend leaf_trees {*}[gated_nets $net]
    }
}

# The deep trees are built last. Built together with the others, they made
# the tree builder delay the trees that launch into them by up to 1.9 ns to
# spare hold cells, which the delay cells below do with less. The trees
# behind the gates stay on the default rule. With the builder's own rule on
# their upper halves, 221 nets had double spacing, and the channel mouths
# went from 123% to 132% of what detailed routing fills.
foreach {nets rule} [list $leaf_trees none $deep_trees none $other_ports half] {
    if {[llength $nets] > 0} {
        clock_tree_synthesis \
            -root_buf  $clock_root_cell \
            -buf_list  $clock_tree_cells \
            -apply_ndr $rule \
            -clk_nets  [net_names $nets]
    }
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Balance at the slow corner
# ------------------------------------------------------------------------------

# The units are timed on placement estimates. Timed on global routes they
# came out 0.40 ns apart once extracted, against 0.27 ns, because detailed
# routing takes back most of the detours that the global route takes round
# the memories.
estimate_parasitics -placement

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc tree_registers {net} {
    set registers {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[lib_property $inst is_buffer] || [lib_property $inst is_inverter]} {
            lappend registers {*}[tree_registers [output_net $inst]]
        } else {
            lappend registers $iterm
        }
    }
    return $registers
}

proc arrival {iterms} {
    global trunk_clock slow_corner
    return [mean [lmap iterm $iterms {clock_arrival [sta_pin $iterm] $trunk_clock $slow_corner}]]
}

# Each gate and group is a unit timed at the mean of its registers, and each
# memory clock pin is a unit aimed memory_clock_lead before the mean of the
# memory's capture registers. A memory pin behind its own gate is timed at
# the pin and padded ahead of the gate. Each arm and tap is a site whose
# delay all the units behind it share.
proc add_unit {name kind pins registers below {timed ""}} {
    global units
    if {$timed eq ""} {
        set timed $pins
    }
    dict set units $name [dict create kind $kind pins $pins timed $timed registers $registers \
                              below $below pad ""]
}

set units [dict create]
foreach iterm $deep_gates {
    add_unit [[$iterm getInst] getName] tree [list $iterm] [tree_registers [output_net [$iterm getInst]]] {}
}
foreach arm [dict values $arms] {
    set behind_arm {}
    foreach tap_pin [loads [output_net $arm]] {
        set tap [$tap_pin getInst]
        set behind_tap {}
        foreach iterm [loads [output_net $tap]] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                add_unit [$inst getName]/[[$iterm getMTerm] getName] memory [list $iterm] \
                    [tree_registers [output_net [dict get $capture_gates $inst]]] {}
            } elseif {[dict exists $memory_gates $inst]} {
                set pin [dict get $memory_gates $inst]
                add_unit [[$pin getInst] getName]/[[$pin getMTerm] getName] memory [list $iterm] \
                    [tree_registers [output_net [dict get $capture_gates [$pin getInst]]]] {} [list $pin]
            } else {
                add_unit [$inst getName] tree [list $iterm] [tree_registers [output_net $inst]] {}
                lappend behind_tap [$inst getName]
            }
        }
        add_unit [$tap getName] tap [input_pins $tap] {} $behind_tap
        lappend behind_arm {*}$behind_tap
    }
    add_unit [$arm getName] arm [input_pins $arm] {} $behind_arm
}

# Shortfall of every unit against its aim, at the slow corner
proc shortfalls {target} {
    global units memory_clock_lead
    set short [dict create]
    dict for {unit fields} $units {
        set kind [dict get $fields kind]
        if {$kind eq "tree"} {
            dict set short $unit [expr {$target - [arrival [dict get $fields registers]]}]
        } elseif {$kind eq "memory"} {
            dict set short $unit [expr {[arrival [dict get $fields registers]] - $memory_clock_lead
                                        - [arrival [dict get $fields timed]]}]
        }
    }
    dict for {unit fields} $units {
        set below [dict get $fields below]
        if {[llength $below] > 0} {
            dict set short $unit [tcl::mathfunc::min {*}[lmap name $below {dict get $short $name}]]
        }
    }
    return $short
}

proc set_pad {unit cells} {
    global units
    set pins [dict get $units $unit pins]
    set old  [dict get $units $unit pad]
    if {[llength $old] > 0} {
        set source [[lindex [input_pins [lindex $old 0]] 0] getNet]
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $source
        }
        foreach inst $old {
            set net [output_net $inst]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    set net   [[lindex $pins 0] getNet]
    set chain {}
    lassign [centre [[lindex $pins 0] getBBox]] x y
    foreach cell $cells {
        set inst [add_buffer clock_pad_[incr ::pad_count] $cell $net $x $y {}]
        set net  [output_net $inst]
        lappend chain $inst
    }
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    dict set units $unit pad $chain
}

# The aim is the latest gate or group. Arms, then taps, then units get a chain
# of delay cells that grows one size a round while everything behind them is
# early. A unit's chain that overshoots by more than the last one fell short,
# and a site's chain that makes any unit behind it late, is taken one size
# back. Delay shared at an arm or tap is common to both ends of the
# paths between its units, so on-chip variation does not count it as skew.
# Memories come last, since they aim at their capture registers.
set pad_count 0
set target    [tcl::mathfunc::max {*}[lmap {unit fields} $units {
    expr {[dict get $fields kind] eq "tree" ? [arrival [dict get $fields registers]] : [continue]}}]]
set sizes     [dict create]
set previous  [dict create]
foreach kind {arm tap tree memory} {
    set done [dict create]
    for {set round 0} {$round <= [llength $pad_chains]} {incr round} {
        set short [shortfalls $target]
        foreach unit [dict keys $units] {
            if {[dict get $units $unit kind] ne $kind || [dict exists $done $unit] || ![dict exists $short $unit]} {
                continue
            }
            set miss [dict get $short $unit]
            set size [expr {[dict exists $sizes $unit] ? [dict get $sizes $unit] : -1}]
            set shared [expr {[llength [dict get $units $unit below]] > 0}]
            if {$miss < ($shared ? 0.0 : -$pad_tolerance) && $size >= 0} {
                dict set done $unit 1
                if {!$shared && -$miss < [dict get $previous $unit]} {
                    continue
                }
                incr size -1
            } elseif {$miss > $pad_tolerance && $size < [llength $pad_chains] - 1} {
                incr size
            } else {
                dict set done $unit 1
                continue
            }
            set_pad $unit [expr {$size < 0 ? {} : [lindex $pad_chains $size]}]
            dict set sizes    $unit $size
            dict set previous $unit $miss
        }
        detailed_placement
        estimate_parasitics -placement
    }
}
set pads [concat {*}[lmap {unit fields} $units {dict get $fields pad}]]
puts [format "%s balanced to %.3f ns at %s with %d delay cells" $trunk_clock $target $slow_corner [llength $pads]]
detailed_placement
set_dont_touch [lmap inst [concat $trunk $groups $pads] {get_cells [$inst getName]}]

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
