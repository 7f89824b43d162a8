.. ============================================================================
.. derivative.rst
.. First full pass of the derivative nleq_c10
.. ============================================================================

=========================================
Derivative nleq_c10: First Full Pass
=========================================

1. Trial netlist
================

The derivative is ``rtl/`` with ``NLEQ_CUBIC_TERMS`` = 10, synthesized by
``make c10-synth`` with the constraints of ``constraints/nleq_c10_func.sdc``
at 12.1212 ns. Its counts are in the sizing record, run 2: 46,683 cells at
the flow's usual effort and 44,810 at high effort, which the layout uses.
The locked testbench passed all ten runs at 10 before any layout, with the
ID register reading 10 and ``cycles_per_symbol_x100`` at 200.

2. Placement
============

The first placements (runs 39 and 40) used the flow of ``nleq``, which
places with minimum cells and leaves all sizing to the clock tree stage.
Timed at ss_100C_1v60 with scan flops, clock gates, 5% OCV and the setup
uncertainty, they missed 12.1212 ns by 1.752 and 1.710 ns. The path
classes (``scripts/path_classes.tcl``) were all logic depth, with no long
wire on any failing path.

=======  =========  ==============================================================
Worst    Endpoints  Class (run 39)
=======  =========  ==============================================================
-1.752   73         u_lms.g_lane[*].error_im[*] -> u_lms.g_lane[*].held[*]
-1.715   125        u_lms.g_lane[*].error_im[*] -> u_lms.g_set[*]...word[*]
-1.383   13         u_kernel_array.bank_coefs[*] -> u_kernel_array.acc_im[*]
-1.344   15         u_regressor.product_terms[*] -> u_kernel_array.acc_re[*]
-1.233   9          u_regressor.square_re[*] -> u_regressor.product_terms[*]
=======  =========  ==============================================================

The LMS update (quantized error to the coefficient word) is the same logic
per lane as in ``nleq``, whose unsized placement misses 12.1212 ns by
1.450 ns. The multiply-accumulate stage adds 17 inputs per part at 10
against 13, one adder level more (design review, Y5). No stage can be
added, and the paths are not wire-bound, so the derivative's placement
sizes its cells (``place_setup_margin`` of 0.1 ns in
``flow/nleq_c10.tcl``). Run 41 then met 12.1212 ns by 0.629 ns at
placement, within the 5% (0.606 ns) that the plan allows for a miss. No
RTL was changed for timing.

3. Trial layout and review
==========================

Run 42 took the sized placement through the clock tree, routing and GDS
(+0.313 ns setup and +0.064 ns hold at ff_n40C_1v95 by the flow) and through
``signoff run signoff/nleq_c10.toml`` (30.5 minutes): 29 checks passed, and
only ``record`` failed, since ``runs/signoff.csv`` had no row for the part
yet. Setup was +0.485 ns, hold +0.061 ns, workload power 110.6 mW.

The review of the derivative (design review, section 7) read the plan at
that point and found the floorplan check blind to chains through inverter
pairs (Y1), the outline's met5 straps off the chip's grid once mirrored
(Y2), and the capture registers far from their macros (Y3). The first full
pass has these fixes:

- The core height is 63 strap pitches (1,713.60 um) in place of 1,705.44
  um, so the die is 3,432.98 x 1,735.36 um.
- The read capture registers stand at their macro's ``dout0`` pins. The
  table gives each kernel bank's half-cycle read and whole-cycle load, on
  the placed databases at ss_100C_1v60 (``make c10-capture-routes``).

======  ==================  ==================  ==================  ==================
Bank    Read, run 41        Read, run 43        Load, run 41        Load, run 43
======  ==================  ==================  ==================  ==================
0       857 um, 3.910 ns    53 um, 4.823 ns     1,299 um, 9.008 ns  2,042 um, 8.195 ns
1       272 um, 4.245 ns    53 um, 4.824 ns     1,419 um, 8.482 ns  1,600 um, 8.241 ns
2       558 um, 4.174 ns    54 um, 4.823 ns     1,294 um, 8.976 ns  1,244 um, 8.717 ns
3       421 um, 3.711 ns    53 um, 4.824 ns     724 um, 8.627 ns    568 um, 9.371 ns
4       284 um, 4.274 ns    54 um, 4.823 ns     1,411 um, 8.502 ns  1,507 um, 8.755 ns
5       753 um, 4.160 ns    99 um, 4.777 ns     1,284 um, 8.179 ns  1,847 um, 8.390 ns
6       921 um, 4.191 ns    76 um, 4.800 ns     1,438 um, 8.813 ns  2,183 um, 7.722 ns
7       1,477 um, 3.086 ns  50 um, 4.827 ns     922 um, 8.869 ns    2,095 um, 7.953 ns
======  ==================  ==================  ==================  ==================

