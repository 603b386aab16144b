==================================
Chinchilla-OPN ports and registers
==================================

A row is seen through its PE ports, its mesh links to the rows above and
below, an AXI4-Stream pair at its west end, a register port, and its clock,
reset and test pins. Every port of the core domain is timed on ``clk``, and
every output of the core comes from a register.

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
``nlink_out_credit``  in   8        north                 clk      55%, 55%
``slink_in_flit``     in   8 x 64   south                 clk      45%, 55%
``slink_in_valid``    in   8        south                 clk      45%, 55%
``slink_in_credit``   out  8        south                 clk      45%, 55%
``slink_out_flit``    out  8 x 64   south                 clk      45%, 55%
``slink_out_valid``   out  8        south                 clk      45%, 55%
``slink_out_credit``  in   8        south                 clk      55%, 55%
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


Ports of ``opn_part``
=====================

The partition's north and south pins are the row's pins, with the row's
budgets. Its east and west ports meet the neighbouring partition across a
channel, and each end gets 55% outside in both revisions. Lanes are as in the
row, with four PE ports per partition.

====================  ===  ======  ============  ======  =================================================
port                  dir  width   edge          clock   budget (base, revision)
====================  ===  ======  ============  ======  =================================================
``clk``               in   1       west, middle          core clock
``rst_n``             in   1       west          none    raw core reset, into the synchronizer and through
``rst_n_out``         out  1       east          none    ``rst_n`` passed through, at most 100 ps
``scan_en``           in   1       west          static  constant in each mode
``test_mode``         in   1       west          static  constant in each mode
``scan_en_out``       out  1       east          static  ``scan_en`` passed through
``test_mode_out``     out  1       east          static  ``test_mode`` passed through
``scan_east_in``      in   8       west          shift   55% of 10 ns
``scan_east_out``     out  8       east          shift   55% of 10 ns
``scan_west_in``      in   8       east          shift   55% of 10 ns
``scan_west_out``     out  8       west          shift   55% of 10 ns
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
``cfg_out_valid``     out  1       east          clk     55%
``cfg_out_row``       out  3       east          clk     55%
``cfg_out_col``       out  3       east          clk     55%, column + 1
``cfg_out_split``     out  2       east          clk     55%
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

* ``inj_ready`` is high when the inject FIFO has room, the partition is out of
  reset and its configuration word is valid.
* ``ej_valid`` is high while the eject FIFO of that PE holds a word.
* ``s_axis_tready`` is high when the input bridge has room for a whole beat.
* ``m_axis_tdata``, ``m_axis_tkeep`` and ``m_axis_tlast`` are stable while
  ``m_axis_tvalid`` waits for ``m_axis_tready``.

Mesh links
----------

A link carries one flit per cycle each way under credits.

* The sender drives ``*_out_flit`` and ``*_out_valid`` from its output
  register, for one cycle per flit.
* The receiver writes every flit with valid high into its input buffer at the
  end of that cycle, and pulses ``*_in_credit`` for one cycle for each flit it
  removes from the buffer. At most one credit is returned a cycle.
* The sender's counter starts at 0 after reset and never exceeds ``DEPTH``. A
  flit may be sent when the counter is above zero or ``*_out_credit`` is high
  in the same cycle.
* After reset the receiver returns ``DEPTH`` credits in consecutive cycles,
  starting 16 cycles after its own reset releases and once its configuration
  word is valid.

