Design of qm_slice
==================

The slice is the cell allocator and queue manager for one quarter of the shared buffer of the 25.6 Tb/s switch chip. It serves eight egress ports and is built in ASAP7 for 800 MHz. The cell data sits in the neighbouring buffer, and the slice handles only 14-bit cell pointers. Bits ``cell[13:11]`` select one of eight banks and ``cell[10:0]`` the cell within the bank. Each bank holds 2,048 of the 16,384 cells.

Each bank is a hardened partition (``qm_bank``, instances ``u_bank0`` to ``u_bank7``). It keeps the state and the next-cell links of its cells in five SRAM macros and refills a small pool of free cells. The top level (``qm_slice``) holds the queue table for 32 queues, the allocate, enqueue, dequeue and free lanes, the routing of requests to the banks and the APB register block. What is seen at the ports and registers is specified in the interface specification, which this document does not repeat.

Figures marked *estimate* are plan figures. They rest on cell counts before synthesis or on the typical-only SRAM view, and the runs replace them with measured figures.

Operation
---------

Allocate
~~~~~~~~

Each bank keeps a pool of free cells that it has claimed (state 1) and sends one of them a cycle to the top (``pool_valid``), each in one of 16 slots. The top keeps every cell it receives at its bank and slot number until a lane takes it. Lane ``i`` draws from bank ``(i + r) mod 8``, where the rotation ``r`` advances by one each cycle, so the lanes of one cycle draw from different banks. A lane loads from that bank whatever the bank of its previous cell, so the free cells of a single bank still reach every lane. An offered cell stays on its lane until the writer takes it, and the lane can load its next cell at the end of the cycle in which it is taken. ``pool_taken`` for the slot is registered once at the lane and once on the way to the bank, so it reaches the bank two cycles after the take.

Enqueue
~~~~~~~

A queue is kept as two linked lists that take alternate cells. Enqueue keeps a one-bit list select per queue, and dequeue keeps its own. The order of the queue is the alternation of its two lists. The link of a cell points to the next cell of the same list.

The enqueue lanes are registered at the west edge and then held in a batch register for as many queue table cycles as the batch needs. The lanes of one queue are taken two a table cycle, one on each list, so a list gains at most one cell a cycle. A cycle of lanes with ``k`` cells on one queue therefore takes ``k / 2`` table cycles, rounded up, and ``enq_ready`` is low while a waiting cycle of lanes could not leave the west register in time.

An enqueue appends the cell to its list and toggles the select. When the list already has cells, the top writes the link of the old tail: the new cell, its end-of-packet flag and a parity bit over both. An enqueue with ``n`` copies, ``n`` above 1, also sends a copy update that adds ``n - 1`` to the state of the cell. The link write and the copy update of a lane enter that lane's queue at the top together, as one entry.

Dequeue
~~~~~~~

For every list the queue table holds a head, a next head, a third loaded cell, the tail, a count of loaded cells (0 to 3), a fetch-in-flight flag and a caught-up flag, and for every queue the length. It holds no count of a list's cells. The last loaded cell of a list is its fetch pointer. While the next head is empty the head register keeps that cell, also after it has been dequeued, so the fetch pointer needs no register of its own. The caught-up flag is set when the fetch pointer is the tail, and a list has cells to fetch exactly when the flag is clear.

A dequeue takes the head of the list named by the dequeue select, moves the next head and the third cell up and toggles the select. The response follows at the fixed latency given in the interface specification, section Dequeue. A list gives its head when it has two or three cells loaded, or one cell loaded and is caught up. A list whose only loaded cell is its fetch pointer, and which has cells to fetch, keeps that cell until the link read of that cell has returned, as the protocol models require (Link protocol, rule 5). ``deq_avail[q]`` is high when the list named by the dequeue select of queue ``q`` can give its head, except in the cycle in which the table takes a request on ``q``, whose claim reaches the list only at the end of that cycle. When it cannot, the response is empty and the select stays. Two lanes that name one queue in one cycle take the heads of both lists, and a third is empty.

A list reads the link of its fetch pointer when all of the following hold:

- The list has fewer than three cells loaded.
- The list is not caught up.
- No fetch of the list is in flight.
- No link write to the sub-bank of the fetch pointer stays in a lane queue at the top after this cycle's grants.
- The sub-bank has fewer than four link reads outstanding, and no lower fetch group reads it in the same cycle.

The 64 lists form eight fetch groups of eight, list ``l`` in group ``l mod 8``. Each group issues at most one fetch a cycle, on link read slot ``g`` of the bank, and a pointer that advances each cycle rotates the priority among its members. The top holds up to four responses a sub-bank in arrival order and offers the oldest of every sub-bank to its fetch group in every cycle. Each group takes one response a cycle, first by bank and then by sub-bank, each from a position that a counter advances by one every cycle over the 32 sub-banks, so an offer waits at most 32 cycles for its group. The read counts as delivered once its group takes it. The response loads the successor behind the cells that the list has loaded and makes it the fetch pointer. The list is caught up again when the successor is the tail. A parity error in a response sets the sticky bit 1 of ``STATUS``. The conditions are checked in every cycle, and a fetch that waits for a link write is issued as soon as the write has left its lane queue.

When an enqueue reaches a list that is caught up and has fewer than three cells loaded, the cell is loaded at once and the list stays caught up. No link write is sent then, because a list reads links only from its fetch pointer onward, and the old tail lies before it. This also covers a list whose cells have all been dequeued, whose old tail may already be free.

Free, recycle and refill
~~~~~~~~~~~~~~~~~~~~~~~~

A free takes one copy off the state of its cell. The state is the number of copies still to be freed, and 0 means free. When a free takes a state to 0 while the pool holds fewer than 16 cells and has two entries free, it writes 1 instead and pushes the cell straight into the pool (event 2). Otherwise the cell stays free in the macro (event 1).

The pool holds up to eight entries, each a state word number with a mask of its claimed cells, and up to 32 cells in all. A refill or a recycle pushes one entry, and the pool streams the lowest cell of its oldest entry into the lowest free slot. One entry is kept spare for a refill, which is why a recycle needs two free entries.

A refill reads the next word with a free cell after the one last refilled (next fit), claims the lowest eight free cells of it, or all when it has fewer, in one masked write and pushes them into the pool. Only one refill is in the state pipeline at a time, and it starts only while the pool holds at most 24 cells and has an entry free. Next fit leaves a freed cell free for a full sweep of the bank before it is claimed again. A flop summary holds one bit per word that has a free cell. A two-stage encoder, over groups of eight words, finds the next such word after the last one refilled and wraps to the lowest. The summary bit of a word is cleared when a refill of the word is issued, and set again from the word that the refill writes. Only an operation in the modify stage writes a summary bit. An idle stage still holds the entry that the update queue shows at its head, and once the queue has been full and drained that is an old entry of any word, so the stage must write nothing then.

Every write of the state memory is masked to the nibbles that it changes. The update queue has priority over refills. A refill goes first only when the pool holds fewer than 16 cells, and otherwise takes a cycle in which no update is waiting.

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
     - free cells of each bank at their slot numbers, rotating lane-to-bank picker, allocate lanes, ``pool_taken``
   * - ``qm_enqueue``
     - top
     - strip, west to centre
     - enqueue lane registers, batch register, lane order on one queue, ``enq_ready``
   * - ``qm_queue_table``
     - top
     - strip, centre
     - head, next head, third cell, tail, loaded count and caught-up flag of 64 lists, list selects, length of 32 queues, link writes and copy updates, fetch groups
   * - ``qm_dequeue``
     - top
     - strip, east
     - dequeue lane registers, responses, ``deq_avail``
   * - ``qm_free``
     - top
     - strip, east
     - free lane registers, ``free_ready``
   * - ``qm_bank_router``
     - top
     - strip, in front of each bank
     - lane queues of four entries for link writes with copy updates and for frees, free staging of 16 frees a bank, bank slots, 40 credit counters, fetch grants, link-read responses by fetch group
   * - ``qm_apb``
     - top
     - strip, centre north
     - APB slave in the ``pclk`` domain, ``ID`` and ``SCRATCH``, request and acknowledge handshake to the core
   * - ``qm_core_regs``
     - top
     - strip, centre
     - ``clk`` side of the handshake, ``STATUS``, ``CONTROL``, read of counters and lengths
   * - ``qm_event_counters``
     - top
     - strip, centre
     - 56 counters of 32 bits (7 codes of 8 banks)
   * - ``qm_bank_ingress``
     - bank
     - along the pin edge
     - pin registers, nine request queues of ``REQ_DEPTH`` entries
   * - ``qm_link_subbank`` (4)
     - bank
     - in front of its macro
     - link reads and writes of one sub-bank, in order per word, write stage, response register, credits
   * - ``qm_state``
     - bank
     - around the state macro
     - state read-modify-write in four stages with forwarding, state clear, event code, update credit
   * - ``qm_summary``
     - bank
     - beside the state macro
     - one bit a word with a free cell, next-fit encoder in two stages
   * - ``qm_pool``
     - bank
     - beside the state macro
     - eight entries of claimed words (up to 32 cells), 16 slots, stream to the top, claimed-cell check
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

