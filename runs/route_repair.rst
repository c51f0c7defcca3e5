Timing repair on the routed layout
==================================

Release 1.1 repairs hold only on global-route estimates, and its hold at FF
is +5.0 ps at sign-off. Flat chip timing reads hold inside a block 4 to 6 ps
worse than the block alone, so the target is now at least +10 ps at FF in
both modes, with setup at SS kept at +60 ps or more. ``flow/route_repair.tcl``
is a new stage (``flow-repair`` in ``Makefile.flow``) that runs on
``5_2_route.odb``, times it on extracted parasitics, repairs setup and then
hold, places the new cells, routes only the nets that changed, re-extracts,
places the fillers and writes ``5_3_repair.odb``, ``5_route.odb`` and
``5_route.sdc``.

The trials ran on a copy of the release 1.1 layout (variant
``base_repair``, grade base) at 6 threads. The stage times the layout
exactly as sign-off does, and its hold repair works, but its detailed
route fails on this layout, so the trial has no repaired layout, no final
stage and no sign-off run.

Timing against sign-off
-----------------------

The stage extracts with the platform's RCX rules and the via resistances
that the platform's ``setRC.tcl`` gives the cut layers (17.2, 11.8, 8.2 and
6.3 ohm, the same as sign-off's), reads that one SPEF at both corners, and
sources the grade's flow SDC after ``set ::clock_tree_built 1``. On the
release 1.1 layout its extraction equals sign-off's
(the release run's own extraction) line for line:

.. code-block:: text

   flow:     [INFO RCX-0045] Extract 79871 nets, 606588 rsegs, 606588 caps, 710992 ccs
   sign-off: [INFO RCX-0045] Extract 79871 nets, 606588 rsegs, 606588 caps, 710992 ccs

Endpoint by endpoint, the flow's hold slack at FF equals sign-off's
``func`` and ``shift`` figures within 0.01 ps on all 5,776 endpoints under
20 ps. At SS it is within 0.2 ps on the 1,540 endpoints under 40 ps. The
only larger differences, up to 2.1 ps, are on endpoints with 24 ps or more.

.. code-block:: text

   route_repair: before flow slow setup 71.1 hold 15.7 ps
   route_repair: before flow fast setup 251.2 hold 5.0 ps
   route_repair: before func slow setup 71.1 hold 15.7 ps
   route_repair: before func fast setup 251.2 hold 5.0 ps

The stage reports the flow's constraints and mode ``func``. Mode ``shift``
is left to sign-off, because with ``scan_en`` held at 1 OpenSTA stops the
clocks at the clock gates and leaves the gated registers untimed. A trial
that timed it anyway read +9.3 ps at FF against sign-off's +5.0.

Margin
------

Hold is repaired to 14 ps, 4 ps above the target, since commit d8c4a06
(trial 14); trials 1 to 13 used 12 ps. Since the stage reads sign-off's
hold to 0.01 ps before the repair, the margin is only for the new cells'
wires, which the repair estimates from the global route until the layout
is extracted again, and for a whole-die route if the route of the changed
nets fails. At 12 ps the whole-die route cost 2.5 ps in the base grade
(trial 13: 9.5 ps). At 14 ps (trial 14, release builds of d8c4a06) each
grade's worst endpoint after the stage is the one endpoint whose buffer the
repair took back again (next section): 11.9 ps in the base grade and 11.5
ps in ``g1200``, both within 0.1 ps of their value before the repair. Of
the other endpoints, the lowest read 12.6 ps in the base grade (an endpoint
at 14.1 ps before the repair, which it left alone, that lost 1.5 ps to the
route of the changed nets) and 13.2 ps in ``g1200`` (repaired from 7.2 to
14 ps, then 0.8 ps lost to the route). So the route of the changed nets
cost up to 1.5 ps, inside the 4 ps margin. The 11.5 ps that earlier
readings gave for ``g1200`` at 12 ps was the same left endpoint. The log
below is trial 1's.

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 440 endpoints with hold violations.
       final |       0 |     439 |            0 |    +0.3% |  12.001 |   0.000 | u_stream_out/m_axis_tdata[172]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 439 hold buffers.
   route_repair: 439 cells added, 0 resized, 0 removed
   route_repair: 878 nets to route again

Detailed placement moved only the new buffers (4.9 um at most, 199 um in
all), since every other cell was locked.

Route trials
------------

1. Route with the stored guides of every net, as the ECO recipe of the
   sign-off notes does (``global_route -start_incremental`` before the
   repair, ``odb::dbWire_destroy`` on the 878 nets, ``-end_incremental``,
   ``detailed_route``). Track assignment took the whole layout (297,728
   vertical wires), and the first pass reached 598,385 violations at 30%
   with 26.5 GB, as in trial 2 of "Hold repair at its causes". It was
   stopped there.
2. Guides kept on the 878 nets alone, the others' set aside. Track
   assignment then took 2,383 vertical wires, but the first pass still read
   598,404 violations at 30% and 978,107 at 60%, at 27.8 GB. Stopped.
3. As trial 2 with ``-droute_end_iter 0``, to see the markers. The first
   pass ended with 1,558,160 violations after 14.2 min and openroad then
   crashed (segmentation fault) before it wrote the DRC report. Peak
   29.8 GB, 22.4 min in all.

.. code-block:: text

   [INFO DRT-0184] Done with 2383 vertical wires in 8 frboxes and 1752 horizontal wires in 4 frboxes.
       Completing 30% with 598404 violations.
       Completing 60% with 978107 violations.
       Completing 100% with 1558160 violations.
   bash: line 1: 23844 Segmentation fault      /opt/orfs/tools/install/OpenROAD/bin/openroad ...

4. A control on the untouched ``5_2_route.odb``, in a session that only
   read it, set aside the guides of every net but one and ran
   ``detailed_route -droute_end_iter 0``. The first pass ended with 235
   violations (85 at 30%) and exited normally, at 22.1 GB and 16.7 min.

.. code-block:: text

   bare: guides cleared on 79870 nets, kept on _00_, no other change
       Completing 30% with 85 violations.
       Completing 100% with 235 violations.

The marker count grows by thirds of the die, as it does in a full route,
and in trials 2 and 3 the first third alone held about 600,000, so those
markers lie on the wires that stay, all over the layout, and not on the 878
nets. The router takes its own wires back with a few hundred markers (trial 4),
so the storm comes from something that the repair session does before the
route. A likely cause is ``extract_parasitics`` in the same session, which
may reorder the wires that it extracts, but this has not been tried. The next
trial should extract in a session of its own and hand the repair session
only the SPEF. Pin access took 4.0 to 4.6 min of each trial.

5. A test of that cause, without routing: a session read the release 1.1
   ``5_2_route.odb``, noted the wire of every 97th signal net, ran
   ``extract_parasitics`` and compared. The extraction rewrote 821 of the
   822 wires sampled, and each came out about half as long in its
   encoding, so the router saw every wire of the layout changed.

.. code-block:: text

   changed head_data\[103\]: ops 27 -> 15, len 47 -> 24
   changed net840: ops 21 -> 9, len 39 -> 15
   EXT_TEST changed wires: 821 of 822

The stage now extracts in a session of its own (``flow/extract_spef.tcl``),
once on ``5_2_route.odb`` and once on ``5_3_repair.odb``, and the repair
session reads only the SPEF.

6. The stage with that change on the ``g1200`` layout (first run of the
   grade with port buffers on ``scan_in``), guides kept on the changed nets
   alone, 8 threads. The route fell from 399 markers to 282 and 281 in
   three passes and was stopped there. Whether it would have cleared with
   more passes was not tried.
7. The same with the stored guides of every net. The markers fell from 399
   to 282, 281, 1 and 0, and the stage ended normally.

.. code-block:: text

   route_repair: before func slow setup 27.4 hold 22.9 ps
   route_repair: before func fast setup 198.4 hold 7.2 ps
   [INFO RSZ-0046] Found 370 endpoints with hold violations.
   route_repair: 371 cells added, 0 resized, 0 removed
   route_repair: 740 nets to route again
   route_repair: 740 nets routed again in 29.2 min, 0 violations
   route_repair: after func slow setup 27.5 hold 22.2 ps
   route_repair: after func fast setup 198.8 hold 11.5 ps
   route_repair: 371 cells added, 740 nets routed again, 34.7 min in all

The router's peak was 26.3 GB. Although only 740 nets changed, each pass
visits the whole die, so the route takes about as long as the first
detailed route's last passes. The 12 ps margin came out at 11.5 ps after
the new wires were extracted, so the new cells' wires cost 0.5 ps.

8. The base grade's first build of this stage (development build of
   e1d36e6): before repair, setup +78.7 ps at SS and hold +7.0 ps at FF;
   400 hold cells, 800 nets to route again. The router stopped in its
   second optimization pass with ``DRT-1231`` on
   ``u_stream_in/pin_data\[74\]$_DFF_P_/SI``, and the stage's retry looked
   the instance up without the router's escapes and failed. 20155ed keeps
   the escapes.
