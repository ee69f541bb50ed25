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

The grid check solves each level on measured power. For every level and
each of the two peak workloads, ``make check-ir`` first runs the sign-off
command's power check alone (``--only power -j 3``) on the named bench run,
into ``build/owncheck/power/LEVEL_WORKLOAD``, and then loads that run's
``power/instances.tsv`` into the solver instance by instance at 1.25 times
its figure. Power is read at the typical corner (1.20 V), with extracted
parasitics and without glitches. The grid checks were last run as ``make
-j 2 THREADS=2 check-power-channel check-power-top``, the two halves of
``make check-ir``, with ``-o`` on the layouts as in section 1. Make found the
four power runs up to date and did not run them again.

The check stops without a verdict if the run measured another bench run or
another layout, if its total and table disagree, or if an instance of the
layout has no row or a row names no instance. Each partition copy is fed at the TopVia2 arrays that the top places over its
TopMetal1 stripes (252 to 285 feeds a rail), read from the top DEF. The top
is fed at its five taps a rail and carries each partition copy at the
partition's measured total of the same workload, in place of the whole
sign-off run's 24.06 mW that the top's own run counts.

The power runs gave the following totals.

=======  ========  ================  ==========  ==========  ==============
Level    Workload  Bench run         Run (mW)    Used (mW)   At 1.25 x (mW)
=======  ========  ================  ==========  ==========  ==============
channel  tracking  test=track_noisy  24.06       24.06       30.08
channel  MBIST     test=mbist        22.93       22.93       28.66
top      tracking  test=workload     118.49      118.49      148.11
top      MBIST     test=mbist        118.97      114.42      143.03
=======  ========  ================  ==========  ==========  ==============

The top's own cells and SRAMs drew 22.23 mW in the tracking run and
22.71 mW in the MBIST run. The tracking workload is the larger at both
levels. In the channel's tracking run the two history SRAMs drew only
0.036 mW together, against 7.4 mW in its MBIST run, so the Metal4 and Metal5
straps over the SRAMs carry almost nothing in tracking.

The static drop, worst over both nets' pins and, in the partition, over the
four copies, is given below at 1.25 times the power used.

=======  ========  =============================  =============================  ========
Level    Workload  VDD drop                       VSS drop                       Limit
=======  ========  =============================  =============================  ========
channel  tracking  0.119% (u_ch3 FILLER_118_850)  0.111% (u_ch0 FILLER_89_1635)  0.75%
channel  MBIST     0.105% (u_ch1 FILLER_90_1679)  0.108% (u_ch1 _17114_)         0.75%
top      tracking  0.789% (u_ch2 supply pin)      0.852% (FILLER_501_3120)       1.25%
top      MBIST     0.760% (FILLER_404_3120)       0.827% (FILLER_501_3120)       1.25%
=======  ========  =============================  =============================  ========

Both levels meet their share. The worst partition and top drops add to
0.96% on VSS, within the 2% a rail.

Current density is judged on every resistor of the solution against half
of DCCURRENTDENSITY, in mA per um of width for wires and per cut for vias.
A resistor on a supply wire, on a supply pin of the partition or an SRAM, or
at a via array of the grid is judged at that shape's width or cut count.

The solver also models the cells' supply pin shapes on Metal1. Its rail
nodes lie at the x edges of the pin fingers that meet the rail. Where a
finger of one cell overlaps, across the shared rail, a finger of the cell in
the next row, it adds a node in each finger, at the finger's middle in y and
at an x edge of the overlap, and joins the two to each other and to the rail
nodes. These pin links lie on no shape of the grid. Each is judged at the
width of the cell pin shape that holds it, or, where it joins the fingers of
two cells, at the narrower of the two. The pin shapes are read from the cell
LEF, placed by each instance's origin and orientation, and looked up among
the instances whose outline, taken 1 um wider, holds an end of the link. A
link that no cell pin holds is judged at the layer's minimum width (0.16 um
on Metal1), as every link was before, and is reported as an item of its own.
The links were judged as follows, summed over both nets and, in the
partition, over the four copies.

