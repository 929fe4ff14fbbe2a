# hortensia-itp

hortensia-itp is the indirect branch target predictor of a two-thread
server core. A fetch request hashes its PC with the thread's 96-bit path
history into a 4-way indirect target table, whose hit names one of 2,048
unique 48-bit targets in a deduplicated eight-bank target store. The
core's BTB reads the same store on two ports, and branch-unit updates
repair the history from 20 checkpoints per thread and train both tables
through a 16-entry queue. The block is built flat in ASAP7 at 850 MHz,
with ten SRAM macros.

![layout](doc/layout.png)

The routed layout: 217.3 x 146.9 um core, store group A, the ITT pair and
store group B across the middle, each pair of SRAM columns facing its
channel, with the fetch and BTB pins on the north edge, the update pins
on the south edge and APB on the west edge. `make doc/layout.png` makes
the picture from the final layout.

## Targets and results

The base revision gives SIGNOFF PASS. All figures below come from run 7
of [runs/](runs/README.rst), `make signoff SIGNOFF_FLAGS=--record` at
commit a0c9889: the sign-off command's report (excerpt in
[runs/signoff-run7.txt](runs/signoff-run7.txt)) and the project's own
checks in the same make run. Timing is from extracted parasitics with 5%
OCV and 10% on the SRAMs, whose Liberty is typical only, so paths that
touch the SRAMs are estimates.

| Target | Limit | Result |
|---|---|---|
| clk setup at SS (0.63 V, 100 C) | 1176 ps, 35 ps uncertainty | +33.5 ps slack |
| Hold at SS and FF | 8 ps uncertainty | +50.1 ps SS, +16.7 ps FF |
| Scan shift, both clocks | 10 ns | setup +906 ps, hold +16.7 ps |
| Port budgets, port-register skew | locked limits, 5% or 30 ps | sdc pass, port skew 10.9 ps |
| clk to pclk crossings | bounded, synchronized | crossings pass (8 items) |
| Throughput | 1 prediction and 2 BTB reads a cycle | 1.0 and 2.0 |
| Prediction and BTB read latency | 6 and 4 cycles at most | 5 and 3 cycles |
| Outline | near 1.5:1 at 46% | 1.479:1 at 45.8% |
| Routing layers | M1 to M7 | nothing above M7, no router violation |
| Static IR drop | 3% per rail | 0.61% (3.8 mV) |
| SLVT share | 25% of cells at most | 0.00% |
| Idle standard-cell power | 14% of full load at most | 10.96% |
| Full scan | every flop but the reset synchronizers | 9 chains, 10,858 flops, shift simulation clean |
| DRC and LVS | no error beyond a stock block's | pass |
| Size | about 48,000 cells planned | 23,893 cells (specification section 12) |

The planned size of about 48,000 cells is corrected to the measured
23,893 (23,883 standard cells and 10 macros) as the specification
allows. CHECKPOINTS is already at its largest accepted value and nothing
is added to reach a size.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis, the layout flow through placement and scan stitching,
the equivalence check of the placed netlist against the RTL, the early
sign-off run on the placed layout and the floorplan and scan check with
its failing cases, and the directed bench runs on RTL copies that break
their rules (`make bench-cases`), 13 minutes on 6 threads from an empty
build folder.
`make signoff` rebuilds every stage to GDS and the hand-off views, runs
the whole sign-off and then the project's own checks: the four-state
reset simulation, the floorplan and scan check, the scan shift
simulation, the idle power ratio, the SLVT share and the final outline,
each with a bad input that must fail.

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

The RTL is frozen at commit 1ebd725, and the outline is derived from the
routed cell area of that RTL. signoff/pending lists no open item. The
design is flat, so the sign-off command's timing is already flat timing.
`make signoff` from a clean checkout of commit a0c9889 rebuilt every
stage and gave the same figures as run 7 (run 8 in runs/).

Not done yet: the two functional changes ECO A and ECO B of revision B0
and their sign-off configurations. The weaknesses known today are these.

- Two mutants of the draw over all modules and two of the control draw
  survive, within the bars (28 of 30 and 18 of 20 caught, sign-off bench
  run at commit fd63093). Holding an ITT SRAM's chip enable on, and
  taking the reset away from bank 2's btb0 read owner or from the FIFO
  head's hit bit, change nothing at the ports, since no response leaves
  before those registers are written again. The survivor that holds the
  status handshake's acknowledge term at 1 is not explained. The
  interface does not say when a BTB port's ready must be high, so the
  testbench does not fail cycles in which the port lowers it with no read
  waiting.
- The store read-back of test=slots was not seen to fail on a bad input.
  Its bad RTL copy is caught by the per-read target check instead.
- `fetch_rsp_ready` drives the response FIFO directly instead of through
  a boundary register. It meets its budget with margin.
- The APB slave starts an access on `apb_psel` and never reads
  `apb_penable`, which is listed as an unread input.
- The IR drop is computed with the supplies fed over the block's ten M7
  pin shapes, not at the chip's bumps.
