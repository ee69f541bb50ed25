.. ===========================================================================
.. eco_1_2.rst : metal-only change of the top, trials E0 to E22 and their sign-off runs
.. ===========================================================================

===========================================================
Release 1.2 metal-only change of the top (trials E0 to E22)
===========================================================

1 What was built
================

The change adds the MBIST first-fail capture and ``REVISION`` 0x0102 to the
rebuilt release 1.1 top by connections alone (design specification,
section 12). The release 1.1 top was rebuilt from its own sources first,
and its DEF was equal byte for byte to the recorded one of run T24. The
patched copy of the sources synthesizes to 19,730 cells (19,651 in release
1.1). The change moves 84 spare cells of 16 of the 28 sets onto the capture
logic, moves the data inputs of 17 ``ECO_SPARE`` flops and of ``REVISION``
bits 0 and 1, and moves one load of ``element[1]`` behind a spare buffer.
Every trial below kept cells, places, the clock tree and the held layers:
the ``[frozen]`` check of the change's sign-off configuration passed all 11
items on E1, with 0 cells added, removed, resized or moved.

2 Trials
========

E0. Hold terms first, each in the nearest set that holds a whole term, at
most the reach of its last cell from its flop. The map stopped at the
thirteenth term: no set in reach was left for the hold term of bit 3. The
five sets within 450 um of the capture flops hold 55 cells, and the capture
needs about 63 there.

E1. Every gate on a cell, by annealing against each net's length and the
wire its driver can take within 0.55 ns. Routed in the top's own session,
where the router may move other wires to make way. The flow's timing read
-1.501 ns of setup at the slow corner on the new paths (TNS -18.0 ns),
+0.323 ns and +0.101 ns of hold at the slow and fast corners, and 99 pins
over the 0.6 ns transition limit (worst 1.40 ns, on the ``load`` net). The
change's wire check then showed that the router had moved the wires of 36
nets that the change does not name, and one wire of a tapped net, which the
plan forbids. Sign-off's ``[frozen]`` check counted 220 rerouted nets, the
184 of the change and those 36.

E2. E1 with a spare buffer put before the far loads of every net over its
reach, in up to twelve rounds. The buffers came from all 28 sets and the
paths grew: -6.588 ns, 93 pins over the transition limit.

E3. Every other net held: the changed nets are routed in sessions of their
own from the connected DEF, in which every other net is special wiring, and
their routes are joined to the design. The tapped nets get their branches
first, with their old wires in place, and the nets routed anew follow. With
other wires fixed, the router found no way into a pin of 11 spare cells,
which the map now leaves out. The map was annealed against a delay and
transition model of the spares' Liberty tables at 0.2 fF/um. The result
keeps every unchanged net's wires (26,938 nets), routes 143 nets anew and
taps 41, with 0 router markers and 0 antenna violations: -5.513 ns of setup
(TNS -80.1 ns), +0.320 ns and +0.100 ns of hold, 133 pins over the
transition limit (worst 1.73 ns). Four tapped nets (``net6220``,
``net6956``, ``net7390`` and ``u_reg_bus.eco_spare_q[25]``) lost some of
their old wires in their session, where they are still routed as regular
nets; a trial that made their guides from their old wires first lost wires
on eight. Routed alone in a session of its own, ``net6956`` kept every old
wire and got its branch, so a further trial routed the tapped nets one a
session, each on the result of the one before. In the list's order it
stopped at the 36th net, on a spare pin that an earlier branch covered; in
the reverse order it finished, but 15 nets lost old wires and two branches
ran on TopMetal1. Neither was kept.

The worst path of E3, from the flag of channel 2 to ``ECO_SPARE[4]``,
crosses six sets on its way (report of the flow's timing at the slow
corner, in ns):

::

    2.657    3.300 v u_ch2/mb_fail[0] (rte_channel)
    0.791    4.092 ^ spare_set13_nor2_1_0/Y (sg13g2_nor2_1)
    1.412    5.504 v spare_set27_nand2_1_1/Y (sg13g2_nand2_1)
    1.391    6.894 ^ spare_set20_nor2_1_1/Y (sg13g2_nor2_1)
    1.235    8.129 v spare_set14_nand2_1_0/Y (sg13g2_nand2_1)
    1.346    9.475 ^ spare_set26_nand2_1_1/Y (sg13g2_nand2_1)
    1.373   10.848 v spare_set22_nor2_1_0/Y (sg13g2_nor2_1)
    1.330   12.178 ^ spare_set22_nor2_1_1/Y (sg13g2_nor2_1)
    0.821   12.999 ^ spare_set22_buf_2_0/X (sg13g2_buf_2)
    0.994   13.993 v spare_set20_nand2_1_1/Y (sg13g2_nand2_1)
    0.781   14.774 ^ spare_set05_nand2_1_0/Y (sg13g2_nand2_1)

3 Diagnosis
===========

