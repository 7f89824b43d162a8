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
