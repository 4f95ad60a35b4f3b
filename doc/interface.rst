Rosasite-IFQ interface
======================

Rosasite-IFQ takes fetch blocks from the instruction cache, finds the instructions in them, expands the compressed ones, fuses three idioms and hands the result to decode as 64-bit macro-op entries, up to eight a cycle. This document gives what can be seen at the ports and in the configuration registers, fully enough to verify the block from it. The plan (Rosasite-IFQ plan) gives the inside.

All core ports are sampled and driven on the rising edge of ``clk``. A cycle is the time between two rising edges, and "cycle t" below always means a cycle of ``clk``.

Ports
-----

Fetch (north edge)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``fetch_valid``
     - in
     - 1
     - a transfer is offered
   * - ``fetch_ready``
     - out
     - 1
     - the block takes the transfer offered in this cycle
   * - ``fetch_blk_valid``
     - in
     - 2
     - bit b: block b is present
   * - ``fetch_data``
     - in
     - 512
     - block b occupies bits ``[256*b+255 : 256*b]``; parcel p of block b is bits ``[256*b+16*p+15 : 256*b+16*p]``
   * - ``fetch_start``
     - in
     - 8
     - start offset of block b in bits ``[4*b+3 : 4*b]``, in parcels
   * - ``fetch_live``
     - in
     - 32
     - bit ``16*b+p``: the predictor keeps parcel p of block b
   * - ``fetch_taken``
     - in
     - 2
     - bit b: block b ends in a predicted-taken branch or jump, whose last parcel is the block's last live parcel
   * - ``fetch_pc``
     - in
     - 76
     - PC[38:1] of block b in bits ``[38*b+37 : 38*b]``
   * - ``fetch_ckpt``
     - in
     - 16
     - predictor checkpoint of block b in bits ``[8*b+7 : 8*b]``

A transfer is accepted in a cycle in which ``fetch_valid`` and ``fetch_ready`` are both high. It carries both block slots at once, and block 0 is older than block 1. Parcel p of block b is live when block b is present, p is at least the block's start offset, and its ``fetch_live`` bit is set. A block with no live parcel is dropped whole: it takes no block tag and no record, and it does not count as a previous block for the follow-on rule below. ``fetch_data``, ``fetch_start``, ``fetch_live``, ``fetch_taken``, ``fetch_pc`` and ``fetch_ckpt`` are ignored for a block that is not present and in cycles without an accepted transfer.

