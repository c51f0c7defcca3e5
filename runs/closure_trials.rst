Closure trials on variant base
==============================

These runs took the frozen RTL through the flow with the changes for the
misses of the first routed layout (``runs/route_first.rst``): a new power
grid, slew margin in the flow SDC, scan chains grouped by clock net, a port
buffer on each ``scan_out``, and register names kept through synthesis. Each
was judged at the floorplan, placement, clock tree or global route, and none
was routed. The figures are the flow's own, at SS, from its logs or from a
timing session on the stage's database with the flow SDC and the same
parasitic estimate as the stage.

Power grid
----------

The grid of the first layout fed the south-east register file through the
core's M6 straps from an M7 strap 4 to 13 um to its west, since the 21.6 um
M7 pitch ended short of the east edge. The new grid is in the specification's
power grid section. ``make -f Makefile.flow flow-grid`` solves the
floorplan's grid with the kit's resistances and the first layout's workload
power.

.. code-block:: text

   grid_drop: VDD worst 9.88 mV, 1.41% of 0.7 V (budget 2.0%), at u_fft_inverse/stages\[6\]...depth_32.macro
   grid_drop: VSS worst 8.72 mV, 1.25% of 0.7 V (budget 2.0%), ...

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Source
   * - First layout
     - 5.86%
     - 5.94%
     - sign-off, routed layout (``runs/route_first.rst``)
   * - First layout
     - 6.02%
     - 6.07%
     - ``flow-grid`` at the floorplan
   * - New
     - 1.41%
     - 1.25%
     - ``flow-grid`` at the floorplan

The analysis of the old grid lies within 0.2 points of sign-off's figure on
the routed layout, so the floorplan analysis stands for sign-off's. The
solver adds each macro's Liberty power at the default activity (0.27 W each)
to any power that it is given, so the analysis switches data activity off
and leaves the memories their Liberty power at the clock, 44.2 mW in all.

Slew, fanout and hold
---------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed WNS
     - After the tree
     - Hold cells after the tree
     - Global route
   * - A: max transition 270 ps, max fanout 20, HB delay cells free
     - +99.0 ps
     - +12.0 ps before hold repair, +7.9 after
     - 1,025
     - +0.2 ps after repair
   * - B: as A, HB delay cells barred
     - as A
     - +15.6 ps after hold repair
     - 2,720
     - not run
   * - C: max transition 270 ps, no fanout limit, HB barred
     - +133.3 ps
     - +64.8 ps before hold repair, +68.6 after; hold -64.1 to +7.0 ps
     - 2,674
     - +30.1 ps setup, +10.0 ps hold, overflow 0

In A the fanout limit split the DFE's history fanout into two BUFx2 stages
of 90 to 100 ps each, ahead of the tap clock gates' enables, and the worst
path after the tree ran from a history flop to
``u_dfe/tap_registers[0].tap_gate/gate/ENA``. The HB delay cells cut hold
repair to 1,025 cells, but five HB4xp67 on one memory write input took
477 ps at SS. Trial C drops the fanout limit and keeps the delay cells
barred. Grouping the scan flops by clock net took hold repair after the
tree from 4,431 cells (first routed layout) to 2,674, with 3 to 15 clock
branch changes per chain where there were 116 to 270.

At C's global route, 93 pins were over the flow's 270 ps limit with
global-route wires, all but one on the four INVx1 drivers of the twiddle
tables, which repair_design did not take up:

.. code-block:: text

   u_fft_forward/stages[6].twiddle_after.twiddle/imag_table/_313_/Y  270.0  310.3  -40.3 (VIOLATED)
   u_fft_inverse/stages[3].twiddle_before.twiddle/real_table/_313_/Y  270.0  300.8  -30.8 (VIOLATED)
   u_fft_inverse/stages[3].twiddle_before.twiddle/imag_table/_313_/Y  270.0  299.6  -29.6 (VIOLATED)
   u_fft_forward/stages[6].twiddle_after.twiddle/real_table/_313_/Y  270.0  297.4  -27.4 (VIOLATED)

A run of repair_design by hand on that database found one other net and
left these four. ``flow/pre_global_route.tcl`` now sizes up each inverter or
buffer that drives a slew violator before global route. Global route of C
again with it:

.. code-block:: text

   pre_global_route: round 1, 92 pins over the slew limit
   pre_global_route: u_fft_inverse/stages[3].twiddle_before.twiddle/imag_table/_313_ INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L
   ...
   pre_global_route: round 2, 0 pins over the slew limit
   worst slack max 29.6
   worst slack min 10.0

The worst pins were then long scan links between clock groups and the input
of ``scan_out_buffer_5``, at 260 to 266 ps. The first layout's routed slew
was 1.2 times its global-route estimate on the twiddle nets (372.5 against
310 ps), which would take these to about 320 ps, so the flow SDC now repairs
to 250 ps. That change went straight into the clean rebuild.

Not checked in these trials: detailed routing, DRC, sign-off.
