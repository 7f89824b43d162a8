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

9. Release 3.1: Hand-off Extraction
===================================

Release 3.0's views carried the parasitics of the flow's routing stage,
while the sign-off times each layout on its own extraction. This section
finds the cause of the difference and records the hand-off extraction that
removes it. The comparisons were run at commit 1e92f50 on the working
tree's databases, whose routed DEFs are release 3.0's byte for byte,
against the SPEF files and figures of release 3.0's sign-off runs 52 to 54
(same layouts). The net tables were made with the SPEF reader of
``scripts/spef_compare.py``; ``extract_parasitics`` was run by hand in both
layout tools on the derivative's final database for the single-net ladder.

9.1 What Differs
----------------

The sign-off's build folder keeps, for each corner, the session that it
extracted with. Against the flow's routing stage it differs in three ways,
and in nothing else that was looked at:

- Cut resistance. The kit's technology LEF gives mcon and via to via4 no
  resistance. The sign-off sets them on the technology before extracting,
  at 9.3, 4.5, 3.41, 3.41 and 0.38 ohm a cut, the contact resistances of the
  kit's Magic technology file (extract section). The flow's routing stage
  extracted with none set. The flow's wire estimates already used the same
  five figures through ``set_layer_rc``, which extraction does not read.
- Extractor. The sign-off runs OpenROAD's extractor (OpenRCX) on the final
  DEF read into a new session. The flow runs the layout tool's own, in the
  routing session. With the same rules and cut resistances the two
  segment and couple the wires differently: 392,795 resistor segments
  against 1.65 million pieces of metal, 1.64 against 2.54 million coupling
  entries, and up to 19.4% more capacitance on short port nets in the layout
  tool's file (``s_axi_rdata[28]`` of the derivative).
- Database. Extracted from the final database in a new session, the layout
  tool gave the ``clk`` port net 54.3 ohm without cut resistances, against
  32.5 ohm in the routing session.

The same in both: the rules file of each corner (``max``, ``nom`` and
``min`` calibre rules for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95),
extraction model 0, the coupling threshold, and no temperature scaling of
resistance in either.

One net, the derivative's ``clk`` port net, at ss_100C_1v60, with the leaf
``clknet_leaf_5_clk`` and a port net beside it (total capacitance in fF,
total resistance in ohm):

==============================================  =======  =======  =========  ===============  ===============
Extraction                                      clk C    clk R    leaf 5 R   s_axi_rdata[0]   Against the
                                                                             C / R            sign-off
==============================================  =======  =======  =========  ===============  ===============
Routing stage, as handed off in release 3.0     17.42    32.5     222.1      1.222 / 16.2     C -1.9%, R -49%
Layout tool, final database, no cut resistance  17.42    54.3     298.8      1.222 / 25.1     R -15%
Layout tool, final database, kit's cut R        17.42    63.3     342.9      1.222 / 33.3     C +18% (port)
OpenROAD, final DEF, no cut resistance          17.75    49.4     307.3      1.034 / 32.7     R -23%
OpenROAD, final DEF, kit's cut R                17.75    64.08    347.86     1.034 / 33.94    equal
Sign-off (run 54)                               17.75    64.08    347.86     1.034 / 33.94
==============================================  =======  =======  =========  ===============  ===============

The last extraction wrote the sign-off's SPEF byte for byte but for its date
line, at each of the three corners. The cut resistance is the setting that
the flow left out; the extractor is the other half of the difference, since
the layout tool's, given the same setting, still differs by up to 19.4% in
capacitance on port nets and 2% in resistance.

9.2 Before: the Routing Stage against the Sign-off
--------------------------------------------------

At ss_100C_1v60 (capacitance in fF, resistance in ohm; the hand-off
extraction equals the sign-off on every row, 0.00%):

==========================  ==========  ==========  ===============  ==========  ==========  ===============
Net                         Flow C      Sign-off C  dC               Flow R      Sign-off R  dR
==========================  ==========  ==========  ===============  ==========  ==========  ===============
82.5 MHz revision
``clk`` port net            2.70        2.72        -0.6%            37.6        55.8        -32.7%
``clk`` trunk, 40 nets      1,894.7     2,034.4     -6.9%            2,824       5,521       -48.8%
Leaves 0 to 9 of ``clk``    139.4       142.8       -2.4%            372.6       694.3       -46.3%
Single leaves                                       -12.2 to +41.3%                          -82.9 to -25.9%
Ten port nets                                       +10.5 to +18.1%                          -52.1 to -38.2%
nleq_c10
``clk`` port net            17.42       17.75       -1.9%            32.5        64.1        -49.2%
``clk`` trunk, 36 nets      2,324.3     2,571.1     -9.6%            3,594       6,633       -45.8%
Leaves 0 to 9 of ``clk``    567.5       600.8       -5.5%            1,307.7     2,179.5     -40.0%
Single leaves                                       -10.6 to +29.3%                          -73.7 to -17.7%
Ten port nets                                       +9.1 to +18.1%                           -52.3 to -38.2%
==========================  ==========  ==========  ===============  ==========  ==========  ===============

