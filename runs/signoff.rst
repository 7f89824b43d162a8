.. ============================================================================
.. signoff.rst
.. First complete sign-off runs of the base
.. ============================================================================

==================================
Runs 6 and 7: Sign-off of the Base
==================================

1. Run 6
========

The first run of ``signoff run signoff/nleq.toml --only
logic,timing,layout,decks`` on the layout of commit 8ce33e8 failed on three
checks, and power and IR drop could not run, because the design description
did not yet list the testbench's scoreboard package.

.. code-block:: text

   FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]]
   FAIL  crossings    fail unlisted/func: 2 crossings with no [[crossing]] entry: axi_rst_n ... rst_n ...
   FAIL  drc          fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...' at (1706.06, 855.57), (1542.30, 1086.48)

2. Causes and fixes
===================

The unread inputs are the byte address bits below the 32-bit word, now
listed with that reason. The two reset pins are asynchronous by design and
now have reset crossing entries. Both npc.2 markers lay where an and2_0
abutted a cell or decap on its right edge (an and2_0 at x 1703.84 before a
buf_1, and one at x 1540.08 before a decap_6), so and2_0 was taken out of
synthesis and repair. The synchronizer's early output also moved from the
first flop, which may be metastable, to the second, with a third flop for
the internal reset, and all three stay out of the scan chains.

3. Run 7
========

A whole run on the layout of commit 33859ba passed every check but the
record, which had no row yet. The whole run with ``--record`` on the layout
of commit c453bfc, whose scan chains also leave out the third synchronizer
flops, passed every check (SIGNOFF PASS). The figures before and after are
listed below.

=========================  ==========  ==========
Figure                     Run 6       Run 7
=========================  ==========  ==========
Setup slack (ns)           +0.545      +0.551
Hold slack (ns)            +0.067      +0.094
DRC markers                2           0
Clock skew (ns)            n/a         0.317
Power on workload (mW)     n/a         118.18
Utilization [#]_           n/a         46.5%
=========================  ==========  ==========

.. [#] The sign-off's own figure: macros, standard cells and taps over the
   core, with the routed cell area, the project's one measure.

The metal density rules were not checked (the sign-off does not read fill,
and density is off by default), and the SRAMs are black boxes in DRC and
LVS.
