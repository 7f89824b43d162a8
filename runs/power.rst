.. ============================================================================
.. power.rst
.. Workload power by group and module, and its recovery
.. ============================================================================

==================================
Power Recovery: Breakdown and Fixes
==================================

1. Release 1.0 Breakdown
========================

The sign-off's power check runs the testbench's workload (4,833 symbols in
24 bursts, 16,088 ``clk`` cycles at 12.5786 ns) on the routed netlist with
its extracted parasitics at tt_025C_1v80, and adds 6 mW for each SRAM
because the SRAM views carry no power data. At release 1.0 (commit ddbb239,
run 11) it read the figures below from ``report.json``.

.. code-block:: text

   power_mw                118.180
   macro_power_mw           75.176
   combinational_power_mw   26.448
   sequential_power_mw       9.317
   clock_power_mw            7.239
   leakage_power_mw          0.093

``scripts/power_breakdown.py`` splits the run's ``power/instances.tsv`` by
the groups of the run's clock report and by module. Cells that synthesis or
the layout named without a module path are given the module of the first
named cells that they drive. The split by group is given first.

=================================  =========  =========  ======
Group                              Instances  Power mW   Share
=================================  =========  =========  ======
Macros (6 mW each included)        8          75.18      63.6%
Combinational logic                51,268     26.45      22.4%
Registers                          4,415      9.32       7.9%
Clock network (tree and gates)     503        7.24       6.1%
=================================  =========  =========  ======

The split by module is given below. Clock tree buffers are listed apart
from the modules that they feed.

=================================  =========  =========  ======
Module                             Instances  Power mW   Share
=================================  =========  =========  ======
SRAM macros                        8          75.18      63.6%
Kernel array (``u_kernel_array``)  22,028     16.44      13.9%
Clock tree buffers                 463        7.09       6.0%
LMS update (``u_lms``)             14,935     6.76       5.7%
Regressor (``u_regressor``)        5,439      4.68       4.0%
Burst buffer                       1,637      1.84       1.6%
Kernel controller                  3,031      1.75       1.5%
Output stage                       1,072      1.19       1.0%
Sequencer                          1,870      1.17       1.0%
Kernel bank wrappers               843        0.72       0.6%
Registers (``u_csr``)              1,704      0.67       0.6%
Slicer                             2,863      0.32       0.3%
Burst bank wrappers                238        0.21       0.2%
=================================  =========  =========  ======

2. Largest Items
================

**SRAM clocks (27.2 mW).** The macros' Liberty power is 27.18 mW of the
75.18 mW, and all of it is the internal power of ``clk0`` and ``clk1``, which
both wrappers drove from the free-running ``clk``. That is 9.59 pJ an edge on
each kernel bank pin and 13.81 pJ on each burst bank pin, on two pins and
two edges a cycle. In the workload each kernel bank is selected in 144 of
16,114 cycles (0.9%), and the two burst banks in 5,524 and 4,142 cycles
(34% and 26%), counted on the RTL with the testbench's own workload. Port 1
is never selected. Clocking only the selected port 0 cycles leaves about
1.4 mW of the 27.2 mW. This is recoverable in the wrappers.

**Kernel array (16.4 mW).** The array forms six complex 12 x 12 products and
their 30-bit sum in one cycle, twice for each symbol. Its operands come from
registers that the slot enable gates, and in this workload 9,666 of the
9,674 slot cycles carry a valid symbol, so the operands do not toggle
without a symbol. Most of the power is in cells that placement added for
timing: 3,838 buffers (6.56 mW) and 12,972 rebuilt gates (6.20 mW), against
3.49 mW in the 5,121 gates left from synthesis. The array sits on the
loop's critical path, so these are kept in the first attempt.

**Clock tree (7.1 mW).** The 463 tree buffers drive 4,415 registers and the
macros. Registers behind gates that stay shut take their leaf buffers'
switching with them.

**Registers clocked every cycle.** Registers with a free-running clock and
an enable draw about 3.2 uW each at 79.5 MHz, against 0.02 uW for an idle
register behind a gate. The largest groups are the sequencer's copies of the
pilot configuration (270 flops, 0.86 mW), the kernel banks' read capture
registers (192, 0.61 mW), the kernel controller's write data, window read
data and radius copies (284, 0.84 mW), the output FIFO and tag queue (168,
0.54 mW) and the AXI4-Lite configuration registers (205, 0.39 mW on
``axi_clk``). Each of these loads a few times a burst or less.

**Hold buffers on the clock crossings.** Of the 1,167 hold buffers, 263 are
on paths from ``axi_clk`` registers into ``clk`` registers and draw 0.6 uW
together, because configuration changes seldom. Section 4 of this record
takes up the decision on the trees.
