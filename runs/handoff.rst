.. ============================================================================
.. handoff.rst
.. Hand-off views of both revisions read alone
.. ============================================================================

=================================
Hand-off Views: Stand-alone Check
=================================

1. Cause
========

The hand-off folders first held a verbatim copy of the flow's constraints.
Read by an integrator in a fresh timing session, that file fails in two
ways. Its period falls back to the base value when the flow's ``PERIOD`` is
not set, so the 82.5 MHz views were timed at 12.5786 ns, and it sources the
sign-off's procedure file by its install path to set the port budgets
against the mean clock arrival, which the chip's tools do not have.

2. Fix
======

``flow/handoff_sdc.tcl`` now reads the constraints of each mode on the
revision's routed database exactly as the flow's timing reports do (all
three corners, clock tree built, parasitics read after the constraints) and
writes them back with ``write_sdc``. The file then holds plain numbers, and
each port budget names the register clock pin that the budget procedure
chose (``-reference_pin``). The Liberty views are written from this file
too.

``scripts/handoff_check.sh`` reads each file alone with the revision's
netlist and SPEF of the three corners and the kit's Liberty, in a session
started in an empty folder with no environment variable beside ``PATH``.
It fails unless both clock periods are the revision's and the worst setup
and hold slack equal the flow's report line for line. ``make handoff`` runs
it on both modes of both revisions.

3. Results
==========

The results below come from ``make signoff`` in a clean checkout of commit
ddbb239 with an empty build folder. Setup is at ss_100C_1v60, hold at each
corner, and the flow's figures are from its own extraction (the sign-off's
extraction gives +0.551 and +0.125 ns of setup).

==========  =====  ==================  ========  ========  ========  ========  ===========
Revision    Mode   Periods (ns)        Setup     Hold ss   Hold tt   Hold ff   Flow report
==========  =====  ==================  ========  ========  ========  ========  ===========
Base        func   12.5786 / 25.1572   +0.443    +0.400    +0.193    +0.099    equal
Base        shift  40.0000 / 40.0000   +11.592   +0.400    +0.193    +0.099    equal
82.5 MHz    func   12.1212 / 24.2424   +0.049    +0.400    +0.193    +0.099    equal
82.5 MHz    shift  40.0000 / 40.0000   +11.592   +0.400    +0.193    +0.099    equal
==========  =====  ==================  ========  ========  ========  ========  ===========

The committed ``constraints/nleq_func.sdc``, put in the place of the 82.5 MHz
file, is refused (``tests/cases/handoff_sdc_verbatim.sh``):

.. code-block:: text

   handoff_check: func clock clk has period '12.5786', expected 12.1212
   handoff_check: func clock axi_clk has period '25.1572', expected 24.2424
   handoff_check: func slack differs from build/nleq_eco/reports/round1_12.1212.rpt (< flow, > hand-off)

Each folder's ``manifest.txt`` names commit ddbb239 (clean) and lists the
SHA-256 of its 13 views. The base DEF is the one signed off before
(SHA-256 beginning ``55bfea9d``).

4. Read-back at a Top
=====================

This section describes the read-back as releases 1.1 and 1.2 made it.
Section 5 gives what release 1.3 changed.

``make handoff-top`` (``scripts/handoff_top.sh``) reads each revision's
views into a small top, ``nleq_pair``, that carries two copies of the block
side by side, as the hub chip does. The technology and cell LEFs are read
ahead of ``nleq.lef``. The check fails unless the macro has the block's
size, every one of the 198 signal port bits of the netlist has a LEF pin on
a routing layer at the outline, both supplies have pins, the obstructions
cover met1 to met4, and both copies are placed without overlap and with
every pin connected.

Each corner's Liberty model is then timed at the top and compared port by
port with the block's own netlist and SPEF of the same corner. Both sides
use the hand-off SDC with the same clocks, uncertainties, port delays,
drivers (the corner's own ``buf_4``), loads and derates. Port delays are
taken from the clock at its port, because the model has no internal clock
pin for ``-reference_pin``. The reset budgets are left out on both sides,
since the model turns the resets into plain setup arcs. The check fails when
any port of either copy differs by more than 10 ps in setup or hold, when a
port is timed on one side only, or when a view, corner or report line is
missing.

On the release 1.0 views the largest difference of one port was 4.5 ps. On
the first release 1.1 build, four ``s_axi_wdata`` bits differed by up to
18.7 ps at ss_100C_1v60 and were refused. Their nets ran up to 440 um from
the pin to a lone buffer that placement had put in front of the port, and
the model carries such a net as a lumped pin capacitance (66 to 73 fF). The
clock tree stage now moves each such buffer to its pin (14 of them), and the
largest difference fell to 5.5 ps. The worst groups of the release 1.1
views are given below, at ss_100C_1v60 (ns, top minus block).

========  ===============  =====  ========  ========  ==========  =============
Revision  Group            Check  Block     Top       Difference  Largest port
========  ===============  =====  ========  ========  ==========  =============
Base      ``in_*`` in      setup  6.3522    6.3531    +0.0009     0.0011
Base      ``out_*`` out    setup  -0.0626   -0.0665   -0.0039     0.0055
Base      ``s_axi_*`` in   setup  10.8501   10.8506   +0.0005     0.0011
Base      ``s_axi_*`` out  setup  7.9538    7.9514    -0.0024     0.0037
82.5 MHz  ``out_*`` out    setup  -0.3008   -0.3047   -0.0039     0.0055
82.5 MHz  ``s_axi_*`` in   hold   -1.0534   -1.0545   -0.0011     0.0013
========  ===============  =====  ========  ========  ==========  =============

The negative slacks come from taking port delays from the clock at its port.
The block's budgets count from the mean arrival at its registers (3.56 ns of
``clk`` at ss_100C_1v60), which the integration notes, section 8, ask the
chip to balance against. Both copies gave the same slack on every port. A
LEF without the pin ``in_i[9]`` is refused
(``tests/cases/handoff_top_pin_missing.sh``).

