.. ===========================================================================
.. top_signoff_2.rst : sample port buffers and the top's sign-off pass
.. ===========================================================================

==========================================
Top level: port buffers and sign-off pass
==========================================

1 Cause
=======

Run T6 left two items open at the top. The 32 sample inputs (``smp_ch*``)
met the partitions' west pins with no buffer, because the 20.16 um west
margin had no rows. Setup missed by 4 ps at one register-bus endpoint,
because the flow repaired on nominal parasitics while sign-off extracts the
slow corner with 12% more capacitance.

Both levels were rebuilt from an empty build folder for this run. The
partition came out as in run P5, with the same slacks to the picosecond.

2 Fix
=====

The west margin was widened to 30.24 um and given rows from the core edge
to 0.96 um short of the partitions, with the first VDD and VSS TopMetal1
stripes of the grid over them (stripe offset 1.0 um, width 8 um, pitch
30 um). The port buffers and the diodes at the partitions' sample pins are
legalized into those rows. Placement stops if any logic cell lands in the
margin. The die grows from 1,999.68 to 2,009.76 um wide.

A first timing run on the widened layout passed setup and the port
buffers, but two pins broke their capacitance limit at the slow corner:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst max_cap6094/X 322.7 fF
        (at most 300), u_ch3/ms_data[19] 307.6 fF (at most 300)

Both had been repaired to the limit itself on nominal parasitics. The
repair after the tree and after global routing now keeps 20% of each
capacitance limit and 15% of each slew limit in hand.

3 Result
========

The whole sign-off of the partition (run P6, with power on the tracking
workload) and then of the top (run T7) passed. The excerpts are in
``runs/excerpts/channel_signoff_4.txt`` and
``runs/excerpts/top_signoff_4.txt``.

.. code-block:: text

   SIGNOFF PASS rte_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rte_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's figures before and after are listed below.

============================  ====================  ====================
Figure                        T6                    T7
============================  ====================  ====================
die (um)                      1,999.68 x 3,061.80   2,009.76 x 3,061.80
setup, func, slow             -0.004 ns             +0.451 ns
hold, fast                    +0.117 ns             +0.119 ns
ports without buffer          32                    0
power, workload run           73.0 mW               118.5 mW
static drop, VDD and VSS      0.476%, 0.436%        0.617%, 0.668%
============================  ====================  ====================

The power figure rose because each partition now counts at its tracking
run (24.06 mW) in place of its register test run (12.85 mW). The worst
setup path is now a register-bus read (``rb_ack_q[3]`` to
``acc_rdata[19]``), and the worst hold path a scan shift between two tag
valid bits.

4 Not covered
=============

Sign-off timed the partitions through their Liberty views, not flat. The
project's flat timing check covers the hierarchy and passed on this layout,
as the own checks' record gives. The DRC run did not check density. The flow has no
repair stage after detailed routing. The margins above were enough for
this layout, but a later layout that misses by a few picoseconds would need
such a stage.
