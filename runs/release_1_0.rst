.. ===========================================================================
.. release_1_0.rst : record and release runs of release 1.0
.. ===========================================================================

====================================
Release 1.0 (runs P9, T18, P10, T19)
====================================

1 Record runs
=============

A clean checkout of commit 9f7c503 was made outside the working copy, with
an empty build folder, and ``make -k -j2 signoff`` was run in it. It built
both levels to GDS, and the partition came out equal to P9's layout and the
top's DEF equal to T17's, byte for byte. The whole sign-off runs of that
make were asked for with ``--release --record`` together, which the
sign-off command refuses (SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own), so they did not run. Two
make rules also failed there: the scan checks found no rule for the
partition's scan chain report and the top's stitch log, which placement
and stitching write as side files, when a parallel make reached them
first. Commit 7d9e478 declares both files as outputs of their stages. The
scan checks passed once the files existed (40 of 40 chains shifted, 13,697
flops). Every other own check passed.

In the same checkout, the whole sign-off of each level was then run by
hand with ``--record``, one after the other, which wrote
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS rte_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rte_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The excerpts are in ``runs/excerpts/channel_signoff_5.txt`` and
``top_signoff_5.txt``. The main figures are listed below.

=====================  ==============  ==============
Figure                 P9, partition   T18, top
=====================  ==============  ==============
setup slack, slow      +1.083 ns       +0.097 ns
hold slack, fast       +0.097 ns       +0.117 ns
power, typical         25.73 mW        125.13 mW
static drop, typical   0.104%          0.554%
die area               1,010,018 um2   5,895,475 um2
cell area              330,901 um2     417,343 um2
lines, branches        99.5%, 99.6%    98.6%, 97.3%
mutants, control       93%, 100%       93%, 80%
=====================  ==============  ==============

2 Release runs
==============

A clean checkout of the commit tagged v1.0 (0facf05), which holds the
figures of P9 and T18, was made outside the working copy with an empty
build folder, and ``make -k -j2 signoff SIGNOFF_FLAGS=--release`` was run
in it. It built both levels to GDS; the partition's DEF and the top's DEF
equal those of P9 and T17 byte for byte. The partition's release run P10
passed, record check included. The make's two job slots were then taken
by own checks ahead of the top's run, so the make was stopped and its two
remaining parts were started by hand with the same commands, the top's
release run T19 (``signoff run signoff/rte_top.toml -j 3 --release``) and
``make -k -j2 signoff-scripts``. ``make handoff`` with the four hand-off
checks and the mutant proofs ran beside them.

.. code-block:: text

   SIGNOFF PASS rte_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rte_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs passed the record check against ``runs/signoff.csv`` (16 of 16
figures at the partition, 16 of 16 at the top), so their figures are
those of P9 and T18 within 2%; the main ones are equal. One line a check
of each run is in ``runs/excerpts/channel_signoff_6.txt`` and
``top_signoff_6.txt``.

Every own check passed in the same checkout: floorplan (partition at
52.05%, top die 5,895,475 um2), clocks (flat insertion 2.358 ns, skew
0.392 ns, spread 0.176 ns), flat timing in both modes at both corners,
the power grid of both levels on both workloads at the slow corner (top
VDD 1.075% of its 1.25% share), the IR and EM reports, the strict antenna
deck on both GDS files, the scan shift of 40 and 8 chains, the reset runs
in both modes, the flat MBIST of all ten SRAMs (2,574 cycles), and every
bad-input case of the checks, the hand-off's nine included. ``make
handoff`` built all 28 views, and the hand-off checks passed: layout 11
of 11, views 36 of 36, and 12 models against flat timing within 10 ps plus
2% of the path. The three mutant proofs gave EQUIVALENT and their failing
case NOT-EQUIVALENT.

CI (``.ci/run`` with an empty home folder) passed from a clean clone of
v1.0 in 1,686 s, 28 minutes, while the release run shared the machine; at
9f7c503 it took 25 minutes under the same load. Run alone from a clean
clone of c4bf93f, which adds only records to v1.0, it passed in 1,338 s,
22 minutes, against the aim of about 20. The top's mutant check is the
longest step.

3 Comparison with the README
============================

Every figure of the README's table that these runs measured was compared
with it. The sign-off figures of P10 and T19 equal those of P9 and T18,
which the table names. The own checks' figures equal those of the
checkout of 9f7c503, which the table names, except the GDS files' hashes,
which differ by the date in their headers. No difference was found that
the README had to take.