The capture logic is about 85 cells, and its flag-to-load path is ten
levels deep. Release 1.1 spread its 28 sets evenly over the 0.5 x 2.9 mm
column for a 272 um reach, so five sets lie within 450 um of the
``ECO_SPARE`` flops and three within 300 um, where a capture flop's own
output can still drive a hold term's input within the transition limit.
Each level of the path then crosses 300 to 500 um of wire from a cell of
drive 1, at 1.0 to 1.4 ns a stage. Three different maps (E1, E2, E3) missed
both the setup and the transition limits, and the best map that keeps
every other wire in place (E3) misses setup by 5.5 ns. This stands in
``signoff/pending`` with that figure.

4 Figures
=========

The table below gives each trial's result from the flow's own extraction at
the slow and fast corners.

=====  =======================  =========  ==========  ============  ======  ============
Trial  Map                      Setup WNS  Hold WNS    Slew pins     Nets    Other nets
                                (ns)       (ns)        over 0.6 ns   routed  moved
=====  =======================  =========  ==========  ============  ======  ============
E0     terms first, nearest     no map     no map      no map        none    none
E1     annealed on length       -1.501     +0.101      99            184     36
E2     E1 and buffers           -6.588     +0.101      93            225     not checked
E3     annealed on delay, held  -5.513     +0.100      133           184     0
E5     fields follow, VALID     -1.442     +0.096      not counted   177     0
       gates the read
E6     E5, branches to a pin    -0.950     +0.095      not counted   177     0
       on the old wires
E7     read of bits 24, 26, 27  +0.128     +0.100      124           195     0
       gated on the flop side
E8     E7 with seed 103, the    +0.143     +0.098      118           195     0
       committed map
E9     E8 and 18 buffers on     -4.712     +0.097      138           228     0
       long nets, not kept
E10    cells' tables, seed 32   +0.229     +0.099      77            213     0
E11    forms chosen, seed 52    +0.527     +0.098      51            211     0
E11    seed 58                  +0.529     +0.101      66            218     0
E12    branch weight x3, 93     +0.530     +0.099      74            219     0
E12    seed 95                  +0.521     +0.099      76            221     0
E12    seed 96                  +0.533     +0.100      76            213     0
E13    repeatable, seed 202     +0.531     +0.099      56            212     0
E13    seed 212                 -0.147     +0.101      56            216     0
E13    seed 205                 +0.523     +0.101      53            216     0
E13    seed 203                 +0.528     +0.100      65            216     0
E13    seed 210                 +0.528     +0.098      71            216     0
E13    seed 209                 +0.215     +0.096      84            220     0
E13    seed 223                 +0.527     +0.100      60            218     0
E13    seed 224                 +0.241     +0.099      67            212     0
E13    seed 226                 +0.528     +0.099      69            211     0
E15    seed 204, the committed  +0.531     +0.099      71            217     0
       map
E17    seed 205 with bridges    +0.523     +0.101      53            216     0
E17    seed 202 with bridges    +0.531     +0.099      56            212     0
E17    seed 212 with bridges    -0.147     +0.101      56            216     0
E18    seed 205, spacing x2 on  +0.525     +0.101      45            216     0
       Metal3-5, committed
E18    also on tapped branches  +0.525     +0.101      46 (38        216     0
                                                       markers)
E18    and Metal4-5 only        +0.518     +0.101      70 (39        216     0
                                                       markers)
E18    spacing x2 on Metal2-5   +0.521     +0.101      51            216     0
E18    spacing x3 on Metal3-5   +0.523     +0.101      45            216     0
E20    pins counted, seed 205   +0.529     +0.101      76            215     0
E20    pins counted, seed 202   +0.524     +0.098      72            217     0
E20    excess squared, 205      +0.218     +0.101      90            219     0
E20    excess squared, 202      +0.329     +0.101      67            215     0
E21    wire recalibrated, 205   -0.053     +0.101      74            216     0
E21    seed 202                 -0.045     +0.101      60            219     0
E21    seed 204                 -0.014     +0.101      68            215     0
E21    seed 203                 +0.557     +0.095      56            215     0
E22    E18 and one move kept    +0.525     +0.101      38            216     0
       by layout (bit 24 read)
E22    E18 and five moves kept  +0.526     +0.101      45            217     0
       by layout, committed
=====  =======================  =========  ==========  ============  ======  ============

From E10 to E13, every map laid out but those of E12 seeds 95 and 96 and
E13 seeds 204 (E15) and 209 had one antenna violation; E17 mends them by
metal bridges (section 4.2).

4.1 The second form (trials E5 to E8)
-------------------------------------

The first form loads and clears 17 flops from one load signal, so every
flag reaches every flop through a tree of ten levels. In the second form
(design specification, section 12.1) the field flops follow the
controller's address, element and operation and the flags' index every
cycle while VALID is 0, and hold from the cycle after VALID rises; the read
gates of the 16 field bits take VALID with the register's select, so that
the fields read 0 while VALID is 0. The flags then reach VALID's input and
the four index bits only, through at most six gates, and every other hold
term has early inputs. The interface is unchanged: the patched bench passed
16 of 16 on the new RTL without a change of its own.

