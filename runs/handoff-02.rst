handoff-02: why the views read 6 ps short, and the views of 1.1
=================================================================

In handoff-01, plain OpenROAD read func setup at +17.2 ps on the views of version 1.0, against sign-off's +23.6 ps on the same layout. This run traced the difference at the worst path, changed how the parasitics and the SDC are written, and read back the views of version 1.1.

Cause
-----

The worst path is the same in both readings, ``fetch_start[5]`` to ``u_front.u_input.dead_q[159]``. The libraries, derates, clock pessimism removal, uncertainty, driving cell, input transition, loads and ``read_spef`` options were the same line for line. Two things were not:

* The hand-off SPEF was a copy of the flow's own extraction. Sign-off extracts again in OpenROAD, with the same RC rules and with the cut resistances of the platform's wire settings. The flow's file has 105.2 pF of wire capacitance in all against 96.3 pF, and a median of 1.15 times as much on each net (1.05 to 1.42 times from the 5th to the 95th percentile), so no single scale factor maps one onto the other. On the worst path the port to D delay was 6.2 ps longer.
* The port budgets count from the register nearest the clock's mean arrival. ``flow/handoff_sdc.tcl`` found it in the layout tool on the flow's SPEF (``u_front.u_window.window_q[1130]``), sign-off in OpenROAD on its own (``u_back.u_dequeue.head[4]``). The layout tool picked yet another register on sign-off's SPEF. The launch reference came out 0.9 ps later.

.. code-block:: text

    hand-off:  40.78  1.76  272.40 ^ u_front.u_window.window_q[1130]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    sign-off:  38.45  2.87  271.48 ^ u_back.u_dequeue.head[4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    hand-off:  1408.69 data arrival time  1425.84 data required time  17.15 slack (MET)
    sign-off:  1401.59 data arrival time  1425.21 data required time  23.62 slack (MET)

.. list-table:: Func setup at SS on the 1.0 layout, OpenROAD, hand-off netlist (ps)
   :header-rows: 1

   * - SDC reference register
     - SPEF
     - slack
   * - 1.0 hand-off, ``window_q[1130]``
     - 1.0 hand-off (flow's extraction)
     - 17.15
   * - 1.0 hand-off
     - sign-off's extraction
     - 22.59
   * - sign-off's, ``head[4]``
     - 1.0 hand-off
     - 18.81
   * - layout tool on sign-off's SPEF, ``window_q[37]``
     - sign-off's extraction
     - 23.09
   * - OpenROAD on the new SPEF, as now written
     - new hand-off SPEF
     - 23.62
   * - sign-off's own session
     - sign-off's extraction
     - 23.62

The layout tool's own timer read the same 1.0 views at +14.2 ps, on another path (``fetch_data[465]`` to ``kind_q[59]``), because it times one conditional arc of an AO33x2 cell at 65.1 ps where OpenSTA gives 60.1 ps at the same slew and load. Which arc each timer takes was not traced. Which of the two extractions is nearer the truth was not established either.

Change
------

``flow/handoff_spef.tcl`` now extracts ``ifq.spef`` in OpenROAD from the final DEF as sign-off does, and the timing models are written on it. ``flow/handoff_sdc.tcl`` resolves each mode in OpenROAD on that SPEF. Because sign-off resolves the reference register again at each corner, and picks other registers at FF, each mode now has a slow and a fast SDC. The slow-corner file alone had read fast hold in func 0.8 ps worse than sign-off (11.96 against 12.74 ps). On the 1.0 layout the new SPEF equalled sign-off's except for its date line, and the new SDC read 23.62 ps in func, capture and bist and 1499.16 ps in shift, sign-off's figures.

Read-back of the 1.1 views
--------------------------

``make handoff`` ran on route-07's build of commit 1dbd4bc, and every view was read back in fresh sessions with the scripts of handoff-01, which stay outside the repository.

Each mode's SDC was read in OpenROAD with the hand-off netlist and SPEF, slow files with the SS and fast files with the FF libraries of the kit (worst slack in ps, sign-off's in brackets):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - func, capture, bist
     - 32.62 (32.62)
     - 19.67 (19.67)
     - 291.38 (291.38)
     - 12.74 (12.74)
   * - shift
     - 1405.26 (1405.26)
     - 42.65 (19.67)
     - 1663.96 (1663.96)
     - 18.21 (12.74)

Func, capture and bist give sign-off's figures. Shift gives its setup but not its hold. In shift ``scan_en`` is held at 1, and with the kit's ICG model OpenSTA passes no clock edge through a clock gate whose test enable is held high, so the registers behind the gates go untimed and their hold paths drop out. Sign-off reads its copies of the kit's sequential libraries with the condition on the ICG's clock arc removed, and times them. With those copies, the shift files read hold 18.59 ps at the slow corner and 13.00 ps at the fast one. What remains comes from the reference register, which ``flow/handoff_sdc.tcl`` resolved with the kit's ICG model and so picked differently (``window_q[963]`` against sign-off's ``window_q[597]`` at SS). The hand-off script was not changed for this, because the release commit was already under sign-off when it was found. The integration notes say what a core must set to time shift.

The timing models were read in a wrapper and timed against flat timing of the final layout on the hand-off SPEF, on 30 port arcs a corner (setup and hold of nine inputs, and the clock-to-output of six outputs at both extremes). With the block's derate on the instance's cell delays, every arc matched to within 0.4 ps at SS and 0.2 ps at FF. Without it the clock-to-output arcs read 5% short, as in handoff-01 (30.3 ps on ``fetch_ready`` at SS). ``rst_n`` again differs by the tree's latency at the synchronizer, 224 ps at SS and 143 ps at FF (195 and 120 ps on 1.0), because the model gives its recovery against the tree and the block's SDC bounds it as a crossing without latency.

.. code-block:: text

    == SS, model with the block's derates
    fetch_start[2]   setup               322.0     321.8     0.2  u_front.u_input.dead_q[139]$_DFF_P_
    fetch_ready      clk-to-out max      640.9     640.7     0.2  u_core_rst.stage2$_DFF_PN0_
    scan_out[11]     clk-to-out max      228.4     228.0     0.4  u_ring.chain[131]$_SDFFE_PP0P_
    rst_n            setup               -33.0     191.0  -224.0  u_core_rst.stage1$_DFF_PN0_ (max_delay)

The abstract matched the final DEF as in handoff-01: the same outline, 1,411 signal pins on their edges and layers, VDD and VSS on the M8 and M9 straps (48 and 50 shapes), and blockages on M1 to M7. The GDS has the one top cell ``ifq``, the die outline and the ten empty macro cells. The models' ``area`` is now 9,986.6 um2, the spare cells included. ``spare_cells.csv`` in the hand-off folder equals doc/spare_cells.csv.
