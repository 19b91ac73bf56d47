qm_slice-35: further mutant draws, and the bench that catches six of their survivors
====================================================================================

The mutant check draws 30 mutants over all modules and 20 in control logic, with seed 1 in the whole runs. Further draws were made on the bench of commit a1eae0f (``signoff run signoff/qm_slice.toml --only bench,mutants --seed N`` and the same on ``signoff/qm_bank.toml``), to see how far the seed-1 figures hold:

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - top, seed 2
     - 90%
     - 75%
     - 13, 19, 27 (all), 94, 98, 102, 108, 109 (control)
   * - top, seed 3
     - 83.3%, below the 85% limit
     - 70%
     - 7, 18, 23, 27, 28 (all), 92, 98, 100, 104, 106, 108 (control)
   * - bank, seed 3
     - 96.7%
     - 90%
     - 14 (all), 95, 103 (control)

::

    FAIL  mutants      1 of 2 items passed, 1183 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 7 (all): rtl/qm_bank_router.sv:164: bit 2 of a constant inverted in 'write_queue[i] == QUEUE_ID_W'(q)', in the logic of u_router.write_requests
            note: survivor 27 (all): rtl/qm_pool.sv:212: u_bank1.u_pool.entry_hit[3] stuck at 0 in '|entry_hit', in the logic of u_bank1.u_pool.claimed

The seed-3 draw of the top fails the limit, so the bench was weaker than the seed-1 figures showed. Each survivor was read against the specification. Six show gaps in the bench:

- Seed 2, 98: a free of a cell that is already free is reported as event 3. The frozen bench sent no such free, though the interface specification says that the frozen design drops it without an event. The late change's test of these frees now runs in the frozen bench too, expecting no event, and the late change's patch changes only that expectation.
- Seed 2, 19: the core reset passes its synchronizer without the two synchronizing stages, so the lanes open two cycles early. The specification gave only an upper bound. It now states that the lanes open at edge 138 after ``rst_n`` rises, one edge either way, and every reset run checks that window.
- Seed 2, 109: a free that gives a full word a free cell is not recorded in the summary tree when a refill of another word is under way, so the cell is never offered again. The state-word run now frees single cells of full words while refills run, checks the refill order over them, and then takes every cell again.
- Bank seed 3, 14: the search across groups of words lands on the odd neighbour of an even first word. The sparse sweep freed every fourth word, so the first free word of a group sat only at positions 0 to 3, and with one phase for all banks. In every bank it now puts the first free word of a group at each position 0 to 7 in two groups.
- Seed 3, 27: a stale free of a cell in pool entry 3 of bank 1 is not seen as claimed, so the cell is freed again and given out twice. The bench sent stale frees only of cells on an allocate lane. The core reset run now frees cells that are still in each bank's pool, over three rounds that give every entry position stale frees, and checks event 5 and a single offer of each.
- Seed 3, 7: the credits of one link write queue are counted against another bank's queue. The link credit run backed up four of the 32 queues of each kind, and now backs up all 32 of each, four at a time in different banks and sub-banks.

With the bench of commit c1cad48 these mutants fail their runs:

::

    after frees of free cells, bank 2: EVENT code 3 is 1, expected 0
    lanes opened at edge 136 after rst_n rose, expected edge 137 to 139
    bank 6 offered word 59 after word 57 in cycle 11140, passing over 1 free cells in the words between
    bank 4 offered word 82 after word 68 in cycle 9119, passing over 16 free cells in the words between
    bank 1: EVENT code 5 is 112 after 120 stale frees of claimed cells in its pool and slots, expected 120
    link read wait run on bank 2 sub-bank 0, bank 5 sub-bank 1, bank 0 sub-bank 2, bank 3 sub-bank 3: 4 cycles of enqueues of round 2 still wait after 400 cycles, expected all accepted

The others change no port behaviour that the specification binds:

- Seed 2, 13 and seed 3, 106: a bit of the wait counter after a core reset (clk side) or an APB reset (pclk side) is forced. The count then runs 0, 3, 2 in place of 0, 1, 2 and ends on the same cycle, so the mutants are equivalent.
- Seed 2, 27: the search across groups lands on the even neighbour of an odd first free word. That word holds no free cell, so the refill claims nothing and the next one takes the right word. Only the time of a refill changes.
- Seed 2, 94: a state update of a word whose refill has just been issued writes the word's summary bit one cycle before the refill's own write corrects it. At most one refill of a word without a free cell follows.
- Bank seed 3, 95: the state memory is written with an empty mask, which changes no state, and a read of a word still in the pipeline is replaced by forwarding, so the write never meets a read.
- Seed 2, 108, seed 3, 100 and bank seed 3, 103: the clock gate of an empty request queue entry is opened in every cycle. An entry is read only while it holds a request.
- Seed 3, 104: the pool's output register loads in cycles without a cell, when its valid flag is low.
- Seed 3, 23: one allocate lane counts as used before its first load after a reset, so it may pass over bank 0 once. Only the time of an offer changes.
- Seed 3, 18: the APB block's copy of the core reset is held high, the same mutant as survivor 14 of the first draw. It changes only an access that the specification lets end either way.
- Seed 3, 108: the APB block never takes the error flag of the acknowledge. That flag is raised only after a core reset, which the APB block records by itself whenever the reset lasts its specified minimum, so the access still ends with an error.

