Rosasite-IFQ plan
=================

Rosasite-IFQ is the fetch aligner and macro-op queue of an eight-wide RV64GC core. It takes two 32-byte fetch blocks a cycle from the instruction cache, keeps their live parcels in an alignment window, finds up to eight instruction boundaries a cycle, expands compressed instructions, fuses three idioms into single macro-ops and queues the result in 512 entries of SRAM, from which decode draws under credit flow control. It is built flat as one level, ``ifq``, in ASAP7 at 800 MHz. The behaviour at the ports is specified in Rosasite-IFQ interface; this document describes how the block is built and why its sizes are what they are.

Pipeline
--------

A transfer accepted in cycle 0 moves through these stages. The number is the edge, counted from the accepting one, at which the stage's result is registered.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - unit
     - work in the cycle before the edge
   * - 1
     - F
     - input stage
     - mask each block, mark joins and pre-decode, write the raw parcels and their dead-parcel counts into the staging buffer; allocate block tags and register their records
   * - 2
     - W
     - alignment window
     - compact the staged parcels, shift out what the last count consumed and append as many staged parcels as fit behind the rest; write the records into the record macros
   * - 3
     - W
     - boundary and count
     - head-pointer loop: mark boundaries from the head, pair fusible neighbours, count up to eight instructions, register the head parcels and lane starts
   * - 4
     - P
     - pack and expand
     - lane j takes its instruction from head parcels j to 2j+1; eight RVC expanders
   * - 5
     - U
     - fusion and write crossbar
     - merge each pair, compact the entries, rotate them onto banks by the tail pointer, write the banks
   * - 6
     - Q
     - dequeue
     - choose up to eight entries within the pack width and the records they need, issue bank read addresses
   * - 7
     - R
     - read crossbar
     - rotate bank data onto lanes by the head pointer into the output registers

The first entry is presented in the cycle after edge 7, so the latency with an empty queue is seven cycles against a limit of eight. The spare edge is kept for a split in U, should timing need it.

The head-pointer loop (edges 2 and 3 share the window register) closes in one cycle: the window's head stays at index 0, boundary marking reads parcels 0 to 17 only, and the count and the new head select the shift of the whole window. Parcels carry pre-decoded bits, computed when they are appended, so that the loop does not decode opcodes.

The dequeue in Q must keep each group within the pack width, a fused pair counting two, before the banks are read. So the queue keeps a pair flag for every entry in flops beside the banks (512 flags, 1,024 on ``ifq_deep``), written from U's entries ahead of the write crossbar, and hands the dequeue the flags of the entries from the head in every cycle, as they stand after the edge, so that entries written at that edge are counted. The dequeue registers the flags of the first seven entries from the next head, picked by the group's size as the next head is, and turns them into a limit in entries: the width less each pair that lies wholly inside it. Flags of the most recent entries alone would be cheaper but do not hold the rate. After a decode stall with fetch still streaming the queue stays full, and a limit that counts entries of unknown kind as pairs held straight-line code with one pair in ten instructions near four instructions a cycle until the next redirect.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - work
   * - ``ifq``
     - top: ports, reset synchronizer, redirect register, wiring
   * - ``ifq_front``
     - input stage, window, boundary and count, pack, expanders, fusion merge and compaction (stages F to U)
   * - ``ifq_back``
     - queue banks and write crossbar, block bookkeeping, dequeue, record read-ahead, read crossbar, output registers, credits (stages U to R)
   * - ``ifq_core_cfg``
     - core side of the ring: configuration load, initial sequence after reset, status counters and snapshot, BIST start detection
   * - ``ifq_ring``
     - the ring segment on ``ring_clk``: shift register, held configuration, snapshot request
   * - ``ifq_tap``
     - IEEE 1149.1 TAP on ``tap_tck``
   * - ``ifq_bist``
     - March C- engine on ``clk``
   * - ``ifq_queue_ram``, ``ifq_meta_ram``
     - wrappers of ``fakeregfile_64x64`` and ``fakeregfile_32x46``: BIST multiplexer, comparator, write mask tied high
   * - ``ifq_sync``, ``ifq_reset_sync``, ``ifq_clock_gate``
     - two-stage synchronizer, reset synchronizer, clock gate

Front to back
~~~~~~~~~~~~~

