Hold repair at its causes
=========================

Release 1.0 repaired hold to a global margin of 25 ps, and the clock-tree
stage added 11,140 hold cells for it (12.4% of the placed cells). This
record sorts those cells by the class of endpoint they serve, finds the
cause in each class, and gives the fix that release 1.1 takes.

Classes in release 1.0
----------------------

``scripts/hold_classes.tcl`` follows each hold buffer's chain to the pins
that it ends on and back to its driver, and counts the cell once, in the
first class that applies: a memory input, a path from an input port, a scan
input (``SI``), or else functional data. On the release 1.0 database after
the tree, with the tool's own lines from the tree stage's log:

.. code-block:: text

   [INFO RSZ-0046] Found 8661 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11140 hold buffers.
   hold_classes: 11140 hold cells in .../4_cts.odb
   hold_classes: memory_input        467
   hold_classes: port_input          426
   hold_classes: scan_input         8579
   hold_classes: functional_data    1668
   hold_classes: output_port           0

To see what each class needed, the hold buffers were taken out of that
database again and every endpoint timed with the flow's SDC and placement
estimates, as the flow times them after the tree. Endpoints by hold slack
at FF (the worst corner for every class but the ports):

.. list-table::
   :header-rows: 1

   * - Class
     - below -10 ps
     - -10 to 0
     - 0 to 10
     - 10 to 20
     - 20 to 25
   * - Scan input
     - 2
     - 3
     - 76
     - 4,749
     - 1,210
   * - Functional data
     - 24
     - 90
     - 174
     - 603
     - 1,297
   * - Memory input
     - 205
     - 26
     - 25
     - 28
     - 13
   * - Input port (SS)
     - 129
     - 15
     - 1
     - 1
     - 2

Causes:

* Scan inputs. A scan link is one flop's ``QN`` wired to the next flop's
  ``SI``, and at FF it has 10 to 20 ps of hold straight after the tree. The
  chains already change clock branch only 3 to 15 times each, so skew is
  not the cause: the 25 ps margin itself is, and it put two or three
  buffers on some 6,000 links. Chain order and flop placement would gain
  nothing at a margin of 10 ps, where 81 scan inputs are short.
* Memory inputs. Each memory input needs 50 ps of hold (the memories'
  Liberty), and each memory was clocked through a buffer of its own below a
  leaf, up to 110 ps after the flops that feed it. The worst input,
  ``wdata_in[23]`` of the forward transform's 128-word file, missed by
  70.7 ps before repair.
* Input ports. A port's budget counts from the mean clock arrival, and the
  input registers of ``u_stream_in`` sit on a gated branch about 30 ps
  later (``s_axis_tdata[48]`` to ``u_stream_in/pin_data[48]``: -30.2 ps at
  SS). That delay is real and stays; only the margin above it is a choice.
* Functional data. Short register-to-register paths, repaired to the same
  25 ps.

