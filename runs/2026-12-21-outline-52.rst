Partition outline at 52% again
==============================

Release 1.2 left the routed partition at 49.1% of its core, below the
specification's band of 50 to 54%. The floorplan sizes the outline for the
routed cell area, which it takes as the scan netlist's cells times
``cell_growth``, and that factor was still 1.34, measured when a quarter of
the routed cells were hold buffers. The hold recovery of release 1.2 took
264 um2 out of the partition.

We measured the growth on the release 1.2 partition, rebuilt from its
commit: 3,692.2 um2 of routed cells and taps over 3,055.9 um2 of scan-netlist
cells, 1.21 (1.19 without the taps). With ``cell_growth`` at 1.21 the height
equation gives a smaller outline, and nothing else in the floorplan changed:
the same west region (40.176 um), channels and east region (10.368 um), pin
rules and strap pitches. Floorplan log::

    floorplan: cells 3055.9 um2, 3697.6 um2 routed, macros 2809.0 um2, partition area at 52% 12512.6 um2
    floorplan: height 96.607 um exact, 356 rows, outline 129.600 x 96.660 um
    floorplan: row 1159.920 x 96.660 um, aspect 12.00

The same commits moved the partition's clock pin to its centre and set the
input hold margins anew (runs/2026-12-21-top-clock-tree.rst), so the routed
figures below are those of the partition that release 1.3 signs off.

Pins and congestion
-------------------

The north and south edges keep their 396 and 524 pins on 3% less width.
Global route was read at placement and at the route stage before the first
detailed route of the new outline.

===========================================  ===================================  ===================================
figure                                       release 1.2 (133.92 x 99.36 um)      release 1.3 (129.60 x 96.66 um)
===========================================  ===================================  ===================================
north pins, mean pitch                       0.331 um                             0.320 um
north, closest pins on one layer             M5 0.048 um, M3 0.468 um             M5 0.096 um, M3 0.468 um
south pins, mean pitch                       0.250 um                             0.242 um
south, closest pins on one layer             M5 0.048 um, M3 0.324 um             M5 0.048 um, M3 0.288 um
placement, gcell edges over capacity         15, by 16 tracks, all with free ones  33, by 33 tracks, all with free ones
placement, tightest area                     102% at (44.5, 39.9), 0.1% over      108% at (103.7, 33.1), 1.0% over
route stage, overflow                        none                                 1 track on one gcell edge
route stage, tightest area                   113% at (42.2, 43.3), 1.5% over      116% at (84.4, 44.5), 3.2% over
===========================================  ===================================  ===================================

The tightest areas lie above the bank pairs' north edges and, at
placement, in bank pair 1's pin channel, as before. The detailed router
ended with no violation. The figures are those of the release checkout.

The first build of the new outline showed two router markers between the
clock pin and the obstructions of its M5 opening, 0.012 um apart. The
router holds an obstruction to the spacing of a wide M5 shape (0.072 um),
so the opening's boxes now stand that far from the pin, and the report is
empty.

Results
-------

======================================  ==================  ==================
figure                                  release 1.2         release 1.3
======================================  ==================  ==================
partition die                           13,306 um2          12,527 um2
partition core                          13,234 um2          12,457 um2
routed utilization (make check-outline)  49.1%               51.7%
growth on the routed partition          1.21                1.19
hold-fix cells (make check-hold-cells)  3,123               2,584
row die                                 118,684 um2         112,118 um2
row aspect                              12.02:1             12.00:1
======================================  ==================  ==================

The die areas lie under the limits' ceilings of 13,000 and 116,400 um2. The
growth on the new outline, 1.19, is 1.7% below the measured 1.21, which
moves utilization by 0.8 points, well inside the band, so the factor was
not set again. Sign-off figures of this partition are in the README and in
runs/excerpts/opn_part-signoff-7.txt.

Not checked
-----------

The partition's DRC covers the sign-off run's draw only until the further
draws of ``make drc-draws`` have run on this layout.
