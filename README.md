# Sheepberry-NLEQ

Sheepberry-NLEQ (`nleq`) is a multi-channel third-order Volterra equalizer for
16APSK and 32APSK bursts in a satellite hub receiver, hardened flat in sky130
(`sky130_fd_sc_hd`) with eight SRAM macros. It takes symbol-spaced bursts of
10-bit I/Q on a valid/ready link, equalizes them with five linear and six
cubic complex taps adapted by a sign-power LMS on pilots and decisions, keeps
one coefficient set per terminal in SRAM, and sends 12-bit I/Q with the same
tags at one symbol every two core cycles. Release 3.0 adds the derivative
`nleq_c10`, the same RTL with ten cubic taps and ten SRAM macros, at 82.5 MHz.
Release 3.1 keeps all three layouts and writes their hand-off views again
from an extraction that gives the sign-off's own parasitics. Release 4.0
adds the speed grade `nleq_f90`, the 6-term block at 90 MHz on the
stepping's outline, pins and met5 grid.

![Routed layout of the release 2.1 base, drawn by `make doc-image`: spare groups marked by yellow squares, the SRAM port 1 clock cells by cyan dots, and the 12 nets of the metal-only change in white](doc/images/nleq_layout.png)


## Releases

| Release | Commit | Content |
|---|---|---|
| 1.0 | ddbb239 | 79.5 MHz base and 82.5 MHz revision signed off; workload power 118.2 mW (base) and 120.8 mW (82.5 MHz) |
| 1.1 | 38c2f51 | Power recovery: SRAM ports and rarely loaded registers clocked only when used (RTL freeze e7ac0fd); 87.4 mW and 88.9 mW |
| 1.2 | 3c6eb11 | Every SRAM macro rests deselected (RTL freeze 93c71fd), made as a functional ECO on the routed release 1.1 base; 88.0 mW and 89.5 mW |
| 1.3 | 6f2a4ab | Hand-off views completed (models of func and shift at every corner, abstract LEF with met5 open to the chip's grid); layouts of release 1.2 |
| 2.0 | 57617a7 | New base layout on every layer, on release 1.3's outline, pins, macro places and met5 straps: RTL of record in `rtl/` (freeze c1dec1c), SRAM port 1 on its own gate outside the tree's balancing, macros held deselected through scan test, 74 spare groups; 82.5 MHz revision made again by one ECO round; 86.7 mW and 88.1 mW |
| 2.1 | b2239f5 | Macros held deselected after a scan test until a core reset is clocked, in any exit order (RTL freeze 393333f), made as a metal-only change of both release 2.0 databases; base masks, pins, outline, macros and grid unchanged; 86.7 mW and 88.1 mW |
| 3.0 | 7f74197 | Both release 2.1 layouts unchanged, plus the derivative `nleq_c10` (`CUBIC_TERMS` = 10, ten SRAM macros, 82.5 MHz, RTL freeze e7b4d69) with its hand-off views and integration notes (section 10); 86.7 mW, 88.1 mW and 110.6 mW |
| 3.1 | 4951db2 | All three release 3.0 layouts byte for byte; SPEF, timing models and stand-alone SDC of all three written again from a hand-off extraction equal to the sign-off's, SDC readable with any one corner's library; 86.7 mW, 88.1 mW and 110.6 mW |
| 4.0 | 8d23b1d | All three release 3.1 layouts byte for byte, plus the speed grade `nleq_f90` at 90 MHz on the stepping's outline (RTL unchanged, clock gates copied for every 24 registers, routed layout timed on the sign-off's parasitics) with its hand-off views and integration notes (section 11); 86.7 mW, 88.1 mW, 110.6 mW and 94.0 mW |

Each release is built from its own commit: `git checkout COMMIT`, an empty
`build` folder, then `make signoff` and `make release-runs`, as that
commit's README describes. Release 1.3's routed DEFs are those of release
1.2 (base SHA-256 beginning 2f1de500), which its `make signoff` rebuilds
from the release 1.1 RTL and the patch of release 1.2. Release 2.0 is built
from commit 57617a7 in the same way. Release 2.1's `make signoff` also
rebuilds both release 2.0 layouts, from a copy of `rtl/` with the change
taken back (`eco/rtl_2_0.patch`), and checks them byte for byte against
release 2.0's routed DEFs (SHA-256 beginning fb0aa5cb and 7689c370, listed
in `runs/layout_release_2_0.sha256`) before it makes the change. Release
3.0's `make signoff` does the same for release 2.1 and builds the derivative
beside it. Release 3.1's does the same as release 3.0's, and its hand-off
manifests check every layout file against release 3.0's
(`runs/handoff_release_3_0.sha256`). Release 4.0's does the same as
release 3.1's and builds, checks and signs off the speed grade beside the
three released databases.

## Targets and results

Release 2.1 figures come from its release runs at commit b2239f5 from a
clean checkout with an empty build folder (runs 37 and 38 in
`runs/runs.rst`): `signoff run signoff/nleq.toml --release` on the 79.5 MHz
base and `signoff run signoff/nleq_eco.toml --release` on the 82.5 MHz
revision, each the release 2.0 layout with the metal-only change, on the
build that `make signoff` made. The release runs of the same two layouts
in releases 3.0 (runs 52 and 53) and 3.1 (runs 58 and 59) gave the same
figures. Release 2.0 figures are
those of its release runs (runs 33 and 34). Clock tree figures are the flow's final
report of the base and `make clock-tree-count`. The speed grade's column
gives release 4.0's figures for `nleq_f90` at 90 MHz: the sign-off's from
its release run (run 86) on the build that `make signoff` made from a clean
checkout of 8d23b1d, and the project's own from the checks of that build.