The ten port nets are ``in_i[0]``, ``in_q[9]``, ``in_sob``, ``out_i[0]``,
``out_term[0]``, ``rst_n``, ``s_axi_awaddr[2]``, ``s_axi_wdata[0]``,
``s_axi_rdata[0]`` and ``scan_out[3]``; the trunk is every ``clk`` net
above the leaves traced from the port. The files hold 56,821 nets (flow)
against 56,817 (sign-off) on the 82.5 MHz revision and 69,864 against
69,860 on the derivative, and 2.00 against 1.30 million and 2.54 against
1.64 million coupling entries. At tt_025C_1v80 and ff_n40C_1v95 the trunk
and leaves are 6 to 14% short in capacitance and 47 to 63% short in
resistance, the same way.

The flow's file has about half the sign-off's resistance on the clock
wires. That is why every clock arrives earlier in the flow's reports and in
release 3.0's models: on the derivative the mean ``clk`` arrival at
ss_100C_1v60 is 3.516 ns on the routing stage's parasitics and 3.639 ns on
the sign-off's.

9.3 After: the Hand-off Extraction
----------------------------------

``flow/extract.tcl`` reads each final DEF into a new OpenROAD session, sets
the five cut resistances of ``flow/settings.tcl`` and extracts with the
corner's rules, one corner a session. On all three databases and at all
three corners its SPEF equals the sign-off's but for the date line, which
make empties. ``make handoff-signoff`` compares them net for net on every
clock net (the ``clk`` and ``axi_clk`` trees traced from their ports, 569
nets on ``nleq`` and 741 on the derivative) and every port net, and line for
line but for the date line: the largest difference is 0.000%, and the files
are equal. Four ports have no net in either file, the two low
address bits of ``s_axi_araddr`` and ``s_axi_awaddr``, which the word-wide
window leaves unread, and are listed as such.

Mean clock arrivals, flow's routing stage and hand-off extraction against
the sign-off's clocks figure (ns; ``flow/extract_timing.tcl`` reads the
parasitics before the constraints, as the sign-off does, and lists its means
to 0.01 ps in ``reports/extract_means.txt``):

========  =========  ==============  ========  =========  ========  =========  =========
Part      Clock      Corner          Flow      Hand-off   Sign-off  Flow - so  Hand - so
========  =========  ==============  ========  =========  ========  =========  =========
base      clk        ss_100C_1v60    3.163     3.2342     3.2353    -0.0723    -0.0010
base      clk        tt_025C_1v80    1.725     1.8007     1.8018    -0.0768    -0.0011
base      clk        ff_n40C_1v95    1.151     1.2075     1.2082    -0.0572    -0.0006
base      axi_clk    ss_100C_1v60    1.810     1.8348     1.8345    -0.0245    +0.0003
base      axi_clk    tt_025C_1v80    0.996     1.0203     1.0201    -0.0241    +0.0002
base      axi_clk    ff_n40C_1v95    0.667     0.6856     0.6855    -0.0185    +0.0001
82.5 MHz  clk        ss_100C_1v60    3.163     3.2342     3.2352    -0.0722    -0.0010
82.5 MHz  clk        tt_025C_1v80    1.725     1.8007     1.8018    -0.0768    -0.0011
82.5 MHz  clk        ff_n40C_1v95    1.151     1.2075     1.2082    -0.0572    -0.0007
82.5 MHz  axi_clk    ss_100C_1v60    1.810     1.8349     1.8346    -0.0246    +0.0003
82.5 MHz  axi_clk    tt_025C_1v80    0.996     1.0203     1.0201    -0.0241    +0.0002
82.5 MHz  axi_clk    ff_n40C_1v95    0.667     0.6856     0.6856    -0.0186    +0.0001
c10       clk        ss_100C_1v60    3.516     3.6394     3.6402    -0.1242    -0.0008
c10       clk        tt_025C_1v80    1.904     2.0134     2.0141    -0.1101    -0.0007
c10       clk        ff_n40C_1v95    1.267     1.3467     1.3470    -0.0800    -0.0003
c10       axi_clk    ss_100C_1v60    1.923     1.9476     1.9475    -0.0245    +0.0002
c10       axi_clk    tt_025C_1v80    1.047     1.0747     1.0745    -0.0275    +0.0001
c10       axi_clk    ff_n40C_1v95    0.697     0.7177     0.7177    -0.0207    +0.0001
========  =========  ==============  ========  =========  ========  =========  =========

