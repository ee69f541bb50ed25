.. ===========================================================================
.. channel_signoff_1.rst : first whole sign-off of the channel partition
.. ===========================================================================

==============================================
Channel partition: first whole sign-off
==============================================

1 Runs
======

The whole sign-off of ``rte_channel`` was run on the routed layout, its GDS
and the synthesized netlist, on 4 cores. The first run judged the layout of
the RTL as it stood before the history count was cleared at MBIST exit, and
took 24 minutes. The RTL fix landed while it ran, so the layout was rebuilt
from the new RTL with the same flow and judged by a second run of 28
minutes. No layout setting changed between the two.

The verdicts are listed below.

=====  ==============  ====================================================
Run    Verdict         What failed or stayed open
=====  ==============  ====================================================
1      SIGNOFF FAIL    ``bench`` (``test=mbist``), and 21 checks whose
                       pending rows still said that no layout existed
2      SIGNOFF FAIL    ``gatesim`` and ``mutants``, only because their
                       pending rows covered nothing that failed, and
                       ``record`` open
=====  ==============  ====================================================

2 First run
===========

Every layout, timing and deck check passed all of its items. The one real
fault was the bench, whose MBIST test failed on the RTL and on both
netlists.

.. code-block:: text

   FAIL  bench        12 of 13 items passed, 1194 s
           fail run/test=mbist: BENCH FAIL cycle 3613 [mbist]: history valid
           cleared by MBIST: got 0x1, expected 0x0
   FAIL  drc          3 of 4 items passed, 1411 s
           fail pending/*: nothing fails under the pending row rte_channel:drc: remove the row
   SIGNOFF FAIL rte_channel (not signed off): 3 passed; failed: bench, equiv, rtl,
   structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc,
   lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions;
   open: coverage, mutants, gatesim, record

The cause lay in the RTL, which kept the history's valid flag after an MBIST
session. The 21 pending rows that described a missing layout were removed
after this run.

3 Second run
============

The second run passed 26 checks. The two failures are pending rows under
which nothing fails any more, and the record is open until a run writes
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 687 s
   PASS  lvs          10 of 10 items passed, 468 s
   PASS  drc          3 of 3 items passed, 1660 s
           note: density was not checked
   FAIL  gatesim      20 of 21 items passed, 1446 s
           fail pending/*: nothing fails under the pending row rte_channel:gatesim: remove the row
   FAIL  mutants      2 of 3 items passed, 1648 s
           fail pending/*: nothing fails under the pending row rte_channel:mutants: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rte_channel (not signed off): 26 passed; failed: mutants, gatesim;
   open: record; not applicable: frozen, rebuilt, levels, goals, faults

The gatesim row was removed after this run, and the mutants row had already
been removed with the bench's new tests. The record row stays until the next
whole run is made with ``--record``.

4 Figures
=========

The main figures of both runs are listed below. Slack is the worst over both
modes, and latency and skew are those of the slow corner.

=================================  ============  ============  ===========
Figure                             Run 1         Run 2         Limit
=================================  ============  ============  ===========
Setup slack, slow corner           +1.153 ns     +1.040 ns     0
Hold slack, fast corner            +0.071 ns     +0.087 ns     0
Hold slack, slow corner            +0.280 ns     +0.260 ns     0
Clock latency                      1.684 ns      1.849 ns
Clock skew                         0.088 ns      0.074 ns
Port skew                          0.059 ns      0.044 ns
Clock slew                         52 ps         51 ps         150 ps
Static drop                        0.125%        0.085%        0.6%
Power                              12.87 mW      12.97 mW
Placed cells                       19,876        19,764
Utilization                        49.3%         49.2%
Wire length                        893 mm        911 mm
Router markers, DRC markers        0, 0          0, 0          0, 0
=================================  ============  ============  ===========

The flow's own final report on the second layout gave +1.03 ns of setup at
the slow corner and +0.09 ns of hold at the fast one, within 15 ps of
sign-off.

5 Not checked
=============

- The DRC run left density out, and the SRAMs are black boxes to DRC and LVS.
- The router's checker held the clock nets with a non-default rule to the
  LEF's spacing, not to the rule's double spacing.
- The kit's stricter antenna deck, which counts diodes that only a higher
  metal joins, was not run on the GDS.
- No run was made with ``--record``, so ``runs/signoff.csv`` has no channel
  row and the verdict cannot reach PASS yet.

5 Third and fourth runs
=======================

The scan shift simulation then found that the clock gates inferred by
synthesis kept their test enable tied low, so the scan step was changed and
the partition rebuilt. The third whole run on the rebuilt layout passed
every check but ``record``, whose pending row no longer covered anything,
and wrote the figures to ``runs/signoff.csv``. The fourth run, with that
row removed, gave the partition's first SIGNOFF PASS (excerpt in
``runs/excerpts/channel_signoff_3.txt``).

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=16912 die_area_um2=1.0645e+06 power_mw=12.848
   setup_slack_ns=1.1474 hold_slack_ns=0.084751
   SIGNOFF PASS rte_channel: 29 passed; not applicable: frozen, rebuilt,
   levels, goals, faults
