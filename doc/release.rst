Rosasite-IFQ release notes
==========================

Version 1.5 (in progress)
-------------------------

Version 1.5 adds the derivative ``ifq_deep``: the base's function with a macro-op queue of 1,024 entries on eight 128-row banks and 128 block tags, in an outline of its own, for a core whose back end stalls for longer (Rosasite-IFQ plan, Derivative ifq_deep). It also mends four faults at the ports in every level. It is not released yet: the release commit has not been chosen, and ``make signoff`` of every level on its clean checkout and the derivative's ``--release`` run on that build have not been run.

What changed, and why:

* ``make LEVEL=deep`` applies ``eco/deep_rtl.patch`` to a copy of 1.2's patched sources and ``eco/deep_bench.patch`` to its bench and model, synthesizes the copy and lays it out in ``build/deep``, in a die of 191.106 x 128.79 um that the first synthesis set at 46% on a 3:2 core and ``flow/config_deep.mk`` fixes. ``signoff/ifq_deep.toml`` signs it off against its locked limits, with the die-area goal of its outline.
* Every count of entries or tags grows by one bit. The records move to 64-row macros, whose bits 63:46 are written as zero and never read, and BIST walks 128 rows. IDCODE carries part number ``0x1F91``. The ring, the credit default and every port stay the base's (Rosasite-IFQ interface, Derivative ifq_deep).
* The bench, written from the specification, adds ``fill_queue``, ``wrap_tags`` and ``redirect_full``, which sign-off runs after three short runs in the same simulations to keep its twelve runs.
* The macro, hand-off and check scripts, synthesis and the equivalence reference take each level's bank and record masters as settings, with the base's as defaults (Rosasite-IFQ design review, E3). The released levels' final DEFs, rebuilt with them, equal route-10's (runs/masters-01.rst).
* The bank pairs of ``ifq_deep`` keep to the 0.144 um pitch of the M3 and M5 tracks, because with 14 um channels two banks' pins met the M3 tracks 5 nm in from their edge and detailed routing left 370 violations there (runs/deep-01.rst, deep-02.rst). Ports that timing-driven placement joins to logic get a kept buffer again (runs/deep-03.rst). Both are settings of the derivative alone.
* CI applies the derivative's patches, runs its bench through sign-off and on 1.2's RTL, where it must fail, synthesizes it, checks its floorplan and runs sign-off's early checks on its netlist.
* Every group presented to decode keeps to ``pack_width``, also when it comes from a backlog in the queue: at most ``pack_width`` instructions, a fused pair counting two, or ``pack_width`` + 1 when the last allowed instruction starts a pair. Groups from a backlog took up to eight entries whatever the width, which can overrun a decoder that relies on the limit (Rosasite-IFQ interface, Configuration and status ring).
* A ring capture made during a core reset is answered within six ``ring_clk`` cycles after ``rst_n`` rises, with the status cleared, however many captures the reset saw. A second capture during the reset was answered at once with a snapshot from before the reset (Rosasite-IFQ interface, Resets).
* After a core reset BIST_STATUS reads the finished result or ``0x000``. A failed run could read ``0x001``, done without a fail, for one TCK cycle (Rosasite-IFQ integration notes, BIST).
* A ring capture in the first ``ring_clk`` cycle after a ring reset waits for the core's answer. When the core's acknowledge toggle was odd at the reset, such a capture was answered at once with the held snapshot, which with the core in reset is the status from before it, because the ring's synchronizer still showed the toggle from before the reset (Rosasite-IFQ interface, Resets). The ring now leaves the acknowledge out of its comparison for the three ``ring_clk`` cycles after a reset, which covers a core that clears its toggle within two of them, as it does at any ``clk`` rate from 200 MHz. The interface's lowest ``clk`` rate is therefore 200 MHz, and every bench run passes there. ``eco/ring_rtl.patch`` and ``eco/ring_bench.patch`` hold the mend and its check, and CI runs the check on the sources without the mend, where it must fail, and every run at 200 MHz.
* The four mends apply to every level of 1.5: the base outline, ``ifq_wide``, ``ifq_900`` and ``ifq_deep``. Every level is laid out anew from the mended sources rather than changed in metal alone, because the pack-width mend adds logic.

