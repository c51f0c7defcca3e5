Jaconet-EQ specification
========================

Jaconet-EQ de-embeds and equalizes one input channel of the oscilloscope
acquisition ASIC. It reads records of 8-bit samples from the record-memory
fabric, filters them with a complex response by overlap-save FFT convolution,
equalizes them with an eight-tap PAM4 decision-feedback equalizer (DFE), and
writes 12-bit samples back to the fabric. The block is one flat level,
``jaconet_eq``, clocked by ``clk`` at 1.067 GHz (937 ps), with nine memory
macros. The transform length is the parameter ``LENGTH`` (written N below).
It may be 128, 256 or 512, and only 256 is laid out.

The ports, packets and registers that you see from outside are specified in
the interface document. This document describes how the block works inside,
to the level that the reference model and the RTL share bit for bit.

Data flow
---------

One sample moves through the datapath in every cycle in which the advance
enable is set. The enable is low only while a record waits for a late source
word and between records. Every unit below the framer counts advancing cycles
only, so a stall freezes the whole pipeline and changes no value.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Memory
     - Latency (advancing cycles)
   * - Input
     - ``stream_in``
     - Registers the stream at the pins, holds five words, drives ``tready``
     - flops
     - not in the advance timeline
   * - Record control
     - ``record_control``
     - Record state, sample counters, advance enable, sample tags
     - flops
     -
   * - Configuration
     - ``config_regs``
     - Decodes configuration packets into registers and response writes
     - flops
     -
   * - Framer
     - ``framer``
     - Serializes 16 samples a word and builds the complex frame
     - ``fakeram7_64x21``
     - head of the timeline
   * - Forward transform
     - ``fft_sdf`` (forward)
     - N-point radix-2\ :sup:`2` SDF, natural order in, bit-reversed out
     - three register files
     - N - 1 + P(N)
   * - Spectral multiply
     - ``spectral_mul``
     - Multiplies each bin by the response
     - ``fakeram7_256x32``
     - 5
   * - Inverse transform
     - ``fft_sdf`` (inverse)
     - N-point radix-2\ :sup:`2` SDF, bit-reversed in, natural order out
     - three register files
     - N - 1 + P(N)
   * - Overlap select
     - ``overlap_select``
     - Keeps the valid half of each block and restores time order
     - ``fakeram7_64x28``
     - 2 (plus the N/2 of the method)
   * - DFE
     - ``dfe``
     - Eight-tap PAM4 DFE with sign-data LMS
     - flops
     - 8
   * - Output
     - ``stream_out``
     - Saturates to 12 bits, packs 16 samples a word, adds the status packet
     - flops
     - 1

P(N) is the transform's pipeline depth, P(N) = 1 + log2(N) + 3T(N), where
T(N) is the number of twiddle multipliers (3 at N = 128 and 256, 4 at
N = 512). P(256) is therefore 18 and the transform latency 273.

Overlap-save mapping
--------------------

The filter spans N/2 + 1 taps, so each N-point block yields N/2 valid output
samples. Blocks overlap by N/2 samples. Block b holds the input samples
x[bN/2 - N/2 + i], i = 0 ... N - 1, where samples before the record's first
and after its last are zero. Its valid output points i = N/2 ... N - 1 give
y[bN/2 + i - N/2].

Two successive blocks ride in one complex frame. Frame j carries block 2j in
its real part and block 2j + 1 in its imaginary part, so at frame point i the
framer presents

* real part: x[jN + i - N/2], the sample N/2 earlier, and
* imaginary part: x[jN + i], the current sample.

The framer therefore needs each sample twice, once when it arrives and once
N/2 samples later. The overlap memory holds the N/2 most recent samples.

Because the response is real in time (conjugate-symmetric in frequency), the
real and imaginary parts of the inverse transform's output are the filtered
blocks 2j and 2j + 1, with no crosstalk. Points N/2 ... N - 1 of the real part
are y[jN ... jN + N/2 - 1] and leave at once. Points N/2 ... N - 1 of the
imaginary part are y[jN + N/2 ... jN + N - 1] and wait in the reorder memory
until points 0 ... N/2 - 1 of frame j + 1, whose own outputs are not valid.
Sample y[n] therefore leaves overlap select exactly N/2 + D advancing cycles
after x[n] left the framer, where D is the sum of the latencies of the two
transforms, the spectral multiply and overlap select.

Number formats
--------------