The read-back also showed what the chip must supply. The model's
clock-to-output arcs carry no derate while its setup and hold arcs do, so
the chip must derate the model instances as it derates its cells. The reset
budgets and the shift mode have no model, and the abstract obstructs met5
as well as met1 to met4, although only the supply straps lie there.

5. Release 1.3: Derates, Resets, Shift and the met5 Grid
========================================================

The release 1.2 read-back left four things to the chip. The models'
clock-to-output arcs carried no derate, the resets had no usable checks, scan
shift had no model, and the abstract LEF obstructed met5 although the
requirements give that layer to the chip's grid.

Two models of the release 1.2 base at ss_100C_1v60, one written with the
derates of the constraints and one without, differed only in the setup,
hold, pulse width and period arcs. The model writer computes clock-to-output
and clock tree arcs from underated delays, and it writes each
clock-to-output arc twice, the early one in a group with an ``sdf_cond``.
``scripts/timing_model.py`` now scales those arcs by the constraints' own
factors, 0.95 for early and 1.05 for late, and refuses a model whose
clock-to-output arcs do not come in such pairs.

The reset budgets are ``set_max_delay -ignore_clock_latency`` bounds, and
the writer ignores them, so its setup arc on ``rst_n`` held the block's
clock latency (-2.66 ns at ss_100C_1v60 in func, where the block needs
about +0.6 ns). The reset checks are therefore written again in the same
session with ideal clocks. At the ideal clock's default slew of zero the
model was 34 ps (func) and 51 ps (shift) too pessimistic, because the setup
and recovery times follow the clock slew. Each ideal clock now takes the
slew of the clock pin that ends the reset's worst path (0.126 ns for
``rst_n`` at ss_100C_1v60 in func, 0.162 ns in shift), and the resets agree
within 0.5 ps.

``flow/handoff.tcl`` now writes a func and a shift model for each corner,
each in a session of its own, and the read-back at the two-copy top times
both modes with the reset budgets kept on both sides. The top applies the
hand-off constraints' global derates and sets the ``nleq`` cell to 1.0, as
the integration notes, section 8, ask. The met5 grid is in section 7 of the
same notes, and ``make handoff-grid`` draws it across the two copies.

The table below gives the worst ports at ss_100C_1v60, where the
differences are largest, before and after the change (ns, top minus block,
largest single port).

=========================  =====  ================  ================
Ports                      Mode   Release 1.2       Release 1.3
=========================  =====  ================  ================
``out_*`` outputs, setup   func   +0.306 [1]        0.0055
``s_axi_*`` outputs, hold  func   +0.178 [1]        0.0011
Resets, setup              func   not compared      0.0003
Resets, setup              shift  no model          0.0005
``scan_out[5]``, setup     shift  no model          0.0077
All 216 group rows         both   func only         all within 0.010
=========================  =====  ================  ================

[1] With the model cell at 1.0, which is what the chip now applies. The
release 1.2 read-back derated the model cell instead and agreed within
5.5 ps.

The figures come from ``make handoff-top`` on the build of
``make signoff`` at the release commit (section 6). Each new check is seen
to refuse a bad input:

.. code-block:: text

   base  func  ss_100C_1v60 out_*(out)    34 setup   -0.3009    0.0054  +0.3063   0.3063    0 FAIL
   handoff_model_underated: the check refused the model with underated output arcs
   base  shift tt_025C_1v80 resets(in)     2 setup   16.7999   19.9890  +3.1891   3.1908    0 FAIL
   handoff_model_no_resets: the check refused the model without reset checks
   handoff_top: FAIL, base has no nleq_shift_ff_n40C_1v95.lib
   base  FAIL  chip straps 1.60 um wide: 0 of 228 met5 pin shapes covered by a strap of their own net
   handoff_grid_shifted: the check refused the grid shifted by 13.600 um

