.. ======================================================================
.. integration.rst   integration notes for the chip team
.. ======================================================================

===============================
hortensia-itp integration notes
===============================

1. Block
========

hortensia_itp is the indirect branch target predictor of one core, and
the chip carries one instance per core. It is a hard block in ASAP7 with
ten SRAMs inside, two clocks, two resets and one supply. Its signal pins
lie on the north, south and west edges. The ports and registers are
specified in the hortensia-itp interface specification, and the design,
floorplan and budgets in the hortensia-itp specification.

2. Deliverables
===============

2.1 Revisions
-------------

Revision A0 is the base design. Revision B0 is made from it by two
functional changes, each a script on the routed database of the step
before (hortensia-itp specification, section 13). ECO A starts from A0,
and ECO B starts from ECO A. B0 is delivered as the ECO B revision, which
therefore contains ECO A, and no views exist for ECO B alone. The
revisions are built as listed below.

=========== ================= ============================ ===============
Revision    Changes           Build folder (REV)           Make target
=========== ================= ============================ ===============
A0          none              build/hortensia_itp          ``make views``
B0, ECO A   ECO A             build/hortensia_itp-eco_a    ``make eco-a``
B0, ECO B   ECO A and ECO B   build/hortensia_itp-eco_b    ``make eco-b``
=========== ================= ============================ ===============

``make handoff`` builds all three. Each revision has its own sign-off
configuration in signoff/ and is signed off on its own.

2.2 Views
---------

Each revision is handed off with the views below, all written from its
routed database. REV stands for the revision's build folder.

=============== ============================================ ========= ==========================
View            File                                         Committed Use
=============== ============================================ ========= ==========================
GDS             build/REV/final/hortensia_itp.gds            no        chip assembly
abstract        build/REV/views/hortensia_itp.lef            yes       chip floorplan and routing
timing models   build/REV/views/hortensia_itp_ss.lib,        yes       chip timing
                hortensia_itp_tt.lib, hortensia_itp_ff.lib
netlist         build/REV/views/hortensia_itp.v              no        gate-level simulation
parasitics      build/REV/views/hortensia_itp_ss.spef,       no        timing of the netlist
                hortensia_itp_tt.spef, hortensia_itp_ff.spef
constraints     build/REV/views/hortensia_itp_func.sdc,      no        port budgets and modes
                hortensia_itp_shift.sdc
=============== ============================================ ========= ==========================

The abstract and the three timing models of each revision are also
committed under views/ in a folder named like its build folder
(views/hortensia_itp, views/hortensia_itp-eco_a and
views/hortensia_itp-eco_b). ``make commit-views`` builds every revision
and copies them there. The first line of each of these files is a
comment that says it is generated and names the make target that builds
it. The sign-off configuration of each revision compares the committed
copies with the views just built, so a committed view that no longer
matches its layout fails sign-off. GDS, netlists, SPEF and the SDC
views are not committed and are rebuilt from the checkout with the
targets above.

Each timing model is written in a session that loads only its own
corner, because with several corners loaded the fast model would take
the slow clock-to-output times and hide hold misses at the chip level.
The models are made from the functional constraints without their
set_driving_cell lines, so no driver assumed by the block counts into
their arcs, and chip timing supplies the real drivers. The netlist
leaves out fill and tap cells. The three SPEF files hold the same wire
values, because the kit has one set of extraction rules. The SDC views
are the block's own constraints as read before the clock tree, so their
port budgets count from the clock ports.

2.3 Pins
--------

The table below is taken from the abstract of A0, with the die of
224.64 x 153.36 um from its DEF. Positions are pin centres along the
edge, measured from the south-west corner of the die, in x on the north
and south edges and in y on the west edge. The east edge has no pins.

