# ==============================================================================
# floorplan.tcl : outline, memories, rows, taps and pins
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc microns {value} {
    return [format %.3f $value]
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $netlist
link_design $design_name

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $reports_dir
set report [open $reports_dir/floorplan.txt w]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set path [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_lane([01])[./]u_(cf|pm|wh|sc)_mem[./]u_macro$} $path -> lane memory]} {
        error "memory $path is not a lane memory"
    }
    dict set macros $lane.$memory $inst
}
if {[dict size $macros] != 8} {
    error "found [dict size $macros] memories, expected 8"
}

# Turned by 90 degrees, so the master's width is the placed height
set sram [$db findMaster $sram_master]
set macro_width  [expr {[$sram getHeight] / double($dbu)}]
set macro_height [expr {[$sram getWidth] / double($dbu)}]
set macro_area   [expr {8 * $macro_width * $macro_height}]

# ------------------------------------------------------------------------------
# Cell area
# ------------------------------------------------------------------------------

# Scan flops replace the plain ones after the floorplan, so their extra
# area is counted here to keep the utilization target after the swap.
set netlist_area 0.0
set scan_growth  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set netlist_area [expr {$netlist_area + $area}]
    if {[regexp {^sky130_fd_sc_hd__(e?df[rsx]tp_[124])$} [$master getName] -> flop]} {
        set twin [$db findMaster sky130_fd_sc_hd__s$flop]
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}

if {$planned_cell_area ne ""} {
    set cell_area $planned_cell_area
    set area_source "planned"
} else {
    set cell_area [expr {($netlist_area + $scan_growth) * $placement_growth}]
    set area_source "netlist with scan flops and placement growth"
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set core_area   [expr {$cell_area / $target_utilization + $macro_area}]
set core_width  [snap [expr {sqrt($aspect_ratio * $core_area)}] $site_width]
set core_height [snap [expr {$core_width / $aspect_ratio}] $row_height]
set die_width   [expr {$core_width + 2 * $core_space_x}]
set die_height  [expr {$core_height + 2 * $core_space_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_space_x $core_space_y \
                    [expr {$core_space_x + $core_width}] [expr {$core_space_y + $core_height}]] \
    -site $site_name
make_tracks

# ------------------------------------------------------------------------------
# Columns and channels
# ------------------------------------------------------------------------------

# Margins stay fixed as the outline follows the cell area, and the lane and
# center channels share the rest of the width by their weights.
set free_width [expr {$core_width - 2 * $outer_margin - 4 * $macro_width}]
set scale      [expr {$free_width / (2 * $lane_channel + $center_channel)}]
set lane_width   [expr {$lane_channel * $scale}]
set center_width [expr {$center_channel * $scale}]
if {$lane_width < $channel_min} {
    error "lane channel of [microns $lane_width] um is under $channel_min um"
}

# The east column is set from the east edge, so that rounding to the site
# grid never pushes it out of the core.
set column_x {}
set x $outer_margin
foreach channel [list $lane_width $center_width $lane_width] {
    lappend column_x [expr {$core_space_x + [snap $x $site_width]}]
    set x [expr {$x + $macro_width + $channel}]
}
lappend column_x [expr {$core_space_x + [snap_down [expr {$core_width - $outer_margin - $macro_width}] $site_width]}]

# The column pitch is a whole number of top strap pitches, so every memory's
# lower ring stripes meet the same pair of met5 straps.
set pitches     [expr {int(ceil(($macro_height + $column_gap_min) / $top_strap_pitch - 1e-9))}]
set column_gap  [expr {$pitches * $top_strap_pitch - $macro_height}]
set lower_y     [snap_down [expr {$core_height - $north_margin - 2 * $macro_height - $column_gap}] $row_height]
set upper_y     [expr {$lower_y + $macro_height + $column_gap}]
set south_band  $lower_y
if {$south_band < $south_band_min} {
    error "south band of [microns $south_band] um is under $south_band_min um"
}
set lower_y [expr {$core_space_y + $lower_y}]
set upper_y [expr {$core_space_y + $upper_y}]

# ------------------------------------------------------------------------------
# Memory placement
# ------------------------------------------------------------------------------

set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach column $macro_columns x $column_x {
    lassign $column lane position memories orientation
    foreach memory $memories y [list $upper_y $lower_y] {
        set inst [dict get $macros $lane.$memory]
        $inst setOrient $orientation
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
        puts $report [format "%-28s %-6s x %9.3f  y %9.3f" [$inst getName] $orientation $x $y]
    }
}

# ------------------------------------------------------------------------------
# Soft blockages
# ------------------------------------------------------------------------------

# Soft blockages where the channels open onto the south band keep room for
# the wires that turn there, beside the short-edge control pins. Only global
# placement keeps out of them, and the taps inside stay legal.
set mouth_low  [expr {$lower_y - $mouth_depth}]
set mouth_high [expr {$lower_y + $mouth_depth}]
foreach west [lrange $column_x 0 2] east [lrange $column_x 1 3] {
    set channel_west [expr {$west + $macro_width + $macro_halo}]
    set channel_east [expr {$east - $macro_halo}]
    create_blockage -region [list $channel_west $mouth_low $channel_east $mouth_high] -soft
}

# The gap inside a column is a corridor closed by memories on both long
# sides and crowded by their control pins. Cells spread into it detoured
# their wires by up to 2 mm at global route, so global placement keeps out.
foreach x $column_x {
    create_blockage -soft -region [list [expr {$x - $macro_halo}] [expr {$lower_y + $macro_height}] \
        [expr {$x + $macro_width + $macro_halo}] $upper_y]
}

# Above the columns the north margin carries the upper memories' address
# and select pins to the channels. Cells spilled there from the height stage
# detoured nets by up to 2 mm, so global placement keeps out of it too.
foreach x $column_x {
    create_blockage -soft -region [list [expr {$x - $macro_halo}] [expr {$upper_y + $macro_height}] \
        [expr {$x + $macro_width + $macro_halo}] [expr {$core_space_y + $core_height}]]
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell \
    -tapcell_master $tap_master \
    -distance       $tap_distance \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo \
    -row_min_width  $row_min_width

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set edge ""
set pin_order [dict create south {} west {}]
set pin_file [open $pin_order_file r]
foreach line [split [read $pin_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^edge (south|west)$} $line -> edge]} {
        continue
    }
    if {$edge eq "" || [$block findBTerm $line] eq "NULL"} {
        error "pin order file: no port for '$line'"
    }
    dict lappend pin_order $edge $line
}
close $pin_file
set listed [concat [dict get $pin_order south] [dict get $pin_order west]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $listed [$bterm getName]] < 0} {
        error "port [$bterm getName] is missing from the pin order file"
    }
}

