handoff-05: the hand-off views of ifq_900, read back
=====================================================

``make LEVEL=900 THREADS=4 handoff`` wrote the grade's views from grade-04's final layout into ``build/900/handoff`` in about 36 minutes, beside grade-05's sign-off run. They were read back in fresh sessions with the read-back scripts of handoff-04, which stay outside the repository, pointed at the grade and its mode SDCs, against grade-05 (worst slack in ps, sign-off's in brackets, kit libraries, netlist and ``ifq.spef``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - func, capture, bist
     - 13.655 (13.655)
     - 18.827 (18.827)
     - 220.900 (220.900)
     - 13.273 (13.273)
   * - shift
     - 1571.857 (1571.857)
     - 18.827 (18.827)
     - 1756.072 (1756.072)
     - 13.273 (13.273)

Every figure is within 0.001 ps of sign-off's, and every worst path ends on sign-off's endpoint: ``fetch_start[1]`` to ``u_input.dead_q[154]`` for setup at SS, ``fetch_start[0]`` to ``u_window.ready_q`` at FF, ``fetch_data[52]`` to ``u_input.data_q[52]`` for hold at SS, a block table bit to ``u_loop.head_q[204]`` for hold at FF, and ``rst_n`` to ``fetch_ready`` for shift setup. Each SDC gives ``clk`` 1,111 ps in func, capture and bist and 10,000 ps in shift.

Drop-in against the base
------------------------

The grade's ``ifq.lef`` is byte for byte the base's (``build/handoff/ifq.lef``, from the ECO of 1.2): the same 179.55 x 121.23 um outline, the same 1,413 pins with the same layers and shapes, the same supply shapes on M8 and M9 and the same blockages. So the grade drops into the base's place in the core with no change to the floorplan, the pins or the grid. The timing models have the same 1,411 pins and the same 2,827 timing arcs at both corners, with the grade's own values (first table entry, ps):

.. list-table::
   :header-rows: 1

   * - arc
     - grade, slow
     - base, slow
     - grade, fast
     - base, fast
   * - setup, ``fetch_*`` (largest)
     - 230.22
     - 329.11
     - 135.31
     - 182.23
   * - hold, ``fetch_*`` (largest)
     - 189.97
     - 215.68
     - 106.51
     - 133.00
   * - setup, ``credit_return`` (largest)
     - -37.92
     - -59.22
     - -47.23
     - -60.51
   * - clock to ``mop_*``, late (largest)
     - 507.43
     - 571.97
     - 264.99
     - 302.28
   * - clock to ``fetch_ready``, late
     - 468.94
     - 596.51
     - 268.28
     - 343.34

Every setup and clock-to-output figure of the grade is below the base's but the credit setup, which is larger and still negative. So at its ports the grade asks no more of the core than the base does.

Other views
-----------

* ``ifq.lef`` matches the grade's final DEF: 1,411 signal pins with the DEF's shapes, VDD on 48 and VSS on 50 M8 and M9 shapes, which are all the straps on those layers, and blockages on M1 to M7 and the implant layers alone.
* The GDS is the flow's final GDS byte for byte, with the one top cell ``ifq`` and the ten macros as empty cells.
* The timing models match flat timing of the final layout on the 30 port arcs a corner to within 0.39 ps at SS and 0.44 ps at FF with the block's derate. The largest is ``fetch_start[2]`` setup at FF, where the model's table reads 0.44 ps more than flat timing, on the safe side, with or without the derate. Without the derate the models read ``fetch_ready`` 24.4 and 13.8 ps short, as the base's do. ``rst_n`` has only its recovery arc in the models, as on the base.
* ``ifq.spef`` equals sign-off's extraction at each corner apart from its date, ``spare_cells.csv`` equals doc/spare_cells_900.csv, and ``scan_chains.tsv`` has sixteen chains of 373 flops. That is one flop more than the base's 5,967: ``u_cfg.busy_seen``, the register that 1.2's patched sources add, which the base's ECO built from a spare flop off the chains and a fresh synthesis puts on them, as in the derivative.

Not checked: ``ifq.v`` against the final netlist beyond reading and linking it with the SPEF, the typical corner, for which no views are handed off, and DRC or LVS of the handed-off GDS beyond sign-off's of the same file.
