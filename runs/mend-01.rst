mend-01: the three faults at the ports, their mends and the first layouts of the mended sources
==============================================================================================

Three faults of version 1.2's patched sources were shown at the ports, and so in every level: groups from a backlog ignore ``pack_width``, a second ring capture during a core reset is answered at once with a snapshot from before the reset, and BIST_STATUS can read ``0x001`` for a failed run when a core reset clears it. The ring configuration crossing was also waived on a reason that names only one of its two loads. This record gives the runs that chose the mends and the first layouts of the mended sources, in scratch folders of the working copy. The sign-off of the committed result is mend-02.

The bench's checks on 1.2's RTL
-------------------------------

The bench of the mends (``eco/fix_bench.patch``, Testbench, Mends of version 1.5) was run on 1.2's RTL with ``make fix-bench-fails``. Eight of the twelve runs fail, and only on the new checks:

.. code-block:: text

    workload    pass   FIGURE ipc_straight 8.092
    branchy     pass   FIGURE ipc_branchy 7.962 FIGURE ipc_loop 8.000
    latency     pass   FIGURE fetch_to_decode_cycles 7
    redirect    FAIL
    credits     FAIL
    reset_core  FAIL
    reset_ring  FAIL
    reset_tap   FAIL
    rvc         pass
    fusion      FAIL
    tap_bist    FAIL
    ring        FAIL

Of the 96 errors, 95 are groups beyond the width (44 of ``group of 8 entries holds 9 instructions at pack width 8, its last entry starts instruction 9``, the rest up to 11 instructions, and 12 at pack width 5), and one is the capture from power-up in ``reset_core``, which read the snapshot register's contents instead of the bits shifted in. Each failing run stops at its twelfth error. With the planted fault of ``tests/faults/ram_stuck_bit.patch``, ``bist_reset`` read ``001`` two TCK cycles after the core reset at all eight phases of TCK, where the run read ``3fd`` before the reset. On the mended sources every run passes, and ``bist_reset`` with the fault reads ``3fd`` at all eight phases, on the base (``make bist-reset-fault``) and on ``ifq_deep`` with its own fault (``make deep-bist-reset-fault``).

Two bounds for the pack width
-----------------------------

The dequeue picks the next group one cycle before the banks are read, so it must know which of the entries ahead of the head are fused pairs before it sees them. Two designs were built and run on the bench.

.. list-table::
   :header-rows: 1

   * - design
     - what the dequeue knows
     - straight-line rate after a decode stall
     - cells added
   * - recent flags
     - the pair flags of the last 32 entries written; an entry older than that counts as a pair
     - 4.33 instructions a cycle, until the next redirect, because with fetch streaming the queue stays full and every entry at the head is older than the last 32
     - a few hundred um2 less than the exact flags
   * - exact flags (kept)
     - a pair flag for every row of every bank, written with the entries and read ahead of the head
     - 8.06 instructions a cycle
     - about 466 um2 after synthesis, 9,343 against 1.2's 8,877.7 um2

The recent-flag design keeps the bound but loses half the rate after any long stall, against the straight-line target of eight, so the exact flags were kept. The flags handed to the dequeue are those the flag registers take at the edge, so an entry written at the edge at which its group is chosen is counted right (Rosasite-IFQ design review, M1).

First layouts of the mended sources
-----------------------------------

The base outline was laid out from the mended sources in the die of 1.1, fixed in the settings, and the other levels from theirs, each in a scratch folder, at eight threads. Sign-off's slack check alone was run on each.

.. list-table::
   :header-rows: 1

   * - level
     - utilization at the floorplan (target)
     - setup, slow
     - hold, fast
     - detailed routing
   * - base
     - 48.49% (46% +- 1)
     - +26.1 ps
     - +13.8 ps
     - 0 violations
   * - ``ifq_900``
     - about 48.3% (46% +- 1)
     - +11.8 ps
     - +10.0 ps
     - 0 violations
   * - ``ifq_wide``
     - 57.35% (55% +- 1)
     - not read, the slack run was ended by the stop of the session
     -
     - 0 violations
   * - ``ifq_deep``
     - 49.64% (46% +- 1)
     - not read, as for ``ifq_wide``
     -
     - 0 violations

The utilization misses its band on every level, because the dies were fixed before the mend and the flags add cells to each (the area of ``ifq_deep``'s outline is a goal of its own, and the others' dies are those of their slots). The four floorplan checks are listed as open in ``signoff/pending``. Every other floorplan target passed.

The clock floor
---------------

A probe outside the bench, a copy of the mended bench with one more run, read the status after a one-cycle ring reset followed by a capture in the next ring cycle, after traffic had moved the counters. With ``clk`` at 200 MHz it read the snapshot taken before the ring reset in three seeds of three, and at 250, 500 and 800 MHz the counters of that moment in three seeds of three each. The core clears its acknowledge toggle three ``clk`` edges after it sees the ring's reset level, and at 200 MHz that comes after the ring's first comparison. The interface gives 500 MHz as the lowest ``clk`` rate, and the release notes list the case as a weakness.