In the U cycle the front offers a group of entries and the blocks that it completes. The back writes the entries at the edge that ends the cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``u_count``
     - 4
     - entries in the group, 0 to 8
   * - ``u_entry``
     - 512
     - entry k in bits ``[64*k+63 : 64*k]``, in stream order; the back writes it at queue index tail + k
   * - ``u_blk_count``
     - 3
     - blocks completed by this group, 0 to 4, in tag order
   * - ``u_blk_tag``
     - 24
     - tag of completed block i in bits ``[6*i+5 : 6*i]``
   * - ``u_blk_end``
     - 16
     - for completed block i, bits ``[4*i+3 : 4*i]``: entries of this group up to and including the block's last, so its entries end before queue index tail + ``u_blk_end``
   * - ``u_blk_next``
     - 4
     - completed block i ends with an entry whose ``next`` bit is set
   * - ``rec_we``
     - 2
     - write the record of a newly allocated tag, one edge after the accepting edge: bit 0 into the even macro, bit 1 into the odd one
   * - ``rec_waddr``
     - 10
     - row (tag div 2) for the even macro in [4:0], for the odd one in [9:5]
   * - ``rec_wdata``
     - 92
     - PC[38:1] in [37:0] and checkpoint in [45:38], for the even macro in [45:0], the odd one in [91:46]

The compaction network sits behind the staging register rather than between the fetch pins and it, so it runs beside the head-pointer loop, which it feeds. In the cycle that a transfer is accepted, the registered ``fetch_ready`` judges the window's room with an upper bound (16 parcels less the start offset for each present block, and one tag for each), because the live count of the new blocks is not known early enough; from the next cycle on the exact count is used.

A block completes when its last live parcel has been counted. It completes in the group of its last entry, or, if it owns no entry, in the group that consumes its last parcel, after the block before it. Tags are allocated in order, one record write each, so the back learns the allocation order from ``rec_we`` alone (when both bits are set, the lower tag is the one in block 0 of the transfer).

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``q_room``
     - 1
     - registered in the back from the occupancy before the edge (at most 480 entries in use), so that at least 24 entries are free after the edge's writes, room for the groups in W, P and U; it may fall a cycle late, never early
   * - ``tags_freed``
     - 3
     - tags the back released in this cycle, 0 to 4, in order

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``core_go``
     - cfg to front and back
     - the configuration is loaded after reset; front may raise ``fetch_ready``, back may dequeue
   * - ``cfg_fuse_en`` (3), ``cfg_pack_width`` (4)
     - cfg to front
     - fusion enables (lui/addi, auipc/jalr, slli/srli) and pack-width limit
   * - ``cfg_init_credits`` (7), ``cfg_load_credits``
     - cfg to back
     - initial credit count, and a pulse that loads it
   * - ``st_insts`` (5), ``st_pairs`` (4), ``st_credit_stall``, ``st_illegal``, ``st_credit_overflow``
     - back to cfg
     - instructions and pairs presented in this cycle, a credit stall, an illegal entry presented, a credit overflow
   * - ``st_empty_transfer``
     - front to cfg
     - an accepted transfer had no live parcel
   * - ``bist_busy``
     - bist to front
     - holds ``fetch_ready`` low

Flush
~~~~~

``redirect_valid`` is registered at the north edge as ``flush``. In the cycle that ``flush`` is high every stage discards its contents at the ending edge: the staging buffer, window, W, P and U registers, the queue pointers, the block bookkeeping, the record buffer and the output registers. The back selects nothing in that cycle and returns to the credit count every entry that was charged and will not be presented. Tags restart at 0 in both halves. The raw ``redirect_valid`` clears the ``fetch_ready`` register, which is its only other load.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - registers
   * - ``clk``
     - ``clk``
     - 1.25 ns (10 ns in shift mode)
     - the datapath, BIST engine, core side of the ring, 20 macro clock pins
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - ring segment, chain ends
   * - ``tck``
     - ``tap_tck``
     - 40 ns
     - TAP, not scanned

Core flops use a synchronous reset from the reset synchronizer (asynchronous assertion, two-stage release), since no ASAP7 scan flop has an asynchronous reset. The synchronizer's output also gates ``fetch_ready``, so the port closes in the cycle the reset asserts. In ``scan_mode`` the synchronizer is bypassed so that the tester controls the reset. Ring flops sample ``ring_rst_n`` synchronously. The TAP's flops are reset asynchronously by ``tap_trst_n``.

