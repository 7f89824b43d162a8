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
clocks; later stages use the flow's own extraction.

The utilization column uses one measure: macros, standard cells and taps over
the core, with the routed cell area (filler and decap cells left out). The
floorplan check reports it on each routed DEF (``check-floorplan-routed``),
and it equals the sign-off's own utilization figure, which gives the values
with one decimal. Values marked p are the same sum on the placed DEF of a run
that stopped at placement. n/a marks a run that left no figure in this
measure; the layout tool's own figure, which counts decap cells and read 52%
to 53% on the final stages, is left out.

===  ==================  ===========  ==========  ========  ========  ========  ==========  =======  ==========
No.  Run                 Stage        WNS (ns)    TNS (ns)  Hold      Overflow  Router DRC  Util.    Record
===  ==================  ===========  ==========  ========  ========  ========  ==========  =======  ==========
1    sizing              synthesis    n/a         n/a       n/a       n/a       n/a         n/a      sizing.rst
2    place-first         placement    -0.431      -18.37    +0.067    n/a       n/a         45.0% p  place.rst
3    place-lanes         placement    -0.504      -8.22     n/a       n/a       n/a         45.0% p  place.rst
4    route-overflow      global rt.   n/a         n/a       n/a       986       n/a         n/a      route.rst
5    route-first         final        +0.439      0         +0.086    0         0           n/a      route.rst
6    signoff-first       sign-off     +0.545      0         +0.067    0         2 (DRC)     n/a      signoff.rst
7    signoff-base        sign-off     +0.551      0         +0.094    0         0           46.5%    signoff.rst
8    eco-round1          sign-off     +0.125 [1]  0         +0.094    0         0           46.5%    eco.rst
9    clean-base          sign-off     +0.551      0         +0.094    0         0           46.5%    release.rst
10   clean-eco           sign-off     +0.125 [1]  0         +0.094    0         0           46.5%    release.rst
11   release-base        sign-off     +0.551      0         +0.094    0         0           46.5%    release.rst
12   release-eco         sign-off     +0.125 [1]  0         +0.094    0         0           46.5%    release.rst
13   power-trial         final        +0.379      0         +0.078    0         0           n/a      power.rst
14   route-repair        global rt.   n/a         n/a       n/a       2         n/a         n/a      route.rst
15   readback-refused    final        +0.359      0         +0.092    0         0           n/a      handoff.rst
16   signoff-gated       sign-off     +0.776      0         +0.067    5         0           n/a      route.rst
17   signoff-record      sign-off     +0.672      0         +0.064    4         0           n/a      power.rst
18   clean-base-1.1      sign-off     +0.672      0         +0.064    4         0           46.2%    release.rst
19   clean-eco-1.1       sign-off     +0.243 [1]  0         +0.064    4         0           46.2%    release.rst
20   release-base-1.1    sign-off     +0.672      0         +0.064    4         0           46.2%    release.rst
21   release-eco-1.1     sign-off     +0.243 [1]  0         +0.064    4         0           46.2%    release.rst
22   patch-first         sign-off     +0.672      0         +0.063    4         0           46.2%    eco.rst
23   signoff-record-1.2  sign-off     +0.672      0         +0.072    4         0           46.2%    eco.rst
24   release-base-1.2    sign-off     +0.672      0         +0.072    4         0           46.2%    release.rst
25   release-eco-1.2     sign-off     +0.259 [1]  0         +0.072    4         0           46.2%    release.rst
26   release-base-1.3    sign-off     +0.672      0         +0.072    4         0           46.2%    release.rst
27   release-eco-1.3     sign-off     +0.259 [1]  0         +0.072    4         0           46.2%    release.rst
28   ctree-port1-sinks   final        +0.404      0         +0.056    0         0           n/a      clock_tree.rst
29   ctree-clock-cells   final        +0.479      0         +0.080    0         0           n/a      clock_tree.rst
30   signoff-try-2.0     sign-off     +0.679      0         +0.076    0         0           n/a      clock_tree.rst
31   signoff-record-2.0  sign-off     +0.738      0         +0.062    0         0           46.50%   power.rst
32   spare-trial         sign-off     -0.833      -16.85    n/a       0         0           n/a      eco.rst
33   release-base-2.0    sign-off     +0.738      0         +0.062    0         0           46.50%   release.rst
34   release-eco-2.0     sign-off     +0.319 [1]  0         +0.062    0         0           46.50%   release.rst
35   signoff-try-2.1     sign-off     +0.738      0         +0.060    0         0           46.50%   eco.rst
36   signoff-eco-2.1     sign-off     +0.319 [1]  0         +0.060    0         0           46.50%   eco.rst
37   release-base-2.1    sign-off     +0.738      0         +0.060    0         0           46.50%   release.rst
38   release-eco-2.1     sign-off     +0.319 [1]  0         +0.060    0         0           46.50%   release.rst
39   c10-place-first     placement    -1.752 [2]  -535.68   +0.069    n/a       n/a         46.0% p  derivative.rst
40   c10-place-high      placement    -1.710 [2]  -469.65   n/a       n/a       n/a         46.0% p  derivative.rst
41   c10-place-sized     placement    +0.629 [2]  0         +0.067    n/a       n/a         46.0% p  derivative.rst
42   c10-trial           sign-off     +0.485 [2]  0         +0.061    0         0           n/a      derivative.rst
43   c10-first-pass      final        +0.227 [2]  0         +0.077    0         0           n/a      derivative.rst
44   c10-signoff-first   sign-off     +0.524 [2]  0         +0.048    0         0           47.2%    derivative.rst
45   c10-clean           sign-off     +0.524 [2]  0         +0.048    0         0           47.2%    derivative.rst
46   rebuild-base-2.1    sign-off     +0.738      0         +0.060    0         0           46.50%   release.rst
47   rebuild-eco-2.1     sign-off     +0.319 [1]  0         +0.060    0         0           46.50%   release.rst
48   signoff-3.0-memory  sign-off     n/a         n/a       n/a       n/a       n/a         n/a      release.rst
49   signoff-base-3.0    sign-off     +0.738      0         +0.060    0         0           46.50%   release.rst
50   signoff-eco-3.0     sign-off     +0.319 [1]  0         +0.060    0         0           46.50%   release.rst
51   signoff-c10-3.0     sign-off     +0.524 [2]  0         +0.048    0         0           47.2%    release.rst
52   release-base-3.0    sign-off     +0.738      0         +0.060    0         0           46.50%   release.rst
53   release-eco-3.0     sign-off     +0.319 [1]  0         +0.060    0         0           46.50%   release.rst
54   release-c10-3.0     sign-off     +0.524 [2]  0         +0.048    0         0           47.2%    release.rst
55   signoff-base-3.1    sign-off     +0.738      0         +0.060    0         0           46.50%   release.rst
56   signoff-eco-3.1     sign-off     +0.319 [1]  0         +0.060    0         0           46.50%   release.rst
57   signoff-c10-3.1     sign-off     +0.524 [2]  0         +0.048    0         0           47.2%    release.rst
58   release-base-3.1    sign-off     +0.738      0         +0.060    0         0           46.50%   release.rst
59   release-eco-3.1     sign-off     +0.319 [1]  0         +0.060    0         0           46.50%   release.rst
60   release-c10-3.1     sign-off     +0.524 [2]  0         +0.048    0         0           47.2%    release.rst
61   f90-place-unsized   placement    -0.999 [3]  -272.88   +0.068    n/a       n/a         45% p    speed_grade.rst
62   f90-place-sized     final        +0.200 [3]  0         +0.066    0         0           n/a      speed_grade.rst
63   f90-tree-centred    final        +0.242 [3]  0         n/a       0         0           n/a      speed_grade.rst
64   f90-tree-copies     final        +0.288 [3]  0         n/a       0         0           n/a      speed_grade.rst
65   f90-tree-both       final        +0.264 [3]  0         n/a       0         0           n/a      speed_grade.rst
66   f90-tree-cells      final        +0.344 [3]  0         n/a       0         0           n/a      speed_grade.rst
67   f90-tree-66-copies  final        +0.183 [3]  0         n/a       0         0           n/a      speed_grade.rst
68   f90-tree-67-root    final        +0.254 [3]  0         n/a       0         0           n/a      speed_grade.rst
69   f90-tree-67-rules   final        +0.161 [3]  0         n/a       0         0           n/a      speed_grade.rst
70   f90-tree-67-skew    final        +0.251 [3]  0         n/a       0         0           n/a      speed_grade.rst
71   f90-tree-trunk      route        +0.584 [4]  0         n/a       0         0           n/a      speed_grade.rst
72   f90-tree-trunk-cp   route        +0.403 [4]  0         n/a       0         0           n/a      speed_grade.rst
73   f90-layout-cells    final        +0.578 [4]  0         +0.060    0         0           n/a      speed_grade.rst
74   signoff-f90-cells   sign-off     +0.578 [3]  0         +0.059    0         0           46.9%    speed_grade.rst
75   f90-tree-groups48   final        +0.577 [4]  0         +0.030    0         0           n/a      speed_grade.rst
76   f90-tree-groups24   final        +0.481 [4]  0         +0.072    0         0           n/a      speed_grade.rst
77   f90-layout          final        +0.481 [4]  0         +0.082    0         0           47.15%   speed_grade.rst
78   signoff-f90         sign-off     +0.482 [3]  0         +0.081    0         0           47.15%   speed_grade.rst
79   signoff-base-4.0    sign-off     +0.738      0         +0.060    0         0           46.50%   release.rst
80   signoff-eco-4.0     sign-off     +0.319 [1]  0         +0.060    0         0           46.50%   release.rst
81   signoff-c10-4.0     sign-off     +0.524 [2]  0         +0.048    0         0           47.2%    release.rst
82   signoff-f90-4.0     sign-off     +0.482 [3]  0         +0.081    0         0           47.15%   release.rst
83   release-base-4.0    sign-off     +0.738      0         +0.060    0         0           46.50%   release.rst
84   release-eco-4.0     sign-off     +0.319 [1]  0         +0.060    0         0           46.50%   release.rst
85   release-c10-4.0     sign-off     +0.524 [2]  0         +0.048    0         0           47.2%    release.rst
86   release-f90-4.0     sign-off     +0.482 [3]  0         +0.081    0         0           47.15%   release.rst
87   build-signoff-base  sign-off     +0.738      0         +0.060    0         0           46.50%   release.rst
88   build-signoff-eco   sign-off     +0.319 [1]  0         +0.060    0         0           46.50%   release.rst
89   build-signoff-c10   sign-off     +0.524 [2]  0         +0.048    0         0           47.22%   release.rst
90   build-signoff-f90   sign-off     +0.482 [3]  0         +0.081    0         0           47.15%   release.rst
91   build-release-base  sign-off     +0.738      0         +0.060    0         0           46.50%   release.rst
92   build-release-eco   sign-off     +0.319 [1]  0         +0.060    0         0           46.50%   release.rst
93   build-release-c10   sign-off     +0.524 [2]  0         +0.048    0         0           47.22%   release.rst
94   build-release-f90   sign-off     +0.482 [3]  0         +0.081    0         0           47.15%   release.rst
95   final-signoff-base  sign-off     +0.738      0         +0.060    0         0           46.50%   release.rst
96   final-signoff-eco   sign-off     +0.319 [1]  0         +0.060    0         0           46.50%   release.rst
97   final-signoff-c10   sign-off     +0.524 [2]  0         +0.048    0         0           47.22%   release.rst
98   final-signoff-f90   sign-off     +0.482 [3]  0         +0.081    0         0           47.15%   release.rst
99   final-release-base  sign-off     +0.738      0         +0.060    0         0           46.50%   release.rst
100  final-release-eco   sign-off     +0.319 [1]  0         +0.060    0         0           46.50%   release.rst
101  final-release-c10   sign-off     +0.524 [2]  0         +0.048    0         0           47.22%   release.rst
102  final-release-f90   sign-off     +0.482 [3]  0         +0.081    0         0           47.15%   release.rst
103  tail-signoff-base   sign-off     +0.773      0         +0.057    0         0           46.48%   burst_tail.rst
104  tail-signoff-c10    sign-off     n/a [2]     n/a       n/a       n/a       n/a         n/a      burst_tail.rst
105  tail-mutants-c10    sign-off     n/a [2]     n/a       n/a       n/a       n/a         n/a      burst_tail.rst
106  tail-slew40-c10     sign-off     n/a [2]     n/a       n/a       n/a       n/a         n/a      burst_tail.rst
107  tail-record-f90     sign-off     +0.501 [3]  0         +0.079    0         0           47.29%   burst_tail.rst
108  tail-wire300-c10    final        -0.220 [2]  -0.685    +0.084    n/a       n/a         n/a      burst_tail.rst
109  tail-record-eco     sign-off     +0.329 [1]  0         +0.057    0         0           46.48%   burst_tail.rst
110  tail-pending-c10    sign-off     n/a [2]     n/a       n/a       n/a       n/a         n/a      burst_tail.rst
111  tail-record-c10     sign-off     +0.519 [2]  0         +0.028    0         0           47.43%   burst_tail.rst
112  tail-record-base    sign-off     +0.773      0         +0.057    0         0           46.48%   burst_tail.rst
113  tail-signoff-base   sign-off     +0.773      0         +0.057    0         0           46.48%   burst_tail.rst
114  tail-signoff-eco    sign-off     +0.329 [1]  0         +0.057    0         0           46.48%   burst_tail.rst
115  tail-signoff-c10    sign-off     +0.519 [2]  0         +0.028    0         0           47.43%   burst_tail.rst
116  tail-signoff-f90    sign-off     +0.501 [3]  0         +0.079    0         0           47.29%   burst_tail.rst
117  tail-release-base   sign-off     +0.773      0         +0.057    0         0           46.48%   burst_tail.rst
118  tail-release-eco    sign-off     +0.329 [1]  0         +0.057    0         0           46.48%   burst_tail.rst
119  tail-release-c10    sign-off     +0.519 [2]  0         +0.028    0         0           47.43%   burst_tail.rst
120  tail-release-f90    sign-off     +0.501 [3]  0         +0.079    0         0           47.29%   burst_tail.rst
121  tree-base-41        final        +0.475      0         +0.066    n/a       n/a         46.48%   release_4_2.rst
122  tree-base-g24       final        +0.436      0         +0.077    n/a       n/a         46.62%   release_4_2.rst
123  tree-base-g12       final        +0.423      0         +0.092    n/a       n/a         46.71%   release_4_2.rst
124  tree-base-g12-all   final        +0.299      0         +0.083    n/a       n/a         46.83%   release_4_2.rst
125  tree-base-g16       final        +0.451      0         +0.115    n/a       n/a         46.54%   release_4_2.rst
126  tree-base-ports     final        +0.364      0         +0.072    n/a       n/a         46.49%   release_4_2.rst
127  tree-base-notiming  final        +0.209      0         +0.092    n/a       n/a         46.71%   release_4_2.rst
128  tree-base-synmax    final        n/a         n/a       n/a       n/a       n/a         47.13%   release_4_2.rst
129  tree-base-merge     final        n/a         n/a       n/a       n/a       n/a         46.56%   release_4_2.rst
130  tree-base-recover   final        +0.375      0         +0.079    n/a       n/a         46.47%   release_4_2.rst
131  tree-base-clkonly   final        +0.372      0         +0.086    n/a       n/a         46.48%   release_4_2.rst
132  tree-base-drive2    final        +0.345      0         +0.055    n/a       n/a         46.50%   release_4_2.rst
133  tree-base-final     final        +0.465      0         +0.053    n/a       n/a         46.39%   release_4_2.rst
134  tree-c10-41         final        +0.331 [2]  0         +0.048    n/a       n/a         47.43%   release_4_2.rst
135  tree-c10-g16        final        +0.179 [2]  0         +0.054    n/a       n/a         47.58%   release_4_2.rst
136  tree-c10-nosize     final        +0.136 [2]  0         +0.083    n/a       n/a         47.53%   release_4_2.rst
137  tree-c10-synmax     final        +0.086 [2]  0         +0.075    n/a       n/a         47.10%   release_4_2.rst
138  tree-c10-merge      final        +0.082 [2]  0         +0.076    n/a       n/a         47.20%   release_4_2.rst
139  tree-c10-recover    handoff      n/a         n/a       n/a       n/a       n/a         n/a      release_4_2.rst
140  tree-c10-drive2     final        +0.173 [2]  0         +0.079    n/a       n/a         47.18%   release_4_2.rst
141  tree-c10-slew       final        +0.260 [2]  0         +0.077    n/a       n/a         47.15%   release_4_2.rst
142  tree-c10-axi        final        +0.238 [2]  0         +0.078    n/a       n/a         47.24%   release_4_2.rst
143  tree-c10-margin     final        n/a         n/a       n/a       n/a       n/a         47.25%   release_4_2.rst
144  tree-c10-g14        final        n/a         n/a       n/a       n/a       n/a         47.23%   release_4_2.rst
145  tree-c10-final      final        +0.228 [2]  0         +0.073    n/a       n/a         47.18%   release_4_2.rst
146  tree-f90-41         final        +0.501 [4]  0         +0.079    n/a       n/a         47.29%   release_4_2.rst
147  tree-f90-g16        final        +0.440 [4]  0         +0.063    n/a       n/a         47.18%   release_4_2.rst
148  tree-f90-trunk      final        +0.484 [4]  0         +0.079    n/a       n/a         47.31%   release_4_2.rst
149  tree-f90-synmax     final        +0.496 [4]  0         n/a       n/a       n/a         47.26%   release_4_2.rst
150  tree-f90-merge      final        n/a         n/a       n/a       n/a       n/a         46.96%   release_4_2.rst
151  tree-f90-buf4       handoff      n/a         n/a       n/a       n/a       n/a         n/a      release_4_2.rst
152  tree-f90-clkonly    final        +0.501 [4]  0         +0.051    n/a       n/a         47.27%   release_4_2.rst
153  tree-f90-axi        final        +0.394 [4]  0         n/a       n/a       n/a         47.22%   release_4_2.rst
154  tree-f90-g20        final        +0.355 [4]  0         n/a       n/a       n/a         47.01%   release_4_2.rst
155  tree-f90-place05    final        +0.576 [4]  0         +0.069    n/a       n/a         47.18%   release_4_2.rst
156  tree-f90-final      final        +0.478 [4]  0         +0.072    n/a       n/a         47.01%   release_4_2.rst
157  final-record-base   sign-off     +0.764      0         +0.056    0         0           46.39%   release_4_2.rst
158  final-record-eco    sign-off     +0.321 [1]  0         +0.056    0         0           46.39%   release_4_2.rst
159  final-record-c10    sign-off     +0.401 [2]  0         +0.066    0         0           47.18%   release_4_2.rst
160  final-record-f90    sign-off     +0.479 [3]  0         +0.072    0         0           47.02%   release_4_2.rst
161  final-release-base  sign-off     +0.764      0         +0.056    0         0           46.39%   release_4_2.rst
162  final-release-eco   sign-off     +0.321 [1]  0         +0.056    0         0           46.39%   release_4_2.rst
163  final-release-c10   sign-off     +0.401 [2]  0         +0.066    0         0           47.18%   release_4_2.rst
164  final-release-f90   sign-off     +0.479 [3]  0         +0.072    0         0           47.02%   release_4_2.rst
===  ==================  ===========  ==========  ========  ========  ========  ==========  =======  ==========

