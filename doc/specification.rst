.. ===========================================================================
.. specification.rst : Dikdik-RTE design specification
.. ===========================================================================

=================================
Dikdik-RTE design specification
=================================

1 Design
========

Dikdik-RTE is the four-link dual one-way ranging and time-transfer engine of
a LEO crosslink chip, in IHP SG13G2 at 133 MHz. Each satellite sends a
continuous pseudonoise code on every crosslink and timestamps the code that
it receives from its neighbour. The two one-way measurements of a link are
exchanged, and their half-sum gives the range while their half-difference
gives the clock offset.

The block holds one channel partition per link (``rte_channel``, hardened
once and placed four times as ``u_ch0`` to ``u_ch3``) and a top level
(``rte_top``). A channel tracks one link's code and carrier and latches a
measurement at every epoch. The top holds the time base, the epoch tag
memories, the differencing of local and remote measurements, a two-state
Kalman filter of clock offset and drift a link, the result stream, memory
BIST for all ten SRAMs and the register port. Ports, registers and record
formats are given in the interface specification.

The planned size is 16,000 cells a channel and 18,300 at the top, with ten
SRAMs. The channel synthesizes to 16,040 cells at ``TAPS`` = 21. The top was
planned at 12,000 cells and synthesizes to 18,314, because the two-state
Kalman filter of section 5.5, with its multiplier, divider and four link
states, takes about 6,400 cells.

2 Clocks, modes and resets
==========================

The clocks and modes are listed below.

=============  ==========  ==================  ====================================
Clock          Port        Period              Use
=============  ==========  ==================  ====================================
``clk_smp``    clk_smp     7.518 ns (func)     samples, channels, all top logic
``clk_reg``    clk_reg     25.0 ns (func)      register port, asynchronous
both           both        50.0 ns (shift)     scan shift
=============  ==========  ==================  ====================================

In the ``func`` mode ``test_mode`` and ``scan_en`` are 0, and MBIST runs at
speed. In the ``shift`` mode both are 1, every clock gate is open and each
reset synchronizer passes its port's reset straight through.

``rst_smp_n`` and ``rst_reg_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. Each channel
has its own synchronizer on its ``rst_n`` pin. The only crossings between
the domains are the register port's handshake (section 5.1).

3 Memories
==========

All ten SRAMs are the kit's single-port macros with a BIST port, behind one
wrapper module a size. A_DLY is tied to 1, and A_BIST_CLK takes the same
clock as A_CLK.

==================================  ==================  =====  ================
Macro                               Size (um)           Count  Use
==================================  ==================  =====  ================
RM_IHPSG13_1P_256x64_c2_bm_bist     784.48 x 118.78     8      channel history
RM_IHPSG13_1P_256x32_c2_bm_bist     416.64 x 118.78     2      epoch tags
==================================  ==================  =====  ================

The read data of a 256x64 macro arrives 5.15 to 5.40 ns after the clock at
the slow corner. With 5% derate and 0.22 ns of uncertainty this leaves
7.518 - 5.67 - 0.22 = 1.63 ns, so every SRAM output is registered next to
its pins and used in the following cycle.

4 Channel
=========

A channel takes one complex sample a cycle and never stalls. The sizing
parameter ``TAPS`` (16 to 32) sets the number of code-phase taps.

4.1 Carrier NCO and wipe-off
----------------------------

The carrier phase ``phc`` is a 32-bit accumulator in units of 2^-32 cycle.
Every cycle ``phc`` increases by the carrier rate ``carr_rate`` (modulo
2^32). The index n = ``phc[31:26]`` selects a table entry

    cos_t[n] = round(7 * cos(2 * pi * (n + 0.5) / 64))

    sin_t[n] = round(7 * sin(2 * pi * (n + 0.5) / 64))

where round() rounds half away from zero. A sample (i, q) taken with phase
index n is rotated by minus the carrier phase:

    wi = i * cos_t[n] + q * sin_t[n]

    wq = q * cos_t[n] - i * sin_t[n]

Both results fit 8 bits signed.

4.2 Code NCO and code generator
-------------------------------

The code phase ``phk`` is a 32-bit accumulator in units of 2^-32 chip.
Every cycle ``phk`` increases by the code rate ``code_rate``. In a cycle in
which the addition carries out of bit 31, the code generator moves to the
next chip and the chip count ``chips`` (24 bits) increases by one.

The generator is a Gold code made of two 10-bit registers g1 and g2 (bit 0 is
stage 1). The chip value is c = g1[9] xor g2[9], and the replica is +1 for
c = 0 and -1 for c = 1. To move to the next chip:

- if the chip position ``pos`` reaches or passes CODE_LEN - 1, then pos = 0,
  g1 = 0x3FF and g2 = CODE_G2_INIT;
- else pos = pos + 1, g1 = {g1[8:0], g1[2] xor g1[9]} and
  g2 = {g2[8:0], g2[1] xor g2[2] xor g2[5] xor g2[7] xor g2[8] xor g2[9]}.

