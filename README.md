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

## Release 1.0

Release 1.0 is commit f62e483, tagged `v1.0`. Its release run, run 32
of [runs/](runs/README.rst), was `make signoff SIGNOFF_FLAGS=--release`
in a fresh clone with an empty build folder and an empty HOME. It
rebuilt every revision from the committed files and gave SIGNOFF PASS
at all three levels (hortensia_itp, hortensia_itp-eco_a and
hortensia_itp-eco_b) with nothing pending, and every own check passed
with each of its bad inputs failing. The verdict lines are in
[runs/signoff-release-1.0.txt](runs/signoff-release-1.0.txt). The
sign-off command refuses --record in a release, so the run compared its
figures with runs/signoff.csv as recorded by run 29, within the 2%
that the record check allows. What the run did not check is listed in
section 2.15 of runs/.

Closed in this release:

- Function, throughput and latency to the specification, with the
  checkpoint rings of 22 entries and 20 live checkpoints per thread.
- Every target of the requirements at all three levels (table below).
- Revision B0: ECO A and ECO B as scripts on the routed database, each
  within 300 changed cells and proved equal to its patched RTL.
- The revision B0 bench: the barrier with ENABLE cleared, during an
  INVALIDATE sweep, with training writes queued, in the first pclk
  cycle after presetn and under rst_n alone, the exact window of the
  first forced request and of ACTIVE at both edges, and an ECO A repair
  whose insertion differs from the target in every folded bit, each
  failing on a bad RTL copy (`make eco-bench-cases`).
- Hand-off views of each revision, with the abstract and the SS, TT and
  FF timing models committed under [views/](views/) and compared with
  the rebuilt ones by each sign-off run.

Still open are the weaknesses listed under Status, and ECO A's approval
by the core architects' performance model, which it awaits.

## Targets and results

The figures below are those of the release run. Timing is from
extracted parasitics with 5% OCV and 10% on the SRAMs, whose Liberty is
typical only, so paths that touch the SRAMs are estimates.

| Target | Limit | A0 base | B0 ECO A | B0 ECO B |
|---|---|---|---|---|
| clk setup at SS (0.63 V, 100 C) | 1176 ps, 35 ps uncertainty | +41.8 ps | +41.9 ps | +22.5 ps |
| Hold at SS and FF | 8 ps uncertainty | +46.8 ps SS, +13.5 ps FF | +46.8 ps SS, +13.5 ps FF | +46.8 ps SS, +13.6 ps FF |
| Scan shift, both clocks | 10 ns | setup +930 ps | setup +930 ps | setup +837 ps |
| Port-register skew | 5% of the period or 30 ps | 12.7 ps | 12.7 ps | 12.6 ps |
| clk to pclk crossings | bounded, synchronized | pass | pass | pass (two more) |
| Throughput | 1 prediction and 2 BTB reads a cycle | 1.0 and 2.0 | 1.0 and 2.0 | 1.0 and 2.0 |
| Prediction and BTB read latency | 6 and 4 cycles at most | 5 and 3 | 5 and 3 | 5 and 3 |
| Outline | near 1.5:1 at 46% | 1.478:1 at 45.7% | 1.478:1 at 45.7% | 1.478:1 at 45.8% |
| Die area | 34,500 um2 at most | 34,451 um2 | 34,451 um2 | 34,451 um2 |
| Routing layers | M1 to M7 | no router violation | no router violation | no router violation |
| Static IR drop | 3% per rail | 0.57% (3.6 mV) | 0.57% (3.6 mV) | 0.57% (3.6 mV) |
| SLVT share | 25% of cells at most | 0.00% | 0.00% | 0.00% |
| Idle standard-cell power | 14% of full load at most | 12.28% | 12.22% | 12.51% |
| Full scan | every flop but the reset synchronizers | 9 chains, shift clean | 9 chains, shift clean | 9 chains, shift clean |
| DRC and LVS | no error beyond a stock block's | pass | pass | pass |
| ECO size | 300 cells added or moved at most | n/a | 53 cells | 142 cells |
| Equivalence with its RTL | proved | pass | pass | pass |
| Committed views equal the rebuilt ones | LEF equal, Liberty within 1% | pass | pass | pass |
| Size (logic cells, sign-off count) | about 48,000 cells planned | 24,904 | 24,939 | 25,322 |

