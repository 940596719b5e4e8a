# ==============================================================================
# unit_trial.sdc : one pipeline unit alone, for the rank table's trials
# ==============================================================================

# A unit synthesized on its own for the specification's rank table, at the
# pixel clock period of a speed grade (PIX_CLK_PERIOD, 11.111 ns unless set).
# Its inputs come from registers of the unit before it, so they arrive a
# flip-flop's clock-to-output after the edge, and its outputs are register
# outputs or go to the next unit's registers. Not used by the layout.
if {[info exists ::env(PIX_CLK_PERIOD)] && $::env(PIX_CLK_PERIOD) ne ""} {
    set pix_clk_period $::env(PIX_CLK_PERIOD)
} else {
    set pix_clk_period 11.111
}

create_clock -name clk -period $pix_clk_period [get_ports clk]
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set unit_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $unit_inputs
set_input_delay  0.60 -clock clk $unit_inputs
set_output_delay 0.30 -clock clk [all_outputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05
