# Sheepberry-NLEQ

Sheepberry-NLEQ (`nleq`) is a multi-channel third-order Volterra equalizer for
16APSK and 32APSK bursts in a satellite hub receiver, hardened flat in sky130
(`sky130_fd_sc_hd`) with eight SRAM macros. It takes symbol-spaced bursts of
10-bit I/Q on a valid/ready link, equalizes them with five linear and six
cubic complex taps adapted by a sign-power LMS on pilots and decisions, keeps
one coefficient set per terminal in SRAM, and sends 12-bit I/Q with the same
tags at one symbol every two core cycles.

![Routed layout of the release 2.0 base, drawn by `make doc-image`: spare groups marked by yellow squares, the SRAM port 1 clock cells by cyan dots](doc/images/nleq_layout.png)


## Releases

| Release | Commit | Content |
|---|---|---|
| 1.0 | ddbb239 | 79.5 MHz base and 82.5 MHz revision signed off; workload power 118.2 mW (base) and 120.8 mW (82.5 MHz) |
| 1.1 | 38c2f51 | Power recovery: SRAM ports and rarely loaded registers clocked only when used (RTL freeze e7ac0fd); 87.4 mW and 88.9 mW |
| 1.2 | 3c6eb11 | Every SRAM macro rests deselected (RTL freeze 93c71fd), made as a functional ECO on the routed release 1.1 base; 88.0 mW and 89.5 mW |
| 1.3 | 6f2a4ab | Hand-off views completed (models of func and shift at every corner, abstract LEF with met5 open to the chip's grid); layouts of release 1.2 |
| 2.0 | 57617a7 | New base layout on every layer, on release 1.3's outline, pins, macro places and met5 straps: RTL of record in `rtl/` (freeze c1dec1c), SRAM port 1 on its own gate outside the tree's balancing, macros held deselected through scan test, 74 spare groups; 82.5 MHz revision made again by one ECO round; 86.7 mW and 88.1 mW |

Each release is built from its own commit: `git checkout COMMIT`, an empty
`build` folder, then `make signoff` and `make release-runs`, as that
commit's README describes. Release 1.3's routed DEFs are those of release
1.2 (base SHA-256 beginning 2f1de500), which its `make signoff` rebuilds
from the release 1.1 RTL and the patch of release 1.2. From release 2.0 on,
`make signoff` builds only the new base and its revision.

## Targets and results

Release 2.0 figures come from its release runs at commit 57617a7 from a
clean checkout with an empty build folder (runs 33 and 34 in
`runs/runs.rst`): `signoff run signoff/nleq.toml --release` on the 79.5 MHz
base and `signoff run signoff/nleq_eco.toml --release` on ECO round 1 of
it, on the build that `make signoff` made. Release 1.3 figures are those of
its release runs (runs 26 and 27). Clock tree figures are the flow's final
report of the base and `make clock-tree-count`.

| Target | Specification | Release 1.3 | Release 2.0 | Source |
|---|---|---|---|---|
| Main clock, base | 79.5 MHz (12.5786 ns) at ss_100C_1v60, 5% OCV | setup +0.672 ns, hold +0.072 ns (ff_n40C_1v95) | setup +0.738 ns, hold +0.062 ns (ff_n40C_1v95) | sign-off, base |
| Main clock, late change | 82.5 MHz (12.1212 ns) | setup +0.259 ns | setup +0.319 ns | sign-off, `nleq_eco` |
| ECO budget | at most 1,500 instances, moves up to 20 um | 3 resized | 2 resized, 0 added, 0 moved | `make eco`, round 1 |
| Workload power, base | at most 87.0 mW at 79.5 MHz (release 2.0 target; 95.0 mW in the specification) | 88.0 mW | 86.7 mW | sign-off power |
| Workload power, 82.5 MHz | under 89.5 mW (96.8 mW in the specification) | 89.5 mW | 88.1 mW | sign-off power, `nleq_eco` |
| `clk` trunk buffers | at most 180 | 297 (2.90 mW) | 141 (1.85 mW) | `make clock-tree-count` |
| Mean `clk` arrival at the registers | at most 3.15 ns at ss_100C_1v60 | 3.554 ns | 3.164 ns, missed by 14 ps | flow's final clock report |
| Scan chains | `clk` chains within one flop, spare flops in none | 585 to 575 | 581 to 580 (354 on `axi_clk`) | floorplan check |
| Macros in scan test | no select while a scan test runs | selected in shift and capture | none in the bench's scan runs, none in the netlist's load and unload | `make macro-rest`, `make check-scan` |
| Spare cells | 1 to 2% of logic cells, every cell within 200 um | none | 666 cells in 74 groups, 1.20% of 55,330 layout cells (1.8% of 36,104 synthesized), worst 178.2 um | `make check-spares` |
| Throughput | one symbol per two cycles (figure at most 200) | 200 | 200 | testbench workload run |
| Size | about 38,000 cells | 36,611 synthesized | 36,104 synthesized | sign-off size |
| Outline and pins | release 1.3's die, rows, pins and pin order; 2:1 at 45% | die 3,123.40 x 1,572.16 um | unchanged (sign-off frozen check against release 1.3's start) | sign-off frozen, floorplan check |
| Macro places and met5 grid | release 1.3's | as placed | unchanged (frozen check; chip grid covers all 228 pins of two copies) | sign-off frozen, `make handoff-grid` |
| Routing layers | signals on met1 to met4 | met1 to met4 | met1 to met4 | sign-off routing |
| Hand-off models | every port within 10 ps at a two-copy top | 7.7 ps | 7.7 ps (`out_*` setup, func, ss_100C_1v60) | `make handoff-top` |
| Static IR drop | 3% per rail, 6 mW per SRAM | 0.039% | 0.034% base, 0.035% at 82.5 MHz | sign-off ir |
| DRC, LVS, antennas | clean | clean | clean | sign-off decks and routing |

