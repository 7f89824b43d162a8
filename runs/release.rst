.. ============================================================================
.. release.rst
.. Release runs of both revisions
.. ============================================================================

=============
Release Runs
=============

1. Release 4.0 (Runs 79 to 86)
===============================

Commit 8d23b1d was cloned into an empty folder under the project's usual
place, with an empty build folder. ``make signoff`` built both release 2.0
layouts and found them byte-identical to release 2.0's, made release 2.1's
metal-only change on each and built the derivative, all three routed DEFs
byte-identical to release 3.1's (``28eb3fbf``, ``2d17dbc7`` and
``e514d461``), and built the speed grade, whose routed DEF equals run 77's
(``a91b10ea``). It ran the own checks of all four as three chains side by
side (34 minutes with the layouts), compared the speed grade's abstract with the
stepping's, and ran the loop monitor on every bench run of the three
descriptions with its cases. The four sign-off runs followed, two at a
time. ``nleq_c10``, ``nleq_f90`` and ``nleq`` passed (runs 81, 82 and 79).
While they ran, the machine's disk filled with the scratch folders of the
speed grade's trials, and the 82.5 MHz revision's run stopped in its DRC
and LVS steps (errno 28 writing ``checked.gds`` and ``extracted.gds``), so
``make signoff`` ended after 84 minutes. The scratch folders were removed,
``make signoff-eco`` ran that sign-off again on the same build and passed
(run 80, 24 minutes), and the steps that ``make signoff`` runs after the
sign-off runs were made by their own targets: ``make handoff-signoff
handoff-signoff-cases``, ``power-breakdown power-breakdown-cases`` and the
four tree counts (4.3 minutes). ``make release-runs`` ran the four at the
release bars (52 minutes), all SIGNOFF PASS with ``signoff/pending``
empty (runs 83 to 86). The ``lock`` check passed in every run. The
check lines of the release runs are in ``runs/signoff/``.

.. code-block:: text

   SIGNOFF PASS nleq: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nleq_c10: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nleq_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nleq_f90: 31 passed; not applicable: rebuilt, levels, faults

The figures of the three released databases equal release 3.1's (section
2). The speed grade's equal run 78's: setup +0.482 ns, hold +0.081 ns at
ff_n40C_1v95, workload power 94.0 mW, mean ``clk`` arrival 2.730 ns at
ss_100C_1v60, utilization 47.2%.

The hand-off steps gave, on the same build:

.. code-block:: text

   base ss_100C_1v60: spef_compare: PASS, every compared net within 1%, files equal but for the date
   eco ss_100C_1v60: spef_compare: PASS, every compared net within 1%, files equal but for the date
   c10 ss_100C_1v60: spef_compare: PASS, every compared net within 1%, files equal but for the date
   f90 ss_100C_1v60: spef_compare: PASS, every compared net within 1%, files equal but for the date
   signoff_agreement: PASS, every mean arrival of the hand-off extraction within 2 ps of the sign-off's, and the flow's slack within 20 ps and mean clk within 10 ps
   base  INFO  largest difference of one port 0.0087 ns (func ss_100C_1v60 out_*(out) setup)
   eco  INFO  largest difference of one port 0.0087 ns (func ss_100C_1v60 out_*(out) setup)
   c10  INFO  largest difference of one port 0.0076 ns (func ss_100C_1v60 s_axi_*(out) setup)
   f90  INFO  largest difference of one port 0.0071 ns (shift ss_100C_1v60 test(out) setup)

The checks that the review of the gate copies asked for (design review,
section 10.2, F16 and F20) came after this build had started. They were
run on its outputs from commit 37b33e9: ``make f90-check-gate-enables``
and its case, and ``make f90-clock-tree-limits`` and its case, all
passing.