| Target | Specification | Release 2.0 | Release 2.1 | Speed grade `nleq_f90` (4.0) | Source |
|---|---|---|---|---|---|
| Main clock, base | 79.5 MHz (12.5786 ns) at ss_100C_1v60, 5% OCV | setup +0.738 ns, hold +0.062 ns (ff_n40C_1v95) | setup +0.738 ns, hold +0.060 ns (ff_n40C_1v95) | 90.0 MHz (11.1111 ns): setup +0.482 ns, hold +0.081 ns (ff_n40C_1v95), run 86 | sign-off, base |
| Main clock, late change | 82.5 MHz (12.1212 ns) | setup +0.319 ns | setup +0.319 ns | n/a | sign-off, `nleq_eco` |
| Scan test hold | no select from the first shift cycle until a core reset is clocked, in every exit order | held until `test_mode` fell; an exit order was required | no select in the bench's 12 exits, in the netlists' 6 orders from random and unknown chains, and none in load and unload | no select in the bench's 12 exits and the netlist's 6 orders (`make f90-checks`) | `make macro-rest`, `make check-scan` |
| Metal-only change | base layers, pins and outline of release 2.0 kept | n/a | 0 cells added, removed, resized or moved; 12 nets changed, 16 rerouted | n/a | sign-off frozen, `make scan-hold` |
| Mask change list | only metal and via layers differ from release 2.0 | n/a | met1 to met4, via to via3, and mcon at the rerouted pins; 43 of 51 layers equal, li1 and every base layer among them | n/a | `make scan-hold-masks` |
| ECO budget | at most 1,500 instances, moves up to 20 um | 2 resized, 0 added, 0 moved | unchanged (release 2.0's round) | no ECO: no check failed | `make eco`, round 1 |
| Workload power, base | at most 87.0 mW at 79.5 MHz (release 2.0 target; 95.0 mW in the specification) | 86.7 mW | 86.7 mW | 94.0 mW at 90 MHz against the locked 100.0 mW, run 86 | sign-off power |
| Workload power, 82.5 MHz | under 89.5 mW (96.8 mW in the specification) | 88.1 mW | 88.1 mW | n/a | sign-off power, `nleq_eco` |
| `clk` trunk buffers | at most 180 | 141 (1.85 mW) | 141 | 114, with 224 `clk` gates (`make f90-clock-tree-count`) | `make clock-tree-count` |
| Mean `clk` arrival at the registers | at most 3.15 ns at ss_100C_1v60 | 3.164 ns, missed by 14 ps (flow's extraction) | 3.163 ns on the flow's extraction; 3.235 ns on the sign-off's, missed by 85 ps | 2.730 ns on the sign-off's extraction, run 86; the flow 2.729 ns | flow's final clock report; sign-off clocks (release 3.1) |
| Scan chains | `clk` chains within one flop, spare flops in none | 581 to 580 (354 on `axi_clk`) | unchanged | 581 to 580 (354 on `axi_clk`) | floorplan check |
| Spare cells | 1 to 2% of logic cells, every cell within 200 um | 666 cells in 74 groups, worst 178.2 um | no logic spare used; 12 inputs tied to six groups' ties; every kind left within 178.2 um | 666 cells in 74 groups, 1.16%, worst 178.5 um, none used | `make check-spares` |
| Throughput | one symbol per two cycles (figure at most 200) | 200 | 200 | 200 | testbench workload run |
| Size | about 38,000 cells | 36,104 synthesized | 36,093 synthesized (`rtl/`); layouts keep release 2.0's cells | 40,501 synthesized at 90 MHz (sizing at placement) | sign-off size |
| Outline, pins, macro places and met5 grid | release 1.3's | unchanged | unchanged (frozen check against release 2.0; chip grid covers all 228 pins of two copies) | the stepping's (frozen check against release 2.0's base; abstract pins and met5 equal); 47.2% utilization against 45% | sign-off frozen, `make handoff-grid` |
| Routing layers | signals on met1 to met4 | met1 to met4 | met1 to met4 | met1 to met4 | sign-off routing |
| Hand-off models | every port within 10 ps at a two-copy top | 7.7 ps | 7.7 ps (`out_*` setup, func, ss_100C_1v60); release 3.1 views 8.7 ps, on the hand-off SPEF and on the sign-off's | 7.1 ps, on the hand-off SPEF and on the sign-off's | `make handoff-top`, `make handoff-signoff` |
| Static IR drop | 3% per rail, 6 mW per SRAM | 0.034% base, 0.035% at 82.5 MHz | 0.034% base, 0.034% at 82.5 MHz | 0.035% | sign-off ir |
| DRC, LVS, antennas | clean | clean | clean | clean | sign-off decks and routing |
| Adaptation loop | at most 8 cycles, symbol n first used by n+4 | 7 | 7 | 7 on every run of the bench | `make loop-length` |
| Flow against sign-off | speed grade: slack within 20 ps, mean `clk` within 10 ps | n/a | n/a | 3.4 ps (hold, ss_100C_1v60), 1.2 ps (mean `clk`) | `make handoff-signoff` |

The workload power is that of the testbench's workload run (4,833 symbols
in 24 bursts) on the routed netlist with extracted parasitics at
tt_025C_1v80, with 6 mW added for each SRAM. Its breakdown and the clock
tree figures at every corner are in `runs/power.rst`, section 7.

## Status

Release 4.0 is signed off on all four databases. From a clean checkout of
commit 8d23b1d with an empty build folder, `make signoff` rebuilt both
release 2.0 layouts byte for byte, made release 2.1's metal-only change on
each and built the derivative, all three routed DEFs byte-identical to
release 3.1's (SHA-256 beginning 28eb3fbf, 2d17dbc7 and e514d461), and
built the speed grade, whose routed DEF is that of run 77 byte for byte
(a91b10ea). It ran every own check and case of the four, wrote and read
back their hand-off views, compared the speed grade's abstract with the
stepping's and ran the loop monitor on every bench run. Of the four
sign-off runs, `nleq_c10`, `nleq_f90` and `nleq` passed (runs 81, 82 and
79); the 82.5 MHz revision's run stopped in its DRC and LVS steps when the
machine's disk filled (errno 28), and `make signoff` ended there after 84
minutes. That run was made again by `make signoff-eco` on the same build
and passed (run 80, 24 minutes), and the steps after the sign-off runs were
run by their own targets (`make handoff-signoff handoff-signoff-cases
power-breakdown power-breakdown-cases clock-tree-count c10-clock-tree-count
f90-clock-tree-count f90-clock-tree-power`, 4.3 minutes): the views of all
four against the sign-off's own extraction, and the speed grade's flow
figures within 3.4 ps of the sign-off's. `make release-runs` (52
minutes) then gave SIGNOFF PASS on `nleq`, `nleq_eco`, `nleq_c10` and
`nleq_f90` at the release bars, with nothing in `signoff/pending` (runs 83
to 86, `runs/release.rst`, section 1). The checks added after the review of
the gate copies (`scripts/clock_gate_enables.py` and
`scripts/clock_tree_limits.py` with their cases, commit 37b33e9, which
`make f90-check-gate-enables` and `make f90-clock-tree-limits` run) passed
on the same build's outputs.

Release 3.1 still builds from its own commit: at 4951db2 from a clean
checkout, `make layout`, then `make eco scan-hold c10-layout
check-layout-identity` gave all five routed DEFs of its release chain
byte-identical to the released ones (fb0aa5cb, 7689c370, 28eb3fbf, 2d17dbc7
and e514d461) in 7.3 minutes; its own checks and sign-off runs were not
repeated, since runs 79 to 86 signed off the same DEFs.

The history of release 3.1's sign-off is in its section below.

`nleq`'s two layouts are release 2.0's with the metal-only change, and
their frozen check holds base layers, pins, pin order, outline, met5 and
via4 to that revision's release 2.0 DEF; their equivalence check proves them
equal to the synthesis of `rtl/` at `CUBIC_TERMS` = 6. The project's own
checks pass on the same build: the byte-for-byte check of both release 2.0
rebuilds, the floorplan check, the grid and mask change list of each
revision against release 2.0, the spare check of both layouts, the netlist
scan simulation of both (load, unload and six exit orders), the four-state
reset check from power-up with `test_mode` low and high on the RTL and both
netlists, the rest bench in function, scan test (twelve exits) and reset
bypass, the read capture against the macro's output hold, the timing ECO's
change count and grid, the hand-off constraints with their port budgets and
reference registers, the hand-off files against release 3.0's, the models
read back at a two-copy top, the chip's met5 grid over two copies, the
hand-off parasitics, clock arrivals and read-back against the sign-off's
extraction, and the power breakdown; and the derivative's own checks listed
below. Each
is seen to fail on a bad input in `tests/cases/` or, for the floorplan
check's items and the tree count, in the run records. CI (`.ci/run` from a
fresh clone of commit 8d23b1d with empty build and home folders) passed its
8 steps, the locked testbench at `CUBIC_TERMS` 10 and at the speed grade's
clock and the loop monitor among them, in 7.1 minutes, and from a fresh
clone of commit 58e447c, with the checks added after the release, in 5.6
minutes.

