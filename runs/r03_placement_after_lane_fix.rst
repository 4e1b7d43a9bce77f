R03: placement after the lane-select fix
========================================

Commit 61f0b30 (lane-local element select, registered sweep count), same
flow as R02, ``make place NUM_CORES=8``. Timing read as in R02
(``runs/r03_place_timing.txt``).

=========================== ============ ============
Item                        R02          R03
=========================== ============ ============
worst setup slack at SS     -55.5 ps     -151.0 ps
total negative slack        -8,348 ps    -7,278 ps
violating endpoints         400          194
cells after synthesis       54,102       55,033
=========================== ============ ============

The element-select paths are gone and the violating endpoints halved, but
the worst slack moved to the product-sum stage of lane 3::

    Startpoint: gen_lane[3].u_corr_lane.product_q[7]$_DFF_P_
     3   23.0  294.3  168.7  168.7 ^ gen_lane[3].u_corr_lane.product_q[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...
                                 -151.0   slack (VIOLATED)

A minimum-size scan flop drives 23 fF with a 294 ps slew: its loads were
placed far apart. Reading the placement log showed why. The flow's repair
constraints leave ``scan_en`` and ``test_mode`` free (DR13), and so timed the
``scan_en`` tree to about 6,900 SE pins at 833 ps. That tree was the worst
path of timing-driven placement (-706 ps, the first line of the post-place
repair, ``u_fb_unpack.beat_data_q[3]/SE``) and steered the placer away from
the real paths.

Fix: the flow's repair constraints now drop setup from the two test inputs
and keep hold, so shift paths are still repaired. Setup from them is judged
by the sign-off modes (case analysis in ``func``, 10 ns in ``shift``). The
result is run R04. A post-placement ``repair_timing`` started on this
database was stopped, because it was working on the same ``scan_en`` paths.
