==================================
Chinchilla-OPN ports and registers
==================================

A row is seen through its PE ports, its mesh links to the rows above and
below, an AXI4-Stream pair at its west end, a register port, and its clock,
reset and test pins. Every port of the core domain is timed on ``clk``, and
every output of the core comes from a register (``inj_ready`` and
``s_axis_tready`` are also gated with the reset).

Ports of ``opn_row``
====================

Vectors are flat. Lane *i* of a port of width *W* is ``[i*W +: W]``. PE *p*
(0 to 31, west to east) is lane *p*, served by partition *p* / 4, port *p* mod
4. Link lane *i* belongs to partition *i*. A budget is the share of the clock
period taken outside the row, counted from the mean clock arrival at the port
registers. Two figures give the base and the revision, and a single figure
holds in both.

====================  ===  =======  ====================  =======  ===========================================
port                  dir  width    edge                  clock    budget (base, revision)
====================  ===  =======  ====================  =======  ===========================================
``clk``               in   1        west                           core clock, 937 ps
``reg_clk``           in   1        west                           register clock, 5 ns
``rst_n``             in   1        west                  none     core reset, asynchronous assertion
``reg_rst_n``         in   1        west                  none     register port reset, asynchronous assertion
``row_id``            in   3        west                  static   strap
``scan_en``           in   1        west                  static   constant in each mode
``test_mode``         in   1        west                  static   constant in each mode
``scan_in``           in   9        west                  shift    40% of 10 ns
``scan_out``          out  9        west                  shift    40% of 10 ns
``inj_data``          in   32 x 64  north                 clk      40%, 48%
``inj_valid``         in   32       north                 clk      40%, 48%
``inj_ready``         out  32       north                 clk      40%
``ej_data``           out  32 x 96  south                 clk      40%
``ej_valid``          out  32       south                 clk      40%
``ej_ready``          in   32       south                 clk      40%
``nlink_in_flit``     in   8 x 64   north                 clk      45%, 55%
``nlink_in_valid``    in   8        north                 clk      45%, 55%
``nlink_in_credit``   out  8        north                 clk      45%, 55%
``nlink_out_flit``    out  8 x 64   north                 clk      45%, 55%
``nlink_out_valid``   out  8        north                 clk      45%, 55%
``nlink_out_credit``  in   8        north                 clk      55%
``slink_in_flit``     in   8 x 64   south                 clk      45%, 55%
``slink_in_valid``    in   8        south                 clk      45%, 55%
``slink_in_credit``   out  8        south                 clk      45%, 55%
``slink_out_flit``    out  8 x 64   south                 clk      45%, 55%
``slink_out_valid``   out  8        south                 clk      45%, 55%
``slink_out_credit``  in   8        south                 clk      55%
``s_axis_tdata``      in   128      west, revision north  clk      40%
``s_axis_tkeep``      in   16       west, revision north  clk      40%
``s_axis_tlast``      in   1        west, revision north  clk      40%
``s_axis_tvalid``     in   1        west, revision north  clk      40%
``s_axis_tready``     out  1        west, revision north  clk      40%
``m_axis_tdata``      out  128      west, revision north  clk      40%
``m_axis_tkeep``      out  16       west, revision north  clk      40%
``m_axis_tlast``      out  1        west, revision north  clk      40%
``m_axis_tvalid``     out  1        west, revision north  clk      40%
``m_axis_tready``     in   1        west, revision north  clk      40%
``reg_req``           in   1        west                  reg_clk  35%
``reg_we``            in   1        west                  reg_clk  35%
``reg_addr``          in   10       west                  reg_clk  35%
``reg_wdata``         in   32       west                  reg_clk  35%
``reg_rdata``         out  32       west                  reg_clk  35%
``reg_ack``           out  1        west                  reg_clk  35%
====================  ===  =======  ====================  =======  ===========================================

