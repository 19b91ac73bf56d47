qm_slice-21: strip of 110 um, timing met at global routing
=========================================================

The same netlist as qm_slice-19, with the strip raised from 100 to 110 um, so that the die grows from 583.686 x 250.020 to 583.686 x 260.020 um. The channels between banks and the bank rows are unchanged.

::

    [INFO GRT-9038] Overflow of the first routes: 155444 tracks on 46729 gcell edges, 13471 edges short of tracks.
    [INFO GRT-9038] Overflow: 3137 tracks on 2976 gcell edges, 0 edges short of tracks.
        final |    5479 |   23859 |      385 |      0 |   679 |    -0.3% |   23.904 |        0.0 |      0 | scan_out[7]
        final |    1082 |    2864 |            0 |    +0.3% |  15.003 |   0.000 | u_alloc.g_bank\[3\].g_slot\[1\].stored\[3\]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup slack after repair at global route (ns)
     - Hold slack (ns)
     - Hold buffers at global route
   * - qm_slice-19
     - none
     - -0.399
     - 
     - 10,897
   * - qm_slice-20
     - density 0.50
     - stopped at -0.774
     - 
     - 
   * - qm_slice-21
     - strip 110 um
     - +0.024
     - +0.015
     - 2,864

The strip is set to 110 um in the flow settings. The layout then went to GDS with the new supply grid (qm_slice-22).
