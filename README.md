# hortensia-itp

hortensia-itp is the indirect branch target predictor of a two-thread
server core. A fetch request hashes its PC with the thread's 96-bit path
history into a 4-way indirect target table, whose hit names one of 2,048
unique 48-bit targets in a deduplicated eight-bank target store. The
core's BTB reads the same store on two ports, and branch-unit updates
repair the history from 20 checkpoints per thread and train both tables
through a 16-entry queue. The block is built flat in ASAP7 at 850 MHz,
with ten SRAM macros. Revision A0 is the base layout. Revision B0 adds
two functional changes made as scripts on the routed database: ECO A
inserts the fold of target XOR branch PC on a repair, and ECO B adds a
per-thread prediction barrier in the APB register BARRIER.

![layout](doc/layout.png)

The routed layout: 220.3 x 149.0 um core, store group A, the ITT pair and
store group B across the middle, each pair of SRAM columns facing its
channel, with the fetch and BTB pins on the north edge, the update pins
on the south edge and APB on the west edge. `make doc/layout.png` makes
the picture from the final layout.

## Release 1.3 (current release)

Release 1.3 is commit a6768b2. The repository holds no tag for it. It
mends the update credits. With ENABLE cleared, a queue entry that passes
its write slot and another that leaves untrained in the same cycle each
owe a credit, and the RTL of release 1.2 returned only one of them, so
the branch unit lost a credit each time until `rst_n`. The RTL now
counts both and is frozen again at commit 45245a6. A0 is laid out again
from it, ECO A and ECO B are rerun on the new A0 database, and ECO B now
gives each new flop the scan enable of its own clock leaf. test=enable
clears ENABLE between two mispredicts at 48 offsets and checks every
credit (design review, section 8). Its release run, run 52 of
[runs/](runs/README.rst), `make signoff SIGNOFF_FLAGS=--release` in a
fresh clone with an empty build folder and an empty HOME, gave SIGNOFF
PASS at A0, ECO A and ECO B under the release bars with nothing
pending, in 53 minutes on eight threads. The committed views of
each revision passed the rebuilt check, every own check passed, each of
its 47 bad inputs failed and both equivalence jobs ended EQUIVALENT; the
verdict lines are in
[runs/signoff-release-1.3.txt](runs/signoff-release-1.3.txt). Run 51,
one sign-off run with `--record` a level, wrote the runs/signoff.csv that
the release run compared with.

| Target of this change | Bar | A0 | B0 ECO A | B0 ECO B | Met |
|---|---|---|---|---|---|
| Credits with ENABLE cleared | all 16 back at every offset | 48 of 48 offsets | 48 of 48 offsets | 48 of 48 offsets | yes |
| Bad RTL copy with the one-bit credit | fails test=enable | fails at 7 offsets | not a listed case | not a listed case | yes |
| Layout and ECOs redone on the mended RTL | sign-off passes | pass | pass, 69 cells | pass, 143 cells | yes |
| Equivalence of each netlist with its RTL | proved | pass | pass | pass | yes |
| Mutants caught (all, control) | 85% and 70% at least | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | yes |
| Bench runs | all pass | 12 of 12 | 12 of 12 | 12 of 12 | yes |

The bad copy `enable-credits` restores the one-bit credit of release
1.2 and loses a credit at 7 of the 48 offsets (runs/, section 2.22).
The same change on the RTL of either B0 revision failed at the same
offsets, but it is not among the listed cases of `make
eco-bench-cases`.

## Release 1.2 (previous release)

