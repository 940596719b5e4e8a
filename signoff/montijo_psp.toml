# ==============================================================================
# montijo_psp.toml : sign-off configuration of the sky130 engine, 80 MHz grade
# ==============================================================================

# The layout is closed at the 90 MHz grade (montijo_psp_90.toml). This
# configuration signs the same layout and database off at the requirements'
# 80 MHz, and differs from that one only in the pixel clock period, the
# power goals and the planted faults, which run here (two of them, on the
# line-done event path, at both grades).

include = ["signoff/montijo_psp.limits.toml", "signoff/montijo_psp.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/montijo_psp.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes of the 80 MHz grade
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { PIX_CLK_PERIOD = "12.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { PIX_CLK_PERIOD = "12.5" }

# ------------------------------------------------------------------------------
# Power goals of the 80 MHz grade
# ------------------------------------------------------------------------------

# At tt on the sustained workload. The macro figure holds the 4 mW a macro
# that the limits add (32.0 mW) beside the macros' own Liberty power; the
# clock figure holds the tree, the stage clock gates and the twelve memory
# clock gates (Specification, Section 7).
[[goal]]
figure = "macro_power_mw"
max    = 39.0

[[goal]]
figure = "power_mw"
max    = 60.0

[[goal]]
figure = "clock_power_mw"
max    = 8.0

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

# The register_events run's hold on the edge of a line-done event, which
# IRQ_STATUS and LINE_COUNT take at one pclk edge, and on the event winning
# over a clear at that edge (Interface, Sections 3.2 and 4). The 90 MHz grade
# plants both again.
[[fault]]
name  = "line_done_status_late"
patch = "tests/cases/line_done_status_late.patch"
fails = "bench"

[[fault]]
name  = "status_clear_wins"
patch = "tests/cases/status_clear_wins.patch"
fails = "bench"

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

# The memory's read arcs timed on its typical view alone
[[fault]]
name    = "sram_read_typical_derate"
patch   = "tests/cases/sram_read_typical_derate.patch"
command = "make -o build/flow/7_detail_place.odb check-sram-reads"
says    = "FAIL sram reads:"
needs   = ["build/flow/7_detail_place.odb"]

# The memory reads with the macro's own edge, from port 1's figures at 20 fF
[[fault]]
name    = "sram_edge_20ff_access"
patch   = "tests/cases/sram_edge_20ff_access.patch"
command = "make -o build/flow/final.odb -o build/handoff/montijo_psp.ss_100C_1v60.spef check-sram-edges"
says    = "FAIL sram edges:"
needs   = ["build/flow/final.odb", "build/handoff/montijo_psp.ss_100C_1v60.spef"]

# A spare group moved into a column gap, out of its keep-out
[[fault]]
name    = "spare_group_in_column_gap"
build   = "tclsh tests/cases/spare_group_in_column_gap.tcl build/flow/7_detail_place.def"
command = "make -o build/flow/7_detail_place.odb check-floorplan"
says    = "cells in a keep-out"
needs   = ["build/flow/7_detail_place.def"]

# A metal-only change that joins a spare register to a distant net without
# a spare diode must stop the stage
[[fault]]
name    = "eco_long_net"
build   = "cp tests/cases/eco_long_net.changes eco/id_revision.changes"
command = "make -o build/flow/final.odb eco-metal"
says    = "antenna violation on"
needs   = ["build/flow/final.odb"]

[[fault]]
name    = "memory_gate_enable_late"
patch   = "tests/cases/memory_gate_enable_late.patch"
command = "make sim"
says    = "read issued with the port 1 clock gate closed"

[[fault]]
name    = "read_meets_write"
patch   = "tests/cases/read_meets_write.patch"
command = "make sim"
says    = "read and write meet on address"

[[fault]]
name    = "memory_clock_lead_lost"
patch   = "tests/cases/memory_clock_lead_lost.patch"
command = "make check-clocks"
says    = "memory clock lead under 0.15 ns at ss_100C_1v60"
needs   = ["build/flow/7_detail_place.odb", "build/flow/7_detail_place.def"]

# A chain head whose scan enable comes from functional logic would observe
# its scan input in functional mode: the proof behind the scan ports' setup
# exceptions must fail
[[fault]]
name    = "scan_enable_from_logic"
build   = "python3 tests/cases/scan_enable_from_logic.py $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib build/flow/final.v"
command = "make -o build/flow/final.odb -o build/flow/final.v scan-ports CHECK_NETLIST=build/flow/final.v"
says    = "not from scan_en"
needs   = ["build/flow/final.v"]
