# ==============================================================================
# pdn.tcl : power grid and memory supply connections
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $results_dir/2_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

source $flow_dir/supply.tcl

# ------------------------------------------------------------------------------
# Memory ring stripes
# ------------------------------------------------------------------------------

# A turned memory's met4 ring stripes run east to west, parallel to met5,
# and only a via from met5 reaches them. The lower vssd1 and vccd1 stripes
# of every memory must therefore lie exactly under one VGND and VPWR pair,
# so the strap offset, which places a strap's center line, is taken from
# the placed memories.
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

proc lowest_stripe {inst pin layer} {
    set lowest {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} {
                continue
            }
            lassign [placed_box $inst $box] x0 y0 x1 y1
            if {$x1 - $x0 > $y1 - $y0 && ($lowest eq {} || $y0 < [lindex $lowest 1])} {
                set lowest [list $x0 $y0 $x1 $y1]
            }
        }
    }
    if {$lowest eq {}} {
        error "[$inst getName]: no east-west $layer stripe on $pin"
    }
    return $lowest
}

set pitch_dbu   [expr {round($top_strap_pitch * $dbu)}]
set width_dbu   [expr {round($top_strap_width * $dbu)}]
set spacing_dbu [expr {round($top_strap_spacing * $dbu)}]
set memories    {}
set offsets     {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set ground_stripe [lowest_stripe $inst vssd1 met4]
    set power_stripe  [lowest_stripe $inst vccd1 met4]
    set ground_width  [expr {[lindex $ground_stripe 3] - [lindex $ground_stripe 1]}]
    set power_width   [expr {[lindex $power_stripe 3] - [lindex $power_stripe 1]}]
    set stripe_gap    [expr {[lindex $power_stripe 1] - [lindex $ground_stripe 3]}]
    if {$ground_width != $width_dbu || $power_width != $width_dbu || $stripe_gap != $spacing_dbu} {
        error "[$inst getName]: ring stripes $ground_width and $power_width wide, $stripe_gap apart"
    }
    lappend memories $inst $ground_stripe $power_stripe
    set ground_center [expr {([lindex $ground_stripe 1] + [lindex $ground_stripe 3]) / 2}]
    lappend offsets [expr {($ground_center - [$core yMin]) % $pitch_dbu}]
}
set offsets [lsort -unique $offsets]
if {[llength $offsets] != 1} {
    error "memories need different strap offsets: $offsets"
}
set top_strap_offset [expr {[lindex $offsets 0] / double($dbu)}]
puts "met5 strap offset [format %.3f $top_strap_offset] um, pitch $top_strap_pitch um"

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

set_voltage_domain -name CORE -power $power_net -ground $ground_net

define_pdn_grid -name core_grid -voltage_domains CORE -pins met5 -starts_with GROUND
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $core_strap_width \
    -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core_grid -layer met5 -width $top_strap_width \
    -spacing $top_strap_spacing -pitch $top_strap_pitch -offset $top_strap_offset \
    -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ------------------------------------------------------------------------------
# Memory grid
# ------------------------------------------------------------------------------

define_pdn_grid -name memory_grid -voltage_domains CORE -macro -cells $sram_master \
    -halo $macro_grid_halo -grid_over_boundary
add_pdn_connect -grid memory_grid -layers {met4 met5}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Count the met4 to met5 cuts on each memory's lower stripes
proc via4_count {net stripe} {
    lassign $stripe x0 y0 x1 y1
    set count 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set cuts 1
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
                if {[$via hasParams]} {
                    set params [$via getViaParams]
                    set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
                }
            }
            if {[[$via getBottomLayer] getName] ne "met4"} {
                continue
            }
            if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
                incr count $cuts
            }
        }
    }
    return $count
}

set power  [$block findNet $power_net]
set ground [$block findNet $ground_net]
set unjoined 0
file mkdir $reports_dir
set report [open $reports_dir/memory_supply.txt w]
foreach {inst ground_stripe power_stripe} $memories {
    set ground_vias [via4_count $ground $ground_stripe]
    set power_vias  [via4_count $power $power_stripe]
    puts $report [format "%-28s vssd1 %4d via4 cuts  vccd1 %4d via4 cuts" [$inst getName] $ground_vias $power_vias]
    if {$ground_vias == 0 || $power_vias == 0} {
        incr unjoined
    }
}
close $report
puts [exec cat $reports_dir/memory_supply.txt]

check_power_grid -net $power_net  -error_file $reports_dir/grid_$power_net.rpt
check_power_grid -net $ground_net -error_file $reports_dir/grid_$ground_net.rpt
if {$unjoined > 0} {
    error "$unjoined memories have a ring stripe without a via to met5"
}

write_db  $results_dir/3_pdn.odb
write_def $results_dir/3_pdn.def