====== ===================================== ==== ===== ================
Edge   Ports                                 Pins Layer Position (um)
====== ===================================== ==== ===== ================
north  btb0_*                                62   M5    104.94 to 123.08
north  btb1_*                                62   M5    107.15 to 125.20
north  fetch_* except fetch_req_pc[1:0]      106  M5    107.53 to 134.80
north  fetch_req_pc[1:0]                     2    M5    10.09 to 10.19
south  upd_* except upd_pc[1:0]              103  M5    109.36 to 159.95
south  upd_pc[1:0]                           2    M5    10.09 to 10.19
west   apb_* except the eleven below         77   M4    120.68 to 143.24
west   presetn                               1    M4    132.97
west   rst_n                                 1    M4    132.11
west   pclk                                  1    M4    129.80
west   scan_en                               1    M4    83.24
west   clk                                   1    M4    80.65
west   scan_out[8:0]                         9    M4    74.41 to 79.02
west   apb_pwdata[9:2], apb_pwdata[31:29]    11   M4    10.96 to 11.92
west   scan_in[8:0]                          9    M4    10.09 to 10.86
====== ===================================== ==== ===== ================

This gives 232 pins on the north edge, 105 on the south edge and 111 on
the west edge, 448 in all. The fetch and BTB pins are interleaved over
the middle of the north edge. pclk and the two resets sit among the APB
pins, and clk at the middle of the west edge beside the root clock
gates. The pins near the south-west and north-west corners are those
that drove nothing when the pins were placed: the scan inputs, which are
stitched after placement, and fifteen of the inputs that the block never
reads (fetch_req_pc[1:0], upd_pc[1:0] and eleven apb_pwdata bits). They
are connected like the rest of their buses.

Every signal pin is a 0.024 x 0.084 um rectangle at the die edge, and
pin centres are at least 0.096 um apart. The abstract obstructs M1 to
M7 over the whole die, so the chip routes over the block on M8 and
above. The abstracts of the ECO A and ECO B revisions have the same
pins, supply shapes and obstructions as that of A0.

3. Clocks and resets
====================

3.1 Clocks
----------

The block has two clocks, both on the west edge, and each must come from
the source given below.

====== ========= ========= ===================================================
Clock  Func mode Shift     Source
                 mode
====== ========= ========= ===================================================
clk    850 MHz   100 MHz   core clock, from the core's clock tree that also
                           clocks the fetch unit, the BTB and the branch unit
pclk   100 MHz   100 MHz   APB bus clock, the clock of the fabric that drives
                           the apb_* ports
====== ========= ========= ===================================================

The fetch, BTB and update budgets count from the mean arrival of clk at
the port registers, and the APB budgets are 40% of the pclk period
(section 4.1). Each clock must therefore be the clock of the logic on
the other side of its ports. Where the APB bus clock is divided from a
faster clock, pclk is the divided clock itself, or its phase at the
block's boundary, and not the source. In shift mode the tester drives both
clocks.

pclk is asynchronous to clk. All crossings between the two are inside
the block, so the chip has no timing path between them to close.

3.2 Resets and their order
--------------------------

rst_n is the core's clk-domain reset and is shared with the fetch unit
and the branch unit. presetn is the reset of the APB bus. Both are
active low, asserted asynchronously and released through synchronizers
inside the block. All other flops reset synchronously, so each clock
must run while its reset is low.

Each reset clears only the flops of its own domain, as listed below
(hortensia-itp specification, section 6.1, and interface specification,
sections 7 and 8.3).

======= ====== ================================================ =========================
Reset   Domain Clears                                           Leaves as they were
======= ====== ================================================ =========================
rst_n   clk    valid bits, pointers, counters, state machines   CONTROL, and in B0 the
               and UPDATE_ERROR, the histories and the three    BARRIER bits
               ring entries before the reset position (to
               zero), and in B0 the drain counts behind ACTIVE
presetn pclk   CONTROL (ENABLE to 1), the APB access in         all prediction state
               progress, and in B0 the BARRIER bits
======= ====== ================================================ =========================

The payload registers of the pipelines, ports, checkpoints and update
queue have no reset. Data outputs such as fetch_rsp_target and
btbN_rsp_target can therefore be unknown in simulation until their first
valid cycle. While rst_n is low the fetch, BTB and update ports take no
transfer, and their ready, valid and upd_credit outputs are low
(interface specification, section 7.1).

