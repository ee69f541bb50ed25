.. ===========================================================================
.. power_workloads.rst : power of the peak workloads at both levels
.. ===========================================================================

==================================
Power of the peak workloads
==================================

1 Runs
======

The power plan takes peak power as the larger of two workloads: all four
channels tracking noise-like samples with every tap active and the history
SRAMs writing, and MBIST on all ten SRAMs at once. The tracking workload
now runs at the shortest coherent period of 64 cycles (bench runs
``track_peak`` and ``workload_peak``), so each history SRAM is written
eight to sixteen times as often as in the earlier runs at 500 and 1,024
cycles, which are kept.

Each level's power was measured by the sign-off command's power check
(``--only power``) on the final layouts of the clean checkout of commit
9f7c503 (partition P9, top equal to T17), once for each bench run and
corner, by the own grid checks' runs (``make check-power-channel
check-power-top``). The check annotates the final netlist with the bench
run's activity and the extracted parasitics, and leaves glitches out. In
these runs the top counts each partition at 0 mW, since no whole sign-off
run of the partition existed yet, so the block's figures below add four
partitions at their own runs of the same workload and corner.

2 Results
=========

The partition's runs are listed below, in mW. The first two rows were
measured on the partition of run P8 (folder ``h_bench``).

==================  ==========  ==========  ==========  ==================
Bench run           Typical     Slow        SRAMs,      Coherent period
                    (1.20 V,    (1.08 V,    typical     (cycles)
                    25 C)       125 C)
==================  ==========  ==========  ==========  ==================
``track_noisy``     24.36       n/a         0.036       500
``track_peak``      25.73       20.91       0.733       64
``mbist``           23.10       18.68       7.433       n/a
==================  ==========  ==========  ==========  ==================

The top's own cells draw the power below, in mW, and the block adds four
partitions of the same workload and corner.

===================  ==========  ==========  ==========  ==========
Bench run            Top's own,  Top's own,  Block,      Block,
                     typical     slow        typical     slow
===================  ==========  ==========  ==========  ==========
``workload``         22.25       n/a         119.7       n/a
``workload_peak``    22.22       17.92       125.1       101.6
``mbist``            22.71       18.32       115.1       93.0
===================  ==========  ==========  ==========  ==========

The peak tracking workload is the larger at both levels: 25.73 mW in the
partition and 125.1 mW for the block at the typical corner, against 23.10
and 115.1 mW in MBIST. It is the sign-off workload of both levels and the
tracking run of the own grid checks. The slow corner draws about 0.81
times the typical power, because the lower supply outweighs the leakage at
125 C (0.021 mW a partition). The ``workload`` row is from a run on the
layout of T13.

3 Not measured
==============

The current within a cycle was not simulated, and the power of the fast
corner was not run. The activity comes from runs without cell delays, so
glitch power is left out of every figure.
