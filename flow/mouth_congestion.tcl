# ==============================================================================
# mouth_congestion.tcl : global route usage where the channels meet the band
# ==============================================================================

# The mouths are the placement blockages that straddle the bottom edge of
# the lower memories. Usage and capacity of every gcell whose centre lies
# inside one are summed by layer, after the first global route and ahead of
# any repair, so that layouts can be compared at the same point.

proc report_mouth_congestion {file_name} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDbUnitsPerMicron]
    set band_top ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set y [[$inst getBBox] yMin]
            set band_top [expr {$band_top eq "" ? $y : min($band_top, $y)}]
        }
    }
    set mouths {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] < $band_top && [$box yMax] > $band_top} {
            lappend mouths [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $mouths] == 0} {
        error "mouth congestion: no blockage straddles the memories' bottom edge"
    }
    set mouths [lsort -integer -index 0 $mouths]

    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set layers {met1 met2 met3 met4}
    set channel [open $file_name w]
    puts $channel [format "%-6s %-26s %7s %7s %7s %7s %7s %6s" mouth "box um" met1 met2 met3 met4 all gcells]
    set index 0
    foreach mouth $mouths {
        lassign $mouth west south east north
        set capacity [dict create]
        set usage    [dict create]
        set cells    0
        for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
            set x [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]
            if {$x < $west || $x > $east} {
                continue
            }
            for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
                set y [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]
                if {$y < $south || $y > $north} {
                    continue
                }
                incr cells
                foreach name $layers {
                    set layer [$tech findLayer $name]
                    dict incr capacity $name [expr {int([$grid getCapacity $layer $i $j])}]
                    dict incr usage    $name [expr {int([$grid getUsage $layer $i $j])}]
                }
            }
        }
        if {$cells == 0} {
            error "mouth congestion: no gcell inside mouth $index"
        }
        set shares {}
        set total_capacity 0
        set total_usage    0
        foreach name $layers {
            set layer_capacity [dict get $capacity $name]
            lappend shares [format %6.1f%% [expr {$layer_capacity > 0 ? 100.0 * [dict get $usage $name] / $layer_capacity : 0}]]
            incr total_capacity $layer_capacity
            incr total_usage    [dict get $usage $name]
        }
        set box [format "%.1f %.1f %.1f %.1f" [expr {$west / double($dbu)}] [expr {$south / double($dbu)}] \
            [expr {$east / double($dbu)}] [expr {$north / double($dbu)}]]
        puts $channel [format "%-6d %-26s %s %6.1f%% %6d" $index $box [join $shares " "] \
            [expr {100.0 * $total_usage / $total_capacity}] $cells]
        incr index
    }
    close $channel
}
