# Sheepberry-NLEQ

Sheepberry-NLEQ (`nleq`) is a third-order Volterra equalizer for 16APSK and
32APSK bursts in a satellite hub receiver, hardened flat in sky130
(`sky130_fd_sc_hd`). It equalizes symbol-spaced 10-bit I/Q bursts with five
linear and six cubic complex taps, adapted by a sign-power LMS, keeps one
coefficient set per terminal in SRAM and sends 12-bit I/Q at one symbol every
two cycles. Release 4.0 holds four databases. `nleq` is the base at
79.5 MHz with eight SRAM macros, and `nleq_eco` is the same layout at
82.5 MHz after a timing ECO round. `nleq_c10` is the derivative with
`CUBIC_TERMS` = 10 and ten SRAM macros at 82.5 MHz, and `nleq_f90` is the
speed grade, the same 6-term RTL at 90.0 MHz on the stepping's outline, pins
and met5 grid.

<img src="doc/images/nleq_layout.png" width="480" alt="Routed nleq base">

*Routed `nleq` base (release 2.1 DEF 28eb3fbf, run 99), drawn by `make doc-image` at dcbb30f: spare groups yellow, SRAM port 1 clock cells cyan, the 12 nets of the metal-only change white.*

## 1. Targets and results

Sign-off figures are those of the release runs named in the column heads,
from the uninterrupted build of e550b90 (release 4.0's layouts byte for
byte). The project's own figures come from the same build unless a cell
names another run.

| Figure | Target | `nleq` (run 99) | `nleq_eco` (run 100) | `nleq_c10` (run 101) | `nleq_f90` (run 102) | Source |
|---|---|---|---|---|---|---|
| `clk` period | per database | 12.5786 ns | 12.1212 ns | 12.1212 ns | 11.1111 ns | sign-off |
| Setup WNS, ss_100C_1v60, 5% OCV | 0 or more | +0.738 ns | +0.319 ns | +0.524 ns | +0.482 ns | sign-off |
| Hold WNS, ff_n40C_1v95 | 0 or more | +0.060 ns | +0.060 ns | +0.048 ns | +0.081 ns | sign-off |
| Workload power, tt_025C_1v80 | 95.0, 96.8, none, 100.0 mW | 86.7 mW | 88.1 mW | 110.6 mW | 94.0 mW | sign-off |
| Die (um) | frozen outline | 3,123.40 x 1,572.16 | the same | 3,432.98 x 1,735.36 | the same as `nleq` | sign-off frozen, goals |
| Utilization (macros, standard cells and taps over the core, with the routed cell area) | 45% | 46.50%, over | 46.50%, over | 47.22%, over | 47.15%, over | floorplan check, equal to the sign-off's figure |
| Static IR drop | 3% per rail | 0.034% | 0.034% | 0.034% | 0.035% | sign-off |
| Mean `clk` arrival, ss_100C_1v60 | 3.15 ns (none for `nleq_c10`) | 3.235 ns, over (run 55) | 3.235 ns, over (run 56) | 3.640 ns (run 57) | 2.730 ns | sign-off extraction |
| `clk` trunk buffers | 180 at most | 141 | not counted | 165 | 114 | clock tree count |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | sign-off |
| Scan chains, `clk` within one flop, no spare flop | 8 chains | 581 to 580, `axi_clk` 354 | as `nleq` | 693 to 692, `axi_clk` 354 | 581 to 580, `axi_clk` 354 | floorplan check |
| Synthesized cells of the locked plan | about 38,000 (46,000) | 36,093 of 76,000 | 36,093 of 76,000 | 44,800 of 92,000 | 40,501 of 76,000 | sign-off size |
| Bench, coverage, equivalence, RTL | pass | pass | pass | pass | pass | sign-off |
| Adaptation loop | 8 cycles at most | 7 | 7 | 7 | 7 | loop length monitor |
| Hand-off models at a two-copy top | 10 ps | 8.7 ps | 8.7 ps | 7.6 ps | 7.1 ps | hand-off check |

Power is that of the testbench's workload run with 6 mW added for each
SRAM, against the specification for `nleq` and `nleq_eco` and the locked
limit for `nleq_f90`. The cell target in parentheses is the derivative's.

## 2. Status

Release 4.0 (commit 8d23b1d) is signed off on all four databases. One
uninterrupted `make signoff` of commit e550b90 from a clean checkout and an
empty build folder (79.9 minutes) rebuilt all six routed DEFs byte for byte,
ran every own check and case of the four and passed runs 95 to 98. `make
release-runs` then gave SIGNOFF PASS at the release bars with nothing in
`signoff/pending` (runs 99 to 102, release record, section 1.1). The design
review's findings of sections 6 and 8 to 10 are closed or noted. CI passed
its 8 steps at e550b90 in 5.5 minutes from a fresh clone and empty home.

Open items and known weaknesses:

- Utilization is over the 45% requirement on all four databases. It is a
  listed miss, reported and not fixed, because the outline has been frozen
  since release 1.3. The speed grade must keep that outline, and with the
  same RTL its floor there is near the stepping's figure.
- The mean `clk` arrival of `nleq` is 3.235 ns on the sign-off's extraction,
  85 ps over 3.15 ns. The target was judged on the flow's own extraction
  (3.163 ns), which had no via resistance. The tree is release 2.0's and was
  not changed. The speed grade copies the big clock gates for every 24
  registers and reads 2.730 ns.
