============================
Chinchilla-OPN specification
============================

Chinchilla-OPN is one row of the operand network of an eight-row dataflow
accelerator. The row lies between two PE rows. It takes result tokens from the
32 PEs to its north, routes them over an 8 x 8 mesh whose rows are the eight
rows of the accelerator, pairs operands that belong to the same instruction
instance, and delivers the pairs to the 32 PEs to its south.

We build it in ASAP7 at 937 ps (1.067 GHz) at SS, 0.63 V, 100 C with 5% OCV,
and check hold also at FF. The row is signed off at two levels: the partition
``opn_part``, hardened once and placed eight times, and the row top
``opn_row``. Ports, handshakes and registers are specified in
``interface.rst``. Placement in the chip is described in ``integration.rst``.

Design
======

Each partition is one mesh node. It contains:

* four inject FIFOs, one per north PE, which form the router's local input
* a five-port input-buffered router with XY routing, credit flow control, a
  separable round-robin allocator and a 64-bit 5 x 5 crossbar with registered
  outputs
* a matching unit with four 256 x 64 SRAM macros arranged as two bank pairs,
  each pair a 2-way store of 256 sets, holding up to 1,024 waiting operands
* an eject stage with one four-entry FIFO per south PE, on 96-bit valid/ready
  ports
* one stage of the configuration chain and one of the status chain

The top contains a bridge between the 128-bit AXI4-Stream ports and the west
link of partition 0, a context allocator, the register port and its clock
domain crossing, the reset synchronizers of the top, the head of the
configuration chain and the tail of the status chain.

All eight partitions are the same netlist. A partition learns its row and
column from the configuration chain, so the top instantiates it with no
parameter.

The buffer depth ``DEPTH`` (input buffers, inject FIFOs and the matching input
queue) is 6. The plan allowed 3 to 6 and left the choice to the first
synthesis, which set the depth that brings the row nearest 205,000 cells (see
Sizes after synthesis). Every depth from 3 keeps full link rate.

Tokens
======

A token is one 64-bit flit.

=====  =======  =============================================================
bits   field    meaning
=====  =======  =============================================================
63:32  data     operand value
31:29  dtype    operand type, carried unchanged
28     host     leave the mesh at the west end of this row, through the AXI4-Stream output
27:20  ctx      context (activation name), issued by row ctx[7:5]
19:10  instr    destination instruction within the PE
9      side     operand side, 0 left, 1 right
8      match    matching function, 1 extract-and-wait, 0 bypass
7:5    dst_row  mesh row of the destination PE, row 0 is the northmost
4:2    dst_col  mesh column of the destination PE, equal to the partition index
1:0    dst_pe   one of the four south PEs of that partition
=====  =======  =============================================================

The tag follows the Manchester dataflow machine as the PIFLOW dissertation
(Silva Junior, 2016) describes it in section 4.1. A token carries its datum and
type, an activation name that keeps instances of one instruction apart, the
address of its destination instruction, the side of that instruction it
enters, and a matching function. Section 4.3.2 gives the destination field of
the machine as instruction address, left or right input, and matching function,
which our ``instr``, ``side`` and ``match`` fields carry. Like the prototype in
section 5.2, we use the activation name alone as the label, with no iteration
level or index.

The pairing rule is that of section 4.3.2 and section 5.3 of the dissertation:

* Two extract-and-wait tokens pair when their ``ctx`` and ``instr`` are equal
  and their sides differ. The first to arrive waits in the matching store. The
  second finds it, invalidates the entry and leaves with both operands.
* Two extract-and-wait tokens with equal ``ctx`` and ``instr`` and the same
  side are a program error. The dissertation reports such a pair as an error
  token, and we eject it with kind CLASH.
* A bypass token needs no partner and does not touch the store. As in section
  5.3, it leaves with the missing operand set to zero.

The Manchester machine sends a token that finds its store location taken to an
overflow unit (section 4.3.3). We have none. A token that finds no room is
ejected with kind NOROOM, and the context allocator bounds live contexts so
that a correct program never meets this case.

Eject word
----------

A token that reaches a matching unit leaves it in one 96-bit eject word. A
token that is stored produces no word of its own and leaves later in the word
of the token that finds it.

=====  =======  =============================================================
bits   field    meaning
=====  =======  =============================================================
95:64  ldata    left operand data
63:61  ldtype   left operand type
60:29  rdata    right operand data
28:26  rdtype   right operand type
25:18  ctx      context of the arriving token
17:8   instr    instruction of the arriving token
7:6    kind     0 PAIR, 1 SINGLE, 2 CLASH, 3 NOROOM
5      side     side of the arriving token
4:0    seq      words sent on this eject port before this one, modulo 32
=====  =======  =============================================================

The operand fields depend on the kind.

======  ===========================================================================
kind    operand fields
======  ===========================================================================
PAIR    left fields hold the side-0 operand and right fields the side-1 operand, whichever arrived first
SINGLE  the bypass token's operand in the fields of its side, the other side's fields zero
CLASH   the stored operand in the left fields, the arriving operand in the right fields
NOROOM  the operand in the fields of its side, the other side's fields zero
======  ===========================================================================

``seq`` counts per eject port, starts at 0 after reset and wraps. A PE can use
it to detect a lost word.

Stored word
-----------

A waiting operand is held as one 64-bit word in one way of its set.

=====  =======  =============================================================
bits   field    meaning
=====  =======  =============================================================
63:55  (zero)   written zero
54     valid    entry holds a waiting operand
53:46  ctx      context
45:36  instr    instruction, all ten bits
35     side     operand side
34:32  dtype    operand type
31:0   data     operand value
=====  =======  =============================================================

Routing
=======

The route is computed when a flit is written into an input buffer and is
stored with it. We compare the destination with the partition's own row and
column from its configuration stage:

#. ``host`` = 1: west.
#. ``dst_col`` > column: east. ``dst_col`` < column: west.
#. ``dst_row`` > row: south. ``dst_row`` < row: north.
#. Otherwise: local, to the matching unit.

The order is column first, then row. A host token only travels west, so it
stays in the row in which it was injected and leaves through the AXI4-Stream
output of that row. A host token that enters from the AXI4-Stream input is
routed west by partition 0 and comes straight back out of the AXI4-Stream
output.

Tokens from one input port to one destination follow one path through FIFOs,
so they arrive in the order they were sent.

Router
======

Pipeline
--------

A hop takes two cycles.

#. Allocation and traversal. The head flit of every input requests its output.
   The arbiters grant, the crossbar moves each granted flit into its output
   register, and the granted inputs dequeue.
#. Link. The output register drives the pins, the channel and the input buffer
   of the neighbour, which writes at the end of the cycle.

A flit that is on an input link in cycle *t*, or that an inject port accepts
in cycle *t*, is on the output pins in cycle *t* + 2 when nothing blocks it.

Every mesh input buffer sits against its own edge, together with its credit
register, and the link writes it directly. The buffer is the pin register.
Every output register sits against the edge of its output, with its arbiter.
Flit data and buffer entries have no reset.

Arbitration
-----------

The allocator is separable.

* The input stage picks one of the four inject FIFOs as the head of the local
  input. It takes the first non-empty FIFO in the cyclic order 0, 1, 2, 3
  after the last one served (FIFO 0 first after reset), and moves its pointer
  only when the local input dequeues. It does not look at credits, so a FIFO
  whose head waits for a credit holds the FIFOs after it, while one that
  fills between the pointer and the waiting FIFO is taken first. The four
  inject FIFOs share one flit a cycle.
