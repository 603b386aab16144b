Row inputs at the revision's budgets
====================================

The second floorplan gives the mesh links 55% of the period and the inject
inputs 48%. The ECO revision may not change the clock tree, the partition
or its pins, so the routed base has to meet those budgets at the row before
the revision starts. Flat timing of the base at commit 604321c
(``make report-revision-budgets``) read:

::

    INFO port group func ss nlink_out_credit* setup: worst slack -25.4 ps
    INFO port group func ss nlink_in_* setup: worst slack -27.8 ps
    INFO port group func ss inj_data* setup: worst slack -22.8 ps
    INFO port group func ss inj_valid* setup: worst slack -18.2 ps

Paths
-----

We rebuilt that base and read the worst path of each input class, flat and
on the partitions' views, at SS and FF. Two paths of the partition alone
show the pattern (SS, commit 4500da8):

::

    nlink_out_credit -> u_router.g_inject[0].u_fifo.u_buffer.count_q[1]   +21.3 ps
      input406 BUFx6f, remap OAI21, hold10933 BUFx4_L 33.8 ps, INV, NOR2, AO21,
      INV, INV, OA331, AO32, hold8395, hold8396, hold12204 (3 x 15.9 to 21.3 ps)
      pin to D: 310 ps
    slink_in_flit[7] -> u_router.g_link[1].u_buffer.g_entry[5].route_q[1]   +15.7 ps
      input485, hold_pad4268, OA22, AO331, hold10443, hold7994, hold10944,
      INV, AND3, rebuffer, hold7599, hold7600
      pin to D: 309 ps, of which about 120 ps in hold buffers

The credit qualifies the inject FIFO's dequeue and the flit feeds the XY
route of the entry it is written to. Both paths pass through four to six
logic cells, and hold buffers take a third of the path.

Cause
-----

* The partition timed these inputs at their budgets, while the row loses
  about 48 ps more on every one of them. A row input counts from the mean
  arrival of the top's registers, whose clock path shares the row's trunk
  with the partition's but earns no credit for it, so the 5% derates act on
  about 580 ps of insertion at SS instead of the partition's 260 ps.
* The hold margins of the partition's row inputs (60 ps on credits, 70 ps
  on flits, valids and inject inputs) were set before the row's tree was
  balanced. Flat timing at FF then read 35.5 to 50.4 ps of hold left on the
  same inputs, so up to 50 ps of hold buffers were spent for nothing, each
  costing 1.8 times its delay at SS.

Fix
---

* The partition times its north and south link inputs and its inject inputs
  50 ps later than their budgets, so that its repair sees what the row will
  see.
* Each row interface of the partition has its own hold margin (41 to 54 ps),
  set from the row's timing at FF on the partition's views. The views are
  what the row's sign-off reads, and there hold was about 10 ps worse than
  flat, since the top's registers, the views' reference, stand earlier in
  the tree than the mean of all registers.

Trials
------

Each trial rebuilt the partition and the row to routed views (about eight
minutes). Worst slack over the credit, flit, valid and inject inputs, in ps,
with the revision's budgets:

=======================================  ========  =========  ========  =========
trial                                    flat SS   views SS   flat FF   views FF
=======================================  ========  =========  ========  =========
base (margins 60 and 70)                 -32.6     not read   +35.5     not read
allowance, margins from flat FF          +22.2     +24.0      +1.1      -10.6
allowance, margins from the views' FF    +14.9     +5.7       +18.8     +12.1
the same, recentred on setup             +16.6     +22.8      +8.9      +1.7
midpoint of the two                      +14.5     +23.2      +13.5     -2.5
recentred, one more delay-line buffer    +15.7     -0.3       +8.3      +6.4
=======================================  ========  =========  ========  =========

The flow is repeatable, so a trial's figures return exactly when its
settings do. The last three trials show that the row's tree shifts the
views' hold by 5 to 10 ps from one partition build to the next, which is
more than the margin steps we tried. One more delay-line buffer at the top
cost 23 ps of setup for 5 ps of hold and was dropped. We kept the third row
(commit fdbc673), since the row's sign-off had read setup about 8 ps
better and hold about 4 ps worse than the flow's timing of the views.

Result
------

Flat timing of the routed base at commit fdbc673, ``make
report-revision-budgets`` (SS, revision budgets):

=======================  ===========  ===========
port group               604321c      fdbc673
=======================  ===========  ===========
nlink_out_credit*        -25.4 ps     +16.0 ps
slink_out_credit*        not read     +14.6 ps
nlink_in_*               -27.8 ps     +14.6 ps
slink_in_*               not read     +15.9 ps
inj_data*                -22.8 ps     +20.5 ps
inj_valid*               -18.2 ps     +21.2 ps
=======================  ===========  ===========

The whole flat run at SS read a worst setup slack of +13.0 ps, and at FF,
with the revision's budgets, a worst hold slack of +6.4 ps. The row's
sign-off timing at the base budgets (``signoff run ... --only slack``) read
+6.0 ps of setup (the eject readies into partition 0) and +3.0 ps of hold
(``inj_data[323]`` into partition 1). The partition's own sign-off passed
with +14.5 ps of setup and +7.3 ps of hold.

DRC draws
---------

The sign-off command runs the DRC deck on 240 of the row's 1,200 windows,
drawn at random. Two more draws (``signoff run signoff/opn_row.toml --only
drc --seed 2`` and ``--seed 3``, as ``make signoff-row-drc`` runs them) were
clean too, with about 94,000 markers each in the 15 rules that stock blocks
break and that the command does not judge. The windows themselves are not
reported. Binned on a 10 um grid, the positions of those markers put the
three draws on 652 of 1,200 grid squares together (54%), with about a third
of each draw shared with each other draw. These shares are estimates.

Open points
-----------

* The views' hold at FF is the tightest figure, and sign-off reads it about
  9 ps below the flow's timing of the same views. A further step would need
  a tree whose partition leaves arrive within a few picoseconds of each
  other from run to run.
* Not tried: fewer logic levels behind the credit (an RTL change), and
  input registers fenced at their pins in the partition.
