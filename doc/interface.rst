.. ===========================================================================
.. interface.rst : Dikdik-RTE ports, registers and records
.. ===========================================================================

=====================================
Dikdik-RTE interface specification
=====================================

1 Overview
==========

Dikdik-RTE is seen by the chip through four sample inputs, the modem's remote
measurement stream, the result stream and a register port. This document
gives every port, register and record format, and the outcome wherever two
requests can meet on one address or resource. The function behind them is
given in the design specification, section 4 to 6.

All numbers are two's complement where signed. Bit 0 is the least
significant bit. A register address is a word address on the 16-bit
register port. "Cycle" means a ``clk_smp`` cycle unless stated otherwise.

2 Top-level ports
=================

The ports of ``rte_top`` are listed below. Each port is synchronous to the
clock named in the table.

====================  ====  =====  ==========  ===================================
Port                  Dir   Width  Clock       Description
====================  ====  =====  ==========  ===================================
``clk_smp``           in    1                  sample clock, 133 MHz
``clk_reg``           in    1                  register-port clock, 40 MHz
``rst_smp_n``         in    1      async       sample-domain reset, active low
``rst_reg_n``         in    1      async       register-domain reset, active low
``smp_chN_i``         in    4      clk_smp     sample I of link N (N = 0 to 3)
``smp_chN_q``         in    4      clk_smp     sample Q of link N
``rmt_data``          in    64     clk_smp     remote measurement record
``rmt_valid``         in    1      clk_smp     remote record valid
``rmt_ready``         out   1      clk_smp     remote record accepted when high
``res_data``          out   64     clk_smp     result beat
``res_valid``         out   1      clk_smp     result beat valid
``res_last``          out   1      clk_smp     last beat of a result record
``res_ready``         in    1      clk_smp     result beat taken when high
``reg_req``           in    1      clk_reg     register request (level)
``reg_we``            in    1      clk_reg     1 for a write
``reg_addr``          in    16     clk_reg     word address
``reg_wdata``         in    32     clk_reg     write data
``reg_ack``           out   1      clk_reg     acknowledge (level)
``reg_rdata``         out   32     clk_reg     read data, valid while reg_ack is high
``test_mode``         in    1      static      1 in the scan modes
``scan_en``           in    1      clk_smp     scan shift enable
``scan_in``           in    40     both        scan chain inputs
``scan_out``          out   40     both        scan chain outputs
====================  ====  =====  ==========  ===================================

Scan bits 8k to 8k+7 belong to channel k, bits 32 to 38 to the top's
``clk_smp`` chains and bit 39 to the top's ``clk_reg`` chain. In the
functional mode ``test_mode`` and ``scan_en`` are 0.

2.1 Sample inputs
-----------------

Each link presents one complex sample every cycle, with no valid or stall.
``smp_chN_i`` and ``smp_chN_q`` are signed 4-bit values (-8 to +7).

2.2 Valid and ready streams
---------------------------

``rmt_*`` and ``res_*`` follow the usual valid and ready rule. A beat is
transferred in a cycle in which valid and ready are both high. Once valid is
high, the sender holds the beat and valid until it is transferred. The block
holds ``rmt_ready`` and ``res_valid`` low while ``rst_smp_n`` is low. They rise
at the earliest on the third ``clk_smp`` rising edge after ``rst_smp_n``
rises.

2.3 Register port
-----------------

The register port uses a four-phase level handshake on ``clk_reg``:

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them until ``reg_ack`` is high.
2. The block raises ``reg_ack``. ``reg_rdata`` is valid while ``reg_ack`` is
   high, and is 0 for a write.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``. The master may raise the next request in the
   cycle after it sees ``reg_ack`` low.

A request may be raised in the first ``clk_reg`` cycle after ``rst_reg_n``
rises. The block delays its acknowledge as needed, so the master needs no
wait of its own. Typical latency from ``reg_req`` to ``reg_ack`` is 8 to 12
``clk_reg`` cycles for a top register. A history read can take up to 16
cycles longer.

3 Resets and ordering rules
===========================

This section gives the outcome wherever requests meet on one address or
resource, or a reset meets a transfer.

