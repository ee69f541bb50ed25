.. ===========================================================================
.. release_1_1.rst : spares, revision register and release 1.1 runs
.. ===========================================================================

======================================================
Release 1.1 (runs P11, T20 to T22, P12, T23, P13, T24)
======================================================

1 What changed and why
======================

Spare cells. A stage of its own (``flow/spares.tcl``) inserts the spare set
of each level after placement: 12 combinational sets and a group of four
flops behind a spare gate in the partition (176 cells, 1,852.5 um2, reach
320.7 um), 28 sets and a group of eight flops at the top (406 cells,
4,174.9 um2, reach 272.3 um). The first trial put the spare flops' clock
arrival at minus infinity in the flow's own reports, because the gate is
shut by constants in the func mode; arrivals are now taken with every gate
open. At the top the spare gate's branch of eight flops stayed 0.30 ns early
at its chain's end (flat spread 0.41 ns in a trial build), so a gate that is
still early there now gets delay buffers of its own (0.18 ns spread in the
next trial). The spare list is compared at the end of every stage after
the spare stage; it stopped the first top trial on names with escaped
brackets, which the list now quotes.

Revision register. The 48 flops of ``REVISION`` and ``ECO_SPARE`` and
their 96 ties survive synthesis (register policy ``keep``, ``dont_touch``
on the RTL's ties). The placer had spread the flops up to 880 um from the
read flops, so the spare stage puts each a row above or below the
``acc_rdata`` flop of its bit, at most 18.2 um away, with its tie pair
beside it.

The 51 ps gap. Sign-off's extraction reads long nets about 3.5% heavier
than the flow's own extraction, and at the 1.47 ns output slope of the
NAND4 on the register-bus read a cell's delay follows its load at 13 ps a
fF. The flow's Liberty revision, whose pin capacitance ranges are 8.9%
wider, makes the flow pessimistic elsewhere and hides the difference
everywhere but on slow slopes. Below 0.6 ns the two agree within 20 ps on
99% of stages, so the top's SDC now limits every net to 0.6 ns (design
specification, section 6.4), and the routed repair keeps 0.05 ns of setup
(was 0.10) and an 8% slew margin. The partition, where the flow reads every
endpoint slower than sign-off up to its slowest slope of 1.18 ns, is left
unbounded.

The first build with the limit (T20) failed the electrical check twice:
the ``test_mode`` net, which the flow timed as a constant, had a 0.94 ns
slope, and setup repair had taken out the port buffer of ``rmt_valid``.
The limit repair now runs with the case analysis of ``test_mode`` and
``scan_en`` lifted at the top, and the port buffers are held during setup
repair. Taking out no buffer at all in setup repair was tried first and
lost 0.45 ns of flow setup, so it was not kept. In the partition, lifting
the case analysis added 0.26 points of utilization (52.49%, over the
52.4% cap) for no check that sign-off makes, so it stays off there.

Register-bus reads. With the slopes limited, the worst read path reads
+0.599 ns at sign-off (T22) against +0.097 ns in T18. What remains is
0.19 ns of clock skew between the address flops in the south quarter and
the read flops in the next quarter north, and the address fanout over
several hundred um. A trial (T21) that held the address and read flops in
one area beside the read sources before global placement lost setup in
the flow (+0.092 ns, against +0.554 ns without), so it was not kept.

Buffers without a load. Synthesis drives each tied-low ``scan_out`` port
of the partition through a buffer; stitching removed the dead tie nets but
left the eight buffers with no output net. The cleanup now follows a buffer
back to its input. The top had none of its own: its eight in flat timing
were the partition's, seen in each copy.

Partition insertion. With the spares in place the partition's tree reaches
its registers 1.740 to 1.810 ns after its pin, against 1.534 to 1.607 ns
before, also in a trial with the spare gate kept off the tree; the tree
builder used 34 rather than 45 of its largest buffers. The cause was not
found. The top's quarters aim at the new figure.

2 Runs
======

=====  =======  =======  ===========================  ========  ========  ====================================
Run    Commit   Level    Kind                         Setup     Hold      Result
=====  =======  =======  ===========================  ========  ========  ====================================
P11    cc0b502  channel  sign-off, 9 checks           +1.099    +0.085    all passed
T20    cc0b502  top      sign-off, 7 checks           +0.627    +0.118    electrical failed: 4 slopes, 1 port
T21    8886291  top      flow, read-flop area trial   +0.092    +0.097    not kept
T22    8886291  top      sign-off, 5 checks           +0.599    +0.119    all passed
P12    8886291  channel  whole, --record              +1.099    +0.085    SIGNOFF PASS, 29 checks
T23    8886291  top      whole, --record              +0.599    +0.119    SIGNOFF PASS, 30 checks
P13    da95dab  channel  whole, --release             +1.099    +0.085    SIGNOFF PASS, 30 checks
T24    da95dab  top      whole, --release             +0.599    +0.119    SIGNOFF PASS, 31 checks
=====  =======  =======  ===========================  ========  ========  ====================================

