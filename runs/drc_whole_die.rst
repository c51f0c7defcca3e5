Whole-die DRC of release 1.1
============================

Sign-off's drc check runs the flow's KLayout deck
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) on a draw of 49 of the
die's 242 windows of 10 um. ``make -f Makefile.flow flow-drc`` (or ``make
drc`` for the signed-off variant) runs the same deck on every window of a
variant's ``6_final.gds`` as it stands, through ``scripts/drc_whole_die.py``.
The script counts the markers by rule, sets apart the rules that sign-off
counts as stock (*Sign-off help*, section *decks*), and fails on any other
marker, or when a window can't run or its report can't be read.

The run below checked release 1.1's GDS (the release run of commit 64ad056),
copied unchanged into the variant ``rel11_drc``:

.. code-block:: text

   /usr/bin/time -v make -f Makefile.flow FLOW_VARIANT=rel11_drc flow-drc

What the run covers
-------------------

The die (213.84 x 106.92 um) is cut into 66 windows of 19.4 x 17.8 um.
Each window file holds every drawn shape within 2 um of the window, which
is more than the deck's longest spacing (1.2 um on M8 and M9), and the taps
within 30 um, the reach of the latch-up rule ``ACTIVE.LUP.1``. Each window
runs flat on one thread, four windows at a time (``REPORT_THREADS``). A
marker belongs to the window that holds its centre, so that markers where
the shapes are cut at the margin count nowhere, and a marker on a window's
edge counts once.

