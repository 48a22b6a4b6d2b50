Gooding-MUD interface manual
============================

The block has two clocks, a sample stream in, an LLR stream out, an
AHB-Lite register port and a scan port. Every output is driven from a
register. The arithmetic behind the LLRs is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - north
     - compute clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - compute domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - clk
     - west
     - two samples; bits 15:0 the earlier symbol (I in 7:0, Q in 15:8),
       bits 31:16 the later one
   * - ``s_axis_tuser``
     - in
     - 16
     - clk
     - west
     - burst descriptor, read on the first beat of a burst only
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - west
     - beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - west
     - last beat of a burst
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - west
     - beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 32
     - clk
     - east
     - four LLRs of one symbol
   * - ``m_axis_tuser``
     - out
     - 8
     - clk
     - east
     - bits 6:0 terminal pair, bit 7 length error
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - east
     - beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - east
     - beat of symbol 0, the last of the burst
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - east
     - beat taken when high with ``m_axis_tvalid``
   * - ``hclk``
     - in
     - 1
     - 
     - south
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - async
     - south
     - fabric domain reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     - 
     - hclk
     - south
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 
     - hclk
     - south
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 in scan modes; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - scan shift enable, and test enable of every clock gate
   * - ``scan_in[15:0]``
     - in
     - 16
     - clk, hclk
     - north
     - chain inputs; chain 15 is in the fabric domain
   * - ``scan_out[15:0]``
     - out
     - 16
     - clk, hclk
     - north
     - chain outputs, 0 while ``scan_en`` is low

The two clocks are asynchronous. Either may run at its functional period
in the table or slower, in any relation to the other, and the cycle counts
in this manual are those at the functional periods. ``test_mode`` and
``scan_en`` are held at 0 in functional operation.

Sample stream
-------------

The sample stream is an AXI4-Stream slave. A beat is accepted on a rising
edge of ``clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both
high. A burst is the beats up to and including the one with
``s_axis_tlast`` high.

.. list-table:: Burst descriptor, ``s_axis_tuser`` of the first beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - pair
     - terminal pair, the tap memory address
   * - 9:7
     - scale
     - LLR scale code, 0 to 7
   * - 10
     - odd
     - the last beat holds one symbol
   * - 14:11
     - shift
     - metric shift sh, 0 to 15
   * - 15
     - 
     - reserved, ignored

``s_axis_tuser`` of the other beats is ignored. ``s_axis_tready`` is a
register. It is high while a sample buffer is free or the one-beat holding
register is empty, so up to one beat of the next burst is accepted before
a buffer frees. When it is low for want of a buffer, it rises within
three cycles after the last LLR beat of the oldest burst has entered the
output queue, and at most two cycles after that beat is taken. The source
may hold ``s_axis_tvalid`` high for ever; bursts then arrive back to back.

LLR stream
----------

The LLR stream is an AXI4-Stream master. A beat is taken on a rising edge
of ``clk`` where ``m_axis_tvalid`` and ``m_axis_tready`` are both high.
``m_axis_tvalid`` stays high, and the beat unchanged, until it is taken.
``m_axis_tready`` may change in any cycle.

.. list-table:: LLR beat
   :header-rows: 1

   * - Bits
     - LLR of
   * - 7:0
     - user A, I bit of a(k)
   * - 15:8
     - user A, Q bit of a(k)
   * - 23:16
     - user B, I bit of b(k)
   * - 31:24
     - user B, Q bit of b(k)

Each LLR is 8-bit two's complement between -127 and 127, positive where
bit value 0 is the more likely. The beats of a burst leave from symbol N-1
down to symbol 0, and ``m_axis_tlast`` marks symbol 0. With
``m_axis_tready`` high, the beats of a burst leave exactly 32 / S cycles
apart, where S is the sizing parameter ``STATES_PER_CYCLE`` of the
specification (8 in this macro). A burst of N symbols that finds the
block idle gives its first LLR beat within N x 32 / S + 70 cycles after
its last sample beat is accepted. ``m_axis_tuser`` carries the burst's
pair and length error bit on every beat of the burst.

AHB-Lite registers
------------------

The register port is an AHB-Lite slave on ``hclk``. Every access is a
32-bit access to the word at ``haddr[11:2]``; ``hsize``, ``hburst`` and
``hprot`` are ignored. The address phase is decoded straight into the
data-phase registers behind ``hreadyout``, ``hresp`` and ``hrdata``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - read
     - 0x4D554401
     - block identifier
   * - 0x004
     - ``STATUS``
     - read
     - 0 while ``rst_n`` is low
     - bit 0 ``COMPUTE_READY``: the compute domain is out of reset. The bit
       follows each edge of ``rst_n`` within four cycles of ``clk`` and
       three of ``hclk``. ``hresetn`` does not clear it
   * - 0x008
     - ``TAP_ADDR``
     - read, write
     - 0
     - bits 6:0, the terminal pair of tap accesses
   * - 0x00C
     - ``TAP_LO``
     - read, write
     - 0
     - write: staging register for bits 31:0 of a tap word. Read: reads
       the tap word at ``TAP_ADDR``, returns bits 31:0 and latches bits
       63:32 for ``TAP_HI``
   * - 0x010
     - ``TAP_HI``
     - read, write
     - 0
     - write: writes ``{hwdata, TAP_LO staging}`` to the tap word at
       ``TAP_ADDR``. Read: the bits 63:32 latched by the last ``TAP_LO``
       read that ended with OKAY

