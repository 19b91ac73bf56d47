qm_slice-31: a full update queue leaves an old entry at the idle state pipeline
==============================================================================

Mutant 107 of the top survived every earlier bench: bank 3's summary bit of word 37 was loaded whenever the modify stage named word 37, also when the stage held no operation. Simulation of the design with a probe on every bank showed why no run reached it. An idle modify stage holds the entry that the update queue shows at its head. An arrival loads every free entry of that queue, and a free entry that no slot fills is loaded with zero, so after an ordinary burst the idle stage names word 0. Only when the queue was full at its last arrival does its head, once drained, still hold the oldest of those entries, an update of any word. The mutant then writes the bit from the last word that the state memory read. It loses a word's free cells only when that read word held no free cell while the named word did. The earlier record (qm_slice-29) put the condition on the order of a refill and an operation on word 37, which was wrong.

The design is unchanged. The specification (the bank's state pipeline) now says that only an operation in the modify stage writes a summary bit, and that an idle stage holds an old entry of any word after the queue was full.

Bench change (commit 4b7d811), at the end of the state-word run:

- Every cell is taken, the lower half of every word stays taken and the upper half is freed. The writer then takes 64 cells a bank, so that each bank offers a cell of a word that a refill filled.
- For every word with free cells, bank by bank, two copy updates of the word's cells lead the bank's update queue, and eight stale frees of the cell that the bank offers fill it. The frees are sent three cycles after the copy updates, so that they wait behind them in the slice (ordering rule 3) and reach the bank one cycle later, with the first copy update still in the queue. Each bank waits 20 cycles between its rounds, so that its queue has drained and its credits are back.
- A second pass takes the words that were full or claimed in the first: those the bench saw full, and the ten around each bank's offered cell, since a bank claims at most 48 cells ahead of its offers.
- The refills must then reach every free cell of the slice, with the next-fit order check active.

A probe bound into the summary tree of every bank (not committed) counted the words whose bit would be lost with the fault. It gave all 128 words of all eight banks at seeds 1 to 7 and 10, against 117 to 123 a bank with the first pass alone. The pass depends on the slice's latency from the lanes to the bank. With the frees sent one, two or five to eight cycles after the copy updates the probe counted no word, so that delay is part of the test.

Figures, from the CI run on commit 4b7d811 (14 of 14 steps passed in 1559 s, beside a whole top-level run):

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_slice-29 (commit 43a3371)
     - this run
   * - top mutants caught, all and control
     - 96.7%, 95% (survivors 14 and 107)
     - 96.7%, 100% (survivor 14)
   * - bank mutants caught, all and control
     - 96.7%, 95% (survivors 11 and 92)
     - 96.7%, 95% (survivors 11 and 92)
   * - top lines and branches covered
     - 99.7%, 99.0%
     - 99.7%, 98.95%
   * - the 12 runs inside sign-off
     - 35.9 s on an idle machine
     - 53 s in CI and 48 s in the whole run, each beside other work

Mutant 107 now fails ``test=state_word,seed=10`` with ``bank 3 offered word 38 after word 36 in cycle 17847, passing over 8 free cells in the words between``, and the final sweep finds 8 cells of bank 3 never offered.

The whole top-level sign-off on commit 4b7d811, over the layout rebuilt in qm_slice-30, ended as qm_slice-27 did, with the new bench also through gate-level simulation:

::

    PASS  gatesim      24 of 24 items passed, 3760 s
    PASS  drc          3 of 3 items passed, 8123 s
    SIGNOFF OPEN qm_slice (not signed off): 29 passed; open: size; not applicable: frozen, antenna, rebuilt, faults

The state-word run took 6.4 s alone on a lightly loaded machine. The 12 runs were not measured together on an idle machine after the change, so whether they stay under 40 s is open. A function check of the top over the changed banks was started on this commit but read the late change's copy of the sources from before it (its bench had no full-queue case, and mutant 107 survived there). It does not count, and that check has not been repeated.
