Rosasite-IFQ design review
==========================

The plan was reviewed before any design work against the requirements alone, by people who had no part in it, working concrete cases through it. A second reading of the plan later added six cases (S1 to S6). Each finding below gives the failing case, its severity, the fix that the specification now carries (or the reason for none), and the bench run or flow step that covers it. The bench runs are those of the top-level testbench (tb/README.rst); their results are recorded in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A ten-instruction loop entered at parcel 3 gives blocks of nine and one instructions. Groups limited to two blocks deliver 10 instructions in 2 cycles, 5.0 a cycle against 6.
     - high
     - Records are read ahead into a buffer of at least four, and a group spans up to four blocks, with four record slots named by tag mod 4.
     - ``branchy`` (rate goal, with the one-instruction blocks as a directed case)
   * - R2
     - With a registered credit counter the loop is five cycles, and 32 credits give 6.4 a cycle.
     - high
     - The credit input register is added into the available count in the same cycle, which gives a four-cycle loop. The default is 48.
     - ``workload`` (rate goal); ``credits`` at 32 credits
   * - R3
     - Without a room term, staged parcels are overwritten by the next transfer. At 32 parcels a carried half plus a whole transfer never fits, and the count stops for good.
     - medium
     - ``fetch_ready`` requires room for all staged parcels. The window appends partially at every depth from 32 to 64.
     - ``workload`` and ``branchy``; a straddle at the window's end in ``fusion``
   * - R4
     - Blocks that own no entry (dead parcels, a lone straddle half, the second of a fused pair across blocks) join two even tags in one group or leak tags.
     - high
     - A block with no live parcel takes no tag. A tagged block that owns no entry is presented once as a record and frees its tag. Pairs never cross blocks (S6).
     - ``branchy`` and ``redirect`` directed cases; tag-pool exhaustion in ``credits``
   * - R5
     - A pair split across two pack groups does not fuse, so fusion depends on stalls.
     - low
     - Greedy pairing in program order, with the partner taken as a ninth instruction in the last lane.
     - ``fusion``, pairs at every lane position with stalls
   * - R6
     - A redirect drops entries that were charged to credits but never presented, so credits leak.
     - high
     - The flush returns every charged entry that will not be presented.
     - ``redirect``, with a check that the full count is presented afterwards
   * - R7
     - A block cut by a taken prediction mid-instruction is completed by the target block's first parcel.
     - high
     - Parcels join only across a block that follows on. A half that is not joined goes out alone, flagged illegal.
     - ``redirect`` and ``branchy`` directed cases
   * - R8
     - The TAP ignores TRST with TCK stopped, the ring loses its first access after reset, and fetch accepts a transfer at the edge where reset asserts.
     - high
     - Asynchronous-reset TAP flops, a synchronous ring reset, and ``fetch_ready`` gated by the core reset synchronizer.
     - ``reset_core``, ``reset_ring``, ``reset_tap``; the four-state simulation after reset
   * - R9
     - A chain ending on a core flop cannot meet the 4 ns scan port budget at 800 MHz.
     - high
     - Every chain begins and ends on a ring flop beside the west ports, with lockup latches at clock changes.
     - scan chain check and sign-off slack in every mode (after stitching)
   * - R10
     - The limits hold no bound on clock insertion or skew.
     - high
     - A script of the project's own measures insertion and skew at register and macro clock pins in func and capture modes.
     - clock script in ``make signoff`` (after the clock tree)
   * - R11
     - The size bar allows three times the planned cell count.
     - medium
     - None in the limits, which are a ceiling. The first synthesis counts cells by unit and sets the window depth.
     - first-synthesis cell count in runs/
   * - R12
     - Channels narrower than 14 um beside macros get no tap cells.
     - medium
     - Channels of at least 14 um, paired banks abutting back to back, record macros just north of the row ends.
     - floorplan check script in CI; ``signoff run --early`` tap rule

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A taken branch in a block's last parcel has the same live mask as no taken branch, so the taken flag cannot be set.
     - high
     - New port ``fetch_taken``, one bit a block, used for the entry's taken flag and the follow-on rule.
     - ``branchy`` directed case
   * - S2
     - Follow-on by full PC plus 32 rejects a jump into the middle of a block.
     - high
     - A block follows on when its PC[38:5] is the previous block's plus one.
     - ``branchy`` (targets with PC[4:1] not zero)
   * - S3
     - A straddling branch in the last lane can reach decode without the next block's record.
     - high
     - A group counts the next tag for an entry with the ``next`` bit and ends before it unless that record fits.
     - ``branchy`` and ``fusion`` directed cases
   * - S4
     - A fused auipc and c.jalr gives decode no way to find the link address, and the entry has no spare bit.
     - medium
     - Pairs fuse only when both write the same register, so no destination field is needed, and the entry carries a size flag for each instruction.
     - ``fusion`` (auipc followed by c.jalr)
   * - S5
     - A core reset alone restores 48 credits after the ring configured fewer, when the update toggle happens to be back at 0.
     - high
     - After every core reset the core loads the ring's held configuration, whatever the toggle's level, before ``fetch_ready`` or dequeue is enabled.
     - ``reset_core``
   * - S6
     - Fusion depends on when the next block arrives.
     - medium
     - Pairs fuse only within one block. A possible first instruction waits while its block's remaining parcels are staged, and the extra-partner rule applies at the last lane that the pack-width limit allows.
     - ``fusion`` (late arrival and pack-width cases)

