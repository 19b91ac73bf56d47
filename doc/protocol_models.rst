Protocol models
===============

Two Murphi models check the rules by which the queue table and the banks share the link memory, and the read-modify-write pipeline of the state memory. They are checked with Rumur before the RTL of ``qm_queue_table``, ``qm_bank_router``, ``qm_link_subbank`` and ``qm_state`` is final. Both lie in ``model/murphi``, and ``make model`` builds and runs them.

Link protocol
-------------

``link_protocol.m`` models one queue of two lists, the top's link write staging and credits, and one link sub-bank with its read and write queues. The model is untimed. Every step below is a rule that may fire at any time its guard holds, so requests may wait at the top and in the bank for any time.

.. list-table::
   :header-rows: 1

   * - Place
     - Contents in the model
   * - list ``l`` of the queue table
     - loaded FIFO of at most three cells (head, next head, third cell), tail, count of cells, last loaded cell P, fetch in flight
   * - queue
     - enqueue and dequeue list select (``e_sel``, ``d_sel``)
   * - top staging
     - link write FIFO, depth 1
   * - credits
     - link write counter, 1 (2 in a second run)
   * - sub-bank
     - link read queue of two entries, link write queue as deep as its credits
   * - link memory
     - one link per cell, seven cells in four words, two to a word and one alone
   * - responses
     - at most one per list in flight

An enqueue appends its cell to list ``e_sel``. When the list has no unloaded cells and FIFO room, the cell is loaded directly and no link is written. Otherwise the link of the old tail is written. A link write is granted against a credit and enters the write queue of the sub-bank at once, because link reads and writes take the same number of cycles from the top to the bank, so they arrive in the order of their grants. A list fetches the link of P when it has unloaded cells, fewer than three loaded, and no fetch in flight. The fetch is granted only together with every link write that waits in staging for its sub-bank, its own link included. Those writes and the read enter the bank queues in one step, and the writes are queued ahead of the read. In each cycle of the sub-bank the write-queue head issues if there is one, and the read-queue head issues only if no queued write, the issuing one included, targets its word. The response loads the next cell, which becomes P. A dequeue pops the head of list ``d_sel`` and toggles ``d_sel``.

