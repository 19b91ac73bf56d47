# Waipukurau-QM

Waipukurau-QM is the cell allocator and queue manager slice of a 25.6 Tb/s switch chip, in ASAP7 at 800 MHz. One slice allocates, links and frees the 16,384 cells of a quarter of the shared buffer for eight egress ports, with eight lanes each for allocate, enqueue, dequeue and free, 32 queues kept as two linked lists each, and an APB register block with 56 event counters. Cell states and next-cell links sit in 40 two-port register files, five in each of eight hardened bank partitions (`qm_bank`), placed in two rows around the central strip of the top level (`qm_slice`).

![qm_slice, routed](doc/images/qm_slice_routed.png)

## Targets and results

The figures of `qm_bank` and its late change (`qm_bank_eco`) come from whole sign-off runs on the frozen RTL of commit 39006b9 (runs qm_bank-11 and qm_bank_eco-01), both SIGNOFF PASS, repeated with the same figures from an empty build folder at commits 63f2133 and c1b02c6 (qm_bank-12, qm_bank_eco-02, qm_bank-13, qm_bank_eco-03), and with the bench of commit 988433a (qm_bank-14, qm_bank_eco-04). Their function checks, gate simulation and power were repeated with the same figures on the bench of commit bc15135 (qm_bank-15, qm_bank_eco-05) and on those of commits 60c75ff (qm_bank-16, qm_bank_eco-06) and 33b72f5 (qm_bank-17, qm_bank_eco-07). Those of `qm_slice` come from the whole sign-off run qm_slice-33 on commit 2344df5, over the layout rebuilt from an empty build folder in qm_slice-30, which ends SIGNOFF OPEN with 29 checks passed and only the size check open. Its function checks, gate simulation and power passed again with the same figures on the benches of commits bc15135 (qm_slice-34), 60c75ff (qm_slice-35) and 33b72f5 (qm_slice-37). The top over the changed banks (`qm_slice_eco`) ends the same way in its whole run qm_slice_eco-03 on commit 279e69b, with the same bench and patience, with 30 checks passed and only size open, and its function checks, gate simulation and power passed again on the benches of commits bc15135 (qm_slice_eco-04), 60c75ff (qm_slice_eco-05) and 33b72f5 (qm_slice_eco-06). The mutant and coverage figures come from qm_bank-17 and qm_slice-37. Flat timing comes from `make flat-timing` on that layout (repeated in qm_slice-30), the last column of the own checks from `make checks-qm_slice` after `make views-qm_slice`. The register files have a typical-only timing view, so every figure that depends on them is an estimate.

| target | limit | qm_bank | qm_slice |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 40 ps uncertainty, 1.25 ns | slack >= 0 | +0.047 ns | +0.023 ns, flat +0.008 ns |
| hold at SS and FF, 10 ps uncertainty | slack >= 0 | +0.011 ns | +0.011 ns, flat +0.012 ns |
| shift mode at 100 MHz, flat | slack >= 0 | | setup +0.642 ns, hold +0.012 ns |
| port budgets: writer lanes 500 ps, scheduler and reader lanes 680 ps, APB 4 ns | met from the mean clock arrival | own budgets of 0.8 ns in and out, proved by flat timing (worst path across a bank edge +9 ps, worst functional one +26 ps) | met; port registers within 23 ps of the mean at SS (at most 62.5) |
| slew at SS | at most 0.32 ns | met | met, worst 0.2735 ns |
| sustained enqueues and dequeues a cycle | >= 6.0 | tested in place | 6.500 and 6.502; 6.49 to 6.50 at `REQ_DEPTH` 4, 8 and 16 |
| dequeue loop | <= 10 cycles | | 8 cycles (`deq_refetch_cycles`) |
| partition utilization | 56% | 55.8% (outline 138.294 x 70.740 um) | |
| channels between banks | <= 10 um | | 9.45 um |
| routing layers | M1-M6 bank, M1-M7 top | clean | clean |
| static IR drop, 3% shared out | 1.0% bank, 2.0% top | 0.69% | 1.43% VDD, 1.17% VSS |
| SLVT share | <= 35% | 0.0% | 0.0% |
| cells after synthesis | planned 20,000 bank, 16,000 top | 20,150 (`REQ_DEPTH` 10) | 63,136 (open) |
| DRC and LVS | clean | clean, and on two more draws of windows (qm_bank-15) | clean, and on a second draw of windows (qm_slice-34) |
| mutants caught, all and control | 85%, 70% | 100%, 95% | 96.7%, 100% |
| bench, 12 runs together | under 40 s | | 33.5 s one after another on an otherwise idle machine (bench of commit 33b72f5); 32.1 s for the bench of commit c1cad48 |
| lines and branches covered | 90% | 100%, 99.0% | 99.7%, 98.95% |
| power on the sustained workload (TT) | | 31.12 mW, 28.17 mW of it in the register files | 261.4 mW, the banks included |
| late change: cells added and moved | moved < 2% of 25,687 | 4 added, 0 moved | top unchanged |

