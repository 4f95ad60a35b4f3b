mutants-01: the mutant proofs at a higher patience
==================================================

The mutant bar stood at 25 of 30 caught against 26 at release 1.0, with every survivor's equivalence proof stopped before it decided. The sign-off help says that ``patience`` multiplies every tool's time-out, so this run gave the mutant check a patience of 30 instead of 2, to let each proof run for several minutes on this 60,000-cell design. It ran ``signoff run --only mutants`` with its own output folder, on a copy of the configuration that differed in that one key, at commit 63f7618 (RTL as frozen).

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 223 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
            note: survivor 23 (all): rtl/ifq.v:79: scan_en stuck at 0 in 'scan_en | (scan_mode & scan_cfg[0])', ...
            note: survivor 33 (all): rtl/ifq_queue.v:80: u_back.u_queue.g_bank[2].read_slot[2] stuck at 0 ...

The draw and the verdicts are those of patience 2, and so are the limits of the proofs. Each proof's command line in ``mutants/proofs`` caps it at 20 s of CPU, and each set-aside analysis at 26 s, at patience 2 and at patience 30 alike (54 proofs at 20 s and 11 analyses at 26 s, both in this run and in the sign-off run of release 1.0 at patience 2).

.. list-table::
   :header-rows: 1

   * - survivor
     - equivalence proof
     - set-aside analysis
   * - 23, scan_en off the clock gates' test enable
     - stopped at 20 s CPU, empty log
     - stopped at 26 s CPU, empty log
   * - 24, record read-ahead during BIST
     - stopped at 20 s CPU, empty log
     - stopped at 26 s CPU, empty log
   * - 25, transfer accepted at the first edge in reset
     - stopped at 20 s CPU, empty log
     - stopped at 26 s CPU, empty log
   * - 27, fifth-block check at window parcels 1 and 2
     - stopped at 20 s CPU, empty log
     - stopped at 26 s CPU, empty log
   * - 33, extra reads of bank 2
     - stopped at 20 s CPU, empty log
     - property search printed progress up to 9.5 s, then was stopped at 26 s
   * - 93 and 107 (control), flush off two banks' write enables
     - stopped at 20 s CPU
     - property search printed progress up to 18.6 and 18.8 s, then was stopped at 26 s

So the patience key does not reach the mutant proofs, and a longer proof cannot be had from the command. The row ``ifq:mutants`` in ``signoff/pending`` now starts with ``tool:`` and says so. Survivors 23 and 33 fall in the two classes that the command sets aside when its analysis finishes (a change seen only when a clock gate's test pin rises with scan_en held at 0, and reads that no output uses). The patience stays at 2 in ``signoff/ifq.toml``, since 30 settled nothing.

Three attempts now stand against the bar: targeted stimuli with seeds 2 to 4 on every run at release 1.0, the bench's check of every output in every cycle, and this run. The proofs were not run by hand with a longer limit, because the command removes each mutant's netlist after its run and nothing else here should rebuild them.
