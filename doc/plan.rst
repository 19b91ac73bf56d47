Design of qm_slice
==================

The slice is the cell allocator and queue manager for one quarter of the shared buffer of the 25.6 Tb/s switch chip. It serves eight egress ports and is built in ASAP7 for 800 MHz. The cell data sits in the neighbouring buffer, and the slice handles only 14-bit cell pointers. Bits ``cell[13:11]`` select one of eight banks and ``cell[10:0]`` the cell within the bank. Each bank holds 2,048 of the 16,384 cells.

Each bank is a hardened partition (``qm_bank``, instances ``u_bank0`` to ``u_bank7``). It keeps the state and the next-cell links of its cells in five SRAM macros and refills a small pool of free cells. The top level (``qm_slice``) holds the queue table for 32 queues, the allocate, enqueue, dequeue and free lanes, the routing of requests to the banks and the APB register block. What is seen at the ports and registers is specified in the interface specification, which this document does not repeat.

Figures marked *estimate* are plan figures. They rest on cell counts before synthesis or on the typical-only SRAM view, and the runs replace them with measured figures.

Operation
---------

Allocate
~~~~~~~~

Each bank keeps a pool of free cells that it has claimed (state 1) and sends one of them a cycle to the top (``pool_valid``), each in one of 16 slots. The top buffers them per bank. Every allocate lane that has no cell on offer gets one from a different bank, and the lane-to-bank order rotates by one each cycle. The picker also skips the bank of the lane's previous cell, and consecutive cells of one packet never share a bank. An offered cell stays on its lane until the writer takes it. In the next cycle the top raises ``pool_taken`` for its slot, and the bank frees the slot.

Enqueue
~~~~~~~

A queue is kept as two linked lists that take alternate cells. Enqueue keeps a one-bit list select per queue, and dequeue keeps its own. The order of the queue is the alternation of its two lists. The link of a cell points to the next cell of the same list.

An enqueue appends the cell to the list named by the enqueue select and toggles it. When the list already has cells, the top writes the link of the old tail: the new cell, its end-of-packet flag and a parity bit over both. A multicast enqueue with ``n`` copies also sends a copy update that adds ``n - 1`` to the state of the cell.

Dequeue
~~~~~~~

For every list the queue table holds a head, a prefetched next head, the tail and a fetch pointer, and for every queue the length. A dequeue takes the head of the list named by the dequeue select, moves the next head up and toggles the select. The response follows at the fixed latency given in the interface specification, section Dequeue. ``deq_avail[q]`` is high when the list named by the dequeue select of queue ``q`` has a head loaded. When the selected list has no head loaded, the response is empty and the select stays. Two lanes that name one queue in one cycle take the heads of both lists, and a third is empty.

The fetch pointer is the last cell loaded into the head or next head of a list. It stays valid after that cell has been dequeued. A list reads the link of its fetch pointer when all of the following hold:

- The list has no next head loaded.
- The fetch pointer is not the tail.
- No fetch of the list is in flight.
- None of the list's link writes waits at the top.

The response loads the successor as the next head, or as the head when the list has none, and makes it the new fetch pointer. A parity error in the response sets the sticky bit 1 of ``STATUS``. The conditions are checked in every cycle, and a fetch that has to wait for a link write is issued as soon as the write leaves. When an enqueue appends to a list whose tail is its fetch pointer and which has no next head loaded, the cell is loaded at once and becomes the fetch pointer. No link write is sent then, because a list reads links only from its fetch pointer onward, and the old tail lies before it. This also covers a list whose cells have all been dequeued, whose old tail may already be free.

Free, recycle and refill
~~~~~~~~~~~~~~~~~~~~~~~~

A free takes one copy off the state of its cell. The state is the number of copies still to be freed, and 0 means free. When a free takes a state to 0 while the pool holds fewer than 8 cells, it writes 1 instead and pushes the cell straight into the pool (event 2). Otherwise the cell stays free in the macro (event 1).

