.. ===========================================================================
.. partition_insertion.rst : partition clock insertion with and without spares
.. ===========================================================================

====================================================
Partition clock insertion with and without spares
====================================================

1 Builds
========

The partition's insertion rose from 1.61 ns in release 1.0 to 1.82 ns in
release 1.1, which added the spare stage. To find where, the partition was
built twice at commit 2a6d39e from the synthesized netlist of the release
(``rte_channel.v``, sha256 249c7793), which was read and not rebuilt. Each
stage script ran on its own with the environment that ``flow/channel.mk``
gives it, on 3 threads, in a scratch build folder.

- With spares, the flow's scripts ran unchanged. The final DEF came out
  equal byte for byte to that of the flow's own build.
- Without spares, ``place.odb`` was taken as ``spares.odb`` with an empty
  spare list. The stages after it ran on a copy of the scripts whose spare
  list check accepts an empty list when the layout holds no spare.

Both builds ran to the final stage. The placed databases of the two were
equal, so the builds part at the spare stage. Insertion is the rise arrival
from the ``clk`` pin at every flop and SRAM clock pin, at the slow corner,
without derates and with every gate open, as the tree stage measures it. It
was read at the tree stage on placement estimates, and on the final layout
with the flow's slow-corner SPEF.

2 Where the rise arises
=======================

Both trees are 12 to 13 levels deep, and all sinks pass one trunk. The
root buffer stands about 150 um west of the pin, and three more buffers,
about 150 um apart, carry the clock west towards the correlator's clock
gate, whose branch holds 1,042 of the sinks. The tree builder drove that
trunk with ``sg13g2_buf_16`` without spares and with ``sg13g2_buf_4`` with
them. The trunk's cells are listed below, with their delay at the tree
stage. Level 5 is the first cell of the branch without a gate.

=====  ========================  ==========  ==========  ============  ============
Level  Net driven                Cell        Cell        Delay (ps)    Delay (ps)
                                 without     with        without       with
=====  ========================  ==========  ==========  ============  ============
1      ``clknet_0_clk``          buf_16      buf_16      107.7         104.6
2      ``clknet_1_0_0_clk``      buf_16      buf_4       102.3         139.9
3      ``clknet_2_0__f_clk``     buf_16      buf_4       101.5         155.5
4      ``clknet_leaf_0_clk``     buf_16      buf_4       101.2         172.9
5      ``clknet_3_0_0_clk``      buf_8       buf_8       110.0         130.6
=====  ========================  ==========  ==========  ============  ============

The gate's clock pin is reached 0.156 ns later with spares at the tree
stage (0.450 and 0.606 ns) and 0.182 ns later on the final layout (0.460
and 0.642 ns). Level 5 adds 0.021 ns through the slower edge it receives
(78.5 against 34.0 ps). Below the trunk the two trees differ little. The
last sink is reached 1.178 and 1.204 ns after the gate's clock pin, and the
leaf cells, nearly all ``sg13g2_buf_4``, take about 165 ps in both. The
spares' tree has 4 more sinks (the spare flops), 498 leaf buffers against
480 on somewhat smaller clusters (5.2 against 5.4 sinks a leaf net, none of
8), 53,333 um of wire against 52,871 um, and its root buffer 161.7 um from
the pin against 150.8 um. The spare gate's four flops are the earliest sinks
(1.752 ns), not the latest. Three of the 11 fewer ``sg13g2_buf_16`` that
the release record noted are those of the trunk.

.. code-block:: text

   without spares, tree stage                 with spares, tree stage
   Clock sinks                  2549          Clock sinks                  2553
   Earliest arrival            1.553 ns       Earliest arrival            1.752 ns
   Latest arrival              1.627 ns       Latest arrival              1.810 ns
   Nominal spread              0.075 ns       Nominal spread              0.058 ns

3 Why the spares change it
==========================

The spare stage legalizes the new cells with the whole design free, and so
moves 260 of the partition's own cells by up to 26 um (Manhattan), 20 flops
among them, most beside two of the twelve sets. The tree step of the tree
stage was replayed on edited copies of the spare stage's database, with the
results below.

=============================================  ====================  ======  ===============
Database given to the tree builder             Latency (ps)          buf_16  Trunk, levels
                                                                             2 to 4
