# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
set items    0

proc item {name passed text} {
    global failures items
    incr items
    if {!$passed} {
        incr failures
    }
    puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc finish {} {
    global failures items
    puts "floorplan check: $failures of $items items failed"
    exit [expr {$failures > 0 ? 1 : 0}]
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

set def_file [flow_env FLOW_CHECK_DEF $results_dir/7_detail_place.def]
set sram_view $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef
if {[catch {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_view
    read_def $def_file
} message]} {
    item layout 0 "cannot read $def_file: $message"
    finish
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc area_um2 {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Standard cells over the core less the memories, without taps, fill and
# decap, as the outline was sized
set cell_area  0.0
set macro_area 0.0
set macros     [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        dict set macros [string map {\\ ""} [$inst getName]] $inst
        continue
    }
    if {[regexp {__(tapvpwrvgnd|fill|decap)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
}
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set free_um2 [expr {$core_um2 - $macro_area}]
if {$free_um2 <= 0} {
    item utilization 0 "no free core area"
} else {
    set utilization [expr {$cell_area / $free_um2}]
    item utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
        [format "%.1f %% of the core less memories (%.0f of %.0f um2), target %.1f +- %.1f %%" \
            [expr {100 * $utilization}] $cell_area $free_um2 \
            [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

set expected {}
foreach column $macro_columns {
    lassign $column lane position memories orientation
    foreach memory $memories {
        lappend expected u_lane$lane.u_${memory}_mem.u_macro $orientation
    }
}
set found [dict create]
dict for {name inst} $macros {
    if {[regexp {^u_lane([01])[./]u_(cf|pm|wh|sc)_mem[./]u_macro$} $name -> lane memory]} {
        dict set found u_lane$lane.u_${memory}_mem.u_macro $inst
    }
}
item "memory count" [expr {[dict size $macros] == 8 && [dict size $found] == 8}] \
    "[dict size $macros] macros, [dict size $found] at lane memory paths"

set wrong {}
set column_x {}
foreach {name orientation} $expected {
    if {![dict exists $found $name]} {
        lappend wrong "$name missing"
        continue
    }
    set inst [dict get $found $name]
    if {[$inst getOrient] ne $orientation} {
        lappend wrong "$name [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "$name [$inst getPlacementStatus]"
    }
    lappend column_x [[$inst getBBox] xMin]
}
item "memory orientation" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "every memory as its column sets it" : [join $wrong ", "]}]

# Columns run west to east in the order of the settings, coefficients and
# weighted sums above phase and sine-cosine
set ordered 1
set previous ""
foreach {upper lower} $column_x {
    if {$upper != $lower || ($previous ne "" && $upper <= $previous)} {
        set ordered 0
    }
    set previous $upper
}
foreach {name orientation} $expected {
    if {[string match *_cf_* $name] || [string match *_wh_* $name]} {
        set upper_name $name
    } else {
        set lower [dict get $found $name]
        set upper [dict get $found $upper_name]
        if {[[$upper getBBox] yMin] <= [[$lower getBBox] yMax]} {
            set ordered 0
        }
    }
}
item "memory columns" $ordered "four columns west to east, each upper memory above its lower one"

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set halo_dbu [expr {round($macro_halo * $dbu)}]
set intruders 0
set halos_set 1
set keepouts {}
dict for {name inst} $found {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] != $halo_dbu || [$halo yMin] != $halo_dbu
        || [$halo xMax] != $halo_dbu || [$halo yMax] != $halo_dbu} {
        set halos_set 0
    }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
        }
    }
}
item "keep-outs" [expr {$halos_set && $intruders == 0}] \
    "halo $macro_halo um on every memory: [expr {$halos_set ? "set" : "not set"}], cells inside: $intruders"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set edge ""
set pin_order [dict create south {} west {}]
set unknown {}
set pin_file [open $pin_order_file r]
foreach line [split [read $pin_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^edge (south|west)$} $line -> edge]} {
        continue
    }
    if {$edge eq ""} {
        lappend unknown $line
        continue
    }
    dict lappend pin_order $edge $line
}
close $pin_file
set south [dict get $pin_order south]
set west  [dict get $pin_order west]
item "pin order file" [expr {[llength $unknown] == 0 && [llength $south] == 158 && [llength $west] == 102}] \
    "[llength $south] south and [llength $west] west pins listed, [llength $unknown] lines outside an edge"

proc pin_box {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

# Side and order of one edge: coordinate $axis rises along the list
proc check_edge {block names side} {
    global die
    set faults {}
    set previous ""
    foreach name $names {
        set box [pin_box $block $name]
        if {$box eq {}} {
            lappend faults "$name not placed"
            continue
        }
        lassign $box x0 y0 x1 y1 layer
        if {$side eq "south"} {
            set on_edge [expr {$y0 == [$die yMin]}]
            set position [expr {($x0 + $x1) / 2}]
        } else {
            set on_edge [expr {$x0 == [$die xMin]}]
            set position [expr {($y0 + $y1) / 2}]
        }
        if {!$on_edge} {
            lappend faults "$name off the $side edge"
        }
        if {$previous ne "" && $position <= [lindex $previous 1]} {
            lappend faults "$name before [lindex $previous 0]"
        }
        set previous [list $name $position]
    }
    return $faults
}

foreach side {south west} names [list $south $west] {
    set faults [check_edge $block $names $side]
    item "$side pins" [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] == 0 ? "[llength $names] pins on the $side edge in file order"
               : [join [lrange $faults 0 4] ", "]}]
}