[1] At 12.1212 ns, the 82.5 MHz revision. [2] The derivative ``nleq_c10``,
at 12.1212 ns. [3] The speed grade ``nleq_f90`` at 11.1111 ns. [4] The same,
on the hand-off extraction, which equals the sign-off's. Runs 6 to 12 and 16 to 21 are
the sign-off command's figures, with its own extraction. Runs 9 to 12 were
made at commit ddbb239 from a clean checkout, 11 and 12 at the release bars.
Runs 13 to 21 are of release 1.1 (RTL freeze e7ac0fd). Run 13 is the flow's
final report of a trial with ``clk1`` tied low, whose sign-off power check
read 85.4 mW. Runs 14 to 17 were made in the working tree. The overflow
column of runs 16 to 21 counts edges one track over the adjusted capacity,
which the route stage accepts up to eight (route record, section 4). Runs 18
to 21 were made at commit 38c2f51 from a clean checkout, 20 and 21 at the
release bars. Workload power: 118.2 mW in run 11, 87.6 mW in run 16, 87.4 mW
in run 17 and 87.4 mW in run 20 (82.5 MHz: 120.8, 89.1, 88.9 and
88.9 mW).

Runs 22 to 25 are of release 1.2, the routed release 1.1 base with the
functional ECO of ``make patch``. Run 22 was made at 03a02c2 from a clean
checkout and failed electrical (a scan enable net at 0.776 ns), mutants (the
added bench did not build on the flattened RTL) and record; its hold at ff
was +0.0627 ns (``runs/eco.rst``, section 7.3). Run 23 recorded the figures
at a9460c8 in the working tree. Runs 24 and 25 are the release runs at
3c6eb11 from a clean checkout. Workload power: 88.0 mW in runs 23 and 24
(82.5 MHz: 89.5 mW).

