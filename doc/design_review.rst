=============
Design review
=============

The plan was reviewed before any design work, against the statement of work
alone. Each finding below was shown with a concrete case that fails. The
plan was fixed before the specification was written, and the specification
carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With split 0, rows 0 and 1 each allocate with quota 1 and both return ID 0. Context A's left operand waits, and context B's right operand for the same instruction pairs with it and leaves as a valid pair.
     - high
     - IDs issued by row *r* have ``ctx[7:5]`` = *r*. A row has 32 IDs, at least four per class.
     - testbench run ``rows``: under every split, contexts with equal class from this row and another (entering through a mesh link) at the same instruction never pair, and every allocation returns an ID with the row's field
   * - R2
     - An extract-and-wait token in M0 with a bypass token behind it that goes straight to M2: both reach M2 in one cycle and one is lost in the one-port eject FIFO, or the bypass overtakes.
     - high
     - Every token passes M0, M1 and M2 in order. Bypass and out-of-range tokens only skip the bank access.
     - testbench run ``latency``: hits and bypasses to one PE back to back in every order, with ``ej_ready`` high, random and held low, and the same-pair stall. Model ``model/match_pipe.m``: at most one word enters M2 a cycle and words keep queue order
   * - R3
     - Link inputs registered at the pin while the credit is used combinationally: a registered credit makes the round trip four or five cycles, so depth 3 carries 60 to 75% of the link. Unregistered and routed to a central router, the credit path misses the revision's 55% (394 ps) by about 80 ps.
     - high
     - Input buffers and credit registers stand against their own edge, and the link writes the buffer directly. The credit input alone is unregistered and qualifies a precomputed grant last. It is constrained at 55% from the base revision on.
     - testbench runs ``workload`` (``link_rate_pct`` 100 at ``DEPTH`` = 6) and ``credits``, in which the testbench as receiver returns only 3 credits and then ``DEPTH``, and checks full rate in both. Model ``model/credit_link.m`` checks full rate at depth 3 and its loss with a registered credit or depth 2. Placed and routed timing of the credit paths at 55%
   * - R4
     - The reset release from one synchronizer in the west region to a register in partition 7 is a one-cycle path of about 1,050 um: about 855 ps in SLVT alone against 845 ps available, about 1,210 ps in RVT.
     - high
     - The raw ``rst_n`` passes through the partitions, and every partition and the top have their own synchronizer. Release may differ by a cycle between partitions.
     - placed recovery and removal timing at both levels, and testbench run ``core_reset``: the core reset alone in mid-traffic
   * - R5
     - In the first cycle after reset a PE of partition 7 injects a token for column 7. The partition still holds the reset column of the configuration chain, routes it east, the east output never gets a credit, and the inject queue blocks for good.
     - high
     - The configuration word has a valid bit. A partition keeps ``inj_ready`` low and returns no credits until its stage holds a valid word.
     - testbench run ``core_reset``: a token waits at every inject port, for every column, as the core reset ends
   * - R6
     - The core reset alone while the register port runs: the core's toggle copies reset to 0, the front end's stays 1, and the core repeats the last request, so an allocation or a free acts twice. With the other parity a pending request is dropped.
     - high
     - Four-phase level handshake. Either reset clears both ends through synchronizers in their own domains, and the core acts only after it has seen the request low since its reset.
     - testbench runs ``core_reset`` and ``reg_reset``: each reset alone with an access pending at several steps of the handshake, and an access in the first ``reg_clk`` cycle after each reset. Model ``model/reg_handshake.m``
   * - R7
     - The split changes from 1 to 2 while a left operand waits. Its right operand indexes another set, is stored, and both wait until reset. A change the other way merges classes and gives NOROOM.
     - medium
     - A SPLIT write is accepted only with no live context and every store empty (valid-entry count on the status chain). Otherwise it is refused with an error bit.
     - testbench run ``split``: a SPLIT write with an operand waiting, and with a live context, is refused and flagged
   * - R8
     - One host token ends a program. The bridge waits for a second token to fill the beat, and ``m_axis_tvalid`` never rises.
     - medium
     - A beat leaves with the high lane's ``tkeep`` clear when no second token arrives in the cycle after the first.
     - testbench run ``errors``: a single host token, odd numbers of them, and a burst held back by ``m_axis_tready``
   * - R9
     - Partition 7's east edge is the die edge, so its east inputs cannot be tied and its scan segments cannot be turned.
     - medium
     - An east region of the top, about 10 um wide, holds the ties and the scan turn.
     - floorplan check script (east region width and the scan chains through the turn), and the structure check of sign-off
   * - R10
     - A one-sided clock spine through the channels to partition 7 is about 476 ps at SS and 311 ps at FF. Padding the near partitions with cells leaves about 54 ps of corner mismatch, and with the spread of port registers and the derates the skew reaches about 100 ps.
     - medium
     - Symmetric top tree: a trunk to the middle channel, then balanced binary branches with equal buffers and wire, clock wires estimated on M6 and M7.
     - our own skew script on flat timing of the row at SS and FF, not yet run


