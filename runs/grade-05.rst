grade-05: sign-off of ifq_900
=============================

grade-05 is a whole run of ``signoff run signoff/ifq_900.toml`` on grade-04's layout, the build of commit a50ca6e in ``build/900``, with nothing else at sign-off beside it. It took 76 minutes.

.. code-block:: text

    PASS  lvs          7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        96 of 96 items passed
    PASS  clocks       44 of 44 items passed, 4381 s
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    OPEN  mutants      1 of 2 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL ifq_900 (not signed off): 29 passed; failed: record; open: mutants; not applicable: frozen, antenna, levels

Every check passed but two. The mutant bar is open as on the other levels, with the same 25 of 30 caught and the same five survivors (23, 24, 25, 27 and 33) as the ECO's run on the same sources, and the grade's row in signoff/pending gives the reason. The record check needs a run with ``--record``, which the release's ``make signoff`` makes.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ifq_900
   * - setup, slow corner, func, capture and bist
     - 0
     - +13.7 ps, ``fetch_start[1]`` to ``u_front.u_input.dead_q[154]``
   * - setup, fast corner
     - 0
     - +220.9 ps
   * - hold, all modes
     - 0
     - +13.3 ps fast (``u_back.u_blocks.g_bank[2].table_word[7][4]`` to ``u_front.u_loop.head_q[204]``), +18.8 ps slow
   * - shift, setup at 100 MHz
     - 0
     - +1571.9 ps slow, +1756.1 ps fast
   * - static drop at the workload's power
     - 2.4% a rail
     - 2.00% VDD (14.0 mV), 1.63% VSS
   * - power at the workload, 900 MHz
     - input to the drop
     - 74.4 mW: 50.1 mW in the macros, 13.6 mW combinational, 7.7 mW registers, 2.9 mW clock; 1.4 mW leakage
   * - clock skew by sign-off's own measure
     - none set
     - 49.5 ps, slew at the registers 32.5 ps
   * - cells
     - 100,000
     - 50,950 synthesized, 60,702 placed
   * - straight-line and branchy rate, fetch to decode
     - 8.0, 6.0, 8 cycles
     - 8.083, 7.959, 7 cycles
   * - lines and branches covered
     - 90%
     - 100% and 99.2%
   * - mutants caught, all and control
     - 26 of 30 (85%), 14 of 20
     - 25 of 30 (open), 18 of 20
   * - die area
     - 21,767 um2
     - 21,766.8 um2
   * - DRC, routing
     - clean
     - 0 violations

The plan expected about 75 mW and a drop near 1.95% on VDD at 900 MHz, and the run gave 74.4 mW and 2.00%. The worst setup path is a fetch input into the dead counts, which grade-04 clocks one buffer late, and the worst hold path at the fast corner runs from a block table into the head-pointer loop's head register.

The clock checks ended 73 minutes into the run, against 39 and 45 minutes in the last runs of the ECO and the base, most of it in the constraint audit of func, capture and bist at the slow corner, which traces the paths of each port in turn. One difference, not measured as the cause, is that at 1,111 ps the core clock shares no common period with the 10 ns ring clock or the 40 ns TCK within the timer's reach, which the timer warns of in every mode. The crossings between those clocks are bounded by their own limits, so the warning costs no slack.

Own checks
----------

The project's own checks passed on the same layout (runs/grade-04.rst): the floorplan targets at the floorplan, after placement and on the final DEF, the clock tree (291.3 ps of insertion and 49.3 ps of skew at the slow corner), the SLVT share (14.1%), shift through all sixteen chains, and the four-state runs of the patched RTL and the final netlist, with their bad inputs failing.