The state memory takes one read-modify-write a cycle in four stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - issue
     - a refill or the head of the update queue is chosen, its word is compared with the three operations ahead, and its address goes to the read port unless it matched
   * - read
     - read data from the macro into the read register
   * - modify
     - read data or forwarded word, nibble change, claim of up to eight cells, claimed-cell check, event code, new word and write mask, summary bit
   * - write
     - masked write, pool push, event code and update credit at the pins

An operation whose word matches one in the read, modify or write stage skips its macro read. In the modify stage it takes the newest of those words in place of the read data: the word of the write stage, the word written at the end of the previous cycle, or the word written the cycle before that. The last two are held in two history registers. Whole words are forwarded, refill claims included, and an operation that changes nothing still forwards its word. This also covers the read that would meet the write of its own word at one clock edge and return a corrupt word. The read data is registered as it leaves the macro, so the read stage holds only the macro's 0.24 ns and the register's setup (*estimate*), and the forwarding select and nibble logic have the whole modify stage.

A free is checked in the modify stage against the claimed cells of the bank: the pool entries, the 16 slots and the claims being pushed from the write stage. A free of a claimed cell is dropped and reported as event 5. A free of a cell at state 0 that is not claimed changes nothing and reports no event. A slot is released in the bank the cycle after ``pool_taken`` is registered at its pins. A valid free never meets a claimed cell, because its cell must have been taken before it is freed, also where it is returned in the cycle of its take, and the slot is released at the bank before the free reaches the claimed-cell check.

After reset the state pipeline clears the macro one word a cycle for 128 cycles and then raises ``bank_ready``.

Dequeue loop
------------

A list's next head is fetched by a link read that crosses the bank boundary twice. Without bank contention a list's fetch is granted again 8 cycles after the previous one:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Place
   * - 0
     - fetch granted, link read request register loaded
     - strip, in front of the bank
   * - 1
     - link read registered at the bank pins
     - bank pin edge
   * - 2
     - queue entry written from the pin register
     - bank
   * - 3
     - macro read issued from the queue entry
     - bank, in front of its macro
   * - 4
     - read data, slot select, response register
     - bank
   * - 5
     - response registered at the top
     - strip, in front of the bank
   * - 6
     - response taken by its fetch group and registered on the way to the queue table
     - strip
   * - 7
     - response delivered, successor loaded as the new fetch pointer
     - strip, centre
   * - 8
     - next fetch of the list granted
     - strip, in front of the bank

A list that has cells to fetch and fewer than three loaded therefore loads a cell every 8 cycles, and it fetches ahead of its dequeues rather than after them. When one long queue is drained alone with a request in every cycle, a list gives its cells 8 cycles apart, against the required 10. The plan was 6 cycles. The bank writes a link read into its queue entry and issues it from there, with no bypass of an empty queue, which adds one, and the response is registered between its fetch group's choice and the queue table, because the strip is too wide to cross in the cycle of the choice, which adds another. The bench measures the interval as ``deq_refetch_cycles``.

Credit loop
-----------

