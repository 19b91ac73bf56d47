qm_slice-37: refill pace, and the bench that catches the refill survivors of the further draws
===========================================================================================

Five survivors of the top's further mutant draws (qm_slice-35, qm_slice-36) change when a bank's refills reach the next word with a free cell, and none changes the order of the cells offered: seed 2, 27 and 102, and seed 3, 28, 92 and 98. The interface specification gave the refill order but no time, so the bench could not see them. It now states that a bank can start a refill every four cycles and reaches the next word with a free cell in that time, however many words without one lie between, and that a cell waits at most two cycles in its slot for a lane while every lane takes in every cycle. Two consecutive offers of one bank whose refills each claim a single cell are then at most six cycles apart, and a bank whose words hold no free cell or at least eight offers one cell a cycle.

Cause of each survivor, as read from its change and its runs:

- Seed 2, 102, and seed 3, 92 and 98: the summary bit of one word (bank 3 word 79, bank 1 word 93, bank 3 word 3) follows the writes of other words. About one refill a sweep then reads a word without a free cell, and claims nothing, so the next word with a free cell is reached four cycles late. Where the words hold eight or more free cells the refills have twice the rate that the lanes take, and the loss is hidden.
- Seed 3, 28: bits 2 and 1 of the constant share one net in the netlist, so the change turns index 6 into 0, and only in group 0 of bank 1. That group's first word is used only when the search wraps from group 15. When the wrap met a group 0 whose first free word was 6, the refill read word 0, claimed nothing, and the next refill reached word 6. The claim order is unchanged, so the order check cannot see it, and the cells claimed ahead hid the four cycles. The sparse sweep gave that group position 6 on about one seed in eight.
- Seed 2, 27: the search across groups lands on the even neighbour of an odd first free word, a refill that claims nothing, with the same effect.

The state word run now ends with two drains, after a drain of the queues and a collect of every cell:

- Refill step sweep, eight rounds. Each round frees two whole words of one group, so that the pools hold cells and the later frees are written to the state words, then one cell in one or two words of every other group, and drains them with every lane taking in every cycle. Each refill then claims one cell, and two consecutive offers of a bank more than six cycles apart fail. The lower freed word of each group moves on by one position each round, so that over the rounds the wrap from group 15 to group 0 lands on each of words 0 to 7, and the two offers around the wrap must each be more than a cycle apart from the one before, which shows that the wrap's refill was timed and not served from cells claimed ahead.
- Pace sweep. Whole words freed sparsely over every bank are drained with every lane taking, and each bank must offer its cells at one a cycle, with eight cycles allowed for the two words that hold its first frees.

On the unchanged design (seed 10 of the whole runs):

::

    refill step sweep: 8 rounds, 1424 offers spaced by their refills, longest gap between two offers of one bank 5 cycles
    pace drain: cells over cycles of banks 0 to 7: 414/414 414/414 414/414 414/414 414/414 414/414 414/414 414/414

With the mutants:

::

    bank 1 offered cell 0x086a 8 cycles after cell 0x0fe7 with every lane taking, more than the 6 that its refills allow      (seed 3, 28)
    bank 1 offered cell 0x0de5 8 cycles after cell 0x0d61 with every lane taking, more than the 6 that its refills allow      (seed 3, 92)
    bank 3 offered cell 0x185f 8 cycles after cell 0x182d with every lane taking, more than the 6 that its refills allow      (seed 3, 98)
    bank 3 offered cell 0x1d27 8 cycles after cell 0x1cee with every lane taking, more than the 6 that its refills allow      (seed 2, 102)
    bank 5 offered cell 0x291f 8 cycles after cell 0x28ea with every lane taking, more than the 6 that its refills allow      (seed 2, 27)

The pace sweep alone catches none of them, because each wastes about one refill a sweep. The state word run of the unchanged design passed on seeds 1 to 12 and 20 to 25, and each of the five mutants failed it on seeds 1, 3, 5, 10 and 21.

The first version of the bench (commit fafe062) ran the two drains ahead of the lone free and stale head sweeps. That changed the state which the stale head sweep met, and in its function run the whole runs' control mutant 107 survived (a summary bit written by an idle state stage, ``set_valid`` stuck at 1 in bank 3), so the top's control figure fell from 100% to 95%. Commit 33b72f5 moves the drains to the end of the run, and the earlier sweeps again meet the state that they met before. Mutant 107 then fails on seeds 1, 3, 5, 10 and 21:

