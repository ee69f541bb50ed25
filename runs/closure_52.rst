.. ===========================================================================
.. closure_52.rst : final outline, ECO stage and corner-scaled timing
.. ===========================================================================

===============================================
Closure at the final outline (runs P7 to T13)
===============================================

1 Partition outline
===================

Run P6 placed 328,555 um2 of cells and 186,361 um2 of SRAM in a core of
1,047,970 um2, 49.1% utilization, because the outline had been sized from
the first synthesized area with an 18% growth term. The outline is now
fixed in the partition settings as numbers and no longer derived from the
netlist. Run P7 took the 2:1 outline that gives 52.0% for P6's areas,
1,416.48 x 710.64 um (186 rows). Its routed netlist came out 1.3% larger,
because estimates now scale capacitance by corner (section 3), and reached
52.41%, inside the window of 51.5 to 52.5% but 0.09 points from its edge.
Run P8 keeps the 186 rows and makes the outline exactly 2:1.

========  ======================  ============  ============  ===========
Run       Outline (um)            Cells (um2)   Core (um2)    Utilization
========  ======================  ============  ============  ===========
P6        1,459.20 x 729.54       328,555       1,047,970     49.13%
P7        1,416.48 x 710.64       332,721       990,499       52.41%
P8        1,421.28 x 710.64       330,796       993,874       52.03%
========  ======================  ============  ============  ===========

P8's die is 1,010,018 um2, against the goal of at most 1,016,000 um2. The
floorplan check holds the outline to the settings' numbers, and the routed
utilization to the window (``check-floorplan-channel-final``). In CI it
judges the placement by the forecast of 5.9% growth of the cells from
placement to routing, measured in P8 (312,461 to 330,796 um2); the
forecast for P8's placement is 52.04%. On P6's layout the check fails on
the outline, the die area and the utilization (49.13%).

2 Top column
============

The column of run T7 was 520 um wide and about a third used. Its width is
now derived in the design specification, section 7, from the tag SRAM pair
(416.64 um wide), the halo east of the partitions, two routing passages
beside the pair and the core inset. About 340 nets cross the pair's north
edge at the south end of the die, from the register port and the SRAMs'
own registers south of it, and 57 east pins of ``u_ch3`` face the pair.
The passages were judged at global routing.

====  ====================  ============  =========================================
Run   Passages (um)         Column (um)   Global route
====  ====================  ============  =========================================
T8    30 west, 10 east      472.48        stopped, 1,867 gcell overflows; 343 nets
                                          across y = 288 um on 315 tracks
T9    45 west, 20 east      497.48        routed, 140 overflows, worst 132% at the
                                          pins of ``u_ch3`` beside the pair
T10   60 west, 30 east      522.48        routed, 9 overflows, worst 110%
====  ====================  ============  =========================================

The column stays close to its old width because the passages need it, not
the cells: the cells alone would fill a column of about 335 um at 50%
utilization. T10's die is 1,974.24 x 2,986.20 um, 5,895,484 um2, against
the goal of at most 5,920,000 um2.

T10's detailed route left 353 router markers, all in the supply grid: the
grid generator lays a TopMetal2 strap wherever a strap's centre line falls
inside the core, and the strap offset had been computed for a strap's
edge. One strap overlapped each row of taps (TopVia2 cut shorts and
spacing, and five VDD to VSS shorts). The power grid stage now centres the
straps and stops if any strap comes within 5 um of a tap.

3 Corner-scaled timing and the ECO stage
========================================

Sign-off extracts once with the kit's rules and times the slow corner at
1.12 and the fast one at 0.88 times that capacitance (the ``*C_UNIT`` line
of its SPEF files). The flow now does the same: estimates take each corner's
scaled wire values, and after routing one extraction is written once per
corner with the scaled unit and read for that corner. On P6's routed
partition the scaled reading equals the nominal one at the worst paths,
which are SRAM reads; at 3.0 and 0.3 as a probe, slack moved by -4.8 ns
and -0.13 ns, so the scaling takes effect.

The ECO stage (``flow/eco.tcl``, the ``eco.odb`` step of both levels)
reads the routed database, times it on that extraction, and, while setup,
hold, slew, capacitance or fanout miss, repairs them, legalizes only new
and resized cells, routes the nets whose pins changed, repairs antennas
where rerouting broke them, and extracts and times again, for at most
three rounds. It passes the database on unchanged when nothing misses.

Runs T11 and T12 were built together from T10's floorplan and the grid
fix. T11 kept the repair margins of T7 (setup 0.15 ns, 20% of capacitance
and 15% of slew limits kept in hand). T12 was built without them (setup
0.05 ns as in the partition, no load or slew margin). Both missed after
routing, and one ECO round closed both.

