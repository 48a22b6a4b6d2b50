Gooding-MUD specification
=========================

Gooding-MUD is a soft-output joint detector for two QPSK users that share
one satellite return carrier. It runs max-log forward-backward detection on
the joint trellis of the two users and emits four 8-bit log-likelihood
ratios (LLRs) per symbol. The block is delivered as a flat hard macro,
``gooding_mud``, closed at 941 ps (1.0625 GHz) on the compute clock at the
slow corner. Sixteen copies sit on the demodulator die.

The ports, registers and protocols are given in the interface manual
(``doc/interface.rst``). This document gives the function, the arithmetic
that the reference model and the RTL share bit for bit, the schedule, and
the floorplan and clocking.

Signal model
------------

Each user has two complex taps, one on the current symbol and one on the
previous symbol. The received sample of symbol k is

.. code-block:: text

   y(k) = hA0 a(k) + hA1 a(k-1) + hB0 b(k) + hB1 b(k-1) + noise

where a(k) and b(k) are the QPSK symbols of users A and B. One complex
sample is taken per symbol.

A QPSK symbol is two bits, an I bit and a Q bit. Bit value 0 maps to +1
and bit value 1 maps to -1, so the symbol is s = sI + j sQ with
sI = 1 - 2 bI and sQ = 1 - 2 bQ. The symbol code is the 2-bit value
{bQ, bI}.

Trellis
~~~~~~~

The trellis state after step k is s' = (a(k), b(k)), coded in 4 bits as
{b(k), a(k)}, each a 2-bit symbol code. There are 16 states. A hypothesis
of step k is (a(k), b(k), a(k-1), b(k-1)), coded in 8 bits as
{source state, destination state}. Every state reaches every state in one
step, so there are 256 branches per step.

Number formats
--------------

