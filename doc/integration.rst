Integration of qm_slice
=======================

The slice sits between the packet writer, the egress crossbar and the chip's APB. It is delivered as a hard macro with its eight banks inside, with all signal pins on the west, east and north edges. Its die follows from the bank outline, four banks and three channels wide and two banks and a 110 um strip high, 583.686 x 259.740 um, as derived in the design specification, section Top area and outline. Its ports, registers and resets are specified in the interface specification, and its design and floorplan in the design specification.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Edge
     - Ports
     - Budget outside the slice
   * - packet writer, adjacent
     - west
     - ``alloc_*``, ``enq_*``
     - 500 ps of the ``clk`` period
   * - egress scheduler and readers, across the egress crossbar
     - east
     - ``deq_*``, ``free_*``
     - 680 ps of the ``clk`` period
   * - APB master
     - north, middle
     - ``apb_*``
     - 4 ns of the ``pclk`` period
   * - clocks, resets, test
     - north, middle
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - shift mode

Each budget holds for inputs and outputs alike and counts from the mean arrival of the slice's clock at its port registers. The chip's clock tree must therefore balance the neighbours' registers against that mean arrival, which the slice's Liberty view gives. Every lane output of the slice comes from a register, and every lane input is registered at the edge. The APB outputs are not registered, because ``ID`` and ``SCRATCH`` answer without wait states, and they rely on the 4 ns input and 4 ns output budgets together.

Traffic rules
-------------

The slice reaches its stated throughput and keeps its guarantees only while its neighbours keep these rules:

- The writer enqueues only cells that it took from an allocate lane and has not enqueued since, and gives each the number of copies that the readers will free.
- The writer completes one packet on a queue before it starts another packet on that queue. Lanes of one cycle are taken in lane order, and the cells of one cycle are accepted together by one common ``ready``.
- The scheduler spreads each egress port's traffic over its queues and keeps every queue within the per-queue rate. A queue gives at most two cells per eight cycles (0.25 a cycle), so six dequeues a cycle need at least 24 busy queues. An empty response is normal and carries no cell.
- The readers free each cell exactly once per copy, and never free a cell that is still in a queue.
- A stale free of a cell that is still claimed (in a bank's pool, in the slice's buffers or on an allocate lane) is dropped and counted as event 5. A stale free of a cell that the writer has taken again is taken as a valid free and corrupts the buffer, so the egress side must keep such frees out. A free of a cell that is already free is dropped, and with the late change it is counted as event 6.
- Both clocks run while either reset is low. ``pclk`` may stop while the APB bus is idle and both resets are high. ``rst_n`` and ``presetn`` are held low for at least the minimum lengths of the interface specification, section Resets, and may be applied alone or together, in either order.
- After ``rst_n`` rises, the neighbours wait for ``STATUS`` bit 0 or for the first cycle in which a ``ready`` or ``alloc_valid`` is high. A transfer in that cycle is accepted.

Clocks and power
----------------

``clk`` (800 MHz) and ``pclk`` (100 MHz) enter at the north edge, in the middle channel, and are asynchronous to each other. In scan shift both run at 100 MHz with ``scan_en`` and ``test_mode`` high. The APB bus must stay idle (``apb_psel`` low) while ``scan_en`` is high, because the shift mode leaves the paths from the APB inputs to the APB outputs untimed. The checker ``tests/shift_bus_rule.sv`` binds to ``qm_slice`` and fails a simulation that breaks this rule. The project's scan shift simulation of the routed slice includes it. The root of ``clk`` inside the slice is at the centre of its strip. The slice has no clock generation of its own.

The slice has one supply pair (``VDD`` and ``VSS``), on a grid of M8 and M9 that is fed from above. It needs bumps of each rail 50 um apart over its whole area. Its static IR drop is budgeted at 2.0% in its top grid and 1.0% inside each bank, which together make the chip's 3% per rail.

Hand-off
--------

``make handoff`` builds the views of both levels, ``qm_bank`` and ``qm_slice``, from a clean checkout and the installed tools:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - merged layout, the banks and macros included
   * - LEF
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - timing model at the SS, TT and FF corners for ``qm_bank``, and at SS and FF for ``qm_slice``
   * - netlist
     - final Verilog netlist
   * - SPEF
     - extracted parasitics, one set for the ASAP7 rules
   * - SDC
     - constraints of the modes ``func`` and ``shift``, with the port budgets

``make handoff`` also gives the late change: the changed bank's GDS, netlist, DEF, database, parasitics and views, the top's GDS merged over it, and the summaries of flat timing.

Bank port budgets
-----------------

Every bank input is registered at its pin and every bank output comes from a register, so the bank's configuration gives each port 0.8 ns of the 1.25 ns period outside the bank, counted from the mean clock arrival. Flat timing of the routed top with the eight routed banks, each with its own extracted parasitics (``make flat-timing``), meets setup and hold in both modes at SS and FF; the worst path across a bank edge in the functional mode at SS has 9 ps of slack (bank 7's last scan flop to ``scan_out[2]``), and the worst functional one 26 ps (a link write into bank 4).

The views are signed off with the sign-off command ``signoff``, which is the required sign-off tool for this block. Its configurations are ``signoff/qm_bank.toml`` and ``signoff/qm_slice.toml``. ``make signoff`` rebuilds every level and runs the command and the project's own checks. The late change is signed off with ``signoff/qm_bank_eco.toml`` and ``signoff/qm_slice_eco.toml``. The block is signed off when that run gives ``SIGNOFF PASS`` at every level.
