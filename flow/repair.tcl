# ==============================================================================
# repair.tcl : slew, load and fanout repair after placement
# ==============================================================================

set stage_input 5_scan_stitch
source [file join [file dirname [info script]] load.tcl]

# One tie cell beside each constant pin, so that no tie net crosses the block
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# The functional constraints hold scan_en by case analysis, which would leave
# its thousands of scan enable loads unbuffered, so repair sees it free.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
source $flow_dir/supply.tcl

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $results_dir/6_repair.odb
write_def $results_dir/6_repair.def
