qm_slice-13: reworked top RTL placed on the routed bank views
=============================================================

The first top RTL placed at -2.97 ns and about 113,000 cells (runs qm_slice-01 to -12). Three changes came together in this run:

- The reworked top RTL (lane queues to the bank slots, responses by fetch group, no per-list counts) synthesizes to 64,180 cells, against 113,184.
- The APB block takes the core reset through its synchronizer, so the raw ``rst_n`` no longer reaches ``apb_pready``.
- The die follows from the routed bank's outline (128.034 x 65.340 um), four banks and three channels a row and a strip of 70 um, which gives 542.592 x 208.980 um. The fixed 520 x 200 um of the earlier runs could not hold the routed banks. In the functional constraints ``scan_en`` and ``test_mode`` are now held low, as in the bank's.

Placement at the slow corner with ideal clocks:

::

    wns_ns 0.000
    worst_setup_slack_ns 0.054
    tns_ns 0.000
    hold_ns 0.001
    area_um2 13311.7
    cells 92911

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - Worst setup slack (ns)
     - Total negative slack (ns)
   * - qm_slice-12, first RTL, real bank views
     - 113,184
     - -2.968
     - -1,557
   * - qm_slice-13, reworked RTL, routed bank views
     - 64,180
     - +0.054
     - 0

The banks sit 9.774 um apart on the placement grid. The size of the top is still twice the specification's planned 32,000 cells, so sign-off's size check (at most 1.5 times that) fails. Not run: clock tree, routing and sign-off of the top.
