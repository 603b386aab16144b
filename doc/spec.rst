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
* an eject stage with one two-entry FIFO per south PE, on 96-bit valid/ready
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
queue) is planned at 4. It may be set between 3 and 6 after the first
synthesis to bring the row nearest 205,000 cells, and every depth from 3 keeps
full link rate.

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

Every token that reaches a matching unit leaves it as one 96-bit eject word.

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

Every mesh input buffer sits against its own edge, together with its credit
register, and the link writes it directly. The buffer is the pin register.
Every output register sits against the edge of its output, with its arbiter.

The allocator is separable. An input stage picks one of the four inject FIFOs
by round robin as the head of the local input. Then one round-robin arbiter
per output chooses among the five inputs. A pointer advances only on a
qualified grant, so an input that loses for lack of a credit keeps its turn.

The local output feeds the input queue of the matching unit (depth
``DEPTH``) under the same credit protocol as a link.

Credit protocol
---------------

Each output keeps a credit counter of the free slots in the buffer it feeds.
The counter resets to 0. A receiver returns one credit for every flit it
dequeues, as a one-cycle pulse from a register.

The credit input is the one link input that is not registered at the pin. The
arbiters work from registered requests and registered counts. The incoming
credit only qualifies the precomputed grant, last, on the output register's
enable and on the input's dequeue. A send is allowed when the count is above
zero or a credit arrives in the same cycle.

After reset a receiver returns its ``DEPTH`` credits, one a cycle. It starts
``CREDIT_START`` (16) cycles after its own reset releases, and only once its
configuration stage holds a valid word. The matching unit also waits for the
end of its store clear. Release can differ by a cycle or two between
partitions, because each has its own synchronizer, and the 16 cycles make sure
that the sender's counter is out of reset before the first credit arrives.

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
link rate. With ``DEPTH`` = 4, one slot is spare for a stall downstream.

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

=====  ==========================================================================
cycle  work
=====  ==========================================================================
M0     the token leaves the input queue, its bank pair and set are computed, and a lookup reads both ways of the pair
M1     the tags are compared with the read data, the store is written, the eject word is formed and the counters are updated
M2     the word is written into the eject FIFO of ``dst_pe``
M3     the eject port is valid
=====  ==========================================================================

A lookup is an extract-and-wait token in range. In M1 it compares valid,
``ctx`` and all ten bits of ``instr`` on both ways:

* A hit with the other side gives PAIR, and the hit way is invalidated.
* A hit with the same side gives CLASH, the hit way is invalidated and the
  clash is counted.
* A miss with a free way stores the token (way 0 preferred), and no word
  leaves.
* A miss with both ways held gives NOROOM, which is counted, and nothing is
  written.

Every token passes M0, M1 and M2 in order, one stage a cycle. Bypass and
out-of-range tokens only skip the bank access. No two words reach the eject
FIFOs in one cycle, and words leave in the order their tokens left the queue.
A token that finds its partner is at the eject port three cycles after it
leaves the input queue, within the five cycles required.

The write in M1 uses the read data of the same cycle: macro clock to output,
compare, then write enable and data back to the macro pins. The compare logic
therefore sits in the pin channel of its pair. The macros need hold buffers on
their inputs, and these go on the branches from registers, never after the
merge with the read data.

Same-pair stall
---------------

A lookup for the pair that a lookup used in the previous cycle waits one
cycle, and the queue behind it waits with it. It then reads after the first
token's write, so no forwarding is needed. Bypass and out-of-range tokens
never stall for a pair.

Eject reservation
-----------------

A token leaves the input queue only if the eject FIFO of its ``dst_pe`` has a
free slot, counting the words for that PE already in M1 and M2. The FIFO is
two deep.

This rule has a limitation. One PE with ``ej_ready`` held high receives at
most one word every two cycles: two words are in flight, and the next token
for that PE may leave only when the first has left the FIFO. The unit still
absorbs one token a cycle when ``dst_pe`` rotates over the four PEs.

Clear after reset
-----------------

After reset the unit writes every entry invalid, all four macros together,
over 256 cycles. Only then does it return its input queue credits. Tokens for
the local matching unit wait in the router meanwhile, and tokens passing
through the partition are not held up.

Counters
--------

The unit keeps three registered counters, which the status chain sums over the
row.

* valid entries, 0 to 1,024, up by one on a store and down by one on a hit or
  a clash
* NOROOM events, 16 bits, wrapping
* CLASH events, 16 bits, wrapping

Eject stage
===========

Each south PE has a two-entry FIFO. ``ej_data`` and ``ej_valid`` come from
registers. A word stays on the port until the PE takes it with ``ej_ready``,
and ``seq`` is its count on that port.

