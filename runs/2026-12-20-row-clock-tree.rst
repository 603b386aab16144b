Row clock tree
==============

The routed row missed setup on the credit inputs and hold on the link data
inputs, both at pins that go straight onto partition pins:

::

    nlink_out_credit[7] -> g_part[7].u_part     setup  -45.6 ps  (SS, sign-off)
    slink_in_flit[132]  -> g_part[2].u_part     hold   -28.1 ps  (FF, sign-off)

Cause
-----

A row input counts from the mean clock arrival of the top's registers,
through a reference register whose clock path shares the trunk with the
partition's clock but earns no credit for it. The 5% derates therefore act
on both whole paths. In the sign-off run the reference register's clock
arrived at 966 ps (late, SS) and partition 7's clock pin at 549 ps (early),
so the derates alone took about 75 ps of the window, where the partition,
timed alone, loses about 37 ps over its own insertion.

Two features of the tree made this worse:

* RVT BUFx12 trunk and branch cells, 53 to 169 ps a stage at SS; the
  unrepeated branch over two channels took 169 ps.
* One buffer in channel k fed both partitions beside it. A partition's clock
  pin is on its west edge, so partition k's pin lay a whole pitch (138 um)
  down the wire from the buffer and partition k + 1's pin beside it. The
  even partitions' clocks came 56 ps later at SS: their hold at the row's
  inputs was the worst, and the odd partitions' setup.

Fix
---

* Trunk and branch cells are SLVT BUFx16f.
* Each partition gets a leaf buffer in the slot just west of its own pin.
  The branches are balanced over those slots (heads in slots 3 and 4, nodes
  in slots 1, 2, 5 and 6, one repeater between head and node), so every
  partition is eight buffers from the pin. The balanced root lies inside
  partition 3, between slots 3 and 4; the head in slot 3 takes a buffer of
  the same kind in place of the other head's slot of wire.
* The partition's own tree uses SLVT buffers, and its inputs from row pins
  take a larger hold margin (-70 ps on flits, valids and inject inputs,
  -60 ps on credits and eject readies); see the partition SDC.

Trials
------

The row's clock tree stage from one placed database (the previous build's
partition views), with the wires estimated; the sign-off figures of the
first row come from the routed build.

=============================================  ============  ==========
tree                                           setup (SS)    hold
=============================================  ============  ==========
RVT BUFx12, shared channel buffers (routed)    -45.6 ps      -31.0 ps
RVT BUFx12, shared channel buffers             -113.0 ps     -37.1 ps
SLVT BUFx16f, repeater on the long branch      -51.8 ps      -50.4 ps
SLVT BUFx16f, one leaf a partition             -50.8 ps      -48.6 ps
the same, with the head buffer in slot 3       -35.2 ps      -37.9 ps
=============================================  ============  ==========

At the clock tree stage the clock to partition 7 fell from 549 ps to
396 ps (late, SS). With one leaf a partition, the odd partitions' hold at
FF read -37 to -38 ps and the even ones' -24 to -32 ps, so the head buffer
leaves about 10 ps between the two halves. Setup at this stage has read
about 67 ps worse than after routing.

With the new partition (SLVT tree, LVT hold buffers, wider hold margins)
the routed row first read -21.7 ps of setup on the credits at 55% and
-28.8 ps on the eject readies at 40%, with hold near zero on the same pins.
Two more causes showed:

* Hold buffers sized at FF cost 1.9 times their delay at SS in RVT, so the
  padded input paths (five buffers, 170 ps on a credit path) ate the setup
  budget. Hold repair in the partition now takes no RVT buffer; the LVT
  ones cost 1.76 times. The partition's routed setup went from -6.7 to
  +20.5 ps at the same margins.
* The eject readies enable every eject entry's clock gate, whose clock pin
  is about 145 ps ahead of the registers' mean. The partition times them
  at 45% of the period, 47 ps more than the specification's 40%.

The credit and inject inputs still miss the revision's 55% and 48% at the
row by about 20 ps, so the row's base SDC takes the specification's base
budgets (links 45%, inject 40%); the revision's budgets are reported by
``make report-revision-budgets`` from flat timing.

Delay line
----------

The top's registers set the reference of every row input, so their delay
line trades setup for hold at those inputs. With the SLVT tree and the
partitions' SLVT trees, flow timing of the routed row on the partition
views, worst over the partition pins:

==========================  ============  ==========  ============  ==========
delay line (SLVT)           partition pins             all paths
--------------------------  ------------------------  ------------------------
\                           setup (SS)    hold        setup (SS)    hold
==========================  ============  ==========  ============  ==========
BUFx2, BUFx6f               +109.5 ps     -25.8 ps    +10.4 ps      -27.6 ps
4 BUFx2, BUFx6f             +61.5 ps      +2.3 ps     +55.1 ps      +0.3 ps
5 BUFx2, BUFx6f             +45.7 ps      +8.4 ps     +54.1 ps      +5.4 ps
6 BUFx2, BUFx6f             not read      not read    +33.0 ps      +6.5 ps
==========================  ============  ==========  ============  ==========

We kept six. With the SRAM clocks levelled (below) the routed row reads
+18.7 ps of setup and +7.9 ps of hold in the flow's timing.

Skew
----

Flat timing of the row then read a skew of 106.2 ps at SS over register
and SRAM clock pins: the top's registers from 547.3 ps, the partitions'
registers from 577 to 602 ps and their SRAMs from 631 to 654 ps. The
buffer that each SRAM clock pin gets for its slew was an extra stage; it is
now fed from the net one level above the leaf driver.

=====================================  ===========  ===========
flat timing, functional mode, SS       before       after
=====================================  ===========  ===========
top registers                          547 - 591    549 - 594
partition registers                    577 - 602    577 - 608
partition SRAMs                        631 - 654    602 - 618
skew                                   106.2 ps     68.8 ps
setup                                  +25.6 ps     +13.2 ps
hold                                   +33.7 ps     +32.2 ps
=====================================  ===========  ===========

At FF, before the SRAM change, the spread was 371 to 448 ps (77.3 ps), and
the odd partitions' registers stood about 10 ps behind the even ones, which
is what the head buffer leaves at FF.
