Ruidoso-IWF documents
=====================

Ruidoso-IWF joins sixteen E1 links in multilink PPP bundles to one RMII
Ethernet port. Its documents are listed below, and ``make docs`` builds them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Contents
   * - `Ruidoso-IWF interface <interface.html>`_
     - Ports, line and frame formats, host protocol, registers, counters,
       requests that meet, resets and the lossless region. A testbench is
       written from it.
   * - `Ruidoso-IWF specification <spec.html>`_
     - Data flow, units and memories, sizes and margins, special cases,
       clocks and modes, resets, floorplan, timing plan and test plan
   * - `Resequencer <resequencer.html>`_
     - The resequencer's protocol, its models, what they leave out, and their
       counterexamples
   * - `Ruidoso-IWF design review <design_review.html>`_
     - Failing cases of the plan reviews, with their fixes and covering runs
   * - `Ruidoso-IWF integration notes <integration.html>`_
     - Pad ring and pinout, clocks, reset and test pins, constraints by mode,
       hand-off views and what is not signed off
