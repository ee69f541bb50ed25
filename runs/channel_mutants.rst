.. ===========================================================================
.. channel_mutants.rst : mutant survivors of the channel bench
.. ===========================================================================

===============================
Channel bench: mutant survivors
===============================

1 Figures
=========

The sign-off command's mutant check was run on the channel bench before and
after four survivors got better tests. The figures are listed below.

=========  ==========  ==========  =====
Draw       Before      After       Bar
=========  ==========  ==========  =====
all        25 of 30    27 of 30    26
control    18 of 20    20 of 20    14
=========  ==========  ==========  =====

Reads now carry noise on the write data and every register is read back
(mutants 95 and 104), the measurement records are checked exactly against
the model at rates with all low bits set (32), and a request taken just
before a reset pulse shorter than a clock period must get no answer (20).

2 Survivors judged unobservable
===============================

The three survivors below were reasoned about, not proved.

=========================================  =====================================================
Mutant                                     Reason
=========================================  =====================================================
14, ``u_sample_in.sample_i`` never reset   A stale sample can only enter the first period after
                                           a start, whose dump is discarded, and no counter
                                           depends on sample values.
18, correlator gate's test pin stuck at 1  The correlator clocks while stopped, but every output
                                           of it is gated off then, and its start clears all of
                                           its state. Only power and the SRAM's idle pins change.
10, ``u_loop.product_start`` never reset   In the functional mode it reloads from a value that
                                           the reset holds at 0 for two edges before release. It
                                           shows only with ``test_mode`` at 1 and ``scan_en`` at
                                           0, a state the specification does not define.
=========================================  =====================================================