Status
~~~~~~

Every level of 1.5 gave SIGNOFF PASS in mend-03, ``make signoff`` on a clean checkout of commit d4a33f9, with 30 checks passed each and the mutant bar met at each: 26 of 30 caught, 18 of 20 in control (runs/mend-03.rst). Every project script passed on the four layouts but the floorplan utilization, which misses its band on every level. ``ifq_deep``'s earlier layout of 1.2's function had given SIGNOFF PASS on its own (runs/deep-05.rst), and its hand-off views of that layout were read back in handoff-06.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - base
     - ifq_wide
     - ifq_900
     - ifq_deep
   * - setup slack, slow corner, func, capture and bist
     - 0
     - +17.1 ps
     - +22.6 ps
     - +14.7 ps at 900 MHz
     - +14.7 ps
   * - hold slack, fast corner, all modes
     - 0
     - +15.7 ps
     - +14.2 ps
     - +14.8 ps
     - +15.8 ps
   * - clock insertion and skew, func and capture, slow corner
     - 350 and 80 ps
     - 273.7 and 25.1 ps
     - 281.7 and 36.7 ps
     - 292.7 and 47.2 ps
     - 286.6 and 34.9 ps
   * - static drop, worst rail
     - 2.4%
     - 1.72%
     - 1.67%
     - 1.99%
     - 1.21%
   * - utilization at the floorplan
     - 46% +- 1 (55% +- 1 for ifq_wide)
     - 48.55%
     - 57.65%
     - 48.29%
     - 49.72%
   * - mutants, all and control
     - 85% and 70%
     - 26 of 30 and 18 of 20
     - 26 of 30 and 18 of 20
     - 26 of 30 and 18 of 20
     - 26 of 30 and 18 of 20

Open items
~~~~~~~~~~

* The floorplan utilization of every level, listed in ``signoff/pending`` with its figure and cause.
* The release runs: ``make signoff`` of every level on a clean checkout of the release commit, and ``signoff run ... --release`` of each level on that build with nothing beside it.
* The hand-off views of the four layouts of 1.5, which ``make handoff`` writes, have not been written from the layouts of mend-03 or read back.

Known weaknesses
~~~~~~~~~~~~~~~~

* Detailed routing started with gcell edges over capacity after repair on every level, 68 on the base, 447 on ``ifq_wide``, 128 on ``ifq_900`` and 101 on ``ifq_deep``; it ended with no violation on each (runs/mend-03.rst). On ``ifq_deep`` they lie at the channel mouths and in the centre channels, as on the base. The one attempt aimed at the channel mouths' traffic, the banks turned to put their pins at the north end, stopped at the macro orientation check and was not run again (runs/deep-02.rst).
* The bank row's phase against the tracks was chosen from two tried, by setup margin; the pitch, not the phase, removed the violations.
* A sign-off run and CI together need more memory than the machine's 47 GB, and the kernel ended three sign-off runs that had CI or another sign-off run beside them (runs/deep-03.rst, deep-04.rst, deep-05.rst).
* On the layout of ``ifq_deep`` before the mends, its timing models read up to 20.6 ps less setup than flat timing at the slow corner on 28 arcs of ``fetch_start``, ``fetch_live`` and ``fetch_blk_valid``, and the cause was not traced (runs/handoff-06.rst). The integration notes tell the core to time those ports flat or with 21 ps of margin. Whether the other levels' models share the fault is not known, since their read-backs compared 30 arcs that do not include these.
* The derivative's views carry the cell name ``ifq``, as the others' do.
* The entry's tag bit 6 takes bit 61, which is zero on the other levels, so a decoder built for the base that checks bits 63:61 for zero must not be used with ``ifq_deep``.
* The pair flags of the pack-width mend add about 466 um2 of cells to the base netlist (about 9,343 um2 after synthesis against 8,877.7 in 1.2) in dies fixed before the mend, so the floorplan utilization of every level is outside its target band, as the status table gives. The four floorplan checks are open in ``signoff/pending``. A cheaper bound, from the flags of the most recent entries alone, was tried and set aside, because after a decode stall it held straight-line code near 4.3 instructions a cycle until the next redirect, against 8.06 with the exact flags.
* The ring's window after a ring reset holds only while the core clears its acknowledge toggle within two ``ring_clk`` cycles of the reset edge. The core clears it three ``clk`` edges after the reset level reaches it, about 15 ns at 200 MHz against 20 ns at the ring's 100 MHz, so a slower ``clk`` or a faster ``ring_clk`` is outside what the mend covers. The bench runs at 200 MHz with two seeds only.
* On the RTL of 1.2, the bench's capture in a core reset after a snapshot read in traffic is not reached in ``reset_core``, because the pack-width errors end the run first, so that case is seen to fail only through the capture from power-up.
* In the ten ``clk`` cycles after a ring update that changes ``pack_width`` the bench accepts a group of either width, as the interface allows, so a group in those cycles is not held to the new width.

