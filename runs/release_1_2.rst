Release run of 1.2
==================

Release 1.2 adds grade ``g1200`` (1,200 MHz, 833 ps) beside the base grade
(1,067 MHz), a timing repair on the routed layout in both grades, and the
flow's DRC deck on the whole die. The release commit is e46d2ac. Its
release run ran at that commit from an empty ``build/``, in one fresh
clone, without a stop and without a change of commit: for each grade
``make signoff``, ``make views``, ``signoff run ... --release`` and ``make
drc``. Verdicts:

* Base: SIGNOFF PASS (29 passed, ``lock`` 3 of 3, ``goals`` 12 of 12,
  ``record`` 19 of 19, own checks passed), SIGNOFF PASS under
  ``--release``, VIEWS PASS, whole-die DRC clean (0 markers outside the
  stock rules); every target met, hold at FF +11.9 ps in both modes.
* ``g1200``: SIGNOFF PASS (29 passed, ``lock`` 3 of 3, ``goals`` 9 of 9,
  ``record`` 18 of 18, own checks passed), SIGNOFF PASS under
  ``--release``, VIEWS PASS, whole-die DRC clean; every target met, hold
  at FF +11.5 ps.

The layouts are the same as those of the earlier release run below,
whose layouts were built at d8c4a06 (same flow files): of the figures in
each grade's sign-off report (91 in the base grade, 90 in ``g1200``) only
the RTL simulation's run time differs, and the views checks print the
same arcs, arrivals and cut-outs.

Two earlier release runs are kept below: "Release run of d8c4a06 and
52dcc2c" (both grades signed off, but the checks moved to 52dcc2c after
the layouts were built) and "Earlier release run" (release commit
3448272, base grade open at +9.5 ps).

Release run of e46d2ac
----------------------

One fresh clone (``/work/rel12c``) placed where ``lock`` finds the locked
files, with ``build/`` a link to an empty folder under ``/var/cache`` and
one empty HOME, at the default thread counts (flow 8, reports 4) on this
machine (15 cores, 47 GB). A script started both grades' chains a minute
apart; each chain ran its four commands one after the other, so that at
most two heavy steps ran at once, and the routes took turns through the
flow's route lock. Times are UTC, from 2026-12-24 23:12 to 2026-12-25 04:28 (5 h 16 min).

1. 23:12: ``make signoff`` and, a minute later, ``make signoff-g1200``.
   Detailed route: base ended at 00:09, ``g1200`` at 00:42 (34 min each),
   0 violations each.
2. Repair stage (``runs/route_repair.rst``, trial 14), with the same
   buffers, nets and stops as in the earlier run: base 991 hold buffers, its route of the
   changed nets stopped twice on ``DRT-1231`` (``u_stream_in``
   ``pin_data[74]`` ``SI``, then ``stages[6]`` ...
   ``imag_product_imag_digits[13]`` ``SE``) and ended clean in its third
   session (34.6 min) at 03:05, after stopped sessions of about 26 and 29
   min; ``g1200`` 889 hold buffers, one stop (``stages[4]`` ...
   ``taps_real[11][1]`` ``SE``) after about 26 min, clean in its second
   session (27.5 min) at 02:30. The route lock was busy from 23:35 to
   03:05. Hold at FF after the stage: base 7.0 to 11.9 ps, ``g1200`` 7.2
   to 11.5 ps, as before.
3. ``g1200``: ``make signoff-g1200`` passed at 02:56, then ``make views``,
   ``--release`` and ``make drc``.
4. Base: ``make signoff`` passed at 03:28, then ``make views``,
   ``--release`` and ``make drc``.