The address of parcel p of a block is ``{PC[38:5], p, 1'b0}``. The low bits PC[4:1] carried on ``fetch_pc`` are delivered in the block record but take no part in any rule.

``fetch_ready`` comes from a register, gated by the core reset. It is high in a cycle only when all of these hold:

* the core is out of reset and has loaded its configuration (`Resets`_),
* at least two block tags are free,
* the staging buffer will be empty at the end of the cycle, judged from the window as it stands at the start of the cycle (no parcel leaving it is counted),
* no redirect was seen in the previous cycle, and the BIST engine is idle.

Redirect (north edge)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``redirect_valid``
     - in
     - 1
     - the branch unit redirects fetch; every transfer accepted up to this cycle is stale

Decode (south edge)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``mop_valid``
     - out
     - 8
     - lane j holds an entry; always a run of ones from lane 0
   * - ``mop_entry``
     - out
     - 512
     - entry of lane j in bits ``[64*j+63 : 64*j]``
   * - ``mop_blk_valid``
     - out
     - 4
     - record slot s holds a block record
   * - ``mop_blk_pc``
     - out
     - 152
     - PC[38:1] of the block in slot s, bits ``[38*s+37 : 38*s]``
   * - ``mop_blk_ckpt``
     - out
     - 32
     - checkpoint of the block in slot s, bits ``[8*s+7 : 8*s]``
   * - ``credit_return``
     - in
     - 4
     - number of entries, 0 to 8, that decode frees in this cycle

All ``mop_`` outputs come from registers. Decode takes whatever is presented in a cycle; there is no ready signal. A lane or record slot that is not valid reads as zero.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, synchronous to ``ring_clk``
   * - ``ring_sin``, ``ring_sout``
     - in, out
     - 1
     - serial data into and out of the ring segment
   * - ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - 1
     - ring controls, sampled on ``ring_clk``
   * - ``tap_tck``
     - in
     - 1
     - test clock, 25 MHz, asynchronous to both other clocks
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - sampled on the rising edge of ``tap_tck``
   * - ``tap_trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous, effective with ``tap_tck`` stopped
   * - ``tap_tdo``
     - out
     - 1
     - changes on the falling edge of ``tap_tck``; low outside Shift-IR and Shift-DR
   * - ``scan_mode``
     - in
     - 1
     - high in the shift and capture modes of production test
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate; high only in scan shift, with ``scan_mode`` high, and low in functional operation, capture and BIST. The functional ports have no specified value while it is high.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - sixteen scan chains; outputs are tied low in the RTL and connected when the chains are stitched

Outside scan shift, ``clk`` may run at any rate from 200 MHz up to the rate in the table, and ``ring_clk`` and ``tap_tck`` at any rate up to theirs, in any phase to one another.

Instructions and blocks
-----------------------

Parcels and boundaries
~~~~~~~~~~~~~~~~~~~~~~

Live parcels form one stream in the order of acceptance, block 0 before block 1 and low offsets first. Two neighbouring parcels of the stream are *joined* when the second lies at the address right after the first:

* within a block, when the second's offset is the first's plus one,
* across blocks, when the second block *follows on*: it is the next live block after the first, its PC[38:5] equals the first block's PC[38:5] plus one, modulo 2^34, the first block's ``fetch_taken`` bit is clear, the first parcel is at offset 15 and the second at offset 0.

The first parcel after a redirect or a reset joins nothing. Instructions are found from the start of the stream: a parcel whose bits [1:0] are ``11`` starts a 32-bit instruction and any other parcel a compressed one. A 32-bit instruction takes the next parcel when that parcel is joined to it. When the next parcel is not joined, the first half goes out alone as an entry with the illegal flag set, and the next parcel starts a new instruction. While the next parcel has not arrived, the half waits, unless it is the last live parcel of a block whose ``fetch_taken`` bit is set, in which case it goes out alone at once.

Encodings of 32 bits, including those whose bits [4:2] are ``111``, pass through unchecked. A compressed encoding that RV64GC reserves or leaves undefined goes out with the illegal flag set; its instruction field then holds the parcel in bits [15:0] and zeros above. Hints are legal and are expanded like the instructions they share an encoding with.

Fusion
~~~~~~

Two neighbouring instructions are fused into one entry when both lie wholly within one block (same tag, neither one straddling into the next block), the second starts at the address right after the first (no dead parcel between them), neither is illegal, the kind is enabled in the configuration, and they match one of these:

.. list-table::
   :header-rows: 1

   * - kind
     - code
     - first
     - second
     - sideband
   * - lui/addi
     - 1
     - ``lui rd, imm20`` with rd not x0
     - ``addi rd, rd, imm12``
     - imm12
   * - auipc/jalr
     - 2
     - ``auipc rd, imm20`` with rd not x0
     - ``jalr rd, imm12(rd)``
     - imm12
   * - slli/srli
     - 3
     - ``slli rd, rs1, sh1`` with rd not x0
     - ``srli rd, rd, sh2``
     - sh2 in bits [5:0]

Both instructions are taken after expansion, so ``c.lui a0`` followed by ``c.addi a0`` fuses, and so does ``auipc ra`` followed by ``c.jalr ra``. Pairs are formed greedily in program order: an instruction that is the second of a pair never starts another. Fusion is a function of the instruction stream and the configuration alone. It never depends on when blocks arrive, on stalls or on where a group ends. A pair that starts in the last lane of a group is delivered whole in that lane and counts as two instructions.

Macro-op entry
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [31:0]
     - ``inst``
     - the first instruction, expanded to 32 bits; for an illegal entry, the parcel in [15:0] and zeros above
   * - [43:32]
     - ``side``
     - the second instruction's imm12 or shift amount (table above); zero when not fused
   * - [47:44]
     - ``offset``
     - offset of the first instruction's first parcel within its block
   * - [53:48]
     - ``tag``
     - block tag of that parcel
   * - [54]
     - ``c1``
     - the first instruction occupies one parcel (compressed, or an illegal half)
   * - [55]
     - ``c2``
     - the second instruction of a pair occupies one parcel; zero when not fused
   * - [57:56]
     - ``fuse``
     - fusion kind, 0 when not fused
   * - [58]
     - ``taken``
     - the entry holds the last live parcel of a block whose ``fetch_taken`` bit is set
   * - [59]
     - ``illegal``
     - reserved compressed encoding, or a half of a 32-bit instruction that goes out alone
   * - [60]
     - ``next``
     - the entry's last parcel lies in the next block (tag + 1); its ``taken`` bit and checkpoint are that block's
   * - [63:61]
     -
     - zero

The address of an entry's first instruction is ``{PC[38:5], offset, 1'b0}`` from the record of its tag. A fused second instruction starts ``2`` or ``4`` bytes later, as ``c1`` says, and the address after the entry adds ``2`` or ``4`` more, as ``c2`` says. For auipc/jalr the link value is therefore the first address plus the sizes of both instructions.