Review of the derivative ifq_wide
---------------------------------

The plan of the derivative (Rosasite-IFQ plan, Derivative ifq_wide) was reviewed against its budgets before its layout, by a reviewer who had no part in it. The arithmetic of the die, core, grid, pins and bumps was found sound, and three faults were shown. The fix column gives what the review asked for and, where the runs then showed otherwise, what the layout does.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - With the bank row's bottom edge at a quarter of the 92.88 um core (25.92 um in the die), the north band is 40 um tall, with 7,170 um2 free for about 4,940 um2 of input, window and loop cells: 69%, or 74% with the tree and repair buffers, against 50% on the base, while the south band is at 30%.
     - high
     - The review's fix, a row bottom near 19.4 um from the bands' loads, was laid out first (runs/wide-01.rst). The placer put 4,471 um2 north and 1,547 um2 south (53.4% and 51.4%), and the global router overflowed 1,135 gcell edges, three quarters of them in the 16 um south band, whose horizontal tracks the read and write crossbars and the record outputs share. The row is therefore back at a quarter of the core height (23.76 um above the core's bottom edge), where the bands read 53.2% and 50.8% and the overflow fell to 315 edges (runs/wide-02.rst).
     - the floorplan check's band densities on the derivative; wide-01 and wide-02, each with its congestion map
   * - D2
     - The derivative's outline is 2:1 at 55.1%, and a core of 9,415 um2 at 46% needs 20,467 um2, more than the area goal allows. The base's floorplan check (46% within 1, width over height 1.5 within 0.01) fails on it.
     - medium
     - The base keeps 3:2 at 46%. The 2:1 shape and 55% are the derivative's own targets, because its slot is shorter, and the floorplan check reads each level's targets from its settings.
     - ``make check-floorplan`` on both levels in CI; ``make LEVEL=wide check-floorplan-wide-fails``, which holds the derivative to the base's targets and must fail on utilization and outline
   * - D3
     - The die centre (95.04, 48.60) lies inside bank 3, so the clock root cannot go there, and the nearest legal point north of the row is 145.7 um from the south-west core corner.
     - low
     - No script change. The tree builder places its buffers on legal sites by itself: the root buffer stands by the ``clk`` pin and the first branch buffer in channel 1, west of bank 3. The routed tree measures 282.2 ps of insertion and 26.0 ps of skew at the slow corner in func and capture, against limits of 350 and 80 ps.
     - the own clock script on the derivative's routed layout (runs/wide-02.rst)

Review of the speed grade ifq_900
---------------------------------

The plan of the speed grade (Rosasite-IFQ plan, Speed grade ifq_900) and its limits were reviewed before the grade's first synthesis, by a reviewer who had no part in the plan. The clocks and their modes, the timing table, the power and drop estimates and the area goal were found sound, and three faults were shown. The plan and the limits carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The first limits scaled the port budgets with the clock. With 498 ps for fetch, a fetch path signed off at zero slack has 575 ps inside the block, while the 560 ps that the integration notes promise the core leaves 1111 - 560 - 38 = 513 ps, so it fails by 62 ps. Credits fall 69 ps short, and a ``mop_`` output gives decode 55 ps less than its 500 ps.
     - high
     - Every port budget stays at the specification's picoseconds (560, 680, 625 and 500 ps) in the grade's limits, so the block gives up all 139 ps of the shorter cycle.
     - sign-off timing of ``ifq_900`` in every mode at both corners (runs/grade-05.rst, and runs/route-10.rst on the release commit)
   * - G2
     - The fetch cone and the head-pointer loop both need about 106 ps at 900 MHz, and the loop cannot take a pipeline stage.
     - medium
     - The plan ranks the loop with the fetch cone, and each run records its worst paths by cone.
     - the first placement of ``ifq_900`` at the slow corner (runs/grade-01.rst)
   * - G3
     - The fixed outline and 46% +- 1 cap cells with scan flops at 7,552 um2, against 7,313 um2 at 800 MHz. A synthesis 4% larger reads 47.3% and fails the floorplan check, and a die sized from it breaks the area goal.
     - medium
     - The die is fixed at 179.55 x 121.23 um in the grade's settings, the cell area is checked against 7,552 um2 at the first synthesis, and repair reaches for SLVT, which has the same footprint, before upsizing.
     - the first synthesis of ``ifq_900`` with its area, and the floorplan check on the grade at the floorplan, after placement and on the final layout (runs/grade-01.rst, grade-04.rst)

Review of the derivative ifq_deep
---------------------------------

The plan of the derivative with the deeper queue (Rosasite-IFQ plan, Derivative ifq_deep) was reviewed before its RTL was written, by a reviewer who had no part in the plan and who ran no flow. Fill and drain, the wrap of 128 tags with records read ahead, a redirect with the queue full, the resets, BIST over 128-row and 64-row macros, the latency of seven edges, the macro, core and die arithmetic (2,715 um2 of macros, a die near 193.8 x 130.6 um), twelve bumps, the power estimate, about 6,900 clock sinks and a cell count near 68,000 against the ceiling of 110,000 were found sound. Three faults were shown, and the plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan named the north band as the floorplan risk and allowed the bank row up to two fifths of the core height. With the row's bottom at a quarter (34.56 um in the die on the 2.16 um grid) the north band is 59.2 um tall and 42% to 46% full. At two fifths (51.84 um) it is 41.9 um and about 70% full with the tree and repair, which is the failure of ifq_wide's first floorplan. The growth lands in the south band instead, where the tag FIFO goes from 704 flip-flops to about 1,500 with its read ports and takes the band from about 25% to about 40% on the tracks that set its height on ifq_wide.
     - medium
     - The row's bottom stays at a quarter of the core height. The risk is the south band's horizontal tracks and the channel mouths, and the floorplan check reports both bands.
     - the floorplan check on ``ifq_deep``, and its first global placement and global route with the congestion map and both bands' densities (runs/deep-01.rst)
   * - E2
     - The plan widened ring fields that do not exist. The ring of 146 bits (fusion enables, pack width, initial credits, four 32-bit status counters, four sticky bits) has no occupancy field, and a wider field would move the chip's daisy-chain bit positions for no function.
     - low
     - The ring map and segment length stay the base's, and IDCODE's part number (``0x1F91``) tells the derivative apart.
     - the ring and TAP runs of the derivative's testbench, which read IDCODE and the ring, in sign-off's bench and gate-level runs (runs/deep-04.rst, deep-05.rst)
   * - E3
     - The macro script picked banks by the master ``fakeregfile_64x64`` and records by ``fakeregfile_32x46``. On this level it would find two banks and no records and stop, and the hand-off scripts and macro models named only the base's register files.
     - low
     - Each level's settings name its bank and record masters (``BANK_MASTER``, ``RECORD_MASTER``), with the base's as defaults, and the released levels' final DEFs are rebuilt and compared with their recorded digests.
     - a rebuild of the four released layouts, with their DEF digests compared with route-10's (runs/masters-01.rst)

Review of the mends of 1.5
--------------------------

The three mends of version 1.5 (pack width from a backlog, a second capture in a core reset, BIST_STATUS after a core reset) were reviewed against the specification and the patched RTL before their layouts were signed off, without running a flow. Five cases were worked through. Two are faults of cost or wording, which the documents now carry, and three were shown not to be faults. A sixth case, M6, was found later in a simulation of the mended RTL, once their layouts had been signed off. It is a fault of the ring, mended in every level with a check of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The pair flags of the entries written at the edge at which the dequeue picks its next group would be missing if the flags were read from the flag registers, and a pair at the head of a queue that was empty one cycle before would be counted as one instruction.
     - none
     - No fix: the flags handed to the dequeue are taken from the values the flag registers take at that edge, so the entries written then are included.
     - ``credits`` and ``fusion`` with the pack-width check in every cycle, which groups from an empty queue and from a backlog both meet
   * - M2
     - The pair flags, 512 flip-flops with their write and read muxes (1,024 on ``ifq_deep``), add about 466 um2 of cells to a die fixed at RTL freeze, so the floorplan utilization leaves its target band on every level.
     - high
     - No fix inside the fixed outlines: a cheaper limit from the flags of the last entries written holds straight-line code near four instructions a cycle after a decode stall (Rosasite-IFQ plan, Cycle budget). The miss is listed in ``signoff/pending`` with each level's figure.
     - the floorplan check of each level
   * - M3
     - A capture made just before a core reset and answered just after it could seem to be answered twice, since the ring compares the synchronized acknowledge with its request.
     - none
     - No fix: the acknowledge toggle holds through the core reset, and the core answers only when the synchronized request differs from it, so each request is answered once.
     - ``reset_core``, two captures in a reset from power-up and one after a snapshot read in traffic, each followed by a capture that the release answers
   * - M4
     - Done and fail cross into the TAP through the same synchronizer, but done passes one more flop, so a clear of both at one ``clk`` edge is seen by the TAP as done without fail for one TCK cycle.
     - high
     - The TAP holds a copy of the fail bits taken when done is first seen and shows it while done is seen.
     - ``bist_reset`` with the planted fault, eight core resets over one TCK cycle (``make bist-reset-fault``, and on ``ifq_deep`` ``make deep-bist-reset-fault``)
   * - M5
     - A ring update that changes the pack width reaches the core within six ``clk`` cycles, and a group chosen in those cycles reaches the port two cycles later, so groups around a change follow either width.
     - low
     - The interface states that groups in the cycles after a ring update may follow the old width or the new one.
     - the pack-width check, which takes the wider of the two widths for ten cycles after a change
   * - M6
     - A ring reset clears the ring's request, but the acknowledge synchronizer still shows the core's toggle from before the reset for two ring cycles. With that toggle odd, a capture in the first ring cycle after a one-cycle ring reset met it at once and loaded the held snapshot, from before a core reset that was still on, instead of reading zero.
     - high
     - The ring leaves the acknowledge out of the comparison in the three ring cycles after a reset. The core clears its toggle within two ring cycles of the reset edge at any ``clk`` rate from 200 MHz, and a real answer cannot be compared before the fourth cycle.
     - ``reset_ring``, a one-cycle ring reset in a core reset and a capture in the next ring cycle (``make ring-bench-fails`` and ``make deep-ring-bench-fails`` on the sources without the mend), and every run at 200 MHz (``make slow-clock-bench``)