.. list-table::
   :header-rows: 1

   * - Command
     - Exit
     - Time
     - Result
   * - ``make signoff-g1200`` (from empty)
     - 0
     - 13,373 s
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults; ``lock`` 3 of 3, ``goals`` 9 of 9, ``record`` 18 of
       18; own checks passed (floorplan and pins, SLVT 179 of 80,578
       cells, 0.22%, scan shift of 8 chains with the ``scan_en`` change
       failing as it must, reset, latency 387 and 1,357 cycles at lengths
       128 and 512) (``runs/signoff_release_1_2_g1200_excerpt.txt``)
   * - ``make views SIGNOFF_VARIANT=g1200``
     - 0
     - 437 s
     - VIEWS PASS (``runs/views_check_release_1_2_g1200.txt``)
   * - ``signoff run signoff/jaconet_eq_g1200.toml -D variant=g1200
       --release``
     - 0
     - 631 s
     - SIGNOFF PASS: 29 passed, nothing open
   * - ``make drc SIGNOFF_VARIANT=g1200``
     - 0
     - 2,857 s
     - DRC PASS: 0 markers outside the stock rules, 219,945 stock markers
       in 15 rules, 66 of 66 windows (``runs/drc_whole_die_1_2_g1200.txt``)
   * - ``make signoff`` (from empty)
     - 0
     - 15,359 s
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults; ``lock`` 3 of 3, ``goals`` 12 of 12, ``record`` 19
       of 19; own checks passed (floorplan and pins, SLVT 180 of 80,701
       cells, 0.22%, scan shift of 8 chains with the ``scan_en`` change
       failing as it must, reset, latency 387 and 1,357 cycles at lengths
       128 and 512) (``runs/signoff_release_1_2_base_excerpt.txt``)
   * - ``make views SIGNOFF_VARIANT=base``
     - 0
     - 389 s
     - VIEWS PASS (``runs/views_check_release_1_2_base.txt``)
   * - ``signoff run signoff/jaconet_eq.toml -D variant=base --release``
     - 0
     - 588 s
     - SIGNOFF PASS: 29 passed, nothing open
   * - ``make drc SIGNOFF_VARIANT=base``
     - 0
     - 2,620 s
     - DRC PASS: 0 markers outside the stock rules, 219,921 stock markers
       in 15 rules, 66 of 66 windows (``runs/drc_whole_die_1_2_base.txt``)

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Measured (release run of e46d2ac)
     - Met
   * - ``g1200``: SIGNOFF PASS at every corner in both modes
     - SIGNOFF PASS; setup +27.5 / +147.9 / +199.2 ps at SS / TT / FF
     - yes
   * - ``g1200``: own checks (floorplan and pins, SLVT at most 32%, scan
       shift, reset, latency at 128 and 512)
     - all passed; SLVT 179 of 80,578 cells, 0.22%; latency 387 and 1,357
       cycles
     - yes
   * - ``g1200``: hold at FF at least +10 ps, both modes
     - +11.5 ps in ``func`` and ``shift`` (+23.3 / +20.3 at SS / TT)
     - yes
   * - ``g1200``: cells, utilization, power reported
     - 80,569 placed cells, 55.1%; 114.8 mW at TT on the workload, of which
       memories 75.2 mW (estimate) and standard cells 39.7 mW
     - reported
   * - Base: SIGNOFF PASS with its goals (placed cells at most 82,000,
       setup at SS at least +60 ps, cell power below 36.8 mW)
     - SIGNOFF PASS, ``goals`` 12 of 12; 80,692 placed cells; setup +78.5
       / +188.9 / +245.2 ps at SS / TT / FF; standard cells 35.3 mW
       (102.1 mW in all, memories 66.8 mW estimate)
     - yes
   * - Base: hold at FF at least +10 ps, both modes
     - +11.9 ps in ``func`` and ``shift`` (+18.9 / +20.7 at SS / TT)
     - yes
   * - Both: whole-die DRC, no marker beyond stock rules
     - 0 markers outside the stock rules in both grades (219,921 and 219,945 stock markers)
     - yes
   * - Both: VIEWS PASS
     - VIEWS PASS in both grades
     - yes

Figures of the layouts
~~~~~~~~~~~~~~~~~~~~~~

Base: 1,311 hold cells after the tree, 79 at global route, 991 in the
repair after routing (all ``BUFx2``; the resizer's own ``RSZ-0032`` line
reads 585, since it counts only the buffers after the one that the repair
took back, ``runs/route_repair.rst``). Sign-off: clock latency 264.3 ps, skew 80.1 ps, clock slew
28.6 ps, port skew 30.5 ps at SS; static drop 1.41%; wire length
265,666 um; utilization 55.1%. Its worst hold at FF is
``u_fft_inverse/stages[7]`` ``out_imag[13]`` into a memory's
``wdata_in[27]``. Excerpt: ``runs/signoff_release_1_2_base_excerpt.txt``;
picture ``runs/layout_base_1_2.png``.

