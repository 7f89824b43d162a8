# Sheepberry-NLEQ

Sheepberry-NLEQ (`nleq`) is a multi-channel third-order Volterra equalizer for
16APSK and 32APSK bursts in a satellite hub receiver, hardened flat in sky130
(`sky130_fd_sc_hd`) with eight SRAM macros. It takes symbol-spaced bursts of
10-bit I/Q on a valid/ready link, equalizes them with five linear and six
cubic complex taps adapted by a sign-power LMS on pilots and decisions, keeps
one coefficient set per terminal in SRAM, and sends 12-bit I/Q with the same
tags at one symbol every two core cycles.

![Routed layout of the base, drawn by `make doc-image`](doc/images/nleq_layout.png)


## Releases

| Release | Commit | Content |
|---|---|---|
| 1.0 | ddbb239 | 79.5 MHz base and 82.5 MHz revision signed off; workload power 118.2 mW (base) and 120.8 mW (82.5 MHz) |
| 1.1 | 38c2f51 | Power recovery: SRAM ports and rarely loaded registers clocked only when used (RTL freeze e7ac0fd); both revisions rebuilt on the same outline, pins and floorplan and signed off; 87.4 mW and 88.9 mW |
| 1.2 | 3c6eb11 | Every SRAM macro rests deselected: a deselect edge after each access and in reset (RTL freeze 93c71fd, `eco/rtl_1_2.patch`), made as a functional ECO on the routed release 1.1 base; 82.5 MHz revision made again from it by one timing round; both signed off; 88.0 mW and 89.5 mW |
| 1.3 | 6f2a4ab | Hand-off views completed: timing models of func and shift at every corner with the block's derates on every arc and the reset checks, read back at a two-copy top within 7.7 ps on every port; abstract LEF with met5 left to the chip's grid, whose straps are given and checked over two copies; layouts identical to release 1.2's |

Release 1.0 stays buildable: `git checkout ddbb239`, an empty `build`
folder, then `make signoff` and `make release-runs`, as its README
describes. Releases 1.1 and 1.2 are built the same way from commits 38c2f51
and 3c6eb11. The routed release 1.1 base is also rebuilt inside every later
`make signoff`, since `rtl/` still holds its frozen RTL (base DEF SHA-256
beginning 0693a361), and so are both routed revisions of release 1.2, which
release 1.3 keeps: `make check-layout-identity` compares their DEFs with
the SHA-256 in `runs/layout_release_1_2.sha256` (2f1de500 for the base,
03fd2e18 for the 82.5 MHz revision).

## Targets and results

The table gives each target of the specification against the measured
result. Every figure of release 1.2 comes from its release runs at commit
3c6eb11: `signoff run signoff/nleq.toml --release` on the patched 79.5 MHz
base (the routed release 1.1 base with the functional ECO of `make patch`)
and `signoff run signoff/nleq_eco.toml --release` on ECO round 1 of it, both
on the build that `make signoff` made from a clean checkout (runs 24 and 25
in `runs/runs.rst`). Release 1.3 changes only the hand-off views. Its
release runs at commit 6f2a4ab (runs 26 and 27), on layouts
byte-identical to release 1.2's, gave SIGNOFF PASS with the same figures,
and their check lines are in `runs/signoff/`. Release 1.1 figures are from
its own release runs (runs 20 and 21).