Runs 26 and 27 are the release runs of release 1.3 at 6f2a4ab from a clean
checkout, on routed DEFs identical to those of runs 24 and 25. Every figure
of their reports equals that of runs 24 and 25 (workload power 88.0 and
89.5 mW).

Runs 28 to 34 are of release 2.0, a new base on every layer. Runs 28 and
29 are trials 1 and 5 of the ``clk`` tree, the flow's final reports
(``runs/clock_tree.rst``). Run 30 was the first full sign-off of a trial
base in the working tree: all but two checks passed, the frozen check
refused a start without cells and the record check found the new figures
off release 1.3's (86.06 against 88.02 mW). Run 31 recorded the figures of
the base with the spare groups at the code of 57617a7 in the working tree,
and its 82.5 MHz revision read +0.319 ns. Run 32 is the metal-only spare
trial, whose frozen check passed and whose slack and electrical checks
failed, as listed in its record. Runs 33 and 34 are the release runs at
57617a7 from a clean checkout, with figures equal to run 31's. Workload
power: 86.7 mW in runs 31 and 33 (82.5 MHz: 88.1 mW).

Runs 35 to 38 are of release 2.1, the metal-only change of both release
2.0 layouts. Before them, a full sign-off of the 82.5 MHz revision with the
change's first form (a spare inverter in each wrapper) failed its
electrical check on 14 pins over the slew limit and was stopped before its
decks; it is recorded in ``runs/eco.rst``, section 9.2, and has no row.
Runs 35 and 36 are the working-tree sign-off of both layouts at the code of
b2239f5: all checks passed but the record, which found 1,054 excepted
endpoints against release 2.0's 1,062, since the eight ``scan_seen``
registers are no longer held constant in function. The figures were then
recorded. Runs 37 and 38 are the release runs at b2239f5 from a clean
checkout, with figures equal to runs 35 and 36. The hold figure (+0.0597 ns,
2 ps below release 2.0's) is on the same path as release 2.0's worst.

Runs 39 to 44 are of the derivative ``nleq_c10`` (``CUBIC_TERMS`` = 10, ten
macros, 82.5 MHz), made in the working tree. Runs 39 and 40 placed the
netlists of the usual and of high synthesis effort with no sizing, and run
41 sized the second at placement. Run 42 took run 41 to GDS and through a
whole sign-off: every check passed but the record, which had no row for the
part (workload power 110.6 mW). Its hold column is the sign-off's; the
flow's final report read +0.064 ns. Run 43 is the first full pass after the
review's fixes (outline of 63 strap pitches, capture registers at the
macros), and run 44 its sign-off with ``--record``, which gave SIGNOFF PASS
(workload power 110.6 mW, IR drop 0.034%).

