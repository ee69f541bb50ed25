.. ===========================================================================
.. top_signoff_1.rst : first whole sign-off of the top
.. ===========================================================================

==================================
Top level: first whole sign-off
==================================

1 Run
=====

The whole sign-off of ``rte_top`` was run once on its routed layout, with
the four partitions as hardened blocks from the partition's signed-off run
(P5). It took 37 minutes on 5 cores. Before it, a first attempt was stopped
after its structure check found 131 loops, 160 undriven pins and 291
fighting drivers at the port buffers: the logic's net had kept the port's
name when the buffer was inserted, so a netlist written from the layout
joined the two by name. The flow now renames the logic's net.

Every layout, timing and deck check then passed: slack, corners,
parasitics, clocks, SDC, constraints, exceptions, placement, grid, routing,
antennas, power, IR, DRC, LVS, equivalence, the RTL comparison, levels and
the samples-per-cycle goal. The items that failed are listed below; the
rest of the failures were pending rows that no longer covered anything.

==================================  ===========================================
Item                                Cause
==================================  ===========================================
electrical, fanout (6 items)        ``clk_reg`` drove 9 pins after the clock
                                    gates were lifted up its tree
electrical, port_buffers            32 sample inputs with no buffer, since the
                                    west margin has no rows
crossings, reset/rst_smp_n          the raw reset reaches the partitions'
                                    ``rst_n`` pins, whose synchronizers lie
                                    inside the partitions
gatesim (16 items)                  the SRAM wrapper's assertion fired at the
                                    first clock edge from a random start,
                                    before the bench's reset had an edge
record                              no ``rte_top`` row in ``runs/signoff.csv``
==================================  ===========================================

Key figures, from the excerpt in ``runs/excerpts/top_signoff_1.txt``:

.. code-block:: text

   figures: bench_samples_per_cycle=1 synth_cells=19350 die_area_um2=6.1226e+06
   power_mw=73.027 setup_slack_ns=0.43561 hold_slack_ns=0.099814

2 Fixes
=======

The clock-gate lifting now keeps every net of the ``clk_reg`` tree within
the fanout of 8. A crossing entry names the partitions' reset pins, with
the reason that each partition synchronizes its reset and its own sign-off
checks that. The top bench drops both resets 1 ns after the start, before
the first clock edge, so every asynchronous clear acts from any start
state. The port buffers of the sample inputs are not fixed: rows in the
west margin would need supply stripes of their own there, and the item
stays open.

3 Checks of the fixes
=====================

A run of the crossing, electrical and gate-level checks on the top rebuilt
with these fixes (about 5 minutes) gave the figures below.

==================================  ==================  ==================
Item                                First run           After the fixes
==================================  ==================  ==================
electrical, fanout                  9 pins on clk_reg   pass
electrical, port_buffers            32 ports            32 ports
crossings                           1 item fails        9 of 9 pass
gatesim                             0 of 16 pass        16 of 16 pass
==================================  ==================  ==================

The port buffers of the sample inputs remain the one open item of the
layout.

4 Last whole run
================

The last whole run of the session, made with ``--record`` after these
fixes, passed 28 checks, gate-level simulation and mutants among them. Two
items stayed open (excerpt in ``runs/excerpts/top_signoff_3.txt``):

.. code-block:: text

   FAIL  slack  setup/func/slow_1p08V_125C: -0.004305 ns, u_reg_port.acc_addr[0]
                to u_reg_bus.acc_rdata[3]; 1 of 7573 endpoints miss
   OPEN  electrical  port_buffers: 32 ports meet logic with no buffer
   SIGNOFF FAIL rte_top (not signed off): 28 passed; failed: slack; open: electrical

The setup miss comes from the flow's repair on nominal parasitics before
detailed routing: sign-off's slow extraction carries 12% more capacitance.
Raising the repair margin from 0.05 to 0.15 ns moved the miss from one
register-bus path (-3.6 ps) to another (-4.3 ps), so the fix is a repair
stage after detailed routing on the sign-off parasitics, which has not been
written yet.
