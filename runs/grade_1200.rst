1,200 MHz grade
===============

Grade ``g1200`` clocks the block at 833 ps with port budgets scaled by
833/937, on the outline of the base grade and from the same netlist. This
record holds the paths that decided the grade's levers and the runs that
followed.

Paths at 833 ps
---------------

The routed layout of release 1.1 was timed at SS with the grade's
functional constraints (``flow/constraints/g1200/func.sdc``), on the SS
parasitics that sign-off extracted for release 1.1, in OpenSTA with the
clock tree built. The worst slack was -32.9 ps and the TNS -59.0 ps:

.. code-block:: text

   -32.9  u_dfe/history_valid[0]/QN     -> u_dfe/partial_vectors[29]/D
   -22.9  u_dfe/history_valid[0]/QN     -> u_dfe/partial_vectors[4]/D
    -1.2  u_dfe/history_positive[0]/QN  -> u_dfe/partial_vectors[103]/D
    -1.1  u_dfe/history_positive[0]/QN  -> u_dfe/partial_vectors[102]/D
    -0.9  u_dfe/history_positive[0]/QN  -> u_dfe/partial_vectors[99]/D
    +4.1  u_fft_forward/stages[6].butterfly_stage/out_real[2]/QN
          -> u_fft_forward/stages[6].twiddle_after.twiddle/multiplier/rows_real[8]/D

The 130 endpoints within 60 ps of failing, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Below 0
     - Below 20 ps
     - Below 40 ps
     - Below 60 ps
     - Worst
   * - DFE feedback
     - 5
     - 12
     - 18
     - 26
     - -32.9 ps
   * - Twiddle multipliers of the transforms
     - 0
     - 6
     - 32
     - 60
     - +4.1 ps
   * - Spectral multiplier
     - 0
     - 1
     - 8
     - 35
     - +16.8 ps
   * - Stream input clock-gate enable
     - 0
     - 0
     - 1
     - 3
     - +37.8 ps
   * - Configuration to DFE
     - 0
     - 0
     - 0
     - 1
     - +54.5 ps
   * - Ports (``rst_n`` to the output stream)
     - 0
     - 0
     - 0
     - 5
     - +55.0 ps

No memory read or write and no butterfly path came within 60 ps. The DFE's
worst path runs from a history flop through 20 LVT cells (eight XOR gates)
into the first carry-save tree, and its launch clock passes a clock gate
and three delay buffers of the tree.

Levers
------

* Constraints only. The grade keeps the base netlist, because about 60
  endpoints in four units lie within 40 ps, and synthesis for 833 ps would
  map all 77,462 cells again.
* Vt and sizing. The flow's repair after placement, after the tree and at
  global route may swap these paths to SLVT, within the 32% share, and
  ``flow/recover_vt.tcl`` swaps back what has slack.
* Repair after routing. The routed layout is repaired once more on
  extracted parasitics (``runs/route_repair.rst``), for the last
  picoseconds of setup and for hold at FF.

Placement of the critical units and useful skew were held back, since the
first run met setup without them.

Runs
----

The first run of the grade (flow of this record, without repair after
routing) met setup everywhere. After the tree the flow's estimate was
+19.1 ps with 1,061 hold cells, at global route +4.5 ps with 47 more and no
overflow. Detailed route took 29.6 minutes and 23.9 GB, with 0 violations.
Sign-off (``--only`` of the layout groups) read:

.. code-block:: text

   setup_slack_func_SS_ns=0.027293 hold_slack_func_SS_ns=0.006984
   hold_slack_func_FF_ns=0.004632 placed_cells=79480 utilisation_pct=54.726
   power_mw=114.65 macro_power_mw=75.169 ir_drop_pct=1.5901 clock_skew_ns=0.066156
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[6]

The SLVT share was 0.24% (187 of 79,480 cells). The port fault is the
flow's, not the grade's: ``flow/stitch_scan.tcl`` joined each chain's
first scan input straight to its ``scan_in`` port, since the flow buffers
the ports before the chains exist. In release 1.1 a hold buffer happened
to sit on every ``scan_in`` net. The stitch script now takes each
``scan_in`` through a BUFx4 beside its pin, as it already did for
``scan_out``, in both grades.

The second run (flow of commit e1d36e6 with the repair stage's final
guide setting) took 1,256 hold cells after the tree and 40 at global
route, reached global route with +6.1 ps of setup in the flow's estimate
and no overflow, and routed with 0 violations. The repair after routing
added 371 hold buffers on 740 nets (``runs/route_repair.rst``). The whole
sign-off run with ``--record`` on that layout gave SIGNOFF PASS (28
checks passed; not applicable: frozen, antenna, rebuilt, levels, faults,
and record, which wrote the grade's figures), and the project's own checks
passed (floorplan, SLVT share, scan shift, reset, latency at 128 and 512).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First run, no repair after routing
     - Second run
   * - Setup slack, ``func``, SS / TT / FF
     - +27.3 / +145.2 / +197.6 ps
     - +27.5 / +147.2 / +199.1 ps
   * - Hold slack, ``func`` and ``shift``, SS / TT / FF
     - +7.0 / +12.4 / +4.6 ps
     - +21.9 / +15.7 / +11.5 ps
   * - Placed cells, utilization
     - 79,480, 54.7%
     - 80,051, 54.9%
   * - SLVT share
     - 0.24%
     - 0.22%
   * - Power, workload at TT (macros)
     - 114.7 mW (75.2)
     - 114.8 mW (75.2)
   * - Static IR drop
     - 1.59%
     - 1.59%
   * - Clock skew, port skew, clock slew
     - 66.2, 30.2, 26.0 ps
     - 64.9, 27.1, 33.2 ps
   * - Electrical
     - ``scan_in[6]`` without a port buffer
     - pass

Setup at SS needed no SLVT beyond the 0.2% that the base grade also
takes. The worst path is still the DFE's history-to-partial-vector path.
