.. ===========================================================================
.. integration.rst : Dikdik-RTE integration notes
.. ===========================================================================

===============================
Dikdik-RTE integration notes
===============================

1 Design
========

``rte_top`` goes to chip integration as one hard block in IHP SG13G2. It
holds the four channel partitions ``u_ch0`` to ``u_ch3`` (one hardened
``rte_channel``, placed four times), the two tag SRAMs and the top logic.
The block measures 1,974.24 x 2,986.20 um and the partition 1,421.28 x
710.64 um. ``clk_smp`` (7.518 ns, 133 MHz) clocks the samples, the channels
and nearly all top logic, and ``clk_reg`` (25.0 ns, 40 MHz) clocks the
register port. The two clocks are asynchronous. Ports and register maps are
given in the interface specification, sections 2 to 7, and the timing
budgets in the design specification, section 6.

Every figure below names the make target that produced it. Unless the text
says otherwise, a figure was measured on the final layouts of release 1.1,
those of run P12 for the partition and run T23 for the top, built from
commit 8886291. A quantity that was not measured is stated as such. The
top has since been laid out again with design mends (register-port data
without reset, tag valid bits cleared and waiting records dropped at a run
start, assertions armed after a reset), at the same outline, pins and
floorplan and with the same partition. The figures below were not measured again on that
layout unless the text says so.

2 Ports and budgets
===================

2.1 Pin edges
-------------

The signal pins are listed below by edge (``make handoff``, from
``rte_top.lef``). Pins on the east and west edges are 0.72 x 0.20 um on
Metal3, and pins on the south edge 0.20 x 0.72 um on Metal2. The north edge
has no signal pins. Positions are measured from the block's lower left
corner.

=====  ======  =============================================  ====================
Edge   Layer   Ports                                          Position (um)
=====  ======  =============================================  ====================
west   Metal3  ``smp_ch0_*``                                  y 2653.6 to 2687.2
west   Metal3  ``smp_ch1_*``                                  y 1922.8 to 1956.4
west   Metal3  ``smp_ch2_*``                                  y 1192.0 to 1225.6
west   Metal3  ``smp_ch3_*``                                  y 461.2 to 494.8
east   Metal3  ``clk_smp``                                    y 1493.1
east   Metal3  ``test_mode``, ``scan_en``, ``rst_smp_n``      y 1374.7 to 1378.0
east   Metal3  ``rmt_*``, ``res_*``                           y 96.2 to 317.9
east   Metal3  ``scan_in[38:0]``, ``scan_out[38:0]``          y 338.1 to 2560.7
south  Metal2  ``clk_reg``, ``rst_reg_n``, ``reg_*``          x 1497.1 to 1658.4
south  Metal2  ``scan_in[39]``, ``scan_out[39]``              x 1464.5 and 1790.9
=====  ======  =============================================  ====================

2.2 Budgets
-----------

The port budgets are listed below. Each delay counts from the clock's
arrival at one register of the block, which the hand-off SDC names with
``-reference_pin``. The SDC picks that register near the mean arrival when
it is read on the layout.

====================================  ==========  ===========
Ports                                 Input (ns)  Output (ns)
====================================  ==========  ===========
``smp_ch*``                           3.4
``rmt_data``, ``rmt_valid``,          3.8
``res_ready``
``rmt_ready``, ``res_data``,                      3.0
``res_valid``, ``res_last``
``reg_*``                             11.0        11.0
``scan_in[38:0]``, ``scan_en``,       3.759       3.759
``test_mode``, ``scan_out[38:0]``
``scan_in[39]``, ``scan_out[39]``     12.5        12.5
every port in ``shift``               25.0        25.0
====================================  ==========  ===========

Seen from the clock port, an input budget is later and an output budget
earlier by the reference register's insertion, which is 2.469, 1.567 and
1.057 ns for ``clk_smp`` and 0.432, 0.304 and 0.218 ns for ``clk_reg`` at
the slow, typical and fast corners (``make check-handoff-arcs``, nominal).
The ``func`` budgets then read as follows. An input figure is the latest
that data may reach the pin after the clock edge at the block's clock
port, and an output figure the setup time, before the next such edge, that
the receiving block may take.

=========  ==============  ==============  ===============  ==============  ===============
Corner     sample in       stream in       stream out       register in     register out
=========  ==============  ==============  ===============  ==============  ===============
slow       5.869           6.269           0.531            11.432          10.568
typical    4.967           5.367           1.433            11.304          10.696
fast       4.457           4.857           1.943            11.218          10.782
=========  ==============  ==============  ===============  ==============  ===============

