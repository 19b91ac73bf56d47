qm_slice-30: the whole sign-off from an empty build folder, with both top-level runs side by side
=================================================================================================

``make signoff`` ran on a fresh checkout of commit c1b02c6 with an empty build folder. That commit built the layouts in turn and then judged the frozen levels and the late change in two streams side by side, at 7 threads each, so that the two top-level sign-off runs overlapped.

The layouts were rebuilt in 65 minutes with the figures of the earlier runs: the bank and its late change, the top, and flat timing across both levels, whose worst setup path is the same one as before.

::

    SIGNOFF PASS qm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS qm_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    mode func, corner slow ... worst setup slack 8.4 ps ... worst hold slack 22.1 ps
    PASS scan shift of qm_slice: 9 chains, 42160 flops, 5461 shifts at 10.0 ns
    PASS case apb_busy_in_shift: the check fails on the faulty case, as it must

Both top-level sign-off runs were killed by the kernel's out-of-memory handler, ``qm_slice`` after its equivalence check (564 s) and ``qm_slice_eco`` after its own (454 s):

::

    Out of memory: Killed process 18802 (python3) total-vm:13967908kB, anon-rss:9583084kB
    Out of memory: Killed process 19104 (python3) total-vm:13585940kB, anon-rss:8916492kB
    make[2]: *** [mk/late_change.mk:87: signoff-qm_slice_eco] Killed

Each top-level run holds about 9 GB in its own process and more in its timing tools, and two of them with the flat timing beside them passed the machine's 47 GB. The target now judges only the two banks side by side and runs the two top-level sign-offs one after the other (commit 9d96799). The top-level verdicts therefore still come from qm_slice-27 and qm_slice_eco-01, and the top was judged again on the same layout in qm_slice-31.

.. list-table::
   :header-rows: 1

   * - Item
     - qm_bank-12 and qm_bank_eco-02
     - this run
   * - bank and late change
     - SIGNOFF PASS, setup +0.047 ns, hold +0.011 ns
     - SIGNOFF PASS, setup +0.047 ns, hold +0.011 ns
   * - flat timing, func at SS
     - setup +8.4 ps, hold +22.1 ps
     - setup +8.4 ps, hold +22.1 ps
   * - own checks and their failing cases
     - passed
     - passed
   * - top and top over the changed banks
     - SIGNOFF OPEN on size (qm_slice-27, qm_slice_eco-01)
     - killed, no verdict
