.. ===========================================================================
.. clean_rebuild.rst : make signoff from a clean checkout
.. ===========================================================================

=====================================
make signoff from a clean checkout
=====================================

1 Run
=====

A fresh clone of commit b59c239 was made outside the working copy, with
a build folder of its own and nothing built, and ``make -k signoff`` was
run in it. The target synthesizes both levels, lays out the partition to
GDS and its views, runs the partition's whole sign-off, lays out the top
to GDS, runs the top's whole sign-off, and then the project's own checks.
Other runs shared the machine for most of the time.

=====================================  ===========  ====================
Step                                   Ended        Result
=====================================  ===========  ====================
synthesis and partition layout         12:27        2 minutes
partition sign-off                     12:58        SIGNOFF PASS
top layout                             13:01        3 minutes
top sign-off                           14:08        SIGNOFF PASS
own checks                             14:38        one check failed
=====================================  ===========  ====================

.. code-block:: text

   SIGNOFF PASS rte_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS rte_top: 31 passed; not applicable: frozen, rebuilt, faults

Both whole runs also passed their record check, so every main figure lies
within 2% of ``runs/signoff.csv`` as recorded by runs P6 and T7. The top's
DEF equals the one of run T7 byte for byte. The GDS files differ from
those of the working copy only in their headers' dates.

2 Own checks
============

At b59c239 every own check passed but the top's current density, which
that commit still judged at Metal1's minimum width for links to cell pins
(122% of half the limit at one link in both workloads), as the own
checks' record explains. The scan shift simulations (8 and 40 chains) and
the four-state reset simulations of both levels passed.

The clone was then brought to commit f61c4db, which judges such links at
the cell pin's width and adds the strict antenna checks, and ``make -k -j3
signoff-scripts`` was run again on the same build folder, with no layout
rebuilt. Its results are given in section 3.

3 Own checks at f61c4db
=======================

Every check of ``make signoff-scripts`` passed on the clean build, and the
run ended with status 0 at 15:16.

.. code-block:: text

   PASS  floorplan_top: all 17 items passed
   PASS  clock_channel: all 3 items passed
   PASS  clock_flat: all 12 items passed
   PASS  timing_flat_func_slow: all 2 items passed          (and func fast, shift slow, shift fast)
   PASS  power_grid_channel_tracking: all 13 items passed   (and channel mbist)
   PASS  power_grid_top_tracking: all 15 items passed       (and top mbist)
   SCAN SHIFT PASS: 8 of 8 chains                           (partition)
   SCAN SHIFT PASS: 40 of 40 chains                         (top)
   RESET CHECK PASS: rte_channel, rte_top, and the partition's netlist
   PASS  antenna_channel: all 9 rules without a marker, on final.gds 2ca99ff7120d, KLayout 499 s
   PASS  antenna_top: all 9 rules without a marker, on final.gds f6f57a9ea033, KLayout 1558 s

The antenna self-test failed both bad cells and passed the guarded one.
The fail cases of the own checks (``make check-fail-cases``) were not part
of this run; they were run in the working copy on the same layouts.
