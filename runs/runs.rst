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
6    signoff-first       sign-off     +0.545      0         +0.067    0         2 (DRC)     n/a    signoff.rst
7    signoff-base        sign-off     +0.551      0         +0.094    0         0           46.5%  signoff.rst
8    eco-round1          sign-off     +0.125 [1]  0         +0.094    0         0           46.5%  eco.rst
9    clean-base          sign-off     +0.551      0         +0.094    0         0           46.5%  release.rst
10   clean-eco           sign-off     +0.125 [1]  0         +0.094    0         0           46.5%  release.rst
11   release-base        sign-off     +0.551      0         +0.094    0         0           46.5%  release.rst
12   release-eco         sign-off     +0.125 [1]  0         +0.094    0         0           46.5%  release.rst
===  ==================  ===========  ==========  ========  ========  ========  ==========  =====  ==========

[1] At 12.1212 ns, the 82.5 MHz revision. Runs 6 to 12 are the sign-off
command's figures, with its own extraction. Runs 9 to 12 were made at
commit ddbb239 from a clean checkout, 11 and 12 at the release bars.