The RTL of record is `rtl/`; 393333f is the RTL freeze of release 2.1 and
c1dec1c that of release 2.0 (Specification, section 12). The change was
reviewed before the layouts were signed off: ten findings, the serious one
already met by the metal-only change, all closed (`doc/design_review.rst`,
section 6).

Open items and known weaknesses:

- The mean `clk` arrival of the released `nleq` tree misses its 3.15 ns
  target by 85 ps on the sign-off's extraction (3.235 ns at ss_100C_1v60,
  both revisions). The target was set and judged on the flow's own
  extraction, on which the same tree reads 3.163 ns, 13 ps over, as in
  release 2.0 (`runs/clock_tree.rst`). The miss grew because that
  extraction had no via resistance and gave the clock wires about half the
  sign-off's resistance (run records, hand-off, section 9). The tree is
  release 2.0's, and no released layout was changed for it. Its depth is
  set by the gated branches behind the big register gates; the speed grade
  copies those gates for every 24 registers and reads 2.730 ns (run records,
  speed grade, section 3).
- Capture cycles after a core reset pulse in a scan test, before the next
  shift, are not held (Specification, section 8.3): holding them would
  keep a power-up 1 of `scan_seen` past the first reset (design review,
  W2). A reset asserted and released with the clocks stopped leaves the
  banks held until a core reset is clocked; the integration notes, section
  5, give the rule. No ATPG was run, so the scan coverage of the select
  logic rests on a trace of the netlist and the simulations above.
- The equivalence and rtl checks hold `scan_en` and `test_mode` low, so
  only the simulations see the set of `scan_seen`; a netlist that loses it
  was proved equivalent in the review and is refused by the netlist scan
  check's case. The netlist simulations use unit delay, and their benches
  run `axi_clk` at the `clk` rate.
- The first form of the metal-only change, a spare inverter in each
  wrapper, broke the slew limit over 65 to 177 um of wire and was dropped;
  no logic spare is used. The release 2.0 spare trial (a spare at the full
  reach) missed setup and is kept as a record only, outside `make signoff`.
- The sign-off's mutant check builds its benches on a flattened RTL, so the
  added bench runs only in `make signoff`, where its cases refuse every
  mutant listed, `scan_seen & rst_n` inverted among them.
- The macro's output hold after the rising edge is taken as 1 ns from the
  kit's Verilog model. SRAM paths and energies rest on typical-only views,
  so they are estimates.
- The hand-off models leave `scan_en` and `test_mode` untimed, no mode checks
  hold or removal on the resets, and the shift models' reset checks are
  exact for the worst register of each reset only. The chip's met5 straps
  were checked as shapes over two copies; no top was routed or run through
  DRC.
