.. ============================================================================
.. speed_grade.rst
.. Layout record of the speed grade nleq_f90
.. ============================================================================

=====================================
Speed Grade nleq_f90: Layout Record
=====================================

1. Baseline at 90 MHz
=====================

The speed grade is ``rtl/`` at its default parameters, synthesized by
``make f90-synth`` with ``constraints/nleq_f90_func.sdc`` at 11.1111 ns and
placed on the stepping's outline. The path classes below are those of
``scripts/path_classes.tcl`` at placement, at ss_100C_1v60 with scan flops,
clock gates, 5% OCV and the setup uncertainty in, for every class within
1.0 ns of failing. Run 61 placed with the flow of ``nleq``, which places with
minimum cells and leaves all sizing to the clock tree stage. It missed the
period by 0.999 ns (total -272.9 ns) in 19 classes, 1,063 endpoints under
1.0 ns. The first classes are listed.

=======  =========  ==============================================================
Worst    Endpoints  Class (run 61, no sizing)
=======  =========  ==============================================================
-0.999   224        u_lms.g_lane[*].error_re[*] -> u_lms.g_set[*]...word[*]
-0.959   80         u_lms.g_lane[*].error_im[*] -> u_lms.g_lane[*].held[*]
-0.904   112        u_lms.g_lane[*].error_re[*] -> u_lms.g_lane[*].held[*]
-0.872   96         u_lms.g_lane[*].error_im[*] -> u_lms.g_set[*]...word[*]
-0.864   24         u_regressor.prev_q[*] -> u_regressor.product_terms[*]
-0.802   16         u_regressor.product_terms[*] -> u_kernel_array.acc_im[*]
-0.798   24         u_regressor.product_terms[*] -> u_kernel_array.acc_re[*]
-0.781   7          u_kernel_array.bank_coefs[*] -> u_kernel_array.acc_im[*]
-0.729   4          u_kernel_array.acc_re[*] -> u_slicer.sector[*]
-0.490   42         u_regressor.ctl_tag[*] -> u_lms.g_lane[*].error_re[*]
-0.414   18         u_regressor.power_now[*] -> u_regressor.product_terms[*]
-0.324   24         u_regressor.ctl_tag[*] -> u_lms.g_lane[*].error_im[*]
-0.230   36         u_regressor.sample_line[*][*] -> u_regressor.product_terms[*]
-0.194   21         u_regressor.prev_q[*] -> u_regressor.base_line[*][*][*]
-0.144   88         u_slicer.g_table[*].step[*] -> ...g_magnitude.value[*]
=======  =========  ==============================================================

The four classes of the plan lead: the LMS update, the cubic products, the
multiply-accumulate stage and the sector decision. Every failing path was
logic depth, with no long wire and no macro pin on it. The table set the
order of the work, and the first step was the cheapest: sizing at
placement, as the derivative's flow does (``place_setup_margin`` = 0.10 ns
in ``flow/nleq_f90.tcl``).

=======  =========  ==============================================================
Worst    Endpoints  Class (run 62, sizing at placement)
=======  =========  ==============================================================
+0.656   16         u_regressor.product_terms[*] -> u_kernel_array.acc_im[*]
+0.695   12         u_regressor.product_terms[*] -> u_kernel_array.acc_re[*]
+0.703   7          u_regressor.prev_q[*] -> u_regressor.product_terms[*]
+0.747   56         u_lms.g_lane[*].error_im[*] -> u_lms.g_set[*]...word[*]
+0.788   14         u_regressor.sample_line[*][*] -> u_regressor.product_terms[*]
+0.791   10         u_slicer.g_table[*].radius2[*] -> ...g_threshold.value[*]
=======  =========  ==============================================================

2. RTL steps
============

Each step was judged at placement at the slow corner. The stop rule was a
placed worst slack within 3% of the period, no worse than -0.333 ns.

====  ===============================  ===========  ===========  ==========
Step  Change                           WNS before   WNS after    Endpoints
                                       (ns)         (ns)         under 0
====  ===============================  ===========  ===========  ==========
1     Sizing at placement (run 62)     -0.999       +0.656       0
====  ===============================  ===========  ===========  ==========