The script draws the pins as metal in its run-time copy of the GDS. The
deck reads datatype 0 only, while the block's 346 signal pins on M5 stand
on the pin datatype (251) with no drawn M5 under them, so without the copy
the deck never sees the metal at the die's edge. The 234 M9 supply pins
have drawn M9 under them already. The vias come with the flow's GDS
(sign-off's ``gds/wires`` found none missing), and the run streams nothing
from the DEF, so the technology file's LEF paths play no part.

The six memory types have no layout, so the nine memories are empty cells.
Nothing inside them is checked, and neither is the spacing from wires to
their pins, which the GDS does not draw.

Result
------

The deck ran all its 258 rules on every window and found no marker outside
the stock rules, so the target passed (``DRC PASS``, exit 0). Every marker
lies in the same 15 stock rules that sign-off's draw of release 1.1 found,
about 5.4 times as many over 4.9 times the area:

.. code-block:: text

   Stock rules: 219706 markers in 15 rules
   Other rules: 0 markers in 0 rules
   DRC PASS

.. list-table::
   :header-rows: 1

   * - Rule (stock)
     - Sign-off, release run, 49 windows of 10 um
     - This run, 66 windows covering the die
   * - ``LIG.LISD.S.7``
     - 236
     - 2,772
   * - ``LIG.S.4-5``
     - 1,662
     - 6,724
   * - ``M1.S.2``
     - 1,765
     - 7,199
   * - ``M1.S.6``
     - 461
     - 1,861
   * - ``M4.S.3``
     - 5
     - 31
   * - ``M4.S.4``
     - 3
     - 13
   * - ``M4.S.5``
     - 176
     - 596
   * - ``M5.S.5``
     - 2
     - 16
   * - ``V0.S.1``
     - 75
     - 756
   * - ``V1.S.4``
     - 429
     - 1,712
   * - ``V2.M3.AUX.2``
     - 3,089
     - 13,261
   * - ``V4.M5.AUX.2``
     - 6,454
     - 30,000
   * - ``V5.M6.AUX.2``
     - 777
     - 4,356
   * - ``V6.M7.AUX.2``
     - 4,288
     - 27,440
   * - ``V7.M8.AUX.2``
     - 20,980
     - 122,969
   * - Total
     - 40,402
     - 219,706
   * - Other rules
     - 0
     - 0

The whole summary is ``runs/drc_whole_die_1_1.txt``.

Time and memory
---------------

The deck took 2,382 s over the 66 windows (40 min 54 s for the whole
target, 387% CPU), beside a flow run at 8 threads and another layout job.
A window took 50 to 210 s, the rows through the logic the longest. The
largest single process peaked at 0.65 GB (``/usr/bin/time -v``), and the
four deck processes together at 2.4 GB, well under the 12 GB allowed.

The earlier attempt
-------------------

An earlier run of the deck on the whole GDS ended after 7 s with these
lines:

.. code-block:: text

   "input" in: asap7.lydrc:70
   Writing report database: .../drc_full/6_drc.lyrdb ..
   Total elapsed: 3.640s  Memory: 631.00M
   ERROR: SignalException: SIGTERM in Executable::execute
     /opt/orfs/flow/platforms/asap7/drc/asap7.lydrc:70:in `execute'

This is no Ruby fault of the deck. KLayout reports a TERM signal from
outside in these words, at the statement where the deck stands. Line 70 of
the deck's text is ``nwell = input(1, 0)``, the first statement that reads
the layout, and the deck ran past it on the same GDS in every trial below.
Trial 0, stopped with a TERM, printed the same lines at its line 157. What
sent the signal to the earlier run is not recorded. Neither of the two
known traps applies. The GDS's pins stand on datatype 251 (16 is LIG in
this kit), which the pin copy above handles, and a LEF path only matters
when a GDS is streamed from the DEF.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Outcome
   * - 0
     - The deck as shipped (deep mode), whole GDS. The copy meant to set 4
       threads kept ``threads(8)``, because the deck has CRLF line ends.
     - Reached ``GATE.S.1`` (line 157 of about 540) after 7 min at 3.8 GB,
       about 1.9 cores busy. Stopped.
   * - 1
     - Flat, 30 um tiles with the deck's 1 um border, 4 threads
     - Reached ``GATE.AUX.2`` (line 160) after 4 min. Its 1 mm vertical
       sizing then ran in one statement for over 10 min, and a TERM did not
       stop it until the statement ended. Killed.
   * - 2
     - Windows of 20 um cut with a 1 um margin, flat, one thread each
     - 70 s and 0.5 GB for a window in the logic
   * - 3
     - The script, first version (windows of 19.4 x 17.8 um)
     - Every window's report was lost. KLayout took the relative report
       path from the deck's folder, failed to write it and still exited 0.
       Stopped after 23 windows. The script now passes absolute paths, and
       a window that logs an ``ERROR:`` fails.
   * - 4
     - The script as committed
     - The run above

Fail test
---------

The check was run twice on a copy of the same GDS with one M2 shape added
in the top cell, 10 nm above the routed M2 wire at (104.760, 59.976) to
(111.510, 59.994) um, with nothing else on M2 within 30 nm. Both runs
checked only the window that holds it (``DRC_AREA="104 59 106 61"``, 1 of
66 windows, 2 min 24 s and 2 min 51 s).

The first shape, a wire of 1 um by 18 nm from (104.760, 60.004), passed
(``Other rules: 0 markers``, ``DRC PASS``). The deck does not see it. Its
``M2.S.1`` drops every spacing marker that touches an M2 edge shorter than
36 nm, and between two straight wires the marker always touches the end of
the shorter one. ``M2.S.2`` and ``M2.S.6`` drop it as well. On a small GDS
of four such pairs of M2 wires, 10 and 12 nm apart, the deck gave no
marker, while two pads 54 nm and 200 nm tall, 10 nm from a wire, each gave
one ``M2.S.1``. The same rule pattern stands on M1 and M3. Wire spacing is
held by the router's own rules from the technology LEF, which sign-off's
routing check reads.

The second shape, a pad of 0.200 by 0.054 um at (105.060, 60.004), failed
as it must, with exit 2 from make:

.. code-block:: text

   Other rules: 1 markers in 1 rules
     M2.S.1                          1

   Markers of M2.S.1 (box in um, first 40)
       105.045    59.994   105.275    60.004
   DRC FAIL

What was not checked
--------------------

The inside of the nine memories and the spacing from wires to their pins,
as above. Two straight M2 wires closer than the spacing rule are not
flagged by the deck, as the fail test shows, and the same rule text on M1
and M3 suggests the same there (not tried). A marker whose shape depends on the shapes cut at a window's
margin can differ between neighbouring windows and, near the edge, be
counted in neither or in both. Sign-off's own items (the GDS against the
database, and its judgement of the markers) stay sign-off's, and this run
does not replace them.

Release 1.2
-----------

The release run of 1.2 (release commit e46d2ac, from an empty build) ran
``make drc SIGNOFF_VARIANT=g1200`` and ``make drc`` in its clone, at 4
windows at once each, on the final GDS of each grade built there.
``g1200``'s ran from 03:14 and the base grade's from 03:44 UTC, side by
side for 17 minutes. Both passed: 0 markers outside the stock rules,
every one of the 66 windows read. Full summaries:
``runs/drc_whole_die_1_2_base.txt`` and ``runs/drc_whole_die_1_2_g1200.txt``
(generated by the script, committed unchanged with a header line).

.. list-table::
   :header-rows: 1

   * - Grade
     - Windows
     - Stock markers (15 rules)
     - Other markers
     - Deck time
     - ``make drc`` time
   * - Base
     - 66 of 66
     - 219,921
     - 0
     - 2,539 s
     - 2,620 s
   * - ``g1200``
     - 66 of 66
     - 219,945
     - 0
     - 2,773 s
     - 2,857 s

The earlier release run at d8c4a06, on the same layouts, read the same
markers (219,921 and 219,945 stock, 0 other) in 2,980 s and 3,120 s.
The earlier release run of 1.2 (release commit 3448272, layouts of
cd3b4ed's flow with 400 and 371 hold buffers) read 219,883 (base) and
219,929 (``g1200``) stock markers, also with 0 other markers.

The stock counts differ from release 1.1's (219,706) only in the rules
that follow the cells' places and the wires (``M1.S.2``, ``M1.S.6``,
``M4.S.3`` to ``M4.S.5``, ``M5.S.5``, ``V1.S.4`` and ``V5.M6.AUX.2``);
what was not checked is as above.
