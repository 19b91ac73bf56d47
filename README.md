# Waipukurau-QM

Waipukurau-QM is the cell allocator and queue manager slice of a 25.6 Tb/s switch chip, in ASAP7 at 800 MHz. One slice allocates, links and frees the 16,384 cells of a quarter of the shared buffer for eight egress ports, with eight lanes each for allocate, enqueue, dequeue and free, 32 queues kept as two linked lists each, and an APB register block with 56 event counters. Cell states and next-cell links sit in 40 two-port register files, five in each of eight hardened bank partitions (`qm_bank`), placed in two rows around the central strip of the top level (`qm_slice`).

![qm_slice, routed](doc/images/qm_slice_routed.png)

## Targets and results

The RTL of commit f3e94b1 mends four functional faults of the frozen RTL (dequeues that collapsed once queues held a backlog, credit counts cut to the counter width at small `REQ_DEPTH`, allocation that stopped with free cells in one bank only, and a core reset that could end a register read with 0), and flat timing now fails on negative slack (run record qm_slice-38). The bank's netlist and layout are unchanged by it, and the top was laid out again. All figures come from an empty build folder at commit fe34658, whose design is that of f3e94b1. The bank's come from its whole sign-off runs qm_bank-19 and, for the late change, qm_bank_eco-09, both SIGNOFF PASS. The top's layout, flat timing and own checks come from qm_slice-38, and its timing, power, mutant and coverage figures from its whole sign-off run qm_slice-39, which passed every check but size (open) and levels. Levels failed only because the bank runs were still going when the top's run started, and it passed when run alone afterwards on the same layout. Because of that, the top's power and IR drop in that run leave out the banks, and the table gives them from the whole run of the top over the changed banks, qm_slice_eco-07 on the same commit and layout, which ends SIGNOFF OPEN with 29 checks passed and only size open. The register files have a typical-only timing view, so every figure that depends on them is an estimate.

| target | limit | qm_bank | qm_slice |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty, 1.25 ns | slack >= 0 | +0.047 ns | +0.034 ns, flat +0.020 ns |
| hold at SS and FF, 10 ps uncertainty | slack >= 0 | +0.011 ns | +0.009 ns, flat +0.006 ns |
| shift mode at 100 MHz, flat | slack >= 0 | | setup +0.577 ns, hold +0.006 ns |
| port budgets: writer lanes 500 ps, scheduler and reader lanes 680 ps, APB 4 ns | met from the mean clock arrival | own budgets of 0.8 ns in and out, proved by flat timing (worst setup path across a bank edge +73.4 ps, worst hold path +30.6 ps) | met; port registers within 21.3 ps of the mean at SS (at most 62.5) |
| slew at SS | at most 0.32 ns | met | met, worst 0.2403 ns |
| sustained enqueues and dequeues a cycle, short queues | >= 6.0 | tested in place | 6.500 and 6.498; 6.489 at `REQ_DEPTH` 4 and 6.498 at 16 |
| dequeues a cycle, 32 queues of 120 cells drained | >= 6.0 | tested in place | 6.397; 6.287 at `REQ_DEPTH` 4 and 6.43 at 16 |
| mixed workload, 6.5 a cycle offered, 1,200 cycles | >= 6.0 | tested in place | 6.500 and 6.491, queues steady; 6.474 at `REQ_DEPTH` 4 (open in a long run, see below) |
| dequeue loop | <= 10 cycles | | 8 cycles (`deq_refetch_cycles`) |
| partition utilization | 56% | 55.8% (outline 138.294 x 70.740 um) | |
| channels between banks | <= 10 um | | 9.45 um |
| routing layers | M1-M6 bank, M1-M7 top | clean | clean |
| static IR drop, 3% shared out | 1.0% bank, 2.0% top | 0.69% | 1.44% VDD, 1.17% VSS (qm_slice_eco-07) |
| SLVT share | <= 35% | 0.0% | 0.0% |
| cells after synthesis | planned 20,000 bank, 16,000 top | 20,150 (`REQ_DEPTH` 10) | 73,151 (open) |
| DRC and LVS | clean | clean | clean |
| mutants caught, all and control | 85%, 70% | 100%, 95% | 93.3%, 100% (survivors 14 and 27; 27 caught by the bench of commit 3fb1657) |
| bench, 12 runs together | under 40 s | | 28.9 s one after another beside sign-off runs; 29.4 s inside sign-off |
| lines and branches covered | 90% | 100%, 99.0% | 99.7%, 99.0% |
| power on the workload run (TT) | | 31.31 mW, 28.17 mW of it in the register files | 265.9 mW, the banks included (qm_slice_eco-07) |
| late change: cells added and moved | moved < 2% of 25,687 | 4 added, 0 moved | top unchanged |