The first step met the stop rule with 0.99 ns to spare, so no RTL was
changed. The stage boundaries, the seven-cycle loop and the arithmetic stay
those of ``nleq``, and the eighth loop cycle stays free. An eighth stage, a
recoded multiplier or carry-save sums would add registers and cells to an
outline that is already over 45% utilization, for no setup that the
placement needs. The speed grade's RTL freeze is therefore ``rtl/`` of
release 3.1, and nothing needs a parameter of its own (specification,
section 14.4).

The loop length is measured on the RTL by ``make loop-length``: a monitor
beside the locked testbench matches every adapting symbol's regressor load
to the edge that writes its update into both word parities of its set,
counts only slot-enabled edges, and fails above 8. All ten runs of each of
``nleq``, ``nleq_f90`` and ``nleq_c10`` measured 7 cycles, minimum and
maximum, over 21,929 updates at 6 terms and 22,289 at 10, with about 1,750
updates written across a hold of the loop in each backpressure run. Its
cases (``make loop-length-cases``) refuse a copy of the RTL whose write is
two stages late (9 cycles), a stale regressor term, an ignored adapt flag
and words of one parity never written; a write one stage late passes at 8,
as it must. The locked testbench also fails on every one of these copies.

3. Clock tree
=============

The routed trees below were built on the placement of run 62. Each trial
changed one thing against the one before it, for a cause read from the tree
of the last. The CTS figure is the mean ``clk`` arrival at the registers at
ss_100C_1v60 on estimated wires, with the via resistance of the kit in the
estimates. The routed figure is on the layout tool's extraction, without cut
resistance, except where marked, and the hand-off extraction reads about
70 ps later.

=====  ==========================================  ========  ==========  ======  ======
Run    Tree                                        CTS (ns)  Routed      Spread  Setup
                                                             (ns)        (ns)    (ns)
=====  ==========================================  ========  ==========  ======  ======
62     nleq's tree, clock cells of drive 1 to 16   3.349     3.514       0.406   +0.200
63     Gates moved to their registers' centre      3.415     3.656       0.332   +0.242
64     Clock gates copied by the tree builder      3.202     3.422       0.428   +0.288
65     Both                                        3.203     3.537       0.327   +0.264
66     Clock cells of drive 8 and 16 only          3.103     3.278       0.407   +0.344
67     66 with gates copied                        3.452     3.733       0.532   +0.183
68     67 with a clkbuf_16 root, 32 a cluster      3.525     3.759       0.443   +0.254
69     67 with wide rules on every level           3.452     3.716       0.596   +0.161
70     67 with 0.30 ns of skew allowed             3.076     3.308       0.406   +0.251
71     66 with a wide met4 trunk from the pin      3.252     3.625 [1]   0.288   +0.584
72     71 with gates copied                        3.590     3.999 [1]   0.445   +0.403
75     66 with each gate copied for every group    2.857     3.148 [1]   0.390   +0.577
       of at most 48 registers, at its centre
76     75 with groups of at most 24 registers      2.445     2.729 [1]   0.281   +0.481
=====  ==========================================  ========  ==========  ======  ======

[1] On the hand-off extraction.

The tree of run 62 put the ``clk`` pin's inverter at the west edge and a
single 1.4 mm wire to the second level, and reached the first level in the
middle of the die 1.04 ns after the pin. The clock gates stood at levels 6
to 9, 1.9 to 2.9 ns after the pin, and their registers 1.2 to 1.6 ns after
the gate, because the registers of the large gates are spread over up to
1.1 x 0.6 mm: ``u_kernel_array.u_gate_slot`` clocks 205 registers through
three levels. The tree builder balances every register to the slowest such
branch, so the mean follows the slowest gate.

- Moving the gates to their registers' centre (run 63) left the large
  branches as wide and put the gates further from the trunk: 0.14 ns later.
- Copies of the gates (run 64) shortened the widest branches: 0.09 ns
  earlier. With the large cells of run 66, the copies made the upper tree
  deeper, and the tree came 0.46 ns later (run 67).
