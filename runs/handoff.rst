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

4. Not Checked
==============

The Liberty models and the abstract LEF were not read back into a top-level
session here, and the hand-off files were read only by the layout tool's
timing engine. The shift constraints of both revisions are the same file,
since shift has the same period and reference registers in both.
