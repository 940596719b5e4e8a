# ==============================================================================
# image.tcl : layout picture from a placed or routed DEF
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [flow_env FLOW_IMAGE_DEF $results_dir/7_detail_place.def]

# Cells and memories over the supply straps, without tracks and names
set options {}
foreach {control visible} {
    "Nets/Power"                 false
    "Nets/Ground"                false
    "Tracks/Pref"                false
    "Tracks/Non Pref"            false
    "Misc/Instances/Names"       false
    "Misc/Instances/Pins"        false
    "Misc/Instances/Pin Names"   false
    "Instances/Physical/*"       false
    "Layers/met5"                false
} {
    lappend options -display_option [list $control $visible]
}

save_image {*}$options -width [flow_env FLOW_IMAGE_WIDTH 800] [file normalize [flow_env FLOW_IMAGE doc/layout.png]]
