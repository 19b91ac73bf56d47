qm_slice-15: clock tree on the 70 um strip, global route overflows
==================================================================

The placed top of qm_slice-14 got its clock tree with the banks' clock pins as sinks, whose latency the tree builder takes from the bank views (about 250 ps inside a bank at SS). The port budgets were read again behind the tree, and setup and hold were repaired at SS and FF. The tree and its repair met timing with ideal wires for the clock nets estimated on M5.

::

    clk: 12747 sinks, 1335 buffers, latency 322.2 - 599.6 ps (bank pins earliest)
    pclk: 89 sinks, 7 buffers, latency 188.5 - 189.7 ps
    tree slow: setup 24.3 ps, hold 30.7 ps
    tree fast: setup 282.4 ps, hold 15.0 ps

Global routing then failed (GRT-0116). The banks block M1 to M6 over their whole outline, so every horizontal wire runs in the strip, and its middle, where the queue table sits, could not carry the lane and bank buses that cross it.

::

    [WARNING GRT-1285] 6245 nets must cross the edge of the area from (330.6, 0.0) to (400.7, 219.8) um,
    but at these settings the router counts 5753 tracks across it, so the route can't finish.
    [INFO GRT-9011] Tightest area (322.6, 202.9) (324.9, 205.2) um: 314% of what detailed routing
    can fill; 11.0% of the die is above 100%.
    M2 43804, M4 42699, M6 45014 of 132856 overflowing tracks, nearly all horizontal, between x = 250 and 400 um

The strip was made 100 um high in qm_slice-16, which gives the crossing nets about 40% more horizontal tracks. Not run on this floorplan: detailed routing and sign-off.