9. The release build of 20155ed, base grade (fresh clone, 8 threads): the
   same figures up to the route, and the same stop on the same pin. The
   retry removed the wires of ``u_stream_in/_0567_`` and stopped again in
   the second optimization pass, with ``DRT-1231`` on the ``SE`` pin of
   ``u_fft_forward/stages\[6\].twiddle_after.twiddle/multiplier/imag_product_imag_digits\[13\]$_DFF_P_``
   (net ``net3540``). The third try, with that net's wires removed too,
   went from 1,023 markers to 815, 816, 547 and 544, then ran 60 passes at
   544 with nothing to route, and the stage failed (``FLW-0793``) after
   94 min, peak 27.2 GB. Of the 544 markers, 483 were metal spacing, 49
   shorts and 12 end-of-line rules; 392 name ``VDD`` or ``VSS``, mostly
   against clock nets (``clknet_*`` and gated clocks) on M1 and M2, which
   the repair did not change.

.. code-block:: text

   route_repair: 400 cells added, 0 resized, 0 removed
   route_repair: 800 nets to route again
   [ERROR DRT-1231] Pin u_stream_in/pin_data\[74\]$_DFF_P_/SI does not have access point
   route_repair: DRT-1231 on u_stream_in/_0567_, their wires removed, routing again
   [ERROR DRT-1231] Pin u_fft_forward/stages\[6\].twiddle_after.twiddle/multiplier/imag_product_imag_digits\[13\]$_DFF_P_/SE does not have access point
   route_repair: DRT-1231 on net3540, their wires removed, routing again
       Completing 100% with 544 violations.
   [ERROR FLW-0793] route_repair: 544 routing violations, see build/flow/reports/asap7/jaconet_eq/base/5_3_repair_drc.rpt

