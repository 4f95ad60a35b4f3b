synth-01: synthesis of the full RTL
===================================

This is the synthesis of the complete RTL behind place-03 and place-04, at ``WINDOW_PARCELS`` = 48, at the slow corner with the flow SDC (and the input delays on ``scan_en`` and ``scan_mode`` that place-01 showed were missing). It gave 56,819 cells, 6,018 of them flops, and after scan replacement 8,087.7 um2 of standard cells. Synthesis estimated the 1250 ps clock as met with 7 ps to spare, with the latest path from ``fetch_start`` to ``u_front.u_window.ready_q``.

Cells by unit
-------------

Cells are counted by the module that synthesis grouped them into. The pack network and the expanders have no registers of their own, so their cells fall to ``u_front`` and ``u_front.u_merge``.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - cells
     - plan
   * - input stage and staging buffer
     - ``u_front.u_input``
     - 8,516
     - 5,000
   * - alignment window, 48 parcels
     - ``u_front.u_window``
     - 28,599
     - 19,000
   * - boundary marking and count
     - ``u_front.u_loop``
     - 1,144
     - 600
   * - pack, expanders, fusion, compaction, write crossbar
     - ``u_front``, ``u_front.u_merge``, ``u_back.u_queue``
     - 8,664
     - 9,000
   * - dequeue, block FIFO, records, read crossbar, output registers, credits
     - ``u_back`` and its ``u_output``, ``u_blocks``, ``u_records``, ``u_dequeue``, ``u_credits``
     - 7,018
     - 6,500
   * - TAP, BIST, ring, configuration, synchronizers
     - ``u_cfg``, ``u_ring``, ``u_tap``, ``u_bist``, ``u_core_rst``
     - 1,979
     - 4,000
   * - top-level logic and tie cells
     - ``ifq``
     - 899
     -
   * - total after synthesis
     -
     - 56,819
     - 44,100
   * - buffers added by placement (ports, repair)
     -
     - 7,882
     - 6,000 with the clock tree

The window is half again its planned size, and the block is at 64,701 placed cells before the clock tree, against the planned 50,000. A smaller window (the plan allows 32 to 64 parcels, and the straight-line rate needs about 46) is the RTL's lever, so the figure is reported to the RTL authors rather than changed here.

Floorplan sized from it
-----------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells with scan flops
     - 8,087.7 um2
   * - ten macros (8 x 8.36 x 28.0, 2 x 6.08 x 16.8)
     - 2,076.9 um2
   * - core at 46%, three wide by two high
     - 182.03 x 121.23 um (46.06% before repair at the floorplan, 46.18% after)
   * - die, with 2.16 um from core to die edge
     - 186.35 x 125.55 um
   * - bank row, four pairs of 2 x 8.36 um with 14 um channels
     - 122.88 um wide, centred, bottom edge at 32.4 um (a quarter of the core height)
   * - record macros
     - at the west and east core edges, bottom edge at 62.64 um

What went unchecked: the cell count by unit rests on synthesis's grouping of cells into modules, which moves logic across module borders.
