First clean rebuild and whole sign-off
======================================

``make signoff`` ran in a fresh clone of commit 9829e2d with an empty
``build/`` and an empty HOME: the flow from synthesis to GDS at 8 threads,
the project's checks of the final layout, and ``signoff run
signoff/jaconet_eq.toml`` whole, in 4,424 s. Detailed route took 33 min and
24.2 GB. The synthesized netlist was identical to that of the trials in
``runs/closure_trials.rst``.

Verdict FAIL: 23 checks passed, ``slack`` failed on hold, and ``electrical``,
``ir`` and ``rtl`` failed only because their pending rows covered nothing
that failed any more. ``record`` was open. Excerpt:
``runs/signoff_clean1_excerpt.txt``.

.. code-block:: text

   fail hold/func/SS: -0.004815 ns (at least 0), scan_in[4] to u_framer/position[2]$_SDFFE_PN0P_/SI; 1 of 13849 endpoints miss
   fail hold/func/FF: -0.002442 ns (at least 0), scan_in[4] to u_framer/position[2]$_SDFFE_PN0P_/SI; 2 of 13849 endpoints miss
   pass drop/VDD: 1.4123 % (at most 3), 9.89 mV at u_fft_inverse/stages[6].butterfly_stage/memory_line.line/depth_32.macro
   pass slew/func/SS: 0 pins over; worst u_config_regs/response_data[5]$_DFFE_PP_/SI 0.2356 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout (``runs/route_first.rst``)
     - This run
   * - Setup slack, func, SS / TT / FF
     - +98.0 / +210.4 / +259.7 ps
     - +71.3 / +214.1 / +261.4 ps
   * - Hold slack, SS / TT / FF
     - +16.7 / +9.8 / +0.4 ps
     - **-4.8 / -1.5 / -2.4 ps**
   * - Shift-mode setup slack, SS
     - +7.79 ns
     - +7.73 ns
   * - Slew at SS, worst
     - 372.5 ps, 112 pins over 320 ps
     - 235.6 ps, 0 pins over
   * - Static IR drop, VDD / VSS
     - 5.86% / 5.94%
     - 1.41% / 1.15%
   * - RTL comparison
     - ``m_axis_tuser`` and 614 registers open
     - every output and register shown equal (4 of 21,358 compare points
       rest on random runs)
   * - ``scan_out`` port buffers
     - none
     - eight
   * - Hold cells after the tree
     - 4,431
     - 2,284
   * - Clock latency, skew, slew; port skew (SS)
     - 260, 64, 30.3 ps; 28.9 ps
     - 250.6, 56.0, 29.9 ps; 27.7 ps
   * - Power at TT on the workload
     - 102.3 mW
     - 102.1 mW (macros 66.8)
   * - Placed cells, utilization, SLVT
     - 82,877, 55.7%, not measured
     - 80,674, 55.1%, 0.23% (182 cells)
   * - Routing, DRC, LVS
     - clean
     - 0 router violations, 0 deck violations (49 of 242 windows), LVS
       traced clean

The project's own checks on the final layout all passed: floorplan and scan
targets, SLVT share, the scan shift through all eight chains (and the bad
``scan_en`` timing failing as it must), the four-state reset check and the
latency at 128 and 512 (387 and 1,357 cycles).

Cause of the hold misses: the flow repairs hold to a 10 ps margin with
global-route parasitics and a mean clock arrival taken after the tree. On
``scan_in[4]`` the port's budget follows the mean arrival at the registers,
and the first flop of chain 4 sits on a late leaf of the register tree, so
routing and extraction moved the check by about 15 ps from the flow's
global-route figure. The second miss at FF (-0.7 ps) is a
memory's write data. The flow's hold margin is now 25 ps
(``flow/config.mk``), and the next clean rebuild starts from synthesis with
it. The run also showed that the hand-off timing model counted the 4 fF
output load twice, which the views' SDC now leaves out.