``g1200``: 1,256 hold cells after the tree, 40 at global route, 889 in
the repair after routing (``RSZ-0032`` reads 589, for the same reason). Sign-off: clock
latency 250.4 ps, skew 65.2 ps, clock slew 33.2 ps, port skew 27.3 ps at
SS; static drop 1.59%; wire length 265,849 um; utilization 55.1%. Its
worst setup is still the DFE's ``history_positive[3]`` to
``partial_vectors[29]`` (+27.5 ps), and its worst hold at FF
``u_spectral_mul/out_imag[0]`` into ``u_fft_inverse/stages[1]``
``stage_in_imag[0]``. Excerpt: ``runs/signoff_release_1_2_g1200_excerpt.txt``;
picture ``runs/layout_g1200.png``.

Against the layouts of release commit 3448272 the repair added 591 more
hold buffers in the base grade and 518 more in ``g1200``; placed cells
rose by 0.7% and 0.6%, and the standard cells' power stayed at 35.3 mW
(base) and rose from 39.6 to 39.7 mW (``g1200``). The pictures drawn from
this run's final databases are byte for byte those of the earlier run
(``runs/layout_base_1_2.png``, ``runs/layout_g1200.png``).

Release run of d8c4a06 and 52dcc2c
----------------------------------

An earlier release run, whose layouts are those above. Its sign-off
verdicts counted for release 1.2 until the run of e46d2ac replaced them.

One fresh clone placed where ``lock`` finds the locked files, with
``build/`` a link to an empty folder under ``/var/cache`` and an empty
HOME for each command chain, at the default thread counts (flow 8,
reports 4) on this machine (15 cores, 47 GB). Times are UTC on
2026-12-24.

1. 16:27, commit d8c4a06: ``make signoff`` and, a minute later, ``make
   signoff-g1200``, each followed in its own chain by ``make views``,
   ``signoff run ... --release`` and ``make drc``. The routes took turns
   through the flow's route lock; the ``--release`` runs and the DRCs
   through a lock of the run's own. Both grades went from synthesis to
   detailed route (0 violations each) and into the repair stage.
2. Repair stage (``runs/route_repair.rst``, trial 14): base 991 hold
   buffers, route of the changed nets clean in its third session
   (33.3 min) after two stops on ``DRT-1231``; ``g1200`` 889 hold
   buffers, clean in its second session (29.6 min) after one stop. No
   whole-die route ran.
3. ``g1200``: ``make signoff-g1200`` passed (14,298 s from empty), then
   ``make views`` and ``--release`` passed, and ``make drc`` started at
   20:44. The run's own lock file was then removed by hand, so that the
   base grade's ``--release`` and DRC need not wait for ``g1200``'s
   DRC; from then on at most one sign-off run and two DRCs ran at once.
4. Base: ``make signoff`` read SIGNOFF FAIL (16,334 s from empty): every
   check passed but ``goals``, which failed only because
   ``signoff/pending`` still listed the hold goal, which the layout now
   meets (hold +11.9 ps at FF): sign-off fails a pending row under which
   nothing fails. ``make views`` passed; ``--release`` read SIGNOFF FAIL
   for the same row; ``make drc`` started at 21:17.
5. Commit 52dcc2c removed the row. At 21:18 the clone moved to it and,
   one after the other, ``make signoff``, ``signoff run ... --release``
   and ``make views`` ran for the base grade and then for ``g1200``.
   Every flow stage was up to date by its content stamp and none ran
   again; the base DRC, started at d8c4a06 a minute earlier, ran on.

So both layouts were built from empty in one clone at d8c4a06, and every
sign-off verdict below that counts is from 52dcc2c. No single
uninterrupted run from an empty build of the release commit has run:
the base grade's checks had to move to 52dcc2c.

