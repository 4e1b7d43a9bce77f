R06: global route of the R05 clock tree
=======================================

Commit 17a638d flow settings, ``make global-route NUM_CORES=8`` on the R05
database. The flow routes globally, repairs slew, setup and hold with
global-route parasitics (hold margin 10 ps, both corners loaded), and repairs
antennas. The stage took 21 minutes 28 seconds.

The router needed ten extra iterations and then reported no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              873535        242588           27.77%             0 /  0 /  0
    M3             1126484        260868           23.16%             0 /  0 /  0
    M4              868000        163413           18.83%             0 /  0 /  0
    Total          5371385        856824           15.95%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 608326 um

=========================== =============== ===============
Item                        before repair   after repair
=========================== =============== ===============
worst setup slack           -66.9 ps        -6.6 ps
violating setup endpoints   472             1
worst hold slack            -18.3 ps        +10.0 ps
hold buffers inserted       n/a             369
slew repairs                42 nets         76 buffers
antenna violations          n/a             0
=========================== =============== ===============

The 472 setup misses were the lane partial-product and sum stages, as in
R05, and the core reset crossing. Repair took the lanes to met with 605 Vt
swaps and 112 upsizes. The one endpoint left is the first stage of the core
reset synchronizer on ``hclk``: ``core_rst_n`` reaches it at the end of the
buffer tree that fans the reset out to 1,900 ``core_clk`` registers, 759 ps
after the port, and the crossing bound of 833 ps takes no clock latency. The
timing ECO after detailed routing is the place for it (one buffer on its own
branch from the port).

Crossbar-region usage on this database (``scripts/check_xbar_usage.tcl``)::

    PASS  M2         317898     245249     77.1        100.0
    PASS  M3         344375     204990     59.5        100.0
    PASS  M4         258390     140258     54.3        100.0
    PASS  M5         258250     101238     39.2        100.0
    PASS  M6         193836      94367     48.7        100.0
    PASS  M7         193625      63929     33.0         66.7

Detailed routing of this database was started at 10 threads and stopped in
its second iteration (14,864 violations after the first, 25 GB of memory),
so that the clean sign-off build (R07) could route alone in memory. No
timing after detailed routing comes from this run.
