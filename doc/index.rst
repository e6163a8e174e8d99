===========
Adamant-TL1
===========

Adamant-TL1 is the texture L1 cache and texel reorder buffer of one texture
processor, built in ASAP7 for 1.0 GHz as one flat block. Its documents are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Content
   * - `Adamant-TL1 Specification <spec.html>`_
     - Function, pipeline, units, floorplan, clock tree, power grid, targets
       and derived sizes
   * - `Adamant-TL1 Interface Specification <interface.html>`_
     - Ports, payloads, ordering, registers, resets and the test access port
   * - `Adamant-TL1 Integration Notes <integration.html>`_
     - Outline, neighbours, pins, resets, clocks and port budgets, power and
       bumps, test modes, margins, known limits and hand-off views
   * - `Adamant-TL1 Design Review <design_review.html>`_
     - Findings of the plan's reviews and of the wait-store change's review,
       with their fixes and tests
   * - `Adamant-TL1 Release Notes <release.html>`_
     - Each release: commit, contents, tool versions, figures, release bars, open
       items and known weaknesses
   * - `Adamant-TL1 protocol models <models.html>`_
     - Murphi models of the miss, fill, replay and retire rules, their results
       and the directed tests made from their counterexamples