E5. The first map of the second form. Setup -1.442 ns at the slow corner:
a NOR2 of the index drove 600 um of wire (3.1 ns).

E6. E5's map with the tapped nets routed from their new pins to a pin
placed on their own wires, with those wires held as the net's special
shapes and a hole under the pin (design specification, section 12.3). The
wire check then passed on every tapped net; setup -0.950 ns, and ten
antenna violations where a branch joined its net on the top layer and its
metal below stayed without the driver.

E7. Three changes, each from a path of E6: the read gates of bits 24, 26
and 27, whose select is formed 7.4 ns after the clock, take the field
flop's output gated by VALID instead; VALID's AOI22 and OAI21 are held on
set 9, beside its flop; and the hold terms take several forms (AOI22 and
inverter, multiplexer, three NAND2 or three NOR2), so that they find cells
near their taps. A branch joins a top-layer wire or one that reaches its
driver through its own layer and below (section 12.3). Setup +0.128 ns, one
antenna violation.

E8. The committed map: seed 103, then a pass that shortens branches past
300 um and one that moves the read gating's gates, and the read gating's
NAND2 put beside the select's driver, where the annealing had left it on an
OAI21 290 um away (-0.256 ns before that move). Setup +0.143 ns and TNS 0 at
the slow corner, hold +0.321 ns (slow) and +0.098 ns (fast), 0 router
markers, 0 antenna violations, every unchanged net's and every tapped net's
old wires kept (wire check passed), 195 nets routed. Still open: 118 pins
of 35 changed nets over the 0.6 ns transition limit at the slow corner,
worst 2.61 ns on the data input of bit 7. The VALID trees (up to eight
loads over 1.4 mm of wire) and the long legs of the hold terms and the
index make most of the list. The diagnosis first written here (routed nets
1.3 to 1.6 times their bounding box at about 0.3 fF/um) did not hold when
E8 was rebuilt and measured net by net (section 4.2): a net of two pins
runs 1.0 to 1.1 times its bounding box and a spread net up to 1.7 times,
at 0.13 to 0.22 fF/um nominal. The map's reach table was near the truth for
an inverter but twice too long for a NAND2, and the map's cost traded the
reach against wire and lateness, so weak cells were left on nets of 300 to
900 um.

A sign-off run of the slack, electrical, frozen, goals and antenna checks
on E8 (at ad67be1, ``runs/excerpts/eco_signoff_e8_quick.txt``) passed slack
(setup +0.192 ns, hold +0.118 ns; the check failed only on the pending row
for slack, which ad67be1 removes), ``[frozen]`` (11 of 11)
and antenna, and left the transition limit open on 123 pins at the slow
corner (worst 2.688 ns), 52 at the typical and 7 at the fast one, with the
fanout of ``u_mbist.state[2]`` at 9 against 8: the tap of the state for the
arming added a ninth load. The goals check had no figures of the checks
left out of that run.

E9. E8's map with a buffer put before the far loads of every net longer
than half the reach the map allowed its driver, in two rounds (18 of the
free buf_2 cells), without annealing again. The free buffers lie far from
the nets that need them, so the paths grew: setup -4.712 ns, 138 pins over
the transition limit. Not kept; a map within the limit has to place its
repeaters while it anneals.

4.2 A map on the cells' own tables (trials E10 to E16)
------------------------------------------------------

The map's model was rewritten from the measured nets of E8 (design
specification, section 12.2): each cell's delay and transition from its
Liberty tables at its input's transition, wires from the pins' spanning
tree at 0.232 fF and 1.9 ohm per micron at the slow corner with an Elmore
delay and transition at each load, and each tapped net's driver, load and
arrival as release 1.1 times them on its extracted wires. On E8's 90
spare-driven nets the model's worst load transition came to 0.81 to 1.97
times the flow's measure, 1.13 in the middle. Under this model E8's map had
52.7 ns of transition over the 0.5 ns aim in sum, on 72 nets. The cost now
counts every load's transition over the aim, lateness, fanout in pins and
branches past their reach at weights that make each a miss before wire
counts, the long legs from the controller and the northern flags got more
drivers (five, four and three), and the moves grew a window that shrinks as
the annealing cools, moves of a gate with the gates that feed it alone,
and a change of a hold term's form and VALID pair. The trials below were
laid out in folders of their own from the rebuilt release 1.1 top of this
run record's section 1; the figures are the flow's at the slow and fast
corners, and "pins" counts the lines of its transition, capacitance and
fanout report.

E10. Cells' tables, more drivers, window and set moves, seed 32 of twelve
at 1.2 million moves: model 26.4 ns over the aim; setup +0.229 ns, hold
+0.099 ns, 77 pins, one antenna violation (the branch of the field flop
output of bit 27).