A route is the longest straight distance from a macro pin to a capture
register (read) or from a capture register to a coefficient flop that it
loads (load), between cell centres. On the routed database of run 43 the
loads keep 6.913 ns (bank 6) or more. Bank 6 stands at the east edge and
bank 0 at the south-west corner, 2.0 to 2.2 mm from the coefficient sets in
the middle of the die. With over 6.9 ns to spare on a whole cycle, the bank
places need no change.

4. First full pass
==================

Run 43 is ``make c10-layout`` at commit b86797a: synthesis 98 s, placement
17 s, clock tree 18 s, routing 42 s, GDS 14 s, on 8 threads. It repeats
exactly: two runs in different folders gave the same DEF (SHA-256 beginning
e514d461).

================================  ====================================================
Figure                            Value
================================  ====================================================
Setup, flow                       +0.643 ns placed, +0.482 ns after the tree, +0.227 ns
                                  routed (ss_100C_1v60)
Hold, flow                        +0.077 ns (ff_n40C_1v95), +0.348 ns (ss_100C_1v60)
Global route                      no overflow; 0 router markers, 0 antenna faults
Utilization, placed               45.9% (floorplan check)
Repair cells                      7,461 buffers and 11,971 inverters
``clk`` insertion, ss_100C_1v60   mean 3.516 ns, 3.229 to 3.671 ns over 4,862 sinks
``axi_clk`` insertion             mean 1.923 ns, spread 0.069 ns over 357 sinks
SRAM ``clk1`` against ``clk0``    0.734 ns before (burst bank 1) to 1.071 ns after
                                  (kernel bank 2), ss_100C_1v60
Read capture against output hold  0 of 10 wrappers short at each corner
Scan chains                       8, 693 and 692 flops on ``clk``, 354 on ``axi_clk``,
                                  no spare flop in a chain, none inverted
Spare cells                       810 in 90 groups, 1.19% of 68,231 logic cells,
                                  worst reach 179.0 um
================================  ====================================================

The worst setup classes of the routed database, within 1 ns of failing, are
the multiply-accumulate stage and the slicer's sector (``make
c10-path-classes``).

=======  =========  ==============================================================
Worst    Endpoints  Class (run 43, routed)
=======  =========  ==============================================================
0.227    20         u_regressor.product_terms[*] -> u_kernel_array.acc_im[*]
0.272    22         u_regressor.product_terms[*] -> u_kernel_array.acc_re[*]
0.280    4          u_regressor.ctl_tag[*] -> u_slicer.sector[*]
0.480    264        u_regressor.update_terms[*] -> u_lms.g_set[*]...word[*]
0.533    19         u_regressor.sample_line[*][*] -> u_regressor.product_terms[*]
=======  =========  ==============================================================

The project's own checks of the derivative passed on this build, each with
its cases refusing a bad input: the floorplan check, the spare check, the
read capture check, the rest bench (12 runs at 10, ten macro monitors), the
four-state reset check on the RTL and the routed netlist with ``test_mode``
low and high, and the netlist scan check (load, unload and six exit orders).
At that pass the scan case ``scan_exit_set_lost`` did not run on the
derivative, whose synthesis made an a21o where the case looked for release
2.1's nor2 and a21oi, and the derivative had no hand-off views for the met5
grid check. Section 8 gives both as they now run.

5. Sign-off
===========