* Each output then chooses among its five inputs by round robin in the order
  local, north, south, east, west (ports 0 to 4). The local input has
  priority after reset. After a grant whose flit is sent, priority moves to
  the port after the one served. A grant that finds no credit moves nothing,
  so an input that loses for lack of a credit keeps its turn.

The local output feeds the input queue of the matching unit (depth
``DEPTH``) under the same credit protocol as a link.

Credit protocol
---------------

Each output keeps a credit counter of the free slots in the buffer it feeds.
The counter resets to 0. A receiver writes a flit at the end of the cycle in
which it is on the link, dequeues it at the earliest in the next cycle, and
raises its credit output, from a register, in the cycle after the dequeue.
The credit wire carries at most one credit a cycle.

The credit input is the one link input that is not registered at the pin. The
arbiters work from registered requests and registered counts. The incoming
credit only qualifies the precomputed grant, last, on the output register's
enable and on the input's dequeue. An output sends in a cycle in which its
arbiter grants and either the count is above zero or a credit arrives. The
count then changes by the credit received less the flit sent.

After reset a receiver returns its ``DEPTH`` start credits, one a cycle.
They begin no earlier than ``CREDIT_START`` (16) cycles after its own
synchronized reset releases and no earlier than two cycles after its
configuration stage first holds a valid word. The matching unit also waits
for the end of its store clear. A start credit that falls in the cycle of a
dequeue credit waits one cycle, because the wire carries one credit a cycle.
The exact cycles are given in ``interface.rst``.

``rst_n`` is mesh-wide, so the two ends of a link are always reset together,
and their synchronizers may release a cycle apart. The protocol model showed
that a receiver reset alone would return its start credits a second time to a
sender that still counts the old ones. The 16 cycles make sure that the
sender's counter is out of reset before the first credit arrives.

Credit loop
-----------

Take a saturated link from router A to router B, with a flit granted by A in
cycle *t*.

=======  ==================================================================
cycle    event
=======  ==================================================================
*t*      A grants the flit, loads its output register and decrements the count
*t* + 1  the output register drives the link, and B's input buffer writes the flit
*t* + 2  B grants the flit onward and dequeues it, which sets B's credit register
*t* + 3  the credit reaches A and qualifies A's grant in this cycle
=======  ==================================================================

The slot used in cycle *t* is usable again in cycle *t* + 3. The loop is three
cycles, so three credits carry one flit per cycle and a depth of 3 gives full
link rate, while depth 2 does not. With ``DEPTH`` = 6, three slots are spare
for stalls downstream.

Registering the credit at A's pin would make the loop four cycles, and depth 3
would then carry only 75% of the link. This is why the credit input stays
unregistered and its path is constrained tightly from the base revision on
(see Timing budgets).

Matching unit
=============

Index and split
---------------

The bank pair and set come from the token.

* bank pair = ``instr[0]``
* set = {``dst_pe``, ``ctx[s-1:0]``, ``instr[6-s:1]``}, 8 bits

``s`` is the split (0 to 3) from the SPLIT register, carried by the
configuration chain. The split trades matching instructions per PE against
context classes. The class of a context is ``ctx[s-1:0]``.

=====  =======  =================================  ================================
split  classes  matching instructions per PE       live contexts in the whole mesh
=====  =======  =================================  ================================
0      1        128 (``instr`` 0 to 127)           2
1      2        64                                 4
2      4        32                                 8
3      8        16                                 16
=====  =======  =================================  ================================

An extract-and-wait token with ``instr`` at or above 2^(7-s) is out of range.
It is not stored, it is ejected as NOROOM, and it is counted. Bypass tokens
may use any ``instr``.

The context allocator keeps every set within its two ways, at the price of
the last column of the table.

Pipeline
--------

Each bank pair can start one lookup every two cycles, because its macros are
single-port and a lookup reads in one cycle and writes in the next. Tokens
alternate pairs through ``instr[0]``, so the unit takes one token per cycle
when consecutive lookups hit different pairs.

Take *t* as the cycle in which a token leaves the input queue. A token whose
``in_valid`` is high in cycle *t* - 1 can be the head of the queue in cycle
*t* at the earliest.

===========  ==========================================================================
cycle        work
===========  ==========================================================================
M0, *t*      the token leaves the queue, its bank pair and set are computed, a lookup reads both ways of the pair, and the dequeue credit is set for cycle *t* + 1
M1, *t* + 1  the tags are compared with the read data, the eject word is formed, and the one write of the store happens at the end of the cycle
M2, *t* + 2  the word is written into the eject FIFO of ``dst_pe`` and the counters are updated, both at the end of the cycle
*t* + 3      ``ej_valid`` rises if the FIFO was empty, and the counters show the token
===========  ==========================================================================

A word is therefore on the eject port 3 cycles after its token left the queue
and 4 cycles after the token was on the router's local output. A token that
finds its partner leaves within the five cycles required. From an inject pin
of the same partition the pair is valid 6 cycles later (the 2-cycle hop, then
4).

A lookup is an extract-and-wait token in range. In M1 it compares valid,
``ctx`` and all ten bits of ``instr`` on both ways:

* A hit with the other side gives PAIR, and the hit way is written invalid.
* A hit with the same side gives CLASH, and the hit way is written invalid.
* A miss with a free way stores the token in way 0 if way 0 is invalid, else
  in way 1, and no word leaves.
* A miss with both ways held gives NOROOM, and nothing is written.

Every token passes M0, M1 and M2 in order, one stage a cycle. Bypass and
out-of-range tokens only skip the bank access. No two words reach the eject
FIFOs in one cycle, and words leave in the order their tokens left the queue.

The write in M1 uses the read data of the same cycle: macro clock to output,
compare, then write enable and data back to the macro pins. Only the write
enable and the stored valid bit depend on the read data. The compare logic
sits in the pin channel of its pair. The macros need hold buffers on their
inputs, and these go on the branches from registers, never after the merge
with the read data.

Dequeue rule
------------

The head of the input queue leaves in a cycle only when all of these hold:

* The eject FIFO of its ``dst_pe`` has room. The words it holds at the start
  of the cycle, plus a token for that PE in M1, plus a word for that PE in M2,
  must be fewer than 4. A word that the PE takes in the same cycle does not
  count as room, and a token in M1 counts even if it will be stored.
* The store is not being cleared (see Store clear).
* It is not held by the same-pair stall. A lookup whose bank pair
  (``instr[0]``) is that of the lookup now in M1 waits one cycle, and every
  token behind it waits too. It then reads after the first token's write, so
  no forwarding is needed. Bypass and out-of-range tokens never stall and
  never cause a stall.

With this rule an eject FIFO is never written while full. The matching model
found the first two conditions to be needed.

The rule is computed from registers alone: the FIFO occupancy and the valid
and PE fields of M1 and M2. The FIFO depth follows from the pipeline. A word counts against its FIFO from
the cycle after its token leaves the queue (M1) until the cycle in which the
PE takes it, which is *t* + 3 at the earliest. A PE with ``ej_ready`` held
high therefore has at most three words counted against it at the start of any
cycle, so with four entries the head for that PE can leave every cycle. One
PE then receives one word a cycle, and the unit absorbs one token a cycle
whatever the ``dst_pe`` of consecutive tokens. With two entries the same PE
would get one word every two cycles.

A PE that holds ``ej_ready`` low stops the whole queue once its FIFO is full,
then the router's local output and the mesh behind it. No word is lost and
the order and ``seq`` are kept.

Store clear
-----------

After reset the unit writes every entry invalid, all four macros together.
Counting the first rising edge with the synchronized reset high as edge 0, it
writes set *k* of all four macros at edge *k* (*k* = 0 to 255). Set 0 is also
written during the reset. The clear is longer than ``CREDIT_START``.

