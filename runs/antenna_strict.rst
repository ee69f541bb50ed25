.. ===========================================================================
.. antenna_strict.rst : strict antenna check of both levels' GDS
.. ===========================================================================

=================================
Strict antenna check of the GDS
=================================

1 Check
=======

The top places the four partitions as hardened blocks, and the router's
antenna check at the top reads them through their abstract. A net that
crosses a partition edge can therefore break the antenna rule in the
merged GDS while the router passes it. The global route stage of the top
guards these nets with an ``sg13g2_antennanp`` beside each partition input
and beside each top gate that a partition drives.

The kit's KLayout antenna deck counts every source or drain on a net as a
protection diode, and decides this on the whole net, after every layer is
joined. A driver inside a partition that reaches the top's wire only
through a higher metal thus protects the lower wires, which were etched
before it was joined, and the net is held to the 20,000 of Ant.e instead
of the 200 of Ant.b. ``make check-antenna-channel`` and ``make
check-antenna-top`` (``checks/antenna.mk``) run a stricter copy of that
deck, written at run time into ``build/owncheck/antenna/``. In the copy, a
layer's area adds nothing to the ratio once a diode of more than 0.16 um2
is joined at that layer, and the limits for a protected gate are never
applied. The make rule counts its four edits in the copy and stops if one
of them no longer matches the kit's deck.

KLayout runs the copy on the level's ``final.gds``, and
``checks/antenna_report.py`` reads its report and prints the verdicts. The
verdict rule is as follows.

* Every marker fails. Each is listed with its rule, its place (the box of
  the gate, in um) and the cumulative ratio that the rule compared.
* A ratio more than 10% over its limit (220 for Ant.b) is printed as over
  the limit, and one within 10% as a finding. Findings fail as well. The
  sign-off command's notes on closing (section ihp-sg13g2) let a ratio up
  to 220 stand, but the SG13G2 Layout Rules (Rev. 0.4, section 7.1) give
  Ant.b as 200.00 without a tolerance, and no other document of the kit
  allows more.
* A marker whose ratio the report does not give fails.
* The check cannot run, and fails, if the GDS is missing, if KLayout
  reports an error, ends with a non-zero status or reaches the time-out of
  5,400 s, if the report is missing or cannot be parsed, lacks one of the
  deck's 31 rule sections or names another deck or top cell, or if the GDS
  changed between the start and the end of the run.

Each target has its GDS as an order-only prerequisite, so a check builds a
missing layout but is not rerun for a newer one. The verdict line names the
GDS by its sha256 prefix.

2 Runs
======

The checks were run in the order below. KLayout's deep mode used one core
whatever thread count the deck was given (user time equalled wall time),
and its memory peaked at 1.35 GB on the partition and 2.4 GB on the top.

============================  ============================  ============  ========  =======  =======
Target                        GDS and cell                  sha256        KLayout   Markers  Verdict
============================  ============================  ============  ========  =======  =======
``check-antenna-fail-case``   case, ``bare``                a60f32edd3bd  4 s       12       FAIL
\                             case, ``late_driver``         a60f32edd3bd  4 s       12       FAIL
\                             case, ``guarded``             a60f32edd3bd  4 s       0        PASS
``check-antenna-channel``     ``build/channel/final.gds``   ac6c925799a6  471 s     0        PASS
``check-antenna-top``         ``build/top/final.gds``       9dc7104136e7  1,372 s   0        PASS
============================  ============================  ============  ========  =======  =======

The case is ``build/owncheck/antenna/case/antenna_case.gds`` (section 3).
The self-test target passed, since both bad cells failed on their markers
and the guarded cell passed. The two levels passed.

.. code-block:: text

   PASS  antenna_channel: all 9 rules without a marker, on final.gds ac6c925799a6, KLayout 471 s
   PASS  antenna_top: all 9 rules without a marker, on final.gds 9dc7104136e7, KLayout 1372 s

The top's GDS was rebuilt shortly before these runs (its sha256 changed from
638315306bd9 to 9dc7104136e7) and did not change during them. A copy of
it, taken with its ``final.def`` to locate markers, was checked at the same
time and also passed, in 1,299 s. This layout holds 803 partition diodes,
as its global route log reports: 340 at the east inputs, 431 at the gates
driven and 32 at the west sample pins. The record of the top's routing
describes a layout without the west ones. Section 4 shows that those 32 do
not decide the result. The partition's GDS (ac6c925799a6) did not change
from before the top's GDS was written, so the top holds the same partition.

3 Self-test
===========

``tests/cases/gen_antenna_case.py`` writes ``antenna_case.gds`` at run time
from the kit's standard-cell layout. Its three top cells share one
``sg13g2_inv_1`` whose input runs to a Metal2 wire of 483.08 x 0.20 um,
which gives a cumulative ratio of 400.0 over the gate's 0.2418 um2. They
differ in what else the net carries. Both decks were run on each cell, and
their results are listed in the table below.

================  ==============================================  =============  ===========
Cell              Rest of the net                                 Strict copy    Kit's deck
================  ==============================================  =============  ===========
``bare``          nothing                                         12 markers     12 markers
``late_driver``   ``sg13g2_buf_1`` output, joined through Metal3  12 markers     0 markers
``guarded``       ``sg13g2_antennanp``, joined through Via1       0 markers      0 markers
================  ==============================================  =============  ===========

