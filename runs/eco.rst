.. ============================================================================
.. eco.rst
.. Functional and timing ECOs of nleq
.. ============================================================================

====================================
Functional and Timing ECOs
====================================

1. Start
========

The 82.5 MHz revision is made on the routed 79.5 MHz database by the rounds
of ``make eco``, each a run of ``eco/round.tcl`` on the round before it.
For release 1.2 the 79.5 MHz database is itself the routed release 1.1 base
with the functional ECO of section 7, and the rounds start from it. For
release 1.1 the rounds were made again on the base rebuilt from the RTL
freeze at e7ac0fd (gated SRAM and register clocks, with the routing changes
of the route record, section 4), copied into ``build/nleq_eco/base/``. Timed
by the flow at 12.1212 ns, that base already met setup by 0.027 ns, and the
round added margin up to its 0.05 ns target. Section 3.2 keeps the rounds
of release 1.0, made on the base of commit c453bfc.

2. Method
=========

A round reads the start database with its extracted parasitics at every
corner and repairs setup at ss_100C_1v60 by upsizing and swaps of like pins
alone, with a 0.05 ns margin. Hold is repaired at every corner, but only at
ends under 0.05 ns. A resized cell must keep its origin, so every cell that
abuts its right neighbour is held before the repair, and a resize that finds
no room in place is taken back and the cell held in the next pass. No cell
of the start therefore moves, and the clock tree is not touched. Wires of the
changed nets are destroyed, and the router finishes them incrementally.
Antennas are checked after detailed routing, and fill goes back last.

3. Rounds
=========

3.0 Release 1.2
---------------

One round was needed on the patched base of release 1.2, with the same
result as on the release 1.1 base. The figures are the flow's own, at
12.1212 ns, from the patched base's extracted parasitics and from the round's
own extraction.

=======  ======  ==========  ==========  ===========  ===========  ===========  =======
Round    When    WNS (ns)    TNS (ns)    Hold ss      Hold tt      Hold ff      Changed
=======  ======  ==========  ==========  ===========  ===========  ===========  =======
1        before  +0.026      0           +0.340 ns    +0.141 ns    +0.071 ns    n/a
1        after   +0.046      0           +0.340 ns    +0.141 ns    +0.071 ns    3
=======  ======  ==========  ==========  ===========  ===========  ===========  =======

.. code-block:: text

   start, extracted       setup    0.026 ns  tns     0.000 ns  hold fast   0.071 ns
   Cells added 0, resized 3, moved 0; wires destroyed on 8 of 8 touched nets
   Instances changed: 3 in this round, 0 before it, limit 1500
   round end, extracted   setup    0.046 ns  tns     0.000 ns  hold fast   0.071 ns

The flow's hold at ff_n40C_1v95 is that of a scan link of the patch
(``u_kernel_controller.access_wdata[16]`` from ``scan_in[2]``), which
functional mode does not time in the sign-off.

3.1 Release 1.1
---------------

One round was needed on the release 1.1 base. The figures are the flow's
own, from the base's extracted parasitics and from the round's own
extraction, all at 12.1212 ns.

=======  ======  ==========  ==========  ===========  ===========  ===========  =======
Round    When    WNS (ns)    TNS (ns)    Hold ss      Hold tt      Hold ff      Changed
=======  ======  ==========  ==========  ===========  ===========  ===========  =======
1        before  +0.027      0           +0.446 ns    +0.192 ns    +0.091 ns    n/a
1        after   +0.046      0           +0.446 ns    +0.192 ns    +0.091 ns    3
=======  ======  ==========  ==========  ===========  ===========  ===========  =======

The three changed instances are resizes (``_51881_``, ``rebuffer2357``,
``remap24650``). No instance was added, moved or removed, and the eight
touched nets were routed again. The shift mode at 40 ns kept 11.32 ns of
setup slack.

