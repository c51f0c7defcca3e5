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
