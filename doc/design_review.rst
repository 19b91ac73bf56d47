Design review
=============

The plan of the slice was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets. Rows R1 to R9 are the faults found there. Rows A to E are further cases found later by reading the plan, and row F is the counterexample of the link protocol model, each with its outcome. Rows G1 to G4 come from the same kind of review of the later change to the fetch path, in which lists hold three cells, sub-banks four outstanding reads, and every held response is offered in each cycle. Row H is a case found later in the free path, with its outcome. The design specification carries every fix, and the interface specification states every limit that remains. Tests are named by their bench run (``+test=``), by protocol model or by sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A refill reads word 5 and claims cells 80 to 87. A free of cell 93 reads word 5 in the next cycle, still sees the claimed cells at state 0 and writes them back as free. The next refill hands them out again.
     - high
     - Every write still in the state pipeline, refill claims included, is forwarded to later reads of its word. Every write is masked to its own nibbles, and the summary bit comes from the forwarded word.
     - state pipeline model (three stages, one fewer than built), ``+test=state_word`` (frees of cells in a word that the refills reach, and for every word with free cells a full update queue led by copy updates of the word, after which the refills must reach every free cell), ``+test=update_head`` (a drained update queue whose head still shows an old copy update of word 37 of each bank, after which every free cell must be offered)
   * - R2
     - One list has one link read in flight, so a queue gives at most 0.33 cells a cycle at a 6-cycle loop. Eight egress ports with one queue each get 2.7 cells a cycle.
     - medium
     - The interface specification states the per-queue limit, and the sustained workload spreads its dequeues over all queues. A list fetches ahead of its dequeues while it holds fewer than three cells. The fetch round trip as built is 8 cycles (0.25 cells a cycle a queue), below the interface specification's figure of 0.33.
     - ``+test=deq_loop`` (``deq_refetch_cycles`` and single-queue rate), ``+test=workload``
   * - R3
     - Lowest-first refills find the holes left by recent frees and yield 1.1 to 1.4 cells. The state port then needs 1.3 to 1.4 operations a cycle, and the slice allocates about 4.5 cells a cycle.
     - high
     - Refills are next fit, each of the eight lowest free cells of the next word that holds one. A free that empties a cell while the pool is under half full recycles it straight into the pool.
     - ``+test=workload``, ``+test=full`` (its last part runs the workload with 90% of the cells held), and in every run the bench's check of the next-fit order of each bank's offers while no free is in flight
   * - R4
     - On a 5-cycle credit loop, 4 credits carry 0.8 entries a cycle against 0.75 frees plus copy updates. Lanes blocked for a credit saturate near 4.2 frees a cycle at ``REQ_DEPTH`` 4.
     - high
     - A credit is spent again in the cycle in which it returns, 4 cycles after its grant, so 4 credits carry one entry a cycle. Frees wait in staging by bank at the top, so a free lane waits only while the staging of its own bank is full (row H). The implementation uses ``REQ_DEPTH`` 10.
     - ``+test=workload`` and ``+test=free_order``, and at ``REQ_DEPTH`` 4, 10 and 16 by ``make sweep``
   * - R5
     - Cells 0x2891 and 0x2899 share sub-bank 1 and word 9. A fetch of one and a link write of the other reach the macro in the same cycle, and the read returns a corrupt word.
     - high
     - A link sub-bank never issues a read and a write of one word in the same cycle. The write goes first.
     - link protocol model (two cells in one word), ``+test=link_word``
   * - R6
     - C is enqueued behind B while the link-write credits of B's sub-bank are spent. A dequeue makes B the head and fetches its link on read credits, and gets B's old link.
     - high
     - A list fetches only while no link write to the sub-bank of its fetch pointer waits at the top.
     - link protocol model (writes held at the top), ``+test=link_credit`` (link writes all in one sub-bank, with dequeues right behind them)
   * - R7
     - A stale free reaches a cell in the pool or on an allocate lane, finds state 1 and is taken as valid. The cell is later handed out twice.
     - medium
     - A free of a claimed cell is now dropped (case B). A stale free of a cell that the writer has taken again cannot be told from a valid free, and the interface specification states the limit. Next fit keeps a freed cell free for a full sweep, so a late stale free mostly finds it free.
     - ``+test=multicast`` (stale frees of cells offered on an allocate lane). A stale free of a cell taken again is not tested, because it cannot be told from a valid free.
   * - R8
     - The ``clk`` side raises its acknowledge and ``rst_n`` asserts one cycle later. The pulse is shorter than a ``pclk`` period and is missed, and the idle ``clk`` side serves the old request as a new one.
     - medium
     - After its reset the ``clk`` side answers a raised request with an acknowledge and an error flag, skips the access and waits for the request to fall. ``rst_n`` has a minimum length in both clocks, given in the interface specification, section Resets.
     - ``+test=reset_core``, ``+test=reset_both`` (core reset in each cycle of an APB transfer)
   * - R9
     - With the clock root at the centre of the strip, about 335 ps of tree reaches the east lane registers and leaves nothing of the 530 ps output window.
     - low
     - None to the budget. Port budgets count from the mean clock arrival at the port registers, so insertion delay cancels. The lane registers at both ends hang on matched branches within the port-skew bound.
     - sign-off checks ``sdc`` and ``clocks`` on ``qm_slice``, not yet run, because the top has no clock tree yet
   * - A
     - A head is dequeued before its successor's link write has left the top. The list then has no head to fetch from, and the queue hangs.
     - high
     - Fixed. The fetch pointer is the last loaded cell of the list, not its head, and stays valid after that cell is dequeued.
     - ``+test=link_credit`` (burst of link writes with dequeues right behind them)
   * - B
     - A stale free of a cell in the pool or offered on a lane looks valid and puts the cell into the pool twice.
     - high
     - Fixed before freeze. The bank tracks its claimed cells, the pool entries and 16 slots until ``pool_taken``, and drops such a free as event 5.
     - ``+test=multicast``, ``+test=apb`` and ``+test=reset_core`` (stale frees of cells offered on an allocate lane)
   * - C
     - Independent enqueue lanes could reorder or interleave the cells of packets in one queue.
     - high
     - Fixed. Each interface has one common ``ready``, so the cells of one cycle are accepted together, and the writer completes a packet on a queue before it starts another there.
     - ``+test=lanes`` (eight lanes on one queue, two queues on alternate lanes)
   * - D
     - Credits returned only by queue type could not protect the individual sub-bank queues, and one sub-bank queue could overflow.
     - high
     - Fixed. A credit counter for each link write queue and each update queue, five a bank, and at most four link reads outstanding per sub-bank in place of read credits.
     - ``+test=link_credit`` (bursts on the link read and link write queues of every sub-bank)
   * - E
     - Asynchronous reset assertion fed the synchronous reset logic directly, untimed.
     - medium
     - Fixed. Two plain register stages follow each reset synchronizer, so assertion reaches the logic on a clock edge.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both`` at minimum reset length
   * - F
     - A list's only loaded cell P is dequeued while its link read waits in the bank. P is freed, taken again, enqueued on another queue and a cell is linked behind it. The read of link(P) waits for that queued write of its word and returns the new link, so the first list loads a cell of the other queue.
     - high
     - Fixed. A list whose only loaded cell is its fetch pointer, and which has cells to fetch, keeps that cell until its link read has returned. This costs the dequeue loop one cycle.
     - link protocol model (``HOLD_LAST_LOADED``), ``+test=link_credit`` (its last part replays the counterexample on one sub-bank)
   * - G1
     - Fetch group 0 drains seven lists whose cells lie in banks 0 to 6 at the 7-cycle rate of the design then reviewed, and the eighth list's read waits two extra cycles in bank 7. From then on a lower bank offers group 0 a response in every cycle, a group that always takes the lowest bank never takes bank 7's, and that response also holds back the later ones of its sub-bank. A separate simulation of the router gave the eighth list none of its responses in 3,000 cycles.
     - medium
     - Fixed. Each group takes the first offer by bank and then by sub-bank from a position that a counter advances every cycle over the 32 sub-banks, so an offer waits at most 32 cycles.
     - no bench run reaches the case; the separate simulation was not kept
   * - G2
     - The link protocol model still allowed two loaded cells a list and required no staged link write before a fetch, so it did not reach the states of three loaded cells or a fetch granted with a write of its sub-bank.
     - medium
     - The model now has three loaded cells a list, seven cells, and a fetch granted together with the link writes of its sub-bank, and passes with them. Its earlier counterexamples still fail where their rules are removed.
     - link protocol model
   * - G3
     - A request takes the last cell that a queue can give, and ``deq_avail`` is still high in the next cycle, because the register does not count that request. A check written from the sentence "high only for a head that can be given" fails.
     - low
     - The interface specification, section Dequeue, now says that the hint does not count the requests of the cycle before.
     - ``+test=workload`` (mixed workload, whose scheduler takes an empty response as a refused request)
   * - G4
     - A queue kept short has its cells loaded as they are enqueued and reads no links, so it gives more than the stated two cells per eight cycles.
     - low
     - The interface specification, section Dequeue, limits the figure to queues whose cells must be fetched.
     - ``+test=workload`` (sustained workload with short queues)
   * - H
     - The readers free six cells a cycle in random bank order. Frees waited in a queue of four a lane, where a head without a credit of its bank held the frees of other banks behind it, the credit loop was 5 cycles, and ``free_ready`` fell as soon as one lane queue was nearly full. The slice took 3.5 frees a cycle at ``REQ_DEPTH`` 4, 5.5 at 8 and about 6.0 at 10, and over a long sustained run the frees fell behind at every depth up to 10.
     - high
     - Fixed. Lane heads move on into a staging queue of 16 frees for each bank, and the credit loop is 4 cycles, so each bank takes up to one free a cycle from its own staging.
     - ``+test=free_order`` (frees in random bank order, 10 to 600 cycles after the response), run at ``REQ_DEPTH`` 4, 10 and 16
