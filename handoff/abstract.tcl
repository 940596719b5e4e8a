# ==============================================================================
# abstract.tcl : LEF abstract and netlists of the hand-off
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set database   $::env(HANDOFF_DB)
set output_dir $::env(HANDOFF_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db  $database

# Every layer in use is blocked over the die, apart from the pins, so that
# the chip router never enters the block on met1 to met4.
write_abstract_lef -bloat_occupied_layers $output_dir/montijo_psp.lef

write_verilog $output_dir/montijo_psp.v
write_verilog -include_pwr_gnd $output_dir/montijo_psp.pg.v

puts "handoff: abstract and netlists from $database"
