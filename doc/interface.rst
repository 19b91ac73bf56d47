Interface of qm_slice
=====================

The slice allocates, links and frees the 16,384 cells of one quarter of the shared buffer. The packet writer takes free cells on the allocate lanes and returns them on the enqueue lanes with a queue number. The egress scheduler names a queue on a dequeue lane and receives the head cell of that queue. The egress readers free each cell once per copy on the free lanes. A cell whose last copy is freed becomes free again.

A cell pointer is 14 bits. Bits ``cell[13:11]`` select one of eight banks and ``cell[10:0]`` the cell within the bank. There are 32 queues, numbered 0 to 31.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - lanes, queues, banks, event counters
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave

``clk`` and ``pclk`` are asynchronous to each other, and register accesses give the same results at any ratio of their frequencies, within the limit on ``presetn`` given in section Resets. In mode ``func``, ``scan_en`` and ``test_mode`` are low. In mode ``shift``, ``test_mode`` and ``scan_en`` are high and the registers form nine scan chains (see Test ports).

Ports
-----

Lane ``i`` of a lane bus occupies bits ``[i*W +: W]``, for a field of ``W`` bits and ``i`` from 0 to 7.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``alloc_valid``
     - out
     - 8
     - lane offers a free cell
   * - ``alloc_ready``
     - in
     - 8
     - writer takes the offered cell
   * - ``alloc_cell``
     - out
     - 8 x 14
     - offered cell
   * - ``enq_valid``
     - in
     - 8
     - writer enqueues a cell
   * - ``enq_ready``
     - out
     - 8
     - slice accepts enqueues, equal on all lanes
   * - ``enq_cell``
     - in
     - 8 x 14
     - cell to enqueue
   * - ``enq_queue``
     - in
     - 8 x 5
     - target queue
   * - ``enq_last``
     - in
     - 8
     - cell ends its packet
   * - ``enq_copies``
     - in
     - 8 x 4
     - number of copies to be freed, 1 to 15 (0 counts as 1)
   * - ``deq_valid``
     - in
     - 8
     - scheduler requests the head cell of a queue
   * - ``deq_ready``
     - out
     - 8
     - slice accepts requests, equal on all lanes
   * - ``deq_queue``
     - in
     - 8 x 5
     - requested queue
   * - ``deq_rsp_valid``
     - out
     - 8
     - response to the request of this lane
   * - ``deq_rsp_empty``
     - out
     - 8
     - no cell was claimed
   * - ``deq_rsp_cell``
     - out
     - 8 x 14
     - claimed cell (0 when empty)
   * - ``deq_rsp_last``
     - out
     - 8
     - claimed cell ends its packet (0 when empty)
   * - ``deq_avail``
     - out
     - 32
     - queue ``q`` has a head cell that no request has claimed
   * - ``free_valid``
     - in
     - 8
     - reader frees one copy of a cell
   * - ``free_ready``
     - out
     - 8
     - slice accepts frees, equal on all lanes
   * - ``free_cell``
     - in
     - 8 x 14
     - cell to free
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - APB completion and error
   * - ``clk``, ``pclk``
     - in
     - 1 each
     - clocks
   * - ``rst_n``, ``presetn``
     - in
     - 1 each
     - core and APB resets, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - scan chains

Every ``valid`` and ``ready`` output, ``deq_avail`` and every data output of the lanes comes from a register, because the input and output budgets together exceed the clock period.

Transfers
---------

A transfer takes place on a lane in a cycle in which its ``valid`` and ``ready`` are both high. An offered cell on an allocate lane stays on the lane, unchanged, until it is taken. On the enqueue, dequeue and free interfaces the slice drives one ``ready`` value on all eight lanes, so the cells of one cycle are accepted together or not at all. ``ready`` is low when the slice cannot take a full cycle of eight transfers. On the enqueue, dequeue and free lanes, ``valid`` and the lane's fields may change in any cycle without a transfer, and only transfers take effect.

Allocate
~~~~~~~~

