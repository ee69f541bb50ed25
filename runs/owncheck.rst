.. ===========================================================================
.. owncheck.rst : own layout, clock, timing and power checks
.. ===========================================================================

=====================================
Own checks: first run on both levels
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

The top's routed layout appeared while the checks were being written, so the
flat clock, flat timing and top grid checks ran on it the same day.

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
flat insertion from clk_smp, late-derated    2.591 ns    5.1 ns
flat skew, common path removed               0.426 ns    0.6 ns
flat spread, nominal (2.317 to 2.467 ns)     0.150 ns    0.2 ns
clk_smp to partition pins, nominal           0.609 to    1.5 ns
                                             0.622 ns
===========================================  ==========  ==========

``clk_smp`` reaches 13,616 of the 13,707 flop and SRAM clock pins; the rest
are on ``clk_reg``. Before the common path is removed the extreme arrivals
are 0.441 ns apart. The trunk check found the partition's ``clk`` net and
its two levels below, and the twelve top nets from ``clk_smp`` to the four
partition pins, all under ``clock_double`` at twice the minimum width on
every layer.

4 Flat timing
=============

``make check-timing-flat`` passed in both modes at both corners.

=======  ======  ================  ===============
Mode     Corner  Setup WNS (ns)    Hold WNS (ns)
=======  ======  ================  ===============
func     slow    +0.744            +0.274
func     fast    +2.345            +0.068
shift    slow    +22.129           +0.274
shift    fast    +23.627           +0.068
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
parasitics and without glitches. It was run as ``make -j 2
check-power-channel`` and ``make -j 2 check-power-top``, the two halves of
``make check-ir``, with ``-o`` on the layouts as in section 1.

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
A resistor that lies on no supply wire joins the grid to a cell pin and is
judged at the layer's minimum width (0.16 um on Metal1), which overstates
it. The table gives the worst share of half the limit on each layer.

=================  ==========  ==========  ==========  ==========
Layer              Channel     Channel     Top         Top
                   tracking    MBIST       tracking    MBIST
=================  ==========  ==========  ==========  ==========
Metal1 rails       36%         42%         46%         46%
Metal1 pin links   75%         70%         122% FAIL   122% FAIL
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
channel  tracking  pin link, 75%     u_ch1 VSS at 227.8, 328.9
channel  MBIST     pin link, 70%     u_ch0 VSS at 542.7, 344.0
top      tracking  pin link, 122%    VSS at 1544.2, 1904.6
top      MBIST     pin link, 122%    VSS at 1544.2, 1904.6
=======  ========  ================  ======================================

The partition passed every item in both workloads. The top failed one item
in each, the same Metal1 link on VSS:

.. code-block:: text

   FAIL  tracking 118.49 mW: Metal1 pin links worst 0.612 mA/um at 1.25 x (top VSS at 1544.2 1904.6), 122 % of half the LEF limit 1
   FAIL  mbist 114.42 mW: Metal1 pin links worst 0.611 mA/um at 1.25 x (top VSS at 1544.2 1904.6), 122 % of half the LEF limit 1

The link runs from 1544.20, 1904.63 to 1544.43, 1905.56 beside the clock
feed buffers ``clk_smp_gate_feed0`` and ``clk_smp_gate_feed1``, off every
VSS shape that the check holds, and carries 98 uA at 1.25 times the power.
On the 0.44 um width of the VSS rail at y = 1905.12 that current would be
45% of half the limit. Which layout shape the solver's link stands for was
not found, so the failure stands until the link is traced or the grid near
the clock feeds is strengthened. The earlier estimate, with every net at
0.25 toggles a cycle, put the top's worst link at 57%. A clock net toggles
twice a cycle, which may explain the rise beside the clock feeds, but this
was not verified.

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
expected line. All ten did. The three power cases start from the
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

- The top fails current density on one Metal1 link beside the clock feed
  buffers (section 5), judged at minimum width. The link must be traced in
  the layout, and the grid there strengthened if it is real.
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
- The checks were not yet run through the top-level Makefile, which does
  not include ``checks/checks.mk`` yet.
