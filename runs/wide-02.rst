wide-02: ifq_wide with the bank row at a quarter of the core height, to GDS and sign-off
========================================================================================

wide-02 moves the bank row's bottom edge from 17.28 to 23.76 um above the core's (25.92 um in the die), because wide-01's overflow lay in the south band's horizontal tracks (runs/wide-01.rst). Everything else is wide-01's. It ran ``make LEVEL=wide`` to GDS, and then a whole sign-off run of ``signoff/ifq_wide.toml`` and the project's own checks on the final layout.

Placement and global route
--------------------------

.. code-block:: text

    note  band_density: north 53.2% of 7169 um2, south 50.8% of 4213 um2     (3_place.def)
    note  band_density: north 55.1% of 7169 um2, south 53.4% of 4213 um2     (6_final.def)

The south band gained 40% in height and the placer kept both bands near 51 to 53%. The global router's first pass left 315 gcell edges over capacity (330 tracks), against 1,135 in wide-01 and 150 on the base, and 172 edges (190 tracks) after the repair steps:

.. code-block:: text

    172 gcell edges over capacity, 190 tracks (189 horizontal, 1 vertical)
        y     0   10   20   30   40   50   60   70   80   90  100  110  120  130  140
       90     .    .    .    .    .    .    .    .    .    .    .    .    1    .    .
       80     .    .    .    .    .    .    .    .    .    3    .    .    7   10    1
       70     .    .    .    .    .    .    .    .    .    1    .    .    1    .    .
       50     .    .    .    .    .    .    .    .    8    1    1    .    .    .    .
       40     .    .    .    .    .    1    .    .    2    .    2    .    .    1    .
       30     .    .    .    .    .    2    .    1   11    .   10    4    .    4    .
       20     .    .    .    .    .    3    .    2   23    6   15    5    4    9    .
       10     .    .    .    .    .    .    .    .    9    5    1    .   19    .    .
        0     .    .    .    .    .    .    .    .    1   13    .    .    3    .    .

What is left lies at the mouths of channels 1 and 2, beside the pin edges of banks 3, 4 and 5, and in the south band below them. The tightest area is (87.8, 21.7) to (90.1, 23.9) um, under the west edge of bank 3, at 109% of what detailed routing can fill. Four changes aimed at it are in runs/wide-03.rst. None removed it, so detailed routing was started with these 172 edges left to it, as the base's was with 92.

Routing and the final layout
----------------------------

The detailed router ended with 0 violations after 21 s, and antenna repair found nothing. The flow's repair met setup before routing (+14.0 ps at global route, against -11.6 ps before repair) and kept its 20 ps of hold margin.

Sign-off
--------

The whole run of ``signoff/ifq_wide.toml`` on this build took 47 minutes:

.. code-block:: text

    PASS  slack        96 of 96 items passed, 655 s
    PASS  ir           2 of 2 items passed, 1476 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 1288 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ifq_wide: run once with --record, and commit it
    SIGNOFF FAIL ifq_wide (not signed off): 29 passed; failed: mutants, record; not applicable: frozen, antenna, levels

Every other check passed, among them DRC, LVS, routing, crossings, equivalence with the synthesized netlist and with the RTL, gate-level simulation, BIST and the planted stuck bit, coverage, and the die area goal (18,476 um2, at most 18,476). The mutant bar failed as on the other two levels, with the same five survivors, because the derivative's row in signoff/pending was written after the run had read the list. The record check needs a run with ``--record`` first, which the release run of ``make signoff`` makes.

The own checks all passed on the final layout: the floorplan check with the level's targets (and, held to the base's targets, it failed on utilization and outline as it must), the clock tree, the SLVT share, shift through all sixteen chains (and its two bad inputs failed), and the four-state runs of the patched RTL and the final netlist. The placed netlist was also proved equal to the patched RTL (``make LEVEL=wide equivalence``).

.. code-block:: text

    pass  insertion_func_slow: 282.2 ps at u_front.u_loop.head_q[41]$_DFF_P_/CLK, limit 350 (5814 register and 20 macro clock pins)
    pass  skew_func_slow: 26.0 ps, from 256.2 at u_front.u_input.kind_q[33]$_DFF_P_/CLK to 282.2, limit 80
    pass  slvt_share: 7.7% of 62840 cells (4868 SLVT, 44251 RVT, 13721 LVT), 704 of them spare cells and their ties, limit 35%
    pass  utilization: 54.56% of a 185.76 x 92.88 um core, target 55% +- 1
    pass  outline: width over height 2.000, target 2.0
    pass  scan_chains: 16 chains of 373 flops, spread 0
    scan shift: 16 chains, 5968 flops, 4103 cycles, 10 loads checked, no mismatch
    four-state check: no control output unknown after reset

.. list-table::
   :header-rows: 1

   * - figure
     - ECO of 1.2 (route-08)
     - ifq_wide (wide-02)
   * - die (um)
     - 179.55 x 121.23
     - 190.08 x 97.20
   * - setup slack, slow corner, func (ps)
     - +32.6
     - +20.0 (``fetch_pc[5]`` to ``u_input.follow_q[0]``)
   * - hold slack, fast corner (ps)
     - +11.8
     - +14.6
   * - shift setup, slow corner (ps)
     - +1405.2
     - +1487.2
   * - static drop, VDD / VSS
     - 1.73% / 1.51%
     - 1.64% / 1.68%
   * - power at the workload (mW)
     - 66.3
     - 66.3
   * - clock insertion and skew, slow corner (ps)
     - 289.2 / 34.1
     - 282.2 / 26.0
   * - SLVT share
     - 8.3%
     - 7.7%
   * - placed cells
     - 62,074
     - 62,840
   * - cell area (um2)
     - 7,987.2
     - 7,971.5
   * - utilization after routing
     - 49.6%
     - 58.7%
   * - wire length (um)
     - 554,862
     - 540,075

The setup margin is 12.6 ps smaller than on the base die. On both dies the worst path starts at a fetch input, whose budget takes 560 ps of the 1,250 ps cycle (``fetch_start[7]`` on the base, ``fetch_pc[5]`` here). Why the derivative's input paths are slower was not traced. Timing is met in every mode at every corner, so nothing was changed for it.
