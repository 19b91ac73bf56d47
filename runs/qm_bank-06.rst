qm_bank-06: first clock tree and route
======================================

The bank at ``REQ_DEPTH`` 10 (20,155 cells after synthesis, die 128.034 x 65.340 um) went through the clock tree, global and detailed routing to a GDS for the first time. The tree is built from ``BUFx12`` cells, with clock wires estimated as M5 and the skew bound to 40 ps. The register files are taken off the clock while it is built and their clock pins are then joined to the leaf net of the nearest flop. Behind the tree the functional constraints are read again, so that the port budgets count from the mean clock arrival, and setup and hold are repaired at both corners.

The first tree repair asked for 35 ps of hold margin. Most scan paths have 20 to 35 ps at the fast corner, so hold repair reached its limit of 4,900 buffers (RSZ-0508, +7.9% area) and still left ends short of the margin. With 15 ps it inserted 2,716 buffers and met the margin.

::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 4900 buffers, because its limit is 4900.
    [INFO RSZ-0032] Inserted 2716 hold buffers.

The route closed with no router violations. Sign-off's timing checks passed slack and electrical, and failed the clock slew at the typical corner:

::

    fail slew/func/TT: 94.017 ps (at most 60), g_subbank[3].u_subbank.staged_slot[3]$_DFF_P_/CLK; 135 of 3663 pins over

Each register file has two clock pins of 25 fF, which more than doubled the load of the leaf buffer that drove them, so every flop on those five leaves saw a slow clock edge. The same leaves carried the worst hold path at the fast corner (8 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - worst setup slack (func, SS)
     - +0.051 ns
   * - worst hold slack (func, FF)
     - +0.008 ns
   * - clock skew
     - 41 ps
   * - largest clock slew at a register (TT)
     - 94 ps, limit 60
   * - router violations
     - 0
