===============================
vpe_tile specification
===============================

.. ===========================================================================
.. spec.rst : architecture, floorplan, clocking and budgets
.. ===========================================================================

1 Design
========

``vpe_tile`` is the vector processing tile of a many-core accelerator. A
cluster holds 64 tiles in an 8 x 8 grid of abutted tiles, and the chip holds
six clusters. Each tile takes decoded two-slot bundles from the RV32 control
core of its row and issues, in order, one arithmetic and one memory or
transfer operation each cycle. It holds a register file of 12 entries of 128
bits in flip-flops, four lanes of BF16 multiply and FP32 add, a 32 KB local
store of 16 SRAM macros behind a two-port crossbar, a DMA engine with an
8-entry queue of two-dimensional strided transfers, lossless row and column
broadcast rings with receive FIFOs, a barrier, and a 288-bit feed-through of
the cluster's memory return channel.

The tile is one flat block in ASAP7. It is timed at 1,176 ps (850 MHz) at the
SS corner, 0.63 V and 100 C, with 5% on-chip variation. The ports, the
instruction set and the software-visible registers are specified in the
interface document. This document gives the structure behind them.

1.1 Names
---------

The names below are used by the constraints, the flow and the sign-off
configuration.

====================== ==========================================
item                   name
====================== ==========================================
top module             ``vpe_tile``
clock                  ``clk``
reset                  ``rst_n``, active low, synchronous
modes                  ``func`` (1,176 ps), ``shift`` (10 ns)
SRAM macro             ``fakeram_256x64``, 16 instances
register-file size     parameter ``ENTRIES``, 12 (12 to 20 allowed)
====================== ==========================================

1.2 Throughput and latency
--------------------------

The tile sustains the rates below, which the testbench measures at the ports.

=============================== ================= =============================
figure                          target            source
=============================== ================= =============================
4-wide multiply-adds a cycle    1.0               arithmetic slot
loads, stores or transfers      1.0 a cycle       memory slot
DMA bytes a cycle               16                DMA port of the banks
load-to-use latency             4 cycles (max 6)  section 3.2
ring hop, row and column        1 cycle           section 5
return channel hop              1 cycle           section 1.3
=============================== ================= =============================

1.3 Return channel
------------------

The cluster's memory return channel (256 data and 32 sideband bits) enters at
the north edge and leaves at the south edge. Inside the tile it passes one
register stage with no reset and no enable, and that stage is scanned with
the rest of the tile.

2 Units
=======

2.1 Partition
-------------

The tile is divided into the units below. The cell counts come from trial
syntheses of each unit on its own (the memory side before technology
mapping), so they leave out the buffers that mapping of the whole tile adds
(6,716 at its first synthesis) and do not add up to its count.

================== ===================================================== ========
unit               contents                                              cells
================== ===================================================== ========
issue              link skid buffer, decode, scoreboard, barrier,          1,500
                   address registers
register file      12 x 128 flip-flops, one clock gate an entry, four      8,800
                   one-hot read ports with bypass, two write ports
lanes (4)          BF16 multiply, two-stage FP32 add, addend snoop        15,200
memory pipeline    A, M, X and W control of the memory slot                  500
local store, DMA,  8 banks of two macros, bank input registers,           17,000
network port       crossbar, 8-entry DMA queue, class buffers and
                   output queues, configuration
rings (2)          tap, injection, 4-entry send buffer, 6-entry            5,400
                   receive FIFO
ring return paths, 568 feed-through flip-flops                             1,100
return channel
================== ===================================================== ========

2.2 Size
--------

The plan estimated about 44,000 cells after scan, clock tree, hold and repair
at 16 entries, and the requirement asks for about 50,000. The first synthesis
of the full tile at 16 entries gave 72,152 cells and the placed tile 72,432
before the clock tree. The lanes (15,200 against 8,000 planned) and the
memory side (17,000 against 11,000) are the main differences: the lanes carry
a compound adder and a parallel normalizer to close E3 and E4 at SS, and the
network port keeps four-entry output queues in each class for full rate.
The register-file size is the only free parameter, so it is set to 12, the
nearest to 50,000 in the accepted range, which removes about 3,000 cells.
The planned size is corrected to about 75,000 placed cells after the clock
tree and hold repair, within the specification's ceiling of 100,000. No logic
was added or removed to reach a size. The six-entry receive FIFOs added 512
flip-flops (71,145 synthesized cells), and stitching the scan chains in
clock-leaf order removed most hold buffers, so the routed tile holds 74,663
placed cells with 1,832 hold buffers (run 9).