.. code-block:: text

   start, extracted       setup    0.027 ns  tns     0.000 ns  hold fast   0.091 ns
   Cells added 0, resized 3, moved 0; wires destroyed on 8 of 8 touched nets
   Instances changed: 3 in this round, 0 before it, limit 1500
   round end, extracted   setup    0.046 ns  tns     0.000 ns  hold fast   0.091 ns

Two earlier builds of the same RTL, before the routing changes of the route
record, section 4, were taken through the same round. The first missed
12.1212 ns by 0.085 ns (TNS -0.220 ns) and closed with two resizes at
+0.074 ns, the second met it by 0.037 ns and took one resize to +0.050 ns.

3.2 Release 1.0
---------------

One round was needed. The figures below are the flow's own, from the base's
extracted parasitics and from the round's own extraction (setup at
ss_100C_1v60 and hold at every corner, all at 12.1212 ns).

=======  ======  ==========  ==========  ===========  ===========  ===========  =======
Round    When    WNS (ns)    TNS (ns)    Hold ss      Hold tt      Hold ff      Changed
=======  ======  ==========  ==========  ===========  ===========  ===========  =======
1        before  -0.001      -0.001      +0.400 ns    +0.193 ns    +0.099 ns    n/a
1        after   +0.049      0           +0.400 ns    +0.193 ns    +0.099 ns    8
=======  ======  ==========  ==========  ===========  ===========  ===========  =======

The eight changed instances are resizes (``_35351_``, ``_39093_``,
``_39881_``, ``_46658_``, ``_63374_``, ``rebuffer22672``, ``rebuffer44315``,
``remap30329``). One further resize found no room in place and was taken
back. No instance was added, moved or removed, and the 28 touched nets were
routed again with no router marker, antenna violation or wiring fault. The
shift mode at 40 ns kept 11.59 ns of setup slack.

.. code-block:: text

   Cells added 0, resized 8, moved 0; wires destroyed on 28 of 28 touched nets
   Instances changed: 8 in this round, 0 before it, limit 1500
   round end, extracted   setup    0.049 ns  tns    0.000 ns  hold fast   0.099 ns

An earlier base (commit 33859ba, the synchronizer's third stage still
scanned) met 12.1212 ns by 0.019 ns before any change, and round 1 resized
seven cells there for +0.054 ns.

4. Trials on the First Base
===========================

The method was found on the first base, and each trial below is given by its
change count against that base.

========================================================  ============  =========  ============
Trial                                                     Setup (ns)    Changed    Largest move
========================================================  ============  =========  ============
Repair on global-route estimates (-0.259 there)           -0.199 est.   2,416      38.5 um
Repair on extraction, cells free to move                  -0.141        187        37.8 um
Far moves taken back, buffering allowed                   -0.020        1,147      16.8 um
Upsizing and swaps only, hold padded by the router        +0.035        200        9.0 um
========================================================  ============  =========  ============

Global-route estimates read 0.2 ns worse than extraction, and the repair
resized 2,263 cells against them, so repair now starts from the extracted
parasitics. A nand2_8 on the worst path found no room, was legalized 37.8 um
away, and the path ended 0.141 ns short after routing. Buffering added 206
buffers and 612 resizes for 9 ps of estimated slack. The last trial closed,
but 15 of its resized cells had moved by up to 9 um, and the sign-off check
of a frozen placement refused them. Its 142 hold buffers went to ends that
already met 0.05 ns, so hold repair now pads only the ends that miss it.

The present round was never run on the first base, which was rebuilt before
the round was ready. On the present base it was therefore also run at
shorter periods to see how far it reaches. At 12.0 ns (start -0.099 ns) it
closed with 40 resizes at +0.017 ns, and at 11.9 ns (start -0.196 ns) it
stopped at -0.076 ns with 43.

5. Sign-off
===========

``signoff run signoff/nleq_eco.toml --release`` gave SIGNOFF PASS on round 1
of the release 1.1 base (run 21). The main figures are listed below beside
those of release 1.0 (run 12). The check lines are in
``runs/signoff/nleq_eco.txt``.