Two inputs are not read by design. ``s_axis_tlast`` is ignored, because
packet boundaries carry no meaning for tokens. ``reg_wdata[31:16]`` is not
captured, because no register has writable bits above 15. Both are still
timed with their port group.


Ports of ``opn_part``
=====================

The partition's north and south pins are the row's pins, with the row's
budgets. Its east and west link and chain ports meet the neighbouring
partition across a channel, and each end gets 55% outside in both revisions.
Lanes are as in the row, with four PE ports per partition.

====================  ===  ======  ============  ======  =================================================
port                  dir  width   edge          clock   budget (base, revision)
====================  ===  ======  ============  ======  =================================================
``clk``               in   1       west, middle          core clock
``rst_n``             in   1       west          none    raw core reset, into the synchronizer and through
``rst_n_out``         out  1       east          none    ``rst_n`` passed through, at most 200 ps
``scan_en``           in   1       west          static  constant in each mode
``test_mode``         in   1       west          static  constant in each mode
``scan_en_out``       out  1       east          static  ``scan_en`` passed through
``test_mode_out``     out  1       east          static  ``test_mode`` passed through
``scan_east_in``      in   8       west          shift   40% of 10 ns
``scan_east_out``     out  8       east          shift   40% of 10 ns
``scan_west_in``      in   8       east          shift   40% of 10 ns
``scan_west_out``     out  8       west          shift   40% of 10 ns
``inj_data``          in   4 x 64  north         clk     40%, 48%
``inj_valid``         in   4       north         clk     40%, 48%
``inj_ready``         out  4       north         clk     40%
``ej_data``           out  4 x 96  south         clk     40%
``ej_valid``          out  4       south         clk     40%
``ej_ready``          in   4       south         clk     40%
``nlink_*``                        north         clk     as the row's, one lane
``slink_*``                        south         clk     as the row's, one lane
``wlink_in_flit``     in   64      west          clk     55%
``wlink_in_valid``    in   1       west          clk     55%
``wlink_in_credit``   out  1       west          clk     55%
``wlink_out_flit``    out  64      west          clk     55%
``wlink_out_valid``   out  1       west          clk     55%
``wlink_out_credit``  in   1       west          clk     55%
``elink_*``                        east          clk     as ``wlink_*``
``cfg_in_valid``      in   1       west          clk     55%
``cfg_in_row``        in   3       west          clk     55%
``cfg_in_col``        in   3       west          clk     55%
``cfg_in_split``      in   2       west          clk     55%
``cfg_in_clear``      in   1       west          clk     55%
``cfg_out_valid``     out  1       east          clk     55%
``cfg_out_row``       out  3       east          clk     55%
``cfg_out_col``       out  3       east          clk     55%, column + 1
``cfg_out_split``     out  2       east          clk     55%
``cfg_out_clear``     out  1       east          clk     55%
``stat_in_entries``   in   14      east          clk     55%
``stat_in_noroom``    in   16      east          clk     55%
``stat_in_clash``     in   16      east          clk     55%
``stat_out_entries``  out  14      west          clk     55%
``stat_out_noroom``   out  16      west          clk     55%
``stat_out_clash``    out  16      west          clk     55%
====================  ===  ======  ============  ======  =================================================

Handshakes
==========

Valid and ready
---------------

The inject, eject and AXI4-Stream ports use valid and ready. A transfer takes
place at a rising edge of ``clk`` where both are high. The sender raises valid
without waiting for ready, and holds valid and data until the transfer. Ready
may change at any time.

* ``inj_ready`` comes from a register. In cycle *t* + 1 it is high when the
  partition's configuration word was valid in cycle *t* and the inject FIFO
  has a free slot after cycle *t* (a dequeue in cycle *t* frees one). It is
  also gated with the partition's synchronized reset, so it falls as soon as
  ``rst_n`` falls, without waiting for an edge, and a push in the cycle in
  which the reset asserts is never accepted. It rises 2 cycles after
  ``cfg_in_valid`` is high at the partition. After a core reset the head of
  the configuration chain is valid from cycle 1, so partition *i* holds a
  valid word from cycle *i* + 2 and raises ``inj_ready`` in cycle *i* + 3
  (cycles as under Mesh links, with the synchronizers releasing together).