On equal parasitics the hand-off means lie within 1.1 ps of the sign-off's
figure, because the two average slightly different register sets: the
flow's clock report leaves out the SRAMs, the clock gates and the port 1
enable registers. ``make handoff-signoff`` holds them within 2 ps, tighter
than the 5 ps of the release's acceptance, and its case refuses a figure
moved 3 ps either way. The flow's own figures are read from its clock
report to 1 ps.

9.4 What the Flow's Own Figures Are Worth
-----------------------------------------

Worst functional slack, the flow's own final report (routing stage's
parasitics) and the reports on the hand-off extraction, against the
sign-off (ns):

========  ==========  ==============  ========  =========  ========  =========  =========
Part      Check       Corner          Flow      Hand-off   Sign-off  Flow - so  Hand - so
========  ==========  ==============  ========  =========  ========  =========  =========
base      setup       ss_100C_1v60    0.436     0.736      0.7382    -0.3022    -0.0022
base      hold        ss_100C_1v60    0.349     0.330      0.3284    +0.0206    +0.0016
base      hold        tt_025C_1v80    0.178     0.169      0.1690    +0.0090    +0.0000
base      hold        ff_n40C_1v95    0.095     0.060      0.0597    +0.0353    +0.0003
82.5 MHz  setup       ss_100C_1v60    0.056     0.317      0.3188    -0.2628    -0.0018
82.5 MHz  hold        ss_100C_1v60    0.349     0.330      0.3289    +0.0201    +0.0011
82.5 MHz  hold        tt_025C_1v80    0.178     0.169      0.1693    +0.0087    -0.0003
82.5 MHz  hold        ff_n40C_1v95    0.095     0.060      0.0597    +0.0353    +0.0003
c10       setup       ss_100C_1v60    0.227     0.524      0.5238    -0.2968    +0.0002
c10       hold        ss_100C_1v60    0.348     0.328      0.3271    +0.0209    +0.0009
c10       hold        tt_025C_1v80    0.150     0.129      0.1290    +0.0210    -0.0000
c10       hold        ff_n40C_1v95    0.077     0.048      0.0481    +0.0289    -0.0001
========  ==========  ==============  ========  =========  ========  =========  =========

The layout stages and the ECO rounds keep their own extraction, since a
change there would change their repairs. On these three databases the
flow's routed setup slack reads 0.26 to 0.30 ns below the sign-off's, its
hold slack 9 to 35 ps above it (the ff_n40C_1v95 hold 29 to 35 ps above),
and its mean ``clk`` arrival 57 to 124 ps early. A new layout takes these
into its stages: its hold repair needs at least 35 ps more margin at
ff_n40C_1v95 than the flow's own report shows, and its setup margin may be
0.26 ns smaller.

9.5 Views and Read-back
-----------------------

The views of all three databases were written from the hand-off extraction.
Against release 3.0's files (``runs/handoff_release_3_0.sha256``, written
by ``scripts/handoff_changes.py --write`` from release 3.0's folders) the
DEF, database, abstract LEF, netlist and spare list are unchanged, the GDS
unchanged but for its date stamps, and the two SDC files, three SPEF files
and six models changed. Each stand-alone SDC now takes reference registers
chosen on the hand-off parasitics, within 7 ps of the mean at every corner
(integration notes, sections 8 and 10.3), and its 114 driving cells name no
library.

The two-copy read-back with each block timed on the SPEF files of its own
sign-off run (runs 52 to 54) passed on all three databases: the largest
difference of one port was 8.7 ps on the base and on the 82.5 MHz revision
(``out_*`` setup in func at ss_100C_1v60) and 7.6 ps on the derivative
(``s_axi_*`` outputs, setup, same mode and corner), within 10 ps. On the
derivative's views written as release 3.0 wrote them (SPEF and six models
equal to release 3.0's byte for byte) the same read-back refused 93 port
group lines, the largest 0.234 ns on the test inputs' setup at
ss_100C_1v60.

``make signoff`` from a clean checkout of the release commit 4951db2 made
the same steps against its own sign-off runs 55 to 57 and gave the same
figures: every SPEF file equal to the sign-off's but for the date line, the
same means to 0.1 ps, and the same largest read-back differences (run
records, release, section 2).

The design review of these steps (section 9) led to six more refusals,
each with its case: a listed clock net that neither SPEF holds, a clock net
listing without nets, two resistors of a leaf swapped (equal totals, files
differ), a mean clock figure moved 3 ps either way, a reference register 11
ps from its mean, and a port group left untimed on both sides of the
read-back, other than reset hold and ``scan_out`` in ``func``.
