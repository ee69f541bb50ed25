.. ===========================================================================
.. design_review.rst : faults found in the plan, and their fixes
.. ===========================================================================

=========================
Dikdik-RTE design review
=========================

1 Findings
==========

The plan was worked through case by case against the requirements before
design work began, and again after the first specification. Each fault
below was shown with a failing case. The table gives the fix now in the
specification and the test or run that covers it. Bench runs are named by
their plusargs (``+test=NAME``) in the top bench (``top``) or the channel
bench (``channel``).

======  ==========================================  ========  ==========================================  ==========================================
ID      Failing case                                Severity  Fix                                         Covered by
======  ==========================================  ========  ==========================================  ==========================================
DR-1    A ``rst_smp_n`` reset alone after a         serious   Four-phase level handshake whose rest       top ``reset_smp`` and ``reset_reg``;
        completed toggle handshake replays the                state is the reset state on both sides.     bench assertion that ``reg_ack`` never
        old write or acknowledges a new read with             The sample side serves a rising request     rises while the sample domain is held in
        stale data.                                           only out of reset.                          reset
DR-2    Dump, tag and remote writes during March    serious   MBIST is exclusive: correlators stopped,    top ``mbist``; SRAM wrapper assertion on
        C- are lost, and a later remote record                ``rmt_ready`` low, accesses stopped, both   both enables around every A_BIST_EN edge
        pairs with March background data.                     SRAM ports idle around A_BIST_EN, tag
                                                              valid bits cleared on exit.
DR-3    With epoch[4:0] alone and no valid bit, a   serious   One 64-bit record with a 10-bit epoch,      top ``remote`` and ``aging``
        lost remote leaves a slot that a remote               valid bit a slot, pairing only on an
        32 epochs later pairs with.                           equal stored epoch, one arbiter.
DR-4    A reset after the first beat of a result    serious   ``res_last`` on the last beat, and a        top ``reset_smp``
        record shifts every later record.                     record is offered only when whole.
DR-5    A capture bank of 3,100 flops does not      serious   Staggered dump straight into the history,   first synthesis and placed utilization,
        fit the planned partition at 52%.                     outline derived from the synthesized area.  recorded in runs/
DR-6    The flat skew budget left out 5% OCV on     serious   Skew defined flat with derates, top sinks   flat clock script from the first clock
        4.3 ns of unshared insertion (0.70 ns                 on the partitions' leaf branches, nominal   tree on
        against 0.6).                                         insertion planned at 3.7 ns.
DR-7    Four chains of 700 hold fewer flops than    minor     Eight chains a partition, each at most      floorplan and scan check in CI; scan shift
        a channel has.                                        700 flops.                                  simulation
DR-8    A 15-cycle coherent period leaves the       minor     Minimum coherent period of 64 cycles,       top ``regs``; channel ``regs`` and
        history burst unfinished and no cycle                 refused below that.                         ``coh64``
        for a register read.
DR-9    A history word read as two halves across    minor     The I-half read latches all 64 bits.        top ``history``; channel ``coh64``
        an overwriting dump pairs two dumps.
SR-1    A record holding only the phase within      serious   The record carries a 24-bit chip count      channel ``measure``; top ``remote``
        one code period gives a range and offset              carried through code wraps, initialized
        wrong by whole code periods.                          by register; S and D are full width.
SR-2    An unpaired remote record of a silent       serious   At each epoch strobe the valid bits of the  top ``aging``
        link pairs with a local record 256 epochs             slot 16 epochs old are cleared in both
        later, when the epoch number repeats.                 memories, for every link.
SR-3    After a ``rst_reg_n`` reset the old slow    serious   The sample side returns a busy level; the   top ``reset_reg``
        access acknowledges a new write, which is             ``clk_reg`` side's copy resets to busy
        never served.                                         and a new request waits for idle.
SR-4    After a ``rst_smp_n`` reset in mid-record   serious   Bit 63 of the first beat marks the start    top ``reset_smp``
        the modem joins the old first beat to the             of a record, and a receiver discards an
        next record.                                          unfinished record when it sees one.
SR-5    Sums left in the accumulators across        serious   Accumulators cleared when the correlator    channel ``restart``; top ``mbist``
        MBIST give the code loop a large false                starts, and the first dump of every tap
        error on the first dump after it.                     after a start discarded.
======  ==========================================  ========  ==========================================  ==========================================

2 Considered and not changed
============================

The cell ceilings of the sign-off limits are twice each level's estimate
(32,000 and 24,000), not the estimate itself. The estimate may be off by
half, and synthesis settings alone move the count by as much, so the
sizing parameter brings the channel to the planned 16,000 at the first
synthesis instead.

The insertion and skew targets are not sign-off goals, because the sign-off
figures count one level's registers only. The project's flat clock script
measures them.

3 Findings on the release 1.1 plan
==================================