::

    bank 3 offered word 38 after word 36 in cycle 18951, passing over 8 free cells in the words between

Function checks, gate simulation and power of all four configurations on commit 33b72f5 (``--only lock,design,bench,coverage,gatesim,power,mutants``, the four side by side on 3 to 5 threads each):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks
     - Mutants caught, all and control
     - Lines and branches
     - Power (TT)
   * - qm_bank (qm_bank-17)
     - 7 of 7 passed
     - 100%, 95% (survivor 92)
     - 100%, 99.02%
     - 31.12 mW
   * - qm_bank_eco (qm_bank_eco-07)
     - 7 of 7 passed
     - 100%, 95% (survivor 92)
     - 100%, 99.02%
     - 31.12 mW
   * - qm_slice (this run)
     - 7 of 7 passed
     - 96.7%, 100% (survivor 14)
     - 99.73%, 98.95%
     - 261.39 mW
   * - qm_slice_eco (qm_slice_eco-06)
     - 7 of 7 passed
     - 96.7%, 100% (survivor 14)
     - 99.73%, 98.95%
     - 261.39 mW

The top's further draws were repeated as sign-off runs on commit 33b72f5 (``--only bench,mutants --seed N``, on 5 threads each, beside CI):

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench of commit 60c75ff (qm_slice-36)
     - Bench of commit 33b72f5
   * - top, seed 2
     - 93.3%, 85% (survivors 13, 27, 94, 102, 108)
     - 96.7%, 90% (survivors 13, 94, 108)
   * - top, seed 3
     - 90%, 70% (survivors 18, 23, 28, 92, 98, 100, 104, 106, 108)
     - 93.3%, 80% (survivors 18, 23, 100, 104, 106, 108)

The bank's seed-3 draw, repeated the same way on 14 threads after CI, gives 100% and 90%, against 96.7% and 90% on the bench of commit a1eae0f. Its survivors 95 (the state memory written with an empty mask) and 103 (the clock gate of an empty request queue entry opened in every cycle) are equivalent.

The remaining survivors were read in qm_slice-35: 13 and 106 are equivalent, 18 is the whole runs' survivor 14, 23 changes only the time of an offer, 100, 104 and 108 (seed 2) load registers whose outputs are not used then, and 108 (seed 3) is covered by the APB block's own record of the core reset. Seed 2, 94 is the one left that changes a time which the specification now binds. The bench note of these two runs read 42 s and 43 s for the 12 runs, on a machine loaded with both draws and CI.

CI (``.ci/run`` with an empty environment) passed its 14 steps in 1,199 s on a fresh clone of commit 33b72f5, with the two draws running beside it for its whole length:

::

    PASS function_qm_bank (432 s)
    PASS function_qm_slice (1095 s)
    PASS function_qm_bank_eco (121 s)
    14 passed, 0 failed

The bank's survivor 11 of the earlier runs (the summary tree names a word without a free cell for one refill) is now caught. Its survivor 92 lets a refill go ahead of a waiting update while the pool holds 16 cells or more, which changes only when a refill or a free is applied. The top's survivor 14 holds the APB block's copy of the core reset high, and changes only an access that the specification lets end either way. The sustained, dequeue-loop and occupied-workload figures are those of the runs before.

The 12 runs of the bench took 33.5 s one after another on an otherwise idle machine (32.1 s on the bench of commit c1cad48). The state word run ends at 40 us of its 100 us watchdog.

Not run here: the layout checks, whose inputs the bench does not change. Their last whole runs are qm_bank-14, qm_bank_eco-04, qm_slice-33 and qm_slice_eco-03.

Known limits of the new checks: the order check stays held through the two drains, whose frees come less than 400 cycles apart, so the drains are checked for time only. For groups 1 to 15 the search across groups is not timed at every position, because the first refills of each drain are served from cells claimed ahead and the reserve group is skipped in its round. A state update of a word whose refill has just been issued, which writes the word's summary bit a cycle early and can cost one refill of a word without a free cell (seed 2, 94), still survives, as does a bit of the pool's cell count that the count never reaches (bank seed 2, 17), which no test can catch.
