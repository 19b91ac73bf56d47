qm_bank_eco-01: the late change on the signed-off bank
======================================================

The late change reports a free of a cell that is already free (state 0 and not claimed) as event 6. The frozen bank already dropped such a free without an event, so the change is confined to the event register's next value: a valid update that is not a refill and reports no event is exactly such a free. Four cells were added to the routed bank by ``flow/scripts/eco_late_change.tcl``, beside the event logic east of the state macro, with every other cell locked:

::

    [INFO FLW-0922] eco_stale_idle at 97740 60750
    [INFO FLW-0922] eco_stale_free at 96984 59940
    [INFO FLW-0922] eco_stale_code1 at 97308 59940
    [INFO FLW-0922] eco_stale_code2 at 97092 59670
    [INFO DRT-0199]   Number of violations = 0.

The first sign-off run failed parasitics on the four new nets, which had been named like their driving cells, so that the names in the parasitics file meant both a cell and a net. The nets now end in ``_out``. The patched bench adds eleven frees of free cells to the dequeue-loop run and fails on the frozen design (BENCH FAIL, 16 errors, code 6 counted 0 where 1 or 2 were expected).

Whole sign-off run on the frozen RTL of commit 39006b9 with both patches: SIGNOFF PASS, 29 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen bank (qm_bank-11)
     - Bank with the late change
   * - setup slack at SS (ns)
     - +0.0469
     - +0.0466
   * - hold slack (ns)
     - +0.0113
     - +0.0113
   * - cells after synthesis
     - 20,150
     - 20,165
   * - placed cells
     - 25,687
     - 25,691
   * - cells added, removed, moved, resized
     -
     - 4, 0, 0, 0
   * - nets routed again
     -
     - 9
   * - static drop
     - 0.69%
     - 0.69%
   * - power on the sustained workload (mW)
     - 31.12
     - 31.12

``frozen`` (ports, pins, pin order, outline, placement, clock tree) and ``equiv`` against the patched RTL's synthesis and ``rtl`` against the patched RTL passed. The goal of at most 513 moved cells (2% of 25,687) is met with none.
