qm_slice-24: a top grid for the banks' drop
============================================

The drop check feeds each bank's whole 31.1 mW (about 44 mA) into its thirteen M6 supply rows at their middle. In qm_slice-23 that point lay 2.7 um of 0.288 um M6 from the nearest M7 strap, one 2 um M8 strap a rail ran every 20 um and two 2 um M9 straps a rail lay under each bump column, and the drop read 4.43% on VDD and 3.53% on VSS. The M6 rows alone carried about 3.2 mA each to their M7 straps, some 8 mV.

The grid was changed in three ways. The bank columns now stand at one pitch (147.744 um, every channel 9.45 um), and M7 comes in VSS and VDD pairs, 0.5 um apart, every 9.234 um (a sixteenth of that pitch), so that one pair straddles the middle of every bank's pins. M8 and M9 carry only supply, so both are filled with 2 um straps of alternate rails at the 1 um spacing that wide metal needs: a rail every 6.4 um on M8 and every 7.14 um on M9, where three straps of a rail lie under each 16 um bump. The supply points of the sign-off configuration follow the new straps (``scripts/bump_sources.py``).

The layout was built in a scratch folder, and the same make run in the working build gave a byte-identical DEF and netlist. Sign-off's power, ir, drc, grid and macros checks were run on it (``--only``):

::

    PASS  power        261.49 mW; each qm_bank counts with the 31.12 mW of its own run
    FAIL  ir           drop/VDD: 1.433 % (at most 2), 10 mV at u_bank7 (513.675, 40.413)
                       drop/VSS: 1.166 % (at most 2), 8.16 mV at u_bank0 (70.443, 218.943)
                       pending/*: nothing fails under the pending row qm_slice:ir: remove the row
    PASS  drc          3 of 3 items passed, 4059 s
    PASS  grid         7 of 7 items passed

A first try of the power check read 12.6 mW and 0.25%, because the scratch folder had no bank sign-off report and the banks counted with no power. That run was discarded.

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_slice-23
     - qm_slice-24
   * - drop VDD / VSS
     - 4.43% / 3.53%
     - 1.43% / 1.17%
   * - setup slack in the flow's report (ps)
     - +24
     - +6.9
   * - flat timing, func at SS: setup (ps)
     - +24.0
     - -14.3

Flat timing then missed by 14.3 ps (31.2 ps in all) on the paths from bank 7's last scan flops to ``scan_out[1]``, ``[6]``, ``[3]`` and ``[2]``, where sign-off, with the banks' views, read +61 ps and more. The whole sign-off run begun on this layout was stopped once that was seen, after its slack, clocks, routing and structural checks had passed. qm_slice-25 carries the fix.

The project's clock report of this layout read stale parasitics from the views of qm_slice-23, because only ``make views-qm_slice`` writes them. The check now fails when its parasitics are older than the routed netlist.
