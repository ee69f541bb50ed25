.. ===========================================================================
.. owncheck.rst : own layout, clock, timing and power checks
.. ===========================================================================

=====================================
Own checks on both levels
=====================================

1 Run
=====

The checks in ``checks/`` cover what the sign-off command does not measure.
They were run through ``checks/checks.mk`` with the open tools, openroad
for the layouts and sta for the netlists, on 3 threads. Each prints one
PASS or FAIL line for every item and a closing verdict, and exits non-zero
on a failure or when an input is missing. The make targets were called with
``-o`` on the layout files, so that they read the databases below as they
stood and rebuilt none of them.

==============================  ===========================================
Input                           File
==============================  ===========================================
partition layout                ``build/channel/final.def`` (routed)
partition abstract              ``build/channel/views/rte_channel.lef``
top placement                   ``build/top/placed.def``
top layout                      ``build/top/final.def`` (routed)
netlists and parasitics         own extraction of both final DEFs with the
                                kit's nominal rules (``checks/extract.tcl``)
==============================  ===========================================

The figures below are from the layouts of runs P6 and T7 (commit
6d4fd67), which both passed the whole sign-off. Every check was run again
on them through the top-level Makefile, the floorplan, clock, flat timing,
scan and reset checks on 3 threads, and the grid checks as section 5 says.

2 Floorplan
===========

``make check-floorplan-top`` passed all 17 items.

=========================================  ===================  ==================
Item                                       Result               Target
=========================================  ===================  ==================
partition outline                          1,459.20 x 729.54    2:1 landscape
aspect                                     2.0002               2.0 within 0.01
utilization, cells and SRAMs over core     49.1%                52% at most
channels u_ch0/1, u_ch1/2, u_ch2/3         20.16 um each        25 um at most
top pins smp_*, rmt_*, res_*, reg_*        all on their edge    W, E, E, S
partition pins                             8 west, 194 east     smp_i/smp_q west
north taps, west to east                   VDD VSS VDD VSS VDD  same
south taps, west to east                   VSS VDD VSS VDD VSS  same
=========================================  ===================  ==================

Utilization is read from the partition's final DEF with fill and decap left
out, so it includes the clock tree and the hold buffers. All ten taps lie on
TopMetal2 at the die edge, each on a wire or via of its own net.

3 Clock
=======

The partition check reads the partition alone with derates off. The flat
check reads the top and the four partitions together, each partition's
parasitics by ``read_spef -path``. Skew is taken pair by pair over the
tree: the latest late arrival at one sink minus the earliest early arrival
at another, less the late-early difference up to their last common driver.
The timer's own skew report is not used.

===========================================  ==========  ==========
Figure, slow corner                          Result      Limit
===========================================  ==========  ==========
partition insertion from clk, nominal        1.864 ns    2.2 ns
partition spread, nominal                    0.075 ns    0.15 ns
flat insertion from clk_smp, late-derated    2.636 ns    5.1 ns
flat skew, common path removed               0.453 ns    0.6 ns
flat spread, nominal (2.324 to 2.510 ns)     0.186 ns    0.2 ns
clk_smp to partition pins, nominal           0.585 to    1.5 ns
                                             0.625 ns
===========================================  ==========  ==========

``clk_smp`` reaches 13,616 of the 13,707 flop and SRAM clock pins; the rest
are on ``clk_reg``. Before the common path is removed the extreme arrivals
are 0.469 ns apart. The trunk check found the partition's ``clk`` net and
its two levels below, and the twelve top nets from ``clk_smp`` to the four
partition pins, all under ``clock_double`` at twice the minimum width on
every layer.

4 Flat timing
=============

``make check-timing-flat`` passed in both modes at both corners.

=======  ======  ================  ===============
Mode     Corner  Setup WNS (ns)    Hold WNS (ns)
=======  ======  ================  ===============
func     slow    +0.554            +0.274
func     fast    +2.251            +0.079
shift    slow    +21.751           +0.274
shift    fast    +23.533           +0.079
=======  ======  ================  ===============

Total negative slack was 0 in every case. Worst paths are in
``build/owncheck/timing/``.

5 IR drop and current density
=============================

The grid check solves each level at the slow corner on measured power. Its
figures are from the layouts of runs P9 and T17, made by ``make signoff``
in a clean checkout of commit 9f7c503 (``check-ir``, ``check-em`` and
``ir-em-reports``), which are newer than the layouts of the other sections.

5.1 Method
----------