Every bank has nine request queues: a link read queue and a link write queue for each of its four sub-banks, and one update queue for frees and copy updates. Each queue holds ``REQ_DEPTH`` entries and can take up to eight a cycle. The top keeps a credit counter for each link write queue and each update queue, 40 in all, and sends a link write or an update only against a credit. The bank returns the credit as the entry leaves its queue.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Place
   * - 0
     - request granted in lane order against the counter, counter decremented, request register loaded
     - strip, in front of the bank
   * - 1
     - request registered at the bank pins
     - bank pin edge
   * - 2
     - queue entry written from the pin register
     - bank
   * - 3
     - entry leaves its queue, credit bit registered
     - bank
   * - 4
     - credit at the bank pins, spent again in the same cycle, counter incremented by the credits left over
     - strip

A credit is therefore spent again 4 cycles after the request that used it was granted, so ``REQ_DEPTH`` 4 carries one entry a cycle a queue. The returned bit comes late from the bank pins, so it only selects between two comparisons that are formed from the counter. The check that holds a fetch behind a waiting link write leaves a credit returned in the same cycle out, and the fetch then waits one cycle more. Link reads take no credit. The top lets a sub-bank have at most four link reads outstanding, from the grant until the response is delivered to the queue table, which is no more than the smallest ``REQ_DEPTH``, so ``credit_lrd`` is not used at the top. The four responses of a sub-bank are held at the top until their fetch groups take them.

Requests that wait for a credit stay at the top. Every enqueue lane has a queue of four entries, each holding the link write and the copy update of one enqueue. Link write slot ``i`` carries the link write at the head of enqueue lane ``i``, and update slot ``i`` the copy update at the head of enqueue lane ``i``. Within a request queue, grants go in lane order as far as the credits reach. An entry leaves its lane queue once its link write and its copy update have both been granted. Requests of one lane leave in arrival order, and requests of different lanes may pass each other.

Frees are staged by bank, because the readers may free cells in any bank order. Every free lane has a queue of four frees, and its head moves on into the free staging of its bank, a queue of 16 frees. A staging queue takes up to four lane heads a cycle, in lane order, as far as its room at the start of the cycle reaches. A lane therefore waits only while the staging of its head's bank is full, and the frees behind that head wait with it. Update slot ``i`` carries the head of the staging of bank ``i`` when the slot has no copy update, no copy update of bank ``i`` waits in an enqueue lane queue, and the bank has a credit. Each bank thus takes at most one free a cycle, which is what its state port can apply.

``REQ_DEPTH`` is set in ``qm_pkg`` (planned 8, range 4 to 16). The implementation uses 10, the depth whose bank synthesis comes nearest the planned 20,000 cells (16,661 at 8, 20,160 at 10 and 22,680 at 11, run qm_bank-05 in ``runs/``). The sustained figures are measured at 4, 10 and 16 by ``make sweep``, and the top's design and bench checks run at 4 and 16 as well (``make function-depth4`` and ``function-depth16``). At 4 the four credits of an update queue carry one entry a cycle, so the state port, not the credits, limits the frees of a bank.

Ordering rules
--------------

1. A link read returns the value of every link write to its cell that the top sent before it or in the same cycle. In the bank, a read waits while any write of its word is queued or in the write stage, and a read and a write of one word issue in different cycles, the write first. A read can therefore also return a write that arrived after it, and rule 5 of the protocol models keeps such a write from occurring.
2. Within a cycle, lanes are taken in lane order. Lane 0 enqueues or dequeues ahead of lane 1 on the same queue.
3. A copy update reaches its bank's update queue ahead of every free of the same cell. A free waits in the staging of its bank while any copy update of that bank waits in an enqueue lane queue, and the copy update enters its lane queue in the cycle in which its cell is enqueued, before the cell can be dequeued.
4. A cell in the pool, in a slot or on an allocate lane has state 1 and is in one place only.
5. A free of a claimed cell is dropped and reported as event 5. A free whose cell has state 0 and is not claimed changes nothing and reports no event until the late change, which drops it and reports it as event 6. A stale free of a cell that the writer has taken again cannot be told from a valid free, and the interface specification states this limit.

The design also keeps these rules:

