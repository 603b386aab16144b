Partition slack and electrical checks after routing
===================================================

With the clock tree and routing stages in place, the routed partition was
given to sign-off's slack and electrical checks alone. Slack passed at
once. Electrical failed on two counts:

- 36 pins over the 320 ps slew limit at SS, all on the scan enable tree
  (clock gates' SE pins and scan flops' SE pins, worst 375 ps);
- 71 ports that meet logic with no buffer between (``cfg_in_col[0]`` and
  others).

Cause and fix
-------------

The ports had no buffers because the flow never placed any. The placement
stage now puts a buffer on every switching port before the timed
placement (600 inputs and 728 outputs).

The scan enable net is held by case analysis in both modes, and the timer
carries no slew on a constant net, so neither repair nor the stage reports
ever saw the limit broken. The first fix, buffering the nets of ports under
case analysis as well, made it worse (17 pins, worst 526 ps), because setup
repair later rebuffered the tree and still saw no slew there. The clock
tree and routing stages now run one more repair of slew and load with the
case analysis on ``scan_en`` and ``test_mode`` taken off, and read the SDC
again after it. A slew margin of 10% covers the difference between the
flow's extraction and sign-off's.

::

    PASS  slack        39 of 39 items passed, 159 s
    FAIL  electrical   12 of 13 items passed, 158 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: stat_in_entries[13]
    figures: period_ns=0.937 setup_slack_ns=0.041135 hold_slack_ns=0.008282

======================  ==================  ==================  ==================
                        first route         port buffers,       scan enable
                                            case ports          repaired
======================  ==================  ==================  ==================
setup slack (sign-off)  +32.9 ps            +40.0 ps            +41.1 ps
hold slack (sign-off)   +6.8 ps             +8.5 ps             +8.3 ps
slew, pins over limit   36 (375 ps)         17 (526 ps)         0
ports without buffer    71                  1                   1
cell area               6,066 um2           6,154 um2           6,155 um2
======================  ==================  ==================  ==================

Open: ``stat_in_entries[13]`` still meets logic directly; a repair step
removes its port buffer. These runs used ``--only slack,electrical``, so
nothing else of sign-off was run on them.