.. code-block:: text

   clock_gate_enables: 237 gates (78 of the synthesis's 78, 159 copies); test enables: 16 from level 0, 221 from scan_en
   clock_gate_enables: PASS, every gate's test enable has its synthesized gate's source
   ok    clk trunk buffers                    114, at most 180
   ok    clk mean arrival at ss_100C_1v60     2.73024 ns, at most 3.15 ns
   clock_tree_limits: PASS, the clk tree is within its limits
   clock_tree_limits_over: 181 trunk buffers and a mean arrival of 3.1501 ns were refused

2. Release 3.1 (Runs 55 to 60)
===============================

Commit 4951db2 was cloned into an empty folder under the project's usual
place, with an empty build folder. ``make signoff`` built both release 2.0
layouts and found them byte-identical to release 2.0's, made release 2.1's
metal-only change on each and built the derivative, all three routed DEFs
byte-identical to release 3.0's (``28eb3fbf``, ``2d17dbc7`` and
``e514d461``). It ran the own checks of all three as two chains side by
side, extracted each final DEF for the hand-off, wrote the views of all
three from that extraction, read them back at two-copy tops, drew the
chip's met5 grid over them, and ran the three sign-off runs two at a time,
all SIGNOFF PASS (runs 55 to 57). It then compared the views with the
sign-off's own extraction (``make handoff-signoff``) and ran its cases
(103 minutes on 15 cores). ``make release-runs`` ran the three at the
release bars (50 minutes), all SIGNOFF PASS with ``signoff/pending``
empty (runs 58 to 60). The ``lock`` check passed in all six runs. The check
lines of the release runs are in ``runs/signoff/``.

.. code-block:: text

   SIGNOFF PASS nleq: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nleq_c10: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nleq_eco: 31 passed; not applicable: rebuilt, levels, faults

The figures equal release 3.0's (section 3): setup +0.738, +0.319 and
+0.524 ns, hold +0.060, +0.060 and +0.048 ns, workload power 86.7, 88.1 and
110.6 mW for the base, the 82.5 MHz revision and ``nleq_c10``.

The hand-off steps gave, on the same build:

.. code-block:: text

   base ss_100C_1v60: spef_compare: PASS, every compared net within 1%, files equal but for the date
   eco ss_100C_1v60: spef_compare: PASS, every compared net within 1%, files equal but for the date
   c10 ss_100C_1v60: spef_compare: PASS, every compared net within 1%, files equal but for the date
   signoff_agreement: PASS, every mean arrival of the hand-off extraction within 2 ps of the sign-off's
   base  INFO  largest difference of one port 0.0087 ns (func ss_100C_1v60 out_*(out) setup)
   eco  INFO  largest difference of one port 0.0087 ns (func ss_100C_1v60 out_*(out) setup)
   c10  INFO  largest difference of one port 0.0076 ns (func ss_100C_1v60 s_axi_*(out) setup)
   handoff_top: the LEF and Liberty of base eco c10 read back and match the block within 0.010 ns

The SPEF lines stand for all three corners of each database, and the clock
line for each of the three. The last three lines are the two-copy
read-back with each block timed on its sign-off run's SPEF (runs 55 to 57);
the usual read-back on the hand-off SPEF gave the same largest differences,
and the chip's met5 grid covered 228 of 228 and 252 of 252 pins.

Each manifest names the DEF, database, abstract LEF, netlist and spare list
unchanged against release 3.0, the GDS unchanged but for its date stamps,
and the two SDC files, three SPEF files and six models changed. The cases
refused their bad inputs: release 3.0's views on the sign-off's SPEF (93
port group lines, the largest 0.234 ns), a mean figure moved 3 ps either
way, a leaf with 2% more resistance or two resistors swapped, a clock net
listing with an unknown net or no net, a reference register 11 ps late, a
port group untimed on both sides, a moved LEF pin and GDS boundary, and an
SDC with the slow library named, read with the ff_n40C_1v95 library alone.

A first clean build, at commit 6df5fdd, was stopped during its own checks
when the review's answers landed, before any sign-off run. Release 3.0 was
built again from its own commit 7f74197 on the same day, from a clean
checkout with an empty build folder: ``make layout c10-layout`` and both
chains of its own checks (32 minutes) passed, with the three routed DEFs
equal to release 3.0's. Its sign-off runs were not repeated, since runs 55
to 60 signed off the same three DEFs.

3. Release 3.0 (Runs 48 to 54)
===============================