Only then does the unit return its ``DEPTH`` start credits. With its
configuration word already valid, they leave one a cycle after edges 256 to
261. If the word becomes valid later, they begin in the cycle after the edge
that samples it. A dequeue credit has priority, and a start credit that meets
one waits a cycle. Tokens for the local matching unit wait in the router
meanwhile, and tokens passing through the partition are not held up.

A write of the CLEAR register starts the same clear again in every partition.
The top sends a one-cycle pulse down the configuration chain. Counting the
edge at which a partition's own stage loads the pulse as edge 0, the unit
writes set *k* of all four macros at edge *k* + 2 (*k* = 0 to 255), and sets
its valid-entry count to 0 at every edge of the clear (edges 2 to 257). The
NOROOM and CLASH counts are kept. The head of the input queue does not leave
from the cycle in which the stage holds the pulse until the last set has been
written, so no lookup meets the clear. Tokens that arrive meanwhile wait in
the queue and then in the router, and are matched against the cleared store
afterwards. No start credits are returned again, since the router's counter
still holds the credits of the free slots. A pulse that arrives during a
clear starts it again from set 0.

The clear leaves the eject FIFOs and the words in M1 and M2 alone. A token in
M1 in the cycle of the pulse has its write done before set 0 is cleared, and
its effect on the count is overridden, so the store and the count agree when
the clear ends.

Counters
--------

The unit keeps three registered counters, which the status chain sums over the
row. They reset to 0, change at the end of M2, and show the token from
*t* + 3.

* valid entries, 11 bits, up by one on a store and down by one on a PAIR or a
  CLASH, never wrapping (0 to 1,024), and held at 0 during a clear started by
  CLEAR
* NOROOM events, 16 bits, wrapping, counting out-of-range lookups and lookups
  that find both ways held
* CLASH events, 16 bits, wrapping, counting CLASH words

Eject stage
===========

Each south PE has a four-entry FIFO. Its entries shift towards the head on a
pop, so ``ej_data`` and ``ej_valid`` come straight from the head registers. A
word stays on the port until the PE takes it with ``ej_ready``. ``seq`` is the
count of earlier words on that port, modulo 32, assigned when the word is
written into the FIFO. A store produces no word.

Storage in the PE
-----------------

A PE that turns eject words into new tokens closes a loop through the row:
its tokens go into its inject FIFO, through the mesh and the matching unit,
and come back on its eject port. The network holds only a fixed number of
tokens on this loop. At ``DEPTH`` = 6, on the way from a PE back to an eject
port of its own partition, these are:

==============================================  ======
place                                           tokens
==============================================  ======
inject FIFO                                     6
local output register and matching input queue  6
M1, M2 and eject FIFO                           4
total                                           16
==============================================  ======

Under the credits an output register and the buffer it feeds hold at most
``DEPTH`` tokens together, and under the dequeue rule the eject FIFO, M1 and
M2 hold at most four words for one PE. Every mesh hop on the way adds an
output register and an input buffer, 6 tokens.

A program can have more tokens outstanding than that. Take a fan-out tree in
which every SINGLE word that a PE takes makes it inject two bypass tokens. A
tree of *N* leaves can have up to *N* tokens outstanding, and this holds for
every live context that runs such a tree. Over the mesh there are at most two
live contexts per class, so at most 2^(*s* + 1) contexts (16 at split 3), and
never more than eight times LIMIT. If a PE made ``ej_ready`` wait until its
own injections were accepted, the loop would fill and the row would stop for
good once the outstanding tokens passed the 16 (or more with hops) that the
network holds.

The PE must therefore take eject words independently of ``inj_ready`` and keep
the tokens that it has made and not yet injected. The bound on those tokens
is a property of the program, not of the row, and the storage of the PE must
cover it. For example, a 32-leaf tree in each of 16 live contexts needs room
for 512 tokens. The port rule is stated in ``interface.rst``.

Configuration and status chains
===============================

The configuration chain runs west to east, one register stage per partition.
Its word is valid, row (3 bits), column (3 bits), split (2 bits) and clear
(1 bit). The head in the top drives valid (from a register that is 0 in reset
and 1 after), ``row_id``, column 0, the SPLIT register and the clear pulse
of a CLEAR write. Each stage registers its input, uses the registered word as
its own configuration, and passes it east with the column incremented by one.
The clear bit is high in a stage for one cycle per CLEAR write.

The valid bit resets to 0 in every stage. Until its stage holds a valid word, a
partition keeps ``inj_ready`` low and returns no credits, so no token is ever
routed with a reset value of the row or column. After a core reset the head's
valid bit is 1 from cycle 1, so partition *i* holds a valid word from cycle
*i* + 2 and raises ``inj_ready`` in cycle *i* + 3 (cycles as under Mesh links
in ``interface.rst``, with the synchronizers releasing together).

The status chain runs east to west. Each stage outputs, from a register, the
sum of its east input and its own counters: entries (14 bits over the row) and
the NOROOM and CLASH counts (16 bits, added modulo 2^16). Partition 7's east
input is zero. The top reads partition 0's west output, which lags the
stores by up to nine cycles.

No wire of either chain is longer than a channel.

Top
===

AXI4-Stream bridge
------------------

The input bridge takes 128-bit beats of two tokens. Lane 0 is
``tdata[63:0]`` with ``tkeep[7:0]`` and is sent first, lane 1 is
``tdata[127:64]`` with ``tkeep[15:8]``. A lane is used when its eight
``tkeep`` bits are all set and skipped when they are all clear. A lane with
some but not all bits set is dropped and sets STATUS.axis_keep_error.
``tlast`` is ignored. The bridge feeds the west input of partition 0 under
credits, one token per cycle, and ``s_axis_tready`` comes from a register.

The output bridge packs the host tokens leaving partition 0's west output.
The first token of a beat goes into lane 0. If a second token arrives in the
next cycle it goes into lane 1, otherwise the beat leaves with
``tkeep[15:8]`` = 0 and zero data in lane 1. ``m_axis_tlast`` is 1 when, as
the beat closes, no other token is in the bridge or arriving. The outputs come
from registers. The bridge's buffer (``DEPTH`` entries) returns credits to
partition 0 like any receiver. The cycle of each step is given in
``interface.rst``.

Context allocator
-----------------

Context IDs are 8 bits: ``ctx[7:5]`` is the row that issued the ID, and
``ctx[4:0]`` an index from 0 to 31. No two rows can issue the same ID, so two
contexts from different rows never pair, even when they share a class and an
instruction. The class of an ID is ``ctx[s-1:0]``, so a row has at least four
IDs per class.

Tokens of a context can wait in any row, so the eight allocators share the
classes. Software gives each row a class mask and a quota per class, such that
the quotas of one class over all rows add up to at most two. The reset values
(every class permitted, quota 2) suit one row alone and must be programmed for
a mesh.

With these quotas no set ever needs more than two ways.

* An in-range ``instr`` has zeros above bit 6 - *s*, so in a partition the
  bank pair and the set name exactly one PE, one instruction and one class.
* Only one operand of a context and instruction waits at a time, because its
  partner pairs with it.
* At most two contexts of a class are live in the whole mesh, so a set holds
  at most two operands.

An allocation is a read of ALLOC. It returns the lowest free index whose class
is permitted and below its quota in this row, provided the number of live
contexts in the row is below LIMIT. Otherwise it returns a failure. A free is
a write of FREE. A free with another row's field, or of an ID that is not
live, is ignored and sets STATUS.free_error.

A write of SPLIT is accepted only while the row has no live context and the
status chain reports an empty store. Otherwise it is refused and sets
STATUS.split_refused. The split must be equal in all rows, and software
changes it only with the mesh idle, because the status chain lags by several
cycles and does not see tokens in flight.

