.. ===========================================================================
.. channel_mutants.rst : mutant survivors of the channel bench
.. ===========================================================================

===============================
Channel bench: mutant survivors
===============================

1 Figures
=========

The sign-off command's mutant check was run on the channel bench three
times. The first run is the bench as it was, the second came after four
survivors got better tests, and the third (``--only mutants``, three jobs)
after the reset run gained the capture-mode reset pulses of section 2.1 and
the bench gained the peak tracking run. The figures are listed below.

=========  ==========  ==========  ==========  =====
Draw       First       Second      Third       Bar
=========  ==========  ==========  ==========  =====
all        25 of 30    27 of 30    28 of 30    26
control    18 of 20    20 of 20    20 of 20    14
=========  ==========  ==========  ==========  =====

For the second run, reads gained noise on the write data and every register
is read back (mutants 95 and 104), the measurement records are checked
exactly against the model at rates with all low bits set (32), and a request
taken just before a reset pulse shorter than a clock period must get no
answer (20). The third run printed the lines below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 164 s
           note: survivor 14 (all): rtl/channel/rte_ch_sample_in.sv:14: u_sample_in.sample_i is never reset
           note: survivor 18 (all): rtl/common/rte_clock_gate.sv:12: u_correlator.u_gate.test_enable stuck at 1 at pin SCE of u_correlator.u_gate.u_cell

The bench and coverage groups pass on the changed bench: eleven runs,
99.5% of lines and 99.6% of branches.

2 Survivors of the second run
=============================

The outcome for each survivor of the second run is listed below.

====  =========================================  ==================================
No.   Mutant                                     Outcome
====  =========================================  ==================================
10    ``u_loop.product_start`` never reset       caught by the reset run
14    ``u_sample_in.sample_i`` never reset       stays, unobservable (section 2.2)
18    correlator gate's test pin stuck at 1      stays, unobservable (section 2.2)
====  =========================================  ==================================

2.1 Mutant 10
-------------

Without its reset, ``product_start`` keeps a 1 across a reset pulse that no
clock edge sees, and the aiding product then starts after the reset and
loads CODE_RATE from CODE_RATE_NOM. In the functional mode the partition's
reset synchronizer holds the internal reset for two edges, which clears the
flag, so the mutant shows only where the reset bypasses the synchronizer,
that is with ``test_mode`` high. With ``scan_en`` low the design then runs
its functional logic under the tester's reset, as in a scan capture cycle.

The reset run now ends with 24 such pulses, one cycle later each time, after
the first dump that an enable at a period of 64 cycles reports. Each pulse
is followed at once by a write of CODE_RATE_NOM, and CODE_RATE must still
read 0 thirty cycles later, because no dump has been used since the reset.
A last pulse is followed by a read of every register against its reset
value. The mutant fails at the pulse 3 cycles after the dump is seen, with
CODE_RATE at the written 0x13579BDF. The reset run grew from 1,356 to 6,314
cycles.

An equivalence proof of this mutant was tried before the test was written.
On the whole partition in the functional mode, from reset, the checker
found no relation between the registers within its budget of 1,336 s and
gave no answer. Behind the reset synchronizer with only the loop filters,
the mutant is not equal, because the loop filters' inputs are then free to
hold ``code_error_valid`` high during the reset, which the partition never
does. The checker reported that difference, as it must.

2.2 Survivors that stay
-----------------------

The two survivors below stay, with the reason given for each. Neither was
proved.

=========================================  =====================================================
Mutant                                     Reason
=========================================  =====================================================
14, ``u_sample_in.sample_i`` never reset   The register loads a sample every cycle, so it
                                           differs from the original only during a reset and in
                                           the first cycle after it. The correlator is stopped
                                           then, because every reset clears CTRL.enable, and an
                                           enable takes several cycles to arrive through the
                                           register bus. No proof was run. The partition-level
                                           proof of mutant 10, of the same kind, gave no answer
                                           within its budget, and a smaller harness would need
                                           the correlator and the register block to keep the
                                           correlator stopped.
18, correlator gate's test pin stuck at 1  The correlator is clocked while stopped, but its dump
                                           writes, tap closes and pair numbers are gated by the
                                           running state, and its start clears all of its state.
                                           Only power and the data pins of both history SRAMs
                                           change, while their enables are low. No proof was
                                           run, because the equivalence checker compares macros
                                           at their pins and would count those idle pins.
=========================================  =====================================================

3 Not checked
=============

The capture-mode pulses rely on ``test_mode`` high with ``scan_en`` low. The
*Dikdik-RTE design specification*, section 2, defines only the functional
and shift modes, and gives the reset bypass for the shift mode. The test
takes the bypass by ``test_mode`` alone, as the reset synchronizer is built,
and expects the reset values of the *Dikdik-RTE interface specification*,
section 6, after a pulse. Where that mode is taken as out of scope, mutant
10 is unobservable in the functional mode and returns to the survivors.
