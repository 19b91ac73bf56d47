qm_slice-26: a slew margin in repair (not kept)
===============================================

The slew misses of qm_slice-25 lie on one net, ``net1843``, which a BUFx2 inserted by timing repair (``rebuffer1843``) drives into 40 loads: two buffers of the ``scan_en`` tree, more buffers and the SE pins of event-counter flops. Sign-off reads 0.3457 ns on all of them, against the 0.32 ns that the flow's repair held by its own extraction.

The top was rebuilt in a scratch folder with ``SLEW_MARGIN = 20`` for every slew repair. Sign-off's slack, electrical and clocks checks were run on it (``--only``):

::

    FAIL  electrical   slew/func/SS: 34 pins over; worst u_enqueue.west_copies[6]$_DFF_P_/SE 0.3457 ns (at most 0.32),
                       rebuffer1890/A 0.3457 ns (at most 0.32)
    PASS  slack        42 of 42 items passed

The fault moved to another repair buffer on the ``scan_en`` tree, and flat timing missed by 8.8 ps at SS on bank 7's last scan flop to ``scan_out[7]``, with the flow's report at -92.5 ps against the tightened scan outputs. The margin was not kept. The slew faults come from the drivers that repair picks, not from the margin it keeps, so the next fix is a stronger cell for each such driver on the routed top.
