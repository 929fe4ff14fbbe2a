.. ======================================================================
.. README.rst   table of runs of hortensia_itp
.. ======================================================================

=====================
hortensia-itp runs
=====================

1. Table of runs
================

Each row below is one run of the flow or of the sign-off command. Times
are in ps at SS with extracted or estimated parasitics as the stage
gives them, hold at FF, and area is standard-cell area without fill.
A commit marked "+ tree" ran on the working tree on top of that commit.
runs/signoff.csv is written by the sign-off command's --record option.
runs/density.png and runs/congestion.png are the pictures that
flow/picture.tcl writes beside the final layout, scaled to 800 pixels
with ImageMagick's convert.

=== ======================== ============== ========= ===== === ===== ======== === ======== ====================================
Run Name                     Commit         Stage     WNS   TNS Hold  Overflow DRC Area um2 Outcome
=== ======================== ============== ========= ===== === ===== ======== === ======== ====================================
1   first synthesis          0bed821 + tree synthesis +7    0   n/a   n/a      n/a 4,722    24,321 cells, 10,863 registers (B5)
2   first placement          2862770 + tree placement +93   0   n/a   0        n/a n/a      placed utilization 44.8% (B3, B4)
3   first routed layout      aab86dd + tree final     +101  0   +13.9 0        0   6,792    utilization 47.6%, 10,400 hold cells
4   scan order by clock gate b66dd71        final     +49.5 0   +14.7 0        0   6,150    utilization 46.1%, 2,260 hold cells
5   first whole sign-off     b66dd71 + tree sign-off  +57.6 0   +13.9 0        0   6,150    22 checks pass, 7 fail (section 2.3)
6   frozen RTL layout        1ebd725        final     +31.8 0   +18.7 0        0   6,193    utilization 45.8%, cell area by stage (2.4)
7   frozen RTL sign-off      a0c9889        sign-off  +33.5 0   +16.7 0        0   6,059    SIGNOFF PASS, own checks pass (2.5)
8   clean-checkout sign-off  a0c9889        sign-off  +33.5 0   +16.7 0        0   6,059    figures equal run 7, record fails (2.6)
9   ECO A                    22efe67 + tree route     +31.8 0   +18.7 0        0   6,202    54 gates, equivalence needs own hints (2.8)
10  ECO B, first             22efe67 + tree route     -4.9  -9  +17.7 0        0   6,218    late fetch_rsp_ready into the count (2.9)
11  ECO B, registered pop    0ef57c1        route     +35.0 0   +18.5 0        0   6,218    clock slew, slew, frozen fail (2.9)
12  ECO B, spread clocks     e1207c1 + tree final     +41.4 0   -2.1  0        0   n/a      336 repair cells, hold miss (2.9)
13  ECO B, scoped repair     7ccaba5        final     +41.3 0   +15.5 0        0   6,221    154 cells (2.9)
14  stopped ECO A sign-off   26d8405        sign-off  n/a   n/a n/a   n/a      n/a n/a      inputs rebuilt under it, stopped (2.9)
15  ECO A sign-off           7ccaba5        sign-off  +33.9 0   +18.1 0        0   6,068    29 pass, record fails: no row yet
16  whole sign-off           3c4b8c2        sign-off  +33.5 0   +16.7 0        0   6,059    A0 and ECO A pass, ECO B clock slew (2.10)
17  ECO B, flops among sinks 2133c54        final     +38.6 0   +18.7 0        0   6,222    158 cells, clock check passes (2.10)
18  ECO B sign-off           2133c54        sign-off  +41.0 0   +18.2 0        0   6,088    SIGNOFF PASS, 158 cells, own checks pass
19  22-entry ring synthesis  5ec6326        synthesis +4    0   n/a   n/a      n/a 4,775    24,925 cells, 11,422 registers (2.11)
20  22-entry ring placement  5ec6326        placement +95   0   n/a   0        n/a n/a      45.8% placed on the old core (2.11)
21  grown outline            fa92e39        final     +39.7 0   +14.1 0        0   6,577    utilization 45.7%, rst_n unbuffered (2.11)
22  port buffer kept         1547c6b        final     +40.8 0   +14.3 0        0   6,585    electrical and slack pass (2.11)
23  whole sign-off           132dafa        sign-off  +41.8 0   +13.5 0        0   6,450    A0 and ECO A pass, ECO B stops (2.11)
24  ECO B, buffered link     aa6d541        route     n/a   n/a n/a   n/a      n/a n/a      no leaf net of pclk (2.12)
25  ECO B, pclk leaf         b0aae94        final     +15.0 0   +14.2 0        0   6,613    160 cells (2.12)
26  ECO B sign-off           b0aae94        sign-off  +23.0 0   +13.5 0        0   6,478    port-register skew of the pop (2.12)
27  ECO B, leaf nets first   04dbb99        final     +20.6 0   +14.3 0        0   6,612    142 cells (2.12)
28  ECO B sign-off           04dbb99        sign-off  +22.5 0   +13.6 0        0   6,477    SIGNOFF PASS, 142 cells, own checks pass
29  whole sign-off           d21667d        sign-off  +22.5 0   +13.5 0        0   6,477    all three pass, figures as 23 and 28 (2.12)
30  A0 release preview       3604621        sign-off  +41.8 0   +13.5 0        0   6,450    --release passes, views rebuilt (2.13)
31  20-entry idle ratio      3c4b8c2        power     n/a   n/a n/a   n/a      n/a n/a      10.51% again, clk trunk traced (2.14)
32  release 1.0              f62e483        sign-off  +22.5 0   +13.5 0        0   6,477    all three pass with --release (2.15)
33  release 1.0 rebuilt      3c97f89        power     +40.8 0   +14.3 0        0   6,585    12.28/12.22/12.51% again, trunk traced (2.16)
34  clock structures at CTS  3c97f89 + tree cts       +45.1 0   +19.9 n/a      n/a 6,448    seven structures, idle 8.8 to 12.0% (2.17)
35  routed candidates        3c97f89 + tree route     +74.9 0   +17.4 0        0   6,502    port-register skew 12.0 to 22.9 ps (2.17)
36  partial sign-off, S5     3c97f89 + tree sign-off  +81.2 0   +15.6 0        0   n/a      5 checks pass, port skew 24.0 ps (2.17)
=== ======================== ============== ========= ===== === ===== ======== === ======== ====================================

