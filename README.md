# Dikdik-RTE

Dikdik-RTE is the four-link dual one-way ranging and time-transfer engine of
a LEO crosslink chip, in IHP SG13G2 at 133 MHz. Each of the four channel
partitions (`rte_channel`, hardened once and placed four times) tracks one
crosslink's pseudonoise code and carrier and latches a measurement at every
epoch. The top level (`rte_top`) pairs local and remote measurements into
range and clock offset, runs a two-state Kalman filter of offset and drift
for each link, and holds the time base, the epoch tag SRAMs, MBIST for all
ten SRAMs and the register port.

![Top level after routing, clock wiring shown (run T31)](runs/top_routed.png)

The spare cells of both levels after routing, in red, with the revision-bit
ties in blue (runs T31 and P12): `runs/top_spares.png` and
`runs/channel_spares.png`.

## Status

The block as built is release 1.1's design with mends of the RTL. A rising
`CTRL.run` clears the tag valid bits and drops every record that reached
the top before it and still waits in a local holder, in the remote
receiver or in the arbiter unpaired, so that a record pairs only with a
record of its own run. The register port's held command and read data have
no reset, so that a reset of one clock domain cannot change an access that
the other domain is taking, and its read-data assertion checks the data of
a confirmed take. The RTL's look-back assertions are armed only after a
reset's release (interface specification, section 5; design
specification, sections 5.1 and 5.4; records `runs/design_mends.rst` and
`runs/design_mends_2.rst`). The top was laid out again from the mended RTL
at the same outline, pins and floorplan, with a diode beside two tag SRAM
inputs (run T31), and the partition's layout is release 1.1's. From the
committed files the partition gave SIGNOFF PASS with its figures equal to
the recorded ones (P17) and the top SIGNOFF PASS (T32, with `--record`),
and every own check and hand-off check passed. The mended block has no
release tag, and `REVISION` still reads 0x0101.

Release 1.2, the metal-only change of the release 1.1 top (MBIST first-fail
capture in `ECO_SPARE`, `REVISION` 0x0102), is not signed off: its run E23
left 42 pins of its nets over the 0.6 ns transition limit at the slow
corner (integration notes, section 8). It does not apply to the new top
layout, so `make signoff` and CI no longer run it. Its scripts stay in
`eco/` and run at commit 7bd0619, where its figures and its section below
were measured. Release 1.1 is the commit tagged v1.1 (da95dab) and stays
buildable and signed off there (record runs P12 and T23, release runs P13
and T24). Release 1.0 is the commit tagged v1.0 (0facf05).

## Targets and measured results