E11. E10 with the hold terms' forms and VALID pairs chosen by the
annealing, and a tapped signal's copy by the model's cost: seed 52 gave
22.1 ns over the aim; setup +0.527 ns, hold +0.098 ns, 51 pins, one antenna
violation on ``net1809`` (flag 8), whose branch to a multiplexer 420 um away
was past its reach. Seed 58 gave 66 pins and the same violation.

E12. A branch past its reach weighed three times as much: seeds 93, 95 and
96 gave 74, 76 and 76 pins, setup +0.521 to +0.533 ns, hold +0.099 ns, and
one antenna violation on seed 93 only. Held to 250 um at twenty times the
weight, the annealing lost 15 to 20 ns of transition for the shorter
branches and was stopped before layout.

The maps of E10 to E12 were not repeatable from their seed: the model
rounded its table lookups into a cache, whose entries then depended on the
order in which Python walked a set of names. The lookups now read the
tables at the rounded figures, and the same seed gives the same map under
any hash seed (seed 201 written with hash seeds 0 and 1, equal byte for
byte). E13 to E15 are from that code.

E13. Twelve seeds at 1.2 million moves, 22.4 to 35.1 ns over the aim in the
model. Laid out: seeds 202 and 212 gave 56 pins, 205 gave 53, 203 65, 210
71, each with one antenna violation (the field flop output of bit 3, whose
branch of 323 um reached an AOI22 input, or ``net1809`` again); seed 212
also missed setup by 0.147 ns; seed 209 gave 84 pins and no antenna
violation. Six more seeds (221 to 226) came to 24.3 to 30.2 ns; the three
laid out (223, 224, 226) gave 60, 67 and 69 pins, each with one antenna
violation on the field flop output of bit 3.

E14. Each branch held to a reach from the gate area of the spare pins at
its end (1,000 um per um2 of the LEF's ANTENNAGATEAREA, within 200 to
300 um), with a last greedy pass at ten times the weight. Twelve seeds came
to 36.6 to 52.0 ns over the aim, against 22.4 to 35.1 ns for E13, and still
had 190 to 594 um of branch past the reach; not laid out, and the reach
went back to 300 um.

E15. The committed map: seed 204 of E13, the one laid out with the fewest
pins over the limit and no antenna violation. 100 spare cells of 18 sets,
setup +0.531 ns (TNS 0) at the slow corner, hold +0.321 ns (slow) and
+0.099 ns (fast), 0 router markers, 0 antenna violations, 176 nets routed
anew and 41 tapped, the wire check passed (26,921 nets unchanged, every
tapped net keeps its old wires, nothing on the held layers). Still open:
71 pins of 25 nets over the 0.6 ns transition limit in the flow's report,
worst 1.39 ns on VALID's data input (an AOI22 510 um from its flop, since
the two AOI22 cells within reach of it serve hold terms). The nets over the
limit are 17 legs of drive-1 cells between sets, three VALID drivers, the
long legs of two northern flag terms (1.1 mm each), the field flop outputs
of bits 24 and 26, and one address copy.

E17. The finishing session of the change now mends antennas by layer
changes alone (``repair_antennas -jumper_only`` in ``eco/finish_eco.tcl``:
metal bridges on the changed nets' wires, no cell added), where it found a
violation. On E15 it finds none, and E15's DEF came out equal byte for byte.
Laid out again with it, the E13 maps of seeds 205, 202 and 212 each had
their one antenna violation mended, with 0 router markers, 0 antenna
violations and the wire check passed (every tapped net keeps its old
wires, nothing on the held layers): seed 205 gave 53 pins, setup
+0.523 ns, hold +0.101 ns, 176 nets routed anew and 40 tapped; seed 202 56
pins, +0.531 ns; seed 212 56 pins and -0.147 ns of setup. Seed 205 is the
best map laid out so far; it was not signed off in this run record, and
E15 stays the committed map.

E18. Every net over the limit on E17 is driven by a cell of drive 1 (or a
buffer of drive 2 on about 1 mm), and the routes run 1.0 to 1.1 times their
bounding boxes, so the one figure that routing can still move is the
capacitance per micron: 0.172 fF/um at the slow corner on E17's changed
nets, much of it coupling to the held wires beside them. The nets routed
anew now get a rule of twice the layer's spacing on Metal3 to Metal5
(``create_ndr``, in ``eco/route_changed.tcl``); Metal2 keeps its own for
the ways into the pins. On the map of seed 205 their capacitance fell from
5,581 fF to 5,179 fF (0.144 fF/um) while their wire grew from 32,450 um to
35,946 um, and the pins over the limit from 53 to 45, with 0 router
markers, 0 antenna violations and the wire check passed. The rule on the
tapped branches too gave 46 pins and 38 router markers (overlaps where the
branches join the held wires); the nets held to Metal4 and Metal5 gave 70
pins and 39 markers; the rule on Metal2 as well 51 pins; three times the
spacing 45 pins, as twice. The rule at twice the spacing on the nets routed
anew is kept, and the map of seed 205 is now the committed one (the
annealing unchanged; ``make eco-map`` wrote it again equal byte for byte to
E17's). Its 45 pins are on 16 nets: the index bit 3 term (a NOR2 on
1,006 um, 2.14 ns), VALID's data input (an AOI22 on 516 um, 1.19 ns),
three flag terms (NOR2 cells on 330 to 540 um), seven hold-term legs of
NAND2 and NOR2 cells, the output of field flop 24 and the read path's
copy of VALID that feeds VALID's root buffer (0.81 to 0.96 ns), and the
long legs of bit 20's multiplexer and of VALID's root buffer.

E20. E18 has fewer pins over the limit than E15 but a worse worst pin
(2.14 ns in the flow against 1.39 ns), since the annealing's cost adds up
each load's transition over the aim in proportion, so that one net far
over it weighs as much as several just over it. Two other forms of that
term were tried with the same annealing, seeds 205 and 202, all else as
E18, in a scratch copy of the script: a fixed cost for each load over the
aim on top of the excess (0.5 ns each), which sign-off's count of pins
calls for; and the excess squared (twice the square in ns), which its
worst pin calls for. Counting pins gave 49 and 45 nets over the aim in the
model (56 for E18) but 76 and 72 pins over the limit in the flow, worst
1.89 and 1.87 ns; the square gave 90 and 67 pins, worst 1.30 ns for both,
and less setup (+0.218 and +0.329 ns). All four laid out with 0 router
markers and 0 antenna violations, and passed the wire check. Neither form
gives fewer pins than E18,
and the model's error on a single net (0.81 to 1.97 times the measured
transition) is larger than what these terms move. The committed cost is
unchanged.