=======  ========  ==================  ==================
Level    Workload  At the pin's width  At minimum width
=======  ========  ==================  ==================
channel  tracking  87,672              0
channel  MBIST     87,672              0
top      tracking  23,402              0
top      MBIST     23,402              0
=======  ========  ==================  ==================

A traced run of the top's tracking case found 16,555 of its links within one
pin shape and 6,847 joining the fingers of two cells. The top's check took
1 min 41 s with the lookup and 1 min 43 s without it.

The table gives the worst share of half the limit on each layer.

=================  ==========  ==========  ==========  ==========
Layer              Channel     Channel     Top         Top
                   tracking    MBIST       tracking    MBIST
=================  ==========  ==========  ==========  ==========
Metal1 rails       36%         42%         46%         46%
Metal1 pin links   46%         43%         75%         75%
Metal4             0%          2%          18%         17%
Metal5             0%          3%          16%         15%
TopMetal1          1%          1%          19%         18%
TopMetal2          n/a         n/a         10%         10%
Via1 to Via4       8%          7%          27%         24%
TopVia1            5%          5%          8%          7%
TopVia2            n/a         n/a         4%          3%
=================  ==========  ==========  ==========  ==========

The worst items lie at the places below, in um from the origin of the
partition or of the top.

=======  ========  ================  ======================================
Level    Workload  Worst item        Place
=======  ========  ================  ======================================
channel  tracking  pin link, 46%     u_ch1 VSS at 227.8, 328.9
channel  MBIST     pin link, 43%     u_ch0 VSS at 542.7, 344.0
top      tracking  pin link, 75%     VSS at 1544.2, 1904.6
top      MBIST     pin link, 75%     VSS at 1544.2, 1904.6
=======  ========  ================  ======================================

Both levels passed every item in both workloads. The top's worst link is the
one that failed at 122% when every link was judged at minimum width:

.. code-block:: text

   PASS  tracking 118.49 mW: Metal1 pin links worst 0.377 mA/um at 1.25 x (top VSS at 1544.2 1904.6, 0.26 um wide), 75 % of half the LEF limit 1
   PASS  mbist 114.42 mW: Metal1 pin links worst 0.376 mA/um at 1.25 x (top VSS at 1544.2 1904.6, 0.26 um wide), 75 % of half the LEF limit 1

That link runs from 1544.20, 1904.63 to 1544.43, 1905.56 and carries 98 uA
at 1.25 times the power. It joins two VSS fingers that overlap across the
VSS rail at y = 1905.12, as the table below shows.

==================  ==============  ================  ======  =====================  ===============================
Instance            Cell            Origin (um)       Orient  LEF VSS rect           Placed (um)
==================  ==============  ================  ======  =====================  ===============================
clk_smp_gate_feed0  sg13g2_buf_8    1538.40, 1901.34  FS      5.77 -0.22 6.03 1.21   1544.17 1903.91 1544.43 1905.34
_24461_             sg13g2_a22oi_1  1541.76, 1905.12  N       2.44 -0.22 2.70 1.10   1544.20 1904.90 1544.46 1906.22
==================  ==============  ================  ======  =====================  ===============================

The link's first node lies at the middle of the buffer's finger (y =
1904.625), the second at the middle of ``_24461_``'s finger (y = 1905.56),
and their x coordinates are the edges of the fingers' overlap. Both fingers
are 0.26 um wide, so the link is judged at 0.26 um. The buffer's finger at
x = 1542.13 and ``_24461_``'s other finger form a second such link nearby,
and ``clk_smp_gate_feed1``'s east finger forms a third with a finger of the
flop ``u_meas_collect.local_data[120]$_DFFE_PP0P_`` at x = 1537.45.