Block tags and records
~~~~~~~~~~~~~~~~~~~~~~

Each block with a live parcel takes the next block tag, counting 0 to 63 and wrapping, and its PC and checkpoint are kept as its record. A tag stays in use until the block's last entry has been presented, or, for a block that owns no entry, until its record has been presented. A block owns no entry when every live parcel it has belongs to an instruction that starts in the block before, for example the second half of a straddling instruction. Such a *zero-length* block still reaches decode as a record.

A reset of the core and every redirect restart the tags at 0.

Decode groups
~~~~~~~~~~~~~

In each cycle the block presents a group: between 0 and 8 entries in lanes 0 upwards, in stream order, and the records of between 0 and 4 blocks. A group

* holds entries of at most four consecutive tags, counting the zero-length blocks among them and, when an entry has its ``next`` bit set, the tag after it,
* presents in slot ``tag mod 4`` the record of every tag that it counts, so that each entry's record, and for a ``next`` entry the next block's record too, is in the same cycle's slots,
* presents no more entries than the credits allow (`Credits`_),
* holds at most ``pack_width`` instructions, a fused pair counting two, or ``pack_width`` + 1 when its last entry is a pair whose first instruction is the last one allowed (`Configuration and status ring`_).

An entry is presented exactly once. A record is presented in every group that counts its tag, so a block whose entries span two groups is presented twice. Every zero-length block is presented exactly once, in a group that counts it, after the entries of the blocks before it and before those of the blocks after it.

Where a group ends is free within these rules. A testbench should compare the stream of entries and the records that each entry names, not the cycle in which they come.

Credits
~~~~~~~

The block keeps a credit count, which starts at the configured initial value (48 by default) when the core leaves reset. Each entry that a group presents costs one credit, and ``credit_return`` adds its value back. The value on ``credit_return`` in cycle t may be spent on entries selected in cycle t+1, which reach the port in cycle t+3. Decode that returns the credits of every entry in the cycle after it receives it therefore sees a loop of four cycles, and full rate needs at least 32 credits.

Decode returns a credit only for an entry that it received. The block sets the sticky error bit ``credit_overflow`` when a return would raise the count above the initial value, and then holds the count at the initial value. With a count of zero no entry is presented. Records of zero-length blocks cost no credit.

Redirect
~~~~~~~~

Let ``redirect_valid`` be high in cycle t.

* Every transfer accepted in cycle t or earlier is stale. Its entries and records that have not been presented by cycle t+1 are never presented. Entries presented in cycles up to t+1 are ordinary deliveries, and decode returns their credits as usual.
* No entry and no record is presented in cycle t+2, and ``fetch_ready`` is low in cycle t+1.
* The credits of every stale entry that was charged but not presented are returned by the flush, so the count is whole again once decode has returned those of the presented ones.
* Tags restart at 0, and the first live parcel accepted after the redirect joins nothing.

A credit return in cycle t or t+1 counts as usual. Back-to-back redirects each act as above, and the later one decides when ``fetch_ready`` rises again. Transfers accepted from cycle t+2 on are new.