- The enqueue, dequeue and free interfaces each have one common ``ready``, driven from one register a lane with equal values. The cells of one cycle are accepted together or not at all. The writer completes one packet on a queue before it starts another on that queue, and cells of two packets never interleave in a queue.
- The fetch pointer of a list is its last loaded cell, not its head. A head dequeued before its successor's link write has left the top therefore cannot leave the list without a cell to fetch from.
- A list fetches only while no link write to the sub-bank of its fetch pointer stays in a lane queue after the cycle's grants, which covers every link write of its own (design review, R6). A write granted in the cycle of the fetch reaches the bank with the read, and the bank orders the read behind it (Ordering rules, rule 1).
- A list whose only loaded cell is its fetch pointer, and which has cells to fetch, keeps that cell until the link read of that cell has returned (protocol models, Link protocol, rule 5).
- A bank tracks its claimed cells (the pool entries, and the 16 slots until ``pool_taken``) and drops a stale free of a claimed cell.
- Credits are counted per link write queue and per update queue, and link reads are bounded per sub-bank, to avoid overflowing a single sub-bank queue.
- Each reset synchronizer is followed by two plain register stages. The assertion of a reset as well as its release then reaches the logic on a clock edge and is timed.

Rules 1 and 3 and the state pipeline are model-checked in Murphi (``make model``): a model of the link protocol and a cycle-by-cycle model of the state pipeline, each at the smallest size at which requests collide. The protocol models document gives their results and the rules they fixed.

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
     - two lists, one link read in flight each, 2 cells per 8-cycle fetch round trip
     - 0.25 a cycle
   * - busy queues
     - 6 dequeues a cycle at 0.25 a queue
     - at least 24 of 32
   * - at the required loop
     - 2 cells per 10 cycles, which needs 30 of the 32 queues busy
     - 0.2 a cycle
   * - credit loop
     - ``REQ_DEPTH`` credits on a 4-cycle loop, 10 as built and 4 at the smallest depth
     - 2.5 entries a cycle a queue, 1 at depth 4
   * - update queue
     - 0.75 frees plus copy updates, against the state port less its refills, at every depth
     - margin about 0.15 a cycle, less copy updates
   * - free staging
     - six frees a cycle in random bank order bring a bank three or more in about 3% of cycles, against one taken a cycle
     - 16 frees a bank, four in and one out a cycle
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

The per-queue rate is below the 0.33 a cycle that a 6-cycle loop would give, and a queue driven above 0.25 cells a cycle falls behind, as the interface specification, section Dequeue, states. The sustained workload of the bench spreads its dequeues over all 32 queues, about 0.2 a queue on average at 6.5 a cycle.

At 0.19 reads and 0.19 writes a cycle a sub-bank, a read and a write meet on one word in about 0.19 x 0.19 / 128 = 0.03% of cycles, and the wait of rule 1 costs no measurable rate.

The request queues of a bank hold 175 bits for every unit of ``REQ_DEPTH``: four link read queues of 15 bits (word, slot and tag), four link write queues of 25 bits (word, slot and link) and one update queue of 15 bits (cell and op). The sub-bank bits of a cell select the queue and are not stored. That is 700 bits at depth 4, 1,750 at 10 and 2,800 at 16.

Each ``ready`` is registered, and the lanes are registered at the die edge, so two more cycles of lanes can still arrive after ``ready`` was decided. ``free_ready`` falls when any free lane queue has less room than its frees, the one in its lane register and two more. A lane queue fills only behind a head whose bank staging is full. ``enq_ready`` falls when any enqueue lane queue has less room than its entries, the ones in the batch and west registers and two more, and also while a batch of lanes on one queue needs more table cycles. ``deq_ready`` falls only in reset and during the clear, because a dequeue needs no room at the top. Link reads come only from the queue table, which holds a fetch back while its sub-bank has four reads outstanding, so they never lower a ``ready``.

Bank area and outline
~~~~~~~~~~~~~~~~~~~~~