Version 1.4
-----------

Version 1.4 is commit 3a2df06. It adds the block's first faster speed grade, ``ifq_900``: version 1.2's function with the core clock at 900 MHz, in the base outline, so that it drops into the base's slot. The base layout of 1.1, the ECO of 1.2 and ``ifq_wide`` are built from unchanged inputs beside it. ``make signoff`` on a clean checkout of the release commit (route-10) built all four layouts from an empty build folder, and their figures equal, to the last digit, those that route-09 and grade-05 gave. Later commits add only records and documents.

What changed, and why:

* ``make LEVEL=900`` copies 1.2's patched sources, synthesizes them and lays them out in ``build/900``, in the base's die of 179.55 x 121.23 um fixed in ``flow/config_900.mk``. ``signoff/ifq_900.toml`` signs the grade off against its locked limits, with every port budget at the specification's picoseconds (Rosasite-IFQ design review, G1).
* The core clock's period is a setting of the constraints, 1,250 ps unless the grade's SDCs set 1,111 ps, so the base's constraints read as before.
* Synthesis aims at 1,000 ps at high effort, because the first layout lost about 250 ps between the synthesis estimate and the routed fetch paths (runs/grade-01.rst, grade-02.rst). Placement and repair run at high effort and may spend up to 20% of area on 1% of the period (grade-03). The window's room registers and the staging buffer's dead counts, which capture the fetch ports' longest paths, are clocked one buffer late (grade-04). No RTL change was needed.
* ``make timing`` reports the worst setup paths by cone at placement or, with ``TIMING_STAGE=5_1_grt``, at global route.
* ``make signoff`` builds and signs off all four levels, and ``make -j2 signoff-layouts`` builds their layouts two at a time. The flow's own make now runs its steps in order under a parallel make. A dry run, ``make -n signoff``, prints the sign-off recipe: before the release commit it ran the sign-off command itself, because the recipe's own checks named make's own variable.
* CI synthesizes the grade, runs sign-off's early checks on its netlist and checks its floorplan, and runs the derivative's early sign-off beside the base's steps.
* ``make LEVEL=900 handoff`` writes the grade's views. Its abstract is the base's byte for byte (runs/handoff-05.rst), and the integration notes give its period, budgets, power and drop (Rosasite-IFQ integration notes, Speed grade ifq_900).

Status
~~~~~~

Version 1.4 is not signed off. ``make signoff`` on a clean checkout of the release commit (route-10) gave SIGNOFF OPEN on all four levels, with only the mutant bar open: 28 checks passed on 1.1's layout, 30 on the ECO, 29 on the derivative and 29 on the speed grade. Every project script passed on the four layouts. The release run of the speed grade on the same build (release-05) gave SIGNOFF FAIL on the mutant bar alone, with 30 checks passed, the record check among them.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ifq_900 (route-10)
   * - setup slack, slow corner, func, capture and bist, at 1,111 ps
     - 0
     - +13.7 ps
   * - hold slack, fast corner, all modes
     - 0
     - +13.3 ps
   * - clock insertion and skew, func and capture, slow corner
     - 350 and 80 ps
     - 291.3 and 49.3 ps
   * - static drop, VDD and VSS, at 900 MHz
     - 2.4%
     - 2.00% and 1.63%
   * - power at the workload
     -
     - 74.4 mW
   * - SLVT share
     - 35%
     - 14.1% of 60,702 cells
   * - cells with scan flops at the floorplan (grade-01)
     - 7,552 um2 (46% +- 1)
     - 7,251 um2 (45.5%)
   * - die area
     - 21,767 um2
     - 21,766.8 um2
   * - gcell edges over capacity at global route, last pass and after repair (grade-04)
     -
     - 106 and 59
   * - mutants, all and control
     - 26 of 30 and 14 of 20
     - 25 of 30 (open) and 18 of 20

