qm_slice-38: dequeues with a backlog, credit width, one-bank allocation, the core reset during a read, and flat timing that can fail
===============================================================================================================================

Four functional faults of the frozen RTL and a flat-timing check that could not fail were mended in one change set (commits f1e274d to f3e94b1). Only the top's RTL changed, so the bank netlist and layout are unchanged ("netlist unchanged, layout kept"), the late change was applied again over the bank, and the top was laid out again.

Faults and causes
-----------------

- Sustained dequeues collapsed once queues held a backlog. In the bench's drain of 32 queues of 120 cells, with a scheduler that asks only while ``deq_avail`` is high and no request on the queue was taken in the two cycles before, the slice gave 4.192 dequeues a cycle, and a mixed workload of 6.5 a cycle gave 5.402 with its queues growing from 139 to 1,457 cells in 1,200 cycles. A separate harness counted 34% of fetch requests refused for a full sub-bank, held responses waiting 1.7 cycles for their bank's single offer, and a list's loop of about 15 cycles. With two loaded cells a list also fetched only after a dequeue, which alone capped the slice at about 5.8 a cycle under such a scheduler.
- At ``REQ_DEPTH`` 4 to 7 the request counts (0 to 8) were cast to the 3-bit credit width, so eight requests to one bank queue counted as none and the bank's queue overflowed (the bank's own assertion fired in 8 of the 12 runs at depth 4).
- With free cells in one bank only, allocation stopped after 7 or 8 of 100 freed cells, because a lane never loaded from the bank of its previous cell.
- A core reset that took hold just after the core acknowledged a register read cleared the acknowledge data, and the APB block, two stages behind, ended the read normally with 0 (14 of the 64 falls of the sweep across a ``QLEN`` read).
- ``make flat-timing`` failed only on a missing closing line, so negative flat slack would have passed.

Fixes
-----

- Lists hold up to three loaded cells and fetch ahead of their dequeues. A sub-bank may have four link reads outstanding, and the top holds four responses a sub-bank. The oldest response of every sub-bank is offered to its fetch group each cycle, and each group takes one, by bank and then by sub-bank from positions that a counter advances every cycle, so none waits more than 32 cycles. The taken response is registered on its way to the queue table. A fetch waits only for link writes of its sub-bank that stay in a lane queue after the cycle's grants, and ``deq_avail[q]`` is low two cycles after a request on ``q``.
- Credit counts and credits are compared at a width of at least 4 bits.
- A lane loads from its bank of the cycle whatever the bank of its previous cell.
- The core's acknowledge fields keep their value in reset.
- Flat timing ends each mode and corner with a PASS or FAIL line on setup and hold slack and their totals, the target fails without a PASS in every mode and corner, and the case ``flat_timing_tight`` must fail.

The first layout of the new fetch path missed setup by 114 ps at SS, from the hold read pointers through the response choice, across the strip and through the tail compare into ``caught_up``. Offer registers a sub-bank took the read pointer's multiplexer off the path but added 4,700 cells, and global routing failed at the strip's centre (GRT-0232). Registering the taken response instead closed timing, at the cost of one cycle of the fetch round trip, which the third loaded cell hides.

Figures
-------

Bench figures from sign-off's bench check (design and bench) at each depth, on commit f3e94b1; the harness figures from a separate simulation of the issue's workloads, seeds 1 to 5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - backlog drain, dequeues a cycle (bench), depth 10 / 4 / 16
     - 4.192 / 4.152 / 4.135
     - 6.397 / 6.287 / 6.43
   * - mixed workload at 6.5 offered (bench), depth 10 / 4 / 16
     - 5.402, growing / 5.673, growing / 5.474
     - 6.491 / 6.474 / 6.489, queues steady
   * - drain, harness, depth 10
     - 3.99 to 4.11
     - 6.85 to 6.93
   * - mixed workload from a 3,840-cell backlog, harness, depth 10
     - 3.8, filling up
     - 6.500, steady
   * - ``deq_refetch_cycles``
     - 8
     - 8
   * - cells after synthesis, top
     - 65,166 (the old fetch path on this machine)
     - 73,212
   * - setup at SS after routing (flow report)
     - +25.6 ps
     - +20.4 ps
   * - flat timing, func: setup at SS, hold at FF
     - +25.6 ps, +11.8 ps
     - +20.4 ps, +5.5 ps

