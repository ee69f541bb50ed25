.. ===========================================================================
.. channel_read_registers.rst : SRAM read registers placed at the pins
.. ===========================================================================

==========================================
Channel partition: SRAM read registers
==========================================

1 Cause
=======

The first placement of the early netlist (23,512 cells) met setup with
+0.68 ns, but its twenty worst paths all ran from an SRAM's clock to its read
register. The worst one is shown below.

.. code-block:: text

   u_history.u_sram_even.u_macro/A_DOUT[8]      5.50   5.50 ^
   max_cap3998/X (sg13g2_buf_1)                 0.35   5.85 ^
   rebuffer700/X (sg13g2_buf_2)                 0.24   6.09 ^
   _24068_/Y (sg13g2_a22oi_1)                   0.11   6.20 v
   _24069_/Y (sg13g2_inv_1)                     0.09   6.29 ^
   u_history.data_even[8]$_DFFE_PP0P_/D                6.29
   slack (MET)                                         0.68

The read register stood at (1101, 359) um, 330 um below its pin at
(937, 690) um. Its outputs go to the register read mux and the MBIST compare
in the band, and the placer drew it there. The design specification,
section 3, wants every SRAM output registered next to its pins, because the
read data leaves only 1.63 ns after the clock to output.

2 Fix
=====

The placement stage now finds the register behind each ``A_DOUT`` pin by its
timing fanout, places it in the first three rows outside the halo under its
own pin, and locks it before global placement. The band of reduced density in
front of the pin edge was moved beyond these rows.

Two earlier tries failed. A placement region for the read registers, first
inclusive and then exclusive, stopped the detailed placer with DPL-0036 on
141 and 675 cells. Locked registers inside the density blockage then stopped
it with DPL-0033 (DPL-9532: fixed cells under a placement blockage).

3 Result
========

The results on the early netlist before and after the fix are listed below.

===============================  ============  ============
Figure                           Before        After
===============================  ============  ============
Worst setup slack                +0.68 ns      +1.00 ns
Worst SRAM read path slack       +0.68 ns      +1.23 ns
Read register to its pin         up to 330 um  under 25 um
Global route usage               11.95%        11.80%
Placed utilization               47.2%         47.2%
===============================  ============  ============

The worst path is now in the loop filter, at +1.00 ns. The floorplan check
holds every read register to within 25 um of its pin edge.

4 RTL note
==========

Each read register still has a load enable (``read_issued || bist_read`` in
the history module), which synthesis builds as a gate pair ahead of D. This
costs 0.2 to 0.3 ns on the SRAM read path. If that path binds after the clock
tree, a clock gate on ``data_even`` and ``data_odd`` in place of the load
enable would remove it.