Latency and rate
~~~~~~~~~~~~~~~~

With the queue empty and credits available, the first entry of a transfer accepted in cycle c is presented in cycle c+8 at the latest. On straight-line code the block sustains eight instructions a cycle (a fused pair counts as two), and at least six with a predicted-taken branch every ten instructions and half the code compressed.

Queue
~~~~~

The macro-op queue holds 512 entries. The block stops taking instructions from its window when fewer than 24 entries are known to be free, and decode sees no difference other than a lower rate. Queue full and queue empty are not visible at the ports.

Configuration and status ring
-----------------------------

The ring is one segment of a daisy chain of shift registers on ``ring_clk``. In a cycle with ``ring_shift`` high the segment shifts by one bit toward ``ring_sout``: bit 0 leaves on ``ring_sout`` and ``ring_sin`` enters at the top bit. ``ring_sout`` is bit 0 of the shift register at all times. ``ring_capture`` loads the shift register with the current configuration and requests a status snapshot from the core, whose bits are loaded when it arrives, no later than six ``ring_clk`` cycles after the capture (for a capture during a core reset, see `Resets`_). Shifting must wait until then, because a snapshot that arrives after shifting has begun is dropped. ``ring_update`` copies the configuration bits of the shift register into the configuration, which reaches the core within six ``clk`` cycles. A group presented in the ten ``clk`` cycles after an update that changes ``pack_width`` may keep to the old width or to the new one. The three controls are exclusive; when more than one is high, update wins over capture, and capture over shift.

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - reset
     - meaning
   * - [0]
     - ``fuse_lui_addi``
     - 1
     - enable lui/addi fusion
   * - [1]
     - ``fuse_auipc_jalr``
     - 1
     - enable auipc/jalr fusion
   * - [2]
     - ``fuse_slli_srli``
     - 1
     - enable slli/srli fusion
   * - [6:3]
     - ``pack_width``
     - 8
     - most instructions in one group, a fused pair counting two, 1 to 8; 0 and values above 8 mean 8. A pair whose first instruction is the last allowed one comes whole, so a group can hold ``pack_width`` + 1.
   * - [13:7]
     - ``init_credits``
     - 48
     - credit count loaded at each core reset
   * - [45:14]
     - ``insts``
     - 0
     - status: instructions presented, a fused pair counting two
   * - [77:46]
     - ``pairs``
     - 0
     - status: fused pairs presented
   * - [109:78]
     - ``credit_stalls``
     - 0
     - status: cycles with entries in the queue and none presented for want of credits
   * - [141:110]
     - ``window_stalls``
     - 0
     - status: window stalls, counted as given below
   * - [142]
     - ``credit_overflow``
     - 0
     - status, sticky: a credit return would have raised the count above the initial value
   * - [143]
     - ``illegal_seen``
     - 0
     - status, sticky: an entry with the illegal flag was presented
   * - [144]
     - ``bist_fail``
     - 0
     - status, sticky: a BIST run found a fault in some macro
   * - [145]
     - ``empty_transfer``
     - 0
     - status, sticky: a transfer was accepted with no live parcel in either block

Status counters count in the core and wrap at 2^32. ``window_stalls`` counts a cycle when the core has loaded its configuration, ``fetch_ready`` is low, and the BIST engine was not busy in the cycle before. ``fetch_ready`` follows the engine's busy bit one cycle late, so exactly the 644 stall cycles of each BIST run are left out, and every other stall counts, including one in the first cycle of a run. For example, a run started with the core idle and ``fetch_ready`` high leaves the counter where it was. This rule applies from version 1.2. In version 1.1 the counter also counts the stall cycles of BIST runs. Writes to status bits are ignored.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The instruction register captures ``0001`` in Capture-IR.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
   * - ``0001``
     - IDCODE (selected by a reset of the TAP)
     - device identification, ``0x21F90001``
     - 32
   * - ``1000``
     - BIST_CTRL
     - [0] run, [10:1] macro select
     - 11
   * - ``1001``
     - BIST_STATUS
     - [0] done, [1] busy, [11:2] fail of macros 0 to 9
     - 12
   * - ``1010``
     - SCAN_CFG
     - [0] open every clock gate while ``scan_mode`` is high, [1] hold the macros' enables low while ``scan_mode`` is high
     - 2
   * - ``1111`` and all other codes
     - BYPASS
     - one bit, captures 0
     - 1

