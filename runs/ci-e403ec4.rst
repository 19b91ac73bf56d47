CI on commit e403ec4: the two streams balanced
==============================================

On commit 89caebf the longer of CI's two streams ran the bank's, the top's and the late change's function checks one after the other, while the other stream ended its flow steps after 7 minutes and then stood idle. CI took 1,675 s there. Commit e403ec4 leaves the top's function check alone in the first stream, and runs the bank's function checks after the flow steps in the second one, on 6 threads, so that the two streams together use at most 14 of the machine's 15 cores.

``.ci/run`` ran on a fresh clone of commit e403ec4, with an empty build folder and nothing else running:

::

    PASS function_qm_bank_eco (115 s)
    listed misses: 0
    14 passed, 0 failed
    rc=0 seconds=1032

.. list-table::
   :header-rows: 1

   * - Figure
     - commit 89caebf
     - commit e403ec4
   * - whole CI
     - 1,675 s
     - 1,032 s
   * - the top's function check
     - 876 s
     - 927 s
   * - the bank's function check
     - 274 s
     - 317 s, beside the top's
   * - the 12 runs of the top's bench
     - 31.0 s
     - 41 s, beside the flow steps

Each function check takes a little longer beside the other stream, and the bench's note that over 40 s slows the gate simulation and mutants is printed, but CI now ends within the aim of 20 minutes.

On a fresh clone of commit 64737fc, whose link credit run covers every sub-bank, CI passed its 14 steps in 1,083 s, again with nothing else running.
