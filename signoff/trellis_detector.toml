# ---------------------------------------------------------------------------
# trellis_detector.toml : sign-off configuration of the trellis detector
# ---------------------------------------------------------------------------

include  = ["signoff/trellis_detector.limits.toml", "signoff/power_sources.toml"]
design   = "design.json"
patience = 3

# Release 1.1's layout, changed from release 1.0's, its synthesized netlist
# and the release 1.0 layout it started from; -D judges copies
[vars]
layout = "build/pnr_change"
synth  = "build/syn/trellis_detector.v"
start  = "build/release_1.0/source/build/pnr_route/eco/final.def"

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
# Release 1.1 is a functional change on release 1.0's routed layout, which
# the chip has integrated. Pins, their order, the outline and the place of
# every released cell stay.
[frozen]
start  = "$start"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 changes the function on release 1.0's layout, whose abstract the chip keeps; the cells under except are the released gates that the changed logic no longer needs, which the router's netlist update removes, and one whose name the new netlist gives to another gate, which is placed again (the change stage lists them in released_changes.txt); no other released cell moves"
except = [
    "g_engine[0].u_engine.u_readout._0850_", "g_engine[1].u_engine.u_readout._0941_",
    "g_engine[2].u_engine.u_readout._0952_", "u_regs._1255_", "u_regs._1263_", "u_regs._1268_", "u_regs._1269_",
    "u_regs._1270_", "u_regs._1478_", "u_regs._1554_", "u_regs._1557_", "u_regs._1558_", "u_regs._1559_",
    "u_regs._1562_", "u_regs._1563_", "u_regs._1568_", "u_regs._1569_", "u_regs._1570_", "u_regs._1571_",
    "u_regs._1572_", "u_regs._1573_", "u_regs._1574_", "u_regs._1575_", "u_regs._1576_", "u_regs._1577_",
    "u_regs._1578_", "u_regs._1579_", "u_regs._1584_", "u_regs._1585_", "u_regs._1587_", "u_regs._1589_",
    "u_regs._1591_", "u_regs._1594_", "u_regs._1597_", "u_regs._1598_", "u_regs._1599_", "u_regs._1600_",
    "u_regs._1601_", "u_regs._1602_", "u_regs._1603_", "u_regs._1604_", "u_regs._1606_", "u_regs._1608_",
    "u_regs._1610_", "u_regs._1612_", "u_regs._1839_", "u_regs._1840_", "u_regs._1843_", "u_regs._1845_",
    "u_regs._1847_", "u_regs._1849_", "u_regs._1851_", "u_regs._1853_", "u_regs._1855_", "u_regs._1857_",
    "u_regs._1858_", "u_regs._1860_", "u_regs._1864_", "u_regs._1865_", "u_regs._1869_", "u_regs._1873_",
    "u_regs._1874_", "u_regs._1879_", "u_regs._1881_", "u_regs._1882_", "u_regs._1883_", "u_regs._1886_",
    "u_regs._1887_", "u_regs._1888_", "u_regs._1889_", "u_regs._1890_", "u_regs._1891_", "u_regs._1892_",
    "u_regs._1895_", "u_regs._1898_", "u_regs._1899_", "u_regs._1902_", "u_regs._1903_", "u_regs._1904_",
    "u_regs._1905_", "u_regs._1906_", "u_regs._1908_", "u_regs._2093_"
]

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
reason = "outside resets: rst_n enters only the first stage of the core reset synchronizer, which passes both edges, and presetn clears the APB reset synchronizer, which releases it through two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.req", "u_regs.ack", "u_core_reset.stage_q", "u_regs.sector_open"]
reason = "four-phase request and acknowledge, the core reset's last stage and the sector-open level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.address", "u_bridge.write_data", "u_bridge.write_access"]
reason = "held stable from the request until the acknowledge, and read by the core only after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data", "u_regs.read_error"]
reason = "held stable while the acknowledge is high, and sampled by the bridge only after its synchronized acknowledge"

# ---------------------------------------------------------------------------
# Committed files that the flow writes
# ---------------------------------------------------------------------------

# Supply sources where the chip's M8 straps land on the M7 straps. The grid
# is release 1.0's, which its rebuild writes.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built     = "build/release_1.0/source/build/pnr/power_sources.toml"