| Target | Specification | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|---|
| Main clock, base | 79.5 MHz (12.5786 ns) at ss_100C_1v60, 5% OCV | setup +0.672 ns, hold +0.064 ns (ff_n40C_1v95) | setup +0.672 ns, hold +0.072 ns (ff_n40C_1v95) | sign-off, base |
| Main clock, late change | 82.5 MHz (12.1212 ns) | setup +0.243 ns, hold +0.064 ns | setup +0.259 ns, hold +0.072 ns | sign-off, `nleq_eco` |
| Functional ECO | on the routed release 1.1 base, no start cell moved or removed | n/a | 54 cells added, 0 removed, 0 moved, 107 nets routed again (sign-off frozen check) | sign-off frozen, base |
| ECO budget | at most 1,500 instances, moves up to 20 um | 3 resized, 0 added, 0 moved | 3 resized, 0 added, 0 moved | `make eco`, round 1 |
| Workload power, base | at most 95.0 mW at 79.5 MHz | 87.4 mW | 88.0 mW | sign-off power |
| Workload power, 82.5 MHz | at most 96.8 mW (derived below) | 88.9 mW | 89.5 mW | sign-off power, `nleq_eco` |
| Throughput | one symbol per two cycles (figure at most 200) | 200 | 200 | testbench workload run |
| Adaptation loop | at most 8 cycles regressor to coefficient | 7 | 7 | specification, section 4.7 |
| Size | about 38,000 cells | 36,331 synthesized (36,123 logic) | 36,611 synthesized (36,294 logic) at `CUBIC_TERMS` = 6 | sign-off size |
| Outline | 2:1 rectangle at 45% utilization, die area at most 4,910,485 um2 | die 3,123.40 x 1,572.16 um, 46.2% final | same die and core, 46.2% final | sign-off placement |
| Pins | buses on the north edge in spine order, control on the west | as specified | unchanged (frozen check) | floorplan check, sign-off frozen |
| Routing layers | signals on met1 to met4 | met1 to met4 | met1 to met4, met5 grid only | sign-off routing |
| Static IR drop | 3% per rail, 6 mW per SRAM | 0.037% | 0.039% at 79.5 MHz and 82.5 MHz, fed over the met5 pins | sign-off ir |
| Clocks | uncertainty 3% setup, 50 ps hold; clock-pin slew at most 150 ps at tt | slew 121 ps at tt | slew 121 ps at tt, port skew 0.166 ns at ss | sign-off clocks |
| DRC, LVS, antennas | clean | clean | 0 DRC markers, LVS clean, 0 antenna violations, 0 router markers | sign-off decks and routing |
| Coverage and mutants | 90% lines and branches | 99.3% and 97.6%; mutants 93%, 75% | 99.3% and 97.7%; mutants 97% and 75% (control) | sign-off coverage and mutants |

The workload power is that of the testbench's workload run (4,833 symbols
in 24 bursts) on the routed netlist with extracted parasitics at
tt_025C_1v80, with 6 mW added for each SRAM. Its breakdown by group and
module, before and after, is in `runs/power.rst`: the SRAM clocks gave
24.3 mW back, the register gates 3.6 mW.

## Status

Both revisions are signed off and released as 1.3, on the layouts of
release 1.2. At the release bars,
`signoff run signoff/nleq.toml --release` gave SIGNOFF PASS on the patched
79.5 MHz base (31 checks passed, frozen among them: the release 1.1 routed
DEF as start, ports, clock tree but for the eight new sinks, placement, pins,
pin order, outline, met5 and via4 unchanged), and `signoff run
signoff/nleq_eco.toml --release` gave SIGNOFF PASS on the 82.5 MHz revision
(31 checks passed; 3 resized instances of the 1,500 allowed). `signoff/pending`
is empty. The project's own checks pass on the same build: the floorplan
check of the placed base, the scan shift simulation through all eight chains
of both revisions' final netlists, the four-state reset check of the patched
RTL and its netlist, the added bench of the SRAM rest rule on all ten runs,
the read capture against the macro's output hold on both revisions, the ECO
change count, the grid comparison, the identity of both routed DEFs with
release 1.2's, the hand-off constraints, the read-back of both modes' models
at a two-copy top, the chip's met5 grid over the two copies, and the power
breakdown. Each is seen to fail on a bad input in `tests/cases/`.

The RTL in `rtl/` is the frozen RTL of release 1.1 (commit e7ac0fd), from
which the flow rebuilds the routed release 1.1 base. Release 1.2 changes it
by `eco/rtl_1_2.patch`, which make applies to a copy (RTL freeze 93c71fd,
Specification, section 12). The change was reviewed before it was applied;
the six findings and their fixes are in `doc/design_review.rst`, section 4.
The locked testbench and reference model pass unchanged on the patched RTL.

Open items and known weaknesses:

- The sign-off's mutant check builds its benches on a flattened RTL, so the
  added bench (`tests/bench/nleq_macro_rest_tb.sv`), whose monitors reach
  the macro pins and the wrappers, runs only in `make signoff`. The capture
  register's read flag stuck at 1 is caught there and by
  `tests/cases/macro_rest_mutants.sh`, not in the sign-off's own count.