.. list-table::
   :header-rows: 1

   * - Command (commit)
     - Exit
     - Time
     - Result
   * - ``make signoff-g1200`` (d8c4a06, from empty)
     - 0
     - 14,298 s
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults; ``lock`` 3 of 3, ``record`` 18 of 18; own checks
       passed
   * - ``make views SIGNOFF_VARIANT=g1200`` (d8c4a06)
     - 0
     - 410 s
     - VIEWS PASS
   * - ``signoff run signoff/jaconet_eq_g1200.toml -D variant=g1200
       --release`` (d8c4a06)
     - 0
     - 625 s
     - SIGNOFF PASS, nothing open
   * - ``make drc SIGNOFF_VARIANT=g1200`` (d8c4a06)
     - 0
     - 3,120 s
     - DRC PASS: 0 markers outside the stock rules, 219,945 stock markers
       in 15 rules, 66 of 66 windows (``runs/drc_whole_die_1_2_g1200.txt``)
   * - ``make signoff`` (d8c4a06, from empty)
     - 2
     - 16,334 s
     - SIGNOFF FAIL: 28 passed; failed: goals (``pending/hold_slack_ns``:
       nothing fails under the pending row, remove the row; hold 0.011949
       ns against at least 0.010); ``record`` 19 of 19; own checks passed
   * - ``make views SIGNOFF_VARIANT=base`` (d8c4a06)
     - 0
     - 415 s
     - VIEWS PASS
   * - ``signoff run signoff/jaconet_eq.toml -D variant=base --release``
       (d8c4a06)
     - 1
     - 638 s
     - SIGNOFF FAIL, on the same pending row
   * - ``make drc`` (d8c4a06)
     - 0
     - 2,980 s
     - DRC PASS: 0 markers outside the stock rules, 219,921 stock markers
       in 15 rules, 66 of 66 windows (``runs/drc_whole_die_1_2_base.txt``)
   * - ``make signoff`` (52dcc2c)
     - 0
     - 1,325 s
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults; ``lock`` 3 of 3, ``goals`` 12 of 12, ``record`` 19
       of 19; own checks passed (floorplan and pins, SLVT 180 of 80,701
       cells, 0.22%, scan shift of 8 chains with the ``scan_en`` change
       failing as it must, reset, latency 387 and 1,357 cycles at lengths
       128 and 512) (``runs/signoff_release_1_2_base_excerpt.txt``)
   * - ``signoff run signoff/jaconet_eq.toml -D variant=base --release``
       (52dcc2c)
     - 0
     - 703 s
     - SIGNOFF PASS: 29 passed, nothing open
   * - ``make views`` (52dcc2c)
     - 0
     - 443 s
     - VIEWS PASS (``runs/views_check_release_1_2_base.txt``)
   * - ``make signoff-g1200`` (52dcc2c)
     - 0
     - 1,056 s
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults; ``lock`` 3 of 3, ``goals`` 9 of 9, ``record`` 18 of
       18; own checks passed (floorplan and pins, SLVT 179 of 80,578
       cells, 0.22%, scan shift, reset, latency)
       (``runs/signoff_release_1_2_g1200_excerpt.txt``)
   * - ``signoff run signoff/jaconet_eq_g1200.toml -D variant=g1200
       --release`` (52dcc2c)
     - 0
     - 671 s
     - SIGNOFF PASS: 29 passed, nothing open
   * - ``make views SIGNOFF_VARIANT=g1200`` (52dcc2c)
     - 0
     - 456 s
     - VIEWS PASS (``runs/views_check_release_1_2_g1200.txt``)

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Measured (release run; sign-off at 52dcc2c)
     - Met
   * - ``g1200``: SIGNOFF PASS at every corner in both modes
     - SIGNOFF PASS; setup +27.5 / +147.9 / +199.2 ps at SS / TT / FF
     - yes
   * - ``g1200``: own checks (floorplan and pins, SLVT at most 32%, scan
       shift, reset, latency at 128 and 512)
     - all passed; SLVT 179 of 80,578 cells, 0.22%; latency 387 and 1,357
       cycles
     - yes
   * - ``g1200``: hold at FF at least +10 ps, both modes
     - +11.5 ps in ``func`` and ``shift`` (+23.3 / +20.3 at SS / TT)
     - yes
   * - ``g1200``: cells, utilization, power reported
     - 80,569 placed cells, 55.1%; 114.8 mW at TT on the workload, of which
       memories 75.2 mW (estimate) and standard cells 39.7 mW
     - reported
   * - Base: SIGNOFF PASS with its goals (placed cells at most 82,000,
       setup at SS at least +60 ps, cell power below 36.8 mW)
     - SIGNOFF PASS, ``goals`` 12 of 12; 80,692 placed cells; setup +78.5
       / +188.9 / +245.2 ps at SS / TT / FF; standard cells 35.3 mW
       (102.1 mW in all, memories 66.8 mW estimate)
     - yes
   * - Base: hold at FF at least +10 ps, both modes
     - +11.9 ps in ``func`` and ``shift`` (+18.9 / +20.7 at SS / TT)
     - yes
   * - Both: whole-die DRC, no marker beyond stock rules
     - 0 markers outside the stock rules in both grades
     - yes
   * - Both: VIEWS PASS
     - VIEWS PASS in both grades, at d8c4a06 and at 52dcc2c
     - yes

