.. ===========================================================================
.. runs.rst : table of layout runs
.. ===========================================================================

==========
Run table
==========

Every layout run that decided something is listed below, with the stage it
reached. Timing is at the slow corner with 5% OCV and 0.22 ns of setup
uncertainty, from the project's constraints. Before the clock tree the
clocks are ideal, so the hold figures are only indicative. Overflow is that
of a global route, where one was run. Area is the placed standard-cell area
without the SRAMs. A run whose inputs were not yet committed names the
commit that followed it.

======  =======  =========  =========  ========  ========  ==========  ========  =====  ===========  =======================
Run     Commit   Level      Stage      WNS (ns)  TNS (ns)  Hold (ns)   Overflow  DRC    Area (um2)   Record
======  =======  =========  =========  ========  ========  ==========  ========  =====  ===========  =======================
P1      6ff46e2  channel    placement  +0.68     0         n/a         0         n/a    n/a          channel_read_registers
P2      6ff46e2  channel    placement  +1.01     0         n/a         0         n/a    n/a          channel_read_registers
T1      9209cdf  top        placement  -0.89     -4.65     -0.13       n/a       n/a    n/a          top_first_place
T2      9209cdf  top        placement  +0.39     0         -0.05       n/a       n/a    n/a          top_first_place
P3      abf9ab3  channel    placement  +0.91     0         n/a         n/a       n/a    300,955      this table
T3      abf9ab3  top        placement  -0.07     -0.07     -0.04       n/a       n/a    382,352      this table
P4      2473f5e  channel    routed     +1.040    0         +0.087      0         0      n/a          channel_signoff_1
P5      a663674  channel    signed     +1.147    0         +0.085      0         0      328,555      channel_signoff_1
T4      4d7ef7e  top        routed     +0.17     0         +0.11       1 track   27     n/a          top_routed
T5      a36a061  top        signed     +0.436    0         +0.100      n/a       0      417,020      top_signoff_1
T6      1858746  top        signed     -0.004    -0.004    +0.117      n/a       0      416,750      top_signoff_1
P6      f2a1807  channel    signed     +1.147    0         +0.085      n/a       0      328,555      top_signoff_2
T7      6d4fd67  top        signed     +0.451    0         +0.119      n/a       0      417,680      top_signoff_2
P7      1dd647c  channel    routed     +0.992    0         +0.057      0         0      332,721      closure_52
P8      1dd647c  channel    routed     +1.082    0         +0.089      0         0      330,796      closure_52
T8      1dd647c  top        global rt  n/a       n/a       n/a         1,867     n/a    n/a          closure_52
T9      df6f139  top        global rt  +0.713    0         +0.100      140       n/a    n/a          closure_52
T10     df6f139  top        routed     n/a       n/a       n/a         9         353    n/a          closure_52
T11     df6f139  top        ECO        +0.090    0         +0.086      n/a       0      n/a          closure_52
T12     df6f139  top        ECO        +0.234    0         +0.077      n/a       0      n/a          closure_52
T13     df6f139  top        routed     +0.062    0         +0.114      n/a       0      418,715      closure_52
T14     914742d  top        routed     +0.099    0         +0.113      n/a       0      n/a          closure_52
T15     a132ae8  top        routed     +0.093    0         +0.108      n/a       0      n/a          closure_52
T16     bbdc547  top        routed     -0.008    -0.008    +0.117      n/a       0      n/a          closure_52
T17     bbdc547  top        routed     +0.097    0         +0.117      n/a       0      417,343      closure_52
P9      9f7c503  channel    signed     +1.083    0         +0.097      n/a       0      330,901      release_1_0
T18     9f7c503  top        signed     +0.097    0         +0.117      n/a       0      417,343      release_1_0
P10     0facf05  channel    signed     +1.083    0         +0.097      n/a       0      330,901      release_1_0
T19     0facf05  top        signed     +0.097    0         +0.117      n/a       0      417,343      release_1_0
P11     cc0b502  channel    signed     +1.099    0         +0.085      n/a       0      n/a          release_1_1
T20     cc0b502  top        signed     +0.627    0         +0.118      n/a       0      n/a          release_1_1
T21     8886291  top        ECO        +0.092    0         +0.097      n/a       0      n/a          release_1_1
T22     8886291  top        signed     +0.599    0         +0.119      n/a       0      n/a          release_1_1
P12     8886291  channel    signed     +1.099    0         +0.085      n/a       0      332,774      release_1_1
T23     8886291  top        signed     +0.599    0         +0.119      n/a       0      451,120      release_1_1
P13     da95dab  channel    signed     +1.099    0         +0.085      n/a       0      332,774      release_1_1
T24     da95dab  top        signed     +0.599    0         +0.119      n/a       0      451,120      release_1_1
P14     35ae0df  channel    signed     +1.099    0         +0.085      n/a       0      332,774      eco_1_2
T25     35ae0df  top        signed     +0.599    0         +0.119      n/a       0      451,120      eco_1_2
E1      a3e7dc9  top        metal ECO  -1.501    -17.998   +0.101      n/a       0      451,120      eco_1_2
E2      a3e7dc9  top        metal ECO  -6.588    n/a       +0.101      n/a       0      451,120      eco_1_2
E3      a3e7dc9  top        metal ECO  -5.513    -80.131   +0.100      n/a       0      451,120      eco_1_2
E4      57da318  top        signed     -5.600    -81.3     +0.117      n/a       0      451,120      eco_1_2
E5      ad67be1  top        metal ECO  -1.442    -4.197    +0.096      n/a       0      451,120      eco_1_2
E6      ad67be1  top        metal ECO  -0.950    -2.376    +0.095      n/a       0      451,120      eco_1_2
E7      ad67be1  top        metal ECO  +0.128    0         +0.100      n/a       0      451,120      eco_1_2
E8      ad67be1  top        metal ECO  +0.143    0         +0.098      n/a       0      451,120      eco_1_2
P15     3284571  channel    signed     +1.099    0         +0.085      n/a       0      332,774      eco_1_2
T26     3284571  top        signed     +0.599    0         +0.119      n/a       0      451,120      eco_1_2
E15     e98c946  top        metal ECO  +0.531    0         +0.099      n/a       0      451,120      eco_1_2
E16     e98c946  top        signed     +0.602    0         +0.117      n/a       0      451,120      eco_1_2
E18     4640d21  top        metal ECO  +0.525    0         +0.101      n/a       0      451,120      eco_1_2
E19     4640d21  top        signed     +0.592    0         +0.117      n/a       0      451,120      eco_1_2
E22     292a8df  top        metal ECO  +0.526    0         +0.101      n/a       0      451,120      eco_1_2
E23     292a8df  top        signed     +0.593    0         +0.118      n/a       0      451,120      eco_1_2
T27     c6826a5  top        routed     +0.777    0         +0.099      15        0      n/a          design_mends
P16     c6826a5  channel    signed     +1.099    0         +0.085      n/a       0      332,774      design_mends
T28     c6826a5  top        signed     +0.934    0         +0.116      n/a       0      451,978      design_mends
T29     b2f5941  top        routed     +0.510    0         +0.099      11        0      n/a          design_mends_2
T30     b2f5941  top        stopped    +0.710    0         +0.119      n/a       0      n/a          design_mends_2
T31     a2dc6cd  top        routed     +0.510    0         +0.099      11        0      n/a          design_mends_2
P17     a2dc6cd  channel    signed     +1.099    0         +0.085      n/a       0      332,774      design_mends_2
T32     a2dc6cd  top        signed     +0.711    0         +0.119      n/a       0      457,441      design_mends_2
======  =======  =========  =========  ========  ========  ==========  ========  =====  ===========  =======================