The IDCODE is version 2 from version 1.2 of the block (version 1, ``0x11F90001``, in version 1.1), part number ``0x1F90``, and a manufacturer field of zero, which chip integration replaces. BIST_CTRL and SCAN_CFG capture their current values. A BIST run starts when an Update-DR of BIST_CTRL turns the run bit from 0 to 1, and the run bit must be cleared before the next run. A 0 to 1 while a run is busy starts nothing. Macros 0 to 7 are the queue banks that hold entries e with e mod 8 equal to the number, and macros 8 and 9 hold the records of even and odd tags. BIST_STATUS captures done and busy through synchronizers, and the fail bits only once done is seen, so a capture shows either a finished result or none.

A BIST run applies March C- to every selected macro, at the core clock, with all-zero and all-one data: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0). A macro fails when any read differs from the value last written. The engine walks all 64 rows whatever the selection, one read or one write a cycle, so the six elements take 10 x 64 = 640 cycles, and four more cycles are spent checking the last reads. ``fetch_ready`` is low while a run is busy, which with the core idle makes exactly 644 consecutive cycles of ``clk`` per run. A redirect during a run does not affect it. The queue's contents are lost, so a run is made only with the core idle, and a redirect or core reset follows it before traffic. The core is idle when no transfer is offered and every entry and record of the accepted transfers has been presented.

Resets
------

Each reset acts on its own domain only, and no reset makes another domain see an event that did not happen.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - what the other domains see
   * - core, ``rst_n`` low
     - ``fetch_ready`` falls in the same cycle and stays low. From the first rising edge in reset, every core register is at its reset value: no entry or record is presented, the queue, window, staging buffer, tags and status counters are cleared, and ``credit_return`` is ignored. After release the core loads the ring's configuration, sets its credit count to ``init_credits``, and raises ``fetch_ready`` within eight cycles.
     - The ring keeps its configuration and shift register. A capture made during a core reset is answered within six ``ring_clk`` cycles after ``rst_n`` rises, with every status bit cleared, also when more than one capture was made during the reset, and shifting must wait until then. The snapshot register and its acknowledge toggle are the only core registers that the core reset leaves alone. The TAP keeps its state. A BIST run in progress stops, and the BIST status, of a finished run too, is cleared to not done, not busy, no fail. A run bit that is already set does not start a new run.
   * - ring, ``ring_rst_n`` low at a ``ring_clk`` edge
     - The shift register and configuration return to their reset values at that edge. A snapshot on its way is dropped, and the status bits read zero. A ring control in the first cycle after the reset ends is acted on.
     - The core takes up the reset configuration (fusion enables, pack width) within six cycles of ``clk``. Its credit count is unchanged, and ``init_credits`` takes effect at the next core reset.
   * - TAP, ``tap_trst_n`` low, or five TCK cycles with TMS high
     - The TAP goes to Test-Logic-Reset, selects IDCODE and clears BIST_CTRL and SCAN_CFG.
     - No BIST run starts or stops. Clock gates and macros leave any test setting that SCAN_CFG held.

