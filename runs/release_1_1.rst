Release 1.1
===========

Release 1.1 is commit 64ad056. In a fresh clone of that commit, with an
empty ``build/`` and an empty HOME, three commands ran one after the other
at the default thread counts (flow 8, reports 4) on this machine (15 cores,
47 GB). The clone stood where ``lock`` finds the locked files.

.. list-table::
   :header-rows: 1

   * - Command
     - Exit
     - Time
     - Result
   * - ``make signoff``
     - 0
     - 3,545 s
     - SIGNOFF PASS: 29 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults. ``lock`` passed 3 of 3 items and ``record``
       19 of 19. The project's checks of the final layout passed
       (floorplan, SLVT share, scan shift, reset, latency at 128 and 512).
   * - ``make views``
     - 0
     - 322 s
     - VIEWS PASS (``runs/views_check_release_1_1.txt``)
   * - ``signoff run signoff/jaconet_eq.toml -D variant=base --release``
     - 0
     - 515 s
     - SIGNOFF PASS: 29 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults (``runs/signoff_release_1_1_excerpt.txt``)

The release layout is the layout of trial 3 in ``runs/hold_recovery.rst``:
the placement has the SHA-1 of release 1.0's (6545aa7a), the clock-tree
database that of trial 3 (68994fe9), and each of the 91 figures of the
sign-off report equals trial 3's except the RTL simulation's run time.
Detailed route took 27.4 minutes and 23.9 GB at 8 threads.

.. code-block:: text

   [INFO RSZ-0032] Inserted 1323 hold buffers.          (clock tree)
   [INFO RSZ-0032] Inserted 84 hold buffers.            (global route)
   pass  setup/func/SS: 0.071086 ns (at least 0), u_dfe/history_valid[0]$_SDFF_PP0_/QN to u_dfe/partial_vectors[29]$_DFF_P_/D
   pass  hold/func/FF: 0.005013 ns (at least 0), u_config_regs/level_inner[0]$_SDFF_PN0_/QN to u_config_regs/tap[2].initial_tap[3]$_DFF_P_/SI
   SLVT PASS: 182 of 79726 cells is 0.23%, within 32%
   check_views: cut-outs: 346 of 346 signal pins have a cut-out on M5; 384 layout shapes within 0.3 um of them, other shapes than the pin's own wire near 8 pins, uncovered within 0.024 um round 0 pins
   check_views: supply at slow: 142 inputs of the copy, 0 unconstrained and 1 held by case analysis, VDD and VSS not among the signal pins
   check_views: route: 346 of 346 wrapper nets routed to the copy at (43.20, 43.20) um, 0 violations
   SIGNOFF PASS jaconet_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 targets
-------------------

.. list-table::
   :header-rows: 1

   * - Target (specification, section Hold repair)
     - Release 1.1
     - Release 1.0
   * - Every target of the specification, SIGNOFF PASS in both modes at
       every corner, hold at least 0
     - SIGNOFF PASS; hold +15.7 / +12.7 / +5.0 ps at SS / TT / FF in
       ``func`` and ``shift``
     - SIGNOFF PASS; +26.8 / +16.8 / +8.1 ps
   * - Hold cells after the tree, at most 3,000
     - 1,323 (84 more at global route)
     - 11,140 (122)
   * - Placed cells, at most 82,000
     - 79,717, utilization 54.8%
     - 89,563, 58.1%
   * - Setup slack at SS, at least +60 ps
     - +71.1 ps
     - +68.9 ps
   * - Workload power at TT, whole and without the memories (below 36.8 mW)
     - 102.1 mW, 35.3 mW
     - 103.6 mW, 36.8 mW

Other figures: setup +199.0 / +250.8 ps at TT / FF, shift-mode setup
+7.72 ns at SS; clock latency 252.6 ps, skew 63.7 ps, clock slew 29.7 ps,
port skew 28.9 ps at SS; static drop 1.41% VDD, 1.15% VSS; worst slew
237.2 ps at SS; wire length 265,789 um; 0 router violations and 0 deck
violations in sign-off's draw of 49 windows. Scan: 8 chains of 840 and 841
flops, 0 errors, the 8.8 ns ``scan_en`` change failing as it must.

Views
-----

The views check routed the wrapper's 346 port nets to the new abstract with
0 violations, found every pin's cut-out free of the layout's other shapes,
read both timing models' ``VDD`` and ``VSS`` as supply pins with no
unconstrained input in a chip-style session, and found the models' arcs
within 10 ps of the block at SS and FF. The model's single clock-to-output
value lies up to 25.7 ps (SS) and 12.9 ps (FF) after the block's earliest
output change, which the integration guide gives as a hold margin.

Not run
-------

Eleven further DRC draws (``--only drc --seed 1`` to ``11``, 392 to 538 s
each) ran on trial 3's layout, which is the release layout, and were clean.
With the default draw they cover 77.3% of the die's area
(``runs/drc_draws_1_1.txt``). The flow's deck on the whole GDS was not run.
``.ci/run`` passed in a fresh clone of 855fbbd with an empty HOME in 620 s.
