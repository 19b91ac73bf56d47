qm_bank-01: first placement of the bank
=======================================

The bank RTL went from synthesis to placement for the first time, with scan replacement, chain stitching, port buffers and repair at the slow corner. The outline was sized from the synthesized area at 56% and came out at 124.146 x 63.180 um (226 rows), close to the planned 120 x 60 um. The register files stand in one row along the top edge with gaps of 15.98 um.

Timing was met at placement with ideal clocks, 5% derates (10% on the register files) and 40 ps of setup uncertainty. The deepest paths run from the state pipeline into the summary tree (24 logic levels) and from the ingress queue heads to their occupancy flags (15 levels).

::

    slack_ps   levels startpoint                                          endpoint
    211.5      15     u_ingress.g_queue[3].head[1]$_SDFFE_PP0P_/QN        u_ingress.g_queue[3].occupied[4]$_SDFF_PP0_/D
    212.8      24     u_state.modify_cell[1]$_DFF_P_/QN                   u_summary.has_free[59]$_SDFFE_PP1P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack at SS
     - +0.206 ns
   * - worst hold slack
     - +0.002 ns
   * - cells (without taps)
     - 20,266
   * - cell area
     - 3,107.2 um2
   * - scan flip-flops
     - 3,466 in 8 chains of 433 or 434
   * - placement overflow
     - 0.0985

The placed netlist was proved equal to the RTL with scan held off. Clock tree, routing and extracted timing were not run.
