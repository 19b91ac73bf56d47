qm_bank-04: room for the late change, scan enable buffer
========================================================

Two changes were placed together. A partial placement blockage now keeps the lower half of the gap east of the state memory (12.4 x 16.8 um) at most 40% full, so that the spare cells of the late change can stand beside the state pipeline. The flow's port buffering skips inputs under case analysis, which left ``scan_en`` driving its scan flops and the first buffers of its tree straight from the pin. A hook after global placement now puts a ``BUFx4`` at each such pin that drives anything.

The blockage was first made before the taps, and the tap insertion then cut the rows at it, so 126 end caps lay under the blockage and detailed placement stopped (DPL-0033). It is now made after the taps, 1 um clear of the end caps. A blockage that is both soft and partial can't be written to DEF, so it is partial only.

::

    [INFO FLW-0902] outline: die 120.960 x 61.560 um, core 118.800 x 59.400 um, 220 rows, cells 2498.9 um2, macros 1404.5 um2, utilization 56.0%
    [INFO FLW-0912] macro gap 15.390 um
    [INFO FLW-0913] room for spare cells east of u_state.u_ram.u_macro, filled to at most 40%
    [INFO FLW-0940] scan_en buffered by scan_en_buffer

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_bank-03
     - qm_bank-04
   * - worst setup slack at SS
     - +0.128 ns
     - +0.154 ns
   * - worst hold slack
     - +0.003 ns
     - +0.003 ns
   * - cells (without taps)
     - 18,827
     - 18,771
   * - cell area
     - 2,924.5 um2
     - 2,927.8 um2
   * - placed utilization (cells, taps and macros)
     - 62.0%
     - 62.1%

The latest paths still run from the state pipeline into the summary tree, with 24 logic levels and 154 ps to spare:

::

    slack_ps   levels startpoint                               endpoint
    153.9      24     u_state.modify_hit[0]$_DFF_P_/QN         u_summary.has_free[73]$_SDFFE_PP1P_/D

The whole placed flow with its checks ran from a clean build in 2 min 5 s on 8 threads: synthesis, placement, the checks of endpoints, constraints, macros and supplies in both modes, the floorplan and scan check, the equivalence check of the placed netlist (EQUIVALENT) and sign-off's early run. The early run failed only its ``sdc`` item, because the sign-off configuration gives no port budgets yet. With them added (input and output 0.8 ns in ``func``, 5 ns in ``shift``, driver ``BUFx4_ASAP7_75t_R``, 5 fF), it ended SIGNOFF PARTIAL with every early item passed. Clock tree, routing and extracted timing were not run.
