# ---------------------------------------------------------------------------
# trellis_detector_e4.toml : sign-off configuration of the four-engine derivative
# ---------------------------------------------------------------------------

include  = ["signoff/trellis_detector_e4.limits.toml", "signoff/power_sources_e4.toml"]
design   = "designs/trellis_detector_e4.json"
patience = 3

# The changed layout and the synthesized netlist of the derivative's own
# build folder, and e4-1.1's layout, which the change keeps but for some
# metal; -D judges copies
[vars]
layout = "build/e4/pnr_spare"
synth  = "build/e4/syn/trellis_detector_e4.v"
start  = "build/release_e4-1.1/source/build/e4/pnr_route/eco/final.def"

[files]
synth = "$synth"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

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

# A lockup latch joins the pclk part of a chain to its clk part
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch between the pclk and clk flops of a scan chain, clocked by pclk and transparent while pclk is low"

# APB addresses are word-aligned
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte-address bits are ignored as the interface specification states"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------
# e4-1.2 rewires spare cells of e4-1.1 in metal alone
[frozen]
start  = "$start"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "e4-1.2 rewires two spare cells of e4-1.1 in metal alone, so a chip built with e4-1.1 keeps its floorplan and base masks; the layers listed are those whose masks the change leaves as they are"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# During scan shift test_mode bypasses both reset synchronizers
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode drives the resets straight from the ports while shifting"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "outside resets: rst_n enters only the first stage of the core reset synchronizer, which passes both edges; presetn clears the APB reset synchronizer, whose output gates pready alone and enters a second, sampled synchronizer, so that every bridge register takes both the assertion and the release on one pclk edge, and whose first stage keeps the bridge from taking a transfer on the edge before"

[[crossing]]
scheme = "synchroniser"
from   = ["u_detector.u_bridge.req", "u_detector.u_regs.ack", "u_detector.u_core_reset.stage_q", "u_detector.u_regs.sector_open"]
reason = "four-phase request and acknowledge, the core reset's last stage and the sector-open level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_detector.u_bridge.address", "u_detector.u_bridge.write_data", "u_detector.u_bridge.write_access"]
reason = "loaded when the bridge takes a transfer, while the request is low, held until the bridge sees the acknowledge, and read by the core only after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_detector.u_regs.read_data", "u_detector.u_regs.read_error"]
reason = "written only on an access, which the register file takes only after the bridge has seen the acknowledge fall and raised a new request, and left alone by the core reset, so held whenever the bridge's synchronized acknowledge is high; sampled by the bridge only then"

# ---------------------------------------------------------------------------
# Committed files that the flow writes
# ---------------------------------------------------------------------------

# Supply sources where the chip's M8 straps land on the M7 straps, written
# by the grid stage of the released layout's flow
[[rebuilt]]
committed = "signoff/power_sources_e4.toml"
built     = "build/release_e4-1.1/source/build/e4/pnr/power_sources_e4.toml"