- The released layouts' stages and timing ECO rounds still time on the
  routing stage's own extraction. On the three released databases it reads
  setup 0.26 to 0.30 ns below the sign-off, hold 9 to 35 ps above it (29 to
  35 ps at ff_n40C_1v95) and the mean `clk` arrival 57 to 124 ps early (run
  records, hand-off, section 9.4). The speed grade times its routed layout
  on the hand-off extraction and agrees with the sign-off within 3.4 ps; its
  stages before routing still time on estimates. The hand-off extraction runs in OpenROAD, because the
  layout tool's own extractor differs from the sign-off's by up to 19% in
  port net capacitance even with the same settings (`tools/README.rst`).
- Static IR drop assumes the block fed over all 57 met5 pin shapes of each
  rail. The RTL comparison rests on random cycles for 618 points of the
  kernel accumulator. The reference model was run at `CUBIC_TERMS` = 6 only.
- The locked planned size is 76,000 cells, twice the "about 38,000 cells" of
  the requirements; the design has 36,093 synthesized cells, and the speed
  grade 40,501 at 90 MHz.
- The speed grade's utilization is 47.2% against the specification's 45%,
  on the stepping's outline, which it must keep; sizing at placement added
  the cells. No RTL was changed for it, so its eighth loop cycle is unused,
  and no case shows a correct eight-cycle loop passing both the loop
  monitor and the testbench. The loop monitor ties the written data to the
  symbol only through coefficient 0's term, and a lost update is left to
  the testbench (design review, section 10, F3).
- The speed grade's stages before routing, its repairs at the tree and at
  global routing among them, time on estimated parasitics; only the routed
  layout is timed on the sign-off's extraction. Its clock gate copies were
  reviewed after the rest of the speed grade (design review, section
  10.1), and the checks that review asked for came after the release
  build had started; they were run on its outputs, not in its `make
  signoff`.
- The constraints set no slew limit on clock paths, so the project has no
  clock slew check of its own on any part; every clock pin is held to the
  0.75 ns limit of every net by the sign-off's electrical check. The speed
  grade's gate clock pins reach 0.396 ns at ss_100C_1v60, against 0.203 ns
  at its registers (design review, F23).
- The release build's `make signoff` stopped at the 82.5 MHz revision's
  sign-off run, which a full disk had broken; that run and the steps after
  it were made by their own targets on the same build (Status).

Tools are named and their versions given in `tools/README.rst`.

## Derivative nleq_c10

`nleq_c10` is the same RTL at `CUBIC_TERMS` = 10: five linear and ten cubic
taps, 16 words a terminal in eight kernel banks, ten SRAM macros, signed off
at 82.5 MHz (12.1212 ns) as one database (Specification, section 13). Its
design description `designs/nleq_c10.json` defines `NLEQ_CUBIC_TERMS` as 10,
from which `rtl/nleq.sv` takes the parameter's default; no RTL file is
copied and no bench overrides a parameter. Its sign-off configuration is
`signoff/nleq_c10.toml` with the locked limits `signoff/nleq_c10.limits.toml`,
which hold the frozen outline as a die area goal. The layout flow is
`nleq`'s with `flow/nleq_c10.tcl` read over `flow/settings.tcl`: high
synthesis effort, ten macros, a core of whole met5 strap pitches, sizing at
placement, read capture registers at their macros, and spare groups kept
off the core's side edges. Its RTL freeze is commit e7b4d69 with a die of
3,432.98 x 1,735.36 um (Specification, section 13.9).

It is part of releases 3.0 and 3.1. `make signoff` builds it with release
2.1's layouts, runs its own checks and cases, extracts it for the hand-off,
writes its hand-off views into `build/handoff/c10`, reads them back at a
two-copy top, draws the chip's met5 grid over them, signs it off and
compares the views with the sign-off's extraction; `make c10-signoff` does
the same for the derivative alone but for that last comparison. The integration notes, section 10, say what differs
for the chip.

![Routed layout of nleq_c10, run 43, drawn by `make c10-image`: spare groups marked by yellow squares, the SRAM port 1 clock cells by cyan dots](doc/images/nleq_c10_layout.png)

Figures are those of run 60, the release run `signoff run
signoff/nleq_c10.toml --release` on the build that `make signoff` made from
a clean checkout of commit 4951db2 (`runs/release.rst`, section 2), and the
project's own reports of that build, whose routed DEF equals run 43's byte
for byte (SHA-256 beginning e514d461). Run 54 of release 3.0 gave the same.

| Target | Specification | nleq_c10, run 60 | Source |
|---|---|---|---|
| Main clock | 82.5 MHz (12.1212 ns) at ss_100C_1v60, 5% OCV | setup +0.524 ns, hold +0.048 ns (ff_n40C_1v95) | sign-off |
| Placed timing | within 5% of 12.1212 ns | +0.629 ns after sizing at placement; -1.710 ns unsized | run records, runs 40 and 41 |
| Throughput | figure at most 200 | 200 | testbench workload run at 10 |
| Size | about 46,000 cells, at most 92,000 | 46,683 at the first synthesis, 44,543 in the layout's netlist | sizing record, sign-off size |
| Outline | 2:1 at 45% utilization, fixed at freeze; die at most 5,957,457 um2 | 3,432.98 x 1,735.36 um (5,957,456 um2), 47.2% at sign-off | sign-off placement, goals |
| Workload power | no goal | 110.6 mW (61.8 mW of it the SRAMs) | sign-off power |
| Static IR drop | 3% per rail, 6 mW per SRAM | 0.034% | sign-off ir |
| Kernel bank paths | set by the longest capture-to-coefficient route | read 50 to 99 um, 4.78 ns or more; load up to 2,183 um, 6.91 ns or more routed | `make c10-capture-routes` |
| Scan chains | eight, `clk` chains within one flop, no spare flop | 693 and 692 on `clk`, 354 on `axi_clk` | floorplan check |
| Scan test exit | no select until a core reset is clocked, in every exit order | none in the netlist's 6 orders; a lost `scan_seen` set refused | `make c10-check-scan`, its cases |
| Spare cells | 1 to 2% of logic cells, every cell within 200 um | 810 in 90 groups, 1.19%, worst 179.0 um | `make c10-check-spares` |
| `clk` tree | none stated | 165 trunk and 455 leaf buffers (6.35 mW); mean arrival 3.640 ns (sign-off) and 3.639 ns (hand-off views) at ss_100C_1v60, 3.516 ns on the flow's own extraction | `make c10-clock-tree-count`, sign-off clocks, extraction clock report |
| Hand-off models | every port within 10 ps at a two-copy top | 7.6 ps (`s_axi_*` outputs, setup, func, ss_100C_1v60), on the hand-off SPEF and on the sign-off's | `make c10-handoff-top`, `make handoff-signoff` |
| Chip met5 grid | straps of the notes on every met5 pin, R0 and mirrored | 252 of 252 pins of two copies at 1.6 and 12 um | `make c10-handoff-grid` |
| DRC, LVS, antennas | clean | clean | sign-off |