On both revisions the chip's straps, 1.60 and 12.00 um wide, cover all 228
met5 pin shapes of the two copies with their own net, and none comes within
1.6 um of the other net. The abstract LEF keeps the 114 straps as pins and
has no met5 obstruction, since the block has nothing else on met5.

6. Release 1.3 Build
====================

``make signoff`` at commit 6f2a4ab, from a clean checkout with an empty
build folder, wrote the views of both revisions. Their routed DEFs equal
release 1.2's (SHA-256 beginning ``2f1de500`` and ``03fd2e18``). Each
manifest lists 16 views by mode and corner, as below for the 82.5 MHz
revision.

.. code-block:: text

   view           mode   corner        file
   abstract_lef   -      -             nleq.lef
   constraints    func   -             nleq_func.sdc
   constraints    shift  -             nleq_shift.sdc
   parasitics     -      ss_100C_1v60  nleq_ss_100C_1v60.spef
   timing_model   func   ss_100C_1v60  nleq_func_ss_100C_1v60.lib
   timing_model   shift  ff_n40C_1v95  nleq_shift_ff_n40C_1v95.lib

The read-back compared 216 groups of ports (two revisions, two modes, three
corners, nine groups, setup and hold). 192 agreed within 10 ps, and 24 are
untimed on both sides: ``scan_out`` in func, where ``test_mode`` at 0 holds
it, and the resets' hold in both modes. The largest difference of one port
was 7.7 ps on both revisions, with the model the more pessimistic.

.. code-block:: text

   rev   mode  corner       group       ports check     block       top     diff port_max lost verdict
   base  func  ss_100C_1v60 out_*(out)    34 setup   -0.0627   -0.0666  -0.0039   0.0055    0 ok
   base  func  ss_100C_1v60 resets(in)     2 setup    5.6838    5.6835  -0.0003   0.0003    0 ok
   base  shift ss_100C_1v60 resets(in)     2 setup   13.7025   13.7021  -0.0004   0.0005    0 ok
   base  shift ss_100C_1v60 test(out)      8 setup   11.5675   11.5598  -0.0077   0.0077    0 ok
   eco   func  ss_100C_1v60 out_*(out)    34 setup   -0.3009   -0.3049  -0.0040   0.0055    0 ok
   eco   shift ss_100C_1v60 test(out)      8 setup   11.5676   11.5599  -0.0077   0.0077    0 ok
   base  INFO  largest difference of one port 0.0077 ns (shift ss_100C_1v60 test(out) setup)
   eco  INFO  largest difference of one port 0.0077 ns (shift ss_100C_1v60 test(out) setup)

The negative setup slacks of ``out_*`` come from taking port delays from the
clock at its port, as in section 4. The models' minimum periods at
ss_100C_1v60 are 12.108 ns (base) and 12.072 ns (82.5 MHz revision) in
func, and 10.003 ns in shift. The met5 grid check passed on both revisions
with 228 of 228 pins covered at both strap widths.

7. Not Checked
==============

No router has connected the top to the block's pins, and the chip's met5
straps were drawn and checked as shapes, not routed or run through DRC at a
top. The hand-off SDC and models were read only by the layout tool's timing
engine. The shift constraints of both revisions are the same file, since
shift has the same period and reference registers in both. The reset
checks of the shift models are exact only for the worst register of each
reset. For the others the ideal clock carries that register's slew, and the
read-back shows only the worst. ``scan_en`` and ``test_mode`` are untimed in
both modes, as are the resets' hold and removal.

8. Release 2.0
==============

The views of release 2.0 are written from the new base and its ECO round by
the same scripts. Two changes were needed, both from the new wrappers. In
the new netlist the reset pins also reach each SRAM wrapper's scan test
logic, since synthesis folded the synchronizer's bypass into it, and each
mode's case analysis ends those paths at a gate before any register. The
model writer's reset step stopped on the first such path (``STA-2204``, no
clock pin at its end), and the read-back took one as a reset port's worst
path on the block side, 0.438 ns under the model at ss_100C_1v60. Both now
take the worst path to a register (``flow/handoff.tcl``,
``scripts/handoff_top.tcl``).

.. code-block:: text

   base  func  ss_100C_1v60 resets(in)     2 setup    4.7557    5.1939  +0.4382   0.4382    0 FAIL
   base  func  ss_100C_1v60 resets(in)     2 setup    5.1943    5.1939  -0.0004   0.0005    0 ok

After the change every port group of both revisions, modes and corners
agrees within 7.7 ps, the largest on ``out_*`` setup in func at
ss_100C_1v60, and the resets within 0.7 ps. The chip's met5 grid of the
integration notes, section 7, covers all 228 met5 pin shapes of both copies
of both revisions at strap widths of 1.60 and 12.00 um. The manifest lists
the spare list ``nleq_spares.txt``. The cases of release 1.3 refuse their
bad inputs as before.