2. Records
==========

2.1 First synthesis and placement (runs 1 and 2)
------------------------------------------------

The first synthesis of the full design at CHECKPOINTS = 20 gave 24,321
cells, of which 10,863 are registers, and 4,722 um2 of standard cells.
This is about half the 48,000 cells planned and below the architecture's
count of 31,000 to 40,000, because the checkpoint records and queue
entries hold only what training reads (128 and 75 bits against 142 and
95). CHECKPOINTS stays at 20, the largest accepted value, so the figure
corrects the planned size (review finding B5) and nothing was added.

The outline was derived from that area with 30% growth (scan swap
+16.8%, placement repair +4.7%, tree and hold buffers +8.5%, taps) plus
8,427 um2 of macros at 46%, which gives a core of 217.3 x 146.9 um. The
growth is above the architecture's 15 to 25% because registers are 45%
of the cells. Placement met timing with estimated wires, the worst path
at +93 ps running from the F1 checkpoint read (``u_fetch.f1_lag_ckpt``)
to the ITT address pins. Global routing had no overflow, and 0.2% of the
die was above 100% of its tracks, in the north band above the ITT where
the fetch and BTB pins meet. runs/density.png and runs/congestion.png
are the placement density and routing congestion maps of run 4's final
layout (review finding B4). The south band is the densest region, and no
channel mouth overflows.

2.2 Scan order and hold buffers (runs 3 and 4)
----------------------------------------------

The first routed layout met setup by 101 ps but carried about 10,400 hold
buffers and reached 47.6% utilization. The cause was the chain order. The
chains were stitched by location alone, so 9,000 of 10,845 links joined
flops behind different clock gates. Each such link sees the skew between
two gate branches with no logic to absorb it, and needs a hold delay.
Hold repair during the clock tree stopped at its buffer cap.

The stitch now keeps each gate's flops together and orders the groups
from west to east, so a chain crosses a gate boundary about once per
group. Every port also gets its own buffer, which the electrical check
asked for on 36 APB inputs.

================== ============== ==============
Figure             Run 3          Run 4
================== ============== ==============
Hold cells         about 10,400   about 2,260
Cell area (um2)    6,792          6,150
Utilization        47.6%          46.1%
Setup WNS at SS    +101 ps        +49.5 ps
Hold WNS at FF     +13.9 ps       +14.7 ps
================== ============== ==============

2.3 First whole sign-off (run 5)
--------------------------------

The sign-off command ran every group on the layout of run 4 in 34
minutes. Timing, layout, decks and logic pass: setup +57.6 ps at SS,
hold +13.9 ps at FF, port skew 8.4 ps, clock slew 35.1 ps at TT, no
router violation, no DRC marker beyond the 15 rules that stock blocks
also break, LVS, equivalence and crossings clean, and 46.1% utilization.
The failures are all in the testbench and in the record.

================ ========================================================
Check            Failure
================ ========================================================
bench            test=resets: fetch_req_ready low where the bench allows
                 no reason; the bench then still allowed 20 live
                 checkpoints instead of 18
coverage         the same run fails
mutants          the baseline fails on the RTL as Yosys reads it: a
                 variable part-select write in the training engine
gatesim          the final netlist drives scan_out from the chains, which
                 the bench still expected tied low
power, ir        the workload fails on the final netlist for that reason
record           no runs/signoff.csv yet
================ ========================================================

The part-select write (``new_row`` in the training engine) is read by
Yosys as a shift with a negative offset, which Verilator drops, so ways 1
to 3 of every trained ITT row were written as zero in that reading. It is
rewritten as a loop over constant slices.

2.4 Cell area by stage (run 6)
------------------------------

The flow was rerun from synthesis on the frozen RTL (commit 1ebd725).
The standard-cell area of each stage is given below, taps included from
the floorplan on and fill left out. Review finding B1 rests on it, and the
outline of specification section 9.1 is derived from the routed figure.

================= ========== ===========
Stage             Area um2   Growth
================= ========== ===========
synthesis         4,540      n/a
scan swap, taps   5,636      +24.1%
placement         5,886      +4.4%
clock tree        6,167      +4.8%
routed            6,193      +0.4%
================= ========== ===========

The growth from synthesis to the routed layout is 36%, above the 15 to
25% that the architecture allowed, because registers are 45% of the
cells and each gains a scan mux. The outline was already sized with 30%
growth, so the routed layout lands at 45.8% utilization, and the outline
stays as it is (217.296 x 146.880 um core). Timing after routing: setup
+31.8 ps at SS and hold +18.7 ps at FF, from the flow's own reports with
estimated parasitics, no overflow and no router violation.

2.5 Whole sign-off of the frozen RTL (run 7)
--------------------------------------------