A flit sent without a credit breaks the protocol, and the outcome is not
defined. The sender in the east region of the row (partition 7's east inputs)
is tied to flit 0, valid 0 and credit 0.

AXI4-Stream
-----------

On the input, lane 0 (``tdata[63:0]``, ``tkeep[7:0]``) enters the mesh before
lane 1 (``tdata[127:64]``, ``tkeep[15:8]``). A lane is used when its eight
``tkeep`` bits are all set, skipped when they are all clear, and dropped when
some but not all are set, which sets STATUS.axis_keep_error. ``s_axis_tlast``
is ignored.

On the output, each beat carries one or two host tokens, the earlier in
lane 0. ``tkeep[7:0]`` is all set on every beat. ``tkeep[15:8]`` is all set
when lane 1 holds a token, and otherwise clear with zero data in lane 1. A
second token goes into lane 1 only if it reaches the bridge in the cycle after
the first. ``m_axis_tlast`` is 1 when no further host token waits in the
bridge as the beat is formed.

Register port
-------------

The register port runs on ``reg_clk`` with a four-phase handshake.

#. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable, and holds them until ``reg_ack`` rises.
#. The port raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high. For a write it reads 0.
#. The host lowers ``reg_req``.
#. The port lowers ``reg_ack``. The next request may then be raised.

``reg_addr`` is a word address. The latency is not fixed. The ID register is
answered in the ``reg_clk`` domain, and every other address crosses to the
core and back through two-stage synchronizers.

Configuration and status chains
-------------------------------

The chains are registered at every stage. A partition uses the configuration
word held in its own stage, and outputs it with the column plus one. The
status outputs are the registered sum of the status inputs and the
partition's own counters (valid entries 0 to 1,024, NOROOM and CLASH counts
modulo 2^16).

Registers
=========

Addresses are 32-bit words. Reserved bits read 0 and ignore writes. Addresses
not listed read 0, ignore writes, and are acknowledged like core registers.
Writes to read-only registers are ignored.

=======  ==========  ==============  ===========  ==================================
address  name        access          clock        purpose
=======  ==========  ==============  ===========  ==================================
0x000    ID          R               ``reg_clk``  identification and core reset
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
=======  ==========  ==============  ===========  ==================================


==========  =====  ===============  ===============  =================================================================
register    bits   field            reset            meaning
==========  =====  ===============  ===============  =================================================================
ID          31:16  id               0x0C4E           constant
ID          15:8   version          0x01             constant
ID          7:4    (zero)           0
ID          3:1    row              ``row_id``       the strap
ID          0      core_reset       1 in core reset  ``rst_n`` seen in the ``reg_clk`` domain
SPLIT       1:0    split            0                write refused unless the row has no live context and ENTRIES is 0
STATUS      0      split_refused    0                a SPLIT write was refused
STATUS      1      free_error       0                a FREE named another row or an ID not live
STATUS      2      axis_keep_error  0                an input lane had some but not all ``tkeep`` bits set
LIMIT       5:0    limit            32               an allocation fails when this many contexts are live
CLASS_MASK  7:0    mask             0xFF             bit *c* permits class *c*
QUOTA       15:0   quota            0xAAAA           bits [2c+1:2c] hold the quota of class *c* (reset 2 each)
ALLOC       31     fail                              set when no ID could be allocated, with bits [7:0] at 0
ALLOC       7:0    id                                {``row_id``, index}, now live
FREE        7:0    id                                ID to free
LIVE        31:0   live             0                bit *i* set while index *i* is live
ENTRIES     13:0   entries          0                valid entries over the row's eight stores
NOROOM      15:0   noroom           0                wrapping count over the row
CLASH       15:0   clash            0                wrapping count over the row
==========  =====  ===============  ===============  =================================================================


With the split *s*, the class of an ID is ``index[s-1:0]``. Only classes 0 to
2^s - 1 exist, and the mask and quota bits of the other classes have no
effect. An allocation returns the lowest free index whose class is permitted
and below its quota, while the number of live contexts is below LIMIT. A
LIMIT above 32 acts as 32. A lower LIMIT, mask or quota written while
contexts are live makes later allocations fail until enough are freed, and
frees nothing.

ENTRIES, NOROOM and CLASH come through the status chain and lag the stores by
up to nine cycles. The counts cannot be cleared except by a core reset.

Resets at the ports
===================

A reset is held for at least four cycles of its clock, with the clock running.
The tables give what each port does.

Core reset (``rst_n``) alone:

