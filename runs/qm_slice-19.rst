qm_slice-19: reworked top RTL at a strip of 100 um, global route repair stalls
=============================================================================

The top RTL changed in four places (APB outputs from registers, counter read fields taken on the synchronized request, list pops written per list, one counter incrementer a bank), which took synthesis from 65,666 to 63,391 cells. The layout was otherwise that of qm_slice-18, with the strip at 100 um.

After the clock tree the design met setup at SS by 29 ps with placement estimates. After global routing it started at -0.766 ns, and repair stalled on the link responses into the queue table:

::

    [INFO GRT-9038] Overflow of the first routes: 181720 tracks on 50521 gcell edges, 15602 edges short of tracks.
        final |    8288 |   42434 |     5863 |      0 |  2827 |    -0.0% | -399.298 |  -518701.2 |   2667 | u_queue_table.caught_up\[53\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 10897 hold buffers.
    [INFO LPN-0116] The worst path runs from u_router.hold_count\[18\]$_DFF_P_/CLK to u_queue_table.caught_up\[43\]$_DFFE_PP_/D, with slack -395.195.

The congestion markers of global routing, summed over 50 x 25 um windows, moved from the middle of the strip (x 300 to 400 um, y 100 to 125 um) in qm_slice-18 to its upper east part (y 125 to 175 um), where the placer now put 1,357 of the router's registers beside the queue table, against 193 before. The run was stopped before detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip (um)
     - Overflow of the first routes (tracks)
     - Congestion sum of the markers
     - Setup slack after repair at global route (ns)
   * - qm_slice-18
     - 100
     - 144,354
     - 2,121
     - +0.027
   * - qm_slice-19
     - 100
     - 181,720
     - 6,784
     - -0.399

Two fixes were judged at global routing side by side, with four threads each: a lower placement density (qm_slice-20) and a taller strip (qm_slice-21).