The RTL was frozen at commit 1ebd725, after the coverage check passed
and the mutation check met its bars (26 of 30 caught over all modules,
18 of 20 in control logic). ``make signoff SIGNOFF_FLAGS=--record`` then
rebuilt the layout on eight threads, which gave the same figures as run
6 on four, ran the whole sign-off in 35 minutes and wrote
runs/signoff.csv. The verdict lines are in runs/signoff-run7.txt.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 553 s
   PASS  ir           2 of 2 items passed, 1621 s
   PASS  drc          3 of 3 items passed, 1761 s
   PASS  mutants      2 of 2 items passed, 1810 s
   SIGNOFF PASS hortensia_itp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The changes since run 5 that cleared its failures are given below.

============ ============================== ==================================
Check        Run 5                          Run 7
============ ============================== ==================================
bench        15 of 16                       16 of 16
coverage     fails with the bench           3 of 3
mutants      baseline fails (Yosys reading) 26 of 30 and 18 of 20
gatesim      10 of 24                       24 of 24
power, ir    workload fails on netlist      pass, 37.7 mW, IR 0.61%
setup at SS  +57.6 ps                       +33.5 ps
hold at FF   +13.9 ps                       +16.7 ps
============ ============================== ==================================

The project's own checks in the same make run all passed, and each
failed on its bad input: four-state reset simulation, floorplan and scan
check (utilization 44.8% placed, nine chains of 1,351 to 1,352 flops on
clk and 47 on pclk), scan shift simulation (2,720 shift cycles, no
mismatch), idle ratio 10.96% (0.60 mW idle against 5.49 mW at full load,
standard cells only), SLVT share 0.00%, and the final outline at 45.81%
and 1.479:1.

Setup lost 24 ps against run 5 with the RTL changes of commit 1ebd725
and a new placement. The worst paths at SS in func mode, from the
sign-off report, are listed below against the budgets of specification
section 10 (review finding B3). The fetch input path counts the
in-flight allocations of the thread into the registered ready bit, and
after the 470 ps port budget it takes 554 ps of logic and wire, more
than the architecture's estimate of about 500 ps left at a port.

============================================== ================================== ========
Start                                          End                                Slack ps
============================================== ================================== ========
fetch_req_thread (port, 470 ps budget)         u_fetch.fetch_req_ready[1]         +33.5
u_update.u1_ckpt[1]                            u_update.owed[3]                   +58.3
u_update.u1_ckpt[1]                            u_update.owed[4]                   +61.8
u_update.u_queue.read_pointer[3]               u_update.u_queue.count[4]          +62.4
fetch_req_thread (port, 470 ps budget)         u_fetch.fetch_req_ready[0]         +63.9
============================================== ================================== ========

The F1 read of the lagged checkpoint into the ITT address, the tightest
path of the placed runs, is not among the paths that the report lists
after the clock tree and repair. Not checked in this run: ECO revisions, which do not exist
yet, and IR drop at the chip's bumps, since the block is fed over its
own M7 pins.

2.6 Sign-off from a clean checkout (run 8)
------------------------------------------

``make signoff`` ran in a fresh clone of commit a0c9889 with an empty
build folder and an empty HOME, in 33 minutes on eight threads. Every
stage was rebuilt from the committed files, and the sign-off figures
equal those of run 7 to the last digit (setup 33.494 ps, hold 16.748 ps,
cell area 6,059 um2), so the flow repeats exactly. 27 checks passed and
the project's own checks passed with all their bad cases failing. The
record check failed because runs/signoff.csv was committed after that
clone (commit fe5d854), and lock was not applicable because the clone
had no locked limits beside it.

2.7 Directed runs of the second review (bench sign-off at fd63093)
------------------------------------------------------------------

Three cases of a second review of the architecture got directed runs:
test=ring (a repair at the head of a ring with 18 live checkpoints),
test=arbitration (the port that has waited longer takes the bubble) and
test=slots (waiting BTB reads meet read and write slots). The bench
holds twelve runs, so they join redirect and conflicts. Each run fails
on a copy of the RTL with its rule removed (``make bench-cases``). The
bench's bound on a BTB read with training slots became the specified 13
cycles, and the directed worst case of specification 2.6 reached
exactly 13. ``make signoff-bench`` then gave the figures below.

============ ========================== ==========================
Check        Run 7 (a0c9889)            fd63093
============ ========================== ==========================
bench        16 of 16                   16 of 16
coverage     3 of 3                     3 of 3 (lines 99.6%)
mutants      26 of 30 and 18 of 20      28 of 30 and 18 of 20
============ ========================== ==========================

The design was not changed. The survivors are listed in the README.

2.8 ECO A on the routed database (run 9)
----------------------------------------

ECO A puts an XNOR gate (an XOR where an inverter after the target
register feeds both the fold and the training register) between each
update target register bit from 2 to 47 and the repair fold, with the
update PC register of the same bit as second input: 54 gates, placed
next to their fold cells while every other cell is locked, and only
the nets that they touch are routed again. The paths through the fold
had over 700 ps of slack before the change and over 380 ps after it,
and setup, hold and the router's check did not move (setup +31.8 ps,
hold +18.7 ps at FF, no violation).

A first equivalence job of the ECO netlist against the patched RTL took
its hints from the base synthesis and ended without an answer after 40
minutes (two registers without a partner, 53 unknown). With the hints
of the patched RTL's own synthesis the job proves the final netlist
equal in under a minute, so each revision now synthesizes its RTL for
the checks.

2.9 ECO B on ECO A's database (runs 10 to 13)
---------------------------------------------

ECO B's logic is a module cut at the registers and ports that it reads
(eco/itp_barrier_cut.sv), synthesized alone, and added to the database
cell by cell. Its flops become scan flops, are named from the register
record of the patched RTL's synthesis and are spliced into the chain
beside the flops that they read. Four OR gates join the BARRIER word
into the APB read data, and an AND term forces the F3 hit register.

