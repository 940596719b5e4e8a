# ==============================================================================
# montijo_psp_eco.toml : sign-off configuration of the metal-only ECO
# ==============================================================================

# The trial variant's sign-off runs at the 90 MHz grade, the layout's own. Its
# design description is the patched copy's, at that grade's period.

include = ["signoff/montijo_psp.limits.toml", "signoff/montijo_psp.common.toml"]
name    = "montijo_psp-eco"
design  = "build/eco/id_revision/design.json"

[files]
synth = "build/eco/id_revision/synth/montijo_psp.v"
def   = "build/eco/id_revision/flow/final.def"
gds   = "build/eco/id_revision/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes and power goals of the 90 MHz grade, the layout's own
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { PIX_CLK_PERIOD = "11.111" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { PIX_CLK_PERIOD = "11.111" }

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
# Frozen layout
# ------------------------------------------------------------------------------

# The listed layers are the ones that must not change. A via counts on its
# cut and on both metals that it joins, so the new mcon on a spare's li1 pin
# would fail li1 if it were listed. The cells, and with them li1 and below,
# are held by base_layers, and the ECO may rewire mcon, met1 to met4 and via
# to via3.
[frozen]
start  = "build/flow/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "a metal-only ECO on the routed layout of the release, which reconnects spare cells on mcon, met1 to met4 and via to via3 and leaves every cell, pin, the outline and the met5 supply straps as they are"