The plan for spare cells and the revision register was worked through in
the same way before release 1.1 was built. The table gives each finding
with its failing case, the fix now in the specification (section 11) and
the test or run that covers it.

======  ==========================================  ========  ==========================================  ==========================================
ID      Failing case                                Severity  Fix                                         Covered by
======  ==========================================  ========  ==========================================  ==========================================
ER-1    A ``dont_touch`` spare flop or gate is a    serious   Only the combinational spares, their ties   tree stage of both levels in P12 and T23; spare list after every stage and ``make check-spares-*``
        sink whose clock pin the tree builder                 and tie nets are ``dont_touch`` at
        must reconnect; the database refuses and              insertion; flops and gate are made so by
        the tree stage of both levels stops.                  name once the tree stands; the spare list
                                                              is compared after every stage.
ER-2    Spares at a 100 um reach (about 40 sets,    serious   The partition's spares are held to          routed floorplan check of P12: 52.23%, 1,852.5 um2 of spares
        8,130 um2) take the partition to 52.86%,              2,000 um2 (12 sets and four flops,
        over its 52.5% ceiling.                               1,852.5 um2); the reach follows, 320.7 um.
ER-3    Revision bits taken straight from ties      serious   Each bit is a kept flop loaded every        top ``regs`` on the RTL and in the gatesim of T23; flat MBIST bench; T23 timing
        are constants: synthesis folds their read             cycle from its tie pair, so the read path
        term, or the timer never times the path               starts at a flop and is closed in this
        that a later metal change makes live.                 release.
ER-4    The first-fail fields of a later MBIST      serious   ``ECO_SPARE`` (0x0023), 32 kept flops with  top ``regs`` (0x0023 reads 0) on the RTL and in the gatesim of T23
        change have no read path, and splicing                tied inputs, reading 0, so that a later
        one in by metal adds 0.2 to 0.3 ns to the             change loads them without a new read path.
        worst register-bus reads.
ER-5    The planned metal-only change moved         serious   That change locks every cell, runs no       the release 1.2 sign-off's ``[frozen]``
        spares and reused the repair stage, whose             repair, routes only the changed nets and    table (run E4, 11 of 11 items) and its
        margins and diodes change base layers.                has its own ``[frozen]`` table.             GDS comparison by layer
ER-6    Spares in the top's west margin stop its    minor     No spares in the margin; one spare gate     top floorplan check and its margin fail case; flat spread 0.139 ns
        placement guard; each spare gate takes a              at the top; every spare gate's test
        feed and spread; a gate with its test                 enable on ``scan_en``.
        enable tied low stays shut in shift.
======  ==========================================  ========  ==========================================  ==========================================

4 Findings on the release 1.2 plan
==================================

The plan of the metal-only change of release 1.2 was worked through with the
facts of the release 1.1 layout before the change was written. Each finding
is listed with its failing case, the fix now in the specification (section
12 and the interface specification, section 5.1) and the test or run that
covers it. Runs of the patched bench are named as in section 1.

======  ==========================================  ========  ==========================================  ==========================================
ID      Failing case                                Severity  Fix                                         Covered by
======  ==========================================  ========  ==========================================  ==========================================
ECO-1   A start after a failing run: the flags of   serious   The capture is cleared with MBIST_FAIL in   patched bench: a failing run followed by a
        the old run stay visible at the top for               the cycle after the start and is armed      passing one, on the RTL and on the ECO
        two cycles after the clear, and an armed              only from the first cycle after the         netlist
        capture takes one of them.                            settle state.
ECO-2   One offset per SRAM kind misreports the     serious   The capture holds the element and the       patched bench: history and tag faults found
        address of every fault found first in a               operation too, and the interface            first in an ascending and in a descending
        descending element, and of a read of 255              specification gives the compare latency     element
        compared in the next element.                         of each kind and the march positions.
ECO-3   Seventeen captured bits against eight       serious   ECO_SPARE's own flops are the capture       ``[frozen]`` clock_tree of the ECO's
        spare flops 500 um away; moving flops onto            register, each with a hold term of spare    sign-off; equiv with one register a bit
        the spare gate changes the tree's sinks.              cells; spare group, chains and reset stay.
ECO-4   A tapped net destroyed and rerouted whole   minor     A tapped net keeps its wires and gets a     ``[frozen]`` layers (run E4) and the
        moves closed paths and may use TopMetal1.             branch below TopMetal1; every changed net   change's wire check, which every tapped
                                                              is held to the transition limit.            net passes from trial E8; the transition
                                                                                                          limit is still missed (open)
ECO-5   The kit's SRAM models never fail, so the    minor     The patched bench plants stuck cells from   patched bench on the RTL and the ECO
        capture's load branch is never taken in               a generated copy of the SRAM model, as the  netlist; flat MBIST run
        the bench.                                            flat MBIST bench does.
======  ==========================================  ========  ==========================================  ==========================================