=== ==================================== ============================================
Run Result                               Cause and fix
=== ==================================== ============================================
10  setup -4.9 ps, u_barrier.remaining    fetch_rsp_ready arrives 470 ps into the cycle
                                          and ran through the pop into the drain
                                          count. The pop is registered in the RTL
                                          patch, and the count lags by a cycle.
11  clock slew 103 ps (limit 60) on 16    13 new flops hung on one leaf, and the cut
    pins; 21 pins over the 320 ps slew   logic was sized without wires, with the
    limit; clock tree changed             core reset now driving it unbuffered. Each
                                          flop takes the nearest leaf, two at most a
                                          leaf; the added flops are listed under the
                                          frozen table's exceptions.
12  336 repair cells, hold -2.1 ps at    repair_design ran over the whole design on
    FF on u_barrier.barrier_seen[0]       placement estimates. Repair is now limited to
                                          the new cells and their nets, and a second
                                          hold round runs on the routed wires.
13  154 cells, setup +41.3 ps, hold      final database of revision B0
    +15.5 ps at FF, no router violation
=== ==================================== ============================================

After run 13 the revision checks passed the revision's
design description to the layout checks, which rebuilt the base netlist
from the ECO A RTL and the layout from it. The damaged databases were
rebuilt from the base RTL, which gave the earlier figures again (ECO A
route setup +31.8 ps, hold +18.7 ps), and tools.mk now refuses a
revision's description with the base synthesis folder. A whole sign-off
of ECO A that had started on the damaged files was stopped (run 14)
and run again (run 15).

2.10 Whole sign-off of A0 and B0 (runs 16 to 18)
------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 3c4b8c2 rebuilt
nothing, signed off the base, then ECO A, then ECO B, and ran the
project's own checks and the equivalence job of each revision. The base
repeats run 7 to the last digit of every figure except the idle ratio
(10.51%, from the changed workload loops of the bench) and the mutation
score (28 of 30). ECO A passes every check. ECO B failed one.

.. code-block:: text

   SIGNOFF PASS hortensia_itp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hortensia_itp-eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL hortensia_itp-eco_b (not signed off): 28 passed; failed: clocks; ...
   fail slew/func/TT: 82.18 ps (at most 60), u_barrier.remaining[5]$_SDFFE_PP0P_/CLK; 4 of 10885 pins over

The leaf for each new flop had been chosen by the place of its driver,
so four flops hung at the far end of long leaf wires. The leaf is now
chosen by the centroid of its sinks, and the flop is placed there before
legalization (run 17). The sign-off clock, frozen, electrical and slack
checks then passed on that layout, and ECO B was signed off alone at
commit 2133c54 (run 18), which changed nothing but flow/eco_b.tcl.

Run 18 (``make signoff-eco-b checks-eco-b equiv-eco-b``, sign-off with
--record) gave SIGNOFF PASS for ECO B with 29 checks passed in 28
minutes. The frozen table's figures are 158 cells added and none moved,
removed or resized. The figures of the three revisions are given below.

==================== ============ ============ ============
Figure               A0 (run 16)  ECO A (16)   ECO B (18)
==================== ============ ============ ============
Setup WNS at SS      +33.5 ps     +33.9 ps     +41.0 ps
Hold WNS at FF       +16.7 ps     +18.1 ps     +18.2 ps
Shift setup at SS    +906 ps      +906 ps      +883 ps
Port-register skew   10.9 ps      10.9 ps      14.2 ps
Power (workload)     37.8 mW      37.8 mW      37.8 mW
IR drop              0.60%        0.60%        0.60%
Utilization          45.8%        45.8%        45.9%
Cells changed        n/a          54           158
Mutants caught       28/30, 18/20 28/30, 18/20 27/30, 18/20
Idle ratio (own)     10.51%       10.46%       10.79%
Scan shift (own)     2,720 cycles 2,720 cycles 2,746 cycles
==================== ============ ============ ============

The project's own checks passed on every revision: four-state reset
simulation, scan shift through the nine chains with no mismatch, idle
ratio, SLVT share 0.00% and the final outline at 1.479:1. The
equivalence jobs of both ECO revisions against their patched RTL ended
EQUIVALENT in under a minute each. Not run: make signoff as a whole at
commit 2133c54, since that commit changed only ECO B's layout script.


2.11 Rings of 22 entries (runs 19 to 23)
----------------------------------------

The RTL was reopened after freeze so that each thread keeps 20 live
checkpoints in a ring of 22 entries, where the earlier fix had allowed
only 18 live in a ring of 20 (design review rows V1 and C1 to C4).
Synthesis of the changed RTL (run 19) gave 24,925 cells and 11,422
registers, 560 registers more than the frozen RTL, which is 2 x 22 x 130
against 2 x 20 x 129 status and data bits. The estimate of the
synthesis tool met the clock by 4 ps, with the worst path from the lag
id register of F1 into the ITT read.

Placed on the old core of 217.296 x 146.880 um (run 20), the design
reached 45.8% before the clock tree and hold buffers, which added about
1.5 points in run 6. The core was grown to 220.320 x 149.040 um, within
the die area goal of 34,500 um2 (die 34,451 um2), and placement then
reached 44.6% (specification section 9.1 and flow/config.mk).

The first layout on the grown core (run 21) routed without violations,
but a sign-off run of the layout checks failed one item.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 348 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Timing-driven placement had put a buffer on rst_n before buffer_ports
ran, so buffer_ports took that port as buffered. The timing repair after
the clock tree then removed the buffer with 558 others. flow/place.tcl
now marks such a buffer do-not-touch (run 22), and the electrical and
slack checks passed on that layout.

