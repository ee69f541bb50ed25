# ============================================================================
# rte_channel.toml : channel partition sign-off configuration
# ============================================================================

include = "signoff/rte_channel.limits.toml"
design  = "designs/rte_channel.json"

# Bench run and corner for power and drop: the larger of the power plan's
# workloads. Another run is measured with -D workload=... -D power_corner=...
[vars]
workload = "test=track_peak"
power_corner = "typ_1p20V_25C"

# ============================================================================
# Files
# ============================================================================
[files]
synth = "build/channel/synth/rte_channel.v"
def   = "build/channel/final.def"
gds   = "build/channel/final.gds"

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
sdc  = ["constraints/rte_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rte_channel.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# A top-to-partition path gets 60% of the period outside the partition, so
# every functional port sees 0.6 x 7.518 = 4.51 ns outside.
[[timing.port]]
name      = ["smp_*", "rb_*", "ep_*", "ms_*", "mb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.51]
output_ns = [0.0, 4.51]

[[timing.port]]
name   = ["clk"]
driver = "sg13g2_buf_8"

# Every other port and mode: the scan tester's interface
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_4"
load_ff    = 10.0

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the partition reset is asserted asynchronously and released through the partition's own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in the shift mode the reset synchronizer passes rst_n straight to every clear, and the tester holds it steady while shifting"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["ms_data[62]", "ms_data[63]"]
reason = "the link field of a measurement record leaves the channel as 0 and the top fills it in, as the interface specification, section 4.1, states"

# ============================================================================
# Power
# ============================================================================
[power]
workload = "$workload"
corner   = "$power_corner"
