Jaconet-EQ interface
====================

This document specifies everything that you can see at the ports of
``jaconet_eq``: the ports, the stream formats, the configuration registers and
packets, the status packet, the contracts that the fabric and the host must
keep, and the outcome wherever two requests can meet.

Ports
-----

All ports are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Edge
     - Description
   * - ``s_axis_tdata``
     - in
     - 128
     - north
     - Sixteen 8-bit samples, or one configuration word
   * - ``s_axis_tuser``
     - in
     - 1
     - north
     - High for a configuration packet, low for a record
   * - ``s_axis_tlast``
     - in
     - 1
     - north
     - Last word of a packet or record
   * - ``s_axis_tvalid``
     - in
     - 1
     - north
     - Word valid
   * - ``s_axis_tready``
     - out
     - 1
     - north
     - Word accepted when high together with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 192
     - north
     - Sixteen 12-bit samples, or the status word
   * - ``m_axis_tuser``
     - out
     - 1
     - north
     - High for the status packet
   * - ``m_axis_tlast``
     - out
     - 1
     - north
     - Last data word of a record, and the status word
   * - ``m_axis_tvalid``
     - out
     - 1
     - north
     - High for exactly one cycle per beat
   * - ``clk``
     - in
     - 1
     - south, centre
     - 1.067 GHz core clock, 100 MHz during a scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - Synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 8
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - Scan chain outputs

The output stream has no ``tready``. The fabric must take every beat in the
cycle in which ``m_axis_tvalid`` is high.

North-edge pin order
--------------------

The 327 north pins follow the fabric's order, from west to east:
``s_axis_tdata[0]`` to ``s_axis_tdata[127]``, ``s_axis_tuser``,
``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``, ``m_axis_tdata[0]`` to
``m_axis_tdata[191]``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget (from the mean clock arrival at the registers)
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - func
     - input delay 420 ps
   * - ``s_axis_tready``
     - func
     - output delay 470 ps
   * - ``m_axis_*``
     - func
     - output delay 375 ps
   * - ``rst_n``
     - func
     - input delay 470 ps
   * - ``scan_en``, ``scan_in``
     - func
     - input delay 470 ps
   * - ``scan_out``
     - func
     - output delay 375 ps
   * - ``scan_en``, ``scan_in``
     - shift
     - input delay 2 ns
   * - ``scan_out``
     - shift
     - output delay 2 ns

Every port and register lies behind a register at the pins, so the fabric sees
one flip-flop on each side of the interface.

Input stream
------------

The fabric sends packets. The ``tuser`` of a packet's first word decides its
kind: low for a record of samples, high for a configuration packet. A packet
ends with the word that has ``tlast`` high, so a one-word packet has ``tlast``
on its first word.

A record word carries samples x[16w] ... x[16w + 15] of its record, sample i
in bits [8i + 7 : 8i], with sample 0 first in time. A record holds any number
of words from 1 up to 2^28.

``tuser`` on a later word of a packet should equal that of the first. A word
whose ``tuser`` differs is still taken as a word of the packet that it is in,
and sets the status flag ``kind_mismatch``.

Rate contract
~~~~~~~~~~~~~

The block takes one sample per advancing cycle, so the source must offer a
record's words at most once in 16 cycles on average. Over any stretch of T
cycles within a record, from the cycle in which its first word is accepted,
the source may offer at most T/16 + 4 words; the input buffer absorbs the
burst. If the source is late, the block stalls and the output is unchanged,
only later.

The input buffer has five places: the pin register, three queue entries and
the head. If the source offers more words than the contract allows, the buffer
may fill. Once all five places hold record words, ``tready`` falls until a word
leaves the buffer, no word is lost, and the status flag ``rate_exceeded`` is
set. A source that exceeds the contract by less than one word may not fill the
buffer: a record that starts with a burst of five words at one word a cycle is
taken with neither the flag nor a drop of ``tready``, and a burst of six sets
the flag and drops ``tready``. Apart from this case, ``tready`` falls only
between records.

Between records
~~~~~~~~~~~~~~~

``tready`` falls in the cycle after the word with ``tlast`` of a record is
accepted. It stays low while the block flushes the record, which takes about
one latency plus up to one frame (N cycles), and rises once the record's last
data word and its status packet have been presented. Words that the source
offers in this time wait at the pins and are accepted once ``tready`` rises.

Within a configuration packet, ``tready`` falls while the input buffer is
full. It falls in the cycle after the packet's last word is accepted and stays
low until every command of the packet has been applied, so packets are applied
in order and the first word of a record that follows is accepted with the
input buffer empty.

Output stream
-------------

For a record of W words the block presents W data words and then one status
word. Data word w carries y[16w] ... y[16w + 15], sample i in bits
[12i + 11 : 12i], with ``m_axis_tuser`` low. The last data word has
``m_axis_tlast`` high. The status word has ``m_axis_tuser`` and
``m_axis_tlast`` both high, and is presented in the cycle after the record's
last data word. ``m_axis_tvalid`` is high for exactly one cycle for each beat,
and low in every other cycle, between records too.

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [20k - 1 : 20k - 20], k = 1 ... 8
     - ``tap`` k
     - Final value of tap k, after the update of the record's last UI, 20-bit
       signed, 8 fractional bits
   * - [183 : 160]
     - ``error_count``
     - UIs of the record whose slicer error exceeded ``error_limit``, saturating
   * - [184]
     - ``bad_command``
     - A configuration word had an unknown command
   * - [185]
     - ``bad_address``
     - A configuration word named an unknown register or response word
   * - [186]
     - ``kind_mismatch``
     - A word's ``tuser`` differed from its packet's first word
   * - [187]
     - ``rate_exceeded``
     - All five places of the input buffer held record words
   * - [191 : 188]
     - reserved
     - Zero