3 Pipeline
==========

3.1 Issue
---------

A bundle enters a two-entry skid buffer whose head is the link register (L).
``issue_ready`` is a register that is high when the buffer will have room in
the next cycle, so the link runs at one bundle a cycle. Decode and issue (D)
read the head. Every hazard and resource check in D is made from registered
state, and the barrier release is the only input that reaches the issue
enable, through one gate level. After D the pipeline never stalls.

3.2 Stages
----------

The stages after D are listed below.

=============== ================== ================= ================= ================ ===================
slot            1                  2                 3                 4                5
=============== ================== ================= ================= ================ ===================
arithmetic      R: read ra, rb,    E1: 8 x 8         E2: product       E3: align with   E4: add, normalize,
                rc, bypass         multiply          exponent, format  rc               round, write
load            R: address add     A: bank select,   M: macro samples  X: crossbar to   W: write
                                   bank register     at the end        result register
store           R: read v,         A: bank register  M: macro writes
                address add                          at the end
send, DMAQ      R: read v          buffer or queue
                                   write
receive         R                  A                 M                 X: FIFO pop to   W: write
                                                                       result register
=============== ================== ================= ================= ================ ===================

Every result is written at the end of stage 5, so writes complete in issue
order. A load result is bypassed from the result register into R, for a
load-to-use latency of 4. An arithmetic result is written at the end of E4
and is also held for one cycle in a result register of each lane. The addend
of an operation in E1, E2 or E3 takes that register's value when it belongs to
the addend's register, so an accumulation (d = a x b + d) can issue two cycles
after its producer. Two interleaved accumulators therefore keep the lanes
busy every cycle. The add takes two stages because one cycle cannot hold the
36 gate levels of align, add, normalize and round at SS.

3.3 Memory pipeline
-------------------

The load/store unit has one access a cycle into the banks and the DMA port
another. Byte address bits 6:4 select the bank and bits 14:7 the row. At the
end of A the bank input registers take the address, data and enables of the
access granted to each bank. The macro samples them at the end of M and drives
its output 218 ps after that edge, and in X the crossbar takes each port's
bank output into its result register. No bank output register is needed, so
the load-to-use latency is 4 with two cycles to spare against the limit of 6.

The late change (``make eco``) selects the bank by byte address bits 6:4
XOR 9:7 and keeps bits 14:7 as the row. The mapping stays one to one, so
only which accesses meet on a bank changes. A stream at a stride of 128 B
then cycles through all eight banks, and two streams at a stride of 1 KB
whose addresses differ in bits 9:7 use different banks, where the frozen
mapping puts all of them on one bank (``runs/late_change.rst``).

4 DMA and network port
======================

4.1 Network port
----------------

Each class has its own input register and ready, so a request that is waiting
for the output never holds back a response. Responses are consumed inside the
tile, and a REPLY needs only a bank write. Requests are served in order. A
WRITE needs a bank write, a READ a bank read and a response slot, and a FENCE
the response slot and no earlier WRITE still on its way to a bank. The output
register offers a waiting response first, and alternates between the classes
when the offered flit was not taken. Because responses never wait for
requests, the cycle in which two tiles each hold the other's FENCE while their
WRITEs are blocked cannot form.

4.2 DMA engine
--------------

The queue holds 8 descriptors. Transfers start in queue order, and the
running transfer moves one beat a cycle. Up to 8 transfers may be waiting for
replies or a FENCE_ACK at once. A per-slot counter of beats still to land
completes a get, and the FENCE_ACK completes a put. The retire pointer
advances over completed transfers only, which gives the in-order completion
that DMAWAIT needs. Replies are tagged with the slot, its epoch and the
generation set by software, so late replies from before a reset or from an
earlier use of a slot are dropped.

4.3 DMA port of the banks
-------------------------

The DMA port serves incoming replies first, then alternates between incoming
requests and put reads. It loses to the load/store unit at a bank, and after
four losses in a row it asks issue for a bubble in the memory slot.

5 Rings
=======

5.1 Lossless lap
----------------

