qm_slice_eco-03: the top over the changed banks judged whole with the new bench
================================================================================

The whole sign-off of the top over the changed banks (``signoff run signoff/qm_slice_eco.toml -j 12``) ran on commit 279e69b, whose sign-off inputs equal those of commit 2344df5: the bench of commit 988433a and ``patience = 5``. It used the layouts of qm_slice-30 and the bank report of qm_bank_eco-04, with nothing else running. It ends SIGNOFF OPEN with 30 checks passed and only the size check open:

::

    OPEN  size         1 of 2 items passed, 78 s
            fail cells: 63014 cells (at most 48000), buffers and ties aside; 32000 planned
    PASS  bench        16 of 16 items passed, 233 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 1358 s
    PASS  slack        42 of 42 items passed, 1911 s
    PASS  mutants      2 of 2 items passed, 2051 s
            note: survivor 14 (all): .../rtl/qm_sync.sv:12: u_apb.u_core_reset_sync.stage stuck at 1
    PASS  routing      6 of 6 items passed, 4044 s
    PASS  drc          3 of 3 items passed, 5904 s
    PASS  sdc          23 of 23 items passed, 5919 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF OPEN qm_slice_eco (not signed off): 30 passed; open: size; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_slice_eco-01 (commit 5ec0f0e)
     - this run
   * - checks passed, open
     - 29, size
     - 30 (record included), size
   * - setup and hold slack
     - +0.023 ns, +0.011 ns
     - +0.023 ns, +0.011 ns
   * - power on the workload (TT)
     - 261.39 mW
     - 261.39 mW
   * - mutants caught, all and control
     - 96.7%, 100% (survivors 14 and 107)
     - 96.7%, 100% (survivor 14)
   * - the 12 runs inside sign-off
     - 55 s under load
     - 41 s beside the run's other checks
   * - gate simulation, mutants
     - 1,636 s, 5,254 s
     - 1,358 s, 2,051 s
   * - whole run
     - about 1 h 50 min at 8 threads
     - 99 min at 12 threads

The timing audit that feeds the clocks, sdc, constrained and exceptions checks ended 67 minutes after the slack check. That is past the old 60-minute time-out, so this run needed the higher patience of commit 2344df5 even alone on the machine.

The bench's runs took 41 s here because they ran beside the run's structure, placement and equivalence checks on 12 threads. Alone on an idle machine they take 31.8 s, and 27.0 s inside qm_slice-33.

Not checked here: the size check stays open, as listed in ``signoff/pending``, and DRC covers the 307 windows that the command drew.
