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

4. Release 1.1: Congestion After Repair
=======================================

The gated-clock netlist of release 1.1 routed cleanly after the tree, but the
global route after timing repair ended with one or two gcell edges one track
over the adjusted capacity, around (1,870 to 2,050, 760 to 790) um in the
multiply-accumulate logic. The router stopped after six rounds, and a limit
of 100 rounds gave the same result. The flow then stopped on any overflow, so
detailed routing was not started.

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   comment: capacity:18 usage:19 congestion:1
   bbox = (2028.6000, 759.0000) - (2035.5000, 765.9000) on Layer -

Cell utilization in a 230 x 70 um window around the edges was 27%, so the
demand came from nets that cross the area. The route stage was run again
from the same clock tree database with the settings below.

=============================================  =================  ===================================
Change                                         Overflow (edges)   Result
=============================================  =================  ===================================
met1 held back 0.25 instead of 0.30            4                  not routed
met3 held back 0.05 instead of 0.10            0                  0 router markers, setup +0.359 ns
Same, after the port buffer move (next build)  1                  not routed
Also met2 held back 0.20 instead of 0.25       1                  not routed
Placement routability target 0.65 (of 0.70)    1 after the tree   not routed
Repaired nets routed again incrementally       5, one track each  0 router markers, setup +0.481 ns
=============================================  =================  ===================================

The hot spot moved with every change, and the edges were never more than one
track over a capacity that holds back tracks for pin access, where the
router reported free tracks. From release 1.1 on, met3 is held back by 0.05,
the nets that repair touches are routed again incrementally, so that the
clean routes of the rest stay, and the stage stops only on more than eight
edges over the adjusted capacity or on any edge two tracks over. Detailed
routing must still end with no router marker, which the stage and the
sign-off both check.

5. Release 1.1: Slew on the Scan Enable Tree
============================================

The first sign-off of the release 1.1 build (run 16) failed its electrical
check in both modes on four to six pins of the scan enable tree, 0.01 to
0.07 ns over the 0.75 ns slew limit at ss_100C_1v60. The flow's own final
report showed the same pins.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 4 pins over; worst u_regressor.ctl_tag[0]$_DFF_P_/SCE 0.8267 ns (at most 0.75)

Repair on global routes had aimed at 80% of the limit, and these nets,
which cross the die, read up to 37% more slew once extracted. At 70%, the
route stage found 224 slew violations on global routes, inserted 190
buffers and resized 108 cells, and the extracted limits were clean with
setup +0.470 ns at 12.5786 ns. A trial at 60% inserted 923 buffers for the
same result and was not taken.
