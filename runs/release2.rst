Release 2.0
===========

Release 2.0 is release 1.1's function on a new layout that clocks registers only when they can
take a new value (specification, section Clock gates). Release 1.1 drew 86.58 mW at the sustained
workload, and its flops spent 56.6 mW of it, two thirds, on clock edges that changed
nothing (run record *Power at the sustained workload, release 1.1*). Release 2.0 draws 39.98 mW,
against the goal of 60 mW and the estimate of 39.2 mW. Every figure below comes from the release
run, a clean checkout of commit ``e0eaf49`` with an empty build folder: ``make final THREADS=8``
(732 s), ``make signoff THREADS=8 SIGNOFF_JOBS=12`` with ``--record`` (5,830 s, the sign-off run
and the project checks), ``make handoff`` (155 s) and ``make check_handoff`` (173 s). The
tables of power and gates are generated from that run's sign-off folder in *Power and clock gates
of release 2.0, tables*.

The change
----------

ECO 1's RTL and test patches are in ``rtl/`` and ``tb/``, which equals the locked bench. Each line
engine's RTL gate now opens only in the engine's bit cycles and handshakes, which the engine
requests itself (``clock_request``), and the receive synchronizers run on the free group clock.
Synthesis builds the core alone, so that it can gate every register bank of four bits or more
that shares an enable, with the kit's ``sg13g2_slgcp_1``, whose test enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
     - Source
   * - Synthesized cells, registers
     - 76,809, 17,791
     - 64,865, 17,759
     - sign-off ``size``
   * - Clock gates (RTL, synthesis)
     - 576, 0
     - 576, 1,587 (6,929 bits)
     - synthesis log, SEQ-011
   * - Gated flops, ungated flops
     - 10,304, 7,487
     - 13,873, 3,886
     - ``scripts/gate_activity.py``
   * - Gate open share, flop-weighted mean
     - 48.33%
     - 3.37%
     - ``scripts/gate_activity.py``
   * - Flop clock edges left, against one an edge each cycle
     - 69.14%
     - 22.34%
     - ``scripts/gate_activity.py``
   * - Power at the workload
     - 86.58 mW
     - 39.98 mW
     - sign-off ``power``
   * - Clock tree, clock gates, flops
     - 25.28, 1.15, 56.62 mW
     - 14.92, 2.58, 19.15 mW
     - ``scripts/power_by_unit.py``
   * - Receive engines, transmit engines, resequencer
     - 20.11, 12.72, 14.33 mW
     - 1.52, 0.35, 12.27 mW
     - ``scripts/power_by_unit.py``

RTL freeze
----------

Release 2.0's RTL froze with the first full layout with the gates, a trial built from commit
``564cec2``, whose sign-off run read 42.4 mW and failed only the clock slew at five flop pins
(151.45 ps against 150 ps at the typical corner, behind one synthesis gate). Two RTL changes
followed, each with a reason from a report:

- ``57ae88e``: the configuration unit's write enable leaves out the counter read term, which a
  write never needs. The synthesis report (SEQ-011) listed 1,278 bits with late enables, 483 of
  them the settings. Synthesis now gates 6,929 bits, against 6,446.
- ``6535f44``: the transmit engine's ``plan_due`` loads only after a bit that the engine takes.
  The gating proof (``make gate_proof``) found it loading on a disabled line at rest without a
  clock request.

The flow gained one setting, a slew bound at every register pin in the tree builder
(``c18f2bc``), which buffers a small bank behind a gate where its slew would be too high.

Layout and timing
-----------------

The freeze netlist's global placement holds 52.19% of the core (utilization check), within the
53 ± 1% of the outline, so the 3,145 µm die of release 1.0 stands, with its pad order and
floorplan. The flow's final stage read +0.441 ns of setup and +0.098 ns of hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - func
     - +0.438
     - +0.290
     - +0.095
   * - capture
     - +1.739
     - +0.290
     - +0.095
   * - shift
     - +1.740
     - +0.290
     - +0.095

Slack in ns from sign-off's ``slack`` check, which times every clock gate's enable too. Release
1.1 had +0.259 ns of setup and +0.098 ns of hold. The worst setup path runs in the resequencer,
from ``job_bundle[0]`` to ``release_slot_valid``.

The project's clock check measures 3.083 ns of insertion from the ``core_clk`` pad at the slow
corner (2.748 ns in release 1.0) and 0.478 ns of skew (0.357 ns), against 3.5 ns and 0.6 ns, to
every flop, behind a gate or not. The scan groups have 2.41 to 2.56 ns and at most 0.416 ns of
skew. Sign-off's ``clocks`` check passes with a largest clock slew of 134.6 ps. Hold buffers are
1.13% of the cell area, the E1 transmit pins spread by 1.947 ns (slow) and 1.026 ns (fast), and
the static drop is 0.265% at full load and at most 0.468% for a shift group alone.

Sign-off
--------

The whole run ends ``SIGNOFF OPEN`` with 28 checks passed and one open, the routing check's layer
item, which reads the 61 port nets on their bond pads' TopMetal2 again, as on every earlier layout
(``signoff/pending``). The goals pass: power 39.984 mW (at most 60), die area, and 57 cycles per
bit. The bench passes all eleven runs (159 s), gatesim passes the bench on both netlists, coverage
is 98.45% of lines and 97.57% of branches, and the mutants check catches 28 of 30 and 18 of 20
in control logic (survivors 4 and 9, as in release 1.1). DRC finds 0 markers, LVS passes 25 of
25, ``equiv`` and ``rtl`` pass.

Every project check passes: floorplan, utilization, transmit pin spread, clock tree, hold buffers,
shift IR, the scan flush through all eight chains with and without the slow and fast delays, the
reset check (20 outputs and 2,163 gate enables known after reset on the netlist, 576 on the RTL,
and the three four-state bench runs), signal layers and the gating proof. ``check_handoff``
passes all four checks: both hand-off netlists equal the RTL, each corner's slack, the timing
models, and the pinout.

Unchecked
---------

- No new bench run could be added, since the bench is locked for this release: review finding G10
  (a line bit taken after a reset released with ``e1_rx_clk`` high) and E2 stay open.
- Capture patterns were not generated. Capture differs from release 1.x behind closed gates.
- The receive engine's five stale registers are covered by an output equivalence from reset, not
  register by register.
- The kit's extra DRC decks are left out, as before.
