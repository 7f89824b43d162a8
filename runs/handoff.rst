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

5. Not Checked
==============

No router has connected the top to the block's pins, and the met5 supply
connection at a top was not drawn. The hand-off SDC and models were read only
by the layout tool's timing engine. The shift constraints of both revisions
are the same file, since shift has the same period and reference registers
in both.
