.. ===========================================================================
.. top_routed.rst : top clock tree, routing and GDS
.. ===========================================================================

=======================================
Top level: clock tree, routing and GDS
=======================================

1 Run
=====

The top went from its placed database to a routed, filled layout with ``make
top-final``, in 80 s on 3 threads from the tree on. The new stages are
the clock tree, global route, detailed route and finish, and each one saves
its own database. From the tree on, each stage reads the partition's slow
and fast views and repairs at both corners. The finish stops on 27 markers
in the power grid (section 5), and make then removes its outputs, so the
finish was run once more by hand to leave ``final.def`` for ``make
top-gds``. The partition views were those that the partition flow wrote at
the start of this run (``rte_channel``, 1,459.20 x 729.54 um).

2 Clock tree
============

Before the tree, each of 300 switching ports gets a ``buf_2`` of its own
beside it. The 32 sample inputs on the west edge stay bare, since no rows
stand in the west margin and their budget plans them straight across it
to the partition pins.

``clk_smp`` is carried by a tree of placed buffers to the four partition
pins. A ``buf_16`` at the port drives a trunk west to the column's first
sites (x 1,499 um). There two ``buf_16`` drive the spine north and south
to the points halfway between the pins of ``u_ch0`` and ``u_ch1`` and of
``u_ch2`` and ``u_ch3``. Two more ``buf_16`` at each of these points drive
equal branches to the four taps, which lie at the height of each partition
pin. At each tap a ``buf_8`` drives the partition pin. The 12 nets from the
port to the partition pins are routed at double width and spacing.

Each tap also feeds the top's registers and SRAMs in its quarter of the
column, through a chain of ``buf_2`` and a quarter root. The stock tree
builder builds only below the quarter roots, the clock gates' outputs and
``clk_reg``. The stage then adds or removes chain cells until the mean
arrival at the quarter's registers equals the partition pin's arrival plus
1.80 ns. That is the middle of the partition's own insertion of 1.78 to
1.84 ns. The chains hold 12, 9, 10 and 12 cells.

The tree builder clocked each clock gate as if it were a register, so the
gates' own trees came on top of the quarter's arrival. The first tree put
the gated registers 0.8 to 1.1 ns after the rest. Each of the six
``clk_smp`` gates now has a feed buffer of its own at the tap, hung on the
chain net that brings its registers to the same mean. Each of the nine
``clk_reg`` gates was moved up its tree to the net that does the same, which
for most of them is the port's own net.

This differs from the plan in three ways. The tree above the taps is an H
turned on its side, with one trunk from the port to the spine's centre.
Below the quarter roots the trees are the stock builder's, not branches of
the H. The delay is matched by chains at the slow corner, nominal. At the
fast corner on the final layout the partition pins see the clock at 0.30
ns and the view adds 0.73 to 0.78 ns inside, against 1.05 to 1.12 ns (mean
1.08 ns) at the top's registers.

The first column below is the first tree, built while the SRAM pair still
stood at 54% of the die height (section 3), with the gates left where the
tree builder put them.

==========================================  ============  ============
Figure, slow corner, nominal                First tree    Final
==========================================  ============  ============
top sinks, earliest                         1.86 ns       2.34 ns
top sinks, latest                           3.00 ns       2.49 ns
flat spread with the partitions             1.14 ns       0.15 ns
``clk_reg`` sinks                           0.68-1.14 ns  0.55-0.75 ns
==========================================  ============  ============

The final budgets, as the finish stage reports them on extracted wires,
are listed below.

.. code-block:: text

   port to partition pin, nominal      0.613 ns  limit 1.50  met
   port to any sink, late-derated      2.611 ns  limit 5.10  met
   nominal spread, flat                0.151 ns  limit 0.20  met
   skew, flat, no CPPR                 0.392 ns  limit 0.60  met

The partitions' registers enter these figures as their pin's arrival plus
1.78 to 1.84 ns, and the skew is 1.05 times the latest arrival minus 0.95
times the earliest, without common-path credit.

3 Floorplan change
==================

The first global route failed. The tag SRAM pair spans 417 of the column's
505 um, and at 54% of the die height it left about 80 um of the column's
width between the logic north and south of it.

.. code-block:: text

   [WARNING GRT-1285] 742 nets must cross the edge of the area from (0.0, 0.0)
   to (1999.7, 1879.2) um, but at these settings the router counts 325 tracks
   across it, so the route can't finish.

The pair now stands at the south end of the column (``sram_pair_base_share``
0.02, y 60.48 to 298.04 um), so only the rows below it lie behind it. The
stream pins beside it then crowded the 20 um east gap at the reserves that
the partition uses. On the top, whose column is a quarter full, Metal2
keeps 20% in reserve, Metal3 25% and Metal4 10%.

=================================  ==============  ==============  ==============
Global route                       Pair at 54%     Pair at 2%      Pair at 2%
=================================  ==============  ==============  ==============
reserve on Metal2, 3, 4            65, 50, 15%     65, 50, 15%     20, 25, 10%
outcome                            failed          routed          routed
tracks over the reserve            15,372 (7th)    516             1
placement slack, slow              +0.38 ns        +0.90 ns        +0.90 ns
=================================  ==============  ==============  ==============

The first column gives the overflow after the seventh extra round; that
run then stopped with GRT-0116. The tightest gcell of the last route, beside
the tap of ``u_ch2``, holds 106% of what detailed routing can fill.