3.1 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own domain. Each channel has its own synchronizer, so
the channels may leave reset one cycle apart. No function depends on the
channels leaving reset together.

A ``rst_smp_n`` reset alone returns every sample-domain register to its
reset value, as listed in section 5: channel settings, rates, time base,
Kalman state, tag valid bits, result FIFO and MBIST state. The register
port's ``clk_reg`` side keeps its state.

A ``rst_reg_n`` reset alone returns the ``clk_reg`` side of the register
port to idle, with ``reg_ack`` low. Every sample-domain register keeps its
value.

3.2 Register port against each reset
------------------------------------

The ``clk_reg`` side issues a request to the sample domain only while the
sample side reports itself idle. The sample side reports itself busy from
the cycle in which it takes a request until it has dropped its acknowledge.
The ``clk_reg`` side's copy of that busy level reads busy after a
``rst_reg_n`` reset.

================================  ==========================================
Event                             Outcome
================================  ==========================================
``rst_smp_n`` low while a         The request waits. It is served exactly
request is waiting                once after the sample domain leaves reset,
                                  and then acknowledged.
``rst_smp_n`` low after the       The access has taken effect, and the
sample side took the request      acknowledge follows normally if the reset
                                  came after the access. Otherwise the
                                  request is served again once, after the
                                  reset.
``rst_reg_n`` low while a         The ``clk_reg`` side drops the request and
request is in flight              ``reg_ack`` stays low. The access may or
                                  may not take effect (the order is free),
                                  and its acknowledge is never reported.
First request after either reset  It waits until the sample side is idle,
                                  then is served and acknowledged once.
================================  ==========================================

``reg_ack`` never rises for a request while ``rst_smp_n`` has been low for
three or more ``clk_reg`` rising edges. Within the first two edges a request
that the sample side completed before the reset may still be acknowledged.

3.3 History reads against dumps
-------------------------------

A dump writes each history SRAM once a cycle for up to 16 cycles. A history
read through the register port waits for a cycle with no dump write, so it
can be delayed by up to 16 cycles. Reading the I half of a history word
latches all 64 bits, and reading the Q half of any word returns the Q half of
the word latched by the last I-half read. A word read I half first, then Q
half, is therefore always one dump's word, even if a dump overwrites the slot
between the two reads.

3.4 Tag slots and differencing
------------------------------

Local records (from the channels) and remote records (from ``rmt_*``) go
through one arbiter, which takes one record at a time. When a local and a
remote record are offered in the same cycle, the local one is taken first.
For a record of link l and epoch e the slot is {l, e[4:0]}. The record is
paired if the slot of the other kind is valid and holds epoch e (all 10
bits). A pair gives exactly one result, clears the other slot's valid bit and
is not stored. An unpaired record is written to its tag SRAM and its slot is
marked valid, replacing whatever the slot held.

At each epoch strobe with epoch number n, the block clears the valid bits of
slot {l, (n + 16)[4:0]} for every link l in both memories, so a stored record
is discarded 16 epochs after its own epoch. A record of an epoch more than 15
epochs ahead of the local epoch may therefore be discarded before its partner
arrives.

Records of a link whose enable bit in ``CTRL.link_en`` is 0 are dropped and
counted in ``DROP_COUNT``. Each channel's record waits in a holder of one
record until the arbiter takes it, and a record that finds its holder still
full is dropped and counted. Records that arrive in the same cycle are taken
in link order. When an epoch strobe and a store meet on one slot in the same
cycle, the clearing wins. Disabling a link keeps its valid bits, which then
age out.

A pair formed while the Kalman filter is busy with the previous pair, about
130 cycles a pair, waits in the arbiter, which takes no other record until
the filter accepts it. The remote receiver holds one more record, so
``rmt_ready`` can stay low for up to about 520 cycles after an epoch at
which all four links pair.

3.5 MBIST against functional access
-----------------------------------

MBIST is exclusive. While ``STATUS.mbist_busy`` is high:

- the correlators of every channel are stopped, and no dump or history write
  takes place;
- ``rmt_ready`` is low;
- local records are dropped and counted in ``DROP_COUNT``, and no pair is
  formed;
