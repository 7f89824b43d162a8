.. ============================================================================
.. release_4_2.rst
.. Release 4.2: clock trees, hand-off models and utilization
.. ============================================================================

======================================
Release 4.2 Clock Tree and Area Record
======================================

1. Misses of Release 4.1
========================

Release 4.1 laid all four databases out again from ``rtl/``. Its layouts
missed figures that release 4.0 had met or had given as listed misses, and
``nleq_c10`` failed its release run on the control mutants. The figures
below are those of the build of record of release 4.1 (runs 113 to 120).

=========================================  ===========  ===========  ===========
Figure                                     Limit        Release 4.0  Release 4.1
=========================================  ===========  ===========  ===========
``nleq_c10`` at the release bars           PASS         PASS         FAIL
Speed grade hand-off read-back             10 ps        7.1 ps       10.3 ps
``clk`` trunk buffers, ``nleq_c10``        180          165          327
``clk`` trunk buffers, ``nleq_f90``        180          114          194
Mean ``clk`` arrival, ``nleq``, ss         3.15 ns      3.235 ns     3.848 ns
Utilization, ``nleq_c10``                  47.22%       47.22%       47.43%
Utilization, ``nleq_f90``                  47.15%       47.15%       47.29%
=========================================  ===========  ===========  ===========

The release run of ``nleq_c10`` is mended by the locked testbench, whose
``limits`` test now sends four symbols without an end tag to an idle block
and expects exactly one output. On ``rtl/`` the test passes; with the
first symbol's wait stuck on (``loop_busy`` term at 1 in ``hold_first``)
it fails with ``open burst of four symbols after an idle loop: 0 left,
expected 1``.

2. Causes
=========

2.1 Depth of the clock tree
---------------------------

The mean ``clk`` arrival follows the depth of the tree, at 0.3 to 0.4 ns a
level at ss_100C_1v60. Release 4.1's base had paths of 9 to 12 cells from
the pin (the tree step's path depth), and the trials that met the limit had
7 to 10. Two things made the tree deep.

- A clock gate whose registers are spread wide needs levels of its own
  behind it. ``u_regressor.u_gate_first`` clocks 410 registers over
  850 x 370 um and ``u_kernel_array.u_gate_slot`` 205 over 1,242 x 607 um,
  and the tree builder balances every other register to the deepest such
  branch with cells of fanout 1. On the speed grade's placement with gates
  copied for groups of 16 (trial 142), levels 4 to 7 under the first split
  held 44 cells of which 35 had fanout 1, and the tree's latency was 3.12
  to 3.28 ns.
- Behind most gate copies the builder put an inverter pair, the first
  inverter driving only the second. A tree cell that drives only tree cells
  counts as a trunk buffer, so each pair added one: 104 of release 4.1's
  194 on ``nleq_f90``, and 141 of 244 in a trial of ``nleq_c10`` with
  copies (trial 137).

The builder's result moves with the placement, so the same settings gave
depths of 7 to 9 on the base and 11 to 14 on the speed grade (trials 125 and
142). The fix therefore narrows every gated branch and removes the pairs,
rather than tuning the builder:

- every ``clk`` gate with more than 16 registers is copied for each compact
  group of at most 16, at the group's centre (``clock_gate_group``), so each
  copy reaches its registers through one leaf cell, on all databases but the
  speed grade, which keeps its groups of 24 (section 3);
- the tree is built from clock cells of drive 8 and 16 alone, as the speed
  grade's already was;
- after the tree, each inverter pair within 60 um is merged into one clock
  buffer of twice the second inverter's drive, or of the same drive where
  the second is a ``clkinv_16`` and its slew at the slow corner, raised by
  half, stays within the tree's aim of 0.18 ns (``clock_merge_inverter_pairs``).
  A ``clkbuf_8`` in place of a ``clkinv_8`` raised a leaf's slew at
  tt_025C_1v80 to 0.159 ns, over the sign-off's 150 ps (trial 131).

The ``axi_clk`` gates are not copied. With its one large gate copied, no
``axi_clk`` register stood within 10 ps of the clock's mean at every corner,
and the hand-off reference check failed by 0.6 ps on the base and the speed
grade (trials 130 and 146).

2.2 Area
--------

Synthesis of ``nleq_c10`` at high effort gave 399,873 um2 of cells on
release 4.1's RTL, 7,239 um2 more than on release 4.0's, a different mapping
of the same arithmetic that the layout kept. At the highest effort (max) it
gives 390,467 um2, and the speed grade's netlist falls from 348,244 um2 at
medium effort to 331,277. The base stays at medium effort: at max its netlist
met the period with 7 ps to spare by synthesis's estimate instead of 140 ps,
and the layout's repairs added 28,700 um2 (trial 128).

The gate copies cost 5,000 to 7,000 um2. After the tree's setup repair every
path with slack beyond the setup margin now gives it up for area
(``cts_recover_area``, ``repair_timing -recover_power 100``), which took
4,100 um2 off the base (trials 130 and 129).

2.3 Hand-off models
-------------------

The read-back compares each port's slack at a two-copy top, the Liberty
model against the block's netlist and parasitics. On release 4.1's speed
grade the model was pessimistic by 9.3 to 10.3 ps on every ``clk`` output at
ss_100C_1v60. At ``out_valid`` (9.4 ps) the gap has three parts:

- the clock-to-output tables have slew points at 0, 0.63 and 0.75 ns only,
  and at the top's 0.129 ns the chord stands 3.4 ps above the block;
- the top's driving cell sees the model's lumped ``clk`` pin of 24.5 fF and
  gives 0.129 ns, where the block's root cell sees 0.125 ns behind the pin's
  wire, 1.8 ps;
- at the table's own points the model stands up to 4 ps above the block.

None of them is a fault of the block, and each follows the root of the tree
and the paths to the outputs, which the new layouts change. Output buffers
of ``buf_4`` in place of the ``clkbuf_1`` that the repairs leave made it
worse, 10.7 ps on the speed grade and 10.2 ps on the derivative, and were
dropped (trials 147 and 139).

3. Trials
=========

Each trial was a full layout in a scratch folder of the working tree at 8
threads, or a layout from the clock tree stage on the placement of the trial
it names, and the hand-off checks where a figure is given. Depth is the
tree step's path depth in cells, the mean ``clk`` arrival is the final
stage's at ss_100C_1v60 (on the router's extraction for ``nleq`` and
``nleq_c10``, on the hand-off extraction for ``nleq_f90``), trunk is ``make
clock-tree-count``'s figure and utilization the floorplan check's measure.
Read-back is the largest difference of one port at the two-copy top.