Since then the stage removes the wires of the nets that ``DRT-1231`` names
once, and if that second route does not end clean either, it removes every
signal wire and routes the whole die from the kept guides, as a fresh
detailed route does. The guides of every net stay in the database, so
the whole-die route has the same global route as the first one, with the
new cells' nets from the incremental global route.

10. The release build of 58cd843, base grade, from the repair stage on:
    the same figures up to the route, the same stop on
    ``u_stream_in/pin_data\[74\]$_DFF_P_/SI``, and after the retry the
    same stop on the ``SE`` pin of ``net3540``. The stage then removed the
    wires of all 79,254 signal nets and routed the whole die from the kept
    guides: 6,483 markers after the first pass, then 1,027, 745 and 546,
    and 544 from the fifth pass on, through all 64 passes (26.3 min,
    peak 27.0 GB). The stage failed (``FLW-0791``). The 544 markers have
    the same make-up as in trial 9 (483 metal spacing, 49 shorts, 12
    end-of-line), and again name mostly the gated clocks' root nets
    (``clknet_0_*``) and the rails on M1 and M2, beside the clock gates'
    instances. The first detailed route of the same layout, before the
    repair, ended with 0 violations. In the ``g1200`` grade the stage
    routed only the changed nets and ended clean in both builds.

.. code-block:: text

   route_repair: try 2 ended with DRT-1231; wires of all 79254 signal nets removed, routing the whole die from the guides
       Completing 100% with 6483 violations.
       Completing 100% with 544 violations.
   [ERROR FLW-0791] route_repair: whole-die route did not end clean (544 violations), see build/flow/reports/asap7/jaconet_eq/base/5_3_repair_route_3.log

A route that converges to the same 544 markers from the old wires and
from none points at something that the stage's session gives the router
and the first route's session did not, or at the 400 new cells, rather
than at the route itself.

