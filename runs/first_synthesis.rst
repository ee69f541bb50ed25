.. ===========================================================================
.. first_synthesis.rst : first synthesis of both levels
.. ===========================================================================

=====================
First synthesis
=====================

1 Run
=====

Both levels were synthesized at the slow corner (1.08 V, 125 C) with the
func constraints, the kit's technology and cell LEF, registers kept under
their RTL names and polarities, and clock gating of register enables. The
partition is flat and the top holds ``rte_channel`` as a black box. The
RTL was that of the first channel and top commits. ``make synth-taps``
repeats the partition runs, with TAPS overridden in synthesis only.

Cells are counted without buffers and ties, as the size check counts them.
Areas are standard-cell areas from the slow Liberty, and the area with scan
flops counts every flop at the area of its scan twin (``sg13g2_dfrbpq_1`` at
49.0 um2 becomes ``sg13g2_sdfrbpq_1`` at 63.5 um2).

2 Partition against TAPS
========================

The partition was synthesized at the three corner values of TAPS and then
at the values around the plan of 16,000 cells. The figures are listed
below.

=====  ===========  ==============  =========  ============  ==============
TAPS   All cells    Less buffers    Registers  Cell area     Area with scan
                    and ties                   (um2)         flops (um2)
=====  ===========  ==============  =========  ============  ==============
16     14,993       14,224          2,298      233,739       267,153
20                  15,753          2,496                    293,149
21                  16,040          2,546                    299,727
22                  16,387          2,595                    307,035
24     17,840       16,974          2,694      279,465       318,685
32     20,622       19,671          3,090      322,395       367,472
=====  ===========  ==============  =========  ============  ==============

Each tap costs about 340 cells and 50 registers. Of the three corner values
24 is nearest the plan (6.1% over, against 11.1% under at 16). TAPS = 21
comes within 0.3% of the plan and TAPS = 22, the nearest even value, within
2.4%. The correlator holds 1,189 of the 2,694 registers at TAPS = 24,
followed by the register slave (339) and the loop filters (315).

Every run met the clock by the synthesis estimate, with 0.03 to 0.04 ns to
spare. The latest path at TAPS = 24 ran from the correlator's start flag to
a tap accumulator (``u_correlator.acc_i[22][22]``).

TAPS is set to 21, the value nearest the plan within the allowed 16 to 32.
The channel then holds 16,040 cells less buffers and ties, 0.3% over the
planned 16,000. An odd value is allowed by the history layout, in which the
last pair writes only SRAM 0.

3 Partition outline
===================

The first outline was sized from the area with scan flops at TAPS = 24, grown by
18% for the clock tree and repair, plus both SRAMs, at 52% utilization.

=================================  =============
Item                               Area (um2)
=================================  =============
cells with scan flops              318,685
tree and repair at 18%             57,363
two 256x64 SRAMs                   186,361
core at 52% utilization            1,081,556
=================================  =============

A 2:1 core of that area is about 1,470 x 735 um, close to the planning figure
of 1,450 x 725 um. At TAPS = 21 the same sum gives about 1,440 x 720 um,
and the layout derives the frozen outline from the netlist at that value.

4 Top
=====

The top came out at 18,314 cells less buffers and ties (19,278 in all), 53%
over its plan of 12,000 and below the size check's bar of 36,000 (1.5 times
the locked 24,000). It holds 3,377 registers, 15 clock gates and the two tag
SRAMs, with a cell area of 308,677 um2 (357,789 um2 with scan flops). The
Kalman filter holds 1,404 of the registers (the state of four links and the
shared multiplier and divider), followed by the result sender (420) and the
epoch tags (325).

5 Checks and open points
========================

Both netlists were proved equal to the RTL by the equivalence checker, the
partition's placed netlist too. The estimate of timing is that of synthesis
alone, and no layout timing was run here. The counts follow the RTL of the
day and moved by about 1% while it was being edited. Inferred clock gates
have their test enable tied low and must be joined to ``scan_en`` by the
scan step of the layout.