Flat timing on the new layout (``make flat-timing``):

::

    PASS flat timing of func at slow: worst setup slack 20.4 ps, setup tns 0.0 ps, worst hold slack 28.6 ps, hold tns 0.0 ps
    PASS flat timing of func at fast: worst setup slack 283.8 ps, setup tns 0.0 ps, worst hold slack 5.5 ps, hold tns 0.0 ps
    PASS flat timing of shift at slow: worst setup slack 577.0 ps, setup tns 0.0 ps, worst hold slack 28.6 ps, hold tns 0.0 ps
    PASS flat timing of shift at fast: worst setup slack 924.5 ps, setup tns 0.0 ps, worst hold slack 5.5 ps, hold tns 0.0 ps

The same four lines came from ``make flat-timing-eco`` over the changed bank. On a trial layout the failing case gave ``FAIL flat timing of func at slow: worst setup slack -774.4 ps, setup tns -18980241.6 ps, worst hold slack -459.0 ps``.

Not met or not checked
----------------------

- At ``REQ_DEPTH`` 4 the frees are limited by the update queue's four credits on a 5-cycle loop (0.8 a cycle a bank) and by a waiting free that holds its lane. The harness's 10,000-cycle mixed workload gives 5.58 to 5.62 a cycle at depth 4 with the new and with the old fetch path, and 4.8 to 4.9 from a backlog. The bench's 1,200-cycle mixed window passes at depth 4 (6.474) and does not show this.
- At depth 10, from a 3,840-cell backlog, the harness accepted about 6.1 frees a cycle against 6.5 offered. Queue lengths stayed constant over 10,000 cycles.
- The starvation case of the response choice (design review, G1) was shown in a separate simulation, which was not kept, and no bench run reaches it.
- The 12 runs take about 1.2 times as long as before, close to the 40-second bound.

Sign-off
--------

The bank's netlist and layout are unchanged, and its whole runs on commit fe34658 pass with the new bench (qm_bank-19 and, for the late change, qm_bank_eco-09):

::

    SIGNOFF PASS qm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS qm_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Their first whole runs failed only on record, because the bench now prints four more figures, and were run again with ``--record``. The first repeat of the late change's run (qm_bank_eco-08) used a copy of the late change's sources made before commit f3e94b1, so its bench ran the older response path. The copy was made again, the changed bank's layout came out byte for byte the same, and qm_bank_eco-09 repeated the run.

The top's whole run qm_slice-39 (``--record``, 8 threads) passed every check but size and levels:

::

    PASS  slack        42 of 42 items passed
    PASS  sdc          23 of 23 items passed, 3357 s
    PASS  mutants      2 of 2 items passed, 4000 s
    PASS  drc          3 of 3 items passed, 4633 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail qm_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL qm_slice (not signed off): 27 passed; failed: levels; open: size

It was started a minute after the bank runs, whose reports were then still missing, and the levels check reads them as the run starts. Run alone after the bank runs had ended, on the same layout, levels passed (``PASS levels 1 of 1 items passed``). For the same reason the run's power, 15.38 mW, and IR drop, 0.22%, count the top's own cells alone. Setup slack is +0.034 ns and hold +0.009 ns, mutants 93.3% and 100%, lines and branches 99.7% and 99.0%. Mutant 27, which lets the free lane 0 queue take one free more than it holds, survives and needs a run that backs up the frees of one lane.

CI on a fresh clone of commit fe34658 with an empty home passed 16 of 16 steps in 1,085 s, beside the runs above.

The top over the changed banks was judged by its own whole run qm_slice_eco-07 (``--record``, 12 threads), started after every bank run had ended:

::

    PASS  slack        42 of 42 items passed, 1010 s
    PASS  ir           2 of 2 items passed, 1684 s
    PASS  mutants      2 of 2 items passed, 2075 s
    PASS  drc          3 of 3 items passed, 3030 s
    PASS  sdc          23 of 23 items passed, 3174 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN qm_slice_eco (not signed off): 29 passed; open: size

Its power with the banks is 265.89 mW (261.39 before the change set), and its IR drop 1.44% on VDD and 1.17% on VSS. Mutants 14 and 27 survive here as well. The bench of commit 3fb1657 catches 27 (``bank 0: EVENT codes 1 and 2 sum to 3396, expected 3397 last frees`` with the mutant applied alone to a copy of the RTL); the whole runs were not repeated with it.