All values are two's-complement integers. A complex value has a real and an
imaginary part of the same width.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Scale
   * - Input sample x
     - 8
     - integer
   * - Forward transform data
     - 12 + 12
     - F = c X / 2^(log2 N - 3), where X is the DFT of the frame
   * - Twiddle factor
     - 12 + 12
     - 2047 is 1.0
   * - Response bin H
     - 14 + 14
     - 4096 is a gain of 1.0
   * - Spectral product G
     - 14 + 14
     - G = F H / 2^s, s = 11 for N up to 256 and 12 for N = 512
   * - Inverse transform data
     - 14 + 14
     - no scaling
   * - Filtered sample g (overlap select output)
     - 14
     - 16 x (x filtered) at N = 128 and 256, 8 x at N = 512
   * - DFE tap
     - 20
     - 8 fractional bits, in units of g
   * - Equalized sample y
     - 17
     - as g
   * - Output sample
     - 12
     - y saturated to -2048 ... 2047

c is the small gain of the quantized twiddles, (2047/2048) per multiplier.

Rounding
--------

Wherever bits are dropped, the value is rounded to the nearest integer with
ties to even. For an integer v and a shift k > 0 the result is
floor(v / 2^k) + 1 when the dropped part is above one half, or exactly one half
with floor(v / 2^k) odd, and floor(v / 2^k) otherwise. Nothing saturates before
``stream_out``.

Twiddle table
-------------

Twiddles come from a quarter-wave table of 129 entries on the 512-point circle,
Q[i] = round(2047 cos(pi i / 256)), i = 0 ... 128, rounded half to even. For a
transform of length N the exponent e of W_N^e is taken to the 512-point circle
as E = e 512 / N. The forward twiddle W = cos - j sin of angle 2 pi E / 512 is
then

* E in 0 ... 128: real Q[E], imaginary -Q[128 - E]
* E in 129 ... 256: real -Q[256 - E], imaginary -Q[E - 128]
* E in 257 ... 383: real -Q[E - 256], imaginary Q[384 - E]

The inverse transform uses the conjugate (imaginary part negated). Exponents
never reach 384. Every point that passes a twiddle multiplier is multiplied
and rounded, including those with exponent 0 (W = 2047), so each multiplier
stage has the same gain of 2047/2048 for every point. A twiddle product is (a + jb)(wr + j wi) computed exactly and
then rounded by 11 bits: real round((a wr - b wi) / 2^11), imaginary
round((a wi + b wr) / 2^11).

Forward transform
-----------------

The forward transform is a radix-2\ :sup:`2` decimation-in-frequency SDF. On
frame data it computes the following, stage by stage, where a stage is one
radix-2 butterfly pass and stages are numbered 1 ... log2 N.

Stages go in pairs. For a pair that works on blocks of 4q points (q = N/4 for
the first pair, then N/16, and so on):

1. First butterfly, span 2q: in each block, for i < 2q, a = v[i], b = v[i+2q],
   v[i] = a + b, v[i+2q] = a - b.
2. Multiply by -j (real becomes imaginary, imaginary becomes the negated real)
   the points 3q ... 4q - 1 of each block.
3. Second butterfly, span q: in each half block, v[i] = a + b,
   v[i+q] = a - b.
4. Twiddle: point p of the block, with quarter Q = floor(p / q) and
   r = p mod q, is multiplied by W_4q^(r k(Q)), with k = 0, 2, 1, 3 for
   Q = 0, 1, 2, 3. The pair on blocks of 4 points has no twiddle.

When log2 N is odd, a last single stage of span 1 follows the pairs, with no
twiddle.

Stages 1, 2 and 3 keep the full sum and difference. Every later stage halves
them, rounded, so the output is scaled by 2^-(log2 N - 3). The output is the
DFT in bit-reversed order: the point leaving in position t of the frame is bin
bitrev(t).

Inverse transform
-----------------

The inverse transform is the mirror image, a radix-2\ :sup:`2`
decimation-in-time SDF that takes bit-reversed input and delivers natural
order. On frame data in bit-reversed order (u[t] = G[bitrev(t)]):

1. When log2 N is odd, a first single stage of span 1 comes first, with no
   twiddle.
2. Then pairs on blocks of 4q points, q = 1 (or 2 when log2 N is odd), then 4q,
   and so on up to q = N/4. In each pair, point p of the block, with quarter
   Q and r as above, is first multiplied by the conjugate twiddle
   W_4q^(-r k(Q)), k = 0, 2, 1, 3. The butterfly of span q follows, then
   multiplication by +j of points 3q ... 4q - 1, then the butterfly of span 2q.
   A pair with q = 1 has no twiddle.