- The released layouts' stages and ECO rounds time on the router's own
  extraction, which reads setup 0.26 to 0.30 ns below the sign-off, hold 9
  to 35 ps above it and the mean `clk` up to 124 ps early. Its port nets
  differ by up to 19%, so the hand-off extraction runs in OpenROAD. The speed
  grade's routed layout agrees with the sign-off within 3.4 ps, but its
  stages before routing time on estimates.
- Capture cycles after a core reset pulse in a scan test are not held
  (Specification, section 8.3), to avoid keeping a power-up 1 of
  `scan_seen`. A reset with the clocks stopped leaves the banks held until a
  core reset is clocked.
- No ATPG was run, so the scan coverage of the select logic rests on a
  netlist trace and simulations. The equivalence and RTL checks hold
  `scan_en` and `test_mode` low, so only the unit-delay netlist simulations
  see the `scan_seen` set, and their benches run `axi_clk` at the `clk`
  rate.
- No logic spare is used. The first form of the metal-only change broke the
  slew limit, and the release 2.0 spare trial missed setup and stays a record
  outside `make signoff`.
- The sign-off's mutant check leaves seven mutants alive on `nleq` and eight
  on `nleq_c10`, because its benches see only the ports. The survivor and
  rest benches kill them but run only in `make signoff`.
- SRAM timing, power and IR drop rest on typical-only views, and the
  macro's output hold is taken as 1 ns from its Verilog model.
- The sign-off checked no density, treated the SRAMs as black boxes in DRC
  and LVS, and left glitch power out.
- The hand-off models leave `scan_en` and `test_mode` untimed and check no
  hold or removal on the resets, and the shift models' reset checks are
  exact only for the worst register. The chip's met5 grid was checked as
  shapes over two copies, and no top was routed.
- Static IR drop assumes each rail fed over all its met5 pins. The RTL check
  rests on random cycles for 618 compare points (653 on `nleq_c10`), and the
  reference model ran at `CUBIC_TERMS` = 6 only.
- The locked plan of 76,000 cells is twice the requirement's 38,000.
- The speed grade changed no RTL, so its eighth loop cycle is unused and no
  case passes a correct eight-cycle loop. The loop monitor ties the written
  data to the symbol only through coefficient 0 and leaves a lost update to
  the testbench.
- The speed grade splits its clock gates by register count alone, so one
  copy's 24 registers can span about 0.35 mm. The mean arrival meets its
  limit with 0.42 ns to spare.
- The constraints set no slew limit on clock paths, and only the sign-off's
  0.75 ns limit holds them. The speed grade's gate clock pins reach 0.396 ns.
- In `nleq_c10` the multiply-accumulate adder has five levels where the plan
  expected four, and it needed sizing at placement. Its worst hold, +0.048
  ns, is a scan link behind a clock gate that no model carries.

## 3. Releases

| Release | Commit | Content |
|---|---|---|
| 1.0 | ddbb239 | 79.5 MHz base and 82.5 MHz revision, 118.2 and 120.8 mW |
| 1.1 | 38c2f51 | SRAM ports and rare registers clocked only when used, 87.4 and 88.9 mW |
| 1.2 | 3c6eb11 | Every SRAM rests deselected, as a functional ECO, 88.0 and 89.5 mW |
| 1.3 | 6f2a4ab | Hand-off views completed on release 1.2's layouts |
| 2.0 | 57617a7 | New base on every layer, own SRAM port 1 gate, 74 spare groups, 86.7 and 88.1 mW |
| 2.1 | b2239f5 | Macros held after a scan test until a clocked core reset, as a metal-only change |
| 3.0 | 7f74197 | Release 2.1 unchanged, plus the derivative `nleq_c10` at 82.5 MHz |
| 3.1 | 4951db2 | Same layouts, hand-off views written from the sign-off's parasitics |
| 4.0 | 8d23b1d | Same layouts, plus the speed grade `nleq_f90` at 90 MHz |

## 4. Building and checking

The flow needs the sky130A PDK in `$PDK_ROOT`, OpenROAD and KLayout, the
installed synthesis, layout, simulation and equivalence tools, and the
machine's sign-off command `signoff`. `tools/README.rst` names the tools,
their versions and the step each runs. A database is signed off only by a
`signoff` run that ends in SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | Landing checks (benches at 6 and 10 terms and 90 MHz, loop monitor, placement, equivalence, early sign-off, floorplan) |
| `make sim` | Testbench runs on the RTL |
| `make place`, `make layout` | Synthesis to placement, then clock tree, routing, GDS and sign-off DEF |
| `make c10-layout`, `make f90-layout` | Layout of the derivative and of the speed grade |
| `make signoff` | Full release build of all four databases, their own checks, hand-off views and sign-off runs |
| `make release-runs` | The four sign-off runs at the release bars, after `make signoff` |
| `make signoff-base` (`-eco`, `-c10`, `-f90`) | One sign-off run |
| `make c10-own-checks`, `make f90-own-checks` | Own checks of the derivative and of the speed grade |
| `make handoff`, `make handoff-signoff` | Hand-off views, then the views against the sign-off's extraction |
| `make loop-length` | Loop length monitor on every bench run of the three descriptions |
| `make clock-tree-count` | Trunk and leaf buffers of the `clk` tree (`c10-`, `f90-`) |
