qm_slice-41: frees taken in any bank order
==========================================

The readers may free cells in any bank order, so six dequeues a cycle need six frees a cycle whatever the banks of the cells. The slice fell short of that at ``REQ_DEPTH`` 4 to 10. The change set of commit 49f6eda mends the top's free path. Only the top's RTL changed. The bank's netlist is unchanged ("netlist unchanged, layout kept"), its layout was run again from the same netlist, the late change was applied again over it, and the top was laid out twice (qm_slice-40 and qm_slice-41).

Fault and cause
---------------

Frees waited at the top in a queue of four a lane, and only a lane's head asked for an update credit of its bank. A bank whose credits were spent held every lane whose head was one of its frees, and the lane's later frees of other banks waited behind that head. The credits came back five cycles after their grant, so a bank took at most ``REQ_DEPTH`` updates every five cycles (0.8 a cycle at depth 4 against the 0.75 that six frees a cycle bring). ``free_ready`` then fell for every lane as soon as any lane queue could not take three more frees. The bench's sustained runs freed each cell 2 to 12 cycles after its response over 2,000 cycles, where the shortfall did not show in the enqueue and dequeue counts.

Fix
---

- A lane head moves on into a staging queue of 16 frees for its bank. A staging queue takes up to four heads a cycle, in lane order, as far as its room at the start of the cycle reaches, so a lane waits only while its own bank's staging is full.
- Update slot ``i`` carries the head of bank ``i``'s staging when the slot has no copy update, no copy update of bank ``i`` waits in an enqueue lane queue (rule 3), and a credit is left. Each bank takes at most one free a cycle, which is what its state port applies.
- A credit returned by a bank can be spent in the cycle in which it arrives, for updates and link writes alike, so the credit loop is 4 cycles and four credits carry one entry a cycle. The returned bit only selects between two comparisons formed from the counter. The check that holds a fetch behind a waiting link write leaves that credit out, because it arrives too late for the fetch grant, and such a fetch waits one cycle more.

The bench run ``+test=free_order`` hands 9,000 taken cells back in random order, six a cycle, and then runs the sustained unicast mix with frees 10 to 600 cycles after the response. It fails when a rate is under 6.0, when more than 64 frees are still waiting after the hand-over, or when the mean of the overdue frees rises by more than 128 from the first to the second half of its 3,200-cycle window. Sign-off's bench takes at most twelve runs, so it runs after ``link_credit`` in that run's entry, after a core reset and with seed 13. ``make sweep`` runs it at depths 4, 10 and 16.

Figures
-------

``+test=free_order +seed=13`` run alone, on the RTL of commit 0cdaf90 (before) and of commit 49f6eda (after):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hand-over, frees taken a cycle and still waiting, depth 4 / 10 / 16
     - 3.542, 3,688 / 5.993, 6 / 5.996, 2
     - 5.996, 2 at every depth
   * - sustained, frees a cycle, depth 4 / 10 / 16
     - 3.513 / 5.895 / 6.517
     - 6.496 / 6.518 / 6.518
   * - sustained, mean overdue frees in the first and second half, depth 4 / 10 / 16
     - 3,324 to 8,115 / 869 to 1,751 / 55 to 22
     - 7.7 to 8.3 / 7.7 to 7.9 / 7.7 to 7.9
   * - verdict, depth 4 / 10 / 16
     - FAIL / FAIL / PASS
     - PASS / PASS / PASS
   * - sustained enqueues and dequeues a cycle (``+test=workload``), depth 10
     - 6.500, 6.498
     - 6.500, 6.502
   * - backlog drain, dequeues a cycle, depth 10 / 4 / 16
     - 6.397 / 6.287 / 6.43
     - 6.200 / 6.230 / 6.200
   * - mixed workload, dequeues a cycle, depth 10 / 4
     - 6.491 / 6.474
     - 6.489 / 6.491
   * - cells after synthesis, top
     - 73,212
     - 82,008

Over seeds 13 to 32 the run before the change failed at depth 10 with every seed and passed at 16 with every seed. After it, all 60 runs at depths 4, 10 and 16 pass, with 6.471 to 6.521 frees a cycle and a rise of the mean overdue frees of at most 9.3 from the first half to the second (depth 4, against the bound of 128). The hand-over at depths 6 and 8 took 4.699 and 5.575 frees a cycle before (1,950 and 634 waiting) and 5.996 after (2 waiting).

With all 9,008 taken cells due at once, so that frees wait on every lane in every cycle, a scratch copy of the bench (not kept) counted the frees taken over 1,000 cycles with seed 13:

.. list-table::
   :header-rows: 1

   * - ``REQ_DEPTH``
     - 4
     - 6
     - 8
     - 10
     - 16
   * - before, frees a cycle
     - 3.528
     - 4.656
     - 5.472
     - 6.184
     - 7.144
   * - after, frees a cycle
     - 7.352
     - 7.352
     - 7.352
     - 7.352
     - 7.352

In a separate simulation of the mixed workload, 8,000 cycles long with frees 10 to 600 cycles after the response, the overdue frees at depth 4 grew from 1,079 to 2,161 over 7,000 cycles with staging queues of 8, and stayed between 0 and 350 with queues of 16. With eight write ports a staging queue the top synthesized to 86,886 cells. Four write ports, each queue's limit taken from registers alone, and the fetch's write check left on the counter gave 82,008, and the same simulation then kept the overdue frees at depth 4 between 0 and 282.

