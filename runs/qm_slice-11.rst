qm_slice-11: request-queue depth 8 against 10 at the top
========================================================

Between qm_slice-07 and qm_slice-09 the RTL changed in three places: ``REQ_DEPTH`` went from 8 to 10, the allocate lanes read their bank buffers through a named offer, and the APB block takes requests in the access phase. Run 11 placed the RTL of qm_slice-07 (depth 8, with the local APB change of qm_slice-04) on the bank views and with the repair settings of qm_slice-10, so that only the RTL differs from run 10.

The core clock then missed by 46.8 ps instead of 164.7 ps. The paths that gain are those through the router's credit and outstanding counters, which count to ``REQ_DEPTH`` and are loaded and compared in the same cycle as the fetch grant. A depth of 10 widens them and takes their limits off a power of two.

::

    slack_ps levels cells_ps wires_ps distance_um start                                   end
    -80.0    19     615.5    49.5     385.4       u_bank7/scan_out[7]                     scan_out[7]
    -46.8    38     1137.2   88.4     77.7        u_queue_table.unloaded[395]$_DFF_P_/QN  u_router.outstanding[63]$_DFF_P_/D
    -40.3    26     1135.8   70.8     61.6        u_router.deliver_pointer[1]$_DFF_P_/QN  u_router.parity_error$_DFFE_PP_/D
    -38.4    35     1192.9   16.2     33.2        u_router.enq_head[1]$_DFF_P_/QN         u_router.update_credit[31]$_DFF_P_/D

The worst path of run 11 is the end of scan chain 7, from the last bank's ``scan_out[7]`` pin in the lower east corner to the ``scan_out[7]`` port on the north edge, 385 um away. In mode ``func`` it carries the 625 ps output budget of all other ports, and the repair left it 80 ps short.

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_slice-10 (depth 10)
     - qm_slice-11 (depth 8)
   * - worst setup slack at SS
     - -0.165 ns
     - -0.080 ns (``scan_out[7]``)
   * - worst slack inside the core logic
     - -0.165 ns
     - -0.047 ns
   * - total negative slack
     - -23.77 ns
     - -1.573 ns
   * - worst setup slack at SS, before repair
     - -0.660 ns (4,861 endpoints)
     - -0.762 ns (6,191 endpoints)
   * - cells without taps
     - 156,569
     - 165,296
   * - cell area without the banks
     - 20,904 um2
     - 21,801 um2
   * - global placement overflow
     - 0.0994
     - 0.0984

Run 11 has 34% low-threshold cells and no super-low ones. An early sign-off run on its placed layout, with both modes and the bank views, passed the checks lock, placement (taps), sdc, constrained and exceptions (SIGNOFF PARTIAL).

::

    PASS  exceptions   3 of 3 items passed, 263 s
    PASS  constrained  19 of 19 items passed, 263 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          23 of 23 items passed, 264 s

Both runs used the bank views from the placed bank, in which ``REQ_DEPTH`` was 10. Hold was judged with ideal clocks only.
