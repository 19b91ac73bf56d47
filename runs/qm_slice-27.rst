qm_slice-27: slew on the scan_en tree, and a whole sign-off of the top
======================================================================

The electrical check of qm_slice-25 failed on 41 pins of one net, ``net1843``, at 0.3457 ns against 0.32 ns at SS, in both modes. A session of the router with the same netlist, the slow SPEF and the functional constraints read a slew of 0 ps at the driver ``rebuffer1843/Y`` and 20.9 ps at its loads, while OpenSTA read 353 ps on the same pins. Without the case analysis on ``scan_en`` and ``test_mode``, the router read 353.3 ps as well. The router computes no slew on a net that case analysis holds, so neither its repairs nor its reports saw the ``scan_en`` tree. The driver was a BUFx5 after placement, and timing repair after global routing sized it down to BUFx2, with nothing to stop it, because the net carries no timed path in the functional mode.

The same session listed twelve buffers of the tree above 250 ps, all BUFx2 left by that repair:

::

    rebuffer1843 BUFx2_ASAP7_75t_R 353.3
    rebuffer943  BUFx2_ASAP7_75t_R 310.5
    rebuffer1280 BUFx2_ASAP7_75t_R 291.7
    rebuffer1336 BUFx2_ASAP7_75t_R 289.9
    ... 8 more from 254.5 to 281.5

Two fixes were tried in the hook after global routing (``flow/scripts/top_grt_post.tcl``). A full ``repair_design`` with a 10% slew and capacitance margin, with the case analysis still in place, inserted 1,956 buffers and resized 1,581 cells elsewhere, and worst setup at global route fell from -60.8 ps to -217.7 ps against the tightened scan outputs. It did not reach the tree and was dropped before detailed routing. The kept fix releases the two inputs from case analysis for the moment of the step, and gives every buffer whose slew at global route exceeds 288 ps (10% under the limit) the next stronger size until it is clear:

::

    [INFO FLW-0985] rebuffer1280: BUFx2 to BUFx3_ASAP7_75t_R, 293.5 to 199.2 ps
    [INFO FLW-0985] rebuffer1336: BUFx2 to BUFx3_ASAP7_75t_R, 292.3 to 198.7 ps
    [INFO FLW-0985] rebuffer1843: BUFx2 to BUFx3_ASAP7_75t_R, 359.1 to 243.6 ps
    [INFO FLW-0985] rebuffer943: BUFx2 to BUFx3_ASAP7_75t_R, 309.4 to 210.1 ps
    [INFO FLW-0986] 4 buffers resized for slew
    after slew repair slow: setup -60.2 ps, hold 38.3 ps

Global route estimated 359.1 ps where extraction gave 353.3 ps, so the margin is on the safe side. The layout was built first in a scratch folder and then by ``make layout-qm_slice`` in the working build at commit 63f2133, with byte-identical DEF and netlist.

The whole sign-off run on this layout (``signoff run signoff/qm_slice.toml -j 8 --record``) ends SIGNOFF OPEN, with 28 checks passed and only the size check open, which stands in ``signoff/pending``:

::

    PASS  electrical   slew/func/SS: 0 pins over; worst rebuffer2094/A 0.2735 ns (at most 0.32)
                       slew/shift/SS: 0 pins over; worst rebuffer2094/A 0.2735 ns (at most 0.32)
    PASS  slack        setup/func/SS 0.022577 ns, u_queue_table.loaded[54] to u_queue_table.fetching[27]
                       output_setup/func/SS 0.084374 ns, u_bank7/scan_out[2] to scan_out[2]
    PASS  ir           drop/VDD 1.433 % (at most 2), drop/VSS 1.166 %
    PASS  drc          3 of 3 items passed, 6905 s
    PASS  mutants      all 96.667 % (29 of 30), control 80 % (16 of 20)
    OPEN  size         63014 cells (at most 48000), buffers and ties aside; 32000 planned
    SIGNOFF OPEN qm_slice (not signed off): 28 passed; open: size

The mutant check passed its bars with five survivors (draws 14, 92, 105, 107 and 111), which still need tests of their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_slice-25
     - qm_slice-27
   * - slew at SS, worst (ns, at most 0.32)
     - 0.3457 (41 pins over)
     - 0.2735 (none over)
   * - setup slack, func at SS (ns)
     - +0.020
     - +0.023
   * - hold slack (ns)
     - +0.011
     - +0.011
   * - flat timing, func at SS: setup / hold (ps)
     - +6.3 / +22.0
     - +8.4 / +22.1
   * - flat timing, func at FF: setup / hold (ps)
     - +269.1 / +12.7
     - +269.8 / +11.7
   * - flat timing, shift at SS / FF: setup (ps)
     - +648.1 / +956.5
     - +641.7 / +952.1
   * - drop VDD / VSS
     - 1.43% / 1.17%
     - 1.43% / 1.17%

The project's own checks (``make checks-qm_slice`` after ``make views-qm_slice``) passed on this layout: 9 chains and 42,160 flops shifted with the APB bus idle in all 5,462 shift cycles, 42 control outputs known in all 400 cycles after reset, SLVT 0.0% of 125,737 cells, every channel 9.45 um, ``clk`` insertion 587.1 ps mean at SS with the port registers within 26.3 ps of the mean. The seven failing cases of ``make check-cases`` failed as they must. The flat-timing summaries in ``runs/flat/`` are those of this layout.
