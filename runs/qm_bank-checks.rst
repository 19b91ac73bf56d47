qm_bank-checks: own checks of the routed bank
=============================================

The five checks that sign-off does not make ran on the routed bank (``build/qm_bank/final``, the netlist, DEF and extracted parasitics of the flow's final stage). ``make checks-qm_bank`` ran them all in 38 s on 4 threads. Four passed. Utilization failed: the routed bank fills 65.22% of its core against the 56% at which the outline was fixed, so that item stays pending.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
     - Verdict
   * - scan shift, 10 ns, scan_en and test_mode high
     - every chain repeats its pattern after exactly its stitched length
     - 8 chains, 457 and 7 x 458 flops, 3,663 of 3,663 scan flops
     - pass
   * - unknowns after reset, from an unknown start
     - every control output 0 or 1 in the 400 cycles after reset
     - 18 of 18 control bits known in every cycle
     - pass
   * - SLVT share
     - at most 35% of the cells
     - SLVT 0.00%, LVT 1.34%, RVT 98.66% of 25,578 cells
     - pass
   * - utilization, cells, taps and macros over the core
     - 56%
     - 65.22% (5,187.1 of 7,952.7 um2)
     - fail
   * - clock at SS, insertion delay and skew
     - figures only
     - mean 234.6 ps, max 247.8 ps, skew 30.6 ps, port spread 16.4 ps
     - recorded
   * - clock at FF, insertion delay and skew
     - figures only
     - mean 123.5 ps, max 131.7 ps, skew 16.8 ps, port spread 6.8 ps
     - recorded

Scan and reset ran in the four-state simulator on the routed netlist, with the kit's cell models (the RVT models renamed for the LVT cells) and the register file's model. Chain 0 has an odd length and comes out inverted, as every scan flop inverts. The chain lengths are those that the stitching step logged, and their sum equals the number of scan flops in the netlist, so no flop is left off a chain.

::

    chain 0: 457 flops, inverted
    chain 1: 458 flops
    PASS scan shift of qm_bank: 8 chains, 3663 flops, 658 shifts at 10.0 ns
    PASS reset unknowns of qm_bank: 18 control output bits known in all 400 cycles after reset

Utilization counts logic cells (3,730.9 um2), taps (51.7 um2) and the five register files (1,404.5 um2) over the rows' outline. Fill and decap cells are left out. The outline was sized at 56% from the synthesized netlist, and the clock tree, hold buffers and timing repair took it to 65%. The check reads the routed layout, so it fails until the outline or the cell count changes.

::

    core 125.874 x 63.180 um, 7952.7 um2
    FAIL utilization of qm_bank: 65.22% of the core (5187.1 of 7952.7 um2), at most 56%

The clock report is nominal at each corner: the mode's derates are left out and the late arrival at each register's clock pin is taken. Port registers are the first registers behind the inputs and the last before the outputs, with the scan ports, test ports and clock left out (634 registers). The bar on port registers belongs to sign-off's clocks check, so this report records the figures and judges none. Sign-off's own figures for the same layout (226 ps mean arrival at SS, 27.9 ps skew, 14.8 ps port skew) are a little lower, because sign-off takes the middle of early and late arrivals under derates and extracts its own parasitics.

::

    clock clk at SS, period 1250 ps
      insertion delay mean    234.6 ps
      skew                     30.6 ps
      port spread              16.4 ps (g_subbank[2].u_subbank.lrs_link[12]$_SDFF_PP0_/CLK)
      macro clock pins          5, 245.9 to 251.0 ps

Each check failed on its faulty case (``make check-cases``, 20 s). The netlist cases are edits applied to a copy of the routed netlist, and they name chain positions rather than instances, so they survive a new layout.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Check's verdict
   * - scan_chain_broken
     - flop 200 of chain 5 takes a constant scan input
     - chain 5 never repeats the pattern
   * - scan_flops_swapped
     - flops 100 and 300 of chain 2 exchange scan inputs
     - chain 2 is 258 flops long, 458 expected
   * - reset_missing
     - the register behind bank_ready takes back its own output
     - bank_ready unknown in 400 of 400 cycles
   * - vt_share_high
     - 4 SLVT cells of 10
     - SLVT 40.00%
   * - utilization_high
     - four rows filled to 58.75%
     - utilization 58.75%
   * - channels_wide
     - eight banks with one 12 um channel in each row
     - widest channel 12.000 um

The top was not checked, because it has no routed netlist or DEF yet. Its reset check did run on the top's RTL, with the ports taken from an elaborated copy of its header, and all 42 control bits were known in the 400 cycles after reset (two clocks, both resets). Built in Verilator, the reset testbench gives the same result on the bank's RTL. With the kit's cell models, though, Verilator moves the scan data through about two flops an edge (every chain measured half its length), so the netlist checks are valid only in the four-state simulator.
