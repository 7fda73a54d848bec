=========================================
vpe_tile interface and programming model
=========================================

.. ===========================================================================
.. interface.rst : ports, instruction set, registers and ordering rules
.. ===========================================================================

1 Ports
=======

Every port is synchronous to the rising edge of ``clk``. A valid/ready link
transfers one word in a cycle where valid and ready are both high. Every ready
and every output is driven straight from a register, so nothing on an output
depends on an input in the same cycle. The tables below list the ports of each
edge, with the input or output delay that the constraints apply in the
functional mode (section 8 of the specification derives them).

1.1 West edge
-------------

The west edge carries the clock, the reset, the link from the row's control
core, the barrier, the incoming row ring and the outgoing return path of the
row ring.

============================ ===== ======= ==========================================
port                         dir   width   function
============================ ===== ======= ==========================================
``clk``                      in    1       core clock, 1,176 ps
``rst_n``                    in    1       synchronous reset, active low
``issue_valid``              in    1       a bundle is offered
``issue_bundle``             in    64      the bundle (section 2)
``issue_ready``              out   1       the tile accepts a bundle this cycle
``barrier_arrive``           out   1       the tile waits at a barrier
``barrier_release``          in    1       one-cycle release pulse
``row_in_*``                 in    140     row ring word from the west neighbour
``row_wrap_out_*``           out   140     row ring return path to the west neighbour
``scan_en``                  in    1       scan shift enable
``scan_in``                  in    8       scan chain inputs
============================ ===== ======= ==========================================

1.2 East edge
-------------

The east edge carries the outgoing row ring, the incoming return path of the
row ring, the network port and the scan outputs.

============================ ===== ======= ==========================================
port                         dir   width   function
============================ ===== ======= ==========================================
``row_out_*``                out   140     row ring word to the east neighbour
``row_wrap_in_*``            in    140     row ring return path from the east neighbour
``net_in_valid``             in    1       a flit is offered by the router
``net_in_kind``              in    3       flit kind (section 4)
``net_in_addr``              in    32      flit address
``net_in_data``              in    128     flit data
``net_in_ready``             out   1       request class accepted this cycle
``net_in_rsp_ready``         out   1       response class accepted this cycle
``net_out_valid``            out   1       a flit is offered to the router
``net_out_kind``             out   3       flit kind
``net_out_addr``             out   32      flit address
``net_out_data``             out   128     flit data
``net_out_ready``            in    1       router accepts a request flit
``net_out_rsp_ready``        in    1       router accepts a response flit
``scan_out``                 out   8       scan chain outputs
============================ ===== ======= ==========================================

1.3 North and south edges
-------------------------

The column ring runs from north to south and its return path from south to
north. The memory return channel enters at the north edge and leaves at the
south edge one cycle later.

============================ ===== ======= ==========================================
port                         dir   width   function
============================ ===== ======= ==========================================
``col_in_*``                 in    140     column ring word from the north neighbour
``col_wrap_out_*``           out   140     column ring return path to the north
``ret_in_data``              in    256     memory return channel, data
``ret_in_side``              in    32      memory return channel, sideband
``col_out_*``                out   140     column ring word to the south neighbour
``col_wrap_in_*``            in    140     column ring return path from the south
``ret_out_data``             out   256     return channel, one cycle after ``ret_in``
``ret_out_side``             out   32      return channel sideband
============================ ===== ======= ==========================================

1.4 Ring word
-------------

Each of the eight ring groups (``row_in_``, ``row_out_``, ``row_wrap_in_``,
``row_wrap_out_`` and the four ``col_`` groups) carries one ring word in the
fields below.

========== ======= ============================================================
field      width   meaning
========== ======= ============================================================
``valid``  1       the slot holds a word
``hops``   3       taps still to pass before the word is back at its sender
``got``    7       one bit for each receiver that has the word
``resv``   1       the slot is reserved for a waiting sender
``data``   128     payload
========== ======= ============================================================

1.5 Network classes
-------------------

