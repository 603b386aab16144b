Runs
====

One row for each run that decided something. Setup and hold slack are at
SS and FF with 5% OCV; "sign-off" marks figures from the sign-off command,
the others come from the flow's own timing. Area is standard-cell area over
the core, with the utilization that sign-off counts (cells, taps and macros).

``signoff.csv`` is written by the sign-off command's ``--record`` option,
and the pictures ``opn_part.png`` and ``opn_row.png`` by ``make
opn_part_image opn_row_image`` and ``opn_row_eco_west.png`` (the revision's
west end with the moved pins) by ``make eco-row-image``, and
``opn_row_metal_west.png`` (the metal revision's west region: cells in
grey, spare groups in blue, the spares that the change uses in orange and
its wires in red) by ``make metal-row-image``. The files under
``excerpts/`` are lines cut from the sign-off command's output.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - synthesis, depth 3 to 6
     - both
     - netlist
     - about 0 (estimate, ideal clocks)
     - 0
     - not timed
     - n/a
     - n/a
     - partition 1,528 to 2,255 um2
     - 2026-12-19-depth.rst
   * - placement, depth 4, 102.8 x 92.1 um
     - opn_part
     - global placement
     - +42.2
     - 0
     - -3.2 (ideal clocks)
     - 11% of gcells
     - not routed
     - 53.8%
     - 2026-12-19-outline.rst
   * - placement, depth 4
     - opn_row
     - global placement
     - +32.6 (placement-stage partition views)
     - 0
     - not timed
     - 0
     - not routed
     - 3,336 cells of its own
     - 2026-12-19-outline.rst
   * - depth 6, derived outline 117.9 x 88.8 um
     - opn_part
     - routed, GDS, views, whole sign-off run
     - +32.9 (sign-off)
     - 0
     - +6.8 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 3,204 um2, 58.3%
     - 2026-12-19-clock.rst, excerpts/opn_part-signoff-1.txt
   * - depth 6 on the routed partition views
     - opn_row
     - routed, GDS, views
     - -487.5 (row_id constraint); flat clk -2.4
     - -1,847
     - -93.3 (flat -65.6)
     - 0
     - 0 (router)
     - 84,902 um2 with partitions, 90%
     - 2026-12-19-clock.rst
   * - outline sized for the routed area, -50 ps input hold margin, hold pads
     - opn_part
     - routed, GDS, views, whole sign-off run: SIGNOFF PASS
     - +2.1 (sign-off)
     - 0
     - +6.3 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 3,444 um2, 51.9%
     - 2026-12-20-partition-size.rst, 2026-12-20-row-input-hold.rst, excerpts/opn_part-signoff-2.txt
   * - input hold margins from -35 to -80 ps
     - opn_part
     - clock tree (trials)
     - -3.0 to -62.7
     - down to -10,404
     - +6.7 to -62.0
     - n/a
     - n/a
     - 6,089 to 6,327 um2
     - 2026-12-20-row-input-hold.rst
   * - row_id bound, gate clock line, 45% link data inputs
     - opn_row
     - routed, GDS, views, sign-off without drc and function groups
     - -29.0 (sign-off)
     - -1,046 (flow)
     - -26.5 (sign-off)
     - 0
     - 0 (router)
     - 886 um2 of its own in 109,544 um2
     - 2026-12-20-row-constraints.rst, excerpts/opn_row-signoff-2.txt
   * - flat timing of the same build
     - opn_row with partitions
     - routed
     - -66.1 at SS, +131.2 at FF
     - -62,584 at SS
     - +34.0 at SS, +8.2 at FF
     - n/a
     - n/a
     - n/a
     - 2026-12-20-row-input-hold.rst
   * - RVT BUFx12 tree with shared channel buffers, then SLVT BUFx16f with one leaf a partition (previous partition views)
     - opn_row
     - clock tree (trials)
     - -113.0 to -35.2
     - -42,237 to -587
     - -37.1 to -50.4
     - n/a
     - n/a
     - n/a
     - 2026-12-20-row-clock-tree.rst
   * - second review RTL (commit 88e46bc), SLVT tree, LVT hold buffers, input hold margins 50 to 70 ps
     - opn_part
     - routed, GDS, views
     - -6.7 then +20.5 (flow)
     - 0
     - +2.6 then +6.3 (flow)
     - 0
     - 0 (router)
     - 3,949 um2, 51.5%
     - 2026-12-20-row-clock-tree.rst
   * - delay line of the top's registers, two to seven SLVT cells
     - opn_row
     - routed
     - +10.4 to +54.1 (flow)
     - 0
     - -27.6 to +7.9 (flow)
     - 0
     - 0 (router)
     - n/a
     - 2026-12-20-row-clock-tree.rst
   * - flat timing, SRAM clocks one level up
     - opn_row with partitions
     - routed
     - +25.6, then +13.2 at SS
     - 0
     - +33.7, then +32.2 at SS
     - n/a
     - n/a
     - skew 106.2, then 68.8 ps at SS
     - 2026-12-20-row-clock-tree.rst
   * - clean checkout, make -k signoff (commit 40ce965's flow)
     - opn_part
     - routed, GDS, views, whole sign-off run: SIGNOFF PASS
     - +20.9 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 3,949 um2, 51.5%
     - 2026-12-20-release.rst, excerpts/opn_part-signoff-3.txt
   * - clean checkout, make -k signoff (commit 40ce965's flow)
     - opn_row
     - routed, GDS, views, whole sign-off run: OPEN on parasitics and port buffers (tool rows)
     - +26.4 (sign-off); flat +13.2 at SS
     - 0
     - +3.9 (sign-off, FF); flat +7.9 at FF
     - 0
     - 0 (sign-off, 240 of 1,200 windows)
     - 846 um2 of its own in 118,684 um2
     - 2026-12-20-release.rst, excerpts/opn_row-signoff-3.txt
   * - flat timing with the revision's budgets
     - opn_row with partitions
     - routed
     - -27.8 at SS
     - -35,151 at SS
     - +32.2 at SS
     - n/a
     - n/a
     - n/a
     - 2026-12-20-release.rst
   * - row inputs: setup allowance and hold margins from flat FF (trial)
     - opn_part and opn_row
     - routed, views
     - +22.2 flat, +24.0 on views, revision budgets at SS
     - 0
     - +1.1 flat, -10.6 on views at FF
     - 0
     - 0 (router)
     - n/a
     - 2026-12-20-row-revision-budgets.rst
   * - row inputs: hold margin per interface from the views at FF, three settings and one more delay-line cell
     - opn_part and opn_row
     - routed, views
     - +5.7 to +23.2 on views, -0.3 with the extra cell
     - 0
     - -2.5 to +12.1 on views at FF
     - 0
     - 0 (router)
     - n/a
     - 2026-12-20-row-revision-budgets.rst
   * - commit fdbc673, whole sign-off run
     - opn_part
     - routed, GDS, views, whole sign-off run: SIGNOFF PASS
     - +14.5 (sign-off)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 3,837 um2, 50.7%
     - 2026-12-20-row-revision-budgets.rst, excerpts/opn_part-signoff-4.txt
   * - commit fdbc673, whole sign-off run
     - opn_row
     - routed, GDS, views, whole sign-off run: OPEN on parasitics and port buffers (tool rows)
     - +6.0 (sign-off); flat +13.0 at SS, +14.6 on the revision's budgets
     - 0
     - +3.0 (sign-off, FF); flat +6.4 at FF
     - 0
     - 0 (sign-off, 240 of 1,200 windows)
     - 5,203 cells of its own in 118,684 um2
     - 2026-12-20-row-revision-budgets.rst, excerpts/opn_row-signoff-4.txt
   * - ECO revision on the base of commit fdbc673, whole sign-off run
     - opn_row
     - ECO stage, routed, GDS, views, whole sign-off run: OPEN on parasitics and port buffers (tool rows)
     - +5.2 (sign-off); +2.7 (flow)
     - 0
     - +3.3 (FF) (sign-off); +8.7 (flow)
     - 0
     - 0 (sign-off, 240 of 1,200 windows)
     - 114 of 5,203 top cells changed (2.19%)
     - 2026-12-20-eco-revision.rst, excerpts/opn_row_eco-signoff-1.txt
   * - DRC, seeds 2 and 3
     - opn_row
     - sign-off DRC only, 240 other windows each
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in both
     - n/a
     - 2026-12-20-row-revision-budgets.rst
   * - release 1.1: spare groups on an even grid (29)
     - opn_part
     - routed
     - +0.5 (flow); -0.8 in flat timing of the partition, status chain
     - 0
     - +6.0 (flow, FF)
     - 0
     - 0 (router)
     - n/a
     - 2026-12-20-spare-cells.rst
   * - release 1.1: 26 groups kept off the chain band and the link pins, whole sign-off run
     - opn_part
     - routed, GDS, views, whole sign-off run: SIGNOFF PASS
     - +13.9 (sign-off)
     - 0
     - +7.6 (sign-off, FF)
     - 0
     - 0 (sign-off, 36 of 140 windows)
     - 3,893 um2, 51.1%, 24,542 cells (260 spare)
     - 2026-12-20-spare-cells.rst, excerpts/opn_part-signoff-5.txt
   * - release 1.1: row on that partition, release 1.0 delay line
     - opn_row
     - routed, views, whole sign-off run: FAIL on hold
     - +33.6 (sign-off)
     - 0
     - -6.7 (sign-off, FF, inj_data into partition 1, 87 endpoints)
     - 0
     - 0 (sign-off)
     - n/a
     - 2026-12-20-spare-cells.rst
   * - release 1.1: partition hold margins 2 to 10 ps higher (trial)
     - opn_part
     - routed
     - -9.3 (flow, credit inputs), TNS -82.8
     - -82.8
     - -1.2 (flow, FF)
     - 0
     - 0 (router)
     - n/a
     - 2026-12-20-spare-cells.rst
   * - release 1.1: one more delay-line cell at the top, whole sign-off run
     - opn_row
     - routed, GDS, views, whole sign-off run: OPEN on parasitics and port buffers (tool rows)
     - +19.8 (sign-off); flat +34.0 at SS, +16.0 on the revision's budgets
     - 0
     - +7.9 (sign-off, FF); flat +9.0 at FF
     - 0
     - 0 (sign-off, 240 of 1,200 windows)
     - 5,278 cells of its own (120 spare) in 118,684 um2
     - 2026-12-20-spare-cells.rst, excerpts/opn_row-signoff-5.txt
   * - release 1.1: second floorplan's revision, whole sign-off run
     - opn_row
     - ECO stage, routed, GDS, views, whole sign-off run: OPEN on parasitics and port buffers (tool rows)
     - +0.4 (sign-off); flat +15.0
     - 0
     - +8.3 (sign-off, FF); flat +9.0
     - 0
     - 0 (sign-off, 240 of 1,200 windows)
     - 1 added, 94 resized of 5,278 top cells (1.80%, sign-off goal)
     - excerpts/opn_row_eco-signoff-2.txt
   * - release 1.1: metal stage, three routings
     - opn_row
     - metal stage: 24 shorts with M2 to M5 only; clean but 138 other nets rerouted on M2 to M7; clean on the 40 changed nets with other wires held
     - n/a
     - n/a
     - n/a
     - 0
     - 24, 0, 0 (router)
     - 12 spare gates and 1 spare flop
     - 2026-12-20-metal-revision.rst
   * - release 1.1: metal revision, whole sign-off run
     - opn_row
     - metal stage, routed, GDS, views, whole sign-off run: OPEN on parasitics and port buffers (tool rows)
     - +0.3 (sign-off); flat +15.1
     - 0
     - +8.3 (sign-off, FF); flat +9.0
     - 0
     - 0 (sign-off, 240 of 1,200 windows)
     - no cell changed; masks M1 to M5, V1 to V4
     - 2026-12-20-metal-revision.rst, excerpts/opn_row_metal-signoff-1.txt
   * - release 1.1: further DRC draws (14 seeds from 2 to 16 at the partition, 2 to 5 at the row)
     - both
     - sign-off DRC only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in every draw; 114 of 140 partition and 773 of 1,200 row windows checked
     - n/a
     - 2026-12-20-review-findings.rst
   * - release 1.1: make -k -j 3 signoff, clean checkout of commit 4a30e71
     - both
     - every layout and revision to GDS and views, four whole sign-off runs: opn_part PASS, the row's three revisions OPEN on the two tool rows
     - as above (identical DEFs and figures)
     - 0
     - as above
     - 0
     - 0 (sign-off)
     - as above
     - README (Targets and results)
   * - release 1.2 trial: hold margins from flat timing plus 20 ps, scan reorder, delay cells (the released flow)
     - both
     - partition, row and second floorplan routed; sign-off slack only
     - +18.2 partition, +11.2 row, +8.8 second floorplan
     - 0
     - +10.0, +0.4, +0.9
     - 0
     - n/a
     - partition 3,123 hold-fix cells
     - 2026-12-21-hold-recovery.rst
   * - release 1.2 trial: margins +5 to +8, hold repair of misses only
     - both
     - as above
     - +15.3, +17.2, +5.6
     - 0
     - +6.2, -7.0, -6.5
     - 0
     - n/a
     - 2,900 hold-fix cells
     - 2026-12-21-hold-recovery.rst
   * - release 1.2 trial: pads at the registers for readies and credits
     - both
     - as above
     - +10.4, +9.2, +3.1
     - 0
     - +7.1, -10.3, -9.7
     - 0
     - n/a
     - 3,201 hold-fix cells
     - 2026-12-21-hold-recovery.rst
   * - release 1.2 trial: lighter match buffer in the top tree, on the previous partition
     - row
     - as above
     - -3.5 row, -9.4 second floorplan
     - n/a
     - -1.5, -1.1
     - 0
     - n/a
     - n/a
     - 2026-12-21-hold-recovery.rst
   * - release 1.2 trial: west-edge port buffers and spare tie nets, on the released partition flow
     - both
     - as above
     - +15.8, -3.4, -23.9
     - n/a
     - +9.8, +5.2, +3.8
     - 0
     - n/a
     - 3,115 hold-fix cells
     - 2026-12-21-west-port-buffers.rst
   * - release 1.2: make -k -j 3 signoff, clean checkout of commit 4ae5e6e
     - both
     - every layout and revision to GDS and views, four whole sign-off runs: opn_part PASS, the row's three revisions OPEN
     - +18.2, +11.2, +8.8, +8.8
     - 0
     - +10.0, +0.4, +0.9, +0.8
     - 0
     - 0 (sign-off); partition 117 of 140 windows with 18 further draws
     - partition 21,481 placed, 3,628.8 um2
     - README (Targets and results)
   * - release 1.2: further DRC draws of the partition (18 seeds from 2 to 19), on the GDS of commit 4ae5e6e's clean checkout
     - partition
     - sign-off DRC only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in every draw; 117 of 140 windows checked
     - n/a
     - README (Closed and open)
   * - release 1.3: outline at growth 1.21, centre clock pin, first row on the balanced tree (plan's tap on node 1's net, BUFx16f)
     - both
     - partition and row routed, flat timing
     - partition +12.4 (flow); row -47.5 (flow)
     - n/a
     - partition +6.5, row -37.8 (flow)
     - 0
     - n/a
     - partition 52.1%, 3,070 hold-fix cells
     - 2026-12-21-outline-52.rst, 2026-12-21-top-clock-tree.rst
   * - release 1.3 trials: tap feed, tap repeater, spacing rule, paired root and nodes, BUFx12 tree cells, delay line set at SS and FF
     - row
     - routed, flat timing
     - flat +39.2 to +55.1
     - 0
     - flat FF +7.2 to +8.6
     - 0
     - n/a
     - n/a
     - 2026-12-21-top-clock-tree.rst
   * - release 1.3 stability pair: rows without and with the west-edge port buffers on one partition
     - row
     - routed, flat timing
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - pins moved at most 0.1 ps, top registers 1.0 ps
     - 2026-12-21-top-clock-tree.rst
   * - release 1.3: make -k -j 3 signoff, clean checkout of commit 17d6729
     - both
     - partition PASS, base OPEN, second floorplan's run not finished when the release landed; the metal plan stopped
     - +17.8, +48.6
     - 0
     - +8.6, +3.9
     - 0
     - 0 (sign-off draws)
     - partition 20,809 placed, 3,572.4 um2, 51.7%
     - README (Targets and results)
   * - release 1.4: first row of the repaired top (credit inputs at 55%, west-region nets on M2 to M5)
     - row
     - routed, the row's sign-off timing group, flat timing
     - +23.4 (sign-off timing group)
     - 0
     - +5.2 (sign-off timing group, FF)
     - 0
     - 0 (router)
     - n/a
     - 2026-12-22-release-1.4.rst
   * - release 1.4 trials: extra input hold margin at the partition's routed repair (5 and 3, 20 and 20, 30 and 20 ps)
     - both
     - partition route stage, the row's sign-off timing group on one row layout
     - n/a
     - n/a
     - slink_in_valid +5.2 to +16.7, nlink_in_valid +7.7 to +9.4 (sign-off timing group, FF)
     - 0
     - n/a
     - 0 to 4 hold cells added
     - 2026-12-22-release-1.4.rst
   * - release 1.4 trials: metal stage with the OR's tie on either B pin, then each input on both pins of an AND pair
     - row
     - metal stage
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 end-of-line violation on M2 twice, then 0
     - n/a
     - 2026-12-22-release-1.4.rst
   * - release 1.4: make -k -j 3 signoff, clean checkout of commit 25d7f48
     - both
     - every layout and revision to GDS and views, four whole sign-off runs: opn_part PASS, the row's three configurations OPEN on the two 'tool:' items alone; make exit 0 after 4,705 s
     - +17.8, +18.0, +16.6, +16.6
     - 0
     - +8.6, +7.5, +7.9, +7.9
     - 0
     - 0 (sign-off draws, 232 of the row's 1,160 windows)
     - partition 20,813 placed, 3,572.7 um2, 51.7%
     - README (Targets and results), 2026-12-22-release-1.4.rst
   * - release 1.4: further DRC draws on the GDS of commit 25d7f48's clean checkout (partition seeds 2 to 33, base row seeds 2, 3, 4 and 6)
     - both
     - sign-off DRC only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in every draw; partition 117 of 130 windows, row 740 of 1,160 (207 of 280 in the west region, channels and east region)
     - n/a
     - README (Closed and open)
