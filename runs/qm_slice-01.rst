qm_slice-01: first placement of the top
=======================================

The top RTL went from synthesis to placement for the first time. The eight banks entered as macros through a stand-in abstract (120.1 x 59.9 um, 653 pins on M5 along the bottom edge, constant pin timing of 250 ps clock to output and 60 ps setup at SS), since the bank views did not exist yet. The floorplan script placed the banks from the die and the abstract's size: two rows of four, channels of 9.504 um, the lower row mirrored (MX), and a strip of 72.36 um between the rows. Rows and taps exist only in the strip, because the row pieces in the channels are shorter than a tap interval. The grid reaches M9, and the M7 straps join the banks' M6 supply pins.

::

    [INFO FLW-0904] strip 72.36 um between the bank rows
    [INFO FLW-0903] u_bank0 R0 at 5.616 136.350
    [INFO FLW-0903] u_bank4 MX at 5.616 4.050

Synthesis gave 118,899 cells (16,465 registers) against the planned 16,000 to 25,000 and the locked planned size of 32,000. A run that kept the units apart put 53,175 cells in the queue table, 44,381 in the bank router, 15,532 in the allocate lanes and 6,879 in the event counters.

Timing at SS after placement and repair missed by 38.8 ps, within the placement target of -60 ps. Every failing path lies in the bank router, from the enqueue head pointers to the credit and copy-wait registers, through about 40 levels of logic. The cells take almost all of the path, so the fix lies in the RTL.

::

    slack_ps levels cells_ps wires_ps distance_um start                          end
    -38.8    40     1213.4   12.6     74.5        u_router.enq_head[1]$_DFF_P_/QN  u_router.copy_waiting[26]$_DFF_P_/D
    -31.9    39     1084.8   140.7    1.4         u_router.enq_head[2]$_DFF_P_/QN  u_router.enq_room$_DFF_P_/D
    -31.1    38     1204.5   13.8     63.8        u_router.enq_head[1]$_DFF_P_/QN  u_router.update_credit[6]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack at SS, before repair
     - -0.302 ns (1,612 endpoints)
   * - worst setup slack at SS, after repair
     - -0.039 ns (80 endpoints)
   * - total negative slack
     - -1.079 ns
   * - cells without taps
     - 141,299
   * - cell area without the banks
     - 17,211 um2
   * - global placement overflow
     - 0.0992

Scan, the clock tree and routing were not run, and hold was judged with ideal clocks only. The figures rest on the stand-in abstract and are estimates.
