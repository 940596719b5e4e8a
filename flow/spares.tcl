# ==============================================================================
# spares.tcl : spare cell groups beside the registers
# ==============================================================================

set stage_input 6_repair
source [file join [file dirname [info script]] load.tcl]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc overlap {a_low a_high b_low b_high} {
    return [expr {max(0, min($a_high, $b_high) - max($a_low, $b_low))}]
}

set db       [ord::get_db]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu  [expr {round($row_height * $dbu)}]

# ------------------------------------------------------------------------------
# Rows and what stands in them
# ------------------------------------------------------------------------------

# Row spans by row bottom, and every instance by the rows that it covers.
# Fixed cells (taps) can never be covered; placed ones are pushed aside by
# legalization and count against a place. Memories are keep-outs below.
set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set row_bottoms [lsort -integer [dict keys $row_spans]]

set fixed_in_row  [dict create]
set placed_in_row [dict create]
set widest        0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set widest [expr {max($widest, [$box dx])}]
    set kind [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} ? "fixed_in_row" : "placed_in_row"}]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_dbu} {
        dict lappend $kind $y [list [$box xMin] [$box xMax]]
    }
}

foreach kind {fixed_in_row placed_in_row} {
    dict for {y spans} [set $kind] {
        dict set $kind $y [lsort -integer -index 0 $spans]
    }
}

# Keep-outs: every placement blockage and every memory halo, widened
set keepout_dbu [expr {round($spare_keepout * $dbu)}]
set halo_dbu    [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] - $keepout_dbu}] [expr {[$box yMin] - $keepout_dbu}] \
                           [expr {[$box xMax] + $keepout_dbu}] [expr {[$box yMax] + $keepout_dbu}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {$halo_dbu + $keepout_dbu}]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
puts "spares: [llength $row_bottoms] rows, [llength $keepouts] keep-outs"

# ------------------------------------------------------------------------------
# Group layout
# ------------------------------------------------------------------------------

set masters [dict create]
foreach {name master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cell $master_name is not in the library"
    }
    dict set masters $name $master
}

proc in_keepout {x_low y_low x_high y_high} {
    global keepouts
    foreach box $keepouts {
        lassign $box west south east north
        if {$x_low < $east && $x_high > $west && $y_low < $north && $y_high > $south} {
            return 1
        }
    }
    return 0
}

