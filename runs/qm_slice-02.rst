qm_slice-02 to qm_slice-04: the raw core reset in the APB block
===============================================================

A later RTL of the APB block ends a core access with ``core_ready = state == DONE && core_rst_n``, where ``core_rst_n`` is the ``rst_n`` port itself. The port then reaches ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` through five gates. The constraints bound ``rst_n`` to one core period (1.25 ns) as an asynchronous input, and these outputs carry a 4 ns output delay, so the path misses by 2.9 ns and can't be repaired.

::

    Startpoint: rst_n (input port)
    Endpoint: apb_prdata[29] (output port clocked by pclk)
                           1250.00 1250.00   max_delay
                          -4000.00 -2750.00   output external delay
                                   -2935.48   slack (VIOLATED)

The miss also spoiled the rest of the design. Synthesis reported the clock as out of reach and relaxed it, and the repair after placement spent its passes on these endpoints, so the core clock missed by 0.88 ns on queue-table paths that had not failed before. Run 02 changed the macro halo and the density together with this RTL, and run 03 put them back, which showed that the RTL alone caused the loss.

Run 04 placed the same RTL with one line changed in a local copy: ``core_ready`` takes ``core_up_sync``, the core reset already synchronized into ``pclk`` by the block. Both the timing and sign-off's crossing rule for resets (the raw reset reaches only its synchronizer chains) call for that change in the RTL. The constraints stay as they are.

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_slice-03 (raw reset)
     - qm_slice-04 (synchronized, local copy)
   * - worst setup slack at SS
     - -2.937 ns (``rst_n`` to ``apb_prdata``)
     - -0.054 ns
   * - worst slack of the core clock
     - -0.881 ns
     - -0.054 ns
   * - total negative slack
     - -428.7 ns
     - -1.115 ns
   * - cell area without the banks
     - 16,665 um2
     - 17,317 um2

The changed copy was never committed, and the RTL still holds the raw reset path. All three runs used the stand-in bank abstract.
