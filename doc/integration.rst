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

Each revision is delivered with the views below. Revision A0 is the base
design, and revision B0 adds ECO A and ECO B to it (hortensia-itp
specification, section 13). The Makefile builds all views from the
routed database of each revision. ``make gds views`` writes the GDS to
build/hortensia_itp/final and the other views to
build/hortensia_itp/views.

============== ================================================ ==========================
View           Content                                          Use
============== ================================================ ==========================
GDS            merged layout with the SRAM macros               chip assembly
LEF abstract   outline, signal pins, M7 supply pins,            chip floorplan and routing
               obstructions on M1 to M7
Liberty        timing model per corner (SS, FF)                 chip timing
netlist        final Verilog netlist with scan chains           chip simulation and LVS
SPEF           parasitics extracted from the routed layout      timing with the netlist
SDC            constraints of the func and shift modes          port budgets and modes
============== ================================================ ==========================

The SRAMs have a typical-only timing view, which is derated by 10% in
the block's timing. Arcs of the Liberty models that pass through an SRAM
are therefore estimates.

3. Clocks and resets
====================

3.1 Clocks
----------

The block has two clocks, both on the west edge.

====== ============ ============ ==============================================
Clock  Func mode    Shift mode   Notes
====== ============ ============ ==============================================
clk    850 MHz      100 MHz      core clock, middle of the west edge
pclk   100 MHz      100 MHz      APB clock, asynchronous to clk
====== ============ ============ ==============================================

All crossings between clk and pclk are inside the block, so the chip has
no timing path between the two clocks to close.

3.2 Resets and their order
--------------------------

rst_n is the core's clk-domain reset and is shared with the fetch unit
and the branch unit. presetn is the reset of the APB bus. Both are
active low, asserted asynchronously and released through synchronizers
inside the block. All other flops reset synchronously, so each clock
must run while its reset is low.

At power-up the chip follows the order below.

1. Start clk and pclk, with rst_n and presetn low.
2. Hold each reset low for at least eight cycles of its clock, and rst_n
   also for at least four pclk cycles (interface specification, section 8.1).
3. Release rst_n and presetn in either order.
4. Wait for the block's ready outputs. After rst_n the block clears its
   SRAMs with fetch and BTB ready low, and then returns the update
   credits.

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

All ports except the APB slave are synchronous to clk, and all ports are
registered at the boundary of the block. The input and output delay
budgets, counted from the mean clock arrival at the port registers, are
derived in the hortensia-itp specification, section 10.3. The chip's
wiring between the core units and the pins of the block must fit in the
part of the cycle that those budgets leave outside the block. The update
port crosses the core and has the largest outside share. Once the block
is delivered, chip timing uses its Liberty models, which include the
block's clock insertion delay.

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

The supply pins (VDD and VSS) are the block's M7 straps, and the chip
grid connects to them from above M7. Timing and IR drop are specified
at SS, 0.63 V. The power and IR assumptions of the block are listed below.

============================== ================================================
Item                           Assumption
============================== ================================================
SRAM power for IR drop         0.9 mW per 256x64, 1.6 mW per 256x128, 10.4 mW
standard-cell power            from the activity of the sustained workload run
idle standard-cell power       hortensia-itp specification, section 11.1
static IR drop in the block    3% per rail, measured from the M7 pins
============================== ================================================

The 3% is the block's share of the drop. The drop of the chip grid up
to the M7 pins adds to it and must be budgeted at the chip level. The
idle figure holds with clk running and no traffic on the fetch, BTB and
update ports. Stopping clk saves more, but then APB must not reach the
clk registers (section 3.3). Measured power figures are recorded with
their runs in runs/.

7. Scan
=======

The block has full scan with nine chains, eight on clk and one on pclk
(interface specification, section 2.1). Shift runs at 100 MHz on both
clocks with scan_en at 1, which also holds the clock gates open. rst_n
and presetn are held high during shift, since the reset synchronizers
are not on a chain. Capture runs at the tester's slow
clock.

All scan flops are SDFH cells, whose only output is QN, so each stage of
a chain inverts. A chain of odd length delivers its input inverted, and
the chain lengths are taken from the delivered netlist.