.. list-table::
   :header-rows: 1

   * - port
     - during the reset
     - after the release
   * - ``inj_ready``
     - 0
     - 0 until the partition's configuration word is valid (a few cycles), then high while the FIFO has room
   * - ``ej_valid``
     - 0
     - 0 until a word arrives, with ``seq`` starting at 0
   * - link ``*_out_valid``
     - 0
     - 0 until the neighbour returns credits, 16 or more cycles after its release
   * - link ``*_in_credit``
     - 0
     - ``DEPTH`` pulses in consecutive cycles, from 16 cycles after the release, once the configuration word is valid
   * - link ``*_in_valid``
     - flits are not written
     - accepted under credits
   * - link ``*_out_credit``
     - ignored, the counter stays 0
     - counted
   * - local output to the matching unit
     - no credits
     - credits only after the 256-cycle store clear, so tokens for the local PEs wait in the router
   * - ``s_axis_tready``
     - 0
     - high once the bridge has room for a beat, and tokens wait in the bridge until partition 0 returns credits
   * - ``m_axis_tvalid``
     - 0
     - 0 until a host token arrives
   * - register port, ID
     - answered, bit 0 = 1
     - answered, bit 0 = 0 once the release is seen in the ``reg_clk`` domain
   * - register port, other addresses
     - held without ``reg_ack``
     - the held access is served once, on the reset state of the core

Register port reset (``reg_rst_n``) alone:

.. list-table::
   :header-rows: 1

   * - port
     - during the reset
     - after the release
   * - ``reg_ack``
     - 0, a handshake in progress is abandoned
     - normal, and a request raised in the first ``reg_clk`` cycle after the release is served
   * - ``reg_rdata``
     - 0
     - normal
   * - core ports
     - unaffected
     - unaffected

The core drops its side of an abandoned handshake and does not act on it
again. The front end serves a request only once it has sampled ``reg_req`` low
during or after its reset. A requester reset with ``reg_rst_n`` lowers its
request, and its first request after the release is served, even one raised
in the first ``reg_clk`` cycle. A request held high through the whole reset is
not served, and no ``reg_ack`` follows, until ``reg_req`` falls and rises
again. An abandoned access may or may not have reached the core, so software
that resets the register port alone reads LIVE before it allocates or frees
again.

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
  right operand.
* A third context in a set whose two ways are held by other tags gives
  NOROOM. It cannot happen while the quotas of every class add up to at most
  two over the mesh.

Eject ports
-----------

* At most one word is written into an eject FIFO a cycle, and a port presents
  at most one word a cycle. Words for one PE leave in the order their tokens
  left the input queue, with ``seq`` counting up by one.
* One PE receives at most one word every two cycles, even with ``ej_ready``
  held high.
* A PE that holds ``ej_ready`` low fills its FIFO. The next token for it then
  stops at the head of the input queue, with every token behind it, until the
  PE takes a word.

Matching pipeline order
-----------------------

* A bypass or out-of-range token behind a stalled lookup waits with it and
  leaves after it. No token overtakes another in the matching unit.

Router
------

* When several inputs want one output in a cycle, the round-robin arbiter of
  that output chooses. The order between inputs is free, and the order within
  one input is kept.
* Among the four inject FIFOs of a partition, a round-robin stage chooses. A
  loser keeps its turn until it is granted with a credit.

Register port and allocator
---------------------------

* The port serves one access at a time, so an allocation and a free never meet.
  They take effect in the order of their handshakes. Two ALLOC reads allocate
  two IDs.
* A FREE of the ID that the last ALLOC returned is served like any other.
* A FREE does not check for operands of the context still waiting. A later
  context with the same ID could pair with them, so software frees a context
  only when its operands have left the stores.
* A SPLIT write while the row has a live context, or while ENTRIES is not 0,
  is refused and acknowledged. SPLIT keeps its value and STATUS.split_refused
  is set. An accepted write reaches the partitions over the configuration
  chain within nine cycles. A token in flight meanwhile may be indexed with
  either split, so software writes SPLIT only with the mesh idle.
* A register access during a core reset and during a register port reset is
  described under Resets at the ports.

Status flags
------------

* A write of 1 to a STATUS bit in the cycle in which a new keep error sets it
  leaves the bit set, so no error is lost. The other two flags come from
  register accesses and cannot meet a clear.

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
  credit. Credits start 16 cycles after the receiver's release, which is later
  than any sender's release, so none is lost.
* A PE that raises ``inj_valid`` in the first cycle after reset sees
  ``inj_ready`` low. The token waits at the PE and is taken once the
  partition's configuration word is valid, so it is routed with the real row
  and column.
* The first register access after either reset is served as described under
  Resets at the ports.
