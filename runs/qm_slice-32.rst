qm_slice-32: the bench's final check within the 40 s bound
============================================================

Measured alone at one thread on an idle machine (``signoff run signoff/qm_slice.toml --only bench -j 1``), the 12 runs of commit 5f41655 took 55 s together, against the bound of 40 s:

::

    PASS  bench        16 of 16 items passed, 350 s
            note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow

Cycle marks in a copy of the bench (not committed) showed where the time went. Every run ends with the same final check: the queues are drained, the writer takes every cell of the slice, gives them all back, and then reads 8 queue lengths, the 56 event counters and the status register. Each core register read takes about 56 ``clk`` cycles through the clock-crossing handshake, so the reads alone took 3,640 cycles, and the take and the give-back 2,050 each. The final check was 98,000 of the 185,000 simulated cycles. A profile of the simulation showed the design's clock-gated registers taking most of each cycle, with the bench's own code under 1%, so the number of cycles is what sets the run time.

Bench change (commit 988433a):

- Outside the workload and multicast runs, the final check reads the registers while the writer takes every cell, since taking cells moves no queue length and no event counter. A cell that the writer gives back to get past a stalled bank does move them, so a bank whose counters were read within 32 cycles of such a free is read again.
- Those runs read the counters of two banks, chosen by the seed so that every bank is read in at least two runs. The workload run reads all eight, as does the APB run after the counters are cleared. The full-buffer run leaves its counter reads to the final check.
- Only the workload and multicast runs give every cell back at the end. The runs that end with every cell held (state word, link credit) still free all of them in their drain before the last take.
- The workload run is unchanged, so the power figures, which come from its activity, stay the same.
- The late change's bench patch was refreshed to apply to the new bench.

Per run, alone at one thread on the idle machine:

.. list-table::
   :header-rows: 1

   * - Run
     - commit 5f41655
     - commit 988433a
   * - workload
     - 3.0 s, 12 us
     - 2.7 s, 12 us
   * - deq_loop
     - 3.2 s, 10 us
     - 0.9 s, 4 us
   * - multicast
     - 3.6 s, 18 us
     - 3.2 s, 15 us
   * - full
     - 6.6 s, 30 us
     - 4.0 s, 20 us
   * - lanes
     - 2.7 s, 10 us
     - 0.8 s, 4 us
   * - apb
     - 8.9 s, 36 us
     - 3.8 s, 23 us
   * - reset_core
     - 3.3 s, 17 us
     - 2.0 s, 10 us
   * - reset_apb
     - 2.5 s, 13 us
     - 1.3 s, 6 us
   * - reset_both
     - 4.4 s, 14 us
     - 1.8 s, 7 us
   * - state_word
     - 8.3 s, 35 us
     - 7.3 s, 28 us
   * - link_word
     - 3.0 s, 12 us
     - 1.1 s, 6 us
   * - link_credit
     - 5.1 s, 21 us
     - 3.0 s, 14 us
   * - all 12
     - 55 s
     - 31.8 s

Before the change was committed, every caught or surviving mutant of the latest draws was run against all 12 runs of the new bench (a mutant build of each level, not committed): the top keeps survivor 14 alone, and the bank survivors 11 and 92, as in the runs before.

Sign-off on commit 988433a, over the layouts of qm_slice-30 and the bank runs of the same build folder. The two bank runs and the top's whole run were started together, and CI and the late change's function checks joined them later, about 27 threads on the machine's 15 cores:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks
     - Verdict and figures
   * - ``qm_bank`` (qm_bank-14)
     - whole, 3 threads
     - SIGNOFF PASS, 28 passed; setup +0.047 ns, hold +0.011 ns, 31.12 mW; mutants 96.7% and 95% (survivors 11, 92); lines and branches 100%, 99.02%; 12 runs 35.9 s beside other runs
   * - ``qm_bank_eco`` (qm_bank_eco-04)
     - whole, 3 threads
     - SIGNOFF PASS, 30 passed; the same figures; 12 runs 37.8 s beside other runs
   * - ``qm_slice`` (qm_slice-32)
     - whole, 8 threads
     - SIGNOFF FAIL, 23 passed; mutants 96.7% and 100% (survivor 14); lines and branches 99.7%, 98.95%
   * - ``qm_slice_eco`` (qm_slice_eco-02)
     - lock, design, bench, coverage, mutants, gatesim, power; 5 threads
     - all 7 passed (SIGNOFF PARTIAL); mutants 96.7% and 100% (survivor 14); lines and branches 99.7%, 98.95%; gatesim 1,125 s; 261.39 mW as before

The top's whole run failed for two reasons that lie in how it was run, not in the design:

::

    ERROR sdc          0 of 1 items passed, 5834 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail qm_bank: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       18 of 20 items passed, 0 s
            fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
            fail power_mw: 12.455, recorded as 261.39 (within 5.23)
    SIGNOFF FAIL qm_slice (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, levels, record; open: size; not applicable: frozen, antenna, rebuilt, faults

- The timing audit of the func mode at SS, which feeds the clocks, sdc, constrained and exceptions checks, had not finished after its 60-minute time-out (``openroad had not finished after 60 minutes``). It took 58 minutes in qm_slice-31 on a less loaded machine. The top's configurations now set ``patience = 5`` (commit 2344df5).
- The bank runs emptied and rewrote their own report folders while the top's run read them, so the top found no bank run for the levels check, and counted the banks with no power (12.455 mW, the top alone). The bank runs must end before a top-level run starts, as ``make signoff`` orders them.

The checks that do depend on the bench passed: bench, coverage, mutants (5,547 s against 6,758 s in qm_slice-31) and gate simulation (1,688 s against 3,760 s), each beside the other runs. The late change's gate simulation took 1,125 s.

The top was judged again, alone, in qm_slice-33. The late change's layout checks were not repeated. Its layout, constraints and views are those of qm_slice_eco-01, and the bench is not an input of any of them, while every check that reads the bench passed in qm_slice_eco-02.

CI on a fresh clone of commit 988433a passed its 14 steps in 2,173 s, beside these runs (1,559 s on commit 4b7d811, beside one run). Inside CI the 12 runs took 34.8 s at the top and 39.4 s for the bank's check, each under that load.