The top's die is 583.686 x 259.740 um.

## Status

RTL freeze: the RTL of commit 39006b9 was frozen, and later RTL changes need a reason from a report, a review or a failing test. The late change is kept as patches in `eco/`. The change set of commits f1e274d to f3e94b1 changes the top's RTL for four faults that failing tests showed, each now tested by the bench (run record qm_slice-38).

Closed: the specification, the protocol models (the link protocol model now has three loaded cells a list), the RTL of both levels, the self-checking bench, the own checks and their failing cases (`make checks-qm_bank checks-qm_slice check-cases`, all passed on commit fe34658), flat timing in both modes at SS and FF over the banks and over the changed banks, the bank partition and its late change (SIGNOFF PASS, qm_bank-19 and qm_bank_eco-09), CI (16 of 16 steps in 1,085 s on a fresh clone of commit fe34658 with an empty home, beside two sign-off runs), and, on the top, every check of sign-off but size and levels (qm_slice-39).

Open:

- The top synthesizes to 73,151 cells (buffers and ties aside), against the specification's planned 16,000 and the 48,000 that sign-off's size check allows (in `signoff/pending`). Three rounds of rework had reached 63,136, and the fetch path that sustains dequeues with a backlog (a third loaded cell a list and four held responses a sub-bank) added about 10,000. The two lane crossbars of the queue table and the storage at the bank ports are the largest parts.
- The top's whole run qm_slice-39 ends SIGNOFF FAIL on levels, because its levels check found the bank runs still going when it started, so its power (15.38 mW) and IR drop (0.22%) leave out the banks. The check passed when run alone after the bank runs had ended. The top over the changed banks (`qm_slice_eco`), judged by its own whole run qm_slice_eco-07 after every bank run had ended, ends SIGNOFF OPEN on size alone, with levels passed.
- Mutant 14 of the top holds the APB block's copy of the core reset high and changes only an access that the specification lets end either way.
- Mutant 27 of the top's free path survived both top runs (the room check of free lane 0 always takes the answer after a pop, which lets its lane queue take one free more than it holds). The bench of commit 3fb1657 backs up the frees of lane 0 and fails on that mutant, applied alone to a copy of the RTL, and its design and bench checks pass at `REQ_DEPTH` 10, 4 and 16. The whole runs were not repeated with that bench.
- The locked planned sizes (40,000 and 32,000 cells) are twice the requirements' estimates (in `signoff/pending`).
- At `REQ_DEPTH` 4 the frees do not reach 6 a cycle in a long run. The update queue's four credits come back five cycles after their grants (0.8 a bank a cycle), and a free that waits for its bank holds its lane. A 10,000-cycle mixed workload in a separate simulation gave 5.6 enqueues and dequeues a cycle at depth 4, with the old and the new fetch path alike. The bench's 1,200-cycle mixed window passes at depth 4 (6.474) and does not show it. At depth 10, from a backlog of 3,840 cells, the frees kept up at about 6.1 a cycle against 6.5 offered.
- The fetch round trip is 8 cycles, within the required 10 but two more than the plan's 6 (specification, section Dequeue loop).
- The response choice was shown to starve a response in a separate simulation of the router (design review, G1) and now rotates, but no bench run reaches that case.
- The 12 runs of the bench took 28.9 s one after another beside the sign-off runs (bench of commit f3e94b1), about 1.2 times as long as the bench before the new tests, and closer to the 40-second bound.
- The shift mode leaves the APB ports' paths from inputs to outputs untimed. That rests on the bus being idle while the chains shift, a rule of the integration notes. The checker `tests/shift_bus_rule.sv` enforces it in the project's scan shift simulation, where the bus is held idle, and fails on the case `apb_busy_in_shift`. The chip's own test sequence must keep the rule.
- A mutant that writes a word's summary bit a cycle early after its refill is issued, from an earlier draw, is still not caught.

The design is not signed off: the top has no SIGNOFF PASS.

## Building and testing

The project needs the sign-off command `signoff` (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Rumur for the protocol models, ImageMagick for the pictures, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off's lock, design, bench, coverage and mutant checks of both levels and the late change's bench, the bank flow to placement with its checks, equivalence of the placed bank, early sign-off of both levels, and the floorplan check with its failing case |
| `make model` | the two protocol models (outside CI) |
| `make sweep` | the sustained workload, the backlog drain and the mixed workload at `REQ_DEPTH` 4, 10 and 16 |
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