No stage scales. The output is the unnormalized inverse DFT,
g[t] = sum over k of G[k] W_N^(-kt).

Spectral multiply
-----------------

Forward output position t carries bin k = bitrev(t). The spectral multiply
reads H[k] from address k of the response memory and computes
G = round(F H / 2^s), with the real part F_r H_r - F_i H_i and the imaginary
part F_r H_i + F_i H_r, each exact before the rounding.

Overflow argument
-----------------

No internal value overflows for any input and any response that meets the
host's contract of the interface document (conjugate symmetry, at most N/2 + 1
taps, and peak gain sum ``|h[n]|`` at most 1). The argument at N = 256 follows.
At 128 and 512 it is the same with the figures in the table at the end.

*Forward.* An input point has both parts within -128 ... 127, so its magnitude
is at most 181.02. A butterfly at most doubles the larger magnitude, a twiddle
(magnitude at most 1) does not increase it, and each rounding adds at most
0.71. After the three full stages the magnitude is at most 1448.2 plus 1.4 of
rounding. The five halving stages and three twiddle multiplies add at most
5.7 more, so every forward value is within 1456 in magnitude and each part fits
12 bits (2047). No part is ever -2048, so the exact -j multiply cannot
overflow.

*Spectral multiply.* The contract gives ``|H[k]|`` at most 4096 for every bin,
since ``|H[k]|`` is at most 4096 times the peak gain. So ``|G|`` is at most
2 x 1456 + 0.71 = 2913, within 14 bits.

*Inverse.* Take the exact values first. After s stages of a
decimation-in-time inverse, every intermediate value is a rotated partial sum
z = (1/L) sum over j of g[n + jM] times a unit twiddle, with M = 2^s and
L = N/M. So no intermediate value exceeds the largest output sample. The
output is the pair of filtered blocks, g = g_a + j g_b, with
``|g_a|``, ``|g_b|`` at most 16 x 128 x (peak gain), so ``|g|`` is at most 2896.

Now the errors. A forward value differs from its exact counterpart by at most
7.9 (sum of the rounding bounds through the stages, doubled by the full
stages). A product G therefore differs by at most 7.9 x 4096 / 2048 + 0.71 =
16.5, and a partial sum of M such errors by at most 16.5 M, at most 4224 at
the output. The inverse's own roundings (three twiddle multiplies, each at
most 0.71, grown by the later stages) add at most 60. Every inverse value is
thus within 2896 + 4224 + 60 = 7180 in magnitude, and each part fits 14 bits
(8191).

.. list-table::
   :header-rows: 1

   * - N
     - forward bound
     - exact output bound
     - error bound
     - inverse bound (of 8191)
   * - 128
     - 1456
     - 2896
     - 1934 + 30
     - 4860
   * - 256
     - 1456
     - 2896
     - 4224 + 60
     - 7180
   * - 512
     - 1457
     - 1448
     - 5222 + 121
     - 6791

*DFE.* Taps are held within the range of their 20-bit register, so the
correction is at most 8 x 3 x 2^19 / 2^8 = 49152, and the equalized sample
y = g - C is within 7180 + 49152, inside 17 bits. The slicer error fits 18 bits
with levels of 16 bits.

The worst case of the error bound needs every rounding error in a frame to
line up in phase. Typical errors are far smaller (see Accuracy).

Accuracy
--------

The 12-bit forward transform sets the noise floor. With full-scale random
input and a flat response, the error of g against exact convolution is about
1.0 input LSB RMS at N = 256 (about 15 units of g), 0.7 at 128 and 1.45 at 512,
at any record length. The peak error grows with the record's length, since a
longer record meets more of the rare inputs whose roundings add up. On records
of 32 N samples the peaks are near 4, 3 and 7 input LSB at N = 256, 128 and
512, and the reference model's check against direct convolution, which uses
such records, holds the RMS error below 2 input LSB and the peak below 8 input
LSB at every length. Responses that break the host contract fail it by far (a
one-sided response gives an RMS error of 51 input LSB).

On records of 2^18 samples (``scripts/accuracy_long.py``, output in
``runs/accuracy_long_records.txt``) the peak was at most 4.1 input LSB at
N = 128 and 5.8 at N = 256 in 100 records each, with the flat response, a pure
delay of N/2 and the CTLE-like response. At N = 512 the median peak of a
record is 7.1 input LSB with the flat response or the delay, 6 to 7% of
records reach 8 or more, and the largest of 1,500 records was 10.1 (flat) and
9.8 (delay). The specified figure at N = 512 is a peak below 12 input LSB on
records of up to 2^18 samples; it is measured, not a bound, and leaves about
2 input LSB above the largest peak seen.