The backlog drain is lower with the new free path. At depth 10 over seeds 1 to 5 it gave 6.33 to 6.51 before the change and 5.96 to 6.23 after. At depth 4 over seeds 1 to 12 its mean fell from 6.308 to 6.215, lower on 9 of the 12 seeds, and seeds 5 and 9 gave 5.905 and 5.960. The figure stays the same with the readers' frees stopped during the drain, so it is set by the cells that the queues hold when the drain starts, whose banks and sub-banks come from the pools that the earlier frees refilled. More fetches then meet another fetch group on their sub-bank in the same cycle (2,455 fetch grants in the 400-cycle window against 2,526 with seed 1). Seed 2 falls below 6.0 at depth 10, and the bench's seed 1 gives 6.200.

Layout
------

The first layout of the new RTL (qm_slice-40) missed setup at SS by 1.3 ps in sign-off's timing (flow report -17.7 ps, 74.5 ps in total), on one path from ``u_queue_table.fetch_pointer[1]`` to ``u_queue_table.fetching[6]``. Its launch register is clocked 66 ps after its capture register, and the path through the fetch grant takes 1,150 ps. After the tree the flow's estimate gave +3.8 ps and after global routing -35.6 ps. The second layout (qm_slice-41) gives repair a setup margin of 20 ps. Global routing then read -54.3 ps, and the routed top came out at -8.3 ps in the flow report and +28.2 ps in sign-off's timing, with hold at FF +6.7 ps. The margin's gain is not separated from the spread between placements, and the routed figure is what was kept. Detailed routing ended with no violation in both.

Flat timing on the second layout, and the same four lines over the changed bank (``make flat-timing flat-timing-eco``):

::

    PASS flat timing of func at slow: worst setup slack 10.8 ps, setup tns 0.0 ps, worst hold slack 32.1 ps, hold tns 0.0 ps
    PASS flat timing of func at fast: worst setup slack 230.9 ps, setup tns 0.0 ps, worst hold slack 6.7 ps, hold tns 0.0 ps
    PASS flat timing of shift at slow: worst setup slack 700.0 ps, setup tns 0.0 ps, worst hold slack 32.1 ps, hold tns 0.0 ps
    PASS flat timing of shift at fast: worst setup slack 986.3 ps, setup tns 0.0 ps, worst hold slack 6.7 ps, hold tns 0.0 ps

``make checks-qm_bank checks-qm_slice check-cases`` passed, with 46,381 flops on nine chains of the top and the top's clock at SS within 25.8 ps of the mean at its port registers.

Sign-off
--------

The bank's netlist is unchanged and its layout was run again from it. Its whole runs with the new bench pass (qm_bank-20 and, for the late change, qm_bank_eco-10, both started after the copy of the late change's sources was made again):

::

    SIGNOFF PASS qm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS qm_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's whole run qm_slice-42 (``--record``, 12 threads) was started after both bank runs had ended:

::

    OPEN  size         1 of 2 items passed, 49 s
            fail cells: 81895 cells (at most 48000), buffers and ties aside; 32000 planned
    PASS  slack        42 of 42 items passed, 1456 s
    PASS  mutants      2 of 2 items passed, 2895 s
    PASS  drc          3 of 3 items passed, 3597 s
    PASS  sdc          23 of 23 items passed, 3969 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN qm_slice (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +0.028 ns and hold +0.007 ns. Power with the banks is 267.95 mW, and IR drop 1.44% on VDD and 1.17% on VSS. Mutants: 96.7% of all (29 of 30) and 90% of the control draw (18 of 20, one equivalent and one set aside). Mutant 14 holds the APB block's copy of the core reset high, as in earlier draws. Mutant 109 loads hold entry 0 of bank 5, sub-bank 3 with every response of that sub-bank, which shows only while the sub-bank holds two responses at once. Mutant 110 sets bank 3's summary bit of the word on ``set_word`` in cycles without a set. Lines and branches are covered at 99.76% and 99.05%. The bench's note reads ``the runs took 44 s in all; over 40 s makes gatesim and mutants slow``, with CI running beside it.

CI on a fresh clone of commit 37636f8 with an empty home passed 16 of 16 steps in 2,897 s beside that run, its longest step being the top's design, bench, coverage and mutant checks (2,895 s).

The top over the changed banks was judged by its own whole run qm_slice_eco-08 (``--record``, 12 threads) after the top's run had ended:

::

    OPEN  size         1 of 2 items passed, 36 s
    PASS  frozen       4 of 4 items passed, 240 s
    PASS  slack        42 of 42 items passed, 1068 s
    PASS  mutants      2 of 2 items passed, 2790 s
    PASS  drc          3 of 3 items passed, 3144 s
    PASS  sdc          23 of 23 items passed, 3363 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN qm_slice_eco (not signed off): 29 passed; open: size; not applicable: antenna, rebuilt, faults, record

Its timing, power (267.96 mW), IR drop, coverage and mutant figures equal the top's, with the same three survivors.

Not met or not checked
----------------------

- The backlog drain falls below 6.0 with some seeds (5.960 at depth 10 with seed 2, 5.905 and 5.960 at depth 4 with seeds 5 and 9). The bench's seed 1 passes at every depth.
- The run with frees in random bank order is unicast only, so copy updates, which share the update queue with frees, do not load it.
- Its growth check holds the frees to the offered 6.5 a cycle, not to the required 6.0.
- The bench's twelve runs took 44.4 s inside sign-off beside CI, over the 40 s that sign-off asks for, and CI took 2,897 s against its aim of 20 minutes. Alone, CI on a fresh clone of commit 89e485a passed 16 of 16 steps in 959 s, and the top's bench runs took 36.0 s in it.
- Mutants 14, 109 and 110 survive the top's run.