A refill reads the next word with a free cell after the one last refilled (next fit), claims up to eight free cells of it in one masked write and pushes them into the pool. The pool holds 16 cells, and a refill starts only when the pool and the refills in flight leave room for eight. Next fit leaves a freed cell free for a full sweep of the bank before it is claimed again. A flop summary tree holds one bit per word that has a free cell, and a priority encoder finds the next such word after the last one refilled. The summary bit of a word is cleared while a refill of it is in flight.

Every write of the state memory is masked to the nibbles that it changes. The update queue has priority over refills. A refill goes first only when the pool holds fewer than four cells, and otherwise takes a cycle in which no update is waiting.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 48

   * - Unit
     - Level
     - Place
     - Function
   * - ``qm_alloc``
     - top
     - strip, west
     - per-bank free-cell buffers, picker, allocate lanes, ``pool_taken``
   * - ``qm_enqueue``
     - top
     - strip, west to centre
     - enqueue lanes, enqueue list select, link writes, copy updates
   * - ``qm_queue_table``
     - top
     - strip, centre
     - head, next head, tail and fetch pointer of both lists, length, for 32 queues
   * - ``qm_dequeue``
     - top
     - strip, east
     - dequeue lanes and responses, ``deq_avail``, fetch requests
   * - ``qm_free``
     - top
     - strip, east
     - free lanes, routed to the update staging of each bank
   * - ``qm_bank_router``
     - top
     - strip, in front of each bank
     - per-bank staging, nine credit counters a bank, link-read responses back to the queue table
   * - ``qm_apb``
     - top
     - strip, centre north
     - APB slave in the ``pclk`` domain, request and acknowledge handshake to the core
   * - ``qm_event_counters``
     - top
     - strip, centre
     - 56 counters of 32 bits (7 codes of 8 banks), ``STATUS``, ``QLEN``
   * - ``qm_bank_ingress``
     - bank
     - along the pin edge
     - pin registers, nine request queues of ``REQ_DEPTH`` entries, credit return
   * - ``qm_link_subbank`` (4)
     - bank
     - in front of its macro
     - link reads and writes of one sub-bank, in order per word
   * - ``qm_state``
     - bank
     - around the state macro
     - state read-modify-write with forwarding, claimed-cell check, event code
   * - ``qm_summary``
     - bank
     - beside the state macro
     - summary tree of words with a free cell, next-fit priority encoder
   * - ``qm_pool``
     - bank
     - beside the state macro
     - pool of 16 claimed cells, 16 slots, stream to the top
   * - wrappers
     - both
     - with their users
     - ``qm_ram_128x64``, ``qm_clock_gate``, ``qm_sync``, ``qm_reset_sync``

Memories
--------

Every macro is ``fakeregfile_128x64`` from the kit, a two-port memory of 128 words of 64 bits with a 64-bit write mask. It measures 8.36 x 33.6 um and has all signal pins on M4 along its left edge. It is reached only through the wrapper ``qm_ram_128x64``. The project uses its own simulation model of the macro, because the kit's model has the wrong ports.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros a bank
     - Word
     - Location of cell ``c``
   * - cell state
     - 1
     - 16 states of 4 bits
     - word ``c[10:4]``, nibble ``c[3:0]``
   * - next-cell link
     - 4 sub-banks
     - 4 links of 16 bits
     - sub-bank ``c[1:0]``, word ``c[10:4]``, slot ``c[3:2]``

A link entry is ``{parity, last, next[13:0]}``. A read of a word in the cycle in which the same word is written returns a corrupt word, in the macro and in its model. A link sub-bank therefore never issues a read and a write of one word in the same cycle, and the state pipeline replaces such a read by forwarding.

The kit gives the macro a Liberty view at the typical corner only (clock to read data 218 ps, setup and hold 50 ps). Sign-off derates such a view by 10%, and the plan takes 240 ps for the read and 55 ps for setup. Every figure that depends on the macro's timing or power is an estimate.

