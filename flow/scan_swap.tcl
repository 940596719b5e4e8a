# ==============================================================================
# scan_swap.tcl : scan flops in place of plain flops
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $results_dir/1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan enable net
# ------------------------------------------------------------------------------

set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    error "no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The twins have the same pins plus SCD and SCE, so each flop is rebuilt
# under its own name with its nets. SCD stays open until the chains are
# stitched after the first global placement.
set swapped 0
set plain   {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[rsx]tp_[124])$} $master_name -> flop]} {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match *clkp* $master_name]} {
            lappend plain "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    incr swapped
}

puts "scan flops swapped in: $swapped"
if {[llength $plain] > 0} {
    puts "registers without a scan twin: [llength $plain]"
    foreach entry $plain {
        puts "  $entry"
    }
    error "every register must be on a chain"
}

write_db  $results_dir/2_scan.odb
write_def $results_dir/2_scan.def
