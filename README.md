# Waipukurau-QM

Waipukurau-QM is the cell allocator and queue manager slice of a 25.6 Tb/s switch chip, in ASAP7 at 800 MHz. One slice allocates, links and frees the 16,384 cells of a quarter of the shared buffer for eight egress ports, with eight lanes each for allocate, enqueue, dequeue and free, 32 queues kept as two linked lists each, and an APB register block with 56 event counters. Cell states and next-cell links sit in 40 two-port register files, five in each of eight hardened bank partitions (`qm_bank`), placed in two rows around the central strip of the top level (`qm_slice`).

![qm_slice, routed](doc/images/qm_slice_routed.png)

## Targets and results

All figures come from commit 1c3f505, whose design is that of commit 49f6eda, rebuilt from an empty build folder by `make signoff` (run record qm_slice-43). Every layout came out identical to the earlier step-by-step build. The bank's figures come from that run's qm_bank-21 and, for the late change, qm_bank_eco-11, both SIGNOFF PASS. The top's come from qm_slice-43 (SIGNOFF OPEN, every check passed but size) and from the top over the changed banks, qm_slice_eco-09 (SIGNOFF OPEN, every check passed but size), with the same run's flat timing and own checks. The bench runs update_head and link_hold were added after that run, and the bench, coverage and mutant figures of both levels come from CI on commit c1f419c (16 of 16 steps in 907 s on a fresh clone, alone). Sign-off's lock check was not applicable in that clone and passed on its own in the project's checkout. The sustained figures are the bench's in sign-off at the design's `REQ_DEPTH` of 10 and in `make sweep` at 4 and 16. The register files have a typical-only timing view, so every figure that depends on them is an estimate.

| target | limit | qm_bank | qm_slice |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty, 1.25 ns | slack >= 0 | +0.047 ns | +0.028 ns, flat +0.011 ns |
| hold at SS and FF, 10 ps uncertainty | slack >= 0 | +0.011 ns | +0.007 ns, flat +0.007 ns |
| shift mode at 100 MHz, flat | slack >= 0 | | setup +0.700 ns, hold +0.007 ns |
| port budgets: writer lanes 500 ps, scheduler and reader lanes 680 ps, APB 4 ns | met from the mean clock arrival | own budgets of 0.8 ns in and out, proved by flat timing (worst setup path across a bank edge +62.5 ps, worst hold path +34.6 ps) | met; port registers within 25.8 ps of the mean at SS (at most 62.5) |
| slew at SS | at most 0.32 ns | met | met, worst 0.194 ns |
| sustained enqueues and dequeues a cycle, short queues | >= 6.0 | tested in place | 6.500 and 6.502; 6.500 and 6.500 at `REQ_DEPTH` 4, 6.500 and 6.502 at 16 |
| frees in random bank order: six a cycle handed over, then the sustained mix with frees 10 to 600 cycles after the response | >= 6.0 a cycle, frees keeping up | tested in place | hand-over 5.996 a cycle with 2 left waiting; 6.500 enqueues, 6.500 dequeues and 6.504 frees a cycle, overdue frees steady near 8; 6.496 frees a cycle at `REQ_DEPTH` 4 and 6.518 at 16 |
| dequeues a cycle, 32 queues of 120 cells drained | recorded, no limit (it depends on the sub-banks of the queued cells) | tested in place | 6.200; 6.230 at `REQ_DEPTH` 4 and 6.200 at 16 |
| mixed workload, 6.5 a cycle offered, 1,200 cycles | >= 6.0 | tested in place | 6.500 and 6.489, queues steady; 6.491 at `REQ_DEPTH` 4 and 6.489 at 16 |
| dequeue loop | <= 10 cycles | | 8 cycles (`deq_refetch_cycles`) |
| partition utilization | 56% | 55.8% (outline 138.294 x 70.740 um) | |
| channels between banks | <= 10 um | | 9.45 um |
| routing layers | M1-M6 bank, M1-M7 top | clean | clean |
| static IR drop, 3% shared out | 1.0% bank, 2.0% top | 0.69% | 1.44% VDD, 1.17% VSS, the banks included |
| SLVT share | <= 35% | 0.0% | 0.0% |
| cells after synthesis | planned 20,000 bank, 16,000 top | 20,150 (`REQ_DEPTH` 10) | 81,895 (open) |
| DRC and LVS | clean | clean | clean |
| mutants caught, all and control | 85%, 70% | 100%, 95% | 96.7%, 100% (survivor 14, below; CI on commit c1f419c) |
| bench, 12 runs together | under 40 s | 43.6 s in CI's run beside the top's checks (commit c1f419c) | 40.5 s in CI's run of the design checks alone (commit c1f419c), 43.0 s inside the top's sign-off run before the runs update_head and link_hold (open, see below) |
| lines and branches covered | 90% | 100%, 99.0% | 99.8%, 99.1% |
| power on the workload run (TT) | | 31.32 mW, 28.17 mW of it in the register files | 267.95 mW, the banks included |
| late change: cells added and moved | moved < 2% of 25,687 | 4 added, 0 moved | top unchanged |

