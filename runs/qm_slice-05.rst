qm_slice-05: cells beside the bank pin edges
============================================

The flow keeps cells off fixed macros by the macro halo, 10 um by default, which leaves a band of 10 um empty along each bank's pin edge and puts the cells of the strip into about 50 of its 72 um. Run 05 removed that halo (``MACRO_PLACE_HALO = 0 0``) and raised the target density from 0.55, which placement had raised to 0.61 on its own, to 0.65. The RTL was that of run 04.

The cells then spread over the whole strip, paths grew longer, and the repair after placement started from a far worse state. The final worst slack came out about the same, but three times the endpoints and nine times the total negative slack remained. The halo stays at 10 um and the density at 0.61.

.. list-table::
   :header-rows: 1

   * - Figure
     - qm_slice-04 (halo 10 um, density 0.61)
     - qm_slice-05 (no halo, density 0.65)
   * - worst setup slack at SS, before repair
     - -0.405 ns (2,734 endpoints)
     - -0.728 ns (7,026 endpoints)
   * - worst setup slack at SS, after repair
     - -0.054 ns
     - -0.052 ns
   * - total negative slack
     - -1.115 ns
     - -9.547 ns
   * - cell area without the banks
     - 17,317 um2
     - 18,116 um2
   * - global placement overflow
     - 0.0989
     - 0.0994

Both runs used the stand-in bank abstract, and neither was routed, so the effect of the empty band on routing the bank pins is not known yet.