The review also recomputed these and found them to close: the partition area
(51.8% at the estimate), the top area (44% of 40 x 92 um), the pins of every
edge (under a third of the tracks), the cycle of SRAM read, compare and write
(619 ps available against about 380 ps of logic, if hold buffers stay off the
read data merge), link outputs at 55%, inject inputs at 48%, the register port
at 35%, and the revision's AXI4-Stream pins on the top's own north edge. It
did not work through the IR plan.

A second review of the plan, against the statement of work and the plan
alone, worked four cases through it after the first full pass. All four
held. Case 2 was a gap in the specification; the others were faults of the
frozen RTL and were fixed there.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - Left operands for PE 0 are stored under alternating ``instr[0]``, then their right operands arrive back to back with ``ej_ready`` high. With two-entry eject FIFOs reserved from the dequeue onward, a word holds its entry for four cycles, so the unit takes one token every two cycles. A rate run that rotates ``dst_pe`` reads 100%.
     - high
     - Eject FIFOs of four entries, and the dequeue rule counts against four. One PE then takes one word a cycle.
     - testbench run ``workload``: the one-PE rate, and ``match_rate_pct`` reports the lower of the rotating and the one-PE rate; run ``latency``: ``ej_ready`` held low with a full FIFO while more pairs arrive, and the per-PE room count. Model ``model/match_pipe.m``
   * - R12
     - A PE that finishes injecting before it takes the next word runs a 32-leaf fan-out of bypass tokens to itself. The path back to it holds at most 16 words at depth 4, the tree needs 32, and the PE waits for ``inj_ready`` while the mesh waits for ``ej_ready``.
     - high
     - The interface requires a PE to take eject words whatever ``inj_ready`` is, and to hold the tokens it has produced. The specification derives the storage the mesh provides and leaves the rest to the program.
     - testbench run ``fanout``: a PE model that turns each bypass word into two tokens for itself completes the tree with ``ej_ready`` independent of ``inj_ready``
   * - R13
     - ``reg_rst_n`` pulses while a master holds ``reg_req`` high for an allocation. Forwarding the request again after the reset allocates a second ID, and waiting for ``reg_req`` to fall hangs the four-phase master.
     - high
     - A request held high through a whole front-end reset is answered with all ones, never forwarded, and flagged in ID bit 4. ``LIVE`` is readable, so an orphaned ID can be freed.
     - testbench run ``reg_reset``: the held request before and after the core acts, and a request in the first cycle after the reset. Model ``model/reg_handshake.m``
   * - R14
     - Left, left, right for one context leaves the right operand stored after the side clash. The context is freed, its ID is issued again, and the new context's left operand pairs with the old right operand.
     - medium
     - A context may be freed only with none of its tokens waiting or in flight. Register ``CLEAR`` (0x00C) repeats the 256-cycle store clear in every partition, for use with the mesh idle.
     - testbench run ``clear``: the clash, a free, ``CLEAR``, and the same ID used again; a token that arrives during the clear waits and pairs afterwards

Release 1.1
-----------

The plan for spare cells and a metal-only change of the register port was
reviewed by reading it against the statement of work, the plan and the
sign-off command's help, with nothing run. Five faults held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - Spare flops with every input tied sit on no chain and no clock. The scan stitch and the scan shift check then fail, and a change that joins one to a clock leaf alters the frozen tree.
     - high
     - Spare flops are ordinary scan flops on their region's clock (``clk``, or ``reg_clk`` near the register port), stitched with the other flops of that clock before the tree is built. A metal change rewires only their D and Q.
     - ``make own-checks`` and ``own-checks-metal``: scan shift through every chain of both levels with the spares in; the metal revision's ``frozen`` check keeps ``clock_tree``
   * - R16
     - An ALLOC held through a register port reset is answered with all ones by the front end while the allocator may have served it, so a bit defined by the returned word cannot be seen in the core's domain, and no crossing can be added in metal.
     - medium
     - ``alloc_failed`` is set when the allocator refuses an ALLOC that the core executes. An answer of the front end alone does not set it, and a register port reset does not clear it.
     - testbench runs ``errors`` and ``reg_reset`` of the metal revision: refused, successful and aborted ALLOCs, writes of 1 and of 0, each reset alone
   * - R17
     - A limits file of the project listed ahead of the locked one binds first and could loosen a locked budget unseen, and a file not named ``*.limits.toml`` would merge after the locked one and bind nothing.
     - medium
     - The revision's budgets are locked limits (``signoff/opn_row_eco.limits.toml``), listed first by both revisions' configurations, which state no port budget of their own.
     - the sdc check of ``signoff/opn_row_eco.toml`` fails on a copy of the revision's SDC with the link inputs at 50% and passes on the SDC itself
   * - R18
     - The project's revision check repeats the command's frozen items (outline, pins, pin order) and its disturbance goal, and reports a second cell count.
     - medium
     - ``scripts/check_revision.py`` keeps only the moved AXI4-Stream pins' places and the partitions' places; the documents quote the command's figures.
     - ``make own-checks-bad``: a revision DEF with one AXI4-Stream pin moved to x = 80 um fails
   * - R19
     - The patched RTL and testbench of the metal revision run only in ``make signoff``, so a broken patch lands unseen.
     - medium
     - CI runs lock, design, bench, coverage and mutants on the patched copy, and its early check.
     - ``make check`` (CI), targets ``check-function-metal`` and ``check-early-metal``

