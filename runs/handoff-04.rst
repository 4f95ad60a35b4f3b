handoff-04: the hand-off views of ifq_wide, read back
======================================================

``make LEVEL=wide THREADS=4 handoff`` wrote the derivative's views from wide-02's final layout into ``build/wide/handoff`` in about 25 minutes. They were read back in fresh sessions with the read-back scripts of handoff-03, which stay outside the repository, pointed at the derivative, against the whole sign-off run of wide-02 (worst slack in ps, sign-off's in brackets, kit libraries, netlist and ``ifq.spef``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - func, capture, bist
     - 19.953 (19.953)
     - 22.972 (22.972)
     - 286.119 (286.119)
     - 14.645 (14.645)
   * - shift
     - 1487.183 (1487.183)
     - 22.972 (22.972)
     - 1701.686 (1701.686)
     - 14.645 (14.645)

Every figure is within 0.001 ps of sign-off's, to the three decimals that sign-off reports, and every worst path ends on sign-off's endpoint: ``fetch_pc[5]`` to ``u_input.follow_q[0]`` for setup at SS, ``fetch_data[155]`` to ``u_input.data_q[155]`` for hold, and ``rst_n`` to ``fetch_ready`` for shift setup.

* ``ifq.lef`` matches the final DEF: outline 190.08 x 97.20 um, 1,411 signal pins with the DEF's shapes (653 north and 712 south on M5, 46 west on M4), VDD on 31 M9 and 15 M8 shapes and VSS on 31 and 16, which are all the straps on those layers, and blockages on M1 to M7 and the implant layers alone.
* The GDS is the flow's final GDS byte for byte: the one top cell ``ifq`` of 190.08 x 97.20 um and the ten macros as empty cells, with the same layers as the base's.
* The timing models match flat timing of the final layout on the 30 port arcs a corner of handoff-02 to within 0.33 ps at SS and 0.23 ps at FF with the block's derate (the largest on ``mop_entry[440]``), and read ``fetch_ready`` 29.6 and 16.2 ps short without it, as the base's do. ``rst_n`` has only its recovery arc in the models, as on the base (-95.1 ps at SS against 110.9 ps of flat slack on its bound). The models give ``tap_trst_n`` a setup of -80.9 ps and a hold of -49.6 ps at SS, where the base's give 12.99 and 9.94 ps. Flat timing agrees with the derivative's models there, and the difference from the base was not traced.
* ``ifq.spef`` equals sign-off's extraction at each corner line for line apart from its date, and ``spare_cells.csv`` equals doc/spare_cells_wide.csv.

Not checked: the netlist against the final DEF's beyond reading it with the SPEF, the chain description, the TT corner, for which no views are written, and DRC or LVS of the copied GDS beyond sign-off's on the same file.