Every input is driven by ``sg13g2_buf_4`` (``sg13g2_buf_8`` on the clock
ports), and every output sees 10 fF. ``rst_smp_n`` and ``rst_reg_n`` carry
no budget. Each is bounded to one period of its own clock without clock
latency, and its hold check is dropped (section 6).

3 Clocks
========

3.1 Insertion at the clock ports
--------------------------------

The insertion from each clock port to every register and SRAM clock pin,
the partitions' included, is listed below. It is timed on the top's
netlist with the partitions' netlist and the SPEF of both levels, with a
0.10 ns transition at the port (``make check-handoff-arcs``,
``work/check/rte_top_func_<corner>_insertion.txt``). Earliest, mean, latest
and spread are nominal. The skew is the latest late arrival less the
earliest early arrival under the SDC's 5% derates, without credit for the
common path, so it is larger than the skew of the design specification,
section 8, which removes that pessimism.

=========  =======  =====  ========  =====  ======  ======  =====
Clock      Corner   Sinks  Earliest  Mean   Latest  Spread  Skew
                           (ns)      (ns)   (ns)    (ns)    (ns)
=========  =======  =====  ========  =====  ======  ======  =====
clk_smp    slow     13664  2.387     2.424  2.538   0.151   0.443
clk_smp    typical  13664  1.503     1.536  1.617   0.114   0.296
clk_smp    fast     13664  1.018     1.042  1.092   0.074   0.201
clk_reg    slow     91     0.432     0.478  0.702   0.269   0.347
clk_reg    typical  91     0.304     0.332  0.480   0.176   0.233
clk_reg    fast     91     0.217     0.240  0.342   0.124   0.167
=========  =======  =====  ========  =====  ======  ======  =====

At every corner the earliest ``clk_smp`` sinks lie inside the partitions
and the latest in the top's logic.

The ``clk_smp`` spread of 0.151 ns at the slow corner is taken under the
hand-off's conditions above, with the wire capacitance at 1.12 x the
extraction. The 0.2 ns limit of the design specification, section 8, is
judged by ``make check-clock-flat``, which times the slow corner at the
same 1.12 x with the SDC's driver at the clock port. It finds a nominal
spread of 0.139 ns and, with common-path credit, a skew of 0.408 ns. The
``clk_reg`` spread is that of its register port's 91 registers, which have
no spread limit of their own. The spare flops see no clock in the ``func``
mode and are not among the sinks.

To balance with the modem and the framer, their clocks should reach their
own registers at the insertion of the block's reference register, which
the budgets of section 2.2 assume. It lies within 0.07 ns of the mean
insertion of its clock at every corner. The timing models carry
the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
on each clock pin, so a clock tree builder that reads them balances the
block without further figures.

3.2 Clock pins
--------------

``clk_smp`` and ``clk_reg`` are clock pins (``USE CLOCK``) in the abstract
and ``clock : true`` in the timing models. Inside the block ``clk_smp``
drives an H-tree to the four partition clock pins, which are clock pins of
the partition's abstract as well. The block needs no clock from the chip
other than these two, and generates none.

4 Supply
========

4.1 Taps
--------

The block has five VDD and five VSS taps, each a 70 x 12 um TopMetal2 pin
at the die edge. Their centres are listed below (``make handoff``, from
``rte_top.lef``).

=====  ====  ===============================  =============
Edge   Net   Centre x (um)                    Centre y (um)
=====  ====  ===============================  =============
north  VDD   1504.84, 1714.84, 1924.84        2980.20
north  VSS   1609.84, 1819.84                 2980.20
south  VSS   1519.84, 1729.84, 1909.84        6.00
south  VDD   1624.84, 1804.84                 6.00
=====  ====  ===============================  =============

The chip grid must feed every tap. The 2% static drop budget of the design
specification, section 9, belongs to the block alone, which uses up to
1.27% of it (section 4.2), so the drop in the chip grid up to the taps
comes on top of it.

4.2 Power and current
---------------------

The power of the two peak workloads is listed below at the typical corner
(1.20 V, 25 C) and the slow corner (1.08 V, 125 C). Each level is measured
on its routed netlist with its extracted parasitics and the simulated
activity of a bench run (``make check-power-top``, which makes the runs of
both levels). Tracking is the run ``test=workload_peak`` at the top and
``test=track_peak`` in the partition, and MBIST is the run ``test=mbist``
at both levels. The top's own runs count the partitions at 0 mW, so the
block's power is the top's own power plus four times the partition's power
at the same workload and corner. The current is the block's power over the
corner's supply, averaged over the run.