Release 1.2 is commit 4f6e903. The repository holds no tag for it. It
completes the interface and the bench, with the RTL, the layout scripts
and the ECO scripts as in release 1.1: the interface states in which
cycles each BTB port's ready is high, and the bench predicts both
readies in every cycle; each mutant that survived release 1.1 is caught
by a new check; test=early_update and test=slots run as stated; and the
B0 bench has bad copies for PC bits 47:40 of ECO A and for queued
training writes under the barrier that keep the credits. Its release
run, run 45 of [runs/](runs/README.rst), `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder
and an empty HOME, gave SIGNOFF PASS at A0, ECO A and ECO B under the
release bars with nothing pending, in 117 minutes on eight threads.
The committed views of each revision passed the rebuilt check, every
own check passed, each of its 46 bad inputs failed and both
equivalence jobs ended EQUIVALENT; the verdict lines are in
[runs/signoff-release-1.2.txt](runs/signoff-release-1.2.txt). Record
run 44, one whole `make signoff SIGNOFF_FLAGS=--record` at commit
0a65240, wrote the runs/signoff.csv that the release run compared with
([runs/signoff-record-1.2.txt](runs/signoff-record-1.2.txt)). The final
DEF of each revision is byte for byte that of release 1.1's layouts,
rebuilt from its commit (runs/, section 2.20).

| Target of this change | Bar | A0 | B0 ECO A | B0 ECO B | Met |
|---|---|---|---|---|---|
| Mutants caught, draw over all modules | every survivor caught or shown equivalent | 30 of 30 (29) | 30 of 30 (28) | 30 of 30 (27) | yes |
| Mutants caught, control draw | every survivor caught or shown equivalent | 20 of 20 (18) | 20 of 20 (18) | 20 of 20 (18) | yes |
| BTB ready predicted in every cycle | fails on a difference either way | 226,328 port cycles | 231,310 port cycles | 295,986 port cycles | yes |
| Bad RTL copies of the bench | each fails its run | 16 of 16 (7) | 2 of 2 (1) | 14 of 14 (12) | yes |
| Bench runs | all pass | 12 of 12 | 12 of 12 | 12 of 12 | yes |
| Final DEF | release 1.1's | equal | equal | equal | yes |

Release 1.1's figures are in brackets. The BTB ready figures are the
port cycles compared over the 12 bench runs of run 43; in 2.1%, 2.1% and
2.7% of them the bench accepts either value (Status, below).

## Release 1.1

Release 1.1 is commit c9954fe. The repository holds no tag for it. It
recovers clock-tree power on A0 and on both B0 revisions, with the RTL,
the testbench and the bad RTL copies as in release 1.0. Its release
run, run 42 of [runs/](runs/README.rst), `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder
and an empty HOME, gave SIGNOFF PASS at A0, ECO A and ECO B under the
release bars with nothing pending, in 129 minutes on eight threads.
The committed views of each revision passed the rebuilt check, every
own check passed, each of its 34 bad inputs failed and both
equivalence jobs ended EQUIVALENT; the verdict lines are in
[runs/signoff-release-1.1.txt](runs/signoff-release-1.1.txt). Record run
41, one whole `make signoff SIGNOFF_FLAGS=--record` at commit 34a7f10,
wrote the runs/signoff.csv that the release run compared with
([runs/signoff-record-1.1.txt](runs/signoff-record-1.1.txt)). The
figures below are those of run 42.

The ungated part of the clk tree of release 1.0 had grown to 68
buffers in 14 levels: the tree builder delayed each leaf of the
registers and gates on the ungated clock to the latency of the
checkpoint rings with a chain of large buffers of its own, all of which
toggle in every cycle (runs/, section 2.16). The ungated loads now form
one branch with a tree of its own, delayed once by a chain of BUFx2
cells beside the clock pin, and the builder may size leaves from BUFx4f
up (specification, section 7.1; runs/, section 2.17). The ungated part
is now 44 buffers in 10 levels.