For every level and each of the two peak workloads, the sign-off command's
power check runs alone (``--only power -j 3``) on the named bench run at
both ``typ_1p20V_25C`` and ``slow_1p08V_125C`` (``-D power_corner``), into
``build/owncheck/power/LEVEL_WORKLOAD`` and ``LEVEL_WORKLOAD_slow``. The
slow run includes leakage at 125 C. Each instance is given the larger of
its two currents, power over that corner's supply, and the grid is solved
at 1.08 V with 1.25 times that current. Drop is judged as a share of
1.08 V. The bench runs are the make variables ``POWER_TEST_LEVEL_WORKLOAD``
in ``checks/checks.mk``. A power run is made again when its layout, the
sign-off configuration or the name of its bench run changes, and a grid
when one of its runs, layouts or scripts changes.

The check stops without a verdict if a run measured another bench run or
another layout, if two runs share a corner or the slow run is missing, if a
run's total and table disagree, or if an instance of the layout has no row
or a row names no instance. The top counts each partition copy at the
partition's run of the same workload and corner. In the runs below the
top's own power check counted the copies at their Liberty power of 0 mW,
as its note states (the partition's whole sign-off run in
``build/signoff/rte_channel`` predates the partition layout), and the
check put in the partition's figures.

Wire resistance is raised to 125 C from the technology LEF's values, which
are taken as 300 K values, by the coefficient TC1 of the SG13G2 Process
Specification, section 2.13. The LEF's values are that document's maxima,
so the grid is solved at the maximum resistance at 125 C. The kit gives no
temperature coefficient for vias (neither the process specification nor
the ITF, extraction or device files hold one), so every via is assumed to
rise by the largest metal coefficient, 3,800 ppm/K. The resistances used
are listed below.

=================  ===============  ================  ===================
Layer              LEF              TC1 (ppm/K)       At 125 C
=================  ===============  ================  ===================
Metal1             0.135 ohm/sq     3,400             0.180 ohm/sq
Metal2 to Metal5   0.103 ohm/sq     3,500             0.138 ohm/sq
TopMetal1          0.021 ohm/sq     3,700             0.0286 ohm/sq
TopMetal2          0.0145 ohm/sq    3,800             0.0199 ohm/sq
Via1 to Via4       20 ohm a cut     3,800, assumed    27.5 ohm a cut
TopVia1            4 ohm a cut      3,800, assumed    5.49 ohm a cut
TopVia2            2.2 ohm a cut    3,800, assumed    3.02 ohm a cut
=================  ===============  ================  ===================

5.2 Power
---------

The power runs gave the following figures. A top row holds the top's own
instances and four partition copies at the partition's run of the same
workload and corner. The current is the sum of each instance's larger
current.

=======  ========  ======================  ==========  ==========  ============  ==============
Level    Workload  Bench run               Typ (mW)    Slow (mW)   Current (mA)  At 1.25 x (mA)
=======  ========  ======================  ==========  ==========  ============  ==============
channel  tracking  test=track_peak         25.73       20.91       21.44         26.80
channel  MBIST     test=mbist              23.10       18.68       19.25         24.07
top      tracking  test=workload_peak      125.13      101.55      104.29        130.37
top      MBIST     test=mbist              115.10      93.02       95.93         119.91
=======  ========  ======================  ==========  ==========  ============  ==============

The top's own cells and SRAMs drew 22.22 mW (typical) and 17.92 mW (slow)
in tracking, and 22.71 and 18.32 mW in MBIST. The slow corner draws about
0.81 times the typical power, the square of the supply ratio, because its
leakage at 125 C is only 0.021 mW in a partition. Its current is still the
larger for 4,045 of the partition's instances in tracking, small cells of
little or no activity, and the typical current for 15,844. Tracking is the
peak workload at both levels, as at the typical corner.

5.3 Static drop
---------------

The worst drop at a cell or macro supply pin, over the four copies in the
partition, is given below in % of 1.08 V at 1.25 times the current.

=======  ========  =====================================  ====================================  ========
Level    Workload  VDD drop                               VSS drop                              Limit
=======  ========  =====================================  ====================================  ========
channel  tracking  0.193% (u_ch3 FILLER_104_1135)         0.197% (u_ch2 FILLER_149_2904)        0.75%
channel  MBIST     0.167% (u_ch3 _20666_)                 0.220% (u_ch2 FILLER_149_2904)        0.75%
top      tracking  1.075% (FILLER_490_3041)               1.059% (u_ch1 supply pin)             1.25%
top      MBIST     1.004% (FILLER_490_3041)               0.970% (u_ch1 supply pin)             1.25%
=======  ========  =====================================  ====================================  ========

