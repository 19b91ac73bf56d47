qm_slice-08 to qm_slice-10: the bank views and the repair's reach
=================================================================

Run 08 placed the top on the bank's own views, written from the placed bank (120.96 x 61.56 um, 653 pins on M3 and M5 along the bottom edge, slow and fast Liberty), with the RTL as written. The strip came out at 69.12 um. The raw ``rst_n`` path in the APB block (qm_slice-02) again set the worst slack at -2.98 ns, and the core clock missed by 0.735 ns behind it.

::

    [INFO FLW-0904] strip 69.12 um between the bank rows
    [INFO FLW-0903] u_bank0 R0 at 3.888 134.730
    [INFO FLW-0903] u_bank4 MX at 3.888 4.050

Run 09 placed the same RTL with the local APB change of qm_slice-04. The core clock then missed by 0.302 ns, against 0.045 ns in qm_slice-07 on the stand-in abstract and the RTL of that time. The repair after placement started from -0.619 ns at 9,523 endpoints. Its log judged the clock out of reach at the default price of area (1% of period worth 1.2% of area), noted 13,559 um2 of free room in the rows, and stopped after three passes.

The strip has room, so run 10 sets the repair's price to 20% of area for 1% of period and has it close the ends within reach after the worst one. The settings are made once at the floorplan and kept in the design for every later step.

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_slice-08 (RTL as written)
     - qm_slice-09 (local APB change)
     - qm_slice-10 (and repair settings)
   * - worst setup slack at SS
     - -2.980 ns
     - -0.302 ns
     - -0.165 ns
   * - worst slack of the core clock
     - -0.735 ns
     - -0.302 ns
     - -0.165 ns
   * - total negative slack
     - -454.4 ns
     - -170.9 ns
     - -23.77 ns
   * - cells without taps
     - 150,048
     - 156,300
     - 156,569
   * - cell area without the banks
     - 20,037 um2
     - 20,756 um2
     - 20,904 um2
   * - global placement overflow
     - 0.0997
     - 0.0988
     - 0.0994

The worst paths of run 10 run from the queue table's list state to the router's fetch credit and outstanding counters, through about 37 levels of logic and 70 to 240 um of strip.

::

    slack_ps levels cells_ps wires_ps distance_um start                                   end
    -164.7   37     1234.1   98.0     69.9        u_queue_table.unloaded[6]$_DFF_P_/QN    u_router.outstanding[17]$_DFF_P_/D
    -130.8   37     1226.0   74.9     239.2       u_queue_table.unloaded[6]$_DFF_P_/QN    u_router.read_credit[35]$_DFF_P_/D

Paths into and out of the banks keep 0.23 ns and more of slack. Hold was judged with ideal clocks only, and the clock tree was not built.
