Rosasite-IFQ release notes
==========================

Version 1.0
-----------

Version 1.0 is commit 994b385 (tag ``v1.0``). Every build input of the release is in that commit. Later commits add only the records of its runs and documents.

The release holds the RTL of the frozen design (Rosasite-IFQ plan, RTL freeze), its testbench and reference model, the constraints of the four modes, the synthesis, scan, floorplan, power grid, placement, clock tree and routing scripts, the sign-off configuration, and the scripts that build the hand-off views. ``make signoff`` on a clean checkout of the release commit is run route-05 (runs/route-05.rst), and ``make handoff`` on the same build gives the views of run handoff-01 (runs/handoff-01.rst). The views are not committed, since each is rebuilt from the sources.

Status
------

Version 1.0 is not signed off. route-05 gave SIGNOFF OPEN with 28 of the command's checks passed and one open, and every project script passed. The release run of the command (``signoff run signoff/ifq.toml --release``), which allows nothing open, gave SIGNOFF FAIL on the mutant bar alone, with 29 checks passed (runs/release-01.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-05
   * - setup slack, slow corner, all modes
     - 0
     - +23.6 ps
   * - hold slack, fast corner, all modes
     - 0
     - +14.2 ps
   * - clock insertion and skew, func and capture, slow corner
     - 350 and 80 ps
     - 263.5 and 20.4 ps
   * - static drop, VDD and VSS
     - 2.4%
     - 1.73% and 1.52%
   * - SLVT share
     - 35%
     - 6.1%
   * - die area
     - 21,767 um2
     - 21,767 um2
   * - straight-line and branchy rates
     - 8.0 and 6.0 instructions a cycle
     - 8.09 and 7.96
   * - fetch to decode, empty queue
     - 8 cycles
     - 7
   * - mutants, all and control
     - 26 of 30 and 14 of 20
     - 25 of 30 (open) and 18 of 20
   * - power at the workload
     -
     - 66.0 mW

Changes since the first full pass (route-03): the power grid has a macro grid over the register files and denser M8 and M9 straps, which took the static drop from 4.41% to 1.73%; the hand-off views are complete and read back; the chain description is traced from the final DEF; the test procedure and BIST description are in the integration notes.

Open items
----------

These rows stand in ``signoff/pending``, each with its figure and cause:

* ``ifq:mutants``: 25 of 30 drawn mutants caught, against a bar of 26. Survivors 23 (scan_en off the clock gates' test enable), 24 (record read-ahead during BIST), 25 (a transfer at the first edge in reset), 27 (the fifth-block check at window parcels 1 and 2) and 33 (extra reads of bank 2 beyond the occupancy) are argued to change no port in any sequence that the interface allows. Transfers at the reset edges, BIST with a full queue, scan_en high with traffic and three more seeds on every run did not show them.

Known weaknesses
----------------

* The register files have a typical-only Liberty view. Slack through the macros, the power and the static drop rest on it and are estimates. Timing derates the macros' delays by 10% each way to cover the corners.
* The drop is computed with each macro at its Liberty power (4.45 to 4.50 mW), above the specification's 1.5 mW a queue bank and 0.8 mW a record macro, and with the bumps of the core's plan. A different bump placement needs a new analysis.
* The five surviving mutants are argued invisible at the ports by reasoning. The argument was not proved: the command's equivalence proofs ran out of time, at the configured patience and at four times it.
* The timing models carry the block's on-chip variation in their setup and hold but not in their clock-to-output arcs, which read 5% short unless the core derates the block instance's cell delays (Rosasite-IFQ integration notes, Timing models). ``rst_n`` is modelled as a recovery check and not as the block's own crossing bound.
* No capture pattern was simulated. The scan shift simulation covers every chain of the final netlist, and the capture clocking of the integration notes rests on the constraints.
* The GDS has no metal fill, because the kit gives no density rule.
* The hand-off views were read back in the layout tool and OpenROAD only, not used in a placement or sign-off of the core.
