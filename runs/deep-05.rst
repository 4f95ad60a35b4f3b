deep-05: sign-off of ifq_deep with its area goal
================================================

At the derivative's RTL freeze its outline joined ``signoff/ifq_deep.toml`` as the goal ``die_area_um2`` of at most 24,613, and deep-04's recorded figures were committed. ``signoff run signoff/ifq_deep.toml`` then ran on deep-04's build in the same clean checkout, moved to commit 04025a3, which changes only the configuration, records and documents. A first attempt was ended by the kernel for lack of memory 14 minutes in, while CI ran beside it. The second ran alone, took 40 minutes, and its largest process peaked at 11.1 GB.

.. code-block:: text

    PASS  goals        4 of 4 items passed
            die_area_um2: 24613 (at most 24613)
    PASS  faults       1 of 1 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS ifq_deep: 31 passed; not applicable: frozen, antenna, levels

Every figure equals deep-04's, and the record check compared the 20 figures of runs/signoff.csv and found them equal. The checks that are not applicable have nothing to judge: the configuration freezes no earlier layout, the kit has no antenna rules, and no macro is a hardened block of the project's.
