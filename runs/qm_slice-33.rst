qm_slice-33: the top judged alone with the new bench
====================================================

The whole sign-off of the top (``signoff run signoff/qm_slice.toml -j 12``) was repeated on commit 2344df5, which sets ``patience = 5``, over the layout of qm_slice-30, with nothing else running and after the bank runs qm_bank-14 and qm_bank_eco-04 had ended. It ends as qm_slice-31 did, with the bench of commit 988433a:

::

    PASS  bench        16 of 16 items passed, 147 s
    PASS  gatesim      24 of 24 items passed, 1036 s
    PASS  mutants      2 of 2 items passed, 1824 s
    PASS  sdc          23 of 23 items passed, 4784 s
    PASS  drc          3 of 3 items passed, 5111 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF OPEN qm_slice (not signed off): 29 passed; open: size; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_slice-31 (commit 4b7d811)
     - this run
   * - setup and hold slack
     - +0.023 ns, +0.011 ns
     - +0.023 ns, +0.011 ns
   * - power on the workload (TT)
     - 261.39 mW
     - 261.39 mW
   * - mutants caught, all and control
     - 96.7%, 100% (survivor 14)
     - 96.7%, 100% (survivor 14)
   * - lines and branches covered
     - 99.7%, 98.95%
     - 99.7%, 98.95%
   * - the 12 runs inside sign-off
     - 48 s beside other work
     - 27.0 s
   * - gate simulation, mutants
     - 3,760 s, 6,758 s
     - 1,036 s, 1,824 s
   * - whole run
     - about 2 h 20 min
     - 85 min

The timing audit that feeds the clocks, sdc, constrained and exceptions checks ended about 57 minutes after the slack check, just inside the old 60-minute time-out, so the higher patience is what lets it finish on a loaded machine. The levels check passed, which confirms that qm_slice-32 failed it only because the bank runs were rewriting their reports at the time.

CI on a fresh clone of commit 89caebf, with nothing else running, passed its 14 steps in 1,675 s, against the aim of 20 minutes. The top's function check took 876 s of it, 869 s in its mutant check, and the bank's 274 s. The 12 runs took 31.0 s there at the top and 30.4 s for the bank's check.