State pipeline
~~~~~~~~~~~~~~

The state memory takes one read-modify-write a cycle in three stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - read
     - the head of the update queue, or a refill, presents its word address to the read port
   * - modify
     - read data or forwarded word, nibble change, claimed-cell check, event code, new word and write mask
   * - write
     - masked write, summary bit from the new word, pool push

When one of the two operations ahead of it wrote or is writing the same word, the modify stage uses the newer of their words in place of the read data. This covers refill claims as well as frees and copy updates. It also covers the read that meets the write of its own word at one clock edge and returns a corrupt word. The read data passes only the forwarding select and the nibble logic before the stage register, and the stage has 1.25 - 0.04 - 0.24 = 0.97 ns, less setup, for it (*estimate*).

A free is checked against the claimed cells of the bank: the 16 cells of the pool, the 16 slots until ``pool_taken`` and the claims in the write stage. A free of a claimed cell is dropped and reported as event 5. A valid free never meets a claimed cell, because its cell must be taken, enqueued and dequeued before it can be freed, and its slot is released two cycles after it is taken.

Dequeue loop
------------

A list's next head is fetched by a link read that crosses the bank boundary twice. The loop is planned at 6 cycles without bank contention:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Place
   * - 0
     - request captured at the lane input register
     - strip, east
   * - 1
     - head popped, link read of the fetch pointer issued
     - strip, centre
   * - 2
     - link read registered at the bank pins
     - bank pin edge
   * - 3
     - queue bypass to the macro read address
     - bank
   * - 4
     - read data, slot select, bank output register
     - bank
   * - 5
     - response registered in the strip
     - strip
   * - 6
     - next head written in the queue table
     - strip, centre

The requirement is 10 cycles, which leaves 4 cycles for waits in the request queues. Closure keeps this loop at 6 cycles and adds pipeline stages elsewhere, because the per-queue rate depends on it. The bench measures it as ``deq_refetch_cycles``.

Credit loop
-----------

Every bank has nine request queues: a link read queue and a link write queue for each of its four sub-banks, and one update queue for frees and copy updates. Each queue holds ``REQ_DEPTH`` entries and can take up to eight a cycle. The top keeps one credit counter per queue, 72 in all, and sends a request only against a credit. The bank returns the credit as the entry leaves its queue.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Place
   * - 0
     - request sent from the staging, counter decremented
     - strip
   * - 1
     - request registered at the bank pins
     - bank pin edge
   * - 2
     - entry leaves its queue (bypass when empty), credit bit registered
     - bank
   * - 3
     - credit registered in the strip, counter incremented
     - strip
   * - 4
     - the credit is spent again
     - strip

A credit is therefore spent again at most 4 cycles after the request that used it was sent. Requests that wait for a credit are held in per-bank staging at the top, one buffer for each request type. Requests for one queue leave the staging in arrival order, and requests for different queues may pass each other.

``REQ_DEPTH`` is set in ``qm_pkg`` (planned 8, range 4 to 16). The sustained figure is measured at 4, 8 and 16.

Ordering rules
--------------

1. A link read returns the value of every link write to its cell that the top accepted before it or in the same cycle. In the bank, a read waits while a write to its word that arrived no later is still queued, and a read and a write of one word issue in different cycles, the write first.
2. Within a cycle, lanes are taken in lane order. Lane 0 enqueues or dequeues ahead of lane 1 on the same queue.
3. A copy update enters its bank's update staging no later than any free of the same cell can. Both use the same staging and the same update queue, which keep arrival order, and a free can come only after the dequeue response of the cell.
4. A cell in the pool, in a slot or on an allocate lane has state 1 and is in one place only.
5. A free of a claimed cell is dropped and reported as event 5. A free whose cell has state 0 and is not claimed is outside the protocol until the late change, which drops it and reports it on a spare code. A stale free of a cell that the writer has taken again cannot be told from a valid free, and the interface specification states this limit.

