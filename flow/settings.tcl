# ==============================================================================
# settings.tcl : layout settings of montijo_psp by stage
# ==============================================================================

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

set design_name     montijo_psp
set flow_dir        [file dirname [file normalize [info script]]]
set platform_dir    [flow_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd]
set results_dir     [flow_env FLOW_RESULTS build/flow]
set kit_dir         [flow_env FLOW_KIT $results_dir/kit]
set reports_dir     $results_dir/reports

set tech_lef        $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef        $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lef        $kit_dir/sky130_sram_1kbyte_1rw1r_32x256_8.lef
set cell_lib_dir    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib        $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib        $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_lib        $kit_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set netlist         [flow_env FLOW_NETLIST build/synth/montijo_psp.v]
set sdc_file        [flow_env FLOW_SDC constraints/func.sdc]
set pin_order_file  $flow_dir/montijo_psp.pins

set_thread_count    [flow_env FLOW_THREADS 6]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Placement is timed at the slow corner alone. From the clock tree on, the
# fast corner joins it for hold, with the memory's typical view in both.
set slow_corner     ss_100C_1v60
set fast_corner     ff_n40C_1v95
set corner_libs     [dict create $slow_corner $slow_lib $fast_corner $fast_lib]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Cell area that sizes the outline. Until RTL freeze it was measured from the
# netlist, with 4.5 % for repair, tie cells and sizing in placement; the
# outline is now frozen at the figure of the layout at RTL freeze, which
# the sign-off command passed.
set planned_cell_area   [flow_env FLOW_CELL_AREA 276389]
set placement_growth    1.045
set target_utilization  0.45
set utilization_margin  0.025
set aspect_ratio        1.6
set core_space_x        5.06
set core_space_y        5.44
set site_name           unithd
set row_height          2.72
set site_width          0.46

set sram_master         sky130_sram_1kbyte_1rw1r_32x256_8

# The lane channels carry more memory pins than the center channel and were
# the most congested at the first global route, so the width left beside the
# columns is split 118 to 100 between a lane channel and the center one.
# The outer columns stand flush with the core's east and west edges. The
# margins beside them were nearly idle, and their width serves the channels.
set north_margin        20.0
set outer_margin        0.0
set lane_channel        118.0
set center_channel      100.0
set column_gap_min      30.0
set channel_min         60.0
set south_band_min      120.0

# Columns west to east: lane, position, memories top and bottom, orientation
set macro_columns {
    {0 outer {cf pm} R90}
    {0 inner {wh sc} R270}
    {1 inner {wh sc} MYR90}
    {1 outer {cf pm} MXR90}
}

set macro_halo          4.0
set mouth_depth         25.0

set tap_master          sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance        14
set row_min_width       14.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set south_pin_layer     met2
set west_pin_layer      met3
set south_pin_keepout   40.0
# The west group fits beside the south band at two tracks a pin with only
# 3 um at each end, since the outer column now reaches the core edge.
set west_pin_keepout    3.0
set west_pin_tracks     2
set pin_length          1.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set power_net           VPWR
set ground_net          VGND
set rail_width          0.48
set core_strap_width    1.60
set core_strap_pitch    27.14
set core_strap_offset   13.57
set top_strap_width     1.74
set top_strap_spacing   1.66
set top_strap_pitch     51.0
set macro_grid_halo     2.0

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set signal_layers       met1-met4
set clock_layers        met3-met4
set top_signal_layer    met4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density       0.62
set scan_chain_count    8
set pclk_chain          7
set scan_enable_port    scan_en
# and2_0 beside several other cells breaks npc.2 in the kit's DRC deck
set dont_use_cells      {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
                         sky130_fd_sc_hd__and2_0}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# One group can build a typical fix of a few gates and a register. Each cell
# is spare_<group>_<name>, and the two rows are filled west to east.
set spare_cells {
    inv_a    sky130_fd_sc_hd__inv_2
    inv_b    sky130_fd_sc_hd__inv_2
    nand2_a  sky130_fd_sc_hd__nand2_2
    nand2_b  sky130_fd_sc_hd__nand2_2
    nor2_a   sky130_fd_sc_hd__nor2_2
    nor2_b   sky130_fd_sc_hd__nor2_2
    a21oi    sky130_fd_sc_hd__a21oi_2
    o21ai    sky130_fd_sc_hd__o21ai_2
    mux2     sky130_fd_sc_hd__mux2_2
    xor2     sky130_fd_sc_hd__xor2_2
    buf      sky130_fd_sc_hd__buf_4
    dfrtp    sky130_fd_sc_hd__dfrtp_2
    diode_a  sky130_fd_sc_hd__diode_2
    diode_b  sky130_fd_sc_hd__diode_2
    tie      sky130_fd_sc_hd__conb_1
}
set spare_rows {
    {inv_a tie inv_b nand2_a nand2_b nor2_a nor2_b a21oi diode_a}
    {o21ai mux2 xor2 buf dfrtp diode_b}
}
set spare_tie_pin LO

