qm_bank-05: request-queue depth from the first cell count
==========================================================

The plan sizes a bank at about 20,000 cells and leaves the depth of its request queues (``REQ_DEPTH``) free between 4 and 16. The first synthesis at the planned depth of 8 gave 16,661 cells, so the depth was raised to the value whose synthesized count comes nearest 20,000.

.. list-table::
   :header-rows: 1

   * - ``REQ_DEPTH``
     - cells after synthesis
     - cell area with macros (um2)
   * - 8
     - 16,661
     - 3,874.8
   * - 10
     - 20,160
     - 4,351.9
   * - 11
     - 22,680
     - 4,660.5

Each step of depth adds nine queue entries of 18 to 29 bits with their insertion logic, about 1,300 to 2,500 cells. ``REQ_DEPTH`` is now 10. The figures come from synthesis of the bank alone at the slow corner (``make synth-qm_bank``) on the commit that introduced the depth of 8, with the depth edited in a scratch copy. The sustained workload is still measured at depths 4, 8 and 16 (``make sweep``).
