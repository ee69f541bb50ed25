.. ===========================================================================
.. simchecks.rst : scan, reset and flat MBIST simulation runs
.. ===========================================================================

=====================================
Scan, reset and MBIST simulation runs
=====================================

1 Checks
========

The scan shift check traces every chain of a netlist from ``scan_in[i]`` to
``scan_out[i]`` through buffers and delay cells, and compares the lengths with
the chain report of the layout flow. It then shifts a separate 32-bit LFSR
stream into every chain, in four states from X, with ``test_mode`` and
``scan_en`` at 1, ``rst_n`` high and a 50 ns clock. A chain passes when every
bit that leaves it matches the bit that went in exactly its traced length
earlier, with no X. The run is twice the longest chain, so every flop
carries at least one full chain of known data. On a mismatch, the bench
searches for the latency that fits and reports it.

The reset check starts each level from X twice, once with ``test_mode`` low
and once with it high. Reset is applied for 16 cycles (64 ``clk_smp``
cycles at the top, about 19 of ``clk_reg``), released, and the level then
runs 400 cycles (1,200 ``clk_smp`` cycles at the top) with every other input
low. The control outputs must be known from the last few cycles of reset on:
``rb_ack``, ``ms_valid`` and ``mb_fail`` on the partition, and ``reg_ack``,
``rmt_ready``, ``res_valid`` and ``res_last`` on the top. With ``test_mode``
high they must already be known a quarter cycle after the start, before any
clock edge, and they are sampled in every cycle after it.

Each run then exercises the reset port in both modes, with the controls
sampled in every cycle. The design specification, section 2, has each
synchronizer pass its port's reset straight through in test mode and
release it through two stages otherwise. The bench checks the following.

=====================  ===================================================
Step                   Requirement
=====================  ===================================================
Direct clear           An output held away from its reset value falls
                       within a quarter cycle of its reset port, before
                       any clock edge: both ``mb_fail`` flags, set by a
                       BIST read that misses its background, on the
                       partition; a held ``reg_ack`` and a high
                       ``rmt_ready`` on the top.
Partition release      The port rises at a falling edge, and a read of
                       CODE_LEN is offered for the cycle that ends at rising
                       edge 1, 2, 3 or 4 after it, each after a reset of its
                       own. The first read served, with the reset value
                       1023, must be at edge 1 in test mode and at edge 3
                       otherwise. Earlier reads must go unanswered.
Top sample domain      ``rmt_ready`` must rise at edge 1 after
                       ``rst_smp_n`` in test mode and at edge 3 otherwise.
Top register domain    A read of ID raised in the first ``clk_reg`` cycle
                       after ``rst_reg_n`` must be served once. Its latency
                       must be shorter in test mode.
Top channels           CODE_LEN of every channel reads 1023 after the
                       release in both modes.
=====================  ===================================================

The register port's latency crosses between the clocks, so its absolute
value depends on their phase. Both clocks therefore restart together before
each release trial, and the two modes are compared at the same phase.

The flat MBIST check simulates the top's routed netlist (``build/top/final.v``)
with the partition's routed netlist (``build/channel/final.v``) in its four
instances, the kit's cell models and the kit's SRAM models, from X with the
cells' specify blocks off. Both resets are held for 64 ``clk_smp`` cycles.
The bench then reads ID and STATUS, writes MBIST_CTRL.start through the
register port, polls STATUS until ``mbist_busy`` falls and reads MBIST_FAIL.
It checks the following items.

- ID and STATUS read ``0x52544531`` and 0 before the start.
- STATUS reads busy, without done or pass, until the end, then done, with
  pass set exactly when no SRAM failed.
- Each of the ten MBIST_FAIL bits is 0. A set or unknown bit is reported
  with its SRAM's name, as the interface specification, section 5, assigns
  the bits.
- The busy window lies between 2,570 and 2,586 ``clk_smp`` cycles.

The busy window is timed on ``rmt_ready``, which is low exactly while MBIST
is busy when no remote record waits (interface specification, sections 3.5
and 3.7). March C- is 2,560 accesses on 256 words. The controller holds
``mb_active`` for at least 4 cycles on either side of each A_BIST_EN change,
with the memory enables low for the cycle on either side (design
specification, section 5.7), so the shortest window is 4 + 1 + 2,560 + 1 + 4
= 2,570 cycles. The specification gives no upper limit. The bench allows 16
cycles more for the controller's own steps, which is enough to catch a stall
or a second pass.