A ring word carries its payload once round a lap of 16 slots: 8 forward taps
and 8 return-path registers. The sender frees the slot only when every
receiver has set its ``got`` bit, and otherwise sends the word again in the
same slot. A receiver that refuses a word for lack of FIFO space remembers its
slot by a free-running 4-bit count of the cycles, which repeats with the lap,
and takes no word of that sender until that slot comes round again. With
injection stopped while any own word is on a second lap, every receiver sees
each sender's words in the order they were sent. The return path closes the
ring inside the row's tiles, so no wire runs the length of a row and the
cluster needs no register outside the tiles.

5.2 Tap and injection
---------------------

The incoming word feeds the receive tap and the injection multiplexer with no
register in front, so the outgoing register at the east (south) edge is the
only register of the forward path and a hop takes one cycle. The return path
has its own register, with no logic. Both keep moving while the tile is in
reset, and the tap of a tile in reset sets its ``got`` bits, frees or re-sends
its own returning words, and injects nothing.

5.3 Decisions from the protocol models
--------------------------------------

The ring protocol and DMA completion were model-checked before their RTL was
written, with the models listed in section 9. The decisions below were taken
there.

=================================================== ================================================
question                                            decision
=================================================== ================================================
how a receiver recognizes the word it refused        by slot, from the cycle count modulo the lap
when a sender may inject after a refusal             only once no own word is on a second lap
what frees an empty reserved slot                    a reserver takes it, else it is free after a lap
which word a sender may reserve                      a busy word of another tile without a
                                                     reservation, whose own ``got`` bit it leaves set
which slots a sender with a reservation takes        an empty reserved slot, which ends the
                                                     reservation, or a free slot, which keeps it
how long a reservation lasts                         until it takes an empty reserved slot, its send
                                                     buffer is empty, or its slot comes round again,
                                                     one lap later
what a reset tile does with its own returning words  frees complete ones, re-sends incomplete ones
when a tap may inject after a reset                  after one lap, once its re-send map is rebuilt
which GENERATION software writes after a reset       one that differs from the one before it
=================================================== ================================================

The models are ``model/dma.m`` (two tiles, two queue slots, a reset),
``model/ring.m`` (three taps, a lap of 6, one-entry FIFOs, two words for
each of two tiles and a program of four SENDs whose receives wait behind
them) and ``model/tap.m`` (one tap cycle by cycle against an abstract
ring). Their counterexamples, and what each model leaves out, are listed with
them in the model folder.

6 Clock, reset and test
=======================

6.1 Clock
---------

The clock enters at the middle of the west edge and is built as one tree
rooted at the centre of the tile. The register tree is an H-tree of LVT
buffers (BUFx4f to BUFx12f, with a BUFx24 root) whose leaves drive at most 20
flip-flops within 40 um, so that the clock-pin slew stays under 60 ps at TT.
Each register-file entry's clock gate starts a branch of its own. The gated
branches come out of the builder ahead of the free ones, so each gate takes
BUFx2 delay buffers ahead of its clock pin until its registers' mean arrival
meets the free registers' mean at SS: first on placement estimates in the
tree stage, then on routed parasitics in the ECO stage. Clock wires are
estimated on M5 before routing.

The SRAM clock pins hang on the register tree, 30 to 120 ps ahead of the
bank input registers at every corner. That reduces the hold buffering at the
macro inputs, whose hold time is 50 ps, and the read path in X gains the
same time. Each bank's two macros share one BUFx4f in the bank channel, fed
from the lowest tree level that gives 35 ps at FF with the buffer in place,
and BUFx2 delay buffers ahead of it bring a larger lead down to 50 ps. The
lead grows by up to 25 ps on routed wires and by a factor of about 1.65 from
FF to SS, and the ECO stage adds delay where the SS lead on routed
parasitics exceeds 110 ps.

The tree is held to the limits below, which the clock report checks at SS,
TT and FF on the final database.

================================ ==========================================
quantity                         limit
================================ ==========================================
insertion delay, any register    at most 450 ps
spread of register arrivals      at most 50 ps at SS
SRAM clock lead over its bank    30 ps to 120 ps
================================ ==========================================

6.2 Reset
---------

``rst_n`` is registered twice at the west edge. The first register clears the
port ready flops, so no port accepts a transfer in a cycle whose closing edge
resets the logic behind it. The second fans out to the control state with a
full cycle. Data registers have no reset. The interface document gives the
cycle-by-cycle behaviour.

6.3 Scan
--------

