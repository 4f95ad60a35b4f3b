wide-01: first placement and global route of ifq_wide, with the bank row at 17.28 um
====================================================================================

wide-01 is the derivative's first run, ``make LEVEL=wide global-route`` with the floorplan that the plan gave after finding D1 (Rosasite-IFQ design review, Review of the derivative ifq_wide): the die of 190.08 x 97.20 um, the bank row's bottom edge 17.28 um above the core's (19.44 um in the die), spares on 8 x 4 tiles. The netlist is the synthesis of version 1.2's patched sources (``make eco-synth``).

The floorplan came out at 54.43% with scan flops and macros, against the level's 55%. Global placement ended at an overflow of 0.0987 with 458,234 um of HPWL, against the base's 486,494 um. After the clock tree the flow's repair left setup and hold met (hold 20.0 ps, its margin).

Band densities and congestion
-----------------------------

The floorplan check on the placed DEF reported the two bands:

.. code-block:: text

    note  band_density: north 53.4% of 8373 um2, south 51.4% of 3009 um2

The plan had counted about 4,940 um2 of cells north of the row and 1,300 um2 south of it. The placer put 4,471 um2 north and 1,547 um2 south, because the write crossbar (``u_front.u_merge``, 2,806 of its cells) and the queue's bank logic settle south of the row, beside the read crossbar, as they did on the base die. The north band was not the tight one.

The global router left 1,135 gcell edges over capacity (1,255 tracks, 1,243 of them horizontal), against 150 on the base, and 473 edges (656 tracks) after the repair steps. Its tightest area was (87.8, 16.0) to (90.1, 18.2) um, under bank 3. ``scripts/congestion_map.py`` on the last report, tracks over capacity in 10 um tiles:

.. code-block:: text

    473 gcell edges over capacity, 656 tracks (651 horizontal, 5 vertical)
        y     0   10   20   30   40   50   60   70   80   90  100  110  120  130  140
       80     .    .    .    .    .    .    .    .    .    3    .    2    8   14    .
       70     .    .    .    .    .    .    .    .    .    2    .    .    2    3    .
       50     .    .    .    .    .    .    .    .    5   11    .    .    .    .    .
       40     .    .    .    .    .    .    .    .   11    4    7    .    .    3    .
       30     .    .    .    .    .    2    .    .    9    3    9    3    .   11    1
       20     .    .    .    .    .    5    .    6   10    6   15   10    1   16    2
       10     .    .    .    .    .    .    .    .   41   87    5    1   12   16    .
        0     .    .    .    .    .    .    .    1   54  218   12    .   24    1    .

(Tiles with no overflow are dots, and empty rows and columns are left out.) Three quarters of the overflow lies in the 16 um south band at the middle of the die, where the read crossbar's 512-bit bus, the record slots' 184 output bits on their way to the ends of the south edge, and the write crossbar all run east and west. The nets named in the report's worst edges are those of ``u_back.u_output``, ``mop_blk_pc``, ``mop_entry`` and ``u_back.u_queue``. In a 16 um band, M2, M4 and M6 give about 780 horizontal tracks at the router's adjusted capacity, too few for that traffic.

Decision
--------

The row's height is set by the horizontal tracks that the south band needs, not by the two bands' cell loads, which the placer balances by itself. wide-02 moves the row up to a quarter of the core height.

.. list-table::
   :header-rows: 1

   * - figure
     - wide-01
   * - floorplan utilization
     - 54.43%
   * - band densities at placement, north / south
     - 53.4% / 51.4%
   * - setup at global route, before / after repair (ps, flow estimate)
     - -27.5 / +14.1
   * - gcell edges over capacity, first route / after repair
     - 1,135 / 473
   * - standard-cell area after global route (um2)
     - 7,955.9

Detailed routing was not started on this floorplan.
