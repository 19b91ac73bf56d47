qm_bank-10: whole sign-off of the bank, SIGNOFF PASS
=====================================================

The bank at its frozen outline (run qm_bank-09), with the guarded request-queue reads and the final bench, went through ``make signoff-qm_bank`` (``signoff run signoff/qm_bank.toml``, 6 cores, with ``--record``) on commit a211099. Every check passed. The run before it had failed only on the two mutant rows still in the pending list, which the bench's drain and relink cases had made obsolete: 26 of 30 mutants and 17 of 20 in control logic are caught.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 13 s
    PASS  grid         7 of 7 items passed, 17 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  design       14 of 14 items passed, 23 s
    PASS  lvs          7 of 7 items passed, 84 s
    PASS  macros       7 of 7 items passed, 202 s
    PASS  crossings    2 of 2 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  electrical   13 of 13 items passed, 278 s
    PASS  parasitics   3 of 3 items passed, 280 s
    PASS  slack        36 of 36 items passed, 280 s
    PASS  corners      11 of 11 items passed, 280 s
    PASS  coverage     3 of 3 items passed, 412 s
    PASS  routing      6 of 6 items passed, 472 s
    PASS  exceptions   3 of 3 items passed, 490 s
    PASS  constrained  19 of 19 items passed, 490 s
    PASS  clocks       10 of 10 items passed, 490 s
    PASS  sdc          22 of 22 items passed, 491 s
    PASS  bench        15 of 15 items passed, 633 s
    PASS  rtl          6 of 6 items passed, 658 s
    PASS  power        3 of 3 items passed, 724 s
    PASS  ir           2 of 2 items passed, 782 s
    PASS  gatesim      24 of 24 items passed, 797 s
    PASS  drc          3 of 3 items passed, 812 s
    PASS  mutants      2 of 2 items passed, 1052 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_bank-07 (first outline)
     - qm_bank-10
   * - die
     - 128.034 x 65.340 um
     - 138.294 x 70.740 um
   * - utilization (cells, taps, macros over the core)
     - 65.2%
     - 55.8%
   * - setup slack, worst mode and corner
     - +0.074 ns
     - +0.047 ns
   * - hold slack, worst mode and corner
     - +0.012 ns
     - +0.011 ns
   * - clock latency, skew, port skew at SS
     - 226, 28, 15 ps
     - 227, 41, 21 ps
   * - IR drop
     - 0.70%
     - 0.69%
   * - power on the workload (TT)
     - 30.96 mW
     - 31.12 mW
   * - mutants caught, all and control
     - 20%, 45%
     - 86.7%, 85%
   * - lines and branches covered
     - not judged
     - 100%, 98.98%

Power and IR drop rest on the register files' typical-only view and the 1.2 mW each that the limits give them, so they are estimates. The DRC deck ran on 36 of the die's windows, and 15,752 markers lie in rules that stock ASAP7 blocks break too and are not judged.

After the head guard of the request queues was widened for power-of-two depths (commit 437e1a9), the bank's synthesized netlist was the same byte for byte, and a second whole run gave SIGNOFF PASS with the same figures, the record check included (28 checks passed).