set unlisted {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $south [$bterm getName]] < 0 && [lsearch -exact $west [$bterm getName]] < 0} {
        lappend unlisted [$bterm getName]
    }
}
item "pins listed" [expr {[llength $unlisted] == 0}] \
    [expr {[llength $unlisted] == 0 ? "every signal port is in the pin order file" : [join [lrange $unlisted 0 4] ", "]}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set allowed {met1 met2 met3 met4}
set settings_ok [expr {$signal_layers eq "met1-$top_signal_layer" && $top_signal_layer eq "met4"
                       && [lindex [split $clock_layers -] 1] in $allowed}]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box $block [$bterm getName]]
    if {$box ne {} && [lindex $box 4] ni $allowed} {
        lappend high_pins [$bterm getName]
    }
}
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
            if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
item "signal layers" [expr {$settings_ok && [llength $high_pins] == 0 && $high_wires == 0}] \
    "settings $signal_layers (clocks $clock_layers), pins above met4: [llength $high_pins], wires above met4: $high_wires"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# One input A and one output X (buffer) or Y (inverter)
proc is_repeater {inst output} {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signals
        }
    }
    return [expr {$signals == 2 && [$master findMTerm A] ne "NULL" && [$master findMTerm $output] ne "NULL"}]
}

proc clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match *clkp* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst X] || [is_repeater $inst Y]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs reached from a net through buffers and inverters
proc scan_loads {net} {
    set loads {}
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads $inst
        } elseif {$pin eq "A" && ([is_repeater $inst X] || [is_repeater $inst Y])} {
            set output [expr {[is_repeater $inst X] ? "X" : "Y"}]
            lassign [scan_loads [[$inst findITerm $output] getNet]] more_loads more_ends
            lappend loads {*}$more_loads
            lappend ends {*}$more_ends
        }
    }
    return [list $loads $ends]
}