- a remote record accepted before the start and not yet taken waits in the
  remote receiver and is taken after the exit;
- a register read of a history or tag window returns 0 at once, and a write
  to it is ignored;
- the result sender goes on sending what its FIFO holds.

On exit every tag valid bit and every history slot count is cleared, the
accumulators are cleared, and tracking resumes from the held NCO rates. The
first dump of every tap after the exit is discarded, so that every dump used
covers one whole coherent period.

3.6 Result FIFO and overflow
----------------------------

The result FIFO holds 8 beats (two records). A result record is written to
the FIFO only if all four beats fit. Otherwise the whole record is dropped
and ``RES_DROP`` counts it. The first beat of a record is offered only after
its last beat is in the FIFO.

A ``rst_smp_n`` reset empties the FIFO and may cut a record short. The first
beat of every record has ``res_data[63]`` set and no other beat has it, so a
receiver that sees a beat with bit 63 set discards any unfinished record.

3.7 Remote backpressure
-----------------------

The remote receiver holds one record. ``rmt_ready`` is high when that holder
is empty, MBIST is idle and the sample domain is out of reset. A record is
taken by the arbiter within 16 cycles when the arbiter is otherwise idle,
and waits while the arbiter holds a pair for the Kalman filter.

4 Records
=========

4.1 Measurement record
----------------------

A measurement record is 64 bits. The same format is sent by a channel on
``ms_data``, stored in both tag SRAMs and received as one ``rmt_data`` beat.
The fields are listed below.

==========  =========  ===================================================
Bits        Field      Description
==========  =========  ===================================================
63:62       link       link number (the channel sends 0, the top fills it)
61:52       epoch      epoch number, 10 bits
51:28       chips      whole chips, 24 bits, carried through code wraps
27:12       chip_frac  fraction of a chip, in units of 2^-16 chip
11:0        carrier    carrier phase, in units of 2^-12 cycle
==========  =========  ===================================================

Bits 51:12 form the code phase C, a 40-bit unsigned number in units of
2^-16 chip.

4.2 Result record
-----------------

A result record is four beats, the last with ``res_last`` high. Reserved
bits are 0. Let L and R be the local and remote code phases of the pair.
Then S = (L + R) modulo 2^40, and D = (L - R) modulo 2^40 taken as a signed
40-bit number (-2^39 to 2^39 - 1). Both wrap at 40 bits because the chip
counts do. S is twice the range and D twice the clock offset, both in units
of 2^-16 chip, that is, the half-sum and half-difference in units of 2^-17
chip. The 41-bit fields hold S with bit 40 at 0 and D sign-extended.

====  ==========  =========================================================
Beat  Bits        Field
====  ==========  =========================================================
0     63          start of record, 1
0     62:61       link
0     60:51       epoch
0     50:41       reserved
0     40:0        S, range sum
1     63:41       reserved
1     40:0        D, offset difference, signed
2     63:32       reserved
2     31:0        Kalman offset estimate x0 after the update
3     63:32       reserved
3     31:0        Kalman drift estimate x1 after the update
====  ==========  =========================================================

5 Top registers
===============

Top registers are listed below. Reset values apply on ``rst_smp_n``. A read
of an address that is not listed returns 0, and a write to it is ignored.
Unused bits of the top registers read 0, as do the write-only KF_RESET and
MBIST_CTRL.

=============  ==============  =====  ===========  ==================================================
Address        Name            Acc    Reset        Description
=============  ==============  =====  ===========  ==================================================
0x0000         ID              R      0x52544531   block identifier
0x0001         CTRL            RW     0            [0] run: time base runs; [7:4] link_en
0x0002         EPOCH_PERIOD    RW     4096         [23:0] epoch period in cycles, at least 1024
0x0003         STATUS          R/W1C  0            [0] refused (sticky), [1] mbist_busy, [2] mbist_done,
                                                   [3] mbist_pass
