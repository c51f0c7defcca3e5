Hold margin trial
=================

A trial of a smaller hold margin, not in release 1.0. In a scratch clone of
commit 68c24aa, two settings were changed and the flow run at 4 threads
(so its layout is not the one that 8 threads would give):

* ``HOLD_SLACK_MARGIN`` 16 ps instead of 25 (``flow/config.mk``);
* in the flow SDC, 14 ps more hold margin on every input but ``clk``:
  ``set_input_delay {*}$outside -min -add_delay -14`` on the stream, reset
  and scan inputs, so that paths from the inputs are repaired to 30 ps.

The release's margin of 25 ps came from the first clean rebuild, whose
10 ps margin left hold 4.8 ps short on ``scan_in[4]`` at SS and 0.7 ps
short at FF on a memory's write data (``runs/clean_rebuild_1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 10 ps (first clean rebuild)
     - Margin 25 ps (release 1.0)
     - This trial
   * - Hold cells after the tree
     - 2,284
     - 11,140
     - 5,471
   * - Hold cells at global route
     - 89
     - 122
     - 207
   * - Hold slack after the tree's repair, flow estimate
     -
     -
     - +14.4 ps
   * - Placed cells (final database)
     - 80,674
     - 89,563
     - 83,979
   * - Hold slack at sign-off, SS / TT / FF
     - -4.8 / -1.5 / -2.4 ps
     - +26.8 / +16.8 / +8.1 ps
     - +17.6 / +14.2 / +7.6 ps
   * - Setup slack at sign-off, SS / TT / FF
     - +71.3 / +214.1 / +261.4 ps
     - +68.9 / +196.8 / +248.7 ps
     - +68.1 / +193.8 / +245.5 ps
   * - Clock latency, skew, port skew at SS; clock slew
     -
     - 252.5, 57.9, 26.9 ps; 27.5 ps
     - 250.7, 56.0, 27.6 ps; 29.3 ps

The trial's layout was routed to GDS with 0 router violations, and judged by
``signoff run signoff/jaconet_eq.toml --only slack,clocks,electrical,size``
(4 of 4 checks passed, 295 s; the rest of sign-off was not run on it). The
worst hold paths are not port paths: at SS and TT they end at a
configuration register's scan input, at FF at an inverse-transform memory's
input. SLVT stayed at 182 cells (0.22%).

The trial halves the hold cells and meets every timing bar that it was
judged on, with 7.6 ps of hold left at FF against the release's 8.1. It is
not in release 1.0: taking it needs the flow at its own 8 threads, a whole
sign-off, a new ``runs/signoff.csv`` and a new release run, about three
hours of runs.
