.. ===========================================================================
.. power_workloads.rst : power of the two peak workloads at both levels
.. ===========================================================================

==================================
Power of the two peak workloads
==================================

1 Runs
======

The power plan takes peak power as the larger of two workloads: all four
channels tracking noise-like samples with every tap active and the history
SRAMs writing, and MBIST on all ten SRAMs at once. Each level's power was
measured by the sign-off command's power check (``--only power``) on the
final layouts built from commit 6d4fd67, once for each bench run, with
``-D workload=test=NAME``. The check annotates the
final netlist with the bench run's activity, reads the extracted
parasitics and reports power at the typical corner. It leaves glitches out.

At the top, each partition counts with the power of the partition's own
whole sign-off run, which is the tracking workload (24.06 mW). The MBIST
row of the top is therefore corrected below by putting in the partition's
MBIST figure.

2 Results
=========

The partition's runs are listed below.

==================  ===========  ===========  ==========================
Bench run           Power (mW)   SRAMs (mW)   Folder
==================  ===========  ===========  ==========================
``track_noisy``     24.06        0.04         owncheck/power/channel_tracking
``mbist``           22.93        7.43         owncheck/power/channel_mbist
``track_clean``     22.85        n/a          signoff/pw_ch_track_clean
``regs``            12.85        n/a          signoff/pw_ch_regs
==================  ===========  ===========  ==========================

The top's runs are listed below, with the top's own share (the total less
four partitions at 24.06 mW) and the block's total with each partition at
the power of the same workload.

==================  ===========  ==============  ===========================
Bench run           Reported     Top's own       Block, same workload
==================  ===========  ==============  ===========================
``workload``        118.49 mW    22.23 mW        118.49 mW
``mbist``           118.97 mW    22.71 mW        114.42 mW (4 x 22.93)
==================  ===========  ==============  ===========================

3 Choice
========

Tracking is the larger workload at both levels: 24.06 against 22.93 mW in
a partition, and 118.5 against 114.4 mW for the whole block. Both sign-off
configurations therefore take their power and drop figures from the
tracking run (``test=track_noisy`` in the partition, ``test=workload`` at
the top). The top's own cells draw 0.48 mW more under MBIST than under
tracking, which the own drop and current-density checks cover by solving
both workloads.