==========================  ==================  ==================
Figure                      Release 1.0         Release 1.1
==========================  ==================  ==================
Setup slack at 12.1212 ns   +0.125 ns           +0.243 ns
Hold slack (ff_n40C_1v95)   +0.094 ns           +0.064 ns
Frozen                      8 of 8 items        8 of 8 items
Instances changed           8 resized           3 resized
Power on workload           120.8 mW            88.9 mW
==========================  ==================  ==================

Sign-off reads setup about 0.2 ns better than the flow does at the slow
corner on the release 1.1 layout (0.08 ns on release 1.0). The SRAM paths
rest on their typical views with a 10% derate.

6. Power Grid
=============

The ``[frozen]`` table compares met5 and via4, which carry only the grid.
The rest of the grid is compared by ``make eco-grid``
(``scripts/compare_grid.py``), which reads the special wiring of both
supplies in the base and in the last round. Round 1 equals the base shape
for shape, as the excerpt below (release 1.0) shows; release 1.1 gave the
same result.

.. code-block:: text

   Net      Layer or via                           Base      ECO
   VDD      met1                                    883      883
   VDD      met4                                    271      271
   VDD      met5                                     57       57
   VDD      via5_6_1740_1600_1_1_1600_1600          234      234
   VSS      met1                                    886      886
   VSS      met4                                    272      272
   PASS

A base copy with one met4 strap moved 10 um is refused
(``tests/cases/grid_strap_moved.sh``).

7. Functional ECO of Release 1.2
================================

7.1 Change
----------

Release 1.2 gives every SRAM macro a deselect edge after each access and in
reset (Specification, section 5.4). The RTL change is
``eco/rtl_1_2.patch`` on the frozen release 1.1 RTL. It is made on the routed,
signed-off release 1.1 base, which ``make layout`` rebuilds from ``rtl/``
(base DEF SHA-256 0693a361, as at release 1.1), by ``make patch``:

1. The patched RTL is synthesized by the same script. ``eco/patch_list.py``
   compares that netlist with the base's and writes the change list: in each
   wrapper the register ``selected`` (``sky130_fd_sc_hd__dfstp_1``, named
   ``g_kernel_bank[0].u_bank.selected$_DFF_PP1_`` and so on, as synthesis
   names it) and one ``or2`` in front of the macro clock gate's ``GATE``.
   Their connections are given by pins of the base: the register's ``D`` and
   the gate's second input take the net that drives ``GATE`` in release 1.1
   (``~csb``), and the set pin takes a net of the core reset tree. It refuses
   any other shape of difference.
2. ``eco/patch.tcl`` adds the cells to the routed base. Each register is the
   scan twin (``sdfstp_1``) of the synthesized flop, on the nearest leaf of
   the ``clk`` tree, and on the reset and scan enable nets with the nearest
   sink that no other new register uses. It is spliced into the shortest
   ``clk`` chain with a link within 150 um, else into the nearest link
   (Specification, section 8.3). Every cell of the base is locked while the
   new cells are legalized. Slew, load and hold are repaired on the changed
   nets alone, with every other net held. Only changed nets lose their
   wires, and global and detailed routing finish them incrementally.
3. The sign-off's ``[frozen]`` table compares the result with the release
   1.1 routed DEF, and its ``files.synth`` is the patched netlist, so that
   equivalence and the RTL comparison prove the patched layout against the
   patched RTL.

7.2 Cells and nets
------------------

The patch added 54 cells and changed 91 nets, of which 30 lost their wires
and were routed again. No cell of the base moved or was removed, and fill
was taken out and put back around the new cells. The table lists what was
added.