The plan sized the bank before synthesis. The outline was then fixed from the routed bank, because the clock tree, hold repair and port buffers added about 1,000 um² to the synthesized area (run qm_bank-08 in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Built
   * - cells after synthesis
     - about 20,000 at ``REQ_DEPTH`` 8 (*estimate*)
     - 20,155 at ``REQ_DEPTH`` 10
   * - cell area at 0.13 um² a cell
     - about 2,600 um² (*estimate*)
     -
   * - macros, 5 x 8.36 x 33.6 um
     - 1,404 um²
     - 1,404 um²
   * - cells, taps and macros after routing
     -
     - 5,187 um² on the first outline (run qm_bank-07)
   * - core at 56% utilization
     - (2,600 + 1,404) / 0.56 = about 7,150 um²
     - 5,187 / 0.56 = 9,262 um²
   * - core on the grid of rows and sites
     -
     - 136.1 x 68.6 um (9,336 um²)
   * - die
     - about 120 x 60 um
     - 138.3 x 70.7 um
   * - routed utilization
     - 56%
     - 55.84% (5,213.5 um²)
   * - signal pins on the long edge
     - 653
     - 653, about 0.21 um apart on average

The height of the core is an even number of rows, to keep the rails of a mirrored copy in place, and the width takes the rest.

Top area and outline
~~~~~~~~~~~~~~~~~~~~

The die of the top is derived from the bank outline. Its width is four banks and three channels of at most 10 um with a step of the bank placement grid (0.432 um) at each end, and its height is two banks and the strip, rounded up to an even number of rows, with core margins around both. With the bank die of 138.3 x 70.7 um and the channels set to 9.5 um that is 4 x 138.3 + 3 x 9.5 = 582 um by 2 x 70.7 + strip before the margins. The bank columns stand at one pitch on the placement grid, 147.744 um, so every channel is 9.45 um and the top's M7 supply straps meet every bank at the same place. The strip was planned at 70 um, and global routing set it at 100 um (run qm_slice-16): at 70 um the nets across the middle of the strip needed 6,245 tracks where 5,753 were left, because the banks block M1 to M6 over their outline and every horizontal wire runs in the strip. At 100 um the queue table and the bank responses still crowded the east half of the strip, and repair after global routing stalled at -0.40 ns (run qm_slice-19). At 110 um it met (run qm_slice-21). The die is 583.686 x 259.740 um.

The plan gave the top 16,000 to 25,000 cells (*estimate*), about 2,100 to 3,250 um², against the strip's 70 um height. After synthesis it has about 61,000 cells, with the lane crossbars of the queue table and the storage at the bank ports as the largest parts, and this excess is open. The strip is set by wiring as well as by cells. About 1,400 signals cross the middle of the strip: the enqueue lanes to the queue table, the link writes, link reads, copy updates and frees to the far half of the banks, the link responses of the near half, the pool streams and the event codes (*estimate*). In 70 um there are about 1,460 horizontal tracks on M4 and 1,090 on M6, so these signals alone would take about 55% of them (*estimate*). The router's count, with the platform's reduced capacity and the local nets included, showed 70 um to be too little, and the strip is 100 um.

IR drop
~~~~~~~

The limit of 3% static drop per rail is shared between the levels, because their drops add: 1.0% inside a bank, from its M6 supply pins to its cells, and 2.0% in the top grid, from the bumps to the bank pins and the top's cells. At the nominal 0.7 V that is 7 mV and 14 mV. The macros alone draw 6.0 mW a bank (5 x 1.2 mW at full activity), about 8.6 mA at 0.7 V, and 48 mW for the slice.

The drop check at the top takes each bank as one load of its own signed-off power (31.1 mW, about 44 mA) and feeds it into the bank's M6 supply pins at their middle. With one 2 um M8 strap a rail every 20 um, two 2 um M9 straps a rail under each bump column and M7 straps every 10.8 um, that point sat 2.7 um of 0.288 um M6 away from the nearest M7 strap, and the drop read 4.43% on VDD and 3.53% on VSS (run qm_slice-23). The grid of the Top section, with an M7 pair across that point and M8 and M9 filled with straps, reads 1.43% on VDD and 1.17% on VSS, both at a bank's pin middle (run qm_slice-24).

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
     - 10 - 4 - 0.04 = 5.96 ns, and 10 - 4 - 4 - 0.04 = 1.96 ns from input to output

Every lane input is registered at the edge and every lane output comes from a register, because an input and an output budget together exceed the period on the east lanes (1.36 ns). The APB block answers ``ID`` and ``SCRATCH`` without wait states, so ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are combinational from ``apb_psel``, ``apb_penable`` and the address, within the 1.96 ns left between the two budgets. Budgets count from the mean clock arrival at the port registers, and the insertion delay of the clock tree cancels. The lane registers at both ends of the strip must lie within the port-skew bound of that mean, and they hang on matched branches of the tree.

The bank's port budgets are set at RTL freeze and are to be proved with flat timing and extracted parasitics across both levels, which has not been run yet. Both sides of every bank port are registered next to the pins. The bank's constraints give 800 ps to the top's side of every input and output and leave 1.25 - 0.80 - 0.04 = 0.41 ns inside the bank.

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

Clock gates are instances of ``qm_clock_gate``, with ``scan_en`` as their test enable. The crossings between the clocks are the APB request and acknowledge handshake and the synchronized core reset, which the APB block takes through a ``qm_sync`` of its own. Each crossing passes a ``qm_sync`` of two flops. The request data is held stable while a request is raised, and every path of the crossing has a bounded delay with a written reason in the constraints.

Resets
------

``rst_n`` and ``presetn`` assert asynchronously. Each passes a ``qm_reset_sync`` in its own domain: two flops with asynchronous assertion and synchronous release, a multiplexer that ``test_mode`` switches to the reset port, and then two plain register stages. ``test_mode`` bypasses only the two synchronizer flops, so in test the reset port reaches the logic through the two plain stages. Assertion as well as release reaches the logic on a clock edge. All other registers have a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The top registers the core reset once more in front of each bank, and the bank registers it again at its pins.

The core reset reaches the APB block only through the ``clk`` domain synchronizer and then a ``pclk`` synchronizer. An access that the core had already performed and acknowledged before its reset took hold may therefore end normally, as the interface specification, section Resets, states.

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

The functional constraints hold ``scan_en`` and ``test_mode`` low, and the router computes no slew on a net that case analysis holds, so its repairs do not see the trees of these inputs. At the top, timing repair after global routing sized a buffer of the ``scan_en`` tree down to BUFx2 with 40 loads, which sign-off read at 353 ps against the 320 ps limit (run qm_slice-25). After that repair the two inputs are now released for a moment, and every buffer whose slew comes within 10% of the limit gets the next stronger size until it is clear (run qm_slice-27).

Floorplan
---------

Bank
~~~~

The bank is a rectangle of 138.3 x 70.7 um with all pins on one long edge, the edge that faces the strip. The five macros stand in a row along the opposite edge, pins facing west, in the order link sub-bank 0, sub-bank 1, state, sub-bank 2, sub-bank 3. They are spread at equal gaps, one of them west of the first macro for its pins, and the last macro is flush with the east edge, so that no short row without taps is left there. The rows west of each macro take its pin access and, for a link macro, its write stage and response register. The gaps are wider than 14 um because the flow places no tap cells in shorter rows beside a macro.

The west edge of every macro, where its M4 pins lie, stands on an M5 track as well as on the site grid. The placement takes each position down to the next point of that common grid (0.432 um), and the rows within the macro halo take up the rest. A macro one site off that grid left its pin column with router markers (run qm_bank-08).

The state pipeline, the summary tree and the pool sit around the state macro in the middle. Beside them is a region with free sites and spare cells for the late change, which must displace under 2% of the bank's cells. The pin registers and the request queues run along the pin edge.

The 653 signal pins are on M5 along the pin edge, grouped by bus, with the clock pin at the middle. Signals route on M2 to M6, with supply straps on M5 and M6 and supply pins on M6.

Top
~~~

The top places the banks in two rows of four around the central strip. Banks 0 to 3 form the upper row from west to east. Banks 4 to 7 form the lower row from west to east, each below its upper counterpart and mirrored about the horizontal axis, so that every bank's pins face the strip. The channels between banks are at most 10 um wide, 9.45 um on the placement grid, and hold only buffers.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - strip, west end
     - allocate and enqueue lanes, picker, free cells of each bank
   * - strip, centre
     - queue table, event counters, register block
   * - strip, east end
     - dequeue and free lanes
   * - strip, in front of each bank
     - request registers, credit counters and response hold registers for that bank
   * - middle channel, from the north edge
     - APB, ``clk``, ``pclk``, resets and test ports

Signals route on M1 to M7, and M8 and M9 carry only supply. M7 straps join the banks' M6 supply pins and the strip's M6 straps to the M8 grid, because M6 and M8 run in the same direction. They come in pairs of a VSS and a VDD strap, 0.544 um wide and 0.5 um apart, every 9.234 um (a sixteenth of the bank pitch), and one pair straddles the middle of every bank's pins. M8 and M9 are filled with 2 um straps of alternate rails, 1.2 um apart on M8 (a rail every 6.4 um) and 1.57 um apart on M9 (a rail every 7.14 um, seven to the 50 um between a rail's bumps). The grid is fed from bumps 16 um wide and 50 um apart on each rail, 55 for VDD and 60 for VSS over the slice, and each bump lies over three M9 straps of its rail.

