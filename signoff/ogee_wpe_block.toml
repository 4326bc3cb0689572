# ------------------------------------------------------------------
# ogee_wpe_block.toml : sign-off settings that both speed grades share
# ------------------------------------------------------------------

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
    ["M9", 9.560, 27.000], ["M9", 9.560, 70.200], ["M9", 9.560, 113.400],
    ["M9", 9.560, 156.600], ["M9", 9.560, 199.800], ["M9", 20.360, 27.000],
    ["M9", 20.360, 70.200], ["M9", 20.360, 113.400], ["M9", 20.360, 156.600],
    ["M9", 20.360, 199.800], ["M9", 31.160, 27.000], ["M9", 31.160, 70.200],
    ["M9", 31.160, 113.400], ["M9", 31.160, 156.600], ["M9", 31.160, 199.800],
    ["M9", 41.960, 27.000], ["M9", 41.960, 70.200], ["M9", 41.960, 113.400],
    ["M9", 41.960, 156.600], ["M9", 41.960, 199.800], ["M9", 52.760, 27.000],
    ["M9", 52.760, 70.200], ["M9", 52.760, 113.400], ["M9", 52.760, 156.600],
    ["M9", 52.760, 199.800], ["M9", 63.560, 27.000], ["M9", 63.560, 70.200],
    ["M9", 63.560, 113.400], ["M9", 63.560, 156.600], ["M9", 63.560, 199.800],
    ["M9", 74.360, 27.000], ["M9", 74.360, 70.200], ["M9", 74.360, 113.400],
    ["M9", 74.360, 156.600], ["M9", 74.360, 199.800], ["M9", 85.160, 27.000],
    ["M9", 85.160, 70.200], ["M9", 85.160, 113.400], ["M9", 85.160, 156.600],
    ["M9", 85.160, 199.800], ["M9", 95.960, 27.000], ["M9", 95.960, 70.200],
    ["M9", 95.960, 113.400], ["M9", 95.960, 156.600], ["M9", 95.960, 199.800],
    ["M9", 106.760, 27.000], ["M9", 106.760, 70.200], ["M9", 106.760, 113.400],
    ["M9", 106.760, 156.600], ["M9", 106.760, 199.800], ["M9", 117.560, 27.000],
    ["M9", 117.560, 70.200], ["M9", 117.560, 113.400], ["M9", 117.560, 156.600],
    ["M9", 117.560, 199.800], ["M9", 128.360, 27.000], ["M9", 128.360, 70.200],
    ["M9", 128.360, 113.400], ["M9", 128.360, 156.600], ["M9", 128.360, 199.800],
    ["M9", 139.160, 27.000], ["M9", 139.160, 70.200], ["M9", 139.160, 113.400],
    ["M9", 139.160, 156.600], ["M9", 139.160, 199.800], ["M9", 149.960, 27.000],
    ["M9", 149.960, 70.200], ["M9", 149.960, 113.400], ["M9", 149.960, 156.600],
    ["M9", 149.960, 199.800], ["M9", 160.760, 27.000], ["M9", 160.760, 70.200],
    ["M9", 160.760, 113.400], ["M9", 160.760, 156.600], ["M9", 160.760, 199.800],
    ["M9", 171.560, 27.000], ["M9", 171.560, 70.200], ["M9", 171.560, 113.400],
    ["M9", 171.560, 156.600], ["M9", 171.560, 199.800], ["M9", 182.360, 27.000],
    ["M9", 182.360, 70.200], ["M9", 182.360, 113.400], ["M9", 182.360, 156.600],
    ["M9", 182.360, 199.800], ["M9", 193.160, 27.000], ["M9", 193.160, 70.200],
    ["M9", 193.160, 113.400], ["M9", 193.160, 156.600], ["M9", 193.160, 199.800],
    ["M9", 203.960, 27.000], ["M9", 203.960, 70.200], ["M9", 203.960, 113.400],
    ["M9", 203.960, 156.600], ["M9", 203.960, 199.800], ["M9", 214.760, 27.000],
    ["M9", 214.760, 70.200], ["M9", 214.760, 113.400], ["M9", 214.760, 156.600],
    ["M9", 214.760, 199.800], ["M9", 225.560, 27.000], ["M9", 225.560, 70.200],
    ["M9", 225.560, 113.400], ["M9", 225.560, 156.600], ["M9", 225.560, 199.800],
    ["M9", 236.360, 27.000], ["M9", 236.360, 70.200], ["M9", 236.360, 113.400],
    ["M9", 236.360, 156.600], ["M9", 236.360, 199.800], ["M9", 247.160, 27.000],
    ["M9", 247.160, 70.200], ["M9", 247.160, 113.400], ["M9", 247.160, 156.600],
    ["M9", 247.160, 199.800], ["M9", 257.960, 27.000], ["M9", 257.960, 70.200],
    ["M9", 257.960, 113.400], ["M9", 257.960, 156.600], ["M9", 257.960, 199.800],
    ["M9", 268.760, 27.000], ["M9", 268.760, 70.200], ["M9", 268.760, 113.400],
    ["M9", 268.760, 156.600], ["M9", 268.760, 199.800], ["M9", 279.560, 27.000],
    ["M9", 279.560, 70.200], ["M9", 279.560, 113.400], ["M9", 279.560, 156.600],
    ["M9", 279.560, 199.800],
]
sources.VSS = [
    ["M9", 4.160, 27.000], ["M9", 4.160, 70.200], ["M9", 4.160, 113.400],
    ["M9", 4.160, 156.600], ["M9", 4.160, 199.800], ["M9", 14.960, 27.000],
    ["M9", 14.960, 70.200], ["M9", 14.960, 113.400], ["M9", 14.960, 156.600],
    ["M9", 14.960, 199.800], ["M9", 25.760, 27.000], ["M9", 25.760, 70.200],
    ["M9", 25.760, 113.400], ["M9", 25.760, 156.600], ["M9", 25.760, 199.800],
    ["M9", 36.560, 27.000], ["M9", 36.560, 70.200], ["M9", 36.560, 113.400],
    ["M9", 36.560, 156.600], ["M9", 36.560, 199.800], ["M9", 47.360, 27.000],
    ["M9", 47.360, 70.200], ["M9", 47.360, 113.400], ["M9", 47.360, 156.600],
    ["M9", 47.360, 199.800], ["M9", 58.160, 27.000], ["M9", 58.160, 70.200],
    ["M9", 58.160, 113.400], ["M9", 58.160, 156.600], ["M9", 58.160, 199.800],
    ["M9", 68.960, 27.000], ["M9", 68.960, 70.200], ["M9", 68.960, 113.400],
    ["M9", 68.960, 156.600], ["M9", 68.960, 199.800], ["M9", 79.760, 27.000],
    ["M9", 79.760, 70.200], ["M9", 79.760, 113.400], ["M9", 79.760, 156.600],
    ["M9", 79.760, 199.800], ["M9", 90.560, 27.000], ["M9", 90.560, 70.200],
    ["M9", 90.560, 113.400], ["M9", 90.560, 156.600], ["M9", 90.560, 199.800],
    ["M9", 101.360, 27.000], ["M9", 101.360, 70.200], ["M9", 101.360, 113.400],
    ["M9", 101.360, 156.600], ["M9", 101.360, 199.800], ["M9", 112.160, 27.000],
    ["M9", 112.160, 70.200], ["M9", 112.160, 113.400], ["M9", 112.160, 156.600],
    ["M9", 112.160, 199.800], ["M9", 122.960, 27.000], ["M9", 122.960, 70.200],
    ["M9", 122.960, 113.400], ["M9", 122.960, 156.600], ["M9", 122.960, 199.800],
    ["M9", 133.760, 27.000], ["M9", 133.760, 70.200], ["M9", 133.760, 113.400],
    ["M9", 133.760, 156.600], ["M9", 133.760, 199.800], ["M9", 144.560, 27.000],
    ["M9", 144.560, 70.200], ["M9", 144.560, 113.400], ["M9", 144.560, 156.600],
    ["M9", 144.560, 199.800], ["M9", 155.360, 27.000], ["M9", 155.360, 70.200],
    ["M9", 155.360, 113.400], ["M9", 155.360, 156.600], ["M9", 155.360, 199.800],
    ["M9", 166.160, 27.000], ["M9", 166.160, 70.200], ["M9", 166.160, 113.400],
    ["M9", 166.160, 156.600], ["M9", 166.160, 199.800], ["M9", 176.960, 27.000],
    ["M9", 176.960, 70.200], ["M9", 176.960, 113.400], ["M9", 176.960, 156.600],
    ["M9", 176.960, 199.800], ["M9", 187.760, 27.000], ["M9", 187.760, 70.200],
    ["M9", 187.760, 113.400], ["M9", 187.760, 156.600], ["M9", 187.760, 199.800],
    ["M9", 198.560, 27.000], ["M9", 198.560, 70.200], ["M9", 198.560, 113.400],
    ["M9", 198.560, 156.600], ["M9", 198.560, 199.800], ["M9", 209.360, 27.000],
    ["M9", 209.360, 70.200], ["M9", 209.360, 113.400], ["M9", 209.360, 156.600],
    ["M9", 209.360, 199.800], ["M9", 220.160, 27.000], ["M9", 220.160, 70.200],
    ["M9", 220.160, 113.400], ["M9", 220.160, 156.600], ["M9", 220.160, 199.800],
    ["M9", 230.960, 27.000], ["M9", 230.960, 70.200], ["M9", 230.960, 113.400],
    ["M9", 230.960, 156.600], ["M9", 230.960, 199.800], ["M9", 241.760, 27.000],
    ["M9", 241.760, 70.200], ["M9", 241.760, 113.400], ["M9", 241.760, 156.600],
    ["M9", 241.760, 199.800], ["M9", 252.560, 27.000], ["M9", 252.560, 70.200],
    ["M9", 252.560, 113.400], ["M9", 252.560, 156.600], ["M9", 252.560, 199.800],
    ["M9", 263.360, 27.000], ["M9", 263.360, 70.200], ["M9", 263.360, 113.400],
    ["M9", 263.360, 156.600], ["M9", 263.360, 199.800], ["M9", 274.160, 27.000],
    ["M9", 274.160, 70.200], ["M9", 274.160, 113.400], ["M9", 274.160, 156.600],
    ["M9", 274.160, 199.800],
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
from   = ["u_cdc.report_strips_done", "u_cdc.report_strip_cycles", "u_cdc.report_job_cycles", "u_cdc.report_strip_counted", "u_cdc.report_job_counted", "u_cdc.report_rejected", "u_cdc.report_final"]
reason = "counter and status snapshots are held while the report request is up and taken only after its synchronized request"

# ------------------------------------------------------------------
# Further bench runs beyond the locked twelve
# ------------------------------------------------------------------

# STRIP_CYCLES, JOB_CYCLES and STRIPS_DONE read 0 after an AHB reset that
# follows a completed job (tests/cases/counters_ahb_reset.scn)
[[extra_bench]]
top       = "ogee_wpe_tb"
files     = ["tb/wpe_tb_picture.sv", "tb/ogee_wpe_tb.sv"]
plusargs  = ["+case=counters_ahb_reset"]
timescale = "1ns/1ps"
