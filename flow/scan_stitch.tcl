# ==============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ==============================================================================

set stage_input 4_global_place
source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------------------
# Netlist tracing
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

# Port that clocks a net, through buffers, inverters and clock gates
proc clock_port {net} {
    global clock_ports
    set key [$net getName]
    if {[dict exists $clock_ports $key]} {
        return [dict get $clock_ports $key]
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    set driver [driver_of $net]
    if {$port eq "" && $driver ne ""} {
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match *clkp* $master_name]} {
            set port [clock_port [[$inst findITerm CLK] getNet]]
        } elseif {[is_repeater $inst X] || [is_repeater $inst Y]} {
            set port [clock_port [[$inst findITerm A] getNet]]
        }
    }
    dict set clock_ports $key $port
    return $port
}

# Register or constant behind a net, through buffers
proc data_source {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_repeater $inst X]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return $inst
    }
    return ""
}

# ------------------------------------------------------------------------------
# Scan flops by domain
# ------------------------------------------------------------------------------

set clock_ports [dict create]
set domains     [dict create pix_clk {} pclk {}]
set first_stage [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}

# A synchronizer's first stage takes a register of the other domain, or a
# constant in a reset synchronizer. No chain may end there, or the scan
# output would join the metastable node to a port path.
foreach {port flops} $domains {
    foreach flop $flops {
        set inst [lindex $flop 0]
        set source [data_source [[$inst findITerm D] getNet]]
        if {$source eq ""} {
            continue
        }
        set source_master [[$source getMaster] getName]
        if {[string match *conb* $source_master]} {
            dict set first_stage [$inst getName] 1
        } elseif {[regexp {^sky130_fd_sc_hd__se?df} $source_master]
                  && [clock_port [[$source findITerm CLK] getNet]] ne $port} {
            dict set first_stage [$inst getName] 1
        }
    }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Recursive halving along the longer side gives each chain a compact region
proc bisect {flops count} {
    if {$count == 1} {
        return [list $flops]
    }
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $index $flops]
    set first_count [expr {$count / 2}]
    set split [expr {[llength $flops] * $first_count / $count}]
    return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $first_count] \
                   [bisect [lrange $sorted $split end] [expr {$count - $first_count}]]]
}

# Nearest neighbour walk from the chain's scan input pin
proc walk {flops x y} {
    set order {}
    while {[llength $flops] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set flops [lreplace $flops $best $best]
        lassign $flop inst x y
    }
    return $order
}

proc centroid_y {flops} {
    set total 0
    foreach flop $flops {
        incr total [lindex $flop 2]
    }
    return [expr {$total / max(1, [llength $flops])}]
}

proc pin_center {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Functional mode leaves the path from the last flop to scan_out only a few
# nanoseconds, so every chain ends on the flop of its domain that lies
# nearest its scan_out pin and is no synchronizer first stage. The hop to it
# is a shift path only.
set pixel_chains [expr {$scan_chain_count - 1}]
set ends {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [expr {$chain == $pclk_chain ? "pclk" : "pix_clk"}]
    lassign [pin_center $block scan_out\[$chain\]] x y
    set best ""
    set best_distance inf
    set index 0
    foreach flop [dict get $domains $port] {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$distance < $best_distance && ![dict exists $first_stage [[lindex $flop 0] getName]]} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best eq ""} {
        error "no chain end for chain $chain"
    }
    lappend ends [lindex [dict get $domains $port] $best]
    dict set domains $port [lreplace [dict get $domains $port] $best $best]
}

set regions [bisect [dict get $domains pix_clk] $pixel_chains]
set regions [lsort -command {apply {{a b} {expr {[centroid_y $a] - [centroid_y $b]}}}} $regions]
lappend regions [dict get $domains pclk]

# Each region is halved by the ray from the scan pins through its middle. The
# chain walks out through one half and back through the other.
proc out_and_back {region x y} {
    set sum_x 0
    set sum_y 0
    foreach flop $region {
        incr sum_x [lindex $flop 1]
        incr sum_y [lindex $flop 2]
    }
    set axis [expr {atan2($sum_y / double([llength $region]) - $y, $sum_x / double([llength $region]) - $x)}]
    set keyed {}
    foreach flop $region {
        set angle [expr {atan2([lindex $flop 2] - $y, [lindex $flop 1] - $x) - $axis}]
        lappend keyed [list $angle $flop]
    }
    set keyed [lsort -real -index 0 $keyed]
    set half  [expr {[llength $keyed] / 2}]
    set outward [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
    set inward  [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
    return [concat [walk $outward $x $y] [lreverse [walk $inward $x $y]]]
}

set ordered {}
set chain 0
foreach region $regions end $ends {
    lassign [pin_center $block scan_in\[$chain\]] x y
    lappend ordered [concat [out_and_back $region $x $y] [list $end]]
    incr chain
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set report [open $reports_dir/scan_chains.txt w]
set chain 0
foreach flops $ordered {
    set net [port_net $block scan_in\[$chain\]]
    set length 0
    set previous {}
    foreach flop $flops {
        lassign $flop inst x y
        [$inst findITerm SCD] connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            $output connect $net
        }
        if {$previous ne {}} {
            set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }

    # The scan output is tied low until now, directly or through a buffer
    set out_port [$block findBTerm scan_out\[$chain\]]
    set out_net  [$out_port getNet]
    set driver   [expr {$out_net eq "NULL" ? "" : [driver_of $out_net]}]
    set source   [expr {$out_net eq "NULL" ? "" : [data_source $out_net]}]
    if {$source ne "" && ![string match *conb* [[$source getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$source getName]"
    }
    if {$driver ne "" && [is_repeater [$driver getInst] X]} {
        [[$driver getInst] findITerm A] connect $net
    } else {
        if {$out_net ne "NULL"} {
            $out_port disconnect
        }
        $out_port connect $net
    }

    set first_name [[lindex $flops 0 0] getName]
    set last_name  [[lindex $flops end 0] getName]
    puts $report [format "chain %d  %5d flops  %8.0f um  from %s  to %s" \
        $chain [llength $flops] [expr {$length / double($dbu)}] $first_name $last_name]
    incr chain
}
puts $report "synchronizer first stages kept off chain ends: [dict size $first_stage]"
close $report
puts [exec cat $reports_dir/scan_chains.txt]

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match *conb* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]
            && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

write_db  $results_dir/5_scan_stitch.odb
write_def $results_dir/5_scan_stitch.def