* ``ej_valid`` is high while the eject FIFO of that PE holds a word. It rises
  3 cycles after the token leaves the matching unit's input queue when the
  FIFO was empty. The FIFO has four entries, and a PE that holds ``ej_ready``
  high can take a word every cycle.
* A PE must drive ``ej_ready`` independently of its own ``inj_ready``. Its
  ``ej_ready`` must never wait for one of its injections to be accepted, and
  the PE must hold the tokens that it has made and not yet injected. The row
  holds only a fixed number of tokens between a PE's inject and eject ports,
  so a PE that waits can stop the row for good. ``spec.rst`` derives the
  storage that this needs in the PE.
* ``m_axis_tdata``, ``m_axis_tkeep`` and ``m_axis_tlast`` are stable while
  ``m_axis_tvalid`` waits for ``m_axis_tready``.

Mesh links
----------

A link carries one flit per cycle each way under credits.

* The sender drives ``*_out_flit`` and ``*_out_valid`` from its output
  register, for one cycle per flit. It sends in a cycle in which its counter
  is above zero or ``*_out_credit`` is high. The counter starts at 0 after
  reset, changes by the credit received less the flit sent, and never exceeds
  ``DEPTH``.
* The receiver writes every flit with valid high into its input buffer at the
  end of that cycle. It raises ``*_in_credit`` for one cycle in the cycle
  after each dequeue, so a credit comes back 3 cycles after the send at the
  earliest and can be used in that cycle. At most one credit is returned a
  cycle.
* A flit on an input link in cycle *t* is on an output link in cycle *t* + 2
  when nothing blocks it.

Start credits follow each reset. Cycle 0 is the first cycle in which the
partition's synchronized reset is released, two ``clk`` edges after
``rst_n`` rises. Let *v* be the first cycle in which its configuration stage
holds a valid word, the cycle after ``cfg_in_valid`` is high at its pin. The
receiver returns ``DEPTH`` start credits in consecutive cycles from cycle
max(16, *v* + 2). A start credit that falls in the cycle of a dequeue credit
waits one cycle. In the row every configuration word is valid within about
ten cycles of the release, so the start credits of the links begin at cycle
16.

A flit sent without a credit breaks the protocol, and the outcome is not
defined. The two ends of a link must be reset together, as ``rst_n`` does
across the mesh. The sender in the east region of the row (partition 7's east
inputs) is tied to flit 0, valid 0 and credit 0.

AXI4-Stream input
-----------------

Lane 0 (``tdata[63:0]``, ``tkeep[7:0]``) enters the mesh before lane 1
(``tdata[127:64]``, ``tkeep[15:8]``).

* ``s_axis_tready`` comes from a register. It is high when fewer than two
  beats will be held after the current cycle. It is gated with the
  synchronized reset, so it is low from the assertion of ``rst_n``, and it
  rises at the first edge after the release.
* A lane is used when its eight ``tkeep`` bits are all set. A lane with some
  but not all set is dropped, and STATUS.axis_keep_error reads 1 from the
  second cycle after the edge that accepts the beat. A beat with ``tkeep`` 0
  is accepted and dropped with no error.
* The bridge sends the tokens to partition 0's west input one a cycle, lane 0
  first, under credits. Its counter resets to 0. The first token is on the
  link in the second cycle after the edge that accepts its beat.
* With two-lane beats at full rate, ``s_axis_tready`` is high every other
  cycle.

AXI4-Stream output
------------------

