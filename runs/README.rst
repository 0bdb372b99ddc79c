..
   ===========================================================================
   README.rst : table of the layout runs
   ===========================================================================

=====================
Gometra-VDEC runs
=====================

1 Lane runs
===========

Each run of the lane's flow that decided something is listed below, with
its record. Slack is setup at SS with 5% OCV and 28 ps uncertainty, after
placement and its repair, with ideal clocks. Hold, overflow and DRC are not
reached before the clock tree and routing.

====  ====  ===============  =========  ========  ========  ======  ========  ====  =======  ===============
Run   VPC   Core (um)        Stage      WNS (ps)  TNS (ps)  Hold    Overflow  DRC   Util.    Record
====  ====  ===============  =========  ========  ========  ======  ========  ====  =======  ===============
1     4     144.0 x 144.2    placement  -20.9     -112      --      --        --    34.6%    ``lane_size``
2     4     117.6 x 117.7    placement  -1.2      -2.0      --      --        --    51.7%    ``lane_size``
3     6     117.6 x 117.7    placement  +14.9     0         --      --        --    59.0%    ``lane_size``
4     6     125.4 x 125.6    placement  -15.8     -135      --      --        --    52.0%    ``lane_place``
5     6     125.4 x 125.6    placement  -18.6     -550      --      --        --    51.5%    ``lane_place``
6     6     125.4 x 125.6    placement  +28.8     0         --      --        --    51.1%    ``lane_place``
====  ====  ===============  =========  ========  ========  ======  ========  ====  =======  ===============

VPC is ``VALUES_PER_CYCLE``. The lane is rebuilt by ``make place-lane`` and
its CI subset by ``make ci``.

2 Cluster top runs
==================

Each run of the top's flow that decided something is listed below, with its
record. Slack is setup at SS in the functional mode, with 5% OCV and 28 ps
uncertainty, after placement and its repair, with ideal clocks. Paths
through a lane rest on a view of the placed lane. Utilization is the
standard cells' share of the core outside the macros.

====  ===============  =========  ========  ========  ======  ========  ====  =======  =================
Run   Die (um)         Stage      WNS (ps)  TNS (ps)  Hold    Overflow  DRC   Util.    Record
====  ===============  =========  ========  ========  ======  ========  ====  =======  =================
1     714.0 x 149.6    placement  -4.8      -9.5      --      --        --    --       ``cluster_place``
2     714.0 x 149.6    placement  -295.9    -3,424    --      --        --    --       ``cluster_place``
3     714.0 x 149.6    placement  -144.3    -1,241    --      --        --    --       ``cluster_place``
4     758.9 x 160.1    placement  -243.6    --        --      --        --    --       ``cluster_place``
5     758.9 x 160.1    placement  -171.2    -1,479    +16.5   --        --    19%      ``cluster_place``
6     758.9 x 160.1    placement  -170.5    -1,343    +16.1   --        --    19%      ``cluster_place``
====  ===============  =========  ========  ========  ======  ========  ====  =======  =================

The top is rebuilt by ``make place-cluster``. In runs 2 to 6 the worst ends
are the scan ports of lanes 2 and 3. The functional paths of run 6 miss by
7.3 ps at most.
