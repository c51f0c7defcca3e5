Release run of 1.2
==================

Release 1.2 would add grade ``g1200`` (1,200 MHz, 833 ps) beside the base
grade (1,067 MHz), a timing repair on the routed layout in both grades,
and the flow's DRC deck on the whole die. Its release run was made, and
release 1.2 is **not released**: grade ``g1200`` passed every step, but the
base grade's repair stage failed in its router, so the base grade has no
layout, no sign-off and no views. Release 1.1 (64ad056) remains the
release.

The run was made in a fresh clone placed where ``lock`` finds the locked
files, with an empty ``build/`` (a link to an empty folder under
``/var/cache``) and an empty HOME, at the default thread counts (flow 8,
reports 4) on this machine (15 cores, 47 GB). Both grades were built side
by side; their detailed routes and repair routes took turns through the
route lock.

How the run went
----------------

Times are UTC on 2026-12-24.

1. 03:05, commit 20155ed: ``make signoff`` and, a minute later, ``make
   signoff-g1200``. Both grades went through synthesis, placement, clock
   tree, global route and detailed route (base 36.6 min, ``g1200`` about
   37 min, 0 violations each).
2. The base grade's repair stage failed at 06:13 after 94 min: two stops
   on ``DRT-1231`` and then 544 router markers (trial 9 of
   ``runs/route_repair.rst``). The ``g1200`` build, still waiting for the
   route lock before its repair, was stopped at 05:59 (exit 143).