Both levels meet their share, and the worst drops of the two levels add to
1.269% on VDD and 1.256% on VSS in tracking, within the 2% a rail. On the
layout of run T13, with 8 um TopMetal1 stripes and the 500-cycle tracking
run, the top's VDD drop was 1.225%, 98% of its share; the stripes are now
10 um wide, and with the peak workload the drop is 86% of the share.

The layouts of P8 and T13 were also solved the former way for tracking, on
the typical run alone at 1.20 V, with the resistance at 25 C (0.6% below
the LEF's). The current hardly changes, and the drop grows by about 1.53
times, about 1.37 from the resistance at 125 C and 1.11 from the lower
supply (partition VDD 0.126% to 0.192%, top VDD 0.803% to 1.225%).

5.4 Current density
-------------------

Current density is judged on every resistor of the solution against half
of DCCURRENTDENSITY AVERAGE, in mA per um of width for wires and per cut
for vias. A resistor on a supply wire, on a supply pin of the partition or
an SRAM, or at a via array is judged at that shape's width or cut count.
The solver also joins the cells' Metal1 pin shapes to the rails and to the
overlapping pins of the next row (pin links), each judged at the width of
the cell pin that holds it. It can carry rail current through those links
and writes no current between a pin and its cell, so its rail currents can
be low.

Two bounds from the instance currents cover that. Each Metal1 rail is cut
at the vias that tap it from Metal2, and every cell whose supply pin meets
a stretch between two taps is taken to draw all its current through that
stretch, a cell that spans a tap counting on both sides. Each cell's whole
current is also taken through its narrowest Metal1 supply pin shape. Every
cell that draws current must meet a rail. The worst share of half the
limit on each layer is given below, over both workloads.

=========================  ==========  ==========
Layer or class             Channel     Top
=========================  ==========  ==========
Metal1 rails, solved       34%         54%
Metal1 rails, bound        62%         54%
Metal1 pin links, solved   58%         50%
Metal1 cell pins, bound    27%         52%
Metal4                     2%          17%
Metal5                     2%          11%
TopMetal1                  1%          21%
TopMetal2                  n/a         11%
Via1 to Via4               8%          24%
TopVia1                    6%          7%
TopVia2                    n/a         4%
=========================  ==========  ==========

The partition's worst rail stretch is the VDD rail at y = 400.68 um between
the taps at x = 478.40 and 577.27 um, where 57 cells draw 0.136 mA at 1.25
times, against the solver's 34% for the same rail. At the top the worst
stretch is the VDD rail at y = 1,130.22 um between x = 1,475.19 and
1,504.49 um, where 23 cells draw 0.118 mA, and the solver's figure for it
agrees at 54%. The worst cell pin is ``clkbuf_0_clk_smp_quarter1``, a
``sg13g2_buf_16`` of the top drawing 0.067 mA at 1.25 times through a
0.26 um finger.

5.5 Reports
-----------

``make ir-em-reports`` writes ``ir_em_channel.txt``, ``ir_em_top.txt`` and
``ir_em_block.txt`` into ``build/owncheck/reports/`` with
``checks/ir_em_report.py``, from the summaries that the grid check writes
beside its voltage and current files in ``build/owncheck/grid/``. Each
report gives the layout and its hash, the solve corner, the currents and
powers of both workloads with the peak marked, the resistances, the drop of
each rail and the worst segment of each layer and via class. The block
report adds the two levels' drops. It fails if any report holds a FAIL.
Excerpts of the reports above are in ``runs/excerpts/ir_em_channel.txt``,
``ir_em_top.txt`` and ``ir_em_block.txt``.

The four partition runs and the four top runs each took about three
minutes, the partition's grid check about four and a half minutes and the
top's about two and a half, on the layouts of P8 and T13.

6 Checks seen to fail
=====================

``make check-fail-cases`` runs each check on a broken copy of its input in
``build/owncheck/bad/`` and passes only if the check fails with the
expected line. The six grid cases start from the partition's tracking
runs, alter the typical one and solve one copy, ``u_ch0``, and two more
feed the report generator. These eight were run on the layouts of P8 and T13,
with the folders moved by ``OWNCHECK_DIR``, and again in the clean checkout
of section 5, and all failed as they should. The other seven cases are as recorded in the run of section 1.

.. code-block:: text

   u_ch2 moved 10 um north in the top DEF
   FAIL  channel u_ch2 to u_ch3 30.16 um, at most 25.0 um

   the two western north taps swapped
   FAIL  north taps west to east: VSS VDD VDD VSS VDD, target VDD VSS VDD VSS VDD

   NONDEFAULTRULE taken off clknet_0_clk in the partition DEF
   FAIL  trunk net clknet_0_clk routed at default width, no wider rule

   0.5 pF added to one clock net of the partition SPEF
   FAIL  spread 0.512 ns nominal, at most 0.15 ns
   FAIL  nominal spread 0.512 ns, at most 0.2 ns              (flat walk)

   partition SDC with a 5 ns period
   FAIL  func slow setup worst slack -1.394 ns, total -651.052 ns, at least 0

   one clock buffer's power raised by 5 mW, with the report's total to match
   FAIL  tracking 24.47 mA: VDD static drop 3.918 % of 1.08 V at 1.25 x (u_ch0 _28470_/VDD at 679.9 370.1), at most 0.75 %

   0.5 mW added to one clock buffer, which also fails the solved rail (169%)
   and both bounds
   FAIL  tracking 20.72 mA: Metal1 pin links worst 0.728 mA/um at 1.25 x (u_ch0 VSS at 883.0 185.7, 0.25 um wide), 146 % of half the LEF limit 1

   0.25 mW shared by the 24 cells of one row between two via stacks of a
   VDD rail (rail_load), while the drop (0.285%), the solved rail (79%),
   the pin links (77%) and the cell pins (27%) pass
   FAIL  tracking 20.51 mA: VDD Metal1 rail bound 0.678 mA/um at 1.25 x (0.298 mA over VDD rail y 355.32, x 680.00 to 778.88, 54 cells, 0.44 um wide), 136 % of half the LEF limit 1

   the report made from the rail_load case's summary
   FAIL  ir_em_report: build/owncheck/bad/ir_em/ir_em_channel.txt

   the report made from that summary cut after five rows
   FAIL  ir_em_report: cannot run, build/owncheck/bad/cut_summary.tsv has no 'solve' row, so the grid check did not finish

   the typical run's instance table missing
   FAIL  power_grid_channel_tracking: cannot run, instance power table build/owncheck/bad/no_table/power/instances.tsv does not exist

   the first row of the typical run's table renamed
   FAIL  power_grid_channel_tracking: cannot run, 1 instances of the layout have no row in build/owncheck/bad/renamed_row/power/instances.tsv, as FILLER_0_0

   the slow run left out
   FAIL  power_grid_channel_tracking: cannot run, no run at slow_1p08V_125C among build/owncheck/power/channel_tracking

   a parasitics file that does not exist
   FAIL  timing_flat_func_slow: cannot run, parasitics build/owncheck/bad/none.spef does not exist

Before the top was routed, the same missing-input path stopped the flat
checks with ``FAIL  clock_trunk_top: cannot run, layout
build/top/final.def does not exist``.

7 Open items
============

- Power leaves glitches out.
- The fast corner (1.32 V, -40 C) was not run. Its switching current
  would be about 1.1 times the typical one, since current follows the
  supply, but at -40 C, where neither the drop (cold wires, higher supply)
  nor wear-out is at its worst. The kit has no Liberty corner of a fast
  process at high temperature.
- The top's VDD drop in tracking is 1.075% against its share of 1.25%
  (86%).
- The kit gives no temperature coefficient for vias, and every via is
  assumed to rise as TopMetal2 does.
- The technology LEF's DC limits are those of the process specification,
  section 2.15, for 11 years at 105 C. The product's 15 years at 125 C
  are covered only by the 50% share of the design specification, with no
  further derating.
- The partition and the top are solved apart, each SRAM and, at the top,
  each partition copy as an abstract drawing its current at its supply
  pins. The drops of the two levels are added at their worst points, which
  need not lie over each other.
- The rail bound counts only cells whose Metal1 supply pins meet a
  horizontal Metal1 supply wire, and cuts rails only at vias from Metal1.
  No cell fell outside it in these runs.
- Up to release 1.0 the flat timing and clock checks read one nominal
  extraction at both corners. Since release 1.1 they read it scaled by
  1.12 at the slow and 0.88 at the fast corner, as sign-off and the flow
  do; the figures of release 1.1 are in ``runs/release_1_1.rst``.
- In the top SPEF, 481 coupling entries name nodes of the nets
  ``clk_smp_gate_feed0`` to ``5``, whose buffers carry the same names. The
  timer takes them for pins and drops them (warning 1652), so a few coupling
  capacitances on those clock feeds are missing from the flat figures.
- The trunk check judges each net's routing rule, not its tapered stubs at
  pins, which the router draws at default width.
