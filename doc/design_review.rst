Gooding-MUD design review
=========================

The faults below were found in the plan by working concrete cases through
it against the statement of work, R1 to R13 before design work and R14 to
R17 in a second reading. Each row gives a failing case, its severity, the
fix now in the specification and the test or run that covers it. Runs are the plusargs runs of the top-level testbench
(``tb/gooding_mud_tb.sv``) and the model tests (``tests/test_model.py``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bursts of 512, 2 and 512 symbols back to back. The third burst's
       forward pass writes bank 1 upward while the first burst's backward
       pass still reads it downward, and the first burst's low symbols use
       the third burst's offsets.
     - serious
     - The forward pass of burst n starts only after the backward pass of
       burst n-2 has released bank n mod 2.
     - run ``test=bank`` (512, 2, 512 and 512, 64, 512)
   * - R2
     - A burst of pair p arrives between the two 32-bit writes of p's tap
       word and sees user A's new taps with user B's old ones.
     - serious
     - ``TAP_LO`` writes a staging register, ``TAP_HI`` commits the
       whole 64-bit word. A ``TAP_LO`` read latches the high half.
     - run ``test=tap_race``
   * - R3
     - Three bursts in flight of pairs 5, 9 and 12 with different scale
       codes share one set of taps, scale and pair.
     - serious
     - Each sample buffer carries its burst's whole context, which moves
       with the buffer.
     - run ``test=context``, and the workload with a new pair and scale in
       every burst
   * - R4
     - With the metric 2 Re(conj(y) m) - \|m\|^2, a burst of y = 0 clips
       every branch to one value and a full-scale burst clips every branch
       to the other.
     - serious
     - The branch metric is 255 minus the shifted, clipped squared
       distance, with \|y\|^2 carried in the user A term.
     - model tests at y = 0 and full scale, run ``test=extremes``
   * - R5
     - A compute reset just after a tap request, or a fabric reset while
       the compute side samples the held address, performs an access
       twice or with the wrong pair.
     - serious
     - Four-phase handshake. The held address, data and direction have no
       reset. The compute side performs an access only after it has seen
       the request low once since its reset, and the fabric side starts a
       new request only after the acknowledge is low.
     - run ``test=resets``, a reset of each side in each cycle of a tap
       read and a tap write
   * - R6
     - ``rst_n`` falls 0.3 ns after an edge, and the registered
       ``s_axis_tready`` takes a beat in reset. Gated flops see no edge in
       reset and ``m_axis_tvalid`` goes unknown.
     - serious
     - The asynchronously asserted reset gates ``s_axis_tready`` and
       ``m_axis_tvalid`` after their registers, and the synchronous reset
       is ORed into every clock-gate enable.
     - four-state reset simulation, run ``test=resets``
   * - R7
     - With ``m_axis_tready`` registered, a beat is sent twice. With the
       AHB-Lite address phase registered, ``hreadyout`` and ``hrdata`` of
       the first data phase are late.
     - serious
     - Outputs come from registers, and handshake inputs drive enables
       directly.
     - run ``test=backpressure``
   * - R8
     - Stages launched from a memory cannot lie within 120 ps of the
       others, because the memory's clock to output is about 240 ps.
     - serious
     - The stage after a memory carries about 150 ps less logic.
     - routed stage slack table
   * - R9
     - ``s_axis_tready`` is set before the ``TLAST`` that fills the last
       free buffer is seen, and the next beat has nowhere to go.
     - minor
     - A one-beat holding register that keeps ``TUSER`` too.
     - run ``test=workload`` with an always-valid source
   * - R10
     - An odd symbol count cannot be marked, and a padding sample is read
       as evidence about the last symbol.
     - minor
     - Descriptor bit 10 marks a last beat with one symbol.
     - run ``test=odd``
   * - R11
     - The kit's memory models OR a write into the old word, and the
       128x64 model is an empty stub.
     - minor
     - The project keeps its own model of each macro.
     - every testbench and gate-level run
   * - R12
     - Bursts of 16 symbols lose one step in four, because intake, tap
       read and a table built at one entry per cycle take longer than a
       pass.
     - minor
     - The table is built at two entries per cycle or more, and the
       specification states the shortest burst at full rate.
     - run ``test=short``, which reports its own figure
   * - R13
     - Hold buffers on the 847 memory inputs are missing from the size,
       and a 10 um pin channel leaves rows under 14 um without taps.
     - minor
     - The size carries 5,000 hold and repair cells, and every gap that
       pins face is at least 18 um.
     - floorplan check, placed cell count
   * - R14
     - All buffers are full. The backward pass of burst n-1 reads its
       last sample word and its buffer is freed. The next burst refills
       it and rebuilds the context while the last steps of n-1 are still
       in the pipeline, so they see the wrong energies, scale or pair.
     - serious
     - A buffer and its context are released only when the last LLR beat
       of its burst has entered the output queue.
     - run ``test=context`` and the workload, with always-valid sources
       and a new pair and scale in every burst
   * - R15
     - ``rst_n`` falls just before an edge of ``clk``. Flops with a
       synchronous reset fed from an asynchronously asserted reset take it
       on different edges or go metastable, so the tap memory's enable can
       stay high while its address changes, and a pair that nobody
       addressed is overwritten.
     - serious
     - Two copies of each reset. The one with an asynchronous assertion
       only gates the stream outputs and the bus response. The one that
       drives synchronous resets and clock-gate enables is asserted
       through the synchronizer too.
     - reset structure in the RTL, and run ``test=resets`` with the tap
       memory read back after each reset
   * - R16
     - The first AHB-Lite transfer after ``hresetn`` rises falls in the
       synchronizer's release delay. It completes with OKAY while its
       register is still held in reset, and is lost.
     - serious
     - The address phase is captured in flops without a reset, and
       ``hreadyout`` is held low in the data phase until the fabric reset
       has been released, after which the transfer is performed.
     - run ``test=resets``, a transfer in the first cycle after each reset
   * - R17
     - A write to a register followed at once by a read of it returns the
       old value, because ``hrdata`` loads at the edge that updates the
       register.
     - minor
     - The write data is forwarded to ``hrdata`` when a read meets a write
       to the same register.
     - run ``test=backpressure``, zero-wait write then read

Adopted as found sound
----------------------

The LLR over the 256 branches equals, bit for bit, the LLR over the 16
states of alpha(k+1) + beta(k+1), because the forward recursion has already
taken the maximum over the previous state and the stored offsets are
exact. The 16-state form saves about 12,000 cells in each copy. The model
tests show the equality on random bursts and at the extremes of every
input.

The one-sample-per-symbol reading, the 12-bit modular metrics and their
spread bound, the three-cycle recursion at S = 8 and S = 4, one store
write and one store read per frame on different banks, and the
descriptor extremes were worked through and found sound.
