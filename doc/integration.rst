Jaconet-EQ integration guide
============================

Jaconet-EQ de-embeds and equalizes one input channel of the acquisition ASIC.
The chip carries four copies, one for each channel. Each copy takes its
channel's records from the record-memory fabric over a 128-bit AXI4-Stream,
and returns the equalized records and a status word over a 192-bit
AXI4-Stream. The block is hardened flat in ASAP7 and runs at 1.067 GHz
(937 ps) on the fabric's own clock. This guide tells you how to place, supply,
clock and time the copies, and how to drive them. The ports, packets and
registers themselves are specified in the interface document.

Every figure names the run that gave it. Layout figures come from the
current layouts, run 3 of run record *Layouts after the stream_in change*
(RTL of commit 7d10d8d; stages up to detailed route built from an empty
build at 868b067, timing repair after routing at efc9d85): the *sign-off
run* is ``make signoff`` (base) or ``make signoff-g1200`` there, the *views
check* is the ``make views`` of the same grade that followed it on the same
layout, and *views* are the files that it wrote. A few figures of the
abstract's cut-outs come from the views of the release 1.0 layout written
and checked again with the release 1.1 scripts (*views rerun*, run record
*Views: pin access and supply pins*).

Speed grades
------------

The block comes in two speed grades, built from the same RTL and netlist
on the same outline. Each grade has its own layout and its own views, so
use the views of the grade that your fabric clock calls for.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - Built and checked by
     - Views in
   * - Base
     - 1,067 MHz (937 ps), LPDDR5X-8533 fabric
     - ``make signoff``, ``make views``
     - ``build/views``
   * - ``g1200``
     - 1,200 MHz (833 ps), LPDDR5X-9600 fabric
     - ``make signoff-g1200``, ``make views-g1200``
     - ``build/views_g1200``

The port budgets of ``g1200`` are the base budgets scaled by 833/937
(input stream 373 ps, ``s_axis_tready`` and ``rst_n`` 418 ps, output
stream 333 ps), and its views carry them. Where a table gives one figure,
it is the base grade's; tables that differ between the grades give both.

Which views to take: the current layouts of both grades are signed off
(README, Status), and ``make views`` and ``make views-g1200`` at the current
commit write their views. Take those. Release 1.2 (commit e46d2ac) is also
signed off in both grades, but its RTL lets ``s_axis_tready`` fall inside a
record that follows response writes at once, which the current RTL (commit
7d10d8d) mends, so that the packet rules of the interface document hold.
Hold at FF in both modes is +11.3 ps (base) and +10.8 ps (``g1200``) in
the current layouts, over the +10 ps that this block keeps because flat
chip timing may read hold inside the block 4 to 6 ps lower than the block
alone. Release 1.1's base views (commit 64ad056) had +5.0 ps at FF.

Hand-off views
--------------

``make views`` writes into ``build/views`` the views of the final layout
that ``make signoff`` built, and reads them back (``make -f Makefile.flow
flow-views VIEWS_DIR=DIR`` writes them alone). They are not committed. Each
timing model is written in a session with its corner alone, and from the
functional constraints without a driving cell on the inputs, so that no arc
contains the fabric's driver.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``jaconet_eq.gds``
     - Layout of the block. The nine memories are placed as references to
       six structures that the file does not define, because the kit has no
       layout for them.
     - Chip GDS merge, which must supply the memories' layout
   * - ``jaconet_eq.lef``
     - Abstract: outline, signal pins (``clk`` as ``USE CLOCK``), the M9
       supply straps as ``VDD`` and ``VSS`` pins, and obstructions: the whole
       block on M1 to M7, where it routes, with a cut-out round each signal
       pin on M5, and its M8 supply straps on M8. M9 holds nothing besides
       the supply pins.
     - Floorplan and routing
   * - ``jaconet_eq.v``
     - Final netlist, flat
     - Gate-level simulation, flat timing
   * - ``jaconet_eq.spef``
     - Extracted parasitics of the final layout. The kit has one set of
       extraction rules, so this one file serves the slow and the fast
       corner alike.
     - Flat timing, with ``read_spef -path`` for each copy
   * - ``jaconet_eq_func.sdc``
     - Functional constraints of the block (mode ``func``, ``scan_en`` held
       at 0), naming the block's own ports and leaf pins
     - Timing of one copy alone, on its netlist and SPEF
   * - ``jaconet_eq_shift.sdc``
     - Shift constraints of the block (mode ``shift``, 10 ns, ``scan_en``
       held at 1); see Scan for how OpenSTA reads them
     - Timing of one copy alone in the shift mode
   * - ``jaconet_eq_slow.lib``, ``jaconet_eq_fast.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), mode
       ``func``. ``VDD`` and ``VSS`` are supply pins (``pg_pin``, primary
       power and ground), and ``voltage_map`` puts them at the corner's
       0.63 or 0.77 V and at 0 V, as the kit's cell libraries do.
     - Chip timing, setup at SS and hold at SS and FF

