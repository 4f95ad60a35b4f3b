release-03: release runs of 1.2, both configurations
====================================================

``signoff run --release``, which allows nothing open, ran on route-08's build of commit 92858a2, once for each configuration, each with its own output folder.

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 1845 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL ifq (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels
    FAIL  mutants      1 of 2 items passed, 1383 s
    PASS  frozen       15 of 15 items passed, 495 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL ifq_eco (not signed off): 31 passed; failed: mutants; not applicable: antenna, levels

Both fail on the mutant bar alone, as the pending rows lead one to expect, and every other check passes or has nothing to judge, ``record`` among them, which compares the run's figures with those that route-08 recorded.

The first attempt ran the two configurations side by side with CI beside them. Their twelve timing sessions of about 2 GB each, twice over, took the machine's 47 GB, and the kernel stopped the ECO's run during its checks. Its second attempt, with the other run in its last checks, came within 1 GB of the limit and was stopped by hand. The ECO's run above is the third, with nothing beside it. A full sign-off run here peaks at about 30 GB, so two cannot run at once.