The margin had been raised from 10 to 25 ps for two misses at sign-off
(``runs/clean_rebuild_1.rst``), one on a scan input's port path and one on a
memory input. To size margins class by class, the hold slack of the
release 1.0 layout was compared endpoint by endpoint between the flow's
estimates and the extracted layout (``6_final.spef``, which gives
sign-off's +8.1 ps at FF on the same path). The estimate minus the
extracted slack, at FF:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Median, after the tree / at global route
     - 99th percentile
     - Worst
   * - Scan input
     - 6,697
     - +0.2 / +1.1 ps
     - +4.7 / +5.5 ps
     - +24.5 / +18.1 ps (one long link, ``u_config_regs/dfe_step[1]``)
   * - Functional data
     - 5,017
     - +0.1 / +1.3 ps
     - +5.3 / +6.1 ps
     - +9.0 / +12.0 ps
   * - Memory input
     - 329
     - +0.7 / +3.6 ps
     - +7.1 / +12.7 ps
     - +8.2 / +13.6 ps
   * - Input port
     - 166
     - +1.3 / +2.1 ps
     - +11.6 / +12.0 ps
     - +13.5 / +12.6 ps (+17.2 ps at SS on ``scan_in[4]``)

Fixes
-----

* Registers: ``HOLD_SLACK_MARGIN`` back to 10 ps (``flow/config.mk``).
* Memories: ``flow/post_cts.tcl`` moves each memory's clock from its leaf
  up the ungated tree, one driver at a time, until the memory's inputs
  clear 20 ps of hold at both corners or its input paths would keep less
  than 150 ps of setup at SS (they had 280 to 550 ps). A BUFx12f at the
  tapped net's driver takes the wire to the memory's own buffer. The
  memory clock pins then carry 18 ps of hold uncertainty instead of 8
  during repair, for the estimates' 13.6 ps error on memory inputs.
* Input ports: hold repaired to 15 ps more than the rest
  (``set_input_delay -min -add_delay -15`` after the tree, so that it
  does not reach placement), for the ports' errors of up to 13.5 ps at FF and 17.2 ps at SS.

Trials
------

Every trial started from the release 1.0 placement, which the new flow
settings reproduce exactly (``3_place.odb`` has the same SHA-1,
6545aa7a, when floorplan and placement are rerun with them), and ran at
the flow's 8 threads.

1. Memories tapped straight onto the higher tree nets, 10 ps margin, 15 ps
   more on input ports. 1,329 hold cells after the tree and 88 at global
   route (memory 3, port 432, scan 151, functional data 831). Routed in
   25 min, 0 violations. ``signoff run ... --only slack,clocks,size,power``:
   setup +71.4 ps at SS, hold +14.4 / +12.3 / +2.5 ps at SS / TT / FF
   (both modes), power 102.0 mW (macros 66.8), but ``clocks`` failed: port
   skew 49.7 ps against 46.85 at SS, 10 of 355 port registers over. The
   long wires of four memory buffers on ``clknet_0_clk_regs`` and two on
   ``clknet_1_1_0_clk_regs`` slowed the east half of the register tree:
   ``clkbuf_1_1_0_clk_regs`` took 63.2 ps instead of 34.3.
2. A hold repair after detailed route on extracted parasitics, as a
   scripted stage (trial 1's layout). Extraction agreed with sign-off to
   0.1 ps and repair took one buffer, but ``detailed_route`` in that
   session routed every net again over the existing wires (599,023
   violations at 30% of the first pass) and stopped with a segmentation
   fault. The stage was dropped; the memory margin below replaced it.
3. The flow committed here: tap buffers at the tapped nets' drivers, and
   the memory pins' 18 ps. 1,323 hold cells after the tree and 84 at global
   route.

Result
------

Trial 3 was routed (26.7 min, 23.4 GB at 8 threads, 0 violations) and
taken to GDS, and ``signoff run signoff/jaconet_eq.toml --record`` on it
gave SIGNOFF PASS (27 passed, goals 11 of 11; ``record`` wrote
``runs/signoff.csv``). Its memories took their clocks from the nets below,
and their inputs then needed 20 hold cells in all:

.. code-block:: text

   post_cts: u_fft_forward/stages\[1\]...depth_128.macro hold -73.7 setup 366.2 ps on its leaf, clock taken from delaynet_40_clk (101.7 ps earlier at FF)
   post_cts: u_fft_forward/stages\[1\]...depth_128.macro hold 13.9 setup 225.8 ps on its new tap
   [INFO RSZ-0046] Found 596 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1323 hold buffers.
   post_cts: 1323 cells added by hold repair
   (global route) [INFO RSZ-0032] Inserted 84 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Hold by class (trial 3)
   * - Hold cells after the tree (``RSZ-0032``)
     - 11,140
     - 1,323
   * - Hold cells at global route
     - 122
     - 84
   * - Hold cells in the final layout: memory, port, scan, functional
     - 467, 426, 8,677, 1,692
     - 20, 430, 148, 809
   * - Placed cells, utilization
     - 89,563, 58.1%
     - 79,717, 54.8%
   * - Setup slack ``func``, SS / TT / FF
     - +68.9 / +196.8 / +248.7 ps
     - +71.1 / +199.0 / +250.8 ps
   * - Hold slack, SS / TT / FF, ``func`` and ``shift``
     - +26.8 / +16.8 / +8.1 ps
     - +15.7 / +12.7 / +5.0 ps
   * - Setup slack ``shift``, SS
     - +7.73 ns
     - +7.72 ns
   * - Clock latency, skew, port skew at SS; clock slew
     - 252.5, 57.9, 26.9 ps; 27.5 ps
     - 252.6, 63.7, 28.9 ps; 29.7 ps
   * - Power at TT, whole and without the memories
     - 103.6 mW, 36.8 mW
     - 102.1 mW, 35.3 mW
   * - Wire length
     - 276,641 um
     - 265,789 um
   * - Detailed route
     - 38.5 min, 25.6 GB
     - 26.7 min, 23.4 GB

The standard cells' power fell by 1.6 mW (4%): the hold cells are small
buffers, and most of the workload's power is the memories' and the
datapath's. Setup slack is 2.2 ps better and the worst hold path at every
corner is now a scan link into a configuration register. Not checked on
this layout: DRC beyond sign-off's default draw of 49 windows.