The design also keeps these rules:

- The enqueue, dequeue and free interfaces each have one common ``ready``. The cells of one cycle are accepted together or not at all. The writer completes one packet on a queue before it starts another on that queue, and cells of two packets never interleave in a queue.
- The fetch pointer of a list is its last loaded cell, not its head, and a list fetches only while none of its link writes waits at the top. A head dequeued before its successor's link write has left the top therefore cannot leave the list without a cell to fetch from.
- A bank tracks its claimed cells (the pool, and the 16 slots until ``pool_taken``) and drops a stale free of a claimed cell.
- Credits are counted per queue, nine a bank, to avoid overflowing a single sub-bank queue.
- Each reset synchronizer is followed by two plain register stages. The assertion of a reset as well as its release then reaches the logic on a clock edge and is timed.

Rules 1 and 3 and the state pipeline are model-checked in Murphi before their RTL is written (``make model``): a model of the link protocol and a cycle-by-cycle model of the state pipeline, each at the smallest size at which requests collide.

Sizes and margins
-----------------

Rates
~~~~~

At the sustained rate of six enqueues and six dequeues a cycle spread over eight banks, every bank sees 0.75 allocations, 0.75 link writes, 0.75 link reads and 0.75 frees a cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Item
     - Derivation
     - Figure
   * - per-queue rate
     - two lists, one link read in flight each, 2 cells per 6-cycle loop
     - 0.33 a cycle
   * - busy queues
     - 6 dequeues a cycle at 0.33 a queue
     - at least 18 of 32
   * - at the required loop
     - 2 cells per 10 cycles, which needs 30 of the 32 queues busy
     - 0.2 a cycle
   * - credit loop
     - 4 credits on a 4-cycle loop
     - 1 entry a cycle a queue
   * - update queue
     - 0.75 frees plus copy updates, against 1 entry a cycle from 4 credits, or from the state port less its refills
     - margin about 0.15 a cycle, less copy updates
   * - state port
     - 0.75 frees, plus refills of up to 8 cells (0.094), plus copy updates
     - about 0.85 of 1 operation a cycle
   * - link ports
     - 0.75 reads and 0.75 writes a cycle a bank, on 4 read and 4 write ports
     - 19% of each port
   * - pool stream
     - 0.75 cells a cycle a bank sustained, 1 at the peak of 8 a cycle
     - 1 cell a cycle a bank

The state port figure holds up to about 75% occupancy (*estimate*). There the next-fit front meets words whose cells have had a full sweep to be freed, and refills yield close to eight cells. Above it the yield falls, and the recycle path, which costs no state operation beyond the free itself, keeps the pool fed. Every multicast enqueue adds one copy update and its extra frees, so a workload rich in multicast lowers the margin of the update queue. The sustained run and the run near 90% occupancy measure both.

At 0.19 reads and 0.19 writes a cycle a sub-bank, a read and a write meet on one word in about 0.19 x 0.19 / 128 = 0.03% of cycles, and the one-cycle wait of rule 1 costs no measurable rate.

The request queues of a bank hold 191 bits for every unit of ``REQ_DEPTH``: four link read queues of 17 bits (cell and tag), four link write queues of 27 bits (cell and link) and one update queue of 15 bits (cell and op). That is 764 bits at depth 4, 1,528 at 8 and 3,056 at 16.

Each ``ready`` is registered, and the lanes are registered at the die edge, so two cycles of eight transfers can still arrive after ``ready`` was decided. An interface's ``ready`` therefore falls when any staging buffer that its requests feed has less room than the requests that can still reach it. That is 16 for link writes, which come from the enqueue lanes only, and 32 for updates, which come from the free lanes and as copy updates from the enqueue lanes. Link reads come only from the queue table, which issues at most eight fetches a cycle and holds a fetch back while the staging of its bank is full, so they never lower a ``ready``. The staging depth is set with the RTL, and the sustained run at ``REQ_DEPTH`` 4 shows whether it keeps ``ready`` high often enough.