Control: the stage's session of 58cd843 with the two ``repair_timing``
calls taken out, on a copy of the same base ``5_2_route.odb`` (a scratch
variant outside the release build), removing every signal wire and
routing the whole die from the kept guides. It went 5,973, 449, 208, 3, 3,
3 and 0 markers and ended clean in 32.6 min (peak 26.0 GB). So the
session itself routes this layout clean, and the 544 markers come with
the 400 new cells. Since the markers sit at the clock gates and their
gated clocks' root nets, and not on the new cells' own nets, a likely
cause is new cells placed beside clock gates or clock buffers, whose
pins the router must then reach past the rails under the clock nets'
double-spacing rule; this has not been checked. The next trial should
keep the repair's new cells off the sites next to clock-tree cells
(placement padding on those masters during the stage's
``detailed_placement``) and judge it with this control.

.. code-block:: text

   probe: all signal wires removed, no repair, whole-die route
       Completing 100% with 5973 violations.
       Completing 100% with 449 violations.
       Completing 100% with 208 violations.
       Completing 100% with 3 violations.
       Completing 100% with 0 violations.
   [INFO DRT-0267] cpu time = 03:26:24, elapsed time = 00:32:33, memory = 23471.24 (MB), peak = 25980.41 (MB)

Two checks of that guess, on scratch copies of the same base
``5_2_route.odb``:

* The 400 new cells, placed by the stage as in trial 10, against the 544
  markers of trial 10: the median distance from a marker to the nearest
  new cell is 3.5 um (6.1 um for 544 random points on the die); 56
  markers touch a new cell and 169 lie within 2 um of one (73 random
  points). The markers lean towards the new cells but most are not beside
  one.
* Trial 11: the stage with the 136 clock-tree cells (clock gates, and the
  cells that drive a net with a non-default rule) padded by one site on
  each side during its ``detailed_placement``. The placement moved 0.1 um
  in all against trial 10 (153.5 against 153.4 um of displacement), the
  first two passes of the route read 475 and 272 markers as in trial 10,
  and the router stopped on the same ``DRT-1231`` pin. The trial was
  stopped there. Padding the locked clock-tree cells barely moves the new
  cells, so it neither confirms nor rules out the guess.

* Guides: a session of the stage (repair as in trial 10, route left out)
  noted every net's guides before the repair and compared them after
  ``global_route -end_incremental``. No net outside the 800 changed ones
  had new guides, and none of the 137 nets with a non-default rule was
  among the changed ones, so the incremental global route did not move
  the clock nets.
* Pin access: three sessions ran ``pin_access`` on the base
  ``5_2_route.odb`` alone, with the 400 new cells created at trial 10's
  places, and with them padded by one site. The preferred access points
  of all 261,822 connected pins were the same in the three.
* Trial 12: the stage's session of 58cd843 with repair and placement as
  in trial 10, and then, as the session's first and only detailed route,
  every signal wire removed and the whole die routed from the kept guides
  (``-droute_end_iter 8``). It went 5,939, 483, 201, 2 and 0 markers and
  ended clean after five passes. Trial 10's whole-die route had the same
  cells, nets and guides and kept 544 markers; it differed only in
  following two stopped routes in the same session.

So the 544 markers come from the router's state after a stopped route in
the same session, not from the new cells: the control routed clean because
it was the session's first route. The stage now runs in three sessions
(``flow/route_repair.tcl`` repairs, places and writes ``5_3_placed.odb``;
``flow/route_repair_route.tcl`` routes; ``flow/route_repair_finish.tcl``
times the routed layout and adds the fillers). The route first takes the
changed nets; if that session fails for any reason, ``make`` runs a new
session that routes the whole die from the kept guides. The retry that
removed the wires of the nets that ``DRT-1231`` names was dropped here,
since in the base grade it stopped on another pin each time it ran in the
stopped route's session; trial 14 brings it back with each retry in a new
session. Why the first route of the changed nets stops on ``DRT-1231`` in
the base grade is not known.

.. code-block:: text

   probe: wires of 79256 nets removed, whole-die route, 8 passes
       Completing 100% with 5939 violations.
       Completing 100% with 483 violations.
       Completing 100% with 201 violations.
       Completing 100% with 2 violations.
       Completing 100% with 0 violations.