Commit 7f74197 was cloned into an empty folder with an empty build folder.
``make signoff`` built both release 2.0 layouts from ``rtl/`` with release
2.1's change taken back and found both routed DEFs byte-identical to
release 2.0's (``fb0aa5cb`` and ``7689c370``), made the metal-only change on
each (routed DEFs ``28eb3fbf`` and ``2d17dbc7``, those of release 2.1), and
built the derivative ``nleq_c10`` (routed DEF ``e514d461``, that of run 43).
It then ran the own checks of release 2.1 and those of the derivative as
two chains side by side, wrote the hand-off views of all three databases,
read them back at two-copy tops and drew the chip's met5 grid over them, and
ran the three sign-off runs two at a time (87.4 minutes on 15 cores). All
three ended in SIGNOFF PASS (runs 49 to 51). ``make release-runs`` then ran
the three at the release bars (48.4 minutes), all SIGNOFF PASS with
``signoff/pending`` empty and every figure within its bounds of
``runs/signoff.csv`` (runs 52 to 54). The check lines are in
``runs/signoff/``.

.. code-block:: text

   SIGNOFF PASS nleq: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nleq_c10: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nleq_eco: 31 passed; not applicable: rebuilt, levels, faults

The first attempt, at commit 9c2cf59, ran the three sign-off runs side by
side. They took all 47 GB of the machine, and the 82.5 MHz revision's run
was killed by the kernel (run 48). The target now runs two at a time, the
derivative's first, and the build was made again from an empty folder. With
two runs the least free memory was about 7 GB.

In the first folder the sign-off found no lock to compare, so its ``lock``
check was not applicable in runs 49 to 51. The release runs were made from a
second clone of the same commit, in the project's usual place, on the same
build folder, where the ``lock`` check passed.

The hand-off views of ``nleq``'s two revisions equal those of release 2.1,
made the same day from a clean checkout of b2239f5, file for file and byte
for byte but for the GDS, whose only differing records are the date stamps
(one BGNLIB and 546 BGNSTR records). The stand-alone SDC files are written by
``write_sdc``, which carries no comment, so the corrected comment of
``constraints/nleq_func.sdc`` does not reach them. That clean build of
release 2.1 (``make signoff`` at b2239f5, 50.5 minutes) passed both sign-off
runs again, so release 2.1 stays buildable from its commit.

The figures of the three databases are given below.

===========================  ===============  ===============  ===============
Figure                       3.0 base         3.0 82.5 MHz     3.0 nleq_c10
===========================  ===============  ===============  ===============
Setup slack, ss (ns)         +0.738           +0.319           +0.524
Hold slack, ff (ns)          +0.060           +0.060           +0.048
Workload power (mW)          86.7             88.1             110.6
Synthesized cells            36,093           36,093           44,800
Cell area (um2)              472,823          472,827          604,120
Die area (um2)               4,910,485        4,910,485        5,957,456
===========================  ===============  ===============  ===============

The base and 82.5 MHz columns equal release 2.1's. Own checks on the same
build, beside those of release 2.1 (section 4):

- The scan case that plants a lost ``scan_seen`` set now runs on all three
  netlists. It cut an a21oi on both ``nleq`` layouts and an a21o on the
  derivative, and the scan check refused each.
- The rest bench's release and mutant cases ran on the derivative's
  description as well, and the macro edge count covered its ten macros.
- The hand-off check compared every port delay of the six stand-alone SDC
  files with the notes' budgets (392 each), and its case refused
  constraints without port delays and with one budget narrowed, on the
  82.5 MHz revision and on the derivative.
- The two-copy tops, each with its second copy mirrored, matched every port
  within 7.6, 7.7 and 7.2 ps (base, 82.5 MHz, derivative), and the chip's
  met5 grid covered 228 of 228 and 252 of 252 pins.

4. Release 2.1 (Runs 37 and 38)
===============================

Commit b2239f5 was cloned into an empty folder with an empty build folder.
``make signoff`` built both release 2.0 layouts from ``rtl/`` with the
change taken back, found both routed DEFs byte-identical to release 2.0's
(``make check-layout-identity``: ``fb0aa5cb`` for the base, ``7689c370``
for the 82.5 MHz revision), made the metal-only change on each
(``make scan-hold``), ran the project's checks and their cases, wrote the
hand-off views of both modes from the 2.1 databases, read them back at the
two-copy top, drew the chip's met5 grid over it and ran both sign-off runs
(50.6 minutes on 15 cores). ``make release-runs`` then ran both at the
release bars (27.9 minutes). All four ended in SIGNOFF PASS with
``signoff/pending`` empty, and the record check found every figure within
its bounds of ``runs/signoff.csv``. The check lines are in
``runs/signoff/``. Both changed DEFs are byte-identical to those of the
working-tree run that recorded the figures (SHA-256 beginning ``28eb3fbf``
for the base, ``2d17dbc7`` for the 82.5 MHz revision).

