.. ===========================================================================
.. integration.rst : Dikdik-RTE integration notes
.. ===========================================================================

===============================
Dikdik-RTE integration notes
===============================

1 Design
========

``rte_top`` goes to chip integration as one hard block in IHP SG13G2. It
holds the four channel partitions (``u_ch0`` to ``u_ch3``), the two tag
SRAMs and the top logic, and measures 2009.76 x 3061.80 um. It is fed on
TopMetal2 from the die's north and south edges, and its signal pins lie on
the west, east and south edges. Ports and their timing are given in the
interface specification, section 2, and in the design specification,
section 6.

2 Hand-off views
================

2.1 Files
---------

The views are written from the routed and filled database of the top by
``make handoff``, which collects them in one folder. The files are listed
below.

==============================  =================================================================
File                            Content
==============================  =================================================================
``rte_top.gds``                 whole layout, with the partitions, SRAMs and the kit's cells in it
``rte_top.lef``                 abstract: outline, pins, supply taps, blockages, antenna data
``rte_top_<corner>.lib``        timing model of the block at one corner, in the ``func`` mode
``rte_top_<corner>.spef``       extracted parasitics of the top's nets, with couplings
``rte_top.v``                   routed netlist, with the partitions as black boxes
``rte_channel.gds``             layout of the channel partition
``rte_channel.lef``             abstract of the channel partition
``rte_channel_<corner>.lib``    timing model of the channel partition at one corner
``rte_top.func.sdc``            constraints of the ``func`` mode
``rte_top.shift.sdc``           constraints of the scan ``shift`` mode
``rte_channel.v``                routed netlist of the channel partition
``rte_channel.spef``             extracted parasitics of the channel partition
==============================  =================================================================

Each timing model and SPEF file was written in a session that loaded its
own corner alone. With several corners loaded, the faster models take the
slow corner's clock-to-output and hide hold misses. The models were
written from the ``func`` SDC without its ``set_driving_cell`` lines, so
that no driver of the block's own constraints is counted into their arcs.

2.2 Corners
-----------

The corners are listed below. The tag SRAM has no -40 C view, so its
-55 C view stands in at the fast corner.

=========  =======  ===========  ==============================  ===================================
Corner     Supply   Temperature  Standard cells                  Tag SRAM
=========  =======  ===========  ==============================  ===================================
slow       1.08 V   125 C        sg13g2_stdcell_slow_1p08V_125C  RM_IHPSG13_1P_256x32 slow_1p08V_125C
typical    1.20 V   25 C         sg13g2_stdcell_typ_1p20V_25C    RM_IHPSG13_1P_256x32 typ_1p20V_25C
fast       1.32 V   -40 C        sg13g2_stdcell_fast_1p32V_m40C  RM_IHPSG13_1P_256x32 fast_1p32V_m55C
=========  =======  ===========  ==============================  ===================================

Inside the partitions each corner is timed by the channel's model of the
same corner.

2.3 Supply taps
---------------

The block has five VDD and five VSS taps, each a 68 x 12 um TopMetal2 pin
at the die edge. Their centres are listed below, measured from the die's
lower left corner.

=====  ====  ===============================  =============
Edge   Net   Centre x (um)                    Centre y (um)
=====  ====  ===============================  =============
north  VDD   1534.84, 1744.84, 1954.84        3055.80
north  VSS   1639.84, 1849.84                 3055.80
south  VSS   1549.84, 1759.84, 1939.84        6.00
south  VDD   1654.84, 1864.84                 6.00
=====  ====  ===============================  =============

The chip grid must feed every tap. The block's own static drop takes the
whole 2% budget of the design specification, section 9, so the drop in
the chip grid up to the taps comes on top of it.

2.4 Pin edges
-------------

The signal pins are listed below by edge. Pins on the east and west edges
are 0.72 x 0.20 um on Metal3, and pins on the south edge 0.20 x 0.72 um on
Metal2. The north edge has no signal pins.

=====  ======  ===============================================  =====================
Edge   Layer   Ports                                            Position (um)
=====  ======  ===============================================  =====================
west   Metal3  ``smp_chN_i``, ``smp_chN_q``                     y 476 to 2757
east   Metal3  ``clk_smp``                                      y 1530.9
east   Metal3  ``rst_smp_n``, ``scan_en``, ``test_mode``        y 1411 to 1415
east   Metal3  ``rmt_*``, ``res_*``                             y 96 to 318
east   Metal3  ``scan_in[38:0]``, ``scan_out[38:0]``            y 338 to 2805
south  Metal2  ``clk_reg``, ``rst_reg_n``, ``reg_*``            x 1506 to 1669
south  Metal2  ``scan_in[39]``, ``scan_out[39]``                x 1502.9 and 1827.4
=====  ======  ===============================================  =====================

The sample pins of each link lie beside its own partition, ``smp_ch0_*``
at the north end and ``smp_ch3_*`` at the south end. The abstract gives
the exact place of every pin.

2.5 Limits of the views
-----------------------

The views leave out the following, which the integrator must cover by
other means.

- The timing models have no power groups, neither internal nor leakage
  power. They name the supply pins VDD and VSS only.
- The models cover the ``func`` mode alone. ``test_mode`` and ``scan_en``
  carry no arcs there, because the mode holds them at 0. The ``shift``
  mode must be timed on the netlist with the SPEF, the shift SDC and the
  partitions' models.
- The model writer leaves out exceptions with ``-through`` or ``-to``. In
  the ``func`` SDC those are the bounds between ``clk_smp`` and
  ``clk_reg`` registers, and no port arc crosses between the two clocks.
  The resets carry a setup arc and no hold arc, because their hold check
  is dropped.
- The extraction rules of the kit hold one process model, so the three
  SPEF files carry the same resistance and capacitance and differ only in
  the sixth significant digit. The eight nets on the partitions'
  ``ms_data[63:62]`` outputs have no load and no wire, and have no entry.
- The top's SPEF and netlist stop at the partition pins. Flat timing
  reads them with ``rte_channel.v`` and ``rte_channel.spef`` for each of
  the four copies.
- The netlist has no supply connections and no fill cells. It holds the
  antenna diodes.
- The abstract blocks every layer from Metal1 to TopMetal2 over the whole
  outline, so no chip route may cross the block.
- The GDS holds no metal fill and no seal ring. Its pin shapes are on
  datatype 2 with their labels on datatype 25.
- Both SDC files source the sign-off command's SDC helper
  (``/opt/signoff/sdc.tcl``), which sets each port budget from the clock
  tree's mean arrival. It is installed with that command and is not part
  of the hand-off. The budgets count from the mean arrival only if
  ``::clock_tree_built`` is 1 when the SDC is read, and they constrain the
  block's own netlist, not its model.
