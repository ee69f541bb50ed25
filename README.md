# Dikdik-RTE

Dikdik-RTE is the four-link dual one-way ranging and time-transfer engine of
a LEO crosslink chip, in IHP SG13G2 at 133 MHz. Each of the four channel
partitions (`rte_channel`, hardened once and placed four times) tracks one
crosslink's pseudonoise code and carrier and latches a measurement at every
epoch. The top level (`rte_top`) pairs local and remote measurements into
range and clock offset, runs a two-state Kalman filter of offset and drift
for each link, and holds the time base, the epoch tag SRAMs, MBIST for all
ten SRAMs and the register port.

![Top level after routing, clock wiring shown (run T23)](runs/top_routed.png)

The spare cells of both levels after routing, in red, with the revision-bit
ties in blue (runs T23 and P12): `runs/top_spares.png` and
`runs/channel_spares.png`.

## Status

Release 1.2, a metal-only change of the top on the release 1.1 database
(MBIST first-fail capture in `ECO_SPARE`, `REVISION` 0x0102), is built end
to end but not signed off. Its committed map (trial E22, annealed on the
cells' own Liberty tables with five moves kept by routing trials, its nets
routed at twice the spacing on Metal3 to Metal5) meets setup and hold in
the flow's timing (+0.526 ns, +0.101 ns), keeps every old wire of the nets
it taps and has no antenna or router violation, and passes every sign-off
check but the transition limit and the record (run E23): 42 pins of its
own nets exceed 0.6 ns at the slow corner, 10 at the typical one and none
at the fast one, worst 1.262 ns (41, 10 and 2, worst 2.119 ns, for the map
before it, E18 in run E19): the spare sets near `ECO_SPARE` are used up,
and a cell of drive 1 cannot drive a net into the next set within the
limit. Three kinds of map, a wider routing space and moves judged by
layout have missed the limit. It stands open in `signoff/pending` (section Release 1.2 below). Release 1.1
is the commit tagged v1.1 (da95dab) and stays signed off: from a clean
checkout both levels gave SIGNOFF PASS (record runs P12 and T23 at 8886291,
release runs P13 and T24 of v1.1), again in runs P14 and T25 at 35ae0df,
with DEFs equal to the recorded ones, and in runs P15 and T26 at 3284571
on a machine that rebuilt both from committed files (record check passed,
`runs/excerpts/channel_signoff_10.txt`, `top_signoff_10.txt`). Release 1.0 is the commit tagged v1.0 (0facf05) and stays
buildable there.

## Targets and measured results