With CODE_LEN = 1023 and g2 started at 0x3FF this is the 1023-chip Gold
code.

When ``CTRL.enable`` rises, ``phc``, ``phk`` and ``pos`` are cleared, g1 is
set to 0x3FF, g2 to CODE_G2_INIT and ``chips`` to CHIP_INIT. A register
write takes effect in cycle W, the cycle in which ``rb_req`` is in the
partition's input register. An enable written in cycle W clears the NCOs
at the end of W, and the correlator starts in cycle W + 2. After the
discarded first period (section 4.3), tap 0's periods cover the samples
held in the input register in cycles W + m x COH_LEN to
W + (m + 1) x COH_LEN - 1, for m = 1, 2 and so on, while COH_LEN is
unchanged. The correlator adds the sample held in the input register in
cycle t in cycle t + 3, so tap 0 closes period m in cycle
W + (m + 1) x COH_LEN + 3.

The sample held in the input register in cycle t is rotated with the
carrier phase of cycle t, and tap k multiplies it by the chip of the
generator state of cycle t - k.

4.3 Correlator
--------------

The replica at the NCO output is delayed through a shift register of
``TAPS`` stages at the sample rate. Tap k carries the replica delayed by k
cycles, so tap 0 is the earliest. Each tap holds two 32-bit accumulators, I
and Q, which add the wiped sample times the tap's replica every cycle
(modulo 2^32).

The coherent period is COH_LEN cycles. Tap 0 closes its period every
COH_LEN cycles, and taps 2j and 2j + 1 close theirs j cycles after tap 0.
In the cycle in which a tap closes, its sums are sent on and its
accumulators restart with that cycle's products. Taps 2j and 2j + 1 are
written in that cycle to history SRAM 0 and SRAM 1 at address
{slot[3:0], j[3:0]} as the word {I[31:0], Q[31:0]}. Every tap of one dump
uses the same slot, and the slot advances by one (modulo 16) for every
dump. No capture bank is needed.

When the correlator starts, after enable or after MBIST, every accumulator
is cleared and the first dump of every tap is discarded. It is neither
written to the history nor used by the loops, and does not advance the
slot, so the first dump written after enable or MBIST exit goes to slot 0.
Every dump that is used covers exactly COH_LEN samples.

A dump's early, prompt and late values are those of taps p - s, p and
p + s (register EPL). With an odd TAPS the last pair writes only SRAM 0.
The accumulators hold 24 bits and are sign-extended to 32 at the history,
which gives the same values, because a period of at most 65,535 samples of
magnitude at most 112 stays within 24 bits.

A disable written in cycle W stops the NCOs after cycle W and the
correlator one cycle later, after W + 1 (SAMPLE_COUNT counts W + 1). Of a
dump in progress, the taps that close up to W + 1 are written and a tap-0
close in W + 1 is counted in DUMP_COUNT. Later taps are not written, and
the cut dump changes neither STATUS field.

4.4 Discriminators
------------------

The discriminators work in the log domain, as described in *Logarithmic
Number System Theory, Analysis and Design*, chapter 2 (logarithmic
conversion and LNS addition). Log values are unsigned fixed point with 8
fraction bits.

**Logarithm.** For a 32-bit signed value x, let m be its magnitude. If m = 0 the value
is flagged zero and its log is 0. Otherwise k is the position of the leading
one of m (0 to 31), f is the 6 bits below it (zero-filled where k < 6), and

    lg(x) = 256 * k + LOG_T[f],   LOG_T[f] = round(256 * log2(1 + (f + 0.5) / 64))

**Magnitude.** For a complex value (a, b) the log magnitude is

    M = max(lg a, lg b) + SB[i],   i = min(abs(lg a - lg b) >> 4, 63)

    SB[i] = round(128 * log2(1 + 2^(-2 * (i + 0.5) / 16)))

If one part is zero, M is the log of the other. If both are zero, M is
flagged zero. ME, MP and ML are the log magnitudes of early, prompt and late.

**Code error.** With d = ME - ML (signed) and j = min(abs(d) >> 4, 127),

    e_c = sign(d) * TD[j],   TD[j] = round(16384 * tanh((j / 16) * ln(2) / 2))

which is (E - L) / (E + L) in units of 2^-14 (see *A Dual-Purpose Real/Complex
Logarithmic Number System ALU*, section on the log-domain ratio). If early
is zero and late is not, e_c = -16383; if late is zero and early is not,
e_c = +16383; if both are zero, e_c = 0.

**Carrier error.** With a = abs(PI), b = abs(PQ), r = lg(PQ) - lg(PI) (signed) and
j = min(abs(r) >> 4, 127), the first-quadrant angle in units of 2^-16 cycle is

    t = AT[j] for r <= 0, and t = 16384 - AT[j] for r > 0,

    AT[j] = round(65536 / (2 * pi) * atan(2^(-j / 16)))

