# ==============================================================================
# spare_group_in_column_gap.tcl : one spare group moved into a column gap
# ==============================================================================

# tclsh spare_group_in_column_gap.tcl DEF [GROUP]
# Every cell of the group moves by whole sites and row pairs into the column
# gap nearest to it, and the DEF is written back in place. The cells keep
# their orientation and nets, and stay clear of the memory halos, so only the
# spare keep-out is broken.

lassign $argv def_file group
if {$group eq ""} {
    set group lane0_pm_0
}
proc fail {message} {
    puts stderr "spare_group_in_column_gap: $message"
    exit 1
}

set channel [open $def_file]
set lines [split [read $channel] \n]
close $channel

# ------------------------------------------------------------------------------
# Memories, blockages and the group
# ------------------------------------------------------------------------------

set memories  {}
set blockages {}
set cells     {}
set rows      {}
set index 0
foreach line $lines {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
    if {[regexp {^ROW \S+ \S+ -?\d+ (-?\d+) \S+ DO \d+ BY \d+ STEP (\d+)} $line -> y step]} {
        lappend rows $y
        set site_width $step
    } elseif {[regexp {^\s+- \S+ sky130_sram_\S+ .*\( (-?\d+) (-?\d+) \)} $line -> x y]} {
        lappend memories [list $x $y]
    } elseif {[regexp {^\s+- PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        lappend blockages [list $x0 $y0 $x1 $y1]
    } elseif {[regexp "^\\s+- spare_${group}_\\S+ \\S+ \\+ FIXED \\( (-?\\d+) (-?\\d+) \\)" $line -> x y]} {
        lappend cells [list $index $x $y]
    }
    incr index
}
if {[llength $cells] == 0} {
    fail "no fixed cell of spare group $group in $def_file"
}
if {![info exists dbu] || [llength $rows] < 2} {
    fail "no units or rows in $def_file"
}
set rows     [lsort -integer -unique $rows]
set row_pair [expr {2 * ([lindex $rows 1] - [lindex $rows 0])}]

# A column gap is a blockage whose north edge is the south edge of a memory
set gaps {}
foreach blockage $blockages {
    lassign $blockage x0 y0 x1 y1
    foreach memory $memories {
        lassign $memory x y
        if {$y == $y1 && $x >= $x0 && $x < $x1} {
            lappend gaps $blockage
            break
        }
    }
}
if {[llength $gaps] == 0} {
    fail "no column gap among [llength $blockages] blockages"
}

# ------------------------------------------------------------------------------
# Move
# ------------------------------------------------------------------------------

set west  [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 1}]]
set east  [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 1}]]
set south [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 2}]]
set centre_x [expr {($west + $east) / 2}]

set nearest ""
foreach gap $gaps {
    lassign $gap x0 y0 x1 y1
    set distance [expr {hypot(($x0 + $x1) / 2 - $centre_x, ($y0 + $y1) / 2 - $south)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance {*}$gap]
    }
}
lassign $nearest distance x0 y0 x1 y1

# The two rows of the group straddle the middle of the gap
set dx [expr {$site_width * round((($x0 + $x1) / 2 - $centre_x) / double($site_width))}]
set dy [expr {$row_pair * round((($y0 + $y1) / 2 - $row_pair / 2 - $south) / double($row_pair))}]
foreach cell $cells {
    lassign $cell index x y
    set line [lindex $lines $index]
    regsub {\+ FIXED \( -?\d+ -?\d+ \)} $line "+ FIXED ( [expr {$x + $dx}] [expr {$y + $dy}] )" line
    lset lines $index $line
}

set channel [open $def_file w]
puts -nonewline $channel [join $lines \n]
close $channel
puts [format "spare_group_in_column_gap: %d cells of %s moved by %.2f, %.2f um into the gap from %.2f, %.2f to %.2f, %.2f um" \
    [llength $cells] $group [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