Open items
~~~~~~~~~~

* ``ifq_900:mutants``, as ``ifq:mutants``, ``ifq_eco:mutants`` and ``ifq_wide:mutants``: the same 25 of 30 with the same five survivors, for the cause given under version 1.2. The command at version 1.6d still stops each survivor's proof at 20 s of CPU.

Known weaknesses
~~~~~~~~~~~~~~~~

Those of 1.3 still hold, but the derivative's slower input paths are now traced (runs/grade-01.rst): its worst path ends at another register, where the fast-corner hold repair put three buffers on the shared input net and the new synthesis gave deeper logic. In addition:

* The grade meets setup by 13.7 ps, against 32.6 ps on the base, and its last margin comes from clocking 136 registers one buffer late, which raises the skew to 49.3 ps of the 80 allowed, against 34.1 ps on the base and 26.0 ps on the derivative.
* The drop on VDD is 2.00% at 900 MHz, against 1.73% at 800 MHz, with 0.4 points left under the limit.
* Global routing left 59 gcell edges over capacity after repair, fewer than the base's 92, and detailed routing was started with them, as on the base; it ended with no violation.
* The grade's timing models read ``fetch_start[2]`` setup 0.44 ps above flat timing at the fast corner, on the safe side.
* Sign-off's clock checks ended 73 minutes into the grade's run in grade-05 and 62 minutes into it in route-10, against 46 to 54 minutes on the other levels. The likely cause, not measured, is that 1,111 ps shares no common period with the ring clock and TCK within the timer's reach.
* The builds that route-09 and grade-05 signed off were not kept, so route-10's final DEFs were compared with them by their figures, equal to the last digit, and not byte for byte. route-10 lists their digests for later rebuilds.
* The grade's views carry the cell name ``ifq``, as the base's do.

Version 1.3
-----------

Version 1.3 is commit 619af10. It adds the block's first derivative, ``ifq_wide``: version 1.2's function in a die of 190.08 x 97.20 um (18,476 um2), around a core 16% smaller than the base's, for a shorter, wider slot. The base layout of 1.1 and the ECO of 1.2 are built from unchanged inputs beside it, and their final DEFs in route-09 are byte for byte route-08's. Later commits add only records, documents, tool notes and two comments corrected in the derivative's settings and the macro script.

What changed, and why:

* ``make LEVEL=wide`` builds the derivative in ``build/wide``, from the synthesis of 1.2's patched sources, with ``flow/config_wide.mk`` on top of the base settings. The floorplan, macro and pin scripts take a given die and the bank row's height as settings, and the base's floorplan is byte for byte what it was.
* The floorplan check reads each level's utilization and shape (46% and 3:2 for the base, 55% and 2:1 for the derivative), checks the bank row at the level's height, and reports the density of the bands north and south of the row (Rosasite-IFQ design review, D1 and D2).
* The derivative's bank row stands at a quarter of its core height, not at the 19.4 um that the review asked for, because the global router overflowed 1,135 gcell edges in the narrow south band at that height (runs/wide-01.rst and wide-02.rst).
* ``signoff/ifq_wide.toml`` signs the derivative off with the same locked limits, its own bumps and a die area goal of 18,476 um2. ``make signoff`` builds all three levels and runs the command on each, one after another, and the own checks on each layout.
* CI places the derivative and runs its early sign-off, its floorplan check, and that check held to the base's targets, which must fail.
* ``make LEVEL=wide handoff`` writes the derivative's views, and the integration notes give how they differ from the base's at the ports and pins (Rosasite-IFQ integration notes, Derivative ifq_wide).

Status
~~~~~~