================  =======  ============  ============  ============  ============
Workload          Corner   Top own (mW)  Partition     Block (mW)    Current (mA)
                                         (mW)
================  =======  ============  ============  ============  ============
tracking          typical  22.98         25.67         125.66        104.7
tracking          slow     18.55         20.86         101.99        94.4
MBIST             typical  23.44         23.06         115.68        96.4
MBIST             slow     18.94         18.64         93.50         86.6
within one cycle  both     not measured  not measured  not measured  not measured
================  =======  ============  ============  ============  ============

Tracking is the peak workload at both corners. The power and current
within one clock cycle were not measured, because no run resolves them, so
the chip's decoupling must be sized from the averaged figures with a margin
of its own.

The static drop at 1.25 x the peak current is listed below, in % of 1.08 V
(``make ir-em-reports``, report ``ir_em_block.txt``). The grid of each
level is solved on its own at the slow corner. Every instance draws the
larger of its two corners' currents, 104.74 mA in all for tracking and
96.41 mA for MBIST, and the solution takes 1.25 x that. The block's figure
adds the partition's worst drop over its four copies to the top's worst
drop, so it is an upper bound.

=========  ===  ==========  =======  =======
Workload   Net  Partition   Top      Block
=========  ===  ==========  =======  =======
tracking   VDD  0.196%      1.139%   1.335%
tracking   VSS  0.190%      1.062%   1.252%
MBIST      VDD  0.132%      1.066%   1.199%
MBIST      VSS  0.190%      0.972%   1.163%
=========  ===  ==========  =======  =======

5 Test
======

5.1 Modes
---------

The modes are listed below. Each has its own SDC in the hand-off.

=========  =============  ===========  =============================  ===========================
Mode       ``test_mode``  ``scan_en``  Clocks                         Use
=========  =============  ===========  =============================  ===========================
``func``   0              0            7.518 ns and 25.0 ns           operation and MBIST
``shift``  1              1            50.0 ns on both                scan shift
=========  =============  ===========  =============================  ===========================

In ``shift`` every clock gate is open and each reset synchronizer passes
its port straight to the clears. A capture cycle runs with ``scan_en`` at 0
and ``test_mode`` at 1. It has no SDC of its own and was not timed.

5.2 Scan chains
---------------

All 13,745 flops but the spare flops are on 40 chains, one clock domain a
chain, stitched by location. The chains are listed below. The partition's
chains were traced from its final layout by ``make
check-floorplan-channel-final``, and the top's chains are those that its
stitch step reported for run T23 (``build/top/logs/stitch.log``). ``make
check-scan-top`` traced every chain of the block on the final layouts and
shifted data through all 40. The spare flops (four in each partition and
eight at the top) are on no chain.

=================  ===========  =======  ==========================
Scan bits          Clock        Chains   Flops a chain
=================  ===========  =======  ==========================
8k to 8k+7         ``clk_smp``  8 each   314 to 319 (partition ``u_chk``)
32 to 38           ``clk_smp``  7        490 to 496
39                 ``clk_reg``  1        91
=================  ===========  =======  ==========================

The longest chain sets the shift length. At 50 ns a shift of the longest
chain of 496 flops takes 24.8 us. As the design specification, section
10, requires, no chain of the partition ends on the first stage of a
synchronizer (``make check-floorplan-channel-final``). The top's stitch step
stitches each synchronizer's two stages as one unit, so none of its chains
can end between them, but the ends of the top's chains were not checked on
the final layouts.

5.3 MBIST
---------

MBIST runs March C- on all ten SRAMs at once, at speed in the ``func``
mode, and is started and read through the register port (interface
specification, section 5):

1. Write 1 to ``MBIST_CTRL`` (0x0020) bit 0.
2. Poll ``STATUS`` (0x0003) until ``mbist_busy`` (bit 1) is 0.
3. Read ``mbist_done`` (bit 2) and ``mbist_pass`` (bit 3), and
   ``MBIST_FAIL`` (0x0021), which holds one flag an SRAM.
4. Write 1 to the ``STATUS`` bits to clear them. A new start clears them too.