# Groups for each unit, beside the registers that a fix would touch, as
# {name groups register patterns}. The groups of a unit split its registers
# into equal shares along the longer side of their box.
set spare_units {
    regs          1 {u_regs.*}
    crossings     1 {u_config_crossing.* u_*_error_crossing.* u_line_done_crossing.* u_sync_*}
    seq           2 {u_seq.*}
    lane0_acc     1 {u_lane0.u_acc.*}
    lane0_atan    3 {u_lane0.u_atan.*}
    lane0_unwrap  2 {u_lane0.u_unwrap.*}
    lane0_height  2 {u_lane0.u_height.*}
    lane0_fusion  2 {u_lane0.u_fusion.*}
    lane0_cf      1 {u_lane0.u_cf_mem.u_capture.*}
    lane0_pm      1 {u_lane0.u_pm_mem.u_capture.*}
    lane0_sc      1 {u_lane0.u_sc_mem.u_capture.*}
    lane0_wh      1 {u_lane0.u_wh_mem.u_capture.*}
    lane1_acc     1 {u_lane1.u_acc.*}
    lane1_atan    3 {u_lane1.u_atan.*}
    lane1_unwrap  2 {u_lane1.u_unwrap.*}
    lane1_height  2 {u_lane1.u_height.*}
    lane1_fusion  2 {u_lane1.u_fusion.*}
    lane1_cf      1 {u_lane1.u_cf_mem.u_capture.*}
    lane1_pm      1 {u_lane1.u_pm_mem.u_capture.*}
    lane1_sc      1 {u_lane1.u_sc_mem.u_capture.*}
    lane1_wh      1 {u_lane1.u_wh_mem.u_capture.*}
}

# Groups keep this far from every placement blockage (channel mouths, column
# gaps, north margin) and memory halo, and are sought within the radius of
# their registers. Cells under a group are pushed aside by legalization, so
# a place is scored by its distance plus the cell area that it covers.
set spare_keepout       10.0
set spare_radius        150.0
set spare_step          4.6
set spare_cover_weight  0.5

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_root_cell     sky130_fd_sc_hd__clkbuf_16
set clock_tree_cells    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set test_ports          {scan_en test_mode}

# A memory clock may lead its capture registers by this much, within the
# model's output hold of 1 ns after the rising edge, which its view omits.
set sram_clock_lead_max 0.5

# The tree's balance aims within pad_tolerance at the slow corner, with
# delay chains in rising order, about 0.1 to 0.15 ns apart
set pad_tolerance       0.05
set pad_chains {
    {sky130_fd_sc_hd__clkbuf_1}
    {sky130_fd_sc_hd__clkdlybuf4s15_1}
    {sky130_fd_sc_hd__clkdlybuf4s25_1}
    {sky130_fd_sc_hd__clkbuf_1         sky130_fd_sc_hd__clkdlybuf4s15_1}
    {sky130_fd_sc_hd__clkbuf_1         sky130_fd_sc_hd__clkdlybuf4s25_1}
    {sky130_fd_sc_hd__clkdlybuf4s15_1  sky130_fd_sc_hd__clkdlybuf4s15_1}
    {sky130_fd_sc_hd__clkdlybuf4s50_1}
    {sky130_fd_sc_hd__clkdlybuf4s25_1  sky130_fd_sc_hd__clkdlybuf4s25_1}
    {sky130_fd_sc_hd__clkbuf_1         sky130_fd_sc_hd__clkdlybuf4s50_1}
    {sky130_fd_sc_hd__clkdlybuf4s15_1  sky130_fd_sc_hd__clkdlybuf4s50_1}
    {sky130_fd_sc_hd__clkdlybuf4s25_1  sky130_fd_sc_hd__clkdlybuf4s50_1}
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

set setup_margin        0.10
set hold_margin         0.10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set antenna_diode       sky130_fd_sc_hd__diode_2
set antenna_margin      30
set route_end_iteration 64
set eco_rounds          3

# ------------------------------------------------------------------------------
# Fill and extraction
# ------------------------------------------------------------------------------

# Plain fill cells only: they carry no metal beyond the rails, so they can
# go in after detailed routing without touching a wire.
set fill_cells          {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set rc_rules_dir        $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rc_rules     [dict create \
    ss_100C_1v60 $rc_rules_dir/rules.openrcx.sky130A.max.calibre \
    tt_025C_1v80 $rc_rules_dir/rules.openrcx.sky130A.nom.calibre \
    ff_n40C_1v95 $rc_rules_dir/rules.openrcx.sky130A.min.calibre]