Every offered cell is free and claimed for the writer, and a cell is never offered on two lanes or twice. The cells that lanes newly receive in one cycle come from different banks. Two consecutive cells on one lane can come from the same bank. The lane-to-bank order rotates by one each cycle, so the load spreads over all banks. A bank sends its claimed cells to the slice in the order in which it claimed them, each into the lowest of its 16 slots that is free, and the slice offers the filled slots of each bank in turn, starting after the slot that it offered last. The cells of one bank are therefore offered in claim order, except that cells which are in its slots at the same time can be offered in another order.

A bank claims cells by refills and by recycling frees. A refill takes the next state word after the one last refilled that holds a free cell, wrapping from word 127 to word 0, and claims the eight lowest free cells of that word, or all of them where fewer are free. After a core reset the first refill of each bank is of word 0. While no free of a bank's cells is in flight, refills alone claim its cells, so in claim order the cells of a word are followed by those of the next word with a free cell, and every word between the two holds no free cell.

A bank can start a refill every four cycles, and a refill reaches the next word with a free cell in that time however many words without one lie between. A bank whose state words each hold either no free cell or at least eight free cells therefore sends one cell a cycle to its slots, which is as fast as the lanes take cells from one bank, and a drain of such a bank on lanes that take in every cycle runs at one cell a cycle. While the writer takes on every lane in every cycle, a cell waits at most two cycles in its slot for a lane, so where each refill claims a single cell, two consecutive offers of one bank are at most six cycles apart.

Enqueue
~~~~~~~

An enqueue appends the cell to the tail of its queue. The cell must be one that the writer took from an allocate lane and has not enqueued since. ``enq_copies`` gives the number of times that the readers will free the cell.

Lanes of one cycle are taken in lane order, and any number of them may name one queue. Two lanes that enqueue to one queue in the same cycle leave the lower lane's cell ahead of the higher lane's. The writer completes one packet on a queue before it starts another packet on that queue, so a queue holds whole packets one after another, each ending with a cell whose ``enq_last`` was high.

Dequeue
~~~~~~~

Each request receives exactly one response on the same lane, exactly four cycles after its transfer cycle, with ``deq_rsp_valid`` high for one cycle. Responses never wait for the scheduler. A response either carries the next cell of the queue in queue order (``deq_rsp_empty`` low), or is empty (``deq_rsp_empty`` high, cell and last at 0). The claimed cell leaves the queue.

Requests of one cycle are taken in lane order. Several lanes that name one queue in the same cycle claim consecutive cells of that queue, at most two in a cycle. Once one of them is empty, the higher lanes on that queue are empty too.

A response is empty when the queue holds no cell at the time of the request. It is never empty when ``deq_avail[q]`` was high in the request's transfer cycle, the lane is the lowest one that names ``q`` in that cycle, and no request on ``q`` was transferred in the two cycles before. In other cases a non-empty queue may give an empty response, because the next cell of its list may not be fetched yet. A list whose only loaded cell is the last one it loaded, and which holds further cells, keeps that cell until the link read of that cell has returned, so that the cell cannot be freed and linked again while its link is being read. ``deq_avail[q]`` is registered and does not count the requests of the cycle before, so it can be high in the cycle after a request that took the last cell that could be given. It is low two cycles after a cycle in which a request on ``q`` was transferred. A list's next cell can wait, with no bound, for as long as link writes to the sub-bank of its fetch pointer keep waiting at the top. A dequeue never returns a cell whose enqueue transfer is in the same cycle as the request or later.

A queue is kept as two linked lists that take alternate cells. Each list has one link read in flight at a time and loads up to three cells ahead of its dequeues, and without bank contention a list loads a cell every eight cycles, so over time a queue whose cells must be fetched gives at most two cells per eight cycles (0.25 a cycle). With contention a fetch waits for the lower fetch groups that read its sub-bank in the same cycle (specification, section Dequeue). The lists of queue ``q`` are in fetch groups ``2 * (q mod 4)`` and ``2 * (q mod 4) + 1``, so while many queues fetch at once, queues with a higher number modulo 4 load their cells more slowly. A queue kept so short that its cells are loaded as they are enqueued reads no links and can give more. The sustained rate of six dequeues a cycle therefore needs at least 24 busy queues. Traffic that keeps a queue above 0.25 cells a cycle is outside the sustained figure.

