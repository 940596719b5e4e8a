# ==============================================================================
# sram_extract.tcl : capacitance extraction of the SRAM macro layout
# ==============================================================================
#
# usage: magic -dnull -noconsole -rcfile $PDK_ROOT/sky130A/libs.tech/magic/sky130A.magicrc \
#            signoff/sram_extract.tcl OUTDIR

set macro sky130_sram_1kbyte_1rw1r_32x256_8
set outdir [file normalize [lindex $argv end]]
file mkdir $outdir
cd $outdir

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The layout is flattened first. Hierarchical extraction spent over an hour joining
# the nets of the abutting bit cells in the array.
addpath $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/mag
load $macro -dereference
flatten ${macro}_flat
load ${macro}_flat
select top cell

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

extract path $outdir
extract do capacitance
extract do coupling
extract no resistance
extract all

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

ext2spice lvs
ext2spice format ngspice
ext2spice cthresh 0
ext2spice -p $outdir -o $outdir/${macro}_flat.spice ${macro}_flat

# The netlist keeps the macro's own subcircuit name.
set source [open $outdir/${macro}_flat.spice]
set target [open $outdir/$macro.spice w]
while {[gets $source line] >= 0} {
    if {[string match -nocase ".subckt ${macro}_flat *" $line]} {
        set line ".subckt $macro [string range $line [string length ".subckt ${macro}_flat "] end]"
    }
    puts $target $line
}
close $source
close $target
quit -noprompt
