# Dikdik-RTE

Dikdik-RTE is the four-link dual one-way ranging and time-transfer engine of
a LEO crosslink chip, in IHP SG13G2 at 133 MHz. Each of the four channel
partitions (`rte_channel`, hardened once and placed four times) tracks one
crosslink's pseudonoise code and carrier and latches a measurement at every
epoch. The top level (`rte_top`) pairs local and remote measurements into
range and clock offset, runs a two-state Kalman filter of offset and drift
for each link, and holds the time base, the epoch tag SRAMs, MBIST for all
ten SRAMs and the register port.

![Top level after routing (run T4)](runs/top_routed.png)

The design is **not signed off**. The channel partition has passed the
whole sign-off (SIGNOFF PASS, run P5). The top's last whole run (T6)
passed 28 checks and missed two: setup by 4 ps at one endpoint, and the
port buffers of the 32 sample inputs. Both are listed with their causes in
`signoff/pending`.

## Targets and measured results

Each figure names the run that produced it (see `runs/runs.rst`) and the
commit of its inputs. Figures marked "estimate" rest on an assumed switching
activity, not on the bench's workload.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Channel size at the chosen TAPS | about 16,000 cells | 16,040 cells at TAPS = 21 (16,912 with buffers and ties) | first synthesis, abf9ab3; P5, a663674 |
| Top size | about 12,000 cells | 18,314 cells, 53% over plan | first synthesis, 53eadb6 |
| Partition outline, 2:1 at 52% | derived | 1,459.20 x 729.54 um, 49.1% placed | P5, a663674; own check, c2afe3e |
| Channels between partitions | 25 um | 20.16 um | own checks, runs/owncheck.rst |
| Channel sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks | P5, a663674 |
| Channel setup and hold | 0 ns | +1.147 ns slow, +0.085 ns fast | P5, a663674 |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass; setup misses by 4 ps at one endpoint, and 32 sample inputs have no port buffer | T6, 1858746 |
| Top setup and hold | 0 ns | -0.004 ns slow (one endpoint), +0.117 ns fast | T6, 1858746 |
| Top power at the workload | peak of two workloads | 73.0 mW (MBIST workload not measured) | T5, a36a061 |
| Static IR drop, top at peak (sign-off) | 1.0% | 0.476% VDD, 0.436% VSS | T5, a36a061 |
| Flat timing, func | 0 ns | +0.744 ns setup slow, +0.068 ns hold fast | own checks, runs/owncheck.rst |
| Clock insertion, flat, late-derated | 5.1 ns | 2.591 ns | own checks, runs/owncheck.rst |
| Clock skew, flat | 0.6 ns | 0.426 ns | own checks, runs/owncheck.rst |
| Partition insertion and spread, nominal | 2.2 ns, 0.15 ns | 1.864 ns, 0.075 ns | own checks, runs/owncheck.rst |
| Dump to NCO rates | 40 cycles | 24 to 26 cycles (RTL assertion) | channel bench, c872c81 |
| Epoch at all four channels | same cycle, by e+3 | e+2 (RTL assertion) | top bench, d3100f3 |
| Samples per cycle, slowest channel | 1.0 | 1.0 | top bench workload, d3100f3 |
| Static IR drop, partition share at 1.25 x peak | 0.75% | 0.085% at peak by sign-off; 0.18% estimate | P5; own checks, runs/owncheck.rst |
| Static IR drop, top share at 1.25 x peak | 1.25% | 1.63% estimate (not met) | own checks, runs/owncheck.rst |
| Supply electromigration at 1.25 x peak | 50% of LEF limit | 87% of that half-limit at worst, estimate | own checks, runs/owncheck.rst |
| Scan chains, partition | 700 flops, 8 chains | 8 chains of 314 to 319, shift clean | scan check on P5 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant groups at
both levels, synthesis and equivalence of both levels, the partition
through placement with its equivalence proof and floorplan check, and the
early sign-off runs of both levels. `make -k signoff` rebuilds every level
to GDS, runs the whole sign-off of the partition and then of the top, and
runs the project's own checks (`checks/`, `tests/scan`, `tests/reset`).
Its rebuild from a clean checkout has not been run yet. Build results go
to `build/`.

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
| `tb/`, `tests/` | testbenches, model vectors and their generator, scan and reset simulations |
| `checks/` | the project's own floorplan, clock, flat-timing and power-grid checks |
| `constraints/` | constraints of both levels by mode |
| `flow/` | layout stages of both levels, from floorplan to GDS |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool layer: make include, synthesis script, versions |
