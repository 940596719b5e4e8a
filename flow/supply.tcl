# ==============================================================================
# supply.tcl : supply connections of cells and memories
# ==============================================================================

add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $power_net  -inst_pattern {.*u_macro} -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern {.*u_macro} -pin_pattern {^vssd1$}
global_connect
