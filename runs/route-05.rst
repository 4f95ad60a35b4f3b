route-05: make signoff from a clean checkout, release 1.0
==========================================================

route-05 is ``make signoff BUILD=build SIGNOFF_FLAGS=--record`` in a fresh clone of commit 994b385, which is version 1.0. Its build inputs are route-04's: the frozen RTL, route-03's flow and the power grid with a macro grid over the register files. Synthesis, layout and GDS took 5 minutes at 8 threads, sign-off 47 minutes, and the own checks 1 minute.

.. code-block:: text

    OPEN  mutants      1 of 2 items passed, 1328 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    PASS  ir           2 of 2 items passed, 1547 s
            pass drop/VDD: 1.729 % (at most 2.4), 12.1 mV at u_back.u_records.u_even.u_macro (5.2, 71.184)
            pass drop/VSS: 1.517 % (at most 2.4), 10.6 mV at clkbuf_macro9833 (68.796, 58.32)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 93 s
    SIGNOFF OPEN ifq (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

Every other check of the command passed, among them timing in the four modes at the slow, typical and fast corners, DRC, LVS, routing, crossings, equivalence, the RTL comparison, gate-level simulation, power and the die area goal of 21,767 um2. The one open check is the mutant bar, with the five survivors argued in ``signoff/pending``. The planted stuck bit of ``tests/faults/ram_stuck_bit.patch`` fails the bench. Applied to a copy, it also makes the ``tap_bist`` run stop on the failing status that BIST reports through the TAP, with the fail bits of the eight queue banks set (macros 9 to 0)::

    ERROR at 11976.275 ns, cycle 9581: BIST status done 1 busy 0 fail 0011111111

Every own check passed on the final layout, and each failed on its bad input:

.. code-block:: text

    pass  insertion_func_slow: 263.5 ps at u_front.u_merge.entry_q[89]$_DFF_P_/CLK, limit 350 (5813 register and 20 macro clock pins)
    pass  skew_func_slow: 20.4 ps, from 243.1 at u_front.u_loop.head_tag_q[1]$_SDFF_PP0_/CLK to 263.5, limit 80
    pass  insertion_capture_slow: 263.5 ps at u_front.u_merge.entry_q[89]$_DFF_P_/CLK, limit 350 (5813 register and 20 macro clock pins)
    pass  skew_capture_slow: 20.4 ps, from 243.1 at u_front.u_loop.head_tag_q[1]$_SDFF_PP0_/CLK to 263.5, limit 80
    note  insertion_func_fast: 152.5 ps, skew_func_fast: 13.6 ps (the same in capture)
    pass  slvt_share: 6.1% of 60747 cells (3703 SLVT, 43800 RVT, 13244 LVT), limit 35%
    pass  utilization: 46.08% of a 175.23 x 116.91 um core, target 46% +- 1
    pass  scan_chains: 16 chains of 372 373 flops, spread 1
    scan shift: 16 chains, 5967 flops, 4103 cycles, 10 loads checked, no mismatch
    four-state check: no control output unknown after reset

.. list-table::
   :header-rows: 1

   * - figure
     - route-03
     - route-05
   * - setup slack, slow corner, func (ps)
     - +36.7
     - +23.6
   * - hold slack, fast corner (ps)
     - +13.0
     - +14.2
   * - static drop, VDD / VSS
     - 5.19% / 4.38% (macros at Liberty plus the specification's power)
     - 1.73% / 1.52% (macros at Liberty power)
   * - clock insertion and skew, func and capture, slow corner (ps)
     - 274.8 / 28.1
     - 263.5 / 20.4
   * - SLVT share
     - 7.7%
     - 6.1%
   * - placed cells
     - 61,074
     - 60,747
   * - power at the workload (mW)
     - 79.6
     - 66.0

Every figure of the command equals route-04's, which ran the same inputs at 4 threads. The worst setup path is ``fetch_start[5]`` into the staging buffer's dead counts, and the worst hold path ``window_q[453]`` into the loop's head register at the fast corner. The register tree came out 11 ps shorter and 8 ps tighter than route-03's, with the clock tree scripts unchanged.

The command's ``--release`` run on the same build is recorded in runs/release-01.rst, and the hand-off views in runs/handoff-01.rst.