If b = 0, t = 0; if a = 0 and b > 0, t = 16384; if both are zero, e_p = 0.
The quadrant correction gives e_p = t for PI >= 0 and PQ >= 0,
32768 - t for PI < 0 and PQ >= 0, t - 32768 for PI < 0 and PQ < 0, and -t for
PI >= 0 and PQ < 0, as 16 bits modulo 2^16.

4.5 Loop filters
----------------

The loops update once a dump, from e_c and e_p. Values are 32 bits and wrap.
In the formulas x << K means x times 2^K.

**Carrier PLL.** With the carrier loop closed:

    integ = integ + (e_p << K2)

    carr_rate = integ + (e_p << K1)

With it open both hold. A write of CARR_RATE sets both integ and carr_rate.

**Code DLL.** With the code loop closed:

    code_rate = CODE_RATE_NOM + ((carr_rate * CODE_AID) >>> 16) + (e_c << Kc)

where carr_rate is signed, CODE_AID unsigned and >>> an arithmetic shift.
With it open the last term is 0. The formula is evaluated with the
carr_rate of the same update. DISC and the code rate are updated on every
dump that the loops use, whether the loops are open or closed. After enable
the code rate keeps its value (0 after reset) until the first dump used. A
write of GAINS, the loop bits of CTRL, CODE_AID or CODE_RATE_NOM within 40
cycles after the first of the early, prompt and late taps closes is used by
that dump's update or by the next one, each register with its old or its
new value. A write of CARR_RATE reaches the carrier NCO two cycles later
and wins over a loop update in the same cycle.

**Latency.** The new rates reach both NCOs at most 40 cycles after the cycle
in which the first of the early, prompt and late taps closes. The planned
pipeline is listed below.

========  =========================================================
Cycle     Step
========  =========================================================
0 to 2    early, prompt and late captured as their taps close
3 to 10   six values, one a cycle, through a three-stage logarithm
11 to 14  log magnitudes, code error table
15        carrier loop update
16 to 25  carrier aiding product (radix 4, eight cycles) and code rate
26        retiming stage to the NCOs at the west end
========  =========================================================

Counted as for a CARR_RATE write, the carrier rate reaches its NCO 16 to 17
cycles and the code rate 26 to 27 cycles after the early tap closes (15 and
25 cycles after the late tap) for every EPL setting, which leaves 13 cycles
within the 40-cycle bound. An assertion in the RTL checks, on every dump
that the loops use, only that the code rate's retiming register loads 24 to
26 cycles after the early tap closes.

4.6 Measurement
---------------

At the epoch strobe the channel latches ``chips``, ``phk[31:16]`` and
``phc[31:20]`` of the cycle in which the strobe is in the partition's input
register into a measurement record with the strobe's epoch number. It
sends the record on ``ms_*`` and keeps it for MEAS_LO and MEAS_HI. A
disabled channel sends no record.

4.7 MBIST interface
-------------------

The channel registers the ``mb_*`` command, drives the BIST port of both
SRAMs, registers the read data next to each SRAM, and compares it with the
expected background in the following cycle. A mismatch on any of the 64
bits sets that SRAM's sticky fail flag until ``mb_clear``.

5 Top level
===========

5.1 Register port
-----------------

The ``clk_reg`` side holds the request's address, data and direction in
registers and raises a request level to the sample domain. The sample side
serves the access on a rising synchronized request, only out of reset, and
raises a busy level from that cycle until it has dropped its acknowledge.
Both levels cross through two-stage synchronizers, and the held data is
sampled only while the request is stable. The held command and the read
data that the ``clk_reg`` side samples have no reset, so a reset of the
domain that holds them cannot change them while the other domain samples
them. The ``clk_reg`` side takes read data on the first edge that sees the
acknowledge and keeps it only if the acknowledge is still seen two edges
later. A take that rests on an acknowledge from before a sample reset is
thereby discarded, and the request waits for its second service. The rules
at each reset are given in the interface specification, section 3.2.

5.2 Register bus and channels
-----------------------------

The register bus decodes the address into top registers, the tag windows
and one window a channel. A channel access runs on that channel's ``rb_*``
bus, one at a time.

5.3 Time base and epoch broadcast
---------------------------------

The local time is a 64-bit count of cycles. The epoch strobe comes from the
time base register, passes one register at the top and reaches the
partitions' input registers, so every channel sees it in cycle e + 2 after
the epoch e, over pipelines of equal depth. The bound is e + 3.

5.4 Measurement collection and differencing
-------------------------------------------

The top collects each channel's record, fills in its link number, and passes
it to the arbiter beside the remote receiver. The arbiter takes one record at
a time and pairs it by the rule of the interface specification, section 3.4.
In the cycle in which ``CTRL.run`` rises, the valid bits of both tag
memories are cleared, the local holders and the remote receiver drop what
they hold or accept in that cycle, the arbiter drops a record it holds
unless it is already paired, and it takes no record (interface
specification, section 5). No channel record can arrive in that
cycle, because a record follows its strobe by three cycles and ``run``
cannot fall and rise again within that time. An assertion in the RTL
checks it.

For a pair with local code phase L and remote code phase R:

    S = (L + R) mod 2^40,   D = (L - R) mod 2^40, taken as signed