13. The release build of cd3b4ed (three sessions), both grades, from the
    repair stage on, in the release-run clone. Base: 400 hold buffers and
    800 nets as before; the route of the changed nets stopped after 21 min
    on the same ``DRT-1231`` pin (272 markers at the time), and the new
    session's whole-die route went 5,939, 483, 201, 2 and 0 markers and
    ended clean in 29.0 min (peak 23.0 GB). ``g1200``: 371 cells, 740 nets
    routed again in 24.2 min (388, 282, 281, 0 markers), as in its
    earlier builds.

.. code-block:: text

   route_repair: before func fast setup 245.7 hold 7.0 ps
   route_repair: 400 cells added, 800 nets to route, 2.7 min
   [ERROR DRT-1231] Pin u_stream_in/pin_data\[74\]$_DFF_P_/SI does not have access point
   flow: route of the changed nets failed, routing the whole die in a new session
   route_repair: whole die routed again in 29.0 min, 0 violations
   route_repair: after func slow setup 79.9 hold 19.9 ps
   route_repair: after func fast setup 244.9 hold 9.5 ps

The base grade's hold at FF came out at +9.5 ps, under the 12 ps that the
repair sized on the first route's wires and under the +10 ps target:
the whole-die route changed every wire, and the worst endpoint after it,
``u_fft_inverse/stages[7].butterfly_stage/out_real[9]`` into a memory's
``wdata_in[9]``, was not among the 400 repaired. Sign-off read the same
+9.49 ps in both modes. The target is listed as pending. A second round
of the stage on the whole-die layout would repair it only if its route of
the changed nets ends clean; otherwise its own whole-die route moves the
wires again. Finding why the route of the changed nets stops on
``DRT-1231`` in the base grade is the next step.

14. Commit d8c4a06, in the release run of 1.2 from an empty build
    (``runs/release_1_2.rst``). Two changes, both from trial 13. First,
    when the route of the changed nets stops on ``DRT-1231``, ``make``
    now runs it again in a new session with the wires of the named pin's
    net removed too, up to three sessions, before the whole-die route.
    The earlier retry on named nets (20155ed) ran in the session of the
    stopped route and kept its markers; trial 12 showed that a new session
    starts clean. Second, hold is repaired to 14 ps in place of 12: the
    whole-die route of trial 13 lost 2.5 ps of FF hold against the
    repair's estimate, so 12 ps left +9.5 ps; 14 ps keeps +10 ps after
    such a loss.

    Base: 991 hold buffers, 1,981 nets. The first session stopped at the
    start of its third pass on the same pin as in trial 13
    (``u_stream_in/pin_data[74]`` scan input; 879 and 335 markers after
    the first two passes); the second, with that pin's net
    ``u_stream_in/_0567_`` also routed afresh, passed that point and
    stopped at the start of its third pass on another flop's scan enable
    (``u_fft_forward/stages[6]...imag_product_imag_digits[13]``, net
    ``net3540``; 874, 338 markers); the third, with both nets, went 899,
    344, 338, 4, 2, 2 and 0 markers and ended clean in 33.3 min. No
    whole-die route ran. ``g1200``: 889 hold buffers, 1,775 nets; the
    first session stopped on a scan enable
    (``u_fft_forward/stages[4]...taps_real[11][1]``, net ``net3751``;
    710, 339 markers), the second went 712, 343, 333 and 0 and ended
    clean in 29.6 min. Each named pin belongs to an ``SDFHx1`` scan flop
    that the repair did not touch; why its access point goes missing in
    the third pass is not known.

.. code-block:: text

   route_repair: 991 cells added, 1981 nets to route, 4.5 min
   [ERROR DRT-1231] Pin u_stream_in/pin_data\[74\]$_DFF_P_/SI does not have access point
   flow: DRT-1231 on u_stream_in/pin_data\[74\]$_DFF_P_/SI (try 1), its net's wires go too in the next session
   [ERROR DRT-1231] Pin u_fft_forward/stages\[6\].twiddle_after.twiddle/multiplier/imag_product_imag_digits\[13\]$_DFF_P_/SE does not have access point
   route_repair: wires of net u_stream_in/_0567_ removed, since DRT-1231 named its pin u_stream_in/pin_data\[74\]$_DFF_P_/SI
   route_repair: wires of net net3540 removed, since DRT-1231 named its pin u_fft_forward/stages\[6\].twiddle_after.twiddle/multiplier/imag_product_imag_digits\[13\]$_DFF_P_/SE
   route_repair: 1983 nets routed again in 33.3 min, 0 violations
   route_repair: after func slow setup 78.5 hold 19.4 ps
   route_repair: after func fast setup 245.7 hold 11.9 ps