DFE
---

The DFE works on record samples only. Unit interval (UI) u covers record
samples 4u ... 4u + 3. The decision phase p (0 to 3) selects sample 4u + p as
the decision sample of UI u.

Each UI has one correction C_u, applied to all four of its samples:

* C_u = round(sum over k = 1 ... 8 of T_u[k] d[u-k] / 2^8), where a history
  entry d[u-k] with u - k < 0 (before the record) contributes nothing.
* y[4u + i] = g[4u + i] - C_u.

The decision of UI u comes from z = y[4u + p]:

* d[u] = +3 if z >= threshold, +1 if 0 <= z < threshold, -1 if
  -threshold <= z < 0, -3 if z < -threshold, tested in that order (the
  threshold should not be negative).
* e[u] = z - level(d[u]), with level(+-1) = +-level_inner and
  level(+-3) = +-level_outer.

When adaptation is on, the taps for the next UI follow by sign-data LMS. For
each k with a valid history entry d[u-k],

* delta = e[u] 2^(8 - step) for step up to 8, or round(e[u] / 2^(step - 8))
  for larger steps,
* candidate = T_u[k] + delta if d[u-k] > 0, T_u[k] - delta otherwise,
* T_(u+1)[k] = candidate if it lies within -(2^19 - 1) ... 2^19 - 1, and
  T_u[k] otherwise.

The update is discarded rather than clipped, so a tap never wraps and never
sticks at a bound that a clip would create. Entries that are not valid, and all
taps when adaptation is off, keep their value. T_0 is the configured initial
taps. The history and its valid bits are cleared by reset and after each
record's last UI, so every record starts with an empty history and no record
sees another's decisions. The clear cannot wait for the next record's first
sample, because the first UI's correction is summed before that sample
reaches the slicer. A UI whose error magnitude
exceeds ``error_limit`` (strictly) adds one to the error count, whether
adaptation is on or not. The count saturates at 2^24 - 1.

The DFE's decision loop is four cycles long, one UI. At phase 3 the next UI's
first sample follows the decision sample by one cycle, so the output path
trails the decision path by a fixed delay that is sized for phase 3 and is the
same at every phase. The latency therefore does not depend on the phase.

Output
------

Each output sample is y saturated to 12 bits. Sample i of output word w is
y[16w + i], in bits [12i + 11 : 12i]. The status packet follows the record's
last data word, as the interface document describes.

Latency
-------

Latency runs from the cycle in which the word holding a record's first sample
is accepted at the pins to the cycle in which the word holding its first
equalized sample is presented. With no input stall it is

  A + N/2 + 2 (N - 1 + P(N)) + 5 + 2 + 8 + 15 + 1

where A is the number of cycles from acceptance to the framer's presentation of
the first sample. A is 4: the word is in the pin register one cycle after
acceptance, at the head of the input buffer one cycle later, loaded into the
framer's word register in the next, and presented as x[0] in the cycle after
that.

.. list-table::
   :header-rows: 1

   * - N
     - P(N)
     - Transform latency
     - Block latency (cycles)
     - Bound
   * - 128
     - 17
     - 144
     - 387
     - 424
   * - 256
     - 18
     - 273
     - 709
     - 848
   * - 512
     - 22
     - 533
     - 1357
     - 1696

The testbench measures 709 cycles on every stall-free record at N = 256, and
the latency script measures the other two lengths. A record's first word is
accepted only once every configuration packet ahead of it has been applied
(interface document, section Between records), so a record that follows a
packet at once has the same latency.

Advance rules
-------------

The advance enable is computed one cycle ahead in ``record_control``
(``advance_next``), registered, and cloned for each unit (``advance``). During
a record it is high when the framer has a sample, during the flush it is high
in every cycle, and in the idle state it is low.

* A register with a reset is on the free clock or behind a clock gate whose
  enable includes the reset, since a synchronous reset needs an edge.
* Datapath registers without reset sit behind a clock gate enabled by
  ``advance``. Memory enables and clock-gate enables are the only users of the
  advance signals, never wide data multiplexers.
* A macro's read word is valid only in the cycle after its read. Every read is
  issued with ``advance_next``, so that it repeats in the last stall cycle,
  and the word is registered in the first advancing cycle after it.
* ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` are on the free
  clock and high for exactly one cycle per beat.

The framer is the head of the timeline, so it steps on ``advance_next``
rather than on its clone of ``advance``: its output for an advancing cycle
must already stand at the start of that cycle. Every other unit steps on
``advance``.

Each unit counts the frame point of the sample at its input. After reset the
framer is at point 0, and a unit that lies d advancing cycles behind the
framer starts at point (-d) mod N. This is exactly the state at the end of a
flush, so the first record after reset behaves like every other.

Control between units
---------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``reset_early``
     - top to ``stream_in``, ``stream_out`` and the clones
     - ``rst_n`` registered once, near its pin
   * - reset clones (10)
     - top to each unit
     - ``reset_early`` registered once more, one flip-flop per unit
   * - ``head_valid``, ``head_data``, ``head_last``, ``head_config``
     - ``stream_in`` to control, framer and configuration
     - Oldest buffered word and its packet kind, straight from a register
   * - ``pop``
     - control to ``stream_in``
     - Head word taken in this cycle
   * - ``command_valid``, ``command_taken``
     - control and ``config_regs``
     - Idle with a configuration word at the head, and the word done (at once
       for a register write, in the fourth cycle for a response write)
   * - ``record_start``, ``load_word``
     - control to framer
     - Idle with a record word at the head, and load the head word
   * - ``sample_ready``, ``word_ending``, ``word_final``
     - framer to control
     - The word register holds a sample, it is the 16th, the word has
       ``tlast``
   * - ``frame_end``
     - framer to control
     - The next step loads frame point N - 1
   * - ``advance_next``
     - control to every unit
     - Next cycle's advance
   * - advance clones (7)
     - control to the units
     - ``advance_next`` registered, one flip-flop per unit
   * - ``dfe_valid``, ``dfe_first``, ``dfe_last``
     - control to DFE
     - Record-sample tags, N/2 + 2 x 273 + 5 + 2 = 681 advancing cycles behind
       the framer at N = 256
   * - ``record_done``
     - control to ``stream_in``
     - One-cycle pulse in the first idle cycle, which reopens ``tready``
   * - ``status_sent``
     - ``stream_out`` to control, ``config_regs`` and ``stream_in``
     - Ends the flush and clears the status flags
   * - status flags
     - ``stream_in``, ``config_regs`` to ``stream_out``
     - ``rate_exceeded``, ``kind_mismatch``, ``bad_address``, ``bad_command``
   * - ``response_write``, ``response_address``, ``response_data``
     - ``config_regs`` to spectral multiply
     - Registered, so each write reaches the memory one cycle later

The clone registers are kept apart in synthesis (``keep``), so that each unit
has its own copy near its logic.

Memories and access schedules
-----------------------------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Ports
     - Use at N = 256
   * - Overlap
     - ``fakeram7_64x21``
     - 1RW
     - 128 samples, two a word, read and written on alternate advancing cycles
   * - Forward delay 128, 64, 32
     - ``fakeregfile_128x64``, ``_64x64``, ``_32x46``
     - 1R1W
     - one complex point a word
   * - Response
     - ``fakeram7_256x32``
     - 1RW
     - bin k at address k, 14-bit real in bits [13:0], imaginary in [27:14];
       written only in the idle state
   * - Inverse delay 128, 64, 32
     - the same three register files
     - 1R1W
     - one complex point a word
   * - Reorder
     - ``fakeram7_64x28``
     - 1RW
     - 128 samples of 14 bits, two a word

Every macro sits behind a wrapper. In a delay line the read address runs one
ahead of the write address, and the registered read word counts as one
element of the line, so a read and a write never meet on one address. The
overlap memory writes a pair of samples only after both are registered. The
reorder memory writes on even and reads on odd advancing points, so its one
port never sees two requests in one cycle, even across the frame boundary.
Write enables are held off while ``scan_en`` is set. At lengths other than 256
the wrappers take other depths.

Record sequence
---------------

A record is accepted while the block is idle. Its samples enter the framer one
per advancing cycle. After the word with ``tlast``, ``tready`` falls and the
flush begins. The framer completes the last frame with zeros and keeps
supplying zero frames until the record's last data word and its status packet
have been presented and the framer has reached a frame boundary. Every counter
is then at the state it takes after reset, and ``tready`` rises. A
configuration packet is taken only in the idle state, so the response memory is
never written while a frame reads it.

Reset
-----

``rst_n`` is registered near its pin and the register is cloned for each
unit. The reset acts on control state only: state machines, counters, valid
flags, ``tready``, configuration registers (to their defaults), DFE taps,
history valid bits and the status flags. Datapath registers and memories have
no reset. ``tready`` is cleared directly from the ``rst_n`` pin as well as from
the pin register, so it is low in the cycle after any cycle with ``rst_n``
low, and it rises only after every clone has released. If ``rst_n`` is low in
cycles r to s, ``tready`` is low from r + 1 to s + 3 and high from s + 4. The
output registers of ``stream_out`` are cleared from the pin and the pin
register too, so ``m_axis_tvalid`` is low in the cycle after any cycle with
``rst_n`` low. This makes ``rst_n`` a port path to about ten flip-flops near
the north-east corner, inside its 470 ps budget.

Scan
----

Scan is full, with eight balanced chains stitched after global placement and
shifted at 100 MHz with ``scan_en`` high. Clock gates take ``scan_en`` as
their test enable, and memory write enables are off during a shift.

The flops are grouped by clock net, that is by clock gate, and the groups are
taken from west to east by their centres, each in a snake through 2.7 um
bands. The order is then cut into eight chains of equal length. A chain
therefore changes clock branch only where a group ends, 3 to 15 times in all,
so the shift paths see the skew of one branch and need few hold buffers.
Each ``scan_out`` port is driven through a BUFx4 port buffer beside its pin.

Floorplan
---------

The die is a 2:1 rectangle of 213.84 x 106.92 um with a 2.16 um margin to
the core. It is sized by ``flow/size_die.py`` from the synthesized netlist at
54% utilization, with every flop counted as SDFHx1 and the clock gates and
taps included (finding R9): 9,691 um2 of logic, about 141 um2 of taps and
1,735 um2 of macros give a core of 209.52 x 102.60 um. The outline is fixed
at RTL freeze (see RTL freeze below): a die of 213.84 x 106.92 um, 22,863.8
um2, from the frozen netlist of 77,557 cells.

The 327 north pins sit on M5 tracks at a 0.624 um pitch from x = 5.196 um, in
the order of the interface document. The 19 south pins sit at a 2.016 um
pitch with ``clk`` at the centre (x = 106.908 um).

Data runs as a U. The forward transform occupies the west side, with its 128-
and 64-point register files against the west edge and its 32-point file on
the south edge. The response memory stands at the south centre, 15 um above
the edge so that the clock and scan pins have room below it. The inverse
transform mirrors the forward one on the east side. The overlap memory is
below the west half of the pin row and the reorder memory below the east
half, with the DFE and the output packer between them. Every macro's pins
(all on its left edge, M4) face the logic that uses it (orientation MY on the
west side, R0 on the east), and a soft blockage of 3.24 um in front of the
pins leaves room for hold buffers. Macro corners snap to 2.16 um in y, and in
x to 0.432 um from the core's west edge, except the inverse transform's 64-
and 128-point register files, which stand against the core's east edge on the
0.054 um site grid (x = 203.31 um).

Power grid
----------

M1 and M2 carry the rails at the 0.54 um row pitch, and M5 straps (0.12 um at
a 5.4 um pitch) and M6 straps (0.288 um at 5.4 um) join them. M7 straps of
0.544 um stand in VDD/VSS pairs at a 10.8 um pitch, so that no point of the
core is more than 5.4 um from a pair, the east edge included. M8 and M9 carry
no signal, and form a mesh of 1.6 um straps in pairs at a 5.4 um pitch, with
the 1 um spacing that the kit needs between wide straps. The M9 straps are the
block's supply pins: 39 straps a net, from the south edge to the north edge.

Each macro has a grid of its own over it and a 1 um halo: M5 straps at a
2.16 um pitch across its M4 supply pins, M6 straps (0.288 um) at 2.7 um and M7
straps (0.544 um) in pairs at 4.32 um, joined to the M8 mesh above. The
current of a memory therefore rises through M6 and M7 within about 2 um of
where it enters, instead of running along the core's M6 straps to the next M7
pair. The M6-M7 and M8-M9 vias use cut pitches of 0.078 and 0.114 um, which
the kit's rules need.

The grid is sized by its static drop at the floorplan (``make -f Makefile.flow
flow-grid``), with the kit's sheet and cut resistances, the supply fed over
the M9 pins, and the power of the first routed layout's workload: each
memory's Liberty power at the clock (44.2 mW in all) plus the
specification's 3 mW for each 1R1W and 1.5 mW for each single-port macro,
and 35.5 mW of standard cells, spread over the taps. The flow fails the
floorplan above a budget of 2%, which leaves a third of the 3% limit for a
final netlist that draws more. On the grid of the first routed layout this
analysis gives 6.0% on VDD and 6.1% on VSS, against 5.9% and 5.9% from
sign-off on that layout, worst at the register file in the south-east
corner, 4 to 13 um east of the last M7 strap.

The drop of this grid is 9.9 mV (1.41%) on VDD and 8.7 mV (1.25%) on VSS,
worst at the 32-point register files on the south edge. The table splits the
worst VDD drop by layer, as the fall in drop when that layer alone is taken
as ideal.

============  ==================
Layer         VDD drop (mV)
============  ==================
M1 to V3      0.0
M4            1.2
V4            1.3
M5            1.1
V5            0.6
M6            2.2
V6            0.6
M7            0.9
V7            0.5
M8            0.4
V8            0.3
============  ==================

Clock tree
----------

One tree is built from ``clk`` at the south centre, with the clock wires
estimated on M5. The macros' clock pins are taken off before the tree and
hung on leaves of the ungated register tree afterwards, each with its own
BUFx12f buffer, so that the register files' 50 fF clock pins keep the 60 ps
slew limit. The SDC is read again once the tree is built, so that the port
budgets count from the real mean arrival. In the layout of release 1.1
(the sign-off run that recorded its figures) the tree has 50 leaf buffers
in the ungated register tree, a latency of 252.6 ps at SS, 63.7 ps of skew,
28.9 ps of port skew and a worst clock slew of 29.7 ps.

Hold repair
-----------

Each memory input needs 50 ps of hold, while a register's scan input needs
a few picoseconds and, in release 1.0's tree, saw 10 to 20 ps of slack at
FF straight after the tree. Hold is therefore repaired by class, each where it arises:

* Memories. A memory's clock is moved from its leaf up the ungated tree, one
  driver at a time, until its inputs clear 20 ps of hold at both corners or
  its input paths would keep less than 150 ps of setup slack at SS. A
  BUFx12f at the tapped net's driver carries the clock to the memory's own
  buffer, so that the long wire loads no trunk net. The memories' input and
  read paths had 280 ps of setup slack or more, and their clocks now arrive
  about 20 to 100 ps earlier at FF. Their clock pins then carry 18 ps of
  hold uncertainty instead of 8 during repair, because global-route
  estimates read their hold up to 13.6 ps higher than the extracted layout.
* Input ports. Their hold is repaired to 15 ps more than the rest, because
  a port's budget follows the mean clock arrival, which routing moved by up
  to 17 ps against the flow's estimate.
* Registers. Setup at SS and hold at SS and FF are repaired after the tree
  and at global route to a margin of 10 ps. Straight after release 1.0's
  tree, 4,749 scan inputs had 10 to 20 ps of hold at FF, so a larger margin buys
  thousands of buffers. Against the extracted release 1.0 layout, the
  global-route estimates read the registers' hold within 7.5 ps for 99% of
  endpoints and 18 ps too high on one long scan link, so sign-off, not the
  flow, judges the last picoseconds.

Release 1.1 holds the area and power that hold repair may take to these
targets, each measured in the release run (the hold cells by the flow's
log, the rest by sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0
   * - Hold cells added after the tree
     - at most 3,000
     - 11,140
   * - Placed cells
     - at most 82,000
     - 89,563
   * - Setup slack, ``func``, SS
     - at least 60 ps
     - +68.9 ps
   * - Standard-cell power, workload at TT
     - below 36.8 mW
     - 36.8 mW

With a 10 ps margin and no other change the first clean rebuild took 2,284
hold cells after the tree, and 3,000 leaves a third more for the memory and
port margins. The block without hold cells places about 78,300 cells (the
release 1.0 layout less its 11,262 hold cells), so 3,000 more and the last
repair fit in 82,000. Layouts of the frozen netlist have given +68.1 to
+71.3 ps of setup slack at SS, and 60 ps keeps that spread less 8 ps for
the hold cells on near-critical paths, so no setup margin is traded for
hold. The standard cells' power is the workload's power less the memories'
(103.6 less 66.8 mW in release 1.0), and the hold cells are part of it,
since each one on a scan link toggles in the functional mode too.

Speed grades
------------

The block is built in two speed grades from the same RTL and the same
synthesized netlist, on the same outline. The base grade runs at 1,067 MHz
for an LPDDR5X-8533 fabric. Grade ``g1200`` runs at 1,200 MHz (833 ps) for
a fabric clocked for LPDDR5X-9600. Each port keeps its share of the period,
because the fabric's side of each path shrinks with its clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ``g1200``
   * - Clock period, ``func``
     - 937 ps
     - 833 ps
   * - Input stream budget
     - 420 ps
     - 373 ps
   * - ``s_axis_tready`` and ``rst_n`` budgets
     - 470 ps
     - 418 ps
   * - Output stream budget
     - 375 ps
     - 333 ps
   * - Memory power for the drop (1R1W, single-port)
     - 3.0, 1.5 mW
     - 3.4, 1.7 mW
   * - SLVT share
     - at most 32%
     - at most 32%

The scan ports take the budgets of the reset and the output stream in
``func``, and the scan shift clock stays at 10 ns. The bench applies the
grade's period, and the latency bounds stay in cycles.

Timed at 833 ps with the grade's constraints, the routed layout of release
1.1 failed setup at SS on 5 endpoints, all in the DFE, by up to 32.9 ps.
Within 60 ps of failing there were 130 endpoints, in four classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Below 0 ps
     - Below 20 ps
     - Below 60 ps
     - Worst
   * - DFE feedback (history to partial vectors and tap gates)
     - 5
     - 12
     - 26
     - -32.9 ps
   * - Twiddle multipliers of the transforms
     - 0
     - 6
     - 60
     - +4.1 ps
   * - Spectral multiplier
     - 0
     - 1
     - 35
     - +16.8 ps
   * - Stream input and reset ports, control
     - 0
     - 0
     - 9
     - +37.8 ps

No memory read or write path and no butterfly came within 60 ps. The grade
therefore keeps the base netlist and flow and takes only its own
constraints. Synthesis for 833 ps would map the whole netlist again for
59 endpoints within 40 ps of failing, in four units, while timing repair after placement, after
the tree and after routing can swap those paths' cells to SLVT and size
them. The DFE's worst path is a chain of 20 LVT cells, eight of them XOR
gates, after the history flop.

Timing repair after routing
---------------------------

Both grades repair setup and then hold once more on the routed layout,
timed on parasitics extracted at both corners. Only the nets that the
repair touched are routed again, in a session of the router's own.

Before that repair, the stage brings late port registers nearer the mean
clock arrival, which sign-off holds them to within 5% of the period: each
leaf buffer of the ungated register tree that clocks a port register more
than 3% of the period after the mean at SS is swapped to the SLVT flavour
of the same buffer. The swap changes no wire. The setup repair works to
70 ps at SS in the base grade (its +60 ps goal and 10 ps for the route)
and to 0 in ``g1200``.

A second round extracts the routed result again and, only where hold at
either corner is under 10 ps or the base grade's setup at SS under 60 ps,
repairs and routes once more with the same margins. The
router can stop on a pin without an access point (``DRT-1231``) on a net
that the repair did not touch; a new session then removes that net's
wires as well and routes again, up to three sessions. If those fail, a
new session removes every signal wire and routes the whole die again
from the kept global route. A second route in the session of a failed
one is not used: it kept router violations that the same route in a new
session cleared.

Hold at FF must be at least +10 ps in both modes at sign-off, because flat
chip timing has read hold inside an ASAP7 block 4 to 6 ps worse than the
block alone, and the rest covers the chip's own clock and extraction
differences at the block's edge. The stage repairs hold to a 14 ps margin:
its extraction and timing equal sign-off's to 0.01 ps on the endpoints
under 20 ps, and the 4 ps above the target cover the new cells' wires,
which the repair can only estimate until the layout is extracted again,
and a whole-die route if the route of the changed nets fails. At a 12 ps
margin, the route of the changed nets left 11.5 ps at FF in grade
``g1200``, and the whole-die route 9.5 ps in the base grade.
Hold cells keep 70 ps of setup at SS in the base grade and 60 ps in
``g1200``.

RTL freeze
----------

The RTL was frozen at commit 22234ba. Since then the files under ``rtl/`` and
``sim/macros/`` have changed once, at commit 7d10d8d: ``stream_in`` keeps
``tready`` low from a configuration packet's last word until the packet has
been applied (see Latency). The frozen commit's synthesized netlist
has 77,557 cells (6,703 flops, 63 clock gates), and the outline above, sized
from it at 54% starting utilization with every flop counted as a scan flop
and the clock gates and taps included (finding R9), is 213.84 x 106.92 um,
22,863.8 um2 (core 209.52 x 102.60 um, 21,496.8 um2). A later RTL change
needs a reason from a report, a review or a failing test, and is listed with
it in the README. The outline stays fixed across such changes.

There is one level: the block is implemented flat, with no hardened
partition, so timing across a hierarchy of layouts does not apply.