Bank area and outline
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - cells at ``REQ_DEPTH`` 8
     - about 20,000 (*estimate*)
   * - cell area at 0.13 um² a cell
     - about 2,600 um² (*estimate*)
   * - macros, 5 x 8.36 x 33.6 um
     - 1,404 um²
   * - core at 56% utilization (cells and macros over core)
     - (2,600 + 1,404) / 0.56 = about 7,150 um²
   * - outline
     - about 120 x 60 um
   * - rows
     - 222 rows of 0.27 um (59.94 um), an even number
   * - signal pins on the long edge
     - 653, 0.18 um apart on average

The outline is fixed at RTL freeze from the cell area of the measured netlist at 56% utilization. The height stays an even number of rows to keep the rails of a mirrored copy in place, and the width takes the rest.

Top area and outline
~~~~~~~~~~~~~~~~~~~~

The top is about 520 x 200 um. Its width is four banks and three channels of at most 10 um (4 x 120 + 3 x 10 = 510 um) and a small margin at each end. Its height is two banks and the strip (2 x 60 + 70 = 190 um) and a margin.

The top has 16,000 to 25,000 cells (*estimate*), about 2,100 to 3,250 um², against the strip's 510 x 70 um. The strip is therefore set by wiring, not by cells. About 1,400 signals cross the middle of the strip: the enqueue lanes to the queue table, the link writes, link reads, copy updates and frees to the far half of the banks, the link responses of the near half, the pool streams and the event codes (*estimate*). In 70 um there are about 1,460 horizontal tracks on M4 and 1,090 on M6, so these signals take about 55% of them. Global route sets the final width of the strip.

IR drop
~~~~~~~

The limit of 3% static drop per rail is shared between the levels, because their drops add: 1.0% inside a bank, from its M6 supply pins to its cells, and 2.0% in the top grid, from the bumps to the bank pins and the top's cells. At the nominal 0.7 V that is 7 mV and 14 mV. The macros alone draw 6.0 mW a bank (5 x 1.2 mW at full activity), about 8.6 mA at 0.7 V, and 48 mW for the slice.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to regular and low threshold cells, and timing repair may use SLVT cells. SLVT cells are at most 35% of the cells of each level, and the flow reports the share after every repair.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget outside, inputs and outputs
     - Left inside
   * - ``alloc_*``, ``enq_*``
     - west
     - 500 ps
     - 1.25 - 0.50 - 0.04 = 0.71 ns
   * - ``deq_*``, ``free_*``
     - east
     - 680 ps
     - 1.25 - 0.68 - 0.04 = 0.53 ns
   * - ``apb_*``
     - north
     - 4 ns of the ``pclk`` period
     - 10 - 4 - 0.04 = 5.96 ns

Every lane input is registered at the edge and every lane output comes from a register, because an input and an output budget together exceed the period on the east lanes (1.36 ns). Budgets count from the mean clock arrival at the port registers, and the insertion delay of the clock tree cancels. The lane registers at both ends of the strip must lie within the port-skew bound of that mean, and they hang on matched branches of the tree.

The bank's port budgets are set at RTL freeze and proved with flat timing and extracted parasitics across both levels. Both sides of every bank port are registered next to the pins. The plan gives 750 ps to the top's side and leaves 460 ps inside the bank after uncertainty (*estimate*).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk``
     - port ``clk``
     - 1.25 ns
     - 10 ns
   * - ``pclk``
     - port ``pclk``, asynchronous to ``clk``
     - 10 ns
     - 10 ns

The modes are ``func`` and ``shift``. Setup uncertainty is 40 ps and hold uncertainty 10 ps. Both clocks enter at the north edge. The root of ``clk`` is at the centre of the strip, and each bank's clock pin is at the middle of its pin edge. The branches to the eight bank pins and to the lane registers at the west and east ends of the strip are matched.