``ring_rst_n`` is sampled like every other ring input, so it reaches the ring's flops at a ``ring_clk`` edge. ``rst_n`` asserts without a clock and is released through a two-stage synchronizer on ``clk``. ``tap_trst_n`` asserts and releases without a clock; its release is timed to ``tap_tck``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - redirect and an accepted transfer in the same cycle
     - the transfer is stale and dropped
   * - redirect and a queue write, a dequeue or a presentation in the same cycle
     - as `Redirect`_: presentations up to the cycle after the redirect stand, everything later of the old stream is dropped, and its charged credits return
   * - redirect and a credit return in the same cycle
     - the return counts
   * - back-to-back redirects
     - each flushes; ``fetch_ready`` rises two cycles after the last
   * - a bank row read and written on the same edge
     - the read returns the old word; the dequeue never reads an entry on the edge it is written
   * - queue full
     - the window stops counting; fetch sees ``fetch_ready`` fall once the window and staging buffer fill
   * - queue empty
     - no entry is presented
   * - credits at zero
     - no entry and no record is presented
   * - tag pool with fewer than two free tags
     - ``fetch_ready`` is low
   * - straddling half before a block that does not follow on
     - goes out alone with the illegal flag, and the next parcel starts a new instruction
   * - straddling half waiting at a redirect
     - stale and dropped (`Redirect`_)
   * - reserved compressed encoding
     - goes out with the illegal flag; its parcel is delivered as the instruction
   * - ring update and ring capture in the same cycle
     - update only
   * - a ring update or ring reset within six ``clk`` cycles after ``rst_n`` rises
     - not allowed. The core loads the ring's configuration once in those cycles and its credit count is not reloaded, so the count may be left at a mix of old and new ``init_credits`` bits. Software must not update the ring, nor reset it, in those cycles.

Derivative ifq_deep
-------------------

The derivative ``ifq_deep`` has the base's function with a queue of 1,024 entries and 128 block tags. Its ports, clocks, ring map, TAP instructions and timing at the ports are those given above. Everything above holds for it, with the changes in this section.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ``ifq_deep``
   * - queue entries
     - 512
     - 1,024
   * - queue bank of entry e
     - e mod 8, row e div 8 (0 to 63)
     - e mod 8, row e div 8 (0 to 127)
   * - block tags
     - 0 to 63
     - 0 to 127
   * - record of tag t
     - macro t mod 2, row t div 2 (0 to 31)
     - macro t mod 2, row t div 2 (0 to 63)
   * - ``tag`` field of an entry
     - bits [53:48]
     - bits [53:48] hold tag bits 5:0, bit [61] holds tag bit 6
   * - IDCODE
     - ``0x21F90001``, part number ``0x1F90``
     - ``0x21F91001``, part number ``0x1F91``, version 2
   * - cycles of a BIST run
     - 644
     - 1,284
   * - ring segment, initial credits
     - 146 bits, 48
     - 146 bits, 48 (unchanged)

Tags count 0 to 127 and wrap. An entry's bits [63:62] are zero. Tags restart at 0 after a core reset and every redirect, as on the base. ``fetch_ready`` needs at least two free tags, so it is low while more than 126 tags are held.

A record occupies bits [45:0] of its row, PC[38:1] in bits [37:0] and the checkpoint in bits [45:38]. Bits [63:46] are written as zero in mission mode and are never read.

Queue full
~~~~~~~~~~

The block stops taking instructions from its window when fewer than 24 of the 1,024 entries are known to be free. With decode returning no credit, straight-line code with eight or more entries a block therefore goes on flowing into the queue until more than 992 entries wait there, and the 48 initial credits have been spent on the first 48 entries. ``fetch_ready`` then falls once the window and the staging buffer cannot take the next transfer, and rises again once entries leave the queue and the window drains. In that state the block holds between 1,041 and 1,176 entries that decode has not returned credits for: the 48 presented, 993 to 1,024 in the queue, up to 24 between the window and the queue, and at most one for each of the 80 parcels that the 48-parcel window and the staging buffer hold. Once credits return, every entry is presented in order, exactly once. Code with fewer entries a block (short blocks, taken branches, many fused pairs) runs out of tags first: ``fetch_ready`` falls while more than 126 tags are held, before the queue fills.

A redirect with the queue full acts as every redirect (`Redirect`_): in cycle t+2 nothing is presented and no entry of the old stream is presented later, the credits of every charged entry that was not presented are returned, and ``fetch_ready`` is high in cycle t+2, as after any redirect, and stays high until the new stream fills the window again.

BIST
~~~~

The engine walks all 128 rows, so the six elements take 10 x 128 = 1,280 cycles and four more check the last reads: ``fetch_ready`` is low for 1,284 consecutive cycles of a run with the core idle, and ``window_stalls`` leaves exactly those cycles out. The queue banks (macros 0 to 7) are tested over all 128 rows. The record macros (8 and 9) have 64 rows and are tested over rows 0 to 63, with all 64 bits written and read, bits [63:46] included.