Seven cells is the smallest size at which a list with three loaded cells still fetches. The lists take alternate cells, so a list of four cells needs seven in the queue. Cells and words are Rumur scalarsets, and the word map is held as state, so states that differ only by a renaming of cells that keeps the word map are explored once.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - message
     - a response for a list with no fetch in flight or a full FIFO, a second response for one list, a credit above the queue depth and an overflow of staging or a request queue are errors
   * - data
     - a fetch returns the link last written at the top for its cell, and never a link that was not written (a tail's link and the link of a cell that no fetch can read are undefined)
   * - collision
     - a read and a write of one word never issue in the same cycle
   * - ownership and order
     - the loaded cells of both lists are the queue's cells in enqueue order, a cell is queued at most once, a dequeue returns the oldest cell
   * - deadlock
     - a state with no enabled rule is an error, and from every state the queue can drain with staging and request queues empty (Rumur liveness)

Decisions
~~~~~~~~~

The model had to fix the following rules, which the specification takes over:

1. Link writes leave staging in order. A link read and a link write reach the bank in the order of their grants.
2. A credit is spent when a request leaves staging and returned when its entry issues from the bank queue. A later return only delays the next send, which the model may delay anyway.
3. An enqueue that writes a link waits while the write staging of the old tail's sub-bank is full.
4. A dequeue of a list with no loaded head gives an empty response and leaves ``d_sel`` unchanged.
5. A list that holds only its last loaded cell P in the FIFO and has unloaded cells does not give P until the response of its fetch has loaded the next cell. ``deq_avail[q]`` counts only a head that can be given, so the rule of the interface specification on empty responses still holds. This rule follows from the counterexample below, and the model holds it in the constant ``HOLD_LAST_LOADED``.

Counterexample
~~~~~~~~~~~~~~

With the rules of the architecture alone (``HOLD_LAST_LOADED`` false), the model fails. The trace below was found when lists held two loaded cells, with five cells. In the shortest trace in which the fetch enters staging in the cycle it becomes due, the cells are enqueued in the order 3, 0, 1, 2, 4, so list 0 holds 3, 1, 4 and list 1 holds 0, 2:

.. list-table::
   :header-rows: 1

   * - Step
     - Event
   * - 1
     - all link writes issue, and the dequeue of cell 3 leaves P = 1 as the only loaded cell of list 0, whose fetch of link(1) enters read staging
   * - 2
     - dequeues give cells 0, 1 and 2, so the fetch of link(1) is still pending when cell 1 leaves the queue
   * - 3
     - cell 1 is enqueued again and loaded directly into list 1, then cell 0 behind cell 4 in list 0, then cell 2 behind cell 1, which writes link(1) = 2
   * - 4
     - the read of link(1) reaches the bank, the write link(1) = 2 arrives after it, and the read waits for the queued write of its word
   * - 5
     - the read returns 2 instead of 4, and list 0 loads cell 2, which is queued in list 1

The read waits whenever a write of its word is queued, so a write that reaches the bank later can pass it, and a cell that leaves the queue can be linked again before its old link is read. The same failure follows when the fetch waits at the top for a link write of its sub-bank.

With three loaded cells the shortest failure is simpler. A list gives P while it has an unloaded cell and before its fetch is granted, P is enqueued again behind a full list, and the fetch then reads the new link of P and loads a cell of the other list (fetch loaded a cell out of order). When P may be given only while its fetch is in flight, the model again finds the trace above, with the read of P waiting behind a write of the other cell of its word. The 8-cycle dequeue loop makes this rare, because in that time the cell must be freed, allocated again and enqueued, and a second cell enqueued behind it, but nothing in the rules bounds the wait of a read under contention. Rule 5 closes it, because P is not given, and so cannot be enqueued again, until its link has been read.

Bench case: drain one list down to its last loaded cell while four link reads of that cell's sub-bank are outstanding for other queues, dequeue the cell, take it again from an allocate lane, enqueue it and a second cell behind it on another queue, then let those reads return. The next dequeue of the first list must give its own next cell. The bench checks that no cell is given by two queues and that the loop of the list completes.

Left out
~~~~~~~~

The link model has one sub-bank. A fetch waits only for link writes to the sub-bank of P, and a write to another sub-bank never writes the link that it reads, so one sub-bank removes only orders in which a fetch passes a write that it cannot read. The limit of four link reads outstanding a sub-bank cannot bind, because the two lists have at most one fetch each in flight. Responses are delivered in any order, where the top keeps arrival order within a sub-bank. The model has no lanes, so lane order within a cycle is not checked here, and a write granted with a fetch is modelled only as reaching the bank queues in the same step, ahead of the read. The end-of-packet flag, parity and packet boundaries are not modelled.

State pipeline
--------------

``state_pipeline.m`` models the state read-modify-write of one bank cycle by cycle, with two words of three cells, the update queue, refills, the pool and the summary bits. At 800 MHz the pipeline has three stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - a refill or the update-queue head is chosen, and its word address goes to the memory
   * - 2
     - read data, merged with the writes still in the pipeline
   * - 3
     - modify, masked write of the changed nibbles at the end of the cycle, summary bit, pool push

The update queue and refills share one operation a cycle, and every stage holds at most one operation. There are no stalls.

Forwarding
~~~~~~~~~~

An operation in stage 2 takes its word, in order of priority, from the operation writing the same word in stage 3 in the same cycle, from the write that landed at the end of the previous cycle, and from the memory. The second source is held in a register for one cycle. It is needed because the operation's read issued in the cycle of that write, and a read that meets a write of its word returns a corrupt word. Refill claims are forwarded like any other write.

The forwarded value is the whole word that stage 3 computed, not only the nibbles that it wrote, because a corrupt read has no valid nibble left to merge with.

Summary bits, refills and the pool
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - cells per word
     - 3
     - 16
   * - claims per refill (``CLAIM_MAX``)
     - 2
     - 8
   * - pool and slots
     - 4
     - pool and 16 slots
   * - copies of a cell
     - 1 or 2
     - 1 to 15
   * - update queue
     - 1 entry, one new entry a cycle
     - ``REQ_DEPTH``, up to eight a cycle

The summary bit of a word is set when the word has a cell at state 0. It is recomputed from the stage 3 result of every operation on the word, whether or not that operation writes. While a refill of the word is in stages 1 to 3, the bit is masked. A refill takes the next word after the last one refilled whose masked bit is set, and the pointer moves when the refill enters stage 1.

The pool fill counts the cells in the pool and slots, plus ``CLAIM_MAX`` for every refill in flight, which reserves room in stage 1 and releases it in stage 3. A refill may start while the pool fill plus ``CLAIM_MAX`` is at most the pool size. It takes stage 1 ahead of the update queue while the pool fill is under half the pool size, and otherwise only when the update queue is empty. A refill that finds no free cell writes nothing.

A free that takes a state from 1 to 0 recycles the cell while the pool fill is under half, so it writes 1 and pushes the cell into the pool. A free of a cell that is in the pool or a slot in its stage 3 cycle is dropped.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - data
     - the word in stage 3 equals the memory word before its write lands, so every forwarded merge is exact, and a corrupt read is never used
   * - copies
     - with the pipeline and update queue empty, every state equals the model of copies (0 free, 1 claimed, remaining copies otherwise)
   * - ownership
     - a refill claims only a free cell, no cell is pushed into the pool twice or into a full pool, a pool cell is owned by the pool, a valid free never finds a claimed cell and a free never finds state 0
   * - deadlock
     - a state with no enabled rule is an error, and from every state a state can be reached in which no cell is free, so no free cell is left behind by the summary bits or refills

Left out
~~~~~~~~

The writer takes at most one cell, enqueues one cell or issues one free per cycle, and the update queue holds one entry. Back-to-back operations on one word occur in every stage pairing all the same. The pool and slots are one set, and the bank sees a cell leave it in the cycle that the writer takes it, so the one-cycle delay of ``pool_taken`` is left out. At most one stale free is pending at a time, and the writer does not take a cell with a stale free pending, because such a free is indistinguishable from a valid one (design review, R7). Event codes, the clear after reset and the credit of the update queue are not modelled.

Results
-------

Runs were made with Rumur 2025.02.02, the checker compiled with ``cc -O2 -mcx16``, and 4 threads unless stated.

.. list-table::
   :header-rows: 1

   * - Model
     - Variant
     - States
     - Time
     - Result
   * - link protocol
     - rules of the architecture, credits 1
     - 386,570
     - 25 s (2 threads)
     - counterexample, fetch loaded a cell out of order
   * - link protocol
     - same, P given only while its fetch is in flight
     - 167,886
     - 5 s
     - counterexample, fetch returned a link other than the last written
   * - link protocol
     - with rule 5, credits 1
     - 260,191
     - 65 s
     - no error, liveness holds
   * - link protocol
     - with rule 5, credits 2
     - 319,915
     - 98 s (2 threads)
     - no error, liveness holds
   * - state pipeline
     - as described
     - 12,345,925
     - 81 s
     - no error, liveness holds

Each model was also run with a fault put in, to show that it detects it. The faults were removed afterwards.

.. list-table::
   :header-rows: 1

   * - Fault
     - States to failure
     - Failure
   * - link read issues beside a write of its word at the head of the write queue
     - 337
     - read and write of one word in one cycle
   * - fetch ignores link writes of its sub-bank in staging (design review, R6)
     - 516
     - fetch of a link that was never written
   * - link writes granted with a fetch reach the bank after its read
     - 329
     - fetch of a link that was never written
   * - refill claims not forwarded from stage 3 to stage 2 (design review, R1)
     - 361
     - stage 3 works on a stale word
   * - refill claims neither forwarded nor held for the read that met them
     - 364
     - read met a write of its word

Running
-------

``make -C model/murphi BUILD=folder`` writes the generated checkers and their logs to ``folder/model`` (default ``/tmp/qm-model``) and stops at the first failing or cut run. ``THREADS`` sets the checker threads (default 4). ``HOLD_LAST_LOADED`` is true, as the specification takes rule 5 above, and setting it to false shows the counterexample again.