Freeing and clearing
--------------------

A context may be freed only when none of its tokens waits in a store or is in
flight. The row does not check this. A FREE leaves any operand of the context
where it is, and a later context that gets the same ID would pair with it.

A correct program leaves no operand behind, but a program error can. A side
clash (left, left, right for one context and instruction) gives a CLASH word
for the second left operand, and the right operand then finds the set empty
and is stored. Software that sees a CLASH word must clear the stores before it
reuses the class of that context.

The CLEAR register does this. A write of CLEAR makes every partition of the
row write its 1,024 entries invalid, as after reset, and sets ENTRIES to 0.
It keeps the NOROOM and CLASH counts, the allocations and the other
registers. The core acknowledges the write only after every partition has
finished. Software writes CLEAR only when the mesh is idle (no token waiting
in any queue or in flight) and no live context has an operand waiting in the
row, because the clear removes every waiting operand whatever its class. A
live context whose operands have all paired is not affected. A CLEAR acts on
its own row only, and the operands of a context can wait in any row, so
software writes CLEAR in every row that delivered a CLASH word.

The core loads the pulse into the chain head at the edge at which it executes
the write, and partition *i*'s stage loads it *i* + 1 edges later. Partition
7 therefore writes its last set 265 edges after the execute edge. The core
raises its acknowledge 272 ``clk`` edges after the execute edge, which leaves
7 edges of margin. A plain write is acknowledged at the execute edge, so a
CLEAR write takes about 255 ns longer.

Register port
-------------

The register port is a four-phase request and acknowledge with 32-bit data.
Its front end runs on ``reg_clk`` and answers the ID register itself, at once,
whether the core is in reset or not. For any other address it captures
``reg_we``, ``reg_addr`` and ``reg_wdata[15:0]`` into holding registers and
raises a request level to the core. The core captures the command, executes
it, and answers with an acknowledge level and its read data. The front end
then loads ``reg_ack`` and ``reg_rdata`` and lowers its request.

Only the two levels pass through ``opn_sync2``. Every other signal that
crosses is held in a register of its own domain while the levels say so, and
is read only once the level that qualifies it has been synchronized.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - crossing
   * - request level
     - ``reg_clk`` to ``clk``
     - ``opn_sync2`` in the core
   * - command (write flag, address, write data [15:0])
     - ``reg_clk`` to ``clk``
     - loaded at least one edge before the request rises, unchanged while the request is high
   * - acknowledge level
     - ``clk`` to ``reg_clk``
     - ``opn_sync2`` in the front end
   * - read data [31:0]
     - ``clk`` to ``reg_clk``
     - loaded at or before the edge that raises the acknowledge, unchanged until the core takes its next command
   * - ``rst_n``
     - pin to ``reg_clk``
     - ``opn_reset_sync`` in the front end, also ID bit 0
   * - ``reg_rst_n``
     - pin to ``clk``
     - ``opn_reset_sync`` in the core

The two ``opn_sync2`` are not reset, so each end sees the true level of the
other from the first cycle after either reset. The holding registers have no
reset either, so that a reset in one domain never changes data that the other
domain may still be taking.

The core acts on a request only when it is idle, its allocator is idle, and it
has seen the request low since its own reset or its last action. The front end
serves a request only after it has seen ``reg_req`` low at some edge during or
since its own reset (a request held through the reset is aborted, see below),
and raises a new request to the core only after it has
seen the acknowledge low. No access is therefore served twice. The register
handshake model fails without the core's rule or without the wait for the
acknowledge low.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
     - domain
   * - ``clk``
     - 937 ps
     - core clock
     - router, matching, eject, bridge, allocator, registers
   * - ``reg_clk``
     - 5 ns
     - asynchronous to ``clk``
     - register port front end

Resets
------

Resets are active low, asserted asynchronously and released through a
synchronizer (``opn_reset_sync``) two edges of its clock after the pin. All
other registers use synchronous reset, so every register except the
synchronizers is a scan flop.

``rst_n`` is the mesh-wide core reset, shared with the other rows and the PEs.
The raw ``rst_n`` passes through every partition from west to east. The top
and every partition have their own synchronizer, so no synchronized reset
crosses the strip. ``reg_rst_n`` resets only the register port front end.

The register handshake model sets two requirements on the clocks and resets:

* ``clk`` runs during reset and is at least as fast as ``reg_clk``. Otherwise
  the front end can issue a held access again before the core has left reset
  and seen the request low, and both ends wait for good.
* Each reset is asserted across at least one rising edge of ``clk`` and one of
  ``reg_clk``. A shorter pulse can let a request that rose just before it
  reach the core after its reset, although the front end has dropped it.

A core reset alone (``rst_n`` low, ``reg_rst_n`` high) has these effects.

* Every core register returns to its reset value, the allocator and its
  allocations included, and the partitions are reset too. Every token in the
  row is lost, as in the rest of the mesh, which resets with it.
* Every core port is closed. ``inj_ready`` and ``s_axis_tready`` are gated
  with the synchronized reset and fall at the assertion of ``rst_n``.
  ``ej_valid``, the link valids and credits and ``m_axis_tvalid`` come from
  registers with synchronous reset and fall at the first ``clk`` edge of the
  reset. Link flits that arrive are not written.
* The front end keeps running. The ID register is answered with bit 0 set from
  the assertion until two ``reg_clk`` edges after ``rst_n`` rises.
* An access to any other address is held without acknowledge and issued once
  the front end sees the core out of reset, and the reset core serves it
  once. The one exception is an access whose acknowledge the front end had
  already seen when the reset came, which returns the answer from before the
  reset. Every host access gets exactly one acknowledge. ``interface.rst``
  gives the outcome at each step of the handshake.
* After the release, the configuration word reaches each partition within a
  few cycles and ``inj_ready`` rises once it is valid. Link credits return
  from cycle 16 on, and the matching units clear for 256 cycles before they
  return theirs.

A register port reset alone (``reg_rst_n`` low, ``rst_n`` high) has these
effects.

* The front end is cleared. ``reg_ack`` and ``reg_rdata`` fall to 0 at the
  first ``reg_clk`` edge of the reset, and the pending access gets no
  acknowledge during the reset.
* The core sees the reset through its own synchronizer and drops its
  acknowledge and its record of having seen the request low. If it had
  already captured the command, the command completes (an ALLOC commits, a
  FREE frees). Otherwise nothing happens. The access takes effect once or not
  at all, and software reads LIVE to recover a lost ALLOC.
* Tokens, core registers and the allocator are untouched.
* After the release the front end serves a request normally once it has seen
  ``reg_req`` low at some edge during or since the reset. A host that has
  ``reg_req`` low in at least one ``reg_clk`` cycle of the reset can raise a
  request in the first ``reg_clk`` cycle after ``reg_rst_n`` rises, and it is
  served.
* A request held high through the whole reset is aborted. It may be one that
  the core has already served, so serving it again could repeat an
  allocation, and waiting for ``reg_req`` to fall would hang a four-phase
  host. The front end answers it as soon as it leaves reset, with ``reg_ack``
  and ``reg_rdata`` = 0xFFFF_FFFF, does not pass it to the core, and sets
  ID.aborted. An ALLOC answered this way reads as a failure. The host
  cannot tell whether the core acted on the access before the reset, so
  software reads LIVE and frees an orphaned ID with FREE. The front end's
  record of a low ``reg_req`` has no defined value at power-up, so a request
  held high from power-up through the first register port reset is either
  aborted or served once, with exactly one acknowledge either way.

