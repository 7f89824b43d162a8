.. ============================================================================
.. place.rst
.. First placements and the LMS update path
.. ============================================================================

======================================
Runs 2 and 3: First Placements
======================================

1. Run 2
========

The first placement of the full RTL (timing-driven global placement, no
repair) met the 45% outline at 45.0% and missed setup by 0.431 ns at
12.5786 ns and 0.875 ns at 12.1212 ns. Every failing path ended on the LMS
coefficient registers. The worst started at the set tag of the update stage,
a single flop whose buffer tree took about 6 ns before the update adder.

.. code-block:: text

   u_lms.g_set[0].g_parity[1].g_word[7].word[26]$_DFF_P_/D  11.895  12.326  -0.431 (VIOLATED)

2. Fix
======

Each update lane took its own copy of the set tag, the cycle select, the
step shifts and the quantized error, loaded one cycle before use. The
negation of the error term became an inversion with a carry-in folded into
the step addition.

3. Run 3
========

=========================  =================  =================
Figure                     Run 2              Run 3
=========================  =================  =================
WNS / TNS at 12.5786 ns    -0.431 / -18.37    -0.504 / -8.22
WNS / TNS at 12.1212 ns    -0.875 / -154.08   -0.948 / -84.49
Worst LMS path, 12.1212    -0.875             -0.521
Cells / registers          37,231 / 4,298     37,121 / 4,413
=========================  =================  =================

The worst path moved to the kernel array's multiply-accumulate stage
(``bank_coefs`` to ``acc_im``), whose RTL was not changed. A comment-only
RTL change moved WNS by about 0.06 ns and TNS by 30 ns, so differences of
that size between placements are noise. Repair after the clock tree closes
12.5786 ns (runs 4 and 5). The remaining paths at 12.1212 ns are left to the
ECO rounds of the second stepping.
