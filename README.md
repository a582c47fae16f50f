# Ruidoso-IWF

Ruidoso-IWF joins sixteen E1 links, grouped in up to eight multilink PPP bundles, to one
100 Mbit/s Ethernet port on RMII. It puts received fragments back in sequence, rebuilds the IP
packets and sends them as VLAN-tagged frames, and it cuts frames from Ethernet into fragments over
the member links of their bundle. A host configures it with frames of EtherType 0x88B5. The chip
is one flat level, `ruidoso`, in IHP SG13G2 with 79 pads and ten 512x32 SRAMs, clocked at
116.736 MHz (8.566 ns), 57 times the E1 bit rate. Release 3.1, the one that this tree builds, is
release 3.0's function with two mends of the resequencer: a peer that restarts its numbering while
a fragment is still on another link is followed at once, and a `BUNDLE_TIMER` written below the
time already waited expires at once. It is a new layout with 76 groups of spare cells and draws
39.92 mW at the sustained workload.

<img src="doc/images/routed.png" alt="Routed layout of release 3.1" width="320">

## Release 3.1

Release 3.1 is commit `ba645e5`, with the documents and records that follow it (none of the later
commits changes the RTL, the constraints or the layout flow). Its figures come from the release
run, a clean checkout of that commit with an empty build folder: `make final THREADS=8`, `make
signoff THREADS=8 SIGNOFF_JOBS=12` with `--record`, and `make handoff check_handoff` (run record
*Release 3.1*). The kit's extra DRC rules were started in a run of their own (`make extra_drc`)
and had not ended when these records were committed, so they are unchecked on release 3.1.

The mend did not fit release 3.0's spare cells: it replaces eight tests of equality by eight
12-bit comparisons at or above a limit, 285 more cells in synthesis against the 420 spares of the
resequencer's 20 groups, so release 3.1 is a new base layer (run record *Release 3.1*). It leaves
no ECO or metal-change script behind. The comparison of a layout's masks with release 3.0's,
`make metal_only METAL_ONLY_REFERENCE=runs/release3_layers.txt`, runs at any commit; by default
`make metal_only` now compares with release 3.1's digest, `runs/release31_layers.txt`.

