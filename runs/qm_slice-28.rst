qm_slice-28: bench checks for the surviving mutants
===================================================

The mutant check of qm_slice-27 passed its bars with five survivors:

::

    survivor 14 (all): rtl/qm_sync.sv:12: u_apb.u_core_reset_sync.stage stuck at 1
    survivor 92 (control): rtl/qm_bank_ingress.sv:187: '!occupied[j]' stuck at 1, in u_bank5 queue 6 entry 4
    survivor 105 (control): rtl/qm_core_regs.sv:62: the case match for 'RECOVER' stuck at 1, in u_core_regs.acknowledge
    survivor 107 (control): rtl/qm_summary.sv:53: u_bank3.u_summary.set_valid stuck at 1, in has_free
    survivor 111 (control): rtl/qm_queue_table.sv:89: enq_valid[3] stuck at 1, in enq_hot

Three checks were added to existing runs of the bench, whose count stays at 12:

- ``lanes`` ends with lane 0 enqueuing while lanes 1 to 7 are idle with random cell, queue, last and copies fields, over all 32 queues, once with lane 0 on another queue and once on the same one. A transfer needs valid and ready, so those fields must have no effect. Mutant 111 puts a stray cell into queue 8.
- ``link_credit`` enqueues 64 cells of bank 5 sub-bank 2 on 8 queues in its second round, with no dequeue request until the burst is in, so every cell after the first two of a list writes a link and that sub-bank's write queue backs up. The earlier bursts never found a write queue occupied. Mutant 92 loses a queued link write.
- ``apb`` reads core registers with ``clk`` slowed to four times the ``pclk`` period. The interface specification now states that register accesses give the same results at any ratio of the two clock frequencies. Mutant 105 raises the acknowledge before the read data is set, which a fast ``clk`` hides.

Sign-off's function checks on the changed bench (``--only design,bench,coverage,mutants``, at commit 1d9bbaf's bench):

::

    PASS  bench        16 of 16 items passed
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      all 96.667 % (29 of 30), control 95 % (19 of 20)
            note: survivor 14 (all): rtl/qm_sync.sv:12: u_apb.u_core_reset_sync.stage stuck at 1
            note: survivor 107 (control): rtl/qm_summary.sv:53: u_bank3.u_summary.set_valid stuck at 1 ...

Mutant 14 holds the APB block's copy of the core reset high. It changes only an access that the core has already performed and acknowledged when the acknowledge crosses into ``pclk`` together with the synchronized reset: the design ends it with ``apb_pslverr``, the mutant ends it normally. The Resets section of the interface specification allows both for an acknowledged access, so no check from the specification separates them. Mutant 107 is seen only on bank 3's word 37, when a stale modify stage holds a copy update of that word while it has free cells and the pool is full. No check for it has been written, and it stays open.

The 12 runs took 42 s together, against 40 s, on a machine that was running a whole sign-off of the top beside them. The bench before the change read 46 s in the bank's sign-off run of this session, also beside other runs, and under 40 s (no note) in the top's whole run qm_slice-27. Simulated time grew from 213 us to 217 us, so the change adds about 2% (*estimate*). The 40 s bound has not been measured on an idle machine with the new checks.

The bank is tested in place by the same bench. Its function checks on the changed bench (``signoff run signoff/qm_bank.toml --only design,bench,coverage,mutants``) passed with the figures of before, 86.667% of all mutants (26 of 30) and 85% of control mutants (17 of 20), and seven survivors that have no check yet:

::

    survivor 11 (all): rtl/qm_summary.sv:24: bit 2 of 'index = 3'(i)' stuck at 0, in u_summary.group_first
    survivor 13 (all): rtl/qm_summary.sv:35: '!seen' inverted in 'bits[i] && !seen', in u_summary.pick_any
    survivor 17 (all): rtl/qm_bank_ingress.sv:187: '!occupied[j]' stuck at 1, in u_ingress.g_queue[0].g_entry[6]
    survivor 24 (all): rtl/qm_summary.sv:54: 'has_free[w] <= set_value' inverted
    survivor 92 (control): rtl/qm_state.sv:99: '!update_valid' stuck at 1, in u_state.issue_refill
    survivor 105, 106 (control): rtl/qm_summary.sv:53: 'set_valid && set_word == w' stuck at 1, in u_summary.has_free

The late change's bench, patched from the changed bench, passed its bench and coverage checks (``signoff run signoff/qm_bank_eco.toml --only design,bench,coverage``).