Flits fall into two classes. The request class holds WRITE, READ, FENCE and
CONFIG, and the response class holds REPLY and FENCE_ACK. Each direction has
one data path and one ready for each class. An input flit transfers in a cycle
where ``net_in_valid`` and the ready of its class are high, and an output flit
in a cycle where ``net_out_valid`` and the router's ready of its class are
high. The router may offer a different flit in the next cycle if its flit was
not taken, and so may the tile. The tile never makes a response wait for a
request, so a blocked request path cannot hold back a response.

2 Bundles
=========

A bundle holds an arithmetic slot in bits 31:0 and a memory slot in bits
63:32. The two slots of a bundle issue together in one cycle, and bundles
issue in the order they were accepted. A bundle that has issued is never
stopped. Register fields are five bits wide, and a register number at or
above the number of entries (12) reads as zero and is never written.

2.1 Arithmetic slot
-------------------

The arithmetic slot has the fields below.

========= ============ ================================
bits      field        meaning
========= ============ ================================
31:27     ``op``       operation
26:22     ``rd``       destination register
21:17     ``ra``       first operand
16:12     ``rb``       second operand
11:7      ``rc``       addend
6:0       zero
========= ============ ================================

The operations act on each of the four FP32 lanes of a register (lane i is
bits 32i+31 to 32i).

===== ========= =====================================================
op    name      result in each lane
===== ========= =====================================================
0     NOP       none
1     FMA       rd = bf16(ra) x bf16(rb) + rc
2     MUL       rd = bf16(ra) x bf16(rb) + (-0)
3     ADD       rd = ra + rc
4-31            none, and ERROR.ILLEGAL_OP is set
===== ========= =====================================================

``bf16(x)`` is the upper 16 bits of the FP32 lane, a sign, an 8-bit exponent
and a 7-bit fraction. The arithmetic is exact as written below, with no other
rounding and no exception flags.

1. An operand with a zero exponent is a zero of its sign, for BF16 and FP32
   operands alike.
2. The product of two BF16 operands is exact. Its exponent is the sum of the
   operand exponents less 127, plus one when the significand product is 2 or
   more. A product with an exponent of 255 or more is an infinity, and one
   with an exponent of 0 or less is a zero, each with the product's sign.
3. For ADD the product is ``ra`` itself, taken as FP32 under rule 1.
4. The sum of the product and the addend is rounded once, to nearest with
   ties to even, to a 24-bit significand, as if the exponent had no lower
   bound. A rounded result with an exponent of 255 or more is an infinity of
   its sign. A rounded result below 2^-126 in magnitude is a zero of its sign.
5. An exact sum of zero from operands of opposite sign is +0. The sum of two
   zeros is -0 only when both are -0.
6. A NaN operand, infinity times zero, and infinities of opposite sign added
   give the NaN 0x7FC00000. Otherwise an infinity operand gives an infinity.

2.2 Memory slot
---------------

The memory slot (bits 63:32 of the bundle) has the fields below.

========= ============ ============================================
bits      field        meaning
========= ============ ============================================
31:27     ``op``       operation
26:22     ``v``        vector register, destination or source
21:19     ``a``        address register
18:16     zero
15:0      ``imm``      immediate, signed where an offset
========= ============ ============================================

Eight address registers hold byte addresses of the local store, with bits 3:0
always zero. Address arithmetic is modulo 32 KB.

===== =========== ==============================================================
op    name        action
===== =========== ==============================================================
0     NOP         none
1     LD          v = store[a + 16 imm]
2     LDP         v = store[a], then a = a + 16 imm
3     ST          store[a + 16 imm] = v
4     STP         store[a] = v, then a = a + 16 imm
5     SETA        a = imm with bits 3:0 cleared
6     SENDR       send v on the row ring
7     SENDC       send v on the column ring
8     RECVR       v = next word of the row receive FIFO
9     RECVC       v = next word of the column receive FIFO
10    DMAQ        queue the transfer that v describes (section 3)
11    DMAWAIT     hold issue until at most imm[2:0] transfers are incomplete
12    BARRIER     raise ``barrier_arrive`` and hold later bundles until release
13-31             none, and ERROR.ILLEGAL_OP is set
===== =========== ==============================================================