The base grade's hold at FF is +11.9 ps in the stage's timing, against
the repair's 14 ps: the route of the changed nets lost 2.1 ps here. In
``g1200`` the worst endpoint after the stage,
``u_fft_inverse/stages[1].stage_in_imag[0]`` (+11.5 ps), read +11.7 ps
before the repair and was left as it was, so the larger margin did not
move ``g1200``'s worst hold (+11.5 ps at 12 ps too); its hold buffers
rose from 371 to 889. Why the repair left that endpoint under its margin
was not examined; the hold cells' setup reserve of 60 ps at SS, which
paths in ``g1200`` do not have, may hold it back.

The buffer that the repair takes back
-------------------------------------

In both grades the hold repair leaves exactly one endpoint below its
margin, and it is the grade's worst hold at FF at sign-off. A probe
session read the release builds of d8c4a06 (release-run clone) without
writing anything: it loaded ``5_2_route.odb``, extracted and timed it as
the stage does, and ran the same ``repair_timing -hold`` with the
resizer's debug output (``set_debug_level RSZ repair_hold 3``). Its
repair matched the stage's: the same number of buffers (``RSZ-0032`` 585
and 589) and the same fall in the ``Buffers`` column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ``g1200``
   * - Endpoint left (hold at FF before the repair; after the stage)
     - ``u_fft_inverse/stages[8]`` memory ``wdata_in[27]`` (12.0; 11.9 ps)
     - ``u_fft_inverse/stages[1].stage_in_imag[0]`` ``D`` (11.7; 11.5 ps)
   * - Buffer that the repair inserted there
     - ``u_fft_inverse/stages[7].butterfly_stage/hold5589``
     - ``u_spectral_mul/hold5591``
   * - Buffers inserted by the repair (debug lines)
     - 992 (``hold5183`` to ``hold6174``)
     - 890 (``hold5291`` to ``hold6180``)
   * - Buffers in the database after it
     - 991; ``hold5589`` is absent from ``6_final.odb``
     - 889; ``hold5591`` is absent from ``6_final.odb``
   * - ``Buffers`` column at that insert
     - 399 at iteration 400, 2 at 410 (two inserts after ``hold5589``)
     - 299 at iteration 300, 8 at 310 (eight inserts after ``hold5591``)
   * - ``RSZ-0032``
     - 585, the inserts after the fall (991 = 406 + 585)
     - 589 (889 = 300 + 589)
   * - The probe's own timing of the endpoint after its repair
     - 16.7 ps
     - 16.4 ps

So the resizer took that one buffer out again and its counter fell to
zero with it. Further probes with the same repair then looked at the
endpoint (``PROBE_BUFFER``): in both grades the buffer was absent from
the database and from OpenSTA's netlist, and the path ran as before the
repair, but the net at the flop's output now read more load than
extracted, 4.2 fF against 2.9 fF in the base grade (clock-to-output 38.1
ps against 33.3 ps, endpoint 16.7 ps) and 4.8 fF against 3.2 fF in
``g1200`` (40.2 against 36.2 ps, endpoint 16.4 ps). The repair had put the net back on estimated parasitics, which
read it heavier than the extraction, so the endpoint looked repaired and
no later pass went back to it; invalidating the session's delays
(``sta::delays_invalid``) read the same 16.7 ps. Extracted again in the
stage's last session, the endpoints read 11.9 and 11.5 ps.