Run 23 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 132dafa. It
rebuilt nothing for the base, which gave SIGNOFF PASS with 28 checks
passed, and every own check of the base passed with its failing case.
ECO A was rebuilt on the new database with 53 gates (one fewer than
before, from the new netlist's sharing) and gave SIGNOFF PASS with 29
checks, its own checks and EQUIVALENT from the equivalence job. ECO B's
layout script stopped, which section 2.12 records.

.. code-block:: text

   SIGNOFF PASS hortensia_itp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS idle ratio: 12.28% of 14%
   PASS final outline: utilization 45.72%, aspect ratio 1.478
   SCAN SHIFT PASS: 9 chains, 2860 shift cycles at 10.0 ns
   SIGNOFF PASS hortensia_itp-eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   [ERROR FLW-0135] ECO B: u_control.u_enable_sync.stage2$_DFF_P_ does not lead a chain link

The table below compares the base with run 16 and gives ECO A.

==================== ============ ============ ============
Figure               A0 (run 16)  A0 (run 23)  ECO A (23)
==================== ============ ============ ============
Setup WNS at SS      +33.5 ps     +41.8 ps     +41.9 ps
Hold WNS at FF       +16.7 ps     +13.5 ps     +13.5 ps
Shift setup at SS    +906 ps      +930 ps      +930 ps
Port-register skew   10.9 ps      12.7 ps      12.7 ps
Power (workload)     37.8 mW      38.5 mW      38.5 mW
IR drop              0.60%        0.57%        0.57%
Utilization          45.8%        45.7%        45.7%
Die area             33,508 um2   34,451 um2   34,451 um2
Cells changed        n/a          n/a          53
Mutants caught       28/30, 18/20 29/30, 18/20 28/30, 18/20
Idle ratio (own)     10.51%       12.28%       12.22%
==================== ============ ============ ============

The idle ratio rose by 1.8 points, still under the 14% limit. In run 23
standard-cell power is 0.81 mW in the idle window and 6.63 mW at full
load. The totals of run 16 were not kept, so the rise was not traced to
cells. The 560 added flops and their leaf gates count in both windows.

2.12 ECO B on the new database (runs 24 to 29)
----------------------------------------------

ECO B's script met two layout facts that the earlier database did not
have. A repair buffer (rebuffer2785) sits between the ENABLE
synchronizer's second stage and the next scan input, so the splice found
no scan input on that flop's output and stopped (run 23). The splice now
follows the link through buffers (commit aa6d541). The tree builder then
left pclk as one net, clknet_0_pclk, with 49 registers and no leaf nets,
so the leaf search stopped (run 24, FLW-0138). A leaf is now any net of
a clock's tree that clocks registers, and a clock with fewer leaves than
half its new flops takes more than two of them on a leaf (commit
b0aae94). The six new pclk flops thus join clknet_0_pclk.

Run 25 added 160 cells: 103 of the cut logic with the 23 flops, 42
repair and hold cells after placement and 15 hold cells on the routed
wires. The flow's setup slack fell from +40.8 ps to +15.0 ps. The worst
path runs from fetch_rsp_ready through the port's buffer and the
response FIFO's pop logic, where ECO B's drain count adds loads on a
net of fanout 25.

.. code-block:: text

   1    0.71   13.62    1.53  791.72 ^ fetch_rsp_ready (in)
   25  20.88   64.91   68.46 1156.93 v rebuffer2991/Y (BUFx4f_ASAP7_75t_R)
                 24.56    0.03 1361.26 ^ u_fetch.u_rsp_fifo.head[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                 14.98   slack (MET)

The sign-off of that layout (run 26) failed the port-register skew.

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 1595 s
           fail port_skew/func/SS/clk: 0.2261 ns (at most 0.0588), u_barrier.popped$_SDFF_PP0_/CLK at 0.06943, mean 0.2955; 1 of 394 port registers over

With every tree net that clocks a register taken as a leaf, the
registered pop had joined a net near the root whose other sinks are the
root clock gates, so it was clocked 226 ps before the mean of the port
registers. Clock gates no longer count as registers there, leaf nets
come first, and only a clock with no leaf net (pclk) falls back to its
one tree net (commit 04dbb99). Run 27 then put the 17 new clk flops on
nine leaf nets, two at most a leaf, and the six pclk flops on
clknet_0_pclk, with 142 cells in all (103 of the cut, 35 repair and hold
cells after placement and 4 hold cells on the routed wires), setup
+20.6 ps and hold +14.3 ps at FF from the flow's reports.

Run 28 (``make signoff-eco-b checks-eco-b equiv-eco-b``, sign-off with
--record, at commit 04dbb99) gave SIGNOFF PASS for ECO B with 29 checks
passed. The frozen table's figures are 142 cells added and none moved,
removed or resized, and no change to pins, pin order, outline, clock
tree or placement. The own checks passed (four-state reset simulation,
scan shift of the nine chains in 2,884 cycles with no mismatch, idle
ratio 12.51%, SLVT share 0.00%, outline 45.80% at 1.478:1), and the
equivalence job of the final netlist against the patched RTL ended
EQUIVALENT. The verdict lines of runs 23, 26, 28 and 29 are in
runs/signoff-runs23-29.txt.

==================== ============ ============ ============
Figure               A0 (run 23)  ECO A (23)   ECO B (28)
==================== ============ ============ ============
Setup WNS at SS      +41.8 ps     +41.9 ps     +22.5 ps
Hold WNS at SS       +46.8 ps     +46.8 ps     +46.8 ps
Hold WNS at FF       +13.5 ps     +13.5 ps     +13.6 ps
Shift setup at SS    +930 ps      +930 ps      +837 ps
Port-register skew   12.7 ps      12.7 ps      12.6 ps
Clock slew (max)     36.2 ps      36.2 ps      36.7 ps
Power (workload)     38.5 mW      38.5 mW      38.6 mW
IR drop              0.57%        0.57%        0.57%
Utilization          45.7%        45.7%        45.8%
Cells changed        n/a          53           142
Mutants caught       29/30, 18/20 28/30, 18/20 27/30, 18/20
Idle ratio (own)     12.28%       12.22%       12.51%
Scan shift (own)     2,860 cycles 2,860 cycles 2,884 cycles
==================== ============ ============ ============

ECO B costs 19 ps of setup on the fetch_rsp_ready paths shown above.
The new survivor of ECO B's draw holds bit 3 of a drain count's
decrement at zero. A count is loaded from the number of requests
outstanding, at most eight, and is lowered only while it is not zero, so
the decrement is at most seven and its bit 3 is always zero. The mutant
is equivalent, which the sign-off command did not prove. 
Run 29 is ``make signoff SIGNOFF_FLAGS=--record`` at commit d21667d,
which rebuilt nothing and signed off the base, ECO A and ECO B in one
run in 96 minutes on eight threads, with every own check and both
equivalence jobs passing. Each figure of the table above repeats to the
last digit.

.. code-block:: text

   SIGNOFF PASS hortensia_itp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hortensia_itp-eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hortensia_itp-eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

2.13 Hand-off views and a release preview (run 30)
--------------------------------------------------

Each revision now gets its abstract, its netlist, timing models and
SPEF at SS, TT and FF, and the SDC of the func and shift modes, one
corner or mode to a session (commit 3604621). The abstract and the three
timing models of each revision are committed under views/, and each
sign-off configuration compares them with the views just built. The
base layout and its views were built once with four threads and again
with eight, and the netlist and slow-corner timing report were equal.

Run 30 was ``signoff run signoff/hortensia_itp.toml --release`` on that
base layout, to see the release bars before the release itself. It
passed 30 checks, rebuilt among them, with frozen, antenna, levels and
faults not applicable. A first release run with both --release and
--record stopped at once, since the sign-off command takes no record in
a release:

.. code-block:: text

   SIGNOFF PASS hortensia_itp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

2.14 Idle ratio of the 22-entry rings (run 31)
----------------------------------------------

Run 31 rebuilt commit 3c4b8c2, the last layout with 20-entry rings, in a
separate clone and repeated its idle ratio of 10.51% (0.601 mW idle,
5.721 mW at full load), against 12.28% (0.814 and 6.632 mW) for the
22-entry layout. The power of each clock cell was then reported by
instance from the same activity in both layouts. The rise lies in the
ungated trunk of clk, between the clock port and the root clock gates
and leaf buffers, which toggles in every cycle whatever the traffic.

=========================== ============== ==============
Idle window                 20 entries     22 entries
=========================== ============== ==============
Sequential                  0.174 mW       0.176 mW
Combinational               0.090 mW       0.104 mW
Clock network               0.336 mW       0.534 mW
clk trunk buffers           14, 4 levels   43, 12 levels
clk trunk power             0.096 mW       0.279 mW
=========================== ============== ==============

The tree builder now puts 43 buffers in twelve levels on the clk trunk,
against 14 in four levels before, and these add 0.18 mW of the 0.21 mW
rise in the idle window. The same 0.18 mW adds to the full load, so the
ratio rises by 1.8 points. Why the tree builder made the trunk deeper
was not analysed, and a shallower trunk was not tried, because the
signed-off layout was kept for the release.

2.15 Release 1.0 (run 32)
-------------------------

Run 32 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` at
commit f62e483, in a fresh clone with an empty build folder and an empty
HOME, beside the locked limits. It rebuilt synthesis, the three layouts,
the GDS and every view from the committed files, and took 118 minutes on
eight threads. Each level gave SIGNOFF PASS under the release bars with
nothing pending, and the committed abstract and timing models of each
revision equalled the rebuilt ones (rebuilt check). The sign-off command
takes no --record in a release, so the record check compared the
figures with runs/signoff.csv as written by run 29, and they agreed
within its 2%. Every own check passed and each of its 34 bad inputs
failed as it should: the four-state run, the floorplan and scan check,
the scan shift, idle ratio, SLVT share and outline checks, and the bad
RTL copies of the base bench (7), of ECO A (1) and of ECO B (12). Both
equivalence jobs of the B0 revisions ended EQUIVALENT. The selected log
lines are in runs/signoff-release-1.0.txt.

.. code-block:: text

   SIGNOFF PASS hortensia_itp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hortensia_itp-eco_a: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS hortensia_itp-eco_b: 31 passed; not applicable: antenna, levels, faults

================== ============ ============ ============
Figure             A0           ECO A        ECO B
================== ============ ============ ============
Setup WNS at SS    +41.8 ps     +41.9 ps     +22.5 ps
Hold WNS at SS     +46.8 ps     +46.8 ps     +46.8 ps
Hold WNS at FF     +13.5 ps     +13.5 ps     +13.6 ps
Shift setup at SS  +930 ps      +930 ps      +837 ps
Port-register skew 12.7 ps      12.7 ps      12.6 ps
Power (workload)   38.5 mW      38.5 mW      38.6 mW
IR drop            0.57%        0.57%        0.57%
Utilization        45.7%        45.7%        45.8%
Cells changed      n/a          53           142
Mutants caught     29/30, 18/20 28/30, 18/20 27/30, 18/20
Idle ratio (own)   12.28%       12.22%       12.51%
Scan shift (own)   2,860 cycles 2,860 cycles 2,884 cycles
================== ============ ============ ============

Every figure equals run 29's, so the new views, the B0 bench and the
documents changed no result. Not checked, as the notes of the sign-off
command state or as its N/A lines give: antenna rules, which the kit
lacks; levels and faults, since the block is flat and lists no fault of
its own; frozen on A0, which freezes nothing. DRC ran on 74 of the
die's 368 windows of 10 um. LVS traced metal and vias to the cell pins
and extracted no device, and the SRAMs are black boxes taken as their
LEF pins. Paths that touch the SRAMs rest on typical-only views, and
the SRAMs' power and so the IR drop are estimates. The IR drop is fed
at the block's M7 pins, not the chip's bumps. Activity comes from a run
without cell delays, so glitch power is left out. One set of RC rules
serves every corner. The shift mode's crossings were not searched, and
the equivalence of the B0 revisions was proved with scan_en held at 0.

2.16 Diagnosis of the deep clk trunk (run 33)
---------------------------------------------

Run 33 rebuilt the release layouts of all three revisions from commit
3c97f89 (the release commit f62e483 with a README change) in a separate
work tree and repeated their idle ratios, 12.28%, 12.22% and 12.51%.
flow/clock_report.tcl (``make clock-report CLOCK_DB=...``) then walked
the clk net of that A0 layout and of run 31's 20-entry layout (commit
3c4b8c2) from the port, with extracted wires. Every cell met before the
first clock gate belongs to the ungated part of the tree, which toggles
in every cycle. Arrivals are the late rise at SS and the early rise at
FF at the clock pins.

=================================== ================= =================
Branch                              20 entries        22 entries
                                    (3c4b8c2)         (release 1.0)
=================================== ================= =================
Ungated part: buffers, levels       34, 9             68, 14
Its cells                           30 BUFx12f,       48 BUFx12f,
                                    3 BUFx16f, BUFx24 19 BUFx16f, BUFx24
Of them feeding ungated loads only  30                60
Of them delaying root gates only    1                 4
Root gates at SS                    33 to 88 ps       46 to 127 ps
Checkpoint leaf gates at SS         168 to 178 ps     200 to 208 ps
Gated registers at SS               258 to 295 ps     300 to 334 ps
Gated registers at FF               137 to 158 ps     157 to 180 ps
SRAM clock pins at SS               263 to 272 ps     301 to 318 ps
Ungated registers at SS (levels)    258 to 270 (9)    311 to 327 (11-14)
Ungated leaf gates at SS (levels)   180 to 243 (6-8)  200 to 278 (7-12)
Ungated part, power at full clock   0.256 mW          0.446 mW
activity (SDC activity)
=================================== ================= =================

The checkpoint registers set the latency. In the release layout their
deepest leaf arrives at 333.6 ps at SS (thread 0) and 328.2 ps (thread
1), ahead of the training registers at 322.1 ps. The 22 leaf gates of
each thread stand in one cluster at x 85 to 102 um and y 22 to 30 um,
beside the checkpoint selects that read their registers, while the
2,956 registers of the thread spread over x 16 to 181 um and y 2 to
68 um. Each leaf gate therefore drives a tree of its own across the
south half of the core, four to seven levels deep, and the 22-entry
rings moved that latency from at most 295 ps to at most 334 ps.

The tree builder balances every sink of clk to that latency. The 140
registers on the ungated clock and the six leaf gates hung on it (the
intake gates of the fetch, btb0, btb1 and update payloads and two
status gates) need two to four levels of their own, and the builder
delays each of their leaves to about 320 ps with a chain of BUFx12f and
BUFx16f, the smallest cells it was given. 60 of the 68 ungated buffers
feed only such loads (35 ungated registers alone, 13 leaf gates alone,
12 both), against 30 of 34 before, and four more delay the root gates
whose trees are shallower. These chains are the trunk that grew from
nine to fourteen levels, and they toggle in every cycle of the idle
window.

2.17 Clock structures (runs 34 to 36)
-------------------------------------

Each structure was built at the clock-tree stage from the same placed
database and judged there with the idle-ratio script on the stage's
netlist and placement-estimated wires (``make stage-idle-ratio``), with
the clock report and the worst paths. The candidates were then routed.
All ran on commit 3c97f89 with the working tree's flow.

- S0: the release tree (BUFx12f and BUFx16f, one tree from the port).
- S1: the release tree with BUFx4f, BUFx6f and BUFx8 added to the
  builder's list, so that a leaf, or a buffer that only delays, gets a
  cell sized to its load.
- S2: an ungated branch. The 140 ungated registers are taken off the
  port net while the gated trees are built, get a tree of their own,
  and its root is delayed once by a chain of BUFx2 cells beside the pin
  (flow/cts.tcl, CLOCK_FREE_BRANCH), with BUFx12f and BUFx16f only.
- S3: S2 with the six ungated leaf gates on the branch as well
  (FREE_BRANCH_GATES), their trees built first.
- S4: S1 and S2. S5: S1 and S3.
- S6: S5 with each root gate at the mean position of its loads instead
  of beside the pin (ROOT_GATE_SITE = sinks).

In S2 to S6 the chain was first grown until the branch's registers met
the mean arrival of all gated registers.

========== ======= ======== ====== =========== ======== ======= ====== =====
Structure  Idle    Workload Ratio  Ungated     Its      Clock   Setup  Hold
           (mW)    (mW)            part        power    buffers (ps)   FF
========== ======= ======== ====== =========== ======== ======= ====== =====
S0         0.752   6.264    12.01% 68, 14 lev. 0.461 mW 852     +24.3  +17.6
S1         0.506   5.765    8.78%  36, 11      0.208    1,405   +44.1  +20.0
S2         0.628   6.137    10.24% 48, 14      0.344    832     +39.3  +20.0
S3         0.583   6.188    9.43%  34, 10      0.279    842     +24.8  +19.9
S4         0.515   5.488    9.38%  42, 12      0.252    814     +46.5  +19.3
S5         0.495   5.579    8.87%  45, 11      0.211    829     +34.9  +19.9
S6         0.544   5.858    9.29%  49, 12      0.257    1,428   +34.2  +19.8
========== ======= ======== ====== =========== ======== ======= ====== =====

Power of the ungated part is at full clock activity from the SDC; idle
and workload power and their ratio come from the idle-ratio script at
the clock-tree stage, whose wires are estimated, so they read lower
than the final layout's (S0 gives 12.01% here against 12.28% routed).
Timing is the stage's, before routing.

Smaller cells (S1) took most of the power: the builder then sizes each
leaf and each delaying buffer to its load, and the clock buffers' power
at full activity fell from 5.11 to 4.81 mW although their count rose to
1,405. The ungated branch took the padding off the leaves: with it, the
ungated part fell to 42 or 45 buffers with small cells, and the gated
trees needed fewer buffers (814 to 829), which brought the workload
power lowest (S4, S5). Root gates at their loads (S6) lengthened the
wire that toggles in every cycle and raised idle power by 0.05 mW
against S5, so the root gates stay beside the pin.

The routed candidates were judged on the port-register skew as well,
from the clock report's count (the registers that an input port
reaches or that reach an output port, 393 of clk, as the sign-off
command counts them), which read 10.0 ps on the release layout against
the sign-off command's 12.7 ps.

============================================= ======= ====== ==========
Routed candidate                              Setup   Hold   Port skew
                                              (ps)    FF     (report)
============================================= ======= ====== ==========
S0, release 1.0                               +40.8   +14.3  10.0 ps
S1                                            +72.7   +12.9  15.4 ps
S4, chain to the port registers' mean         +55.1   +16.2  16.2 ps
S5, chain to all gated registers' mean        +71.4   +16.1  22.9 ps
S5, chain to the port registers' mean         +76.0   +17.2  15.3 ps
S4, chain to port mean, leaf trim             +68.8   +3.5   12.0 ps
S5, chain to port mean, leaf trim (chosen)    +74.9   +17.4  13.4 ps
S5, as chosen, chain cells sized, late leaves +86.5   +16.4  15.1 ps
============================================= ======= ====== ==========

Run 36 gave S5 with the chain at the mean of all gated registers to the
sign-off command (``--only slack,clocks,electrical,power,parasitics``):
all five passed, setup +81.2 ps and hold +15.6 ps at FF, but the
port-register skew was 24.0 ps (u_update.u1_pc[28] at 298.6 ps against a
mean of 274.5 ps), within the locked 58.8 ps and above release 1.0's
12.7 ps. The registers behind the update and btb intake gates arrived
14 to 18 ps after the branch's own registers, and the chain had matched
the latter to all gated registers.

Four changes were then tried on the port-register skew:

1. The chain grows until the mean arrival of the branch's port
   registers is nearest that of the other port registers: 15.3 ps.
2. After the tree, each leaf net whose port registers arrive more than
   4 ps before the mean gets one buffer in front of them, of the size
   among BUFx2 to BUFx12f that lowers the skew most, and none if no
   size does (PORT_TRIM): 13.4 ps with S5, 12.0 ps with S4, whose hold
   at FF then fell to +3.5 ps. A first form with one BUFx2 on every
   leaf more than 8 ps early raised the stage's skew from 14.7 to
   25.7 ps, since a BUFx2 in front of a dozen clock pins adds 25 to
   40 ps.
3. The chain's cells sized among BUFx3, BUFx4f and HB1xp67 to meet the
   mean to 0.2 ps, and the latest leaves moved one buffer up where that
   lowered the skew: 12.0 ps at the stage, 15.1 ps routed. No late
   leaf was moved, since one buffer's step (about 20 ps) overshot.

4. The tree builder's skew bound lowered from 30 to 20 ps (15 ps gave
   the same tree) on the chosen structure: 9.3 ps routed, with no leaf
   trimmed, but the builder then used 1,493 clock buffers, the clock
   arrived 45 ps later (mean of the port registers 336.6 against
   291.1 ps) and the cell area rose by 70 um2. Taken to the final A0
   layout and the idle-ratio check with extracted wires, it drew
   0.650 mW idle and 6.367 mW at full load, a ratio of 10.22% against
   9.26% for the chosen structure (section 2.18), which leaves ECO B
   (0.3 points above A0 in both releases) at the 10.5% target and
   gives back 0.43 of the 0.70 mW recovered at full load.

The stage's estimate and the routed figure differed by up to 3 ps
either way (14.3 against 13.4 ps for the chosen structure, 12.0
against 15.1 ps for the third change), so a trim that the stage judges
does not hold to a few ps after routing.

The chosen structure is S5 with the chain at the port registers' mean,
the leaf trim and the skew bound of 30 ps: the lowest idle power of all
the candidates, the second-lowest workload power, setup +74.9 ps and
hold +17.4 ps in the flow, and a port-register skew above release
1.0's (section 2.18). The bound of 20 ps meets that skew but spends
most of the power that this change recovers, so the skew stays listed
as a missed target of this change.