The flags collect events since the previous status word (or reset) and are
cleared once reported.

Configuration packets
---------------------

Each word of a configuration packet is one command, in bits [127:120].

.. list-table::
   :header-rows: 1

   * - Command
     - Fields
     - Action
   * - 0x01, register write
     - address [119:112], value [31:0]
     - Writes the register (the value's low bits, as wide as the register)
   * - 0x02, response write
     - word index w [118:112], bins [111:0]
     - Writes bins 4w ... 4w + 3, bin 4w + i in bits [28i + 27 : 28i] with the
       real part in the low 14 bits and the imaginary part in the high 14
   * - any other
     -
     - Ignored, sets ``bad_command``

A register write to an address not in the table below, or a response write
with w at or above N/4 (or with bit 119 set), is ignored and sets
``bad_address``. A response write takes four cycles, so ``tready`` may fall
briefly during a long configuration packet. A register write or an ignored
word takes one cycle.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``dfe_control``
     - [1:0] phase, [4] adapt
     - 0
     - Decision phase p; adaptation on when adapt is 1
   * - 0x01
     - ``dfe_step``
     - [3:0]
     - 8
     - LMS step 2^-step in units of one tap LSB per unit of error times 2^8
   * - 0x02
     - ``level_inner``
     - [15:0] signed
     - 512
     - Slicer level of symbols +-1
   * - 0x03
     - ``level_outer``
     - [15:0] signed
     - 1536
     - Slicer level of symbols +-3
   * - 0x04
     - ``threshold``
     - [15:0] signed
     - 1024
     - Slicer threshold between the inner and outer levels
   * - 0x05
     - ``error_limit``
     - [15:0] unsigned
     - 256
     - Error magnitude counted as a decision error
   * - 0x10 ... 0x17
     - ``tap_init`` 1 ... 8
     - [19:0] signed
     - 0
     - Taps at the start of every record

The response memory has no reset. You must load the whole response before the
first record after power-up. Registers keep their values across records and
are set to their reset values by ``rst_n``.

Host response contract
~~~~~~~~~~~~~~~~~~~~~~

The response H is loaded as N complex bins of 14 bits, with 4096 a gain of
1.0. Its impulse response h[n] = (1/N) sum over k of H[k] W_N^(-kn) / 4096
must be

* real: H[N - k] is the conjugate of H[k], and H[0] and H[N/2] are real,
* at most N/2 + 1 taps long: h[n] is negligible for n from N/2 + 1 to N - 1,
  so any pre-cursor taps must be delayed into the span, and
* of peak gain at most 1: the sum over n of ``|h[n]|`` is at most 1.

The last condition is what the overflow argument of the specification rests
on. A response outside the contract gives wrong results, which may include
wrapped values, and is not detected.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration packet offered while a record drains
     - Not accepted until ``tready`` rises after the flush, so it applies to the
       next record only
   * - Words offered during the flush
     - Held at the pins by ``tready`` low, accepted in order afterwards
   * - Configuration packet followed at once by a record
     - The record's first word is accepted once the packet has been applied
       (Between records), and the record's latency is the stated one
   * - Two writes to one register in a packet
     - The later word wins
   * - Response write and a frame read of the response memory
     - Cannot meet: writes happen only in the idle state
   * - ``rst_n`` low during a record
     - The record is abandoned. No further beat of it is presented, and no
       status word. Registers return to their reset values, the response
       memory keeps its contents, and the next word accepted starts a new packet
   * - ``rst_n`` low during a configuration packet
     - Words not yet applied are discarded, and a response word may be left
       written in part. Reload the response before the next record
   * - ``rst_n`` low with the source holding ``tvalid``
     - ``tready`` is low in the cycle after the first cycle with ``rst_n`` low,
       so at most the word offered in that first cycle is accepted, and it is
       discarded with the rest of the state
   * - First cycles after ``rst_n`` rises
     - ``tready`` is low until the reset has left every unit, then rises; a
       word offered in the first cycle after reset waits and is accepted
       normally, as the first word of a packet
   * - ``m_axis_tvalid`` during and after reset
     - Low

Scan
----

The block has eight scan chains, chain c running from ``scan_in[c]`` to
``scan_out[c]``. While ``scan_en`` is high, every chain shifts by one flop on
each rising edge of ``clk`` at 100 MHz, every clock gate is open and no
memory is written. While it is low, the flops capture as in functional
operation.

``scan_en`` changes only between the last shift of a pattern and its capture,
and between the capture and the first shift of the next pattern. After each
change, ``clk`` must have no rising edge for at least 8.9 ns. At the 10 ns
shift period you therefore change ``scan_en`` within 1.1 ns after a rising
edge, and before a capture at the 937 ps period you stop the clock for that
time.

The implementation constraints rely on this rule. They give paths from
``scan_en`` ten periods of 937 ps for setup and keep their hold check at the
edge that launches the change (multicycles of 10 and 9), with the 470 ps input
delay above. A change at the pin therefore reaches every scan flop, clock gate
and memory write enable within 10 x 937 - 470 = 8,900 ps, and the rising edge
that it follows still sees the old value. A rising edge within that time can
shift some flops while others capture. Sign-off holds ``scan_en`` constant in
each mode (low in func, high in shift) and times none of these paths, so the
scan shift simulation (``scripts/scan_shift.sh``) checks the rule instead. It
changes ``scan_en`` twice, and fails when a rising edge of ``clk`` follows a
change by less than 8.9 ns.