Each figure names the run that produced it (`runs/runs.rst`) and the
commit of its inputs. Own checks are the project's scripts run by
`make signoff` (`runs/owncheck.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Channel size at the chosen TAPS | about 16,000 cells | 16,058 cells at TAPS = 21 (16,912 with buffers and ties) | first synthesis, abf9ab3; P12, 8886291 |
| Top size | about 18,300 cells (planned at 12,000 before the Kalman filter was sized) | 18,586 cells (19,645 with buffers and ties) | first synthesis, 53eadb6; T23, 8886291 |
| Partition outline, 2:1 at 52% | 51.5 to 52.5% | 1,421.28 x 710.64 um, 52.23% routed with its spares | P12, 8886291 |
| Partition routed with spares | at most 52.4% | 52.23% | P12, 8886291 |
| Partition die area | at most 1,016,000 um2 | 1,010,018 um2 | P12, 8886291 |
| Top die area | at most 5,920,000 um2 | 5,895,475 um2 (column 522.48 um) | T23, 8886291 |
| Channels between partitions | 25 um | 20.16 um | own checks, 8886291 |
| Partition spares | about 2,000 um2 | 176 cells, 1,852.5 um2, reach 320.7 um | own checks, 8886291 |
| Top spares | about 2% of cells | 406 cells (2.1% of the 19,529 synthesized, 1.65% of the 24,635 placed), 4,174.9 um2, reach 272.3 um | own checks, 8886291 |
| `REVISION`, `ECO_SPARE` | 0x0101 and 0 | read so on the RTL, the synthesized and the final netlist | T23 bench and gatesim; flat MBIST bench, 8886291 |
| Channel sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release run 30 checks; 30 checks again | P12, 8886291; P13, da95dab; P14, 35ae0df |
| Channel setup and hold | 0 ns | +1.099 ns slow, +0.085 ns fast | P12, 8886291 |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release run 31 checks; 31 checks again | T23, 8886291; T24, da95dab; T25, 35ae0df |
| Top setup and hold | 0 ns | +0.599 ns slow, +0.119 ns fast | T23, 8886291 |
| Top transitions | 0.6 ns (design specification, section 6.4) | met in both modes at every corner | T23, 8886291 |
| Channel power, peak workload | larger of two | 25.67 mW tracking at 64 cycles, typical | P12, 8886291 |
| Block power, peak workload | larger of two | 125.7 mW tracking (MBIST 115.7 mW) typical, 102.0 mW slow | own checks, 8886291 |
| Static IR drop, partition at peak (sign-off, typical) | 0.6% | 0.103% | P12, 8886291 |
| Static IR drop, top at peak (sign-off, typical) | 1.0% | 0.587% | T23, 8886291 |
| Static IR drop, partition share at 1.25 x peak, slow corner | 0.75% | 0.196% (VDD, tracking) | own checks, 8886291 |
| Static IR drop, top share at 1.25 x peak, slow corner | 1.25% | 1.139% (VDD, tracking) | own checks, 8886291 |
| Static IR drop, block at 1.25 x peak, slow corner | 2% a rail | 1.335% VDD, 1.252% VSS | own checks, 8886291 |
| Supply current density at 1.25 x peak | 50% of LEF limit | 68% of that half-limit at worst (top Metal1 rail bound), 10% on vias | own checks, 8886291 |
| Flat timing, func | 0 ns | +0.470 ns setup slow at 1.12 x capacitance, +0.073 ns hold fast at 0.88 x | own checks, 8886291 |
| Clock insertion, flat, late-derated | 5.1 ns | 2.628 ns (1.12 x) | own checks, 8886291 |
| Clock skew, flat | 0.6 ns | 0.408 ns (1.12 x) | own checks, 8886291 |
| Clock spread, flat, nominal | 0.2 ns | 0.139 ns (1.12 x) | own checks, 8886291 |
| Partition insertion and spread, nominal | 2.2 ns, 0.15 ns | 1.824 ns, 0.073 ns | own checks, 8886291 |
| MBIST of all ten SRAMs, flat routed netlist | all pass | 10 of 10, 2,574 cycles (19.35 us); a stuck bit in one history and one tag SRAM is named | own checks, 8886291 |
| Strict antenna deck on both GDS files | no marker | none | own checks, 8886291 |
| Dump to NCO rates | 40 cycles | 24 to 26 cycles (RTL assertion) | channel bench, c872c81 |
| Epoch at all four channels | same cycle, by e+3 | e+2 (RTL assertion) | top bench, d3100f3 |
| Samples per cycle, slowest channel | 1.0 | 1.0 | T23, 8886291 |
| Coverage, lines and branches | 90% | channel 99.5% and 99.6%; top 98.6% and 97.3% | P12, T23, 8886291 |
| Mutants caught | 85%, control 70% | channel 93% and 100%; top 90% and 80% | P12, T23, 8886291 |
| Scan chains, partition | 700 flops, 8 chains | 8 chains of 314 to 319 | own checks, 8886291 |
| Release 1.2 sign-off, every check | SIGNOFF PASS | SIGNOFF OPEN: electrical, record; 30 checks passed | E23 on E22, 292a8df |
| Release 1.2 setup and hold at slow, fast | 0 ns | sign-off slack 45 of 45 passed (top's worst +0.593 ns setup, +0.118 ns hold, on release 1.1 paths); flow on the change's paths +0.660 ns, +0.369 ns; flat +0.464 ns setup slow, +0.073 ns hold fast | E23 and own checks on E22, 292a8df |
| Release 1.2 transitions and fanout | 0.6 ns, 8 | 42 pins over the limit at slow (worst 1.262 ns), 10 at typical, none at fast; fanout met (E18 in run E19: 41, 10 and 2 pins, worst 2.119 ns) | E23 on E22, 292a8df |
| Release 1.2 cells added, removed, resized, moved | 0 | 0, 0, 0, 0; `[frozen]` 11 of 11 items | E23 on E22, 292a8df |
| Release 1.2 nets routed | at most 217 (design specification, section 12.3) | 217: 177 anew, 40 tapped; every other net's wires kept, every tapped net keeps all of its old wires | E23 goals; wire check on E22, 292a8df |
| Release 1.2 masks | none below Metal1, none of the held top metals | Metal1 (one polygon of 0.0025 um2), Metal2 to Metal5 and Via1 to Via4 | own checks on E22, 292a8df |
| Release 1.2 function | `REVISION` 0x0102 and the capture fields | patched bench 16 of 16 and gatesim 24 of 24; `equiv` proved; flat MBIST on the routed netlists reads 0x851000A7 for its planted faults | E23 and own checks on E22, 292a8df |
| CI from a clean clone | about 20 minutes | 1,044 s (17.4 minutes) with the changed top's groups (932 s at 2abf04d); 457 s before them | CI, 27f1c6b; CI, da95dab |

## Release 1.2 (not signed off)

Release 1.2 changes the top by connections alone on the rebuilt release 1.1
routed top (design specification, section 12; record `runs/eco_1_2.rst`):

- `ECO_SPARE` holds the MBIST first-fail capture: valid bit, index of the
  first failing SRAM, and the controller's element, operation and address
  in the cycle that flag is first seen, with the compare latency of each
  SRAM kind (interface specification, section 5.1). `REVISION` reads
  0x0102. The RTL and bench change is `eco/release_1_2.patch`, applied by
  make to a copy of the sources (`make eco-synth`).
- `make eco-final` maps the logic onto 100 spare cells of 18 sets
  (`eco/spare_map.tcl`, written by `eco/map_spares.py` on a model of the
  slow corner from the cells' Liberty tables, `eco/spare_timing.py`, and
  the tapped nets as release 1.1 times them, `eco/tap_loads.tcl`), moves the
  connections on the locked database, and routes only the changed nets,
  in sessions of their own with every other net held as special wiring; a
  tapped net gets only a branch, routed to a pin on its own wires.
- In the second form the field flops follow the controller while VALID is
  0 and VALID gates their read, so the flags reach only VALID and the four
  index bits (design specification, section 12.1).
- `signoff/rte_top_eco.toml` signs the change off with the top's locked
  limits, a `[frozen]` table on the release 1.1 DEF and goals of no cell
  added, removed, resized or moved. `make check-eco` runs the change's own
  checks (map, wires, spare list, masks), `make eco-handoff` and
  `make check-eco-handoff` the top's views from the changed database.

The committed map (trial E22: seed 205 with five moves kept by routing
trials, the nets routed anew at twice the spacing on Metal3 to Metal5) was
signed off in run E23 (`runs/excerpts/eco_signoff_4.txt`): SIGNOFF OPEN
with 30 checks passed, among them slack (45 of 45), `[frozen]` (11 of 11),
the goals (no cell added, removed, resized or moved; 217 nets rerouted
against at most 217), `equiv`, `rtl`, DRC, LVS, antennas, IR drop
(0.588%), the patched bench and its gate-level runs, coverage (98.9% and
97.7%) and mutants (96.7% and 80%). Open: the transition limit (42 pins at
the slow corner, worst 1.262 ns, 10 at the typical one, none at the fast
one) and the record, since the change is not recorded while it fails. The
map before it (E18, run E19) had 41, 10 and 2 pins, worst 2.119 ns. The
own checks passed on E22: flat timing (+0.464 ns setup and +0.291 ns hold
slow, +0.073 ns hold fast), clock figures, scan shift (40 of 40),
four-state reset, IR and current density, the spare list with its planted
faults, the wire check, the map written again from its seed and kept
moves, and the flat MBIST run, which read the captured fields of its
planted cells. The masks that changed are Metal1 (one polygon of
0.0025 um2), Via1 to Via4 and Metal2 to Metal5, none below Metal1 and none
of the held top metals. A table of release 1.1 against 1.2 is in
`runs/eco_1_2.rst`, section 6. `make eco-refine` runs the routing trials
of map moves again on the committed map. The first form
(run E4, 57da318) missed setup by 5.6 ns. The changed top with its new
wires (yellow) and the spares used (red): `runs/top_eco.png`.

## Release 1.1

Release 1.1 is the commit tagged v1.1 (da95dab). Against release 1.0
it adds, at the frozen outlines:

- spare cells at both levels, inserted by a stage of their own after
  placement and compared with their list at the end of every later stage
  and on the routed layouts (design specification, section 11.1);
- `REVISION` and `ECO_SPARE`, whose 48 bits are flops loaded from tie pairs
  beside the register bus, so that their reads are timed now and a later
  metal-only change moves one connection a bit (section 11.2);
- a 0.6 ns transition limit on every net of the top, which removed the
  slow slope behind the 51 ps gap between the flow and sign-off and raised
  the top's worst setup slack from +0.097 to +0.599 ns (section 6.4);
- the own flat checks read capacitance scaled by corner as sign-off does,
  the eight buffers that scan stitching left without a load in each
  partition are gone, and CI runs its steps side by side.

The record runs P12 and T23 ran in a clean checkout of 8886291 with an
empty build folder (`make -k signoff-top SIGNOFF_FLAGS=--record` and
`make -k signoff-scripts`), and the release runs P13 and T24 in a clean
checkout of v1.1 (`SIGNOFF_FLAGS=--release`), where the DEFs of both
levels came out equal to the recorded ones byte for byte and both runs
passed the record check. The runs, the own checks
and a table of figures before and after are in `runs/release_1_1.rst`.
Commits after the release change only records and documents.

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
checks at both levels and on the patched copy of the release 1.2 change,
synthesis and equivalence of both levels, the
partition through placement and its spares with its equivalence proof and
floorplan check, and the early sign-off runs of both levels. The steps run
side by side in a second make, longest first (the top's mutants on nine
workers), every step runs even after one fails, and the failed ones are
listed at the end; the log is kept in `build/ci.log`. It passed from a
clean clone of 27f1c6b with an empty home folder in 1,044 s (932 s at
2abf04d), most of it the mutants of the top and of the changed top side by
side; from a clean clone
of v1.1 (da95dab), without the changed top's groups, it took 457 s.

`make -k signoff` rebuilds every level to GDS, with the spare stage after
placement and the ECO stage after routing, applies the release 1.2 change
to the rebuilt top (`eco/`), runs the whole sign-off of the partition, the
top and the changed top, and runs the project's own checks (`checks/`,
`tests/`, the spare checks of `flow/spares.mk`, and `eco/checks.mk` on the
changed top).
`make spare-pictures` draws both routed levels with their spares marked. `SIGNOFF_FLAGS=--record`
writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` runs
the release bars against them. `make handoff` builds the views for chip
integration (GDS, LEF, Liberty by mode and corner, netlists, SPEF by
corner and stand-alone SDC by mode), and `make check-handoff-layout
check-handoff-views check-handoff-arcs` checks them, as the integration
notes describe; `make eco-handoff check-eco-handoff` does the same for
the changed top. `make proof-mutants` and
`make proof-mutant-tag-read-invariant` prove the mutants that no test can
catch equal to the design, the second with the open model checker SymbiYosys.
Build results go to `build/`.

The project needs the installed `signoff` command, which is the project's
sign-off, the IHP SG13G2 PDK, and, for the proof of top mutant 5, SymbiYosys
with Yosys, ABC and Yices. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each one runs are listed
in `tools/README.rst`.

## Open and known limits

- Release 1.2 misses the transition limit on 42 pins of its own nets at
  the slow corner and 10 at the typical one (run E23 on trial E22; worst
  1.262 ns, the load of a NOR2 on 616 um). The eight spare sets within
  450 um of `ECO_SPARE` hold 81 usable cells, of which the map uses 61;
  the rest of the logic lies in sets 250 to 800 um away, and on the routed
  nets a NOR2 of drive 1 stays within the limit at the slow corner up to
  about 300 um of wire and a NAND2 up to about 350 um, so their legs into
  the next set break it. Three kinds of map missed the limit (first form,
  E1 to E3; second form on a reach table, E5 to E8; annealed on the cells'
  own tables, E10 to E15; `runs/eco_1_2.rst`, section 4.2), and routing
  the nets at twice the spacing on Metal3 to Metal5 (E18) took the best
  map from 53 to 45 pins in the flow's report; two other forms of the
  map's transition cost (E20) and its wire recalibrated on E18 (E21) gave
  56 to 90 pins, and moves judged by layout (E22, 92 laid out) took the
  worst pin from 2.14 to 1.29 ns in the flow but levelled off at 45 pins.
  A change within the limit needs spares placed for it beside `ECO_SPARE`
  (a base-layer change) or a capture logic of fewer cells.
- Five mutants survive, each with its reason in `runs/channel_mutants.rst`
  and `runs/top_mutants.rst`; four more are proved equal to the design.
  Top mutant 5 is proved by an open model checker
  (`make proof-mutant-tag-read-invariant`), on a harness whose SRAM data
  is free, after the equivalence checker gave no answer.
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
  section 9).
- The top's worst setup paths are still the register-bus reads into
  `acc_rdata`. The address flops sit in the register port in the south
  quarter of the clock tree and the read flops in the next quarter north,
  which costs about 0.19 ns of clock skew, and the address fans out over
  several hundred um. A trial that held the address and read flops in one
  region near the read sources lost setup (run T21), so it was not kept.
- The flow's extraction reads long nets about 3.5% lighter than
  sign-off's; the 0.6 ns transition limit keeps the difference within
  20 ps a stage, and the routed repair keeps 0.05 ns of setup for it.
- With the spares in place the partition's own insertion rose from 1.61
  to 1.82 ns. The spare stage's legalization moves some of the design's
  cells, and the tree builder then sizes the trunk with `buf_4` in place of
  `buf_16`; over seven placement seeds the spares changed the mean by
  -0.02 ns (integration notes, section 8; `runs/partition_insertion.rst`).
  A fix waits for a release that may change the partition.
- The spare flops see no clock in the func mode, where their gate is shut,
  and the timers report them as unclocked registers with tied data inputs.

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
