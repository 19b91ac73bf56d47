qm_bank-08: bank outline at 56% of the routed area
=================================================

The routed bank of run qm_bank-07 fills 65.2% of its core (5,187 um2 of cells, taps and register files in 7,953 um2), because the outline was sized at 56% of the synthesized area and the clock tree, hold repair and port buffers added about 1,000 um2. A core of 5,187 / 0.56 = 9,262 um2 (136.1 x 68.6 um, die 138.3 x 70.7 um) was tried, with the register files spread at the same equal gaps.

Detailed routing did not close on the larger outline:

::

    [WARNING DRT-9910] 333 violations are left after 7 rounds; this layout does not close.
    Error: detail_route.tcl, 79 Design has unrouted nets.

Every marker lay on the M4 pin column of one register file, at its west edge (x = 47.2 um), as shorts between its signal pins and the supply on M4 and as end-of-line and spacing markers. A second try with the register files stepped by a whole number of M5 strap pitches (27.0 um) moved the markers to two pin columns (x = 47.9 and 101.9 um, 204 markers) and left the other three clean, so the strap phase is not the cause.

The cause showed when a later run on the old outline moved every register file by one site (0.054 um), because the synthesized area had changed a little: the state memory's pin column then took 77 markers. The west edge of a register file, where its M4 pins lie, must stand on an M5 track (offset 0.012 um, pitch 0.048 um) as well as on the site grid. The macro placement now takes each position down to the next point of that common grid (0.432 um), and the rows within the macro halo absorb the rest. On that grid the outline at 56% of the routed area routes with no marker, and the routed bank fills 55.84% of its core (5,213.5 of 9,336.1 um2).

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
   * - same, register files on the common grid
     - 136.1 x 68.6
     - 0
