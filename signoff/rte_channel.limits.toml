# Ranging and time-transfer engine, channel partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the planned 16,000 cells of one channel

[limits]
ir_drop_pct = 0.6                  # partition's share of 2% at 1.25 x peak power: 0.75% there, 0.6% at peak

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 7.518                  # 133 MHz sample clock
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0                   # 20 MHz scan shift
uncertainty_ns = [0.05, 0.22]

# Outline fixed at RTL freeze: a 2:1 rectangle at 52% utilization (cells and
# both SRAMs over the core) of the frozen netlist, within half a point
[[goal]]
figure = "die_area_um2"
max = 1016000
