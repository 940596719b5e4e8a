# ==============================================================================
# montijo_psp_90.toml : sign-off configuration of the sky130 engine, 90 MHz grade
# ==============================================================================

# The layout's own grade. It judges the same layout and database as the
# 80 MHz configuration (montijo_psp.toml), with the same locked limits, and
# differs from it only in the pixel clock period (11.111 ns, in the design
# description of the grade and in the modes), in the power goals, and in
# its planted faults: the project's tests run with the 80 MHz grade, and only
# the two faults of the line-done event path, which the bench must catch at
# each grade, run here as well.
include = ["signoff/montijo_psp.limits.toml", "signoff/montijo_psp.common.toml"]
name    = "montijo_psp-90"
design  = "build/grade_90/design.json"

[files]
synth = "build/synth/montijo_psp.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes of the 90 MHz grade
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { PIX_CLK_PERIOD = "11.111" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { PIX_CLK_PERIOD = "11.111" }

# ------------------------------------------------------------------------------
# Power goals of the 90 MHz grade
# ------------------------------------------------------------------------------

# At tt on the sustained workload, as at 80 MHz (Specification, Section 7).
[[goal]]
figure = "macro_power_mw"
max    = 39.5

[[goal]]
figure = "power_mw"
max    = 64.0

[[goal]]
figure = "clock_power_mw"
max    = 9.0

# ------------------------------------------------------------------------------
# Planted faults of the 90 MHz grade
# ------------------------------------------------------------------------------

# The register_events run's hold on the edge of a line-done event, which
# IRQ_STATUS and LINE_COUNT take at one pclk edge, and on the event winning
# over a clear at that edge (Interface, Sections 3.2 and 4)
[[fault]]
name  = "line_done_status_late"
patch = "tests/cases/line_done_status_late.patch"
fails = "bench"

[[fault]]
name  = "status_clear_wins"
patch = "tests/cases/status_clear_wins.patch"
fails = "bench"