The output bridge is a receiver of partition 0's west output with a buffer
of ``DEPTH`` entries. It returns ``DEPTH`` start credits one a cycle from
cycle ``CREDIT_START`` + 1 after the top's reset is released, one cycle after
the mesh inputs because its timer starts at the first edge after the release,
then one for each token it takes from the buffer.

* A host token written into the buffer at edge *t* is staged at edge
  *t* + 1 as lane 0 of a beat.
* The beat closes at edge *t* + 2, or later while the spare register is
  full. If the buffer then holds a token, at the earliest the one on the
  link in the cycle after the first, it goes into lane 1 and ``tkeep`` is
  0xFFFF. Otherwise the beat leaves alone with ``tkeep`` 0x00FF and
  ``tdata[127:64]`` 0.
* ``m_axis_tvalid`` rises 3 cycles after the first token was on the link,
  when the output register is free.
* ``m_axis_tlast`` is 1 when, in the cycle the beat closes, the buffer holds
  no other token and none is arriving.
* Under backpressure one more beat can form in the spare register.

A host token that enters from ``s_axis`` is routed west by partition 0 and
comes straight back out of ``m_axis``.

Register port
-------------

The register port runs on ``reg_clk`` with a four-phase handshake.
``reg_addr`` is a word address.

#. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable, and holds them until ``reg_ack`` rises.
#. The port raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high. For a write it reads 0.
#. The host lowers ``reg_req``.
#. The port lowers ``reg_ack`` at the first edge that samples ``reg_req`` low.
   A new request can be captured at the next edge.

The front end takes a request at a ``reg_clk`` edge that samples ``reg_req``
high, provided it has seen ``reg_req`` low at some edge during or since its
own reset. It captures ``reg_we``, ``reg_addr`` and ``reg_wdata[15:0]`` at that
edge.

* The ID register (address 0) is answered at once. ``reg_ack`` rises at the
  capturing edge, whether the core is in reset or not.
* For every other address the front end raises its request to the core at the
  next edge, once it sees the core out of reset and the core's acknowledge
  low. The core synchronizes the request in 2 ``clk`` edges, captures the
  command at the next and executes it at the one after. Plain registers
  answer at the execute edge, FREE one ``clk`` later and ALLOC three later
  (search, pick, commit). The answer returns through 2 ``reg_clk`` flops, and
  ``reg_ack`` and ``reg_rdata`` are loaded at the next edge.
* Measured with a 5 ns ``reg_clk`` and a 937 ps ``clk``, ``reg_ack`` rises at
  the 4th ``reg_clk`` edge after the capturing edge for reads and FREE, and at
  the 5th for ALLOC. A write to any other register takes as long as a read.
  Other phase relations can add one edge.
* A request that follows at once waits until the front end sees the core's
  acknowledge low, about 2 ``reg_clk`` cycles.
* ``reg_rdata`` keeps its value after ``reg_ack`` falls, and is 0 after a
  register port reset.
* If the host lowers ``reg_req`` before ``reg_ack`` rises, the access still
  completes inside the row, but no ``reg_ack`` is raised. ``reg_rdata`` then
  shows the abandoned access's answer, with ``reg_ack`` low, until the next
  access is answered. The next access is served normally, even one raised
  before the abandoned access's answer arrived.
* The core acknowledges a CLEAR write 272 ``clk`` cycles after it executes
  it, where a plain write is acknowledged at the execute edge. ``reg_ack``
  therefore rises about 255 ns (51 ``reg_clk`` cycles) later than for a plain
  write, when the stores of all eight partitions are clear.

Configuration and status chains
-------------------------------

The chains are registered at every stage. A partition uses the configuration
word held in its own stage, and outputs it with the column plus one. A stage
in reset holds a word whose valid bit is 0, and no field of such a word is
used, so its other fields have no specified value. The status outputs are the registered sum of the status inputs and the
partition's own counters (valid entries 0 to 1,024, NOROOM and CLASH counts
modulo 2^16).

