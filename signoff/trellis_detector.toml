# ---------------------------------------------------------------------------
# trellis_detector.toml : sign-off configuration of the trellis detector
# ---------------------------------------------------------------------------

include  = "signoff/trellis_detector.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/syn/trellis_detector.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The kit ships only an empty stub of this SRAM
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are put in after the floorplan and stitched after placement"