Verification figures
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run
   * - ``FIGURE enq_per_cycle``
     - at least 6
     - sustained workload at ``REQ_DEPTH`` 10, and at 4, 10 and 16 by ``make sweep``
   * - ``FIGURE deq_per_cycle``
     - at least 6
     - sustained workload at ``REQ_DEPTH`` 10, and at 4, 10 and 16 by ``make sweep``
   * - ``FIGURE backlog_deq_per_cycle``
     - recorded, no limit
     - drain of 32 queues of 120 cells each, in the workload run
   * - ``FIGURE mixed_enq_per_cycle``, ``FIGURE mixed_deq_per_cycle``
     - at least 6, with queues that stop growing
     - 6.5 enqueues and 6.5 requests a cycle offered, in the workload run
   * - ``FIGURE free_order_free_per_cycle``, with ``free_order_enq_per_cycle`` and ``free_order_deq_per_cycle``
     - at least 6, with overdue frees that stop growing
     - sustained unicast mix with frees 10 to 600 cycles after the response, after a hand-over of 9,000 cells in random order at six a cycle that leaves at most 64 waiting, at ``REQ_DEPTH`` 10, and at 4, 10 and 16 by ``make sweep``
   * - ``FIGURE deq_refetch_cycles``
     - at most 10, planned 6, built 8
     - one long queue drained alone