Configuration and status chains
===============================

The configuration chain runs west to east, one register stage per partition.
Its word is valid, row (3 bits), column (3 bits) and split (2 bits). The head
in the top drives valid, ``row_id``, column 0 and the SPLIT register. Each
stage registers its input, uses the registered word as its own configuration,
and passes it east with the column incremented by one.

The valid bit resets to 0 in every stage. Until its stage holds a valid word, a
partition keeps ``inj_ready`` low and returns no credits, so no token is ever
routed with a reset value of the row or column.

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
``tkeep[15:8]`` = 0 and zero data in lane 1. ``m_axis_tlast`` is 1 when no
token waits behind the beat. The outputs come from registers. The bridge's
buffer returns credits to partition 0 like any receiver.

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
live, is ignored and sets STATUS.free_error. Software frees a context only
after all its operands have left the stores.

A write of SPLIT is accepted only while the row has no live context and the
status chain reports an empty store. Otherwise it is refused and sets
STATUS.split_refused. The split must be equal in all rows, and software
changes it only with the mesh idle, because the status chain lags by several
cycles and does not see tokens in flight.

Register port
-------------

The register port is a four-phase request and acknowledge with 32-bit data.
Its front end runs on ``reg_clk`` and passes the request to the core as a
level through a two-stage synchronizer, and the core answers with a level back
through another. Address, write data and read data are held stable while the
levels say so, and only the two levels are synchronized. The ID register is
answered in the ``reg_clk`` domain at once, whether the core is in reset or
not.

Either reset clears both ends of the handshake, each through a synchronizer in
its own domain. The core acts on a request only after it has seen the request
low since its own reset. A request is therefore never served twice by one
level, and a request held at the port during a core reset is served once the
core is out of reset.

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
synchronizer. All other registers use synchronous reset, so every register
except the synchronizers is a scan flop. The clock must run during reset, and
a reset is held for at least four cycles of its clock.

``rst_n`` is the mesh-wide core reset, shared with the other rows and the PEs.
The raw ``rst_n`` passes through every partition from west to east. The top
and every partition have their own synchronizer, so no synchronized reset
crosses the strip. ``reg_rst_n`` resets only the register port front end.

A core reset alone (``rst_n`` low, ``reg_rst_n`` high) has these effects.

* Every core register returns to its reset value, the allocator included.
  Every token in the row is lost, as in the rest of the mesh, which resets
  with it.
* Every core port is closed. ``inj_ready``, ``ej_valid``, the link valids and
  credits, ``s_axis_tready`` and ``m_axis_tvalid`` are 0, and link flits that
  arrive are not written.
* The front end keeps running. The ID register is answered with bit 0 set,
  and an access to any other address waits without acknowledge.
* After the release, the configuration word reaches each partition within a
  few cycles and ``inj_ready`` rises once it is valid. Link credits return
  from cycle 16 on, the matching units clear for 256 cycles, and the held
  register access is served once.

A register port reset alone (``reg_rst_n`` low, ``rst_n`` high) has these
effects.

* The front end is cleared, so ``reg_ack`` is 0 and a handshake in progress
  is abandoned.
* Tokens, registers and the allocator are untouched.
* The core drops its side of the handshake without acting on it again.
* After the release, a new request is served normally, including one raised
  in the first ``reg_clk`` cycle. The front end serves a request only once it
  has seen ``reg_req`` low during or after the reset, so a request held high
  through the whole reset is not served until ``reg_req`` falls and rises
  again. No access acts twice.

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
reset synchronizers pass the reset pin straight through, so the tester
controls reset.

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
the scan ports and ties the scan outputs to 0. The flow swaps the flops and
stitches the chains after placement.

Floorplan
=========

Partition
---------

With ``DEPTH`` = 4 the plan estimates 3,100 um2 of cells per partition. The
four macros take 4 x 16.72 x 42.0 = 2,809 um2. At 52% utilization a partition
needs 5,909 / 0.52 = 11,364 um2.

The strip must be about 12:1. With eight partitions of width *w* and height
*h*, a west region of 40 um, seven channels of 10 um and an east region of
10 um, the width is 8 *w* + 120 = 12 *h* with *w* *h* = 11,364, which gives
*h* of about 92 um and *w* of about 124 um. The partition is 124 x 92 um (11,408 um2,
51.8% used at the estimate). These are plan estimates until the first
synthesis.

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
edge, on M4, and it blocks M1 to M4. A pair with a pin channel of about 8 um
is 41.4 x 42 um, and the two pairs leave about 41 um of the south edge between
them.