Run 45 is ``make c10-signoff`` from a clean checkout of 45bd5c7 with an empty
build folder: the routed DEF equal to run 43's byte for byte, every own
check of the derivative, and SIGNOFF PASS with 30 checks, the die area goal
and the record among them. Runs 46 and 47 are ``make signoff`` from a clean
checkout of a46eb4d, whose ``rtl/`` takes ``CUBIC_TERMS`` from the
derivative's macro: both release 2.0 layouts rebuilt byte for byte, and both
release 2.1 layouts signed off (not at the release bars) with the figures
of runs 37 and 38.

Runs 48 to 54 are of release 3.0, from clean checkouts with an empty build
folder. Run 48, at commit 9c2cf59, ran the three sign-off runs of ``make
signoff`` side by side; they took all of the machine's memory and the 82.5
MHz revision's run was killed, so it has no figures. Runs 49 to 51 are the
sign-off runs of ``make signoff`` at commit 7f74197, two at a time, and runs
52 to 54 the release runs on the same build. Every figure equals that of
runs 37 and 38 (``nleq``) and run 45 (``nleq_c10``).

Runs 79 to 86 are of release 4.0, from a clean checkout of 8d23b1d with an
empty build folder: runs 79 to 82 are the sign-off runs of ``make
signoff``, run 80 made again by ``make signoff-eco`` after the first broke
on a full disk, and runs 83 to 86 the release runs on the same build
(run records, release, section 1). The three released layouts are release
3.1's byte for byte and their figures equal runs 58 to 60; the speed
grade's equal run 78.