Review of a plan for port-buffer rows
-------------------------------------

A plan to give each of the 7,360 north and south ports a top-level buffer,
in cell rows along the strip's long edges, was reviewed by reading it against
the statement of work, the plan and the release 1.1 project, with nothing
run. Four faults held, and the plan was dropped. The partitions keep spanning
the strip's height.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - The rows make the strip 100.71 um tall (120,296 um2), over the 118,700 um2 of the limits, and the partitions no longer span the strip's height, which the statement of work fixes.
     - high
     - Plan dropped. The north and south port items stay open as faults of the sign-off command.
     - the row's floorplan checks, unchanged from release 1.1
   * - R21
     - The row's port_buffers item counted 7,410 bare ports, but only 7,360 lie on partition pins. About 50 west-edge ports (resets, scan and test controls, the register port and two AXI4-Stream control bits) drove logic with no buffer, so the pending reason was untrue for them.
     - high
     - Closed in release 1.3. Every switching west-edge port gets a top-level buffer in the row's placement, kept through the clock tree and routing; the port_buffers item lists the 7,360 north and south ports alone in all three revisions. Release 1.2's list held 51 west inputs, one more than its reason counted.
     - runs/2026-12-21-west-port-buffers.rst, runs/2026-12-21-top-clock-tree.rst
   * - R22
     - A band buffer adds about 33 ps at SS to every row input, and the partition's hold pads come off only in whole cells, so the second floorplan's +0.4 ps on the north link flits would read about -33 ps. The ECO's 3% cannot resize a bus.
     - high
     - Not taken. The window between setup and hold on the row's inputs is worked on by the hold-fix recovery instead.
     - the second floorplan's sign-off (runs/2026-12-21-hold-recovery.rst)
   * - R23
     - The row's core margin of one row at each edge removes the outermost band row, which leaves one north row for 396 buffers a partition.
     - medium
     - Not taken with the plan.
     - none

Review of the plan for release 1.3
-----------------------------------

The plan for release 1.3 moved the partition's clock pin to its centre and
built the top's tree balanced by construction, with the outline sized again
for 52%. It was reviewed by reading it against the statement of work, the
plan and the release 1.2 project, with nothing run. Four faults held, and
the plan was fixed before the work.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R24
     - The top's registers were to tap the trunk, so their delay line would stand in for most of the tree as well as a partition's, and would slow from FF to SS unlike the tree. The reference of every row port budget would come about 35 to 40 ps early at FF.
     - high
     - The registers tap the tree at the leaf level, through a repeater and a tap on node 1's west cell, with a balance cell and a dummy tap of the same cells at the mirror places, and the delay line stands in for a partition's tree alone, set at SS and FF together.
     - ``make check-tree``: the top registers' mean arrival within 5 ps of the partitions' registers' at SS and FF (runs/2026-12-21-top-clock-tree.rst)
   * - R25
     - With the tie-high nets and port buffers in the base, the metal revision's plan would create tie nets that exist already and tap reg_we ahead of its new port buffer.
     - high
     - The plan taps the existing spare_N_high nets, reads a tapped port behind its buffer, prefers tapped nets that do not reach above M5, and the metal goal counts added cells against zero.
     - open in release 1.3: the plan's changes held on the build that tried them (frozen 17 of 17, no cell added), but the release's base routes the buffered reg_we net over M5 and the plan stops
   * - R26
     - The stability target covered only the partition clock pins, while the top's register tree moved 5.6 ps when the port buffers were added in release 1.2.
     - medium
     - The top registers' mean arrival joins the 2 ps stability target. The tap, the delay line and the first two levels of the register tree are fixed and routed first, and the port buffers are placed before the tree is built.
     - two row builds from one partition, without and with the port buffers: partition pins moved at most 0.1 ps and the top registers 1.0 ps (runs/2026-12-21-top-clock-tree.rst)
   * - R27
     - The trunk from the west pin to channel 3 ran at the pins' height beside the west half's branches, and nothing ran beside the east half's, which would add up to about 8 ps at SS to partitions 0 to 3.
     - medium
     - The trunk runs one M6 strap pitch above the branches, with a pair of M6 straps between them.
     - ``make check-tree`` on extracted wires: partition pins within 1.9 ps at SS and 1.4 ps at FF