You can check a set of views with ``make -f Makefile.flow flow-views-check
VIEWS_DIR=DIR`` (the second half of ``make views``). It reads the LEF and
each timing model into a wrapper with one copy of the block, and compares
every port arc with the block's own timing at the same corner (netlist, SPEF
and delivered constraints, one corner a session). Both sides are taken
without derates and uncertainty, as the models state their arcs. The
tolerance is 10 ps, well under the 25 ps that a driving cell would add to
every input arc, and above the few picoseconds by which the models' load
tables depart from the extracted output nets. It also holds the LEF to the
die, the pin edges and the fabric's pin order, routes the wrapper's 346 port
nets to a copy of the abstract with OpenROAD's global and detailed routers
(it fails on any unreached pin or violation), times the shift constraints
and the scan ports in the shift mode, and reports the insertion delay at
SS, TT and FF.

Two parts of the check hold the views to what they stand for. The first
reads every M5 shape within 0.3 um of a signal pin from the layout's DEF,
apart from the LEF writer's own query of the database, and fails if one of
them, grown by the M5 spacing of 0.024 um, reaches an uncovered part of the
abstract. Only the pin's own wire in line with the pin may lie uncovered.
The second reads each timing model as a chip does, in a wrapper whose
netlist connects ``VDD`` and ``VSS``, with a clock and port delays. It fails
if OpenSTA takes either supply for a signal pin or finds an input of the
copy that no port delay reaches, and it holds the ``pg_pin`` groups and
voltage maps to the kit's library of the same corner.

Placing the copies
------------------

Each copy is a rectangle of 213.84 x 106.92 um, the outline fixed at RTL
freeze. All 327 stream pins are on the north edge on M5, at a pitch of
0.624 um, in the fabric's order from west to east (input data, ``tuser``,
``tlast``, ``tvalid``, ``tready``, then the output stream). The 19 clock, reset
and scan pins are on the south edge on M5, at a pitch of 2.016 um, with
``clk`` at the centre (x = 106.908 um).

Place each copy with its north edge toward its channel's fabric port. R0 and
MX keep the pins in the fabric's order from west to east, while MY and R180
reverse it. Place each copy with its origin on a multiple of 8.64 um in x and
y, a multiple of every track pitch from M1 to M9 and of the 0.27 um row, so
that its pins and straps stay on your tracks. In the views check a copy at
(43.2, 43.2) um routed all 346 port nets with no violation; a trial copy at
(40, 40.5) um, off the M5 grid, stopped OpenROAD's detailed router with no
access point on ``clk`` (DRT-0073), run record *Release 1.0*.

The obstructions cover the whole block on M1 to M7, so chip wiring on those
layers runs around the copies. On M8 they are the block's supply straps, and
on M9 the supply pins, so chip wiring may cross a copy on M8 and M9 between
the straps.

Each copy is fed as follows. All its ports are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Connect to
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``,
       ``s_axis_tready``
     - north, west part
     - The record-memory fabric's read stream of the copy's channel
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``
     - north, east part
     - The fabric's write stream of the same channel, which must take every
       beat
   * - ``clk``
     - south, centre
     - A leaf of the fabric's controller clock
   * - ``rst_n``
     - south
     - The channel's synchronous reset, timed on ``clk``
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - The chip's scan control and chain ends

Pin access
----------

Your router reaches each signal pin along the pin's own M5 track from
outside the block's edge. On M5 the cover is cut out round each pin by
0.1 um. The kit's M5 spacing table asks 0.072 um next to metal wider than
0.025 um, and OpenROAD's detailed router keeps that distance from an
obstruction. With cut-outs of 0.024 and 0.048 um (run record *Release
1.0*) and of 0.07 um it found no access point (DRT-0073), while 0.072 um
routed (views rerun). The 0.1 um cut-out leaves a margin over that. In the
views rerun the wrapper's 346 port nets routed to the abstract with its
cut-outs with 0 violations.