A word of the store is 16 bytes, with byte 0 in bits 7:0. A store writes the
whole word.

2.3 Issue conditions
--------------------

A bundle issues in the first cycle in which every condition below holds.
Distances count cycles from the issue of the producing bundle. They are the
only timing that software sees, so a program that keeps them runs without
stalls.

================================================== ================================
condition                                          applies to
================================================== ================================
ra of FMA, MUL and ADD, rb of FMA and MUL, and v   producer in the arithmetic slot:
read by ST, STP, SENDR, SENDC or DMAQ              distance 5 or more;
                                                   producer LD, LDP, RECVR, RECVC:
                                                   distance 4 or more
rc of FMA and ADD                                  arithmetic producer: distance 2
                                                   or more; memory producer: 4
the send buffer of the ring has a free entry       SENDR, SENDC
the receive FIFO holds a word not yet claimed      RECVR, RECVC
fewer than 8 transfers are incomplete, and         DMAQ
GENERATION has been written since reset
at most imm[2:0] transfers are incomplete          DMAWAIT
``barrier_arrive`` is low                          BARRIER
``barrier_arrive`` is low, or a release arrives    every bundle
in this cycle
no DMA bubble is due (section 3.4)                 every bundle
================================================== ================================

Every earlier bundle still in flight that writes the register counts as a
producer, also when a later bundle writes it again. After LD r3 and a MUL to
r3 one cycle later, an ADD that reads r3 as rc issues four cycles after the
LD at the earliest.

Every result is written to the register file five cycles after its bundle
issues, so writes complete in issue order. When both slots of one bundle write
the same register, the memory slot's result is written and the arithmetic
result is discarded.

2.4 Barrier
-----------

A BARRIER issues only while ``barrier_arrive`` is low, and raises it in the
next cycle. While it is high, no later bundle issues. A ``barrier_release``
pulse clears it at the end of the cycle in which it arrives, and the next
bundle may issue in that same cycle if nothing else holds it. A release that
arrives while the bundle is held for another reason is kept, because
``barrier_arrive`` is already clear. A release while ``barrier_arrive`` is low
sets ERROR.RELEASE_UNEXPECTED and has no other effect. A BARRIER that follows
a barrier issues one cycle after the release at the earliest, so
``barrier_arrive`` is low for at least one cycle between two arrivals, and the
controller must see that low cycle before it counts a new arrival.

3 DMA transfers
===============

3.1 Descriptor
--------------

DMAQ takes a 128-bit descriptor from a vector register, laid out as below.

=========== ======== ============================================================
lane        bits     field
=========== ======== ============================================================
0           31:0     remote network address of the first beat
1           14:0     local byte address of the first beat
1           23:16    beats per row, less one (1 to 256 beats of 16 bytes)
1           31:24    rows, less one (1 to 256)
2           15:0     local row stride in bytes, signed
2           31:16    remote row stride in bytes, signed
3           0        direction: 0 get (remote to local), 1 put (local to remote)
=========== ======== ============================================================

Beat b of row r moves the 16 bytes at local byte address
``local + r x local_stride + 16 b`` (modulo 32 KB) and remote offset
``remote[19:0] + r x remote_stride + 16 b`` (modulo 1 MB) of the remote node
``remote[31:20]``. Bits 3:0 of addresses and strides are ignored.

3.2 Progress and completion
---------------------------

Transfers start in queue order, and the running transfer moves one beat a
cycle when the network and the banks allow. A get sends one READ a beat and
counts a beat when its REPLY has been written to a bank. A put reads a beat
from the banks and sends it as a WRITE. After its last WRITE it sends a FENCE
to the same node, and it is complete when the FENCE_ACK arrives. A transfer is
incomplete from the issue of its DMAQ until it and every older transfer have
completed, so transfers retire in queue order and DMAWAIT never releases while
an older buffer is still being filled.