E21. On E18's routed layout the model overstates the transitions: the
flow measured 0.47 to 1.14 times the model's worst load transition on the
101 spare-driven nets, 0.74 in the middle and 0.70 on nets over 300 um,
since the spacing rule took the nets' capacitance below the model's. No
net that the model put under the aim came out over the limit; of the 39
that it put over the aim, 14 came out over the limit. The model's wire was
recalibrated on E18 (nets routed anew: 0.155 fF/um nominal, the 90th
percentile of the changed nets over 100 um, and 1.10 times the spanning
tree; tapped branches: 0.179 fF/um and 1.05, the same figures on E17) and
four seeds annealed again, all else as E18. They laid out with 56 to 74
pins over the limit (worst 1.24 to 2.58 ns), three of them with setup
missed by up to 0.053 ns, all with 0 router markers and 0 antenna
violations, and the wire check passed on all four. A model that
is right on the middle lets the annealing put more drive-1 cells on long
legs, and its error on single nets (about 0.5 to 1.1 times) then sends
more of them over. The committed model keeps its former wire, which the
aim of 0.5 ns turns into a margin of about a third on E18's long nets.

E22. Since the model's error on single nets is larger than what its cost
terms move, moves were judged by the router and the flow's timing instead
(``eco/refine_map.py``, ``make eco-refine``). Each round takes the nets
that the flow measured over the limit and tries, on their gates, every
move to another cell within 900 um (the displaced gate to the nearest free
cell if it cannot swap), every move of a gate with the gates that feed it
alone into a set within 700 um, and every other hold term form of their
bits. The model ranks them, scaled on each net whose pins stay put by the
ratio of its measured worst transition to its modelled one (0.8 on the
others), and the best five are laid out side by side on the rebuilt
release 1.1 top, each in a folder of its own, in about a minute. The move with the lowest
measured excess over the limit (plus one per pin over it) is kept if it
beats the current map. Of 92 moves laid out in 21 rounds, 6 were kept
(one of them later undone by its reverse), and 2 did not lay out when
two make runs started in the same second, which the script now avoids.
Counting pins first, the read gate of bit 24 moved to set 26 gave 38
pins, worst 2.13 ns, and nothing improved on it; counting the excess
first, four more moves took the worst pin from 2.13 to 1.29 ns and the
excess from 12.75 to 10.98 ns, at 45 pins: the hold term of bit 27 onto
set 20's multiplexer (the index bit 3 leg from 1,006 to 616 um), the
NAND2 of any flag of channels 4 to 9 and the NOR2 of flags 8 and 9 onto
set 5, and bit 1's multiplexer onto the first of VALID's drivers (``vs``
in place of ``vn1``). The
rounds then levelled off: a single move changes the routes of other nets
enough that the flow's count moves by up to 25 pins either way, while the
nets over the limit are still the NOR2 and NAND2 legs between sets. The
five kept moves are committed (``eco/map_refinements.txt``) and applied by
``eco/map_spares.py`` after its annealing, which writes the map of
``make eco-map`` equal byte for byte to the one laid out in the trial; the
rerouted nets are 217 (one more spare tie net, section 12.3 of the design
specification). A further ``make eco-refine`` on the committed map
(``eco/refine_map.py`` as committed) laid out 21 more moves in 6 rounds,
until the model ranked no untried move on the nets over the limit; none
beat the map (45 to 60 pins, worst 1.19 to 1.41 ns).