The workload power is that of the testbench's workload run (4,833 symbols
in 24 bursts) on the routed netlist with extracted parasitics at
tt_025C_1v80, with 6 mW added for each SRAM. Its breakdown and the clock
tree figures at every corner are in `runs/power.rst`, section 7.

## Status

Release 2.0 is signed off on both revisions. At the release bars, `signoff
run signoff/nleq.toml --release` gave SIGNOFF PASS on the 79.5 MHz base and
`signoff run signoff/nleq_eco.toml --release` on its 82.5 MHz revision, with
nothing in `signoff/pending`. The base's frozen check holds it to the die,
rows, pins, pin order and macro places of release 1.3; the revision's holds
it to the base (placement, tree, logic, pins and outline). The project's own
checks pass on the same build: the floorplan check (chains within one, plain
flops by rule), the spare check, the scan shift simulation through all eight
chains of both revisions with no macro selected, the four-state reset check,
the rest bench in function, scan test and reset bypass, the read capture
against the macro's output hold, the ECO change count and grid comparison,
the hand-off constraints, the models read back at a two-copy top, the chip's
met5 grid over two copies, the metal-only spare trial's frozen check, and
the power breakdown. Each is seen to fail on a bad input in `tests/cases/`
or, for the floorplan check's new items and the tree count, in the run
records.

The RTL of record is `rtl/`, with no patch step. Commit 86546d1 folded the
release 1.2 patch into it, shown by an empty difference against the
patched copy that release 1.3 built; c1dec1c is the RTL freeze of release
2.0 (Specification, section 12). The wrappers were reviewed before the
layout; the ten findings and their fixes are in `doc/design_review.rst`,
section 5.

Open items and known weaknesses:

- The mean `clk` arrival misses its 3.15 ns target by 14 ps (3.164 ns at
  ss_100C_1v60) after three trials of the tree (`runs/clock_tree.rst`). It
  is set by the depth of the gated branches behind the big register gates
  and the 3.9 mm from the clock pin to the far corner.
- The scan test hold is cleared by a clocked core reset, so capture cycles
  after a reset pulse and before the next shift are not held; a scan test
  must end in the order that the integration notes give, or banks can be
  written after `test_mode` falls. No reset X run with `test_mode` high was
  added (design review, W2 and W8), and no ATPG was run, so the scan
  coverage of the select logic rests on a trace of the netlist.
- The metal-only spare trial passed the frozen check but missed setup
  (-0.833 ns) over its two 240 um wires at the spares' full reach; it shows
  reach and routing, not a closed change, and is not released.
- The sign-off's mutant check builds its benches on a flattened RTL, so the
  added bench runs only in `make signoff`. Mutants that survive the locked
  testbench alone (such as `port1_edges` stuck at 0 or 1) are refused by the
  added bench in `tests/cases/macro_rest_mutants.sh`; one listed survivor,
  `scan_seen & rst_n` inverted, was not given a mutant case.
- The macro's output hold after the rising edge is taken as 1 ns from the
  kit's Verilog model. SRAM paths and energies rest on typical-only views,
  so they are estimates.
- The hand-off models leave `scan_en` and `test_mode` untimed, no mode checks
  hold or removal on the resets, and the shift models' reset checks are
  exact for the worst register of each reset only. The chip's met5 straps
  were checked as shapes over two copies; no top was routed or run through
  DRC.
- Static IR drop assumes the block fed over all 57 met5 pin shapes of each
  rail. The RTL comparison rests on random cycles for 619 points of the
  kernel accumulator. The reference model was run at `CUBIC_TERMS` = 6 only.
- The locked planned size is 76,000 cells, twice the "about 38,000 cells" of
  the requirements; the design has 36,104 synthesized cells.

Tools are named and their versions given in `tools/README.rst`.

## Release 2.0

Release 2.0 is commit 57617a7. From a clean checkout of that commit with an
empty build folder, `make signoff` built the base and its revision, ran
every own check and case, wrote the hand-off views and read them back, and
passed both sign-off runs (39.8 minutes); `make release-runs` (24.9
minutes) then gave SIGNOFF PASS on both, 31 checks each, at the release bars (`runs/release.rst`, section 1). Both routed DEFs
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
| `eco/` | Timing ECO rounds of the 82.5 MHz revision, metal-only spare trial |
| `designs/` | Design description of the 82.5 MHz revision |
| `tests/cases/` | Inputs of the project's own checks |
| `tests/bench/` | Added bench of the SRAM rest rule and scan test hold |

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
| `make handoff-top` | Hand-off LEF and both modes' Liberty of both revisions read back at a top with two copies of the block |
| `make handoff-grid` | The chip's met5 straps of the integration notes drawn over the two copies and checked against their pins |
| `make check-spares` | Spare groups of the routed base: reach, ties, open outputs, no clock or chain |
| `make spare-trial-frozen` | Metal-only trial with a spare on a copy of the base, and the sign-off's frozen check of it (not released) |
| `make clock-tree-count` | Trunk and leaf buffers of each tree and their workload power |
| `make power-breakdown` | Workload power of both sign-off runs by group and module, after `make signoff` |
| `make handoff` | Hand-off views of both revisions in `build/handoff/` (routed DEF and database, GDS, abstract LEF, SPEF for each corner, Liberty for each mode and corner, netlist, stand-alone SDC of both modes, manifest) |
| `make signoff` | Full rebuild from a clean checkout, ECO included, own checks, hand-off views and their read-back, sign-off of both revisions and their power breakdown |
| `make release-runs` | Both sign-off runs at the release bars (`--release`) on the build that `make signoff` left |