No port accepts a transfer while the logic behind it is in reset. The port by
port behaviour is tabulated in ``interface.rst``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
   * - func
     - ``clk`` 937 ps, ``reg_clk`` 5 ns
     - 0
     - 0
   * - shift
     - both 10 ns (100 MHz)
     - 1
     - 1

``scan_en`` and ``test_mode`` are constant within each mode. In test mode the
raw reset also clears the synchronized reset directly, so the tester controls
the reset of the scan flops, and release still takes the two synchronizer
stages. The gate for this is built from kit cells (an inverter, an OR and an
AND). With ``test_mode`` at 0 it is a constant and leaves no path from the
reset pin past the synchronizer.

Clock gating
------------

Input buffers, FIFOs and pipeline registers load through clock gates (the
wrapper ``opn_clock_gate`` on ``ICGx1_ASAP7_75t_R``), each enabled by the load
condition of its registers. The test enable of every gate is ``scan_en``, so
all gates are open while shifting.

Scan
----

Every partition has eight chain segments running east and eight running west,
each with an even share of its flops. The top joins them into nine chains:

* Chains 0 to 7 each start at the west edge, run east through one east
  segment of every partition, turn in the east region, and come back west
  through one west segment of every partition. The top's own ``clk`` flops
  are shared out over these eight chains at the west end.
* Chain 8 holds the ``reg_clk`` flops alone.

Chains never mix the two clocks. Because every chain passes each partition
twice, the eight long chains are equal in length. The synthesized RTL declares
the scan ports and ties the scan outputs to 0. The flow swaps in the scan
flops after the floorplan and stitches the chains after the first global
placement.

Floorplan
=========

Partition
---------

The partition spans the height of the strip, so its height follows from the
12:1 strip and the 52% utilization together. With partitions of width *w* and
height *h*, a west region *W*, seven channels *C* and an east region *E*:

* *W* + 8 *w* + 7 *C* + *E* = 12 *h* (the strip)
* *w* *h* = (cells + macros) / 0.52 (the utilization)

Eliminating *w* gives 12 *h*\ :sup:`2` - (*W* + 7 *C* + *E*) *h* - 8 (cells +
macros) / 0.52 = 0, whose positive root is the height. The floorplan scripts
solve this from the synthesized area, with *W* = 40.176 um and *C* = *E* =
10.368 um (whole multiples of the 0.432 um width step), round the height up to
whole rows and the width up to the width step. Flops count at the size of the
scan flops that replace them. The outline is therefore set by the floorplan
scripts from the synthesized area, and we record it with the layout runs.

The plan worked the same equations from its estimates. The four macros take
4 x 16.72 x 42.0 = 2,809 um2, and with 3,100 um2 of cells a partition needs
5,909 / 0.52 = 11,364 um2. That gives *h* of about 92 um and *w* of about
124 um, a partition of 124 x 92 um (51.8% used at the estimate). The
synthesized partition has less cell area than the plan assumed (see Sizes
after synthesis), so its outline is smaller. The plan's figures below are
kept as the reasoning for the pin and clock plans.

Inside a partition we follow the data flow:

* The north band holds the inject FIFOs under their inject pins, with the
  north link pins at the centre of the north edge.
* The centre holds the allocators and the crossbar. The west and east input
  buffers and output registers stand against their edges in the upper half,
  beside the link pins. The north ones stand under the north link pins and
  the south ones above the south link pins.
* The south-west and south-east corners hold bank pair 0 and bank pair 1.
  Each pair is two macros, mirrored to face each other across a pin channel
  that holds the pair's compare and write logic and its hold buffers. The
  macros sit flush with the south edge and the side edge.
* The south centre holds the matching pipeline and the eject FIFOs, with the
  eject and south link pins along the south edge.

The macro ``fakeram_256x64`` is 16.72 x 42.0 um with all its pins on one long
edge, on M4, and it blocks M1 to M4. A pair with a pin channel of about
10 um is 43.5 x 42 um, and at the plan's outline the two pairs leave about
37 um of the south edge between them.

Pins are on M5 and M3 on the north and south edges, and on M4 on the east and
west edges. M5 crosses the macros, M3 and M4 do not. The partition routes on
M1 to M5.

The clock pin stands at the partition's centre, on M5 (0.024 x 0.540 um),
on the M5 track nearest the centre that is at least 0.5 um clear of the M5
straps, and midway between two of the row's M6 straps, so that the row's
tree lands on it from M6 by a via. Obstructions keep the partition's own M5
wires out of a 1.0 x 2.0 um opening around the pin, 0.072 um from it (the
spacing that the router keeps to a wide M5 shape), and the abstract's M5
obstruction leaves the same box open. The partition roots its own tree at
the pin.

At the plan's outline the pins take these shares of the tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - tracks
     - used
   * - north
     - 396
     - M3 124 / 0.036 = 3,444 and M5 124 / 0.048 = 2,583, 6,027 in all
     - 6.6%
   * - south
     - 524
     - M3 37 / 0.036 = 1,027 between the pairs and M5 2,583, 3,610 in all
     - 14.5%
   * - west
     - 207
     - M4 50 / 0.048 = 1,041, above the macro
     - 19.9%
   * - east
     - 206
     - M4 1,041, above the macro
     - 19.8%

Every edge uses well under a third of its tracks. The pins of the east and
west edges are placed in mirror order, so each east pin of a partition faces
the matching west pin of its neighbour across the channel at the same height.

Row
---

The strip holds, from west to east:

* West region, 40.176 um: the AXI4-Stream logic in its north-west corner, the
  register port, the allocator, the reset synchronizers, the configuration
  chain head and the status chain tail. The plan gave the top 12,500 cells of
  its own, 44% of a 40 x 92 um region. The top's function is complete at
  3,562 synthesized and 5,203 placed cells of its own (taps and fill left
  out; the placed count adds the clock tree, port buffers and repair
  buffers), 42% of the plan's figure. The plan assumed more logic for the
  bridge, allocator and register port than the RTL needs, and nothing is
  added to reach its size.
* Partitions 0 to 7 from west to east, spanning the full height, with
  10.368 um channels. Their north and south pins are the row's pins, with no
  top-level wire.
* East region, 10.368 um: the ties of partition 7's east inputs (flit 0,
  valid 0, credit 0) and the turn of the scan chains.

At the plan's outline the strip is 40 + 8 x 124 + 7 x 10 + 10 = 1,112 um by
92 um, and the row's west edge holds 398 pins on M4 against 92 / 0.048 =
1,916 tracks (21%). The top routes and straps on M6 and M7 over the
partitions.

Outline
-------

The floorplan scripts size the partition for its routed cell area, which is
the scan netlist's cell area times a growth factor (the clock tree, repair,
hold and port buffers and the taps), so that the routed partition holds 52%
of its core. The factor is measured on a routed partition: 1.34 when the
outline was fixed at RTL freeze (commit 88e46bc), with a quarter of the
routed cells hold buffers, and 1.21 on release 1.2 (3,692.2 um2 of routed
cells and taps over 3,055.9 um2), whose routed utilization had fallen to
49.1%. Release 1.3 sizes the outline with 1.21.

With 3,055.9 um2 of scan-netlist cells, 3,697.6 um2 routed and 2,809.0 um2
of macros, the partition needs 12,512.6 um2 at 52%, and the height
equation above gives 96.607 um, rounded up to 356 rows and two margin rows.
The routed utilization must lie within 2 points of 52%. The growth is known
to a few percent (1.21 measured, 1.19 on the routed release 1.3 partition),
which is under 1 point of the 12,457 um2 core, and the rounding to whole rows
and width steps adds at most 0.3 points. The limits hold the die areas
under 13,000 and 116,400 um2, at which release 1.2's cells and macros fill
50% of the core.

