# ==============================================================================
# shift.sdc : scan shift mode constraints of montijo_psp, sky130
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives both clock pins at 25 MHz
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name pclk    -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift holds scan_en and test_mode high, which opens every clock gate and
# takes both resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets high while it shifts, since a reset would
# clear the chains.
set_case_analysis 1 [get_ports pix_rst_n]
set_case_analysis 1 [get_ports presetn]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set clock_ports [get_ports {pix_clk pclk}]
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X $data_inputs

set_load 0.010 [get_ports {s_sample_tready s_coef_tready}]
set_load 0.020 [get_ports m_height_t*]
set_load 0.010 [get_ports {prdata[*] pready pslverr irq}]
set_load 0.010 [get_ports scan_out[*]]

# The macro limits its address and mask pins to 0.04 ns, which no cell can
# drive. The design limit takes its place there and equals the cells' own.
set_max_transition 1.5 [current_design]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, which stands in at every corner. Its
# read arcs, its only delay arcs, are late-derated to the access measured on
# the macro's transistor netlist at ss, 1.60 V, 100 C with 20 fF on each
# read data pin, 3.94 ns, plus 10%: 4.33 ns over the view's fastest arc,
# 0.338 ns, rounded up (Run 036). The 20 fF covers the macro's own wiring
# behind each read data pin, from its extracted layout, with the layout's
# net and pins, which make check-sram-edges holds within it (Run 038). The
# view's sharp read data edge stays, and that check times the macro's own.
# The early side keeps 10% below the typical view.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 12.9 $sram_cells

# ------------------------------------------------------------------------------
# Sample and coefficient streams (pix_clk)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set pixel_outside [at_mean_arrival pix_clk]

set stream_inputs [get_ports {
    s_sample_tdata[*] s_sample_tvalid s_sample_tlast s_sample_tuser
    s_coef_tdata[*]   s_coef_tvalid   s_coef_tlast   s_coef_tuser
}]
set stream_ready  [get_ports {s_sample_tready s_coef_tready}]

set_input_delay  {*}$pixel_outside -max 5.0 $stream_inputs
set_input_delay  {*}$pixel_outside -min 0.0 $stream_inputs
set_output_delay {*}$pixel_outside -max 5.0 $stream_ready
set_output_delay {*}$pixel_outside -min 0.0 $stream_ready

# ------------------------------------------------------------------------------
# Height stream (pix_clk)
# ------------------------------------------------------------------------------

set height_outputs [get_ports {m_height_tdata[*] m_height_tvalid m_height_tlast m_height_tuser}]
set height_ready   [get_ports m_height_tready]

set_output_delay {*}$pixel_outside -max 6.0 $height_outputs
set_output_delay {*}$pixel_outside -min 0.0 $height_outputs
set_input_delay  {*}$pixel_outside -max 6.0 $height_ready
set_input_delay  {*}$pixel_outside -min 0.0 $height_ready

# ------------------------------------------------------------------------------
# APB (pclk)
# ------------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]

set_input_delay  {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay  {*}$apb_outside -min  0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min  0.0 $apb_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chains 0 to 6 hold pix_clk flip-flops and chain 7 the pclk ones
set pixel_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_scan_in    [get_ports scan_in[7]]
set apb_scan_out   [get_ports scan_out[7]]

set_input_delay  {*}$pixel_outside -max 10.0 $pixel_scan_in
set_input_delay  {*}$pixel_outside -min  0.0 $pixel_scan_in
set_output_delay {*}$pixel_outside -max 10.0 $pixel_scan_out
set_output_delay {*}$pixel_outside -min  0.0 $pixel_scan_out
set_input_delay  {*}$apb_outside   -max 10.0 $apb_scan_in
set_input_delay  {*}$apb_outside   -min  0.0 $apb_scan_in
set_output_delay {*}$apb_outside   -max 10.0 $apb_scan_out
set_output_delay {*}$apb_outside   -min  0.0 $apb_scan_out

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# No chain crosses clocks, and the tester gives the two clock pins no fixed
# phase. The functional crossings keep the bound and hold exception that
# they have in functional mode, one pixel period of the grade.
if {[info exists ::env(PIX_CLK_PERIOD)] && $::env(PIX_CLK_PERIOD) ne ""} {
    set pix_clk_period $::env(PIX_CLK_PERIOD)
} elseif {[info exists ::PIX_CLK_PERIOD]} {
    set pix_clk_period $::PIX_CLK_PERIOD
} else {
    set pix_clk_period 11.111
}
if {![string is double -strict $pix_clk_period] || $pix_clk_period < 11.111 || $pix_clk_period > 12.5} {
    error "shift.sdc: pixel clock period $pix_clk_period ns is not a grade between 11.111 and 12.5 ns"
}
set_max_delay $pix_clk_period -ignore_clock_latency -from [get_clocks pclk]    -to [get_clocks pix_clk]
set_max_delay $pix_clk_period -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk]    -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks pclk]