The top's die is 583.686 x 259.740 um.

## Status

RTL freeze: the RTL of commit 39006b9 was frozen, and later RTL changes need a reason from a report, a review or a failing test. The late change is kept as patches in `eco/`.

Closed: the specification, the protocol models, the RTL of both levels, the self-checking bench, the own checks and their failing cases (`make checks-qm_bank checks-qm_slice check-cases`, all passed on commit 1c3f505), flat timing in both modes at SS and FF over the banks and over the changed banks, the bank partition and its late change (SIGNOFF PASS, qm_bank-21 and qm_bank_eco-11), CI (16 of 16 steps in 907 s on a fresh clone of commit c1f419c with an empty home, alone), and on the top and on the top over the changed banks, every check of sign-off but size (qm_slice-43 and qm_slice_eco-09), all from an empty build folder.

Open:

- The top synthesizes to 81,895 cells (buffers and ties aside), against the specification's planned 16,000 and the 48,000 that sign-off's size check allows (in `signoff/pending`). The queue table's lane crossbars, the storage at the bank ports, the fetch path that sustains dequeues with a backlog (about 10,000 cells) and the staging of frees by bank (about 8,800) are the largest parts.
- The locked planned sizes (40,000 and 32,000 cells) are twice the requirements' estimates (in `signoff/pending`).
- Mutant 14 survives the top's run and has no test. It holds the APB block's copy of the core reset high and changes only an access that the specification lets end either way. The runs update_head and link_hold, which catch mutants 110 and 109, aim at word 37 of each bank's state words and at bank 5, sub-bank 3, where those mutants lie. A like fault in another word or sub-bank is reached only by chance. The whole sign-off runs (qm_slice-43) predate these two runs.
- The backlog drain of 32 queues of 120 cells gives 6.200 dequeues a cycle with the bench's seed, and 5.905 to 6.230 over seeds 1 to 12 at `REQ_DEPTH` 4 and 5.960 to 6.230 over seeds 1 to 5 at 10 (run record qm_slice-41). While every list fetches, a fetch waits for the lower fetch groups that read its sub-bank in the same cycle, so queues with a higher number modulo 4 give fewer cells, and the figure depends on the sub-banks of the cells that the queues hold. The specification gives it no limit. The bound of six a cycle holds on the sustained and mixed workloads.
- The run with frees in random bank order is unicast, so the copy updates that share a bank's update queue with the frees do not load it. Its steady-state check holds the frees to the offered 6.5 a cycle, not to the required 6.0.
- The fetch round trip is 8 cycles, within the required 10 but two more than the plan's 6 (specification, section Dequeue loop).
- The response choice was shown to starve a response in a separate simulation of the router (design review, G1) and now rotates, but no bench run reaches that case.
- The shift mode leaves the APB ports' paths from inputs to outputs untimed. That rests on the bus being idle while the chains shift, a rule of the integration notes. The checker `tests/shift_bus_rule.sv` enforces it in the project's scan shift simulation, where the bus is held idle, and fails on the case `apb_busy_in_shift`. The chip's own test sequence must keep the rule.
- The bench's twelve runs take 40.5 s in CI's run of the top's design checks and 43.6 s in its run of the bank's (commit c1f419c), over the 40 s that sign-off asks of them together. The runs update_head and link_hold added about 4 s.
- A mutant that writes a word's summary bit a cycle early after its refill is issued, from an earlier draw, is still not caught.

The design is not signed off: the top has no SIGNOFF PASS.

## Building and testing

The project needs the sign-off command `signoff` (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Rumur for the protocol models, ImageMagick for the pictures, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off's lock, design, bench, coverage and mutant checks of both levels and the late change's bench, the bank flow to placement with its checks, equivalence of the placed bank, early sign-off of both levels, and the floorplan check with its failing case |
| `make model` | the two protocol models (outside CI) |
| `make sweep` | the sustained workload, the backlog drain, the mixed workload and the run with frees in random bank order at `REQ_DEPTH` 4, 10 and 16 |
| `make final-qm_bank`, `make signoff-qm_bank` | the bank to GDS, and its whole sign-off |
| `make layout-qm_slice`, `make flat-timing` | the top to GDS, and flat timing across both levels in both modes |
| `make eco-qm_bank`, `make eco-qm_slice`, `make flat-timing-eco` | the late change on the routed bank, the top's GDS over it, and flat timing with it |
| `make checks-qm_bank`, `make checks-qm_slice`, `make check-cases` | the project's own checks of a finished level whose views are written (scan shift with the shift bus rule, unknowns after reset, SLVT share, utilization and channels, clock trees), and their failing cases |
| `make signoff`, `make handoff` | every level rebuilt and judged, the late change included (the two banks are judged side by side, the two top-level runs one after the other), and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of both levels |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, floorplan, clocking and the late change
- [doc/interface.rst](doc/interface.rst): ports, transfers, registers and resets of the slice and the bank
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [runs/](runs/): the table of runs and a record of each run that decided something