Every quantity below is an integer. The table gives the range that each
one can reach with any 8-bit inputs, and so the width that the RTL must
carry without overflow.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Range
   * - sample y
     - 8-bit signed I and Q
     - -128 to 127 each
   * - tap h
     - 8-bit signed I and Q
     - -128 to 127 each
   * - power P
     - yI^2 + yQ^2
     - 0 to 32768
   * - projection z(t)
     - conj(h(t)) y: zI = hI yI + hQ yQ, zQ = hI yQ - hQ yI
     - -32640 to 32768 each
   * - correlation c(t, s)
     - Re(conj(s) z(t)) = sI zI + sQ zQ
     - -32768 to 32768
   * - user A term UA(a, a')
     - P - 2 (c(A0, a) + c(A1, a'))
     - -114688 to 163840
   * - user B term UB(b, b')
     - -2 (c(B0, b) + c(B1, b'))
     - -131072 to 131072
   * - energy E(m)
     - mI^2 + mQ^2, m = hA0 a + hA1 a' + hB0 b + hB1 b'
     - 0 to 1048576
   * - state metric
     - modular, 12 bits
     - any 12-bit code
   * - forward offset
     - unsigned, 8 bits
     - 0 to 255

The squared distance of hypothesis m from the sample is
\|y - m\|^2 = UA + UB + E, which is never negative.

Branch metric
-------------

The branch metric is a similarity: larger is better. Each burst carries a
metric shift sh (0 to 15) in its descriptor. With floor division,

.. code-block:: text

   UAs = floor(UA / 2^sh)
   UBs = floor(UB / 2^sh)
   Es  = floor(E  / 2^sh)
   D   = UAs + UBs + Es
   BM  = 255 - min(255, max(0, D))

The three terms are shifted before they are added, so that the 16 user A
terms, the 16 user B terms and the energy table are shifted once per step
or once per burst instead of at each of the 256 branches. Because each
floor loses less than one unit, D lies at most 2 below floor(\|y - m\|^2 / 2^sh)
and can be -1 or -2, which the clip at 0 covers. The power P is carried in
the user A term, so that D, and with it the clip window, does not move with
the signal level.

The shift is chosen by the front end from its noise estimate. A sample at
the noise floor should give D of a few units for the right hypothesis.

Energy table
~~~~~~~~~~~~

E(m) depends on all four symbols, and is unchanged when all four are
rotated by j, since \|j m\| = \|m\|. Rotation by j moves a symbol one
quadrant on. With the quadrant index q = 0, 1, 2, 3 for the symbol codes
0, 1, 3, 2 (that is +1+j, -1+j, -1-j, +1-j), the table index of a
hypothesis is

.. code-block:: text

   e = {(q(b') - q(a)) mod 4, (q(a') - q(a)) mod 4, (q(b) - q(a)) mod 4}

and the table holds the 64 values Es for a = +1+j. It is built once per
burst from that burst's taps and shift, at two entries per clock cycle at
least, while the burst is received.

Each entry is kept in 18 bits, and a larger value is clamped to
2^18 - 1. The user terms together are at least -245760, so a hypothesis
with a clamped entry has D above 255 either way, and no branch metric
changes.

State-metric recursion
----------------------

The forward metrics alpha(k, s) and the backward metrics beta(k, s) are
12-bit modular numbers. Two metrics are compared by the sign of their
12-bit difference: x is at least y when (x - y) mod 4096 is below 2048.

.. code-block:: text

   alpha(0, s)    = 0                                       for every s
   alpha(k+1, s') = max over s of  alpha(k, s)  + BM(k, s -> s')
   beta(N, s)     = 0                                       for every s
   beta(k, s)     = max over s' of beta(k+1, s') + BM(k, s -> s')

All sums are modulo 4096. The maximum of a set of modular metrics is
well defined because every state reaches every state in one step: if M is
the largest metric of a step, every metric of the next step lies between
M and M + 255. The spread of a step's metrics therefore never exceeds 255,
every candidate of a compare lies within 510 of every other, and 12 bits
leave a margin of four. The recursion holds no normalization.

A burst of N symbols has N forward steps (k = 0 to N-1) and N backward
steps (k = N-1 down to 0). The result of backward step 0, beta(0), is not
used.

Forward offsets
~~~~~~~~~~~~~~~

After forward step k, the offset of each state from the best state is

.. code-block:: text

   off(k, s') = (max over all states of alpha(k+1)) - alpha(k+1, s')

taken modulo 4096. It lies between 0 and 255 and is stored exactly in
8 bits. The 16 offsets of a step form one 128-bit word, state s' in bits
8 s' + 7 to 8 s'. The word is written to address k of the burst's store
bank.

LLR
---

The four bits of step k fix the state s' = (a(k), b(k)) after the step.
Since the forward recursion has already taken the maximum over the
previous state, the max-log LLR over the 256 branches equals the one over
the 16 states of alpha(k+1) + beta(k+1). With exact offsets the two agree
bit for bit. For each state,

.. code-block:: text

   sum(s') = beta(k+1, s') - off(k, s')                     (mod 4096)

and for each bit j of the state (0: a(k) I bit, 1: a(k) Q bit,
2: b(k) I bit, 3: b(k) Q bit)

.. code-block:: text

   diff(j) = (max of sum(s') with bit j of s' at 0)
           - (max of sum(s') with bit j of s' at 1)        (mod 4096, signed)

The sums of a step lie within 510 of each other, so diff lies between
-510 and 510. A positive value favours bit value 0.

Scale, rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The burst's 3-bit scale code selects one of eight coefficients c / 16.
Each is the sum of at most two shifted copies of diff, picked by
multiplexers in the way of a reduced coefficient multiplier (Turner,
Courtney and Woods, "Implementation of fixed DSP functions using the
reduced coefficient multiplier", section 3).

.. list-table::
   :header-rows: 1

   * - Code
     - c
     - Scale
     - First term
     - Second term
   * - 0
     - 2
     - 0.125
     - diff x 2
     - none
   * - 1
     - 3
     - 0.1875
     - diff x 2
     - diff
   * - 2
     - 4
     - 0.25
     - diff x 4
     - none
   * - 3
     - 5
     - 0.3125
     - diff x 4
     - diff
   * - 4
     - 6
     - 0.375
     - diff x 4
     - diff x 2
   * - 5
     - 8
     - 0.5
     - diff x 8
     - none
   * - 6
     - 12
     - 0.75
     - diff x 8
     - diff x 4
   * - 7
     - 16
     - 1.0
     - diff x 16
     - none

With v = c diff, the LLR is rounded to nearest with ties away from zero
and then saturated to the symmetric range:

.. code-block:: text

   r   = sign(v) floor((|v| + 8) / 16)
   LLR = min(127, max(-127, r))

The value -128 never appears, so a decoder can negate any LLR.

Burst handling
--------------

A burst is 1 to 256 beats of the sample stream, ended by TLAST. Each beat
carries two samples, the earlier symbol in the low half. The descriptor on
the first beat gives the terminal pair, the scale code, the metric shift
and the odd-length flag. With the flag set, the second sample of the last
beat is not a symbol, and the burst has N = 2 beats - 1 symbols; otherwise
N = 2 beats.

A burst longer than 256 beats is a length error. Its first 256 beats are
kept, the rest are accepted and dropped, N is 512 whatever the flag, and
every LLR beat of the burst carries the error bit.

Each burst is decoded on its own. Both ends of a burst start with all
metrics equal. The LLRs of a burst leave in reverse symbol order, one beat
per symbol, from symbol N-1 to symbol 0, and TLAST marks the beat of
symbol 0. Bursts leave in the order in which they arrived.

Architecture
------------

The sizing parameter ``STATES_PER_CYCLE`` (S) is the number of states that
the compare-select array updates per cycle. It is 8, which gives one LLR
per cycle. The RTL also accepts 4. A step of one direction takes 16 / S
cycles, a frame of 32 / S cycles holds one forward and one backward step.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Storage
   * - Sample intake
     - ``mud_intake``
     - stream slave, descriptor capture, length check, packing of two
       beats per word, holding register
     - three 256x64 sample buffers
   * - Branch-metric unit
     - ``mud_bmu``
     - tap projections, user terms, energy tables and their builder,
       16 S branch metrics per cycle
     - three energy tables
   * - Add-compare-select array
     - ``mud_acs``
     - 16 S adders, S compare trees of 16 inputs, forward and backward
       metric registers, offsets, store access
     - four 256x128 forward metric stores
   * - LLR unit
     - ``mud_llr``
     - state sums, bit maxima, scale, rounding, saturation, output queue
     - none
   * - Control
     - ``mud_control``
     - AHB-Lite registers, tap memory access, burst sequencer, clock
       domain crossings
     - one 128x64 tap memory

Buffers and burst context
~~~~~~~~~~~~~~~~~~~~~~~~~

Three sample buffers rotate through three roles: intake, forward pass and
backward pass. Word w of a buffer holds symbols 4w to 4w+3, beat 2w in
bits 31 to 0 and beat 2w+1 in bits 63 to 32. A burst of 512 symbols
uses 128 words, and the upper half of each buffer is spare.

Each buffer carries the whole context of its burst: the tap word, the
energy table, the terminal pair, the scale code, the metric shift, the
symbol count, the odd-length flag and the error bit. The context moves
with the buffer, because the three bursts in flight can belong to three
different pairs. The tap word is read from the tap memory when the first
beat is accepted, and the energy table is built from it.

A buffer and its context are released only when the last LLR beat of the
burst, with its tag, has entered the output queue. A buffer released any
earlier could be refilled, and its context rebuilt, while the last steps of
its burst are still in the pipeline.

Frame schedule
~~~~~~~~~~~~~~

Frame cycles 0 to 16 / S - 1 are the forward half and the rest the
backward half. In each half, cycle h updates S states of that direction,
one in each row j of the compare-select array. Row j takes the state whose
user A symbol code is j mod 4 and whose user B quadrant is
(floor(j / 4) + h S / 4) mod 4, with the quadrant index of the energy
table. At S = 8 the frame is F0 F1 B0 B1.

.. list-table::
   :header-rows: 1

   * - S
     - Cycle h
     - Rows 0 to 3
     - Rows 4 to 7
   * - 8
     - 0
     - states 0 to 3
     - states 4 to 7
   * - 8
     - 1
     - states 12 to 15
     - states 8 to 11
   * - 4
     - 0
     - states 0 to 3
     - none
   * - 4
     - 1
     - states 4 to 7
     - none
   * - 4
     - 2
     - states 12 to 15
     - none
   * - 4
     - 3
     - states 8 to 11
     - none

The energy index holds only quadrant differences. Moving the user B
quadrant of every row by the same amount therefore moves one field of every
index by a constant, the low field of a forward hypothesis and the high
field of a backward one. The energies of a cycle are a fixed permutation of
the table for each direction and cycle, which the branch-metric unit
applies as it loads the table into its view, and each branch-metric
position reads one fixed entry of the view.

A half is issued only when its burst is ready:

- the forward half of a burst needs the burst fully received, its energy
  table built, and its store bank released;
- the backward half needs the forward pass of the same burst finished,
  with its last offsets written, and a free place in the output queue for
  its beat, counting every beat in flight.

Otherwise the half is an idle slot. The sequencer issues bursts in arrival
order, and a backward pass starts only after the previous backward pass
has issued its last step.

The compare-select recursion takes exactly three cycles from metric read
to write-back:

- R1 adds each of the 16 metrics of the direction to the branch metrics of
  the states being updated, 16 S sums, compares them in pairs and registers
  the 8 S larger ones;
- R2 reduces each group of eight candidates to two;
- R3 reduces two to one and writes the result into the metric register.

The half issued in cycle 0 of a frame writes back at the end of cycle 2,
and the last half of the direction at the end of cycle 16 / S + 1, in time
for the next step's read in cycle 32 / S. The 16 metrics of a direction
are read, all together, in each cycle of that direction's half.

Forward metric store
~~~~~~~~~~~~~~~~~~~~

Bank 0 and bank 1 each hold 512 steps in two 256x128 macros, addresses 0
to 255 in the first and 256 to 511 in the second. The forward pass of the
n-th burst writes bank n mod 2 while the backward pass of burst n-1 reads
the other one. A bank is released when the backward pass that reads it has
made its last read, and the forward pass of burst n starts only after the
backward pass of burst n-2 has released bank n mod 2. Without that rule a
short burst between two long ones would let the third burst overwrite
offsets that the first still needs.

LLR pipeline
~~~~~~~~~~~~

The backward step k reads beta(k+1), the metrics written back by step
k+1, and the store word off(k). The LLR unit adds, compares, scales,
rounds and saturates, and places the beat in the output queue. A beat
leaves the port at most 16 cycles after its backward metrics were written
back, when the queue ahead of it is empty and ``m_axis_tready`` is high.
The queue gives credit for every beat in flight, so the fixed-latency
pipeline never stalls; ``m_axis_tready`` low only holds back new backward
halves.

Throughput
~~~~~~~~~~

At S = 8 one forward step and one backward step complete per 4-cycle
frame, so back-to-back 512-symbol bursts leave at 4 cycles per step, one
LLR per cycle. Each burst boundary costs about eight cycles more, because
the backward pass of a burst waits for its last offsets to reach the store
(about ten cycles after the last forward issue) and the next forward pass
waits for its bank (about five cycles after the last backward issue).
Full rate also needs the next burst received, and its energy table built,
within the current pair of passes. The fixed cost per burst dominates
short bursts, so 16-symbol bursts run at about 4.5 cycles per step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Measured
   * - cycles per step, 512-symbol bursts back to back
     - at most 4.1
     - see the README
   * - cycles per step, short bursts
     - reported, no limit
     - see the README

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - compute
     - ``clk``
     - 941 ps functional, 5 ns shift
     - intake, BMU, ACS, LLR, sequencer, tap memory
   * - fabric
     - ``hclk``
     - 2.5 ns functional, 5 ns shift
     - AHB-Lite registers

The two clocks are asynchronous. The interface manual (section Ports)
gives the periods at which each may run. Each reset is asserted
asynchronously and released through a synchronizer of its own domain. In the compute
domain the released reset, ``reset_async``, gates ``s_axis_tready`` and
``m_axis_tvalid`` at once. No AHB-Lite output is gated this way, because a
transfer taken in the first cycle after ``hresetn`` rises must see
``hreadyout`` low until it has been performed. A second copy, ``*_reset_sync``, is also asserted
through the synchronizer, so that both of its edges are synchronous, and
it drives every synchronous reset and every clock-gate enable. Flops
never see a reset edge inside their setup window, and the tap memory's
enables cannot change in the memory's setup window when ``rst_n`` falls.

Every flop other than the reset synchronizers has a synchronous reset or
none, because the kit's scan flops have no asynchronous reset. The reset
is ORed into every clock-gate enable, so that flops behind a gate see
edges while the reset is asserted.

Crossings are two-flop synchronizers behind ``mud_sync``, a four-phase
request and acknowledge pair for tap memory accesses with the address and
data held stable, and a synchronized reset status. The interface manual
gives the outcome of a reset of either side during an access.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and both clocks run at 5 ns. Every flop is a scan flop
except the reset synchronizers, which ``test_mode`` bypasses for the
synchronous resets. In scan modes ``reset_async`` follows the synchronized
reset, so that no path runs from ``rst_n`` to an output. Clock gates
are ICG cells behind ``mud_clock_gate``, with the test enable on
``scan_en``. There are 16 chains: chain 15 in the fabric domain and
chains 0 to 14 in the compute domain, balanced in length and stitched by
placement. After the clock tree each chain is put in clock-leaf order, and
starts on the leaf whose arrival lies nearest the mean of the chain's
flops, since its first flop is timed from ``scan_in`` against the mean
arrival. Scan outputs are gated by ``scan_en``, so they are constant in
``func``.

Clock tree
----------

``clk`` enters at the centre of the north edge (x = 94.8 um), above the
compare-select array, and ``hclk`` at the south edge next to the control
region (x = 95.2 um). The flow's clock tree builder makes both trees, with
the leaf limits of ``flow/config.mk`` and two hooks of the project,
``flow/pre_cts.tcl`` before the tree and ``flow/post_cts.tcl`` after it.
The counts below are those of run 12.

A BUFx24 root buffer at the ``clk`` pin drives two H-trees of BUFx24
buffers: the register tree to the 2,963 ungated registers and the gate
tree to the 121 clock gates. The register tree has four levels and ends
in 155 leaf buffers, five or six buffers from the pin. The gate tree takes the gates in clusters of up
to four and is three or four buffers deep. ``hclk`` drives 64 ungated
registers and three gates in the control region, two buffers deep.

Leaves hold at most 20 sinks within 30 um (``CTS_CLUSTER_SIZE``,
``CTS_CLUSTER_DIAMETER``). One leaf of a gated branch that spread 7 flops
over 54.7 x 28.6 um reached 129.5 ps of clock slew at TT against the limit
of 60 ps (run 11g).

The builder leaves wires of up to 151 um between its levels. After the
tree is built and the memories are hooked on, the hook puts a buffer on
every clock wire longer than 40 um (``repair_clock_nets``). On run 14's
placement that took 79 buffers and brought the worst pin of the tree from
224.0 to 59.8 ps at SS, where buffer distance, smaller leaves and the
builder's characterization slew had changed nothing (run record
"Closure trials on runs 12 to 14", section Clock slew).

Two kinds of pin stayed over the limit once routed (runs 16 to 18). The
builder leaves a leaf buffer at its branch point, which for the eight
leaves of the LLR first stage's gate lay 50 to 72 um from the centre of
their registers, across a memory; and the root of each burst context
slot's gate drives sixteen BUFx24 buffers (2.27 fF each), each of which
drives about 13 registers. The hook therefore moves a leaf buffer that
stands further than the leaf diameter (30 um) from the centre of its
registers to that centre before the long wires are buffered, and after
the timing repair steps the buffer loads of each clock net over 48 ps at
SS (placement estimate) down to BUFx12 and then BUFx8, as long as their
own outputs stay within 48 ps (``flow/clock_slew_fix.tcl``). In run 19
this moved 11 leaf buffers and stepped 130 buffers down, 16 of them twice, and left no
clock pin over 48 ps in the placement estimate.

Clock gates
~~~~~~~~~~~

Every gate is an ICGx2 cell behind ``mud_clock_gate``, with its test
enable on ``scan_en``. Each gate drives a subtree of its own, built with
the same leaf limits. The builder then balances the latency of the two
trees, and pads the gate branches with delay buffers (31 on ``clk`` and 2
on ``hclk`` in run 12) so that gated registers are clocked with the
ungated ones. The builder also cloned each of the two LLR stage gates
once, for two registers each.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Gates
     - Registers behind each gate
   * - energy table entries, one per table and entry pair
       (``u_bmu.u_builder``)
     - ``clk``
     - 96
     - 36
   * - branch-metric view (``u_bmu.u_metric``)
     - ``clk``
     - 1
     - 1,152
   * - burst context, one per slot (``u_bmu``)
     - ``clk``
     - 3
     - 140
   * - projection first stage, user A, user B (``u_bmu.u_projection``)
     - ``clk``
     - 3
     - 90, 114, 98
   * - user terms A and B (``u_bmu.u_user_terms``)
     - ``clk``
     - 2
     - 304
   * - state metrics, one per direction and half (``u_acs``)
     - ``clk``
     - 4
     - 96
   * - LLR first and second stage (``u_llr``)
     - ``clk``
     - 2, each cloned once
     - 163, 86
   * - output queue entries (``u_llr.u_queue``)
     - ``clk``
     - 3
     - 41
   * - intake holding register (``u_intake``)
     - ``clk``
     - 1
     - 48
   * - forward and backward sample words (``u_control.u_sequencer``)
     - ``clk``
     - 2
     - 64
   * - burst taps and tap read data (``u_control.u_tap_access``)
     - ``clk``
     - 2
     - 64
   * - ``TAP_LO`` staging, latched half, held access
       (``u_control.u_registers``)
     - ``hclk``
     - 3
     - 32, 32, 72

In all, 6,998 of the 9,961 ``clk`` registers and 136 of the 200 ``hclk``
registers sit behind a gate.

Memories on the register tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hook before the tree takes the eight memory clock pins off the clock
net. With the memories on the net, the builder put them on one tree with
the gates and balanced each gate's subtree on its own, which clocked gated
registers about 100 ps before ungated ones (run 5). The hook after the
tree gives each memory a clock buffer of its own, of the same cell as the
nearest register leaf's buffer, placed beside the memory's clock pin and
driven by the net that drives that leaf. Each memory is so clocked with
the registers around it. In runs 12 to 15 the memory hung on the nearest
leaf net itself, and in run 15 that leaf's register pins reached 78.3 ps
of slew at TT, against the limit of 60 ps.

Wire model
~~~~~~~~~~

The tree is built and repaired on estimated wires. ``flow/layer_rc.tcl``
estimates clock wires at 33.6 ohm/um and 0.173 fF/um (commit f17c966),
the mean over the layers that global routing gives the clock nets. Run
12's clock route guides lie 32% on M2, 33% on M3, 21% on M4, 11% on M5
and 2% on M6 and M7. The earlier estimate on M5 alone, 19.3 ohm/um, made
the tree faster in the model than once routed. Run 12, built on it,
spread the register arrivals at global route over 93.5 ps from the 5th
to the 95th percentile and missed setup at SS by 139.3 ps, on a gated
branch that arrived 151 ps after its capture leaf, where the placement
estimate had put the two within 4 ps. With the layer mix the spread was 46.9 ps (trial on
run 12's placement, ``make clock_spread``), and run 13 met setup at SS in
sign-off's slack check (+0.165 ps). A probe that kept the clock on M4 to
M7 in global routing changed neither its wire length nor the slack.

Insertion and skew
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Aim
     - Reason
     - Run 16, sign-off
   * - insertion of ``clk`` at SS
     - as short as the H-tree allows
     - The 5% early and late derates cost about 10 ps of setup per 100 ps
       of insertion on paths whose branches split near the root. The
       stock tree had 530 ps (run 5a).
     - 450.6 ps mean, 110.8 ps of skew
   * - gated against ungated registers
     - the same insertion
     - Paths cross between gated and ungated registers in every unit,
       and the LLR's first stage captures from the ACS.
     - not measured apart; in run 12 a gated ACS branch arrived 151 ps
       after its capture leaf
   * - port registers against the mean arrival
     - within 5% of the period (47.05 ps ``clk``, 125 ps ``hclk``)
     - Port budgets count from the mean arrival.
     - 33.4 ps ``clk``, 15.9 ps ``hclk``
   * - register clock pin slew at TT
     - at most 60 ps
     - sign-off's clock check
     - 72.0 ps at 9 pins of an LLR gate leaf
   * - memory clock pins
     - a buffer of their own beside the nearest register leaf's
     - A memory's read stage is captured by the registers around it.
     - 21.6 ps of slew at SS (clock report)

The insertion, skew and slew of every corner and mode, as the top level
needs them, are in the integration notes (``doc/integration.rst``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Wrapper
     - Use
   * - 3
     - fakeram_256x64
     - 16.72 x 42.0
     - ``mud_sram_256x64``
     - sample buffers
   * - 4
     - fakeram_256x128
     - 16.72 x 84.0
     - ``mud_sram_256x128``
     - forward metric store
   * - 1
     - fakeram7_128x64
     - 16.72 x 21.6
     - ``mud_sram_128x64``
     - taps, one word per terminal pair

The macros are single-port and read in one cycle. A write replaces the
word, and a read returns it on the next cycle. Every pin lies on the west
edge of the macro, on M4. The project keeps its own simulation model of
each macro, because the kit's models OR a write into the old word and the
128x64 model is an empty stub. The Liberty views are typical only, so
slack through them is an estimate and carries a 10% derate.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget at SS, 0.63 V, 100 C
   * - period
     - 941 ps
   * - setup uncertainty
     - 28 ps (3%)
   * - available for logic and setup, flop to flop
     - about 830 ps after clock-to-output and setup of the scan flop
   * - R1: metric broadcast, add and one compare-select level
     - about 700 ps of logic, fanout 8 per metric bit
   * - R2: two compare-select levels
     - about 450 ps
   * - R3: one compare-select level and write-back
     - about 250 ps
   * - memory read stage
     - 240 ps clock to output with the 10% derate, so about 150 ps less
       logic than other stages
   * - BMU and LLR stages
     - every stage meets setup, and the worst slacks of the stages lie
       within 120 ps of each other

Stage slack
~~~~~~~~~~~

A stage is one cycle of the two fixed-latency paths. The branch-metric
unit has four, from the sample read out of its buffer to the branch-metric
registers that feed the compare-select array: tap selection and sample
power, tap products, user terms and the energy view, and branch metrics.
The LLR unit has three, from the written-back backward metrics and the
forward metric store's read data to the beat written into the output
queue: pair maxima, bit maxima, and scale with rounding and saturation. The
beat goes into a queue entry, or straight into the queue's output register
when the queue is empty, and both paths belong to the last LLR stage.

The burst context slots, the energy tables, the energy table builder and
the output queue are not stages, because the fixed latency does not run
through them. The context slots and the tables hold their values for a
burst or longer, the builder runs once per burst beside the path, and the
queue is elastic, with its other paths starting at ``m_axis_tready``. The
stage slack table lists each of them below the stages with its worst
slack, outside the spread. Every other register of the two units belongs
to exactly one stage.

The slack of a register is the worst setup slack at its D pin at the slow
corner with the routed parasitics, so the scan paths are not counted. Every
stage must meet setup, and the best and the worst of the stages' worst
slacks may differ by at most 120 ps.

Size
----

The statement of work plans about 48,000 cells. The RTL at S = 8 maps to
71,178 cells with Yosys and ``abc -D 941`` alone, and to about 93,000 in the
flow, whose mapping buffers for the slow corner and whose scan flops are
larger. The branch-metric unit takes about 51,000 of the 71,000. Each cycle
it forms 128 three-operand sums of 20 bits with their clips, and it keeps
three energy tables and a registered view, so it is 2.5 times the plan's
estimate. S = 4 maps to 54,119 cells but takes 8 cycles per step, twice the
specification's limit of 4.1, so S = 8 is kept. The figures and the runs
that made them are in ``runs/``.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as it is tall, at 56%
utilization counted over standard cells and macros at the floorplan, and
is derived by ``flow/floorplan.py`` from the synthesized netlist with each
flop counted at the size of its scan twin. Run 3 gave 12,470 um2 of cells
and 8,086 um2 of macros, so

.. code-block:: text

   core area = (12,470 + 8,086) / 0.56 = 36,707 um2
   height    = sqrt(36,707 / 1.4)       = 162.0 um
   width     = 1.4 x 162.0               = 226.8 um

rounded to the placement grid. The die extends 0.54 um, one rail pitch,
beyond the core on every side, so that the rails on the core edge reach
the straps.

The outline is fixed at RTL freeze. For the frozen RTL (commit 7c0e8fc)
the generator reads 12,118 um2 of cells and 8,086 um2 of macros (run 8),
which gives the frozen outline below. The RTL change of commit 40b00a6
raises the cells to 12,149 um2 (run 12), 56.0% of the same outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 225.99
     - 161.73
     - 36,550
   * - core
     - 224.91
     - 160.65
     - 36,132
   * - utilization at the floorplan
     -
     -
     - 55.9%

Data flows from west to east. The sample buffers sit in a row on the north
edge at the west, the forward metric store on the north edge at the east,
and the tap memory in the south-west corner next to the AHB-Lite pins.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north edge, west
     - three sample buffers, one alone against the west edge and a pair
       back to back, pins facing the logic
   * - west edge
     - intake, next to the sample stream pins
   * - west and centre, below the buffers
     - branch-metric unit
   * - centre and north-east, below the store
     - compare-select array
   * - north edge, east
     - forward metric store, two back-to-back pairs, pins facing the logic
   * - east edge
     - LLR unit, next to the LLR stream pins
   * - south-west corner
     - control and tap memory, next to the AHB-Lite pins
   * - north edge, centre
     - ``clk``, ``rst_n``, test and scan pins

Every macro keeps R0 or MY, since its pins lie on M4 along one vertical
edge, and sits flush with the core edge or with another macro, give or
take the few nanometres that put its pin column between two M5 tracks. A
memory pin is a 24 nm square that the router reaches only by a via up to
M5, and where an M5 track crossed the pins, no pin of that memory could be
routed (run 8). The floorplan script moves each memory, or back-to-back
pair, by the smallest amount, at most one track pitch (48 nm), that leaves 4 nm between its
pins and the nearest tracks. It then moves each memory up or down, at
most 36 nm, so that its pin centres lie on the M4 tracks: 6 and 12 nm off
them, every memory pin could be reached only by a via, and on them every
one had a planar access point on M4 (run 9's database). A macro
against the core edge has its pins on the far side. A gap that pins face
is at least 18 um wide, so that its rows keep taps after 2 um halos and
have room for the hold buffers that every memory input needs. The channels
that two pin edges share are about 31 um wide.

The supply grid has rails on M1 and M2, straps on M5 (0.12 um at 5.4 um)
and M6 (0.288 um at 5.4 um), and a mesh on M8 (horizontal) and M9
(vertical), 1.6 um at 10.8 um, with the supply pins on M9. Signals route on
M2 to M7. No M5 strap runs within 2.4 um of a memory's pin column, over the
memory's height and 2.4 um beyond it, so that the pin vias and their M5
wires have room. The other straps that cross each memory pick up its M4
supply pins.

Testbench
---------

The top-level testbench (``tb/gooding_mud_tb.sv``) is self-checking. It
drives the two streams and the AHB-Lite port, compares every output beat
with the reference model's vectors in ``tests/cases/``, and keeps a model
of the registers and the tap memory against which every bus response is
checked. Each run starts both resets together at their minimum length,
with both clocks at their functional periods. ``design.json`` lists the
runs by their plusargs, and sign-off's ``bench`` check runs each of them
on the RTL. Its ``gatesim`` check runs them again on the synthesized and
the final netlist, from three random start states and from all ones.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``test=workload``
     - back-to-back 512-symbol bursts with a new pair and scale in each,
       always-valid source and always-ready sink, prints the throughput
   * - ``test=short``
     - short bursts back to back, prints their throughput
   * - ``test=bank``
     - bursts of 512, 2 and 512 and of 512, 64 and 512 symbols
   * - ``test=tap_race``
     - tap updates of a pair at each point of the arrival of that pair's
       bursts
   * - ``test=context``
     - consecutive bursts of different pairs and scale codes, samples and
       taps at their extremes, odd symbol counts
   * - ``test=reset_stream``
     - resets of each domain alone and of both in mid-traffic, with
       transfers waiting for the first cycle after each
   * - ``test=reset_tap``
     - each reset alone in each cycle of a tap write and of a tap read
   * - ``test=reset_both``
     - both resets together in each cycle of a tap write and of a tap
       read, and tap reads in the first cycle after the resets
   * - ``test=backpressure``
     - every register and access on the bus, ``m_axis_tready`` toggling
       and stalling, tap accesses during a compute reset
   * - ``test=random``, seeds 1 and 2
     - random bursts under random backpressure and bus traffic
   * - ``test=flow``, seed 3
     - odd, extreme and short bursts under random flow control

Reset tests
~~~~~~~~~~~

The reset tests release a reset just after the 16th rising edge of
``clk`` and the 6th of ``hclk`` since it was asserted, whichever comes
later, which is the minimum length of the interface manual. Only the first
compute reset of ``test=reset_stream`` is held longer, while ``STATUS`` is
read, and its fabric resets end at the next ``hclk`` edge. At every
``clk`` edge of a compute reset the testbench checks that
``s_axis_tready`` and ``m_axis_tvalid`` are low, and that both went low as
the reset was asserted. After the reset it checks that ``s_axis_tready``
rises within four cycles. A tap write cut by a reset must leave the tap
word old or new, and new where the bus saw OKAY, and a tap read cut by a
reset must leave it unchanged. A burst streamed after the reset must match
the model with the tap word that the memory then holds.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Covered by
   * - ``rst_n`` alone in mid-traffic
     - ``test=reset_stream``: a compute reset while bursts stream under
       random backpressure, source gaps and bus traffic, then three more
       at random moments of a stream. ``test=reset_tap``: a compute reset
       during every tap access of its sweeps.
   * - ``hresetn`` alone in mid-traffic
     - ``test=reset_stream``: a fabric reset while bursts stream and a tap
       write is in its data phase, after which the tap word is read back.
       ``test=reset_tap``: a fabric reset during every tap access of its
       sweeps.
   * - an access in the first cycle after ``rst_n`` ends
     - ``test=reset_stream``: a beat is presented from inside the reset on
       and taken as ``s_axis_tready`` rises, and ``STATUS`` is read in the
       first ``hclk`` cycle after. ``test=reset_both``: a ``TAP_LO`` read
       in the first ``hclk`` cycle after ``rst_n`` rises, for six release
       times spread over an ``hclk`` period, with a beat waiting as well.
   * - an access in the first cycle after ``hresetn`` ends
     - ``test=reset_stream``: register reads and writes, and a ``TAP_LO``
       read, presented in the first ``hclk`` cycle after the reset and
       checked against the register model. ``test=reset_both``: a
       ``TAP_LO`` read in the first cycle after both resets end.
   * - each reset alone at its minimum length
     - ``rst_n``: the three resets at random moments of
       ``test=reset_stream``, and every reset of ``test=reset_tap``.
       ``hresetn``: every reset of ``test=reset_tap``.
   * - both resets together at their minimum length
     - the start of every run, the reset of both domains in mid-traffic in
       ``test=reset_stream``, and every reset of ``test=reset_both``
   * - the resets from a random start state
     - sign-off's ``gatesim`` check: every run, so every reset test, on
       the synthesized and the final netlist from three random start states
       and from all ones. The four-state reset simulation
       (``make check_reset``) starts from unknown values. The RTL runs
       start from zeros.
   * - each reset in each cycle of a transfer between clocks
     - ``test=reset_tap``: ``rst_n`` alone and ``hresetn`` alone,
       asserted in each ``clk`` cycle from the address phase of a
       ``TAP_HI`` write and of a ``TAP_LO`` read to four cycles after its
       response (about 24 cycles per access). ``test=reset_both``: both
       together, at the same offsets.
