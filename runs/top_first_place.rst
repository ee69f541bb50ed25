.. ===========================================================================
.. top_first_place.rst : first placement of rte_top
.. ===========================================================================

==========================================
Top level: first floorplan and placement
==========================================

1 Design and inputs
===================

The top was placed from the synthesized netlist (19,232 cells, 3,338 flops,
two tag SRAMs, four ``rte_channel`` black boxes) with the partition abstract
and slow view that the partition flow had written at the time, a block of
1,481.76 x 740.88 um. Timing is the slow corner (1.08 V, 125 C) with the
functional SDC, which carries the 5% derate and 0.22 ns of setup
uncertainty. Clocks are ideal. The stages floorplan, scan swap, power grid,
first placement with stitching and timed placement ran in under 40 s on three
threads.

2 Die
=====

The die follows from the partition outline, as the design specification,
section 7, places it. The figures are listed below.

=================================  ==========  ===================================
Item                               Value (um)  Derivation
=================================  ==========  ===================================
partition outline                  1,481.76    from the abstract, by 740.88
channel between partitions         20.16       20 um rounded to the 0.42 um tracks
north and south margins            41.58       the rest of the whole rows
west margin                        20.16       sample pins to partition pins
top column                         520.32      partition edge to die edge
die height                         3,107.16    2 x 41.58 + 4 x 740.88 + 3 x 20.16
die width                          2,022.24    20.16 + 1,481.76 + 520.32
=================================  ==========  ===================================

With the planned 1,450 x 725 um partition the same rules give about
2,000 x 3,040 um. Rows exist only in the top column, 12 um clear of the
partitions' east pins. The tag SRAMs sit back to back at 54% of the die
height, 30 um from the east edge of the core (y 1,678.32 to 1,915.88).

3 Timing at placement
=====================

The first run estimated wires from the technology LEF, whose capacitance is
about half of what the kit's extraction rules give. Timed again with those
rules, the same placement missed by 0.89 ns on the register read path. The
second run places and repairs with the kit's rules and meets the target of
-0.38 ns.

==================================  ==============  ==============
Figure                              Run 1           Run 2
==================================  ==============  ==============
wire estimate                       LEF values      kit rules
worst setup slack, as reported      +0.57 ns        +0.39 ns
same placement with kit rules       -0.89 ns        +0.39 ns
total negative slack, kit rules     -4.65 ns        0
worst hold slack (ideal clocks)     -0.13 ns        -0.05 ns
cell area after placement           389,896 um2     371,341 um2
use of the top column free area     27.0%           25.7%
buffers added by repair_design      185             272
==================================  ==============  ==============

The worst paths of run 2 are listed below (required, arrival and slack in
ns).

::

    u_reg_bus.acc_rdata[15]/D         6.90    6.53    0.37 (MET)
    u_reg_bus.acc_rdata[10]/D         6.88    6.38    0.50 (MET)
    u_kalman.work_p11[11]/D           6.91    6.36    0.55 (MET)
    u_epoch_tags.local_rdata[28]/D    6.96    5.84    1.13 (MET)   SRAM read
    u_remote_rx.rmt_ready/D           6.80    5.93    0.87 (MET)   from rmt_valid
    u_ch3/mb_men                      6.73    4.06    2.67 (MET)   into a partition
    u_epoch_tags.local_slot_valid/RESET_B     5.23    1.74 (MET)   recovery

The worst path starts at ``u_ch0/rb_ack``, runs through the channel select
of ``u_reg_bus`` (an ``or4`` and two eight-load buffers that enable all 32
bits of ``acc_rdata``) and ends on ``acc_rdata``. It spends 5.57 ns outside
the partition against the 4.51 ns that the design specification, section
6.2, gives that side. The partition view of the time returns ``rb_ack``
0.96 ns after the clock, and at the budgeted 3.01 ns the path would miss by
about 1.6 ns. The RTL should capture ``rb_ack[channel_sel]`` and
``rb_rdata[channel_sel]`` in a register of their own and load ``acc_rdata``
from it in the next cycle. The bus already waits for the acknowledge, so the
extra cycle of read latency is harmless. The other paths are the Kalman
datapath and the 32-bit ripple increment of ``u_diff.drop_count``, which
meet.

4 Power grid and scan
=====================

The grid passes ``check_power_grid`` on both nets. It holds 154 TopMetal2
straps (12 um at a 40 um pitch for each pair) over the whole die,
TopMetal1 stripes (8 um at 30 um) in the top column, Metal1 rails, TopVia2
arrays onto the partitions' TopMetal1 supply pins and Metal5 straps over
the tag SRAMs. Five VDD and five VSS taps of 68 x 12 um lie on the north and
south edges over the top column, each on three stripes of its own net.

All 3,338 flops were swapped for scan flops. The chains were stitched after
the first placement and traced again after repair, from each scan input to
its scan output. Seven ``clk_smp`` chains hold 459 to 465 flops each, and
the ``clk_reg`` chain holds 89. The first stage of each of the five
synchronizers is followed directly by its own second stage.

5 Not checked or failed
=======================

- The early sign-off run could not read the DEF. It loads the kit's
  technology LEF from the sign-off platform, which names the TopVia rules
  differently from the PDK's LEF that the layout uses (ODB-0167 on
  viaTop1Array). Read with the PDK's LEFs, the SDC and constraint checks
  passed and the exception check failed on four exceptions without a
  written reason.
- Static IR drop and current density were not analysed, because the
  partitions have no power figures yet.
- No global route was run, so congestion at the partitions' east pins is not
  judged.
- The reset net is a chain of about 20 repair buffers in series. Its
  recovery slack is 1.74 ns, and it should become a buffer tree with the
  clock tree.
- Hold is not repaired before the clock tree.