A cut-out must not uncover a wire that your router cannot see. Inside each
cut-out, every M5 shape of another net stays covered, grown by the M5
spacing of 0.024 um. The pin's own wire in line with the pin stays open,
and the rest of the pin's own wire inside the cut-out is part of the pin:
the abstract lists it as further shapes of the pin, at the die's edge only
the first. These shapes are drawn from the layout each time the views are
written. On the release 1.0 layout the covers kept 19 shapes covered round
7 of the 346 pins (views rerun). On the current base layout other nets'
shapes lay within 0.3 um of 1 pin and the pin's own wire out of line near
7, with 12 own-wire shapes made part of the pins, and no shape uncovered
(views check); on the ``g1200`` layout other nets' shapes lay near 1 pin
and the pin's own wire out of line near 6, with 12 own-wire shapes in the
pins, and none uncovered.

Up to release 1.1 the pin's own wire out of line was covered like another
net's. In the ``g1200`` layout, ``rst_n``'s own wire leaves the pin,
jogs on M4 and returns on M5 0.072 um beside it; covered and grown by
0.024 um, it came 0.048 um from the pin, within the 0.072 um that the
router keeps from an obstruction, and the wrapper route found no access
point on ``rst_n`` (DRT-0073). A wire of the pin's own net needs no
spacing from the pin, so it is now part of the pin. Such a pin has more
than one polygon, and OpenROAD's pin access warns about it
(``DRT-6000 Macro pin has more than 1 polygon``) and takes the end point
of a planar access from one polygon only. In the ``g1200`` views check
the wrapper's 346 port nets still routed with 0 violations; other
routers were not tried.

.. list-table::
   :header-rows: 1

   * - Shapes in a plain 0.1 um cut-out, release 1.0 layout
     - Pins
   * - Another net's wire inside the cut-out
     - 1
   * - Another net's wire within 0.024 um of the cut-out, but outside it
     - 2
   * - The pin's own net on a neighbouring track
     - 4

M4 and M6 keep their whole cover over the pins. Both run across the pins'
direction and take wires along their own tracks only, so a cut-out on them
round a pin at the edge would be an island inside the cover that no wire
can enter, and no via onto the pin from above or below could be reached.
On M4 the block's own wires also pass within 0.1 um of 117 of the pins
(views rerun).

Supply
------

The block has one supply. Its M9 straps are its ``VDD`` and ``VSS`` pins, and
each strap runs across the whole block. Your grid must land on every strap,
at points spread along its length, because the block's own drop was analysed
with every strap held at the supply along its whole length.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - M9 straps of ``VDD`` and of ``VSS``
     - 39 each, 1.6 um wide,
       at a 5.4 um pitch
     - views check
   * - Static drop inside the block, ``VDD`` / ``VSS``, workload at TT
     - base 1.41 / 1.15 %, ``g1200`` 1.59 / 1.29 % (limit 3%)
     - sign-off run
   * - Workload power of one copy at TT
     - base 102.3 mW, of which memories 66.8 mW; ``g1200`` 115.2 mW, of
       which memories 75.2 mW
     - sign-off run

The 3% limit covers the block alone, from its straps to its cells. The drop
of your grid up to the straps adds to it, so the sum at the block's cells is
what you must budget for. The drop and the power are estimates, because the
memories' power is their typical Liberty figure plus the added power that the
specification states for each memory type (3 mW for each two-port register
file, 1.5 mW for each single-port memory).

Clock
-----

``clk`` is the fabric's LPDDR5X-8533 controller clock at 1.067 GHz, so the
stream ports need no crossing. During a scan shift the same pin runs at
100 MHz. One tree is built inside the block from ``clk``. Each copy needs its
own leaf of your tree, with the insertion delay below taken into account.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers, base / ``g1200`` (ps)
     - Earliest (ps)
     - Latest (ps)
     - Run
   * - SS
     - 234.8 / 237.2
     - 150.8 / 147.1
     - 296.4 / 294.6
     - views check
   * - TT
     - 176.8 / 178.3
     - 112.7 / 109.9
     - 226.7 / 228.3
     - views check
   * - FF
     - 144.2 / 145.2
     - 91.5 / 89.0
     - 188.0 / 191.5
     - views check

All times count from the ``clk`` pin. The mean takes the block's 5% derates,
as its constraints do, and the earliest and latest arrivals are taken without
them, as the timing models state them (``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``). The ``clk`` pin loads your leaf with
11.17 fF at SS and 12.09 fF at FF in the base grade, and 11.12 and
12.03 fF in ``g1200`` (views).

The block's port budgets count from the mean arrival at its registers, not
from the ``clk`` pin. An input delay of 420 ps therefore means that the data
must be stable at the pin 420 ps after the clock reaches the block's
registers, and an output delay of 375 ps leaves your side 375 ps before the
next such edge. If you balance the fabric's port registers to the mean
arrival above, the budgets become those registers' own budgets. The budgets
are listed in the interface document, section Timing budgets.