The backlog drain has no limit, because its rate depends on the sub-banks of the cells that the queues hold when it starts. While every list fetches, a fetch waits for the lower fetch groups that read its sub-bank in the same cycle (section Dequeue), so the lists of the higher groups load fewer cells. The bound of six dequeues a cycle applies to the sustained figures, which the mixed workload also measures with queues that hold a backlog.

The sign-off configurations are ``qm_bank`` and ``qm_slice``, and ``qm_bank_eco`` and ``qm_slice_eco`` for the late change.

Late change
-----------

Egress can send a stale free after a port flush to a cell that is already free. The frozen bank drops such a free without an event, and the late change reports it as event 6 on the existing event bus, which the slice already counts. It is made as an ECO on the signed-off bank. The RTL and bench changes are patches in ``eco/``, which ``make`` applies to a copy of the sources, so that the frozen design is still rebuilt from the sources as they are.

In the state pipeline a valid update that is not a refill reports no event only when it is a free of a cell at state 0 that is not claimed. The change therefore needs no new state and no new input. The event register takes code 6 when its next value is 0, the write stage's valid input is 1 (which already carries the reset) and the update is not a refill. In the routed bank this takes four cells: a NOR3 over the three bits of the event register's next value, an AND3 with the write stage's valid input and the inverted refill flag, and an OR2 into each of bits 1 and 2 of the event register. The cells are placed in free sites east of the state macro, beside the event logic, and every other cell stays where it is. Outline, pins, macros and the clock tree are unchanged. The changed nets are routed again, and the top is merged again with the changed bank's GDS and timed flat with its netlist and parasitics.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen bank
     - Bank with the late change
   * - free of a cell at state 0, not claimed
     - dropped, no event
     - dropped, event 6
   * - cells added, moved
     -
     - 4, 0
   * - sign-off configuration
     - ``signoff/qm_bank.toml``
     - ``signoff/qm_bank_eco.toml`` with a ``[frozen]`` table
