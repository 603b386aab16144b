Partition outline sized for the routed area
===========================================

The floorplan sized the partition so that the scan netlist's cells and the
four macros filled 52% of the core. Everything added after the floorplan
(taps, port buffers, the clock tree, hold and repair buffers) came on top,
so the routed partition ended at 59.1% (cells, taps and macros over the
core, fill and decaps left out). The specification asks for 52% on the
finished block.

Cause and fix
-------------

We measured the growth of the cell area over the stages and now size the
outline for the routed cells. The setup of the partition holds the growth
as ``cell_growth``, the routed cells and taps over the scan netlist's cell
area. With the hold pads at the row-driven inputs (see
2026-12-20-row-input-hold.rst) it was 1.337 on the first build and is set
to 1.34. The height still follows from the strip's 12:1 aspect, so the
whole row grows with the partition::

    floorplan: cells 2632.0 um2, 3526.8 um2 routed, macros 2809.0 um2, partition area at 52% 12184.2 um2
    floorplan: height 95.403 um exact, 352 rows, outline 127.872 x 95.580 um
    floorplan: row 1146.096 x 95.580 um, aspect 11.99

The wider outline moved the south pins. One of them, over bank pair 1 and
beside an M5 strap, had no way out of its gcell, and global routing
overflowed on two gcell edges, at a layer adjustment of 0.10 and of 0.05.
Pins now keep 0.3 um from the straps instead of 0.2 um, and the layer
adjustment is 0.05. Global routing then ends with no gcell edge over its
tracks; two edges use part of the 5% reserve. A placement density of 0.40 in
place of 0.45 did not remove the overflow and was dropped.

Port buffers
------------

``stat_in_entries[13]`` lost its port buffer to a repair step, and the
ports under case analysis (``scan_en``, ``test_mode``) never got one,
because buffer_ports leaves them out. After buffer_ports and before the
last placement of the clock tree and routing stages, every bare input now
gets a buffer by insert_buffer, and every port net is kept from repair.
The placement log reads::

    port buffers: 2 inputs buffered, 0 outputs without a buffer of their own

SRAM clock pins
---------------

The SRAM clock pins are joined to the nearest leaf of the register tree
after the tree is built. In the larger outline the nearest leaf driver
stood 22 to 37 um from the pins (5 to 13 um before), and sign-off's clock
check failed on slew at TT::

    fail slew/func/TT: 82.388 ps (at most 60), u_match.u_eject.g_port[0].u_fifo.seq[3]$_SDFFE_PP0P_/CLK; 4 of 5285 pins over

Each SRAM clock pin now gets a BUFx4 of its own beside the pin, on that
leaf net.

Results
-------

===========================  ==================  ==================
                             before              after
===========================  ==================  ==================
outline                      117.936 x 88.830    127.872 x 95.580
row                          1066.6 x 88.8 um    1146.1 x 95.6 um
utilization, floorplan       52.8%               45.3%
utilization, placement       55%                 47%
utilization, routed          59.1%               51.9%
global route overflow        0                   0
detailed route violations    0                   0
sign-off port_buffers        71, then 1 bare     pass
sign-off slew (scan_en)      36 pins over        pass
sign-off slack               pass                pass
sign-off clocks              pass                see the report
===========================  ==================  ==================

The utilization counts cells, taps and macros from each stage's DEF, fill
and decaps left out, as sign-off counts it. The partition's own floorplan
check at placement reads 47.0% against 52% +-5. The sign-off figures come
from ``--only slack,electrical,clocks`` runs.

Open: the routed figure is 0.1 point under the target.