Every flip-flop except those inside the macros is scanned, with ASAP7's SDFH
cells. They have only an inverted output, so each chain inverts. Eight chains
of equal length (within one flop) run from ``scan_in[i]`` at the west edge
to ``scan_out[i]`` at the east edge. They are stitched by location after
global placement and stitched again once the clock tree is built, in the
order of the clock leaves that the flops hang on, so that consecutive flops
share a leaf or hang on neighbouring leaves and shift meets hold by order,
with few hold buffers.
``scan_en`` drives the test enable of every clock gate. The ``func`` mode
holds ``scan_en`` at 0 by case analysis. The ``shift`` mode leaves it free at
the 10 ns shift period, so its paths to the scan flops' SE pins and the
gates' test enables are timed against its 4,000 ps budget at SS and FF,
beside the shift and capture paths of every flop.

7 Floorplan
===========

7.1 Outline
-----------

The die is square. Its side follows from a starting utilization of 48% over
the synthesized cell area and the 16 macros (16.72 x 42.00 um each,
11,236 um2 together). The macros fill a north row (banks 0 to 3) and a south
row (banks 4 to 7), flush with the core edge. A bank is a mirrored macro with
its pins facing east, a channel of about 12 um, and an unmirrored macro with
its pins facing west. The bank input registers and the hold buffers of the
macro inputs sit in that channel. The band between the rows holds the logic,
placed from west to east in the order of the data flow.

================ ==============================================================
region           contents
================ ==============================================================
west strip       link register, issue, barrier, reset pipeline
west centre      register file
centre           lanes, memory pipeline and crossbar, ring taps, return channel
east strip       DMA, network port, configuration, row ring outgoing register
================ ==============================================================

7.2 Pins
--------

Pins on the west and east edges use M4 and M6, and pins on the north and
south edges use M5 and M7. Ports of opposite edges that abut (``row_out_`` and
``row_in_``, ``row_wrap_out_`` and ``row_wrap_in_``, the column groups, and
``ret_out_`` and ``ret_in_``) sit at the same offset along the edge. The
column ring and return channel pins are placed in the middle of the north and
south edges, and their wires cross the macro rows on M5 to M7, which the
macros leave free.

7.3 Derived sizes
-----------------

The sizes below follow from the first synthesis of the 12-entry tile
(68,857 cells) and the macro outline. The core side is the square root of
the cell and macro area over the starting utilization, rounded to whole
rows of 0.27 um.

================================== =========================================
size                               value
================================== =========================================
cell area (LEF outlines)           about 8,640 um2
macro area                         16 x 16.72 x 42.00 = 11,236 um2
core side at 48%                   204.12 um (756 rows), 47.7% used
die side                           208.44 um, 2.16 um outside the core
band between the macro rows        204.12 - 2 x 42.00 = 120.12 um
bank                               2 x 16.72 + 11.99 = 45.43 um
macro row                          4 x 45.43 = 181.72 um, 22.40 um free east
pin step along an edge             0.096 um, two tracks, layers alternating
east edge pins                     620, over about 60 um
north and south edge pins          568 each, over about 55 um at the middle
================================== =========================================

7.4 Power
---------

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2
rails, M5 and M6 straps that also reach the macros' M4 supply pins, an M7
mesh twice as dense over the macros, and M8 and M9 meshes. The M9 straps of
each net are 2.0 um wide every 10.8 um over the whole core, VDD and VSS
interleaved 5.4 um apart. M8 straps of 1.6 um repeat every 5.4 um for each
net over the macro rows, which draw about three times the band's current
density, and every 10.8 um over the band. The tile's supply pins are its M9
straps.

Static IR drop is judged with feed points at the chip's bumps over the
tile, each rail on a 50 um pitch, the ground array half a pitch from the
power array in both directions. The tile side is not a whole number of
pitches, so each tile of a row or column sees the array at another offset.
With M9 straps every 10.8 um for each net, a 16 um pad covers a whole strap
of its own net at any offset, and no bump is moved. Each pad feeds every
strap of its net under it at 2 um steps. ``scripts/bump_sources.tcl`` writes
the feed points for a given offset and checks a written file against the
array and the straps. The sign-off file holds the array at half a pitch in
x, which gave the worst drop of the six offsets judged on the database of
record (``runs/grid_offsets.rst``).
The limit is 2% for each rail.

