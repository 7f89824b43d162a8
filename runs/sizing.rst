.. ============================================================================
.. sizing.rst
.. Cell count at each CUBIC_TERMS value
.. ============================================================================

=================================
Run 1: Cell Count and CUBIC_TERMS
=================================

The full RTL was synthesized at the slow corner with the functional
constraints at 12.5786 ns for three values of ``CUBIC_TERMS``, with identical
settings (mapped cells, macros excluded, no scan). The plan asks for the value
that lands nearest 38,000 cells.

=============  ======  =========  ==================
CUBIC_TERMS    Cells   Registers  Distance to 38,000
=============  ======  =========  ==================
4              31,874  3,947      -6,126
6              36,937  4,381      -1,063
8              41,275  4,767      +3,275
=============  ======  =========  ==================

``CUBIC_TERMS`` stays at 6, with six kernel banks and eight macros in all.
The flow's own synthesis of the same RTL (registers kept by name) gives
36,542 cells, and the sign-off's size check counts 36,292 in the sign-off
netlist. Value 10 was not synthesized for the whole block. Its datapath
alone came to 41,521 cells in a unit synthesis, so it lies further still.
The counts were made at commit cbecc01 with the synthesis command of the
make include and ``-G CUBIC_TERMS=N``.

==========================================
Run 2: Whole Block at CUBIC_TERMS = 10
==========================================

The derivative ``nleq_c10`` was synthesized as a whole block for the first
time with the flow's own synthesis (registers kept by name, mapped cells,
macros excluded, no scan), from ``rtl/`` at release 2.1 with
``NLEQ_CUBIC_TERMS=10``. The table puts it beside the flow's synthesis of
``nleq`` with the same settings, at both clock periods.

=============  ============  ======  =========  ====================
CUBIC_TERMS    Period (ns)   Cells   Registers  Cell area (um2)
=============  ============  ======  =========  ====================
6 [1]          12.5786       36,112  4,439      317,250
6              12.1212       36,583  4,439      323,919
10             12.5786       45,323  5,229      393,380
10             12.1212       46,683  5,229      401,904
10 [2]         12.1212       44,810  5,229      392,625
=============  ============  ======  =========  ====================

[1] Release 2.0's RTL, from which the base layout of ``nleq`` is built.

[2] Synthesis at high effort, which the derivative's layout is built from.

The derivative's count at its own period, 46,683 cells, lies 1.5% above the
planned figure of about 46,000 (the syntheses at 4, 6 and 8 of run 1,
extrapolated), so the planned figure stands. The locked ceiling is 92,000.
Going from 6 to 10 adds 790 registers and about 10,100 cells at 82.5 MHz,
or 2,500 cells per two terms. Run 1 measured 4,300 per two terms between 6
and 8 with its own synthesis settings, so the extrapolation of the plan was
on the high side.

The first placement of the medium-effort netlist missed 12.1212 ns by
1.752 ns before repair. Synthesis at high effort took 102 s against 17 s and
gave 4% fewer cells, with the placed miss at 1.710 ns, so the derivative's
layout is built from it. Its cell area of 392,625 um2 is the figure that the
outline procedure takes for the derivative.
