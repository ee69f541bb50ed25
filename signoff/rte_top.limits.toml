# Ranging and time-transfer engine, top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                      # twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0                  # top's share of 2% at 1.25 x peak power: 1.25% there, 1.0% at peak

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks by mode
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 7.518                  # 133 MHz sample clock
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 25.0                   # 40 MHz register-port clock, asynchronous
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0                   # 20 MHz scan shift, on both clock ports
uncertainty_ns = [0.05, 0.22]

# Port budgets by interface, functional mode
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["rmt_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 3.8]              # every input from the modem, remote stream and result ready alike
output_ns = [0.0, 3.0]             # every output to the modem, result stream and remote ready alike

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["clk_smp", "clk_reg"]
driver = "sg13g2_buf_8"

# Every other port and mode: the scan tester's interface
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Sustained workload: samples taken per cycle by the slowest channel
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# Die fixed at RTL freeze: four partitions at 52% utilization, the channels
# between them, the edge margins and the top column
[[goal]]
figure = "die_area_um2"
max = 5920000
