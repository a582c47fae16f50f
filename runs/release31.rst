Release 3.1
===========

Release 3.1 mends two faults of the resequencer and is a new layout of release 3.0, with the same
pads, memories, clocks, limits and die. Every figure below comes from the release run unless its
row names another: a clean checkout of commit ``ba645e5`` with an empty build folder, ``make final
THREADS=8`` (329 s), ``make signoff THREADS=8 SIGNOFF_JOBS=12`` with ``--record`` (4,199 s, the
sign-off run and the project checks) and ``make handoff check_handoff``. The kit's extra DRC rules
ran in a sign-off run of their own on the release run's GDS (``make extra_drc``).

The change
----------

A store cleared the pending return to learning that an old fragment from the link with the newest
number sets, so a peer that restarted its numbering while a fragment was still on another link was
followed only after a loss-timer period of rejected fragments. The loss timer compared its count
with ``BUNDLE_TIMER`` for equality, so a limit written below the time already waited expired only
when the 12-bit count wrapped, 35.9 ms later. The RTL now clears the pending return only on
learning, and the timer expires at any count at or above the limit, in a wait and in a run of old
fragments (commit ``7202f37``). Both message models clear the pending return only on learning too,
and the message model's peer may restart with fragments still on a line (*Resequencer models*, M4
and M5).

The ``model`` run plays both faults (commit ``8b3b31d``): a restart behind a store in both forms
of the issue, with counters 80, 88 and 104 read exactly, and ``BUNDLE_TIMER`` written to 5 and to
30 twenty units into a wait, with the loss timed at the pins. On a copy of the RTL with release
3.0's ``reseq.sv`` the run fails with 11 errors, among them::

    ERROR: counter 80 is 1, expected 2 to 2
    ERROR: bundle 7 declared 305 not lost within 6.0 units after BUNDLE_TIMER 5 was written 20.00 units into the wait
    ERROR: model: bundle 0 learns 961 after the restart: 0 of 1 packets within 100 us

The limit raised to 30 passes on release 3.0's RTL as well, since the equal compare meets a
raised limit. It fails on copies whose timer expires one unit early or one unit late.

Why a new layout
----------------

Release 3.0 carries spare cells for a change in the metal layers alone, and this was the first
change after it. Synthesis of the mended RTL gives 65,183 cells against 64,898, all 285 more of
them logic, with 17,759 registers in both (``scripts/cells_by_unit.py`` on each synthesized
netlist, this machine). Eight 12-bit comparisons at or above a limit replace eight tests of
equality and share no gates with them. Release 3.0's 20 groups among the resequencer hold 420
spares, of which 20 are XOR gates and 40 are multiplexers, the cells that such a comparison is
built from. The change would have taken most of the resequencer's spares in chains through groups
up to 300 µm apart, so it was made as a new layout, and no metal-only change was drawn or timed.
``make metal_only METAL_ONLY_REFERENCE=runs/release3_layers.txt`` on the release 3.1 build fails,
as it must for a new base layer::

    metal_only: FAIL cell definition ruidoso_keepout_fill changed, drawn on Activ.filler,Metal1.filler,Metal2.filler,Metal3.filler,Metal4.filler,Metal5.filler
    metal_only: FAIL components of sg13g2_a21o_1: 479, 462 before

Release 3.1's own digest is ``runs/release31_layers.txt``, written by ``scripts/layer_digest.py``
from the release run's GDS and DEF, and ``make metal_only`` compares with it by default.

Layout
------

The first layout of the mended RTL passed every sign-off check but the clock check and failed the
spare check. Three flow changes followed, each found in that layout's reports:

- A repair inverter stood where the gap between the SRAM columns meets the back-to-back gap
  between pool banks 0 and 1, beyond the macro halos, 400.1 to 413.0 µm from the nearest spare of
  three kinds. The column gap's blockages now run through both back-to-back gaps
  (``flow/macros.tcl``, commit ``21bd631``).
- A setup repair at global route moved ``u_link_queues.word_data[27]`` off a sagging rail, 287 µm
  from its leaf buffer, and six clock pins of that leaf reached 270 ps at the typical corner,
  against 150. The global route stage now returns such a register to its place, or joins it to a
  nearer leaf of its tree (``flow/clock_sinks.tcl``).
- The router took the clock of a five-register gated bank of the fragmenter 2.2 mm round the SRAM
  block, and ``u_fragmenter.read_list[1]`` read 242 ps. The routed ECO now buffers a clock pin
  over 0.23 ns at the slow corner beside its register and routes again. Its first buffer was
  legalized 305 µm away, since the SRAM channel's density limit left no site nearer, so the ECO
  lifts the channels' limits for that step. A hold buffer of the ECO's last hold repair also
  drove a descriptor SRAM address pin at 0.699 ns against 0.595, and slew is now repaired after
  that hold repair (commit ``75b6099``).