proc inside_row {y x_low x_high} {
    global row_spans
    if {![dict exists $row_spans $y]} {
        return 0
    }
    foreach span [dict get $row_spans $y] {
        if {$x_low >= [lindex $span 0] && $x_high <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

proc blocked {y x_low x_high} {
    global fixed_in_row widest
    if {![dict exists $fixed_in_row $y]} {
        return 0
    }
    set spans [dict get $fixed_in_row $y]
    set index [lsearch -bisect -integer -index 0 $spans [expr {$x_high - 1}]]
    for {} {$index >= 0} {incr index -1} {
        set span [lindex $spans $index]
        if {[lindex $span 1] > $x_low} {
            return 1
        }
        if {[lindex $span 1] <= $x_low - $widest} {
            return 0
        }
    }
    return 0
}

# Sites of one group with its lower row at y and its west end at x: a list
# of {name x y}, or an empty list where a row or keep-out stops it. Each
# cell steps east past fixed cells, and the tie cell keeps one free site on
# each side, as the placement padding asks.
proc group_sites {x y} {
    global spare_rows masters site_dbu row_dbu
    set sites {}
    set row_y $y
    foreach row $spare_rows {
        set cursor $x
        foreach name $row {
            set width [[dict get $masters $name] getWidth]
            set pad [expr {$name eq "tie" ? $site_dbu : 0}]
            set tries 0
            while {[blocked $row_y $cursor [expr {$cursor + $width + 2 * $pad}]]} {
                set cursor [expr {$cursor + $site_dbu}]
                if {[incr tries] > 20} {
                    return {}
                }
            }
            if {![inside_row $row_y $cursor [expr {$cursor + $width + 2 * $pad}]]} {
                return {}
            }
            lappend sites [list $name [expr {$cursor + $pad}] $row_y]
            set cursor [expr {$cursor + $width + 2 * $pad}]
        }
        set row_y [expr {$row_y + $row_dbu}]
    }
    return $sites
}

proc sites_box {sites} {
    global masters row_dbu
    set west  [lindex $sites 0 1]
    set east  $west
    set south [lindex $sites 0 2]
    set north $south
    foreach site $sites {
        lassign $site name x y
        set west  [expr {min($west, $x)}]
        set east  [expr {max($east, $x + [[dict get $masters $name] getWidth])}]
        set south [expr {min($south, $y)}]
        set north [expr {max($north, $y + $row_dbu)}]
    }
    return [list $west $south $east $north]
}

# Cell area under a group, um2
proc covered {sites} {
    global placed_in_row masters row_dbu dbu widest
    set area 0
    foreach site $sites {
        lassign $site name x y
        set east [expr {$x + [[dict get $masters $name] getWidth]}]
        if {![dict exists $placed_in_row $y]} {
            continue
        }
        set spans [dict get $placed_in_row $y]
        set index [lsearch -bisect -integer -index 0 $spans [expr {$east - 1}]]
        for {} {$index >= 0} {incr index -1} {
            set span [lindex $spans $index]
            if {[lindex $span 1] <= $x - $widest} {
                break
            }
            set area [expr {$area + [overlap $x $east {*}$span]}]
        }
    }
    return [expr {$area * double($row_dbu) / ($dbu * $dbu)}]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Registers of each unit, split into equal shares along the longer side of
# their box, and the median point of each share
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

set targets {}
foreach {unit count patterns} $spare_units {
    set points {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set name [plain_name $inst]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
    }
    if {[llength $points] < $count} {
        error "spares: unit $unit has [llength $points] registers for $count groups"
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $points] / $count}]
        set last  [expr {($part + 1) * [llength $points] / $count - 1}]
        set share [lrange $points $first $last]
        set share_xs [lsort -integer [lmap point $share {lindex $point 0}]]
        set share_ys [lsort -integer [lmap point $share {lindex $point 1}]]
        set middle [expr {[llength $share] / 2}]
        lappend targets [list ${unit}_$part [lindex $share_xs $middle] [lindex $share_ys $middle] [llength $share]]
    }
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

set radius_dbu [expr {round($spare_radius * $dbu)}]
set step_dbu   [expr {round($spare_step / $site_width) * $site_dbu}]
set core       [$block getCoreArea]
set report     [open $reports_dir/spares.txt w]
puts $report [format "%-16s %5s %9s %9s %9s %9s %7s %7s" group regs target_x target_y x y "far um" "cover"]

# A unit whose registers stand among keep-outs may find no place within the
# radius, as lane 1's unwrapper did on one placement draw, so the search is
# widened once to twice the radius and the report shows the distance.
set groups {}
foreach target $targets {
    lassign $target group target_x target_y registers
    set best {}
    foreach radius [list $spare_radius [expr {2 * $spare_radius}]] {
        if {$best ne ""} {
            break
        }
        set radius_dbu [expr {round($radius * $dbu)}]
        foreach row_y $row_bottoms {
            if {abs($row_y - $target_y) > $radius_dbu} {
                continue
            }
            set x_low [expr {max([$core xMin], $target_x - $radius_dbu)}]
            set x_low [expr {[$core xMin] + (($x_low - [$core xMin]) / $site_dbu) * $site_dbu}]
            for {set x $x_low} {$x <= $target_x + $radius_dbu} {incr x $step_dbu} {
                set sites [group_sites $x $row_y]
                if {$sites eq ""} {
                    continue
                }
                set box [sites_box $sites]
                if {[in_keepout {*}$box]} {
                    continue
                }
                set centre_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
                set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
                set distance [microns [expr {hypot($centre_x - $target_x, $centre_y - $target_y)}]]
                if {$distance > $radius} {
                    continue
                }
                set cover [covered $sites]
                set score [expr {$distance + $spare_cover_weight * $cover}]
                if {$best eq "" || $score < [lindex $best 0]} {
                    set best [list $score $sites $distance $cover $box]
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no place for group $group within [expr {2 * $spare_radius}] um of its registers"
    }
    if {[lindex $best 2] > $spare_radius} {
        puts "spares: group $group stands [format %.1f [lindex $best 2]] um from its registers,\
              beyond the radius of $spare_radius um"
    }
    lassign $best score sites distance cover box

    # Later groups keep clear of this one
    lappend keepouts [list [expr {[lindex $box 0] - $keepout_dbu}] [expr {[lindex $box 1] - $keepout_dbu}] \
                           [expr {[lindex $box 2] + $keepout_dbu}] [expr {[lindex $box 3] + $keepout_dbu}]]
    foreach site $sites {
        lassign $site name x y
        dict lappend fixed_in_row $y [list $x [expr {$x + [[dict get $masters $name] getWidth]}]]
        dict set fixed_in_row $y [lsort -integer -index 0 [dict get $fixed_in_row $y]]
    }
    lappend groups [list $group $sites]
    puts $report [format "%-16s %5d %9.1f %9.1f %9.1f %9.1f %7.1f %7.1f" $group $registers \
        [microns $target_x] [microns $target_y] [microns [lindex $box 0]] [microns [lindex $box 1]] $distance $cover]
}

# ------------------------------------------------------------------------------
# Cells and tie nets
# ------------------------------------------------------------------------------

# Every input is tied low by the group's own tie cell and every output is
# left open, so no spare switches, loads a clock or joins a scan chain. The
# repairs leave the tie cells and nets as they are; the register stays free
# of that mark, which would stop the clock tree builder.
set spare_count 0
set tied_pins   0
set spare_area  0.0
set type_count  [dict create]
foreach group $groups {
    lassign $group name sites
    set tie_net [odb::dbNet_create $block spare_${name}_tie_lo]
    foreach site $sites {
        lassign $site cell x y
        set master [dict get $masters $cell]
        set inst [odb::dbInst_create $block $master spare_${name}_$cell]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$cell eq "tie"} {
            [$inst findITerm $spare_tie_pin] connect $tie_net
        } else {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"
                    && ![string match *diode* [$master getName]]} {
                    $iterm connect $tie_net
                    incr tied_pins
                }
            }
        }
        if {![$master isSequential]} {
            $inst setDoNotTouch 1
        }
        incr spare_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        dict incr type_count [$master getName]
    }
    $tie_net setDoNotTouch 1
}
source $flow_dir/supply.tcl

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match spare_* [$inst getName]]
        && ![regexp {__(tapvpwrvgnd|fill|decap)} [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts $report ""
puts $report [format "groups %d, spare cells %d (ties included), %d tied inputs, %.0f um2, %.2f %% of %.0f um2 of other cells" \
    [llength $groups] $spare_count $tied_pins $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
dict for {type count} $type_count {
    puts $report [format "  %-28s %4d" $type $count]
}
close $report
puts [exec cat $reports_dir/spares.txt]

write_db  $results_dir/6_spares.odb
write_def $results_dir/6_spares.def