0x0004         TIME_LO         R      0            local time [31:0]; a read latches TIME_HI
0x0005         TIME_HI         R      0            local time [63:32] as latched
0x0006         EPOCH           R      0            [9:0] current epoch number
0x0007         RES_DROP        R/W    0            result records dropped; any write clears it
0x0008         DROP_COUNT      R/W    0            measurement records dropped; any write clears it
0x0009         PAIR_COUNT      R/W    0            pairs formed; any write clears it
0x0010         KF_Q0           RW     16           process noise of x0, signed
0x0011         KF_Q1           RW     1            process noise of x1, signed
0x0012         KF_R            RW     256          measurement noise, signed, at least 1
0x0013         KF_P_INIT       RW     0x00100000   initial P00 and P11, signed
0x0014         KF_RESET        W      0            [3:0] reset the Kalman state of each link
0x0018+2l      KF_X0_l         R      0            x0 of link l
0x0019+2l      KF_X1_l         R      0            x1 of link l
0x0020         MBIST_CTRL      W      0            [0] start
0x0021         MBIST_FAIL      R      0            [9:0] fail per SRAM
0x0022         REVISION        R      see text     [15:8] major, [7:0] minor
0x0023         ECO_SPARE       R      0            MBIST first-fail capture (section 5.1)
0x0200-0x02FF  LOCAL_TAG       R      undefined    local tag SRAM word at address - 0x0200
0x0300-0x03FF  REMOTE_TAG      R      undefined    remote tag SRAM word at address - 0x0300
0x1000-0x4FFF  channel window  RW                  channel k at 0x1000 * (k + 1), offset [11:0]
=============  ==============  =====  ===========  ==================================================

A write of EPOCH_PERIOD[23:0] below 1024, or of KF_R as 0, is refused: the
register keeps its value and ``STATUS.refused`` is set. KF_R must be at
least 1, although only 0 is refused. Writing 1 to ``STATUS.refused``,
``mbist_done`` or ``mbist_pass`` clears it, and a new MBIST start clears the
last two. The counters wrap at 2^32, and a clearing
write wins over a count in the same cycle. A KF_RESET write takes effect
after an update in progress has been written back.

``CTRL.run`` rising clears the local time, the epoch counter, the epoch
number and every valid bit of both tag memories, so no record of an earlier
run is paired with one of the new run. Every record that reaches the top
up to and including the cycle in which ``run`` is written to 1 belongs to
the earlier run. In that cycle the records that wait in the local holders
and in the remote receiver, a remote record transferred in that cycle, and
the record that the arbiter holds unless it is already paired, are dropped
and counted in ``DROP_COUNT``. A remote record transferred in a later cycle
belongs to the new run. While ``run`` is high, the local time counts every
cycle and an epoch strobe occurs every EPOCH_PERIOD cycles. The first strobe comes
EPOCH_PERIOD cycles after the cycle in which ``run`` is written to 1, plus
one, and carries epoch number 1. While ``run`` is low, the local time, the
epoch counter and the epoch number hold. An EPOCH_PERIOD write while the
time base runs applies to the epoch in progress, whose strobe comes when
its count reaches the new period, or in the next cycle if the count has
already passed it.

MBIST_FAIL bit 2k+m is history SRAM m of channel k, bit 8 the local tag SRAM
and bit 9 the remote tag SRAM. A start while MBIST is busy is ignored.

Each bit of REVISION is a register that is cleared by the reset and loaded
from a tie cell on every ``clk_smp`` edge. REVISION therefore reads the
release number from the first clock after the synchronized reset is
released: 0x0101 in release 1.1 and 0x0102 in release 1.2. Writes to
REVISION and ECO_SPARE are ignored. In release 1.1 every bit of ECO_SPARE is
built the same way and reads 0.

Tag SRAM addresses are {link[1:0], epoch[4:0], word}, where word 0 holds
record bits 31:0 and word 1 bits 63:32.

5.1 MBIST first-fail capture
----------------------------

From release 1.2, ECO_SPARE holds the position of the first MBIST failure
of a run. Its fields are listed below. The bits that are not listed read 0.

=======  ========  =============================================================
Bits     Field     Description
=======  ========  =============================================================
31       VALID     a failure has been captured since the last start
27:24    SRAM      MBIST_FAIL bit of the first flag; the lowest when several are
                   first seen in the same cycle