- Clock cells of drive 8 and 16 alone (run 66) removed the levels of small
  cells that the builder had used to balance, each 0.3 to 0.4 ns at the slow
  corner: 0.24 ns earlier. This is the speed grade's tree.
- A trunk of two clkbuf_16 on a wire of three times the width from the pin
  to the loads' centre (run 71) took the first levels from 0.68 to 0.3 ns,
  but the builder then rebuilt two levels below the centre cell and the
  tree came 0.28 ns later.

On the hand-off extraction the tree of run 66 reads 3.350 ns, and the
sign-off reads 3.351 ns (run 74), 0.20 ns over the project's limit of
3.15 ns. Its cause is the width of the gated branches, which no setting of
the tree builder narrowed, so the flow narrows them itself (run 75). Before
the tree is built, ``flow/cts.tcl`` halves each gate's registers along the
longer side of their box until every group holds at most
``clock_gate_group`` registers, gives each group a copy of the gate on the
same enable, clock and test enable, and places it at the group's centre.
This is the gate at the centre of its sinks, done for each group rather
than for the whole spread of a gate, which run 63 had shown to be useless.

- Groups of at most 48 registers (run 75) gave 136 ``clk`` gates, and the
  routed mean fell to 3.148 ns.
- Groups of one leaf cluster, 24 registers (run 76), gave 224 ``clk`` gates
  (147 copies) and 13 ``axi_clk`` gates. Each gate then drives its
  registers through at most one leaf cell, and the mean fell to 2.729 ns,
  with 114 trunk and 332 leaf buffers (``make f90-clock-tree-count``). This
  is the speed grade's tree.

The copies' enables are proved by the sign-off's equivalence and RTL
checks, which hold ``scan_en`` low and so cannot see a test enable. ``make
f90-check-gate-enables`` traces every gate's test enable against the
synthesis: 221 gates take ``scan_en`` and 16 are tied low, as the RTL ties
the SRAM wrappers' gates, and a copy on ``test_mode`` or tied low is
refused (design review, section 10.1, F16). The scan chains do not change. The speed grade's layout (run 77) is run 76 built
again in the project's build folder, byte for byte, and its sign-off run
78 reads a mean ``clk`` arrival of 2.729 ns at ss_100C_1v60, 0.42 ns
inside the limit.

4. Parasitics in the flow
=========================

The speed grade's routed layout is extracted by ``flow/extract.tcl`` in
OpenROAD, one corner a session, with the kit's cut resistances, and timed on
it (``ROUTE_EXTRACTION = handoff`` in ``flow/nleq_f90.mk``). The layout
stages before it keep their estimates, with the via resistance in. The
flow's final figures against the sign-off's on the same DEF, first for the
tree of run 66 (run 73 against sign-off run 74), are listed below.

==================================  =========  =========  ==========
Figure                              Flow       Sign-off   Difference
==================================  =========  =========  ==========
Setup slack, ss_100C_1v60 (ns)      +0.578     +0.578     0.000
Hold slack, ss_100C_1v60 (ns)       +0.292     +0.292     0.000
Hold slack, ff_n40C_1v95 (ns)       +0.060     +0.059     0.001
Mean clk arrival, ss (ns)           3.350      3.351      0.001
==================================  =========  =========  ==========

With the gate copies of run 76 the flow's hold at ss_100C_1v60 on the
input link read 0.446 ns against the sign-off's 0.489 ns. The cause was not
the parasitics: the constraints take each port budget's reference register
from the mean clock arrival when they are read, and the flow's final and
routed sessions read them before the parasitics, so they took a register
42 ps earlier than the sign-off's. With ``timing_spef_first`` the speed
grade's sessions read the parasitics first. On the same routed DEF (run 77,
SHA-256 beginning a91b10ea) the flow against sign-off run 78:

==================================  =========  =========  ==========
Figure                              Flow       Sign-off   Difference
==================================  =========  =========  ==========
Setup slack, ss_100C_1v60 (ns)      +0.481     +0.4824    -0.0014
Setup slack, ff_n40C_1v95 (ns)      +4.198     +4.1988    -0.0008
Hold slack, ss_100C_1v60 (ns)       +0.486     +0.4894    -0.0034
Hold slack, ff_n40C_1v95 (ns)       +0.082     +0.0808    +0.0012
Mean clk arrival, ss (ns)           2.729      2.7302     -0.0012
==================================  =========  =========  ==========

