qm_slice-20: placement density 0.50 at a strip of 100 um, worse
===============================================================

The same netlist as qm_slice-19, with ``PLACE_DENSITY`` 0.50 in place of 0.61, to spread the strip logic. The strip is only 30% full, so the density bounds local crowding alone.

::

    [INFO GRT-9038] Overflow of the first routes: 206176 tracks on 45712 gcell edges, 14306 edges short of tracks.
            0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -773.808 |  -921929.6 |   4499 | u_queue_table.claim_cell\[64\]$_DFF_P_/D

Spreading lengthened the lane crossbars of the queue table, whose nets span the strip, and global routing started with more overflow than before. The run was stopped during repair after global routing, and the density stays at 0.61.
