.. ============================================================================
.. power.rst
.. Workload power by group and module, and its recovery
.. ============================================================================

===================================
Power Recovery: Breakdown and Fixes
===================================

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

3. Fixes
========

3.1 SRAM clocks
---------------

Each bank wrapper now gates the macro's ``clk0`` with the project's clock
gate, enabled by the port's select, and gives the read capture register a
gate of its own, enabled by the registered read flag (Specification,
section 8.1). Port 1's ``clk1`` was first tied low. A trial layout of that
RTL (build ``try1``, power check only) read 85.4 mW, with 1.50 mW of macro
Liberty power. The plan's review then showed that a tied ``clk1`` leaves the
checks of ``csb1`` and ``addr1`` without a clock, which the sign-off's
constrained check refuses (design review, P1), so ``clk1`` takes port 0's
gated clock. That doubles the macros' remaining Liberty power and puts a
second sink on the far side of every macro, which section 6 takes up.

3.2 Registers
-------------

Registers that load a few times a burst got a clock gate each group, with
``scan_en`` as test enable: the sequencer's pilot configuration copies (one
gate per tag), the output FIFO and tag queue (one per entry), the kernel
controller's write data (loaded only for a write), window read data and
radius copies, and the AXI4-Lite configuration registers. Each group loads
in under 1% of the workload's cycles. The testbench passes unchanged.

3.3 Timing with the gates
-------------------------

``flow/sram_report.tcl`` adds the SRAM paths to every stage's timing report.
The worst values over the eight macros and the 70 clock gates are listed
below, setup at ss_100C_1v60 and hold at ff_n40C_1v95. Placement times
ideal clocks; later stages time the built tree, with the macro gates ahead
of the macros.

============================  =========  =========  =========  ============
Worst slack (ns)              Placement  Tree       Final      82.5 MHz
============================  =========  =========  =========  ============
Half-cycle SRAM read          3.206      4.050      3.755      3.540
SRAM input setup              6.740      7.582      7.388      6.945
SRAM input hold               0.241      0.155      0.209      0.209
Macro clock gate enable       8.176      6.492      6.205      5.762
Kernel load into the sets     8.731      8.356      7.940      7.496
Any clock gate enable         4.390      4.171      3.131      2.687
============================  =========  =========  =========  ============

The base columns are at 12.5786 ns and the last at 12.1212 ns, after ECO
round 1. The kernel load is timed from the kernel banks' capture registers
into the 704 registers of both coefficient sets. Every macro clock pin
arrives within 0.18 ns of its capture registers at ss_100C_1v60 (final
clock report).

4. Clock Trees of clk and axi_clk
=================================

The sign-off measured the mean arrival at the registers of release 1.1 at
3.63 ns for ``clk`` and 1.66 ns for ``axi_clk`` at ss_100C_1v60 (2.01 and
0.92 ns at tt_025C_1v80, 1.34 and 0.62 ns at ff_n40C_1v95). Release 1.0 had
3.16 and 1.07 ns at ss_100C_1v60. The power breakdown counts the hold
buffers by the clock of the registers before and after them, as below.

========================  =========  =========  ==========
Hold buffers              Release    Count      Power (uW)
========================  =========  =========  ==========
``axi_clk`` to ``clk``    1.0        138        0.1
Both clocks to ``clk``    1.0        125        0.5
``axi_clk`` to ``clk``    1.1        201        0.2
Both clocks to ``clk``    1.1        48         0.5
``clk`` to ``clk``        1.1        712        11.7
========================  =========  =========  ==========

The 249 buffers on the crossings draw under 1 uW together, because the
configuration that crosses changes a few times a workload, and they take
about 2,200 um2 (0.5% of the cell area). Balancing ``axi_clk`` to ``clk``
would put about 2 ns of delay cells at the root of the ``axi_clk`` tree,
which switch on every edge of ``axi_clk``, and would add 2 ns to the latency
that the chip balances its AXI4-Lite master against. The trees are
therefore not balanced against each other. The integration notes, section
8, state what the chip must do with the two arrivals.

