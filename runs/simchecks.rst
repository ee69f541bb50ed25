.. ===========================================================================
.. simchecks.rst : scan shift and reset simulations of both levels
.. ===========================================================================

=====================================
Scan shift and reset simulation runs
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

The reset check starts each level's RTL from X. Reset is applied for 16
cycles (64 ``clk_smp`` cycles at the top, about 19 of ``clk_reg``), released,
and the level then runs 400 cycles (1,200 ``clk_smp`` cycles at the top) with
every other input low. The control outputs must be
known from the last few cycles of reset on: ``rb_ack``, ``ms_valid`` and
``mb_fail`` on the partition, and ``reg_ack``, ``rmt_ready``, ``res_valid``
and ``res_last`` on the top.

The make targets are ``check-scan-channel``, ``check-scan-top``,
``check-reset-channel``, ``check-reset-top``, ``check-reset-channel-netlist``
and the two self-tests ``check-scan-selftest`` and ``check-reset-selftest``.
Each run took under 11 s on two pinned cores.

2 Results
=========

The partition was checked on ``build/channel/final.v`` and on
``placed.v``. The top was checked on a netlist written from its placed
database, with the routed partition netlist as ``rte_channel``.

================================  =========================================
Run                               Result
================================  =========================================
Trace, partition                  8 chains (7 of 319 flops, 1 of 314), all
                                  2,547 flops, equal to the flow's report
Trace, top                        40 chains, 13,697 flops; chains 32 to 39
                                  equal to the stitch step's lengths
Shift, partition (final, placed)  **fails**: chains 2 to 5 give only X
Shift, top                        **fails**: chains 2 to 5 of every
                                  partition and chain 39 give only X or
                                  wrong bits (17 of 40 chains)
Reset, partition RTL              pass, 404 samples
Reset, top RTL                    pass, 1,216 samples
Reset, partition netlist          pass on both ``final.v`` and ``placed.v``
================================  =========================================

3 Scan shift failure
====================

The inferred clock gates keep their test enable tied low after layout. In
the partition, ``clockgate$_1`` to ``clockgate$_8`` take ``SCE`` from the
tie cell ``_28878_`` through ``rebuffer1`` and ``rebuffer2``. In the top,
``clockgate$_1`` to ``clockgate$_9`` on ``clk_reg`` do the same. The scan
swap step leaves every clock gate's ``SCE`` as it finds it, and the stitch
step joins only the flops' scan enables, so no step joins these gates to
``scan_en``. With the register port idle the gates stay shut. The flops
behind them, such as ``u_regs.write_data`` and ``u_reg_port.hold_addr``, get
no clock in the shift and stay X:

.. code-block:: text

   chain  1:  319 flops,  320 bits out intact
   ERROR: ... chain  2: expected 319 flops, 320 of 320 bits wrong (320 unknown), no latency fits
   ...
   SCAN SHIFT FAIL: 4 of 8 chains

Copies of the netlists were made under ``build/simchecks/`` with only the
``SCE`` pins of the ``clockgate$_N`` cells moved to ``scan_en``, using
``perl -0777 -pe 's/(sg13g2_slgcp_1 \\clockgate\$_\d+\s+\([^;]*?\.SCE\()[^)]*(\))/$1scan_en$2/g'``.
On those copies every chain passes. No other fault was found in the shift
path.

=================================  ================  ======================
Netlist                            Current           Gate test enables on
                                                     ``scan_en``
=================================  ================  ======================
Partition, ``final.v``             4 of 8 fail       8 of 8 pass
Top with routed partitions         17 of 40 fail     40 of 40 pass
=================================  ================  ======================

The fix belongs in the layout's scan step, which should join the ``SCE`` pin
of each inferred ``clockgate$_N`` to ``scan_en`` at both levels. The RTL's
own gates already have the right connection.

4 Seen to fail
==============

``check-scan-selftest`` copies the partition netlist with one scan input
reconnected. The scan data input of the 101st flop of chain 6 is taken from
the 99th flop, so the chain loses one flop. The trace rejects the copy
because one output now feeds two scan inputs, and the shift bench, given the
intact lengths, reports the new latency:

.. code-block:: text

   FAIL: rte_channel: chain 6 after 99 flops reaches \u_correlator.acc_i[20][7]$_DFF_PP0_, ...
   ERROR: ... chain  6: expected 319 flops, the stream leaves after 318

A report that lists 315 flops for chain 7, against 314 in the netlist, was
also rejected by the trace. ``check-reset-selftest`` removes the line
``ms_valid <= 1'b0;`` from a copy of ``rte_ch_measure.sv``. The bench then
finds ``ms_valid`` unknown in the last four reset cycles and the first two
after release, and the run fails with ``RESET CHECK FAIL``. Both self-tests
pass only when their check fails for that cause.

5 Not run or not checked
========================

The top's scan shift ran on a netlist written from its placed database of
the earlier top layout, which is older than the routed partition. The top
has no routed netlist yet. The top's netlist was not simulated from reset.
The reset check samples only the control outputs. The data outputs were
found known in every sample, but that is not checked. In the shift both
clocks were driven from one source, so nothing crossed between
``clk_smp`` and ``clk_reg``. Capture cycles and the reset bypass were not
simulated. The bench was not run in Verilator.

For these runs, make was given ``-o`` for the layout databases and
netlists. Without it, a change of the RTL in the work tree would rebuild the
layout before the check.