Within 450 um of the capture flops the E15 map uses 63 of the 81 usable cells,
every usable buffer and all but one AOI22, multiplexer and NOR2 (design
specification, section 12.2). The annealing's best maps came to 20 to
26 ns over the aim from E11 on, whatever the seed or start, and the maps
laid out with the fewest pins all had one branch past the antenna ratio.
Three kinds of map have now missed the limit (E1 to E3, E5 to E8, E10 to
E15), routing at a wider spacing (E18) took off 8 of the 53 pins of the
best map, and moves judged by layout (E22) took its worst pin from 2.14 to
1.29 ns but not its count below 45 in the flow. The limit stands open in
``signoff/pending`` with the figure of run E23 (section 5).


5 Sign-off and own checks
=========================

Run E23 is the whole sign-off of the change's configuration on trial E22
(the map of seed 205 with the five kept moves), on the inputs of 292a8df,
after runs P15 and T26 of the release 1.1 levels on the same machine
(``runs/excerpts/eco_signoff_4.txt``). The finishing session's per-net
transition list, added in 90dcd1c before it, was written after the run;
with it the changed DEF, database, netlist and parasitics came out equal
byte for byte and the GDS equal but for its dates. The verdict was SIGNOFF
OPEN, 30 checks passed, open on the two rows of ``signoff/pending``:
electrical, 42 pins over the transition limit at the slow corner (41 for
E19), 10 at the typical one (10) and none at the fast one (2), with no
fanout or capacitance miss; and record. The worst pin is still the index
bit 3 term's load, now the data input A0 of ``spare_set20_mux2_1_0``
(1.262 ns slow, 0.737 ns typical) at the end of 616 um of wire from the
NOR2 ``spare_set21_nor2_1_1``; E19's was 2.119 ns. Everything else passed:
slack (45 of 45; the top's worst setup +0.593 ns and hold +0.118 ns, both
on release 1.1 paths), ``[frozen]`` (11 of 11), the goals (0 cells added,
removed, resized or moved, 217 nets rerouted against at most 217),
``equiv`` (6 of 6) and ``rtl``, DRC, LVS, antennas, routing, the grid,
power (125.69 mW) and IR drop (0.588% VDD, 0.546% VSS), the patched bench
(16 of 16) and its gate-level runs on both netlists (24 of 24), coverage
(98.9% of lines, 97.7% of branches) and mutants (96.7% of the 'all' draw,
29 of 30 caught; 80% of the control draw, 16 of 20), with the same
survivors as E19.

The own checks of the changed top (``make signoff-scripts-eco`` on E22, on
the inputs of 292a8df) all passed: flat timing +0.464 ns of setup and +0.291 ns of hold
at the slow corner, +2.311 ns and +0.073 ns at the fast one; the clock
figures 2.633 ns of insertion, 0.413 ns of skew and 0.141 ns of spread;
the scan shift 40 of 40 chains; the four-state reset; IR drop 1.140% (VDD)
and 1.062% (VSS) of the top's 1.25% share at 1.25 times peak, with current
density passed on 11 layers (worst 68% of half the limit); the spare list
with the 101 spares used and its four planted faults; the wire check and
its planted faults; the map written again from seed 205 and the kept
moves, equal byte for byte; the flat MBIST run, which read ``ECO_SPARE``
0x851000A7 for its planted cells and failed as it should on the release
1.1 netlist. The GDS comparison (``runs/excerpts/eco_gds_layers.txt``)
found changes on Metal1 (one polygon of 0.0025 um2), Via1 to Via4 and
Metal2 to Metal5 only, none below Metal1 and none on the held layers.
``make eco-handoff check-eco-handoff`` passed on E22. The picture
``runs/top_eco.png`` is E22's.

Not run on E22: ``--record`` and ``--release``, since the change is not
signed off.

The runs below are those of the maps before E22.

