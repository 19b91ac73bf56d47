qm_bank-15: second draws of DRC windows and mutants, and the link credit run on every sub-bank
==============================================================================================

The routed bank of qm_bank-13 was judged again on draws that the whole runs had not made: DRC on seeds 2 and 3 (``signoff run signoff/qm_bank.toml --only drc --seed N``), and the mutants on seed 2 (``--only bench,mutants --seed 2``), on commit 279e69b.

::

    PASS  drc          3 of 3 items passed, 1215 s
            note: the deck ran on 36 of the die's 112 windows; --seed draws others
    PASS  drc          3 of 3 items passed, 1348 s
            note: the deck ran on 36 of the die's 112 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 691 s
            note: survivor 17 (all): rtl/qm_pool.sv:138: bit 6 of 'cells + CELL_COUNT_W'(push_cells) - CELL_COUNT_W'(stream)' stuck at 0, in the logic of u_pool.cells
            note: survivor 27 (all): rtl/qm_bank_ingress.sv:175: 'head == PTR_W'(j)' stuck at 1, in the logic of u_ingress.g_queue[2].release_entry

Both DRC draws are clean. The mutant draw caught 93.3% of all mutants and 100% of the control mutants, and left two survivors.

Survivor 27 frees every entry of the link read queue of sub-bank 2 whenever that queue issues a read, so that the reads queued behind it are lost and their lists never load a next head. The link credit run backed up the read queue of sub-bank 0 and the write queue of sub-bank 2 only, and no other run queues two reads on one sub-bank. Commit bc15135 runs both backups on all four sub-banks, each in another bank. With that bench the mutant fails the link credit run:

::

    link read wait run: 48 cells of bank 6 sub-bank 2
    ERROR cycle 3172 (3965100): 38 cells stuck in the queues after link reads behind link writes

A hand-made mutant that frees every entry of the write queue of sub-bank 1 on each write fails the same run. The run takes 4.7 s in place of 4.0 s.

Survivor 17 clears bit 6 of the pool's cell count. The count never passes 32, because a refill is issued only while the count, with the cells that arrive in that cycle, is at most 24, only one refill is under way at a time and it brings at most 8 cells, and single recycled cells enter only while the count is below 16. Bit 6 is therefore always 0, so the mutant changes no reachable state and no test can catch it.

The function checks, gate simulation and power of the bank and its late change were repeated with the bench of commit bc15135 (``--only lock,design,bench,coverage,mutants,gatesim,power``):

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_bank-14 (commit 988433a)
     - this run
   * - mutants caught, all and control
     - 96.7%, 95% (survivors 11, 92)
     - 96.7%, 95% (survivors 11, 92)
   * - lines and branches covered
     - 100%, 99.02%
     - 100%, 99.02%
   * - power on the workload (TT)
     - 31.12 mW
     - 31.12 mW
   * - the 12 runs inside sign-off
     - 35.9 s beside other runs
     - 33.2 s beside other runs

The late change's bank gave the same figures with this bench (qm_bank_eco-05: 7 checks passed, mutants 96.7% and 95% with survivors 11 and 92, 31.12 mW). The seed-2 draw, repeated with this bench, catches 96.7% of all mutants and 100% of the control mutants, and leaves only survivor 17:

::

    PASS  mutants      2 of 2 items passed, 678 s
            note: survivor 17 (all): rtl/qm_pool.sv:138: bit 6 of 'cells + CELL_COUNT_W'(push_cells) - CELL_COUNT_W'(stream)' stuck at 0, in the logic of u_pool.cells

Not run here: the layout checks of the bank, whose inputs the bench does not change. Their last whole runs are qm_bank-14 and qm_bank_eco-04.