``MBIST_FAIL`` bit 2k+m is history SRAM m of channel k, bit 8 the local
tag SRAM and bit 9 the remote one. A run takes 2,574 ``clk_smp`` cycles
(19.35 us), measured on the routed netlists of both levels
(``make check-mbist-flat``). While it runs the correlators stop,
``rmt_ready`` is low and local records are dropped and counted, as the
interface specification, section 3.5, states. The tag and history contents
are lost, and tracking resumes from the held NCO rates.

6 Resets
========

``rst_smp_n`` and ``rst_reg_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. Each
partition has its own synchronizer on its ``rst_n`` pin, so the channels
may leave reset one cycle apart. The rules below follow from the interface
specification, section 3.

- Either reset may be asserted at any time, with or without its clock. The
  SDC bounds each reset's path to one period of its own clock without clock
  latency, and drops its hold check.
- The reset simulations held each reset for 64 ``clk_smp`` cycles with the
  clocks running (``make check-reset-top``). Shorter pulses were not
  simulated.
- ``rst_smp_n`` alone returns every sample-domain register to its reset
  value and empties the result FIFO, and the ``clk_reg`` side keeps its
  state. ``rst_reg_n`` alone returns the register port to idle with
  ``reg_ack`` low.
- A register request may be raised in the first ``clk_reg`` cycle after
  ``rst_reg_n`` rises. ``reg_ack`` never rises for a request while
  ``rst_smp_n`` has been low for three or more ``clk_reg`` edges.
- In test mode each synchronizer passes its port straight through, so the
  release takes effect at the first clock edge, and the tester holds both
  resets steady while shifting.

7 Hand-off views
================

7.1 Files
---------

``make handoff`` writes the views into ``build/handoff``, from the final
databases of both levels, and keeps its logs and check reports in
``build/handoff/work``. It rebuilds a layout only where make's
dependencies demand it. The files are listed below, where ``<mode>`` is
``func`` or ``shift`` and ``<corner>`` is ``slow``, ``typical`` or
``fast``.

======================================  ==========================================================
File                                    Content
======================================  ==========================================================
``rte_top.gds``                         whole layout, with the partitions, SRAMs and kit cells
``rte_top.lef``                         abstract: outline, pins, supply taps, blockages, antenna
``rte_top.v``                           routed netlist, the partitions as ``rte_channel``
``rte_top.<mode>.sdc``                  constraints of one mode, standing alone
``rte_top_<mode>_<corner>.lib``         timing model of the block
``rte_top_<corner>.spef``               parasitics of the top's nets, up to the partition pins
``rte_channel.gds``                     layout of the partition
``rte_channel.lef``                     abstract of the partition
``rte_channel.v``                       routed netlist of the partition
``rte_channel.<mode>.sdc``              constraints of the partition in one mode
``rte_channel_<mode>_<corner>.lib``     timing model of the partition
``rte_channel_<corner>.spef``           parasitics of the partition
======================================  ==========================================================

The corners are listed below. The SRAMs have no -40 C view, so their -55 C
view stands in at the fast corner.

=========  =======  ===========  ===============================  ===================
Corner     Supply   Temperature  Standard cells                   Wire capacitance
=========  =======  ===========  ===============================  ===================
slow       1.08 V   125 C        sg13g2_stdcell_slow_1p08V_125C   1.12 x extracted
typical    1.20 V   25 C         sg13g2_stdcell_typ_1p20V_25C     1.00 x extracted
fast       1.32 V   -40 C        sg13g2_stdcell_fast_1p32V_m40C   0.88 x extracted
=========  =======  ===========  ===============================  ===================

7.2 How the views are made
--------------------------

Each timing model is written in a session that loads its own corner alone,
because with several corners loaded the faster models take the slow
corner's clock-to-output. A model is written from its mode's SDC without
the ``set_driving_cell`` lines, so that no driver is counted into its arcs.
The top's models time the partitions by the partition's model of the same
mode and corner. The setup and hold arcs hold the SDC's 5% derates, the
clock-to-output and clock tree arcs are nominal and take the chip's
derates, and no arc holds the clock uncertainty.

The wires of each level are extracted once with the kit's rules, and the
SPEF of a corner scales that capacitance by the factor in the table of
section 7.1, as the sign-off timing does. Each model was written from the
SPEF of its own corner.

Each SDC is the mode's project SDC as the timer holds it on the final
layout: read with the clock tree built, which names the reference register
of every port budget, and written out with every value as a number. It
sources no file and names no path, and the library name is left off its
drivers so that it serves every corner.