Every crossing passes an ``ifq_sync``:

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
     - a reset of one side alone
   * - ring configuration to core
     - held data and an update toggle; the core loads on a toggle change, in its initial sequence after reset, and while the ring's registered reset is seen
     - core reset: reload; ring reset: the core follows the defaults (the reset level is synchronized as well, so the toggle's parity does not matter)
   * - core status to ring
     - request toggle from the ring, snapshot and acknowledge toggle from the core; the ring loads the snapshot only while it waits for a capture
     - ring reset: the core clears its acknowledge toggle, and the ring leaves the acknowledge out of its comparison for three ring cycles, so the toggle from before the reset is never taken for an answer; core reset: the toggle holds and a request made in reset is answered after it; a false request only refreshes the snapshot
   * - BIST control, TAP to core
     - run level, synchronized; a run starts on its rising edge once the core has been out of reset for four cycles; the macro select is held data taken at that edge
     - TAP reset lowers the level, which starts nothing; core reset rearms the detector with the level as it stands
   * - BIST status, core to TAP
     - done and busy synchronized; fail bits taken only while the synchronized done is high
     - core reset clears all three
   * - SCAN_CFG, TAP to core
     - static; used only while ``scan_mode`` is high
     - none

Test
----

Sixteen scan chains of SDFH flops, ordered by placement, have lengths within two flops of each other. Every core and ring flop is scanned except the reset synchronizer; the TAP stays out because it controls test. Each chain begins and ends on a ring flop beside its west-edge ports, so that the scan ports are timed against the 10 ns ring clock in every mode, and a lockup latch (``DLLx1``) sits wherever a chain passes from one clock to the other. Scan flops replace plain flops after the floorplan, and the chains are stitched after the first global placement.

Clock gates (``ICGx1`` behind ``ifq_clock_gate``) hold register groups of 32 bits or more whose load enable is shared. Their test enable is ``scan_en``, or'ed with the SCAN_CFG bit that opens them for capture.

Size
----

The first synthesis of the full RTL at ``WINDOW_PARCELS`` = 48 gave 56,819 cells, 6,018 of them flops (run synth-01 in runs/). The plan had counted about 44,000 before the clock tree and repair, so the planned size is corrected here to about 57,000 synthesized cells and 65,000 placed, before the clock tree. The window and its append network are half again their estimate, because a partial append needs the staging buffer placed behind the window at every fill level, and the back's write crossbar, block table and output registers are larger than the estimate as well. Nothing was padded or cut to reach a figure.

The depth stays at 48. At 32 parcels the window saves about 6,800 cells, but the straight-line rate on mixed code falls to about 7.6 instructions a cycle, below the required eight. At 64 it adds about 4,300 cells for no gain in rate. Each parcel of depth costs about 350 cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at synthesis
     - plan
   * - input stage and staging buffer
     - 8,516
     - 5,000
   * - alignment window, 48 parcels
     - 28,599
     - 19,000
   * - boundary marking and count
     - 1,144
     - 600
   * - pack, expanders, fusion, compaction, write crossbar
     - 8,664
     - 9,000
   * - dequeue, block table, records, read crossbar, output, credits
     - 7,018
     - 6,500
   * - TAP, BIST, ring, configuration, synchronizers
     - 1,979
     - 4,000
   * - top level and ties
     - 899
     -

Floorplan
---------

The outline is a 3:2 rectangle sized so that the standard cells after scan replacement and the ten macros fill 46% of the core. At RTL freeze the cells take 7,338 um2 and the macros 2,077 um2, so the core is 9,415 / 0.46 = 20,487 um2, or 175.23 x 116.91 um, and the die 179.55 x 121.23 um with 2.16 um from core to die edge. That die is fixed in the layout settings. The pair flags of the pack-width bound, added in version 1.5, bring the cells at the floorplan, scan flops in, to about 7,857 um2, so the same core is 48.49% full, outside the 46% +- 1 band (48.37% on ``ifq_900``, 57.58% on ``ifq_wide`` against 55% +- 1 and 49.87% on ``ifq_deep``, in mend-02). The dies stay as they are, because the base's and the speed grade's are the slot at RTL freeze, the derivative's is its slot and ``ifq_deep``'s is the area goal of its outline. Placement and routing close at the higher fill: every level routes with no violation and meets timing.

Data flows from north to south. The eight queue banks stand in one row across the die, bottom edge at a quarter of the core height, in pairs whose pin edges face a shared 14 um channel (one bank R0, its partner MY) and whose back edges abut the next pair: 4 x (8.36 + 14 + 8.36) = 122.9 um. The channels hold the bank multiplexers and the hold buffers that the macros' left-edge pins need, and at 14 um they are wide enough to get tap cells. The two record macros sit flush with the west and east core edges just north of the row's ends, pins facing inward, between the input stage that writes them and the dequeue logic that reads them.

The placer is left to arrange the standard cells by their connections, and the result follows the data flow. The input stage and the window, which hold more than half of the cells, fill the north 60% of the core below the fetch pins. The pack network, expanders and fusion checker gather around the bank row and in its channels, next to the write crossbar. The dequeue logic, read crossbar and output registers fill the south band along the macro-op pins, with the queue's pointers and the block table in the south-east. The ring, TAP and BIST engine sit in the south-west, close to their west-edge pins. The layout picture of the README shows each unit in its own colour.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - ports
   * - north
     - 653
     - ``fetch_`` (650), ``redirect_valid``, ``clk``, ``rst_n``
   * - south
     - 712
     - ``mop_`` (708), ``credit_return``
   * - west
     - 46
     - ``ring_`` (7), ``tap_`` (5), ``scan_`` (34)

The north edge has 175 um for 653 pins, one pin every 0.27 um, which is more than five tracks of M5 at its 0.048 um pitch, so the pins can alternate between two layers with room between them.

Signals route on M1 to M7. The grid has M1 and M2 rails, straps on M5 to M7 and a mesh on M8 and M9, which carry power only.

Spare cells
-----------

The block goes into twelve cores of a server chip, so a logic fix found after the base layers are taped out must be possible by changing metal and vias alone. The layout therefore carries spare cells, whose inputs are tied and whose outputs are open until an ECO wires them in.

The mix follows the fixes that this logic is most likely to need: a missed term in an enable or a select (NAND2, NOR2, AOI21, OAI21, AOI22), an inverted condition (inverters), a parity or compare bit (XOR2), a changed select between two values (AO22 with an inverter on the select, since the kit has no 2:1 multiplexer), a slow or long new net (BUFx4), and a state bit or pipeline stage (a plain DFFHQNx1 and a DFFASRHQNx1 with asynchronous set and reset). Every spare is RVT, the block's main flavour, because a fix that needs more speed can take a stronger spare or a buffer, and a VT change is not a metal change.

.. list-table::
   :header-rows: 1

   * - cell
     - in each cluster
     - in the block
   * - NAND2x1, NOR2x1, INVx2
     - 2 each
     - 88 each
   * - AOI21x1, OAI21x1, AOI22x1, XOR2x1, AO22x1
     - 1 each
     - 44 each
   * - BUFx4
     - 1
     - 44
   * - DFFHQNx1, DFFASRHQNx1
     - 1 each
     - 44 each
   * - TIELOx1, TIEHIx1
     - 1 each
     - 44 each

A cluster holds 14 spares and its two tie cells. The 44 clusters give 616 spares, about 0.9% of the 65,105 placed cells of version 1.5 (mend-02), and take 89 um2 with their ties, 1.1% of the cell area and 0.4 points of the core's utilization. Every input is tied low through the cluster's TIELO cell, except the flop's asynchronous set and reset, which are tied high through its TIEHI cell so that they stay inactive. The flops' clock pins are tied low as well, so they are on no clock tree and in no scan chain, and they hold no state that a test would have to control.

The clusters stand on a grid of 7 x 5 tiles over the core, each tile 25.0 x 23.4 um. Every tile that holds logic gets one cluster, which puts a spare of each kind within about 20 um of nearly every cell. The other nine clusters go to the tiles with the most cells, in proportion to their count. In the final layout eight of them fell in the two northern tile rows, over the input stage and the window, and one in the southern row over the dequeue logic and output registers. The tiles of the bank row, where the pack network and merge sit between the macros, hold fewer cells because the macros take much of their area, and got one cluster each. A tile with two clusters places them side by side. A cluster that would fall on a macro or its halo moves to the nearer edge of the keep-out. The clusters are added after global placement by ``flow/spares.tcl``, before the first timing repair, and every spare cell, tie cell and tie net is marked dont_touch, so that repair neither sizes nor removes them. doc/spare_cells.csv lists every spare with its place in the final layout and its use (Rosasite-IFQ integration notes, Spare cells). Version 1.2 takes a DFFHQNx1 and an AO22x1 of cluster 12 and the AO22x1 of cluster 01, and puts the spare flop on the clock tree (Rosasite-IFQ integration notes, Metal-only change of version 1.2).

Clock tree
----------

The core tree reaches about 6,000 registers and the 20 macro clock pins (``wclk`` and ``rclk``). Insertion delay must stay at or below 350 ps and skew at or below 80 ps in func and capture modes, counted at register and macro clock pins. The tree is built in LVT from a root at the die centre, with the macro clock pins on the register tree rather than on a macro tree of their own, because the tree builder otherwise clocks the macros well before the flops around them. A macro clock pin is 25 fF, as much as 60 register clock pins, so each macro gets a BUFx12f of its own beside its pins, fed from the net above the nearest leaf buffer; hung straight on a leaf, the macros came out as the latest sinks and slowed the flops beside them (runs/route-01.rst). The tree builder's skew bound is 50 ps, and the routed tree measures 289.2 ps of insertion and 34.1 ps of skew at the slow corner in func and capture (route-07), on the flow's own extraction. Version 1.0 measured 263.5 and 20.4 ps (route-05). The tree differs between the two layouts only as placement and repair differ, and both stay well inside the limits. Clock gates (``ICGx1`` behind ``ifq_clock_gate``) sit inside the tree and are balanced with it.

Power and IR drop
-----------------

Bumps lie on a 50 um grid over the block, VDD and VSS alternating like a checkerboard, with the first bump (VDD) 25 um in from the lower left corner of the die. Over the 179.55 x 121.23 um die that gives four bumps of each rail, each rail having a bump every 70.7 um on the diagonals. Each bump lands on a 20 um pad, which touches every M9 strap of its rail that passes under it, so sign-off feeds each rail at points 2 um apart along those straps (signoff/ifq_bumps.toml, written from the final DEF by scripts/bump_sources.py). The static drop limit is 3% of 0.7 V at 1.25 times the workload's power, which is the same as 2.4% (16.8 mV) at the workload's own power.

The workload draws 66.8 mW at the typical corner (mend-02). The ten register files take 44.7 mW of it, because the kit's views charge each about 4.3 mW of internal power at 800 MHz (1.345 pJ on each clock edge), well above the specification's 1.5 mW a queue bank and 0.8 mW a record macro. Each macro thus sinks about 6.4 mA through the M4 supply bars that cross its width, eleven of each rail on a 32x46 macro, and that current is what the grid is designed around. The drop is judged at the views' power alone, which is above the specification's figure for every macro, so a pass there is a pass with margin.

.. list-table::
   :header-rows: 1

   * - layer
     - straps of each rail
     - role
   * - M1, M2
     - 0.018 um rails on every row
     - standard cells
   * - M5
     - 0.12 um every 5.4 um, and over the macros every 1.08 um
     - joins the rails, and the macros' M4 bars
   * - M6
     - 0.288 um every 5.4 um, and over the macros every 2.16 um
     - spreads across the rows
   * - M7
     - 0.544 um every 10.8 um, and over the macros every 2.69 um
     - carries the current down from M8
   * - M8, M9
     - 1.6 um every 6 um
     - mesh under the bumps, power only

Signals need M5 to M7 over the logic, so the core grid keeps to about 10% of those layers' tracks there. Over the macros the signal tracks matter less, since the macros' pins are on their edges, and a macro grid of its own (halo 1 um) takes M5, M6 and M7 at four to five times the core's density. With only the core grid, a 6 um wide record macro met one M5 strap of each rail and drew all its current along it, and M5 and M6 together held about two thirds of the drop there (runs/route-04.rst). M8 and M9 straps stay at 1.6 um, below the width at which the deck asks for double cuts, and come every 6 um instead of every 10, so a pad covers three or four straps of its rail. The grid reads 1.73% on VDD and 1.52% on VSS at sign-off (route-04), against 4.41% and 3.72% before, and 1.73% and 1.51% with the spare cells in (route-07).

Timing
------

The block is one level, so its flat timing is its own timing and no separate flat analysis is needed. The port budgets, crossings and mode settings are derived in Rosasite-IFQ timing budgets.

Synthesis reads the LVT, RVT and SLVT libraries together and maps each path to the cells that meet the clock with the least leakage, and the flow's repair does the same. The clock tree is LVT and the scan flops mostly RVT. The routed block ends up 70% RVT, 22% LVT and 8.3% SLVT (route-07), well inside the 35% SLVT limit. The SLVT share moves by a few points between layouts that differ only by noise (6.1% in route-05). We leave that mix as built. At the typical corner an LVT cell leaks about ten times as much as its RVT twin and an SLVT cell about a hundred times (INVx2), the chip carries twelve copies of the block, and timing is met without moving more cells to the faster flavours.

Derivative ifq_wide
-------------------

The block has a second outline for a shorter, wider slot in the core: the level ``ifq_wide``, signed off with ``signoff/ifq_wide.toml``. Its function is the base's, from the base's synthesized netlist of the patched sources, and its targets are the base design's, but for the outline. Its layout settings are ``flow/config_wide.mk`` on top of ``flow/config.mk``, and ``make LEVEL=wide`` builds it in ``build/wide``. The base design and its ECO are unchanged beside it.

Outline
~~~~~~~

The die is 190.08 x 97.20 um, 18,475.8 um2 against a goal of 18,476 um2, and the core sits 2.16 um inside every edge, 185.76 x 92.88 um (3,440 sites by 344 rows). The patched sources synthesize to 7,313 um2 of cells with scan flops, which with the 2,077 um2 of macros fill 54.4% of the core at the floorplan, and the spare cells add 0.5 points after global placement. The level's own targets are therefore 55% and a 2:1 core. 46% cannot be had in this slot, since 9,415 um2 at 46% needs a 20,467 um2 core, more than the whole die (Rosasite-IFQ design review, D2).

Floorplan
~~~~~~~~~

The arrangement is the base design's, scaled to the new core. The bank row keeps its 122.88 um and its channels, from x = 34.56 to 157.44 um, which leaves 32.4 um west of it and 30.5 um east of it for logic. The record macros stay flush with the west and east core edges, just north of the row (y = 56.16 um). The pins keep their sides and their order along each edge.

.. image:: layout_wide.png
   :width: 480

The picture shows the derivative's final layout in the colours of the README's picture (``make LEVEL=wide picture``, from wide-02's layout).

The row's bottom edge is at 25.92 um in the die, 23.76 um above the core's bottom edge, a quarter of the core height as on the base. That leaves a south band 22.7 um tall under the row's halo and a north band 40.0 um tall over it. The review had asked for the row at 19.4 um, from estimated loads of 4,940 um2 north and 1,300 um2 south (D1). Laid out that way, the placer put 4,471 um2 north and 1,547 um2 south, at 53% and 51%, and the global router overflowed on 1,135 gcell edges, three quarters of them in the 16 um south band at the middle of the die (runs/wide-01.rst). That band carries the read crossbar's 512-bit bus, the record slots' 184 output bits on their way to the ends of the south edge, and the write crossbar, which the placer puts south of the row here as on the base. Their horizontal tracks, not the cells' area, set the band's height. At a quarter of the core height the bands read 53.2% north and 50.8% south after placement, 55.1% and 53.4% in the final layout, and the overflow fell to 315 edges (runs/wide-02.rst).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - from, to (um)
     - pitch (um)
   * - north, M5
     - 653
     - x = 2.32 to 187.79
     - 0.284
   * - south, M5
     - 712
     - x = 2.27 to 187.79
     - 0.261
   * - west, M4
     - 46
     - y = 2.41 to 25.64
     - 0.516

The north edge gives a pin 5.9 tracks of M5, against 5.6 on the base.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid script is the base design's. Its straps start from the core's lower-left corner at the same pitches, so the new core gets 31 M9 straps of each rail and 15 or 16 M8 straps, and every macro its own M5, M6 and M7 straps as on the base. Bumps stay on the 50 um checkerboard from 25 um in. Over 190.08 x 97.20 um that gives columns at 25, 75, 125 and 175 um and rows at 25 and 75 um, eight bumps as on the base: VDD at (25, 25), (125, 25), (75, 75) and (175, 75), VSS at the other four. Each pad of 20 um still lies inside the die (the top row reaches 85 um and the last column 185 um), and sign-off feeds VDD at 143 points and VSS at 165 (signoff/ifq_wide_bumps.toml). The drop reads 1.64% on VDD and 1.68% on VSS (runs/wide-02.rst).

Clock tree
~~~~~~~~~~

The tree scripts and settings are the base design's. The die centre (95.04, 48.60) lies inside bank 3, so no buffer can stand there (D3). The tree builder places its buffers on legal sites by itself: the root buffer stands by the ``clk`` pin on the north edge, and the first branch buffer in channel 1 at (85.5, 32.1), 10 um west of the centre. The routed tree measures 282.2 ps of insertion and 26.0 ps of skew at the slow corner in func and capture, and 168.3 and 25.0 ps at the fast corner, over 5,814 register and 20 macro clock pins.

Spare cells
~~~~~~~~~~~

The 44 clusters of the base design stand on 8 x 4 tiles of 23.2 x 23.2 um, near the base's 25.0 x 23.4 um, and the derivative's spare list is doc/spare_cells_wide.csv.

Speed grade ifq_900
-------------------

The block has a faster speed grade for the same slot: the level ``ifq_900``, signed off with ``signoff/ifq_900.toml``. It is the base's function with the core clock at 900 MHz (1,111 ps) in func, capture and bist, in the base outline, so that it drops into the base's place in the core. Shift stays at 100 MHz, the ring at 10 ns and TCK at 40 ns. Its layout settings are ``flow/config_900.mk`` on top of ``flow/config.mk``, and ``make LEVEL=900`` builds it in ``build/900``. The other levels are built from unchanged inputs beside it.

Budgets
~~~~~~~

Every port budget stays at the specification's picoseconds, because the neighbours' SRAM access and the wires to them do not get shorter at a faster clock (Rosasite-IFQ design review, G1). So the block gives up all 139 ps of the shorter cycle:

.. list-table::
   :header-rows: 1

   * - path
     - 800 MHz
     - 900 MHz
   * - fetch inputs to the staging registers
     - 652 ps
     - 513 ps
   * - redirect input to its register
     - 532 ps
     - 393 ps
   * - credit input to its register
     - 587 ps
     - 448 ps
   * - output registers to ``mop_`` and ``fetch_ready``
     - 712 ps
     - 573 ps
   * - register to register
     - 1,212 ps
     - 1,073 ps

Each figure is the period less the budget and the 38 ps of setup uncertainty. Insertion delay and skew keep their limits of 350 and 80 ps, because the neighbours share the tree's budget in absolute terms.

Outline
~~~~~~~

The die is fixed at the base's 179.55 x 121.23 um in the grade's settings, rather than sized from the netlist, and the core, bank row, pins, grid, bumps and spares follow from it as on the base. At 46% +- 1 on the 20,486 um2 core, with 2,077 um2 of macros, the cells with scan flops may take at most 7,552 um2 (G3). The grade's synthesis takes 7,251 um2, 45.5% at the floorplan, which is 62 um2 less than version 1.2 at 800 MHz.

Closing timing
~~~~~~~~~~~~~~

At 800 MHz the worst path, from a fetch input into the input stage, had 32.6 ps to spare, so the grade needed about 106 ps on the fetch cone. Laid out with the base's settings, the grade missed by 76.9 ps at global route on the fetch cone, 43.1 ps on the compaction behind the staging register and 12.1 ps on the head-pointer loop (runs/grade-01.rst). Three changes closed it without touching the RTL:

.. list-table::
   :header-rows: 1

   * - change
     - worst path at global route (``make timing``)
     - record
   * - base settings, synthesis at 1,111 ps
     - -76.9 ps
     - runs/grade-01.rst
   * - synthesis against 1,000 ps, at high effort
     - -31.4 ps
     - runs/grade-02.rst
   * - placement and repair at high effort, up to 20% of area for 1% of period
     - -10.7 ps
     - runs/grade-03.rst
   * - room registers and dead counts clocked one buffer late
     - +3.7 ps
     - runs/grade-04.rst

Synthesis against a period 10% under the grade's works hardest on the fetch paths, whose 513 ps it sees as 402 ps, and it gave 836 fewer cells for no more area. The repair's higher effort and price made the head-pointer loop and the compaction meet with 30 ps and more, and raised the SLVT share from 8% to 14%, which SLVT's equal footprint allows without growing the area. The last miss was the fetch paths into the window's seven room registers and the staging buffer's dead counts. What those registers launch has 70 ps and more to spare, so after the tree is built their clock pins get one more buffer on each leaf net, a BUFx2 for the one to five room registers on a leaf and the tree's BUFx12f leaf buffer for up to 43 dead counts.

Power and drop
~~~~~~~~~~~~~~

Power rises with the clock. At 900 MHz the workload draws 74.4 mW, 50.1 mW of it in the ten macros, against 66.3 and 44.7 mW at 800 MHz, close to the 75 mW that the macros' and the logic's 12.5% rise predicted. The drop on the base's grid and bumps rises with it from 1.73% to 2.00% on VDD and reads 1.63% on VSS, under the 2.4% limit (runs/grade-05.rst). Hold at the fast corner is met by 13.3 ps, with 2,219 hold buffers after the tree and 644 after global routing, against about 2,100 and 440 in the grade's first layout.

Clock tree
~~~~~~~~~~

The tree is the base's, with those late leaves. It measures 291.3 ps of insertion at ``rest_q[4]`` and 49.3 ps of skew at the slow corner in func and capture, against limits of 350 and 80 ps, over 5,814 register and 20 macro clock pins.

Derivative ifq_deep
-------------------

The block has a derivative for a core whose back end stalls for longer and wants the front end to run further ahead: the level ``ifq_deep``, signed off with ``signoff/ifq_deep.toml``. It is the base's function with a queue of 1,024 entries and 128 block tags, at 800 MHz in an outline of its own. Its ports, ring map, credit default and timing at the ports are the base's, and the specification gives what differs at the ports (Rosasite-IFQ interface, Derivative ifq_deep). Its RTL is ``eco/deep_rtl.patch``, and its bench and model changes are ``eco/deep_bench.patch``, both applied after 1.2's patches to a copy in ``build/deep/src``. Its layout settings are ``flow/config_deep.mk`` on top of ``flow/config.mk``, and ``make LEVEL=deep`` builds it in ``build/deep``.

Memories and widths
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ``ifq_deep``
   * - queue banks
     - 8 x ``fakeregfile_64x64``, 8.36 x 28.0 um
     - 8 x ``fakeregfile_128x64``, 8.36 x 33.6 um
   * - record macros
     - 2 x ``fakeregfile_32x46``, 6.08 x 16.8 um
     - 2 x ``fakeregfile_64x64``, 8.36 x 28.0 um, bits 45:0 used
   * - head, tail, occupancy (with the wrap bit)
     - 10 bits
     - 11 bits
   * - tag, and the allocator's and reader's counts
     - 6 and 7 bits
     - 7 and 8 bits
   * - block table (next flag and end index a tag)
     - 64 x 11 bits
     - 128 x 12 bits
   * - record write address
     - 5 bits a macro
     - 6 bits a macro
   * - queue room
     - occupancy at most 480
     - occupancy at most 992
   * - BIST rows, run length
     - 64, 644 cycles
     - 128, 1,284 cycles

The bank wrapper, the record wrapper, the BIST engine and our macro models take the row count as a parameter. The kit has no 64-deep macro 46 bits wide, so the records use the 64x64 register file, whose wrapper writes bits 63:46 as zero in mission mode and never reads them. BIST writes and reads all 64 bits, so March C- covers the whole array. The ring has no field that counts queue entries, so its map and its 146 bits stay the base's (Rosasite-IFQ design review, E2). The block table keeps each tag's end index rather than its first entry, as on the base, so it holds 11 bits of index with the wrap bit and the next flag. The head-pointer loop is untouched, and only the count stage's tag register beside it widens.

Outline
~~~~~~~

The first synthesis of the derivative's sources gives 55,875 cells and 6,907 registers, against the plan's estimate of about 57,000 cells. With scan flops the cells take 7,884.7 um2, against about 8,200 um2 estimated, and the macros take 8 x 280.9 + 2 x 234.1 = 2,715.3 um2. The spare cells (48 clusters, 97 um2, about 1% of the placed cells) are counted too, so the core is (7,884.7 + 97 + 2,715.3) / 0.46 = 23,255 um2. On the 0.054 um site and 0.27 um row that is a core of 186.786 x 124.47 um (3:2 within 0.1%), and with 2.16 um on every side a die of 191.106 x 128.79 um (24,612.5 um2). The die is fixed in the level's settings, and the floorplan check holds the core to 3:2 and 46% +- 1 at the floorplan.

Floorplan
~~~~~~~~~

The data flow, pin sides and pin order are the base's: ``fetch_`` and ``redirect_`` on the north edge, ``mop_`` and ``credit_`` on the south, ring, TAP and scan on the west. The bank row is about 4 x (8.36 + 14 + 8.36) = 122.9 um wide, as on the base, but 33.6 um tall. Its bottom edge stands at a quarter of the core height, on the 2.16 um grid 32.40 um up in the die (30.24 um above the core), which leaves a north band about 57 um tall (Rosasite-IFQ design review, E1). The record macros, now as wide as a bank and 28 um tall, sit flush with the west and east core edges on the grid step north of the row's ends, pins facing inward.

The channels and halos were derived again for the taller macros. A 128-row bank has 210 signal pins on its pin edge, two address pins more than the base's bank, at a pitch of 0.144 um instead of 0.096 um, so each pin has three M4 tracks where it had two, and the channel's 14 um hold the bank multiplexers and hold buffers over a length 20% greater. The channels therefore keep their 14 um, wide enough for tap cells, rounded up so that each pair is a whole number of 0.144 um steps, the common pitch of the M3 and M5 tracks (30.816 um pairs, 14.096 um channels, a 123.26 um row whose west end stands on that pitch). Every bank facing one way then meets the vertical tracks alike. With plain 14 um channels the pins of banks 1 and 7 met an M3 track 5 nm in from the macro's edge, and detailed routing left 370 violations on M4 there (runs/deep-01.rst, deep-02.rst). The halo stays at 1.0 um beside and 1.08 um (four rows) above and below every macro, because it is set by the rows and the pin escapes, not by the macro's height. The taller record macros take 28 um of the west and east edge rows instead of 16.8 um, out of a north band of 57 um.

The bumps stay on the 50 um checkerboard from 25 um in. On a die 128.79 um tall that gives rows at 25, 75 and 125 um and columns at 25, 75, 125 and 175 um, twelve bumps, six of each rail.

Clock tree and power
~~~~~~~~~~~~~~~~~~~~

The tree is built as on the base, from a root at the die centre, over about 6,900 registers and the 20 macro clock pins. The farthest register corner lies about 10 um further from the root than on the base die, about 20 ps of wire on the trunk, against the 61 ps between the base's 289.2 ps and the 350 ps limit. The macros draw their Liberty power as the base's do, and the logic about 10% more, so the workload should draw about 69 mW, with the drop near the base's 1.73% over the larger grid and the twelve bumps.

The risk is the south band. The block table doubles to 1,536 flip-flops with its read ports and sits in the south-east beside the read crossbar and the record outputs, on the horizontal tracks that set the south band's height on ``ifq_wide``, and the taller banks spread their data pins over more of the channel mouths, where every level already overflows at global route. The floorplan check reports both bands' densities, and the floorplan is judged at global placement and global route (congestion map, overflow, worst paths) before detailed routing.

RTL freeze
----------

The RTL is frozen at commit 2a96118, after the timing fixes that placement called for. The outline that 46% utilization gives for it is a die of 179.55 x 121.23 um (21,767 um2) around a core of 175.23 x 116.91 um. After the freeze, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message. The changes since are patches in ``eco/``: version 1.2's, and the mends of 1.5 (``eco/fix_rtl.patch`` and ``eco/ring_rtl.patch``), each with a bench check that fails without it.

The derivative ``ifq_deep``'s RTL, ``eco/deep_rtl.patch``, was frozen at commit a9fedaf, which its bench passed unchanged, and was made again on top of the mends of 1.5 in commit d9c8624. Its outline, a die of 191.106 x 128.79 um (24,612.5 um2) around a core of 186.786 x 124.47 um, joins ``signoff/ifq_deep.toml`` as the goal ``die_area_um2`` of at most 24,613.