Both wrap at 40 bits, as the chip counts do, so a pair in which only one
side's count has wrapped still gives the true difference.

5.5 Kalman filter
-----------------

The two-state filter keeps for every link the offset x0 (units of 2^-8
chip), the drift x1 (units of 2^-24 chip an epoch) and the covariance terms
P00, P01 and P11, all 32-bit signed. sat() saturates to 32-bit signed, >>>
shifts right arithmetically and / truncates toward zero. Each pair of link l
runs one update.

Measurement:

    z = sat(D >>> 9)

Prediction:

    x0 = sat(x0 + (x1 >>> 16))

    P00 = sat(P00 + 2 * P01 + P11 + KF_Q0)

    P01 = sat(P01 + P11)

    P11 = sat(P11 + KF_Q1)

Update:

    s = P00 + KF_R (33 bits)

    k0 = sat((P00 << 16) / s),   k1 = sat((P01 << 16) / s),   k0 = k1 = 0 if s = 0

    y = sat(z - x0)

    x0 = sat(x0 + ((k0 * y) >>> 16))

    x1 = sat(x1 + k1 * y)

    P00n = sat(P00 - ((k0 * P00) >>> 16))

    P01n = sat(P01 - ((k0 * P01) >>> 16))

    P11n = sat(P11 - ((k1 * P01) >>> 16))

The products are exact before the shift, and the three covariance results
use the predicted P00 and P01. The Kalman registers are 32-bit signed. KF_RESET or a reset sets x0 = x1 = 0,
P00 = P11 = KF_P_INIT and P01 = 0. The filter uses one pipelined multiplier
and one sequential divider, shared by all links, and finishes an update
well within the shortest epoch of 1024 cycles.

5.6 Result sender
-----------------

Each update gives one four-beat result record, placed in the result FIFO as
the interface specification, section 3.6, states.

5.7 MBIST controller
--------------------

A write of MBIST_CTRL.start runs March C- on all ten SRAMs at once:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0). Address,
operation and data background are broadcast. The controller raises
``mb_active``, waits 4 cycles, raises A_BIST_EN with both memory enables low
in the cycle before and after, runs the march, lowers A_BIST_EN the same
way, clears the tag valid bits and history slot counts, and drops
``mb_active``. MBIST_FAIL then holds one flag an SRAM.

6 Timing budgets
================

6.1 Top ports
-------------

The port budgets of the top are listed below. Each delay counts from the
mean clock arrival at the registers that serve the port.

==============================  ==============  ==============
Ports                           Input (ns)      Output (ns)
==============================  ==============  ==============
``smp_ch*``                     3.4
``rmt_*``, ``res_*``            3.8             3.0
``reg_*``                       11.0            11.0
scan and test ports             50% of period   50% of period
==============================  ==============  ==============

6.2 Partition ports
-------------------

A path between a top register and a partition register crosses the
partition edge once, because every partition port is registered at that
edge. Such a path gets 60% of the period outside the partition and 40%
inside. The partition's input and output delays are therefore
0.6 x 7.518 = 4.51 ns on every functional port, which leaves
3.01 ns inside the partition for the clock-to-output or the setup of its
edge register and the wire to the pin. The sample inputs reach the
partition pins straight from the die's west edge, where the top's budget of
3.4 ns leaves 1.11 ns for the wire to the partition pin.

6.3 Clock crossings
-------------------

The only crossings between ``clk_smp`` and ``clk_reg`` are the register
port's request, busy and acknowledge levels and the data held with them.
Each level passes a two-stage synchronizer. The held data changes only while
the level that qualifies it is stable, and no reset clears it. The path is
bounded to one ``clk_smp`` period without clock latency so that the held
data always arrives before the synchronized level.

6.4 Transitions
---------------

Every net of the top is held to a transition of 0.6 ns in both modes. The
layout flow times its own extraction with the kit's Liberty, and sign-off
times its own extraction with the flow platform's copy of that library.
On the release 1.0 top the two agree within 20 ps for 99% of the stages
whose output transition is below 0.6 ns, and the flow reads such stages
slower than sign-off at the median. Above 0.6 ns sign-off reads stages
later: by 7 ps at the median between 0.6 and 0.7 ns, 18 ps between 0.9 and
1.0 ns, and 55 ps between 1.4 and 2.0 ns, because its extraction reads long
nets about 3.5% heavier and a weak cell's delay at a slow transition follows
its load closely. Of the 609 endpoints within 1.5 ns of a setup miss, none
whose path stays below 0.6 ns reads better in the flow than at sign-off,
while paths with a slower stage read up to 106 ps better. The limit also
equals the tag SRAM inputs' own limit at the slow corner (0.595 ns) and
lies well inside the cell tables, which end at 2.51 ns. With it met, the
routed repair keeps 0.05 ns of setup and an 8% slew margin.

The partition carries no such limit, because the flow reads each of its
endpoints at least 8 ps slower than sign-off at every transition up to its
slowest, 1.18 ns.

