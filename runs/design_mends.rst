.. ===========================================================================
.. design_mends.rst : three design mends and the top laid out again
.. ===========================================================================

======================================================
Three design mends (runs T27, P16, T28)
======================================================

1 Faults and mends
==================

Run restart. ``CTRL.run`` rising cleared the local time, the epoch counter
and the epoch number, but the tag valid bits were cleared only by reset, at
MBIST exit and by aging, which needs strobes. After a restart a remote
record of epoch 3 paired at once with the previous run's stored local record
of epoch 3, and the Kalman state took that measurement. The time base now
gives a run-start pulse that clears every valid bit of both tag memories,
empties the four local holders (counted in ``DROP_COUNT``) and makes the
arbiter drop a record it holds unless it is already paired. A local record
can wait in its holder for several hundred cycles while the Kalman filter
works through a strobe's pairs, so clearing the valid bits alone would have
let such a record of the old run be stored in the new one.

Register port. ``rst_reg_n`` cleared the held command (``hold_we``,
``hold_addr``, ``hold_wdata``) while the sample side could be copying it
after the request had left its synchronizer, so a write could become a
write of another address with part of its data. ``rst_smp_n`` cleared
``acc_rdata`` while the ``clk_reg`` side could be taking it. Both now have
no reset. Two assertions in the port check that each side takes the other's
data only after a whole stable cycle of its own clock.

Assertions. The assertions that look back with ``$past`` saw the change that
a reset itself made; a ``rst_smp_n`` pulse of one or two cycles in the MBIST
march tripped ``active_after_switch``. Each is now armed only when every
cycle it looks back on lies after the release, and the channel's
rate-latency check only while the correlator ran in all 26 of them.

2 Tests
=======

Each new test was run on the previous RTL (7bd0619) and failed there, then
passed on the mended RTL. Runs by the sign-off command's bench group.

=========================  ========  ===================================================================
Test                       Bench     On the previous RTL
=========================  ========  ===================================================================
``run_restart``            top       remote record of the new run paired with a local record of the
                                     previous run; the reverse case and the records left waiting
                                     failed in copies that skipped the earlier parts
``reset_reg_race``         top       ``command_stable_at_take`` failed (the sample side took address
                                     0x0000); with it removed, ``read_data_stable_at_take`` failed
``mbist_short_reset``      top       ``active_after_switch`` failed after a one-cycle pulse
``fast_restart``           channel   the rate-latency assertion failed after a reset pulse
=========================  ========  ===================================================================

A three-cycle pulse alone does not trip the old assertion, because the reset
synchronizer adds two edges; the test runs all three widths. The disable
variant of ``fast_restart`` passes on the old RTL. The clause that drops a
record the arbiter holds but has not paired is not reached by any test: its
window is a few cycles and would need internal timing.

3 Layout and sign-off
=====================

The flow (``make top-final``) synthesized the mended top to 19,636 cells
(18,485 without buffers and ties, against 19,645 and 18,586 for release
1.1, a difference whose cause was not traced) and laid it out in
about three minutes on 3 threads. The partition's netlist and DEF came out
equal to those built before the port assertions were added, and a rebuild
from the committed RTL gave the same top DEF byte for byte. The flow's own
timing after routing and repair:

======  =======  =========  =========  ========  ========  ==========  ========  =====
Run     Commit   Stage      Corner     WNS (ns)  TNS (ns)  Hold (ns)   Overflow  DRC
======  =======  =========  =========  ========  ========  ==========  ========  =====
T27     c6826a5  global rt  slow/fast  +0.898    0         +0.100      15        n/a
T27     c6826a5  final      slow/fast  +0.777    0         +0.099      n/a       0
======  =======  =========  =========  ========  ========  ==========  ========  =====

The whole sign-off of both levels ran as ``make -k signoff-top
SIGNOFF_FLAGS=--record`` on the files of c6826a5, the mends with the
release 1.2 change taken out of the build (the documents followed in
29119ec). The partition's run P16 gave SIGNOFF PASS
with 29 checks, and its 14 figures equal those of P12, so
``runs/signoff.csv`` did not change for it
(``runs/excerpts/channel_signoff_11.txt``). The top's run T28 gave SIGNOFF
PASS with 30 checks (``runs/excerpts/top_signoff_11.txt``) and wrote its
figures to ``runs/signoff.csv``:

==============================  ==================  ==================
Figure (sign-off)               Release 1.1 (T23)   Mended (T28)
==============================  ==================  ==================
setup slack, slow               +0.599 ns           +0.934 ns
hold slack, fast                +0.119 ns           +0.116 ns
transitions over 0.6 ns         0                   0 (worst 0.540 ns)
synthesized cells               19,645              19,630
cell area                       451,120 um2         451,978 um2
wire length                     2.442 m             2.273 m
power, peak workload, typical   125.66 mW           125.27 mW
static IR drop, typical         0.587 %             0.568 %
coverage, lines and branches    98.6 %, 97.3 %      98.4 %, 97.2 %
mutants, all and control        90 %, 80 %          93.3 %, 80 %
bench runs                      9                   12
==============================  ==================  ==================

The worst setup path is now the local tag SRAM's read into its read
register, ahead of the register-bus reads that bound release 1.1. The
mutant survivors are the known ones, renumbered by the new draw (record
``top_mutants``, section 7).

The own checks (``make -k -j 2 signoff-scripts``) all passed on the same
layouts:

=====================================  ====================  ====================
Check                                  Release 1.1 (T23)     Mended (T27)
=====================================  ====================  ====================
flat setup, slow, 1.12 x capacitance   +0.470 ns             +0.823 ns
flat hold, fast, 0.88 x capacitance    +0.073 ns             +0.073 ns
flat clock insertion, late-derated     2.628 ns              2.623 ns
flat clock skew                        0.408 ns              0.445 ns
flat clock spread, nominal             0.139 ns              0.183 ns
block power, tracking, typical         125.7 mW              125.27 mW
top IR share at 1.25 x peak, slow      1.139 % (VDD)         1.103 % (VDD)
block IR at 1.25 x peak, slow          1.335 % VDD           1.299 % VDD, 1.269 % VSS
current density, worst                 68 % of half-limit    73 % (top Metal1 rail bound)
scan shift                             40 of 40 chains       40 of 40 chains
flat MBIST, routed netlists            10 of 10, 2,574 cyc.  10 of 10, 2,574 cycles
strict antenna deck                    no marker             no marker
=====================================  ====================  ====================

The four-state reset simulations, the floorplan, spare and clock trunk
checks, the tag-read proof with its two fail cases, and every planted
fault of the own checks passed as before. The hand-off views were written
from the new top (``make handoff``) and passed ``make check-handoff``
(28 checks). The flat clock spread rose from 0.139 to 0.183 ns, within
its 0.2 ns limit, and the current density from 68% to 73% of half the
limit; both follow the new placement of the top's logic. Not run again:
the hand-off figures of the integration notes, which stay those of
release 1.1, and a release run.
