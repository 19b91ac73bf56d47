qm_slice-23: the frozen RTL routed and signed off
=================================================

The RTL of commit 39006b9 (APB outputs as before, the scan_en gate at bank 0's scan inputs, the bank's checks waiting for a first reset) synthesizes to 63,136 cells and went to GDS in one flow run at a strip of 110 um, with setup +24 ps in the flow's own report. The whole sign-off run ends SIGNOFF FAIL with 27 checks passed, size open and ir failed:

::

    PASS  crossings, equiv, rtl, gatesim, coverage, mutants, bench, lvs, drc, routing, slack, clocks, sdc, ...
    FAIL  ir           drop/VDD: 4.4277 % (at most 2), 31 mV at u_bank5 (217.755, 40.413)
                       drop/VSS: 3.531 % (at most 2), 24.7 mV at u_bank6 (365.931, 40.797)
    OPEN  size         63014 cells (at most 48000), buffers and ties aside; 32000 planned

The drop now stands in ``signoff/pending``. Its worst points are the centres of the banks, where the drop check puts each bank's whole 44 mA on one point of the top grid, and widening M8 and M9 to their 2 um limit took it from 5.87% and 4.69% (qm_slice-22). It was not tried further.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func at SS / shift at SS (ns)
     - +0.036 / +0.704
   * - hold slack (ns)
     - +0.011
   * - flat timing, func at SS: setup / hold (ns)
     - +0.024 / +0.039
   * - flat timing, func at FF: setup / hold (ns)
     - +0.275 / +0.011
   * - flat timing, shift at SS and FF: setup / hold (ns)
     - +0.698 / +0.011
   * - worst path across a bank edge, func at SS (ps)
     - +58
   * - power on the sustained workload (mW)
     - 261.4
   * - die (um)
     - 583.686 x 259.740
   * - lines and branches covered, mutants caught
     - 99.7%, 99.0%, 96.7% and 80%

The project's own checks (``make checks-qm_slice``) passed: 9 chains and 42,160 flops shifted, 42 control outputs known in all 400 cycles after reset, SLVT 0.0%, channels 9.45 to 9.88 um, ``clk`` insertion 568 ps mean at SS with the port registers within 18.3 ps of the mean. The summaries of flat timing are in ``runs/flat/``, as written by ``make flat-timing``.
