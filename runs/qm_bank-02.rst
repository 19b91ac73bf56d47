qm_bank-02 and qm_bank-03: barred cells in the repairs
======================================================

The placed bank of a later RTL held 3,780 cells that the platform bars (the ``xp`` sizes and the ``HB`` delay cells), among them 586 delay cells ``HB1xp67`` and ``HB2xp67``. Synthesis had used none of them.

The flow applies the barred cells only in its global placement and resizing stages. Its floorplan stage sizes gates for setup, and its post-placement stage repairs setup and hold, both without any cell limits, so they took the smallest cells freely.

The floorplan hook and a hook ahead of the post-placement repair now apply the same barred cells. The same netlist was placed both ways.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (qm_bank-02)
     - After (qm_bank-03)
   * - barred cells in the layout
     - 3,780
     - 0
   * - delay cells ``HB*``
     - 586
     - 0
   * - hold buffers inserted after placement
     - 38
     - 78
   * - worst setup slack at SS
     - +0.192 ns
     - +0.128 ns
   * - worst hold slack
     - +0.001 ns
     - +0.003 ns
   * - cells (without taps)
     - 18,732
     - 18,827
   * - cell area
     - 2,871.1 um2
     - 2,924.5 um2

The setup slack fell by 64 ps, since the larger cells load their drivers more, and the area rose by 1.9%. Both figures rest on placement estimates with ideal clocks and a typical-only register file view. Routing was not run, so the gain in routability is not measured.
