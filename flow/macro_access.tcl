# ==============================================================================
# macro_access.tcl : trial route of the memory pins
# ==============================================================================

set stage_input 7_detail_place
source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

global_route -congestion_report_file $reports_dir/access_congestion.rpt -allow_congestion
detailed_route \
    -bottom_routing_layer met1 \
    -top_routing_layer    $top_signal_layer \
    -output_drc           $reports_dir/access_drc.rpt

# ------------------------------------------------------------------------------
# Pin access
# ------------------------------------------------------------------------------

# Every long-edge pin of a turned memory is a met4 stub that its met3
# obstruction fences from 0.62 um inside the edge, so the router must leave
# the stub at its outer end and drop to met3 there. The points and vias of
# each memory net are read from its wire and held against the pin shapes.
proc wire_points {net} {
    set points {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $points
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {0 0}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
            || $opcode == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            lappend points [list $layer {*}$point wire]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top    [[$via getTopLayer] getName]
            lappend points [list $bottom {*}$point $bottom-$top] [list $top {*}$point $bottom-$top]
            set layer $top
        }
    }
    return $points
}

# Box of a master shape as placed, in DEF orientation terms
proc placed_box {inst box} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] origin_x origin_y
    set points {}
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch [$inst getOrient] {
            R0      { lappend points $x $y }
            R90     { lappend points [expr {$height - $y}] $x }
            R180    { lappend points [expr {$width - $x}] [expr {$height - $y}] }
            R270    { lappend points $y [expr {$width - $x}] }
            MY      { lappend points [expr {$width - $x}] $y }
            MX      { lappend points $x [expr {$height - $y}] }
            MXR90   { lappend points $y $x }
            MYR90   { lappend points [expr {$height - $y}] [expr {$width - $x}] }
        }
    }
    lassign $points x0 y0 x1 y1
    return [list [expr {$origin_x + min($x0, $x1)}] [expr {$origin_y + min($y0, $y1)}] \
                 [expr {$origin_x + max($x0, $x1)}] [expr {$origin_y + max($y0, $y1)}]]
}

# A met3 via counts for a met4 pin within one met4 track of its shape
set reach [expr {round(0.92 * $dbu)}]
set report [open $reports_dir/macro_access.txt w]
set missing 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set pins    0
    set reached 0
    set dropped 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr pins
        set shapes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] {*}[placed_box $inst $box]]
            }
        }
        set touch 0
        set drop  0
        foreach point [wire_points $net] {
            lassign $point layer x y kind
            foreach shape $shapes {
                lassign $shape pin_layer x0 y0 x1 y1
                if {$layer ne $pin_layer} {
                    continue
                }
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set touch 1
                }
                if {$pin_layer eq "met4" && $kind eq "met3-met4"
                    && $x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
                    set drop 1
                }
            }
        }
        incr reached $touch
        incr dropped $drop
        if {!$touch} {
            incr missing
            puts $report "  not reached: [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    puts $report [format "%-28s %-6s pins %3d  reached %3d  met3 via at the stub %3d" \
        [$inst getName] [$inst getOrient] $pins $reached $dropped]
}
close $report
puts [exec cat $reports_dir/macro_access.txt]

write_db  $results_dir/macro_access.odb
write_def $results_dir/macro_access.def

if {$missing > 0} {
    error "$missing memory pins are not reached by their wires"
}