Pins are on M5 and M3 on the north and south edges, and on M4 on the east and
west edges. M5 crosses the macros, M3 and M4 do not. The clock pin is at the
middle of the west edge. The partition routes on M1 to M5.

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
     - M3 41 / 0.036 = 1,141 between the pairs and M5 2,583, 3,724 in all
     - 14.1%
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

The strip is 40 + 8 x 124 + 7 x 10 + 10 = 1,112 um by 92 um, 12.1:1.

* West region, 40 um: the AXI4-Stream logic in its north-west corner, the
  register port, the allocator, the reset synchronizers, the configuration
  chain head and the status chain tail. At the partition's 0.13 um2 a cell,
  the top's 12,500 cells take about 1,620 um2, 44% of 40 x 92 um.
* Partitions 0 to 7 from west to east, spanning the full height, with 10 um
  channels. Their north and south pins are the row's pins, with no top-level
  wire.
* East region, 10 um: the ties of partition 7's east inputs (flit 0, valid 0,
  credit 0) and the turn of the scan chains.

The row's west edge holds 398 pins on M4 against 92 / 0.048 = 1,916 tracks
(21%). The top routes and straps on M6 and M7 over the partitions.

Clock tree
==========

Each partition builds its own tree to a common insertion delay, with its port
registers near the mean arrival.

The top's tree is symmetric. A trunk runs from the west clock pin to the
middle channel, between partitions 3 and 4. From there a balanced binary tree
with equal buffer counts and wire lengths reaches the eight partition clock
pins and the top's own registers. Buffers stand only in the west region and
the channels. Clock wires are estimated on M6 and M7. Every leaf is about
1,100 um of wire from the pin (571 um of trunk, then 268, 134 and 129 um).
The clock pins of partitions 1, 3, 5 and 7 lie only 5 um from their branch
point, and their leaves are given the same length as the others.

A one-sided spine through the channels would reach partition 7 after about
476 ps at SS and 311 ps at FF. Cells added to balance the near partitions
would leave about 54 ps of mismatch between the corners. The symmetric tree
keeps the same cells and wires on every path instead.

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

In a partition, M1 and M2 rails feed the cells, M4 and M5 straps feed the
rails, and the supply pins are on M5. M5 straps cross the macros to meet their
M4 supply pins. At the top, M6 and M7 straps run over the whole strip and join
the partitions' M5 pins, with supply pins on M7.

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
raises their budgets. The credit input is the exception. It is constrained at
the revision's 55% from the base revision on, because the ECO cannot
restructure it.

Partition budgets
-----------------

The partition's north and south pins are the row's pins, so they carry the
row's budgets.

The east and west links join two partitions across a 10 um channel, and both
ends must fit in one cycle. Each end gets 45% of the period inside (55%
outside), in both revisions. The two ends then use 90%, and the remaining
94 ps, plus the 28 ps of uncertainty that the flat path pays only once, cover
the channel wire, the clock skew between the two partitions and the derates on
the unshared branches of the top tree. The chains and the scan segments
between partitions follow the same rule: 55% outside at each end, of 937 ps
for the configuration and status chains and of 10 ns for scan.

The raw ``rst_n`` reaches every synchronizer of the row within one clock
period (937 ps), so releases differ by at most a cycle or two. A partition's
feed-through from ``rst_n`` to ``rst_n_out`` takes at most 100 ps. The
crossings between ``clk`` and ``reg_clk`` (the two levels and the held
address, data and read data) are bounded to 937 ps with no hold check, because
the handshake holds the data for at least two cycles of the capturing clock.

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

ECO revision
============

The chip's second floorplan changes three things:

* Mesh link input and output delays rise from 45% to 55% of the period.
* PE inject input delays rise from 40% to 48%.
* The AXI4-Stream ports move to the north edge, within 60 um of the west end.

The revision is a script on the routed base. The clock tree, SRAMs, partition
outlines and pins, and power grid stay as they are. The script may add, resize
or move at most 3% of the cells of any level, about 720 cells in the
partition and 375 in the top. Its netlist is proved equivalent to the frozen
RTL and signed off again.

The base is built for this. Link and inject inputs land in registers next to
their pins, outputs leave from registers, and the credit paths already meet
55%. The moved AXI4-Stream pins go on the top's own north edge (40 um): their
294 pins need 15% of the 1,944 tracks there on M3 and M5, and the logic behind
them already sits in the north-west corner. We expect the script to resize
cells on the pin paths of the partition, which changes all eight copies, and
to reroute the AXI4-Stream nets in the top.

Sizes after synthesis
=====================

The figures above are the plan's estimates. The first synthesis sets
``DEPTH``, the cell counts of the partition (planned 24,000) and the top
(12,500 of its own, 204,500 in the row), and from them the partition outline,
the strip and the chain lengths, which are then entered here.
