qm_slice-29: the next-fit order of the refills, checked at the allocate lanes
==============================================================================

The function checks of qm_slice-28 left seven survivors in the bank's bench in place and two in the top's. Five of the bank's sit in the summary tree, which names the word that the next refill reads. The bench saw only that every cell was eventually offered, so a summary bit that was lost or set wrongly changed nothing that it checked.

The interface specification (Allocate, and the update queue and pool of the bank) now states which cells a refill claims (the eight lowest free cells of the next word after the last one refilled that holds a free cell) and that a bank's cells are offered in claim order, except that cells which are in its slots at the same time can be offered in another order. The first draft of that rule said claim order without the exception, and the new check failed on the RTL in three runs:

::

    reset_apb, seed 8, bank 4: cells 16 and 17 of the bank go into slots 0 and 1 in cycles 193 and 194,
    cells 18 to 33 into slots 8 to 15 later, and the slice offers slots 8 to 15 first (cycles 209 to 216)
    and then slots 0 and 1 (217 and 218)

The bank puts each cell into its lowest free slot and the slice offers the slots in turn, so the rule was corrected in the specification. The design is unchanged. The sentence that no claimed cell waits behind cells that the bank sent later was wrong for the same reason and was replaced.

Bench changes (commit 43a3371):

- Every run checks, for each bank, that its offers follow the next-fit order. The bench holds back 32 offers of each bank and passes on the one next in the sweep, which undoes the reordering among the slots. Any free of the bank's cells puts its check on hold until 400 cycles have passed and 128 more of its cells were offered, because a recycled cell or a late update changes the order. After a core reset the first refill must be of word 0.
- The sparse sweep keeps word 127 of each bank taken, so that the wrap to the first words needs the search across groups of words, and it waits 400 cycles before its second sweep, so that the check is active at the wrap.
- The multicast run's final sweep enqueues held cells with two copies while the writer takes the cells, so that copy updates rewrite state words during the second sweep of the refills.
- ``link_credit`` makes link reads of bank 0 sub-bank 0 wait behind queued link writes of their own words, in 12 rounds of three reads, so that a read arrives while another waits at every entry of that read queue.

Sign-off's function checks on commit 43a3371 (``--only design,bench,coverage,mutants -j 7``):

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_bank before (qm_slice-28)
     - qm_bank after
     - qm_slice before (qm_slice-28)
     - qm_slice after
   * - mutants caught, all
     - 86.7% (26 of 30)
     - 96.7% (29 of 30)
     - 96.7%
     - 96.7%
   * - mutants caught, control
     - 85% (17 of 20)
     - 95% (19 of 20)
     - 95%
     - 95%
   * - lines and branches covered
     - 100%, 99.0%
     - 100%, 99.0%
     - 99.7%, 99.0%
     - 99.7%, 99.0%

Mutants 105 and 106 of the bank (a summary bit of words 102 and 104 loaded in every cycle) fail the multicast run, and mutant 24 (the summary bit of word 28 inverted) the workload run, with messages such as ``bank 7 offered word 103 after word 101 in cycle 8637, passing over 8 free cells in the words between``. Mutant 13 (the wrap-around pick skips group 13 when it is the lowest) fails state_word, and mutant 17 (an entry of the link-read queue of sub-bank 0 overwritten while its read waits) fails link_credit with a wrong cell returned by queue 0.

Survivors, each examined by simulation of the mutant:

- Bank 11: when group 10's lowest free word is 84 to 87 the pick names 80 to 83, which hold no free cell, so that refill claims nothing and the next pick finds the right word. Only the time of a refill changes.
- Bank 92: a refill always goes ahead of a queued update at the state port, not only when the pool is low. Only when frees are applied and whether a cell is recycled change, which the specification leaves open. The throughput figures are unchanged.
- Top 14: the APB block's copy of the core reset held high, as in qm_slice-28.
- Top 107: bank 3's summary bit of word 37 follows the modify stage also when that stage holds no operation. It goes wrong only when a refill of word 37 directly follows another operation on that word, the word holds at least nine free cells, and the state port is then idle, after which the word is passed over until it is touched again. No run reaches that order of events on that word, and no check aimed at it has been written. It stays open.

Run time: the 12 runs of the unmutated design took 35.9 s together, run one at a time on a machine with a load of about 1, against 36.0 s before the change with the same build. Inside sign-off, beside other runs, the bench check gave no note for either level, and 43 s for the late change's bench, which ran beside the top's mutants. The late change's bench patch was refreshed to apply to the new bench and passes its bench and coverage checks.
