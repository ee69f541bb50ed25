# ============================================================================
# rte_top_eco.toml : sign-off of the top after the metal-only ECO
# ============================================================================

include = "signoff/rte_top.limits.toml"
design  = "designs/rte_top_eco.json"

# Bench run and corner for power and drop: the larger of the power plan's
# workloads. Another run is measured with -D workload=... -D power_corner=...
[vars]
workload = "test=workload_peak"
power_corner = "typ_1p20V_25C"

# ============================================================================
# Files
# ============================================================================
[files]
synth = "build/eco/synth/rte_top.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ============================================================================
# Frozen release 1.1 layout
# ============================================================================
# The ECO changes connections and the wires of the changed nets below
# TopMetal1. Cells, places, the clock tree, the pins and both top metals stay
# as the routed release 1.1 top has them.
[frozen]
start  = "build/top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 is a metal-only change of the release 1.1 top, on spare cells placed in 1.1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets that the change routes: 177 anew (101 spare outputs, 48 spare
# tie nets, 20 tie nets of the capture flops and REVISION bits 0 and 1,
# eight nets that lose a pin) and 40 tapped (design specification,
# section 12.3)
[[goal]]
figure = "nets_rerouted"
max = 217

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
# Each SRAM is simulated through the kit's core model with stuck cells that
# the bench sets at run time, so that the bench can make MBIST fail
[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
         "build/eco/bench/sram_core_fault.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
         "build/eco/bench/sram_core_fault.sv"]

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
reason = "the held command, sampled in clk_smp only on the rising synchronized request while the clk_reg side keeps it stable"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bus.acc_rdata"]
to     = ["u_reg_port.reg_rdata"]
reason = "the read data, held in clk_smp from the access until the request falls, and sampled in clk_reg only on the synchronized acknowledge"

# ============================================================================
# Power
# ============================================================================
[power]
workload = "$workload"
corner   = "$power_corner"