Clock gates are instances of ``qm_clock_gate``, with ``scan_en`` as their test enable. The only crossing between the clocks is the APB request and acknowledge handshake through ``qm_sync``. Its data is held stable while a request is raised, and every path of the crossing has a bounded delay with a written reason in the constraints.

Resets
------

``rst_n`` and ``presetn`` assert asynchronously. Each passes a ``qm_reset_sync`` in its own domain, which releases it synchronously, and then two plain register stages. Assertion as well as release reaches the logic on a clock edge. All other registers have a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The banks take the core reset as a registered synchronous input. ``test_mode`` bypasses the synchronizers and the two stages, so that the reset ports reach the logic directly in test.

After the core reset each bank clears its state macro, one word a cycle for 128 cycles, and raises ``bank_ready``. No port accepts a transfer until every bank is ready. The minimum lengths of both resets, their effects alone and together, and the APB handshake across a reset are given in the interface specification, section Resets. In mode ``func`` the two minimum lengths of ``rst_n`` are the same 40 ns.

Scan
----

Every register except the reset synchronizers is on a scan chain, and no chain mixes clocks. Chains shift at 10 ns.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Path
   * - 0 to 7
     - ``clk``
     - ``scan_in[i]``, top segment ``i``, chain ``i`` of banks 0 to 7, ``scan_out[i]``
   * - 8
     - ``pclk``
     - ``scan_in[8]``, APB registers, ``scan_out[8]``

Scan flops replace plain flops after the floorplan, and the chains are stitched by location after a first global placement.

Floorplan
---------

Bank
~~~~

The bank is a rectangle of about 120 x 60 um with all pins on one long edge, the edge that faces the strip. The five macros stand in a row along the opposite edge, pins facing west, in the order link sub-bank 0, sub-bank 1, state, sub-bank 2, sub-bank 3. Each has about 15 um of rows on its west side, which take its pin access and, for a link macro, its queues. The gaps are wider than 14 um because the flow places no tap cells in shorter rows beside a macro.

The state pipeline, the summary tree and the pool sit around the state macro in the middle. Beside them is a region with free sites and spare cells for the late change, which must displace under 2% of the bank's cells. The pin registers and the request queues run along the pin edge.

The 653 signal pins are on M5 along the pin edge, grouped by bus, with the clock pin at the middle. Routing uses M1 to M6, with supply straps on M5 and M6 and supply pins on M6.

Top
~~~

The top places the banks in two rows of four around the central strip. Banks 0 to 3 form the upper row from west to east. Banks 4 to 7 form the lower row from west to east, each below its upper counterpart and mirrored about the horizontal axis, so that every bank's pins face the strip. The channels between banks are at most 10 um wide and hold only buffers.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - strip, west end
     - allocate and enqueue lanes, picker, per-bank free-cell buffers
   * - strip, centre
     - queue table, event counters, APB block
   * - strip, east end
     - dequeue and free lanes
   * - strip, in front of each bank
     - staging, credit counters and pin-side registers for that bank
   * - middle channel, from the north edge
     - APB, ``clk``, ``pclk``, resets and test ports

Signals route on M1 to M7, and M8 and M9 carry only supply. Over each bank the top places M7 straps that join the bank's M6 supply pins to the M8 grid, because M6 and M8 run in the same direction. The grid is fed from bumps 50 um apart on each rail, about 40 a rail over the slice (*estimate*).

Verification figures
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run
   * - ``FIGURE enq_per_cycle``
     - at least 6
     - sustained workload, at ``REQ_DEPTH`` 4, 8 and 16
   * - ``FIGURE deq_per_cycle``
     - at least 6
     - sustained workload, at ``REQ_DEPTH`` 4, 8 and 16
   * - ``FIGURE deq_refetch_cycles``
     - at most 10, planned 6
     - one long queue drained alone

The sign-off configurations are ``qm_bank`` and ``qm_slice``, and ``qm_bank_eco`` and ``qm_slice_eco`` for the late change.