Figures of the layouts
~~~~~~~~~~~~~~~~~~~~~~

Base: 1,311 hold cells after the tree, 79 at global route, 991 in the
repair after routing (all ``BUFx2``; the resizer's own ``RSZ-0032`` line
reads 585). Sign-off: clock latency 264.3 ps, skew 80.1 ps, clock slew
28.6 ps, port skew 30.5 ps at SS; static drop 1.41%; wire length
265,666 um; utilization 55.1%. Its worst hold at FF is
``u_fft_inverse/stages[7]`` ``out_imag[13]`` into a memory's
``wdata_in[27]``. Excerpt: ``runs/signoff_release_1_2_base_excerpt.txt``;
picture ``runs/layout_base_1_2.png``.

``g1200``: 1,256 hold cells after the tree, 40 at global route, 889 in
the repair after routing (``RSZ-0032`` reads 589). Sign-off: clock
latency 250.4 ps, skew 65.2 ps, clock slew 33.2 ps, port skew 27.3 ps at
SS; static drop 1.59%; wire length 265,849 um; utilization 55.1%. Its
worst setup is still the DFE's ``history_positive[3]`` to
``partial_vectors[29]`` (+27.5 ps), and its worst hold at FF
``u_spectral_mul/out_imag[0]`` into ``u_fft_inverse/stages[1]``
``stage_in_imag[0]``. Excerpt: ``runs/signoff_release_1_2_g1200_excerpt.txt``;
picture ``runs/layout_g1200.png``.

Against the earlier release run's layouts the repair added 591 more hold
buffers in the base grade and 518 more in ``g1200``; placed cells rose
by 0.7% and 0.6%, and the standard cells' power stayed at 35.3 mW (base)
and rose from 39.6 to 39.7 mW (``g1200``).

Earlier release run
-------------------

Release commit 3448272. Verdicts: ``g1200`` SIGNOFF PASS, VIEWS PASS,
whole-die DRC clean; base SIGNOFF OPEN (hold at FF +9.5 ps pending), and
SIGNOFF FAIL under ``--release``; VIEWS PASS, whole-die DRC clean.

The run was made in one fresh clone placed where ``lock`` finds the locked
files, with an empty ``build/`` (a link to an empty folder under
``/var/cache``) and an empty HOME for each command, at the default thread
counts (flow 8, reports 4) on this machine (15 cores, 47 GB). Both grades
were built side by side; their detailed routes and repair routes took
turns through the route lock. Times are UTC on 2026-12-24.

How the run went
~~~~~~~~~~~~~~~~

Steps 1 to 6 are the earlier attempts, which did not give a base layout.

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
7. Commit cd3b4ed split the repair stage into three sessions (repair,
   route, finish) and routes the whole die in a new session when the route
   of the changed nets fails (``runs/route_repair.rst``, trials 12 and 13).
   The clone was moved to it at 12:22 and ``make signoff`` and, three
   minutes later, ``make signoff-g1200`` ran. Every stage before the repair
   was up to date by its content stamp; the repair stage and all after it
   ran at cd3b4ed. Base: the route of the changed nets stopped on
   ``DRT-1231`` after 21 min, the whole-die route in a new session ended
   clean in 29.0 min, and ``make signoff`` passed (5,577 s). ``g1200``: 740
   nets routed again in 24.2 min, ``make signoff-g1200`` passed (3,591 s).