Run 44 is ``signoff run signoff/nleq_c10.toml --record`` on the build of
run 43, in both modes at every corner (31.5 minutes). Its verdict was
SIGNOFF PASS with 29 checks passed and ``frozen``, ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable (the last because the run wrote
the derivative's first row of ``runs/signoff.csv``). The check lines in
``runs/signoff/nleq_c10.txt`` are now those of release run 54, with the same
figures. The main figures are listed below.

==============================  ==============================================
Figure                          Run 44
==============================  ==============================================
Setup, func                     +0.524 ns at ss_100C_1v60
                                (``product_terms`` to ``acc_im``)
Hold, func and shift            +0.048 ns at ff_n40C_1v95, +0.327 ns at ss
Setup, shift                    +8.177 ns at ss_100C_1v60
Workload power                  110.6 mW (61.8 mW of SRAMs at 6 mW each,
                                7.0 mW of clock)
Static IR drop                  0.034% (0.61 mV)
Cells                           44,543 logic cells synthesized, 69,424 placed
Die, utilization [#]_           3,432.98 x 1,735.36 um, 47.2%
Mean ``clk`` arrival            3.640 ns at ss_100C_1v60
Coverage, mutants               99.4% lines, 97.7% branches; 93% and 70%
DRC, LVS, antennas, routing     clean
==============================  ==============================================

.. [#] The project's one measure, macros, standard cells and taps over the
   core with the routed cell area, as the sign-off's own figure gives it.
   The placed figure above is the same sum on the placed DEF.

The mutant check left the survivors of release 2.1 (renumbered, 17 for 16)
and one more, 110: ``read_pending`` of kernel bank 7 stuck at 1, which
opens the read capture gate in every cycle. The sign-off's benches see only
the ports, so ``make survivor-tests survivor-cases`` kills each of them
with the survivor bench, 110 and 17 at ``CUBIC_TERMS`` 10 as well.

After run 44 the derivative's RTL was frozen at commit e7b4d69, the
``rtl/`` of runs 43 and 44 (Specification, section 13.9), and its die area
became a goal of ``signoff/nleq_c10.toml``.

Run 45 repeated the pass from a clean checkout of commit 45bd5c7 with an
empty build folder (``make c10-signoff``, 39 minutes). The routed DEF was
equal to run 43's byte for byte (SHA-256 beginning e514d461), every own
check and case passed, and the sign-off gave SIGNOFF PASS with 30 checks:
the die area goal held (5,957,456 um2) and the record matched run 44.


6. Hand-off views
=================

``make c10-handoff`` writes the views of ``nleq``'s hand-off for the
derivative into ``build/handoff/c10``, from the routed database of run 43 and
the parasitics of its routing stage. The final stage changes no wire, so
those are the parasitics of the routed DEF. The cell keeps the name
``nleq``. Each model is written in a session of its own mode and corner, and
scaled by the 5% derate of the constraints on every arc, as for ``nleq``
(Integration Notes, section 8). The results of the checks are listed below.

====================================  ==============================================
Check                                 Result
====================================  ==============================================
Stand-alone SDC read alone, func      12.1212 and 24.2424 ns, setup +0.227 ns,
                                      hold +0.077 ns (ff), equal to the flow's
                                      final report
Stand-alone SDC read alone, shift     40 ns, setup +8.071 ns, hold +0.077 ns (ff)
Two-copy top, LEF read-back           198 signal pin bits, 63 met5 straps a net,
                                      met1 to met4 obstructed, 0 unconnected pins
Two-copy top, models against block    every port of both copies within 7.2 ps, in
                                      both modes at every corner (largest:
                                      ``s_axi_*`` outputs, setup, func, ss)
Chip grid of section 10.4 of the      252 of 252 met5 pins covered at 1.6 and
notes over both copies                12 um strap width, no other net within
                                      1.6 um
Cases                                 pin cut from the LEF, underated output arcs,
                                      no reset checks, no fast shift model, grid
                                      half a pitch off: each refused
====================================  ==============================================

The top's own boundary slack of the ``out_*`` outputs at func ss_100C_1v60 is
-1.01 ns on both sides (model and netlist), against -0.33 ns for ``nleq``'s
82.5 MHz revision. That figure is the two-copy top's, with its ideal clock at
the block's pins and the block's own budgets outside it. It follows from the
later ``clk`` arrival of the derivative (section 7) and is not a fault of the
views, which agree with the block within 6 ps there.

7. Clocks and hold
==================

The tree of the routed database is counted below (``make
c10-clock-tree-count``), with the power of its buffers in the workload run of
run 45.

========  =====  ====  =====  =====  ==============================
Clock     Trunk  Leaf  Gates  Sinks  Buffer power
========  =====  ====  =====  =====  ==============================
clk       165    455   83     4,892  2.65 mW trunk, 3.70 mW leaf
axi_clk   12     23    1      357    0.14 mW trunk, 0.18 mW leaf
========  =====  ====  =====  =====  ==============================

Against release 2.1's base (141 trunk and 313 leaf buffers, 4,098 sinks)
the ``clk`` tree gained 24 trunk and 142 leaf buffers for 794 more sinks and
a die 10% wider and taller.

Two mean ``clk`` arrivals at ss_100C_1v60 were recorded in section 4: 3.516 ns
from the flow's final clock report and 3.640 ns from the sign-off. A timing
session on the routed database with each set of parasitics in turn read the
flow's 4,862 register clock pins at 3.516 ns with the routing stage's SPEF
and at 3.639 ns with the sign-off's, and all 4,872 register clock pins that
the sign-off averages (the flow leaves out the ten port 1 edge registers) at
3.639 ns. So both figures measure the same registers, midway between early
and late, and differ by the extraction alone: the sign-off's gives the clock
wires 0.12 ns more. The integration notes, section 10.3, give the chip the
flow's figures, 3.516 ns with the port registers within 0.288 ns of it,
because the hand-off SPEF and models carry the same parasitics, and name the
sign-off's figure as the allowance to make when timing against the
sign-off's extraction.

The worst hold path of the sign-off, +0.048 ns at ff_n40C_1v95 in both
modes, is a scan chain link inside the block. It runs from ``Q`` of
``g_kernel_bank[2].u_bank.read_pending`` to the scan input ``SCD`` of
``u_kernel_controller.port_din[12]``, with no cell between. The capturing
flop is behind the clock gate ``u_kernel_controller.u_gate_din`` and gets its
clock 0.217 ns after the launching flop, which eats most of the flop's own
0.214 ns clock-to-output. No port is on the path, so the margin is internal
to the block and not a port's hold budget. The hand-off models hold only
port arcs, so they do not carry it, and a chip cannot change it.

8. Checks added for the release
===============================

The scan case ``scan_exit_set_lost`` now builds the next-state logic of
burst bank 0's ``scan_seen`` from the kit's cell functions and ties the gate
pin where ``scan_en`` joins it to its low value. It cut an a21oi on both
layouts of release 2.1 (the edit the case made before) and an a21o on the
derivative. The scan check refused each planted netlist, with selects or
unknowns at burst bank 0 in all six exit orders (37, 19, 21, 7, 3 and 1 on
the derivative), while every chain passed and no other macro was selected.

The rest bench's cases now run with the derivative's description as well.
The release 1.1, 1.3 and 2.0 wrapper faults and every wrapper mutant were
refused at ``CUBIC_TERMS`` = 10 by the bench's ten macro monitors, and the
RTL passed all 12 runs. The macro edge count of Specification, section 5.4,
covers all ten macros at 10, as listed below for the workload at 12.1212 ns
(16,902 cycles, 9 of them in the core reset). Every bank keeps ``nleq``'s
figures, since a load or write-back accesses all kernel banks in the same
cycles and the last bank holds the control word.

=======================  =========  ===========  ================  ===========
Macro                    Selected   Access runs  Extra edges:      Extra edges:
                         cycles                  no rest (chosen)  one idle
=======================  =========  ===========  ================  ===========
Burst bank 0             5,524      846          846               15
Burst bank 1             4,142      737          737               18
Kernel banks 0 to 6      144 each   88 each      88 each           88 each
Kernel bank 7            120        96           96                88
=======================  =========  ===========  ================  ===========

9. Release 3.0
==============

Release 3.0 builds the derivative with release 2.1's layouts in ``make
signoff``, from a clean checkout of commit 7f74197 with an empty build
folder (run records, release runs, section 3). The routed DEF was equal to
run 43's byte for byte (SHA-256 beginning e514d461), every own check and
case of the derivative passed, its views were written and read back, and
its sign-off run (run 51) and release run (run 54) gave SIGNOFF PASS with
the figures of run 45.