Runs 103 to 112 are of release 4.1, in the working tree: the four layouts
of the mended RTL (RTL freeze 03fea1f), every database laid out again from
``rtl/`` (run records, burst tail). Run 103 passed every check but
``record``. Runs 104 and 106 stopped after the derivative's slew miss on one
kernel bank's data pin, and their slack was not kept; run 108 is a layout
trial timed by the flow alone; runs 105 and 110 ran only the mutant check.
Runs 107, 109, 111 and 112 passed with ``--record`` and wrote the rows of
``runs/signoff.csv``. Utilization is the sign-off's figure.

Runs 113 to 120 are the build of record of release 4.1, from a clean
checkout of f66af1c with an empty build folder: runs 113 to 116 are the
sign-off runs of its ``make signoff`` (79.3 minutes), runs 117 to 120 the
release runs on the same build. The DEFs and every figure equal those of
runs 107 to 112. Runs 113 to 118 and 120 passed; run 119 failed the
control mutants alone (13 of 20 by the locked testbench, run records,
burst tail, section 4).

Runs 87 to 94 are one uninterrupted build of release 4.0's layouts from a
clean checkout of fad9e78 with an empty build folder, the commit that adds
the routed utilization and macro place checks and the short README and
review: runs 87 to 90 are the sign-off runs of ``make signoff``, runs 91 to
94 the release runs on the same build (run records, release, section 1.1).
All six routed DEFs are those of runs 79 to 86 byte for byte, and every
figure equals theirs. The utilization of runs 87 to 94 is the floorplan
check's routed figure, which for ``nleq_c10`` reads 47.22%.

