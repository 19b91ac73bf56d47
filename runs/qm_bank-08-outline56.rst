qm_bank-08: bank outline at 56% of the routed area
=================================================

The routed bank of run qm_bank-07 fills 65.2% of its core (5,187 um2 of cells, taps and register files in 7,953 um2), because the outline was sized at 56% of the synthesized area and the clock tree, hold repair and port buffers added about 1,000 um2. A core of 5,187 / 0.56 = 9,262 um2 (136.1 x 68.6 um, die 138.3 x 70.7 um) was tried, with the register files spread at the same equal gaps.

Detailed routing did not close on the larger outline:

::

    [WARNING DRT-9910] 333 violations are left after 7 rounds; this layout does not close.
    Error: detail_route.tcl, 79 Design has unrouted nets.

Every marker lay on the M4 pin column of one register file, at its west edge (x = 47.2 um), as shorts between its signal pins and the supply on M4 and as end-of-line and spacing markers. A second try with the register files stepped by a whole number of M5 strap pitches (27.0 um) moved the markers to two pin columns (x = 47.9 and 101.9 um, 204 markers) and left the other three clean, so the strap phase is not the cause.

The bank stays on the outline of qm_bank-07, which routes clean and signs off. Its utilization of 65.2% against 56% is listed as open, and the cause at the pin columns is not yet found.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um)
     - Router markers
   * - qm_bank-07, 56% of synthesized area
     - 125.9 x 63.2
     - 0
   * - 56% of routed area, equal gaps
     - 136.1 x 68.6
     - 333
   * - same, pitch of 27.0 um
     - 136.1 x 68.6
     - 204
