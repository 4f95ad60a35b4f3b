mutants-02: the mutant proofs again, and own proofs of the five survivors
=========================================================================

The mutant bar stands at 25 of 30 against 26, with the row ``ifq:mutants`` of ``signoff/pending`` marked ``tool:`` because the command's proofs stop at 20 s of CPU at any patience (runs/mutants-01.rst). This run tried the command again, at its new version, and then tried to prove each survivor harmless with the team's equivalence checker, as the smallest own check that could stand in.

The command again
-----------------

``signoff`` 1.6d ran ``--only mutants`` on a copy of ``signoff/ifq.toml`` with ``patience = 30``, at commit 07281d8 (RTL as frozen). It drew the same thirty mutants and gave the same verdicts, 25 of 30 caught, in 272 s. Its proofs were capped as before: the command lines in ``mutants/proofs`` give 54 proofs ``prlimit --cpu=20`` and 11 set-aside analyses ``prlimit --cpu=26``. The patience still does not reach them, so the row keeps its ``tool:`` reason.

Own proofs
----------

Each survivor's change, as the command's mutant list gives it, is a patch in ``tests/cases`` (``mutant_23.patch`` to ``mutant_33.patch``) that applies to a copy of the RTL. Where the mutant is one instance or one bit, the patch changes exactly that: only ``g_unit[1]`` for 27, and only bit 2 of bank 2's subtraction for 33. ``make mutant-proofs`` (``tools/mutant_proofs.sh``) synthesizes the mutated module, proves that netlist equal to its own RTL, and then compares it with the original RTL from reset, each job limited to 600 s of wall time on 4 threads. A block starts with ``rst_n`` low for one cycle and free afterwards; the top starts with all three resets asserted. Registers without a reset power up alike in both designs. Macros are compared at their pins unless built from their models.

Every synthesis check came out equal. The verdicts of the comparisons with the original RTL:

.. list-table::
   :header-rows: 1

   * - survivor
     - module
     - constraint
     - verdict
     - wall and CPU time (s)
   * - 23, scan_en off the clock gates' test enable
     - ``ifq``
     - ``scan_en`` held at 0
     - equal
     - 36 and 91
   * - 23
     - ``ifq``
     - none
     - not equal
     - 49 and 84
   * - 24, record read-ahead during BIST
     - ``ifq_back``
     - none
     - not equal
     - 36 and 57
   * - 25, a transfer at the first edge in reset
     - ``ifq_front``
     - none
     - undecided at the limit
     - 546 and 1401
   * - 27, fifth-block check at parcels 1 and 2
     - ``ifq_count``
     - none
     - not equal
     - 7 and 13
   * - 27
     - ``ifq_front``
     - none
     - undecided at the limit
     - 584 and 1662
   * - 33, extra reads of bank 2
     - ``ifq_queue``
     - none
     - not equal
     - 6 and 14
   * - 33
     - ``ifq_back``, macros from their models
     - none
     - undecided at the limit
     - 592 and 1209
   * - 33
     - ``ifq_back``, macros from their models
     - ``ram_hold`` held at 0
     - undecided at the limit
     - 597 and 1226

What the differences are:

* 23 without the constraint: with ``scan_en`` high and a gate's enable low, the gated registers load in the original and hold in the mutant. Sign-off holds ``scan_en`` at 0 for inserted scan, and under that constraint the proof is complete, so 23 is harmless in every mode that sign-off compares. It shows only when a clock gate's test pin rises, one of the command's set-aside classes.
* 24: the record read-ahead moves while ``bist_active`` is high, and when no redirect or reset follows the run, the even record macro is read at another address. The interface requires a redirect or core reset after every run, and the checker has no way to state that rule, so this difference is outside the interface but not proved so.
* 27 at ``ifq_count``: ``consume`` differs for window contents in which parcel 2 is marked four blocks after parcel 0, which the window never holds. Proving that at ``ifq_front`` ran out of time.
* 33 at ``ifq_queue``: the only difference is an extra read enable on bank 2's macro, one of the command's set-aside classes. At ``ifq_back`` no difference at an output was found within the limit.
* 25: no run that changes a port was found. The staging registers have no reset, and proving their contents harmless needs an invariant that is not an equality.

So the stand-in proves 23 harmless under the sign-off's own scan constraint, and leaves 24, 25, 27 and 33 undecided or shown different only at their module's free inputs. None of the four is proved harmless at the ports, the bar's figure stays at 25 of 30, and the command's verdict is unchanged. The pending rows say so.

Weaknesses of these proofs: an undecided job does not report how deep its search went, so none counts as a bounded proof. The differences are described from the checker's diagnosis and were not replayed in simulation. Registers without a reset are taken to power up alike in both designs, which is weaker than any power-up. An earlier unconstrained run of 33 at ``ifq_back`` reported a difference at ``mop_entry[11]`` in frame 29, which could not be replayed and did not recur in the rerun above, so it is left unconfirmed.
