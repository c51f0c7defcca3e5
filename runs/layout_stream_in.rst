Layouts after the stream_in change
==================================

Commit 7d10d8d changes ``stream_in``: ``s_axis_tready`` stays low from a
configuration packet's last word until the packet has been applied, so a
record that follows a packet at once is accepted with the input buffer
empty. Before it, a record offered right after response writes had
``tready`` low inside it and 723 cycles of latency instead of 709 (711
after register writes); the testbench's latency check caught it once the
vectors offered such records at once (at 868b067, 9 of the 12 bench
runs fail on the old RTL and all pass on the new). Both grades were laid out
again from the changed RTL. This record holds the runs, in order. Times
are UTC, 2026-12-25; the machine has 15 cores and 47 GB.

Run 1: both grades from an empty build at 868b067
-------------------------------------------------

One fresh clone at 868b067 with an empty ``build/`` (link under
``/var/cache``) and HOME, ``make signoff-g1200`` started at 11:49 and
``make signoff`` at 11:50, the routes taking turns through the route lock.
Synthesis gave 76,813 cells (sign-off's count).

Base grade: detailed route 38.0 min, 0 violations; repair stage 1,009 hold
cells, the route of the 2,004 changed nets clean in its first session
(26.9 min, no ``DRT-1231``); sign-off ended at 14:22 with SIGNOFF FAIL, 26
passed, three items failed (``runs/signoff_868b067_base_excerpt.txt``):

.. code-block:: text

   fail  port_skew/func/SS/clk: 0.0511 ns (at most 0.04685), u_fft_forward/stages[2].twiddle_after.twiddle/address[11]$_SDFFE_PN0P_/CLK at 0.3078, mean 0.2567; 10 of 354 port registers over
   fail  setup_slack_func_SS_ns: 0.048189 (at least 0.06)
   fail  setup_slack_ns: 0.048189, recorded as 0.07853 (within 0.0187)

The rest held: hold +11.3 ps at FF in both modes, 80,167 placed cells,
55.0%, cells 35.5 mW of 102.3 mW, bench, coverage and mutants (survivor 97
only), equivalence, LVS, DRC windows, IR drop.

``g1200``: detailed route 29.7 min; repair stage 903 cells; its route of
the changed nets stopped on ``DRT-1231`` (``u_fft_inverse`` stage 5
``taps_imag[10][4]`` ``SI``) after about 26 min, and the run was stopped
while the second session waited for the lock, once the two causes below
were known. Its flow read +21.6 ps of setup at SS and +45.4 ps for the
latest port register against a limit of 41.65 ps (5% of 833 ps), so it
would have failed the same clock check.

Causes
~~~~~~

*Setup at SS.* The worst path of the base layout (flow timing on the
extracted layout, equal to sign-off's +48.2 ps) runs from
``u_stream_in/head_valid`` through the command decode of ``config_regs``
(a NOR3x2 with 17 loads and a NAND2x2 with 14, slews of 112 and 147 ps) and
the record control's ``pop`` to the enables of the input queue's clock
gates, which the clock reaches 170 ps before the launching flop. The path
is not new, but in this layout it is the worst. The repair stage repaired
setup only below 0, so nothing touched it.

*Port skew.* Sign-off holds the registers on port paths within 5% of the
period of the mean clock arrival. The ungated register tree reaches the
``stream_in`` control registers (``s_axis_tready``, ``pin_valid``,
``packet_open``, ``record_closed``, ...), ``reset_early`` and the two ends
of scan chains 3 and 4 (the forward transform's stage-2 twiddle
``address[11]`` and ``address[12]``) 48 to 51 ps after the mean at SS; the
gated trees, which hold most registers, set the mean. In release 1.2 the
largest offset was 30.5 ps.

Fixes and trials
~~~~~~~~~~~~~~~~

* bb30b37: the repair stage repairs setup to 70 ps at SS in the base grade
  (the +60 ps goal and 10 ps for the route of the changed nets), and keeps
  70 ps when it inserts hold cells; ``g1200`` keeps a margin of 0 and a
  reserve of 60 ps. On the run-1 base layout it took the worst setup from
  +48.7 to +76.6 ps (resizer's figure) with 2 Vt swaps, a pin swap and a
  clone. A run of that stage (base, 14:02 to 14:45) was stopped in its
  route when the port-skew cause was known.
* bcc0d5c: ``flow/route_repair_ports.tcl`` finds the 354 port registers and
  measures each clock arrival at SS as the midpoint of its earliest and
  latest arrival; on the run-1 base layout its figures equal sign-off's
  (+49.5 ps at ``s_axis_tready``, +51.1 ps at ``address[11]``). That
  commit moved every port register more than 3% of the period after the
  mean to a new BUFx12f hung from the first net up the ungated tree that
  the clock reaches 30 ps or more before the mean (a trunk net
  ``clknet_1_*_clk_regs``); a buffer hung from the leaf's own input net
  gained nothing in a probe (+68.7 to +68.3 ps on placement estimates).
  Run 2 below shows what it cost.
* efc9d85: the late port registers' leaf buffers are swapped in place to
  the SLVT flavour of the same buffer, before the stage notes its nets, so
  no wire changes; on the run-1 base layout (extracted) this swapped 4
  leaves and took the largest offset from +51.1 to +44.4 ps and setup at SS
  from +48.0 to +55.8 ps. The repair stage also gained a second round that
  extracts the routed result again and repairs and routes once more only
  where hold at either corner is under 10 ps or the base grade's setup at
  SS under 60 ps.

Run 2: repair stage of both grades at bcc0d5c
----------------------------------------------

One clone at bcc0d5c whose ``build/`` held run 1's stages up to detailed
route of both grades: the flow's stamps hash each stage's input files, and
they matched for every stage but the repair stage, which alone ran again
(from 14:46). The base repair moved 20 port registers behind 4 new clock
buffers and added 1,101 cells (2,120 nets to route, clean in its first
session, 34.7 min); ``g1200`` moved 20 behind 5 buffers (largest offset
before 45.4 ps) and added 961 cells. The base finish, on the routed layout:

.. code-block:: text

   route_repair: after func slow setup 55.5 hold 22.6 ps
   route_repair: after func fast setup 254.1 hold 3.8 ps
   route_repair: port register at slow +22.9 ps from the mean: u_stream_in/pin_data[46]$_DFF_P_
   route_repair: port register at slow -27.9 ps from the mean: u_fft_forward/stages[2].twiddle_after.twiddle/multiplier/real_product_imag_digits[8]$_DFF_P_

The port registers were inside the limit, but the three new buffers on
``clknet_1_0_0_clk_regs`` and their wires took that trunk net from 10.4
to 27.9 fF, so its buffer's stage grew from 36.5 to 44.7 ps and half of the
register tree arrived 19 ps later (``head_valid``'s clock 328.8 to 347.1 ps
at SS). The stream_in path to the queue's clock gates, launched from that
half, fell back to +55.5 ps, and hold at FF to +3.8 ps at
``config_regs/response_address[5]``: the repair had timed the changed
trunk nets on estimates. A second-round repair session on that layout
(efc9d85's script, run alone and not routed) read the same +55.5 and +3.8
ps and added 38 hold buffers and a clone. The runs were stopped at 15:40
and both grades' repair stages ran again at efc9d85.

Run 3: repair stage of both grades at efc9d85
---------------------------------------------

The same clone at efc9d85, with run 1's stages up to detailed route (the
stamps again matched for all but the repair stage). ``make signoff`` and
``make signoff-g1200`` started at 15:46.

Base grade. First round: 4 leaf buffers swapped to SLVT, largest port
register offset at SS from +50.7 to +44.1 ps (limit 46.85); 1,007 cells
added and 1 resized, 2,003 nets routed again clean in one session (37.3
min). On the routed layout:

.. code-block:: text

   route_repair: after func slow setup 69.7 hold 21.9 ps
   route_repair: after func fast setup 267.5 hold 11.3 ps
   route_repair: port register at slow +44.4 ps from the mean: u_fft_forward/stages[2].twiddle_after.twiddle/address[11]$_SDFFE_PN0P_

Second round: both goals met, nothing repaired; its route session, which
only hands the layout on, waited about 20 min for the lock that
``g1200``'s route held (93f55fd removes that wait). ``make signoff``
exited 0 at 17:45 (7,167 s): SIGNOFF PASS, 29 passed, ``lock`` 3 of 3,
``goals`` 12 of 12, ``record`` 19 of 19; own checks passed (floorplan and
pins, SLVT 139 of 80,174 cells, 0.17%, scan shift of 8 chains with the
``scan_en`` change failing as it must, reset, latency 387 and 1,357 cycles
at lengths 128 and 512) (``runs/signoff_efc9d85_base_excerpt.txt``).

.. code-block:: text

   pass  port_skew/func/SS/clk: 0.044439 ns (at most 0.04685), u_fft_forward/stages[2].twiddle_after.twiddle/address[11]$_SDFFE_PN0P_/CLK at 0.3011, mean 0.2567; 0 of 354 port registers over
   figures: setup_slack_ns=0.069658 hold_slack_ns=0.011302 power_mw=102.33 cell_power_mw=35.548 synth_cells=76813

Setup at SS, TT and FF +69.7, +211.3 and +267.5 ps; hold in both modes
+21.6, +20.8 and +11.3 ps; 80,165 placed cells, 55.0%; power 102.3 mW at
TT (memories 66.8, an estimate; cells 35.5); IR drop 1.41% (VDD) and
1.15% (VSS); clock latency 256.7 ps, skew 85.3 ps, slew 29.3 ps; wire
265,082 um; 0 router violations. Picture: ``runs/layout_base_efc9d85.png``.

``g1200``. First round: 5 leaf buffers swapped to SLVT, largest port
register offset at SS from +45.4 to +38.3 ps (limit 41.65); its route of
the changed nets stopped on ``DRT-1231`` in each of its three sessions,
each time on a different pin that the repair had not touched
(``u_fft_inverse`` stage 5 ``taps_imag[10][4]`` ``SI``, then
``u_stream_out/m_axis_tdata[145]`` ``SE``, then
``u_spectral_mul/real_real_high[5]`` ``D``), after about 26 to 30 min each,
and the stage went on to route the whole die in a new session from 18:13:
34.9 min, 0 violations. The first round's finish then read:

.. code-block:: text

   route_repair: after func slow setup 18.9 hold 25.7 ps
   route_repair: after func fast setup 208.0 hold 10.8 ps

Its second round, final stage and sign-off were still running at 19:00,
when that session ended and stopped them; nothing of them was kept.

``g1200``, completed. The same clone was moved to 5d4717d, whose changes
since efc9d85 touch no input of any stage (93f55fd changes the recipe's
use of the route lock only; the rest are records), and ``make
signoff-g1200`` started again at 19:16. The stamps matched every stage up
to the first repair round, so it ran the second round, the final stage and
the checks. Second round:

.. code-block:: text

   route_repair: round 2 before func slow setup 18.9 hold 25.7 ps
   route_repair: round 2 before func fast setup 208.0 hold 10.8 ps
   route_repair: round 2: hold 10.8 ps and setup 18.9 ps meet the goals, nothing to repair

``make signoff-g1200`` exited 0 at 19:46 (1,788 s): SIGNOFF PASS, 29
passed, ``lock`` 3 of 3, ``goals`` 9 of 9, ``record`` 18 of 18; own checks
passed (floorplan and pins, SLVT 169 of 79,990 cells, 0.21%, scan shift of
8 chains with the ``scan_en`` change failing as it must, reset, latency 387
and 1,357 cycles at lengths 128 and 512)
(``runs/signoff_efc9d85_g1200_excerpt.txt``).

.. code-block:: text

   pass  setup/func/SS: 0.018873 ns (at least 0), u_dfe/history_positive[0]$_DFF_P_/QN to u_dfe/partial_vectors[29]$_DFF_P_/D
   pass  hold/func/FF: 0.010799 ns (at least 0), u_spectral_mul/out_imag[4]$_DFF_P_/QN to u_fft_inverse/stages[1].stage_in_imag[4]$_DFF_P_/D
   pass  port_skew/func/SS/clk: 0.039021 ns (at most 0.04165), u_fft_forward/stages[2].twiddle_after.twiddle/point[0]$_SDFFE_PN0P_/CLK at 0.2988, mean 0.2598; 0 of 354 port registers over
   pass  hold_slack_ns 0.010799 (at least 0.01)

Setup at SS, TT and FF +18.9, +149.7 and +207.9 ps at 833 ps; hold in
both modes +25.6, +19.8 and +10.8 ps; 79,981 placed cells, 54.9%; power
115.2 mW at TT (memories 75.2, an estimate; cells 40.0); IR drop 1.59%
(VDD) and 1.29% (VSS); clock latency 259.8 ps, skew 85.2 ps, slew 38.5 ps;
wire 264,116 um; 0 router violations. Setup at SS is 8.6 ps under release
1.2's (+27.5 ps), within the record's 16.7 ps; hold at FF is 0.8 ps over
the +10 ps goal. Picture: ``runs/layout_g1200_efc9d85.png``. ``make
views-g1200`` then passed (VIEWS PASS, 384 s,
``runs/views_check_efc9d85_g1200.txt``), and ``make drc
SIGNOFF_VARIANT=g1200`` found 0 markers outside the stock rules, 219,854
stock markers in 15 rules, on 66 of 66 windows (2,432 s,
``runs/drc_whole_die_efc9d85_g1200.txt``).

Base grade, after sign-off: ``make views`` VIEWS PASS (531 s,
``runs/views_check_efc9d85_base.txt``) and ``make drc`` 0 markers outside
the stock rules, 219,827 stock markers in 15 rules, 66 of 66 windows
(3,021 s, ``runs/drc_whole_die_efc9d85_base.txt``).

Run 4: rebuild from an empty build at 5d4717d
---------------------------------------------

A second fresh clone at 5d4717d with an empty ``build/`` (link under
``/var/cache``) and HOME. ``make signoff`` started at 19:17, then ``make
views`` and ``make drc`` in turn; ``make FLOW_VARIANT=g1200 flow-route``
ran beside them from 21:11 (to detailed route only).

Base grade: ``make signoff`` exited 0 at 21:16 (7,139 s), SIGNOFF PASS, 29
passed, with every figure equal to run 3's: the report excerpt written
from it by ``scripts/report_excerpt.py`` equals
``runs/signoff_efc9d85_base_excerpt.txt`` line for line apart from its
title. Every stage database up to ``6_final.odb`` has the same MD5 as run
3's (the repair stage's first round again swapped 4 leaves and added 1,007
cells; its second round changed nothing), and ``6_final.gds`` differs only
in the time stamps of its library and structure records (same MD5 with
those zeroed). ``make views`` VIEWS PASS (432 s) and ``make drc`` 0 markers
outside the stock rules, 219,827 stock markers in 15 rules, 66 of 66
windows (2,608 s; deck 2,529 s against run 3's 2,919 s, the same counts).

``g1200``: synthesis to detailed route in 3,496 s; ``1_synth.odb``,
``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and ``5_2_route.odb`` have
the same MD5 as run 1's. Its repair stage, final stage and checks were not
run from empty at this commit (about 3 h 40 min with run 3's three
``DRT-1231`` stops and whole-die route).