==========================================  =====  ==========================================
Cells                                       Count  Purpose
==========================================  =====  ==========================================
``sdfstp_1``                                8      Register ``selected`` of each wrapper
``or2_1``, ``or2_2``                        8      Macro clock gate enable
``buf_4`` (``patch_reset_N_buffer``,        16     Reset and scan enable of each new
``patch_scan_enable_N_buffer``)                    register, beside the tree's nearest sink
``buf_1`` to ``buf_12``                     15     Slew and load of the changed nets
``clkbuf_1``, ``dlygate4sd1_1``,            7      Hold of the new scan links and of one
``clkdlybuf4s25_1``, ``clkdlybuf4s50_1``           end of the base (section 7.3)
==========================================  =====  ==========================================

The chains went from 580, 580, 580, 580, 580, 580, 575 and 354 flops to
585, 581, 580, 580, 581, 581, 575 and 354. The kernel banks along the die's
lower edge have no link of another chain within 150 um. The scan shift
simulation passes all eight chains of the patched netlist.

.. code-block:: text

   Chains before the patch: 580 580 580 580 580 580 575 354
   Chains after the patch: 585 581 580 580 581 581 575 354
   hold padded at u_regressor.sample_line[0][13]$_DFF_P_/D
   Cells added 54; wires destroyed on 30 of 91 touched nets
   Route checks: 0 antenna violations, 0 wiring faults, 0 router markers

7.3 Timing
----------

The flow's figures before and after the patch are listed below, at
12.5786 ns with extracted parasitics.

========  ==========  ==========  ===========  ===========  ===========
When      WNS (ns)    TNS (ns)    Hold ss      Hold tt      Hold ff
========  ==========  ==========  ===========  ===========  ===========
before    +0.470      0           +0.446 ns    +0.192 ns    +0.091 ns
after     +0.470      0           +0.390 ns    +0.186 ns    +0.091 ns
========  ==========  ==========  ===========  ===========  ===========

The flow's hold at ss and tt after the patch is that of new scan links, which
the sign-off times only in shift mode, where their hold is met. A first build
of the patch, without the padded end, routed a ``clk`` trunk wire a little
differently (``clkbuf_3_2_0_clk``, 301.9 to 305.2 fF). The sign-off's worst
hold at ff_n40C_1v95, on ``u_regressor.sample_line[0][13]``, fell from
+0.0638 ns to +0.0627 ns there, under release 1.1. The flow reads that end
at +0.107 ns, so its own repair could not see it. Its data net is now
repaired with the changed nets (``patch_hold_pins`` in ``eco/settings.tcl``).
The same build missed the slew limit at ss_100C_1v60 on the scan enable net
that a kernel bank's register joined (0.776 ns against 0.75 ns), and a second
build, with the net picked by its nearest sink, on another (1.032 ns). The
kernel banks' clock gates sit at the die's lower edge, about 480 um from any
sink of the scan enable and reset trees, and the flow's extraction read those
nets under the limit. Each new register now takes reset and scan enable
through a ``buf_4`` of its own, placed beside the tree's nearest sink, and the
changed nets are repaired to half the slew limit.

The sign-off's figures of the base, release 1.1 against release 1.2, are in
section 7.4. The read capture of every wrapper keeps at least 0.794 ns
(ss_100C_1v60) of the macro model's 1 ns output hold (``make
check-capture``).

7.4 Sign-off
------------

The sign-off's setup and hold of the func mode, release 1.1 (run 20)
against release 1.2 (run 24), were tabulated by ``scripts/slack_table.py``.
Hold rose at every corner because the padded end was the worst of release 1.1.

=====  ================  ==========  ==========  ==========
Check  Corner            Before      After       Change
=====  ================  ==========  ==========  ==========
setup  ff_n40C_1v95      +4.6968 ns  +4.6970 ns  +0.2 ps
setup  ss_100C_1v60      +0.6717 ns  +0.6719 ns  +0.2 ps
setup  tt_025C_1v80      +3.7502 ns  +3.7514 ns  +1.2 ps
hold   ff_n40C_1v95      +0.0638 ns  +0.0725 ns  +8.7 ps
hold   ss_100C_1v60      +0.3770 ns  +0.3941 ns  +17.1 ps
hold   tt_025C_1v80      +0.1374 ns  +0.1464 ns  +9.0 ps
=====  ================  ==========  ==========  ==========

