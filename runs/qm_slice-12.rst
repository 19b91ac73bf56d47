qm_slice-12: the RTL as written with the repair settings
========================================================

Run 12 took the sources from the design description, the bank views and the repair settings of qm_slice-10, and confirmed that the floorplan, scan and report scripts run as they stand. The RTL still holds the raw ``rst_n`` path of qm_slice-02. With a worst path out of reach by 2.97 ns, the repair after placement found its full result worse than its start (-2.983 ns) and took it back. It then closed only ends within reach, for 0.07% of area, and left 4,299 of 6,898 failing ends.

Behind the reset path the worst paths now start at the allocate lanes' ``alloc_ready`` inputs, which arrive 500 ps into the cycle, and end at the per-bank buffer counts after 37 levels of logic. They were not among the 200 worst ends of qm_slice-10, where the APB block took the synchronized core reset, so that synthesis and repair had not given up on the clock.

::

    slack_ps levels cells_ps wires_ps distance_um start           end
    -2968.2  6      161.2    37.7     3.6         rst_n           apb_prdata[19]
    -878.5   37     1410.7   135.1    29.1        alloc_ready[0]  u_alloc.buffer_count[14]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_slice-08 (default repair)
     - qm_slice-12 (repair settings)
   * - worst setup slack at SS
     - -2.980 ns
     - -2.968 ns
   * - total negative slack
     - -454.4 ns
     - -1,556.7 ns
   * - cells without taps
     - 150,048
     - 154,557
   * - cell area without the banks
     - 20,037 um2
     - 20,383 um2

The settings help only once the reset path is gone (qm_slice-10), and they stay. Hold was judged with ideal clocks only.
