qm_bank-07: own clock buffers for the register files
====================================================

Each register file now gets a ``BUFx12`` of its own next to its clock pins. It is fed by the parent net of the leaf buffer that drives the nearest flop, so the register file is clocked about as late as its neighbours and the leaf keeps only its flops. Everything else is as in qm_bank-06.

The whole sign-off ran on the routed bank. Every layout, timing and deck check passed. It failed ``structure``, because ``test_mode`` has no load in the bank, and ``mutants``, which depends on the slice testbench. ``test_mode`` is now listed under ``[[allow]]`` with its reason, and the two mutant figures are on the pending list. The run that followed, with ``--record``, ended SIGNOFF OPEN with only ``mutants`` open, and wrote the bank's figures to the sign-off record.

::

    PASS  clocks       10 of 10 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  mutants      0 of 2 items passed
            fail all: 20 % (at least 85), 6 of 30 caught
            fail control: 45 % (at least 70), 9 of 20 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_bank-06
     - qm_bank-07
   * - worst setup slack (func, SS)
     - +0.051 ns
     - +0.074 ns
   * - worst hold slack (func, FF)
     - +0.008 ns
     - +0.012 ns
   * - clock skew
     - 41 ps
     - 28 ps
   * - largest clock slew at a register (TT)
     - 94 ps
     - 30 ps
   * - hold buffers (tree, global route)
     - 2,716, 385
     - 2,494, 359
   * - IR drop (VDD, VSS)
     -
     - 0.70%, 0.67%
   * - power (workload, TT)
     -
     - 30.96 mW
   * - placed cells, cell area
     -
     - 25,578, 3,730.9 um2
   * - utilization (cells, taps and macros)
     -
     - 65.2%
   * - router violations, DRC markers judged
     - 0
     - 0, 0

The port skew is 15 ps at the slow corner, against a limit of 62.5 ps, and the setup paths that bind still run from the state pipeline into the summary tree. The layout from synthesis to GDS takes about a minute on 8 threads, and the flow gives the same DEF when run again.
