# ==============================================================================
# montijo_psp.common.toml : sign-off settings shared by the engine's variants
# ==============================================================================

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's density rules run with the rest of DRC. The block has no metal
# fill, and its abstract covers met1 to met4, so no fill of the chip's can
# reach inside it.
[decks]
density = true

# The modes, with the pixel clock period of each speed grade, and the power
# goals of each grade stand in the grade's own configuration.

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The layout's copy of the abstract adds a gate area to each input, which the
# kit's leaves out, so that the antenna check covers the memory inputs
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the typical view limits these pins to 0.04 ns, which no cell drives, so the SDC's design limit holds them"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]",
          "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register holds write data above bit 19, the top of WEIGHT"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the eight chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n", "presetn"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released by a two-stage reset synchronizer in each clock that they clear"

# ------------------------------------------------------------------------------
# Configuration, pclk to pix_clk
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_crossing.request_q"]
reason = "the configuration request toggle, which flips one pclk cycle after the held data is loaded"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing.held_enable_q", "u_config_crossing.held_ratio_q", "u_config_crossing.held_weight_q"]
reason = "CTRL, RATIO and WEIGHT are held in pclk registers until acknowledged, and the pixel copies load behind a clock gate that the synchronized request opens"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_crossing.acknowledge_q", "u_config_crossing.need_q"]
reason = "the acknowledge toggle and the configuration need level, from pix_clk back to pclk"

# ------------------------------------------------------------------------------
# Events and status, pix_clk to pclk
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_line_done_crossing.toggle_q", "u_sample_error_crossing.toggle_q", "u_coef_error_crossing.toggle_q"]
reason = "event toggles of line done, sample error and coefficient error, each flipped only after the previous one is acknowledged"

[[crossing]]
scheme = "synchroniser"
from   = ["u_line_done_crossing.seen_q", "u_sample_error_crossing.seen_q", "u_coef_error_crossing.seen_q"]
reason = "acknowledges of the event toggles, from pclk back to pix_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_seq.state_q[1]", "u_sync_pix_reset.second_q"]
reason = "the running and pixel reset status levels, read in STATUS"

# ------------------------------------------------------------------------------
# Supply
# ------------------------------------------------------------------------------

# The SoC grid's drop up to the met5 straps adds to the block's, so the block
# takes 0.1% of the 3% on each rail and leaves the rest to the chip.
[[goal]]
figure = "ir_drop_pct"
max    = 0.1