7 Floorplan
===========

The four partitions form one column along the west edge, ``u_ch0`` at the
north, each a 2:1 landscape rectangle at 52% utilization with 20 um
channels between them. Each partition's sample pins face the die's west
edge and its east edge faces the top column, so no signal crosses a
partition. A margin of 30.24 um between the die's west edge and the
partitions holds rows for the sample inputs' port buffers and the antenna
diodes at the partitions' sample pins, under one VDD and one VSS
TopMetal1 stripe.

The outline of a partition is a 2:1 rectangle at 52% utilization, counting
the routed partition's cells and both SRAMs over the core, within half a
point. It was sized from the routed netlist of the frozen RTL on the
3.78 um row and 0.48 um site grid, with a core inset of 3.84 um and
3.78 um: 186 rows give an outline of exactly 1,421.28 x 710.64 um, in
whose core of 993,874 um2 the 330,796 um2 of cells and 186,361 um2 of SRAM
of run P8 fill 52.03%. The two SRAMs lie at the east end,
one along the north edge (R0, pins facing south) and one along the south
edge (MX, pins facing north), leaving a logic band of about 430 um between
them. The east-edge pins lie in that band, with the clock pin at its
middle.

The top column runs the full die height east of the partitions. The
register port and its synchronizers lie at the south end (``reg_*`` pins on
the south edge), the time base and the clock root at mid-height, and the
tag SRAMs back to back near the south end, with the ``rmt_*`` and ``res_*``
pins on the east edge. The column's width is set by the tag SRAM pair and
the nets that pass it, as the table below shows. About 340 nets cross the
pair's north edge, from the register port and the SRAMs' own registers
south of it, and the 57 east pins of ``u_ch3`` that face the pair leave
through the west passage. With passages of 30 and 10 um global routing
overflowed, with 45 and 20 um it was still crowded at those pins, and with
60 and 30 um it routed clean (records of runs T8 to T10). The top's own
cells (417,680 um2 in run T7) would fill a column of about 335 um at 50%
utilization, and fill about a third of this one. The clock spine and the
TopMetal1 supply stripes run over the rows and take no width of their own.

The column width is made up as follows.

=========================================================  ==========
Part                                                       Width (um)
=========================================================  ==========
halo east of the partitions                                12.00
passage west of the SRAM pair                              60.00
tag SRAM ``RM_IHPSG13_1P_256x32_c2_bm_bist``               416.64
passage east of the SRAM pair                              30.00
core inset at the die's east edge                          3.84
**top column**                                             **522.48**
=========================================================  ==========

Partitions route Metal1 to Metal5, with their supply grid on Metal5 and
TopMetal1. The top routes up to TopMetal1, and TopMetal2 carries power.

7.1 Frozen outlines
-------------------

The RTL is frozen, and with it the outlines below. The partition outline
is the 52% outline of section 7, and the die holds four partitions, three
channels of 20.16 um, the 30.24 um west margin, north and south margins of
at least 40 um and the 522.48 um top column. A later RTL change needs a reason
from a report, a review or a failing test.

==========================  ======================  ==============
Outline                     Width x height (um)     Area (mm2)
==========================  ======================  ==============
partition ``rte_channel``   1,421.28 x 710.64       1.010
die ``rte_top``             1,974.24 x 2,986.20     5.895
==========================  ======================  ==============

8 Clocking
==========

``clk_smp`` enters on the east edge at mid-height. An H-tree of equal
branches, routed at double width and double spacing, carries it to the four
partition clock pins, and the first two levels inside each partition follow
the same rule. Each of the four leaf branches also clocks the top's
registers and SRAMs in the same quarter of the top column, through delay
matched to the partitions' own insertion, so that the top and the
partitions share as much of the tree as possible.

The budgets at the slow corner are listed below.

=============================================  ============================
Budget                                         Limit
=============================================  ============================
clock port to partition pin, nominal           1.5 ns
partition pin to any flop or SRAM, nominal     2.2 ns
clock port to any flop or SRAM, late-derated   5.1 ns (planned 3.9 ns)
nominal spread of arrivals, flat               0.2 ns
skew, flat                                     0.6 ns
=============================================  ============================

Skew is the latest late-derated arrival minus the earliest early-derated
arrival over all flops and SRAM clock pins, with common-path pessimism
removed. With 5% derate the unshared latency alone spreads arrivals by
about 10% of itself, so 3.7 ns of nominal insertion costs about 0.37 ns,
and the nominal spread may use the remaining 0.2 ns.

``clk_reg`` drives only the register port's logic at the south end. Clock
gates with a test enable cover every register bank with an enable, and the
whole correlator of a disabled channel.

9 Power
=======

The block is fed by five VDD and five VSS taps on TopMetal2. The north edge
holds VDD, VSS, VDD, VSS, VDD and the south edge VSS, VDD, VSS, VDD, VSS.
TopMetal2 straps run east and west over the whole die, and TopMetal1
stripes in the top column and margins carry the current north and south. A
partition has Metal1 rails, Metal5 straps over its SRAMs to their Metal4
supply pins, and TopMetal1 stripes that are its supply pins, joined from the
top's TopMetal2 by TopVia2.

