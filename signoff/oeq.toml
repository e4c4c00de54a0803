include = "signoff/oeq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/oeq/1_synth.v"
odb = "build/oeq/6_final.odb"
gds = "build/oeq/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/oeq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oeq_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/oeq_capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by placement after synthesis"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chains where they pass from one clock domain to the next"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave treats NONSEQ and SEQ alike, so only htrans[1] tells a transfer from IDLE and BUSY"
