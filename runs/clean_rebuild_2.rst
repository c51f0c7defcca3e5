Second clean rebuild and whole sign-off
=======================================

``make signoff`` ran in a fresh clone of commit d26294f with an empty
``build/`` and an empty HOME, in 4,634 s: the flow from synthesis to GDS at 8
threads, the project's checks of the final layout and ``signoff run
signoff/jaconet_eq.toml`` whole. The change from ``runs/clean_rebuild_1.rst``
is the flow's hold margin, 25 ps instead of 10, and the views' SDC. Verdict
OPEN: 27 checks passed and only ``record`` was open, because
``runs/signoff.csv`` did not exist. ``make signoff`` exited 0. Excerpt:
``runs/signoff_excerpt.txt``.

.. code-block:: text

   pass  setup/func/SS: 0.068924 ns (at least 0), u_dfe/history_valid[0]$_SDFF_PP0_/QN to u_dfe/partial_vectors[29]$_DFF_P_/D
   pass  hold/func/FF: 0.008132 ns (at least 0), u_spectral_mul/imag_real_low[7]$_DFF_P_/QN to u_config_regs/dfe_step[1]$_SDFF_PN0_/SI
   pass  drop/VDD: 1.4123 % (at most 3), 9.89 mV at u_fft_inverse/stages[6].butterfly_stage/memory_line.line/depth_32.macro (162.448, 10.704)
   pass  slew/func/SS: 0 pins over; worst u_fft_forward/stages[3].butterfly_stage/swap_imag$_SDFFE_PN0P_/SI 0.2298 ns (at most 0.32)
   SIGNOFF OPEN jaconet_eq (not signed off): 27 passed; open: record

.. list-table::
   :header-rows: 1

   * - Figure
     - First clean rebuild (hold margin 10 ps)
     - This run (hold margin 25 ps)
   * - Setup slack, func, SS / TT / FF
     - +71.3 / +214.1 / +261.4 ps
     - +68.9 / +196.8 / +248.7 ps
   * - Hold slack, SS / TT / FF
     - -4.8 / -1.5 / -2.4 ps
     - +26.8 / +16.8 / +8.1 ps
   * - Hold cells after the tree, and at global route
     - 2,284 and 89
     - 11,140 and 122
   * - Placed cells, utilization
     - 80,674, 55.1%
     - 89,563, 58.1%
   * - Power at TT on the workload
     - 102.1 mW
     - 103.6 mW
   * - Worst slew at SS
     - 235.6 ps
     - 229.8 ps
   * - Static IR drop, VDD / VSS
     - 1.41% / 1.15%
     - 1.41% / 1.15%
   * - Wire length, vias
     - 265,706 um, 683,860
     - 276,641 um, 728,574

The project's checks of the final layout passed: floorplan and scan
targets (starting utilization 53.7%, final 58.1%), SLVT share 0.20% (182 of
89,572 cells), the scan shift through all eight chains with 0 errors and the
bad ``scan_en`` timing failing as it must, the four-state reset check, and
the latency at 128 and 512 (387 and 1,357 cycles). The views written from
this layout read back in ``make -f Makefile.flow flow-views-check`` with
every timing arc within 10 ps of the block (``VIEWS PASS``).

Weakness: the 25 ps margin took hold repair after the tree from 2,284 to
11,140 cells, about 11% of the placed cells, for two endpoints that missed
by 4.8 and 0.7 ps. Most of them sit on short scan links and flop-to-flop
paths that the 10 ps margin had already closed. A margin for the input ports
alone in the flow SDC, on top of a global margin near 10 ps, should close
both misses with a small part of these cells; it has not been run.

``runs/layout.png`` is drawn from this layout's ``6_final.odb`` by
``openroad -python -exit flow/save_picture.py 6_final.odb runs/layout.png
--width 1000``.

Record
------

``signoff run signoff/jaconet_eq.toml --record -j 8`` on the same layout
wrote ``runs/signoff.csv`` (16 figures). Its verdict was FAIL with every check
passed but ``record``, whose one failure was the pending row for the record
itself ("nothing fails under the pending row jaconet_eq:record: remove the
row"). The row is gone from ``signoff/pending`` since commit 9bc0697.

Sign-off with the record
------------------------

With ``runs/signoff.csv`` and the empty pending list of commit 9bc0697,
``signoff run signoff/jaconet_eq.toml -j 8`` on the same layout (the clone's
build, not rebuilt) gave:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jaconet_eq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone outside this checkout's parent folder,
where the lock lies. In this checkout ``signoff run --only lock`` passes.
Excerpt: ``runs/signoff_excerpt.txt``.