Version 1.3 is not signed off. ``make signoff`` on a clean checkout of the release commit (route-09) gave SIGNOFF OPEN for 1.1's layout with 28 checks passed, for the ECO with 30 and for the derivative with 29, the mutant bar open in each and the record check having only written the derivative's figures. Every project script passed on the three layouts. The release run of the derivative on the same build (release-04) gave SIGNOFF FAIL on the mutant bar alone, with 30 checks passed, the record check among them.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ifq_wide (route-09)
     - base, ECO of 1.2 (route-09)
   * - setup slack, slow corner, func, capture and bist
     - 0
     - +20.0 ps
     - +32.6 ps
   * - hold slack, fast corner, all modes
     - 0
     - +14.6 ps
     - +11.8 ps
   * - clock insertion and skew, func and capture, slow corner
     - 350 and 80 ps
     - 282.2 and 26.0 ps
     - 289.2 and 34.1 ps
   * - static drop, VDD and VSS
     - 2.4%
     - 1.64% and 1.68%
     - 1.73% and 1.51%
   * - SLVT share
     - 35%
     - 7.7% of 62,840 cells
     - 8.3% of 62,074 cells
   * - die area
     - 18,476 um2 (derivative)
     - 18,476 um2
     - 21,767 um2
   * - utilization at the floorplan
     - 55% (derivative), 46% (base)
     - 54.56%
     - 46.08%
   * - gcell edges over capacity at global route, first pass and after repair
     -
     - 315 and 172
     - 150 and 92
   * - mutants, all and control
     - 26 of 30 and 14 of 20
     - 25 of 30 (open) and 18 of 20
     - 25 of 30 (open) and 18 of 20
   * - power at the workload
     -
     - 66.3 mW
     - 66.3 mW

Open items
~~~~~~~~~~

* ``ifq:mutants``, ``ifq_eco:mutants`` and ``ifq_wide:mutants``: 25 of 30 drawn mutants caught, against a bar of 26, with the same five survivors at every level. The reasons start with ``tool:``, for the cause given under version 1.2.

Known weaknesses
~~~~~~~~~~~~~~~~

Those of 1.2 below still hold, for the derivative too. In addition:

* The derivative's global route left 172 gcell edges over capacity after repair, at the mouths of the centre channels of the bank row, where the banks' read data leave and their write data enter. Detailed routing was started with them and ended with no violation. Four changes of floorplan, density, grid and channel width moved them without removing them (runs/wide-03.rst).
* The derivative's setup margin is 12.6 ps below the base's, on a fetch input path as on the base. Why its input paths are slower was not traced.
* The tree builder put the derivative's first branch buffer in channel 1, west of the centre bank, rather than north of the row as the review proposed. Insertion and skew are within their limits with margin.
* The derivative's views carry the cell name ``ifq``, as the base's do.
* The derivative's timing models give ``tap_trst_n`` recovery and removal values about 90 and 60 ps apart from the base's. Flat timing of the derivative agrees with its models (runs/handoff-04.rst), and the cause of the difference from the base was not traced.

Version 1.2
-----------

Version 1.2 is commit 92858a2. It is the first metal revision of 1.1: two changes of the specification made with spare cells alone, on 1.1's layout, whose base layers stay as they were. Later commits add only the records of its runs, documents, the proofs that stand in for the mutant bar, and shorter comments in the ECO script, whose commands and result are unchanged. Version 1.1 is still built by a checkout of its own commit, and the RTL, testbench and flow scripts of 1.1 are unchanged in 1.2.

What changed, and why:

* ``window_stalls`` leaves out the 644 stall cycles of each BIST run, which are by design and hid real window stalls from performance analysis, and IDCODE reads version 2, ``0x21F90001``, so that a tester can tell the revision from 1.1 (Rosasite-IFQ interface, Configuration and status ring and Test access port).
* Both are made by ``eco/eco.tcl`` on a copy of 1.1's final database, with a spare flop and two spare AO22 cells, sixteen pin edits and eleven nets routed again on M1 to M6. No cell is added, removed, moved or resized, and M7 to M9 are untouched (Rosasite-IFQ integration notes, Metal-only change of version 1.2; runs/eco-01.rst).
* The RTL and bench changes are patches in ``eco/``, applied to a copy of the sources, and the synthesis of that copy is the netlist that the ECO is proved against. ``signoff/ifq_eco.toml`` signs the ECO off with the same limits, a frozen table that starts from 1.1's layout, and goals on cells and rerouted nets. ``make signoff`` builds both layouts and runs the command and the own checks on each.
* The spare check tells the taken spares from the free ones, and doc/spare_cells.csv gives each spare's use and net.
* The hand-off views come from the ECO's layout. The shift SDC holds the scan enable at the scan flops instead of at ``scan_en``, so that OpenSTA with the kit's libraries times the registers behind the clock gates and reads sign-off's shift hold, which the files of 1.1 did not (runs/handoff-03.rst).