The debug output gives no reason for the take-back. In the base grade it
is not the setup guard of ``-setup_margin``, since the worst setup
(+78.7 ps) is above the 60 ps reserve and the endpoint has +374.5 ps; in
``g1200`` the worst setup (+27.4 ps) is below the reserve, so the guard
may be what acted there. The hold cells of the tree and of the global
route show no fall in their tables (release builds' logs). Both grades
meet the +10 ps goal with the endpoint left. A fix would repair hold once
more after the stage's extraction, where the taken-back endpoint reads
its true slack, at the cost of another route of the changed nets, or
buffer the endpoints still under the margin one by one
(``insert_buffer``); neither has run.

Repair stage, before and after (release run of 1.2, d8c4a06)
------------------------------------------------------------

Flow extraction and timing of the stage; sign-off's figures of the final
layouts are in ``runs/release_1_2.rst``. The release run of e46d2ac, from an
empty build with the same flow files, gave the same figures and stopped on
the same pins; its clean route sessions took 34.6 min (base) and 27.5 min
(``g1200``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, before
     - Base, after
     - ``g1200``, before
     - ``g1200``, after
   * - Setup at SS / FF, ``func`` and flow constraints
     - +78.7 / +245.7 ps
     - +78.5 / +245.7 ps
     - +27.4 / +198.4 ps
     - +27.5 / +198.7 ps
   * - Hold at SS / FF, ``func`` and flow constraints
     - +19.2 / +7.0 ps
     - +19.4 / +11.9 ps
     - +22.9 / +7.2 ps
     - +22.7 / +11.5 ps
   * - Cells added
     -
     - 991 hold buffers
     -
     - 889 hold buffers
   * - Nets routed again
     -
     - 1,983 (1,981 changed, 2 named by ``DRT-1231``)
     -
     - 1,776 (1,775 changed, 1 named by ``DRT-1231``)
   * - Route sessions
     -
     - 3: two stopped on ``DRT-1231`` at their third pass, the third
       clean in 33.3 min
     -
     - 2: one stopped on ``DRT-1231``, the second clean in 29.6 min

Repair stage, before and after (release-run clone, cd3b4ed)
-----------------------------------------------------------

Flow extraction and timing of the stage; sign-off's figures of the final
layouts are in ``runs/release_1_2.rst``. The release run of e46d2ac, from an
empty build with the same flow files, gave the same figures and stopped on
the same pins; its clean route sessions took 34.6 min (base) and 27.5 min
(``g1200``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, before
     - Base, after
     - ``g1200``, before
     - ``g1200``, after
   * - Setup at SS / FF, ``func`` and flow constraints
     - +78.7 / +245.7 ps
     - +79.9 / +244.9 ps
     - +27.4 / +198.4 ps
     - +27.5 / +198.8 ps
   * - Hold at SS / FF, ``func`` and flow constraints
     - +19.2 / +7.0 ps
     - +19.9 / +9.5 ps
     - +22.9 / +7.2 ps
     - +22.2 / +11.5 ps
   * - Cells added
     -
     - 400 hold buffers
     -
     - 371 hold buffers
   * - Nets routed again
     -
     - 800, then the whole die (79,256 signal nets)
     -
     - 740
   * - Route time
     -
     - 21 min stopped, then 29.0 min whole die
     -
     - 24.2 min

Summary of trials 1 to 3 on the release 1.1 layout
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (sign-off)
     - Flow, before repair
     - Flow, after repair
   * - Setup slack at SS, ``func``
     - +71.1 ps
     - +71.1 ps
     - not routed
   * - Setup slack at FF, ``func``
     - +250.8 ps
     - +251.2 ps
     - not routed
   * - Hold slack at SS, ``func`` and ``shift``
     - +15.7 ps
     - +15.7 ps (``func``)
     - not routed
   * - Hold slack at FF, ``func`` and ``shift``
     - +5.0 ps
     - +5.0 ps (``func``)
     - +12.0 ps estimated by the repair
   * - Cells added, nets to route again
     -
     -
     - 439 buffers, 878 nets
   * - Detailed route of the changed nets
     -
     -
     - failed, 1,558,160 violations after the first pass, crash

Trials 1 to 3 did not reach the final stage. The stage has since run to
sign-off in grade ``g1200`` (trial 7 and the release build, where
sign-off read hold +11.5 ps at FF, so the 2 ps allowance held with 1.5 ps
to spare). In the base grade trials 8 to 11 produced no layout; trial 12 found the
cause, and the release build of the three-session stage is recorded in
the release run's record.