- The macro's output hold after the rising edge is taken as 1 ns from the
  kit's Verilog model; it was not simulated at transistor level. The least
  margin of the read capture is 0.794 ns at ss_100C_1v60.
- The scan chains are not within one of each other: 585, 581, 580, 580, 581,
  581 and 575 flops in the `clk` chains and 354 in the `axi_clk` chain
  (Specification, section 8.3). Fault coverage is unchanged.
- In shift and capture the rest rule is not kept; the reset after a scan test
  gives every macro its deselect edge.
- One end of the base (`u_regressor.sample_line[0][13]`) was padded by name,
  because the patch's routing moved a clk trunk wire and the sign-off's hold
  there fell 1.1 ps, which the flow's own timing does not show
  (`runs/eco.rst`, section 7.3).
- The SRAM energy figures behind the rule's cost (+0.53 mW) and every SRAM
  path rest on typical-only views, so they are estimates.
- Port 1 of each SRAM takes port 0's gated clock, which doubled the `clk`
  trunk in release 1.1 (`runs/power.rst`, section 6). Not changed.
- Static IR drop assumes the block fed over all 57 met5 pin shapes of each
  rail. The RTL comparison rests on random cycles for 618 points of the kernel
  accumulator. The reference model was run at `CUBIC_TERMS` = 6 only.
- The locked planned size is 76,000 cells, twice the "about 38,000 cells" of
  the requirements; the design has 36,611 synthesized cells.
- The hand-off models leave `scan_en` and `test_mode` untimed, since each
  mode holds them constant, and no mode checks hold or removal on the
  resets. The shift models' reset checks are exact for the worst register
  of each reset only (integration notes, section 8).
- The chip's met5 straps were drawn and checked as shapes over two copies;
  no top was routed or run through DRC.

Tools are named and their versions given in `tools/README.rst`.

## Release 1.3

Release 1.3 is commit 6f2a4ab. It changes the hand-off views only, and
both routed DEFs are byte-identical to release 1.2's. From a clean checkout
of that commit with an empty build folder, `make signoff` (36.6
minutes) rebuilt both revisions, checked their DEFs against release 1.2's,
wrote the views, read them back and passed both sign-off runs. `make
release-runs` (27.8 minutes) then gave SIGNOFF PASS on both at the
release bars with nothing open (`runs/release.rst`). Later commits change
documents and run records only.

What the views gained (`runs/handoff.rst`, section 5; integration notes,
sections 6 to 8):

| View | Release 1.2 | Release 1.3 |
|---|---|---|
| Timing models | func only, one per corner; clock-to-output arcs underated, so the chip had to derate the model | func and shift at each corner; every arc holds the block's 5% early and late derate, and the chip applies none to the model |
| Reset ports | checks held the block's clock latency; budgets left out of the read-back | checks without clock latency, matching the hand-off SDC's `set_max_delay -ignore_clock_latency`; budgets in the read-back |
| Read-back at two copies | func, every port within 5.5 ps with the chip derating the model | func and shift, every port of both copies within 7.7 ps (`scan_out[5]`, shift, ss_100C_1v60) with no derate on the model |
| Abstract LEF | met5 obstructed over the whole block | met5 straps as pins and no met5 obstruction; the chip's straps (1.6 to 12 um on the block's 27.2 um pitch) cover all 228 pins of two copies |
| Manifest | SHA-256 of the files | every view by mode and corner, SHA-256 and commit |

## Release 1.2

Release 1.2 is commit 3c6eb11. From a clean checkout of that commit with an
empty build folder, `make signoff` (31.2 minutes) rebuilt the release 1.1
base from `rtl/` (base DEF identical to release 1.1's, SHA-256 beginning
0693a361), applied the functional ECO, made the timing ECO round of the
82.5 MHz revision on it, ran the project's checks and cases, wrote and read
back the hand-off views and passed both sign-off runs. `make release-runs`
(24.7 minutes) then gave SIGNOFF PASS on both at the release bars with
nothing open (`runs/release.rst`). Later commits change documents and run
records only.