.. code-block:: text

   SIGNOFF PASS nleq: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nleq_eco: 31 passed; not applicable: rebuilt, levels, faults

The figures are given below, with release 2.0's beside them.

===========================  ===============  ===============  ===============  ===============
Figure                       2.0 base         2.1 base         2.0 82.5 MHz     2.1 82.5 MHz
===========================  ===============  ===============  ===============  ===============
Setup slack, ss (ns)         +0.738           +0.738           +0.319           +0.319
Hold slack, ff (ns)          +0.062           +0.060           +0.062           +0.060
Workload power (mW)          86.7             86.7             88.1             88.1
Static IR drop               0.034%           0.034%           0.035%           0.034%
Synthesized cells            36,104           36,093           36,104           36,093
Cell area (um2)              472,823          472,823          472,827          472,827
Cells added, removed,        n/a              0, 0, 0, 0       2 resized        0, 0, 0, 0
resized, moved
Nets rerouted                n/a              16               n/a              16
===========================  ===============  ===============  ===============  ===============

The synthesized cells are those of the reference netlist of each release;
the layouts of release 2.1 keep every cell of release 2.0. Own checks on
the same build:

- The grid of both layouts equals release 2.0's, and the mask change list
  of each shows only met1 to met4, via to via3 and 16 mcon contacts
  changed, with 43 of 51 layers equal. Its case refused a GDS with one
  logic cell moved by a site.
- The spare check passed on both layouts (no logic spare used, 12 inputs
  tied to six groups' ties, reach 178.2 um for every kind).
- The netlist scan simulation passed load, unload and all six exit orders
  on both layouts. Its cases refused the release 2.0 netlist (orders with
  ``test_mode`` falling first: 141, 168 and 11 selects or unknowns), a
  copy with only the test mode input tied, a broken chain, a raw select and
  a lost ``scan_seen`` set.
- The reset X check passed on the RTL and both netlists with ``test_mode``
  low and high; its cases refused a missing reset and a stuck or holding
  ``scan_seen``.
- The rest bench passed its ten runs and both scan seeds with twelve exits
  each, and refused the release 1.1, 1.3 and 2.0 wrappers and every mutant.
- The read capture met the macro's output hold at every corner on both
  layouts, the hand-off read-back agreed within 7.7 ps, and the chip's met5
  grid covered 228 of 228 pins of two copies.

5. Release 2.0 (Runs 33 and 34)
===============================

Commit 57617a7 was cloned into an empty folder with an empty build folder.
``make signoff`` built the base from ``rtl/`` and timing round 1 of the
82.5 MHz revision on it, ran the project's checks and their cases, the
metal-only spare trial and its frozen check, wrote the hand-off views of
both modes, read them back at the two-copy top, drew the chip's met5 grid
over it and ran both sign-off runs (39.8 minutes on 15 cores). ``make
release-runs`` then ran both at the release bars (24.9 minutes).
All four ended in SIGNOFF PASS with ``signoff/pending`` empty, and the
record check found every figure within its bounds of ``runs/signoff.csv``.
The check lines are in ``runs/signoff/``. Both routed DEFs are
byte-identical to those of the working-tree run that recorded the figures
(SHA-256 beginning ``fb0aa5cb`` for the base, ``7689c370`` for the 82.5 MHz
revision). CI (``.ci/run`` from a fresh clone, empty build and home
folders) passed in 5.1 minutes.

.. code-block:: text

   SIGNOFF PASS nleq: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nleq_eco: 31 passed; not applicable: rebuilt, levels, faults

The figures are given below, with release 1.3's beside them.

===========================  ===============  ===============  ===============  ===============
Figure                       1.3 base         2.0 base         1.3 82.5 MHz     2.0 82.5 MHz
===========================  ===============  ===============  ===============  ===============
Setup slack, ss (ns)         +0.672           +0.738           +0.259           +0.319
Hold slack, ff (ns)          +0.072           +0.062           +0.072           +0.062
Workload power (mW)          88.0             86.7             89.5             88.1
Static IR drop               0.039%           0.034%           0.039%           0.035%
Synthesized cells            36,611           36,104           36,611           36,104
Cell area (um2)              n/a              472,823          n/a              472,827
Cells changed by the ECO     n/a              n/a              3 resized        2 resized
===========================  ===============  ===============  ===============  ===============

Own checks on the same build: floorplan check passed (``clk`` chains of 581
and 580 flops, 22 plain flops and 148 spare flops by rule), spare check
passed (74 groups, worst reach 178.2 um) and its case refused the layout
without group g31, the scan shift simulation passed all eight chains of
both revisions with no macro selected during load and unload, the reset X
check passed on the RTL and the netlist, the rest bench passed its twelve
runs and refused the release 1.1 and 1.3 wrappers and six mutants, the read
capture met the macro's output hold at every corner on both revisions, ECO
round 1 changed 2 instances with no move, the grid comparison passed, the
spare trial passed the sign-off's frozen check (0 cells added, removed,
resized or moved, 12 nets routed again), the hand-off read-back agreed
within 7.7 ps, and the chip's met5 grid covered 228 of 228 pins.

