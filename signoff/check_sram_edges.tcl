# ==============================================================================
# check_sram_edges.tcl : memory reads with the macro's own read data edge
# ==============================================================================
#
# The macro's only view gives its read data pins a sharp edge, and the
# sign-off times the capture registers with that edge. The macro's netlist
# raises those pins far more slowly, and a slow edge raises the setup time of
# the capture registers and the delay of any gate on the way. The sign-off
# takes no assigned transition, so this script times the routed layout a
# second way, from the macro's netlist simulated at the slow corner with a
# given load on each read data pin of each port: the read arcs derated to the
# slower port's access at the pin's 50% point, and each port's 20% to 80%
# transition assigned at its read data pins in use, both with the margin
# given. Every read must keep a setup slack of zero or more, every read data
# pin in use must have a timed path, and the load that each pin drives in
# the layout, with the macro's own wiring behind the pin, must not exceed the
# load simulated for its port.
#
# Run by the layout tool, with the environment:
#   EDGE_DB          routed database
#   EDGE_SPEF        slow-corner parasitics of that layout
#   EDGE_SDC         functional constraints (PIX_CLK_PERIOD sets their grade)
#   EDGE_PORT0       port 0: access to the 50% point (ns), transition from
#   EDGE_PORT1       20% to 80% (ns), simulated load (fF) and the macro's own
#                    wiring behind the pin (fF), from the falling clock edge
#   EDGE_MARGIN      factor on the access and the transition
#   EDGE_FASTEST_NS  the view's fastest read arc, which the derate scales
#   EDGE_PINS        read data pins in use
#   FLOW_KIT         folder of the memory's run-time view (build/flow/kit)

foreach name {EDGE_DB EDGE_SPEF EDGE_SDC EDGE_PORT0 EDGE_PORT1 EDGE_MARGIN
              EDGE_FASTEST_NS EDGE_PINS FLOW_KIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL sram edges: $name is not set"
        exit 1
    }
}
foreach name {EDGE_DB EDGE_SPEF EDGE_SDC} {
    if {![file exists $::env($name)]} {
        puts "FAIL sram edges: no file $::env($name)"
        exit 1
    }
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(FLOW_KIT)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db   $::env(EDGE_DB)
set clock_tree_built 1
read_sdc  $::env(EDGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(EDGE_SPEF)

set margin     $::env(EDGE_MARGIN)
set access_ns  0.0
foreach port {0 1} {
    set figures $::env(EDGE_PORT$port)
    if {[llength $figures] != 4} {
        puts "FAIL sram edges: EDGE_PORT$port holds [llength $figures] figures where 4 are expected"
        exit 1
    }
    foreach figure $figures {
        if {![string is double -strict $figure] || $figure < 0} {
            puts "FAIL sram edges: EDGE_PORT$port holds '$figure', which is no number of zero or more"
            exit 1
        }
    }
    lassign $figures port_access($port) port_slew($port) port_load($port) port_wiring($port)
    # The wiring may be zero, for a netlist that holds it already
    if {$port_access($port) == 0 || $port_slew($port) == 0 || $port_load($port) == 0} {
        puts "FAIL sram edges: EDGE_PORT$port gives no access, transition or load"
        exit 1
    }
    set access_ns [expr {max($access_ns, $port_access($port) * $margin)}]
}
set derate     [expr {$access_ns / $::env(EDGE_FASTEST_NS)}]
set period_ns  [expr {[[get_clocks pix_clk] period] * 1e9}]
set corner     [sta::cmd_corner]

set memories [get_cells -hier -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
if {[llength $memories] != 8} {
    puts "FAIL sram edges: [llength $memories] memories where 8 are placed"
    exit 1
}
set pins {}
set heavy 0
foreach port {0 1} {
    set port_pins($port) {}
    set port_most($port) {0.0 none}
}
foreach memory $memories {
    foreach port {0 1} {
        foreach pin [get_pins [get_full_name $memory]/dout$port*] {
            set net [get_nets -of_objects $pin]
            if {[llength $net] != 1 || [llength [get_pins -of_objects $net]] < 2} {
                continue
            }
            lappend pins $pin
            lappend port_pins($port) $pin
            # Wire and pins of the layout's net, with the macro's own wiring
            set load_ff [expr {[$net capacitance $corner max] * 1e15 + $port_wiring($port)}]
            if {$load_ff > [lindex $port_most($port) 0]} {
                set port_most($port) [list $load_ff [get_full_name $pin]]
            }
            if {$load_ff > $port_load($port)} {
                incr heavy
                puts [format "heavy %-40s %.2f fF over the %.2f fF simulated" \
                    [get_full_name $pin] $load_ff $port_load($port)]
            }
        }
    }
}
if {[llength $pins] != $::env(EDGE_PINS)} {
    puts "FAIL sram edges: [llength $pins] read data pins in use where $::env(EDGE_PINS) are expected"
    exit 1
}

# Worst setup slack through each read data pin, with the analysis as it stands
proc read_slacks {pins} {
    set result {}
    foreach pin $pins {
        set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
        if {[llength $paths] != 1} {
            puts "FAIL sram edges: [llength $paths] timed paths through [get_full_name $pin]"
            exit 1
        }
        lappend result [list [get_property [lindex $paths 0] slack] [get_full_name $pin]]
    }
    return [lsort -real -index 0 $result]
}

set as_signed [read_slacks $pins]

set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay $derate $sram_cells
foreach port {0 1} {
    set_assigned_transition [expr {$port_slew($port) * $margin}] $port_pins($port)
}
set with_edge [read_slacks $pins]

set negative 0
foreach entry $with_edge {
    if {[lindex $entry 0] < 0} {
        incr negative
    }
}
puts [format "sram edges: %s, pixel period %.3f ns, %d read data pins" \
    [file tail $::env(EDGE_SDC)] $period_ns [llength $pins]]
puts [format "sram edges: constraints as written: worst read slack %.3f ns at %s" \
    {*}[lindex $as_signed 0]]
foreach port {0 1} {
    puts [format "sram edges: port %d: %d pins, most load %.2f fF at %s (simulated %.2f fF), transition %.3f ns" \
        $port [llength $port_pins($port)] {*}$port_most($port) $port_load($port) \
        [expr {$port_slew($port) * $margin}]]
}
puts [format "sram edges: access %.3f ns (derate %.2f): worst read slack %.3f ns at %s" \
    $access_ns $derate {*}[lindex $with_edge 0]]
foreach entry [lrange $with_edge 0 4] {
    puts [format "  %8.3f  %s" {*}$entry]
}
if {$heavy > 0} {
    puts "FAIL sram edges: $heavy read data pins drive more than their port's simulated load"
}
if {$negative > 0} {
    puts "FAIL sram edges: $negative reads have negative slack with the macro's own edge"
}
if {$heavy > 0 || $negative > 0} {
    exit 1
}
puts "PASS sram edges"