Status
~~~~~~

Version 1.2 is not signed off. ``make signoff`` on a clean checkout of the release commit (route-08) gave SIGNOFF OPEN for 1.1's layout with 28 checks passed and for the ECO with 30 checks passed, the mutant bar open in both and the record check having only written its figures, and every project script passed on both layouts. The release runs of the command on the same build (release-03) gave SIGNOFF FAIL on the mutant bar alone, with 29 checks passed for 1.1's layout and 31 for the ECO, the record check among them.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-08, ECO
     - route-07 (1.1)
   * - setup slack, slow corner, func, capture and bist
     - 0
     - +32.6 ps
     - +32.6 ps
   * - hold slack, fast corner, all modes
     - 0
     - +11.8 ps
     - +12.7 ps
   * - clock insertion and skew, func and capture, slow corner
     - 350 and 80 ps
     - 289.2 and 34.1 ps
     - 289.2 and 34.1 ps
   * - static drop, VDD and VSS
     - 2.4%
     - 1.73% and 1.51%
     - 1.73% and 1.51%
   * - SLVT share
     - 35%
     - 8.3% of 62,074 cells
     - 8.3% of 62,074 cells
   * - cells added, removed, moved, resized; nets rerouted
     - 0; 11
     - 0; 11
     -
   * - spare cells taken
     -
     - 3 of 616
     - none
   * - mutants, all and control
     - 26 of 30 and 14 of 20
     - 25 of 30 (open) and 18 of 20
     - 25 of 30 (open) and 18 of 20
   * - power at the workload
     -
     - 66.3 mW
     - 66.3 mW

Hold lost 0.9 ps on the same input path because the new clock sink moved the register from which the port budgets count (runs/eco-01.rst).

Open items
~~~~~~~~~~

* ``ifq:mutants`` and ``ifq_eco:mutants``: 25 of 30 drawn mutants caught, against a bar of 26, with the same five survivors on both sources. The reason starts with ``tool:``, because the command at version 1.6d still stops each proof at 20 s of CPU at any patience. The own proofs that stand in (``make mutant-proofs``, runs/mutants-02.rst) prove survivor 23 harmless with ``scan_en`` held at 0, find 24, 27 and 33 different only at their own module's boundary, and leave 25 undecided at 600 s, so four survivors remain argued, not proved.

Known weaknesses
~~~~~~~~~~~~~~~~

Those of 1.1 below still hold, except that the hand-off's shift SDC now reads sign-off's shift hold with the kit's own libraries. In addition:

* The spare flop that delays the busy bit is not on a scan chain, so stuck-at faults on it and on the gate it drives are not covered by scan patterns.
* The shift SDC holds the scan enable at the scan flops and leaves the clock gates' test enable unknown, which OpenSTA times as open gates. Another timer may treat an unknown enable differently, and four setup checks behind a lockup latch read 0.16 ps apart from sign-off at FF.
* The ECO script names the nets and cells it edits as synthesis and repair named them in 1.1's layout, and stops when the structure around an edit is not what it expects. A rebuilt base layout with other names would need the script changed.
* The sign-off command's frozen check cannot read the layout tool's database, so it starts from 1.1's final DEF.

Version 1.1
-----------

Version 1.1 is commit 1dbd4bc. It keeps the frozen RTL of 1.0 and changes the layout, the flow constraints and the hand-off. Later commits add only the records of its runs and documents. Version 1.0 is still built by a checkout of its own commit.

What changed, and why:

* The layout carries 616 spare cells in 44 clusters, with 88 tie cells, so that a logic fix after the base layers are taped out can be made in metal alone (Rosasite-IFQ plan, Spare cells). The floorplan check counts them against the planned mix and checks their ties, and doc/spare_cells.csv lists each with its place (Rosasite-IFQ integration notes, Spare cells).
* Once the tree is built, the flow constraints give ``rst_n`` the hold side of its shift-mode budget, so that hold repair sees the removal check at the reset synchronizer. With the spares in, that check had missed by 1.6 ps, because repair had never seen it (runs/route-06.rst).
* The hand-off SPEF and SDC are written in OpenROAD. The SPEF is extracted as sign-off extracts it, and each mode's SDC is resolved on it, so that the views read sign-off's slack in OpenSTA. On 1.0 the views read func setup 6.4 ps below sign-off, because the SPEF was the flow's own extraction, with about 15% more capacitance a net, and the port budgets' reference register was picked by another timer (runs/handoff-02.rst).
* The mutant row in ``signoff/pending`` now starts with ``tool:``. The command's proofs are stopped at 20 s of CPU however high the patience is set (runs/mutants-01.rst).
* The 13 ps of setup slack that 1.0 lost against route-03 were traced to placement and repair noise, not to the macro grid (runs/grid-01.rst), so the power grid is unchanged.

Status
~~~~~~

Version 1.1 is not signed off. ``make signoff`` on a clean checkout of the release commit (route-07) gave SIGNOFF OPEN with 29 of the command's checks passed and the mutant bar open, the record check having only written its figures, and every project script passed. The release run of the command on the same build (release-02) gave SIGNOFF FAIL on the mutant bar alone, with 30 checks passed, the record check among them.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-07
     - route-05 (1.0)
   * - setup slack, slow corner, func, capture and bist
     - 0
     - +32.6 ps
     - +23.6 ps
   * - hold slack, fast corner, all modes
     - 0
     - +12.7 ps
     - +14.2 ps
   * - clock insertion and skew, func and capture, slow corner
     - 350 and 80 ps
     - 289.2 and 34.1 ps
     - 263.5 and 20.4 ps
   * - static drop, VDD and VSS
     - 2.4%
     - 1.73% and 1.51%
     - 1.73% and 1.52%
   * - SLVT share
     - 35%
     - 8.3% of 62,074 cells
     - 6.1% of 60,747 cells
   * - spare cells and their ties
     - about 1% of the cells
     - 616 and 88
     - none
   * - mutants, all and control
     - 26 of 30 and 14 of 20
     - 25 of 30 (open) and 18 of 20
     - 25 of 30 (open) and 18 of 20
   * - power at the workload
     -
     - 66.3 mW
     - 66.0 mW

Open items
~~~~~~~~~~

