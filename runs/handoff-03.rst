handoff-03: shift hold from the hand-off SDC, and the views of 1.2
==================================================================

The shift SDC of 1.1's hand-off read hold 42.65 ps at SS and 18.21 ps at FF in plain OpenSTA with the kit's libraries, against sign-off's 19.67 and 12.74 ps (runs/handoff-02.rst). This run found why, changed ``flow/handoff_sdc.tcl``, and then read back every view of version 1.2, written by ``make handoff`` from route-08's build.

Cause
-----

The kit's ICG cell has three CLK to GCLK arcs: two falling arcs with ``when`` conditions (``ENA + !ENA*SE`` and ``!ENA*!SE``) and one rising arc without. OpenSTA turns the unconditional arc off as soon as a conditional arc between the same pins has a condition that evaluates to 1. With SE or ENA constant at 1, no rising edge reaches the registers behind the gate, which left 6,229 endpoints a side untimed in shift, 696 of the 727 outputs among them. Shift variants of the SDC were read on 1.1's layout at SS:

.. list-table::
   :header-rows: 1

   * - shift SDC
     - hold, SS (ps)
     - gated registers timed
   * - case 1 on ``scan_en`` (1.1)
     - 42.65
     - no, 7,323 hold endpoints
   * - case 1 on the gates' ENA pins, or ``set_sense -positive`` on GCLK, or ``set_disable_timing`` on the SE drivers
     - 42.65
     - no
   * - a ``-combinational`` generated clock on each GCLK
     - -181.99
     - yes, without latency, since the source latency is traced through the same disabled arc
   * - ``scan_en`` free
     - 19.67
     - yes, but shift's ``scan_en`` = 1 is lost
   * - case 1 on the scan flops' SE pins, gates' SE left unknown
     - 19.67
     - yes, the gates timed open

No SDC can hold a gate's SE or ENA at 1 and still have OpenSTA time the registers behind it with this model. The shift file now holds SE at 1 on every scan flop (5,967 pins), leaves ``scan_en`` and the gates' test enable unknown, resolves the port budgets again with the gated registers clocked, and cuts the SCAN_CFG bound into the gates' SE, which ``scan_en`` overrides in shift. The port budgets then count from sign-off's registers (``window_q[597]`` at SS, ``g_lane[6].entry[57]`` at FF, against ``window_q[963]`` and ``window_q[408]`` before). That choice was also the 1 ps left when the corrected ICG libraries were read with the old file. On 1.1's layout the new files read shift hold 19.67 and 12.74 ps and setup 1405.26 and 1663.96 ps, every endpoint at SS within 0.01 ps of sign-off. At FF four ring-chain setup checks behind a lockup latch on a gated clock read 0.16 ps later than sign-off, because OpenSTA then times both conditional falling arcs and the slower one counts. They have 4.8 ns of slack. The func, capture and bist files are unchanged.

Read-back of the 1.2 views
--------------------------

``make handoff`` took 25 minutes on route-08's build. The views were read in fresh sessions with the scripts of handoff-02, which stay outside the repository, against route-08's ECO sign-off (worst slack in ps, sign-off's in brackets, kit libraries):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - func, capture, bist
     - 32.64 (32.64)
     - 19.67 (19.67)
     - 290.41 (290.41)
     - 11.79 (11.79)
   * - shift
     - 1405.24 (1405.24)
     - 19.67 (19.67)
     - 1663.95 (1663.95)
     - 11.79 (11.79)

Every figure is within 0.001 ps of sign-off's, and every worst path ends on sign-off's endpoint. Shift hold now equals sign-off's with the kit's own libraries.

* The timing models match flat timing of the ECO's layout on the 30 port arcs a corner of handoff-02 to within 0.39 ps at SS and 0.24 ps at FF with the block's derate, and read ``fetch_ready`` 30.3 and 17.4 ps short without it. ``rst_n`` differs by 224.0 and 143.0 ps, as on 1.1. The models' arcs are those of 1.1 and their area is 9,986.6 um2, since no cell was added.
* ``ifq.lef`` is byte for byte the abstract of 1.1, and matches the final DEF: outline 179.55 x 121.23 um, 1,411 signal pins on their edges and layers, VDD and VSS on 48 and 50 M8 and M9 shapes, blockages on M1 to M7.
* The GDS has the one top cell ``ifq`` and the ten empty macro cells. Against 1.1's GDS, shape counts differ on M1 to M6 and V1 to V5 alone. Shapes were counted, not compared one by one.
* ``ifq.spef`` equals sign-off's extraction of the ECO's layout line for line apart from its date, and ``spare_cells.csv`` equals doc/spare_cells.csv.

Not checked: the netlist, the chain description and the SDC files against 1.1's, and port arcs beyond the 30 of handoff-02.
