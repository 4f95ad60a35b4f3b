Rosasite-IFQ integration notes
==============================

Rosasite-IFQ is handed to core integration as a hard block with the views below. The chip places twelve copies of the core, and so of this block, so everything here holds for each copy. The behaviour at the ports is in Rosasite-IFQ interface, the budgets in Rosasite-IFQ timing budgets.

Views
-----

``make handoff`` writes the views from the final layout into ``build/handoff/``. The final layout of the base outline is laid out from the patched sources of version 1.5, in the die of 1.1 (see Layout of version 1.5). The parasitics are extracted first, in OpenROAD as sign-off extracts them. The abstract, the netlist and the two timing models are then written from the final database and those parasitics by the layout tool (``flow/handoff.tcl``), in one session a corner, so that neither model carries delays of the other corner. The GDS is the flow's own, copied, and the chain description and the spare list are traced from the final DEF. None of the views is committed, because each is rebuilt from the committed sources.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``ifq.gds``
     - the flow's GDS merge of the final DEF with the kit's cell layouts
   * - abstract
     - ``ifq.lef``
     - ``write_abstract_lef`` on the final database, with the supply pins completed
   * - timing models
     - ``ifq_slow.lib``, ``ifq_fast.lib``
     - ``write_timing_model`` on the final database and parasitics, func mode, one session a corner
   * - netlist
     - ``ifq.v``
     - the final database, scan chains included
   * - parasitics
     - ``ifq.spef``
     - OpenROAD's extraction of the final DEF, as at sign-off (``flow/handoff_spef.tcl``)
   * - constraints
     - ``constraints/``
     - the SDC of each mode at each corner, resolved in OpenROAD on the final layout and ``ifq.spef`` (see Constraints)
   * - scan chains
     - ``scan_chains.tsv``
     - ``scripts/scan_chains.py`` on the final DEF (see Scan chains)
   * - spare cells
     - ``spare_cells.csv``
     - ``scripts/spare_list.py`` on the final DEF (see Spare cells), also committed as doc/spare_cells.csv

The macros have a typical-only Liberty view, derated by 10% in every analysis, so every figure that rests on them is an estimate.

Layout
~~~~~~

The GDS holds the routed block with filler and decap cells in every row gap. It holds no metal fill. The flow's ASAP7 platform sets no fill rules, so the flow's fill step only copies the routed database, and the kit's design rule manual gives no density rule to fill to. Any fill that the chip needs is added at chip assembly.

The ten macros are empty cells in the GDS. The eight queue banks are instances of ``fakeregfile_64x64`` and the two record memories instances of ``fakeregfile_32x46``, placed at their final location and orientation, and the memories' layouts replace them at chip assembly.

Abstract
~~~~~~~~

The abstract has the block's outline (179.55 x 121.23 um), every signal pin with its exact shape on the die edge, and one blockage over the whole outline on each layer that the block uses up to M7. The threshold-voltage implant layers are blocked the same way.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - north
     - M5
     - ``fetch_*``, ``redirect_valid``, ``clk``, ``rst_n``
   * - south
     - M5
     - ``mop_*``, ``credit_return``
   * - west
     - M4
     - ``ring_*``, ``tap_*``, ``scan_in``, ``scan_out``, ``scan_mode``, ``scan_en``
   * - over the block
     - M8, M9
     - ``VDD`` (USE POWER) and ``VSS`` (USE GROUND), one pin shape for each strap

Two things are added to what the layout tool writes. The power grid makes pins only of its M9 straps, so the M8 straps are added to the ``VDD`` and ``VSS`` pins before the abstract is written. The tool also blocks M8 and M9 over the whole outline, which would cover those pins, so these two blockages are taken out of the file. Nothing but the supply straps lies on M8 and M9, so the core can land its grid on either layer and may route over the block between the straps.

Timing models
~~~~~~~~~~~~~

Each model is one Liberty cell, ``ifq``, for one corner (``ifq_slow.lib`` at SS, 0.63 V and 100 C, ``ifq_fast.lib`` at FF, 0.77 V and 0 C). It is written from the final database with the extracted parasitics, the corner's cell libraries and the func constraints. Clocks are propagated with a source latency of zero, so the model contains the block's own clock tree. The constraints are read without driving cells (``IFQ_TIMING_VIEW``), because the tool counts a port's driving cell into every arc from that port. The model gives:

* setup and hold at every input, to the clock that captures it (``clk``, ``ring_clk`` or ``tap_tck``),
* recovery and removal of ``tap_trst_n`` at the TAP's flops, written as setup and hold to both edges of ``tap_tck``,
* clock-to-output at every output (``tap_tdo`` from the falling edge of ``tap_tck``),
* insertion delay on each clock pin as minimum and maximum clock tree paths, with minimum period and pulse width.

The setup and hold values already include the block's on-chip variation (0.95 early, 1.05 late), while the clock-to-output arcs are written without it. The core must therefore read the model with that derate on the block instance's cell delays alone (``set_timing_derate -early 0.95`` and ``-late 1.05`` in OpenSTA, without ``-cell_check``), so that the checks are not derated twice. Read that way, both models matched flat timing of the final layout to within 0.4 ps on every port arc that we compared, apart from ``rst_n`` (below and in run record handoff-02). Without the derate the clock-to-output times come out 5% short, which is 30 ps on ``fetch_ready`` at SS.

The model has these limits:

* It covers the func mode alone. ``scan_mode`` and ``scan_en`` are held low there, so they have no arcs. The test modes are timed flat, with the mode's SDC, the netlist and the parasitics.
* ``rst_n`` has a setup arc only, which is the recovery of the reset synchronizer's flops against the block's tree. The block's own SDC bounds ``rst_n`` instead as a crossing of one ``clk`` period without clock latency, so the two differ by the tree's latency at those flops (224 ps at SS and 143 ps at FF in run record handoff-02). The release is synchronized inside, so no hold check applies.
* It has no clock uncertainty and no arc between two clocks. The three clocks are asynchronous, and the crossings inside the block are covered by the block's sign-off.
* Paths inside the block (register to register, the crossings, the internal resets) are not in the model. Neither are exceptions with ``-through`` or ``-to``, which the tool leaves out with a warning, but the read-back found no port path that one of them covers.
* It has no power data. Its ``area`` is the area of the placed cells (10,439.5 um2 in the base's model of version 1.5, spare cells included), not of the outline, which the LEF gives.

Netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~

``ifq.v`` is the flat final netlist with the sixteen scan chains stitched and the spare cells in. Tap, filler and decap cells are left out, since they have no function. ``ifq.spef`` is extracted from the final DEF in OpenROAD with the platform's single set of RC rules and the cut resistances of the platform's wire settings, exactly as sign-off extracts it (``flow/handoff_spef.tcl``), and it serves both corners. The flow's own extraction of the same layout gives a net about 15% more capacitance and reads func setup about 5 ps worse, so it is not handed over. Netlist and SPEF use the same names, so together with the cell libraries they can stand in for the model in flat timing of the core.

Constraints
~~~~~~~~~~~

``constraints/`` holds one plain SDC for each mode and corner, ``ifq_MODE_slow.sdc`` and ``ifq_MODE_fast.sdc`` for the modes func, shift, capture and bist, in ps and fF. The block's own SDC counts each port budget from the register nearest the clock's mean arrival, which it finds once the tree is built, and that register is not the same at the two corners. So ``flow/handoff_sdc.tcl`` reads each mode in OpenROAD on the final layout, the hand-off SPEF and the corner's libraries, and writes it out again with that register's clock pin as ``-reference_pin``. The written files need nothing else to be read. A slow file must be timed with the SS libraries and a fast file with the FF libraries.

Read in OpenROAD (OpenSTA) that way, with the netlist and ``ifq.spef``, every file gave sign-off's worst setup and hold slack to the hundredth of a picosecond, on the same endpoints, for the layouts of 1.1 and 1.2 (run records handoff-02 and handoff-03). The views of 1.5's layouts have not been read back. Nothing beyond the files has to be set: the SDC carries the uncertainty, the OCV derates, the macros' extra derate, the drivers and the loads.

The shift files hold the scan enable at 1 on the SE pin of every scan flop rather than on ``scan_en``, and leave the clock gates' test enable unknown. The kit's ICG model puts a ``when`` condition on the falling CLK to GCLK arc and none on the rising one, and OpenSTA drops the rising arc once that condition holds. With SE held at 1, no register behind a clock gate would be timed, and the shift files of 1.1 read hold 42.65 and 18.21 ps for that reason. With SE unknown, OpenSTA times each gate as open, which is what ``scan_en`` makes it in shift. The SCAN_CFG bound into the gates' SE is cut in these files, because ``scan_en`` overrides it for the whole shift. Four ring-chain setup checks behind a lockup latch on a gated clock read 0.16 ps later at FF than in sign-off, with 4.8 ns of slack, because OpenSTA then takes the slower of the gate's two falling arcs. A core whose own shift constraints hold ``scan_en`` at 1 must keep that constant away from the block's clock gates in the same way, or read the sequential libraries with the condition removed from the ICG cells' CLK to GCLK arc, as sign-off does.

Another timer can differ. The layout tool, for one, times one conditional arc of an AO33 cell 5 ps slower than OpenSTA and so reads a different worst path, and an SDC resolved on another extraction picks another reference register, about 1 ps apart.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - rate
     - insertion delay inside the block
   * - ``clk``
     - 800 MHz (100 MHz in scan shift)
     - 266.4 ps at the slow corner and 155.9 ps at the fast one, with 24.9 and 18.6 ps of skew, in func and capture (mend-02)
   * - ``ring_clk``
     - 100 MHz
     - not bounded, timed as propagated
   * - ``tap_tck``
     - 25 MHz
     - not bounded, timed as propagated

The block's own tree is held to 350 ps of insertion delay and 80 ps of skew in the func and capture modes. The port budgets count from the mean arrival at the block's registers, not from the clock pin, so the core's tree must deliver ``clk`` to the block's pin that much earlier than to the registers it talks to. The timing models carry the tree, so the core sees this directly when it times with them. ``ring_clk`` and ``tap_tck`` are asynchronous to ``clk`` and to each other in every mode except scan shift, where the tester drives ``clk`` and ``ring_clk`` together at 100 MHz.

Each reset acts on its own domain only (Rosasite-IFQ interface, Resets), so the three can be applied in any order, with one limit. The ring must not be updated or reset within six ``clk`` cycles after ``rst_n`` rises, because the core loads the ring's configuration once in those cycles and does not reload its credit count until the next core reset. At power-up all three must be asserted: ``rst_n`` may assert without a clock, and its release is synchronized on ``clk``; ``ring_rst_n`` is sampled on ``ring_clk`` like the other ring inputs, so ``ring_clk`` must run for at least one edge while it is low; ``tap_trst_n`` is asynchronous and works with ``tap_tck`` stopped. The usual order is to release the ring first, write the configuration through it, and then release the core, because the core loads the ring's configuration at the release of each core reset.

After its reset the ring holds the defaults: all three fusions on, a pack width of 8 and 48 initial credits. The core starts its credit count at ``init_credits`` when it leaves reset, so decode must start with the same count, and returns one credit for each entry it receives. A new ``init_credits`` takes effect at the next core reset only. The core raises ``fetch_ready`` within eight cycles of the release.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - clock
   * - ``fetch_*`` inputs
     - arrive by 560 ps
     - ``clk``
   * - ``redirect_valid``
     - arrives by 680 ps
     - ``clk``
   * - ``credit_return``
     - arrives by 625 ps
     - ``clk``
   * - ``fetch_ready``, ``mop_*``
     - 500 ps left for the receiver
     - ``clk``
   * - ``ring_*``, ``scan_*``
     - 4 ns
     - ``ring_clk``
   * - ``tap_*``
     - 16 ns
     - ``tap_tck``

The budgets and how they were derived are in Rosasite-IFQ timing budgets. In scan shift every port gets 4 ns against the 100 MHz clocks.

Scan chains
-----------

The block has sixteen scan chains, ``scan_in[i]`` to ``scan_out[i]``. In the final layout of the base they hold 6,497 SDFH flops, 407 on chain 0 and 406 on chains 1 to 15. Each chain begins and ends with five or six ``ring_clk`` flops beside the west edge and runs through ``clk`` flops in between, so it has two lockup latches, one where it enters the core's clock and one where it leaves it. Because every chain begins and ends on a ring flop, the scan ports are timed against ``ring_clk`` in every mode.

A lockup latch is a ``DLL`` cell (``DLLx1`` as stitched, resized by timing repair in places). It is clocked by the launching clock and open while that clock is low, so a bit launched at a rising edge passes only when the clock falls, half a period later, and skew between the two trees cannot make a shift slip. It passes data within the cycle, so it adds no shift clock.

The ASAP7 scan flop has only an inverted output (QN), and that output feeds the next flop's scan input. A chain therefore inverts at every flop, and timing repair may add buffers and inverters of its own on the scan nets. A bit on ``scan_in`` reaches ``scan_out`` after as many shift clocks as the chain has flops, and comes out inverted on the 407-flop chain and true on the 406-flop chains of the present layout. The description gives the inversion of every flop, so a tester program never needs to count them.

Chain description
~~~~~~~~~~~~~~~~~

``scripts/scan_chains.py`` writes the description ``scan_chains.tsv`` from the final DEF, and ``make scan-sim SCAN_STAGE=6_final`` writes it into ``build/scan_sim/`` and shifts patterns through every chain of the final netlist against it. The script follows the connectivity, not the list the layout flow keeps while stitching. It starts at each ``scan_in`` port and goes from flop output to the next scan input (SI), through buffers, inverters and lockup latches, until it reaches ``scan_out``. It traces every clock pin back through the clock tree buffers and clock gates to ``clk`` or ``ring_clk``, and every scan enable back to ``scan_en``. It stops with an error, and writes nothing, when a chain breaks, a flop is reached twice or not at all, a clock or enable comes from anywhere else, a chain changes clock without a lockup latch, or a scan port is missing.

The file is tab-separated. Lines starting with ``#`` are comments: the DEF it was traced from, the sequential cells left off the chains, and a summary of each chain (ports, length, clock segments, latches and flush inversion). Then comes a header line and one row for each port, flop and latch, in shift order from ``scan_in``.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``chain``
     - 0 to 15
   * - ``position``
     - for a flop, 0 to length - 1 counted from ``scan_in``. A lockup latch has the position of the flop after it. The ``scan_in`` row has ``-``, and the ``scan_out`` row has the chain length, which is the number of shift clocks from ``scan_in`` to ``scan_out``.
   * - ``element``
     - ``scan_in``, ``flop``, ``lockup`` or ``scan_out``
   * - ``instance``
     - instance name in the final netlist, or the port
   * - ``cell``
     - library cell, ``-`` for a port
   * - ``clock``
     - ``clk`` or ``ring_clk``, the port that the clock pin is traced to. For a lockup latch, the two clocks it joins, launching clock first (``ring_clk>clk``).
   * - ``load_inversion``
     - 1 when the element holds the complement of the bit that was driven on ``scan_in``. For ``scan_out``, the inversion from ``scan_in`` to ``scan_out`` (flush inversion).
   * - ``unload_inversion``
     - 1 when the value the element holds appears complemented at ``scan_out``

"Holds" means the flop's stored state, the complement of what its QN pin shows. Here are some rows of chain 0 as traced from the present layout::

    chain  position  element   instance                       cell                clock         load_inversion  unload_inversion
    0      -         scan_in   scan_in[0]                     -                   -             0               1
    0      0         flop      u_ring.chain[31]$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_R  ring_clk      0               1
    0      1         flop      u_ring.chain[30]$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_R  ring_clk      1               0
    0      6         lockup    lockup_0_0                     DLLx1_ASAP7_75t_R   ring_clk>clk  0               1
    0      401       lockup    lockup_0_1                     DLLx3_ASAP7_75t_R   clk>ring_clk  1               0
    0      406       flop      u_ring.chain[40]$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_R  ring_clk      0               1
    0      407       scan_out  scan_out[0]                    -                   -             1               0

In a load of L shift clocks, flop p takes the bit driven at clock L - p, inverted when its ``load_inversion`` is 1. In an unload, the value that flop p holds appears at ``scan_out`` after L - 1 - p shift clocks, inverted when its ``unload_inversion`` is 1. For example, to hold 1 in flop 1 of chain 0, the tester drives 0 at clock 406 of the load.

Test procedure
--------------

Scan runs with ``scan_mode`` high from start to end. The TAP is not on the chains and sets up the test before ``scan_mode`` rises:

1. Reset the TAP with ``tap_trst_n`` low, then high, and go to Run-Test/Idle.
2. Load instruction ``1010`` (SCAN_CFG), shift in the two bits of the setting, bit 0 first, and pass Update-DR back to Run-Test/Idle. The usual setting is ``11``: every clock gate open in capture, so that each flop captures on every pulse, and the macros' enables held low, so that random pattern values neither write nor read them. With ``10`` the clock gates follow their functional enables in capture, which lets the patterns test the enable logic.
3. Keep ``tap_trst_n`` high and TMS low for the rest of the test. TCK may stop. Five TCK cycles with TMS high would reset the TAP and clear SCAN_CFG.
4. Raise ``scan_mode``. The clock gates and macro enables take SCAN_CFG as a static setting, so it must be written before.

Shift runs at 100 MHz, with ``clk`` and ``ring_clk`` driven as one clock. Capture is at speed on ``clk``, 800 MHz, launched and captured by two pulses with ``scan_en`` low. ``scan_en`` and ``scan_mode`` are timed at the shift rate only, so ``scan_en`` must settle for a full 10 ns period before the next clock pulse. The ring flops run at 100 MHz in every mode, so a capture of the ring uses ``ring_clk`` pulses 10 ns apart. Every capture pulses one of the two clocks only, because they meet only at synchronizers, whose first stages would capture unpredictably if both clocks pulsed.

.. list-table::
   :header-rows: 1

   * - port
     - shift
     - capture
   * - ``scan_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``
     - 100 MHz, rising edges together with ``ring_clk``
     - two pulses 1250 ps apart for a core capture, low for a ring capture
   * - ``ring_clk``
     - 100 MHz, together with ``clk``
     - two pulses 10 ns apart for a ring capture, low for a core capture
   * - ``rst_n``
     - 1
     - 1 (passed straight to the core flops in scan mode)
   * - ``scan_in[15:0]``
     - valid within 4 ns of the rising edge, held until the next one
     - any
   * - ``scan_out[15:0]``
     - valid from 6 ns after the rising edge until the next one
     - not observed
   * - ``tap_trst_n``, ``tap_tms``
     - 1, 0
     - 1, 0
   * - other inputs
     - any
     - pattern values, within the port budgets of the capture mode

Port times are counted from the clock's mean arrival at the registers, as every port budget is (Rosasite-IFQ timing budgets, section Port budgets). The scan shift simulation holds every input other than the clocks, ``scan_mode``, ``scan_en``, the resets and ``scan_in`` low, keeps the TAP in reset (so SCAN_CFG is clear, which shift does not depend on), and checks ``scan_out`` and the QN pin of every flop after each of its loads. No capture is simulated.

Left off the chains
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - reason
   * - core reset synchronizer ``u_core_rst``
     - 2
     - It is reset asynchronously by ``rst_n``, and ASAP7 has no scan flop with an asynchronous pin. In scan mode ``rst_n`` bypasses it, so the tester controls the core reset directly.
   * - TAP ``u_tap``
     - 83
     - It holds SCAN_CFG through the test and controls BIST. Its flops are reset asynchronously by ``tap_trst_n``, and its TDO flop works on the falling edge of TCK.

The ten macros are not on the chains either. They are tested by BIST.

BIST
----

The ten macros are tested by a March C- engine on ``clk`` (``u_bist``), started and read through the TAP. The TAP follows IEEE 1149.1 with a 4-bit instruction register. TDI and TMS are sampled on the rising edge of TCK and TDO changes on the falling edge, and every register shifts least significant bit first. The instruction register captures ``0001`` in Capture-IR.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
   * - ``0001``
     - IDCODE, selected after a TAP reset
     - device identification
     - 32
   * - ``1000``
     - BIST_CTRL
     - run bit and macro select
     - 11
   * - ``1001``
     - BIST_STATUS
     - result of the last run, read only
     - 12
   * - ``1010``
     - SCAN_CFG
     - test settings used while ``scan_mode`` is high
     - 2
   * - ``1111`` and every other code
     - BYPASS
     - one bit, captures 0
     - 1

The IDCODE reads ``0x21F90001``, and ``0x21F91001`` on ``ifq_deep``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version
     - ``0x2``
   * - 27:12
     - part number
     - ``0x1F90``, and ``0x1F91`` on ``ifq_deep``
   * - 11:1
     - manufacturer
     - ``0x000``, to be replaced by the chip's JEDEC code
   * - 0
     - fixed
     - 1

Registers
~~~~~~~~~

BIST_CTRL and SCAN_CFG capture their current value in Capture-DR and take the shifted value at Update-DR. A TAP reset, by ``tap_trst_n`` or by Test-Logic-Reset, clears both.

.. list-table:: BIST_CTRL
   :header-rows: 1

   * - bit
     - name
     - meaning
     - reset
   * - 0
     - run
     - an Update-DR that turns it from 0 to 1 starts a run, unless a run is busy
     - 0
   * - 10:1
     - select
     - bit 1 + i selects macro i
     - 0

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - bit
     - name
     - meaning
     - reset
   * - 0
     - done
     - the last run has finished
     - 0
   * - 1
     - busy
     - a run is in progress
     - 0
   * - 11:2
     - fail
     - bit 2 + i is set when a read of macro i differed from the value written. It reads 0 until done is seen.
     - 0

BIST_STATUS is taken from the core through synchronizers on TCK, and the fail bits are shown only with done, so a capture shows either a finished result or none. A core reset stops a run in progress and clears the status. A capture around the reset reads either the finished result or ``0x000``, never done without the fail bits of a run that failed. A TAP reset does not clear a finished result, which reads again from the next TCK cycle.

.. list-table:: SCAN_CFG
   :header-rows: 1

   * - bit
     - name
     - meaning
     - reset
   * - 0
     - open gates
     - while ``scan_mode`` is high, every clock gate is open
     - 0
   * - 1
     - hold macros
     - while ``scan_mode`` is high, the read and write enables of every macro are held low
     - 0

.. list-table:: Macros
   :header-rows: 1

   * - macro
     - instance
     - size
     - contents
   * - 0 to 7
     - ``u_back.u_queue.g_bank[i].u_ram.u_macro``
     - 64x64
     - queue bank i, the entries e with e mod 8 = i
   * - 8
     - ``u_back.u_records.u_even.u_macro``
     - 32x46
     - records of even tags
   * - 9
     - ``u_back.u_records.u_odd.u_macro``
     - 32x46
     - records of odd tags

March C-
~~~~~~~~

A run applies six march elements to every selected macro at once, with words of all zeros or all ones. Each read compares the whole word with the value last written to that row.

.. list-table::
   :header-rows: 1

   * - element
     - rows
     - operations on each row
   * - 1
     - 0 to 63
     - write 0
   * - 2
     - 0 to 63
     - read 0, write 1
   * - 3
     - 0 to 63
     - read 1, write 0
   * - 4
     - 63 to 0
     - read 0, write 1
   * - 5
     - 63 to 0
     - read 1, write 0
   * - 6
     - 0 to 63
     - read 0

The engine makes one read or one write a cycle and walks all 64 rows whatever the selection. The 32x46 macros ignore rows 32 to 63, so they see the same elements over their own rows 0 to 31 and stay idle for the other half of each element.

.. list-table::
   :header-rows: 1

   * - macro
     - rows
     - operations (10 per row)
     - engine cycles
   * - 64x64
     - 64
     - 640
     - 640
   * - 32x46
     - 32
     - 320
     - 640
   * - run of any selection
     -
     -
     - 644

The selected macros are tested in parallel, so the operations of the ten macros (8 x 640 + 2 x 320 = 5,760) do not add up to the run time. A run lasts 640 cycles of the march plus four, in which the last read returns, is compared and sets its fail bit before done rises. Busy is high for these 644 cycles, and ``fetch_ready`` is low with it, which is what the testbench measures in its ``tap_bist`` run. In that run a simulation count gave 640 operations on bank 0 and 320 on macro 8, and a run of macro 8 alone also lasted 644 cycles.

Starting a run and reading the status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core must be out of reset and idle, with ``scan_mode`` and ``scan_en`` low. A run destroys the queue's contents, so the core gets a redirect or a reset before traffic resumes. The sequence below tests all ten macros, starting after a TAP reset. Bits are listed in shift order, the first bit on the left, and TDO is the value the tester samples at the rising edge of that cycle.

.. list-table::
   :header-rows: 1

   * - TCK cycles
     - state
     - TMS
     - TDI
     - TDO
   * - 1
     - Test-Logic-Reset
     - 0
     -
     -
   * - 1, 1, 1, 1
     - Run-Test/Idle, Select-DR-Scan, Select-IR-Scan, Capture-IR
     - 1, 1, 0, 0
     -
     -
   * - 4
     - Shift-IR, instruction ``1000`` (BIST_CTRL)
     - 0 0 0 1
     - 0 0 0 1
     - 1 0 0 0
   * - 1, 1
     - Exit1-IR, Update-IR
     - 1, 0
     -
     -
   * - 1, 1, 1
     - Run-Test/Idle, Select-DR-Scan, Capture-DR
     - 1, 0, 0
     -
     -
   * - 11
     - Shift-DR, run bit then select bits 0 to 9
     - 0 0 0 0 0 0 0 0 0 0 1
     - 1 1 1 1 1 1 1 1 1 1 1
     - 0 0 0 0 0 0 0 0 0 0 0
   * - 1, 1
     - Exit1-DR, Update-DR
     - 1, 0
     -
     -
   * - 24 or more
     - Run-Test/Idle
     - 0
     -
     -
   * - 1, 1, 1, 1
     - Run-Test/Idle, Select-DR-Scan, Select-IR-Scan, Capture-IR
     - 1, 1, 0, 0
     -
     -
   * - 4
     - Shift-IR, instruction ``1001`` (BIST_STATUS)
     - 0 0 0 1
     - 1 0 0 1
     - 1 0 0 0
   * - 1, 1
     - Exit1-IR, Update-IR
     - 1, 0
     -
     -
   * - 1, 1, 1
     - Run-Test/Idle, Select-DR-Scan, Capture-DR (the status is captured)
     - 1, 0, 0
     -
     -
   * - 12
     - Shift-DR
     - 0 0 0 0 0 0 0 0 0 0 0 1
     - 0 0 0 0 0 0 0 0 0 0 0 0
     - status, see below
   * - 1, 1, 1
     - Exit1-DR, Update-DR, Run-Test/Idle
     - 1, 0, 0
     -
     -

The run starts about five ``clk`` cycles after the rising edge of TCK that leaves Update-DR and lasts 644, and done reaches the TAP three TCK cycles after it rises. At 800 MHz and a 25 MHz TCK, done is seen 24 TCK cycles after that edge, which the simulation also shows. The sequence waits that long in Run-Test/Idle, and the instruction scan adds twelve cycles of margin before Capture-DR. With a slower ``clk`` the wait grows with its period. A tester may instead read BIST_STATUS until done is 1, since it reads busy with no result while the run lasts.

Before the next run the run bit must go back to 0: load BIST_CTRL again and shift in ``0 1 1 1 1 1 1 1 1 1 1``. TDO then shows the old value, all ones.

.. list-table:: BIST_STATUS as read
   :header-rows: 1

   * - case
     - value
     - TDO in shift order
   * - all selected macros passed
     - ``0x001``
     - 1 0 0 0 0 0 0 0 0 0 0 0
   * - macros 0 to 7 failed, 8 and 9 passed
     - ``0x3FD``
     - 1 0 1 1 1 1 1 1 1 1 0 0
   * - no run since the last core reset, a run stopped or a result cleared by a core reset, or, for one TCK cycle, a run that has just ended
     - ``0x000``
     - 0 0 0 0 0 0 0 0 0 0 0 0

The failing case is what a tester reads with the planted fault of ``tests/faults/ram_stuck_bit.patch`` applied to the macro model, which forces data bit 48 of every 64x64 bank to read 0. Every read of 1 in elements 3 and 5 then fails on the eight queue banks, while the two record macros pass. We checked both the passing and the failing value in a simulation of the ``tap_bist`` run, the second with the patch applied to a copy of the model.

Spare cells
-----------

The block carries 616 spare cells in 44 clusters for logic fixes in metal alone (Rosasite-IFQ plan, Spare cells). Each cluster ``spare_NN`` holds the cells below, named ``spare_NN_KIND_I``, with a TIELO cell ``spare_NN_tie_low`` on the net ``spare_NN_low`` and a TIEHI cell ``spare_NN_tie_high`` on ``spare_NN_high``. Every spare input is on one of those two nets and every spare output is open: no spare is taken in version 1.5. All spares are RVT.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - inputs tied
   * - ``nand2``
     - NAND2x1_ASAP7_75t_R
     - 88
     - A, B low
   * - ``nor2``
     - NOR2x1_ASAP7_75t_R
     - 88
     - A, B low
   * - ``inv``
     - INVx2_ASAP7_75t_R
     - 88
     - A low
   * - ``aoi21``
     - AOI21x1_ASAP7_75t_R
     - 44
     - A1, A2, B low
   * - ``oai21``
     - OAI21x1_ASAP7_75t_R
     - 44
     - A1, A2, B low
   * - ``aoi22``
     - AOI22x1_ASAP7_75t_R
     - 44
     - A1, A2, B1, B2 low
   * - ``xor2``
     - XOR2x1_ASAP7_75t_R
     - 44
     - A, B low
   * - ``ao22``
     - AO22x1_ASAP7_75t_R
     - 44
     - A1, A2, B1, B2 low
   * - ``buf``
     - BUFx4_ASAP7_75t_R
     - 44
     - A low
   * - ``dff``
     - DFFHQNx1_ASAP7_75t_R
     - 44
     - D, CLK low
   * - ``dffr``
     - DFFASRHQNx1_ASAP7_75t_R
     - 44
     - D, CLK low, SETN and RESETN high

doc/spare_cells.csv gives every spare and tie cell with its cluster, lower left corner in um and orientation in the final layout, and its use: ``free``, ``tie``, or the function and output net that an ECO gave it. It is generated by ``scripts/spare_list.py`` from the final DEF (``make spare-list``), and sign-off compares the committed copy with the one built from the sources, so the two cannot drift apart. The same file is among the hand-off views.

In a metal ECO the fix takes the nearest free spare of the kind it needs, moves its inputs from the tie net to the new nets and connects its output. The database marks every spare, tie cell and tie net dont_touch, and that mark must be cleared on the cells that an ECO uses. A spare flop needs its clock pin connected to a leaf net of the core clock tree beside its cluster, which adds one clock pin to that buffer's load and a few picoseconds to its sinks, so clock skew must be checked again. The asynchronous set and reset of ``dffr`` are active low and stay on the TIEHI net unless the fix needs them. Spare flops are not scanned, so a fix that adds state lowers the stuck-at coverage by the faults of that flop and its cone.

Layout of version 1.5
---------------------

Version 1.2 was made in metal alone on 1.1's layout, with three spare cells. Version 1.5 mends four faults at the ports (Rosasite-IFQ release notes, Version 1.5), and the pack-width mend adds 512 flip-flops of pair flags, which no set of spares can carry. So the base outline is laid out anew from the patched sources, 1.2's change and the mends, in the die of 1.1 (179.55 x 121.23 um) with its pins, bumps and macro places, and every spare is free again. The RTL, bench and reference model of 1.1 stay as they are, and the changes to them are patches in ``eco/`` that ``make eco-sources`` applies to a copy under ``build/eco/src``. Synthesis of that copy (``make eco-synth``) gives the netlist of the base outline and of ``ifq_wide``.

The script of 1.2's metal-only change, ``eco/eco.tcl``, and its sign-off configuration, ``signoff/ifq_eco.toml``, stay in the tree for reference. They edit 1.1's layout by the names that synthesis and repair gave its nets, and they run at commit e8a6bb4 (``make eco`` there), not on the present build.

Power
-----

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh that the core's bumps feed directly: a 1.6 um strap of each rail every 6 um on both layers, with the pins of the abstract on both. The static drop limit is shared between the levels, and the block's own share is 2.4% of 0.7 V at the workload's power. It is measured with the bumps of the core's plan, on a 50 um grid, VDD and VSS alternating like a checkerboard, the first (VDD) 25 um in from the block's lower left corner, each on a 20 um pad over the M9 straps. A different bump placement at the core must be checked again.

The block draws 66.8 mW at the typical corner on the workload run at 800 MHz (mend-02): 44.7 mW in the ten register files, 12.0 mW in combinational logic, 7.3 mW in registers and 2.8 mW in the clock tree, with 1.3 mW of leakage among them. The spare cells draw only their leakage, under 0.1 uW. Each register file draws about 4.5 mW by its Liberty view, above the specification's 1.5 mW a queue bank and 0.8 mW a record macro, and the drop is judged at that power: 1.75% and 1.45% on the two rails (mend-02). The register files' views are typical-only, so these figures are estimates.

Derivative ifq_wide
-------------------

``ifq_wide`` is the same block in an outline for a shorter, wider slot: the base's function, from the base's synthesized netlist, laid out in a die of 190.08 x 97.20 um (Rosasite-IFQ plan, Derivative ifq_wide). Everything at its ports is the base's, so the interface, the registers, the test procedure, the chain and BIST descriptions and the timing budgets above hold for it unchanged. Its cells are placed and routed afresh, so no cell name, place or net of the base layout carries over, and its spare list is its own.

``make LEVEL=wide handoff`` writes its views into ``build/wide/handoff/``, with the same file names and the same cell name ``ifq`` as the base's. A chip that uses both outlines must give one of them another cell name when it reads the views. The views are made as for the base (see Views), from the derivative's own final layout, and the spare list has no spare in use.

.. list-table::
   :header-rows: 1

   * - item
     - base, version 1.5
     - ifq_wide
   * - die
     - 179.55 x 121.23 um (21,767 um2)
     - 190.08 x 97.20 um (18,476 um2)
   * - north pins, M5: ``fetch_*``, ``redirect_valid``, ``clk``, ``rst_n``
     - 653, x = 2.32 to 177.28 um, every 0.268 um
     - 653, x = 2.32 to 187.79 um, every 0.284 um
   * - south pins, M5: ``mop_*``, ``credit_return``
     - 712, x = 2.27 to 177.28 um, every 0.246 um
     - 712, x = 2.27 to 187.79 um, every 0.261 um
   * - west pins, M4: ``ring_*``, ``tap_*``, ``scan_*``
     - 46, y = 2.46 to 31.07 um, every 0.636 um
     - 46, y = 2.41 to 25.64 um, every 0.516 um
   * - supply pin shapes on the M8 and M9 straps (1.6 um every 6 um)
     - 48 of VDD, 50 of VSS
     - 46 of VDD, 47 of VSS
   * - bumps assumed by the drop analysis
     - eight, from 25 um in on a 50 um checkerboard
     - eight, VDD at (25, 25), (125, 25), (75, 75), (175, 75), VSS at the other four
   * - clock insertion, ``clk``, slow and fast corner
     - 266.4 and 155.9 ps
     - 272.5 and 160.5 ps
   * - spare cells
     - 616 in 44 clusters, all free (doc/spare_cells.csv)
     - 616 in 44 clusters on 8 x 4 tiles, all free (doc/spare_cells_wide.csv)
   * - scan chains
     - 16 of 406 or 407 flops
     - 16 of 406 or 407 flops

Every pin keeps its side and its place in the order along its edge, and only the spacing changes, so a pin is found by its index along the edge in both outlines but not at the same coordinate. The west pins lie below the bank row in both, in the lowest 23.5 um of the derivative's west edge. The block's M8 and M9 straps keep the base's width and pitch, 1.6 um every 6 um, counted from the core's lower-left corner, which lies 2.16 um inside the die in both outlines.

The timing models have the same arcs, with the derivative's own delays. The worst setup slack at the slow corner is 28.6 ps on the derivative and 26.1 ps on the base (mend-02).

Speed grade ifq_900
-------------------

``ifq_900`` is the base's function with ``clk`` at 900 MHz, in the base outline (Rosasite-IFQ plan, Speed grade ifq_900). Everything at its ports is the base's, so the interface, the registers, the test procedure, the chain and BIST descriptions hold for it unchanged. Its floorplan, pins, grid and bumps are the base's, so it takes the base's place in the core. Its abstract equalled the base's byte for byte on the layouts of version 1.4 (handoff-05); those of 1.5 have not been compared. Its cells are placed and routed afresh, so its spare list is its own (doc/spare_cells_900.csv).

The core must give it:

.. list-table::
   :header-rows: 1

   * - item
     - base, version 1.5
     - ifq_900
   * - ``clk`` in func, capture and bist
     - 1,250 ps
     - 1,111 ps
   * - ``clk`` in shift, ``ring_clk``, ``tap_tck``
     - 10, 10 and 40 ns
     - 10, 10 and 40 ns
   * - fetch inputs, ``redirect_valid``, ``credit_return``
     - 560, 680 and 625 ps after the clock
     - 560, 680 and 625 ps after the clock
   * - ``mop_*`` and ``fetch_ready``, needed by
     - 500 ps before the next clock
     - 500 ps before the next clock
   * - clock insertion, ``clk``, slow and fast corner
     - 266.4 and 155.9 ps
     - 307.0 and 177.3 ps
   * - power at the workload, typical corner
     - 66.8 mW at 800 MHz
     - 75.5 mW at 900 MHz, 50.1 mW of it in the macros
   * - static drop with the core's bumps
     - 1.75% VDD, 1.45% VSS
     - 1.95% VDD, 1.52% VSS

The port budgets are the specification's and do not scale with the clock (Rosasite-IFQ design review, G1), so a core that meets them for the base meets them for the grade. The grade's timing models have the same pins and arcs as the base's, and every setup and clock-to-output figure in them is smaller than the base's but the credit setup, which is larger and still negative. The drop is measured with the base's eight bumps and stays under the 2.4% share. A chip that uses both grades must give one of them another cell name, since both views name it ``ifq``.

``make LEVEL=900 handoff`` writes its views into ``build/900/handoff/`` under the base's file names, and the SDC of each mode at each corner there carries the grade's period.

Derivative ifq_deep
-------------------

``ifq_deep`` is the base's function with a queue of 1,024 entries and 128 block tags, for a core that wants the front end to run further ahead of a stalled back end (Rosasite-IFQ plan, Derivative ifq_deep). Its ports, clocks, ring, credit default, TAP instructions and port budgets are the base's, so the test procedure, the chain description's format and the timing budgets above hold for it. The core must know:

* The queue holds 1,024 entries, and tags run 0 to 127. An entry carries tag bits 5:0 in bits [53:48] as on the base and tag bit 6 in bit [61], which is zero on the other levels, so a decoder that checks bits 63:61 for zero must not be used with it. Records still come in slot ``tag mod 4``.
* IDCODE reads ``0x21F91001``: version 2, part number ``0x1F91``. Software tells the derivative from the base by the part number.
* A BIST run walks 128 rows: 10 x 128 + 4 = 1,284 cycles of ``clk``, 1.6 us at 800 MHz, against 644 on the base. Done reaches the TAP about 44 TCK cycles after the Update-DR of BIST_CTRL at a 25 MHz TCK, by the arithmetic of the base's sequence, so the sequence of Starting a run and reading the status waits 44 cycles in Run-Test/Idle instead of 24, or reads BIST_STATUS until done is 1. ``window_stalls`` leaves out the 1,284 cycles of each run. The wait was not simulated as a fixed count, and the bench reads the status until done.
* The record macros are 64 x 64 register files, of which a record uses bits 45:0. BIST tests all 64 bits of their 64 rows, so a fault in bits 63:46 shows in BIST alone.

``make LEVEL=deep handoff`` writes its views into ``build/deep/handoff/`` under the base's file names and cell name ``ifq``, so a chip that uses both must give one of them another cell name. The views of its layout before the mends were read back in runs/handoff-06.rst; those of 1.5 have not been.

.. list-table::
   :header-rows: 1

   * - item
     - base, version 1.5
     - ifq_deep
   * - die
     - 179.55 x 121.23 um (21,767 um2)
     - 191.106 x 128.79 um (24,612.5 um2)
   * - north pins, M5: ``fetch_*``, ``redirect_valid``, ``clk``, ``rst_n``
     - 653, x = 2.32 to 177.28 um, every 0.268 um
     - 653, x = 2.32 to 188.80 um, every 0.286 um
   * - south pins, M5: ``mop_*``, ``credit_return``
     - 712, x = 2.27 to 177.28 um, every 0.246 um
     - 712, x = 2.27 to 188.80 um, every 0.262 um
   * - west pins, M4: ``ring_*``, ``tap_*``, ``scan_*``
     - 46, y = 2.46 to 31.07 um, every 0.636 um
     - 46, y = 2.51 to 32.94 um, every 0.676 um
   * - supply pin shapes on the M8 and M9 straps (1.6 um every 6 um)
     - 48 of VDD, 50 of VSS
     - 52 of each
   * - bumps assumed by the drop analysis
     - eight, from 25 um in on a 50 um checkerboard
     - twelve, VDD at (25, 25), (125, 25), (75, 75), (175, 75), (25, 125), (125, 125), VSS at the other six
   * - clock insertion, ``clk``, slow and fast corner
     - 266.4 and 155.9 ps
     - 293.5 and 179.0 ps
   * - power at the workload, typical corner
     - 66.8 mW, 44.7 mW of it in the macros
     - 69.4 mW, 44.7 mW of it in the macros
   * - static drop with the core's bumps
     - 1.75% VDD, 1.45% VSS
     - 1.37% VDD, 1.42% VSS
   * - spare cells
     - 616 in 44 clusters, all free (doc/spare_cells.csv)
     - 672 in 48 clusters on 8 x 5 tiles, all free (doc/spare_cells_deep.csv)
   * - scan chains
     - 16 of 406 or 407 flops
     - 16 of 491 or 492 flops

Every pin keeps its side, layer and place in the order along its edge, and only the spacing changes, so a pin is found by its index along the edge in both outlines. The drop is measured with the twelve bumps above and stays well under the 2.4% share. Power hardly changes, since the macros draw their Liberty power whatever their depth.

On the layout before the mends (handoff-06), the timing models had the base's pins and arcs. ``mop_*`` left the block up to 10.5 ps later than on the base at the slow corner. On 28 setup arcs of ``fetch_start``, ``fetch_live`` and ``fetch_blk_valid`` the models read up to 20.6 ps less than flat timing of the layout at the slow corner and 10.5 ps less at the fast one, a fault of the models whose cause was not traced (runs/handoff-06.rst). The core must time those three ports flat, with the netlist and SPEF, or add 21 ps to their setup.