A transfer moves its beats row by row, in beat order within a row, and all
its flits, a put's FENCE included, leave before the next transfer's first.
The FENCE goes to offset 0 of the remote node.

3.3 Reply tags
--------------

The transfers after a reset take queue slots 0 to 7 in turn. Each slot has
an epoch bit. It is 0 on the slot's first use after reset and toggles each
time the slot is reused. A READ carries in ``data[31:0]`` the reply address, and a FENCE the
acknowledge address, built as below, with the tile's NODE in bits 31:20.

=========== ==========================================
bits        field
=========== ==========================================
31:20       NODE
19:16       GENERATION
15          epoch of the slot
14:4        local word address (REPLY only, else 0)
3:1         queue slot
0           zero
=========== ==========================================

A REPLY or FENCE_ACK is accepted when its generation equals GENERATION and
its slot holds a running transfer of the same epoch that is waiting for it.
Any other is dropped and sets ERROR.REPLY_UNMATCHED.

3.4 Bank sharing
----------------

The load/store unit has priority at a bank. When an access of the DMA port
has lost to the load/store unit four times in a row, issue inserts one bubble,
so the DMA access wins within a few cycles.

Two accesses meet on a bank when their byte address bits 6:4 are equal, and
in the late change when bits 6:4 XOR 9:7 are equal. Either mapping is one to
one, so the outcome of every access is the same and only its cycle differs.

The low-power tile's ports behave as the late change's in every cycle, data
beside a deasserted valid included. Its clock gates hold only registers that
no port reads while they hold, so this document describes it without
exception.

4 Network flits
===============

4.1 Kinds
---------

The flit kinds are listed below. The router delivers to the tile only flits
addressed to its node, and the tile does not check the node bits of an input
flit.

====== ============ ========= ====================================================
kind   name         class     meaning
====== ============ ========= ====================================================
0      WRITE        request   write ``data`` to the 16 bytes at ``addr``
1      READ         request   read 16 bytes at ``addr``, reply to ``data[31:0]``
2      REPLY        response  data of a READ, at the reply address
3      FENCE        request   acknowledge to ``data[31:0]`` once earlier WRITEs land
4      FENCE_ACK    response  acknowledge of a FENCE
5      CONFIG       request   write ``data[31:0]`` to register ``addr[7:4]``
6, 7                request   dropped, ERROR.BAD_KIND is set
====== ============ ========= ====================================================

4.2 Address map
---------------

A network address holds the node in bits 31:20 and an offset in bits 19:0.
The offsets of a tile are mapped as below.

=================== =================================================
offset              contents
=================== =================================================
0x00000 to 0x07FFF  local store, 16-byte words
0x08000 to 0x080FF  registers, one each 16 bytes, read by READ; a
                    WRITE there is dropped and sets ERROR.BAD_ADDRESS
other               WRITE dropped, READ answered with zeros;
                    both set ERROR.BAD_ADDRESS
=================== =================================================

A READ of a register returns its value in ``data[31:0]`` and zeros above.
Bits 3:0 of a WRITE, READ or CONFIG address, and the offset of a received
FENCE, are ignored.

4.3 Serving remote requests
---------------------------

WRITE and READ of the local store go through the DMA port of the banks in the
order they were accepted. A FENCE is answered on the response class only after
every WRITE accepted before it is in the banks. A READ is answered on the
response class with a REPLY to the address in its ``data[31:0]``.

5 Registers
===========

Registers are written by CONFIG flits and read by READ flits. Every register
is cleared by reset.

======= =============== ====== ==========================================================
index   name            bits   meaning
======= =============== ====== ==========================================================
0       NODE            11:0   network node of this tile, used in reply addresses
1       RING_ENABLE     0      row ring receive enable
                        1      column ring receive enable
2       GENERATION      3:0    reply generation; a write also enables DMAQ
3       ERROR           4:0    sticky flags; a CONFIG write clears the bits written as 1
4       STATUS          3:0    incomplete transfers (read only)
                        4      GENERATION written since reset
======= =============== ====== ==========================================================