6. Release 1.3 (Runs 26 and 27)
===============================

Commit 6f2a4ab was cloned into an empty folder with an empty build
folder. ``make signoff`` rebuilt the release 1.1 base from ``rtl/``, the
functional ECO of release 1.2 and timing round 1 of the 82.5 MHz revision.
Both routed DEFs equal release 1.2's (``make check-layout-identity``:
``2f1de500`` for the base, ``03fd2e18`` for the 82.5 MHz revision). It then
ran the project's checks and their cases, wrote the hand-off views of both
modes, read them back at the two-copy top, drew the chip's met5 grid over
it and ran both sign-off runs (36.6 minutes on 15 cores).
``make release-runs`` then ran both at the release bars (27.8
minutes). All four ended in SIGNOFF PASS with ``signoff/pending`` empty, and
the record check found every figure within its bounds of
``runs/signoff.csv``. The check lines are in ``runs/signoff/``.

.. code-block:: text

   SIGNOFF PASS nleq: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nleq_eco: 31 passed; not applicable: rebuilt, levels, faults

The sign-off figures equal those of release 1.2, since the layouts are the
same. Only the GDS files differ, in the write times of their headers.

7. Release 1.2 (Runs 24 and 25)
===============================

Commit 3c6eb11 was cloned into an empty folder with an empty build folder.
``make signoff`` rebuilt the release 1.1 base from ``rtl/`` (final DEF
SHA-256 beginning ``0693a361``, as at release 1.1), applied the functional
ECO (patched DEF beginning ``2f1de500``), made timing round 1 of the
82.5 MHz revision, ran the project's checks and their cases, wrote and read
back the hand-off views and ran both sign-off runs (31.2 minutes on 15
cores). ``make release-runs`` then ran both at the release bars (24.7
minutes). All four ended in SIGNOFF PASS with ``signoff/pending`` empty, and
the record check found every figure within its bounds of
``runs/signoff.csv`` (run 23). The check lines are in ``runs/signoff/``.

.. code-block:: text

   SIGNOFF PASS nleq: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nleq_eco: 31 passed; not applicable: rebuilt, levels, faults

8. Release 1.1 (Runs 18 to 21)
==============================

8.1 Runs
--------

Commit 38c2f51 was cloned into an empty folder with an empty build folder.
``make signoff`` rebuilt the base from the RTL freeze e7ac0fd, ran the ECO
round, the project's own checks and their bad-input cases, wrote the
hand-off views, read them back at a two-copy top, ran both sign-off runs
side by side (runs 18 and 19) and split their power (32.3 minutes on
15 cores). ``make release-runs`` then ran ``signoff run signoff/nleq.toml
--release`` and ``signoff run signoff/nleq_eco.toml --release`` on the same
build (runs 20 and 21, 25.0 minutes). All four ended in SIGNOFF PASS,
with ``signoff/pending`` empty. The check lines of runs 20 and 21 are in
``runs/signoff/``.

.. code-block:: text

   SIGNOFF PASS nleq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nleq_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compared every figure of both revisions with
``runs/signoff.csv``, which the recording runs of run 17 wrote, and found
them within their bounds (16 of 16 each). The base's final DEF is
byte-identical to that of run 17 (SHA-256 beginning ``0693a361``).

8.2 Figures
-----------

The main figures of the release runs are listed below.