The hand-off views carry the sign-off's parasitics, so the integration
notes, section 10.3, give the chip the mean arrivals that the sign-off
measures, and no margin. The flow's own extraction put the same registers
0.124 ns earlier (run records, hand-off, section 9). The worst hold, +0.048 ns, is a scan chain link inside the block behind a
clock gate, not a port path, so no model carries it.

The hand-off of the derivative was reviewed before the release runs
(design review, section 8): eight findings, none serious, all closed. The
hand-off check now also compares every port delay of the stand-alone SDC
with the budgets of the integration notes, and the read-back top places
its second copy mirrored.

Open on the derivative:

- The adder of the multiply-accumulate stage has five levels at 10 where
  the plan expected four. It is the worst path at every stage; sizing at
  placement was needed for the placed timing to come within 5%.
- Hold at ff_n40C_1v95 is +0.048 ns on the scan link above.
- SRAM views are typical only, as for `nleq`.

The sign-off's mutant check leaves seven mutants alive on release 2.1 and
eight on the derivative, because its benches see only the ports. The
survivor bench (`make survivor-tests survivor-cases`, in `make signoff`)
kills each: 93 (responses reloaded while idle) by the response hold of the
interface notes, section 1.4; 95 (the AXI4-Lite early reset taken from the
synchronizer in test mode) by a capture one shift edge after `axi_rst_n`
rises (Specification, section 8.3); 16, 17 on the derivative (a slicer
table entry clocked through the whole computation), by the table edge check
(section 4.3); 94 and 99 (second-cycle loop gates open without the slot
enable) by the loop gate check in scan capture (section 2.2); 12 and 91
(port 1 of a macro never clocked, or clocked in every cycle) by the macro
edge check (sections 5.4 and 8.1); and the derivative's 110
(`read_pending` stuck at 1) by the read capture clock check (section 8.1).
Mutants 94, 95 and 99 change nothing from a clocked core reset on, and only
a scan capture reaches them.

## Speed grade nleq_f90

`nleq_f90` is the 6-term block at 90.0 MHz (11.1111 ns), for carrier plans
of 45 Msymbol/s per carrier group (Specification, section 14). It keeps the
function cycle for cycle, the ports, clocks, modes and resets, and the
outline, pins, pin order and met5 grid of the 79.5 MHz stepping, so it takes
the same place on the chip. Its description `designs/nleq_f90.json` has no
define: `rtl/` is that of release 3.1, and its RTL freeze is declared in
commit 29ce988. Its sign-off configuration is `signoff/nleq_f90.toml` with
the locked limits `signoff/nleq_f90.limits.toml`; a `[frozen]` table holds
its die, core, pins, pin order and met5 wires to release 2.0's routed base.
The layout flow is `nleq`'s with `flow/nleq_f90.tcl` read over
`flow/settings.tcl` and the variables of `flow/nleq_f90.mk`:

- sizing at placement, which took the placed worst slack at 90 MHz from
  -0.999 ns to +0.656 ns, so no stage boundary or arithmetic was changed
  and the eighth loop cycle stays free (run records, speed grade, sections
  1 and 2);
- a clock tree of clock cells of drive 8 and 16 only, with each clock gate
  copied for every group of at most 24 registers and placed at the group's
  centre, which took the mean `clk` arrival from 3.350 to 2.729 ns (section
  3);
- the routed layout extracted by `flow/extract.tcl` and timed on it, with
  the parasitics read before the constraints, so that the flow's setup,
  hold and mean clock agree with the sign-off's within 3.4 ps (section 4).

