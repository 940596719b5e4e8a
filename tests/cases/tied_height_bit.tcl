# ==============================================================================
# tied_height_bit.tcl : one height output bit tied to 0
# ==============================================================================

# tclsh tied_height_bit.tcl NETLIST [BIT]
# The port m_height_tdata[BIT] is tied to 0 in the top module, and the
# register and logic that drove it keep a net of their own. The netlist is
# written back in place.

lassign $argv netlist_file bit
if {$bit eq ""} {
    set bit 27
}

set channel [open $netlist_file]
set netlist [read $channel]
close $channel

set start [string first "\nmodule montijo_psp(" $netlist]
set end   [string first "\nendmodule" $netlist $start]
if {$start < 0 || $end < 0} {
    puts stderr "tied_height_bit: no top module montijo_psp in $netlist_file"
    exit 1
}
set top [string range $netlist $start $end]

set port "(m_height_tdata\[$bit\])"
set pins [regexp -all -- "***=$port" $top]
if {$pins == 0} {
    puts stderr "tied_height_bit: no cell pin on m_height_tdata\[$bit\]"
    exit 1
}

# The new net is declared just after the port list
set top [string map [list $port "(untied_height_bit)"] $top]
set header [expr {[string first ";\n" $top] + 1}]
set top [string replace $top $header $header "\n  wire untied_height_bit;\n"]
append top "  assign m_height_tdata\[$bit\] = 1'b0;\n"
set netlist [string replace $netlist $start $end $top]

set channel [open $netlist_file w]
puts -nonewline $channel $netlist
close $channel
puts "tied_height_bit: m_height_tdata\[$bit\] tied to 0, $pins cell pins moved to untied_height_bit"
