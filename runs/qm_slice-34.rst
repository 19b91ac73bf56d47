qm_slice-34: a second draw of DRC windows, and the function checks with the link credit run on every sub-bank
=============================================================================================================

The routed top of qm_slice-30 was checked on a second draw of DRC windows (``signoff run signoff/qm_slice.toml --only drc --seed 2 -j 12``) on commit 279e69b. It is clean on another 307 of the die's 1534 windows:

::

    PASS  drc          3 of 3 items passed, 3989 s
            note: the deck ran on 307 of the die's 1534 windows; --seed draws others
            note: 390532 markers lie in 17 rules that stock blocks break too, and are not judged

The bench of commit bc15135, whose link credit run backs up the link read and link write queues of all four sub-banks (qm_bank-15), was then taken through the top's function checks, gate simulation and power (``--only lock,design,bench,coverage,mutants,gatesim,power -j 10``), beside the bank's own runs:

::

    PASS  bench        16 of 16 items passed, 185 s
    PASS  gatesim      24 of 24 items passed, 820 s
    PASS  mutants      2 of 2 items passed, 1273 s
            note: survivor 14 (all): rtl/qm_sync.sv:12: u_apb.u_core_reset_sync.stage stuck at 1
    PASS  power        4 of 4 items passed, 1391 s
    SIGNOFF PARTIAL qm_slice (not signed off): 7 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_slice-33 (commit 2344df5)
     - this run
   * - mutants caught, all and control
     - 96.7%, 100% (survivor 14)
     - 96.7%, 100% (survivor 14)
   * - lines and branches covered
     - 99.7%, 98.95%
     - 99.7%, 98.95%
   * - power on the workload (TT)
     - 261.39 mW
     - 261.39 mW
   * - the 12 runs inside sign-off
     - 27.0 s alone
     - 35.9 s beside the bank's runs

Alone on an idle machine (``--only lock,design,bench -j 1``), the 12 runs took 38.8 s and, measured again, 31.3 s. The runs that this bench leaves unchanged also differed by up to a third between the two, so the spread comes from the machine, and both lie under the bound of 40 s.

The top over the changed banks gave the same figures with this bench (qm_slice_eco-04: 7 checks passed, mutants 96.7% and 100% with survivor 14, 261.39 mW).

Not run here: the layout checks, whose inputs the bench does not change. Their last whole runs are qm_slice-33 and qm_slice_eco-03.