The frozen check of the base gave 54 cells added, 0 removed, 0 resized,
0 moved and 107 nets with changed routing (it also counts nets that the router
moved), with the eight new registers as the only changes of the clock tree.
Workload power rose from 87.4 to 88.0 mW (macros 50.9 to 51.5 mW), against the
estimated 0.53 mW of the specification, section 5.4. The sign-off's TNS is
not reported, and the flow's was 0 before and after.


8. Metal-only Trial with a Spare
================================

8.1 Change
----------

The trial shows that a spare group can serve the logic cell farthest from
it by a change of metal alone. It is made on a copy of the routed base by
``make spare-trial`` (``eco/spare_trial.tcl``), writes into
``build/spare_trial/`` and is not released.

The script finds the logic cell farthest from its nearest group by the rule
of ``scripts/check_spares.tcl``. That cell is ``remap53774``
(``sky130_fd_sc_hd__inv_2``) at (1795.2, 771.1), 178.2 um from the centre
of group ``g16``. The group's spare ``spare_g16_buf_0`` (``buf_1``) is put in
front of the cell's input ``A``. The spare's input leaves the tie net
``spare_g16_low`` for ``net39621``, which ``remap53773`` drives, and the new
net ``spare_g16_buf_0_out`` takes the spare's output to ``remap53774/A``.
The function is unchanged. The wires of the two changed nets are destroyed,
and the router finishes the three nets incrementally. Fill and taps stay
where they are, and no diode is added.

.. code-block:: text

   Farthest logic cell remap53774 (sky130_fd_sc_hd__inv_2) at (1795.2, 771.1), 178.2 um from group g16
   Spare spare_g16_buf_0 goes in front of remap53774/A on net net39621
   Nets changed: net39621, spare_g16_low, spare_g16_buf_0_out; wires destroyed on 2
   Cells changed 0 of 428034, fill and taps included
   Nets routed again 12
   Route checks: 0 router markers, 0 antenna violations

8.2 Results
-----------

The router cleared its last markers in its fourth iteration, and the
target took 17 s, GDS included. Besides the three changed nets, it moved the wires of nine
neighbours, one of them the ``clk`` leaf net ``clknet_leaf_8__00530_``. The
power grid of the trial is identical to the base's (``scripts/compare_grid.py``).

The sign-off's frozen check compares the trial with the base's routed DEF
(``signoff/nleq_spare_trial.toml``, keep ``base_layers``, ``pins``,
``pin_order`` and ``outline``). Its figures are listed below, with those of
a copy of the trial in which the unused spare ``spare_g16_inv_0`` was
moved by one site (0.46 um).

==================  ========  ================
Figure              Trial     One spare moved
==================  ========  ================
cells_added         0         0
cells_removed       0         0
cells_resized       0         0
cells_moved         0         1
nets_rerouted       12        12
Verdict             PASS      FAIL
==================  ========  ================

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 120 s
   FAIL  frozen       3 of 4 items passed, 111 s
           fail base_layers: 2 changes: spare_g16_inv_0 (sky130_fd_sc_hd__inv_1 gone from 1643.58 682.72 MX), spare_g16_inv_0 (sky130_fd_sc_hd__inv_1 new at 1644.04 682.72 MX)

The sign-off's equivalence and structure checks also pass on the trial.

8.3 Timing and limits
---------------------