The current file lists no resistor between a pin's nodes and its instance,
so the 98 uA start at the link's first node without a listed source. The
currents balance only through the buffer's pin: 72.8 uA arrive along the
rail from the west and end at 1539.07, 1905.12, the buffer pin's first node
on the rail, and the 98 uA leave at the link. The difference, 25 uA, is the
buffer's own current at 1.25 times its 24.07 uW. The solver thus carries
rail current through the cell's pin and across the link, while its rail
resistors between those nodes carry less than 0.3 uA. In the layout this
current flows in the 0.44 um rail, where it would take 45% of half the
limit, so the judgement at the finger's width still overstates it.

A fail case (``pin_link`` in ``make check-fail-cases``) adds 0.2 mW to
``clkbuf_10_0_0_clk`` in the partition's tracking run. It fails the pin link
beside that buffer at its real width while the rails (88%) and the drop
(0.22%) pass:

.. code-block:: text

   FAIL  tracking 24.26 mW: Metal1 pin links worst 0.583 mA/um at 1.25 x (u_ch0 VSS at 1209.6 261.1, 0.26 um wide), 117 % of half the LEF limit 1

Some things were not checked. The width of a pin link is the narrower side
of its pin rectangle, not the metal across the link's direction, and only
pin shapes on the link's own layer count. The current between a pin's nodes
and its instance is not in the solver's file and is not judged. No link fell
back to the minimum width in the runs above or in the fail cases. That path
was seen only in a trial on the ``pin_link`` input with the buffer left out
of the index, where 4 links were reported as ``Metal1 links off cell pins``
at 0.16 um (190%).

The runs are in ``build/owncheck/power/`` and the solver's voltage and
current files in ``build/owncheck/grid/``. The top's DEF was written again
while its power runs were going. Its hash still matched the one that both
runs read, so the check accepted them. The top's runs took the partition's
figure from the whole sign-off run in ``build/signoff/rte_channel``, whose
verdict was PASS.

6 Checks seen to fail
=====================

``make check-fail-cases`` runs each check on a broken copy of its input in
``build/owncheck/bad/`` and passes only if the check fails with the
expected line. All eleven did. The four power cases start from the
partition's tracking run and solve one copy, ``u_ch0``.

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
   FAIL  tracking 29.06 mW: VDD static drop 3.247 % at 1.25 x (u_ch0 clkbuf_0__00179_/VDD), at most 0.75 %

   0.2 mW added to one clock buffer, with the report's total to match
   FAIL  tracking 24.26 mW: Metal1 pin links worst 0.583 mA/um at 1.25 x (u_ch0 VSS at 1209.6 261.1, 0.26 um wide), 117 % of half the LEF limit 1

   the run's instance table missing
   FAIL  power_grid_channel_tracking: cannot run, instance power table build/owncheck/bad/no_table/power/instances.tsv does not exist

   the first row of the instance table renamed
   FAIL  power_grid_channel_tracking: cannot run, 1 instances of the layout have no row in build/owncheck/bad/renamed_row/power/instances.tsv, as FILLER_0_0

   a parasitics file that does not exist
   FAIL  timing_flat_func_slow: cannot run, parasitics build/owncheck/bad/none.spef does not exist

Before the top was routed, the same missing-input path stopped the flat
checks with ``FAIL  clock_trunk_top: cannot run, layout
build/top/final.def does not exist``.

7 Open items
============

- In the partition's tracking run the history SRAMs draw 0.036 mW in all.
  Whether ``test=track_noisy`` writes them as often as the power plan's
  tracking workload assumes was not checked.
- Power comes from the typical corner without glitches, and the drop is
  solved at 1.20 V only. No other corner was run.
- One nominal extraction serves both corners. Sign-off scales capacitance
  for the slow and fast corners, so its slack will differ a little.
- In the top SPEF, 481 coupling entries name nodes of the nets
  ``clk_smp_gate_feed0`` to ``5``, whose buffers carry the same names. The
  timer takes them for pins and drops them (warning 1652), so a few coupling
  capacitances on those clock feeds are missing from the flat figures.
- The trunk check judges each net's routing rule, not its tapered stubs at
  pins, which the router draws at default width.