5. Result
=========

Both revisions were built again from the RTL freeze at e7ac0fd with the
layout changes of the route record, section 4, and signed off at the
release bars (runs 20 and 21 in the table of runs). The breakdown of the 79.5 MHz base against
release 1.0 is given below by group.

=================================  =========  =========  =========
Group                              1.0 (mW)   1.1 (mW)   Change
=================================  =========  =========  =========
Macros (6 mW each included)        75.18      50.89      -24.29
Combinational logic                26.45      24.45      -2.00
Registers                          9.32       5.94       -3.38
Clock network (tree and gates)     7.24       6.12       -1.12
Total                              118.18     87.40      -30.78
=================================  =========  =========  =========

By module, the changes are these:

=================================  =========  =========
Module                             1.0 (mW)   1.1 (mW)
=================================  =========  =========
SRAM macros                        75.18      50.89
Kernel array                       16.44      15.41
Clock tree buffers                 7.09       5.89
LMS update                         6.76       6.21
Regressor                          4.68       4.62
Burst buffer                       1.84       1.78
Kernel controller                  1.75       0.73
Output stage                       1.19       0.67
Sequencer                          1.17       0.20
Kernel bank wrappers               0.72       0.04
Registers (``u_csr``)              0.67       0.30
Slicer                             0.32       0.31
Burst bank wrappers                0.21       0.09
=================================  =========  =========

The SRAM gating gained 24.3 mW, of which about 1.4 mW goes back to the
gated ``clk1``. The register gates gained 3.6 mW in the sequencer, kernel
controller, output stage, AXI4-Lite registers and bank wrappers, registers
and their enable logic together. The 82.5 MHz revision reads 88.88 mW
against its goal of 96.8 mW. The kernel array, LMS and regressor moved
within 1 mW, as the placement of a new netlist moves them.

6. Items Left As They Are
=========================

**Kernel array and LMS operands.** The operand registers of both
multiplier arrays load only on the slot enable, and in the workload 9,666 of
the 9,674 slot cycles carry a valid symbol. No operand toggles without a
symbol, so there is nothing to isolate.

**Registers clocked each slot.** The regressor's and kernel array's
registers that load once a slot already have first- and second-cycle gates.
Those left on the slot clock load in both cycles of the slot.

**Buffers of timing repair.** Of the kernel array's 15.4 mW, about 11 mW is
in buffers and rebuilt gates that placement added to close the loop's
one-cycle path through the products and the slicer. They serve the
function's timing at 82.5 MHz, which the ECO round closed with three
resizes, so they are kept.

**Clock tree.** The ``clk`` tree has 405 leaf and 309 trunk buffers (2.71 and
2.90 mW). The trial with ``clk1`` tied low had 155 trunk buffers (1.55 mW)
and a mean arrival of 3.03 ns at ss_100C_1v60 in the flow, against 3.56 ns
now. The gated ``clk1`` is the likely cause, since it adds a sink on the far
side of each macro that the tree builder balances with all the others. This
was found after the release build, and a fix (a ``clk1`` that the tree
builder leaves out of balancing) is not part of release 1.1.

7. Release 2.0: SRAM Port 1 off the Balanced Tree
=================================================

Release 2.0 gives port 1 of every macro a clock gate of its own, which opens
only in the core reset, places it with its enable register beside the
``clk1`` pin, and keeps both out of the tree's balancing: they are fed from
the nearest ungated net of the ``clk`` tree through clock buffers of their
own once the tree is built (Specification, section 8.1). The tree is built
from clock cells alone. The record of the tree's trials is
``runs/clock_tree.rst``. The figures below are of the routed bases: release
1.3 from its release runs (run 26), release 2.0 from the ``make signoff``
run at the code of 57617a7 in the working tree, whose figures the release
runs repeat (run records, release, section 5). Buffers are counted by
``make clock-tree-count``: a leaf drives a clock pin of a register, gate or
macro, a trunk buffer drives tree cells only. Their power is the sign-off's
workload power of those instances.

