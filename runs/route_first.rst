First routed layout and whole sign-off run
==========================================

Source
------

Flow variant ``cts_trial``: the placed database of run ``place_rtl_22234ba``
(RTL of commit 22234ba, which is also the frozen RTL; 77,202 cells, placed
WNS +107.8 ps at SS with an ideal clock), copied and taken on from the clock
tree with the hooks of commit 66550a4. The clock tree and global route ran
at 4 threads, detailed route, fill and GDS at 12. A clean rebuild of variant
``base`` from synthesis with the same files reproduced the netlist
(identical ``1_2_yosys.v``), the placement (77,202 cells, +107.8 ps) and the
first detailed-route iteration (4,607 markers at 80%, as here); it was
stopped during detailed routing to free memory for the ECO, so it has no
GDS.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Clock tree (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``)
     - 544 s
     - 48 leaf buffers in the ungated register tree; the nine memories hung
       on ungated leaves 6.7 to 22.7 um away. Before repair: setup +88.3 ps,
       hold -77.4 ps. No setup repair needed; 4,431 hold buffers for 1,742
       endpoints. After: setup +84.1 ps, hold +7.5 ps (worst at FF, a
       128-deep register file's write data)
   * - Global route with the flow's repair and antenna check
     - 1,542 s
     - Overflow 0 on every layer (M2 33%, M3 29%, M4 7% used); 366,147 um;
       128 more hold buffers; 0 antenna violations; setup slack +58.1 ps
   * - Detailed route
     - 3,016 s, 23.4 GB peak
     - 0 violations after the last iteration
   * - Fill, final report, GDS merge
     - about 6 min
     - ``6_final.odb``, ``6_final.gds``, ``6_final.spef``

Whole sign-off
--------------

``signoff run signoff/jaconet_eq.toml -D variant=cts_trial --out
build/signoff/full -j 6``, both modes (func, shift) and all three corners,
in 1,850 s. Verdict FAIL: 25 checks passed; ``electrical``, ``ir``, ``rtl``
and ``record`` failed. Excerpt: ``runs/signoff_routed_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +98.0 / +210.4 / +259.7 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +16.7 / +9.8 / +0.4 ps
   * - Shift-mode setup slack, SS
     - +7.79 ns
   * - Clock latency, skew, slew (SS, TT)
     - 260 ps, 64 ps, 30.3 ps; port skew 28.9 ps against 46.9 ps
   * - Cells placed / logic / synthesized
     - 82,877 / 75,119 / 77,557
   * - Utilization (cells, taps and macros over the core)
     - 55.7%
   * - Wire length, vias
     - 258,729 um, 690,657
   * - Routing, DRC deck
     - 0 opens, 0 shorts, 0 router violations; 0 deck violations (49 of 242
       windows)
   * - Power, workload at TT
     - 102.3 mW (macros 66.8, clock 6.8, leakage 1.2)
   * - Static IR drop
     - 5.86% VDD, 5.94% VSS (limit 3%), worst at the east 64-deep register
       file of the inverse transform (207.49, 16.08)

Misses
------

- ``electrical``: 112 pins over the 320 ps slew limit at SS in both modes,
  worst 372.5 ps on the fanout nets of the twiddle tables
  (``u_fft_forward/stages[6].twiddle_after.twiddle/real_table``); the flow's
  placement estimate had them under the Liberty limit. The eight
  ``scan_out`` ports are driven straight by the chains' last flops, with no
  port buffer, because the chains are stitched after the flow buffers the
  ports. Both are taken up by the ECO stage (``flow/eco.tcl``).
- ``ir``: 5.9% static drop against 3%, at the register file in the south-east
  corner. The grid's M9 pins are the only feed; the macros reach the M6
  straps through M5 straps over their M4 pins. Not mended in this run.
- ``rtl``: the final netlist is proved equal to the synthesized one
  (``equiv`` passes) and the bench passes on both netlists (``gatesim``
  passes, 24 items), but the comparison with the RTL leaves
  ``m_axis_tuser`` and 614 of 6,419 registers' next states as differing;
  379 RTL registers have no partner in the netlist and 352 netlist registers
  none in the RTL. The cause is not found yet.
- ``record``: ``runs/signoff.csv`` did not exist.

The SPEF of this layout names the nine memory clock buffers with their
memories' hierarchical names, which OpenSTA does not find again when it
reads the file back (STA-1648/1650 warnings in the views run); the ECO
renames them.