The make targets are ``check-scan-channel``, ``check-scan-top``,
``check-reset-channel``, ``check-reset-top``, ``check-reset-channel-netlist``
and ``check-mbist-flat``, with the self-tests ``check-scan-selftest``,
``check-reset-selftest``, ``check-reset-bypass-selftest`` and
``check-mbist-flat-selftest``. The reset and scan runs use two pinned
cores, the flat MBIST three.

2 Results
=========

The partition netlist was ``build/channel/final.v`` of the new outline. The
top netlist was ``build/top/final.v`` as it stood during these runs, which
was still the routed netlist of the earlier top layout (run T7). Its
partition ports are unchanged, so it links with the new partition. The
results are listed below.

==================================  =====================================================
Run                                 Result
==================================  =====================================================
Reset, partition RTL                pass from X in both modes, 587 and 600 samples
Reset, partition ``final.v``        pass from X in both modes, 587 and 600 samples
Reset, top RTL                      pass from X in both modes, 1,644 and 1,693 samples
Partition release                   first read served at edge 3 (functional), edge 1
                                    (test), on the RTL and the netlist
Top release                         ``rmt_ready`` at edge 3 and edge 1, first ID read
                                    acknowledged after 11 and 9 ``clk_reg`` cycles
Scan shift, partition ``final.v``   pass, 8 of 8 chains
Flat MBIST                          pass, 10 of 10 SRAMs, STATUS ``0x0000000C``,
                                    MBIST_FAIL 0, busy 2,574 cycles (19.35 us)
==================================  =====================================================

In the clean checkout of 9f7c503, on the final netlists of runs P9 and
T17, ``make signoff`` ran every check above again with the same results:
the flat MBIST passed for all ten SRAMs in 2,574 cycles, its self-test
named exactly channel 2's history SRAM 1 and the remote tag SRAM, the
bypass self-test failed both levels as it should, and the scan shift
passed 40 of 40 chains of the top (13,697 flops) and 8 of 8 of the
partition.

The flat MBIST took 6 to 7 s of wall time on three cores, compile included,
for 19.6 us of simulated time after the start and 87 polls of STATUS. The
reset runs took under 2 s each, and the partition's scan shift with its
self-test about 10 s. The MBIST run leaves its figures at the end of its
log:

.. code-block:: text

   STATUS 0x0000000c after 87 polls; busy seen from 1525.0 ns to 20700.0 ns, done seen at 21100.0 ns
   busy window: 2574 clk_smp cycles (19.35 us), allowed 2570 to 2586
   MBIST FLAT PASS: 10 of 10 SRAMs pass, busy 2574 cycles
   run time 7 s

Zero-delay cell models can lose a bit where a flop's clock passes more
buffers than the clock of the flop that feeds it. As a cross-check, the flat
MBIST was also run with run-time copies of the kit's models that give every
flop's output 0.1 ns of delay and the SRAM outputs 1 ns. It gave the same
pass and the same 2,574 cycles. These copies are not part of the check.

The checks compare with the runs before this change as follows.

======================================  ============================  ====================================
Item                                    Before                        After
======================================  ============================  ====================================
Reset from X with ``test_mode`` high    not simulated                 both levels, known before the first
                                                                      clock edge
Reset release, both modes               not checked                   checked to the clock edge (top
                                                                      register domain against the other
                                                                      mode)
Direct clear by the reset port          not checked                   checked at both levels
MBIST on gate level                     not simulated                 top and four partitions flat, pass
======================================  ============================  ====================================

3 Earlier scan shift failure
============================

The first scan shift runs failed because the inferred clock gates kept
their test enable tied low after layout. In the partition, ``clockgate$_1``
to ``clockgate$_8`` took ``SCE`` from the tie cell ``_28878_`` through
``rebuffer1`` and ``rebuffer2``, and in the top ``clockgate$_1`` to
``clockgate$_9`` on ``clk_reg`` did the same. With the register port idle the
gates stayed shut, and the flops behind them, such as
``u_regs.write_data`` and ``u_reg_port.hold_addr``, got no clock in the shift
and stayed X:

.. code-block:: text

   chain  1:  319 flops,  320 bits out intact
   ERROR: ... chain  2: expected 319 flops, 320 of 320 bits wrong (320 unknown), no latency fits
   ...
   SCAN SHIFT FAIL: 4 of 8 chains

