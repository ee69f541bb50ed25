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

These figures are estimates. No workload activity exists yet, so every net
switches 0.25 times a cycle at 133 MHz, at the typical corner (1.20 V). That
gives 48.5 mW for one partition and 52.4 mW for the top's own logic. Each
partition copy is fed at the TopVia2 arrays that the top places over its
TopMetal1 stripes (252 to 285 feeds a rail), read from the top DEF. The top
is fed at its five taps a rail and carries each partition at 48.5 mW.

=================================  ==============  ==============  ===============
Figure at 1.25 x peak              Partition       Top             Limit
=================================  ==============  ==============  ===============
VDD static drop                    0.180%          1.627% (FAIL)   0.75% and 1.25%
VSS static drop                    0.130%          1.533% (FAIL)   0.75% and 1.25%
Metal1 rails                       36%             37%             100% of half
Metal1 links to cell pins          87%             57%             100% of half
Metal4, Metal5                     5%, 7%          36%, 28%        100% of half
TopMetal1, TopMetal2               2%, n/a         40%, 35%        100% of half
Via1 to Via4                       9%              12%             100% of half
TopVia1, TopVia2                   11%, n/a        7%, 8%          100% of half
=================================  ==============  ==============  ===============

The top misses its share of the drop at this estimate. Its worst point is
the supply pin of ``u_ch2``, whose current comes in from taps that stand
only on the north and south edges of the top column. The estimate of
48.5 mW a partition lies well above the 13.0 mW that the sign-off run of the
partition on its own bench read at the typical corner earlier the same day. The top
check has not been run at a figure from the workloads, so whether the grid
needs more straps or taps is open.

Current density is judged on every resistor of the solution against half
of DCCURRENTDENSITY, in mA per um of width for wires and per cut for vias.
A resistor that lies on no supply wire joins the grid to a cell pin and is
judged at the layer's minimum width, which overstates it.

6 Checks seen to fail
=====================

``make check-fail-cases`` runs each check on a broken copy of its input in
``build/owncheck/bad/`` and passes only if the check fails with the
expected line. All eight did.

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

   every net at 8 toggles a cycle
   FAIL  estimate: VDD static drop 2.700 % at 1.25 x peak (u_ch0 output3223/VDD), at most 0.75 %

   a parasitics file that does not exist
   FAIL  timing_flat_func_slow: cannot run, parasitics build/owncheck/bad/none.spef does not exist

Before the top was routed, the same missing-input path stopped the flat
checks with ``FAIL  clock_trunk_top: cannot run, layout
build/top/final.def does not exist``.

7 Open items
============

- Power rests on an estimated activity. The top bench's two workloads
  (tracking with every tap active, MBIST on all ten SRAMs) must replace it,
  from a VCD or SAIF, before the IR and EM figures count.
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