The limits are 20 ps on slack and 10 ps on the mean arrival, and ``make
handoff-signoff`` now judges them on the speed grade. On the layout tool's
own extraction, the tree of run 66 had read setup 0.23 ns worse and the
clock 72 ps earlier (run 66 against run 73).

5. Sign-off
===========

Run 78 signed the speed grade's layout off at the locked limits with
``--record``, and its figures are the rows of ``runs/signoff.csv``.

==================================  ===================  ================
Figure                              Limit                Run 78
==================================  ===================  ================
Setup, ss_100C_1v60                 11.1111 ns, 5% OCV   +0.482 ns
Hold, ff_n40C_1v95                  0                    +0.081 ns
Workload power                      at most 100.0 mW     94.0 mW
Die area                            at most 4,910,485    4,910,484.5 um2
IR drop                             3%                   0.035%
Cells                               at most 76,000       40,501 synthesized
Throughput figure                   at most 200          200
Utilization [#]_                     45% (requirement)    47.15%
Mean clk arrival, ss                at most 3.15 ns      2.730 ns
clk trunk buffers                   at most 180          114
==================================  ===================  ================

Every check passed: the frozen check held die, core, pins, pin order and
met5 to release 2.0's base, the equivalence and RTL checks proved the
routed netlist, clock gate copies included, equal to the synthesis and to
``rtl/``, and DRC, LVS and antennas were clean. No ECO was needed, since no
check failed. The utilization is 47.15% against the requirement's 45%,
because the outline is the stepping's and sizing at placement added cells:
synthesis gave 40,501 cells against the stepping's 36,093, and the routed
cell area is 504,113 um2 against 472,823 um2.

.. [#] Macros, standard cells and taps over the core, with the routed cell
   area: 1,713,352 um2 of macros, 504,113 um2 of cells and 51,197 um2 of taps
   over 4,811,139 um2. The floorplan check gives this figure on the routed
   DEF (``make f90-check-floorplan-routed``), and the sign-off's own
   utilization figure of run 78 is the same, 47.2% to one decimal.

The speed grade's own checks passed on the same layout (``make
f90-own-checks``): floorplan (chains of 580 and 581 ``clk`` flops and 354
``axi_clk`` flops, no spare flop in a chain), spares (666 cells, 1.16%,
reach 178.5 um), read capture at every corner, the rest bench and edges,
the reset X check on RTL and netlist, the netlist scan load, unload and
six exit orders, the survivor bench, the hand-off views with their budget
check, the two-copy read-back (largest 7.1 ps) and the chip's met5 grid,
each with its cases. ``make f90-abstract-match`` found the abstract's 200
pins and 114 met5 pin shapes equal to the stepping's.

6. Utilization Floor
====================

The utilization stays a listed miss against the requirement's 45%. The
floor of the same RTL on this outline is set by the stepping, which is the
same RTL at 79.5 MHz and reads 46.50% in the same measure (routed cells
472,823 um2 and taps 51,197 um2, run 83). The speed grade adds 159 clock gate
cells over the stepping's, 3,170 um2 in all, so the floor of the speed grade
is near 46.6%. Area recovery on the speed grade could therefore free at most
about 0.6 points (28,000 um2, 5.6% of its cell area), and no recovery reaches
45% without removing spares, scan or function: the stepping itself is 72,000
um2 over it. The floor is recorded as the reason for the miss and not as a
target.

The table compares the measures that were quoted for the speed grade.

=============================================  ===========  ============
Figure                                         Speed grade  Stepping
=============================================  ===========  ============
Macros, cells and taps over the core, routed   47.15%       46.50%
The same without taps                          46.09%       45.44%
The same, placed DEF (floorplan check)         45.89%       45.08%
Layout tool's figure, with decap cells         53%          n/a
=============================================  ===========  ============

Only the first row is the project's measure. The second is the sign-off's
cell area with the macros alone, the third the placed DEF before the clock
tree and repair, and the fourth counts decap cells.

