# Dikdik-RTE

Dikdik-RTE is the four-link dual one-way ranging and time-transfer engine of
a LEO crosslink chip, in IHP SG13G2 at 133 MHz. Each of the four channel
partitions (`rte_channel`, hardened once and placed four times) tracks one
crosslink's pseudonoise code and carrier and latches a measurement at every
epoch. The top level (`rte_top`) pairs local and remote measurements into
range and clock offset, runs a two-state Kalman filter of offset and drift
for each link, and holds the time base, the epoch tag SRAMs, MBIST for all
ten SRAMs and the register port.

![Top level after routing, clock wiring shown (run T7)](runs/top_routed.png)

Both levels have passed the whole sign-off: the channel partition in run
P6 and the top with its four partitions in run T7 (SIGNOFF PASS, excerpts
in `runs/excerpts/`). The RTL is frozen (commit dd3b845), with the outlines
given in the design specification, section 7.1: the partition is
1,459.20 x 729.54 um and the die 2,009.76 x 3,061.80 um. Later RTL changes
need a reason from a report, a review or a failing test. Nothing is open
in `signoff/pending`.

## Targets and measured results

Each figure names the run that produced it (see `runs/runs.rst`) and the
commit of its inputs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Channel size at the chosen TAPS | about 16,000 cells | 16,040 cells at TAPS = 21 (16,912 with buffers and ties) | first synthesis, abf9ab3; P6, f2a1807 |
| Top size | about 12,000 cells | 18,314 cells, 53% over plan (19,350 with buffers and ties) | first synthesis, 53eadb6; T7, 6d4fd67 |
| Partition outline, 2:1 at 52% | derived | 1,459.20 x 729.54 um (1,064,545 um2), 49.1% placed | P6, f2a1807; own check, c2afe3e |
| Die outline | derived | 2,009.76 x 3,061.80 um (6,153,483 um2) | T7, 6d4fd67 |
| Channels between partitions | 25 um | 20.16 um | own checks, 996acf6 |
| Channel sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks | P6, f2a1807 |
| Channel setup and hold | 0 ns | +1.147 ns slow, +0.085 ns fast | P6, f2a1807 |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 30 checks | T7, 6d4fd67 |
| Top setup and hold | 0 ns | +0.451 ns slow, +0.119 ns fast | T7, 6d4fd67 |
| Channel power, larger workload | peak of two workloads | 24.06 mW tracking (MBIST 22.93 mW) | P6, f2a1807; runs/power_workloads.rst |
| Block power, larger workload | peak of two workloads | 118.5 mW tracking (MBIST 114.4 mW) | T7, 6d4fd67; runs/power_workloads.rst |
| Static IR drop, partition at peak (sign-off) | 0.6% | 0.094% VDD, 0.088% VSS | P6, f2a1807 |
| Static IR drop, top at peak (sign-off) | 1.0% | 0.617% VDD, 0.668% VSS | T7, 6d4fd67 |
| Static IR drop, partition share at 1.25 x peak, both workloads | 0.75% | 0.119% | own checks, 996acf6 |
| Static IR drop, top share at 1.25 x peak, both workloads | 1.25% | 0.852% | own checks, 996acf6 |
| Supply electromigration at 1.25 x peak, both workloads | 50% of LEF limit | 75% of that half-limit at worst (a Metal1 pin link at the top), 46% on rails, 27% on vias | own checks, 003d310 |
| Flat timing, func | 0 ns | +0.554 ns setup slow, +0.079 ns hold fast | own checks, 6d4fd67 |
| Clock insertion, flat, late-derated | 5.1 ns | 2.636 ns | own checks, 6d4fd67 |
| Clock skew, flat | 0.6 ns | 0.453 ns | own checks, 6d4fd67 |
| Partition insertion and spread, nominal | 2.2 ns, 0.15 ns | 1.864 ns, 0.075 ns | own checks, 6d4fd67 |
| Dump to NCO rates | 40 cycles | 24 to 26 cycles (RTL assertion) | channel bench, c872c81 |
| Epoch at all four channels | same cycle, by e+3 | e+2 (RTL assertion) | top bench, d3100f3 |
| Samples per cycle, slowest channel | 1.0 | 1.0 | T7, 6d4fd67 |
| Coverage, lines and branches | 90% | channel 99.5% and 99.3%; top 98.6% and 97.3% | P6, f2a1807; T7, 6d4fd67 |
| Scan chains, partition | 700 flops, 8 chains | 8 chains of 314 to 319, shift clean | scan check on P6 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, synthesis and equivalence of both levels, the partition
through placement with its equivalence proof and floorplan check, and the
early sign-off runs of both levels. `make -k signoff` rebuilds every level
to GDS, runs the whole sign-off of the partition and then of the top, and
runs the project's own checks (`checks/`, `tests/scan`, `tests/reset`).
From a clean checkout it gave SIGNOFF PASS at both levels and passed every
own check (`runs/clean_rebuild.rst`). `make handoff`
collects the views for chip integration (GDS, LEF, Liberty and SPEF by
corner, netlists and SDC), as the integration notes describe. Build
results go to `build/`.

The project needs the installed `signoff` command, which is the project's
sign-off, and the IHP SG13G2 PDK. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each one runs are listed
in `tools/README.rst`.

## Contents

| Folder | Content |
|---|---|
| `doc/` | design and interface specification, integration notes, design review |
| `rtl/` | RTL of the channel, the top and the shared wrappers |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | testbenches, model vectors and their generator, scan and reset simulations |
| `checks/` | the project's own floorplan, clock, flat-timing and power-grid checks |
| `constraints/` | constraints of both levels by mode |
| `flow/` | layout stages of both levels, from floorplan to GDS |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool layer: make include, synthesis script, versions |
