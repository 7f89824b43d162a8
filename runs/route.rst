.. ============================================================================
.. route.rst
.. Global route overflow and the first routed block
.. ============================================================================

=====================================
Runs 4 and 5: First Routing
=====================================

1. Run 4: overflow
==================

The first global route after the clock tree overflowed on 986 gcell edges
(104% at the worst), all in the multiply-accumulate region between the
regressor and the kernel banks. The layout picture showed that region packed
to the placer's default density while the channels stayed empty.

2. Fix
======

Global placement became routability-driven with a target density of 0.70,
and the layer adjustments before global routing were set to 0.30, 0.25,
0.10 and 0.10 on met1 to met4. Global routing ran without timing weights.
``scan_en`` got its buffer tree with the case analysis taken off during
repair (84 SCE pins had been over 0.75 ns), and every port got a buffer.

3. Run 5: first routed block
============================

=======================  ==========  ==========
Figure                   Run 4       Run 5
=======================  ==========  ==========
Global route overflow    986 edges   0
Setup WNS at 12.5786     n/a         +0.439 ns
Setup WNS at 12.1212     n/a         -0.005 ns
Hold at ff_n40C_1v95     n/a         +0.086 ns
Router markers           n/a         0
Antenna violations       n/a         0
=======================  ==========  ==========

The sign-off command's slack, electrical, clocks, routing and antenna checks
passed on run 5 (setup +0.729 ns, hold +0.067 ns, clock skew 0.271 ns, clock
slew 119 ps at tt). Decap and fill cells bring the instance count to about
428,000, and the GDS to 127 MB. DRC, LVS, power and IR drop were not run on
run 5.
