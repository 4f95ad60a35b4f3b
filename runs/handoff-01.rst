handoff-01: read-back of the hand-off views
===========================================

handoff-01 is ``make handoff`` on route-05's build, the final layout of version 1.0, followed by a read-back of every view in fresh sessions of the layout tool, as the core's integrators would read them. The abstract was checked against the final DEF, the GDS was opened in KLayout, each mode's SDC was read from the hand-off folder, and each timing model was read as the only cell of a small wrapper netlist and timed against flat timing of the final layout (final database, SPEF, the corner's Liberty and the func SDC) at the same corner. The read-back scripts were kept outside the repository, since they are a one-time record and not a check of the project.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` gave ``VDD`` and ``VSS`` as pins with USE POWER and USE GROUND, but with shapes on M9 only, because the grid makes pins of its M9 straps alone. It also blocked M8 and M9 over the whole outline, which covered those pins. ``flow/handoff.tcl`` now adds the M8 straps to the two pins in its session before writing the abstract, and takes the M8 and M9 blockages out of the file. The signal pins were right as written.

.. code-block:: text

    outline: LEF 179.550 x 121.230, origin 0 0; DEF die 0.000 0.000 179.550 121.230
    signal pins checked: 1411 of 1413 LEF pins
      north M5: 653 pins
      south M5: 712 pins
      west M4: 46 pins
    VDD: USE POWER, pin shapes M9 29 M8 19, DEF straps on M8 and M9 48, not in the LEF 0, LEF shapes not in the DEF 0
    VSS: USE GROUND, pin shapes M9 30 M8 20, DEF straps on M8 and M9 50, not in the LEF 0, LEF shapes not in the DEF 0
    obstructions by layer: LVTN 1 LVTP 1 RVTN 1 RVTP 1 SLVTN 1 SLVTP 1 M1 1 M2 1 M3 1 M4 1 M5 1 M6 1 M7 1

.. list-table::
   :header-rows: 1

   * - abstract
     - as written by the tool
     - hand-off
   * - supply pin shapes
     - M9 straps (29 VDD, 30 VSS)
     - M9 and M8 straps (48 VDD, 50 VSS), each equal to a strap of the DEF
   * - blockages
     - whole outline on M1 to M9 and the implant layers
     - whole outline on M1 to M7 and the implant layers
   * - signal pins
     - 1,411, shapes equal to the DEF's, all on the planned edge and layer
     - unchanged

The LEF and both models also read without a warning in OpenROAD.

Layout
------

The GDS has one top cell, ``ifq``, with the outline of the LEF. ``fakeregfile_64x64`` and ``fakeregfile_32x46`` are empty cells with ten instances, and the rows hold 36,729 filler, 48,184 decap and 3,148 tap cells. There is no metal fill. The ASAP7 platform sets no ``FILL_CONFIG`` and ``USE_FILL`` is off, so the flow's fill step copied ``5_route.odb`` to ``6_1_fill.odb``, and the kit's design rule manual lists no density rule among its rule types. Nothing was added, since there is no rule to fill to.

Constraints
-----------

``ifq_func.sdc``, ``ifq_shift.sdc``, ``ifq_capture.sdc`` and ``ifq_bist.sdc``, as ``flow/handoff_sdc.tcl`` writes them with the reference registers resolved, each read from the hand-off folder on the final database with ``clk`` at 1250 ps (10,000 in shift), ``ring_clk`` at 10,000 and ``tck`` at 40,000. All four also read in plain OpenROAD on the hand-off netlist and SPEF at SS, without the sign-off command's SDC helper that the block's own SDC sources, and gave a worst setup slack of 17.2 ps in func, capture and bist and of 1,487 ps in shift. Sign-off reads +23.6 ps at the same corner; the 6 ps between the two tools was not traced.

Timing models
-------------

Every input of both models has setup and hold to its own clock and every output a clock-to-output arc, with three exceptions, all of the func mode: ``scan_mode`` and ``scan_en`` have no arc, being held low, and ``rst_n`` has setup only. ``tap_trst_n`` has setup and hold to both edges of ``tap_tck``, which are its recovery and removal at the TAP's flops. No port has an arc to a clock other than its own.

.. code-block:: text

      512  input  fetch_data[*]            clk      setup+hold         hold_rising setup_rising
      512  output mop_entry[*]             clk      clk-to-out         rising_edge
        1  input  ring_update              ring_clk setup+hold         hold_rising setup_rising
        1  output tap_tdo                  tap_tck  clk-to-out         falling_edge
        1  input  tap_trst_n               tap_tck  setup+hold         hold_falling hold_rising setup_falling setup_rising
        1  input  rst_n                    clk      setup+NO-hold      setup_rising
    ports 1411, without the expected arcs: 3

For the comparison every port was put at zero delay from its clock with no uncertainty, outputs at the SDC's 4 fF, in the flat session and in the wrapper alike. An input's setup is then the capture edge less the slack and its hold the negative slack, and an output's clock-to-output its arrival. Read bare, the models matched flat timing on setup and hold, but every clock-to-output came out 5% short at the maximum and 5% long at the minimum (604.0 against 634.1 ps on ``fetch_ready`` at SS): the model holds the block's on-chip variation in its checks and not in its delays. A model written with both derates set to 1 confirmed it on the first layout, since its setup at ``fetch_start[2]`` fell by 36 ps while its clock-to-output stayed the same. With the block's derate on the instance's cell delays (0.95 early, 1.05 late), both models matched on every arc but one, as the table shows. All figures are in ps.

.. list-table::
   :header-rows: 1

   * - port
     - figure
     - SS model
     - SS flat
     - FF model
     - FF flat
   * - ``fetch_start[2]``
     - setup
     - 367.0
     - 366.8
     - 206.4
     - 206.3
   * - ``fetch_data[25]``
     - hold
     - 146.7
     - 146.7
     - 84.6
     - 84.6
   * - ``redirect_valid``
     - setup
     - 15.2
     - 15.2
     - -2.8
     - -2.8
   * - ``credit_return[0]``
     - setup
     - -73.9
     - -73.9
     - -60.0
     - -60.0
   * - ``ring_update``
     - setup
     - 655.0
     - 655.0
     - 304.1
     - 304.1
   * - ``tap_tdi``
     - hold
     - -3.4
     - -3.4
     - 8.9
     - 8.9
   * - ``tap_trst_n``
     - recovery (setup)
     - -49.1
     - -49.1
     - -29.2
     - -29.2
   * - ``rst_n``
     - setup
     - -104.4
     - 93.4
     - -67.0
     - 55.2
   * - ``fetch_ready``
     - clock-to-output, max
     - 634.2
     - 634.1
     - 352.7
     - 352.5
   * - ``mop_entry[440]``
     - clock-to-output, max
     - 567.2
     - 567.1
     - 293.6
     - 293.6
   * - ``mop_valid[0]``
     - clock-to-output, min
     - 404.5
     - 404.6
     - 222.5
     - 222.6
   * - ``tap_tdo``
     - clock-to-output, max (falling edge)
     - 209.2
     - 209.0
     - 103.7
     - 103.6

Of the 30 figures that both sides give at each corner, apart from ``rst_n``, none differs by more than 0.4 ps at SS and 0.2 ps at FF. ``rst_n`` is the one that disagrees, and the difference is expected. Flat timing checks it against the crossing bound of ``crossings.tcl``, one ``clk`` period without clock latency, while the model can only state the synchronizer flop's recovery against the clock at the block's pin. The difference is the tree's latency at the synchronizer (198 ps at SS, 122 ps at FF).

The read-back was first made on a layout of the same sources with route-03's grid, where it found the M8 pins and blockages of the abstract that ``flow/handoff.tcl`` now mends, and the models' missing delay derate. Its table matched flat timing to 0.6 ps in the same way.

What went unchecked: the abstract and the models were not used in a placement, route or sign-off of a core, and the GDS was not run through DRC or LVS here (sign-off does that on the block). The SPEF was only read, not compared with another extraction. The test modes have no model and were not compared. ``scan_chains.tsv`` is traced from the final DEF, and route-05's scan shift simulation of the final netlist passed against the same file.