The one edge over the reserve lies in the west gap beside the top of the
SRAM pair, where the nets turn north, and has free tracks.

4 Timing by stage
=================

Slack in ns, with the SDC's 5% derates and uncertainty. From the tree on,
the clocks are propagated and the port budgets follow the tree's mean
arrival. Repair keeps 0.05 ns of setup and 0.10 ns of hold in hand. After
routing the wires are extracted with the kit's nominal rules.

==========================  ==========  ==========  ==========  ==========
Stage                       Setup slow  Hold slow   Setup fast  Hold fast
==========================  ==========  ==========  ==========  ==========
placed (ideal clock)        +0.90       n/a         n/a         n/a
tree, before matching       -0.30       -0.58       +1.92       -0.33
matched, before repair      +0.38       +0.02       +2.19       -0.04
tree repaired               +0.61       +0.32       +2.28       +0.10
global route, first         +0.53       +0.28       +2.28       +0.06
global route, repaired      +0.06       +0.32       +2.21       +0.10
routed and filled           +0.28       +0.33       +2.25       +0.10
==========================  ==========  ==========  ==========  ==========

Total negative slack was 0 from the repaired tree on. The repair on the
global route left the slow corner's setup at +0.06 ns, 0.47 ns below the
first figure there, and extraction after routing gave +0.28 ns.

5 Routing and antennas
======================

Before global routing, a ``sg13g2_antennanp`` went beside each of the 340
partition inputs on the east edges and beside each of the 431 top gates
that a partition drives. The 32 sample inputs on the west edges face the
die edge across 20 um with no rows, and the partition's own diodes guard
them. The H-tree nets, the clock pins included, take no diode. Antenna
repair on the global route added one diode. Detailed routing added jumpers
on 173 nets in its first pass and on 2 more later, and it ended with 0
violations on its own wires and 0 antenna nets. It used 2,154 mm of wire
and 192,213 vias.

The router's check after fill reports 27 markers, all in the power grid at
the north edge: 24 TopVia2 cut spacings and 3 VDD to VSS shorts on
TopMetal2. The grid asks for 151 TopMetal2 straps, and the grid generator
lays them in pairs, so it draws 76 of each net. The last VSS strap
(3,038.9 to 3,050.9 um) then overlaps the north taps (3,049.8 to 3,061.8
um). With an even count in the power grid stage, the same flow routed with
0 markers in a scratch run. That stage belongs to the placement flow, so
the finish still stops on these markers.

6 GDS
=====

``final.gds`` is the final DEF merged with the kit's cell and SRAM layouts
and the partition's ``final.gds``. The partition's copies of the kit's
cells and of the SRAM bit cells, which the tag SRAM shares, are compared
with the top's by their extent and shape counts and then dropped. The
merge has a single top cell and no renamed cells.

7 Checks seen to fail
=====================

.. code-block:: text

   GDS merge with the partition's LEF given by a relative path
   gds.py: 1 placed cells have no layout, first ['rte_channel']

   GDS merge with both copies of the shared cells kept
   gds.py: 140 cells read twice under new names, first ['RM_IHPSG13_1P_BITKIT_16x2_CORNER$1', ...]

   GDS merge with one cell of the partition's GDS altered
   gds.py: 1 cells of /tmp/topwork/channel_altered.gds differ from the top's, first ['sg13g2_buf_2']

   finish on this layout
   Final checks: 27 router markers, 0 antenna nets, 0 unplaced instances

   gate to detailed routing, hold floor raised to 0.50 ns in a scratch copy
   Error: slow corner setup 0.923 ns, hold 0.337 ns, floors -0.05 and 0.50 ns

The tree budgets are printed, not enforced. The check that the tree builder
kept the hand-placed cells has not been seen to fail.

8 Sign-off timing
=================

``signoff run signoff/rte_top.toml --only timing`` on the final DEF, with
the partition's Liberty views, gave the figures below.

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 155 s
           fail pending/*: nothing fails under the pending row rte_top:slack: remove the row
   OPEN  electrical   18 of 19 items passed, 154 s
           fail port_buffers: 32 ports meet logic with no buffer or pad between:
           smp_ch0_i[0], smp_ch0_i[1], smp_ch0_i[2], smp_ch0_i[3], smp_ch0_q[0] and 27 more
   figures: period_ns=7.518 setup_slack_ns=0.17375 hold_slack_ns=0.109

Every item of the slack, corners, parasitics, clocks, constrained,
exceptions and sdc groups passes, setup and hold at every corner among them.
These groups fail only because their pending rows now cover nothing. Two earlier runs of the same group
found 6 gate feed nets without parasitics, because each net bore the name
of its buffer, and 211 and then 70 ports without a buffer. The feed nets
were renamed and the port buffers added. The sample inputs need rows in
the west margin, or a decision that they stay bare.

9 Open items
============

- The power grid's north straps short to the taps (section 5).
- Only the timing group of sign-off was run on this layout. KLayout's DRC,
  LVS and the strict antenna deck were not run on the GDS.
- The sign-off pending rows of ``rte_top`` for timing cover nothing that
  fails and should go.
- Timing uses the partitions' views. Flat timing through the partitions is
  unchecked. Hold at the fast corner passes on the views.
- Extraction in the flow uses the nominal rules.
- The 32 sample inputs have no port buffer (section 8).
- The record of the first placement still describes the SRAM pair at 54%.
