.. ===========================================================================
.. design_mends_2.rst : run-restart and register-port mends, top laid out
.. ===========================================================================

=========================================================
Run restart and register-port mends (runs T29 to T32, P17)
=========================================================

1 Faults and mends
==================

Run restart. The run-start mend of runs T27 and T28 cleared the tag valid
bits, emptied the local holders and dropped the arbiter's unpaired record,
but the remote receiver kept its record through the cycle in which
``CTRL.run`` rises. The arbiter then took it as a record of the new run.
When that record had been transferred while the earlier run was high and
waited only because the Kalman filter was busy, it paired with a local
record of the new run: link 0, epoch 5, S = 0x1A5A5A5A5A in the failing
case. The receiver now takes the run-start pulse. The record it holds, or
one it accepts in that cycle, is dropped and counted in ``DROP_COUNT``
together with the holders' and the arbiter's drops. The interface
specification, section 5, now defines the rise as the cycle in which
``run`` is written to 1: every record that has reached the top up to and
including that cycle belongs to the earlier run.

The places that can carry a record across the rise were gone through in
the RTL: the channel pipelines (no record can arrive in the rise cycle,
RTL assertion ``no_record_at_run_start``), the local holders, the remote
receiver, the arbiter (a record already paired goes on to the filter as a
pair of the earlier run) and the tag valid bits.

Register port. ``read_data_stable_at_take`` checked every take of read
data with ``confirm`` at 0, including a take that rests on an acknowledge
from before a sample reset, which the two-edge confirmation then
discards. A legal ``rst_smp_n`` pulse of under one to two ``clk_smp``
cycles, placed just after the first acknowledge stage took 1, stopped the
simulation. The assertion, now ``read_data_stable_at_confirmed_take``,
checks the data of a take when the take is confirmed two edges later.
``command_stable_at_take`` was left as it is: the sample side acts on
every command it takes, and after ``rst_reg_n`` the busy copy holds the
next load back for two ``clk_reg`` edges, longer than the sample side
needs to take a request that was already in its synchronizer.

2 Tests
=======

Both tests extend runs the top bench already had, since it holds the
twelve runs that sign-off allows. Runs by the sign-off command's bench
group.

==================  ===============================================================================
Test                On the RTL before the mend (b93a6fc)
==================  ===============================================================================
``run_restart``     ``rmt_ready`` did not rise within the CTRL write that raised ``run``; past that
                    error, ``DROP_COUNT`` read 2 where 3 was due and 5 where 7 was due, and the new
                    run's strobe 5 gave a result of link 0, epoch 5, with S 0x1A5A5A5A5A
``reset_reg_race``  ``read_data_stable_at_take`` failed at 61,291 ns, for ``rst_smp_n`` low 63.001 ns
                    after the request for 3 ns; 7 of the 288 pulses fired it
==================  ===============================================================================

``run_restart`` now runs the failing case above and checks ``DROP_COUNT``
(three holders and the receiver), ``PAIR_COUNT``, that no result forms at
the new run's strobe 5, that ``LOCAL_TAG`` holds channel 0's record of
that epoch, and S and D of the pair that the new run's own remote record
then forms. Its earlier case of records in flight at a restart was written
for the old rule, which took the waiting remote record into the new run;
it now expects that record dropped, and its link 3 pairs with the new
run's own remote record. ``reset_reg_race`` places ``rst_smp_n`` pulses of
3 ns and of one to three ``clk_smp`` cycles on a 1 ns grid from 50 to
121 ns after ``reg_req`` rises, across a read of ``KF_Q0`` (reset value
0x10, read 0x1111D7D3 and more), and ``rst_reg_n`` pulses of 5 to 50 ns
from 10 to 50 ns after the request across a write of ``KF_Q1``. Every read
returned the written value or 0x10, every write took effect as raised or
not at all, and both outcomes occurred in each sweep. The ``rst_reg_n``
sweep passes on the old RTL too. On the mended RTL all twelve runs pass
(15 s of simulation in all).

The new assertion was seen to fail on a bad input: with the register
bus's top read data loaded every cycle instead of at the access (a scratch
copy, not kept), ``read_data_stable_at_confirmed_take`` stopped the
``regs`` run at 120,391 ns.

Not reached by a test: a remote record transferred in the rise cycle
itself, an unpaired record held by the arbiter at the rise, and a failure
of ``command_stable_at_take``. The new ``run_restart`` case is placed by
cycle offsets from the estimated strobe, with about 31 cycles of margin
before the rise and 90 after it, measured once in a scratch build. In the
bench the first acknowledge stage takes 1 at 62.5 ns after the request,
so only 7 of the 288 ``rst_smp_n`` pulses fall in the window that tripped
the old assertion.

3 Layout
========

The mended top was laid out by ``make top-final``. The first run stopped
at placement: the timed placement's repair put a buffer of the
partitions' reset tree over a partition, and legalization moved it into
the west margin, whose rows are kept for the sample inputs' port buffers
and diodes. The placement stage now blocks the margin while it legalizes
(b2f5941), and the flow reached GDS (T29).

