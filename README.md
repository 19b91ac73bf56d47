# Waipukurau-QM

Waipukurau-QM is the cell allocator and queue manager slice of a 25.6 Tb/s switch chip, in ASAP7 at 800 MHz. One slice allocates, links and frees the 16,384 cells of a quarter of the shared buffer for eight egress ports, with eight lanes each for allocate, enqueue, dequeue and free, 32 queues kept as two linked lists each, and an APB register block with 56 event counters. Cell states and next-cell links sit in 40 two-port register files, five in each of eight hardened bank partitions (`qm_bank`), placed in two rows around the central strip of the top level (`qm_slice`).

![qm_bank, routed](doc/images/qm_bank_routed.png)

## Targets and results

Figures of `qm_bank` come from its whole sign-off run (`make signoff-qm_bank`) on commit e6e1fff. Figures of `qm_slice` come from its placement (run qm_slice-13 in [runs/](runs/)) on commit 51d232f, and from the bench on that commit. The top is placed, not routed, so its timing is an estimate with ideal clocks. The register files have a typical-only timing view, so every figure that depends on them is an estimate.

| target | limit | qm_bank | qm_slice |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty, 1.25 ns | slack >= 0 | +0.074 ns (signed off) | +0.054 ns at placement (estimate) |
| hold at SS and FF, 10 ps uncertainty | slack >= 0 | +0.040 / +0.012 ns (signed off) | +0.001 ns at placement, ideal clocks |
| shift mode, 100 MHz | slack >= 0 | setup +4.718 ns, hold +0.012 ns | not timed yet |
| port budgets: writer 500 ps, scheduler and reader 680 ps, APB 4 ns | constraints hold | bank budgets 0.8 ns in and out (own) | constraints pass early sign-off |
| sustained enqueues and dequeues a cycle | >= 6.0 | bench, tested in place | 6.500 and 6.502; 6.5 at `REQ_DEPTH` 4, 8 and 16 |
| dequeue loop | <= 10 cycles | | 7 cycles (`deq_refetch_cycles`) |
| partition utilization | 56% | 65.2% (open) | |
| channels between banks | <= 10 um | | 9.34 to 9.77 um |
| routing layers | M1-M6 bank, M1-M7 top | M2-M6, 0 router markers | not routed |
| static IR drop, 3% shared out | 1.0% bank, 2.0% top | 0.70% | not run |
| SLVT share | <= 35% | 0.0% | 0.0% (placed netlist) |
| cells after synthesis | planned 20,000 bank, 32,000 top | 20,155 (`REQ_DEPTH` 10) | 64,180 (open) |
| DRC, LVS | clean | clean (0 judged markers) | not run |
| power on the sustained workload | | 30.96 mW at TT, 28.17 mW of it in the register files (estimate) | not run |

## Status

Closed: the specification, the protocol models, the RTL of both levels, the self-checking bench with its sustained, dequeue-loop, reset and directed runs, and the bank partition from RTL to GDS. The bank's sign-off ends SIGNOFF OPEN with only its mutant check open.

Open, each with its figure in `signoff/pending` or above:

- The top synthesizes to 64,180 cells, twice the specification's planned 32,000, so its size check fails. The crossbars of the queue table and the storage at the bank ports are the largest parts.
- The bench catches too few of sign-off's mutants at both levels, and coverage is not yet judged.
- The bank fills 65.2% of its outline against 56%. A larger outline left router markers at two register-file pin columns (run qm_bank-08).
- The top has no clock tree, routing, GDS or sign-off yet, and flat timing across the levels is not run.

The design is not signed off.

## Building and testing

The project needs the sign-off command `signoff` (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Rumur for the protocol models, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off's lock, design, bench and mutant checks of both levels, the bank flow to placement with its checks, equivalence of the placed bank, early sign-off of both levels, and the floorplan check with its failing case |
| `make model` | the two protocol models (outside CI) |
| `make sweep` | the sustained workload at `REQ_DEPTH` 4, 8 and 16 |
| `make final-qm_bank`, `make signoff-qm_bank` | the bank to GDS and its whole sign-off |
| `make place-qm_slice` | the top to placement |
| `make checks-qm_bank`, `make check-cases` | the project's own checks of a finished level, and their failing cases |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, transfers, registers and resets of the slice and the bank
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [runs/](runs/): the table of runs and a record of each run that decided something