.. list-table::
   :header-rows: 1

   * - level
     - width (um)
     - height (um)
     - die area (um2)
   * - ``opn_part``
     - 129.600
     - 96.660
     - 12,527
   * - ``opn_row``
     - 1,159.920
     - 96.660
     - 112,118

The row is 40.176 + 8 x 129.600 + 7 x 10.368 + 10.368 = 1,159.920 um long,
12.00 times its height. The outline fixed at RTL freeze was 133.920 x
99.360 um for the partition and 1,194.480 x 99.360 um for the row.

Clock tree
==========

Each partition builds its own tree to a common insertion delay, with its port
registers near the mean arrival. The SRAM clock pins are taken off the clock
net before the tree is built, so that the macros get no tree of their own,
and are then hung on the register tree. Each macro clock pin gets a buffer
beside it for its slew, fed from the net one level above the leaf driver,
so that the macros stand level with the registers around them.

The top's tree is balanced by construction over the eight partition clock
pins. The pins stand at the partitions' centres, one partition pitch *P*
(139.968 um) apart, so the midpoint between two neighbouring pins lies in
the channel between them, and every branch point of a balanced tree over
them falls in a channel. Channel k lies between partitions k and k + 1, and
the tree's cells stand in the channels and the regions alone, at places
mirrored about channel 3, fixed before the rest of the top is legalized.

* Four trunk cells run from the west clock pin through the west region and
  channels 0 to 2 to channel 3.
* The root in channel 3 feeds repeaters in channels 2 and 4, each a pitch
  away. Each repeater feeds a node in channel 1 or 5, a pitch further out,
  and each node feeds the leaves a pitch away on either side (channels 0
  and 2, 4 and 6). Each leaf drives the centre pins of the two partitions
  beside it, half a pitch each way.
* The root and each node are a pair of cells side by side, one for each
  branch, so that no cell drives wire both ways.
* Every cell is BUFx12_ASAP7_75t_SL, whose input (1.2 fF) is half that of
  the larger buffers, and every net between channels is one pitch of M6
  with one or two loads. Every level has the same cell, load and wire on
  each side.

The tree's nets carry a rule of twice the spacing, keep to M6 and M7
between channels and are routed before the signal nets, so that each build
draws the same wires. M6 offers no width between one track (0.032 um) and
five (0.16 um), so the wires keep the least width. The branches run at the
pins' height and the trunk one M6 strap pitch (2.7 um) above it, with a
pair of M6 straps between them.

The top's own registers set the reference of every row port budget, so they
hang on the tree at the leaf level and track the partitions' registers from
SS to FF. Node 1's west cell drives leaf 0 and a repeater beside it, which
feeds a tap at the east end of the west region. Node 1's east cell drives
leaf 2 and a balance cell beside it. Node 5 takes the mirror image, with a
dummy tap and the same first load in the east region. After the tap a delay
line stands in for a partition's own tree (a BUFx2 in RVT and a BUFx6f in
LVT), set at SS and FF together from flat timing, and its last cell drives
the top's clock gates and the root of the top's register tree. A partition
whose own tree changes needs the line set again: the partition's insertion
moved by 14 to 20 ps at SS between builds with different input margins. The delay
line, the tap and the first two levels of that tree are fixed in place and
routed with the tree. The west-edge port buffers are placed before the tree
is built.

Every partition is eight cells from the row's pin. Trunk and branches and the
partitions' own trees use SLVT buffers, because the row's 5% derates act on
the whole clock path of an input that comes from a row pin: such an input
counts from the mean arrival of the top's registers, and the timer gives no
credit for the part of the tree that this reference shares with the
partition's clock. ``make check-tree`` (``scripts/clock_tree.py``) reads the
tree's figures from flat timing at SS and FF and holds them to the targets
below.

==================================================================  ===================
target                                                              limit
==================================================================  ===================
partition clock pins, arrival                                       within 5 ps, SS and FF
top registers' mean arrival against the partitions' registers'      within 5 ps, SS and FF
transition at every tree cell input and partition clock pin, SS     at most 60 ps
transition at the partition clock pins, SS                          within 10 ps
skew across the block                                               at most 100 ps
==================================================================  ===================

Earlier trees fed the partitions' west-edge pins. One fed the two partitions
beside each channel from one buffer, and one of them lay a pitch down the
wire (56 ps later at SS). The next put a buffer in place of a slot of wire at
its head, and its pins spread by up to 17 ps at FF in sign-off (run records
of 2026-12-20, row clock tree, and 2026-12-21, top clock tree).

The skew across the block, partitions included and measured flat, is at most
100 ps. We budget it as follows (plan estimates).

=======================================================  =====
share                                                    ps
=======================================================  =====
top tree, between its leaves                             30
top tree, mismatch between SS and FF                     10
partition tree, between any two of its registers         40
margin                                                   20
total                                                    100
=======================================================  =====

Power grid
==========

In a partition, M1 and M2 rails feed the cells and M5 straps feed the rails
directly. The M5 straps are the partition's supply pins. They cross the
macros and join the macros' M4 supply pins, which run east to west beneath
them.

The plan had M4 and M5 straps. We left out the M4 straps, because an M4 strap
runs over the M2 rails and blocks every rail via beneath it. M4 then stays
free for the macro pins and for signals.

At the top, M1 and M2 rails and M5 straps serve the top's own rows and stop at
the partitions. M6 and M7 straps run over the whole strip, the M6 straps land
on the partitions' M5 supply pins, and the supply pins of the row are on M7.

The drops of the two levels add, from the top's M7 pins to the partitions' M5
pins and from there to the cells. The static IR limit of 2% per rail is
therefore split 1% to each level. SRAMs count 2 mW each, 8 mW per partition.
The logic's share comes from the activity of the sustained workload run of the
testbench.

Timing budgets
==============

Port budgets
------------

A port budget is the share of the period taken outside the block, counted from
the mean clock arrival at the port registers. The inside gets the rest, less
28 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - port group
     - base, outside
     - base, inside
     - revision, outside
     - revision, inside
   * - mesh links, flit and valid
     - 45%, 422 ps
     - 487 ps
     - 55%, 515 ps
     - 394 ps
   * - mesh link credit inputs
     - 55%, 515 ps
     - 394 ps
     - 55%, 515 ps
     - 394 ps
   * - inject inputs
     - 40%, 375 ps
     - 534 ps
     - 48%, 450 ps
     - 459 ps
   * - ``inj_ready``, eject ports
     - 40%, 375 ps
     - 534 ps
     - 40%, 375 ps
     - 534 ps
   * - AXI4-Stream
     - 40%, 375 ps
     - 534 ps
     - 40%, 375 ps
     - 534 ps
   * - register port (5 ns)
     - 35%, 1,750 ps
     - 3,222 ps
     - 35%, 1,750 ps
     - 3,222 ps
   * - scan ports in shift (10 ns)
     - 40%, 4,000 ps
     - 5,972 ps
     - 40%, 4,000 ps
     - 5,972 ps

Mesh link flits and inject inputs are written into registers next to their
pins, and every output comes straight from a register, because the revision
raises their budgets. The credit input is the exception, and it takes the
revision's 55% in the base too, because the ECO cannot restructure it.

Partition budgets
-----------------

The partition's north and south pins are the row's pins, so they carry the
row's budgets.

The east and west links join two partitions across a 10 um channel, and both
ends must fit in one cycle. Each end gets 45% of the period inside (55%
outside), in both revisions. The two ends then use 90%, and the remaining
94 ps, plus the 28 ps of uncertainty that the flat path pays only once, cover
the channel wire, the clock skew between the two partitions and the derates on
the unshared branches of the top tree. The configuration and status chains
follow the same rule. The scan segments get 40% of 10 ns outside at each end
in shift, as the row's scan ports do.