Indices 5 to 15 read as zero and ignore CONFIG writes. The ERROR flags are
listed below. A flag set in the cycle in which a CONFIG clears it stays set.

===== ==================== =====================================================
bit   flag                 set by
===== ==================== =====================================================
0     RELEASE_UNEXPECTED   a barrier release while ``barrier_arrive`` is low
1     REPLY_UNMATCHED      a REPLY or FENCE_ACK that matches no waiting transfer
2     BAD_ADDRESS          a READ outside the offsets of section 4.2, or a WRITE
                           outside the local store
3     BAD_KIND             a flit of kind 6 or 7
4     ILLEGAL_OP           a reserved operation in either slot
===== ==================== =====================================================

6 Rings
=======

6.1 Topology
------------

A row of eight tiles forms one ring. The forward path runs through the tap of
every tile from west to east. At the east end of the row the cluster connects
``row_out_`` of the last tile to its own ``row_wrap_in_``, and the return path
runs back through one register in each tile to the west end, where
``row_wrap_out_`` of the first tile feeds its own ``row_in_``. The ring thus
holds 16 slots and a lap takes exactly 16 cycles. A word passes one tap a
cycle on the forward path, so a broadcast reaches the far end of the row in
the eight cycles of the forward crossing. The column ring is built the same
way from north to south.

6.2 Sending
-----------

SENDR and SENDC write a 4-entry send buffer. A sender injects the oldest word
of its buffer into its outgoing register when the slot at its tap is free, and
sets ``hops`` to 7, ``got`` to 0 and ``resv`` to 0. A slot is free when it is
empty and not reserved, or when it holds the sender's own word with every
``got`` bit set and no reservation. Every tap decrements ``hops`` modulo 8 as
it forwards a word, so a sender knows its own word by ``hops`` of 0 and a
receiver knows the sender from ``hops``. A returning word whose ``got`` is
incomplete is sent again in the same slot, with its ``got`` bits and
``resv`` kept. While
any of its words is on a second or later lap, a sender injects no new word.
That keeps the order of one sender's words the same at every receiver.

6.3 Receiving
-------------

The receiver that is d taps after the sender (d from 1 to 7) sees ``hops`` of
8 - d and owns bit d - 1 of ``got``. It captures a word whose bit is clear
into its 6-entry receive FIFO and sets the bit. When the FIFO is full it
leaves the bit clear, and it is then blocked on that sender. It notes the slot
of the refused word, refuses every other word of that sender, and captures
the refused word when it comes round again, which unblocks the sender. A
receiver whose receive enable is clear, or whose tile is in reset, sets its
bit without capturing, and a disabled receiver clears its blocked state when
the refused slot passes. A RECV popping the FIFO in the same cycle counts as
room for the word at the tap. An entry is held for six cycles: the word is
captured in cycle c, the receive count that issue reads shows it in c + 2,
where a RECV can issue, and that RECV frees the entry in stage X, in
c + 6. Six entries therefore take one word a cycle, and a tile that issues one
RECV a cycle receives a stream that a neighbour sends at one word a cycle
with no word refused.

6.4 Reservation
---------------

A sender whose oldest word has waited 8 cycles in which it could have
injected sets ``resv`` on the next busy slot of another tile that it forwards
without a reservation and with its own ``got`` bit set, so that the word it
reserves never waits for it. The owner of a reserved word frees it as an
empty reserved slot with ``hops`` set to 7, and every tap decrements ``hops``
as it does for a word. The first sender with a reservation of its own that
the slot passes takes it, which ends the reservation. An owner with a
reservation of its own takes the slot that it frees, or gives the
reservation up if an own word is on a second lap. A sender with a
reservation still takes every free slot, so it always reuses the slot of an
own word that comes back complete, and it keeps the reservation for its next
word. A sender gives its reservation up when it lets an empty reserved slot
pass without taking it, because one of its own words is on a second lap,
once its send buffer is empty, and when the slot that it reserved comes
round to it again, one lap after it set ``resv``. The ``resv`` that it set
stays on the word, which its owner frees as an empty reserved slot once the
word is complete. An empty reserved slot that comes
back untaken to the tile that freed it (``hops`` of 0 there) is free again.
A reservation and an empty reserved slot therefore each last at most one lap,
and a tile reset with a reservation pending leaves no slot reserved for good.
A lone sender keeps one word a cycle, and a sender behind a busy neighbour
gets a slot once a word that it reserved completes its lap.

