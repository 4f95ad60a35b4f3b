deep-03: first sign-off run of ifq_deep
=======================================

``signoff run signoff/ifq_deep.toml`` ran on deep-02b's layout, built at eight threads in the working copy, to find what the derivative still missed. Two items failed:

.. code-block:: text

    FAIL  design       13 of 14 items passed, 130 s
            fail bench/runs: 15 runs (at most 12)
    FAIL  electrical   24 of 25 items passed, 1048 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fetch_valid

Bench runs
----------

The derivative's design description listed the three new runs beside the twelve of the base, and sign-off takes twelve at most. The bench now takes ``+then=NAME``, which asserts all three resets after the first run, starts over as at time zero and runs NAME in the same simulation. The description chains ``fill_queue`` after ``latency``, ``wrap_tags`` after ``rvc`` and ``redirect_full`` after ``redirect``, so sign-off sees twelve runs and every test still runs. ``make deep-bench`` keeps running the fifteen runs one by one.

Port buffer
-----------

The flow buffers every port before global placement, and the timing-driven placement's repair may take such a buffer off again. On ``ifq_deep`` it took the buffer off ``fetch_valid``, which then drove an AND2 of the input stage directly, and nothing later gave it a new one. On the base layout the buffer stayed and on the speed grade's a hold buffer took its place, both by chance. After global placement, 53 ports drove logic directly, most of them later getting hold buffers: ``fetch_valid``, 36 bits of ``fetch_pc`` and ``fetch_ckpt`` of block 1, and the sixteen ``scan_in`` ports. ``flow/port_buffers.tcl``, run after global placement on a level that names ``PORT_BUFFER_CELL``, now gives each such port a BUFx3 beside its pin and keeps it out of later repair. The released levels do not name the cell, so their layouts are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - deep-02b
     - with the port buffers
   * - gcell edges over capacity, first route
     - 105
     - 98
   * - detailed routing
     - 0 violations
     - 0 violations
   * - setup and hold after routing, slow and fast corner (layout tool)
     - +21.2 / +17.1 ps
     - +18.1 ps / met
   * - placed cells, SLVT share
     - 65,750, 7.6%
     - 65,940, 8.0%

The layout with the port buffers, built at eight threads in a scratch folder and again in a clean checkout, gave the same final DEF byte for byte. 683 of the 768 spare and tie cells moved by up to 1.94 um, so doc/spare_cells_deep.csv was written again from it.

Everything else passed in this run, among them equivalence, slack in every mode and corner, LVS, DRC, crossings, gate-level simulation with BIST on all ten macros, coverage, the mutant bar, power, routing and the static drop. The clock checks did not finish. After 56 minutes the machine ran out of memory, with this run, the first attempt at deep-04, the derivative's hand-off and CI running together, and the kernel ended this run and deep-04's first attempt. Their result is not needed, since deep-04 signs off the layout that replaced this one, but the two sign-off runs and CI together need more memory than the machine has.