=====================================  =============  =============
Figure                                 Release 1.3    Release 2.0
=====================================  =============  =============
``clk`` trunk buffers                  297 (2.90 mW)  141 (1.85 mW)
``clk`` leaf buffers                   403 (2.73 mW)  313 (3.19 mW)
``axi_clk`` trunk and leaf buffers     17 and 22      11 and 24
Clock tree buffers, power breakdown    739, 5.92 mW   489, 5.31 mW
SRAM macros (6 mW each included)       51.45 mW       49.78 mW
Clock network (tree and gates)         6.14 mW        5.56 mW
Workload power, 79.5 MHz               88.02 mW       86.66 mW
Workload power, 82.5 MHz               89.52 mW       88.11 mW
=====================================  =============  =============

The 25 feed buffers of the port 1 gates are counted with the ``clk`` tree.
The macros gave 1.7 mW back, since ``clk1`` no longer switches after the
reset. The flow's final clock report gives the mean arrivals at the
registers below, midway between early and late, by corner.

===================  ============  ============  ============
Clock and release    ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
===================  ============  ============  ============
``clk``, 1.3         3.554 ns      1.929 ns      1.280 ns
``clk``, 2.0         3.164 ns      1.726 ns      1.152 ns
``axi_clk``, 1.3     1.642 ns      0.898 ns      0.599 ns
``axi_clk``, 2.0     1.810 ns      0.996 ns      0.667 ns
===================  ============  ============  ============

The targets were a trunk of at most 180 buffers, a mean ``clk`` arrival of
at most 3.15 ns at ss_100C_1v60, and at most 87.0 mW at 79.5 MHz and under
89.5 mW at 82.5 MHz. All are met but the arrival, which misses by 14 ps in
the flow's report after three trials (``runs/clock_tree.rst``).

The hold buffers on the crossings, counted again as in section 4, are listed
below. The ``axi_clk`` tree now arrives 1.35 ns before the ``clk`` tree at
ss_100C_1v60, against 1.91 ns before, and the crossings took 36 buffers
more, 3.1 uW together.

========================  =========  =========  ==========
Hold buffers              Release    Count      Power (uW)
========================  =========  =========  ==========
``axi_clk`` to ``clk``    1.3        201        0.15
Both clocks to ``clk``    1.3        48         0.46
``clk`` to ``clk``        1.3        719        12.19
``axi_clk`` to ``clk``    2.0        222        0.12
Both clocks to ``clk``    2.0        55         2.79
To both clocks            2.0        8          0.14
``clk`` to ``clk``        2.0        357        6.85
========================  =========  =========  ==========

8. Release 2.1
==============

The metal-only change of release 2.1 adds no cell and touches 12 nets, none
of them in a clock tree. Its release runs (37 and 38) read the workload
power as release 2.0's to the third digit, 86.66 mW at 79.5 MHz and
88.11 mW at 82.5 MHz, and the static IR drop as 0.034% on both revisions
(0.034% and 0.035% before). The flow's final clock report moved by 1 ps or
less, from the extraction of the rerouted wires.

===================  ============  ============  ============
Clock and release    ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
===================  ============  ============  ============
``clk``, 2.0         3.164 ns      1.726 ns      1.152 ns
``clk``, 2.1         3.163 ns      1.725 ns      1.151 ns
``axi_clk``, 2.0     1.810 ns      0.996 ns      0.667 ns
``axi_clk``, 2.1     1.810 ns      0.996 ns      0.667 ns
===================  ============  ============  ============

``make clock-tree-count`` on the 2.1 base gives the same 141 trunk and 313
leaf buffers as release 2.0, with 1.86 and 3.19 mW of workload power.
