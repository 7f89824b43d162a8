.. ============================================================================
.. clock_tree.rst
.. Record of the clk tree trials of release 2.0
.. ============================================================================

==========================================
Sheepberry-NLEQ Clock Tree of Release 2.0
==========================================

1. Cause
========

Release 1.3 clocked port 1 of each SRAM from port 0's gate, so the tree
builder balanced a ``clk1`` pin on the far side of every macro with the
registers. Its ``clk`` tree had 297 trunk buffers and a mean arrival of
3.554 ns at ss_100C_1v60 (flow's final clock report). With port 1 on a gate
of its own (RTL freeze of release 2.0), the trials below were made on the
same synthesis, each from the placement stage of the flow as it then stood,
and judged on the routed base, since the tree builder's latency moved by up
to 1 ns with small changes of placement. Each trial ran at 8 threads, and a
run repeated from the same placement gave the same figures.

2. Trials
=========

Figures are of the flow's reports: latency and trunk buffers after the tree
(estimated wires), mean arrival and setup at ss_100C_1v60 and hold at
ff_n40C_1v95 after routing.

===  ==========================================  =========  ========  ========  ======  ======
No.  Tree                                        Latency    Trunk     Mean      Setup   Hold
===  ==========================================  =========  ========  ========  ======  ======
1    Port 1 gate a sink, ``clk1`` off during     3.41-3.49  179       3.780     +0.404  +0.056
     the tree, gate where placement put it
2    As 1, with gate clones                      2.83-2.95  170       3.187     +0.450  +0.059
3    Gate and register beside ``clk1``, sinks    3.10-3.23  213       3.385     +0.333  +0.080
4    As 3, gate and register off the tree,       3.51-3.69  136       3.908     +0.320  +0.095
     fed through own buffers
5    As 4, clock cells only                      2.82-3.03  137       3.119     +0.479  +0.080
6    As 5, with the spare groups (the base)      n/a        141       3.164     +0.436  +0.095
7    As 6, leaf slew aim 0.15 ns                 3.13-3.30  189       3.392     +0.391  +0.076
8    As 6, non-default rule on every level       2.87-3.02  141       n/a       n/a     n/a
===  ==========================================  =========  ========  ========  ======  ======

Trial 1 left the port 1 gates 456 to 1,775 um from their pins, whose
``clk1`` nets then had slews up to 1.77 ns (design review, finding W6), and
its trunk levels used generic ``buf_16`` and ``bufinv_16`` cells at about
0.5 ns a level. Gate clones (trial 2) gained 0.6 ns on one placement and lost
1.1 ns on the next, so they were not kept. As sinks beside their pins on the
far side of the kernel banks (trial 3), the port 1 gates drew the whole tree
later. Taken off the tree, with clock cells alone for its cells (trial 5),
the tree came in under the target, and the spare groups (trial 6) took
45 ps of it back. A sharper leaf slew (trial 7) added 48 trunk and 86 leaf
buffers and 0.23 ns, and a non-default rule on every level (trial 8)
overflowed global routing on 13 edges.

3. Result
=========

The base is trial 6: 141 trunk and 313 leaf buffers and a mean arrival of
3.164 ns at ss_100C_1v60, 14 ps over the 3.15 ns target. The arrival is set
by the depth of the gated branches behind the big register gates, about
1.4 ns from a gate's clock pin to its registers at ss_100C_1v60, and by the
3.9 mm from the west clock pin to the far corner. A lower figure needs a
tree built by hand from the clock pin to the gates (tool notes on own
trunks), which was not tried.