The top's die is 583.686 x 259.740 um.

## Status

RTL freeze: the RTL of commit 39006b9 is frozen. Later RTL changes need a reason from a report, a review or a failing test, and the late change is kept as patches in `eco/`.

Closed: the specification, the protocol models, the RTL of both levels, the self-checking bench within its 40 s bound, CI within its 20 minutes (1,032 s on a fresh clone of commit e403ec4 and 1,083 s on one of commit 64737fc, with nothing else running, 810 s on one of commit 60c75ff, whose first 12 minutes overlapped the end of a function run of the top over the changed banks, and 1,199 s on one of commit 33b72f5 beside two mutant draws of the top), the bank partition (SIGNOFF PASS), the late change on the bank (SIGNOFF PASS, with the frozen layout kept), and, on the top and on the top over the changed banks, every check but size: timing in both modes at SS and FF, flat timing, slew and capacitance, static drop, DRC, LVS, equivalence, gate simulation, crossings, clocks, coverage and mutants.

Open:

- The top synthesizes to 63,136 cells, against the specification's planned 16,000 and the 48,000 that sign-off's size check allows, after three rounds of rework (in `signoff/pending`). The two lane crossbars of the queue table and the storage at the bank ports are the largest parts.
- The locked planned sizes (40,000 and 32,000 cells) are twice the requirements' estimates (in `signoff/pending`).
- The dequeue loop takes 8 cycles, within the required 10 but two more than the plan's 6, because the bank issues a link read from its queue entry with no bypass of an empty queue and a list fetches one cycle after the claim (specification, section Dequeue loop). A queue then gives at most 0.25 cells a cycle where 6 cycles would give 0.33, and the sustained figures still reach 6.5.
- The top over the changed banks (`qm_slice_eco`) ends SIGNOFF OPEN on the size check alone, as the top does (run qm_slice_eco-03, 30 checks passed).
- One mutant survives the bank's bench in place and one the top's in the whole runs' draw (runs qm_bank-17 and qm_slice-37). In the bank, it lets refills go ahead of queued updates at the state port, which changes only when a refill or a free is applied, and the specification leaves that order open. In the top, it holds the APB block's copy of the core reset high and changes only an access that the specification lets end either way.
- Further draws of mutants showed the bench weaker than the whole runs' draw (qm_bank-15, qm_slice-35): with the bench of commit a1eae0f the top's draw on seed 3 caught 83.3% of all mutants, below the limit of 85%. The bench of commit c1cad48 catches six of those draws' survivors, and that of commit 33b72f5, which times the refills against the pace that the specification now states, five more. Repeated as sign-off runs on that commit, the top's draws give 96.7% and 90% (seed 2) and 93.3% and 80% (seed 3) (qm_slice-37). The others are equivalent or change only when an offer or a state write happens, except one that writes a word's summary bit a cycle early after its refill is issued and can cost one refill of a word without a free cell, which is still not caught. A bit of the pool's cell count that the count never reaches survives the bank's seed-2 draw (qm_bank-15), and no test can catch it. The bank's seed-3 draw, repeated as a sign-off run on commit 33b72f5, gives 100% and 90%, and its two control survivors are equivalent (qm_slice-37).
- The shift mode leaves the APB ports' paths from inputs to outputs untimed. That rests on the bus being idle while the chains shift, a rule of the integration notes. The checker `tests/shift_bus_rule.sv` enforces it in the project's scan shift simulation, where the bus is held idle, and fails on the case `apb_busy_in_shift`. The chip's own test sequence must keep the rule.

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
