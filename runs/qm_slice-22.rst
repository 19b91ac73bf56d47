qm_slice-22: first whole sign-off runs of the top
=================================================

Two whole sign-off runs of the top decided the last RTL changes. The first ran on the layout of qm_slice-18, the second on the strip of 110 um and the new supply grid (qm_slice-21 taken to GDS, setup +9 ps in the flow's report).

On the layout of qm_slice-18, lvs, power, routing, grid, mutants, coverage and bench passed, and these failed:

::

    FAIL  crossings    7 of 9 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core_reset.rst_n_sync (clk) to u_apb.u_core_reset_sync.stage (pclk)
            fail qualified/u_apb.request_write: u_core_regs.counter_bank[0] takes u_apb.request_address with no select, enable or clock gate that follows from a listed synchroniser out of pclk
    FAIL  rtl          4 of 7 items passed
            fail loops: only in the RTL: the loop through u_queue_table.pop[62] ... and 4091 more
            fail macros: 8 of 4192 macro inputs differ from the RTL: u_bank0/scan_in[0] ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.8686 % (at most 2), 41.1 mV at u_bank5 (217.755, 40.413)
            fail drop/VSS: 4.6916 % (at most 2), 32.8 mV at u_bank0 (70.011, 209.223)
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones: %Error: qm_bank_ingress.sv:223: Assertion failed

The second run, on the new layout, passed crossings, lvs, drc (249,407 markers, all in 16 rules that stock blocks break too, which sign-off does not judge) and power (261.4 mW), and failed:

::

    ERROR coverage     run test=workload,seed=1 of qm_slice_tb does not pass: read of QLEN[5] (0x214) gave 0x514d0100, expected 0x00000000
    ERROR ir           power.sources: ['M9', 34.94, 19.0] lies on no wire of VDD
    FAIL  gatesim      (the same assertion)

Causes and fixes:

- The core reset reaches the APB block through its own synchronizer, which had no entry; it is now listed. The counter read fields were loaded in every cycle; they are now taken when the synchronized request starts an access.
- The pop of each list was written through a variable index with no default, which reads as a loop; it is now written per list.
- Bank 0's scan inputs came from the top's last scan flops in the netlist and from the port in the RTL. The RTL now gates them with ``scan_en``, and the flow stitches the top's segments ahead of that gate.
- The drop sat at the banks, whose 44 mA each enter the top grid at one point. The M8 and M9 straps were 1.6 um wide. They are now 2 um, the most that the rules allow, and the supply points follow the straps that the grid generator built (one M8 strap a rail every 20 um, two M9 straps a rail under each bump column).
- The bank's credit and pool assertions fired from a random start, before any reset. They now wait for a first reset; the bank's netlist is unchanged byte for byte.
- APB outputs from registers, tried to remove a shift-mode false path, raced with the bench, which drives the bus on the pclk edge: a local answer decoded in the setup phase took the previous address. The combinational outputs came back, and the false path stays in ``signoff/pending``.

The top was then synthesized again (63,144 cells) and routed in qm_slice-23.
