qm_slice-43: every level rebuilt and judged from an empty build folder
======================================================================

``make signoff THREADS=8`` ran on a fresh clone of commit 1c3f505 with an empty build folder, beside short bench simulations of up to eight threads. It took 195 minutes and ended with exit status 0. The clone had no lock folder beside it, so sign-off's lock check was not applicable in these runs. The same commit's lock check passed on its own in the project's checkout (``signoff run signoff/NAME.toml --only lock`` for all four configurations).

Every layout came out identical to the ones built step by step in qm_slice-41: the DEF of the bank, the bank with the late change and the top, the top's netlist and both GDS files match byte for byte. Sign-off's record check found every recorded figure unchanged.

::

    SIGNOFF PASS qm_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS qm_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN qm_slice (not signed off): 28 passed; open: size; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN qm_slice_eco (not signed off): 29 passed; open: size; not applicable: lock, antenna, rebuilt, faults
    81895 cells (at most 48000), buffers and ties aside; 32000 planned
    PASS flat timing of func at slow: worst setup slack 10.8 ps, setup tns 0.0 ps, worst hold slack 32.1 ps, hold tns 0.0 ps
    PASS flat timing of func at fast: worst setup slack 230.9 ps, setup tns 0.0 ps, worst hold slack 6.7 ps, hold tns 0.0 ps
    PASS scan shift of qm_slice: 9 chains, 46381 flops, 5988 shifts at 10.0 ns

The project's own checks of both levels and their eight failing cases passed. The bank's bench ran its runs in 40.7 s and the top's in 43.0 s inside the sign-off runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_bank-20, qm_slice-42 (step by step)
     - this run
   * - bank setup, hold
     - +0.047 ns, +0.011 ns
     - +0.047 ns, +0.011 ns
   * - top setup, hold
     - +0.028 ns, +0.007 ns
     - +0.028 ns, +0.007 ns
   * - top power with the banks, IR drop VDD and VSS
     - 267.95 mW, 1.44% and 1.17%
     - 267.95 mW, 1.44% and 1.17%
   * - top mutants all and control, survivors
     - 96.7% and 90%, 14, 109, 110
     - 96.7% and 90%, 14, 109, 110
   * - top lines and branches
     - 99.76% and 99.05%
     - 99.76% and 99.05%

The design is still not signed off, on the top's size alone.
