.. ============================================================================
.. release.rst
.. Release 1.0 runs of both revisions
.. ============================================================================

==========================
Runs 9 to 12: Release 1.0
==========================

1. Runs
=======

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

2. Figures
==========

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

3. Own Checks
=============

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