| Target of this change | Bar | A0 | B0 ECO A | B0 ECO B | Met |
|---|---|---|---|---|---|
| Idle ratio | 10.5% at most | 9.26% | 9.20% | 9.49% | yes |
| Full-load standard-cell power | 0.15 mW below release 1.0 | 5.937 mW (-0.695 mW) | 5.973 mW (-0.695 mW) | 5.997 mW (-0.698 mW) | yes |
| Setup WNS at SS | release 1.0's or more | +77.7 (+41.8) | +77.7 (+41.9) | +48.8 (+22.5) | yes |
| Hold WNS at FF | release 1.0's or more | +16.2 (+13.5) | +16.2 (+13.5) | +16.8 (+13.6) | yes |
| Port-register skew | release 1.0's or less | 15.0 (12.7) | 15.0 (12.7) | 15.2 (12.6) | no |
| ECO cells added or moved | 300 at most | n/a | 53 | 143 | yes |
| Equivalence of each B0 netlist with its RTL | proved | n/a | pass | pass | yes |

Release 1.0's figures are in brackets. The port-register skew target is
missed at every level. Four well-founded changes were tried on it
(runs/, section 2.17): the delay chain matched to the port registers
rather than to all gated registers (from 24.0 ps to about 15 ps), a
buffer in front of early leaves of port registers where it lowers the
spread, sized chain cells with late leaves moved up one buffer, and the
tree builder's skew bound lowered from 30 to 20 ps. The last meets the
skew (about 9 ps by the clock report, against 10.0 ps for release 1.0)
but delays the clock by 45 ps and raises A0's idle ratio to 10.22% and
its full-load power to 6.367 mW. With ECO B about 0.3 points above A0,
as in both layouts measured, that leaves ECO B at the 10.5% target, and
it gives back 0.43 of the 0.70 mW recovered, so it was not taken. The skew
stays within the locked bar of 58.8 ps.

## Release 1.0

Release 1.0 is commit f62e483. The repository holds no tag for it. Its
release run, run 32 of [runs/](runs/README.rst), gave SIGNOFF PASS at
all three levels under the release bars; the verdict lines are in
[runs/signoff-release-1.0.txt](runs/signoff-release-1.0.txt) and its
figures in section 2.15 of runs/. It closed the function, throughput
and latency to the specification with checkpoint rings of 22 entries,
every target of the requirements at all three levels, revision B0
(ECO A and ECO B as scripts on the routed database), the revision B0
bench with its bad RTL copies, and the hand-off views.

| Figure (release 1.0, run 32) | A0 base | B0 ECO A | B0 ECO B |
|---|---|---|---|
| Setup WNS at SS | +41.8 ps | +41.9 ps | +22.5 ps |
| Hold WNS at SS and FF | +46.8 ps, +13.5 ps | +46.8 ps, +13.5 ps | +46.8 ps, +13.6 ps |
| Port-register skew | 12.7 ps | 12.7 ps | 12.6 ps |
| Idle ratio | 12.28% | 12.22% | 12.51% |
| Full-load standard-cell power | 6.632 mW | 6.668 mW | 6.695 mW |
| Power (workload, sign-off) | 38.5 mW | 38.5 mW | 38.6 mW |
| Utilization | 45.7% | 45.7% | 45.8% |
| ECO size | n/a | 53 cells | 142 cells |

## Targets and results

The figures below are those of release run 52 (release 1.3, commit
a6768b2). Timing is from
extracted parasitics with 5% OCV and 10% on the SRAMs, whose Liberty is
typical only, so paths that touch the SRAMs are estimates.