Peak power is the larger of two workloads: all four channels tracking
noise-like samples with every tap active and the history SRAMs writing, and
MBIST on all ten SRAMs at once. Static drop must stay within 2% per rail at
1.25 times that power. The drops of the two levels add, so the limit is
shared as 0.75% in a partition and 1.25% at the top, that is 0.6% and 1.0%
at peak power. Every supply segment and via must stay within 50% of the
technology LEF's DC current limit at 1.25 times the peak current, because
the product runs for 15 years at up to 125 C junction.

10 Test
=======

The design has full scan with one clock domain a chain, each chain at most
700 flops, stitched by location. A partition has eight chains, enough for
``TAPS`` = 32. The top has seven chains on ``clk_smp`` and one on
``clk_reg``. No chain ends on a synchronizer's first stage. MBIST is started
and read through the register port.

11 Spare cells and revision register
====================================

11.1 Spare cells
----------------

Both levels carry generic spare cells, so that a logic fix after tape-out
needs new metal layers only. A combinational set holds the cells below,
with every input on a tie-low cell (at most eight inputs a tie) and every
output open.

==================  ======  ==========
Cell                Count   Area (um2)
==================  ======  ==========
``sg13g2_nand2_1``  2       14.52
``sg13g2_nor2_1``   2       14.52
``sg13g2_inv_2``    2       14.52
``sg13g2_a22oi_1``  1       10.89
``sg13g2_o21ai_1``  1       9.07
``sg13g2_mux2_1``   1       18.14
``sg13g2_xor2_1``   1       14.52
``sg13g2_buf_2``    1       9.07
``sg13g2_tielo``    3       21.77
**set**             **14**  **127.01**
==================  ======  ==========

A flop group holds scan flops with reset (``sg13g2_sdfrbp_1``) behind one
spare clock gate (``sg13g2_slgcp_1``). The flops' data, scan data and scan
enable inputs and the gate's enable are tied low, and the resets tied high.
The gate's test enable joins ``scan_en``, as every clock gate's does, so
the group idles in ``func`` and is clocked in ``shift``, loading zeros.
Each level's spares are given in the next table. The reach is the largest
Manhattan distance from any point of the standard-cell area to its nearest
set.

================  ====  ===========  =====  ==========  ==============  ==========
Level             Sets  Flop group   Cells  Area (um2)  Share           Reach (um)
================  ====  ===========  =====  ==========  ==============  ==========
``rte_channel``   12    4 flops      176    1,852.5     0.19% of core   320.7
``rte_top``       28    8 flops      406    4,174.9     about 2% of     272.3
                                                        cells
================  ====  ===========  =====  ==========  ==============  ==========

The partition's spares are budgeted at 2,000 um2. Release 1.0 routed at
52.05%, and the ceiling of section 7 is 52.5%. The spares' 1,852.5 um2 add
0.19 points, which leaves about 0.15 points under 52.4% for the repair
differences between builds, so the routed partition must stay at or below
52.4% with every spare counted. At the top about 2% of the cells are
spares, with a single flop group, because each spare gate takes a feed from
its quarter's chain and the flat spread of section 8 had 24 ps left in
release 1.0.

A stage of its own inserts the spares after placement, on candidate points
of a 10 um grid over the rows outside every placement blockage. At the top
the west margin's rows take none. The first set and the flop group sit at
the candidate point nearest the centroid of the area, and each further set
at the point farthest from every set placed so far. The spares are
legalized once and then fixed in place (``FIRM``).

The spare gate's clock pin joins the clock root before the tree is built,
and the tree builder takes it as a sink. At the top the gate, as every gate,
gets a feed from its quarter's chain, and because its branch of eight flops
is shallower than the chain allows for, delay buffers of its own ahead of
its clock pin. Arrivals are balanced with every gate open, which is how a
later change that drives the enable will clock the group.

Spares are kept out of every later change as follows. The combinational
spares, their tie cells and the tie nets are ``dont_touch`` from insertion.
The spare flops and the spare gate stay free until the tree is built,
because the tree builder must reconnect their clock pins, and are then made
``dont_touch`` by their name prefix (``spare_``). The scan stitchers skip
that prefix, and the spares arrive after stitching in any case. The spare
stage writes the spare list (name, master, place, orientation and tie
nets), and every later stage compares its database with it and stops on a
spare that moved, changed master, was removed or was tied to another net.
The same comparison runs on the routed DEF of each level.

11.2 Revision register
----------------------

