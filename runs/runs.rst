Runs
====

One row per run that reached a stage. Setup figures are at the slow corner in ``func``, with 5%
derate and 0.257 ns uncertainty, ideal clocks and placement parasitics unless the stage is later.
Hold is the ideal-clock figure before any hold repair, which follows the clock trees. Area is
standard cells and SRAMs in the core. RTL names the commit, or the time of the
uncommitted working tree that the run synthesized, on 2026-12-20.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (µm²)
     - Record
   * - ``synth-1``
     - ``c3104aa``
     - 71,614
     - synthesis
     - −1.459
     - −169.36
     - n/a
     - n/a
     - n/a
     - 3,899,713 with pads
     - First synthesis and the choice of WINDOW
   * - ``F0``
     - ``68e4b15``
     - 71,614
     - global placement, failed
     - n/a
     - n/a
     - n/a
     - 0.096
     - n/a
     - n/a
     - Placement of the trial netlist
   * - ``F1``
     - ``68e4b15``
     - 71,614
     - placement
     - +0.236
     - 0
     - −0.417
     - 0.096
     - n/a
     - 3,104,313
     - Placement of the trial netlist
   * - ``F2``
     - ``68e4b15``
     - 71,614
     - placement
     - +0.641
     - 0
     - −0.430
     - 0.096
     - n/a
     - 3,107,367
     - Placement of the trial netlist
   * - ``F3``
     - tree of 18:32
     - 73,563
     - placement
     - +0.358
     - 0
     - −0.427
     - 0.096
     - n/a
     - 3,148,250
     - Placement of the trial netlist
   * - ``F4``
     - tree of 18:47
     - 87,943
     - placement
     - +1.001
     - 0
     - −0.411
     - 0.097
     - n/a
     - 3,257,751
     - Placement of the trial netlist
   * - ``F5``
     - tree of 18:53
     - 87,943
     - detailed route
     - +0.79 extracted
     - 0
     - −0.58
     - 7,541
     - 0
     - 3,363,302
     - First routes of the full design
   * - ``F6``
     - tree of 20:11
     - n/a
     - global route, failed
     - +0.04 after trees
     - n/a
     - +0.09
     - 12,533
     - n/a
     - n/a
     - First routes of the full design
   * - ``F7``
     - tree of 20:11
     - n/a
     - global route
     - +0.10
     - 0
     - +0.10
     - 2,767
     - n/a
     - n/a
     - First routes of the full design
   * - ``F8``
     - tree of 20:28
     - 76,633
     - GDS
     - +0.91 extracted; sign-off −1.047
     - 0
     - −0.54
     - 2,208
     - 0
     - 3,310,236
     - First routes of the full design
   * - ``F10``
     - tree of 21:06
     - 76,633
     - GDS
     - −0.048 extracted; sign-off −0.601
     - sign-off −12.44
     - +0.097; sign-off −0.031 in test modes
     - 2,208
     - 0
     - 3,309,395
     - First routes of the full design
   * - ``freeze-1``
     - ``3fe010c`` (RTL ``4eebcbf``)
     - 76,723
     - GDS
     - +0.530 placed; +0.504 extracted
     - 0
     - +0.102 extracted
     - 771
     - 0
     - 3,323,683
     - RTL freeze and the layout on its outline
   * - ``freeze-2``
     - ``cdafa49`` (RTL ``bb83e0d``)
     - 76,809
     - GDS
     - +0.116 placed; sign-off −0.242
     - sign-off −0.45
     - +0.107 extracted; sign-off met
     - 1,074
     - 0
     - 3,363,600
     - Second sign-off run of the frozen design
   * - ``freeze-3``
     - ``04c0f04`` (RTL ``bb83e0d``)
     - 76,809
     - GDS
     - +0.195 at the ECO; sign-off met
     - sign-off 0
     - +0.106 at the ECO; sign-off met
     - 1,074
     - 0
     - 3,364,217
     - Second sign-off run of the frozen design
   * - ``rebuild``
     - ``5c88ab5`` (RTL ``bb83e0d``)
     - 76,809
     - GDS, whole sign-off ``OPEN``
     - +0.195 at the ECO; sign-off +0.064
     - sign-off 0
     - +0.106 at the ECO; sign-off +0.103
     - 1,074
     - 0
     - 3,364,217
     - Sign-off of the rebuilt freeze-3 layout
   * - ``closure``
     - ``3ed190e`` (RTL ``6972698``)
     - 76,809
     - GDS, sign-off without the function checks, DRC and LVS
     - +0.340 at the ECO; sign-off +0.259
     - sign-off 0
     - +0.103 at the ECO; sign-off +0.098
     - 727
     - 0
     - 3,369,489
     - Reset trees and the flow's final timing; Closure and release 1.0
   * - ``release``
     - ``eb44f44`` (RTL ``6972698``)
     - 76,809
     - GDS from an empty build, whole sign-off ``OPEN``, release bars ``FAIL`` on the tool row
     - +0.340 at the ECO; sign-off +0.259
     - sign-off 0
     - +0.103 at the ECO; sign-off +0.098
     - 727
     - 0
     - 3,369,489
     - Closure and release 1.0
   * - ``release-1.1``
     - ``e5917c3`` (RTL ``6972698``, and ECO 1's patch)
     - 76,809; ECO synthesis 76,961, layout 3 cells added
     - release 1.0 GDS again from an empty build, ECO 1 on it, whole sign-off of both ``OPEN`` on the tool row
     - sign-off +0.259, both
     - sign-off 0, both
     - sign-off +0.098, both
     - 727 in release 1.0; the ECO's incremental route reported none
     - 0, both
     - 3,369,489 and 3,369,526
     - ECO 1 and release 1.1
   * - ``2.0-trial``
     - ``564cec2``
     - not recorded
     - GDS, whole sign-off ``FAIL`` on the clock slew at five flop pins
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - Release 2.0 (RTL freeze): first layout with the gates, 42.4 mW
   * - ``release-2.0``
     - ``e0eaf49``
     - 64,865
     - GDS from an empty build, whole sign-off ``OPEN`` on the tool row, hand-off checks pass
     - +0.441 flow final; sign-off +0.438
     - sign-off 0
     - +0.098 flow final; sign-off +0.095
     - 492
     - 0
     - 3,297,127
     - Release 2.0
   * - ``3.0-spares-1``
     - ``5f77357`` and spare scripts
     - not recorded
     - GDS, spares check fails, 1,008 cells beyond the reach
     - +0.321 flow final
     - not recorded
     - +0.099 flow final
     - not recorded
     - 0
     - 3,331,046
     - Spare cells for release 3.0
   * - ``3.0-spares-2``
     - ``5f77357`` and spare scripts
     - not recorded
     - placement, failed on fixed spares under the channel blockages
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Spare cells for release 3.0
   * - ``3.0-spares-3``
     - ``5f77357`` and spare scripts
     - 95,040 placed cells
     - GDS, spares, floorplan, equivalence, scan and reset checks pass, no sign-off run
     - +0.085 flow final
     - 0
     - +0.099 flow final
     - 592
     - 0
     - 3,329,496
     - Spare cells for release 3.0
   * - ``3.0-fix-1``
     - ``d9cd481``
     - 64,898 in synthesis
     - GDS, no spares, setup missed in the counters
     - −7.603 flow final
     - −659.83 flow final
     - +0.099 flow final
     - not recorded
     - 0
     - 3,306,809
     - Release 3.0
   * - ``3.0-counters``
     - ``d9cd481``
     - 64,898 in synthesis
     - GDS, no spares, counters held beside the descriptor SRAM
     - +0.431 flow final
     - not recorded
     - +0.093 flow final
     - not recorded
     - 0
     - not recorded
     - Release 3.0
   * - ``3.0-freeze``
     - ``d9cd481``
     - 64,870
     - GDS with 78 spare groups, sign-off of the logic, layout, timing and deck groups ``PARTIAL`` (21 passed, open on the tool row), extra DRC rules pass
     - +0.304 flow final
     - 0
     - +0.102 flow final
     - 592
     - 0
     - 3,348,079
     - Release 3.0 (RTL freeze)
   * - ``release-3.0``
     - ``d9cd481`` (release commit ``db90d52``)
     - 64,870
     - GDS from an empty build, same DEF as ``3.0-freeze``, whole sign-off ``OPEN`` on the tool row, project and hand-off checks pass
     - +0.304 flow final; sign-off +0.293
     - sign-off 0
     - +0.102 flow final; sign-off +0.092
     - 592
     - 0
     - 3,348,079
     - Release 3.0
   * - ``3.1-first``
     - ``7202f37``
     - 65,155
     - GDS; the spare check fails (a repair inverter 413 µm from an ``a22oi``), and after the column gap fix sign-off's clocks check fails (six pins at 270 ps, typical corner)
     - +0.367 flow final; sign-off +0.316
     - sign-off 0
     - +0.105 flow final; sign-off +0.101
     - not recorded
     - 0
     - not recorded
     - Release 3.1
   * - ``3.1-sinks``
     - ``7202f37``
     - 65,155
     - GDS with moved registers returned to their leaves; sign-off's clocks check fails on one pin (242 ps) and electrical on one SRAM address pin (0.699 ns)
     - +0.351 flow final; sign-off +0.225
     - sign-off 0
     - +0.105 flow final; sign-off +0.091
     - not recorded
     - 0
     - not recorded
     - Release 3.1
   * - ``release-3.1``
     - ``7202f37`` (release commit ``ba645e5``)
     - 65,155
     - GDS from an empty build with 76 spare groups, whole sign-off ``OPEN`` on the tool row, project and hand-off checks pass
     - +0.349 flow final; sign-off +0.201
     - sign-off 0
     - +0.105 flow final; sign-off +0.094
     - 670
     - 0
     - 3,358,690
     - Release 3.1

The release run's build folder was not kept, so two figures of ``release-2.0`` come from a
rebuild of ``e0eaf49`` from an empty build folder with ``make final THREADS=8``: the global
route's last overflow (492 tracks on 330 gcell edges) and the design area of the flow's final
report. The rebuild gave the release run's final slacks (+0.441 and +0.098 ns) and, in sign-off's
``routing`` check (``--only routing``), its wire length of 8,740,530 µm and the same open
``top_layer`` item, and the committed layout picture byte for byte. The ``2.0-trial`` figures marked not recorded were not kept from that run;
its record is the section RTL freeze of *Release 2.0*.
