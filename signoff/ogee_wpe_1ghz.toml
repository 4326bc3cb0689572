# ------------------------------------------------------------------
# ogee_wpe_1ghz.toml : sign-off of the Ogee-WPE block at 1,000 MHz
# ------------------------------------------------------------------

include = ["signoff/ogee_wpe_1ghz.limits.toml", "signoff/ogee_wpe_block.toml"]
design  = "design_1ghz.json"

# The layout stage judged; -D stage=route times the routed block before the ECO
[vars]
stage = "final"

[files]
synth = "build/synth/ogee_wpe.v"
def   = "build/$stage/ogee_wpe.def"
gds   = "build/final/ogee_wpe.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ogee_wpe_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ogee_wpe_shift.sdc"]

