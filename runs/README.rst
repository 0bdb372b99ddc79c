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