``cfg_in_clear`` is high for one cycle per CLEAR write and passes east one
stage a cycle like the rest of the word. A partition whose own stage holds it
clears its store, holding its matching input queue meanwhile, with the cycles
given under Store clear in ``spec.rst``. Partition 7's ``cfg_out_clear`` is
left unconnected in the row, as are its other ``cfg_out`` ports.

Registers
=========

Addresses are 32-bit words. Reserved bits read 0 and ignore writes. Addresses
not listed read 0, ignore writes, and are acknowledged like core registers.
Writes to read-only registers, ALLOC included, are ignored, and reads of FREE
and CLEAR return 0. A write to ID clears ID.aborted if ``reg_wdata[4]`` is 1,
ignores the other bits, and returns 0.

=======  ==========  ==============  ===========  ==================================
address  name        access          clock        purpose
=======  ==========  ==============  ===========  ==================================
0x000    ID          R, W1C          ``reg_clk``  identification, core reset, aborted access
0x001    SPLIT       RW              ``clk``      split of the matching index
0x002    STATUS      R, W1C          ``clk``      error flags
0x003    LIMIT       RW              ``clk``      most live contexts in the row
0x004    CLASS_MASK  RW              ``clk``      permitted classes
0x005    QUOTA       RW              ``clk``      live contexts per class in the row
0x006    ALLOC       R, side effect  ``clk``      allocate a context
0x007    FREE        W               ``clk``      free a context
0x008    LIVE        R               ``clk``      live bitmap
0x009    ENTRIES     R               ``clk``      waiting operands in the row
0x00A    NOROOM      R               ``clk``      NOROOM events in the row
0x00B    CLASH       R               ``clk``      CLASH events in the row
0x00C    CLEAR       W               ``clk``      clear the matching stores of the row
=======  ==========  ==============  ===========  ==================================


==========  =====  ===============  ===============  =================================================================
register    bits   field            reset            meaning
==========  =====  ===============  ===============  =================================================================
ID          31:16  id               0x0C4E           constant
ID          15:8   version          see below        constant: 0x01, or 0x02 in the metal revision
ID          7:5    (zero)           0
ID          4      aborted          0                set when a request held through a register port reset is answered with all ones, write 1 to clear
ID          3:1    row              ``row_id``       the strap
ID          0      core_reset       1 in core reset  1 from the assertion of ``rst_n`` until 2 ``reg_clk`` edges after it rises
SPLIT       1:0    split            0                write refused unless the row has no live context and ENTRIES is 0
STATUS      0      split_refused    0                a SPLIT write was refused
STATUS      1      free_error       0                a FREE named another row or an ID not live
STATUS      2      axis_keep_error  0                an input lane had some but not all ``tkeep`` bits set
STATUS      3      alloc_failed     0                metal revision only (reads 0 in the others): the core refused an ALLOC
LIMIT       5:0    limit            32               an allocation fails when this many contexts are live
CLASS_MASK  7:0    mask             0xFF             bit *c* permits class *c*
QUOTA       15:0   quota            0xAAAA           bits [2c+1:2c] hold the quota of class *c* (reset 2 each)
ALLOC       31     fail                              set when no ID could be allocated
ALLOC       7:0    id                                {``row_id``, index}, now live, 0 on a failure
FREE        7:0    id                                ID to free
LIVE        31:0   live             0                bit *i* set while index *i* is live
ENTRIES     13:0   entries          0                valid entries over the row's eight stores
NOROOM      15:0   noroom           0                wrapping count over the row
CLASH       15:0   clash            0                wrapping count over the row
CLEAR       31:0   (ignored)                         a write clears the stores of every partition of the row
==========  =====  ===============  ===============  =================================================================