* ``ifq:mutants``: 25 of 30 drawn mutants caught, against a bar of 26. The row's reason starts with ``tool:``, because at any patience the command stops each survivor's proof at 20 s of CPU and its set-aside analysis at 26 s, before either decides. Survivors 23 (scan_en off the clock gates' test enable) and 33 (extra reads of bank 2 that no output uses) fall in the two classes that the command sets aside once its analysis finishes. Survivors 24, 25 and 27 are argued, not proved, to change no port in any sequence the interface allows. Three attempts stand: targeted stimuli and three more seeds on every run, the bench's check of every output in every cycle, and the proofs at patience 30.

Known weaknesses
~~~~~~~~~~~~~~~~

Those of 1.0 below still hold, except that OpenROAD now reads sign-off's slack from the views in func, capture and bist, and sign-off's setup in shift. In addition:

* The spare flops are not scanned, so a fix that uses one adds untested state, and an ECO that uses a spare flop must connect its clock to the tree and check skew again.
* The spares are RVT, so a fix on a path with little slack may need a stronger spare or a buffer.
* The setup margin moves by up to 20 ps between layouts that differ only by noise (runs/grid-01.rst), so 32.6 ps is not a figure that a later layout can count on.
* The layout tool's own timer and extraction read the block about 6 ps worse than sign-off. The flow's own checks (clock insertion and skew) still use the flow's extraction.
* Shift hold read from the hand-off SDC needs the kit's ICG model with the condition of its clock arc removed, and even then reads 18.6 and 13.0 ps against sign-off's 19.7 and 12.7 ps, because the shift SDC's reference register was resolved with the kit's model (runs/handoff-02.rst).

Version 1.0
-----------

Version 1.0 is commit 994b385. Every build input of the release is in that commit, and the commits up to 63f7618 add only the records of its runs and documents.

The release holds the RTL of the frozen design (Rosasite-IFQ plan, RTL freeze), its testbench and reference model, the constraints of the four modes, the synthesis, scan, floorplan, power grid, placement, clock tree and routing scripts, the sign-off configuration, and the scripts that build the hand-off views. ``make signoff`` on a clean checkout of the release commit is run route-05 (runs/route-05.rst), and ``make handoff`` on the same build gives the views of run handoff-01 (runs/handoff-01.rst). The views are not committed, since each is rebuilt from the sources.

Status
~~~~~~

Version 1.0 is not signed off. route-05 gave SIGNOFF OPEN with 28 of the command's checks passed and one open, and every project script passed. The release run of the command (``signoff run signoff/ifq.toml --release``), which allows nothing open, gave SIGNOFF FAIL on the mutant bar alone, with 29 checks passed (runs/release-01.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-05
   * - setup slack, slow corner, all modes
     - 0
     - +23.6 ps
   * - hold slack, fast corner, all modes
     - 0
     - +14.2 ps
   * - clock insertion and skew, func and capture, slow corner
     - 350 and 80 ps
     - 263.5 and 20.4 ps
   * - static drop, VDD and VSS
     - 2.4%
     - 1.73% and 1.52%
   * - SLVT share
     - 35%
     - 6.1%
   * - die area
     - 21,767 um2
     - 21,767 um2
   * - straight-line and branchy rates
     - 8.0 and 6.0 instructions a cycle
     - 8.09 and 7.96
   * - fetch to decode, empty queue
     - 8 cycles
     - 7
   * - mutants, all and control
     - 26 of 30 and 14 of 20
     - 25 of 30 (open) and 18 of 20
   * - power at the workload
     -
     - 66.0 mW

Changes since the first full pass (route-03): the power grid has a macro grid over the register files and denser M8 and M9 straps, which took the static drop from 4.41% to 1.73%; the hand-off views are complete and read back; the chain description is traced from the final DEF; the test procedure and BIST description are in the integration notes.

Open items
~~~~~~~~~~

These rows stand in ``signoff/pending``, each with its figure and cause:

* ``ifq:mutants``: 25 of 30 drawn mutants caught, against a bar of 26. Survivors 23 (scan_en off the clock gates' test enable), 24 (record read-ahead during BIST), 25 (a transfer at the first edge in reset), 27 (the fifth-block check at window parcels 1 and 2) and 33 (extra reads of bank 2 beyond the occupancy) are argued to change no port in any sequence that the interface allows. Transfers at the reset edges, BIST with a full queue, scan_en high with traffic and three more seeds on every run did not show them.

Known weaknesses
~~~~~~~~~~~~~~~~

* The register files have a typical-only Liberty view. Slack through the macros, the power and the static drop rest on it and are estimates. Timing derates the macros' delays by 10% each way to cover the corners.
* The drop is computed with each macro at its Liberty power (4.45 to 4.50 mW), above the specification's 1.5 mW a queue bank and 0.8 mW a record macro, and with the bumps of the core's plan. A different bump placement needs a new analysis.
* The five surviving mutants are argued invisible at the ports by reasoning. The argument was not proved: the command's equivalence proofs ran out of time, at the configured patience and at four times it.
* The timing models carry the block's on-chip variation in their setup and hold but not in their clock-to-output arcs, which read 5% short unless the core derates the block instance's cell delays (Rosasite-IFQ integration notes, Timing models). ``rst_n`` is modelled as a recovery check and not as the block's own crossing bound.
* No capture pattern was simulated. The scan shift simulation covers every chain of the final netlist, and the capture clocking of the integration notes rests on the constraints.
* The GDS has no metal fill, because the kit gives no density rule.
* The hand-off views were read back in the layout tool and OpenROAD only, not used in a placement or sign-off of the core.