=====  ==============================================  ======  =====  =====  ======  ======================
Trial  Settings                                        Depth   Mean   Trunk  Util.   Other
=====  ==============================================  ======  =====  =====  ======  ======================
121    ``nleq`` as release 4.1                         9-12    3.735  171    46.48%  equal to release 4.1
122    clock cells 8 and 16, groups of 24              8-11    3.335  117    46.62%
123    groups of 12                                    7-8     2.808  50     46.71%
124    groups of 12, all clock cells                   9-12    3.847  269    46.83%
125    groups of 16                                    7-9     2.764  58     46.54%
126    125, tree on the clock ports' nets only         5-8     2.677  49     46.49%  clk0 slew 1.02 ns, tt
127    125, tree without timing                        7-10    3.166  319    46.71%
128    125, synthesis at max effort                    n/a     2.848  80     47.13%
129    125, pairs merged, buf_4 outputs                7-9     2.769  41     46.56%
130    129, area recovery after the tree               7-9     2.779  41     46.47%  reference 10.6 ps
131    130, clk gates only, no buf_4 outputs           n/a     2.960  44     46.48%  leaf slew 0.159 ns, tt
132    131, buffers of twice the drive                 n/a     2.991  76     46.50%  read-back 8.4 ps
133    132, clkinv_16 pairs by slew (``nleq``)         8-10    2.966  52     46.39%  read-back 7.8 ps
134    ``nleq_c10`` as release 4.1                     9-12    3.831  327    47.43%
135    groups of 16, clock cells 8 and 16              9-12    4.074  166    47.58%
136    135, no sizing at placement                     8-10    3.340  255    47.53%
137    135, synthesis at max effort                    8-11    3.397  244    47.10%
138    137, pairs merged, buf_4 outputs                8-11    3.445  114    47.20%
139    138, area recovery                              n/a     n/a    n/a    n/a     read-back 10.2 ps
140    137, recovery, twice the drive, clk gates only  n/a     3.444  194    47.18%  read-back 10.0 ps
141    140, clkinv_16 pairs by slew                    10-12   3.389  138    47.15%  read-back 11.7 ps
142    141, both clocks' gates copied                  n/a     3.428  139    47.24%  read-back 7.1 ps
143    142, tree's setup margin 0.05 ns                n/a     3.462  139    47.25%
144    141, groups of 14                               n/a     3.399  83     47.23%  read-back 8.9 ps
145    142, sdlclkp_2 on gates of one load             8-11    3.436  139    47.18%  read-back 7.5 ps
146    ``nleq_f90`` as release 4.1                     7-9     3.006  194    47.29%  read-back 10.3 ps
147    groups of 16                                    11-14   3.496  226    47.18%
148    groups of 24, trunk cell from the pin           7-9     3.097  193    47.31%
149    groups of 24, synthesis at max effort           8-10    2.870  198    47.26%
150    149, pairs merged, buf_4, recovery              8-10    2.898  105    46.96%  reference 10.7 ps
151    146 with buf_4 outputs                          n/a     n/a    n/a    n/a     read-back 10.7 ps
152    150, no buf_4, clk gates only, final merge      7-10    3.485  125    47.27%  read-back 11.3 ps
153    152, both clocks' gates copied                  n/a     2.855  127    47.22%  read-back 8.2 ps
154    152, groups of 20                               n/a     2.809  63     47.01%  reference 14.8 ps
155    153, placement margin 0.05 ns                   7-9     2.921  127    47.18%
156    155, tree's setup margin 0.05 ns                7-9     2.920  127    47.01%  read-back 6.1 ps
=====  ==============================================  ======  =====  =====  ======  ======================