An ALLOC read returns {fail, 23 zero bits, ID}, so a failure reads
0x8000_0000. With the split *s*, the class of an ID is ``index[s-1:0]``.
Only classes 0 to 2^s - 1 exist, and the mask and quota bits of the other
classes have no effect. An allocation returns the lowest free index whose
class is permitted and below its quota, while the number of live contexts is
below LIMIT. A LIMIT above 32 acts as 32. The live count of each class is
2 bits. A lower LIMIT, mask or quota written while contexts are live frees
nothing. It makes later allocations fail, and a quota below the current count
closes its class, until frees bring the count down.

A SPLIT write is checked at the cycle in which the core executes it, against
the live count and against ENTRIES from partition 0's registered status
output. ENTRIES, NOROOM and CLASH come through the status chain and lag the
stores by up to nine cycles. NOROOM and CLASH are cleared only by a core
reset. After a CLEAR write ENTRIES reads 0 from the 18th ``clk`` edge after
the core executes it at the latest, well before the acknowledge.

Resets at the ports
===================

``clk`` must run during reset and be at least as fast as ``reg_clk``. Each
reset must be asserted across at least one rising edge of ``clk`` and one of
``reg_clk``. The tables give what each port does.

Core reset (``rst_n``) alone:

.. list-table::
   :header-rows: 1

   * - port
     - during the reset
     - after the release
   * - ``inj_ready``
     - 0 from the assertion of ``rst_n``
     - 0 until the partition's configuration word is valid, then high while the FIFO has room
   * - ``ej_valid``
     - 0 from the first ``clk`` edge of the reset
     - 0 until a word arrives, with ``seq`` starting at 0
   * - link ``*_out_valid``
     - 0 from the first ``clk`` edge of the reset
     - 0 until the neighbour returns credits, from its cycle 16
   * - link ``*_in_credit``
     - 0 from the first ``clk`` edge of the reset
     - start credits as given under Mesh links
   * - link ``*_in_valid``
     - flits are not written
     - accepted under credits
   * - link ``*_out_credit``
     - ignored, the counter stays 0
     - counted
   * - local output to the matching unit
     - no credits
     - start credits after the store clear, in cycles 257 to 262 (cycles as under Mesh links), so tokens for the local PEs wait in the router
   * - ``s_axis_tready``
     - 0 from the assertion of ``rst_n``
     - rises at the first edge after the release, and tokens wait in the bridge until partition 0 returns credits
   * - ``m_axis_tvalid``
     - 0 from the first ``clk`` edge of the reset
     - 0 until a host token arrives
   * - register port, ID
     - answered, bit 0 = 1
     - answered, bit 0 = 0 from the second ``reg_clk`` edge after ``rst_n`` rises
   * - register port, other addresses
     - held without ``reg_ack``
     - issued once the front end sees the core out of reset, and served once on the reset state of the core

An access that the front end had issued before the core reset but whose
acknowledge it had not yet seen is dropped and issued again, and the reset
core serves it (an ALLOC then returns index 0). An access whose acknowledge
the front end had already seen returns the answer from before the reset,
although the reset clears its effect. Such a ``reg_ack`` can rise up to two
``reg_clk`` edges after ``rst_n`` falls. Every host access gets exactly one
``reg_ack``.

Register port reset (``reg_rst_n``) alone:

.. list-table::
   :header-rows: 1

   * - port
     - during the reset
     - after the release
   * - ``reg_ack``
     - 0 from the first ``reg_clk`` edge of the reset, and the pending access gets no ``reg_ack``
     - normal, and a request raised in the first ``reg_clk`` cycle after the release is served if ``reg_req`` was low in a cycle of the reset. A request held high through the whole reset is aborted and gets ``reg_ack`` at once, as given below.
   * - ``reg_rdata``
     - 0 from the first ``reg_clk`` edge of the reset
     - normal, 0xFFFF_FFFF for a request held through the reset
   * - ID.aborted
     - 0
     - set by a request held through the reset
   * - core ports
     - unaffected
     - unaffected