22:20    ELEMENT   march element of the controller's command in the capture
                   cycle, 0 to 5
16       WRITE     operation of that command: 0 read, 1 write
7:0      ADDRESS   address of that command
=======  ========  =============================================================

The capture is cleared by ``rst_smp_n`` and in the cycle after an accepted
MBIST start, the cycle in which the tag SRAMs' flags of MBIST_FAIL are
cleared. It is armed from the first cycle after the controller's settle
state, at least five cycles after the start, until the controller is idle
again. That covers every compare of the run and none of the flags of an
earlier run, which stay visible for two cycles after the clear. In the first
armed cycle in which any MBIST_FAIL flag is 1, VALID is set and the fields
take the controller's command of that same cycle. The capture then holds
until the next start. While VALID is 0, ECO_SPARE reads 0.

The controller issues one command a cycle, in this order, 2,560 commands in
all. A write of 0 or 1 writes that value to every bit of the word, and a
read expects it in every bit.

=======  ===========  ==========================  ===============================
Element  Direction    Commands at each address    Position p of the command
=======  ===========  ==========================  ===============================
0        up           write 0                     a
1        up           read 0, write 1             256 + 2a + WRITE
2        up           read 1, write 0             768 + 2a + WRITE
3        down         read 0, write 1             1280 + 2(255 - a) + WRITE
4        down         read 1, write 0             1792 + 2(255 - a) + WRITE
5        up           read 0                      2304 + a
=======  ===========  ==========================  ===============================

A read that fails raises its flag at the top a fixed number of commands
after it was issued, the compare latency of its SRAM kind:

=============================  ========  =================================================
SRAM kind                      Latency   Stages after the command
=============================  ========  =================================================
history SRAM (bits 0 to 7)     4         partition command register, read, output
                                         register, compare into the flag
tag SRAM (bits 8 and 9)        3         read, output register, compare into the flag
=============================  ========  =================================================

The failing read is therefore the command at position p - L, where p is the
position of the captured fields and L the latency of the SRAM kind that
SRAM names. The step back crosses element boundaries in the order above, so
that a read of address 255 at the end of an ascending element is found from
a capture in the next element. After the last command, the controller keeps
element 5, address 255 and a read in the fields. A failure first found by
one of the last L + 1 reads of the march is captured with that last
position, and its address then lies between 255 - L and 255.

6 Channel registers
===================

Each channel has the registers below, at offset [11:0] in its window.

=============  ===============  =====  ==========  ==================================================
Offset         Name             Acc    Reset       Description
=============  ===============  =====  ==========  ==================================================
0x000          CTRL             RW     0           [0] enable, [1] carrier loop closed,
                                                   [2] code loop closed
0x001          STATUS           R/W1C  0           [0] refused (sticky), [1] mbist_active,
                                                   [7:4] newest slot, [8] history valid
0x002          COH_LEN          RW     1000        [15:0] coherent period in cycles, at least 64
0x003          CODE_LEN         RW     1023        [9:0] code length in chips, 2 to 1023
0x004          CODE_G2_INIT     RW     0x3FF       [9:0] start state of the G2 register
0x005          CARR_RATE        RW     0           write: loads the carrier integrator and rate;
                                                   read: current carrier rate
0x006          CODE_RATE_NOM    RW     0           nominal code rate
0x007          CODE_AID         RW     0           [15:0] carrier aiding factor, unsigned Q0.16
0x008          GAINS            RW     0           [3:0] K1, [11:8] K2, [19:16] Kc
0x009          EPL              RW     TAPS/2, 1   [4:0] prompt tap p, [9:8] spacing s (1 or 2)
0x00A          CHIP_INIT        RW     0           [23:0] chip count loaded when enable rises
0x00B          CODE_RATE        R      0           current code rate
0x00C          DISC             R      0           [31:16] code error e_c, [15:0] carrier error e_p
0x00D          MEAS_LO          R      0           last measurement record [31:0]; a read latches MEAS_HI
0x00E          MEAS_HI          R      0           last measurement record [63:32] as latched
0x00F          DUMP_COUNT       R      0           dumps of tap 0 since enable (wraps)
0x010          SAMPLE_COUNT     R      0           samples taken by the correlator since enable (wraps)
0x011          TAPS             R      TAPS        number of taps
0x400-0x7FF    HISTORY          R      undefined   history word, offset [9:0] = {slot[3:0], tap[4:0], half}
=============  ===============  =====  ==========  ==================================================