``late_driver`` is the partition-edge fault in small, and only the strict
copy finds it. Each flagged cell gives one marker for each of its two gate
boxes on each layer from Metal2 to TopMetal2.

.. code-block:: text

   PASS  bare failed as it should: FAIL  antenna_case_bare: Ant.b_Metal2 at (0.650,0.590;0.780,1.330), ratio 400.0, over 220 (limit 200)
   PASS  late_driver failed as it should: FAIL  antenna_case_late_driver: Ant.b_Metal2 at (0.650,0.590;0.780,1.330), ratio 400.0, over 220 (limit 200)
   PASS  guarded passed as it should: PASS  antenna_case_guarded: all 9 rules without a marker, on antenna_case.gds a60f32edd3bd, KLayout 4 s

The reader was also seen to fail, with status 2, on a missing layout, a
truncated report, a report of the kit's own deck, a report without the
Ant.g section, a changed GDS and a time-out status. A copy of the ``bare``
report with its ratios set to 210.5 gave 12 findings and failed. The deck
step stopped on a scratch copy of the kit's deck with its diode test
reworded (3 of the 4 edits took hold).

4 Top without its partition diodes
===================================

To see what the top's 803 partition diodes carry, a scratch copy of the
top's GDS was made with every ``sg13g2_antennanp`` of ``rte_top`` deleted
(sha256 6b2976b3d331). The partitions kept their own diodes. On this copy
the strict check failed with 372 markers at 92 gate boxes in 1,312 s,
while the kit's deck gave no marker, in 1,444 s. The kit's deck also gave
no marker on the real top, in 1,478 s.

.. code-block:: text

   FAIL  antenna_top: Ant.b_Metal3 at (2002.610,361.870;2002.740,362.290), ratio 679.0, over 220 (limit 200)
   FAIL  antenna_top: 372 markers at 92 places, 300 over the limit by more than 10%, 72 findings within it, on final.gds 6b2976b3d331

The gate boxes were matched to instances of the top's ``final.def``. They
belong to 46 top gates, and each of them has on its flagged input a net
driven by a partition output, which carries a partition diode in the real
layout. No marker lies at a partition input, on either edge. Each of the
partition's 94 inputs, the west sample pins included, has a diode of its
own inside the partition. The 46 gates are grouped in the following table
by the partition pins that drive them and by their worst ratio.

=======================  =====  ================  ==============
Partition pins           Gates  Over 220          200 to 220
=======================  =====  ================  ==============
``u_ch0 ms_data``        11     9                 2
``u_ch2 ms_data``        17     15                2
``u_ch3 ms_data``        12     8                 4
``u_ch3 rb_rdata``       4      3                 1
``u_ch3 mb_fail``        1      1                 0
``u_ch3 scan_out``       1      1                 0
total                    46     37                9
=======================  =====  ================  ==============

The five worst nets are listed below, with the first layer at which each
is flagged.

======================  ==========================  ===============  ======  =========
Net                     Gate input                  Driver           Ratio   First
======================  ==========================  ===============  ======  =========
``port_net_280``        ``port_buffer_280`` A       ``u_ch3``        680.3   Metal3
                                                    ``scan_out[5]``
``_00352_``             ``rebuffer640`` A           ``u_ch3``        575.5   Metal4
                                                    ``ms_data[1]``
``_00059_``             ``_24280_`` B1              ``u_ch0``        506.9   Metal4
                                                    ``ms_data[8]``
``_00255_``             ``_24574_`` B1              ``u_ch2``        495.0   Metal4
                                                    ``ms_data[4]``
``_00284_``             ``_24635_`` A2              ``u_ch2``        437.3   Metal4
                                                    ``ms_data[33]``
======================  ==========================  ===============  ======  =========

The partition pins lie on Metal3. On ``_00059_`` the top's wire climbs at
the pin through Metal4 to Metal5, runs across, and comes down into a
Metal4 run of about 600 um to the gate. While Metal4 is etched, that run
hangs on the gate alone, since the driver joins it only through Via4.
The diode beside the gate joins the gate's wire on Metal3, below that run,
and the top's flow places it. No change to the flow is needed. If these
diodes are ever dropped, each of the 46 nets needs its long run joined to
the driver before it reaches the gate, with the climb to the upper layer
placed at the gate's end.

5 Open points
=============

* The check reports gate boxes, not nets. The nets above were found with a
  scratch script on the DEF, which is not part of the project.
* The thread count passed to the deck does not shorten a run: the top
  takes about 22 minutes on one core.
* Ant.e and Ant.f cannot fire in the strict copy. Their sections are still
  required in the report.
* The edits to the deck match the text of the kit's release on this
  machine. They are counted at run time, and a mismatch stops the check.
* The GDS is read as it stands, so a check can run on a layout older than
  its DEF. The sha256 prefix in the verdict line tells which GDS was read.
* Both level checks and the self-test run in ``make signoff``, not in
  ``make ci``, since the top alone takes about 22 minutes.
