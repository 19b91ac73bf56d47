qm_slice-14: top placed on the bank at 56%
==========================================

The bank's outline grew to 138.294 x 70.740 um when its core was fixed at 56% of its routed area (run qm_bank-08), so the top's die grew with it to 583.686 x 219.780 um: four banks and three channels a row, and a strip of 70.2 um. The top RTL is the second reworked version (61,866 cells after synthesis), with the rule that a list keeps its last loaded cell until nothing is left to fetch behind it.

::

    wns_ns 0.000
    worst_setup_slack_ns 0.027
    tns_ns 0.000
    hold_ns 0.016
    area_um2 12596.9
    cells 86313

Channels between the banks are 9.450 to 9.882 um, and 21.1% of the cells are LVT and none SLVT (own checks on the placed layout). Timing is at the slow corner with ideal clocks and estimated wires.
