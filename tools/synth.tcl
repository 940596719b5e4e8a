# ==============================================================================
# synth.tcl : gatesyn synthesis of montijo_psp on sky130 or IHP
# ==============================================================================

# gatesyn tools/synth.tcl KIT OUT_DIR [ATAN_ITERATIONS] [THREADS] [TOP]
lassign $argv kit out_dir atan_iterations threads top
if {$kit ni {sky130 ihp} || $out_dir eq ""} {
    error "synth.tcl: give the kit (sky130 or ihp) and the output folder"
}
if {$atan_iterations eq ""} { set atan_iterations 16 }
if {$threads eq ""}         { set threads 4 }
if {$top eq ""}             { set top montijo_psp }
file mkdir $out_dir

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set pdk $::env(PDK_ROOT)

if {$kit eq "sky130"} {
    set cell_dir  $pdk/sky130A/libs.ref/sky130_fd_sc_hd
    set sram_dir  $pdk/sky130A/libs.ref/sky130_sram_macros
    set sram      sky130_sram_1kbyte_1rw1r_32x256_8
    set cell_lib  $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    set sram_lib  $sram_dir/lib/${sram}_TT_1p8V_25C.lib
    set tech_lef  $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
    set cell_lef  $cell_dir/lef/sky130_fd_sc_hd.lef
    set sram_lef  $sram_dir/lef/$sram.lef
    set sdc_file  constraints/func.sdc
    # and2_0 beside several other cells breaks the nitride poly cut spacing
    # (npc.2), which the kit's DRC deck finds and the router does not
    set dont_use  {
        sky130_fd_sc_hd__probe_p_*
        sky130_fd_sc_hd__probec_p_*
        sky130_fd_sc_hd__lpflow_*
        sky130_fd_sc_hd__and2_0
    }
} else {
    set cell_dir  $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
    set sram_dir  $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
    set sram      RM_IHPSG13_2P_256x32_c2_bm_bist
    set cell_lib  $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_lib  $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    set tech_lef  $cell_dir/lef/sg13g2_tech.lef
    set cell_lef  $cell_dir/lef/sg13g2_stdcell.lef
    set sram_lef  $sram_dir/lef/$sram.lef
    set sdc_file  constraints/ihp/func.sdc
    set dont_use  {
        sg13g2_lgcp_1
        sg13g2_sighold
        sg13g2_dfrbp_2
    }
}

# The first library sets the units, so the macro's comes last
read_liberty $cell_lib
read_liberty $sram_lib
set_dont_use $dont_use

# Wires come from the technology, not from a wire-load model
read_lef -tech $tech_lef
read_lef -library [list $cell_lef $sram_lef]

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Registers keep their names, polarity and count from the RTL, so that the
# sign-off comparison with the RTL can pair every flip-flop. Constant and
# equal registers stay too, at a few percent of area.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set sources [concat [lsort [glob rtl/*.sv]] [lsort [glob rtl/$kit/*.sv]]]

if {$top eq "montijo_psp"} {
    read_rtl -top $top -parameter ATAN_ITERATIONS=$atan_iterations $sources
} else {
    read_rtl -top $top $sources
}

# A unit synthesized alone for a trial takes the unit constraints
if {$top ne "montijo_psp"} {
    set sdc_file constraints/unit_trial.sdc
}
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis aims at a late derate 5% beyond the constraints' own, which
# leaves room for placement, scan and the clock tree. The reports below are
# timed at the constraints' derate again.
set_timing_derate -late 1.10

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
set_timing_derate -late 1.05

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results                         > $out_dir/results.txt
report_cell_usage                      > $out_dir/cells.txt
report_design_area                     > $out_dir/area.txt
report_checks -path_count 20           > $out_dir/paths.txt
report_estimate -path_count 4          > $out_dir/estimate.txt
report_check_types -violators          > $out_dir/electrical.txt
report_self_check                      > $out_dir/self_check.txt

# ------------------------------------------------------------------------------
# Netlist and reference
# ------------------------------------------------------------------------------

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
