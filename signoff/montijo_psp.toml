# ==============================================================================
# montijo_psp.toml : sign-off configuration of the sky130 engine
# ==============================================================================

include = "signoff/montijo_psp.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/montijo_psp.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# The kit's density rules run with the rest of DRC. The block has no metal
# fill, and its abstract covers met1 to met4, so no fill of the chip's can
# reach inside it.
[decks]
density = true

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# Built inputs are held with -o. Sources checked out after the build would
# otherwise have make lay out, synthesize and prove the design again.

[[fault]]
name    = "swapped_height_pins"
patch   = "tests/cases/swapped_height_pins.patch"
command = "make -o build/flow/7_detail_place.odb check-floorplan"
says    = "FAIL  south pins"
needs   = ["build/flow/7_detail_place.def"]

[[fault]]
name    = "memory_clock_on_root"
build   = "make -f tests/cases/memory_clock_on_root.mk memory-clock-on-root"
command = "make -o build/flow/final.odb -o build/flow/final.def check-clocks"
says    = "0.50   FAIL"
needs   = ["build/flow/final.odb", "build/flow/final.def"]

[[fault]]
name    = "swapped_scan_links"
build   = "tclsh tests/cases/swapped_scan_links.tcl build/flow/final.v"
command = "make -o build/flow/final.odb -o build/flow/final.v scan-shift CHECK_NETLIST=build/flow/final.v"
says    = "bits wrong at scan_out"
needs   = ["build/flow/final.v"]

[[fault]]
name    = "sequencer_state_unreset"
patch   = "tests/cases/sequencer_state_unreset.patch"
command = "make reset-x"
says    = "s_sample_tready is unknown"

[[fault]]
name    = "tied_height_bit"
build   = "tclsh tests/cases/tied_height_bit.tcl build/ihp/montijo_psp.v"
command = "make -o build/flow/final.odb -o build/ihp/montijo_psp.v -o build/ihp/equiv/pass ihp-compare CHECK_NETLIST=build/flow/final.v"
says    = "cycles differ on the height stream"
needs   = ["build/flow/final.v", "build/ihp/montijo_psp.v", "build/ihp/equiv/in/montijo_psp.v"]

# The bench's hold on STATUS.RUNNING through the fillers of a line abandoned
# in pass 31 (Interface, Section 3.2)
[[fault]]
name  = "running_ends_before_fillers"
patch = "tests/cases/running_ends_before_fillers.patch"
fails = "bench"

[[fault]]
name    = "memory_gate_area_overstated"
patch   = "tests/cases/memory_gate_area_overstated.patch"
command = "make check-memory-gates"
says    = "inputs have less gate area than the abstract's"