The abstracts are written from the final databases with every layer from
Metal1 up blocked over the outline, and the clock ports are then marked as
clock pins.

7.3 Checks
----------

``make check-handoff`` checks every view once, and
``make check-handoff-fail-cases`` runs each check on a broken view, which
it must fail. The checks are listed below with their results.

==========================  ============================================  ===========================
Target                      Checks                                        Result
==========================  ============================================  ===========================
``check-handoff-layout``    each LEF's size against the GDS outline,      11 of 11 items pass
                            every pin shape and label against the GDS,
                            pins against the netlist's ports, the USE
                            of each pin, and the partition's layout in
                            full inside the top's GDS
``check-handoff-views``     each netlist links, each SDC sources          36 of 36 items pass
                            nothing, names no file, gives every delay
                            as a number, names every port and is read
                            against the netlist with no warning, each
                            SPEF annotates every loaded net, and each
                            model has the netlist's ports and its
                            corner
``check-handoff-arcs``      each model's port slacks against flat         12 of 12 models pass; the
                            timing of the same level, at its mode and     partition's within 2 ps,
                            corner                                        the top's within 39 ps
==========================  ============================================  ===========================

The arc check times every port of the model and of the flat netlist under
the same conditions: the mode SDC without its port timing, every port
delay 0 on the port's own clock, a 0.10 ns transition on every input and
10 fF on every output. The flat side of the top reads the top's netlist and
SPEF with the partition's netlist and SPEF in each of the four copies, in
the timer that sign-off uses. The worst setup and hold slack through each
port must agree within 10 ps plus 2% of the size of the flat path, its
data arrival plus its capture clock delay. Half of that share is for the
model itself: the interpolation of its tables at the test transition and
load, the partitions' models inside the top's model, and the reduction of
each port's paths to one arc. The other half is for the delay calculation
of the layout tool's timer, which wrote the models. On the release 1.1
views the largest difference, and the largest share of the allowance, is
38.5 ps of 81.7 ps at the hold slack of ``rmt_valid`` at the slow corner,
whose flat path is 3.58 ns. No port of the partition differs by more than
1.6 ps.

On the views of runs P8 and T13, the slow model of the partition, timed
against the typical corner, missed at 392 of 394 ports by up to 1.49 ns,
and a model that counted the clock uncertainty would have missed by
0.22 ns on every input. Neither figure was measured again on the final
views.

The resets are reported and not judged, because their bound ignores the
clock latency, which a model's arc cannot (section 9).

Each check was seen to fail on a broken view (``make
check-handoff-fail-cases``): a pin moved by one track in the abstract, the
clock pin written as a signal, the top's GDS with the partition cell left
empty, a misspelt port in the SDC, the sign-off command's SDC file sourced
again, a port delay left as an expression, one net taken out of the SPEF,
the slow model under the fast one's name, and the slow model relabelled as
the typical one and timed against the typical corner. The fail cases ran
again on the release 1.1 views, and each check failed as it should.

7.4 Estimates
-------------

The timing, power and MBIST figures are estimates, not measurements of
silicon. Insertion, slack and model accuracy come from extraction and the
kit's Liberty. Power and current come from activity simulated without cell
delays, so glitch power is left out, and the static drop from a solution of
each level's grid on its own. The MBIST time comes from a simulation of the
routed netlists without delays. The budgets of section 2.2 are the
specification's, not measurements.

8 Spare cells and revision register
===================================

Release 1.1 carries spare cells at both levels for metal-only changes after
tape-out, and a revision register. The spares are given in the next table
(design specification, section 11). Their inputs are tied low through tie
cells and their outputs are open. They are fixed in place, ``dont_touch``,
named with the prefix ``spare_``, and on no scan chain.

================  ====================================  =====  ==========
Level             Spares                                Cells  Area (um2)
================  ====================================  =====  ==========
``rte_channel``   12 sets, 4 flops behind one gate      176    1,852.5
                  (in each of the four partitions)
``rte_top``       28 sets, 8 flops behind one gate      406    4,174.9
================  ====================================  =====  ==========

A set holds two NAND2, two NOR2, two inverters, an AOI22, an OAI21, a MUX2,
an XOR2 and a buffer, with three tie-low cells. The spare flops are scan
flops with reset. Their gate's enable is tied low and its test enable is on
``scan_en``, so the flops are clocked only in the ``shift`` mode, where they
load zeros. In the ``func`` mode their clock pins are constant, and a timer
reports them as unclocked registers whose data inputs are tied. Their clock
arrival was balanced with the gate held open.