The functional ECO (`eco/patch.tcl`, `runs/eco.rst`, section 7) added per
wrapper the register `selected` and an `or2` in front of the macro clock
gate's enable, plus 16 buffers for the new registers' reset and scan enable,
15 slew buffers and 7 hold cells on the changed nets: 54 cells, none of the
base moved or removed. It changed 91 nets, 30 of them lost their wires and
were routed again incrementally (the sign-off counts 107 nets whose routing
differs). Sign-off figures before (release 1.1) and after:

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Setup, base, ss_100C_1v60 | +0.6717 ns | +0.6719 ns |
| Hold, ff_n40C_1v95 | +0.0638 ns | +0.0725 ns |
| Hold, ss_100C_1v60 / tt_025C_1v80 | +0.377 / +0.137 ns | +0.394 / +0.146 ns |
| Setup, 82.5 MHz | +0.243 ns | +0.259 ns |
| Workload power, base / 82.5 MHz | 87.4 / 88.9 mW | 88.0 / 89.5 mW |
| SRAM macros (incl. 6 mW each) | 50.9 mW | 51.5 mW |

## Release 1.1

Release 1.1 is commit 38c2f51. From a clean checkout of that commit with
an empty build folder, `make signoff` rebuilt both revisions from the RTL
and passed the project's own checks and both sign-off runs. `make
release-runs` then ran both sign-off runs at the release bars on that build,
and both ended in SIGNOFF PASS with nothing open (`runs/release.rst`). Later
commits change documents and run records only.

Signed off are the 79.5 MHz base and the 82.5 MHz revision made from it by
one ECO round, each with function, equivalence, crossings, timing in both
modes at every corner, electrical limits, placement, routing, antennas,
power grid, IR drop, power, DRC and LVS as the sign-off judges them.

`make handoff` writes the views of the base to `build/handoff/base/` and
those of the 82.5 MHz revision, taken from the last ECO round, to
`build/handoff/eco/`, each with a manifest of SHA-256 sums and the commit.
`make handoff-top` reads both revisions' LEF and Liberty back at a top with
two copies of the block and matches every port's slack to the block's own
timing within 10 ps (largest difference 5.5 ps, `runs/handoff.rst`).
`doc/integration.rst` says how to use the views, and what the chip's clock
tree must do with the block's two clock arrivals (section 8).

Open or estimated in this release:

- Every path through an SRAM is an estimate, since the SRAMs have typical
  timing views only (10% derate at every corner), and so is their power.
- The IR drop assumes that the chip feeds all met5 pin shapes of each rail.
- The clock tree cost of the gated `clk1` and the hold margin at
  ff_n40C_1v95, as listed under Status.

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
| `eco/` | RTL patch and functional ECO of release 1.2, timing ECO rounds of the 82.5 MHz revision |
| `designs/` | Design descriptions of release 1.2 (patched RTL) and of the 82.5 MHz revision |
| `tests/cases/` | Inputs of the project's own checks |
| `tests/bench/` | Added bench of the SRAM rest rule |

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
| `make patch` | Functional ECO of release 1.2 on the routed release 1.1 base |
| `make macro-rest` | Added bench of the SRAM rest rule on the patched RTL (`macro-rest-cases`, `macro-edges`) |
| `make check-capture` | Read capture against the macro's output hold at each corner |
| `make eco` | Timing ECO rounds of the 82.5 MHz revision on the routed base |
| `make eco-grid` | Power grid of the last ECO round against the base |
| `make handoff-top` | Hand-off LEF and both modes' Liberty of both revisions read back at a top with two copies of the block |
| `make handoff-grid` | The chip's met5 straps of the integration notes drawn over the two copies and checked against their pins |
| `make check-layout-identity` | Both routed DEFs against release 1.2's SHA-256 |
| `make power-breakdown` | Workload power of both sign-off runs by group and module, after `make signoff` |
| `make handoff` | Hand-off views of both revisions in `build/handoff/` (routed DEF and database, GDS, abstract LEF, SPEF for each corner, Liberty for each mode and corner, netlist, stand-alone SDC of both modes, manifest) |
| `make signoff` | Full rebuild from a clean checkout, ECO included, own checks, hand-off views and their read-back, sign-off of both revisions and their power breakdown |
| `make release-runs` | Both sign-off runs at the release bars (`--release`) on the build that `make signoff` left |