The raw ``rst_n`` is bounded to two clock periods (1,874 ps) from the row's
pin to every synchronizer, well inside the 16 cycles that a receiver waits
before its first start credit, and to 200 ps from a partition's ``rst_n`` to
its synchronizer and to ``rst_n_out``. The crossings between ``clk`` and
``reg_clk`` (the two levels and the held address, data and read data) are
bounded to 937 ps with no hold check, because the handshake holds the data
for at least two cycles of the capturing clock.

Matching cycle
--------------

M1 is the tightest cycle in the partition.

====================================================  ======
item                                                  ps
====================================================  ======
period                                                937
setup uncertainty                                     -28
macro clock to read data, 218 ps with 10% derate      -240
macro setup on write enable, address and data         -50
left for compare, way select, write enable and data   619
====================================================  ======

The plan estimates about 380 ps of logic, so the cycle closes if the hold
buffers stay off the read data merge. The macro needs 50 ps of hold at every
corner, about five buffers on each input. The macro figures come from a
typical-only model and are estimates.

Hold repair
-----------

Hold at FF is repaired inside the partition, and every hold cell costs its
delay again at SS on the paths through it. ``make check-hold-cells`` counts
the partition's hold-fix cells (the instances named ``hold*``) by the cause
of the path they pad, and fails above 3,500. A cell that ends on a flop's
scan input and starts at a flop is a scan cell. A cell whose fan-in starts at
input ports alone is an input cell, counted by port class. Every other cell
is internal.

The scan segments are stitched by location after the first global placement,
before the tree exists, so neighbouring flops often hang on different clock
leaves. Once the tree is built, each segment keeps its flops, its ports and
its inversion, but is ordered anew so that it runs through the flops of one
leaf before it moves on. The leaves follow the segment's direction by the
mean x of their flops. A link within a leaf sees about 1 ps of skew against
37 ps of clock to QN at FF, and meets hold without a cell. Shift-mode hold is
repaired in the clock-tree and route stages with the shift mode's constraints
and the flow's hold margin of 6 ps (``hold_margin`` in
``flow/opn_part/setup.tcl``), on top of the SDC's 8 ps of hold uncertainty.

The library's delay cells (HB1xp67 to HB4xp67) serve hold repair alone, in
LVT and SLVT. RVT costs the most setup for each picosecond of hold and is not
used. The table comes from ``make report-delay-cells`` (input slew 20 ps,
load 1.5 fF).

=======  ====  =============  =============  =====  ==========  ================
cell     Vt    FF delay (ps)  SS delay (ps)  SS/FF  area (um2)  FF delay per um2
=======  ====  =============  =============  =====  ==========  ================
BUFx2    RVT            17.7           31.6   1.78      0.0729               243
BUFx2    LVT            14.6           24.6   1.69      0.0729               200
BUFx2    SLVT           12.6           20.4   1.62      0.0729               173
BUFx3    RVT            16.4           28.8   1.75      0.0875               188
BUFx3    LVT            13.5           22.4   1.67      0.0875               154
BUFx3    SLVT           11.7           18.6   1.59      0.0875               134
BUFx4    RVT            22.0           39.1   1.78      0.1021               216
BUFx4    LVT            18.5           30.3   1.64      0.1021               182
BUFx4    SLVT           16.5           25.5   1.54      0.1021               162
HB1xp67  RVT            21.0           40.0   1.90      0.0583               361
HB1xp67  LVT            17.3           31.2   1.80      0.0583               297
HB1xp67  SLVT           15.0           25.8   1.72      0.0583               257
HB2xp67  RVT            29.9           58.2   1.95      0.0729               410
HB2xp67  LVT            25.0           44.5   1.78      0.0729               343
HB2xp67  SLVT           21.7           36.5   1.68      0.0729               298
HB3xp67  RVT            39.0           78.4   2.01      0.0875               446
HB3xp67  LVT            32.4           59.1   1.82      0.0875               371
HB3xp67  SLVT           28.3           48.1   1.70      0.0875               324
HB4xp67  RVT            49.0          100.5   2.05      0.1021               480
HB4xp67  LVT            40.4           75.1   1.86      0.1021               396
HB4xp67  SLVT           35.3           60.8   1.72      0.1021               346
=======  ====  =============  =============  =====  ==========  ================

SLVT costs the least setup for each picosecond of hold, and an SLVT delay
cell costs only 0.05 to 0.1 more than an LVT buffer for twice the delay a
cell, so the input pads behind the port buffers are SLVT delay cells. Each
round gives a port that misses hold the smallest cell that covers its miss,
so a pad overshoots by less than one step. The repair that follows picks among the
LVT and SLVT buffers and delay cells.

An input that a row pin drives takes a negative ``-min`` in
``constraints/opn_part.sdc``, so that the partition pads it for the row,
where the 5% derates act on the whole clock path to the partition's registers
but not on the reference of the row's port delays. Each margin is the class's
need in flat timing of the row at FF with the partition's clock pin at its
centre (its margin then less its flat slack) plus a reserve of 19 ps: the
sign-off floor of 5 ps, the 11 ps by which the row's sign-off on the
partition's views then read the worst class worse than flat timing, and
3 ps for the spread of a new layout. The north link flits and the south
link valids take 8 and 3 ps more after the first build at these margins.

==================  ==========  ======================  ======  =============  =============  =====================
input class         margin 1.2  flat hold, FF, first    margin  routed repair  flat hold, FF  row sign-off hold, FF
                                build with centre pins          extra
==================  ==========  ======================  ======  =============  =============  =====================
nlink_out_credit    45          29.9                    34      0              14.8           +7.5
slink_out_credit    54          30.1                    43      0              29.1           +17.5
nlink_in_flit       42          33.9                    35      0              23.3           +16.0
slink_in_flit       41          35.0                    25      0              15.9           +8.5
nlink_in_valid      39          36.3                    22      20             19.5           +9.0
slink_in_valid      36          38.3                    20      30             28.0           +16.3
inj_data            43          26.1                    36      0              24.6           +17.2
inj_valid           40          37.8                    21      0              19.2           +10.2
ej_ready            37          34.5                    22      0              18.3           +11.0
scan inputs         10          n/a                     10      0              n/a            +21.0
==================  ==========  ======================  ======  =============  =============  =====================

All figures are in ps, the worst of the eight partitions, from the release
build (flat timing with the port groups of ``make check-flat``, and the
row's sign-off run). The sign-off reads these classes 7 to 12 ps worse than
flat timing, against 17 ps in release 1.2. The view holds, for each input
pin, the worst hold constraint of every register behind it, characterized from the partition's own ideal
clock edge and looked up at the transition of the row's leaf, and the
sign-off's own extraction adds a few picoseconds. Every change of the SDC's
input margins also moved the partition's own tree by 14 to 20 ps, which the
top registers' delay line then follows (runs/2026-12-21-top-clock-tree.rst).

The two link valids therefore take their extra margin at the partition's
routed repair alone (``routed_hold_extra`` in ``flow/opn_part/route.tcl``),
after the tree is built and routed: 30 ps more on ``slink_in_valid`` and
20 ps more on ``nlink_in_valid``. The row's sign-off reads a class less than
one for one against the partition's own slack, because the next register
behind the pin takes over as the worst (runs/2026-12-22-release-1.4.rst).

The inputs from a neighbour partition and from the top's west registers (the
east and west links and the configuration and status chains) take no margin.
Flat timing at FF read 104 to 140 ps of hold slack on them with 50 ps of
margin, because the neighbour's clock to output and port buffers come before
any change, while the partition's own hold repair then padded them for the
full 50 ps. The scan inputs keep 10 ps, since partition 0's come straight
from the row's scan inputs (61 ps of flat slack with 50 ps of margin).

