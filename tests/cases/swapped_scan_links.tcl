# ==============================================================================
# swapped_scan_links.tcl : last scan links of chains 0 and 1 exchanged
# ==============================================================================

# tclsh swapped_scan_links.tcl NETLIST
# The scan inputs of the flip-flops that end chains 0 and 1 change places,
# and the netlist is written back in place. Both chains keep their lengths,
# and each ends on the other's last flip-flop.

set netlist_file [lindex $argv 0]
set channel [open $netlist_file]
set netlist [read $channel]
close $channel

proc fail {message} {
    puts stderr "swapped_scan_links: $message"
    exit 1
}

# Instance that drives a net, as {first last master name}
proc driver {net} {
    global netlist
    foreach output {X Y Q} {
        set at [string first ".$output\($net\)" $netlist]
        if {$at >= 0} {
            break
        }
    }
    if {$at < 0} {
        fail "no driver of $net"
    }
    set first [expr {[string last "\n sky130_fd_sc_hd__" $netlist $at] + 1}]
    set last  [expr {[string first ");" $netlist $at] + 1}]
    regexp {^ (sky130_fd_sc_hd__\S+) (\S+)} [string range $netlist $first $last] -> master name
    return [list $first $last $master $name]
}

proc pin_net {first last pin} {
    global netlist
    if {![regexp -indices "\\.$pin\\((\[^()\]*)\\)" [string range $netlist $first $last] -> range]} {
        fail "no pin $pin at character $first"
    }
    return [list [expr {$first + [lindex $range 0]}] [expr {$first + [lindex $range 1]}]]
}

# Last flop of each chain, back from scan_out through buffers and inverters
set links {}
foreach chain {0 1} {
    set net "scan_out\[$chain\]"
    for {set depth 0} {$depth < 16} {incr depth} {
        lassign [driver $net] first last master name
        if {[regexp {__sdf} $master]} {
            break
        }
        if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} $master]} {
            fail "scan_out\[$chain\] reaches $name ($master)"
        }
        lassign [pin_net $first $last A] net_first net_last
        set net [string range $netlist $net_first $net_last]
    }
    if {![regexp {__sdf} $master]} {
        fail "no scan flop behind scan_out\[$chain\]"
    }
    lassign [pin_net $first $last SCD] net_first net_last
    lappend links [list $name $net_first $net_last [string range $netlist $net_first $net_last]]
}

lassign $links link0 link1
lassign $link0 name0 first0 last0 net0
lassign $link1 name1 first1 last1 net1
if {$net0 eq $net1} {
    fail "both chains end on one scan net"
}

# Later range first, so that the earlier one keeps its place
if {$first0 > $first1} {
    set netlist [string replace $netlist $first0 $last0 $net1]
    set netlist [string replace $netlist $first1 $last1 $net0]
} else {
    set netlist [string replace $netlist $first1 $last1 $net0]
    set netlist [string replace $netlist $first0 $last0 $net1]
}

set channel [open $netlist_file w]
puts -nonewline $channel $netlist
close $channel
puts "swapped_scan_links: $name0 (chain 0) now takes [string trim $net1], $name1 (chain 1) takes [string trim $net0]"