| Target | Limit | A0 base | B0 ECO A | B0 ECO B |
|---|---|---|---|---|
| clk setup at SS (0.63 V, 100 C) | 1176 ps, 35 ps uncertainty | +72.0 ps | +72.0 ps | +69.6 ps |
| Hold at SS and FF | 8 ps uncertainty | +27.8 ps SS, +10.9 ps FF | +29.2 ps SS, +11.0 ps FF | +30.3 ps SS, +13.1 ps FF |
| Scan shift, both clocks | 10 ns | setup +718 ps | setup +718 ps | setup +710 ps |
| Port-register skew | 5% of the period or 30 ps | 9.5 ps | 9.5 ps | 9.3 ps |
| clk to pclk crossings | bounded, synchronized | pass | pass | pass (two more) |
| Throughput | 1 prediction and 2 BTB reads a cycle | 1.0 and 2.0 | 1.0 and 2.0 | 1.0 and 2.0 |
| Prediction and BTB read latency | 6 and 4 cycles at most | 5 and 3 | 5 and 3 | 5 and 3 |
| Outline | near 1.5:1 at 46% | 1.478:1 at 45.6% | 1.478:1 at 45.6% | 1.478:1 at 45.6% |
| Die area | 34,500 um2 at most | 34,451 um2 | 34,451 um2 | 34,451 um2 |
| Routing layers | M1 to M7 | no router violation | no router violation | no router violation |
| Static IR drop | 3% per rail | 0.57% (3.6 mV) | 0.57% (3.6 mV) | 0.57% (3.6 mV) |
| SLVT share | 25% of cells at most | 0.00% | 0.00% | 0.00% |
| Idle standard-cell power | 14% of full load at most | 9.38% | 9.32% | 9.60% |
| Full scan | every flop but the reset synchronizers | 9 chains, shift clean | 9 chains, shift clean | 9 chains, shift clean |
| DRC and LVS | no error beyond a stock block's | pass | pass | pass |
| ECO size | 300 cells added or moved at most | n/a | 69 cells | 143 cells |
| Equivalence with its RTL | proved | pass | pass | pass |
| Committed views equal the rebuilt ones | LEF equal, Liberty within 1% | pass | pass | pass |
| Size (logic cells, sign-off count) | about 48,000 cells planned | 24,886 | 24,937 | 25,343 |
| Mutants caught by the bench (all, control) | 85% and 70% at least | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |

The planned size of about 48,000 cells is corrected to the 24,907 cells
of the frozen RTL's synthesis (24,897 standard cells and 10 macros) as
the specification allows. CHECKPOINTS is already at its largest accepted
value and nothing is added to reach a size. Each B0 revision is proved
equal to its patched RTL twice, by the sign-off command's equivalence
and RTL checks and by `make equiv-eco-a` and `make equiv-eco-b`.

## Building each revision

Each revision is built from this checkout by make, and each step is
redone only when the content of its inputs changes.

| Revision | Make target | Build folder | Sign-off configuration |
|---|---|---|---|
| A0 | `make views` | build/hortensia_itp | signoff/hortensia_itp.toml |
| B0 with ECO A | `make eco-a` | build/hortensia_itp-eco_a | signoff/hortensia_itp-eco_a.toml |
| B0 with ECO B | `make eco-b` | build/hortensia_itp-eco_b | signoff/hortensia_itp-eco_b.toml |

Each target writes the revision's GDS to final/ and its abstract,
netlist, timing models and SPEF at SS, TT and FF, and the SDC of the
func and shift modes to views/. `make eco-a` and `make eco-b` patch a
copy of rtl/ and tb/ with eco/eco_a.patch and eco/eco_b.patch and run
flow/eco_a.tcl and flow/eco_b.tcl on the routed database of the
revision before. `make handoff` builds all three, and `make
commit-views` copies each revision's abstract and timing models to
views/, where they are committed and where each sign-off configuration
compares them with the ones just built. [doc/integration.rst](doc/integration.rst)
describes the views.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis, the layout flow through placement and scan stitching,
the equivalence check of the placed netlist against the RTL, the early
sign-off run on the placed layout, the floorplan and scan check with its
failing cases, and the directed bench runs on RTL copies that break
their rules, for the base (`make bench-cases`) and for both B0
revisions (`make eco-bench-cases`), 7.7 minutes on 4 threads from
an empty build folder and an empty HOME (commit a6768b2, with a sign-off
run loading the machine).

`make signoff` rebuilds every stage to GDS and the hand-off views, runs
the whole sign-off and then the project's own checks: the four-state
reset simulation, the floorplan and scan check, the scan shift
simulation, the idle power ratio, the SLVT share and the final outline,
each with a bad input that must fail, and the bench's bad RTL copies. It
then builds each B0 revision and signs it off the same way, with the
equivalence job of its final netlist. The release run of release 1.3 took
53 minutes on eight threads. `make signoff SIGNOFF_FLAGS=--release` runs it with
the release bars.