The macro's Liberty view carries 1.345 pJ on each clock edge, 2.3 mW at
850 MHz (about 2.4 mW on the workload), which covers the 2.0 mW a macro
that the requirements assume, so the limits give the power check no macro
figure and it counts each macro at its Liberty power alone. Power and drop over the macros rest on
that typical-only view and are estimates.

8 Budgets
=========

8.1 Port budgets
----------------

Budgets are input and output delays against the mean clock arrival at the
tile's registers. Abutted tiles must close with each other, so an output path
to a neighbour takes at most that neighbour's input budget, and the output
delay is the period less the setup uncertainty less that budget. An input path
takes at most the period less the uncertainty less its own budget. The table
below gives the delays and what is left inside the tile, all in ps.

================================ ======== ========= ==========================
ports                            input    output    left inside the tile
================================ ======== ========= ==========================
``row_in_``, ``col_in_``         420                721 (through the tap)
``row_out_``, ``col_out_``                721       420
``row_wrap_in_``, ``col_wrap_``  420      721       721 in, 420 out
``ret_in_``                      470                671
``ret_out_``                              671       470
``net_``                         530      530       611
``barrier_``, ``rst_n``          590      590       551
``issue_``                       640      640       501
``scan_`` (func)                 590      590       551
every port (shift)               4,000    4,000
================================ ======== ========= ==========================

Inputs other than the forward rings are registered at their edge, with no
logic in front except the barrier release. Outputs come straight from
registers. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

8.2 Critical paths
------------------

The longest paths are E3 and E4 of the accumulate loop (about 18 gate levels
each at about 35 ps a level in LVT at SS), the barrier release into the issue
enable, the bank select in A, the macro output through the crossbar in X, and
the forward ring from ``row_in_`` through the tap into the outgoing register.
Placed timing at the first full layout must come within 5% of the period at
SS, with scan flip-flops, clock gates, OCV and uncertainty in. At most 25% of
the cells are SLVT, and LVT is unrestricted.

9 Verification
==============

The transaction-level reference model and the testbench are written from this
specification and the interface document. The protocol models check the ring
and DMA completion at the smallest size where requests collide. The testbench
runs are listed in the verification plan, and the figures that they print are
held to the specification's limits by the sign-off configuration.

10 Speed grade at 1.0 GHz
=========================

10.1 Function
-------------

The 1.0 GHz grade (``vpe_tile_1ghz``) is the late change's function, cycle
for cycle, timed at 1,000 ps at SS, 0.63 V and 100 C with 5% on-chip
variation and 35 ps setup and 8 ps hold uncertainty. It keeps the outline,
pins, macro placement and power grid of release 1.0, so that a cluster can
be built of either grade, and scan still shifts at 100 MHz in eight chains.
The bank index is byte address bits 6:4 XOR 9:7 and the row is bits 14:7,
as in section 3.3. A result is written five cycles after its bundle, the
load-to-use latency is 4, and every port sees what the tile's ports see.

The grade builds from the tile's sources. Its design file
(``grade_1ghz/design.json``) lists the released RTL, but for the bank-select
module, which is made from the late change's patch in the grade's build
folder. No register moves, and sign-off's equivalence check, run on the
grade's configuration with the late change's synthesized netlist as its
reference, proves the grade equal to the late change register by register.

10.2 Budgets
------------

The chip runs every tile and control core at one grade, so each edge keeps
its share of the period. An input budget is the tile's scaled by 1,000/1,176
and rounded up to the picosecond, and an output to a neighbour is the period
less the setup uncertainty less that neighbour's input budget. The table
below gives the grade's delays in ps. The flow mode keeps no bank-select
margin, which served only the tile's late change.

================================ ======== ========= ==========================
ports                            input    output    left inside the tile
================================ ======== ========= ==========================
``row_in_``, ``col_in_``         358                607 (through the tap)
``row_out_``, ``col_out_``                607       358
``row_wrap_in_``, ``col_wrap_``  358      607       607 in, 358 out
``ret_in_``                      400                565
``ret_out_``                              565       400
``net_``                         451      451       514
``barrier_``, ``rst_n``          502      502       463
``issue_``                       545      545       420
``scan_`` (func)                 502      502       463
every port (shift)               4,000    4,000
================================ ======== ========= ==========================

10.3 Implementation
-------------------