The whole sign-off of T29 (T30, stopped after these checks) failed two:

- antenna: the remote tag SRAM's ``A_ADDR[2]`` read 227.72 on Metal3
  against 200, where the router's own check read 196.14. Sign-off counts a
  Metal2 piece of 41.0 at the pin that the router's check leaves out.
- lvs: the partition's GDS had been written again by the rebuild, with a
  new time in its header, so no sign-off of that file existed.

The ECO stage now puts a diode beside every SRAM input whose ratio on any
layer, by the router's check, is 0.8 of its limit or more (495d57c): two
pins of the top (0.981 and 0.948), none of the partition (0.646 at most).
Both levels' GDS are written without timestamps (a2dc6cd), so a rebuild of
the same DEF gives the same file. T31 is the layout with both; the
partition's DEF is equal byte for byte to the one built before the mends.

======  =======  =========  =========  ========  ========  ==========  ========  =====
Run     Commit   Stage      Corner     WNS (ns)  TNS (ns)  Hold (ns)   Overflow  DRC
======  =======  =========  =========  ========  ========  ==========  ========  =====
T27     c6826a5  final      slow/fast  +0.777    0         +0.099      n/a       0
T31     a2dc6cd  placement  slow       +0.695    0         n/a         n/a       n/a
T31     a2dc6cd  global rt  slow/fast  +0.509    0         +0.100      11        n/a
T31     a2dc6cd  final      slow/fast  +0.510    0         +0.099      n/a       0
======  =======  =========  =========  ========  ========  ==========  ========  =====

The top synthesizes to 19,715 cells (18,571 without buffers and ties),
against 19,636 and 18,485 for T27. The flow's worst setup path is now in
the Kalman filter's multiplier (+0.510 ns at the slow corner).

4 Sign-off
==========

The partition was signed off again because its GDS had been written anew
(run P17, ``--record``): SIGNOFF PASS with 29 checks and its 14 figures
equal to P16's, so ``runs/signoff.csv`` did not change for it
(``runs/excerpts/channel_signoff_12.txt``). The top's run T32 gave SIGNOFF
PASS with 30 checks (``runs/excerpts/top_signoff_12.txt``) and wrote its
figures to ``runs/signoff.csv``:

==============================  ==================  ==================
Figure (sign-off)               T28                 T32
==============================  ==================  ==================
setup slack, slow               +0.934 ns           +0.711 ns
hold slack, fast                +0.116 ns           +0.119 ns
transitions over 0.6 ns         0 (worst 0.540 ns)  0 (worst 0.586 ns)
synthesized cells               19,630              19,709
cell area                       451,978 um2         457,441 um2
wire length                     2.273 m             2.442 m
power, peak workload, typical   125.27 mW           125.81 mW
static IR drop, typical         0.568 %             0.588 %
coverage, lines and branches    98.4 %, 97.2 %      98.4 %, 97.2 %
mutants, all and control        93.3 %, 80 %        93.3 %, 80 %
==============================  ==================  ==================

The worst setup path is still the local tag SRAM's read into its read
register. The placement differs from T27's, which accounts for the lower
setup slack and the longer wires; the slew repair's worst pin is now 14 ps
under the limit.

The own checks (``make -k -j 2 signoff-scripts``, 40 minutes) all passed
on T31 and the partition:

=====================================  ====================  ====================
Check                                  T27                   T31
=====================================  ====================  ====================
flat setup, slow, 1.12 x capacitance   +0.823 ns             +0.596 ns
flat hold, fast, 0.88 x capacitance    +0.073 ns             +0.066 ns
flat clock insertion, late-derated     2.623 ns              2.656 ns
flat clock skew                        0.445 ns              0.458 ns
flat clock spread, nominal             0.183 ns              0.181 ns
block power, tracking, typical         125.3 mW              125.8 mW
top IR share at 1.25 x peak, slow      1.103 % (VDD)         1.142 % (VSS)
block IR at 1.25 x peak, slow          1.299 %, 1.269 %      1.287 % VDD, 1.332 % VSS
current density, worst                 73 % of half-limit    78 % (top Metal1 pin links)
scan shift                             40 of 40 chains       40 of 40 chains
flat MBIST, routed netlists            10 of 10, 2,574 cyc.  10 of 10, 2,574 cycles
strict antenna deck                    no marker             no marker
=====================================  ====================  ====================

The reset simulations, floorplan, spare and clock checks, the tag-read
proof with its two fail cases, and every planted fault of the own checks
passed as before. ``make proof-mutants`` gave EQUIVALENT for its three
proofs. The hand-off views were written from T31 (``make handoff``) and
passed ``make check-handoff-layout check-handoff-views
check-handoff-arcs`` (28 checks). Not run again: the hand-off figures of
the integration notes, which stay those of release 1.1, and a release run.
