Views: pin access and supply pins
=================================

The views of the release 1.0 layout were written and checked again with two
changes to the views flow. The abstract's M5 cover is cut out round each
signal pin, with the layout's own shapes inside each cut-out kept covered,
and both timing models give ``VDD`` and ``VSS`` as supply pins. The layout
is the release run's (``6_final.odb``, ``6_final.def``, ``6_final.spef``),
read as it stands; no stage of the flow ran. The two commands ran one after
the other at 4 threads, with ``RELEASE`` the release run's results folder
and ``WORK`` a scratch folder outside the checkout:

.. code-block:: text

   make -f Makefile.flow FLOW_WORK=WORK/flow FLOW_RESULTS=RELEASE VIEWS_SOURCE= \
     VIEWS_DIR=WORK/views REPORT_THREADS=4 flow-views
   make -f Makefile.flow FLOW_WORK=WORK/flow FLOW_RESULTS=RELEASE \
     VIEWS_DIR=WORK/views VIEWS_CHECK_WORK=WORK/views_check REPORT_THREADS=4 flow-views-check

``flow-views`` took 157 s and ``flow-views-check`` 176 s. Both exited 0,
and the check ended in ``VIEWS PASS``.

.. code-block:: text

   abstract_lef: M5 cut out round 346 pins by 0.1 um, 19 shapes of the layout kept covered round 7 of them
   check_views: cut-outs: 346 of 346 signal pins have a cut-out on M5; 416 layout shapes within 0.3 um of them, other shapes than the pin's own wire near 13 pins, uncovered within 0.024 um round 0 pins
   check_views: jaconet_eq_slow.lib: VDD is a primary_power pg_pin at 0.63 V
   check_views: supply at slow: 142 inputs of the copy, 0 unconstrained and 1 held by case analysis, VDD and VSS not among the signal pins
   check_views: route: 346 of 346 wrapper nets routed to the copy at (43.20, 43.20) um, 0 violations

.. list-table::
   :header-rows: 1

   * - Figure
     - Views of the release run
     - Views rerun
   * - M5 obstruction rectangles
     - 1, over every signal pin
     - 368 (349 around the cut-outs, 19 kept over the layout's shapes)
   * - Wrapper route, nets and violations
     - 346, 0
     - 346, 0 (no DRT-0073)
   * - ``VDD`` and ``VSS`` in the timing models
     - plain input pins
     - ``pg_pin`` at 0.63 V (SS) or 0.77 V (FF) and 0 V
   * - Port arcs compared, both corners
     - 1,376 each, within 10 ps
     - 1,376 each, within 10 ps, the same worst arcs

Cut-out clearance
-----------------

The clearance was found with the route session of the views check, on
abstracts from ``flow/abstract_lef.py`` with its clearance changed in a
scratch copy. The first two rows are the trials of run record *Release 1.0*.

.. list-table::
   :header-rows: 1

   * - Cut-out round each pin
     - Result
   * - 0.024 um, 0.048 um (release trials)
     - DRT-0073, no access point on ``clk``
   * - 0.048 um, 0.07 um
     - DRT-0073, no access point on ``block/clk``
   * - 0.072 um, 0.08 um, 0.1 um
     - 346 nets routed, 0 violations

The step lies at the 0.072 um that the kit's M5 spacing table asks next to
metal wider than 0.025 um, which is how the router takes an obstruction.
The committed 0.1 um keeps a margin over it.

Shapes in the cut-outs
----------------------

A plain 0.1 um cut-out would have uncovered shapes of the layout round 7 of
the 346 pins. Round ``s_axis_tdata[61]`` the wire of ``s_axis_tdata[62]``
lies inside the cut-out, 0.072 um from the pin. Round ``m_axis_tuser`` and
``s_axis_tdata[81]`` another net's wire lies 0.12 um from the pin, within
the M5 spacing of the cut-out's edge. Round ``m_axis_tvalid``,
``s_axis_tdata[72]``, ``s_axis_tdata[84]`` and ``s_axis_tdata[103]`` the
pin's own net runs on a neighbouring track into the cut-out. The LEF writer
keeps these 19 shapes covered, grown by 0.024 um.

The LEF writer reads the shapes from the database (``flow/pin_shapes.tcl``),
and the check reads them from the layout's DEF. Within 0.3 um of the pins
both found the same 416 M5 shapes, box for box.

A scratch run of the same database query on M4 and M6 found other nets'
M4 wires within 0.1 um of 117 pins and no M6 shape within 0.3 um of any
pin. M4 and M6 keep their whole cover, for the reason given in the
integration guide, section Pin access.

Seen failing
------------

The check was run on two doctored copies of the views folder, each with one
view replaced. A plain cut-out abstract, written by ``flow/abstract_lef.py``
from the same database query with its shape lines removed, failed on the
cut-outs and still routed, which is why the route alone can't hold the
cut-outs:

.. code-block:: text

   check_views: cut-outs: 346 of 346 signal pins have a cut-out on M5; 416 layout shapes within 0.3 um of them, other shapes than the pin's own wire near 13 pins, uncovered within 0.024 um round 7 pins
   check_views:   s_axis_tdata[61]: 3 shapes uncovered, first of s_axis_tdata[62] at (43.344, 106.704) (43.368, 106.824)
   check_views: FAIL LEF cut-outs uncover 19 shapes of the layout round 7 signal pins (first ['m_axis_tuser', 'm_axis_tvalid', 's_axis_tdata[103]'])
   check_views: route: 346 of 346 wrapper nets routed to the copy at (43.20, 43.20) um, 0 violations
   VIEWS FAIL (1 failures)

The release run's timing models, with ``VDD`` and ``VSS`` as plain inputs,
failed on the supply pins at both corners (12 failures, four of the SS
lines here), while their port arcs still matched the block's:

.. code-block:: text

   check_views: FAIL jaconet_eq_slow.lib has no pg_pin VDD
   check_views: FAIL jaconet_eq_slow.lib: OpenSTA reads ['VDD', 'VSS'] as signal pins (input, input)
   check_views: FAIL jaconet_eq_slow.lib: 2 inputs of the copy unconstrained in a chip's session (first ['block/VSS', 'block/VDD'])
   check_views: FAIL jaconet_eq_slow.lib: the copy has 144 inputs, the netlist 142
   VIEWS FAIL (12 failures)

Not run
-------

``make signoff`` and the flow's layout stages were not run, and the layout
is unchanged. The abstract was routed by OpenROAD's router only. The layout
picture with its legend was drawn from the release layout in the scratch
folder and is not the committed ``runs/layout.png``, which will be drawn
again from the next layout.
