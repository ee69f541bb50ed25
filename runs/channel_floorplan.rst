.. ===========================================================================
.. channel_floorplan.rst : first channel outline and placement
.. ===========================================================================

=====================================
Channel partition: first floorplan
=====================================

1 Outline
=========

The outline of ``rte_channel`` is derived by the floorplan stage from the
synthesized netlist, as the design specification, section 7, requires. Every
plain flop is counted at the area of its scan twin, 18% is added for the
clock tree and repair, and the two SRAMs are added before the sum is divided
by 52%. The 2:1 outline is then rounded up to whole rows of 3.78 um and to the
0.48 um site grid, with a margin of one row and eight sites around the core.

The derivation printed by the floorplan stage is given below for the two
netlists that were placed. The first came from an early RTL and was
synthesized for the layout alone, the second is the synthesis stage's own
netlist.

===============================  ==================  ==================
Figure                           Early netlist       Synthesis netlist
===============================  ==================  ==================
Cells                            23,512              17,742
Standard cells as synthesized    363,442 um2         275,698 um2
Scan flops in place of plain     +49,076 um2         +38,378 um2
Tree and repair at 18%           +74,253 um2         +56,534 um2
Two SRAMs                        186,361 um2         186,361 um2
Core at 52%                      1,294,486 um2       1,071,098 um2
Outline                          1,625.28 x 812.70   1,481.76 x 740.88
===============================  ==================  ==================

The synthesis netlist lands within 2% of the planning figure of
1,450 x 725 um. Its logic band between the SRAMs is 477 um tall, against the
planned 450 um.

2 Placement
===========

The netlist was placed with the SRAMs at the east end (north in R0, south
in MX), an 8 um halo, 2,644 flops swapped for scan flops and eight chains
stitched by location. Timing is at the slow corner with ideal clocks, the
project SDC's 5% derate and 0.22 ns uncertainty, and parasitics estimated
from placement. Congestion is read from a global route of the placed design.

The results of the placed synthesis netlist are listed below.

===========================  =====================  ==========================
Figure                       Result                 Target
===========================  =====================  ==========================
Placed utilization           47.4%                  at most 52%
Worst setup slack            +1.01 ns               at least -0.38 ns
Total negative slack         0.00 ns
Slew, load, fanout misses    0
Scan chains                  7 x 331 and 1 x 327    8, at most 700 each
Global route usage           10.75%, no overflow
Tightest gcell region        86% at (979, 274) um
===========================  =====================  ==========================

The worst paths are logic deep, not wire long. The first three are listed
below.

=========  =================================  ===============================
Slack      From                               To
=========  =================================  ===============================
+1.01 ns   ``u_loop.u_aid.partial[4]``        ``u_loop.code_rate[31]``
+1.02 ns   ``u_regs.gain_k2[0]``              ``u_loop.carr_rate[31]``
+1.04 ns   ``u_code_gen.line[25]``            ``u_correlator.acc_q[23][23]``
=========  =================================  ===============================

The code rate path runs 32 cells through the carrier-aiding sum and the code
loop's adder. It needs no change at this stage, but it is the first place to
look if the margin shrinks after the clock tree.

The picture (channel_placed.png) shows the correlator filling the west half
and the loop, register and measurement logic in the band between the SRAMs.
The west strip is left empty by the density target of 0.6, which keeps the
correlator compact.

3 Floorplan check
=================

The floorplan check passed every item on the placed synthesis netlist. It was
seen to fail on three bad inputs, with these lines:

.. code-block:: text

   settings copy with the north SRAM in MX
   FAIL  settings: north SRAM orientation MX, target R0

   placed DEF with the north SRAM flipped to FS
   FAIL  north SRAM u_history.u_sram_even.u_macro in MX, target R0
   FAIL  north SRAM pins face north, target south
   FAIL  pin edges with a density blockage: 1 of 2

   placed DEF with one read register moved to the middle of the band
   FAIL  SRAM outputs registered within 25.0 um of the pin edge (1 of 128 not)

Its first chain trace counted the port that a chain flop also drives (for
example ``mb_fail[1]``) as a second scan load and failed five chains. The
trace now counts only the scan output ports.

4 Power grid
============

Metal1 rails under every row meet TopMetal1 stripes through via stacks. The
stripes are 2.2 um wide, one VDD and one VSS every 100.8 um (15 VDD and 16
VSS), and are the partition's supply pins. Each stack blocks about five
Metal2 and Metal4 tracks, so the stripes take under 5% of the vertical
tracks. Over each SRAM, Metal5 straps 2 um wide at a 12 um pitch cross the
Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and meet the stripes. The
supply check found every shape on both nets connected, with about 680 Via4
arrays a net on each SRAM. Static drop has not been analyzed.

5 Open items
============

- The early sign-off run reads the DEF with the flow platform's technology
  LEF, whose generated via rules have other names (``viagen56`` against the
  kit's ``viaTop1Array``), and stops with ODB-0421. Run from a copy of the
  configuration that names the kit's LEF under ``[platform]``, it read the DEF
  and passed the exceptions and constrained checks. Its sdc check failed only
  for want of ``[[timing.port]]`` entries.
- The Liberty view is written from the placed design. Each clock gate there
  still drives its flops unbuffered, so the clock pin's minimum pulse width
  (43.8 ns) and capacitance (5.3 pF) mean nothing until the view comes from
  the clock tree stage.
- Placement estimates use the flow platform's correlated wire values. No
  extraction has been compared with them on this design.
- Hold, the shift mode and the clock tree were not looked at.
