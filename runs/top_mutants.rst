.. ===========================================================================
.. top_mutants.rst : mutant check of the top bench
.. ===========================================================================

========================
Top bench mutant check
========================

1 Figures
=========

The mutant check ran on the top bench with the lock, design, bench and
mutants groups only, on three cores. Before the new checks, 24 of the 30
mutants of the 'all' draw were caught against a bar of 26, and 15 of the 20
control mutants against a bar of 14. The next two columns below are the two
runs made after the bench changes of section 2. The first was made before
the aging change for slot 61 described below, and the second is the final
bench of that work. The last column is a run of the mutants group alone
(``--only mutants``, 912 s) on the bench with the peak tracking run added.

============  ======  ===========  ===========  ===========  =====
Draw          Before  First rerun  Final rerun  Peak bench   Bar
============  ======  ===========  ===========  ===========  =====
all           24/30   27/30        28/30        28/30        26
control       15/20   16/20        16/20        16/20        14
============  ======  ===========  ===========  ===========  =====

The peak tracking run is now named as the catcher of mutants 16 and 34,
which the history run caught before, so the survivors are the same six: 3,
13, 96, 103, 104 and 107. The
nine runs pass, and all of them together take about 22 s on one core each.
Aging is still the longest at about 16 s, and it still covers the 10-bit
epoch wrap.

2 Survivors caught
==================

====  ============================================  ==========================================
No.   Mutant                                        Caught by
====  ============================================  ==========================================
2     ``u_ch0`` ``term_k1[0]`` stuck at 0           history: closed carrier loop with K1 = 0
31    ``u_ch1`` ``sample_q[0]`` stuck at 0          history: complemented constant samples
34    ``u_ch2`` ``gain_k1[3]`` stuck at 0           history: closed carrier loop with K1 >= 8
35    aging clear of remote slot 61 inverted        aging: remote-first pair in an emptied slot
111   ``u_ch0`` read writes ``gain_k2``             regs: noisy read data, GAINS read twice
====  ============================================  ==========================================

The history run now ends with the carrier loop closed on noise on every
channel. The bench writes CARR_RATE just after a dump, then reads DISC,
CARR_RATE and CODE_RATE after each of the following dumps and follows them
with the model's loop filter. It uses two gain settings, one with K1 = 0 and
one with K1 = 8, 11, 12 or 15, and aiding on in both. The K1 = 0 run goes on
until an odd e_p has been seen. At the minimum coherent period, the constant
samples change to their complements, so every I and Q input bit of every
channel is seen both high and low in an exact sum.

Every register read now carries random write data, and the regs run reads
each writable channel field a second time. After the first MBIST, the mbist
run also reads REMOTE_TAG and HISTORY words as 0, besides LOCAL_TAG.

The inverted clear of mutant 35 sits in the copy of one slot only, slot 61
(link 1, epoch bits 29). The remote valid bit of that slot is then cleared in
every cycle while the last pair's slot is 61. The aging run now ends with a
pair on link 1 at epoch 1053. That slot ages at epoch 1069. The run then
sends the remote record of epoch 1085 ahead of its local one and expects
the pair.

3 Survivors proved equal
========================

Three survivors were proved equal to the original design by the
equivalence checker, and mutant 5 by an open model checker (section 3.1).
Each equivalence proof applies a patch of ``tests/cases/mutants``
to a copy of the RTL and synthesizes the smallest unit that shows the
mutant from that copy. The netlist is first proved equal to the mutated RTL,
as the flow's own netlist check does, and then equal to the original RTL of
the same unit. The proofs are listed below.

====  ==========================================  ==============================  =================================
No.   Mutant                                      Unit proved                     Make target
====  ==========================================  ==============================  =================================
96    the divider's ``steps_left`` never reset    ``rte_divider``                 ``proof-mutant-steps_left_no_reset``
103   ``u_ch0`` aiding ``step[2]`` inverted       ``rte_ch_aid_mult``             ``proof-mutant-aid_step_inverted``
107   ``u_ch1`` ``aid_done`` never reset          loop filters behind the         ``proof-mutant-aid_done_no_reset``
                                                  partition's reset synchronizer