Each figure names the run that produced it (`runs/runs.rst`) and the
commit of its inputs. Own checks are the project's scripts run by
`make signoff` (`runs/owncheck.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Channel size at the chosen TAPS | about 16,000 cells | 16,058 cells at TAPS = 21 (16,912 with buffers and ties) | first synthesis, abf9ab3; P12, 8886291 |
| Top size | about 18,300 cells (planned at 12,000 before the Kalman filter was sized) | 18,571 cells (19,715 with buffers and ties; sign-off counts 19,709) | first synthesis, 53eadb6; T32, a2dc6cd |
| Partition outline, 2:1 at 52% | 51.5 to 52.5% | 1,421.28 x 710.64 um, 52.23% routed with its spares | P12, 8886291 |
| Partition routed with spares | at most 52.4% | 52.23% | P12, 8886291 |
| Partition die area | at most 1,016,000 um2 | 1,010,018 um2 | P12, 8886291 |
| Top die area | at most 5,920,000 um2 | 5,895,475 um2 (column 522.48 um) | T32, a2dc6cd |
| Channels between partitions | 25 um | 20.16 um | own checks, a2dc6cd |
| Partition spares | about 2,000 um2 | 176 cells, 1,852.5 um2, reach 320.7 um | own checks, 8886291 |
| Top spares | about 2% of cells | 406 cells, 4,174.9 um2, reach 272.3 um | own checks, a2dc6cd (406 cells were 2.1% of the 19,529 synthesized at 8886291) |
| `REVISION`, `ECO_SPARE` | 0x0101 and 0 | read so on the RTL, the synthesized and the final netlist | T32 bench and gatesim; flat MBIST bench, a2dc6cd |
| Channel sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 29 checks, figures equal to P12's | P17, a2dc6cd; P12, 8886291 |
| Channel setup and hold | 0 ns | +1.099 ns slow, +0.085 ns fast | P17, a2dc6cd |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 30 checks, with `--record` | T32, a2dc6cd |
| Top setup and hold | 0 ns | +0.711 ns slow, +0.119 ns fast | T32, a2dc6cd |
| Top transitions | 0.6 ns (design specification, section 6.4) | met in both modes at every corner, worst 0.586 ns | T32, a2dc6cd |
| Channel power, peak workload | larger of two | 25.67 mW tracking at 64 cycles, typical | P17, a2dc6cd |
| Block power, peak workload | larger of two | 125.8 mW tracking (MBIST 115.8 mW) typical, 102.1 mW slow | own checks, a2dc6cd |
| Static IR drop, partition at peak (sign-off, typical) | 0.6% | 0.103% | P17, a2dc6cd |
| Static IR drop, top at peak (sign-off, typical) | 1.0% | 0.588% | T32, a2dc6cd |
| Static IR drop, partition share at 1.25 x peak, slow corner | 0.75% | 0.196% (VDD, tracking) | own checks, a2dc6cd |
| Static IR drop, top share at 1.25 x peak, slow corner | 1.25% | 1.142% (VSS, tracking) | own checks, a2dc6cd |
| Static IR drop, block at 1.25 x peak, slow corner | 2% a rail | 1.287% VDD, 1.332% VSS | own checks, a2dc6cd |
| Supply current density at 1.25 x peak | 50% of LEF limit | 78% of that half-limit at worst (top Metal1 pin links), 12% on vias | own checks, a2dc6cd |
| Flat timing, func | 0 ns | +0.596 ns setup slow at 1.12 x capacitance, +0.066 ns hold fast at 0.88 x | own checks, a2dc6cd |
| Clock insertion, flat, late-derated | 5.1 ns | 2.656 ns (1.12 x) | own checks, a2dc6cd |
| Clock skew, flat | 0.6 ns | 0.458 ns (1.12 x) | own checks, a2dc6cd |
| Clock spread, flat, nominal | 0.2 ns | 0.181 ns (1.12 x) | own checks, a2dc6cd |
| Partition insertion and spread, nominal | 2.2 ns, 0.15 ns | 1.824 ns, 0.073 ns | own checks, a2dc6cd |
| MBIST of all ten SRAMs, flat routed netlist | all pass | 10 of 10, 2,574 cycles (19.35 us); a stuck bit in one history and one tag SRAM is named | own checks, a2dc6cd |
| Strict antenna deck on both GDS files | no marker | none | own checks, a2dc6cd |
| Dump to NCO rates | 40 cycles | carrier rate 16 to 17 cycles and code rate 26 to 27 cycles after the early tap closes, 13 cycles within the bound (design specification, section 4.5); the RTL assertion checks only that the code rate's retiming register loads 24 to 26 cycles after the early tap closes | figures from a short RTL simulation that was not kept; assertion in the channel bench, c6826a5 |
| Epoch at all four channels | same cycle, by e+3 | e+2 (RTL assertion) | top bench, d3100f3 |
| Samples per cycle, slowest channel | 1.0 | 1.0 | T32, a2dc6cd |
| Coverage, lines and branches | 90% | channel 99.5% and 99.6%; top 98.4% and 97.2% | P17, T32, a2dc6cd |
| Mutants caught | 85%, control 70% | channel 93% and 100%; top 93.3% and 80% | P17, T32, a2dc6cd |
| Scan chains, partition | 700 flops, 8 chains | 8 chains of 314 to 319 | own checks, a2dc6cd |
| Release 1.2 sign-off (metal-only change of the release 1.1 top, scripts at 7bd0619) | SIGNOFF PASS | SIGNOFF OPEN: 42 pins over the 0.6 ns transition limit at slow (worst 1.262 ns), 10 at typical, and the record; 30 checks passed | E23 on E22, 292a8df |
| CI from a clean clone | about 20 minutes | 475 s (8 minutes) without the release 1.2 groups (1,044 s with them at 27f1c6b) | CI, daaeec9; CI, 27f1c6b |

## Release 1.2 (not signed off, not in the build)

This section describes commit 7bd0619, where the release 1.2 scripts run
on the release 1.1 database; `make signoff` and CI no longer run them.

Release 1.2 changes the top by connections alone on the rebuilt release 1.1
routed top (design specification, section 12; record `runs/eco_1_2.rst`):

- `ECO_SPARE` holds the MBIST first-fail capture: valid bit, index of the
  first failing SRAM, and the controller's element, operation and address
  in the cycle that flag is first seen, with the compare latency of each
  SRAM kind (interface specification, section 5.1). `REVISION` reads
  0x0102. The RTL and bench change is `eco/release_1_2.patch`, applied by
  make to a copy of the sources (`make eco-synth`).
- `make eco-final` maps the logic onto 101 spare cells of 17 sets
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
checks at both levels, synthesis and equivalence of both levels, the
partition through placement and its spares with its equivalence proof and
floorplan check, and the early sign-off runs of both levels. The steps run
side by side in a second make, longest first (the top's mutants on nine
workers), every step runs even after one fails, and the failed ones are
listed at the end; the log is kept in `build/ci.log`. It passed from a
clean clone of daaeec9 with an empty home folder in 475 s, most of it the
mutants of the top. With the release 1.2 groups (27f1c6b) it took 1,044 s.

`make -k signoff` rebuilds every level to GDS, with the spare stage after
placement and the repair stage after routing, runs the whole sign-off of
the partition and the top, and runs the project's own checks (`checks/`,
`tests/` and the spare checks of `flow/spares.mk`). The release 1.2 scripts
in `eco/` run at 7bd0619 only.
`make spare-pictures` draws both routed levels with their spares marked. `SIGNOFF_FLAGS=--record`
writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` runs
the release bars against them. `make handoff` builds the views for chip
integration (GDS, LEF, Liberty by mode and corner, netlists, SPEF by
corner and stand-alone SDC by mode), and `make check-handoff-layout
check-handoff-views check-handoff-arcs` checks them, as the integration
notes describe (28 checks passed on the views of T31 and P12).
`make proof-mutants` and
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
  the slow corner and 10 at the typical one (run E23 on trial E22, worst
  1.262 ns). The spare sets near `ECO_SPARE` are used up and a drive-1
  cell cannot drive a net into the next set within the limit; a change
  within it needs spares placed beside `ECO_SPARE` or a capture logic of
  fewer cells (`runs/eco_1_2.rst`, section 4.2). It stands in
  `signoff/pending` and runs at 7bd0619 only.
- The mended block has no release number of its own: `REVISION` reads
  0x0101, as in release 1.1, and no tag was made. The integration notes'
  measured figures are release 1.1's, except where they say otherwise.
- The run-start rule's drop of a record that the arbiter holds but has not
  paired, and of a remote record transferred in the very cycle of the rise,
  are reached by no test, since their windows are a cycle or a few cycles
  wide. The holders' and the remote receiver's drops and the valid-bit
  clear are tested (`run_restart`), with about 31 cycles of margin before
  the rise in the receiver case.
- At the top six mutants of run T32's draw survive, the survivors of
  release 1.1 under new numbers: three are proved equal to the design
  (`make proof-mutants`) and three stay with their reasons
  (`runs/top_mutants.rst`, sections 4, 7 and 8). The partition's two are in
  `runs/channel_mutants.rst`. Top mutant 5, the tag-read guard, was set
  aside by the sign-off command without proof; its proof by an open model
  checker (`make proof-mutant-tag-read-invariant`) still passes.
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
- The top's worst setup path is the local tag SRAM's read into its read
  register (+0.711 ns, run T32; +0.934 ns in T28 on the previous
  placement). The register-bus reads into `acc_rdata`, which bound release
  1.1 at +0.599 ns, are no longer the worst. The worst transition, 0.586 ns
  at the slow corner, is 14 ps under the 0.6 ns limit.
- The flow's extraction reads long nets about 3.5% lighter than
  sign-off's; the 0.6 ns transition limit keeps the difference within
  20 ps a stage, and the routed repair keeps 0.05 ns of setup for it.
- The router's antenna check leaves out a Metal2 piece at an SRAM input
  that sign-off counts, and read 196.14 where sign-off read 227.72 (run
  T30). The ECO stage puts a diode beside every SRAM input at 0.8 of its
  limit or more, which covers a difference of up to 25%.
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