The project needs the installed sign-off command `signoff` (1.6d),
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, OpenROAD,
ImageMagick for the README's picture, and the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
lists with their versions and the steps they run.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, pipelines, storage, floorplan, clocking, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, formats and ordering rules |
| [doc/integration.rst](doc/integration.rst) | integration notes and hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | design review findings and the tests that cover them |
| [runs/](runs/README.rst) | table of runs and a record of each deciding run |

## Status

The RTL was reopened after its first freeze (commit 1ebd725) so that
each thread keeps 20 live checkpoints in a ring of 22 entries (commit
5ec6326), and once more to count both credits owed in one cycle, and is
frozen at commit 45245a6. The outline is derived from the routed cell
area of the 22-entry rings, inside the die area goal of 34,500 um2. Revision
B0 changes the routed database only through the two ECO scripts, with
the pins, outline, power grid and clock tree of the database before it,
and its new flops on existing clock leaves and scan chains. Release 1.3
changes the owed-credit count of the RTL, test=enable and its bad RTL
copy, the bench hunks of both ECO patches, ECO B's scan-enable links and
leaf search, and the documents. The floorplan, clock and layout
settings are those of release 1.1, and A0, ECO A and ECO B are laid out
again with them. ECO A awaits
performance-model approval from the core architects. signoff/pending
lists no open item. The design is flat, so the sign-off command's
timing is already flat timing.

The weaknesses known today are these.

