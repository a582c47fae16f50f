# Ruidoso-IWF

Ruidoso-IWF joins sixteen E1 links, grouped in up to eight multilink PPP bundles, to one
100 Mbit/s Ethernet port on RMII. It puts received fragments back in sequence, rebuilds the IP
packets and sends them as VLAN-tagged frames, and it cuts frames from Ethernet into fragments over
the member links of their bundle. A host configures it with frames of EtherType 0x88B5. The chip
is one flat level, `ruidoso`, in IHP SG13G2 with 79 pads and ten 512x32 SRAMs, clocked at
116.736 MHz (8.566 ns), 57 times the E1 bit rate.

![Routed layout](doc/images/routed.png)

This repository holds the RTL, the testbench and reference model, the protocol models, the
constraints of the three modes, the layout flow from synthesis to GDS, the sign-off configuration,
the documents and the run records. **The design is not signed off.** Sign-off run 5, the first
whole run with every check, ends `SIGNOFF OPEN`: 28 checks pass and only the routing check's
layer item fails, on a fault of the check that `signoff/pending` lists. The figures below come
from the layout `freeze-3` (commit `04c0f04`, RTL `bb83e0d`), the deliverable, as rebuilt from
commit `5c88ab5` and judged in runs 4 and 5 (see the run record *Sign-off of the rebuilt freeze-3
layout*); run 5's files equal commit `0e203dd`. Each figure names the run that made it.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner, every mode | 8.566 ns, slack ≥ 0 | met in every mode, worst +0.064 ns (`func`) | run 5 sign-off |
| Hold, recovery and removal, every mode and corner | slack ≥ 0 | met, worst hold +0.103 ns | run 5 sign-off |
| Setup slack at placement (trial bound) | ≥ −0.43 ns | +0.116 ns | `freeze-2` placement |
| Full load, core cycles per line bit | 56.5 to 57.0 | 57.000 | run 5 bench, `+test=workload` |
| Core utilization at RTL freeze, square die | 53% | 53.23% on the 3,145 µm die | `freeze-2` utilization check |
| Cells | about 32,000 | 76,781 by sign-off's count (76,809 in synthesis, 17,791 registers) | run 5 size check, `freeze-2` synthesis |
| E1 transmit pins within 5 ns of each other | 5 ns | 2.115 ns slow, 1.117 ns fast | rebuilt `freeze-3` pin spread check |
| Clock insertion delay from the pad | 3.5 ns | 3.03 ns (`core_clk`, slow) from the input pad cell, 4.07 ns from the port with the board driver's delay into the pad; 1.44 ns fast; scan clocks 2.23 to 2.60 ns slow | `freeze-3` and rebuilt `freeze-3` clock check |
| Clock skew per domain and scan group | 0.6 ns | 0.45 ns slow, 0.20 ns fast (`core_clk`); at most 0.40 ns per scan group | `freeze-3` and rebuilt `freeze-3` clock check |
| Hold buffers | under 8% of cell area | 0.96% | rebuilt `freeze-3` hold buffer check |
| Static IR drop, each shift group alone | 2% per rail at 1.25 times | at most 0.508% (group 2) | rebuilt `freeze-3` shift IR check |
| Static IR drop, full load | 1.6% at the workload's power | 0.50% on VDD, 0.46% on VSS (86.6 mW at the workload) | run 5 sign-off |
| DRC and LVS | clean, no waiver | DRC passes (kit's main and density decks, 0 markers; extra decks left out); LVS passes (25 of 25) | run 5 sign-off |
| Router markers and antennas | none | 0 and 0 | rebuilt `freeze-3` routing, run 5 sign-off |
| Testbench | at most 12 runs, 40 s together | 11 runs pass, 473 s together | run 5 bench |
| Coverage | 90% of lines and branches | 98.49% and 97.66% | run 5 sign-off |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 18 of 20 in control logic | run 5 sign-off |
| Bench on the synthesized and final netlists, four starts each | pass | 88 runs pass | run 5 gatesim |
| RTL against the final netlist, equivalence | pass | pass | run 5 sign-off |
| Port budgets, electrical limits, clocks | as locked | pass | run 5 sign-off |
| Signal routing on Metal1 to Metal5 | Metal5 at most | no signal wire above Metal5; sign-off's item reads the bond pad pins (listed as a tool item) | rebuilt `freeze-3` signal layer check, run 5 |

## Closed and open

Closed:

- The specification, interface, integration notes, protocol models and review table in `doc/`.
  Both resequencer models pass within five minutes each (`make model`).
- The complete RTL at full size, frozen at commit `4eebcbf`, with `WINDOW` = 64 (see the run
  record *First synthesis and the choice of WINDOW*). Two later edits, each from a report, change
  no function (commit `bb83e0d`).
- The testbench: all eleven runs pass on the RTL and, in sign-off's gatesim, on the synthesized
  and final netlists from four starts each. Coverage is above 90%, and the mutants reach 29 of 30
  and 18 of 20 in control logic; the three that survive cannot change the pins (see
  *Ruidoso-IWF testbench*, section Mutants that survive).
- The flow from synthesis to GDS on the freeze outline, with scan in eight chains and four groups,
  test-mode repair, a scripted routed ECO, fill and seal ring. Each stage reruns when the content
  of its inputs changes.
- The whole sign-off run on the routed GDS (run 5): `SIGNOFF OPEN`, 28 checks pass, and the one
  failing item is the listed tool row below. The project's own checks pass on the same layout.
- `make ci` with lock, design, bench, coverage and mutants, the flow to global placement, the
  floorplan check and its self-test, equivalence, early sign-off, the scan flush and the reset
  check. It passed all nine steps on commit `7b39234` (2,778 s on six threads) and on `3f2b086`
  (3,047 s on four threads and five sign-off jobs, beside run 5).
- The hand-off views: LEF abstract and one timing model per corner (`make views`), each written
  in a session of its own and within 12 ps of flat timing in its derated figures on the rebuilt
  `freeze-3` layout (`make check_views`), described in *Ruidoso-IWF integration*, section
  Hand-off views.

Open (each with its figure in `signoff/pending` or above):

- The routing check reads the 61 port nets as above Metal5 at their bond pads, which stands as a
  tool item in `signoff/pending`, tried again with sign-off 1.6d in runs 4 and 5. The project's
  signal layer check stands in for it and finds no signal wire above Metal5. Nothing is signed
  off while this row stands.
- The testbench takes 473 s against 40 s. The runs need 36.6 ms of chip time, and the simulator
  reaches about 80 µs of it a second, a third of its time going to the models of the clock gates.
- The design has 76,781 cells, 2.4 times the requirements' estimate of 32,000.
- 2 ms of differential delay with 256-byte fragments and 1,500-byte packets needs 407 pool
  blocks in the worst alignment, against 384 (see the review table).
- The kit's extra DRC decks are left out of the runs, as a release of this size leaves them out.
- `make ci` takes about 46 minutes on six threads against its 20-minute aim, most of it in the
  mutants. CI now gives sign-off every core of its machine.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, the four tools that the
[tools/](tools/) folder lists, OpenROAD, KLayout, Verilator, ImageMagick (the layout
pictures) and, for `make model` only, rumur. Paths come from `PDK_ROOT` (the IHP SG13G2 kit) and
`FLOW_HOME`.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: installs what CI uses and runs `make ci` |
| `make ci` | Sign-off's lock, design, bench, coverage and mutants checks, the flow to global placement, the floorplan check and its self-test, equivalence, early sign-off, the scan flush and the reset check |
| `make place` | Synthesis, floorplan, global placement with scan stitching, placement |
| `make final` | Clock trees, routing, the routed ECO, fill, seal ring and GDS, from the placement |
| `make views check_views` | The LEF abstract and timing models, and their comparison with flat timing |
| `make signoff` | The whole sign-off run and the project's own checks, the signal layer check included, on the final layout |
| `make script-checks scripts-selftest` | The project's own checks and their self-tests |
| `make model` | The two resequencer protocol models (outside CI) |
| `make docs` | The documents as HTML |

Every stage saves a checkpoint in `build/ruidoso`, and runs again when the content of its inputs
changes, not their dates. Set `THREADS` to pin the thread count of the layout tools (4 by default), and `SIGNOFF_JOBS` for the jobs of the sign-off command (`THREADS` by default, every core in CI).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench and its guide |
| `model/` | Resequencer protocol models and the reference model |
| `constraints/` | `func`, `capture` and `shift` constraints, and the layout's own |
| `flow/` | One script per layout stage, and the settings |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `doc/` | Specification, interface, integration notes, models and the review table |
| `runs/` | Run table and records of the runs that decided something |
| `tools/` | What names the tools: synthesis script, make includes, versions |