At power-up the chip follows the order below.

1. Start clk and pclk, with rst_n and presetn low.
2. Hold each reset low for at least eight cycles of its clock, and rst_n
   also for at least four pclk cycles (interface specification, section 8.1).
3. Release rst_n and presetn in either order.
4. Wait for the block's ready outputs. After rst_n the block writes zero
   to every row of its ten SRAMs in 256 cycles with fetch and BTB ready
   low, and then returns the 16 update credits, one per cycle.

A reset of one domain alone is allowed at any time. Its effects are
given in the interface specification, section 7.

3.3 APB needs clk
-----------------

clk must run whenever APB is used. An access to a register in the clk
domain waits for an acknowledge from that domain. While clk is in reset
the access ends at once with pslverr, but while clk is stopped with
rst_n high the access waits for ever and holds the APB bus. The block
does not guard this case. Registers in the pclk domain complete without
clk, and the domain of each register is given in the interface
specification, section 8.2.

4. Port timing
==============

4.1 Budgets
-----------

All ports except the APB slave are synchronous to clk. Every output
comes from a register, every input ends at a register or a clock-gate
enable in the same cycle, and no path runs from an input to an output.
Some inputs pass logic before their first register, for example
fetch_req_valid and fetch_req_thread into the ready bits, fetch_rsp_ready
into the response FIFO and upd_valid into the enable of the update
payload's clock gate. The input and output delay budgets, counted from
the mean clock arrival at the port registers, are derived in the
hortensia-itp specification, section 10.3. The chip's wiring between the
core units and the pins of the block must fit in the part of the cycle
that those budgets leave outside the block. The update port crosses the
core and has the largest outside share.

4.2 Timing models
-----------------

Once the block is delivered, chip timing uses its timing models, which
are written in functional mode. Each gives setup and hold at every input
that the block reads, clock to output at every output, and the insertion
delay of clk and pclk. rst_n and presetn have a setup arc only, because
the hold check on the raw resets is cut, and scan_en, held at 0 in
functional mode, has none. The corners of the three models are listed
below. The SRAM Liberty of the kit is typical only, so every model uses
it with the 10% derate of the block's constraints.

========================= ================== ================= ======================
Model                     Standard cells     SRAMs             Block timing signed off
========================= ================== ================= ======================
hortensia_itp_ss.lib      SS, 0.63 V, 100 C  TT, 0.70 V, 25 C  setup and hold
hortensia_itp_tt.lib      TT, 0.70 V, 25 C   TT, 0.70 V, 25 C  no
hortensia_itp_ff.lib      FF, 0.77 V, 0 C    TT, 0.70 V, 25 C  hold
========================= ================== ================= ======================

No arc of the models passes an SRAM, because every port path starts or
ends at a register of the block (section 4.1). A search of the final
netlists of all three revisions found no path from an input to an SRAM
data pin, from an SRAM to an output, or from an input to an output. The
typical-only SRAM views enter only internal paths from register to
register, such as the ITT read into the F2 hit registers and the BTB
ready registers, and the bank reads into the response FIFO, the BTB
response registers and the training compare. Those paths are not in the
models, and the block's slack figures that include them are estimates
(hortensia-itp specification, section 10.1).

5. Update credits
=================

The update port is credit based (interface specification, section 2.4).
The branch unit's credit count must return to zero with rst_n, which is
why the branch unit shares that reset. A branch unit that kept its
credits through a reset of the block could send an update that the block
does not expect and overrun the update queue. After rst_n the block
returns the credits only when the SRAM sweep is done. The fetch unit
also shares rst_n and must treat every checkpoint id received before the
reset as void.

6. Power and IR drop
====================

6.1 Supply pins
---------------

The supply pins are the block's M7 straps, which run north to south over
the core. The chip grid connects to them from M8. The shapes of the
abstract are listed below.