Writes to ``ID``, ``STATUS`` and other offsets are ignored, with an OKAY
response. Other offsets read 0. Register bits that the table does not name
read 0.

Tap word
~~~~~~~~

A tap word holds the four complex taps of one terminal pair, each part an
8-bit signed number.

.. list-table::
   :header-rows: 1

   * - Bits
     - Tap
   * - 7:0, 15:8
     - hA0, I and Q
   * - 23:16, 31:24
     - hA1, I and Q
   * - 39:32, 47:40
     - hB0, I and Q
   * - 55:48, 63:56
     - hB1, I and Q

The tap memory is not cleared by either reset. Firmware writes the taps of
a pair before the first burst of that pair.

Tap accesses
~~~~~~~~~~~~

A ``TAP_LO`` read and a ``TAP_HI`` write are tap accesses. The fabric
side holds the address, data and direction in registers, raises a request,
and inserts wait states (``hreadyout`` low) until the compute side has
performed the access and acknowledged it. At the functional periods an
access takes 8 to 9 wait states of ``hclk``, or 9 to 10 when its address
phase is in the data phase of another tap access. The request is raised
three edges after the address and data are captured, later than the
fabric reset synchronizer can take to act, so that a write issued by a
master that is already in reset is never performed with the data of a bus
in reset. Accesses are performed in bus
order, and a tap access that follows another waits until the earlier one
has completed on both sides.

While the compute domain is in reset (``COMPUTE_READY`` low), a tap access
ends with a two-cycle ERROR response and is not performed.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a firmware tap access and the sequencer's tap read of a new burst in
       the same ``clk`` cycle
     - the sequencer reads first; the firmware access is performed one
       cycle later
   * - a ``TAP_HI`` write to pair p while a burst of pair p arrives
     - the burst uses the whole old word or the whole new word, whichever
       the memory holds when its first beat is accepted; never a mix
   * - a ``TAP_LO`` write between two ``TAP_HI`` writes
     - only the staging register changes; the tap memory is written by
       ``TAP_HI`` alone
   * - a read of ``TAP_ADDR`` in the data phase of a write to it (zero-wait
       back-to-back transfers)
     - the read returns the value just written
   * - a ``TAP_LO`` read directly after a ``TAP_HI`` write to the same pair
     - the read waits for the write and returns the new word
   * - a ``TAP_HI`` read without a ``TAP_LO`` read since the fabric reset
     - returns 0
   * - a tap access while the compute domain is in reset
     - ERROR, not performed
   * - a transfer in the first cycle after ``hresetn`` rises
     - captured, held with up to three wait states while the fabric reset
       release completes, then performed (a tap access adds its own)
   * - a compute reset during a tap access
     - the access is performed once or not at all, with its own address and
       data. It ends with OKAY if the acknowledge arrived first, else with
       ERROR, in which case a write may still have been performed
   * - a fabric reset during a tap access
     - the access is performed once or not at all, with its own address and
       data; the bus transfer is lost with the reset

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 16 cycles of ``clk`` and 6 cycles of ``hclk``
     - intake, buffers' state, sequencer, BMU, ACS, LLR pipeline, output
       queue, the compute side of the tap handshake
     - tap memory contents, every fabric register
   * - ``hresetn``
     - 16 cycles of ``clk`` and 6 cycles of ``hclk``
     - AHB-Lite state, ``TAP_ADDR``, staging and latched registers, the
       fabric side of the tap handshake
     - tap memory contents, the compute domain and its bursts

A reset shorter than its minimum length has no defined outcome. Each
length covers the synchronizers of both clocks, so that the other side of
the tap handshake sees the reset.

As soon as ``rst_n`` falls, ``s_axis_tready`` and ``m_axis_tvalid`` go
low, without waiting for a clock edge, so no beat is taken or given at any
edge of ``clk`` while ``rst_n`` is low. Every burst in flight is dropped. After ``rst_n`` rises,
``s_axis_tready`` rises within four ``clk`` cycles, and the first beat
after it starts a new burst.

From the third edge of ``hclk`` after ``hresetn`` falls until it rises,
``hreadyout`` is high and ``hresp`` is OKAY. Masters must drive IDLE while
the bus is in reset. Before that third edge the two outputs are
undefined.

A fabric reset alone leaves the streams running. Bursts in flight use the
taps that they read before the reset.
