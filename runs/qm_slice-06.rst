qm_slice-06 and qm_slice-07: scan at the top
============================================

Scan entered the top flow in run 06, with three other changes. Every plain flip-flop becomes its scan twin after the floorplan (16,463 of them; the four reset synchronizer flops have an asynchronous reset and stay). After the first global placement the clk flip-flops are split by x into eight groups, and chain i runs from ``scan_in[i]`` through group i into ``scan_in[i]`` of bank 0, which the netlist already carries through the banks to ``scan_out[i]``. Each group is ordered by nearest neighbour, walked back from the bank pin, and no chain ends on a synchronizer's first stage. The ``pclk`` flip-flops form chain 8. The barred cells of the platform now also bind the floorplan and post-placement repairs, and the hold margin is given in ps (15), the unit of the libraries, where 0.02 had been read as 0.02 ps.

Run 06 put only 11 flip-flops on chain 8. The database escapes the brackets of bus bits (``u_apb.scratch\[3\]``) and the timer does not, so the bus bits of the APB block were not found among the ``pclk`` registers and went into the clk chains. The stitch script now compares the names without the escapes, and run 07 placed 87 flip-flops on chain 8 and 2,047 on each of chains 0 to 7.

::

    [INFO FLW-0921] scan: 16463 flip-flops swapped for scan flip-flops, 0 left as they are
    [INFO FLW-0941] scan chain 0: 2047 flip-flops of the top, then the banks
    [INFO FLW-0942] scan chain 8: 87 flip-flops on pclk

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_slice-04 (no scan)
     - qm_slice-06 (scan, mixed chain)
     - qm_slice-07 (scan)
   * - worst setup slack at SS
     - -0.054 ns
     - -0.084 ns
     - -0.045 ns
   * - total negative slack
     - -1.115 ns
     - -24.26 ns
     - -4.092 ns
   * - cell area without the banks
     - 17,317 um2
     - 19,422 um2
     - 19,514 um2

The scan flops cost about 2,100 um2. Run 07 has 148,397 cells without taps, 30% of them of low threshold and none of super-low threshold. The runs used the stand-in bank abstract and the local copy of the APB block with the synchronized core reset (qm_slice-02). No scan shift was simulated, and the chains were not checked against sign-off's crossing rules.