====  ==========================================  ==============================  =================================

Each proof starts both designs from a reset held for two clock ticks, with
every register that no reset sets at any power-up value, and then leaves
every input free, later resets included. The release of a clear at a clock
edge is taken as settled, which the reset synchronizers and the timing's
recovery and removal checks are there to ensure. Mutant 107 is proved with
``test_mode`` held at 0, in a harness (``tests/cases/mutants/loop_harness.sv``)
that joins the reset synchronizer and the loop filters as the partition does
and leaves their other inputs free, so the proof covers the partition and
every copy of it. The loop filters alone are not equal to their mutant, as
the checker reports: a reset pulse that no clock edge sees leaves
``aid_done`` high, and the next edge loads CODE_RATE from a free
CODE_RATE_NOM. The synchronizer holds the internal reset for two edges,
which clears the flag. The proofs of 96 and 103 hold for the bare modules,
under any inputs.

``make proof-mutants`` runs the three proofs in about 35 s on three cores.
Each target fails on any answer but a proved equivalence. The job was seen
to fail on mutants that differ: ``make check-mutant-proof-fail-case``
applies a divider that stops one step early
(``tests/cases/mutants/steps_left_load_47.patch``) and passes only when the
checker reports a difference, which it does. The targets of mutants 96 and
107 were also run once with a differing patch in place of their own (that
divider, and the channel's ``product_start`` without its reset), and both
stopped with a difference.

3.1 Mutant 5 by model checking
------------------------------

Mutant 5 sets ``!rd_wait1`` to 0 in ``rd_req && mbist_active && !rd_wait1``
(``rte_epoch_tags``, the answer of 0 to a tag read left waiting when MBIST
starts). The register bus sends no tag read while MBIST is busy, and answers
it with 0 itself, and MBIST starts only by a register write, which the
register port accepts only after the last read has been answered. No tag
read can therefore wait in the tag memories when MBIST starts, and the term
that the mutant removes is never true.

The equivalence checker gave no answer on this mutant. The target
``proof-mutant-rd_wait1_stuck_0`` of the patch
``tests/cases/mutants/rd_wait1_stuck_0.patch`` runs it on a harness
(``tests/cases/mutants/tag_read_harness.sv``) that joins the register port,
the register bus, the MBIST controller and the tag memories as the top does.
Both clocks and both resets are free there, without the reset
synchronizers, and so are the other inputs. The target was run once on
three cores. The netlist check passed in 2 s, and the proof gave no answer
(exit 2) after 1,230 s, with 2,640 s of processor time. The checker found no
relation between the registers. Under the pairing by name it proved 4,818 of
4,852 goals, and the 34 left are the next values of ``acc_done``,
``acc_rdata`` and ``tag_rd_req`` of the register bus, which fail only in
states that no run reaches. That target is therefore not part of
``make proof-mutants``. The tag memories alone are not equal to their
mutant, as the checker reports at once, because ``rd_req`` and
``mbist_active`` are free there.

The invariant behind the argument was proved instead with SymbiYosys and
ABC's PDR engine (SBY 0.68, Yosys 0.69 and its ABC), on the same harness.
The make fragment ``tests/invariants.mk`` copies ``rtl/`` into its build
folder, cuts the concurrent assertions from the copy and runs the job
``tests/cases/mutants/tag_read_invariant.sby`` pinned to one core. The
module ``tests/cases/mutants/tag_read_invariant.sv`` is bound into the
harness and holds the properties below.

==========  ======================================  ==========================================
Kind        Expression                              Checked
==========  ======================================  ==========================================
Assertion   ``!(tag_rd_req && mb_active)``          in every step, reset included
Assumption  ``!rst_smp_n``                          until the first edge of ``clk_smp``
Cover       ``tag_rd_req``                          after the first edge of ``clk_smp``
Cover       ``mb_active``                           after the first edge of ``clk_smp``
==========  ======================================  ==========================================

The mutant and the design differ only in ``rd_done``, and its two
expressions differ only where ``rd_req`` and ``mbist_active`` are both high.
In the harness, as in ``rte_top``, these are ``tag_rd_req`` of the register
bus and ``mb_active`` of the MBIST controller. Started in the same state with
the same inputs, the two therefore take the same step from every state that
the design can reach, because the invariant holds there, and by induction
over the steps they agree at every register and output of every run from
the sample domain's reset. The invariant is proved for any inputs, so this
also holds wherever the top drives the harness inputs, and mutant 5 is equal
to the design in the scope below.

The proof covers the harness with both clocks free, in any ratio and order
of edges. The register domain starts at any value and its reset is free
throughout. The sample domain's reset is free after the first sample clock
edge, and every other input is free in every step, the differencer's tag
accesses, the channel buses and the MBIST fail inputs included. The
following caveats apply.

- The sample domain must start in reset. Without the assumption the check
  fails in its first step, from a power-up state with both signals high. A
  reset of the register domain was not needed.
- The six concurrent assertions of ``rte_sram_256x32``, ``rte_mbist`` and
  ``rte_epoch_tags`` are cut from the copy by a ``sed`` command of the make
  rule, because the open SystemVerilog reader takes no SVA. They were goals,
  not assumptions, so the proof loses nothing by it, but they are not
  checked here. The rule fails if a ``property`` is left in the copy.
- The SRAM macro is replaced by a stub whose read data is free in every
  step, and the tie cells by constants
  (``tests/cases/mutants/tag_read_stubs.sv``). The proof holds for any
  memory contents and says nothing of the macro itself.
- Every register takes its input exactly at its clock edge. Metastability,
  setup and hold at the clock domain crossings are outside the proof.
- The proof is of the harness, not of ``rte_top``. Section 5 gives how the
  harness was compared with the top.

``make proof-mutant-tag-read-invariant`` runs the prove task and then the
cover task, and fails unless the single assertion is proved and both covers
are reached. ``make check-tag-read-invariant-fail-cases`` runs the prove
task on two broken copies and fails unless each ends in a counterexample of
the invariant. The patches are ``tag_read_bus_busy_ignored.patch``, a
register bus that takes a tag read while MBIST is busy, and
``tag_read_port_early_start.patch``, a register port that starts an access
before the last one is answered. The run times on one core are given below.

=====================================  ================  ==========================  ======
Target                                 Copy and task     Result                      Time
=====================================  ================  ==========================  ======
proof-mutant-tag-read-invariant        design, prove     proved in frame 25          7 s
proof-mutant-tag-read-invariant        design, cover     both reached (steps 9, 11)  7 s
check-tag-read-invariant-fail-cases    bus copy, prove   counterexample, step 17     7 s
check-tag-read-invariant-fail-cases    port copy, prove  counterexample, step 17     8 s
=====================================  ================  ==========================  ======

Each target took 15 to 16 s. The frame of the proof and the step of a
counterexample are not fixed, since PDR does not look for the shortest
trace, and the bus copy gave step 19 in an earlier run of the same job. The
rule was also seen to fail, by hand and with a scratch makefile that was not
kept, on a prove task that expected a counterexample of the design, on a
time-out (exit 124), on ``sby`` missing from the path (exit 127), and on a
copy in which MBIST never starts, where the invariant is proved but the
cover of ``mb_active`` is not reached.

4 Survivors that stay
=====================

The three survivors below stay, with the reason given for each.

- 13, ``work_x0`` never reset: the filter writes it in the predict state
  before any use. The innovation, the update, the result sender and the
  state banks read it only after that write, and a reset returns the filter
  to idle. A proof was tried twice and gave no answer: on the whole top, with
  the partitions as black boxes, the checker found no relation between the
  registers within 1,364 s, and on the Kalman filter and result sender
  joined as the top joins them, within 1,691 s. That harness was not kept.
  The difference lasts from a reset to the next predict state, which the
  checker would have to bound by the filter's state.
- 104, bit 46 of the local time stuck at 0: the carry into bit 46 comes
  after 2^46 cycles, about six days at 133 MHz, and the time cannot be
  written. The mutant is not equal to the design, so it can be neither
  proved nor caught by a run of bench length.
- 3, a constant of the ``march_last`` branch in the logic of ``mb_wen``:
  the state compare for ``mb_wen`` turns from the march state to the settle
  state. ``mb_wen`` then stays at the 1 of the first w0 through the march,
  and every read also writes the data it expects. With fault-free memories
  the reads still match, MBIST passes with a fail map of 0, and every word
  ends at 0. This mutant would show only with a faulty memory cell, and a
  test cannot plant one from the ports. The mbist run checks all that can be
  seen from the ports: the pass flag, the fail map, and tag and history
  words of 0. The mutant drives the SRAMs' write enables in the reads, and
  the equivalence checker compares macros at their pins, so no proof was
  tried.

5 Not checked
=============

The proofs are not part of the sign-off command's figures, which still
count 5, 96, 103 and 107 as survivors. The proof of 107 holds only in the
functional mode. With ``test_mode`` high the reset bypasses the synchronizer
and the mutant was not judged there. The harness proof rests on the harness
joining the modules exactly as ``rte_channel`` does, which was checked by
reading, not by a tool. The port connections of the four instances in the
harness of mutant 5 were compared with those in ``rte_top`` once by a short
script, which is not kept. They are the same except that the resets come
from the harness inputs and not from the synchronizers.

6 Release 1.1
=============

The two registers that release 1.1 adds to the register bus changed the
draw of mutants over the top's RTL. In run T23 the bench caught 27 of the
30 mutants of the 'all' draw (90%, bar 85%) and 16 of the 20 control
mutants (80%, bar 70%). The survivors are 3, 5 and 13 of the 'all' draw
and 96, 103, 104 and 107 of the control draw; 96, 103 and 107 are the
mutants proved equal in section 3 (``make proof-mutants`` passed again in
the record checkout), and 5 is new. The equivalence checker gave no answer on
mutant 5, and an open model checker then proved it equal to the design in
the harness of section 3.1, from a reset of the sample domain.

7 Design mends
==============

The design mends of run T28 (record ``design_mends``) changed the draw
again. The bench caught 28 of the 30 mutants of the 'all' draw (93.3%,
bar 85%) and 16 of the 20 control mutants (80%, bar 70%). The survivors are
the ones of section 6 under new numbers: 3 (``march_last`` constant) and
13 (``work_x0`` never reset) of the 'all' draw, and 97 (``steps_left``
never reset, was 96), 105 (aiding ``step[2]`` inverted, was 103), 106 (bit
46 of the local time, was 104) and 109 (``aid_done`` never reset, was 107)
of the control draw. Mutant 5, the tag-read guard, was not drawn.
``make proof-mutants`` passed on the mended RTL: the three proofs of
section 3 (97, 105 and 109 here) gave EQUIVALENT again.

8 Remote-receiver and register-port mends
=========================================

With the mends of run T32 (record ``design_mends_2``) the bench caught 28
of the 30 mutants of the 'all' draw (93.3%, bar 85%) and 16 of the 20
control mutants (80%, bar 70%), and the survivors kept the numbers of
section 7: 3 and 13 of the 'all' draw, and 97, 105, 106 and 109 of the
control draw. Mutant 5, the tag-read guard, was drawn this time. The
sign-off command set it aside by rule, without proof, and redrew it, as it
did 12 (the correlator's ``acc_q`` never reset); its note names changes of
a RAM's idle pins, unused reads, the order of words or scan mode as the
reason. ``make proof-mutants``
gave EQUIVALENT for all three of its proofs again, and
``make proof-mutant-tag-read-invariant`` passed.
