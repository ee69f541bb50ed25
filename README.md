# Dikdik-RTE

Dikdik-RTE is the four-link dual one-way ranging and time-transfer engine of
a LEO crosslink chip, in IHP SG13G2 at 133 MHz. Each of the four channel
partitions (`rte_channel`, hardened once and placed four times) tracks one
crosslink's pseudonoise code and carrier and latches a measurement at every
epoch. The top level (`rte_top`) pairs local and remote measurements into
range and clock offset, runs a two-state Kalman filter of offset and drift
for each link, and holds the time base, the epoch tag SRAMs, MBIST for all
ten SRAMs and the register port.

![Top level after placement (run T3)](runs/top_placed.png)

The design is **not signed off**. Both levels are placed on their designed
floorplans. Clock trees, routing, GDS and the whole sign-off run are the
next work, and every open sign-off item is listed in `signoff/pending`.

## Targets and measured results

Each figure names the run that produced it (see `runs/runs.rst`) and the
commit of its inputs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Channel size at the chosen TAPS | about 16,000 cells | 16,040 cells at TAPS = 21 | first synthesis, abf9ab3 |
| Top size | about 12,000 cells | 18,314 cells (53% over plan) | first synthesis, 53eadb6 |
| Partition outline, 2:1 at 52% | derived | 1,459.20 x 729.54 um | P3, abf9ab3 |
| Partition placed utilization | 52% | 47.9% | P3, abf9ab3 |
| Channel setup slack, placed, slow | -0.38 ns or better | +0.91 ns | P3, abf9ab3 |
| Top setup slack, placed, slow | -0.38 ns or better | -0.07 ns | T3, abf9ab3 |
| Dump to NCO rates | 40 cycles | 24 to 26 cycles (RTL assertion) | channel bench |
| Epoch at all four channels | same cycle, by e+3 | e+2 (RTL assertion) | top bench |
| Samples per cycle, slowest channel | 1.0 | not yet measured | top bench workload |
| Setup and hold, all modes and corners | signed off | not run | |
| Clock insertion, flat | 5.1 ns | not run | |
| Clock skew, flat | 0.6 ns | not run | |
| Static IR drop at 1.25 x peak | 2% per rail | not run | |
| Supply electromigration at 1.25 x peak | 50% of LEF limit | not run | |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench groups at both
levels, synthesis and equivalence of both levels, the partition through
placement with its equivalence proof and floorplan check, and the early
sign-off runs of both levels. `make signoff` rebuilds every level from a
clean checkout and runs the whole sign-off. Build results go to `build/`.

The project needs the installed `signoff` command, which is the project's
sign-off, and the IHP SG13G2 PDK. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each one runs are listed
in `tools/README.rst`.

## Contents

| Folder | Content |
|---|---|
| `doc/` | design and interface specification, design review |
| `rtl/` | RTL of the channel, the top and the shared wrappers |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | testbenches, model vectors and their generator |
| `constraints/` | constraints of both levels by mode |
| `flow/` | floorplan, power grid, scan and placement stages |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool layer: make include, synthesis script, versions |