The partition's insertion rose with the spares from 1.61 ns (release 1.0)
to 1.82 ns, though not through the spare cells, their sinks or their sites.
To legalize the spares, the spare stage moves 260 of the partition's own
cells by up to 26 um. On that placement the clock tree builder drives the
trunk from the root buffer towards the correlator's clock gate with three
``sg13g2_buf_4`` instead of three ``sg13g2_buf_16``. This delays the clock
at the gate by 0.18 ns of a 0.21 ns rise, in trial builds of the routed
partition that reach their last register 1.637 ns (without spares) and
1.847 ns (with spares) after the pin. With the spares taken out again and
the moved cells left, the tree is as late, and with the moves undone as
well it equals the tree without spares. Over seven placement seeds the
insertion at the clock tree stage ranged from 1.62 to 1.98 ns without
spares and from 1.60 to 1.97 ns with them, 0.02 ns lower with spares on
average (run record "Partition clock insertion with and without spares",
sections 2 and 3). The rise is therefore the builder's response to a small
change of placement, and the figure of release 1.0 lies at the low end of
that range. A fix would change the partition and waits for a later release.

``REVISION`` (0x0022) reads 0x0101 and ``ECO_SPARE`` (0x0023) reads 0
in release 1.1 (interface specification, register table). Software should
read ``REVISION`` to tell releases apart.

Release 1.2 is a metal-only change of the top on the release 1.1 database
that gives ``ECO_SPARE`` the MBIST first-fail capture and reads 0x0102 in
``REVISION`` (interface specification, section 5.1). It uses 101 of the
top's 308 combinational spares, in 17 of its 28 sets (design
specification, section 12.2), and none of the spare flops or the spare
gate. It changes the masks of Metal2 to Metal5 and Via1 to Via4, and one
polygon of Metal1. The partition and its views are those of release 1.1.
The top's views of release 1.2 are written from the changed database into
their own folder (``make eco-handoff``), and passed the same hand-off
checks as release 1.1's.

Release 1.2 is not signed off, and its scripts run on the release 1.1
database at commit 7bd0619. Its sign-off run E23 met setup and hold, but
left 42 pins of the change's nets over the 0.6 ns transition limit at the
slow corner and 10 at the typical one (none at the fast one), the worst at
1.262 ns. Release 1.2 is therefore not released. The block as built now
has a new top layout with design mends (section 1), which the release 1.2
scripts do not apply to, so neither ``make signoff`` nor CI runs them.

9 Known limits
==============

The views leave out the following, which the integrator must cover by
other means.

- The timing models have no power groups, neither internal nor leakage
  power. They name the supply pins VDD and VSS only.
- The models leave out exceptions with ``-through`` or ``-to``. In the
  ``func`` SDC those are the bounds between ``clk_smp`` and ``clk_reg``
  registers, and no port arc crosses between the two clocks.
- A reset's model arc counts the clock insertion, while the SDC bounds the
  reset without clock latency. Against that bound the model is therefore
  optimistic, in the ``func`` mode at the slow corner by 1.99 ns for
  ``rst_smp_n``, 0.41 ns for ``rst_reg_n`` and 1.44 ns for the partition's
  ``rst_n`` (``make check-handoff-arcs``). The resets carry a setup arc and
  no hold arc. A chip that bounds its resets as the SDC does must time them
  on the netlist.
- The model of the block holds the derates in its checks. A chip that
  applies its own derates with ``-cell_check`` counts them twice.
- The SPEF of a corner scales the capacitance of one extraction. The
  resistance is the same at every corner.
- The SPEF of each level stops at its own pins. Flat timing reads the
  top's SPEF with ``rte_channel_<corner>.spef`` under each of the four
  partition instances. The spare cells' outputs have no net and no SPEF
  entry.
- The netlists have no supply connections and no fill cells. They hold the
  antenna diodes.
- The abstracts block every layer from Metal1 to TopMetal2 over the whole
  outline, so no chip route may cross the block.
- Release 1.2 is not signed off (section 8). Its pins over the transition
  limit lie inside the top, so its timing models do not show them.
- The GDS holds no metal fill and no seal ring. Its pin shapes are on
  datatype 2 with their labels on datatype 25.
- The SDC's port budgets count from a named register inside the block. A
  timer that reads the SDC with the model instead of the netlist finds no
  such pin, and must take the port figures of section 2.2 instead.