Run E19 is the whole sign-off of the change's configuration on trial E18
(the committed map of seed 205 with the nets routed anew at twice the
spacing), on the inputs of 4640d21, after runs P15 and T26 of the release
1.1 levels on the same machine (``runs/excerpts/eco_signoff_3.txt``). The
verdict was SIGNOFF OPEN, 30 checks passed, open on the two rows of
``signoff/pending``: electrical, 41 pins over the transition limit at the
slow corner (72 for E16), 10 at the typical one (16) and 2 at the fast one
(none for E16), all of one kind, with no fanout or capacitance miss; and
record. The worst pin is the index bit 3 term's load, the data input A0 of
``spare_set09_mux2_1_0`` (2.119 ns slow, 1.231 ns typical, 0.704 ns fast),
at the end of 1,006 um of wire from the NOR2 ``spare_set21_nor2_1_1``,
whose own output pin is the second (2.112 ns); E16's worst was 1.431 ns.
The map thus trades fewer pins for a worse worst pin, and this one net is
the only miss at the fast corner. Everything else passed: slack (45 of 45;
the top's worst setup +0.592 ns and hold +0.117 ns, both on release 1.1
paths), ``[frozen]`` (11 of 11), the goals (0 cells added, removed,
resized or moved, 216 nets rerouted against at most 216), ``equiv`` (6 of
6) and ``rtl``, DRC, LVS, antennas, routing, the grid, power (125.69 mW)
and IR drop (0.588% VDD, 0.546% VSS), the patched bench (16 of 16) and its
gate-level runs on both netlists (24 of 24), coverage (98.9% of lines,
97.7% of branches) and mutants (96.7% of the 'all' draw, 29 of 30 caught;
80% of the control draw, 16 of 20). The patched copy's survivors are
mutant 13 of the 'all' draw (``work_x0`` never reset) and 96, 103, 104 and
107 of the control draw, the same mutants and reasons as release 1.1's
(*Top bench mutant check*, sections 3 and 4: 96, 103 and 107
proved equal by ``make proof-mutants`` on the release 1.1 sources, whose
files of those modules the patch leaves unchanged; 13 and 104 argued, not
proved).

The own checks of the changed top (``make signoff-scripts-eco`` on E18 at
4640d21) all passed: flat timing +0.463 ns of setup and +0.291 ns of hold
at the slow corner, +2.311 ns and +0.073 ns at the fast one; the clock
figures 2.632 ns of insertion, 0.412 ns of skew and 0.140 ns of spread;
the scan shift 40 of 40 chains; the four-state reset; IR drop 1.140% (VDD)
and 1.062% (VSS) of the top's 1.25% share at 1.25 times peak, with current
density passed on 11 layers; the spare list with the 101 spares used and
its four planted faults; the wire check and its planted faults; the map
written again from seed 205, equal byte for byte; the flat MBIST run, which
read ``ECO_SPARE`` 0x851000A7 for its planted cells and failed as it should
on the release 1.1 netlist. The GDS comparison
found changes on Metal1 (one
polygon of 0.0025 um2 in the XOR), Via1 to Via4 and Metal2 to Metal5 only,
none below Metal1 and none on the held layers. ``make eco-handoff
check-eco-handoff`` passed on E18.