::

    eco: worst setup 0.095 ns, worst hold 0.105 ns before the ECO
    clock_sinks: 1 register clock pins over 0.23 ns
    clock_sinks: u_core.u_fragmenter.read_list[1]$_DFFE_PN0P_/CLK at 0.239 ns gets a buffer of its own
    eco: 1 clock pins buffered and routed
    final: worst setup 0.349 ns, worst hold 0.105 ns

The release run's final DEF equals, byte for byte, the DEF of the same commit built in the working
folder.

Sign-off
--------

The whole sign-off run ends open on the routing check's layer item alone, the tool row that
``signoff/pending`` lists since release 1.0, run again here with sign-off 1.6d, the newest on this
machine, with the same result::

    SIGNOFF OPEN ruidoso (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_cycles_per_bit=57 synth_cells=65155 die_area_um2=9.891e+06 core_area_um2=6.0888e+06 cell_area_um2=1.9231e+06 wire_length_um=1.0031e+07 power_mw=39.92 period_ns=8.566 setup_slack_ns=0.20077 hold_slack_ns=0.094129 timed_endpoints=1.4584e+05 exceptions=20 excepted_endpoints=42120 max_delays_ns=8.566 multicycles=-1

Every project check passes: floorplan, utilization, transmit pin spread, clock tree, hold buffers,
shift IR, the scan flush through all eight chains with and without the slow and fast delays, the
reset check (20 outputs and 2,163 gate enables known after reset), signal layers, the gating
proof, the edge proof, the spare check and the mutant proof.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.0
   * - Setup, slow corner, ``func`` / ``capture`` / ``shift``
     - +0.201 / +1.402 / +1.402 ns
     - +0.293 / +1.091 / +1.091 ns
   * - Hold, fast corner
     - +0.094 ns
     - +0.092 ns
   * - ``core_clk`` insertion from the pad and skew, slow corner (clock tree check)
     - 3.343 ns, 0.552 ns
     - 3.073 ns, 0.409 ns
   * - Register clock pin slew, typical corner
     - 139 ps
     - under 150 ps
   * - Power at the sustained workload
     - 39.920 mW
     - 40.257 mW
   * - Static IR, full load (VDD / VSS); shift groups at most
     - 0.259% / 0.244%; 0.557%
     - 0.270% / 0.254%; 0.535%
   * - Cells (sign-off's count), wire length
     - 65,155, 10,031,000 µm
     - 64,870, 9,698,600 µm
   * - Utilization at global placement, hold buffers
     - 52.73%, 1.42% of the cell area
     - 52.77%, 0.96%
   * - E1 transmit pin spread, slow and fast
     - 2.098 ns, 1.068 ns
     - 2.110 ns, 1.055 ns
   * - Spare groups, spares, share of cell area, farthest spare
     - 76, 1,596, 1.38%, 313.7 µm
     - 78, 1,638, 1.42%, 368.9 µm
   * - Bench, coverage
     - 11 runs pass (225 s), 98.45% lines, 97.57% branches
     - 11 runs pass (209 s), same coverage
   * - Mutants
     - 29 of 30 and 18 of 20 (4, 26 and 93 set aside by rule; survivors 9, 91, 94)
     - 28 of 30 and 18 of 20 (survivors 4, 9, 91, 94)
   * - DRC, LVS
     - 0 markers, 25 of 25
     - 0 markers, 25 of 25

The latest clock pin of ``core_clk`` is now the buffered ``read_list[1]``, so the insertion and the
skew rose toward their limits of 3.5 and 0.6 ns. Sign-off's gatesim check passes the eleven runs
on the synthesized and the final netlist (22 of 22).

Extra DRC rules
---------------

``make extra_drc SIGNOFF_JOBS=2`` ran on the release run's own GDS, with the configuration that
*Release 3.0* describes. Its main, density, wells, front-end and back-end decks had ended by
13:31, and part 0 of the extra rules, which took 4,827 s on release 3.0, was still running after
2 h 10 min, while the sign-off run, the hand-off and CI shared the machine. The records were
committed without its result, so the extra rules are unchecked on release 3.1.

Unchecked
---------

- The bench's ``skew`` run's second phase lies outside the new window condition (specification,
  section Resequencer window), and no run sits at the edge that the interface names (review
  table, F3).
- Case M5 of the models has no directed test (review table, F4).
- No metal-only change has yet been timed in sign-off (review table, R1).
- The kit's extra DRC rules had not ended on release 3.1's GDS (section Extra DRC rules).
- The hand-off equivalence self-test ends undecided on its damaged netlist of release 3.1
  (``signoff/pending``, ``handoff_equivalence_selftest``).
- No capture patterns exist.

Tables
------

Generated by ``scripts/power_by_unit.py`` and ``scripts/clock_power_levels.py`` from the release
run's sign-off folder and final netlist.

.. include:: release31_tables.rst

.. include:: clock_power_release31_tables.rst
