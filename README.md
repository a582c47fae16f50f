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
the documents and the run records. **The design is not signed off.** The figures below come from
commit `3fe010c` (RTL `4eebcbf`), and each names the run that made it.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner, every mode | 8.566 ns, slack ≥ 0 | −0.060 ns in `func` (1 endpoint); `capture` and `shift` met | `freeze-1` sign-off |
| Hold at the slow and fast corners, every mode | slack ≥ 0 | met in `func`; −0.026 ns in `capture` and `shift` at the fast corner (12 tester inputs) | `freeze-1` sign-off |
| Setup slack at placement (trial bound) | ≥ −0.43 ns | +0.530 ns | `freeze-1` placement |
| Full load, core cycles per line bit | 56.5 to 57.0 | 57.000 | `freeze-1` sign-off bench, `+test=workload` |
| Core utilization at RTL freeze, square die | 53% | 53.17% on a 3,145 µm die | `freeze-1` utilization check |
| Cells | about 32,000 | 76,723 (17,791 registers) | `freeze-1` synthesis |
| E1 transmit pins within 5 ns of each other | 5 ns | 2.18 ns slow, 1.12 ns fast | `freeze-1` pin spread check |
| Clock insertion delay from the pad | 3.5 ns | 4.54 ns (`core_clk`, slow); 2.11 ns fast; scan clocks 3.58 to 3.60 ns slow | `freeze-1` clock check |
| Clock skew per domain and scan group | 0.6 ns | 0.53 ns slow, 0.26 ns fast (`core_clk`); at most 0.43 ns per scan group | `freeze-1` clock check |
| Hold buffers | under 8% of cell area | 0.21% | `freeze-1` hold buffer check |
| Static IR drop, each shift group alone | 2% per rail at 1.25 times | at most 0.59% (group 1) | `freeze-1` shift IR check |
| Static IR drop, full load | 1.6% at the workload's power | 0.52% on VDD, 0.48% on VSS | `freeze-1` sign-off |
| DRC and LVS | clean, no waiver | LVS passes (25 of 25 items); DRC not ended at this commit | `freeze-1` sign-off |
| Router markers and antennas | none | 0 and 0 | `freeze-1` routing and sign-off |
| Testbench | at most 12 runs, 40 s together | 11 runs pass, 587 s together | sign-off bench check |
| Coverage | 90% of lines and branches | 98.49% and 97.57% | `freeze-1` sign-off |
| Mutants | 26 of 30, and 14 of 20 in control logic | 25 of 30 (83.3%); the control draw passes | sign-off mutants check |
| Equivalence, crossings, structure, antennas, grid, power | pass | pass | `freeze-1` sign-off |
| RTL against the final netlist | pass | fails: 1,579 registers unpaired by name (configuration registers), so 11,124 next states differ; the equivalence proof passes | `freeze-1` sign-off |
| Port budgets (RMII, tester pins) | as locked | failed: counted from the register arrival; constraints corrected after the run, not yet re-timed | `freeze-1` sign-off |

## Closed and open

Closed:

- The specification, interface, integration notes, protocol models and review table in `doc/`.
  Both resequencer models pass within five minutes each (`make model`).
- The complete RTL at full size, frozen at commit `4eebcbf`, with `WINDOW` = 64 (see the run record *First synthesis and the choice of WINDOW*).
- The testbench: all eleven runs pass, and coverage is above 90%.
- The flow from synthesis to GDS on the freeze outline, with scan in eight chains and four
  groups, and `make ci` with the function checks, the flow to global placement, equivalence,
  early sign-off, the floorplan check, the scan flush and the reset check.

Open (each with its figure in `signoff/pending` or above):

- Timing: one `func` setup endpoint at −0.060 ns, twelve test-mode hold endpoints at −0.026 ns,
  and two SRAM address pins over the slew limit. These are left for an ECO on the routed database.
- Clock insertion delay from the pad is 4.54 ns at the slow corner, against 3.5 ns.
- The testbench takes 587 s against 40 s; the simulator reaches 50 to 80 µs of chip time a second.
  Gate-level simulation of the bench (sign-off's gatesim) was not run for that reason.
- The design has 76,723 cells, 2.4 times the requirements' estimate of 32,000.
- 2 ms of differential delay with 256-byte fragments and 1,500-byte packets needs 407 pool
  blocks in the worst alignment, against 384 (see the review table).
- LEF, Liberty and SPEF hand-off views are not yet written.
- The `freeze-1` sign-off run left out gatesim (bench time) and mutants (run separately). At
  this commit its DRC check had not ended after more than two hours. Its port budget failures were
  corrected in the constraints after the run; the early sign-off passes with them, and the
  layout has not been timed with them. The
  routing check reads the 61 port nets as above Metal5 at their bond pads, which stands as a
  tool item in `signoff/pending`.
- The flow times the functional mode only, so the test-mode reset and the tester inputs get no
  repair.
- `make ci` now includes the mutants and takes well over its 20-minute aim. Without the mutants,
  all eight steps passed on a clean clone of commit `dcba689` in about 18 minutes; the mutants
  alone take 58 minutes on six threads.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, the four tools that the
[tools/](tools/) folder lists, OpenROAD, KLayout, Verilator, ImageMagick (the layout
pictures) and, for `make model` only, rumur. Paths come from `PDK_ROOT` (the IHP SG13G2 kit) and
`FLOW_HOME`.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: installs what CI uses and runs `make ci` |
| `make ci` | Sign-off's lock, design and bench checks, the flow to global placement, the floorplan check and its self-test, equivalence, early sign-off, the scan flush and the reset check |
| `make place` | Synthesis, floorplan, global placement with scan stitching, placement |
| `make final` | Clock trees, routing, fill, seal ring and GDS, from the placement |
| `make signoff` | The whole sign-off run and the project's own checks on the final layout |
| `make script-checks scripts-selftest` | The project's own checks and their self-tests |
| `make model` | The two resequencer protocol models (outside CI) |
| `make docs` | The documents as HTML |

Every stage saves a checkpoint in `build/ruidoso`, and a stage runs again only when the content of
its inputs changes. Set `THREADS` to pin the thread count (4 by default).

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