# South edge pins evenly pitched about the center, west pins within the band
set south_pins  [dict get $pin_order south]
set south_track [[[$db getTech] findLayer $south_pin_layer] getPitchX]
set south_track [expr {$south_track / double($dbu)}]
set south_span  [expr {$core_width - 2 * $south_pin_keepout}]
set south_pitch [snap_down [expr {$south_span / ([llength $south_pins] - 1)}] $south_track]
set south_start [expr {$die_width / 2 - $south_pitch * ([llength $south_pins] - 1) / 2}]
set south_start [expr {[snap $south_start $south_track] + $south_track / 2}]

set west_pins  [dict get $pin_order west]
set west_track [[[$db getTech] findLayer $west_pin_layer] getPitchY]
set west_track [expr {$west_track / double($dbu)}]
set west_span  [expr {$south_band - 2 * $west_pin_keepout}]
set west_pitch [snap_down [expr {$west_span / ([llength $west_pins] - 1)}] $west_track]
set west_pitch [expr {max($west_pitch, $west_pin_tracks * $west_track)}]
set west_length [expr {$west_pitch * ([llength $west_pins] - 1)}]

if {$west_length > $west_span} {
    error "west pins need [microns $west_length] um beside a south band of [microns $west_span] um"
}
set west_start [expr {$core_space_y + $south_band / 2 - $west_length / 2}]
set west_start [expr {[snap $west_start $west_track] + $west_track / 2}]

set index 0
foreach pin $south_pins {
    set x [expr {$south_start + $index * $south_pitch}]
    place_pin -pin_name $pin -layer $south_pin_layer -location [list $x 0] \
        -pin_size [list 0.28 $pin_length] -force_to_die_boundary
    incr index
}
set index 0
foreach pin $west_pins {
    set y [expr {$west_start + $index * $west_pitch}]
    place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 $y] \
        -pin_size [list $pin_length 0.30] -force_to_die_boundary
    incr index
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts $report [format "cell area          %10.0f um2 (%s)" $cell_area $area_source]
puts $report [format "netlist cell area  %10.0f um2" $netlist_area]
puts $report [format "scan flop growth   %10.0f um2" $scan_growth]
puts $report [format "macro area         %10.0f um2" $macro_area]
puts $report [format "core               %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die                %10.3f x %.3f um" $die_width $die_height]
puts $report [format "lane channel       %10.3f um" $lane_width]
puts $report [format "center channel     %10.3f um" $center_width]
puts $report [format "column gap         %10.3f um" $column_gap]
puts $report [format "south band         %10.3f um" $south_band]
puts $report [format "north margin       %10.3f um" [expr {$core_space_y + $core_height - $upper_y - $macro_height}]]
puts $report [format "south pin pitch    %10.3f um from x %.3f" $south_pitch $south_start]
puts $report [format "west pin pitch     %10.3f um from y %.3f to %.3f" $west_pitch $west_start [expr {$west_start + $west_length}]]
close $report
puts [exec cat $reports_dir/floorplan.txt]

write_db  $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