# Register or constant behind a net, through buffers
proc data_source {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_repeater $inst X]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# A synchronizer's first stage takes a register of another clock or a constant
proc first_stage {flop} {
    set source [data_source [[$flop findITerm D] getNet]]
    if {$source eq ""} {
        return 0
    }
    set master_name [[$source getMaster] getName]
    if {[string match *conb* $master_name]} {
        return 1
    }
    return [expr {[regexp {^sky130_fd_sc_hd__se?df} $master_name]
                  && [clock_port [[$source findITerm CLK] getNet]] ne [clock_port [[$flop findITerm CLK] getNet]]}]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set on_chain [dict create]
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] open"
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set ended ""
    while {$length <= $scan_flops} {
        lassign [scan_loads $net] loads ends
        if {[llength $loads] == 0} {
            set ended [expr {"scan_out\[$chain\]" in $ends ? "scan_out\[$chain\]" : [join $ends]}]
            break
        }
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain forks or stops after $length flops"
            break
        }
        set flop [lindex $loads 0]
        if {[dict exists $on_chain [$flop getName]]} {
            lappend chain_faults "chain $chain meets [$flop getName] again"
            break
        }
        dict set on_chain [$flop getName] $chain
        set last_flop $flop
        lappend clocks [clock_port [[$flop findITerm CLK] getNet]]
        set net [[$flop findITerm Q] getNet]
        incr length
        if {$net eq "NULL"} {
            break
        }
    }
    if {$ended ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at '$ended'"
    } elseif {[first_stage $last_flop]} {
        lappend chain_faults "chain $chain ends on first stage [$last_flop getName]"
    }
    set clocks [lsort -unique $clocks]
    set clock [expr {$chain == $pclk_chain ? "pclk" : "pix_clk"}]
    if {$clocks ne [list $clock]} {
        lappend chain_faults "chain $chain clocked by $clocks"
    }
    lappend lengths $length
}
set stitched [dict size $on_chain]
item "scan chains" [expr {[llength $chain_faults] == 0 && $stitched == $scan_flops}] \
    [expr {[llength $chain_faults] == 0
           ? "$scan_chain_count chains of [join $lengths {, }] flops hold $stitched of $scan_flops scan flops, none ends on a first stage"
           : [join [lrange $chain_faults 0 3] ", "]}]


# ------------------------------------------------------------------------------
# Memory legality and supplies
# ------------------------------------------------------------------------------

set grid [expr {round(0.005 * $dbu)}]
set illegal {}
set boxes {}
dict for {name inst} $found {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend illegal "$name off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend illegal "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
item "memory legality" [expr {[llength $illegal] == 0}] \
    [expr {[llength $illegal] == 0 ? "every memory inside the core, on grid, apart" : [join [lrange $illegal 0 3] ", "]}]

# Every supply pin of every instance must sit on a supply net of its kind
set unjoined {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unjoined "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
item "supply pins" [expr {$supply_pins > 0 && [llength $unjoined] == 0}] \
    [expr {[llength $unjoined] == 0 ? "$supply_pins supply pins on nets of their kind" : "[llength $unjoined] unjoined, such as [join [lrange $unjoined 0 2] {, }]"}]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Every cell that the settings ask for, by name, as {group cell master}
set spare_expected [dict create]
set spare_groups   {}
foreach {unit count patterns} $spare_units {
    for {set part 0} {$part < $count} {incr part} {
        lappend spare_groups ${unit}_$part
        foreach {cell master_name} $spare_cells {
            dict set spare_expected spare_${unit}_${part}_$cell [list ${unit}_$part $cell $master_name]
        }
    }
}

# Keep-outs of the spare stage as {west south east north margin}
set spare_margin_dbu [expr {round($spare_keepout * $dbu)}]
set spare_keepouts   {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $spare_margin_dbu]
}
set blockage_count [llength $spare_keepouts]
dict for {name inst} $macros {
    set box [$inst getBBox]
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [expr {$halo_dbu + $spare_margin_dbu}]]
}

# A clock net is marked as one, feeds a clock pin of a design cell, or
# leads back to a clock port through repeaters and clock gates
proc clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [expr {[clock_port $net] in {pix_clk pclk}}]
}

# Faults by kind, as a count and the first cell or pin
proc add_fault {kind where} {
    global spare_faults
    if {[dict exists $spare_faults $kind]} {
        lassign [dict get $spare_faults $kind] count first
        dict set spare_faults $kind [list [incr count] $first]
    } else {
        dict set spare_faults $kind [list 1 $where]
    }
}