The bench measures ``deq_refetch_cycles`` as the interval between two cells of the same list when one long queue is drained alone, with a request on it in every cycle. The limit is 10 cycles.

Free
~~~~

A free removes one copy of a cell. When the last copy is freed the cell becomes free and is offered again later. A cell that the writer took and did not enqueue is returned by one free. A cell counts as taken in its transfer cycle, so a free in that cycle returns it. A free of a cell that is still in a queue is outside the protocol. A free of a cell whose copies are all freed is a stale free, described below.

Frees may come in any bank order. A bank applies at most one free a cycle, and fewer while it refills its pool. The slice holds up to 16 frees of each bank and four on each lane, so ``free_ready`` falls only while the frees of one bank arrive faster than that bank applies them.

A stale free of a cell that is claimed (in a bank's pool, in the slice's buffers or offered on an allocate lane, and not yet taken) is dropped by the bank and counted as event 5. A stale free of a cell that is already free (state 0 and not claimed) is dropped and counted as event 6 by the design with the late change, and dropped without an event by the frozen design. A stale free of a cell that has already been taken again by the writer cannot be told from a valid free and is taken as one. Because refills take the next word after the last one refilled, a freed cell stays free for a full sweep of its bank, so a late stale free will usually find it free. After a core reset each bank refills from state word 0 upward, and at most 48 of its cells are claimed and not yet offered at any time (32 in its pool and 16 in the slice's buffers).

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two lanes enqueue to one queue in one cycle
     - lower lane first in the queue
   * - two lanes dequeue one queue in one cycle
     - lower lane claims the earlier cell; a third lane on that queue is empty
   * - enqueue and dequeue of one queue in one cycle
     - the request does not see the new cell; both change the length
   * - enqueue to an empty queue, then dequeue
     - the cell can be claimed once ``deq_avail[q]`` rises
   * - two frees of one cell in one cycle
     - both count; each removes one copy
   * - free and allocation of one state word
     - each applies in turn; refill claims and frees of one word never undo each other
   * - link read and link write of one word
     - the read returns the value of every link write accepted before it or in the same cycle
   * - APB access to a core register during core reset
     - waits until the core leaves reset, then ends with ``apb_pslverr`` and no effect
   * - APB access during APB reset
     - ``apb_pready`` stays low until the APB block leaves reset; the access then completes
   * - counter clear and event in one cycle
     - the clear wins and the event is not counted

Registers
---------

Registers are 32 bits at word-aligned byte addresses. An access to an unmapped or unaligned address, or a write to a read-only register, ends with ``apb_pslverr`` high, ``apb_prdata`` 0 and no effect. Registers marked APB answer without wait states. All others are in the ``clk`` domain and answer after a request and acknowledge handshake between the clocks, which adds wait states (about six ``pclk`` cycles).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x514D0100
   * - 0x004
     - ``SCRATCH``
     - RW
     - APB
     - 32 bits, reset 0 by ``presetn`` only
   * - 0x008
     - ``STATUS``
     - RO
     - core
     - bit 0 ready (every bank cleared), bit 1 link parity error (sticky), bits 31:2 read 0
   * - 0x00C
     - ``CONTROL``
     - WO, reads 0
     - core
     - write bit 0 high to clear every event counter
   * - 0x100 + 0x20 b + 4 c
     - ``EVENT[b][c]``
     - RO
     - core
     - events of code ``c`` (1 to 7) reported by bank ``b`` (0 to 7), 32 bits, wrapping
   * - 0x200 + 4 q
     - ``QLEN[q]``
     - RO
     - core
     - cells in queue ``q`` (enqueued and not yet claimed)

Addresses 0x100 + 0x20 b (code 0) are unmapped.

Event codes
~~~~~~~~~~~

Each bank reports at most one event a cycle on a 3-bit code, and the slice counts every non-zero code of every bank, spare codes included.

.. list-table::
   :header-rows: 1

   * - Code
     - Event
   * - 0
     - none
   * - 1
     - last copy freed, cell returned to the bank's free cells
   * - 2
     - last copy freed, cell recycled straight into the pool
   * - 3
     - one copy freed, copies remain
   * - 4
     - copy update of a multicast enqueue applied
   * - 5
     - free of a claimed cell dropped
   * - 6
     - free of a cell that is already free dropped (late change; always 0 in the frozen design)
   * - 7
     - spare, always 0

Which of codes 1 and 2 a last free gives depends on the pool's fill level. Their sum equals the number of last frees.

Resets
------

``rst_n`` resets the core (lanes, queues, banks and event counters). ``presetn`` resets the APB block. Both assert asynchronously and are released through a synchronizer in their own domain, followed by two register stages, so assertion as well as release reaches the logic on a clock edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``pclk`` cycles
     - all queues empty, all cells free, counters 0, lanes idle
   * - ``presetn``
     - 4 ``pclk`` cycles
     - APB slave idle, ``SCRATCH`` 0

The core reset takes hold at most four ``clk`` cycles after ``rst_n`` falls. Transfers in those cycles are lost, and so are responses still due. From then until the end of the clear, ``alloc_valid``, every ``ready`` and ``deq_rsp_valid`` are low and ``deq_avail`` is 0. After ``rst_n`` rises, each bank clears its cell states (128 cycles), and the lanes open with ``STATUS`` bit 0 set. Counting the rising edges of ``clk`` from the first one at which ``rst_n`` is high as edge 1, every ``ready`` is first high when sampled at edge 138. A rise of ``rst_n`` close to an edge can move this by one edge either way, because it passes a synchronizer, so the lanes open at edge 137 to 139. ``enq_ready``, ``deq_ready`` and ``free_ready`` rise in the same cycle, and ``alloc_valid`` rises on a lane once it has a cell. A transfer in the first cycle in which ``ready`` is high is accepted normally. For APB, the core leaves reset when its synchronizer releases it, before the clear ends, and ``STATUS`` reads 0 during the clear.

A core reset alone leaves ``SCRATCH`` and the APB block as they are. An APB access to a core register that is in progress ends with ``apb_pslverr`` once the core leaves reset. A request raised before or during the core reset is answered with an error and no effect. A request counts as raised at the rising edge of ``pclk`` that samples the first cycle of its access phase. The exception is an access that the core had already performed and acknowledged before its reset took hold, which ends normally, at most two ``clk`` cycles and three ``pclk`` cycles after ``rst_n`` falls, because the reset reaches the APB block only through a synchronizer.

An APB reset alone leaves the core running and its counters counting. A core access in progress is abandoned and does not complete, also when the core is reset at the same time. ``presetn`` must not be asserted during an access to a core register unless ``clk`` runs at least as fast as ``pclk``. Within that limit, the slave starts no new core access after the APB reset until the previous handshake has ended in the ``clk`` domain.

Counting the rising edges of ``pclk`` after a fall of ``presetn`` as edge 1 onward, the APB reset takes hold at edge 3, and from edge 4 on the slave completes no access. Counting them in the same way after its rise, the slave answers every register from edge 8 on, and a rise close to an edge can move this by one edge. An access may start in the first ``pclk`` cycle after ``presetn`` rises, and ``apb_pready`` stays low until the slave leaves reset. An access held across an APB reset starts when the slave leaves reset, and the core reset rules apply from then.

Test ports
----------

``scan_en`` is the test enable of every clock gate. ``test_mode`` bypasses the synchronizer stages of the reset synchronizers, so that ``rst_n`` and ``presetn`` reach the logic through the two plain register stages alone in test. Every register except the reset synchronizers is on a scan chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Path
   * - 0 to 7
     - ``clk``
     - ``scan_in[i]``, top segment ``i``, then chain ``i`` of banks 0 to 7, ``scan_out[i]``
   * - 8
     - ``pclk``
     - ``scan_in[8]``, APB registers, ``scan_out[8]``

No chain mixes clocks. Chains shift on the rising edge with ``scan_en`` high. The cells of ASAP7's scan flop give only an inverted output, so a chain may invert between scan-in and scan-out.

Interface of qm_bank
====================

Each of the eight banks is a hardened partition that holds the states and links of 2,048 cells. The slice reaches bank ``b`` with the cells whose ``cell[13:11]`` is ``b``. Within a bank, a cell is named by its 11 low bits. Slot ``s`` of a bus occupies bits ``[s*W +: W]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``lrd_valid``, ``lrd_cell``, ``lrd_tag``
     - in
     - 8, 8 x 11, 8 x 6
     - link reads, with the queue (``tag[5:1]``) and list (``tag[0]``) to return
   * - ``lrs_valid``, ``lrs_link``, ``lrs_tag``
     - out
     - 4, 4 x 16, 4 x 6
     - link read responses, slot ``s`` from sub-bank ``s``
   * - ``lwr_valid``, ``lwr_cell``, ``lwr_link``
     - in
     - 8, 8 x 11, 8 x 16
     - link writes
   * - ``upd_valid``, ``upd_cell``, ``upd_op``
     - in
     - 8, 8 x 11, 8 x 4
     - state updates, op 0 frees a copy, op 1 to 14 adds copies
   * - ``pool_valid``, ``pool_cell``, ``pool_slot``
     - out
     - 1, 11, 4
     - one claimed free cell a cycle, in a free slot
   * - ``pool_taken``
     - in
     - 16
     - slots whose cells the writer took two cycles before
   * - ``credit_lrd``, ``credit_lwr``
     - out
     - 4 each
     - an entry left the link read or write queue of sub-bank ``s``
   * - ``credit_upd``
     - out
     - 1
     - an entry left the update queue
   * - ``evt_code``
     - out
     - 3
     - event of this cycle
   * - ``bank_ready``
     - out
     - 1
     - the state clear after reset has ended
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, synchronous active-low reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan

A link entry is ``{parity, last, next[13:0]}``, where ``next`` is the next cell of the list, ``last`` the end-of-packet flag of that next cell and ``parity`` the XOR of ``last`` and ``next``. The link of cell ``c`` lies in sub-bank ``c[1:0]``, word ``c[10:4]``, slot ``c[3:2]``. Its state lies in word ``c[10:4]``, nibble ``c[3:0]`` of the state memory.

Every input is registered at the pins and every output comes from a register. A request goes to the queue that its cell names (link reads and writes by ``cell[1:0]``, updates to the single update queue), and entries of one queue that arrive in one cycle are taken in slot order. Each queue holds ``REQ_DEPTH`` entries (planned 8, range 4 to 16). The slice keeps one credit counter per link write queue and per update queue, starting at ``REQ_DEPTH``, sends such a request only against a credit, and gets the credit back from the matching ``credit_`` bit. It keeps at most four link reads outstanding per sub-bank, from the request until it has taken the response, and does not use ``credit_lrd``. Without contention the credit bit is high three cycles after the cycle in which the request is at the pins, and the slice spends the credit again in that cycle.

A link read returns the value of every link write to its word that reached the bank in an earlier cycle or in the same cycle. A read waits while any write of its word is queued, so it can also return a write that arrived after it. The slice never sends a write to a cell whose link read is pending, so this does not arise in operation. Responses of one sub-bank come in request order, three cycles after the request reaches the pins when its queue is empty. A read and a write of the same word never reach the memory in the same cycle, because the memory would return a corrupt word.

The update queue feeds one read-modify-write of the state memory a cycle. A free of a cell at state 1 takes it to 0, and the cell is recycled straight into the pool when the pool holds fewer than 16 cells and has two free entries (state written as 1). A free of a cell at a higher state decrements it. A free of a claimed cell (in the pool or in a slot) is dropped. A free of a cell at state 0 that is not claimed leaves the state unchanged, and reports event 6 with the late change and no event without it. An add of ``n`` raises the state by ``n``. The pool is refilled from the next word with a free cell after the one last refilled, which claims the eight lowest free cells of that word, or all of them where fewer are free (state 1), in one masked write. The pool sends its cells in the order in which they were claimed, lowest first within a refill.

``pool_valid`` sends a claimed cell with the number of the lowest free slot. The slot stays occupied until the slice raises ``pool_taken`` for it, two cycles after the writer has taken the cell. The bank sends at most one cell a cycle and only into a free slot, so at most 16 of its cells are outside it at once.

``bank_ready`` is low in reset and during the 128-cycle clear that follows, and the slice sends no request before it rises.
