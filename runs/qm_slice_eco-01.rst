qm_slice_eco-01: whole sign-off of the top over the changed banks
=================================================================

The top's routed layout of run qm_slice-27 (commit 63f2133), with its GDS merged again over the bank with the late change (qm_bank_eco-02), was taken through the whole sign-off (``signoff run signoff/qm_slice_eco.toml -j 8 --record``) on the sources of commit 5ec0f0e, patched by ``eco/``. It ends SIGNOFF OPEN with 29 checks passed and only the size check open, as for the top itself:

::

    OPEN  size         1 of 2 items passed, 62 s
            fail cells: 63014 cells (at most 48000), buffers and ties aside; 32000 planned
    PASS  bench        16 of 16 items passed, 222 s
            note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
    PASS  frozen       4 of 4 items passed, 416 s
    PASS  slack        42 of 42 items passed, 1302 s
    PASS  gatesim      24 of 24 items passed, 1636 s
    PASS  mutants      2 of 2 items passed, 5254 s
            note: survivor 14 (all): .../rtl/qm_sync.sv:12: u_apb.u_core_reset_sync.stage stuck at 1
            note: survivor 107 (control): .../rtl/qm_summary.sv:53: u_bank3.u_summary.set_valid stuck at 1 ...
    PASS  drc          3 of 3 items passed, 6547 s
            note: the deck ran on 307 of the die's 1534 windows; --seed draws others
    SIGNOFF OPEN qm_slice_eco (not signed off): 29 passed; open: size; not applicable: antenna, rebuilt, faults, record

The late change leaves the top's netlist and layout as they are, so the timing figures equal those of qm_slice-27 (setup +0.0226 ns, hold +0.0109 ns, power 261.39 mW), and so does flat timing across both levels (``make flat-timing-eco``). The 55 s of the bench were measured beside other simulations on a loaded machine. The mutant survivors are those of the top on the same bench (qm_slice-28).

Not checked here: the size check stays open, as listed in ``signoff/pending``, and DRC covers the windows that the command drew.
