# Waipukurau-QM

Waipukurau-QM is the cell allocator and queue manager slice of a 25.6 Tb/s switch chip, in ASAP7 at 800 MHz. One slice allocates, links and frees the 16,384 cells of a quarter of the shared buffer for eight egress ports, with eight lanes each for allocate, enqueue, dequeue and free, 32 queues kept as two linked lists each, and an APB register block with 56 event counters. Cell states and next-cell links sit in 40 two-port register files, five in each of eight hardened bank partitions (`qm_bank`), placed in two rows around the central strip of the top level (`qm_slice`).

![qm_bank, routed](doc/images/qm_bank_routed.png)

## Targets and results

`qm_bank` figures come from its whole sign-off run, which ends SIGNOFF PASS (run qm_bank-10 in [runs/](runs/), on commit a211099, and again with the same figures on commit 437e1a9, whose netlist is the same byte for byte). `qm_slice` figures come from its routed layout and a sign-off run of the timing and layout checks (run qm_slice-18, on the RTL of commit c1a8dda), from flat timing with the banks' netlists and parasitics (`make flat-timing`), and from the bench. The register files have a typical-only timing view, so every figure that depends on them is an estimate.

| target | limit | qm_bank | qm_slice |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty, 1.25 ns | slack >= 0 | +0.047 ns | +0.019 ns, flat +0.019 ns |
| hold at SS and FF, 10 ps uncertainty | slack >= 0 | +0.011 ns | +0.010 ns, flat +0.010 ns |
| shift mode at 100 MHz | slack >= 0 | setup +4.719 ns, hold +0.011 ns | setup +0.731 ns, hold +0.010 ns |
| port budgets: writer lanes 500 ps, scheduler and reader lanes 680 ps, APB 4 ns | met from the mean clock arrival | own budgets of 0.8 ns in and out | met; port skew 29 ps |
| sustained enqueues and dequeues a cycle | >= 6.0 | tested in place | 6.500 and 6.502; 6.49 to 6.50 at `REQ_DEPTH` 4, 8 and 16 |
| dequeue loop | <= 10 cycles | | 8 cycles (`deq_refetch_cycles`) |
| partition utilization | 56% | 55.8% | |
| channels between banks | <= 10 um | | 9.45 to 9.88 um |
| routing layers | M1-M6 bank, M1-M7 top | 0 router markers | 0 router markers |
| static IR drop, 3% shared out | 1.0% bank, 2.0% top | 0.69% | not judged yet |
| SLVT share | <= 35% | 0.0% | 0.0% |
| cells after synthesis | planned 20,000 bank, 16,000 top | 20,150 (`REQ_DEPTH` 10) | 65,666 (open) |
| DRC and LVS | clean | clean | not run yet |
| mutants caught, all and control | 85%, 70% | 86.7%, 85% | 96.7%, 75% |
| lines and branches covered | 90% | 100%, 98.98% | 99.73%, 98.92% |
| power on the sustained workload (TT) | | 31.12 mW, 28.17 mW of it in the register files | not run yet |

The bank's die is 138.294 x 70.740 um and the top's 583.686 x 250.020 um.

## Status

Closed: the specification, the protocol models, the RTL of both levels, the self-checking bench, and the bank partition, which signs off (SIGNOFF PASS). The top is routed to GDS, and sign-off's slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics, placement, macros, grid and routing checks pass on it.

Open, each listed in `signoff/pending` or below:

- The top synthesizes to 65,666 cells, against the specification's planned 16,000 and the 48,000 that sign-off's size check allows. The crossbars of the queue table and the storage at the bank ports are the largest parts.
- The top's drc, lvs, power, ir and function checks have not been run, and the flow's own drop estimate (2.35% and 2.73%, with its own feed points) is above the top's 2.0%.
- The strip between the bank rows is 100 um, set by global routing, where the plan estimated 70 um.
- A shift-mode false path on the APB ports has no proof or bench assertion yet.
- The locked planned sizes (40,000 and 32,000 cells) are twice the requirements' estimates.

The design is not signed off: the top has no SIGNOFF PASS.

## Building and testing

The project needs the sign-off command `signoff` (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Rumur for the protocol models, ImageMagick for the pictures, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off's lock, design, bench and mutant checks of both levels, the bank flow to placement with its checks, equivalence of the placed bank, early sign-off of both levels, and the floorplan check with its failing case |
| `make model` | the two protocol models (outside CI) |
| `make sweep` | the sustained workload at `REQ_DEPTH` 4, 8 and 16 |
| `make final-qm_bank`, `make signoff-qm_bank` | the bank to GDS, and its whole sign-off |
| `make place-qm_slice`, `make layout-qm_slice`, `make flat-timing` | the top to placement and to GDS, and flat timing across both levels |
| `make checks-qm_bank`, `make check-cases` | the project's own checks of a finished level, and their failing cases |
| `make signoff`, `make handoff` | every level rebuilt and judged, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of both levels; neither has yet run end to end in one call |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, transfers, registers and resets of the slice and the bank
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [runs/](runs/): the table of runs and a record of each run that decided something
