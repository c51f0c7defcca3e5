Jaconet-EQ design review
========================

The plan was reviewed against the requirements before any RTL was written, by
working concrete cases through it. Each row below is a fault that a case
showed, with its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their plusargs (``test=...``).
Rows R1 to R14 come from the first review of the plan, S1 and S2 from a second
reading of the plan, and D1 onwards from the specification work itself.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Units gated by the advance enable get no clock edge while the source is
       late, so a synchronous reset held for ten cycles leaves their counters
       and valid flags unchanged, and the next record starts mid-frame.
     - high
     - Every register with a reset is on the free clock or behind a gate whose
       enable includes the reset.
     - ``test=reset_mid`` (reset with the source stalled), the four-state
       reset run
   * - R2
     - A macro read issued on the registered advance enable is lost when the
       source is two cycles late, since the kit's read word turns X after a
       cycle without enable, and the X spreads through a whole inverse frame.
     - high
     - Own macro models with the kit's read rule, reads issued with
       ``advance_next``, both framer samples registered before the next write.
     - ``test=stalls``, ``test=dfe_phases +late``
   * - R3
     - With the output register gated by the advance enable, a word presented
       before a five-cycle stall is taken six times, and the status word
       repeats while idle.
     - high
     - Output valid, last and user on the free clock, high for one cycle per
       beat.
     - ``test=stalls`` (stalls while output words flow), beat counts and the
       status-repeat check in every run. At N = 256 every stall starts 15
       cycles after a data beat, so a stall in the very cycle of a beat
       cannot occur.
   * - R4
     - ``tready`` cleared from a clone of the reset falls three cycles late, so
       a word offered in the second cycle of reset is accepted by logic that is
       being cleared.
     - high
     - ``tready`` cleared from the pin and from the pin register, raised only
       after every clone releases.
     - ``test=reset_edges``
   * - R5
     - With no valid bits in the decision history, record B's first UIs are
       corrected with record A's last decisions, and the first record after
       power-up depends on the start state.
     - high
     - Valid bit per history entry, cleared by reset and at each record start.
     - ``test=dfe_phases`` (two records back to back), gate-level runs from
       random starts
   * - R6
     - Record B offered at tlast + 1 waits through A's flush, and a
       configuration packet in that window rewrites the response while A's
       tail still reads it.
     - high
     - ``tready`` falls in the cycle after the record's ``tlast`` transfer and
       stays low until the flush ends, and after a configuration packet's last
       word until the packet has been applied.
     - ``test=back_to_back`` (records and configuration packets each followed
       at once by a record, latency equality on every record)
   * - R7
     - A flush that stops at the last output word leaves the framer mid-frame,
       so the next record enters every stage out of step.
     - medium
     - The flush runs to a frame boundary and leaves every counter in its reset
       state.
     - ``test=lengths`` (80 and 0 modulo 256), latency equality on every
       record
   * - R8
     - A budget of 820 ps for logic leaves out clock-to-output and setup, and a
       macro read followed by an adder misses by about 160 ps.
     - medium
     - Budgets by path class, macro words registered before arithmetic, early
       reads of the response and reorder memories.
     - placed timing at SS, ``runs/``
   * - R9
     - An outline sized from the synthesized netlist starts near 58% once scan
       flops replace the plain ones.
     - medium
     - The outline counts every flop as a scan flop and includes the clock
       gates.
     - utilization of the first placed run
   * - R10
     - At decision phase 3 the next UI starts one cycle after the decision
       sample, so without a fixed trailing delay its first samples get the old
       correction.
     - medium
     - The output path trails the decision path by a delay sized for phase 3.
     - ``test=dfe_phases`` (phases 0 and 3, equal latency)
   * - R11
     - Two blocks in one complex frame separate only for a real impulse
       response, and a bit-exact comparison cannot see a wrong response.
     - medium
     - The host contract (conjugate symmetry, at most N/2 + 1 taps) in the
       interface document.
     - model check against direct convolution
   * - R12
     - Writing a reorder pair when its second sample arrives puts a frame's
       last write and the next frame's first read in one cycle.
     - low
     - Writes on even and reads on odd points.
     - every multi-frame record, gate-level runs
   * - R13
     - DFE taps settle at a value that depends on the input and the levels, so
       a fixed width can be outgrown.
     - low
     - Tap range fixed by the register and updates that would leave it
       discarded (see S1).
     - ``test=full_scale``, ``test=dfe_growth``
   * - R14
     - At length 512 the delay lines and the framer and reorder memories need
       depths that the nine macros do not have.
     - low
     - Depth-generic wrappers, so the simulations at 128 and 512 run.
     - latency script at 128 and 512
   * - S1
     - Decisions repeating +3, -1, -1, -1 with a small offset make every tap
       drift by the same amount each UI while their sum cancels, so no input
       range bounds the taps and they eventually wrap.
     - medium
     - Taps limited to their register range by discarding an update that would
       leave it; the correction sum sized for eight full-range taps.
     - ``test=dfe_growth``, model check
   * - S2
     - A one-cycle reset lets a word be accepted in the cycle after it, which
       the reset clones then discard, so the record loses its first word.
     - high
     - ``tready`` cleared directly from the ``rst_n`` pin as well.
     - ``test=reset_edges`` (one-cycle reset followed at once by a record)
   * - D1
     - A twiddle of 1.0 in 12 bits is 2048, which does not fit.
     - low
     - Twiddles scaled by 2047.
     - model and unit tests of the transforms
   * - D2
     - Without a bound on the response, the unscaled inverse transform can
       overflow.
     - medium
     - Peak-gain contract in the interface document and the overflow argument
       of the specification.
     - ``test=full_scale``, model overflow check