The planned size of about 48,000 cells is corrected to the 24,925 cells
of the frozen RTL's synthesis (24,915 standard cells and 10 macros) as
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
revisions (`make eco-bench-cases`), 19.5 minutes on 4 threads from an empty build folder and an empty HOME (commit f62e483).

`make signoff` rebuilds every stage to GDS and the hand-off views, runs
the whole sign-off and then the project's own checks: the four-state
reset simulation, the floorplan and scan check, the scan shift
simulation, the idle power ratio, the SLVT share and the final outline,
each with a bad input that must fail, and the bench's bad RTL copies. It
then builds each B0 revision and signs it off the same way, with the
equivalence job of its final netlist. The release run took 118 minutes
on eight threads. `make signoff SIGNOFF_FLAGS=--release` runs it with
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
each thread keeps 20 live checkpoints in a ring of 22 entries, and is
frozen again at commit 5ec6326. The outline is derived from the routed
cell area of that RTL, inside the die area goal of 34,500 um2. Revision
B0 changes the routed database only through the two ECO scripts, with
the pins, outline, power grid and clock tree of the database before it,
and its new flops on existing clock leaves and scan chains. ECO A awaits
performance-model approval from the core architects. signoff/pending
lists no open item. The design is flat, so the sign-off command's
timing is already flat timing.

The weaknesses known today are these.

- One mutant of the draw over all modules and two of the control draw
  survive on the base, within the bars (29 of 30 and 18 of 20 caught);
  ECO A catches 28 of 30 and 18 of 20, and ECO B 27 of 30 and 18 of 20
  (release run). Holding an ITT SRAM's chip enable on, and taking
  the reset away from bank 2's btb0 read owner or from the FIFO head's
  hit bit, change nothing at the ports, since no response leaves before
  those registers are written again. ECO B's survivor in bit 3 of a
  drain count's decrement is equivalent, since a count never exceeds
  eight. The survivor that holds the status handshake's acknowledge term
  at 1 is not explained. The interface does not say when a BTB port's
  ready must be high, so the testbench does not fail cycles in which the
  port lowers it with no read waiting.
- test=early_update drives thread 0 only, so the thread compare of the
  F1 term of the early-update rule is not exercised with a request of
  the other thread on the same id. An update taken in cycle A+4, before
  its response leaves, is run only without response backpressure, and
  its record is checked only as far as its credit returns.
- The checkpoint gates open during rst_n and load the reset history into
  every entry, so the history half of review case C1's reset case
  cannot occur in this RTL. Its bad RTL copy (ring-reset) therefore
  also keeps the gates closed and starts its flops at zero.
- The idle ratio rose from 10.51% to 12.28% with the larger rings. The
  rise is the ungated clk trunk, which the tree builder now builds with
  43 buffers in twelve levels against 14 in four, and which adds 0.18 mW
  of the 0.21 mW rise in the idle window (runs/ 2.14). A shallower trunk
  was not tried.
- The store read-back of test=slots was not seen to fail on a bad input.
  Its bad RTL copy is caught by the per-read target check instead.
- The barrier window is exact in simulation, where a synchronizer never
  resolves late and the bench's clk and pclk edges never coincide. The
  guard that allows either value when they do coincide is never
  exercised. ACTIVE is checked at clk resolution on four timed drains,
  and after rst_n only against the 8-cycle bound. The ECO A check
  catches a copy that inserts the target alone, but a copy that dropped
  only PC bits 47:40 was not tried against it. The bad copy for queued
  training writes also loses a credit, so its first failures are drain
  time-outs, and the copy that clears BARRIER on rst_n is caught by a
  check that existed before.
- `fetch_rsp_ready` drives the response FIFO directly instead of through
  a boundary register. Its paths are ECO B's worst, at +22.5 ps.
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
