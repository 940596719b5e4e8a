# ==============================================================================
# load.tcl : libraries, database and constraints of a stage
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# Stages after placement name their corners in stage_corners
if {[info exists stage_corners]} {
    define_corners {*}$stage_corners
    foreach corner $stage_corners {
        read_liberty -corner $corner [dict get $corner_libs $corner]
        read_liberty -corner $corner $sram_lib
    }
} else {
    read_liberty $slow_lib
    read_liberty $sram_lib
}

read_db $results_dir/$stage_input.odb
read_sdc $sdc_file

# Behind the tree the port delays count from the mean clock arrival, which
# the constraints measure when clock_tree_built is set. The scan and test
# enables are freed so that shift paths keep their hold repair.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    foreach port $test_ports {
        unset_case_analysis [get_ports $port]
    }
}

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $reports_dir