====  ==========================  ==========================  =========================
Run   After routing               After the ECO round         Round
====  ==========================  ==========================  =========================
T11   -0.109 ns setup slow,       +0.090 ns, none             75 cells, 150 nets rerouted
      no limit missed
T12   -0.096 ns setup slow,       +0.234 ns, none             44 cells, 85 nets rerouted
      2 slew misses (0.75 and
      0.74 ns against 0.60 ns at
      the tag SRAMs' A_DIN[16])
====  ==========================  ==========================  =========================

Hold stayed +0.32 ns slow and +0.08 to +0.09 ns fast, and no round left a
router marker or an antenna net. Since the ECO stage repairs on the same
extraction as sign-off, the top's load and slew margins are now 0, and its
setup margin 0.05 ns, as T12 was built. The hold margin stays 0.10 ns for
the SRAM inputs. The partition's ECO stage had nothing to repair in P8.

4 Clock feeds of the gated branches
===================================

T11 and T12 missed the specification's nominal spread of 0.2 ns flat
(0.314 ns after the tree): the feeds of the Kalman filter's four clock
gates hopped between chain nets 6 and 8 from round to round. A quarter's
chain grows at its root end, which shifted the index of the net that a
feed hung on, and the chain's steps are uneven (0.22 and 0.10 ns between
nets 6, 7 and 8), so a move by a rounded step count overshot. Feeds now
move only in rounds that leave the chains alone, and each takes the net
whose measured arrival meets the quarter's target. In T13 the feeds
settled by round 5, and the spread after the tree fell from 0.314 to
0.103 ns.

====  ==========  =========  ==========  ===========  =======================
Run   Setup slow  Hold fast  Spread      Skew, flat   Cells (um2)
====  ==========  =========  ==========  ===========  =======================
T11   +0.090      +0.086     0.336       0.579        n/a
T13   +0.045      +0.087     0.123       0.365        418,715
====  ==========  =========  ==========  ===========  =======================

Figures in this section are the flow's own, on the corner-scaled
extraction. T13's route left -0.082 ns at the slow corner, which one ECO
round of 47 cells and 96 nets closed.

5 Findings and where each stands
================================

The findings on the design at the previous outline are listed below with
the change that answers each and where its result is recorded.

===  ========================================  ==========================================  ===========================
No.  Finding                                   Change                                      Result
===  ========================================  ==========================================  ===========================
1    Partition at 49.1%, not 52%               Outline fixed in the settings at 1,421.28   Section 1; floorplan checks
                                               x 710.64 um, window 51.5 to 52.5% checked   in CI and ``make signoff``
                                               on the placed forecast and the routed DEF
2    Top column a third used                   Width derived from the SRAM pair and its    Section 2; design
                                               passages: 522.48 um                         specification, section 7
3    No ECO stage; flow timed other            Corner-scaled estimates and extraction;     Section 3; runs T11, T12,
     parasitics than sign-off                  ``flow/eco.tcl`` between routing and fill   T16 and T17
4    Peak workload writes the history SRAMs    ``track_peak`` and ``workload_peak`` at a   ``power_workloads``;
     once a 500 or 1,024-cycle period          64-cycle period are the sign-off workloads  sign-off power check
5    IR drop and EM on typical-corner power    Larger of typical and slow current, 1.08 V  ``owncheck``, section 5;
                                               supply, wires at 125 C                      ``make ir-em-reports``
6    Metal1 rails and pin links not judged     Rail stretch and cell pin bounds, with a    ``owncheck``, section 5
                                               bad-input case
7    Mutant survivors argued, not proved       One caught by a test, three proved equal,   ``channel_mutants``,
                                               five listed with their reasons              ``top_mutants``
8    Test-mode reset bypass never simulated    Reset simulations in both modes at both     ``simchecks``
                                               levels, with a bad-input case
9    Partition LEF clock as USE SIGNAL         Written as USE CLOCK; top flow and          Integration notes,
                                               sign-off unchanged by it                    section 6
10   Planned top size still 12,000 cells       Design specification, section 1, gives      Design specification
                                               18,300 and the Kalman filter's share
11   Whole sign-off at the final outline       Record and release runs from a clean        Section 6
                                               checkout
===  ========================================  ==========================================  ===========================

6 Whole sign-off at the final outline
=====================================

Both levels were signed off at the final outline from clean checkouts with
empty build folders: by whole runs with ``--record`` at 9f7c503 (P9 and
T18) and by the release runs of the commit tagged v1.0 (P10 and T19), each
SIGNOFF PASS, with every own check passing in the same checkouts. Both
die-area goals passed (1,010,018 and 5,895,475 um2). The runs and what
went wrong on the way are recorded in ``release_1_0``.