The core drops its acknowledge through its own synchronizer and does not act
on the abandoned request again. If it had already captured the command, the
command completes (an ALLOC commits, a FREE frees), otherwise nothing
happens, so the access takes effect once or not at all. Core registers are
unaffected. A requester reset with ``reg_rst_n`` lowers its request, and its
first request after the release is served, even one raised in the first
``reg_clk`` cycle.

A request whose ``reg_req`` is high at every ``reg_clk`` edge at which the
front end is held in reset, from the first edge after ``reg_rst_n`` falls to
the second edge after it rises, is aborted. The front end answers it at the
third edge after ``reg_rst_n`` rises, the first after its synchronizer
releases, with ``reg_ack`` high and ``reg_rdata`` = 0xFFFF_FFFF. It does not
pass the request to the core, and it sets ID.aborted. ``reg_ack``
falls at the first edge that samples ``reg_req`` low, as for any access, and
the next request is served normally. An aborted ALLOC reads as a failure.
Whether the core had acted on the access before the reset is not known to the
host. At power-up the front end's record of a low ``reg_req`` has no defined
value, so a request held high from power-up through the first register port
reset is either aborted or served once, and gets exactly one ``reg_ack``
either way.

Software that resets the register port alone, or that sees an aborted access,
reads LIVE to recover a lost ALLOC and frees an orphaned ID with FREE before
it allocates again. It then writes ID with bit 4 set to clear ID.aborted.

Where requests meet
===================

Every case in which two requests can meet on one address or resource is
listed here with its outcome.

Matching store
--------------

* Two tokens for one set never meet in one cycle, because they leave the one
  input queue a cycle apart. When a lookup follows a lookup for the same bank
  pair, it waits one cycle and reads the store after the first one's write.
  Effects happen in queue order.
* Which of two tokens arriving at a matching unit from different router inputs
  enters its queue first is chosen by the round-robin arbiter of the local
  output. The order is free.
* For one context and instruction, a left operand then a right operand give
  one PAIR. Left, left gives a CLASH with both operands and leaves the set
  empty for that instruction. Left, left, right gives a CLASH, then stores the
  right operand, which stays until it pairs or a CLEAR removes it.
* A token that reaches the matching unit during a clear waits in the input
  queue, and in the router once the queue is full, and is matched against the
  cleared store afterwards, in its order.
* A third context in a set whose two ways are held by other tags gives
  NOROOM. It cannot happen while the quotas of every class add up to at most
  two over the mesh.

Eject ports
-----------

* At most one word is written into an eject FIFO a cycle, and a port presents
  at most one word a cycle. Words for one PE leave in the order their tokens
  left the input queue, with ``seq`` counting up by one.
* One PE with ``ej_ready`` held high receives one word a cycle when every
  token goes to it, as long as consecutive lookups use different bank pairs.
* A PE that holds ``ej_ready`` low fills its four entries. The next token for
  it then stops at the head of the input queue, with every token behind it,
  until the PE takes a word. No word is lost.

Matching pipeline order
-----------------------

* A bypass or out-of-range token behind a stalled lookup waits with it and
  leaves after it. No token overtakes another in the matching unit.

Router
------

* When several inputs want one output in a cycle, the round-robin arbiter of
  that output chooses, in the order local, north, south, east, west, with the
  local input first after reset. Priority moves to the port after the one
  served only when the granted flit is sent. The order within one input is
  kept.
* Among the four inject FIFOs of a partition, a round-robin stage takes the
  first non-empty FIFO in the cyclic order 0 to 3 after the last one served
  (FIFO 0 first after reset). Its pointer moves only when the local input
  dequeues, and it does not look at credits. A FIFO whose head waits for a
  credit therefore holds the FIFOs after it, but one that fills between the
  pointer and the waiting FIFO is taken first. For example, after reset FIFO
  1's head waits for a south link credit. FIFO 0 then takes a token for its
  own partition, and that token is delivered while FIFO 1 still waits.

Register port and allocator
---------------------------

