# ------------------------------------------------------------------
# ogee_wpe.toml : sign-off configuration of the Ogee-WPE block
# ------------------------------------------------------------------

include = "signoff/ogee_wpe.limits.toml"
design  = "design.json"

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

# The parent's feed reaches each M9 pin every 43.2 um (four mesh pitches),
# so the points stand on the pins' centre lines at that pitch; written by
# scripts/power_sources.py from the final DEF.
sources.VDD = [
    ["M9", 9.560, 29.160], ["M9", 9.560, 72.360], ["M9", 9.560, 115.560],
    ["M9", 9.560, 158.760], ["M9", 9.560, 201.960], ["M9", 20.360, 29.160],
    ["M9", 20.360, 72.360], ["M9", 20.360, 115.560], ["M9", 20.360, 158.760],
    ["M9", 20.360, 201.960], ["M9", 31.160, 29.160], ["M9", 31.160, 72.360],
    ["M9", 31.160, 115.560], ["M9", 31.160, 158.760], ["M9", 31.160, 201.960],
    ["M9", 41.960, 29.160], ["M9", 41.960, 72.360], ["M9", 41.960, 115.560],
    ["M9", 41.960, 158.760], ["M9", 41.960, 201.960], ["M9", 52.760, 29.160],
    ["M9", 52.760, 72.360], ["M9", 52.760, 115.560], ["M9", 52.760, 158.760],
    ["M9", 52.760, 201.960], ["M9", 63.560, 29.160], ["M9", 63.560, 72.360],
    ["M9", 63.560, 115.560], ["M9", 63.560, 158.760], ["M9", 63.560, 201.960],
    ["M9", 74.360, 29.160], ["M9", 74.360, 72.360], ["M9", 74.360, 115.560],
    ["M9", 74.360, 158.760], ["M9", 74.360, 201.960], ["M9", 85.160, 29.160],
    ["M9", 85.160, 72.360], ["M9", 85.160, 115.560], ["M9", 85.160, 158.760],
    ["M9", 85.160, 201.960], ["M9", 95.960, 29.160], ["M9", 95.960, 72.360],
    ["M9", 95.960, 115.560], ["M9", 95.960, 158.760], ["M9", 95.960, 201.960],
    ["M9", 106.760, 29.160], ["M9", 106.760, 72.360], ["M9", 106.760, 115.560],
    ["M9", 106.760, 158.760], ["M9", 106.760, 201.960], ["M9", 117.560, 29.160],
    ["M9", 117.560, 72.360], ["M9", 117.560, 115.560], ["M9", 117.560, 158.760],
    ["M9", 117.560, 201.960], ["M9", 128.360, 29.160], ["M9", 128.360, 72.360],
    ["M9", 128.360, 115.560], ["M9", 128.360, 158.760], ["M9", 128.360, 201.960],
    ["M9", 139.160, 29.160], ["M9", 139.160, 72.360], ["M9", 139.160, 115.560],
    ["M9", 139.160, 158.760], ["M9", 139.160, 201.960], ["M9", 149.960, 29.160],
    ["M9", 149.960, 72.360], ["M9", 149.960, 115.560], ["M9", 149.960, 158.760],
    ["M9", 149.960, 201.960], ["M9", 160.760, 29.160], ["M9", 160.760, 72.360],
    ["M9", 160.760, 115.560], ["M9", 160.760, 158.760], ["M9", 160.760, 201.960],
    ["M9", 171.560, 29.160], ["M9", 171.560, 72.360], ["M9", 171.560, 115.560],
    ["M9", 171.560, 158.760], ["M9", 171.560, 201.960], ["M9", 182.360, 29.160],
    ["M9", 182.360, 72.360], ["M9", 182.360, 115.560], ["M9", 182.360, 158.760],
    ["M9", 182.360, 201.960], ["M9", 193.160, 29.160], ["M9", 193.160, 72.360],
    ["M9", 193.160, 115.560], ["M9", 193.160, 158.760], ["M9", 193.160, 201.960],
    ["M9", 203.960, 29.160], ["M9", 203.960, 72.360], ["M9", 203.960, 115.560],
    ["M9", 203.960, 158.760], ["M9", 203.960, 201.960], ["M9", 214.760, 29.160],
    ["M9", 214.760, 72.360], ["M9", 214.760, 115.560], ["M9", 214.760, 158.760],
    ["M9", 214.760, 201.960], ["M9", 225.560, 29.160], ["M9", 225.560, 72.360],
    ["M9", 225.560, 115.560], ["M9", 225.560, 158.760], ["M9", 225.560, 201.960],
    ["M9", 236.360, 29.160], ["M9", 236.360, 72.360], ["M9", 236.360, 115.560],
    ["M9", 236.360, 158.760], ["M9", 236.360, 201.960], ["M9", 247.160, 29.160],
    ["M9", 247.160, 72.360], ["M9", 247.160, 115.560], ["M9", 247.160, 158.760],
    ["M9", 247.160, 201.960], ["M9", 257.960, 29.160], ["M9", 257.960, 72.360],
    ["M9", 257.960, 115.560], ["M9", 257.960, 158.760], ["M9", 257.960, 201.960],
    ["M9", 268.760, 29.160], ["M9", 268.760, 72.360], ["M9", 268.760, 115.560],
    ["M9", 268.760, 158.760], ["M9", 268.760, 201.960], ["M9", 279.560, 29.160],
    ["M9", 279.560, 72.360], ["M9", 279.560, 115.560], ["M9", 279.560, 158.760],
    ["M9", 279.560, 201.960],
]
sources.VSS = [
    ["M9", 4.160, 29.484], ["M9", 4.160, 72.684], ["M9", 4.160, 115.884],
    ["M9", 4.160, 159.084], ["M9", 4.160, 202.284], ["M9", 14.960, 29.484],
    ["M9", 14.960, 72.684], ["M9", 14.960, 115.884], ["M9", 14.960, 159.084],
    ["M9", 14.960, 202.284], ["M9", 25.760, 29.484], ["M9", 25.760, 72.684],
    ["M9", 25.760, 115.884], ["M9", 25.760, 159.084], ["M9", 25.760, 202.284],
    ["M9", 36.560, 29.484], ["M9", 36.560, 72.684], ["M9", 36.560, 115.884],
    ["M9", 36.560, 159.084], ["M9", 36.560, 202.284], ["M9", 47.360, 29.484],
    ["M9", 47.360, 72.684], ["M9", 47.360, 115.884], ["M9", 47.360, 159.084],
    ["M9", 47.360, 202.284], ["M9", 58.160, 29.484], ["M9", 58.160, 72.684],
    ["M9", 58.160, 115.884], ["M9", 58.160, 159.084], ["M9", 58.160, 202.284],
    ["M9", 68.960, 29.484], ["M9", 68.960, 72.684], ["M9", 68.960, 115.884],
    ["M9", 68.960, 159.084], ["M9", 68.960, 202.284], ["M9", 79.760, 29.484],
    ["M9", 79.760, 72.684], ["M9", 79.760, 115.884], ["M9", 79.760, 159.084],
    ["M9", 79.760, 202.284], ["M9", 90.560, 29.484], ["M9", 90.560, 72.684],
    ["M9", 90.560, 115.884], ["M9", 90.560, 159.084], ["M9", 90.560, 202.284],
    ["M9", 101.360, 29.484], ["M9", 101.360, 72.684], ["M9", 101.360, 115.884],
    ["M9", 101.360, 159.084], ["M9", 101.360, 202.284], ["M9", 112.160, 29.484],
    ["M9", 112.160, 72.684], ["M9", 112.160, 115.884], ["M9", 112.160, 159.084],
    ["M9", 112.160, 202.284], ["M9", 122.960, 29.484], ["M9", 122.960, 72.684],
    ["M9", 122.960, 115.884], ["M9", 122.960, 159.084], ["M9", 122.960, 202.284],
    ["M9", 133.760, 29.484], ["M9", 133.760, 72.684], ["M9", 133.760, 115.884],
    ["M9", 133.760, 159.084], ["M9", 133.760, 202.284], ["M9", 144.560, 29.484],
    ["M9", 144.560, 72.684], ["M9", 144.560, 115.884], ["M9", 144.560, 159.084],
    ["M9", 144.560, 202.284], ["M9", 155.360, 29.484], ["M9", 155.360, 72.684],
    ["M9", 155.360, 115.884], ["M9", 155.360, 159.084], ["M9", 155.360, 202.284],
    ["M9", 166.160, 29.484], ["M9", 166.160, 72.684], ["M9", 166.160, 115.884],
    ["M9", 166.160, 159.084], ["M9", 166.160, 202.284], ["M9", 176.960, 29.484],
    ["M9", 176.960, 72.684], ["M9", 176.960, 115.884], ["M9", 176.960, 159.084],
    ["M9", 176.960, 202.284], ["M9", 187.760, 29.484], ["M9", 187.760, 72.684],
    ["M9", 187.760, 115.884], ["M9", 187.760, 159.084], ["M9", 187.760, 202.284],
    ["M9", 198.560, 29.484], ["M9", 198.560, 72.684], ["M9", 198.560, 115.884],
    ["M9", 198.560, 159.084], ["M9", 198.560, 202.284], ["M9", 209.360, 29.484],
    ["M9", 209.360, 72.684], ["M9", 209.360, 115.884], ["M9", 209.360, 159.084],
    ["M9", 209.360, 202.284], ["M9", 220.160, 29.484], ["M9", 220.160, 72.684],
    ["M9", 220.160, 115.884], ["M9", 220.160, 159.084], ["M9", 220.160, 202.284],
    ["M9", 230.960, 29.484], ["M9", 230.960, 72.684], ["M9", 230.960, 115.884],
    ["M9", 230.960, 159.084], ["M9", 230.960, 202.284], ["M9", 241.760, 29.484],
    ["M9", 241.760, 72.684], ["M9", 241.760, 115.884], ["M9", 241.760, 159.084],
    ["M9", 241.760, 202.284], ["M9", 252.560, 29.484], ["M9", 252.560, 72.684],
    ["M9", 252.560, 115.884], ["M9", 252.560, 159.084], ["M9", 252.560, 202.284],
    ["M9", 263.360, 29.484], ["M9", 263.360, 72.684], ["M9", 263.360, 115.884],
    ["M9", 263.360, 159.084], ["M9", 263.360, 202.284], ["M9", 274.160, 29.484],
    ["M9", 274.160, 72.684], ["M9", 274.160, 115.884], ["M9", 274.160, 159.084],
    ["M9", 274.160, 202.284], ["M9", 284.960, 29.484], ["M9", 284.960, 72.684],
    ["M9", 284.960, 115.884], ["M9", 284.960, 159.084], ["M9", 284.960, 202.284],
]

