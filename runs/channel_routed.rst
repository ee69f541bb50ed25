.. ===========================================================================
.. channel_routed.rst : channel clock tree, routing, GDS and views
.. ===========================================================================

=================================================
Channel partition: clock tree, routing and views
=================================================

1 Run
=====

The partition was taken from its placed database to a routed, filled layout
with ``make channel-final channel-views``, which rebuilt every stage from
synthesis in 58 s on 3 threads. The netlist is that of the RTL with the
history count cleared at MBIST exit (16,914 cells). The stages after placement are the clock
tree, global route, detailed route and finish, each saved as a database of
its own. Timing was repaired at the slow corner (1.08 V, 125 C) and the fast
corner (1.32 V, -40 C, SRAM at -55 C) in one session, with the SDC's 5%
derates and 0.22 ns setup uncertainty.

2 Port buffers and clock tree
=============================

Every switching port gets a ``sg13g2_buf_2`` ahead of the tree (91 inputs and
106 outputs). The scan controls are under case analysis, which the port
buffering passes over, so ``scan_en`` and ``test_mode`` were buffered by
hand. The tree was then built with clusters of at most 8 sinks and a skew
bound of 0.10 ns. Its figures are listed below.

===========================================  ===========================
Figure                                       Result
===========================================  ===========================
Sinks (flops and both SRAM clocks)           2,549
Tree buffers                                 626 (39 x16, 93 x8, 494 x4)
Nominal insertion, slow corner               1.779 to 1.843 ns
Nominal spread, slow corner                  0.064 ns
Nets at double width and spacing             3 (``clk`` and two levels)
``scan_en`` tree                             422 cells, fanout 8 at most
``rst_n`` tree                               453 cells, fanout 8 at most
===========================================  ===========================

Insertion and spread are read with the derates set to 1, against the limits
of 2.2 ns and 0.15 ns in the design specification, section 8. The tree
report's skew of 1.34 ns is not a spread of sinks. It runs from the
correlator's clock gate, which the tree reaches 1.09 ns before the last
register, to a register.

3 Timing by stage
=================

The slack at each stage is listed below in ns. The tree and the global route
were each repaired after the first figure shown, with a setup margin of
0.05 ns and a hold margin of 0.10 ns. Slack after routing is on wires
extracted with the kit's nominal rules.

============================  ===========  ===========  ===========  ===========
Stage                         Setup slow   Setup fast   Hold slow    Hold fast
============================  ===========  ===========  ===========  ===========
Placed (ideal clock)          +1.10        n/a          n/a          n/a
Tree built, before repair     +0.96        +2.26        -0.58        -0.25
Tree repaired                 +1.01        +2.26        +0.20        +0.10
Global route, before repair   +1.03        +2.27        -0.09        -0.06
Global route repaired         +1.03        +2.27        +0.27        +0.10
Routed and filled             +1.03        +2.27        +0.21        +0.09
============================  ===========  ===========  ===========  ===========

No negative slack remained at any stage after repair, so TNS was 0 in every
row but the two unrepaired ones. Hold repair added 141 buffers after the tree
and 32 on the global route, and the final netlist holds 209 hold cells. The
worst hold ends are SRAM data inputs and the ``rb_rdata`` outputs.

4 Routing
=========

Global routing ran on Metal2 to Metal5 with 65%, 50%, 15% and 15% of the
capacity held back. It used 18.6% of the rest with no overflow, and the
tightest gcell region reached 85% of what detailed routing can fill, at
(1051, 173) um beside the south SRAM's pins.

A ``sg13g2_antennanp`` diode was placed beside each of the 94 input pins
before global routing, because the top's wires to these pins are not known
here. Antenna repair on the global route added one diode. Detailed routing
found 14 antenna violations on its own wires and cured them in two rounds.

===========================================  ===========================
Figure                                       Result
===========================================  ===========================
Router markers, iterations 0 to 4            186, 4, 1, 1, 0
Wire length                                  911 mm
Vias                                         148,972
Router markers after fill                    0
Antenna nets after fill                      0
Utilization before fill                      49.5%
Fill cells                                   41,326
===========================================  ===========================

The picture (channel_routed.png) shows the logic drawn toward the band
between the SRAMs, with long east to west wires to the sample pins on the
west edge. The west end of the core and its corners beside the SRAMs hold
fill only.

5 Outputs
=========

The finish stage writes ``final.odb``, ``final.def`` and ``final.v``. The GDS
is the DEF merged with the kit's cell and SRAM layouts by KLayout, with the
kit's layer map. That map puts every pin on both the drawing and the pin
datatype, so no pin shapes had to be copied.

A timing view was written for each corner in a session with that corner
alone, from the functional SDC without its ``set_driving_cell`` lines. The
abstract LEF comes from the slow session. The insertion from the clock pin
that each view gives at the smallest input slew is listed below.

==========  =====================
Corner      Clock pin to sinks
==========  =====================
slow        1.71 ns
typical     1.07 ns
fast        0.73 ns
==========  =====================

6 Checks seen to fail
=====================

The checks that the new stages make were each run once on a bad input.

.. code-block:: text

   tree check on the scan-swapped database, before any buffering
   Error: scan_en has a net with 2547 loads, over 8
   Error: rst_n has a net with 2544 loads, over 8

   finish stage on a routed database with a stray Metal3 wire
   Final checks: 7 router markers, 0 antenna nets, 0 unplaced instances

   GDS merge without the SRAM's layout
   gds.py: 1 placed cells have no layout, first ['RM_IHPSG13_1P_256x64_c2_bm_bist']

The gate from global to detailed routing (setup at least -0.05 ns and hold
at least -0.02 ns at both corners) has not been seen to fail.

7 Open items
============

- Extraction in the flow uses the nominal rules. Sign-off times the slow
  corner at 1.12 and the fast one at 0.88 times their capacitance.
- Hold at the fast corner is +0.09 ns after routing, short of the 0.10 ns
  margin that the repair kept on the global route.
- The project's own equivalence run covers the placed netlist, not
  ``final.v``.
