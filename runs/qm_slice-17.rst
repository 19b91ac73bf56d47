qm_slice-17: port buffers kept through repair, APB feed-through out of the shift mode
=====================================================================================

Run 17 repeats qm_slice-16 with two changes. Behind the tree, every buffer that is the only cell on a port's net is set dont_touch before repair, so that the repairs can no longer remove it (783 buffers). The shift mode's constraints take the APB paths from the inputs to apb_prdata, apb_pready and apb_pslverr out of timing, because the mode's port delays each take half of the period and the bus is idle while the chains shift.

The first attempt also caught the supply nets in that loop and so set all 54,067 buffers dont_touch. Repair after the tree then ended at +0.2 ps, and the run was stopped in detailed routing. The loop now takes only signal nets.

::

    tree slow: setup 34.2 ps, hold 31.7 ps
    tree fast: setup 252.3 ps, hold 15.0 ps
    [INFO GRT-9010] 1918 gcell edges exceed the adjusted capacity by 2073 tracks; all have free tracks.
    stage slow setup 32.1 tns 0.0 hold 22.0
    stage fast setup 266.4 tns 0.0 hold 5.7

Sign-off (without drc, lvs, power, ir and the function group) then passed slack in both modes at all three corners, and placement, grid, macros, parasitics and corners. The electrical check still failed: seven deq_valid inputs drive logic gates directly. They had lost their buffers already in placement (3_place.odb), before the tree, so dont_touch behind the tree could not keep them. The check was stopped before clocks, sdc, constrained, exceptions and routing had reported.

Flat timing of this layout first gave -11.0 ps at SS, from a bank's last scan register to scan_out[6]. The reference register of the port budgets was then a bank register, because flat, the mean clock arrival took in the banks' 29,344 registers as well. With the mean taken over the top's own registers, as sign-off takes it where the banks are macros, that path had +23.8 ps, and the run met setup by +23.8 ps and hold by +5.7 ps at FF. A trial with a setup margin of 40 ps (scratch, not kept) reached +25.8 ps flat at SS, with the worst path inside bank 7, so the margin was not taken.