=============================================  ====================  ======  ===============
spare stage's, as built                        1,758.6 to 1,813.6    34      4, 4, 4
spare set beside the root buffer removed       1,758.6 to 1,813.6    34      4, 4, 4
every spare removed, moved cells left          1,781.9 to 1,830.1    36      4, 4, 4
every spare removed, all 260 moves undone      1,557.6 to 1,631.7    45      16, 16, 16
every spare removed, 20 flops put back         1,611.3 to 1,672.5    43      8, 8, 8
every spare removed, 240 other cells back      1,585.5 to 1,634.1    33      16, 16, 16
every spare removed, 47 cells at the centre    1,665.2 to 1,712.0    38      16, 16, 16
every spare removed, 176 cells in the north    1,580.1 to 1,642.7    38      8, 8, 16
=============================================  ====================  ======  ===============

With every move undone the tree is exactly that of the build without
spares, and with the moves kept it is as late as with spares. Neither the
spare cells, nor their sinks, nor the sites they take cause the rise.
Undoing either of two unrelated groups of moves, the 176 cells in the north
rows or the 47 at the centre, brings most of it back, so no one group is
to blame. With the builder's timing-driven sizing turned off, both trunks
are ``sg13g2_buf_4`` (1,741.8 to 1,803.8 ps without spares, 1,854.3 to
1,929.3 ps with). The ``sg13g2_buf_16`` trunk is thus a sizing that the
builder makes for the data paths, and small moves of cells decide whether
it makes it.

To see how far the placement alone moves the figure, both variants were
built at seven placement seeds (seed 1 is the flow's own placement). In
one change to the spare stage, tried in a copy of it, the design's cells
were held in place while the spares were legalized, so that only the
spares moved. The latest arrival at the tree stage is listed below in ns.

====  ==============  ===========  ============================
Seed  Without spares  With spares  With spares, design held
====  ==============  ===========  ============================
1     1.627           1.810        1.846
2     1.872           1.952        1.760
3     1.765           1.617        1.623
4     1.723           1.606        1.622
5     1.983           1.970        1.647
6     1.744           1.629        1.631
7     1.619           1.602        1.556
mean  1.762           1.741        1.669
====  ==============  ===========  ============================

Over the seeds the spares changed the insertion by -0.148 to +0.183 ns,
by -0.021 ns on average. The flow's own placement gives the largest rise of
the seven, and release 1.0's 1.607 ns at this stage lies at the low end
of the range. Holding the design during the spare legalization did not
bring seed 1 back (1.846 ns), so it was not the fix. A second change to
the spare stage was not tried, because no report pointed to a property of
the spares. The partition's
first routed run, before any spare, also reached its registers as late as
1.843 ns (record "Channel partition: clock tree, routing and views",
section 2).

4 Before and after
==================

The figures of the two builds at the flow's own placement are compared
below.

==========================================  =====================  =====================
Figure                                      Without spares         With spares
==========================================  =====================  =====================
insertion, tree stage (ns)                  1.553 to 1.627         1.752 to 1.810
insertion, final layout (ns)                1.547 to 1.637         1.773 to 1.847
tree builder's latency (ps)                 1,557.6 to 1,631.7     1,758.6 to 1,813.6
clock sinks                                 2,549                  2,553
tree buffers (x16, x8, x4)                  605 (45, 91, 469)      620 (34, 91, 495)
leaf buffers                                480                    498
tree wire (um)                              52,871                 53,333
trunk cells, levels 2 to 4                  ``sg13g2_buf_16``      ``sg13g2_buf_4``
arrival at the correlator gate, final (ns)  0.460                  0.642
==========================================  =====================  =====================

5 Not checked
=============

- The builder's reports do not say why it sizes the trunk as it does.
  The timing-driven cause above is inferred from the runs with that
  sizing off.
- Seeds 2 to 7 used a copy of ``place.tcl`` that passes the seed to both
  global placements. The settings' ``place_seed`` is passed to neither,
  so the flow always runs the placer's default, which equals seed 1. Those
  builds stopped after the tree stage, and their timing, utilization and
  routing were not checked.
- The final figures use the flow's own extraction. The release's 1.61 and
  1.82 ns come from the release runs, and the own clock check was not run
  on these builds.
- The release 1.0 layout was not rebuilt. The build without spares holds
  the release 1.1 netlist, and reached 1.627 ns at the tree stage against
  1.607 ns in release 1.0.
- The earlier trial that kept the spare gate off the tree was not rebuilt.
  The removal of every spare in section 3 covers it.
- No change to the partition was made or tried.
