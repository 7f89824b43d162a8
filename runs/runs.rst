.. ============================================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ============================================================================

======================
Sheepberry-NLEQ Runs
======================

1. Table
========

Every run that decided something is listed below, failed ones included.
Setup and hold are at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) at
12.5786 ns unless stated. Placement figures use estimated wires and ideal
clocks; later stages use the flow's own extraction. Area is the placed
standard-cell and tap area with the macros, over the core.

===  ==================  ===========  ==========  ========  ========  ========  ==========  =====  ==========
No.  Run                 Stage        WNS (ns)    TNS (ns)  Hold      Overflow  Router DRC  Util.  Record
===  ==================  ===========  ==========  ========  ========  ========  ==========  =====  ==========
1    sizing              synthesis    n/a         n/a       n/a       n/a       n/a         n/a    sizing.rst
2    place-first         placement    -0.431      -18.37    +0.067    n/a       n/a         45.0%  place.rst
3    place-lanes         placement    -0.504      -8.22     n/a       n/a       n/a         45.0%  place.rst
4    route-overflow      global rt.   n/a         n/a       n/a       986       n/a         n/a    route.rst
5    route-first         final        +0.439      0         +0.086    0         0           52%    route.rst
===  ==================  ===========  ==========  ========  ========  ========  ==========  =====  ==========