``REVISION`` (0x0022) reads the release number, 0x0101 in release 1.1, and
``ECO_SPARE`` (0x0023) reads 0 (interface specification, register table).
Each of their 48 bits is a flop in ``clk_smp``, cleared by the reset and
loaded on every clock from a revision-bit cell, ``rte_revision_bit``, which
holds a tie-high and a tie-low cell side by side with the flop's data input
on one of them. A metal-only change of a bit moves that one connection.
Because every read path starts at a flop, the paths are timed and closed in
this release, whatever value the bits take later. Synthesis keeps the flops
and both ties of every pair. The layout keeps the ties from the floorplan
on, and the spare stage places each flop a row above or below the register
bus's read flop of its bit (``acc_rdata``, within 18.2 um in a trial build)
with its tie pair beside it, fixes the ties there and compares them with
the spare list after every stage.

12 Release 1.2: metal-only change of the top
=============================================

Release 1.2 adds an MBIST first-fail capture to the top (interface
specification, section 5.1) and sets ``REVISION`` to 0x0102, by connections
alone on the routed release 1.1 top. The partition, its views and the
release 1.1 RTL and scripts do not change. The change of RTL and bench is a
patch that make applies to a copy of the release 1.1 sources, and the copy's
synthesized netlist is the reference of the change's equivalence.

12.1 Capture logic
------------------

The capture register is ``ECO_SPARE``'s own flops, 17 of its 32, so that
the clock tree, the scan chains and the reset net stay as they are. With
``clr`` the controller's clear pulse, ``armed`` its state past the settle
state, ``any`` the OR of the ten flags and V the valid flop (bit 31), the
flops take

- V' = not clr and (V or (armed and any))
- Q'(k) = V ? Q(k) : n(k) for each field bit k, with n(k) its new value

and the read gates of the field bits take the register's select and V
instead of the select alone, so that the fields read 0 while V is 0. While V
is 0 the field flops follow the controller's address, element and operation
and the index of the flags every cycle; in the cycle in which a flag is
first seen armed, V rises and the fields hold that cycle's values from then
on. What software reads is what the interface specification gives, and the
flags reach only V's data input and the four index bits, through at most six
gates each. The first form of the change (trials E0 to E4 of its run
record), which loaded and cleared every field from a shared load signal,
needed a load tree of ten levels from the flags to 17 flops and missed setup
by 5.5 ns.

The index is the lowest flag set (idx3 none of flags 0 to 7, idx2 none of
0 to 3 and one of 4 to 7, idx1 and idx0 by multiplexers of the flag pairs),
formed from the flags of channels 0 and 1 where they pass the register bus
(about 500 um north of the capture) and from the other six where they pass
the capture. With no flag set it gives 8, which is never read. The element
and the arming come from the controller, 1.3 mm north, over legs driven by
spare inverters and driven again half way. The address, the operation, the
flags and the field flops' outputs are taken from existing nets where they
pass nearest: the address from one of the copies of the controller's
broadcast, a field flop's output from the read path's buffer of it. A net
that the capture taps keeps its wires and gains a branch. One load of
``element[1]``, whose net already has the fanout limit of 8, moves behind
the spare buffer that starts that leg, and the read gates of the 16 field
bits move from the register's select to three new select nets gated by V.

12.2 Spare map
--------------

The map (``eco/spare_map.tcl``) is written by a script
(``eco/map_spares.py``) from the release 1.1 spare list, routed DEF and
timing: each gate of the logic above takes a spare cell of a master that
can serve it (a NAND or NOR with joined inputs as an inverter, an OAI21 with
joined OR inputs as a NAND, an AOI22 with joined pairs as a NOR, an XOR2
with one input left on its tie as a buffer). The assignment is improved by
annealing and then greedy passes against a model of the slow corner
(``eco/spare_timing.py``):

- each cell's delay and output transition from its Liberty tables, at the
  transition that reaches its input and the load that it drives;
- each net's wire from the rectilinear spanning tree of its pins, 5% longer,
  at 0.232 fF and 1.9 ohm per micron: 0.20 fF nominal, the 90th percentile
  that sign-off's extraction gave the routed nets of trial E8, times 1.12 at
  the slow corner and 3.5% for sign-off's extraction against the flow's;
- at each load, the wire's delay and the transition that it adds (in
  quadrature) from an Elmore estimate along the path from the driver;
- each tapped net's driver, capacitance, loads, arrival and worst load
  transition as release 1.1 times them at the slow corner on its extracted
  wires (``eco/tap_loads.tcl``), with the branches added.

On the 90 spare-driven nets of trial E8, the model's worst load transition
came to between 0.81 and 1.97 times what the flow measured on the routed
layout, 1.13 times in the middle. The cost counts every load transition over
0.5 ns, the lateness of the capture flops' data inputs and of the moved read
gates, fanout over 8 counted in pins (a joined input is two loads), branches
of tapped nets past 300 um (their metal would break the antenna ratio of the
spare input at their end), and then wire. A move takes a gate to another
cell within a window that shrinks as the annealing cools, swaps two gates,
takes a gate and the gates that feed it alone into one set, or gives a
field bit's hold term another form and pair of VALID drivers. The forms are
an AOI22 and an inverter; a multiplexer selected by V; three NAND2; three
NOR2; and the multiplexer or the three NAND2 followed by a buffer. A tapped
signal joins, among the existing nets that carry it (the copies of a
broadcast, a field flop's output and the read path's buffer of it), the one
that costs least. The signals that cross from the controller and from the
northern flags are driven again on the way: the arming by five drivers,
each element bit by four, the flags' terms by three. Spare cells with a pin
that the router cannot reach once every other net is held are left out; a
probe session (``eco/probe_spares.tcl``) finds them.