P1 and P2 ran at TAPS = 24 on the RTL of the first channel commit, before
and after the SRAM read registers were locked beside their pins. T1 and T2
are the top's first placements on the TAPS = 24 partition views, with the
LEF's wire parasitics and then with the kit's extraction rules (T1's figure
is the same placement re-timed with the kit's rules). P3 and T3 are the
first runs at TAPS = 21. T3's worst path runs from ``res_ready`` through
the result sender's beat select into ``res_data`` (3.8 ns of input delay
and 1.38 ns of wire), within the 5% target of -0.38 ns.

P4 and P5 are the partition after clock tree, routing and fill, with the
figures of the sign-off command (setup at the slow corner, hold at the
fast corner). P5 is the layout rebuilt after inferred clock gates were
joined to ``scan_en``, and gave the partition's SIGNOFF PASS. T4 is the
top's first routed layout, with the sign-off command's timing group; its
27 DRC markers are VDD and VSS shorts and cut spacing where an odd
TopMetal2 strap count laid a spare VSS strap over the north taps, which the
next commit corrects, and its global route left one gcell edge one track
over the reserve.

T5 is the top's first whole sign-off run, on the layout whose port buffers
keep the ports' own net names; every layout, timing and deck check passed,
and the open items are listed in ``top_signoff_1``.

T6 is the top's last whole run, made with ``--record`` on the layout of the
commit that repairs setup with 0.15 ns of margin, after the crossing,
fanout and reset fixes. It passed 28 checks; the slack check failed by
4 ps at one endpoint and the sample inputs' port buffers stayed open
(excerpt in ``runs/excerpts/top_signoff_3.txt``).

P6 and T7 were built from an empty build folder. P6 is the partition's
whole run with its power on the tracking workload; its layout equals P5's.
T7 is the top with a 30.24 um west margin whose rows hold the sample
inputs' port buffers, and with load and slew margins in the repair. Both
gave SIGNOFF PASS (excerpts in ``runs/excerpts/channel_signoff_4.txt`` and
``runs/excerpts/top_signoff_4.txt``).

