Release 1.0
===========

Release 1.0 is commit 68c24aa. In a fresh clone of that commit, with an
empty ``build/`` and an empty HOME, three commands ran one after the other
at the default thread counts (flow 8, reports 4) on this machine (15 cores,
47 GB):

.. list-table::
   :header-rows: 1

   * - Command
     - Exit
     - Time
     - Result
   * - ``make signoff``
     - 0
     - 5,000 s
     - SIGNOFF PASS: 29 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults. The project's checks of the final layout
       passed (floorplan, SLVT share, scan shift, reset, latency at 128 and
       512).
   * - ``make views``
     - 0
     - 349 s
     - VIEWS PASS (``runs/views_check_release.txt``)
   * - ``signoff run signoff/jaconet_eq.toml -D variant=base --release``
     - 0
     - 570 s
     - SIGNOFF PASS: 29 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults (``runs/signoff_release_excerpt.txt``)

The clone stood where ``lock`` finds the locked files, so ``lock`` ran and
passed (2 of 2 items); in the clean rebuilds it read N/A. ``record`` passed
18 of 18 items against ``runs/signoff.csv``.

Every one of the 90 figures of the two sign-off reports equals the figure of
the second clean rebuild (``runs/clean_rebuild_2.rst``, commit d26294f),
except the RTL simulation's run time. Since d26294f the flow has changed in
no file that the layout reads (the removed ECO stage and the views' scripts
only), and the flow runs at a pinned thread count. Detailed route took
38.5 minutes and 25.6 GB at 8 threads.

.. code-block:: text

   pass  setup/func/SS: 0.068924 ns (at least 0), u_dfe/history_valid[0]$_SDFF_PP0_/QN to u_dfe/partial_vectors[29]$_DFF_P_/D
   pass  hold/func/FF: 0.008132 ns (at least 0), u_spectral_mul/imag_real_low[7]$_DFF_P_/QN to u_config_regs/dfe_step[1]$_SDFF_PN0_/SI
   pass  drop/VDD: 1.4123 % (at most 3), 9.89 mV at u_fft_inverse/stages[6].butterfly_stage/memory_line.line/depth_32.macro (162.448, 10.704)
   SIGNOFF PASS jaconet_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Main figures of the release run: setup slack +68.9 / +196.8 / +248.7 ps
at SS / TT / FF, hold +26.8 / +16.8 / +8.1 ps (both modes), shift-mode setup
+7.73 ns at SS; clock latency 252.5 ps, skew 57.9 ps, clock slew 27.5 ps,
port skew 26.9 ps at SS; static drop 1.41% (9.9 mV); workload power 103.6 mW
at TT (macros 66.8); 89,563 placed cells (77,462 synthesized), 11,140 of
them added by hold repair after the tree; wire length 276,641 um; 0 router
violations. SLVT 182 of 89,572 cells (0.20%). Scan: 8 chains of 840 and 841
flops, 0 errors, the 8.8 ns ``scan_en`` change failing as it must.

Views
-----

``make views`` wrote eight views into ``build/views`` and read them back.
The port arcs of both timing models lie within 10 ps of the block's own
timing at the same corner (worst differences 1.0 ps at SS, 0.8 ps at FF,
output arcs; the clock-tree paths equal). The wrapper's 346 port nets routed
to a copy of the abstract at (43.2, 43.2) um with 0 violations. In the shift
mode the delivered constraints gave setup +7,764.0 / +7,857.1 ps and hold
+46.4 / +19.8 ps at SS / FF, on the registers that OpenSTA clocks there: it
left 6,326 of 6,735 register clock pins without a clock, because a clock
gate whose SE is held at 1 passes no edge in OpenSTA. The scan ports' arcs
in that mode were taken with ``scan_en`` free.

Trials for the abstract
-----------------------

Before the views' scripts were committed, a scratch script with the route
read-back's steps placed one copy of an abstract in a wrapper and routed
its 346 port nets with OpenROAD's global and detailed routers (four
threads), on the final layout of the second clean rebuild:

.. list-table::
   :header-rows: 1

   * - Abstract
     - Copy at
     - Result
   * - OpenROAD's, whole-layer cover on M1 to M9
     - (40, 40.5) um, off the M5 grid
     - DRT-0073, no access point on ``clk``
   * - OpenROAD's, whole-layer cover on M1 to M9
     - (43.2, 43.2) um
     - routed, 0 violations
   * - Cover cut out round each pin by 0.024 um (the M5 spacing) or 0.048 um
     - (43.2, 43.2) um
     - DRT-0073, no access point on ``clk``
   * - Cover cut out round each pin by 0.1 um
     - (43.2, 43.2) um
     - routed, 0 violations
   * - As committed: cover on M1 to M7, M8 straps, nothing else on M9
     - (40, 40.5) um
     - DRT-0073, no access point on ``clk``
   * - As committed
     - (43.2, 43.2) um
     - routed, 0 violations

The 0.1 um cut-out was not taken, because it would uncover any of the
block's own M5 wires beside the pins without stating them. The committed
check was seen failing on a views folder with the 0.048 um cut-out abstract
and a shift SDC that held ``scan_en`` at 0: ``VIEWS FAIL (4 failures)``, the
route session stopping with DRT-0073 and the case analysis reported.

Two tool limits met while writing the check: ``unset_input_delay`` after
delays with ``-reference_pin`` stopped the next timing update with ORD-2018
(OpenROAD 26Q2), so the shift-mode arcs take a session of their own; and the
delivered shift SDC leaves the gated registers unclocked in OpenSTA, as
above.

DRC beyond the default draw
---------------------------

Sign-off's deck checks a draw of 49 of the die's 242 windows, and
``--seed`` draws others. On the release layout, ``signoff run
signoff/jaconet_eq.toml --only drc --seed N`` ran for N = 1 to 21 and 41 to
50 (31 draws, about 8 to 9.5 minutes each at ``-j 4``): every one passed
with 0 violations (the stock markers that sign-off does not judge, 42,100
to 43,976 a draw, aside). ``scripts/drc_windows.py`` measured what the 32
draws, the release run's included, cover: 82.2% of the die's area
(``runs/drc_draws.txt``). The draws stopped adding area after about 20.
For comparison, the strips outside the core are 6.0% of the die and the
nine memories, which sign-off takes as black boxes, 7.6%.

The flow's KLayout deck (``asap7.lydrc``) was also started on the whole GDS
of the second clean rebuild, beside the release run. It was stopped after
47 minutes at 14.9 GB, at rule line 186, so that memory stayed free for the
release run's detailed route, and has no result.
