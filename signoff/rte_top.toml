# ============================================================================
# rte_top.toml : top level sign-off configuration
# ============================================================================

include = "signoff/rte_top.limits.toml"
design  = "designs/rte_top.json"

# Bench run and corner for power and drop: the larger of the power plan's
# workloads. Another run is measured with -D workload=... -D power_corner=...
[vars]
workload = "test=workload_peak"
power_corner = "typ_1p20V_25C"

# ============================================================================
# Files
# ============================================================================
[files]
synth = "build/top/synth/rte_top.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

# ============================================================================
# Kit views
# ============================================================================
# The layout is built on the kit's own technology LEF, whose via rules the
# flow platform's copy names differently, so sign-off reads the same views.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/rte_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rte_top.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The hardened partition, by the views and layout of its own flow
[[macro]]
name = "rte_channel"
lef  = "build/channel/views/rte_channel.lef"
gds  = "build/channel/final.gds"

[macro.lib]
slow    = "build/channel/views/rte_channel_slow.lib"
typical = "build/channel/views/rte_channel_typical.lib"
fast    = "build/channel/views/rte_channel_fast.lib"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL declares the scan ports with outputs tied low, and the layout swaps the flops and stitches the chains"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "other"
from   = ["rst_smp_n"]
to     = ["u_ch0.rst_n", "u_ch1.rst_n", "u_ch2.rst_n", "u_ch3.rst_n"]
modes  = ["func"]
reason = "each partition takes the raw reset on its rst_n pin and releases it through its own two-stage synchronizer, which the partition's own sign-off verifies"

[[crossing]]
scheme = "reset"
from   = ["rst_smp_n", "rst_reg_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_smp_n", "rst_reg_n"]
modes  = ["shift"]
reason = "in the shift mode each reset synchronizer passes its port straight to the clears, and the tester holds both resets steady while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.req_level", "u_reg_port.smp_busy", "u_reg_port.smp_ack"]
reason = "the request, busy and acknowledge levels of the register port's four-phase handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
to     = ["u_reg_port.acc_we", "u_reg_port.acc_addr", "u_reg_port.acc_wdata"]
reason = "the held command has no reset and loads only as the request rises, and clk_smp samples it only on the rising synchronized request, while the clk_reg side keeps it stable through a register reset too"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bus.acc_rdata"]
to     = ["u_reg_port.reg_rdata"]
reason = "the read data has no reset and is held in clk_smp from the access until the request falls, and clk_reg keeps what it takes on the synchronized acknowledge only if the acknowledge is still seen two edges later, so a take across a sample reset, after which the request is served again, is discarded"

# ============================================================================
# Power
# ============================================================================
[power]
workload = "$workload"
corner   = "$power_corner"