Three survivors remain that do change behaviour, and the bench does not catch them in these draws:

- Seed 2, 102, and seed 3, 92 and 98: the summary bit of one word of one bank follows the writes of other words. The word's free cells can then stay hidden from the refills for up to a sweep, after which another write sets the bit again. The state-word run catches 102 on seed 3 but not on seed 10. Only an order check that runs while frees are applied would see the delay, and frees must hold that check because which frees are recycled depends on the pool's level, which the ports do not show.
- Seed 3, 28: the search across groups lands on a word two places off. The sparse sweep draws the position of each group's first free word, and catches mutants of this kind on some seeds only (bank seed 3, 14, on 4 of 9 seeds tried, including seed 10 of the whole runs).

The bench's 12 runs took 32.1 s one after another on an otherwise idle machine (31.3 s before). Both the frozen bench and the late change's bench pass all 12 runs.

The first sign-off runs of the function checks on commit c1cad48 failed at the bench's compilation, in the bank and the top alike:

::

    ERROR power        0 of 1 items passed, 704 s
            error run: make exited with 2: Vbench___024root__0_long0.cpp:7:6: error: declaration of 'void Vbench___024root::__VnoInFunc_qm_slice_tb__DOT__spread_cells_TOP(...)' outside of class is not definition [-fpermissive]

The extended link credit run passed one queue of an array of queues by reference to a function. Sign-off builds the bench in four groups of generated code, where the simulator then writes that function's declaration outside its class. The clean bench builds used for the runs above were in one group, and the builds with the mutants, in four groups, placed the function otherwise. Commit 60c75ff passes the cells by value, and the bench then builds and passes its 12 runs in four groups. The function checks, gate simulation and power of all four configurations were then repeated on commit 60c75ff (``--only lock,design,bench,coverage,mutants,gatesim,power``, the four side by side on 3 to 5 threads each), with the figures of the runs before:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks
     - Mutants caught, all and control
     - Lines and branches
     - Power (TT)
   * - qm_bank (qm_bank-16)
     - 7 of 7 passed
     - 96.7%, 95% (survivors 11, 92)
     - 100%, 99.02%
     - 31.12 mW
   * - qm_bank_eco (qm_bank_eco-06)
     - 7 of 7 passed
     - 96.7%, 95% (survivors 11, 92)
     - 100%, 99.02%
     - 31.12 mW
   * - qm_slice (this run)
     - 7 of 7 passed
     - 96.7%, 100% (survivor 14)
     - 99.73%, 98.95%
     - 261.39 mW
   * - qm_slice_eco (qm_slice_eco-05)
     - 7 of 7 passed
     - 96.7%, 100% (survivor 14)
     - 99.73%, 98.95%
     - 261.39 mW

Not run here: the layout checks, whose inputs the bench does not change. Their last whole runs are qm_bank-14, qm_bank_eco-04, qm_slice-33 and qm_slice_eco-03.

CI (``.ci/run`` with an empty environment) passed its 14 steps in 810 s on a fresh clone of commit 60c75ff, with the function run of the top over the changed banks still going for its first 12 minutes:

::

    PASS function_qm_bank (312 s)
    PASS function_qm_slice (785 s)
    PASS function_qm_bank_eco (129 s)
    14 passed, 0 failed

The top's further draws were then repeated as sign-off runs on commit bbe4cec, whose bench is that of commit 60c75ff:

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench of commit a1eae0f
     - Bench of commit 60c75ff
   * - top, seed 2
     - 90%, 75%
     - 93.3%, 85% (survivors 13, 27, 94, 102, 108)
   * - top, seed 3
     - 83.3%, 70% (mutants check failed)
     - 90%, 70% (survivors 18, 23, 28, 92, 98, 100, 104, 106, 108)

Both now pass. The seed-3 draw stands at the control limit of 70%, with four of its six control survivors equivalent. The bank's seed-3 draw was not repeated as a sign-off run.
