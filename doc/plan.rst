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
     - mask each block, compact its live parcels, mark joins, write the staging buffer; allocate block tags; write PC and checkpoint to the record macros
   * - 2
     - W
     - alignment window
     - shift out what the last count consumed and append as many staged parcels as fit behind the rest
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
     - choose up to eight entries and the records they need, issue bank read addresses
   * - 7
     - R
     - read crossbar
     - rotate bank data onto lanes by the head pointer into the output registers

The first entry is presented in the cycle after edge 7, so the latency with an empty queue is seven cycles against a limit of eight. The spare edge is kept for a split in U, should timing need it.

The head-pointer loop (edges 2 and 3 share the window register) closes in one cycle: the window's head stays at index 0, boundary marking reads parcels 0 to 17 only, and the count and the new head select the shift of the whole window. Parcels carry pre-decoded bits, computed when they are appended, so that the loop does not decode opcodes.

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
     - write the record of a newly allocated tag: bit 0 into the even macro, bit 1 into the odd one
   * - ``rec_waddr``
     - 10
     - row (tag div 2) for the even macro in [4:0], for the odd one in [9:5]
   * - ``rec_wdata``
     - 92
     - PC[38:1] in [37:0] and checkpoint in [45:38], for the even macro in [45:0], the odd one in [91:46]

A block completes when its last live parcel has been counted. It completes in the group of its last entry, or, if it owns no entry, in the group that consumes its last parcel, after the block before it. Tags are allocated in order, one record write each, so the back learns the allocation order from ``rec_we`` alone (when both bits are set, the lower tag is the one in block 0 of the transfer).

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``q_room``
     - 1
     - registered in the back: at least 24 entries will be free after this edge's writes and reads, room for the groups in W, P and U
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
     - a false acknowledge finds the ring not waiting and is ignored; a false request only refreshes the snapshot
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