Run E16 is the whole sign-off of the change's configuration on trial E15
(the committed map), on the inputs of e98c946 (9fdea4b changes none of
them) on the rebuilt machine, after runs P15 and T26 of the release 1.1 levels there
(``runs/excerpts/eco_signoff_2.txt``). The verdict was SIGNOFF OPEN, 30
checks passed, open on the two rows of ``signoff/pending``: electrical, 72
pins over the transition limit at the slow corner (worst 1.431 ns, the data
input of ``ECO_SPARE`` bit 22) and 16 at the typical one, none at the fast
one, with no fanout or capacitance miss; and record, since the change is
not recorded while it fails. Everything else passed: slack (45 of 45; the
top's worst setup +0.602 ns and hold +0.117 ns, both on release 1.1 paths),
``[frozen]`` (11 of 11), the goals (0 cells added, removed, resized or
moved, 217 nets rerouted against at most 217), ``equiv`` (6 of 6) and
``rtl``, DRC, LVS, antennas, routing, the grid, power (125.7 mW) and IR
drop (0.588% VDD, 0.546% VSS), the patched bench (16 of 16) and its
gate-level runs on both netlists (24 of 24), coverage (98.9% of lines,
97.7% of branches) and mutants (96.7% and 80%).

The own checks of the changed top (``make signoff-scripts-eco`` on E15 at
e98c946) passed after one fix (9fdea4b): the spare list's fault cases planted
their faults on the first NAND2 of the first set, which the E15 map uses,
so the re-tie fault went unseen; they now take the first NAND2 still on its
tie, which is the same cell in release 1.1. Flat timing read +0.473 ns of
setup and +0.291 ns of hold at the slow corner, +2.310 ns and +0.073 ns at
the fast one; the clock figures 2.648 ns of insertion, 0.428 ns of skew and
0.156 ns of spread; the scan shift 40 of 40 chains; the four-state reset
passed; IR drop 1.141% of the top's 1.25% share at 1.25 times peak. The
flat MBIST run of the routed netlists read ``ECO_SPARE`` 0x851000A7 for its
planted cells and failed as it should on the release 1.1 netlist. The GDS
comparison found changes on Via1 to Via4 and Metal2 to Metal5 only, and
``make check-eco-map`` wrote the committed map again from seed 204, equal
byte for byte. ``make eco-handoff check-eco-handoff`` passed on E15. The
picture ``runs/top_eco.png`` is E15's.

Not run on E15: ``--record`` and ``--release``, since the change is not
signed off.

The runs below are those of the first form.

Run E4 is the whole sign-off of the change's configuration in a clean
checkout of 57da318, after runs P14 and T25 of the release 1.1 levels in
the same checkout (both SIGNOFF PASS, with their DEFs equal to the recorded
ones). The changed DEF and the patched copy's netlist were equal byte for
byte to those of the working tree's trial E3. The verdict was SIGNOFF FAIL,
29 checks passed, on these lines of the report
(``runs/excerpts/eco_signoff_1.txt``):

::

    FAIL  electrical   13 of 19 items passed, 499 s
    FAIL  slack        43 of 45 items passed, 501 s
    setup/func/slow_1p08V_125C -5.5995 ns (at least 0), u_ch2/mb_fail[0]
        to u_reg_bus.eco_spare_q[4]$_DFF_PP0_/D; 17 of 7638 endpoints miss
    slew/func/slow_1p08V_125C 131 pins over; worst spare_set22_nor2_1_0/A
        1.733 ns (at most 0.6)
    record: runs/signoff.csv has no row for rte_top_eco

Everything else passed: ``frozen`` (11 of 11 items, no change of ports,
pins, pin order, outline, placement, base layers or clock tree, and none
of TopVia1, TopMetal1, TopVia2 or TopMetal2), the goals (0 cells added,
removed, resized or moved, 184 nets rerouted against at most 184),
``equiv`` and ``rtl``, DRC, LVS, antennas, routing, the grid, power
(125.69 mW) and IR drop (0.588%), the patched bench (16 of 16 items) and
its gate-level runs on both netlists (24 of 24), coverage (98.9% of lines,
97.7% of branches) and mutants (96.7% and 80%). The three failed checks
stand in ``signoff/pending``.

The own checks of the changed top (``make signoff-scripts-eco`` at
57da318) passed apart from two. Flat timing read -5.745 ns of setup at the
slow corner with 1.12 times the capacitance, and the wire check found the
four tapped nets of E3. Fast-corner timing (+2.310 ns setup, +0.073 ns
hold), the clock figures (insertion 2.635 ns, skew 0.415 ns, spread
0.142 ns), the scan shift (40 of 40 chains), the four-state reset, IR drop
and current density (top 1.141% of the 1.25% share, block 1.337%, worst 68%
of half the EM limit), the spare list with the 84 spares used and its four
planted faults, and the strict antenna deck on the changed GDS all passed.
The flat MBIST run of the routed netlists read ``ECO_SPARE`` 0x851000A7 for
its two planted cells: valid, SRAM 5, element 1, a read of address 167, from
which the specification's step back of four gives the read of address 165
that the cell fails. The same bench failed on the release 1.1 netlist,
where ``REVISION`` reads 0x0101 and ``ECO_SPARE`` 0. The hand-off views of
the changed top were written and passed the hand-off checks.

The GDS comparison of releases 1.1 and 1.2 (``runs/excerpts/eco_gds_layers.txt``)
found changes on Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5
only. Metal1 has the same area with a different shape count, and no layer
below Metal1 and none of the held layers differs. The picture
``runs/top_eco.png`` marks the changed nets' wires in yellow and the spares
used in red (E3).

Not run: the release bars (``--release``), since the change is not signed
off, and ``--record``, for the same reason.


6 Before and after
==================

The table compares release 1.1 (T23 and the own checks at 8886291, T26 on
this machine for the top's slack) with the changed top of trial E22 (run
E23 and the own checks on its inputs, the flow's timing for the paths
through the change's nets).

=============================================  ======================  =====================================
Figure                                         Release 1.1             Release 1.2 (E22)
=============================================  ======================  =====================================
``REVISION``                                   0x0101                  0x0102
new paths' setup, slow (flow)                  none, inputs tied       +0.660 ns
new paths' hold, fast (flow)                   none, inputs tied       +0.369 ns
top setup, slow                                +0.599 ns               +0.593 ns
top hold, fast                                 +0.119 ns               +0.118 ns
flat setup, slow                               +0.470 ns               +0.464 ns
flat hold, fast                                +0.073 ns               +0.073 ns
flat insertion, late-derated                   2.628 ns                2.633 ns
flat skew                                      0.408 ns                0.413 ns
flat spread, nominal                           0.139 ns                0.141 ns
pins over 0.6 ns, slow, typical, fast          0, 0, 0                 42, 10, 0
top power, typical                             125.66 mW               125.69 mW
sign-off drop, top                             0.587%                  0.588%
own drop at 1.25 x, slow: top                  1.139%                  1.140%
current density, worst share of half-limit     68%                     68%
cells added, removed, resized, moved           -                       0, 0, 0, 0
``[frozen]`` items                             -                       11 of 11
nets rerouted                                  -                       217 (177 anew, 40 tapped)
masks changed                                  -                       Metal1 (one polygon, 0.0025 um2),
                                                                       Via1 to Via4, Metal2 to Metal5
=============================================  ======================  =====================================

The change leaves the release 1.1 paths, the clock tree and the supply
within a few picoseconds and a few hundredths of a percent of their
release 1.1 figures. The transition limit is the one figure that it
misses.