6.5 Flow control
----------------

The ring delivers every word when every receiver eventually pops its FIFO. A
tile whose issue waits on a full send buffer cannot pop, so a program that
both sends and receives on one ring must bound its sends in software. It may
issue at most four SENDs (the send buffer) between two points at which it has
received every word that the others send it before those points. Without
that bound, a tile with a full FIFO and a full send buffer can hold the ring
while every slot carries words that it refuses. A tile whose issue waits on
its send buffer still injects: it takes every free slot that reaches it, the
slots of its own words that come back complete among them, and a word that
it reserves never waits for it. A tile that only receives needs no
bound: when it issues a RECV every cycle its FIFO refuses no word, even with
every other tile sending at one word a cycle.

7 Reset
=======

``rst_n`` is sampled at every rising edge of ``clk``. The table below gives
the cycles relative to cycle t, the first cycle at whose closing edge
``rst_n`` is sampled low, and cycle u, the last such cycle.

========================= ===================================================
cycle                     behaviour
========================= ===================================================
t + 2 to u + 2            ``issue_ready``, ``net_in_ready`` and
                          ``net_in_rsp_ready`` are low
ends of t + 2 to u + 2    control state, address registers, configuration
                          registers and queues are cleared to 0
t + 2 to u + 2            the ring taps act as in reset (section 6.3)
u + 3                     the ports accept transfers again
u + 3 to u + 18           the ring taps inject and reserve nothing
========================= ===================================================

The tile completes each register-file and bank write that falls due by the
end of t + 2 and drops every later one, so a WRITE accepted in t lands and
one accepted in t + 1 does not. The register file and the local store keep
their contents. The ring registers, the ring return paths and the memory
return channel keep moving through a reset, and a tile in reset frees or re-sends its own returning
words as usual, so its neighbours lose nothing. Replies to transfers that were
in flight at reset are dropped once software writes a new GENERATION, which
it must do after every reset before it queues a transfer. The new value must
differ from the one in use before the reset, because the reset clears the
epochs. The lap in which the taps inject and reserve nothing rebuilds the
re-send map of each tap. Software should set RING_ENABLE no earlier than 16
cycles after a reset ends, or words refused before the reset may be captured
out of order. Software should reset a tile only when no other tile waits for
a FENCE_ACK or REPLY from it.

8 Ordering
==========

The table below gives the outcome wherever two requests can meet on one
address or resource.

=============================================== ==========================================================
case                                            outcome
=============================================== ==========================================================
load/store and DMA port on one bank, one cycle  load/store is served, the DMA access waits (section 3.4)
load/store and DMA port on one address          accesses take effect in the order the bank grants them
both slots of a bundle write one register       the memory slot's result is written
two ring senders want one slot                  the first sender that the slot passes takes it
receive FIFO full                               the word is refused, the sender is blocked (section 6.3)
CONFIG during a transfer                        takes effect at the end of the cycle in which the request
                                                class serves it, as below
CONFIG and a WRITE to one tile                  taken in the order the request class accepted them
release with no barrier pending                 ERROR.RELEASE_UNEXPECTED, no other effect
reset in mid-traffic                            section 7
first cycle after reset                         the transfer is accepted and executed normally
=============================================== ==========================================================

A CONFIG takes effect at the end of the cycle in which the request class
serves it, which is the cycle after its acceptance when no request waits
ahead of it. A response accepted before then is matched against the old
GENERATION, and RING_ENABLE acts on the words at the tap from the next cycle.
Flits sent after it carry the new NODE and GENERATION, so a new GENERATION
leaves unmatched only the responses to flits sent before it.