- Each mutant that survived the draws of release 1.1 (29 of 30 and
  18 of 20 caught on the base, ECO A 28 of 30 and 18 of 20, ECO B 27 of
  30 and 18 of 20) is now caught by a bench check, each seen to fail on
  a bad RTL copy of that mutation (runs/, section 2.20). The
  acknowledge term of the status handshake held at 1 raises
  `apb_pready` one pclk edge early, which shows only when clk is slower
  than about 400 MHz, and test=apb now reads clk registers with clk at
  3.204 ns and times every access edge by edge (apb-acknowledge). An
  ITT SRAM chip enable held on ORs the rows of sets 0x000 to 0x0FF into
  the second SRAM, caught on sets that share a row (training-itt_rows).
  Bank 2's btb0 read owner and the FIFO head's hit bit without reset
  show on the response ports through rst_n, which the bench now checks
  (resets-btb_target, resets-rsp_hit). ECO B's survivor in bit 3 of
  thread 1's drain count drops a count of eight to zero, and BARRIER1
  is now set with the FIFO full (barrier-count_eight). Release run 52
  draws from the RTL of release 1.3 and catches 30 of 30 and 20 of 20
  at every level. At each level the command proved one drawn mutant
  equivalent (bank 5's `read_train` stuck at 0) and set one aside by
  its rule, without proof (the lost reset of btb1's `second_due`), and
  redrew both. No bench check targets the second: the first clk edge of
  any reset clears its inputs and the second clears the flop, while
  every ready is still low.
- test=enable clears ENABLE at 48 offsets of two mispredicts, thread 0
  first and thread 1 four to seven cycles later, with no BTB traffic
  and no same-set stall, so other orders and mixes of the two credit
  events are not run. B, the first cycle in which ENABLE reads 0 in
  clk, is taken from the APB driver's writing edge and the two-flop
  synchronizer, not seen in the RTL, and the window is wider than the
  seven offsets that fail on the bad copy. After a first loss a later
  offset reports only further losses, and the 16 credits are checked
  as a whole at idle. The counter check after the sweep leaves out
  ALLOCATIONS and ALLOC_FAILS, because entries queued while ENABLE
  changes may or may not train. The bad copy `enable-credits` is not a
  listed case of `make eco-bench-cases`; the same change failed at the
  same seven offsets on the RTL of both B0 revisions.
- BTB ready is stated for every cycle (interface specification 6.5)
  and predicted by the bench in every cycle of every run that drives
  the BTB ports, failing on a difference either way (conflicts-ready).
  Where the bench cannot follow a prediction's row or a table slot's
  kind, as with both threads at the live limit, it accepts either
  value: 4,815 of 233,642 port cycles (2.1%) over the 12 base bench
  runs, 2.0% for ECO A and 2.6% for ECO B, and 516, 534 and 908 port
  cycles beside rst_n or an INVALIDATE are not judged (run 49). One case that the earlier text did not foresee, found in
  test=resets, is now stated: a prediction killed in F2 or F3 still
  lowers the ready of a read on its bank.
- test=early_update meets a request of the other thread on the same id
  both ways, 0 to 3 cycles before the update, and takes updates in
  cycle A+4 with `fetch_rsp_ready` low, checking the repaired history,
  the queue entry, its table slots and the trained store row
  (early_update-thread, early_update-record).
- The APB edge monitor relies on clk edges falling on even and pclk
  edges on odd picoseconds, which holds for the clk periods of 1.176
  and 3.204 ns that the bench uses, and does not time accesses that
  meet a reset.
- The checkpoint gates open during rst_n and load the reset history into
  every entry, so the history half of review case C1's reset case
  cannot occur in this RTL. Its bad RTL copy (ring-reset) therefore
  also keeps the gates closed and starts its flops at zero.
- The port-register skew is 9.5, 9.5 and 9.3 ps, within release 1.1's
  target of release 1.0's 12.7 ps, which release 1.1 and 1.2 missed at
  15.0 ps. The clock settings are those of release 1.1, so the gain
  comes with the new placement and not from a change to the tree, and
  another layout can spread the port registers again (runs/, sections
  2.17 and 2.22). The clock skew over all registers is 27.0 ps at A0.
- The clock-tree stage judges a structure with placement-estimated
  wires, and its port-register skew differed from the routed one by up
  to 3 ps either way, so the leaf trim is judged before routing only.
- The bad RTL copy `slots`, in which waiting BTB reads take a slot's
  banks, loses no write, because the slot still addresses its own row.
  It is caught by the per-read target check and not by the store
  read-back, which fails first on the copies `slots-row` and
  `slots-bank`. Both of those fail at the read-back of the filled sets.
  The read-back after the training beside waiting reads is not seen to
  fail first on any listed copy.
- The barrier window is exact in simulation, where a synchronizer never
  resolves late and the bench's clk and pclk edges never coincide. The
  guard that allows either value when they do coincide is never
  exercised. ACTIVE is checked at clk resolution on four timed drains,
  and after rst_n only against the 8-cycle bound. The ECO A check
  fails first on a copy that inserts the target alone and on one that
  leaves out PC bits 47:40. The first bad copy for queued training
  writes (`barrier_queue-dropped`) also loses a credit, so its first
  failures are drain time-outs; the copy `barrier_queue-unwritten`
  keeps the credits and fails first on the barrier check. The copy
  that clears BARRIER on rst_n is caught by a check that existed
  before.
- `fetch_rsp_ready` drives the response FIFO directly instead of through
  a boundary register. Its paths are ECO B's worst, at +69.6 ps in
  run 52 (+48.8 ps in release 1.1 and 1.2).
- The APB slave starts an access on `apb_psel` and never reads
  `apb_penable`, which is listed as an unread input.
- The IR drop is computed with the supplies fed over the block's eleven
  M7 pin shapes of each rail, not at the chip's bumps.
- The block takes the whole 3% IR-drop limit per rail as its own, and
  the specification sets no share for the chip grid above the M7 pins
  (doc/integration.rst, section 6.2).
- ECO B is built on ECO A's database, so no B0 layout exists without
  ECO A. If the performance model rejects ECO A, ECO B must be redone
  on the A0 database.
