# Dikdik-RTE

Dikdik-RTE is the four-link dual one-way ranging and time-transfer engine of
a LEO crosslink chip, in IHP SG13G2 at 133 MHz. Each of the four channel
partitions (`rte_channel`, hardened once and placed four times) tracks one
crosslink's pseudonoise code and carrier and latches a measurement at every
epoch. The top level (`rte_top`) pairs local and remote measurements into
range and clock offset, runs a two-state Kalman filter of offset and drift
for each link, and holds the time base, the epoch tag SRAMs, MBIST for all
ten SRAMs and the register port.

![Top level after routing, clock wiring shown (run T17)](runs/top_routed.png)

## Status

Release 1.0 is the commit tagged v1.0 (0facf05). Both levels have passed
the whole sign-off at the final outline from clean checkouts: the channel
partition in runs P9 (recorded, at 9f7c503) and P10 (release, at v1.0),
and the top with its four partitions in runs T18 and T19, each SIGNOFF
PASS; the release runs passed the release bars and matched the record.
Every own check passed in the same checkouts. The RTL is frozen (last RTL
change dd3b845). The outlines are those of the design specification,
section 7.1: the partition is 1,421.28 x 710.64 um at 52.05% utilization,
and the die 1,974.24 x 2,986.20 um. Nothing is open in `signoff/pending`.

## Targets and measured results