| Target | Required | Release 3.1 (`ba645e5`) | Release 3.0 (`db90d52`) | Release 2.0 (`e0eaf49`) | Releases 1.1 (`e5917c3`) and 1.0 (`eb44f44`) |
|---|---|---|---|---|---|
| Power at the sustained workload (`power_mw`) | at most 60 mW | 39.92 mW | 40.26 mW | 39.98 mW | 86.58 mW |
| Setup, slow corner, `func` / `capture` / `shift` | slack ≥ 0 | +0.201 / +1.402 / +1.402 ns | +0.293 / +1.091 / +1.091 ns | +0.438 / +1.739 / +1.740 ns | +0.259 / +1.414 / +1.414 ns |
| Hold, every mode and corner | slack ≥ 0 | +0.094 ns (fast) | +0.092 ns | +0.095 ns | +0.098 ns |
| Clock insertion from the pad, skew (`core_clk`, slow) | 3.5 ns, 0.6 ns | 3.343 ns, 0.552 ns | 3.073 ns, 0.409 ns | 3.083 ns, 0.478 ns | 2.748 ns, 0.357 ns |
| Cells, registers (sign-off's count, synthesis) | 96,000 at most | 65,155, 17,759 | 64,870, 17,759 | 64,865, 17,759 | 76,781 (1.0) and 76,784 (1.1), 17,791 |
| Spare cells | groups within reach of every logic cell | 76 groups, 1,596 spares, 1.38% of the cell area, each kind within 314 µm (reach 400 µm) | 78 groups, 1,638 spares, 1.42%, within 369 µm | none | none |
| Utilization at global placement, die | 53 ± 1%, 3,145 µm square | 52.73%, die unchanged | 52.77% | 52.19% | 53.23% |
| Hold buffers | under 8% of cell area | 1.42% | 0.96% | 1.13% | 0.87% |
| E1 transmit pin spread | 5 ns | 2.098 ns slow, 1.068 ns fast | 2.110 ns, 1.055 ns | 1.947 ns, 1.026 ns | 2.233 ns, 1.167 ns |
| Static IR, full load / each shift group | 1.6% / 2% | 0.259% / at most 0.557% | 0.270% / at most 0.535% | 0.265% / at most 0.468% | 0.51% / 0.537% |
| Cycles per line bit | 56.5 to 57.0 | 57 | 57 | 57 | 57 |
| Bench, coverage, mutants | 12 runs at most; 90%; 85% and 70% | 11 runs pass (225 s); 98.45% and 97.57%; 29 of 30 and 18 of 20 | pass (209 s); 98.45%, 97.57%; 28/30, 18/20 | pass (159 s); same; 28/30, 18/20 | pass (402 s); 98.46%, 97.57%; 28/30, 18/20 |
| DRC, LVS, equivalence | clean | 0 markers (extra rules not ended, unchecked); 25 of 25; `equiv` and `rtl` pass | 0 markers, and 0 with the extra rules; 25 of 25; pass | 0 markers (extra rules left out), 25 of 25, pass | same as 2.0 |
| Scan flush (8 chains, slow and fast delays), reset check with gate enables | pass | pass; 2,163 gate enables known after reset | pass | pass | pass |
| Engine proofs (`make gate_proof`, `make edge_proof`) | pass | both pass | both pass | gate proof passes | n/a |

**Release 3.1 is not signed off.** Its whole sign-off run ends `SIGNOFF OPEN`, 28 checks passed,
open only on the routing check's layer item, the tool row that every release has listed, which
sign-off 1.6d, the newest on this machine, gave again. The goals pass, and so does every project
check and hand-off check. `make release` (the release bars) was not run, and would fail on that
row as release 1.0's did. Open, besides that row:

- `bench_time` (225 s against 40 s) and `pool_2ms_worst_alignment` (N1), both in
  `signoff/pending`.
- Mutant survivors 9, 91 and 94: 9 shows at the link queues' outputs but no pin-level test was
  found, and the miters of 91 and 94 gave no answer (run record *Mutant survivors*). Survivor 4
  of release 3.0 is now set aside by sign-off's own rule.
- Review findings R1 (no metal-only change timed in sign-off; the first change took a new layout),
  R2, R5 to R8, R17, R18 and R20 (section Release 3.0 of the review table), and F3 and F4 of
  release 3.1: the second phase of `+test=skew` lies outside the lossless region's new window
  condition, and the models' case M5 has no directed test.
- The hand-off equivalence check's self-test fails on release 3.1's build: on its damaged
  netlist the equivalence checker ends undecided (out of budget at 443 s), where on release 3.0's
  build it found the difference in 105 s (`handoff_equivalence_selftest` in `signoff/pending`).
  The check itself passes on both hand-off netlists.
- The kit's extra DRC rules have no result on release 3.1.
- No capture patterns were generated for any release.

`.ci/run` on a clean clone of `ac5662b`, with an empty home folder, passed all 13 steps in 693 s
on 15 cores, while the extra DRC run shared the machine.

Release 3.0 builds from commit `db90d52`, release 2.0 from commit `e0eaf49` (`make final`, `make
signoff`, `make handoff check_handoff`), and releases 1.0 and 1.1 from commit `e5917c3` (`make
final`, then `make eco1`). Each checkout holds its own RTL, bench, flow and records.

## Release 1.0 and 1.1 targets and results

The figures of release 1.0 come from a clean checkout of commit `eb44f44`, whose layout was built
from an empty build folder with `make final THREADS=8` and judged by the runs that the run record
*Closure and release 1.0* describes. The figures of release 1.1 come from a clean checkout of
commit `e5917c3`, which built release 1.0's layout again from an empty build folder (byte for
byte the same DEF), ran ECO 1 on it and judged both designs (run record *ECO 1 and release 1.1*).
The last two rows give release 1.1's figures, with the ECO's three cells on top of release 1.0's
76,781 and every timing figure equal to release 1.0's.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner, every mode | 8.566 ns, slack ≥ 0 | met in every mode: +0.259 ns `func`, +1.414 ns `capture` and `shift` | release sign-off |
| Hold, recovery and removal, every mode and corner | slack ≥ 0 | met, worst hold +0.098 ns (fast corner), worst removal +0.306 ns | release sign-off, reset report |
| Full load, core cycles per line bit | 56.5 to 57.0 | 57.000 | release bench, `+test=workload` |
| Core utilization at RTL freeze, square die | 53% | 53.23% on the 3,145 µm die (9,891,025 µm², the locked goal) | release utilization check |
| Cells | about 32,000 estimated; plan corrected to about 77,000 | 76,781 by sign-off's count (76,809 in synthesis, 17,791 registers) | release size check |
| E1 transmit pins within 5 ns of each other | 5 ns | 2.233 ns slow, 1.167 ns fast | release pin spread check |
| Clock insertion delay from the pad | 3.5 ns | 2.748 ns (`core_clk`, slow) from the input pad cell, 3.789 ns from the port with the board driver's delay into the pad; 1.358 ns fast; scan clocks 2.31 to 2.51 ns slow | release clock check |
| Clock skew per domain and scan group | 0.6 ns | 0.357 ns slow, 0.199 ns fast (`core_clk`); at most 0.308 ns per scan group | release clock check |
| Hold buffers | under 8% of cell area | 0.87% | release hold buffer check |
| Static IR drop, each shift group alone | 2% per rail at 1.25 times | at most 0.537% (group 2) | release shift IR check |
| Static IR drop, full load | 1.6% at the workload's power | 0.51% on VDD, 0.44% on VSS (86.6 mW at the workload) | release sign-off |
| DRC and LVS | clean, no waiver | DRC passes (kit's main and density decks, 0 markers; extra decks left out); LVS passes (25 of 25) | release sign-off |
| Router markers and antennas | none | 0 and 0 | release routing, release sign-off |
| Testbench | at most 12 runs, 40 s together | 11 runs pass, 35.4 ms of chip time, 442 s together | release bench |
| Coverage | 90% of lines and branches | 98.46% and 97.57% | release sign-off |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 18 of 20 in control logic | release sign-off |
| Bench on the synthesized and final netlists, four starts each | pass | 88 runs pass | release gatesim |
| RTL against the final netlist, equivalence | pass | pass | release sign-off |
| Port budgets, electrical limits, clocks | as locked | pass | release sign-off |
| Signal routing on Metal1 to Metal5 | Metal5 at most | no signal wire above Metal5; sign-off's item reads the bond pad pins (listed as a tool item) | release signal layer check, release sign-off |
| Release 1.1: ECO on the frozen layout | no cell moved, at most 3 added and 3 removed, nets rerouted bounded | 0 moved, 3 added, 0 removed or resized, 10 nets rerouted; ports, pins, pin order, outline, clock trees and placement unchanged | release 1.1 sign-off (`frozen`, goals) |
| Release 1.1: everything else | release 1.0's limits | equal to release 1.0 in every timing figure of every mode and corner; DRC 0, LVS 25 of 25, IR 0.51%, 86.58 mW; bench passes (402 s), coverage 98.46% and 97.57%, mutants 28 of 30 and 18 of 20; the ECO netlist proved equal to the patched RTL | release 1.1 sign-off, ECO timing |

## Sign-off status of releases 1.0 and 1.1

**Neither release is signed off.** In the release 1.1 runs, the whole sign-off of release 1.0
ends `SIGNOFF OPEN` with 28 checks passed, and that of release 1.1 ends `SIGNOFF OPEN` with 29
passed (its `frozen` check too). In both only the routing check's layer item fails, which
`signoff/pending` lists as a fault of the check. Release 1.0's own runs on `eb44f44` gave the same
verdict, and its run with the release bars (`make release`) ended `SIGNOFF FAIL` on that item
alone, since a release run allows nothing open. These items stay open:

- The routing check reads the 61 port nets as wired above Metal5, because each net's pin is its
  bond pad on TopMetal2 at the die edge. The nets have no wire above Metal5, and the project's
  signal layer check, which reads every signal wire and via of the final layout, stands in for
  the item and passes on both releases. Sign-off 1.6d, the newest on this machine, gave the same
  reading again on both.
- The testbench takes 385 s (release 1.0) and 402 s (release 1.1) against 40 s. Its eleven runs
  need 35.1 ms of chip time, and the simulator reaches about 90 µs of it a second. Three attempts
  are recorded in the run record *Bench time, third attempt* and in `signoff/pending`.
- 2 ms of differential delay with 256-byte fragments and 1,500-byte packets needs 407 pool blocks
  in the worst alignment, against 384 (`pool_2ms_worst_alignment` in `signoff/pending`, review
  table N1).

## Release 1.0

The release is the repository at commit `eb44f44`, with the documents and records that follow
it. It builds from its own checkout and the installed tools alone: `make final` builds the
layout, `make signoff` judges it, and `make handoff check_handoff` writes the hand-off package
and holds each view to the layout.

| Item | Where |
|---|---|
| RTL, testbench and reference model | `rtl/`, `tb/`, `model/reference/` |
| Constraints of the three modes, as sign-off reads them | `constraints/func.sdc`, `capture.sdc`, `shift.sdc` |
| Layout flow from synthesis to GDS | `flow/`, `tools/`, `make final` |
| Sign-off configuration, locked limits and open items | `signoff/` |
| Hand-off package: GDS with seal ring and fill, LEF abstract, timing model and parasitics of each corner, netlists with and without physical-only cells, mode constraints, pinout, static IR results with maps | `make handoff`, in `build/handoff/` |
| Pinout, generated from the final layout | `doc/pinout.csv`, *Ruidoso-IWF pinout* |
| Specification, interface, integration notes, review table, models | `doc/` |
| Run records and the sign-off figures | `runs/` |

## Release 1.1

Release 1.1 is ECO 1 on release 1.0's routed database, at commit `e5917c3` with the documents
and records that follow it. What follows describes that commit's tree, where `eco/` and the
ECO's make still stand. Of the later commits, only `3179ecf` touches a build file: it adds
ECO 1's patches and patched bench to `make ci`, and leaves every target of the release runs as it
was. Release 1.0's RTL (which the sign-off lock holds) and scripts stay as
they are, so `make final` still builds release 1.0, and `make eco1` then builds release 1.1 from it:
patched copies of the RTL and testbench in `build/eco1`, their synthesis, the layout change,
fill, seal ring and GDS, its timing against release 1.0 with parasitics extracted as sign-off
extracts them, and proofs that the new netlist and synthesis equal the patched RTL. `make signoff`
judges both designs side by side and runs the project checks on both layouts, and `make handoff
check_handoff` writes and checks both packages (release 1.1's in `build/eco1/handoff/`).

| Item | Where |
|---|---|
| RTL change, as a patch to a copy of `rtl/` | `eco/eco1/rtl.patch` |
| Testbench change (the N3 case counts the dropped request in 123) | `eco/eco1/tb.patch` |
| Layout change on release 1.0's final database | `eco/eco1/layout.tcl`, `make eco1` |
| Sign-off configuration with the `[frozen]` table and the ECO's goals | `signoff/ruidoso_eco1.toml` |
| Function of each release | *Ruidoso-IWF interface*, section Releases |
| Review of the change | *Ruidoso-IWF design review*, section ECO 1, release 1.1 |

## Closed and open

Closed in release 3.1:

- The resequencer's pending return to learning now stands across a store, and its loss timer
  expires at any count at or above `BUNDLE_TIMER`, in the RTL and in both models; `+test=model`
  plays both faults and fails on release 3.0's RTL.
- The documents' three statements that the chip did not meet (a datapath reset's transmit pins,
  the first RMII frame after a chip reset, the receive window condition) and eleven gaps, in the
  interface, the specification and the integration notes.
- Flow steps that keep register clock pins sharp where repair or the router stretches a leaf wire,
  and the SRAM column gap closed where it meets a back-to-back gap, so that every logic cell stays
  within reach of the spares.

Open (each with its figure in `signoff/pending`, the review table or the run records): the
routing check's layer item (a tool item), the bench time, the pool's worst alignment at 2 ms,
the three mutant survivors, review findings R1, R2, R5 to R8, R17, R18, R20, F3 and F4, the
hand-off equivalence self-test, the extra DRC rules on release 3.1, and capture patterns.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, the four tools that the
[tools/](tools/) folder lists, OpenROAD, KLayout, Verilator, ImageMagick (the layout
pictures) and, for `make model` only, rumur. Paths come from `PDK_ROOT` (the IHP SG13G2 kit) and
`FLOW_HOME`.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: installs what CI uses and runs `make ci` |
| `make ci` | Sign-off's lock, design, bench, coverage and mutants checks, beside the flow to global placement, the floorplan check and its self-test, the spare cell check and its self-test, equivalence, early sign-off, the scan flush, the reset check, the engine clock request proof, the line edge proof and the mutant proof |
| `make place` | Synthesis, floorplan, global placement with scan stitching, reset trees, placement |
| `make final` | Clock trees, routing, the routed ECO, fill, seal ring and GDS, from the placement |
| `make signoff` | The whole sign-off run, which writes its figures to `runs/signoff.csv`, and every project check on the final layout |
| `make release` | The same run with the release bars, on which an open item fails |
| `make handoff check_handoff` | The hand-off package from the final layout and sign-off reports, and the check of each view |
| `make script-checks scripts-selftest` | The project's own checks and their self-tests |
| `make extra_drc` | The kit's extra DRC rules on the final GDS, in a sign-off run of their own |
| `make edge_proof edge_proof-selftest` | The proof that a receive engine takes a bit only for a real line clock edge after every reset, and its self-test on release 2.0's engine |
| `make spares spares-selftest` | The spare cell groups of the final layout against the plan, and the check's self-test |
| `make layer_digest metal_only metal_only-selftest` | The digest of the final layout's layers, cells, components and supply wiring, its comparison with release 3.1 for a metal-only change, and the comparison's self-test |
| `make mutant_proof mutant_trace mutant_scenario` | The miter proof of survivor 4, the counterexamples of survivors 4 and 9, and survivor 9's plain case, each with a self-test (`-selftest`) |
| `make mutant_open` | The miters of survivors 91 and 94, which fail while they have no answer |
| `make model` | The two resequencer protocol models (outside CI) |
| `make docs` | The documents as HTML |

Every stage saves a checkpoint in `build/ruidoso`, and runs again when the content of its inputs
changes, not their dates. Set `THREADS` to pin the thread count of the layout tools (4 by
default; the release used 8), and `SIGNOFF_JOBS` for the jobs of the sign-off command (`THREADS`
by default; CI gives it the cores that the flow leaves).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench and its guide |
| `model/` | Resequencer protocol models and the reference model |
| `constraints/` | `func`, `capture` and `shift` constraints, and the layout's own |
| `flow/` | One script per layout stage, the hand-off views, and the settings |
| `scripts/` | The project's own checks and generators |
| `signoff/` | Sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `doc/` | Specification, interface, integration notes, pinout, models and the review table |
| `runs/` | Run table and records of the runs that decided something |
| `formal/` | The proofs that each line engine's registers change only on its clock requests and that a receive engine takes only real line bits, and the mutant miters |
| `tools/` | What names the tools: synthesis script, make includes, versions |
