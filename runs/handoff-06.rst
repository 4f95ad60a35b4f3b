handoff-06: the hand-off views of ifq_deep, read back
=====================================================

``make LEVEL=deep THREADS=4 handoff`` wrote the derivative's views from deep-04's final layout into ``build/deep/handoff`` of the clean checkout, in about 48 minutes beside deep-04's sign-off run and CI. They were read back in fresh sessions with read-back scripts that stay outside the repository, as in handoff-05: each mode's SDC at each corner with the kit's libraries, the macro libraries, ``ifq.v`` and ``ifq.spef``, against deep-04 (worst slack in ps, sign-off's in brackets):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - func, capture, bist
     - 27.188 (27.188)
     - 18.576 (18.575)
     - 293.353 (293.353)
     - 15.094 (15.094)
   * - shift
     - 1430.437 (1430.437)
     - 18.576 (18.575)
     - 1661.222 (1661.222)
     - 15.094 (15.094)

Every figure is within 0.001 ps of sign-off's, on sign-off's endpoints: ``fetch_start[2]`` to ``u_window.rest_q[3]`` for setup at SS, ``fetch_blk_valid[0]`` to the same flop at FF, ``fetch_data[26]`` and ``fetch_data[7]`` into ``u_input.data_q`` for hold, and ``rst_n`` to ``fetch_ready`` for shift setup. Each SDC gives ``clk`` 1,250 ps in func, capture and bist and 10,000 ps in shift, ``ring_clk`` 10 ns and ``tck`` 40 ns.

Abstract against the base's
---------------------------

The base's abstract was taken from the ECO's final DEF of masters-01, whose pins the base's LEF carries.

.. list-table::
   :header-rows: 1

   * - item
     - base, version 1.2
     - ifq_deep
   * - die
     - 179.55 x 121.23 um
     - 191.106 x 128.79 um
   * - north pins, M5
     - 653, x = 2.316 to 177.276 um, every 0.268 um
     - 653, x = 2.316 to 188.796 um, every 0.286 um
   * - south pins, M5
     - 712, x = 2.268 to 177.276 um, every 0.246 um
     - 712, x = 2.268 to 188.796 um, every 0.262 um
   * - west pins, M4
     - 46, y = 2.460 to 31.068 um, every 0.636 um
     - 46, y = 2.508 to 32.940 um, every 0.676 um
   * - supply shapes on M8 and M9
     - 48 of VDD, 50 of VSS
     - 52 of each
   * - blockages
     - M1 to M7 and the implant layers
     - the same

Every pin keeps its edge, layer, shape and place in the order along its edge, so the two LEFs differ only in their size and rectangles. A pin moves by up to 11.52 um on the north and south edges and by 0.05 to 1.87 um on the west. The straps keep 1.6 um every 6 um. The LEF's 1,411 pins equal the final DEF's.

Timing models
-------------

Both models have 1,411 pins and 2,827 arcs, the base's pins and arcs (first table entry, ps; the base's models were written again from masters-01's ECO database and reproduce handoff-05's figures):

.. list-table::
   :header-rows: 1

   * - arc
     - ifq_deep, slow
     - base, slow
     - ifq_deep, fast
     - base, fast
   * - setup, ``fetch_*`` (largest)
     - 328.82
     - 329.11
     - 183.12
     - 182.23
   * - hold, ``fetch_*`` (largest)
     - 204.53
     - 215.68
     - 126.31
     - 133.00
   * - setup, ``credit_return`` (largest)
     - -63.79
     - -59.22
     - -63.92
     - -60.51
   * - clock to ``mop_*``, late (largest)
     - 582.44
     - 571.97
     - 307.08
     - 302.28
   * - clock to ``fetch_ready``, late
     - 583.48
     - 596.51
     - 339.38
     - 343.34

``mop_*`` comes out 10.5 ps later than on the base at SS (``mop_blk_pc[46]``) and 4.8 ps later at FF, and the fetch setup reads 0.9 ps more at FF, so unlike the speed grade the derivative asks slightly more of the core than the base on those arcs. The cause was not traced.

The models were compared with flat timing of the final layout on all 1,404 ports that have arcs, with the block's derate on the instance. Outputs agree within 1.17 ps at SS and 0.35 ps at FF, and every other input arc within 0.77 ps of the layout tool's flat timing, but 28 setup arcs at SS and 26 at FF on ``fetch_start``, ``fetch_live`` and ``fetch_blk_valid``. There the model reads up to 20.6 ps less than flat timing at SS (``fetch_live[19]``, ``fetch_start[6]``) and 10.5 ps less at FF, on paths through the window's adder chain into ``rest_q``. The layout tool and OpenROAD also differ by up to 19.4 ps on these inputs, and the model's largest fetch setup at SS is 6.0 ps under OpenROAD's flat figure (334.85 ps on ``fetch_blk_valid[0]``). For ``fetch_live[19]`` with zero port delays both timers give 951 to 952 ps of slack to ``rest_q[3]`` and the model 972 ps. The path runs through a chain of full adders in which the sum output of a cell follows its own carry output (FAx1, CON to SN), which other arcs do not do, but the error was not traced further, so the integration notes tell the core to time these three ports flat or with 21 ps of margin. handoff-05 compared 30 port arcs and did not include these, so whether the base's and the grade's models share the error is not known.

Other views
-----------

* ``ifq.gds`` is the flow's final GDS byte for byte, with the one top cell ``ifq`` and the ten macros as empty cells at the DEF's places and orientations.
* ``ifq.v`` has the DEF's 65,950 instances other than taps, fillers and decaps, with the DEF's names, masters and 296,984 connections.
* ``ifq.spef`` equals sign-off's extraction at each corner apart from its date, and ``spare_cells.csv`` equals doc/spare_cells_deep.csv.
* ``scan_chains.tsv`` has sixteen chains of 426 or 427 flops (6,822) with 32 lockup latches, and every scan flop of ``ifq.v`` is on a chain.

Not checked: the typical corner, for which no views are handed off; DRC and LVS of the GDS beyond sign-off's of the same file; the read-back on the final DEF instead of the netlist, and with sign-off's own sequential libraries; the chain description's inversions; the base's models against flat timing; and table entries other than the first.