set spare_faults  [dict create]
set spare_found   [dict create]
set spare_types   [dict create]
set unexpected    {}
set tie_loads     0
set clearance     ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![dict exists $spare_expected $name]} {
        lappend unexpected $name
        continue
    }
    lassign [dict get $spare_expected $name] group cell master_name
    set master [$inst getMaster]
    dict set spare_found $name $group
    dict incr spare_types [string map {sky130_fd_sc_hd__ ""} [$master getName]]
    if {[$master getName] ne $master_name} {
        add_fault "cells of the wrong master" $name
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        add_fault "cells not fixed" $name
    }
    if {[dict exists $on_chain $name]} {
        add_fault "cells on a scan chain" $name
    }

    # Clearance is the larger of the gaps along x and y, as the stage
    # measures it against a widened box
    set box [$inst getBBox]
    foreach keepout $spare_keepouts {
        lassign $keepout west south east north margin
        set gap [expr {max($west - [$box xMax], [$box xMin] - $east, $south - [$box yMax], [$box yMin] - $north)}]
        set beyond [expr {($gap - $margin) / double($dbu)}]
        if {$clearance eq "" || $beyond < $clearance} {
            set clearance $beyond
        }
        if {$beyond < 0} {
            add_fault "cells in a keep-out" $name
            break
        }
    }

    # Inputs on the group's tie net, outputs and diodes open
    set tie_name spare_${group}_tie_lo
    set diode [string match *__diode_* [$master getName]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$cell eq "tie" && [$mterm getName] eq $spare_tie_pin} {
            if {$net_name ne $tie_name} {
                add_fault "tie outputs off their net" $name/[$mterm getName]
            }
        } elseif {$diode || [$mterm getIoType] ne "INPUT"} {
            if {$net ne "NULL"} {
                add_fault [expr {$diode ? "diode pins connected" : "outputs connected"}] $name/[$mterm getName]
            }
        } elseif {$net_name ne $tie_name} {
            add_fault "inputs off their tie net" $name/[$mterm getName]
        } else {
            incr tie_loads
        }
        if {$net ne "NULL" && $net_name ne $tie_name && [clock_net $net]} {
            add_fault "pins on a clock net" $name/[$mterm getName]
        }
    }
}

# Every group complete, and each tie net driven by its own tie cell alone
# and loaded by its own group alone
set groups_found [lsort -unique [dict values $spare_found]]
foreach group $spare_groups {
    set present 0
    foreach {cell master_name} $spare_cells {
        if {[dict exists $spare_found spare_${group}_$cell]} {
            incr present
        }
    }
    if {$present != [llength $spare_cells] / 2} {
        add_fault "groups incomplete" $group
    }
    set net [$block findNet spare_${group}_tie_lo]
    if {$net eq "NULL"} {
        add_fault "groups without a tie net" $group
        continue
    }
    set drivers 0
    set strangers 0
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        set owner [expr {[dict exists $spare_found $inst_name] ? [dict get $spare_found $inst_name] : ""}]
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
        if {$owner ne $group} {
            incr strangers
        }
    }
    if {$drivers != 1} {
        add_fault "tie nets without one driver" $group
    }
    if {$strangers > 0 || [llength [$net getBTerms]] > 0} {
        add_fault "tie nets reaching other cells" $group
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]
            && (![regexp {^spare_(.+)_tie_lo$} [$net getName] -> group] || $group ni $spare_groups)} {
        lappend unexpected [$net getName]
    }
}

set spare_text {}
dict for {kind fault} $spare_faults {
    lassign $fault count first
    lappend spare_text "$count $kind, such as $first"
}
if {[llength $unexpected] > 0} {
    set spare_text [linsert $spare_text 0 "[llength $unexpected] unexpected names, such as [lindex $unexpected 0]"]
}
set type_text {}
foreach master_name [lsort -unique [dict values $spare_cells]] {
    set type [string map {sky130_fd_sc_hd__ ""} $master_name]
    if {[dict exists $spare_types $type]} {
        lappend type_text "[dict get $spare_types $type] $type"
    }
}
set spare_passed [expr {[dict size $spare_faults] == 0 && [llength $unexpected] == 0 && [llength $spare_groups] > 0
                        && [llength $groups_found] == [llength $spare_groups] && $blockage_count > 0}]
if {$blockage_count == 0} {
    set spare_text [linsert $spare_text 0 "no placement blockage to hold the spares to"]
}
item "spare cells" $spare_passed \
    [expr {$spare_passed
           ? [format "%d groups, %d cells (%s), %d tie loads, fixed, %.1f um beyond the keep-outs of %d blockages and %d memories, none on a chain or clock" \
                 [llength $groups_found] [dict size $spare_found] [join $type_text ", "] $tie_loads \
                 $clearance $blockage_count [dict size $macros]]
           : "[llength $groups_found] of [llength $spare_groups] groups, [join [lrange $spare_text 0 3] {, }]"}]

finish