ECO revision
============

The chip's second floorplan changes three things:

* Mesh link input and output delays rise from 45% to 55% of the period.
* PE inject input delays rise from 40% to 48%.
* The AXI4-Stream ports move to the north edge, within 60 um of the west end.

The revision is a script on the routed base. The clock tree, SRAMs, partition
outlines and pins, and power grid stay as they are. The script may add, resize
or move at most 3% of the cells of any level. At the synthesized counts that
is about 360 cells in the partition and 105 in the top, and the counts of the
routed base decide. Its netlist is proved equivalent to the frozen
RTL and signed off again.

The base is built for this. Link and inject inputs land in registers next to
their pins, after the route logic of the header for the link flits, and
outputs leave from registers. The moved AXI4-Stream pins go on the top's own
north edge (40 um): their 294 pins need 15% of the 1,944 tracks there on M3
and M5, and the logic behind them already sits in the north-west corner.

At the row, an input from a row pin counts from the top's registers, and
the derates over the shared trunk cost it about 48 ps more than the
partition alone sees. The partition therefore times its north and south link
inputs and its inject inputs 50 ps later than their budgets, with a hold
margin for each row interface, so that the base layout already meets the
revision's budgets at the row and the partition needs no ECO. The revision
then changes only the top: on the release 1.2 base it moved the pins,
resized 103 cells and added and moved one on the AXI4-Stream paths (1.95%
of the top's 5,383 placed cells by the sign-off command's count), and
rerouted their nets.

Spare cells
===========

Both levels carry spare cells for late fixes made in metal alone. A group
holds what a fix of this logic takes: a two-input NAND and NOR, an inverter,
AOI22, AO22 and OAI22 (the library has no multiplexer, so AO22 or AOI22 with
an inverter stands in for one), a buffer, a scan flop, and a tie-high and a
tie-low cell. The gates' inputs are tied low from the group's own tie cell,
and gates, ties and tie nets are kept from repair. The tie-high cell is left
free for the fix. A group is 4.3 um of one row.

The spare flop of a group is an ordinary scan flop. It is clocked from the
tree of its region (``clk``, or ``reg_clk`` for the two groups nearest the
register port's pins in the top), is stitched into a chain of its clock with
the other flops, and is left to the tree builder. Its D input is tied low, so
a fix rewires only its D and QN.

Groups are placed after the first global placement and locked there, so the
timed placement works around them. A fix must find a group near the logic it
changes, so we place them by reach, not by count.

* Partition: 26 groups (260 cells, about 1% of the placed cells). Six
  columns of three groups lie above the bank pairs, three columns of three
  between the pairs and one group in each pair's pin channel. The groups
  keep off the two places where the block's worst paths run: the band of the
  status and configuration chains (their pins' height, plus 3 um) and the
  link input buffers under the north and south link pins (the pins' width,
  plus 3 um). Columns that fall there move to the pins' flanks. Every cell
  of the partition then lies within 23.7 um of a group's centre, against
  about 15 um for an even grid of 26 over the 10,400 um2 that the macros
  leave, and the layout stage stops if a cell lies farther than 25 um.
* Top: 12 groups (120 cells, about 2% of the top's own cells) in three
  columns of four over the west region, which holds all of the top's own
  logic but the east ties and the clock tree. Every cell of the west region
  lies within 13.9 um of a group's centre.

The spares are for fixes, not size. Placed cells, from the final DEFs of
the release 1.1 build:

==========================  =============  ==============
level                       with spares    without spares
==========================  =============  ==============
partition                   24,542         24,282
top, its own cells          5,278          5,158
row                         201,614        199,414
==========================  =============  ==============

The partition's spares take 30 um2 of cells, so its utilization reads 51.1%
with them, about 0.2 points more than without.

The spare flops made the partition's tree about 11 ps later at its earliest
sinks. The top's delay line, which sets its registers inside the
partitions' spread, took one more light cell for it (run record of
2026-12-20, spare cells).

Metal revision
==============

The metal revision changes the register port of the second floorplan's
revision in metal alone, on the spare cells of the top:

* STATUS bit 3, ``alloc_failed``, is set when the allocator refuses an
  ALLOC that the core executes, cleared by a write of 1 and by a core reset
  (Chinchilla-OPN ports and registers, section "Register map of each
  revision", gives the full rule).
* ID.version reads 0x02.

The RTL and testbench changes are patches in ``eco/metal/``, which make
applies to a copy. A plan script finds the nets that the change taps in the
revision's routed netlist by their logic function (the STATUS write and read
decodes, the core reset, the captured ID access), and picks the nearest free
spare cells. The new register is the spare flop on ``clk`` nearest the
STATUS flags, already on the tree and on a chain. The change takes 10 gates
and that flop, and no cell is added, removed, moved or resized, fill
included. Only the changed nets are routed again, on M2 to M5 with every
other net's wires held, so V5 and the layers above keep the revision's
masks. The base routes every signal net that lies wholly in the west region
on M2 to M5, so that any net the plan taps there is already below M6.

Sizes after synthesis
=====================

We synthesized both levels at every depth from 3 to 6 at the SS corner, with
ideal clocks and the wire estimate of synthesis. Cell counts include buffers
and ties. The row total is eight partitions and the top's own cells.

=====  ===============  ====================  ================  ==========
depth  partition cells  partition area, um2   top's own cells   row cells
=====  ===============  ====================  ================  ==========
3      8,896            1,528                 3,161             74,329
4      10,143           1,806                 3,331             84,475
5      11,032           2,019                 3,438             91,694
6      12,048           2,255                 3,503             99,887
=====  ===============  ====================  ================  ==========

Depth 6 brings the row nearest the estimate of 205,000 cells, so ``DEPTH`` is
6. Even there the row is 99,887 cells, 49% of the estimate. The partition has
12,048 cells against 24,000 planned and the top 3,503 of its own against
12,500. The plan assumed more logic per function than the RTL needs. The
design stays at this size, and nothing is added to reach the estimate.
Depth changes only the input buffers, the inject FIFOs and the matching
queue. The workload run of the testbench read ``link_rate_pct`` and
``match_rate_pct`` of 100 at depths 3 and 6.

The partition's cell area at depth 6 is 2,255 um2 against the plan's
3,100 um2. The four macros add 2,752 um2 in synthesis, which takes the area of
the macro's timing model, and their footprint is 2,809 um2, which the
floorplan uses. The partition outline, the strip and the chain lengths follow
from these figures in the floorplan and scan steps of the flow, and are
recorded with the layout runs.

The sweep above was run with two-entry eject FIFOs. We then synthesized the
RTL with four-entry FIFOs, the store clear on CLEAR and the register port
abort at depth 6, and the earlier RTL once more with the same settings.

=========================  ===========  ==========
figure                     two-entry    four-entry
=========================  ===========  ==========
partition cells            12,141       14,759
partition flops            5,285        6,062
partition cell area, um2   2,247        2,623
top's own cells            3,481        3,580
row cells                  100,609      121,652
=========================  ===========  ==========

Almost all of the growth is the two added entries of 96 bits in each of the
four eject FIFOs (768 data flops and 8 valid flops, with their clock gates and
multiplexers). The clear adds one flop per partition, and the top gains 11
flops for the CLEAR pulse, its acknowledge count and ID.aborted. The
two-entry column differs slightly from the depth 6 line of the sweep, which
was run before.
