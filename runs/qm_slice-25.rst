qm_slice-25: the new grid with margin on the scan outputs, whole sign-off
=========================================================================

The layout of qm_slice-24 was rebuilt with the repairs after the tree and after global routing seeing 75 ps more output delay on ``scan_out[0]`` to ``scan_out[7]`` (commit a4dea83). The flow then reports -35.4 ps against that tightened delay, and flat timing meets in both modes at SS and FF, with +6.3 ps of setup at SS (a queue-table path), +9.1 ps on the worst path across a bank edge (bank 7's last scan flop to ``scan_out[2]``) and +25.8 ps on the worst functional one (a link write into bank 4).

The whole sign-off run ends SIGNOFF FAIL with 27 checks passed, size open and electrical failed:

::

    PASS  ir           drop/VDD 1.433 % (at most 2), drop/VSS 1.166 %
    PASS  slack        setup/func/SS 0.019723 ns, u_queue_table.loaded[54] to u_queue_table.fetching[27]
                       output_setup/func/SS 0.085871 ns, u_bank7/scan_out[2] to scan_out[2]
    PASS  drc          3 of 3 items passed, 5666 s
    FAIL  electrical   slew/func/SS: 41 pins over; worst load_slew49965/A 0.3457 ns (at most 0.32),
                       u_counters.g_bank[2].g_code[6].value[26]$_DFF_P_/SE 0.3457 ns (at most 0.32)
    OPEN  size         63014 cells (at most 48000), buffers and ties aside; 32000 planned

The slew misses lie on one branch of the ``scan_en`` tree to the event counters, where sign-off's extraction reads 8% more than the 0.32 ns that the flow's repair held. The layout of qm_slice-24, with the same grid, passed this check. qm_slice-26 gives slew repair a margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func at SS / TT / FF (ns)
     - +0.020 / +0.198 / +0.278
   * - hold slack, func at SS / FF (ns)
     - +0.021 / +0.011
   * - setup slack, shift at SS (ns)
     - +0.656
   * - port skew of clk at SS (ns, at most 0.0625)
     - 0.022
   * - clock slew at TT (ps, at most 60)
     - 26.6
   * - flat timing, func at SS: setup / hold (ps)
     - +6.3 / +22.0
   * - flat timing, func at FF: setup / hold (ps)
     - +269.1 / +12.7
   * - flat timing, shift at SS / FF: setup (ps)
     - +648.1 / +956.5
   * - drop VDD / VSS
     - 1.43% / 1.17%
   * - power on the sustained workload (mW)
     - 261.4, 248.9 of it in the banks
   * - lines and branches covered, mutants caught (all, control)
     - 99.7%, 99.0%, 96.7%, 80%

The project's own checks (``make checks-qm_slice``, after ``make views-qm_slice``) passed: 9 chains and 42,160 flops shifted with the APB bus idle in all 5,462 shift cycles, 42 control outputs known in all 400 cycles after reset, SLVT 0.0%, every channel 9.45 um, ``clk`` insertion 586.9 ps mean at SS with the port registers within 25.4 ps of the mean. The flat-timing summaries in ``runs/flat/`` are those of this layout, as written by ``make flat-timing``.