P7 and P8 are the partition at the frozen outline of 52% utilization, and
T8 to T13 the top at the derived column width, with the ECO stage and
corner-scaled extraction (record ``closure_52``). P7's figures are the
flow's own; P8's and T13's setup and hold are the sign-off command's
timing group (``--only slack,electrical,clocks,placement``). T11 and T12
ran on inputs that ``df6f139`` commits, T11 with the old repair margins and
T12 without them; their figures are the flow's after the ECO round.


T14 to T17 are the top after the grid and clock fixes that followed the
first quick sign-off runs: 10 um TopMetal1 stripes (T14), the quarters
aimed at the partition's own insertion (T15), the first ECO round always
run with margins (T16, whose register-bus path sign-off read 8 ps short)
and 0.10 ns of setup kept in the ECO (T17). Their figures are the sign-off
command's timing group; T15 also broke the capacitance limit by 0.2 fF at
one partition output. P9 and T18 are the whole runs with ``--record`` in
a clean checkout of 9f7c503, where P9's layout and T18's, which equals
T17's, were rebuilt. P10 and T19 are the release runs of the commit tagged
v1.0 (0facf05), in a clean checkout of their own.

P11 to T24 are release 1.1, with spare cells, the revision register and the
top's 0.6 ns transition limit (record ``release_1_1``). P11, T20 and T22
are the sign-off command's timing and electrical groups; T20 failed the
electrical check on four slopes of the ``test_mode`` net and one port
without a buffer. T21 is a trial that held the register-bus flops in one
area, with the flow's figures after the ECO stage; it was not kept. P12 and
T23 are the whole runs with ``--record`` in a clean checkout of 8886291,
and P13 and T24 the release runs of the commit tagged v1.1 (da95dab).
The top's area includes the spares and the repair that the transition
limit called for.

P14 and T25 are whole runs of both release 1.1 levels in a clean checkout
of 35ae0df, with DEFs equal to the recorded ones byte for byte; the record
check passed at both. E1 to E3 are trials of the release 1.2 metal-only
change on that top, with the flow's own figures (record ``eco_1_2``): E1
let the router move other wires, E2 added buffers to E1, and E3 held every
other wire. The hold figure is the fast corner's. E4 is the whole sign-off
of the change's configuration in the checkout of P14 and T25, advanced to
57da318: SIGNOFF FAIL on slack, electrical and record, with every other
check passed. E5 to E8 are trials of the second form of the change, in
which the field flops follow the controller while VALID is 0 and VALID
gates their read. E8's inputs are those of ad67be1; E5 to E7 ran on
earlier states of the same scripts that were not committed, and their maps
were not kept. E8 is the committed map; it meets setup and hold but not the
transition limit (118 pins in the flow's timing, 123 in sign-off's).

P15 and T26 are whole runs of both release 1.1 levels on a machine that
came back with an empty build folder, where both were rebuilt from the
committed files of 3284571 (e98c946 changes none of their inputs): SIGNOFF
PASS at both, 30 and 31 checks, with the record check passed (16 of 16
figures at each level). The DEFs of the earlier runs were not on this
machine, so they were not compared byte for byte. E10 to E15 are trials of
the release 1.2 change with maps annealed on the cells' Liberty tables
(record ``eco_1_2``, section 4.2), each laid out in a folder of its own
from the rebuilt top; only E15, the committed map, is in the table, with
the flow's figures. E16 is the whole sign-off of the
change's configuration on E15: SIGNOFF OPEN on the transition limit (72
pins at the slow corner) and the record, with 30 checks passed; its setup
and hold are the top's worst, on release 1.1 paths. E18 is the map of seed 205
with the nets routed anew at twice the spacing on Metal3 to Metal5, the
committed trial from 4640d21, with the flow's figures; E19 is its whole
sign-off: SIGNOFF OPEN on the transition limit (41 pins at the slow corner,
10 at the typical one and 2 at the fast one) and the record, with 30 checks
passed. E22 is E18's map with five moves kept by routing trials, the
committed trial since 292a8df, with the flow's figures; E23 is its whole
sign-off: SIGNOFF OPEN on the transition limit (42 pins at the slow corner,
10 at the typical one and none at the fast one, worst 1.262 ns) and the
record, with 30 checks passed.

T27 is the top laid out again from the RTL with the three design mends
(record ``design_mends``), with the flow's own figures; its overflow is
that of the global route. P16 and T28 are the whole runs of both levels
with ``--record`` on it: SIGNOFF PASS at both, 29 and 30 checks. P16's
figures equal P12's, since the partition's layout did not change.

T29 is the top laid out from the RTL with the remote-receiver and
register-port mends (record ``design_mends_2``), with the flow's own
figures, after a first attempt stopped at placement. T30 is the whole
sign-off of T29, stopped once the antenna check had failed on one tag SRAM
pin and LVS had found no sign-off of the rebuilt partition GDS; its slack
is that of its timing checks, which passed. T31 is the layout with a diode
beside two tag SRAM inputs and GDS written without timestamps. P17 and T32
are the whole runs of both levels with ``--record`` on it: SIGNOFF PASS at
both, 29 and 30 checks. P17's figures equal P12's, since the partition's
layout did not change.