3. Commit 58cd843 changed the repair stage (a whole-die route from the
   kept guides when the retry does not end clean) and the abstract's pins
   (the pin's own wire inside a cut-out is part of the pin). The clone was
   moved to it at 06:17 and both ``make signoff`` commands ran again.
   Every stage before the repair was up to date by its content stamp and
   did not run; the repair stage and all after it ran at 58cd843.
4. ``g1200``: ``make signoff-g1200`` passed (3,683 s, repair and final
   stage included), ``make drc SIGNOFF_VARIANT=g1200`` passed (3,100 s),
   and ``make views-g1200`` failed (467 s) on 422 ``DRT-6000`` warnings
   in the wrapper route, which otherwise routed all 346 nets with 0
   violations.
5. Base: the repair stage failed again at 08:26 (trial 10): the same two
   stops, then a whole-die route that also ended with 544 markers.
6. Commit e6dc534 made ``DRT-6000`` a known warning of the views check's
   wrapper route (with its reason) and changed no flow input. A first try
   to start the last steps at 08:32 ran at 58cd843, because the clone had
   not fetched e6dc534; it was stopped within a minute. At 08:33, at
   e6dc534, ``make signoff-g1200``, ``make views-g1200`` and ``signoff run
   signoff/jaconet_eq_g1200.toml -D variant=g1200 --release`` ran one
   after the other. ``make signoff-g1200`` reran no flow stage.

So the ``g1200`` layout was built from empty in one clone by flow files
that are the same at 58cd843 and e6dc534, and equal 20155ed's up to the
repair stage. No single uninterrupted ``make signoff-g1200`` from an empty
build of one commit has run. The commit that adds this record changes
only records and documents.

.. list-table::
   :header-rows: 1

   * - Command (commit)
     - Exit
     - Time
     - Result
   * - ``make signoff`` (20155ed)
     - 2
     - 11,280 s
     - Stopped in the repair stage (``FLW-0793``, 544 router markers)
   * - ``make signoff-g1200`` (20155ed)
     - 143
     - 10,342 s
     - Stopped while it waited for the route lock, to rerun its
       repair with 58cd843's stage
   * - ``make signoff`` (58cd843, from the repair stage)
     - 2
     - 7,681 s
     - Stopped in the repair stage (``FLW-0791``, 544 router markers after
       the whole-die route)
   * - ``make signoff-g1200`` (58cd843, from the repair stage)
     - 0
     - 3,683 s
     - SIGNOFF PASS: 29 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults. Own checks passed.
   * - ``make drc SIGNOFF_VARIANT=g1200`` (58cd843)
     - 0
     - 3,100 s
     - DRC PASS: 0 markers outside the stock rules, 219,929 stock markers
       in 15 rules, 66 of 66 windows, at most 2.4 GB
   * - ``make views-g1200`` (58cd843)
     - 2
     - 467 s
     - VIEWS FAIL: 422 ``DRT-6000`` warnings in the wrapper route, which
       routed 346 of 346 nets with 0 violations
   * - ``make signoff-g1200`` (e6dc534)
     - 0
     - 891 s
     - SIGNOFF PASS: 29 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults. ``lock`` 3 of 3, ``record`` 18 of 18. Own
       checks passed: floorplan and pins, SLVT 0.22%, scan shift (8 chains,
       0 errors, the ``scan_en`` change failing as it must), reset,
       latency 387 and 1,357 cycles at lengths 128 and 512
       (``runs/signoff_release_1_2_g1200_excerpt.txt``)
   * - ``make views-g1200`` (e6dc534)
     - 0
     - 408 s
     - VIEWS PASS (``runs/views_check_release_1_2_g1200.txt``)
   * - ``signoff run signoff/jaconet_eq_g1200.toml -D variant=g1200
       --release`` (e6dc534)
     - 0
     - 668 s
     - SIGNOFF PASS: 29 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults; nothing open

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Met
   * - ``g1200``: SIGNOFF PASS at every corner in both modes
     - SIGNOFF PASS; setup +27.5 / +147.2 / +199.1 ps at SS / TT / FF,
       shift-mode setup +7.70 ns at SS
     - yes
   * - ``g1200``: own checks (floorplan and pins, SLVT at most 32%, scan
       shift, reset, latency at 128 and 512)
     - all passed; SLVT 179 of 80,060 cells, 0.22%
     - yes
   * - ``g1200``: hold at FF at least +10 ps
     - +11.5 ps in ``func`` and ``shift`` (+21.9 / +15.7 at SS / TT)
     - yes
   * - ``g1200``: cells, utilization, power reported
     - 80,051 placed cells, 54.9%; 114.8 mW at TT on the workload, of which
       memories 75.2 mW (estimate) and standard cells 39.6 mW
     - reported
   * - ``g1200``: whole-die DRC, no marker beyond stock rules
     - 0 markers outside the 15 stock rules
     - yes
   * - ``g1200``: VIEWS PASS
     - VIEWS PASS at e6dc534
     - yes
   * - Base: SIGNOFF PASS with its goals (placed cells at most 82,000,
       setup at SS at least +60 ps, cell power below 36.8 mW)
     - not measured: no layout (repair stage fails)
     - no
   * - Base: hold at FF at least +10 ps
     - not measured; +7.0 ps in the repair stage's timing before the repair
     - no
   * - Base: whole-die DRC and VIEWS PASS
     - not measured: no layout
     - no

Figures of the ``g1200`` layout
-------------------------------

Every figure of the sign-off report of the release-run clone equals the
development build's of 20155ed's flow (``runs/grade_1200.rst``), figure
for figure; ``record`` matched all 18. Flow: 1,256 hold cells after the
tree, 40 at global route, 371 in the repair after routing (740 nets routed
again in 32.4 min, 38.2 min for the stage), hold at FF 7.2 ps before the
repair and 11.5 ps after it in the stage's timing. Sign-off: clock
latency 250.4 ps, skew 64.9 ps, clock slew 33.2 ps, port skew 27.1 ps at
SS; static drop 1.59%; wire length 265,599 um, 0 router violations;
utilization 54.9%.

.. code-block:: text

   route_repair: before func fast setup 198.4 hold 7.2 ps
   route_repair: 371 cells added, 0 resized, 0 removed
   route_repair: 740 nets routed again in 32.4 min, 0 violations
   route_repair: after func slow setup 27.5 hold 22.2 ps
   route_repair: after func fast setup 198.8 hold 11.5 ps
   SLVT PASS: 179 of 80060 cells is 0.22%, within 32%
   check_views: route: 346 of 346 wrapper nets routed to the copy at (43.20, 43.20) um, 0 violations
   SIGNOFF PASS jaconet_eq_g1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views check, seen failing
-------------------------

Since 58cd843 the abstract lists the pin's own wire inside a cut-out as
further shapes of the pin, and the views check holds every such shape to
the pin's shapes or the obstructions. The check was run on the release
clone's ``g1200`` views and on a doctored copy whose abstract kept only
each pin's first shape (16 own-wire shapes dropped round 7 pins). The
true views passed; the doctored copy failed, while its route still
passed:

.. code-block:: text

   check_views: cut-outs: 346 of 346 signal pins have a cut-out on M5; 384 layout shapes within 0.3 um of them, other nets' shapes near 1 pins, the pin's own wire out of line near 9 pins, 0 own-wire shapes in the pins, uncovered (other nets within 0.024 um) round 7 pins
   check_views:   rst_n: 3 shapes uncovered, first of rst_n at (109.008, 0.048) (109.032, 0.216)
   check_views: FAIL LEF cut-outs uncover 16 shapes of the layout round 7 signal pins (first ['rst_n', 's_axis_tdata[118]', 's_axis_tdata[28]'])
   check_views: route: 346 of 346 wrapper nets routed to the copy at (43.20, 43.20) um, 0 violations

In the ``g1200`` layout ``rst_n``'s own wire returns on M5 0.072 um
beside the pin. Covered as an obstruction and grown by 0.024 um, as up to
58cd843, it came 0.048 um from the pin, and the wrapper route found no
access point (``DRT-0073``).

Base grade
----------

The base grade was routed with 0 violations before the repair (1,311 hold
cells after the tree, 79 at global route). The repair stage read setup
+78.7 ps at SS and hold +7.0 ps at FF, added 400 hold buffers and could
not route: see ``runs/route_repair.rst``, trials 9 and 10 and the control,
which routed the same layout clean in the same session without the repair,
so the markers come with the 400 new cells.
None of the base grade's targets of 1.2 was measured.