8. Commit d2a7e70 added the goal of hold at least +10 ps to both
   configurations and listed the base grade's miss in ``signoff/pending``.
   At 14:32, at cd3b4ed, ``make drc`` of both grades started side by side.
   At 14:33, at d2a7e70, ``signoff run signoff/jaconet_eq.toml --record``
   wrote the base grade's figures (831 s, SIGNOFF OPEN on the hold goal);
   they were committed as 3448272, which changes no flow input.
9. At 14:52, at 3448272, for each grade side by side: ``make signoff``,
   ``make views`` and ``signoff run ... --release``, one after the other.
   No flow stage ran again.
10. The base ``make signoff`` failed after 712 s: the kernel's
    out-of-memory killer ended its ``signoff run`` while both grades'
    sign-off runs and both whole-die DRCs ran at once (exit 2; every own
    check had passed). The base chain was stopped at 15:12 and restarted
    with one heavy run at a time: ``make views`` at once (light), then
    ``make signoff`` and ``signoff run ... --release`` after ``g1200``'s
    ``--release``.

So each layout was built from empty in this clone, synthesis to detailed
route at 20155ed and the repair stage on at cd3b4ed, whose flow files
equal 3448272's. No single uninterrupted ``make signoff`` from an empty
build of one commit has run. The commit that adds this record changes only
records and documents.

.. list-table::
   :header-rows: 1

   * - Command (commit)
     - Exit
     - Time
     - Result
   * - ``make signoff`` (cd3b4ed, from the repair stage)
     - 0
     - 5,577 s
     - SIGNOFF PASS, 29 passed, own checks passed (before the hold goal
       was added)
   * - ``make signoff-g1200`` (cd3b4ed, from the repair stage)
     - 0
     - 3,591 s
     - SIGNOFF PASS, 29 passed, own checks passed
   * - ``make drc`` (cd3b4ed)
     - 0
     - 3,244 s
     - DRC PASS: 0 markers outside the stock rules, 219,883 stock markers in 15 rules, 66 of 66 windows (``runs/drc_whole_die_1_2_base.txt``)
   * - ``make drc SIGNOFF_VARIANT=g1200`` (cd3b4ed)
     - 0
     - 3,214 s
     - DRC PASS: 0 markers outside the stock rules, 219,929 stock markers in 15 rules, 66 of 66 windows (``runs/drc_whole_die_1_2_g1200.txt``)
   * - ``signoff run signoff/jaconet_eq.toml --record`` (d2a7e70)
     - 0
     - 831 s
     - SIGNOFF OPEN: 27 passed; open: goals (hold); 17 figures written
   * - ``make signoff`` (3448272), first try
     - 2
     - 712 s
     - Own checks passed; its ``signoff run`` was killed by the kernel's
       out-of-memory killer (step 10)
   * - ``make signoff`` (3448272)
     - 0
     - 972 s
     - SIGNOFF OPEN: 28 passed; open: goals (``hold_slack_ns`` 0.00949 ns, at least 0.010, pending); not applicable: frozen, antenna, rebuilt, levels, faults; ``lock`` 3 of 3, ``record`` 19 of 19; own checks passed (floorplan and pins, SLVT 180 of 80,110 cells, 0.22%, scan shift, reset, latency 387 and 1,357 cycles) (``runs/signoff_release_1_2_base_excerpt.txt``)
   * - ``make signoff-g1200`` (3448272)
     - 0
     - 1,607 s
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; ``lock`` 3 of 3, ``record`` 18 of 18; own checks passed (floorplan and pins, SLVT 0.22%, scan shift of 8 chains with the ``scan_en`` change failing as it must, reset, latency 387 and 1,357 cycles) (``runs/signoff_release_1_2_g1200_excerpt.txt``)
   * - ``make views`` (3448272)
     - 0
     - 444 s
     - VIEWS PASS (``runs/views_check_release_1_2_base.txt``); run after the first base chain was stopped (step 10)
   * - ``make views-g1200`` (3448272)
     - 0
     - 438 s
     - VIEWS PASS (``runs/views_check_release_1_2_g1200.txt``)
   * - ``signoff run signoff/jaconet_eq.toml -D variant=base --release``
       (3448272)
     - 1
     - 637 s
     - SIGNOFF FAIL: 28 passed; failed: goals (``hold_slack_ns`` 0.00949 ns, at least 0.010; pending, which ``--release`` does not admit)
   * - ``signoff run signoff/jaconet_eq_g1200.toml -D variant=g1200
       --release`` (3448272)
     - 0
     - 644 s
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; nothing open