Timing the copies at chip level
-------------------------------

Time each copy with its timing model and a propagated clock. The models
declare ``VDD`` and ``VSS`` as supply pins, so OpenSTA leaves them out of
timing whether or not your netlist connects them (views rerun). With an
ideal clock, OpenSTA takes the model's clock-tree path as already balanced and moves
every arc by it. The port arcs, counted from the ``clk`` pin with 4 fF on
each output, span these ranges.

.. list-table::
   :header-rows: 1

   * - Arc
     - Base, SS (ps)
     - Base, FF (ps)
     - ``g1200``, SS (ps)
     - ``g1200``, FF (ps)
   * - Setup at the inputs
     - -113.7 to 68.1
     - -70.1 to 2.3
     - -120.5 to 42.8
     - -73.8 to 1.2
   * - Hold at the inputs
     - 77.7 to 167.3
     - 66.0 to 94.4
     - 84.1 to 166.8
     - 70.4 to 97.4
   * - Clock to output, as the model states it
     - 346.4 to 496.1
     - 201.3 to 295.3
     - 343.6 to 497.8
     - 199.8 to 305.5
   * - Earliest output change, in the block's own timing
     - 326.5 to 476.5
     - 191.9 to 286.0
     - 324.2 to 472.1
     - 190.5 to 291.4

All arcs are from the views check of each grade. A timing model holds one
clock-to-output value for each output and edge, the latest. The block's
outputs can change up to 13.5 ps earlier at FF in the base grade and
14.2 ps in ``g1200`` (views check), so add that much hold margin to paths
that start at the block's outputs. The models
leave out the paths inside the block, so time the chip flat once, with
``jaconet_eq.v`` and ``jaconet_eq.spef`` for each copy, before you release
it.

Reset
-----

``rst_n`` is synchronous and active low, with a budget of 470 ps. It is
registered near its pin and then once more in each unit. If ``rst_n`` is low
in cycles r to s, ``s_axis_tready`` is low from r + 1 to s + 3 and high from
s + 4, so no word is accepted while the logic behind the port is in reset. A
word that you offer in the first cycle after the reset waits, and is accepted
normally as the first word of a packet. ``m_axis_tvalid`` is low in the cycle
after any cycle with ``rst_n`` low.

A reset during a record abandons the record. No further beat of it is
presented, and no status word. The registers return to their reset values,
and the response memory keeps its contents. A reset during a configuration
packet discards the words not yet applied and may leave a response word
written in part, so reload the response before the next record. The response memory has no reset,
so after power-up you must load the whole response before the first record.

Records and configuration packets
---------------------------------

The fabric sends packets. ``s_axis_tuser`` on a packet's first word tells a
record (low) from a configuration packet (high), and ``s_axis_tlast`` ends
the packet. A record word carries 16 samples of 8 bits, and a record holds
from 1 to 2\ :sup:`28` words.

The block takes one sample a cycle, so you may offer at most T/16 + 4 words in
any T cycles of a record, counted from the cycle in which its first word is
accepted. The input buffer, with five places, absorbs the burst. A late word
only stalls the block, and the output comes later but unchanged. If you offer
more, the buffer may fill: once all five places hold record words,
``tready`` falls until a word leaves the buffer, no word is lost, and the
status word reports ``rate_exceeded``. A record that starts with five words at
one word a cycle, one over the contract, is still taken with neither; six set
the flag and drop ``tready``.

``s_axis_tready`` falls in the cycle after the record's last word is accepted,
and stays low while the block flushes the record, about one latency plus up to
one frame (256 cycles). The block presents one output word for each input
word, with ``m_axis_tlast`` on the last, then the status word with
``m_axis_tuser`` and ``m_axis_tlast`` high. The output has no ``tready``, so
the fabric must take every beat in the cycle in which ``m_axis_tvalid`` is
high.

A configuration packet is taken only between records. ``s_axis_tready`` falls
in the cycle after the packet's last word is accepted and rises once the
packet has been applied, so a record that you offer right after it is
accepted with the input buffer empty and has the stated latency. Each word is
one command: a register write (0x01) sets the DFE phase, adaptation, step,
slicer levels, error limit or initial taps in one cycle, and a response write
(0x02) loads four bins of the spectral response and takes four cycles. An
ignored word takes one cycle. The host must load a response that meets the
host response contract of the interface document (real impulse response, at
most N/2 + 1 taps, peak gain at most 1). The command fields, the register map
and the status word are in the interface document, sections Configuration
packets and Status word.

Scan
----

