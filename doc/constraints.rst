Rosasite-IFQ timing budgets
===========================

The block has three clocks, each on its own port: ``clk`` at 1250 ps, ``ring_clk`` at 10 ns and ``tck`` (port ``tap_tck``) at 40 ns. They come from unrelated sources and meet only at synchronizers, except in scan shift, where the tester drives ``clk`` and ``ring_clk`` at the same 10 ns and the lockup latches between their chain segments are timed as ordinary paths. The constraints live in ``constraints/``: ``clocks.tcl``, ``ports.tcl`` and ``crossings.tcl`` are shared, and each mode has a short entry file that sets its case analysis. The speed grade ``ifq_900`` has its own entry files (``ifq_900_*.sdc``), which set the core clock's period to 1,111 ps and then read the base's for the same mode, so its budgets and exceptions are the base's, and synthesis of the grade reads ``ifq_900_synth.sdc``, which sets 1,000 ps for the layout flow's constraints (Rosasite-IFQ plan, Speed grade ifq_900). The derivatives ``ifq_wide`` and ``ifq_deep`` read the base's entry files unchanged, since their clocks and budgets are the base's.

Every clock carries 38 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by 5% early and late. The two SRAM macros have a typical-corner Liberty view only, so their cell delays are derated by 10% each way, and every figure that rests on them is an estimate.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - entry file
     - ``clk``
     - ``scan_mode``
     - ``scan_en``
     - other
   * - func
     - ``ifq_func.sdc``
     - 1250 ps
     - 0
     - 0
     -
   * - shift
     - ``ifq_shift.sdc``
     - 10 ns
     - 1
     - 1
     - every core port at 4 ns
   * - capture
     - ``ifq_capture.sdc``
     - 1250 ps
     - 1
     - 0
     - ``rst_n`` held at 1
   * - bist
     - ``ifq_bist.sdc``
     - 1250 ps
     - 0
     - 0
     -

The bist mode has the same constraints as func. The BIST engine runs on ``clk``, and the TAP starts it and reads its status through the same crossings as in mission mode, so no port or case value tells the two apart. We still keep it as a mode of its own, since the specification lists it and sign-off then reports it separately.

In capture the reset synchronizer is bypassed and ``rst_n`` reaches every core flop directly. The tester holds it high through the capture pulses, so we hold it by case analysis instead of timing the whole reset tree against 1250 ps.

The layout flow reads ``ifq_flow.sdc``, which is func without the case analysis. ``scan_en`` and ``scan_mode`` are left free there, so that repair also sees the shift paths. They change only between shift and capture, at the 10 ns shift rate, so each has its 4 ns budget against ``ring_clk`` and a ``set_max_delay`` of 10 ns, which leaves 6 ns for its buffer tree, and no hold check.

Port budgets
------------

A port delay is the time, outside the block, between the clock edge and the signal at the pin. We count it from the mean arrival of the clock at the registers, not from the clock port, by giving each delay a reference pin (``at_mean_arrival`` in ``ports.tcl``). So the tree's insertion delay cancels: with the core tree at about 300 ps, a fetch input with 560 ps of budget reaches the pin 860 ps after the edge at the clock port, and a staging register whose clock arrives near the mean still sees 652 ps for the path.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside
     - left inside, before setup time and derate
   * - ``fetch_`` inputs
     - ``clk``
     - 560 ps
     - 1250 - 560 - 38 = 652 ps to the staging registers
   * - ``redirect_valid``
     - ``clk``
     - 680 ps
     - 1250 - 680 - 38 = 532 ps to its register at the north edge
   * - ``credit_return``
     - ``clk``
     - 625 ps
     - 1250 - 625 - 38 = 587 ps to the credit input register
   * - ``mop_`` outputs, ``fetch_ready``
     - ``clk``
     - 500 ps
     - 1250 - 500 - 38 = 712 ps from the output registers
   * - ``ring_``, ``scan_in``, ``scan_out``
     - ``ring_clk``
     - 4 ns
     - 10000 - 4000 - 38 = 5962 ps
   * - ``tap_tms``, ``tap_tdi``, ``tap_trst_n``
     - ``tck``
     - 16 ns
     - 40000 - 16000 - 38 = 23962 ps
   * - ``tap_tdo``
     - ``tck``
     - 16 ns
     - 20000 - 16000 - 38 = 3962 ps, since it leaves on the falling edge
   * - every core port, in shift
     - ``clk``
     - 4 ns
     - 10000 - 4000 - 38 = 5962 ps