Earlier attempts (steps 1 to 6):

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
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Measured (release run, 3448272)
     - Met
   * - ``g1200``: SIGNOFF PASS at every corner in both modes
     - SIGNOFF PASS; setup +27.5 / +147.2 / +199.1 ps at SS / TT / FF
     - yes
   * - ``g1200``: own checks (floorplan and pins, SLVT at most 32%, scan
       shift, reset, latency at 128 and 512)
     - all passed; SLVT 179 of 80,060 cells, 0.22%; latency 387 and 1,357
       cycles
     - yes
   * - ``g1200``: hold at FF at least +10 ps, both modes
     - +11.5 ps in ``func`` and ``shift`` (+21.9 / +15.7 at SS / TT)
     - yes
   * - ``g1200``: cells, utilization, power reported
     - 80,051 placed cells, 54.9%; 114.8 mW at TT on the workload, of which
       memories 75.2 mW (estimate) and standard cells 39.6 mW
     - reported
   * - Base: SIGNOFF PASS with its goals (placed cells at most 82,000,
       setup at SS at least +60 ps, cell power below 36.8 mW)
     - every check passes; 80,101 placed cells; setup +79.9 / +188.0 /
       +245.8 ps at SS / TT / FF; standard cells 35.3 mW (102.0 mW in all,
       memories 66.8 mW estimate); own checks passed (SLVT 180 cells,
       0.22%; latency 387 and 1,357 cycles); verdict SIGNOFF OPEN, and
       SIGNOFF FAIL under ``--release``, on the hold goal below
     - these three goals yes; SIGNOFF PASS no
   * - Base: hold at FF at least +10 ps, both modes
     - +9.5 ps in ``func`` and ``shift`` (+20.2 / +16.1 at SS / TT);
       pending, so the verdict is SIGNOFF OPEN
     - no (pending)
   * - Both: whole-die DRC, no marker beyond stock rules
     - clean (0 markers outside the stock rules) (``g1200``); clean (0 markers outside the stock rules) (base)
     - yes
   * - Both: VIEWS PASS
     - VIEWS PASS (``g1200``); PASS (base)
     - yes

The base hold miss: the repair stage sized hold to +12 ps on the first
route's wires (400 hold buffers), its route of the changed nets stopped on
``DRT-1231``, and the whole-die route in a new session moved every wire.
The worst endpoint after it, ``u_fft_inverse/stages[7]`` ``out_real[9]``
into a memory's ``wdata_in[9]`` at FF, had not been among the repaired
ones. Three attempts (20155ed, 58cd843, cd3b4ed; ``runs/route_repair.rst``)
gave no layout, no layout, and +9.5 ps.

Figures of the layouts
~~~~~~~~~~~~~~~~~~~~~~

``g1200``: every figure of the sign-off report equals the development
build's of 20155ed's flow and the earlier release-run build's;
``record`` matched all 18. Flow: 1,256 hold cells after the tree, 40 at
global route, 371 in the repair after routing. Sign-off: clock latency
250.4 ps, skew 64.9 ps, clock slew 33.2 ps, port skew 27.1 ps at SS;
static drop 1.59%; wire length 265,599 um; utilization 54.9%.

Base: 1,311 hold cells after the tree, 79 at global route, 400 in the
repair after routing. Sign-off: clock latency 263.7 ps, skew 79.7 ps,
clock slew 29.3 ps, port skew 30.6 ps at SS; static drop 1.41%; wire
length 265,274 um; utilization 54.9%. Excerpt:
``runs/signoff_release_1_2_base_excerpt.txt``; picture
``runs/layout_base_1_2.png``.

Views check, seen failing
~~~~~~~~~~~~~~~~~~~~~~~~~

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