Trials 133, 145 and 156 are the settings of the release. Each passed every
hand-off check, the slew aim and, for the base, the ECO round of the 82.5 MHz
revision (1 cell resized). The builder's result moved with every setting by
more than the settings' own effect: groups of 16 gave depths of 7 to 9 on
the base and 11 to 14 on the speed grade, and copying the ``axi_clk`` gate
too, which leaves the ``clk`` tree's sinks as they were, moved the speed
grade's mean ``clk`` arrival from 3.485 to 2.855 ns. The settings of each database are therefore
those of its trials, which meet every limit together, and a new placement
may need the trials again (design review, section 12).

4. Result
=========

The settings of trials 133, 145 and 156 were committed as a55ba26, and a
clean checkout of it built all four databases in one ``make signoff`` with
an empty build folder. Its routed DEFs equal those of the three trials byte
for byte, and ``nleq_eco`` is the base's ECO round at 82.5 MHz, which
resized 1 cell. The table gives the sign-off's figures (runs 157
to 160) and the project's own checks of the same build against release 4.1.

======================================  ===========  ===================  ===================
Figure                                  Limit        Release 4.1          Release 4.2
======================================  ===========  ===================  ===================
Mean ``clk`` arrival, ss, ``nleq``      3.15 ns      3.848 ns             3.021 ns
Mean ``clk`` arrival, ss, ``nleq_c10``  none         3.959 ns             3.507 ns
Mean ``clk`` arrival, ss, ``nleq_f90``  3.15 ns      3.008 ns             2.920 ns
``clk`` trunk buffers, ``nleq``         180          171                  52
``clk`` trunk buffers, ``nleq_c10``     180          327                  139
``clk`` trunk buffers, ``nleq_f90``     180          194                  127
Utilization, ``nleq`` and ``nleq_eco``  46.50%       46.48%               46.39%
Utilization, ``nleq_c10``               47.22%       47.43%               47.18%
Utilization, ``nleq_f90``               47.15%       47.29%               47.02%
Hand-off read-back, base, c10, f90      10 ps        9.8, 8.5, 10.3 ps    7.8, 7.5, 6.1 ps
Setup WNS, ss (four databases)          0            +0.773 to +0.329 ns  +0.764 to +0.321 ns
Hold WNS, ff (four databases)           0            +0.028 ns at least   +0.056 ns at least
Workload power, ``nleq``, ``nleq_f90``  95.0, 100.0  86.9, 95.1 mW        87.7, 94.1 mW
======================================  ===========  ===================  ===================

The checks that hold these figures now judge every database: ``make
clock-tree-limits`` (``c10-``, ``f90-``) the trunk buffers and mean
arrival, the floorplan check on each routed DEF the utilization ceiling,
and the hand-off read-back its 10 ps. Run on release 4.1's counts, sign-off
reports and DEFs, the clock tree limits failed on all four databases
(3.848 ns on ``nleq`` and ``nleq_eco``, 327 and 194 trunk buffers on
``nleq_c10`` and ``nleq_f90``) and the ceiling on ``nleq_c10`` (47.43%) and
``nleq_f90`` (47.29%).

5. Build of Record
==================

Commit a55ba26 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` ran once from start to end in
86.5 minutes (5,189 s). It built the four routed DEFs (SHA-256 beginning
``5e950245`` for the base and ``579720ee`` for ``nleq_c10`` and ``7aa43a69``
for ``nleq_f90``, equal to trials 133, 145 and 156), ran the own checks of
all four as three chains with every case, the loop monitor, the four
sign-off runs, the hand-off views against the sign-off's extraction, the
power breakdown and the clock tree counts and limits, and ended with
``signoff: every step passed`` and exit 0. The sign-off runs wrote their
figures into ``runs/signoff.csv`` (``--record``), which was committed with
these records, so that the ``record`` check of a later run compares with
them.

.. code-block:: text

   SIGNOFF PASS nleq_f90: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS nleq_c10: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nleq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nleq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   clock_tree_limits: PASS, the clk tree is within its limits

``make release-runs`` then ran the four sign-off runs at the release bars on
the same build in 54.7 minutes, with ``signoff/pending`` empty and the
recorded ``runs/signoff.csv`` in place, so that each run's ``record`` check
compared its figures with the build's. All four passed (runs 161 to 164),
every figure equal to runs 157 to 160 but the simulation time. ``nleq_c10`` keeps 14 of 20 control
mutants by the locked testbench alone (70%), the bar, where release 4.1's
kept 13: mutant 111, the wait's loop term stuck at 1, is now caught by the
``limits`` test. The check lines are in ``runs/signoff/``.

.. code-block:: text

   SIGNOFF PASS nleq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nleq_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nleq_c10: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nleq_f90: 31 passed; not applicable: rebuilt, levels, faults
      pass control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent, 1 set aside)