Each figure names the run that produced it (`runs/runs.rst`) and the
commit of its inputs. Own checks are the project's scripts run by
`make signoff` (`runs/owncheck.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Channel size at the chosen TAPS | about 16,000 cells | 16,040 cells at TAPS = 21 (16,912 with buffers and ties) | first synthesis, abf9ab3; P9, 9f7c503 |
| Top size | about 18,300 cells (planned at 12,000 before the Kalman filter was sized) | 18,314 cells (19,350 with buffers and ties) | first synthesis, 53eadb6; T7, 6d4fd67 |
| Partition outline, 2:1 at 52% | 51.5 to 52.5% | 1,421.28 x 710.64 um, 52.05% routed | P9, 9f7c503 |
| Partition die area | at most 1,016,000 um2 | 1,010,018 um2 | P9, 9f7c503 |
| Top die area | at most 5,920,000 um2 | 5,895,475 um2 (column 522.48 um) | T17, 9f7c503 |
| Channels between partitions | 25 um | 20.16 um | own checks, 9f7c503 |
| Channel sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release run 30 checks | P9, 9f7c503; P10, 0facf05 |
| Channel setup and hold | 0 ns | +1.083 ns slow, +0.097 ns fast | P9, 9f7c503 |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release run 31 checks | T18, 9f7c503; T19, 0facf05 |
| Top setup and hold | 0 ns | +0.097 ns slow, +0.117 ns fast | T18, 9f7c503 |
| Channel power, peak workload | larger of two | 25.73 mW tracking at 64 cycles (MBIST 23.10 mW), typical | P9, 9f7c503 |
| Block power, peak workload | larger of two | 125.1 mW tracking (MBIST 115.1 mW) typical, 101.6 mW slow | own checks, 9f7c503; runs/power_workloads.rst |
| Static IR drop, partition at peak (sign-off, typical) | 0.6% | 0.104% | P9, 9f7c503 |
| Static IR drop, top at peak (sign-off, typical) | 1.0% | 0.554% | T18, 9f7c503 |
| Static IR drop, partition share at 1.25 x peak, slow corner | 0.75% | 0.220% (VSS, MBIST) | own checks, 9f7c503 |
| Static IR drop, top share at 1.25 x peak, slow corner | 1.25% | 1.075% (VDD, tracking) | own checks, 9f7c503 |
| Static IR drop, block at 1.25 x peak, slow corner | 2% a rail | 1.269% VDD, 1.256% VSS | own checks, 9f7c503 |
| Supply current density at 1.25 x peak | 50% of LEF limit | 62% of that half-limit at worst (partition Metal1 rail bound), 24% on vias | own checks, 9f7c503 |
| Flat timing, func | 0 ns | +0.404 ns setup slow, +0.089 ns hold fast | own checks, 9f7c503 |
| Clock insertion, flat, late-derated | 5.1 ns | 2.358 ns | own checks, 9f7c503 |
| Clock skew, flat | 0.6 ns | 0.392 ns | own checks, 9f7c503 |
| Clock spread, flat, nominal | 0.2 ns | 0.176 ns | own checks, 9f7c503 |
| Partition insertion and spread, nominal | 2.2 ns, 0.15 ns | 1.613 ns, 0.083 ns | own checks, 9f7c503 |
| MBIST of all ten SRAMs, flat routed netlist | all pass | 10 of 10, 2,574 cycles (19.35 us); a stuck bit in one history and one tag SRAM is named | own checks, 9f7c503 |
| Strict antenna deck on both GDS files | no marker | none | own checks, 9f7c503 |
| Dump to NCO rates | 40 cycles | 24 to 26 cycles (RTL assertion) | channel bench, c872c81 |
| Epoch at all four channels | same cycle, by e+3 | e+2 (RTL assertion) | top bench, d3100f3 |
| Samples per cycle, slowest channel | 1.0 | 1.0 | T18, 9f7c503 |
| Coverage, lines and branches | 90% | channel 99.5% and 99.6%; top 98.6% and 97.3% | P9, T18, 9f7c503 |
| Mutants caught | 85%, control 70% | channel 93% and 100%; top 93% and 80% | P9, T18, 9f7c503 |
| Scan chains, partition | 700 flops, 8 chains | 8 chains of 314 to 319 | own checks, 9f7c503 |

## Release 1.0

Release 1.0 is the commit tagged v1.0 (0facf05). It holds the figures of
runs P9 and T18 in `runs/signoff.csv`. In a clean checkout of it with an
empty build folder, `make -k signoff SIGNOFF_FLAGS=--release` built both
levels to GDS (equal to P9's and T17's layouts byte for byte), and the
release runs P10 and T19 gave SIGNOFF PASS with the record check passed;
every own check, the flat MBIST simulation, `make handoff`, the hand-off
checks and the mutant proofs passed. The top's release run and the own
checks were started by hand with make's own commands, after the make's two
job slots had gone to the own checks. The run and its comparison with this
table, in which no figure had to change, are in `runs/release_1_0.rst`.
Commits after the release change only records and documents.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, synthesis and equivalence of both levels, the
partition through placement with its equivalence proof and floorplan
check, and the early sign-off runs of both levels. It passed from a clean
clone with an empty home folder at c4bf93f in 22 minutes (1,338 s) with
the machine to itself, and at v1.0 in 28 minutes while a release run
shared the machine.

`make -k signoff` rebuilds every level to GDS, with the ECO stage after
routing, runs the whole sign-off of the partition and then of the top, and
runs the project's own checks (`checks/`, `tests/`). `SIGNOFF_FLAGS=--record`
writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` runs
the release bars against them. `make handoff` builds the views for chip
integration (GDS, LEF, Liberty by mode and corner, netlists, SPEF by
corner and stand-alone SDC by mode), and `make check-handoff-layout
check-handoff-views check-handoff-arcs` checks them, as the integration
notes describe. `make proof-mutants` proves the mutants that no test can
catch equal to the design. Build results go to `build/`.

The project needs the installed `signoff` command, which is the project's
sign-off, and the IHP SG13G2 PDK. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each one runs are listed
in `tools/README.rst`.

## Open and known limits

- Five mutants survive, each with its reason in `runs/channel_mutants.rst`
  and `runs/top_mutants.rst`; three more are proved equal to the design.
- The top is 53% over the 12,000 cells first planned, because of the
  Kalman filter (about 6,400 cells); the specification now plans 18,300.
- The top's column is close to its old width because the routing passages
  beside the tag SRAM pair need it (`runs/closure_52.rst`, section 2).
- The own grid check assumes the vias' temperature coefficient, which the
  kit does not give, and solves SRAMs and, at the top, partitions as
  abstracts. The fast corner's power and the current within a cycle were
  not measured.
- The hand-off timing models cannot express the reset ports' bounds, which
  ignore clock latency, and are optimistic there (integration notes,
  section 8).

## Contents

| Folder | Content |
|---|---|
| `doc/` | design and interface specification, integration notes, design review |
| `rtl/` | RTL of the channel, the top and the shared wrappers |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | testbenches, model vectors and their generator, scan, reset, MBIST and mutant cases |
| `checks/` | the project's own floorplan, clock, flat-timing, power-grid, antenna and hand-off checks |
| `constraints/` | constraints of both levels by mode |
| `flow/` | layout stages of both levels, from floorplan to GDS, with the ECO stage |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool layer: make include, synthesis script, proofs, versions |