The table below compares the cells that the map uses with those of the
eight sets within 450 um of a capture flop (sets 3, 5, 9, 13, 20, 22, 26
and 27); usable cells are those whose pins the router reaches with every
other net held.

===============  ========  ===========  =========================
Master           Map uses  Within       Usable in the sets within
                           450 um       450 um (8 sets)
===============  ========  ===========  =========================
inv_2            27        12           16
nand2_1          21        14           16
nor2_1           17        12           15
buf_2            14        7            7
mux2_1           9         6            6
a22oi_1          6         5            7
o21ai_1          4         4            7
xor2_1           3         1            7
**all**          **101**   **61**       **81**
===============  ========  ===========  =========================

Seventeen of the 28 sets serve the map. Within 450 um of the capture flops
the map uses every usable buffer and multiplexer and all but two AOI22,
NAND2 and NOR2 cells and four inverters of drive 2; what it cannot place
there goes to sets 250 to 800 um away, where a cell of drive 1 that drives
a net into the next set breaks the transition limit (section 12.4).

The map is written with the annealing's seed and length of ``eco/eco.mk``,
which make repeats exactly (``make check-eco-map``): seeds give maps of
unequal quality, and the one chosen (205) gave the fewest pins over the
transition limit among the maps laid out (the change's run record,
section 4.2). Five moves are then applied in order
(``eco/map_refinements.txt``): each was laid out on the rebuilt top by
``eco/refine_map.py`` and lowered the transition excess over the limit
that the flow measured, which the model alone could not rank (trial E22).
None of the maps meets the limit.

12.3 The change
---------------

The change is a stage on the rebuilt release 1.1 routed top
(``eco/metal_eco.tcl``). It locks every instance, moves the connections
that the map gives (spare inputs off their ties, the capture flops' data
inputs off theirs, ``REVISION`` bits 0 and 1 to the other tie of their
pairs, the moved load of ``element[1]`` and the ten moved read-gate inputs),
and routes only the changed nets, below TopMetal1, with every other net
held as special wiring (``eco/route_changed.tcl``). A tapped net is routed
in a first session from its new pins to a pin placed on its own wires, and
keeps all of its old wires; the branch joins a top-layer wire, or one that
reaches the driver through its own layer and below, where one lies near,
so that the antenna ratios of the old gates stay as they were and a new
gate sees only its branch's metal below the junction. A net that lost a
pin, such as a spare's tie net, is routed anew in a second session. The
finishing session mends an antenna violation by layer changes alone (metal
bridges on the changed nets' wires). The nets routed anew keep twice the
layer's spacing on Metal3 to Metal5, which takes coupling capacitance off
their legs between sets; their final wires are of the layers' own width.
No cell is added, removed, resized or moved, and no timing or transition
repair runs.

The change's own sign-off configuration (``signoff/rte_top_eco.toml``)
includes the top's locked limits and a ``[frozen]`` table whose start is the
release 1.1 routed DEF, keeping ports, pins and their order, outline,
placement, base layers and clock tree, and holding TopVia1, TopMetal1,
TopVia2 and TopMetal2. Its goals hold cells added, removed, resized and
moved at 0, and the rerouted nets at 217: 177 routed anew (the 101 output
nets of the spares used, the 48 tie nets whose spare inputs moved, the 20
tie nets that the capture flops and ``REVISION`` bits 0 and 1 leave, and
eight nets that lose a pin: ``element[1]``, the register's select net
``net7669``, two select nets and one select copy of the moved read gates,
and the read path's copies of bits 24, 26 and 27) and 40 tapped (the nets of
the tapped signals and field flop outputs that the map joins).

12.4 Status
-----------

The status of release 1.2 is given in the integration notes, section 8.
The pins of the change that exceed the transition limit are on the hold
terms' and the index's NAND2, NOR2, AOI22 and multiplexer legs between
sets, the flag terms' NOR2 legs, VALID's root buffer on about 1 mm, a
tapped field flop output and the tapped copy of VALID. The worst is the
load of the index bit 3 term, a NOR2 on 616 um of wire. They are set by the
spares near the capture. Release 1.1 spread its 28 sets about 250 to 300 um
apart for a 272 um reach, eight sets (81 usable cells) lie within 450 um of
the capture flops, and the map uses 61 of those. On the committed map's
routed nets at the slow corner, a NOR2 or AOI22 of drive 1 stays within the
limit up to about 300 um of wire and a NAND2 up to about 350 um, so such a
cell's net into the next set, 250 to 300 um away and longer as routed,
breaks the limit or comes within a few tens of picoseconds of it. A change
within the limit needs spares placed for it beside ``ECO_SPARE`` (a
base-layer change) or a capture logic of fewer cells.
