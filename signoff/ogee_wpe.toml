# ------------------------------------------------------------------
# ogee_wpe.toml : sign-off configuration of the Ogee-WPE block
# ------------------------------------------------------------------

include = "signoff/ogee_wpe.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/ogee_wpe.v"
def   = "build/final/ogee_wpe.def"
gds   = "build/final/ogee_wpe.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ogee_wpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ogee_wpe_shift.sdc"]

# ------------------------------------------------------------------
# Macros: own simulation models, the kit ships stubs for two of them
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# ------------------------------------------------------------------
# Scan, inserted after placement
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "case=workload"