The grade takes the tile's flow with the settings of ``grade_1ghz/``, and
builds in ``build/1ghz``. Synthesis works to 1,000 ps and maps every gate
to LVT. RVT is loaded only for the clock gates, which the RTL instantiates.
Setup repair may use SLVT at placement, after the tree and after global
route, and the routed ECO stage swaps a cell on a short path to SLVT where
the tile swaps to LVT. At most 25% of the cells are SLVT. The floorplan
keeps the tile's 756 rows whatever the grade's cell area, so the die stays
208.44 um square. The tree, its limits (section 6.1), the scan chains and
the grid are those of the tile.

10.4 Power
----------

Power rises with the clock and with the leakage of LVT and SLVT at 100 C.
The macro's Liberty view draws about 2.9 mW at 1.0 GHz (1.345 pJ an edge),
above the 2.0 mW that the IR limit assumes, so the power check again counts
each macro at its Liberty power alone. The drop is judged at the six bump
offsets of section 7.4 on the grade's final database, and the grade's bump
file (``signoff/vpe_tile_1ghz.bumps.toml``) holds the worst. The limit is 2%
on each rail.

11 Low-power tile
=================

11.1 Function
-------------

The low-power tile (``vpe_tile_lp``) is the late change's function at 850
MHz with clock gates on the macros by bank and on the wide registers that
load far less often than they are clocked. Every output port carries in
every cycle what the late change's RTL carries for the same inputs, data
beside a deasserted valid included, so a cluster can be built of any of the
tiles. The outline, pins, macro placement, power grid, bump file, period and
port budgets are those of release 1.0, the load-to-use latency is 4 and the
strided rates are those of the late change.

The tile builds from the released sources. Its design file
(``lowpower/design.json``) lists the released RTL, but for the bank select
made from the late change's patch and the files of one patch of its own
(``lowpower/power_gates.patch``), both applied by make to copies in
``build/lp/tree``. No register moves and no cycle changes. Sign-off's
equivalence check proves the final netlist against this RTL, and a lockstep
simulation of every bench run (``make lp-lockstep``) compares every output
bit of the tile with the late change's RTL in every cycle, in four-state
values.

11.2 Clock gates
----------------

Every gate is a ``vpe_clock_gate`` with ``scan_en`` as its test enable, so
every gated flop and macro is clocked in every shift cycle and stays on its
scan chain. The gates added to the register file's twelve are listed below.

=========================== ===== ================ =========================================
group                       gates flops a gate     enable
=========================== ===== ================ =========================================
bank macros                 8     two macros       the bank's ``enable_q``
bank row and data registers 8     136              the bank's select for either port
ring receive FIFO entries   12    128              capture into that entry
ring send FIFO entries      8     128              push into that entry
DMA queue descriptors       8     78               queue write into that slot
network queue entries       8     162 or 163       push into that entry
configuration registers     1     19               reset or a CONFIG write
=========================== ===== ================ =========================================

A macro acts on an edge only when ``ce_in`` is high and holds its read data
otherwise, so the bank gate, enabled by the register that drives ``ce_in``,
removes only edges on which the macro does nothing. The row and data
registers load in the cycle before an access, under the select that also
sets ``enable_q``. Between accesses they hold, where the released bank
loaded the DMA port's row and data, but those values reach only the macros
and only beside a deasserted ``ce_in``, whose edge the bank gate stops. No
port sees them. The FIFO entries, descriptors, queue entries and
configuration registers load under the same condition as in the released
RTL and hold otherwise, so they carry the same value in every cycle. The
error flags, the pointers and counts, the return channel and the ring
outgoing registers stay ungated, since they change in most cycles or a port
sees them.

11.3 Timing and implementation
------------------------------

The tile takes the tile's flow and settings with the constraints' ``lp``
grade: the tile's period and budgets, no bank-select margin, and in the flow
mode a maximum delay of the period less 130 ps to the enable pins of the
row and data gates. Those gates' clocks run ahead of their registers by
their own delay and a buffer level, and their enable setup is about twice a
flop's. Sign-off times every gate's enable by the gating check at the full
period. It builds in ``build/lp``, with the 756 rows of the tile.

Each bank's gate stands in the bank channel after the bank's SRAM clock
buffer and drives both macros. The RTL's ICGx1 is widened to an LVT ICGx4
in the tree stage, since two macro clock pins load it with 50 fF. The lead
of section 6.1 is measured at the macro pins, after the gate, and the tree
stage taps the register tree only at nets that no gate drives. Register
gates are leaves of the tree, balanced against the free registers as the
register file's are.