`make signoff` builds it beside the three released databases, runs every
own check of the base on it with their cases, writes and reads back its
hand-off views, compares its abstract with the stepping's, signs it off and
compares its views and flow figures with the sign-off's; `make
f90-own-checks` runs its checks alone. The integration notes, section 11,
say what differs for the chip, and the design review, section 10, reviews
it.

![Routed layout of nleq_f90, run 77, drawn by `make f90-image`: spare groups marked by yellow squares, the SRAM port 1 clock cells by cyan dots](doc/images/nleq_f90_layout.png)

Open on the speed grade: the utilization of 47.2% over the specification's
45% on the outline it must keep, the loop monitor's limits, and the
estimates before routing, all listed under Status.

## Release 4.0

Release 4.0 is commit 8d23b1d. It keeps the three layouts of release 3.1
byte for byte and their hand-off views, and adds the speed grade
`nleq_f90` with its layout, own checks, hand-off views, sign-off and
integration notes. The speed grade was reviewed before its RTL freeze
(design review, section 10, fifteen findings, S1 and S2 of the plan's
review among them) and its clock gate copies after it (F16 to F25). The
commits after 8d23b1d add the checks that the second review asked for, a
trace of every clock gate's test enable against the synthesis and a check
of the tree's limits, with their cases and a stricter case of the flow
agreement (37b33e9), the review itself (e1b3856), and records; they change
no layout, and the checks passed on the release build's outputs.

| Item | Release 3.1 | Release 4.0 |
|---|---|---|
| Databases | `nleq`, `nleq_eco`, `nleq_c10` | the same, byte for byte, plus `nleq_f90` at 90 MHz |
| RTL | `rtl/`, freeze 393333f (`nleq`) and e7b4d69 (`nleq_c10`) | unchanged; the speed grade's freeze is `rtl/` of release 3.1 (commit 29ce988) |
| Flow | layout tool's extraction after routing | unchanged for the released parts; the speed grade's routed layout timed on the hand-off extraction, its tree with clock gates copied per 24 registers, each selected from its own settings |
| Checks | | every own check on `nleq_f90`, the abstract against the stepping's, the loop length on every bench run of all three descriptions, the speed grade's flow figures judged against the sign-off's |
| CI | 6 steps | 8 steps: also the locked testbench at 90 MHz and the loop monitor |
| Integration notes | sections 1 to 10 | section 11 for the speed grade |

## Release 3.1

Release 3.1 is commit 4951db2. It keeps the three layouts of release 3.0
byte for byte and writes their SPEF files, timing models and stand-alone
SDC files again from a hand-off extraction that gives the sign-off's own
parasitics. Release 3.0's views carried the routing stage's extraction,
which had no via resistance, since the kit's technology LEF gives none, and
came from the layout tool's own extractor; against the sign-off they had
about half the resistance on the clock wires, clock arrivals up to 124 ps
early, and port slacks up to 0.234 ns away from the block as signed off
(optimistic by up to 0.205 ns in setup and 0.227 ns in hold, design review,
Z2). `flow/extract.tcl` now
extracts each final DEF in OpenROAD with the kit's contact resistances, one
corner a session, and writes the sign-off's SPEF line for line but for the
date (run records, hand-off, section 9). The hand-off was reviewed before
the release runs (design review, section 9): nine findings, none serious,
all closed, six of them with a new case.

Release 3.1 is signed off on all three databases. From a clean checkout of
commit 4951db2 with an empty build folder, `make signoff` (103 minutes)
rebuilt both release 2.0 layouts byte for byte, made release 2.1's
metal-only change on each and built the derivative, all three routed DEFs
byte-identical to release 3.0's (SHA-256 beginning 28eb3fbf, 2d17dbc7 and
e514d461). It ran every own check and case of the three, extracted each
final DEF for the hand-off, wrote the views of all three from that
extraction and read them back, passed the three sign-off runs (runs 55 to
57), and then compared the views with the sign-off's own extraction: every
clock and port net equal (the SPEF files equal line for line but for their
date), mean clock arrivals within 1.1 ps of the sign-off's, and the
two-copy read-back with each block on the sign-off's SPEF within 8.7 ps at
every port group, mode and corner. `make release-runs` (50 minutes) then
gave SIGNOFF PASS on `nleq`, `nleq_eco` and `nleq_c10` at the release
bars, with nothing in `signoff/pending` (runs 58 to 60, `runs/release.rst`,
section 2). Release 3.0 still builds from its own commit: at 7f74197 from a
clean checkout, its layouts came out byte-identical and every own check and
case of its `make signoff` passed (32 minutes); its sign-off runs were not
repeated, since runs 55 to 60 signed off the same three DEFs.

| Item | Release 3.0 | Release 3.1 |
|---|---|---|
| Layouts | three databases | the same, byte for byte |
| Hand-off parasitics | routing stage's extraction | `flow/extract.tcl`: each final DEF with the kit's contact resistances (`flow/settings.tcl`), equal to the sign-off's |
| Timing models | written on the routing stage's parasitics | written on the hand-off extraction, one corner a session, 5% derate on every arc |
| Stand-alone SDC | reference registers chosen without parasitics (0.122 ns from the mean on `nleq_c10`); driving cells name the slow library | reference registers chosen on the hand-off parasitics, within 7 ps of the mean and checked within 10 ps; driving cells name no library |
| Checks after the sign-off runs | | clock and port nets against the sign-off's SPEF, mean arrivals within 2 ps, read-back on the sign-off's SPEF within 10 ps, on all three databases |
| Integration notes | section 8 gives a margin table for the views and the slow library for the SDC | sections 8 and 10.3 give the mean arrivals of the new views and the reference registers; no margin |
| Clock target | mean `clk` 3.163 ns on the flow's extraction | 3.235 ns on the sign-off's, 85 ps over 3.15 ns; tree unchanged |

Each hand-off file against release 3.0, from the manifests of the release
build (`scripts/handoff_changes.py`), is the same for the base, the 82.5 MHz
revision and `nleq_c10`:

| File | Base | 82.5 MHz | nleq_c10 |
|---|---|---|---|
| `nleq.def`, `nleq.odb`, `nleq.lef`, `nleq.v`, `nleq_spares.txt` | unchanged | unchanged | unchanged |
| `nleq.gds` | unchanged but for the date stamps | unchanged but for the date stamps | unchanged but for the date stamps |
| `nleq_func.sdc`, `nleq_shift.sdc` | changed | changed | changed |
| `nleq_CORNER.spef` (3) | changed | changed | changed |
| `nleq_func_CORNER.lib`, `nleq_shift_CORNER.lib` (6) | changed | changed | changed |

## Release 3.0

Release 3.0 is commit 7f74197. It holds release 2.1's two layouts as they
were, rebuilt byte for byte, and adds the derivative `nleq_c10` as a third
signed-off database with its own hand-off views. What changed against
release 2.1 is listed below.

| Item | Release 2.1 | Release 3.0 |
|---|---|---|
| Databases | 79.5 MHz base, 82.5 MHz revision | the same, plus `nleq_c10` at 82.5 MHz |
| RTL of record | `rtl/`, freeze 393333f | the same `rtl/`, which takes `CUBIC_TERMS` from `NLEQ_CUBIC_TERMS`; the derivative's freeze is e7b4d69 |
| Hand-off views | `build/handoff/base`, `build/handoff/eco` | the same files, byte for byte but the GDS date stamps, and `build/handoff/c10` |
| Hand-off checks | periods and worst slack of the stand-alone SDC, two-copy read-back, grid | also every port delay against the notes' budgets; the read-back's second copy mirrored |
| Integration notes | sections 1 to 9 | section 10 for the derivative; section 8 gives the views' margin against the sign-off's extraction and the SDC's library |
| Scan exit case | release 2.1's gates only | the `scan_seen` set found from the cell functions, on all three netlists |
| Rest bench cases, edge count | `CUBIC_TERMS` 6 | also at 10, ten macros |
| Constraints | | comment of the reset synchronizer corrected in `constraints/nleq_func.sdc`; the hand-off SDC is unchanged |

## Release 2.1

Release 2.1 is commit b2239f5. From a clean checkout of that commit with an
empty build folder, `make signoff` rebuilt both release 2.0 layouts and
found them byte-identical to release 2.0's, made the metal-only change on
each, ran every own check and case, wrote the hand-off views and read them
back, and passed both sign-off runs (50.6 minutes); `make
release-runs` (27.9 minutes) then gave SIGNOFF PASS on both, 31
checks each, at the release bars (`runs/release.rst`, section 4). Both
changed DEFs are byte-identical to those of the working-tree run that
recorded the figures. Later commits change documents, run records and the
layout picture; CI (`.ci/run` from a fresh clone of commit dcbb30f with
empty build and home folders) passed in 5.2 minutes.

The change ties the test mode input of the nor2 ahead of each wrapper's
`scan_seen` register low, to the tie of the nearest spare group, so that
the nor2 alone inverts the a21oi before it. In four wrappers synthesis had
fed that a21oi from the `rst_n` pin, equal to the core reset only in test
mode, and its input moves to the wrapper's core reset net. Four buffers
left without a load are tied off. `make scan-hold` makes it on both
databases (`eco/scan_hold.tcl`, run records, ECO, section 9).

What changed against release 2.0:

| Item | Release 2.0 | Release 2.1 |
|---|---|---|
| RTL of record | freeze c1dec1c | freeze 393333f: `scan_seen` cleared only by a clocked core reset, the wrappers' unused `test_mode` input removed |
| Macros after a scan test | held until `test_mode` fell; exit order required | held until a core reset is clocked, in any exit order |
| Layouts | new base and its ECO round | the same, with 12 nets changed and 4 removed; no cell added, removed, moved or resized |
| Spare cells | 74 groups, all free | all logic spares free; 12 inputs tied to the ties of groups g04, g05, g13, g16, g21 and g25, marked in `nleq_spares.txt` |
| Scan exit checks | bench: three scan tests | bench: twelve exits in six orders; netlists: six orders from random and unknown chains; reset X check with `test_mode` high |
| For the chip | | pins, outline, macro places, grid and base masks unchanged; scan test exit rule and the reset before function and bypass (integration notes, sections 1, 5 and 9); views rewritten from the 2.1 databases |

The mask change list (`make scan-hold-masks`) compares each revision's GDS
with its release 2.0 GDS by an XOR of every layer. Both revisions give the
layers below, and 43 of 51 layers, li1, licon1, poly, diffusion, wells and
implants among them, are equal.

| Layer | Class | Base: polygons | 82.5 MHz: polygons |
|---|---|---|---|
| mcon (67/44) | contact, allowed: li1 to met1 contacts at the pins routed again | 16 | 16 |
| met1 (68/20) | metal | 111 | 113 |
| via (68/44) | via | 134 | 132 |
| met2 (69/20) | metal | 109 | 106 |
| via2 (69/44) | via | 82 | 80 |
| met3 (70/20) | metal | 61 | 60 |
| via3 (70/44) | via | 48 | 48 |
| met4 (71/20) | metal | 24 | 24 |

## Release 2.0

Release 2.0 is commit 57617a7. From a clean checkout of that commit with an
empty build folder, `make signoff` built the base and its revision, ran
every own check and case, wrote the hand-off views and read them back, and
passed both sign-off runs (39.8 minutes); `make release-runs` (24.9
minutes) then gave SIGNOFF PASS on both, 31 checks each, at the release
bars (`runs/release.rst`, section 5). Both routed DEFs
were byte-identical to those of the working-tree run that recorded the
figures. CI (`.ci/run` from a fresh clone with empty build and home folders)
passed in 5.1 minutes. Later commits change documents and run records, and
mark the spare groups and port 1 clock cells on the layout picture
(`scripts/image_marks.py`, run by `make doc-image`); no flow input changed.

What changed against release 1.3:

| Item | Release 1.3 | Release 2.0 |
|---|---|---|
| RTL of record | `rtl/` of release 1.1 and `eco/rtl_1_2.patch` applied to a copy | `rtl/`, folded and changed (freeze c1dec1c) |
| SRAM port 1 clock | port 0's gated clock, balanced as a far-side sink | own gate opened only in the core reset, beside `clk1`, fed off the balanced tree |
| Macros in scan test | any bank written in shift and capture | held deselected from the first shift cycle until `test_mode` falls |
| Clock tree | builder's own cells, 297 trunk buffers | clock cells, 141 trunk buffers, mean arrival 0.39 ns earlier |
| Spare cells | none | 74 groups, listed in the hand-off (`nleq_spares.txt`) |
| Scan chains | 585 to 575 | 581 to 580 |
| Padding by name | one base end | none |
| For the chip | | outline, pins, macro places and grid unchanged; new clock arrivals, models and spare list (integration notes, sections 1, 8 and 9) |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-exact reference model (SystemVerilog package) |
| `tb/` | Self-checking testbench and macro simulation models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Layout stages (floorplan, placement, clock tree, routing, final) |
| `tools/` | Tool command lines, synthesis script and tool versions |
| `scripts/` | Own checks and utilities (views, pictures, floorplan check) |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs, run records and sign-off check lines |
| `eco/` | Timing ECO rounds of the 82.5 MHz revision, metal-only change of release 2.1, patch back to the release 2.0 RTL, spare trial |
| `designs/` | Design descriptions of the 82.5 MHz revision, the derivative `nleq_c10` and the speed grade `nleq_f90` |
| `tests/cases/` | Inputs of the project's own checks |
| `tests/bench/` | Added benches: SRAM rest rule and scan test hold, the survivor bench of clock edges and response hold, and the loop monitor |

## Building and checking

The flow needs the installed synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, OpenROAD and KLayout for pictures and the
GDS merge, the sky130A PDK in `$PDK_ROOT`, and the sign-off command `signoff`,
which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command of CI) |
| `make sim` | Testbench runs on the RTL |
| `make place` | Synthesis, floorplan and placement |
| `make layout` | Through routing, GDS and the sign-off DEF |
| `make macro-rest` | Added bench of the SRAM rest rule and scan test hold (`macro-rest-cases`, `macro-edges`) |
| `make check-capture` | Read capture against the macro's output hold at each corner |
| `make eco` | Timing ECO rounds of the 82.5 MHz revision on the routed base |
| `make eco-grid` | Power grid of the last ECO round against the base |
| `make check-layout-identity` | Both release 2.0 layouts, as rebuilt, against release 2.0's routed DEFs byte for byte |
| `make scan-hold` | Metal-only change of release 2.1 on both release 2.0 layouts, with its GDS and timing (`scan-hold-grid`, `scan-hold-masks` for the grid and the mask change list against release 2.0) |
| `make check-scan` | Netlist scan simulation: load and unload of all chains, then the six exit orders (`SCAN_NETLIST`, `check-scan-cases`) |
| `make check-reset` | Four-state reset runs of the RTL and a routed netlist from power-up, `test_mode` low and high (`RESET_NETLIST`, `check-reset-cases`) |
| `make handoff-top` | Hand-off LEF and both modes' Liberty of both revisions read back at a top with two copies of the block, the second mirrored |
| `make handoff-grid` | The chip's met5 straps of the integration notes drawn over the two copies and checked against their pins |
| `make check-spares` | Spare groups of both 2.1 layouts: spares used and left by group and kind, reach of each kind, ties, tied-off inputs, no clock or chain |
| `make spare-trial-frozen` | Release 2.0's metal-only trial with a spare on a copy of the base, and the sign-off's frozen check of it (not released, not in `make signoff`) |
| `make clock-tree-count` | Trunk and leaf buffers of each tree and their workload power |
| `make power-breakdown` | Workload power of both sign-off runs by group and module, after `make signoff` |
| `make handoff` | Hand-off extraction of both revisions (`flow/extract.tcl`, each corner's SPEF and the timing and clock reports on it) and their views in `build/handoff/` (routed DEF and database, GDS, abstract LEF, SPEF for each corner, Liberty for each mode and corner, netlist, stand-alone SDC of both modes, manifest with each file changed or unchanged against release 3.0) |
| `make handoff-signoff` | After the sign-off runs: the hand-off SPEF of all three databases against the sign-off's (clock and port nets within 1%, files line for line), mean clock arrivals within 2 ps of the sign-off's, and the two-copy read-back with each block on the sign-off's SPEF (`handoff-signoff-cases`) |
| `make signoff` | Full rebuild of release 4.0 from a clean checkout: both release 2.0 layouts and their identity check, the metal-only change, the derivative's and the speed grade's layouts, every own check and case, the hand-off extraction and views of all four with their read-back and grid, the abstract comparison, the loop length runs, the four sign-off runs, the views against the sign-off's extraction, power breakdown and tree counts |
| `make release-runs` | The four sign-off runs at the release bars (`--release`) on the build that `make signoff` left |
| `make survivor-tests` | Survivor bench at `CUBIC_TERMS` 6 and 10 (`survivor-cases` plants each mutant that the sign-off's benches let live) |
| `make c10-layout` | The derivative `nleq_c10` from synthesis to GDS in `build/nleq_c10` (`c10-synth`, `c10-place`) |
| `make c10-signoff` | The derivative's layout, its own checks with their cases (floorplan, spares, read capture, rest bench and edge count, reset, scan), its records (`c10-capture-routes`, `c10-path-classes`), its hand-off views with their read-back and grid, and its sign-off run (`c10-own-checks` without the run) |
| `make c10-handoff` | The derivative's hand-off views in `build/handoff/c10` (`c10-handoff-top`, `c10-handoff-grid` and their cases) |
| `make c10-clock-tree-count` | Trunk and leaf buffers of the derivative's trees and their workload power, after its sign-off run |
| `make c10-bench` | The locked testbench on the derivative's RTL (also in `make ci`) |
| `make f90-layout` | The speed grade `nleq_f90` from synthesis to GDS in `build/nleq_f90` (`f90-synth`, `f90-place`) |
| `make f90-own-checks` | The speed grade's own checks with their cases, records, hand-off views, read-back and grid (`make signoff-f90` for its sign-off run) |
| `make f90-abstract-match` | The speed grade's abstract LEF against the stepping's: pins and met5 openings |
| `make f90-bench` | The locked testbench on the speed grade's description (also in `make ci`) |
| `make loop-length` | The loop monitor beside every bench run of `nleq`, `nleq_f90` and `nleq_c10` (`loop-length-cases`; also in `make ci`) |