The layout's scan step now joins the ``SCE`` pin of each inferred gate to
``scan_en``. The table below gives the results before and after. The
partition was rerun on its rebuilt netlist. The top's figure is that of a
copy of its netlist with the same change, and was not rerun.

=================================  ================  ==========================
Netlist                            Before            After
=================================  ================  ==========================
Partition, ``final.v``             4 of 8 fail       8 of 8 pass
Top with routed partitions         17 of 40 fail     40 of 40 pass (copy)
=================================  ================  ==========================

4 Seen to fail
==============

``check-scan-selftest`` copies the partition netlist with one scan input
reconnected. The scan data input of the 101st flop of chain 6 is taken from
the 99th flop, so the chain loses one flop. The trace rejects the copy
because one output now feeds two scan inputs, and the shift bench, given the
intact lengths, reports the new latency:

.. code-block:: text

   FAIL: rte_channel: chain 6 after 99 flops reaches \u_correlator.acc_i[4][2]$_DFF_PP0_, ...
   ERROR: ... chain  6: expected 319 flops, the stream leaves after 318

``check-reset-selftest`` removes the line ``ms_valid <= 1'b0;`` from a copy
of ``rte_ch_measure.sv``. The bench then finds ``ms_valid`` unknown in the
last reset cycles and the first cycles after release, and the run fails with
``RESET CHECK FAIL``.

``check-reset-bypass-selftest`` copies ``rte_reset_sync.sv`` with its output
taken from the second stage alone, so that ``test_mode`` is ignored, and
runs both levels' benches from X in test mode on that copy. Both fail, and
only on test-mode steps:

.. code-block:: text

   test_mode 1 reset cycle 0: rb_ack is unknown
   test_mode 1: request at edge 1 after release not served
   test_mode 1: first request served at edge 3, expected 1
   RESET CHECK FAIL: rte_channel, from X with test_mode 1, 7 errors
   test_mode 1 reset cycle 0: rmt_ready is unknown
   test_mode 1: rmt_ready rose at edge 3 after release, expected 1
   first read acknowledged after 11 clk_reg cycles with test_mode 1, not fewer than the 11 with test_mode 0
   RESET CHECK FAIL: rte_top, from X with test_mode 1, 7 errors

``check-mbist-flat-selftest`` writes a run-time copy of the kit's SRAM core
model with parameters for one stuck cell, and the bench, with
``STUCK_CELLS`` defined, sets bit 37 of word 165 of channel 2's odd history
SRAM stuck at 1 and bit 12 of word 60 of the remote tag SRAM stuck at 0. The
run fails and names exactly those two SRAMs, with the busy window unchanged:

.. code-block:: text

   busy window: 2574 clk_smp cycles (19.35 us), allowed 2570 to 2586
   SRAM FAIL: MBIST_FAIL bit 5, channel 2 history SRAM 1 (u_ch2 u_history.u_sram_odd)
   SRAM FAIL: MBIST_FAIL bit 9, remote tag SRAM (u_epoch_tags.u_remote_sram)
   MBIST FLAT FAIL: 2 SRAMs failed, 1 errors

Every self-test passes only when its check fails for the bad input's own
reason, and the MBIST one also fails if any other SRAM or error is reported.

5 Not run or not checked
========================

The top's netlist was not simulated from reset, and its channels'
synchronizers are pinned to the edge only by the partition bench, because
at the top the register bus waits for a channel in reset. The register
domain's release is compared between the modes, not pinned to an edge. The
reset benches sample only the control outputs. The data outputs were found
known in every sample, but that is not checked. Scan capture cycles were
not simulated, and the bypass was not exercised with ``scan_en`` high.

The flat MBIST was run with the earlier top netlist, because the top's new
layout had not finished. It runs with ``test_mode`` low and no traffic, and
checks the fail flags, the status bits and the busy window. It does not
check the rule that no functional access reaches an SRAM during the march.
Its stuck cells are in the SRAM model only, so no fault in the netlist's
BIST path was injected. The specification gives no upper limit for the
busy window, so the bench's is a margin of its own.

The top's scan shift was not rerun. No bench was run in Verilator. For these
runs, make was given ``-o`` for the layout netlists and the RTL file lists.
Without it, a change of the RTL or flow in the work tree would rebuild the
layout before the check.