==== ===== ====== ============ ================ ============================
Pin  Layer Shapes Width (um)   y extent (um)    West edges in x (um)
==== ===== ====== ============ ================ ============================
VDD  M7    11     0.544        2.15 to 151.21   4.784 + 21.6 k, k = 0 to 10
VSS  M7    11     0.544        2.15 to 151.21   3.888 + 21.6 k, k = 0 to 10
==== ===== ====== ============ ================ ============================

Each VSS strap lies 0.352 um west of its VDD strap.

6.2 IR drop
-----------

Timing and IR drop are specified at SS, 0.63 V. The power and IR
assumptions of the block are listed below.

============================== ================================================
Item                           Assumption
============================== ================================================
SRAM power for IR drop         0.9 mW per 256x64, 1.6 mW per 256x128, 10.4 mW
standard-cell power            from the activity of the sustained workload run
idle standard-cell power       hortensia-itp specification, section 11.1
static IR drop limit           3% per rail (18.9 mV), measured from the M7 pins
measured static IR drop        0.57% (3.6 mV) on the worse rail, every revision
============================== ================================================

The measured drop is that of the release run (run 52 in runs/), with ideal
supplies at the eleven M7 shapes of each rail. The block takes the whole
3% per rail as its own limit (hortensia-itp specification, section
11.3), and none of it is set aside for the chip grid. The drop of the
chip grid up to the M7 pins adds to the block's drop and must be
budgeted at the chip level. If the chip holds 3% per rail from its bumps
to the cells, then at the block's measured drop 2.43% (15.3 mV) is left
for the chip grid. At the block's limit nothing is left. The
specification sets no split between the two levels.

The idle figure holds with clk running and no traffic on the fetch, BTB
and update ports. Stopping clk saves more, but then APB must not reach
the clk registers (section 3.3). Measured power figures are recorded
with their runs in runs/.

7. Scan
=======

The block has full scan with nine chains, eight on clk and one on pclk
(interface specification, section 2.1). Shift runs at 100 MHz on both
clocks with scan_en at 1, which also holds the clock gates open. rst_n
and presetn are held high during shift, since the reset synchronizers
are not on a chain. Capture runs at the tester's slow clock.

All scan flops are SDFH cells, whose only output is QN, so each stage of
a chain inverts. A chain of odd length delivers its input inverted, and
the chain lengths are taken from the delivered netlist of each revision,
since ECO B adds flops to existing chains.

8. Revision B0
==============

Revision B0 differs from A0 in two functions and in nothing that the
chip floorplan or power grid sees. The differences are listed below,
with figures from the release run (run 52 in runs/).

===================== ============================= ==============================
Item                  A0                            B0
===================== ============================= ==============================
BARRIER word, 0x008   reserved, reads zero, writes  BARRIER0 and BARRIER1 (RW),
                      ignored                       ACTIVE0 and ACTIVE1 (RO)
repair insertion      fold8(T)                      fold8(T ^ {pc[47:2], 2'b00})
pins, outline, macros as built                      unchanged
power grid            as built                      unchanged
clock tree            as built                      unchanged, new flops on
                                                    existing leaves
cells added           none                          69 by ECO A, 143 by ECO B
setup WNS at SS       +72.0 ps                      +72.0 ps (ECO A), +69.6 ps
                                                    (ECO B)
hold WNS at FF        +10.9 ps                      +11.0 ps (ECO A), +13.1 ps
                                                    (ECO B)
===================== ============================= ==============================

The BARRIER word is specified in the interface specification, section
8.3, and the repair insertion, where T is the resolved target and pc the
branch PC of the update, in the hortensia-itp specification, section
13.1. The repair change is not visible at the ports except through the
predictions that follow a mispredict. ECO A awaits the core architects'
performance-model approval.

The sign-off configuration of each ECO holds pins, pin order, outline,
clock tree and placement to those of the database it starts from. The
timing models differ slightly between the revisions, mostly at the
inputs whose nets the changes load (upd_target in ECO A, and several APB
inputs and fetch_rsp_ready in ECO B). ECO B's worst setup paths start at
fetch_rsp_ready, at +69.6 ps in run 52 against +72.0 ps for ECO A.