Runs 95 to 102 repeat them from a clean checkout of e550b90 with an empty
build folder, since fad9e78 still quoted the old utilization figures in the
Specification, section 14.3. Runs 95 to 98 are the sign-off runs of its
``make signoff`` (79.9 minutes), runs 99 to 102 the release runs
(50.2 minutes). The DEFs and every figure equal those of runs 87 to 94.

Runs 157 to 160 are the sign-off runs of ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of a55ba26 with an empty
build folder (86.5 minutes), which wrote ``runs/signoff.csv``. Their DEFs
equal those of runs 133, 145 and 156, and the ECO round of run 158 resized
one cell. Runs 161 to 164 are the release runs on the same build (54.7
minutes), with that record in place; every figure but the simulation time
equals runs 157 to 160.

Runs 121 to 156 are the clock tree and area trials of release 4.2 (run
records, release 4.2, section 3), made in scratch folders of the working
tree at 8 threads, the later ones from an earlier trial's placement. Their
figures are the flow's final reports; runs 139 and 151 left only hand-off
figures, and the overflow and router columns were not read.

Runs 61 to 78 are the speed grade's (run records, speed grade). Runs 61 to
72, 75 and 76 were made in scratch folders of the working tree, 73, 74, 77
and 78 in its build folder. Runs 62 to 70 time the routed layout on
the layout tool's own extraction, and their hold column is left out where
only the flow's timing was read. Run 74 passed every check but ``record``,
which had no row yet; run 78, with ``--record``, wrote the rows.

Runs 55 to 60 are of release 3.1, from a clean checkout of 4951db2 with an
empty build folder: runs 55 to 57 are the sign-off runs of ``make signoff``,
runs 58 to 60 the release runs on the same build. The layouts are release
3.0's byte for byte and every figure equals runs 52 to 54. The hand-off
views of this release were written from a new extraction and compared
with these runs' own parasitics (run records, hand-off, section 9).