* The port serves one access at a time, so an allocation and a free never meet.
  They take effect in the order of their handshakes. Two ALLOC reads allocate
  two IDs.
* A FREE of the ID that the last ALLOC returned is served like any other.
* A FREE does not check for operands of the context still waiting. A later
  context with the same ID could pair with them, so software frees a context
  only when none of its tokens waits in a store or is in flight. After a
  CLASH word the stores may hold an operand of a freed context, and software
  writes CLEAR before it reuses that context's class.
* A CLEAR write is served like any other access and is acknowledged only when
  every store of the row is clear. Software writes it only with the mesh idle
  (no token waiting in any queue or in flight) and with no live context that
  has an operand waiting in the row, because it removes every waiting operand.
  The outcome for a token in flight during the clear is the one given under
  Matching store. A CLEAR while an operand of a live context waits loses that
  operand, and its partner is later stored and waits for good.
* A SPLIT write while the row has a live context, or while ENTRIES is not 0,
  is refused and acknowledged. SPLIT keeps its value and STATUS.split_refused
  is set. An accepted write reaches the partitions over the configuration
  chain within nine cycles. A token in flight meanwhile may be indexed with
  either split, so software writes SPLIT only with the mesh idle.
* A register access during a core reset and during a register port reset is
  described under Resets at the ports.

Register map of each revision
-----------------------------

The register map above holds in all three revisions, with two differences
in the metal revision.

================  ==========  ===================  ============
revision          ID.version  STATUS.alloc_failed  RTL
================  ==========  ===================  ============
base              0x01        reads 0              as released
second floorplan  0x01        reads 0              as released
metal             0x02        bit 3 of STATUS      patched copy
================  ==========  ===================  ============

In the metal revision STATUS.alloc_failed is set at the edge at which the
core answers an ALLOC read with bit 31 set, and it stays set until a write
to STATUS with ``reg_wdata[3]`` = 1 or a core reset. The sources are these.

* An ALLOC that the allocator refuses sets it, whether the host sees the
  answer or not.
* A successful ALLOC, a write to STATUS with ``reg_wdata[3]`` = 0 and every
  other access leave it as it is.
* An ALLOC held through a register port reset before the front end has
  passed it to the core is answered by the front end alone (0xFFFF_FFFF)
  and does not set the bit. One that the front end had already passed to
  the core completes there and sets the bit if it is refused, although the
  host reads all ones. Which of the two happened is not known to the host,
  as for any access held through that reset.
* A register port reset does not clear it, because it lives in the ``clk``
  domain. A core reset clears it, as every STATUS bit. An ALLOC whose
  failure the front end had taken before a core reset still reads
  0x8000_0000 at the host, while the bit reads 0 after the reset.

Status flags
------------

* A write of 1 to a STATUS bit in the cycle in which a new keep error sets it
  leaves the bit set, so no error is lost. The other flags, alloc_failed of
  the metal revision included, come from register accesses, one at a time,
  and cannot meet a clear.
* ID.aborted is set and cleared by register accesses only, one at a time, so
  a set and a clear never meet.

AXI4-Stream
-----------

* Lane 0 before lane 1, beat after beat. A beat whose lanes are both unused is
  accepted and sends nothing. A beat with both lanes partly kept drops both
  and sets the flag once.
* Host tokens from several partitions reach the output in the order in which
  partition 0 sends them west. The order between sources is free, and the
  order from one source is kept.

Reset and start
---------------

* Credit counters are 0 after reset, and no flit moves before the first
  credit. Start credits begin no earlier than cycle 16 after the receiver's
  release, which is later than any sender's release, so none is lost. A start
  credit and a dequeue credit never share a cycle on the wire.
* A PE that raises ``inj_valid`` in the first cycle after reset sees
  ``inj_ready`` low. The token waits at the PE and is taken once the
  partition's configuration word is valid, so it is routed with the real row
  and column.
* The first register access after either reset is served as described under
  Resets at the ports.