# ------------------------------------------------------------------
# Inputs that no logic reads
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so HTRANS[1] alone tells a transfer from IDLE or BUSY"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field lies above bit 22 of the write data"

[[allow]]
what   = "unread_input"
names  = ["rc_rsp_data[15]", "rc_rsp_data[31]", "rc_rsp_data[47]", "rc_rsp_data[63]", "rc_rsp_data[79]", "rc_rsp_data[95]", "rc_rsp_data[111]", "rc_rsp_data[127]", "rc_rsp_data[143]", "rc_rsp_data[159]", "rc_rsp_data[175]", "rc_rsp_data[191]", "rc_rsp_data[207]", "rc_rsp_data[223]", "rc_rsp_data[239]", "rc_rsp_data[255]"]
reason = "a beat's 16-bit containers carry 10-bit samples or 14-bit vectors, so bit 15 of each is unused"

# ------------------------------------------------------------------
# Clock-domain crossings and asynchronous inputs
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ahb_n"]
modes  = ["func"]
reason = "each reset pin reaches only the first stage of its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ahb_n"]
modes  = ["shift"]
reason = "in test mode the reset pins drive the internal resets directly, so scan controls them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.start_req", "u_cdc.start_ack", "u_cdc.report_req", "u_cdc.report_ack", "u_core_reset.delayed"]
reason = "four-phase start and report handshakes, and the core's reset state seen on the AHB side"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.config_hold"]
reason = "job settings are held while the start request is up and taken by the core only after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.report_strips_done", "u_cdc.report_strip_cycles", "u_cdc.report_job_cycles", "u_cdc.report_rejected", "u_cdc.report_final"]
reason = "counter and status snapshots are held while the report request is up and taken only after its synchronized request"