Each copy has eight chains, chain c running from ``scan_in[c]`` to
``scan_out[c]``. The chain order is in ``scan_chains.txt``, which the flow
writes next to the final database. Each scan flop passes its data inverted,
so a chain of odd length inverts ``scan_in`` at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Chain lengths
     - 840 (chain 0) and 841 flops, 6,727 in all
     - ``scan_chains.txt`` of the sign-off run
   * - Shift through every chain
     - 0 errors in every chain (``SCAN PASS``)
     - ``scripts/scan_shift.sh`` in the sign-off run

Shift with ``scan_en`` high at up to 100 MHz. While it is high, every clock
gate is open and no memory is written, so a shift leaves the memories as they
were. ``scan_en`` may change only between the last shift of a pattern and its
capture, and between the capture and the first shift of the next pattern.
After each change, ``clk`` must have no rising edge for at least 8.9 ns. At
the 10 ns shift period you therefore change ``scan_en`` within 1.1 ns after a
rising edge, and before a capture at 937 ps you stop the clock for that time.
In functional operation you must hold ``scan_en`` at 0, which is how the
delivered constraints and timing models take it.

In the shift mode the constraints give ``scan_in`` an input budget and
``scan_out`` an output budget of 2,000 ps each of the 10 ns period, counted
from the mean arrival at the registers like the functional budgets. The
timing models cover the functional mode only; the scan ports' arcs in the
shift mode, from the ``clk`` pin with 4 fF on each output and without
derates, are these.

.. list-table::
   :header-rows: 1

   * - Arc in the shift mode
     - Base, SS (ps)
     - Base, FF (ps)
     - ``g1200``, SS (ps)
     - ``g1200``, FF (ps)
   * - Setup at ``scan_in``
     - -113.7 to -34.9
     - -70.1 to -47.7
     - -120.5 to -47.3
     - -73.8 to -53.1
   * - Hold at ``scan_in``
     - 79.4 to 167.3
     - 71.1 to 94.4
     - 88.9 to 166.8
     - 75.1 to 97.4
   * - ``clk`` to ``scan_out``, latest
     - 394.9 to 496.5
     - 233.1 to 295.8
     - 398.0 to 498.2
     - 228.2 to 305.9
   * - ``clk`` to ``scan_out``, earliest
     - 373.7 to 476.5
     - 223.4 to 286.0
     - 378.2 to 472.1
     - 218.7 to 291.4
   * - Worst slack inside the block in the shift mode, setup / hold
     - +7,720.5 / +21.6
     - +7,847.1 / +11.3
     - +7,730.8 / +25.6
     - +7,853.1 / +10.8

The arcs are from the views check of each grade, the worst slacks from its
sign-off run.

OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1. With ``jaconet_eq_shift.sdc`` as delivered it therefore times only the
registers on ungated branches of the tree: in the views check it left 6,326
of 6,736 register clock pins without a clock. The arcs above were taken with
``scan_en`` free, so that the clock passes every gate. To time every shift
path of a copy in OpenSTA, leave out the ``set_case_analysis`` on
``scan_en``; the functional paths then time at 10 ns, which they meet by
far. Sign-off's timing of the shift mode covers every register.

Latency and throughput
----------------------

Latency runs from the cycle that accepts the word holding a record's first
sample to the cycle that presents the word holding its first equalized sample.
With no input stall it is the same on every record. These figures come from
simulations of the frozen RTL, which every layout of the block shares.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
     - Run
   * - Latency, transform length 256 (as laid out)
     - 848 cycles
     - 709 cycles
     - testbench, in the sign-off run
   * - Latency, length 128
     - 424 cycles
     - 387 cycles
     - ``scripts/latency_lengths.sh`` in the sign-off run
   * - Latency, length 512
     - 1,696 cycles
     - 1,357 cycles
     - ``scripts/latency_lengths.sh`` in the sign-off run
   * - Record overhead, workload of 16,384 samples
     - 848 cycles
     - 693 cycles (17,077 cycles for the record)
     - testbench, in the sign-off run

The block takes one sample a cycle, so a record of S samples takes about
S cycles plus the overhead above, and a 2\ :sup:`20`-sample record about
1.05 million cycles.

Estimates
---------

The memories are the kit's abstract models. They have one typical Liberty
view and no layout. These figures therefore rest on them and are estimates:

* every timing figure of a path that starts or ends at a memory, which the
  block's constraints derate by 10% in place of slow and fast views (no port
  arc passes a memory, since every port has a register at the pin),
* the workload power and the static drop, which take the memories' typical
  power plus the specification's added power for each memory type, and
* the DRC and LVS results, which see no layout inside the memories.