===========================  ===============  =================
Figure                       Base (run 20)    82.5 MHz (run 21)
===========================  ===============  =================
Period (ns)                  12.5786          12.1212
Setup slack, ss (ns)         +0.672           +0.243
Hold slack, ff (ns)          +0.064           +0.064
Clock skew (ns)              0.377            0.377
Router and DRC markers       0 and 0          0 and 0
Static IR drop               0.037%           0.038%
Power on workload (mW)       87.4             88.9
Utilization                  46.2%            46.2%
Die area (um2)               4,910,484.5      4,910,484.5
Cells added, resized, moved  n/a              0, 3, 0
===========================  ===============  =================

8.3 Own Checks
--------------

In the same build, ``make signoff`` passed the floorplan check, the scan
shift simulation of both final netlists, the four-state reset check, the
equivalence of the placed netlist, the ECO change count, the grid comparison
of the 82.5 MHz revision with the base, the stand-alone hand-off check of
both modes of both revisions, the read-back of both revisions' LEF and
Liberty at a two-copy top (largest port difference 5.5 ps) and the power
breakdown. Its bad-input cases for the ECO count, the grid comparison, the
hand-off check, the read-back (a LEF without ``in_i[9]``) and the power
breakdown (a table without one macro) were refused as expected. The
cases of the scan, reset, equivalence and floorplan checks were run on the
same build afterwards (``make check-scan-cases check-reset-cases
equiv-cases check-floorplan-cases``) and were refused as expected too. CI
passed on the same commit in a fresh clone with an empty HOME (``ci: 5
passed, 0 failed``, 4.8 minutes).

9. Release 1.0 (Runs 9 to 12)
=============================

9.1 Runs
--------

Commit ddbb239 was cloned into an empty folder with an empty build folder.
``make signoff`` rebuilt the base from the RTL, ran the ECO round, the
project's own checks and their bad-input cases, wrote the hand-off views and
ran both sign-off runs side by side (runs 9 and 10, 29.5 minutes on 15
cores). ``make release-runs`` then ran ``signoff run signoff/nleq.toml
--release`` and ``signoff run signoff/nleq_eco.toml --release`` on the same
build (runs 11 and 12, 26.7 minutes). All four ended in SIGNOFF PASS, with
``signoff/pending`` empty. The check lines of runs 11 and 12 are in
``runs/signoff/``.

.. code-block:: text

   SIGNOFF PASS nleq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nleq_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's final DEF is byte-identical to the one signed off before
(SHA-256 beginning ``55bfea9d``), so the record check found every figure of
both revisions within its bounds of ``runs/signoff.csv`` (16 of 16 each).
Against the runs before this release, the outline goal (die area at most
4,910,485 um2) is now judged in both revisions, and the 82.5 MHz revision's
``[frozen]`` table also compares met5 and via4 (0 changes each).

9.2 Figures
-----------

The main figures of the release runs are listed below.

===========================  ===============  ===============
Figure                       Base (run 11)    82.5 MHz (run 12)
===========================  ===============  ===============
Period (ns)                  12.5786          12.1212
Setup slack, ss (ns)         +0.551           +0.125
Hold slack, ff (ns)          +0.094           +0.094
Clock skew (ns)              0.317            0.317
Router and DRC markers       0 and 0          0 and 0
Static IR drop               0.052%           0.053%
Power on workload (mW)       118.2            120.8
Utilization                  46.5%            46.5%
Die area (um2)               4,910,484.5      4,910,484.5
Cells added, resized, moved  n/a              0, 8, 0
===========================  ===============  ===============

9.3 Own Checks
--------------

In the same build, ``make signoff`` passed the floorplan check, the scan
shift through all eight chains of both final netlists, the four-state reset
check of the RTL and the synthesized netlist, the ECO change count, the grid
comparison of the 82.5 MHz revision with the base (``make eco-grid``) and the
stand-alone hand-off check of both modes of both revisions
(``runs/handoff.rst``). Its bad-input cases for the ECO count, the grid
comparison and the hand-off check were refused as expected. The cases of
the scan, reset, equivalence and floorplan checks were run on the same
build afterwards (``make check-scan-cases check-reset-cases equiv-cases
check-floorplan-cases``) and were refused as expected too. CI passed on the
same commit in a fresh clone (``ci: 5 passed, 0 failed``, 6.0 minutes).