A write is refused, leaving the register unchanged and setting
``STATUS.refused``, for COH_LEN below 64, CODE_LEN below 2, EPL with s not 1
or 2, or with p - s below 0 or p + s above TAPS - 1.

In a HISTORY read, half 0 returns I (word bits 63:32) and half 1 returns Q
(word bits 31:0); section 3.3 gives the rule. A read of a tap at or above
TAPS returns 0 and leaves the latch alone. ``STATUS.history valid`` and the
newest slot field change when the last tap of a dump is written, which sets
history valid and gives newest slot that dump's slot. A dump cut short by a
disable or by MBIST changes neither. Both are cleared at enable and at
MBIST exit.

A COH_LEN write while the channel runs takes effect at the next period, and
an EPL write during a dump from the next dump. DUMP_COUNT counts every close
of tap 0, the discarded first one included, and SAMPLE_COUNT every cycle in
which the correlator runs. While the channel is disabled its NCOs hold.
During MBIST they keep running and records are still sent. Unused register
bits read 0, and a write to a read-only register is ignored.

7 Partition ports
=================

The ports of ``rte_channel`` are listed below. Every partition input is
registered at the partition edge, and every output comes straight from a
register. The sample pins lie on the west edge and all others on the east
edge.

================  ====  =====  ===============================================
Port              Dir   Width  Description
================  ====  =====  ===============================================
``clk``           in    1      clock, from ``clk_smp``
``rst_n``         in    1      reset, from ``rst_smp_n``, synchronized inside
``test_mode``     in    1      scan modes
``scan_en``       in    1      scan shift enable
``scan_in``       in    8      scan chain inputs
``scan_out``      out   8      scan chain outputs
``smp_i``         in    4      sample I
``smp_q``         in    4      sample Q
``rb_req``        in    1      register request, one cycle
``rb_we``         in    1      write
``rb_addr``       in    12     offset in the channel window
``rb_wdata``      in    32     write data
``rb_ack``        out   1      acknowledge, one cycle
``rb_rdata``      out   32     read data, valid with rb_ack
``ep_strobe``     in    1      epoch strobe, one cycle
``ep_number``     in    10     epoch number, valid with ep_strobe
``ms_valid``      out   1      measurement record valid, one cycle
``ms_data``       out   64     measurement record
``mb_active``     in    1      MBIST session: stop functional access
``mb_bist_en``    in    1      drives A_BIST_EN of both SRAMs
``mb_men``        in    1      BIST memory enable
``mb_wen``        in    1      BIST write enable
``mb_ren``        in    1      BIST read enable
``mb_addr``       in    8      BIST address
``mb_din``        in    1      data background, repeated on all 64 bits
``mb_check``      in    1      compare the data read by this command
``mb_expect``     in    1      expected background of that read
``mb_clear``      in    1      clear both fail flags
``mb_fail``       out   2      sticky fail flag of each SRAM
================  ====  =====  ===============================================

The top issues at most one ``rb_req`` at a time and waits for ``rb_ack``.
``rb_we``, ``rb_addr`` and ``rb_wdata`` are read only in the cycle of
``rb_req``. The channel answers every request with exactly one ``rb_ack``,
within 40 cycles. A HISTORY read while ``mb_active`` is high returns 0 at
once, without an SRAM read. A channel in reset answers no request, and the
top's bus waits for it. ``ms_valid`` pulses once for each epoch strobe while
the channel is enabled, at most 8 cycles after ``ep_strobe`` reaches the
partition pin.

The top holds ``mb_active`` high for at least 4 cycles before and after
every change of ``mb_bist_en``, and holds ``mb_men`` low in the cycle before
and after each such change. The channel registers each ``mb_*`` input once,
so the same spacing holds at its SRAM pins.