The spare lies 178 um from the cell, so both nets of the splice are long
(244 um and 236 um of wire). The flow's own timing at ss_100C_1v60 put the
worst setup slack through ``remap53774/A`` at +0.654 ns before the change
and -1.221 ns after it. The sign-off's slack and electrical checks on the
trial fail, as the lines below show, with 35 of 9,267 endpoints missing
setup and the spare's output slew over the 0.75 ns limit. A real change
this far from a group would need a stronger driver or a second spare on the
way. The trial proves that the spares can be reached in metal but does not
meet timing, so it is not released.

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.8329 ns (at least 0), u_regressor.product_terms[75]$_DFF_P_/Q to u_kernel_array.acc_im[23]$_DFF_P_/D; 35 of 9267 endpoints miss, by 16.85 ns in all
   fail slew/func/ss_100C_1v60: 4 pins over; worst remap53774/A 0.9432 ns (at most 0.75), spare_g16_buf_0/X 0.9428 ns (at most 0.75)

The moved-spare copy was checked once and is not kept as a case. The
sign-off's DRC, LVS, antenna and remaining checks were not run on the trial.

9. Metal-only Change of Release 2.1
===================================

9.1 Change
----------

Release 2.1 clears each wrapper's ``scan_seen`` only by a clocked core reset
(RTL freeze 393333f). The change is made on both routed release 2.0
databases by ``make scan-hold`` (``eco/scan_hold.tcl``, eight threads), which
writes into ``build/nleq21/base`` and ``build/nleq21/eco``. Before it runs,
``scripts/layout_identity.sh`` finds both starts byte-identical to release
2.0's routed DEFs (``runs/layout_release_2_0.sha256``).

In release 2.0 each ``scan_seen`` loads ``nor2(~test_mode, a21oi(reset,
scan_seen, scan_en))``. The script finds that structure in every wrapper
and stops on any other. Tying the nor2's test mode input low leaves the
inverse of the a21oi, the function of release 2.1, but in four wrappers
synthesis had fed the a21oi from the ``rst_n`` pin, which equals the core
reset only in test mode. Those four inputs move to the wrapper's own core
reset, the net that sets its select flag. Cells left without a load are
tied off to the low net of the spare group whose tie is nearest.

.. code-block:: text

   Reset inputs moved to the wrapper's core reset:
     _65213_/A1                   from net586 to net1637
     _65218_/A1                   from net586 to net1637
     _65208_/A1                   from net11646 to net1648
     _65202_/A1                   from net11646 to net13783
   Inputs tied low, with the group of the tie and its distance:
     _65214_/A                    sky130_fd_sc_hd__nor2_1      g21      123.1 um
     _65219_/A                    sky130_fd_sc_hd__nor2_1      g21      129.1 um
     _65209_/A                    sky130_fd_sc_hd__nor2_1      g04       81.9 um
     rebuffer12851/A              sky130_fd_sc_hd__inv_1       g04       80.6 um
     _65207_/A                    sky130_fd_sc_hd__nor2_1      g04       85.4 um
     rebuffer12850/A              sky130_fd_sc_hd__inv_1       g04       84.1 um
     _65205_/A                    sky130_fd_sc_hd__nor2_1      g05       58.1 um
     _65204_/A                    sky130_fd_sc_hd__nor2_1      g16       64.4 um
     _65203_/A                    sky130_fd_sc_hd__nor2_1      g04      147.9 um
     load_slew11646/A             sky130_fd_sc_hd__buf_4       g13       84.4 um
     _65176_/A                    sky130_fd_sc_hd__nor2_1      g25      120.1 um
     rebuffer577/A                sky130_fd_sc_hd__inv_12      g04      146.1 um
   Nets changed 12, wires destroyed on 12
   Cells changed 0 of 428034, fill and taps included
   Nets routed again 12
   Route checks: 0 router markers, 0 antenna violations, 0 wiring faults

The four buffers fed only the moved inputs: ``rebuffer12850``,
``rebuffer12851`` and ``rebuffer577`` on the ``test_mode`` tree, and
``load_slew11646`` on the ``rst_n`` pin's. Their output nets (``net12842``,
``net12843``, ``net577``, ``net11646``) are removed. Both revisions give the
same lines, since the timing round of release 2.0 resized two cells that the
change does not touch. Each run takes 15 s.