Every port delay has a minimum of 0, so hold is checked at every timed port against the same mean arrival. Each input is driven by a ``BUFx2_ASAP7_75t_R``, and each port, clocks included, carries 4 fF.

The 5% late derate applies to what is left inside. For the redirect register that leaves about 532 / 1.05, or 505 ps, of real delay for the buffers from the north edge and the register's setup time. ``fetch_ready`` is the AND of its register with the reset synchronizer's output, so its 712 ps cover one gate as well as the wire.

The scan ports keep their 4 ns in every mode because every chain starts and ends on a ``ring_clk`` flop beside the west-edge ports. A chain that ended on a ``clk`` flop would give ``scan_out`` 1250 - 4000 - 38 ps of slack in func and capture.

Crossings and asynchronous inputs
---------------------------------

Each crossing passes an ``ifq_sync``, alone or as the qualifier of held data. We bound each one with ``set_max_delay -ignore_clock_latency`` of one period of the faster clock and cut its hold check, because its first stage is allowed to go metastable. The bound is 1250 ps in func, capture and bist, and 10 ns in shift, where ``clk`` runs at 10 ns too. Clock latency is left out because the two trees have nothing in common.

One faster period is enough for held data too. The source writes the data no later than the edge that launches its toggle or level, and the receiver takes the data at least two of its own edges after the synchronizer's first stage, so the data has settled a whole receiving cycle before it is taken. For example, a ring update writes ``u_ring.cfg_q`` and toggles ``u_ring.cfg_toggle_q`` on one ``ring_clk`` edge. The toggle needs two ``clk`` edges in ``u_cfg.u_sync`` and a third for ``u_cfg.cfg_q`` to load, while the configuration bits reach ``u_cfg.cfg_q`` within 1250 ps.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to, bounded
     - scheme
   * - ring configuration into the core
     - ``ring_clk``
     - ``u_cfg.u_sync`` first stage, ``u_cfg.cfg_q``
     - update toggle and ring reset level synchronized, configuration held
   * - snapshot into the ring
     - ``clk``
     - ``u_ring.u_ack_sync`` first stage, ``u_ring.chain``
     - acknowledge toggle synchronized, snapshot held
   * - snapshot request into the core
     - ``ring_clk``
     - ``u_cfg.u_sync`` first stage
     - request toggle synchronized
   * - BIST select into the core
     - ``tck``
     - ``u_cfg.u_sync`` first stage, ``u_bist.sel_q``
     - run level synchronized, macro select held
   * - BIST status into the TAP
     - ``clk``
     - ``u_tap.u_status_sync`` first stage
     - done, busy and fail bits synchronized
   * - SCAN_CFG
     - ``tck``
     - clock gate test enables and macro enables
     - static, read only while ``scan_mode`` is high

No clock groups are declared. A path between clocks that is not in this list is still timed as if the clocks were related, so a missing synchronizer shows up as a violation rather than disappearing.

``rst_n`` asserts without a clock and is released through the two stages of ``u_core_rst``. In func and bist it has no port delay, and gets the same bound of 1250 ps and no hold check as a crossing. In shift it is a port of ``clk`` with the 4 ns budget of the other core ports, and in capture it is held high.

``tap_trst_n`` also asserts with ``tck`` stopped, as IEEE 1149.1 requires, and resets the TAP's flops directly. Its release must still meet them cleanly, so it keeps the 16 ns budget of the other TAP ports and is timed as recovery and removal at those flops. ``ring_rst_n`` is an ordinary synchronous ring input.