Setup is at the slow corner and hold at the fast corner, in ns; T21's are
the flow's own after the ECO stage, the others the sign-off command's.
T21 ran on a change that was not committed, and names the commit that
followed it.

P12 and T23 ran in a clean checkout of 8886291 with an empty build folder:
``make -k signoff-top SIGNOFF_FLAGS=--record`` built both levels and ran
the two whole sign-off runs one after the other, and ``make -k
signoff-scripts`` ran the own checks beside them once the layouts stood;
``make handoff`` with the hand-off checks and the mutant proofs ran there
too.

.. code-block:: text

   SIGNOFF PASS rte_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rte_top: 30 passed; not applicable: frozen, rebuilt, faults, record

P13 and T24 are the release runs of the commit tagged v1.1 (da95dab),
which holds the figures of P12 and T23 in ``runs/signoff.csv``, in a clean
checkout of its own with an empty build folder: ``make -k signoff-top
SIGNOFF_FLAGS=--release``, with ``make -k signoff-scripts``, ``make
handoff``, the hand-off checks and the mutant proofs beside it. The DEFs of
both levels came out equal to those of P12 and T23 byte for byte (the GDS
files carry their own time stamps), and both runs passed the record check
(16 of 16 figures at each level).

.. code-block:: text

   SIGNOFF PASS rte_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rte_top: 31 passed; not applicable: frozen, rebuilt, faults

The excerpts are in ``runs/excerpts/channel_signoff_7.txt`` and
``top_signoff_7.txt`` (record) and ``channel_signoff_8.txt`` and
``top_signoff_8.txt`` (release).

3 Own checks
============

Every own check passed in the record checkout and again in the release
checkout, and so did ``make handoff`` with the four hand-off checks, their
fail cases and the mutant proofs. The new ones are the spare
list on both routed DEFs (176 and 502 entries, the top's including the 96
revision-bit ties), the spare counts by master and region in both floorplan
checks, and their fail cases: a spare moved by one site, resized, removed
and re-tied, twenty extra spares over the partition's budget and a spare in
the top's west margin each failed as they should. The flat MBIST bench
read ``REVISION`` 0x0101 and ``ECO_SPARE`` 0 on the routed netlists.

4 Before and after
==================

The table compares release 1.0 (P9, T18 and the own checks at 9f7c503)
with release 1.1 (P12, T23 and the own checks at 8886291). The flat figures
of release 1.0 are also given as they read with the corner scaling that
the checks now apply.

=============================================  ==========================  ==========================
Figure                                         Release 1.0                 Release 1.1
=============================================  ==========================  ==========================
channel setup, slow                            +1.083 ns                   +1.099 ns
channel hold, fast                             +0.097 ns                   +0.085 ns
top setup, slow                                +0.097 ns                   +0.599 ns
top hold, fast                                 +0.117 ns                   +0.119 ns
flat setup, slow                               +0.404 ns (-0.023 scaled)   +0.470 ns
flat hold, fast                                +0.089 ns (+0.083 scaled)   +0.073 ns
flat insertion, late-derated                   2.358 ns (2.419 scaled)     2.628 ns
flat skew                                      0.392 ns (0.419 scaled)     0.408 ns
flat spread, nominal                           0.176 ns (0.184 scaled)     0.139 ns
partition insertion, spread                    1.613 ns, 0.083 ns          1.824 ns, 0.073 ns
partition routed utilization                   52.05%                      52.23%
partition die area                             1,010,018 um2               1,010,018 um2
top die area                                   5,895,475 um2               5,895,475 um2
partition power, typical                       25.73 mW                    25.67 mW
top power, typical                             125.13 mW                   125.66 mW
sign-off drop, partition and top               0.104%, 0.554%              0.103%, 0.587%
own drop at 1.25 x, slow: partition, top       0.220%, 1.075%              0.196%, 1.139%
own drop at 1.25 x, slow: block                1.269%                      1.335%
current density, worst share of half-limit     62%                         68%
=============================================  ==========================  ==========================

The top's own drop rose with the spares, the repair that the transition
limit called for and the revision logic; its share stays under 1.25%.
The worst current density moved from a partition rail to a top rail.

CI. ``make ci`` now runs its steps side by side in a second make, longest
first, with the top's mutants on nine workers. From a clean clone with an
empty home folder it passed at 092acbf in 455 s (1,359 s with the steps one
after the other) and at v1.1 in 457 s, with the same mutants, benches and
checks as before.

5 Not checked or not met
========================

- The hand-off views were rebuilt and their checks and fail cases passed;
  the integration notes carry the new insertion, budget, arc, power, drop
  and chain figures. Their figures of runs P8 and T13 on a relabelled model
  and on clock uncertainty were not measured again.
- The spare flops see no clock in the func mode, so no check times them
  there; the flow and the own clock checks time them with the gate open.
- The cause of the partition's higher insertion with the spares was not
  found.