9.2 First form, refused
-----------------------

The first form of the change (commit 109a639) put the spare inverter of the
nearest group, or of the next where two wrappers shared one, in each nor2's
place, 65 to 177 um from the wrapper. It routed clean and passed the frozen
and equivalence checks, but the size 1 a21oi then drove the long wire to
the spare, and the sign-off's electrical check on the 82.5 MHz revision
refused 14 pins in seven of the eight wrappers:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 14 pins over; worst spare_g22_inv_0/A 1.329 ns (at most 0.75), _65218_/Y 1.329 ns (at most 0.75)

The nor2 that stands beside each register now does the inversion, so no
signal crosses to a group. Only the constant tie nets do, and a tie has no
slew.

9.3 Results
-----------

The figures below come from the working-tree build of commits 38735b4 to
d8eaf93; the release runs are in the run records, release, section 4.

=====================================  =================  =================
Figure                                 79.5 MHz base      82.5 MHz revision
=====================================  =================  =================
Cells added, removed, resized, moved   0, 0, 0, 0         0, 0, 0, 0
Nets rerouted (sign-off)               16                 16
Router markers, antenna faults         0, 0               0, 0
Grid against release 2.0               identical          identical
Layers that differ (mask change list)  met1 to met4, via  met1 to met4, via
                                       to via3, mcon      to via3, mcon
Setup, ss_100C_1v60                    +0.738 ns          +0.319 ns
Setup before (release 2.0)             +0.738 ns          +0.319 ns
Hold, ff_n40C_1v95                     +0.060 ns          +0.060 ns
Hold before (release 2.0)              +0.062 ns          +0.062 ns
Workload power                         86.66 mW           88.11 mW
=====================================  =================  =================

The sign-off's 16 rerouted nets are the 12 that the change touched and the 4
that it removed; the router moved no other wire. Its frozen check kept base
layers, pins, pin order, outline, met5 and via4 against the release 2.0 DEF
of each revision, and its equivalence check proved each layout equal to the
synthesis of ``rtl/``. The worst hold path is release 2.0's
(``u_output.tag_entry[3]`` to the scan input of ``u_burst_buffer.queue_q[3]``)
and lost 2 ps. The change touches no net of it, so the loss is taken to come
from the coupling of wires routed past it, which was not traced.

The change's own paths end at the eight ``scan_seen`` registers. In release
2.0 the case analysis of ``test_mode`` made their next state constant, so no
path was timed. The flow's timing after the change gives:

===========================  ===========  ===========  ===========  ===========
Wrapper                      Setup, base  Setup, 82.5  Hold, base   Hold, 82.5
===========================  ===========  ===========  ===========  ===========
``g_burst_bank[0]``          8.766 ns     8.293 ns     0.266 ns     0.266 ns
``g_burst_bank[1]``          8.782 ns     8.309 ns     0.281 ns     0.281 ns
``g_kernel_bank[0]``         8.546 ns     8.102 ns     0.254 ns     0.254 ns
``g_kernel_bank[1]``         8.616 ns     8.172 ns     0.249 ns     0.249 ns
``g_kernel_bank[2]``         8.148 ns     7.704 ns     0.261 ns     0.261 ns
``g_kernel_bank[3]``         6.814 ns     6.370 ns     0.314 ns     0.314 ns
``g_kernel_bank[4]``         8.208 ns     7.765 ns     0.411 ns     0.411 ns
``g_kernel_bank[5]``         6.847 ns     6.403 ns     0.272 ns     0.272 ns
===========================  ===========  ===========  ===========  ===========

Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, both in function. The
mean ``clk`` arrival moved by 1 ps or less at every corner (3.164 to
3.163 ns at ss_100C_1v60 on the base), from extraction of the rerouted
wires. No logic spare was used, so every kind is left in every group and
the reach stays 178.2 um (``make check-spares``).
