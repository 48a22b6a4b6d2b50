Gooding-MUD integration notes
=============================

``gooding_mud`` is a flat ASAP7 hard macro with two asynchronous clocks,
a sample stream in on the west edge, an LLR stream out on the east edge,
an AHB-Lite register port on the south edge and the clock, reset and scan
pins on the north edge. The demodulator die carries sixteen instances.
This manual gives what the top level needs to place, connect, clock,
power and test each instance. The function and the registers are in the
specification and the interface manual.

Figures measured on a layout name the run that made them. They come from
run 25 (a clean clone of commit 5e6e679), the latest whole ``make
signoff``. Every table of measured figures is renewed from the run that is
handed over, by ``scripts/integration_tables.py``.

Outline and orientation
-----------------------

The outline is frozen. The die has its origin at its lower left corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die (outline)
     - 225.99
     - 161.73
     - 36,550
   * - core, 0.54 um inside the die on every side
     - 224.91
     - 160.65
     - 36,132

The only legal orientation is R0. The pin edges follow the data flow of
the die (samples from the west, LLRs to the east, AHB-Lite from the
south), and the pins sit on the kit's M4 and M5 tracks only in R0. The
tracks of both layers have a 48 nm pitch and a 12 nm offset, and the die
is not a whole number of pitches wide or high. MY would put every north
and south pin 18 nm off its M5 track, MX every west and east pin 6 nm off
its M4 track, and R90 or R270 would turn every pin and strap across its
layer's direction. Place the origin on a multiple of 48 nm in both axes,
so that every pin lands on a top-level track.

Signal pins
-----------

Every signal pin is a rectangle on the die edge, 0.2 um deep into the
outline and 24 nm wide, one per track. West and east pins are on M4,
south and north pins on M5. ``flow/pins.tcl`` spreads each edge's pins
evenly over a span kept clear of the memories, so the positions are the
same in every run. The coordinates below are pin centres along the edge,
from run 25's final database.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Pitch (um)
   * - west
     - M4
     - 51 (50 in, 1 out)
     - y = 28.00 to 113.34
     - 1.68 or 1.728
   * - east
     - M4
     - 43 (1 in, 42 out)
     - y = 6.30 to 71.44
     - 1.536 or 1.584
   * - south
     - M5
     - 95 (61 in, 34 out)
     - x = 35.77 to 130.48
     - 0.96 or 1.008
   * - north
     - M5
     - 36 (20 in, 16 out)
     - x = 85.93 to 105.32
     - 0.528 or 0.576

.. list-table::
   :header-rows: 1

   * - Ports, in order along the edge
     - Edge
     - Span (um)
   * - ``s_axis_tdata[0]`` to ``[31]``
     - west
     - y = 28.00 to 80.89
   * - ``s_axis_tuser[0]`` to ``[15]``
     - west
     - y = 82.62 to 108.20
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - west
     - y = 109.93, 111.61, 113.34
   * - ``m_axis_tdata[0]`` to ``[31]``
     - east
     - y = 6.30 to 54.35
   * - ``m_axis_tuser[0]`` to ``[7]``
     - east
     - y = 55.93 to 66.78
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - east
     - y = 68.32, 69.85, 71.44
   * - ``hsel``, ``haddr[0]`` to ``[11]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hready``
     - south
     - x = 35.77 to 61.98
   * - ``hwdata[0]`` to ``[31]``
     - south
     - x = 62.99 to 94.24
   * - ``hclk``, ``hresetn``, ``hreadyout``, ``hresp``
     - south
     - x = 95.24, 96.25, 97.26, 98.27
   * - ``hrdata[0]`` to ``[31]``
     - south
     - x = 99.23 to 130.48
   * - ``scan_in[0]`` to ``[15]``
     - north
     - x = 85.93 to 94.24
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - north
     - x = 94.81, 95.34, 95.92, 96.44
   * - ``scan_out[0]`` to ``[15]``
     - north
     - x = 97.02 to 105.32

Supply pins and the top-level grid
----------------------------------

The block has one supply pair, ``VDD`` and ``VSS``, and no ring. Its grid
(``flow/pdn.tcl``) has rails on M1 and M2, straps on M5 and M6, and a mesh
of 1.6 um straps at a 10.8 um pitch on M8 (horizontal) and M9 (vertical).
The M9 straps are the supply pins.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Shapes
     - Centres (um)
     - Extent in y (um)
   * - ``VSS``
     - M9
     - 21, each 1.6 um wide
     - x = 2.54 + 10.8 n, n = 0 to 20
     - 0.531 to 161.199
   * - ``VDD``
     - M9
     - 21, each 1.6 um wide
     - x = 7.94 + 10.8 n, n = 0 to 20
     - 0.531 to 161.199

The top-level grid must connect to all 42 shapes. Either its own M9
straps of the same net, width and position run across the outline and
cover the pins, or a layer above M9 lands on the pins with vias along
their length. The block's IR drop below was computed with every pin shape
held at the supply over its whole length, so a grid that feeds the straps
only at their ends adds the drop along up to 160 um of M9 to the top's
share. The M8 straps inside the outline belong to the block, so the
top's M8 stops at the outline.

Halos and keep-outs
-------------------

The outline is a full keep-out for top-level cells, and for top-level
wires on M1 to M8. The block routes signals on M2 to M7 over its whole
area and uses M8 for its mesh. On M9 only the supply connection above
is allowed.

The block needs no halo for its own rules. Apart from the signal pins,
every shape of the block keeps at least 0.5 um from the outline: its rails
end at the core edge, 0.54 um inside, and its M5, M8 and M9 straps end
0.51 to 0.54 um inside. The top's halo follows from its own rows, whose
M1 and M2 rails must end outside the outline, and from the room that its
wires need to reach the pins on M4 and M5. The memories' 2 um halos and the
M5 keep-outs along their pin columns are inside the block and need nothing
from the top.

IR drop
-------

The static IR-drop limit of 3% per rail covers the block and the top
together, since their drops add. The block's own drop, from sign-off's
``ir`` check of run 25 at TT (0.7 V) with the workload's 87.75 mW and the
memories at the specification's 3, 2 and 1 mW, leaves the top the rest.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's worst drop, run 25
     - Where
     - Left for the top
   * - ``VDD``
     - 8.02 mV, 1.15%
     - tap memory, (8.9, 11.4) um
     - 12.98 mV, 1.85%
   * - ``VSS``
     - 7.30 mV, 1.04%
     - tap memory, (8.9, 11.0) um
     - 13.70 mV, 1.96%

Run 12 read 2.57% (18.0 mV) on ``VSS``: the top ``VSS`` rail under the
sample buffers had no via to M5 over 43 um, because the memory grid's
halo of 2 um dropped the core grid's vias on the last row's rail. The halo
is 1.9 um since then. The memory powers are assumptions, so both figures
are estimates.

Clocks
------

``clk`` (941 ps) enters on the north edge and ``hclk`` (2.5 ns) on the
south edge. Both run at 5 ns in ``shift``. They are asynchronous to each
other, and every crossing inside the block is synchronized, so the top
needs no relation between them.

The port budgets count from the mean clock arrival at the block's
registers. For timing across the block boundary, the top therefore
balances the clock at the block's pin so that this mean arrival lines up
with the top's own registers. The table gives the insertion from the pin
to the register clock pins, each register taken midway between its early
and late arrival, from sign-off's timing check of run 25 with extracted
parasitics. It is the same in ``func`` and ``shift``. The clock ports
are taken as driven by BUFx2_ASAP7_75t_L, like every input.

.. list-table:: Insertion at the registers, sign-off, run 25
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 10,585
     - 429.8
     - 378.9
     - 521.1
     - 142.3
   * - ``clk``
     - TT
     - 10,585
     - 329.1
     - 291.1
     - 394.8
     - 103.7
   * - ``clk``
     - FF
     - 10,585
     - 272.2
     - 241.4
     - 323.5
     - 82.1
   * - ``hclk``
     - SS
     - 200
     - 182.6
     - 170.4
     - 193.3
     - 22.8
   * - ``hclk``
     - TT
     - 200
     - 138.0
     - 128.4
     - 147.0
     - 18.6
   * - ``hclk``
     - FF
     - 200
     - 112.7
     - 104.6
     - 120.9
     - 16.2

The registers that drive or capture a port sit close to the mean, which
is what the top sees at the boundary.

.. list-table:: Port registers against the mean, sign-off, run 25, ``func``
   :header-rows: 1

   * - Clock
     - Limit (5% of the period)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, 118 port registers
     - 47.05 ps
     - 42.3
     - 31.3
     - 25.0
   * - ``hclk``, 115 port registers
     - 125 ps
     - 12.0
     - 9.6
     - 8.1

The project's clock report (``scripts/clock_report.py``) gives the late
arrival instead, with the eight memory clock pins among the sinks of
``clk``, and the slews.

.. list-table:: Late insertion and clock slew, clock report, run 25
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Earliest / mean / latest (ps)
     - Skew (ps)
     - Register clock pin slew (ps)
     - Memory clock pin slew (ps)
   * - ``clk``
     - SS
     - 10,593
     - 404.1 / 460.1 / 559.0
     - 154.9
     - 43.5
     - 21.2
   * - ``clk``
     - TT
     - 10,593
     - 307.1 / 347.7 / 417.3
     - 110.1
     - 40.0
     - 16.3
   * - ``clk``
     - FF
     - 10,593
     - 250.6 / 282.1 / 335.3
     - 84.7
     - 38.6
     - 13.9
   * - ``hclk``
     - SS
     - 200
     - 182.6 / 196.5 / 208.9
     - 26.3
     - 23.6
     -
   * - ``hclk``
     - TT
     - 200
     - 135.5 / 145.9 / 155.6
     - 20.1
     - 19.9
     -
   * - ``hclk``
     - FF
     - 200
     - 108.4 / 114.4 / 119.1
     - 10.7
     - 18.3
     -

Resets
------

``rst_n`` resets the compute domain and ``hresetn`` the fabric domain.
Both are active low, asserted asynchronously and released through a
synchronizer inside the block, so the top may release them at any time
with no relation to either clock. The constraints bound the path from
each reset pin to its registers to 941 ps in ``func`` and 2.0 ns in
``shift``, with no hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At the functional periods
     - In ``shift``
   * - ``rst_n``
     - 16 cycles of ``clk`` and 6 cycles of ``hclk``
     - 15.06 ns
     - 80 ns
   * - ``hresetn``
     - 16 cycles of ``clk`` and 6 cycles of ``hclk``
     - 15.06 ns
     - 80 ns

Both clocks must run during a reset, because each length covers the
synchronizers of both clocks. At power-up the two resets are asserted
together. While ``rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid``
are low without waiting for a clock edge, and ``s_axis_tready`` rises
within four ``clk`` cycles after ``rst_n`` rises. From the third edge of
``hclk`` after ``hresetn`` falls until it rises, ``hreadyout`` is high and
``hresp`` is OKAY, and the master must drive IDLE. A tap access ends with
ERROR while the compute domain is in reset, which firmware sees as
``COMPUTE_READY`` low in ``STATUS``. In scan modes ``test_mode`` bypasses
the synchronizers, and both resets act as synchronous resets straight from
the pins.

Port budgets
------------

Every input is taken as driven by BUFx2_ASAP7_75t_L and every output as
loading 10 fF, in both modes. Each budget counts from the clock edge at
the block's mean register arrival. An input budget is the latest time
after that edge at which the input settles, and an output budget is the
time that the top's path from the pin to its capture register may take.
Every minimum is 0, so an input may change as early as the edge, and an
output changes no earlier than the edge. The slack columns give what run 25 left inside the block at
each interface: setup at SS and hold at FF, from sign-off's timing check.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget, ``func`` (ps)
     - Run 25 setup slack, SS (ps)
     - Run 25 hold slack, FF (ps)
   * - sample stream inputs
     - ``clk``
     - 375
     - +249.1 (``s_axis_tvalid``)
     - +14.5 (``s_axis_tdata[0]``)
   * - ``s_axis_tready``
     - ``clk``
     - 375
     - +218.3
     - +67.9
   * - ``m_axis_tready``
     - ``clk``
     - 425
     - +58.4
     - +27.9
   * - LLR stream outputs
     - ``clk``
     - 425
     - +65.0 (``m_axis_tvalid``)
     - +30.2 (``m_axis_tuser[5]``)
   * - AHB-Lite inputs
     - ``hclk``
     - 1,250
     - +524.8 (``haddr[4]``)
     - +8.2 (``hwdata[29]``)
   * - AHB-Lite outputs
     - ``hclk``
     - 1,250
     - +923.9 (``hrdata[27]``)
     - +51.0 (``hrdata[4]``)
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 376.4 (40% of the period)
     - +275.3 (``scan_in[5]``)
     - +3.3 (``scan_in[3]``)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 376.4
     -
     -
   * - ``rst_n``, ``hresetn``
     - none
     - 941 to the registers
     - +872.9 (``rst_n``)
     -

``m_axis_tready`` drives the output registers' enables directly, and has
only 58.4 ps to spare within its 425 ps in run 25. In ``shift`` every
port has 2.0 ns in and out on its own clock (chain 15 and the AHB-Lite
ports on ``hclk``, the rest on ``clk``). Run 25 left +2,199.8 ps on the
inputs and +2,482.4 ps on the outputs at SS, and +3.3 ps and +30.2 ps of
hold at FF. ``test_mode`` and ``scan_en`` are held at 0 in ``func``.

The constraints (``constraints/func.sdc``, ``constraints/shift.sdc``) find
the register at the mean arrival with a procedure of the sign-off
installation that they source. The design review lists the stand-alone
SDC for the hand-off as open.

Scan
----

In ``shift``, ``test_mode`` and ``scan_en`` are held at 1 and both clocks
run at 5 ns. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Every
flop is on a chain except the seven flops of the two reset synchronizers.
``scan_en`` is also the test enable of every clock gate, so every gated
clock runs while it is high, and ``scan_out`` is 0 while it is low.

.. list-table:: Chains, run 25
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 4
     - ``clk``
     - 706
   * - 5 to 14
     - ``clk``
     - 705
   * - 15
     - ``hclk``
     - 198

The chains hold 10,778 flops, so a load takes 706 shift cycles. They are
stitched by placement and put in clock-leaf order after the clock tree,
so the order of flops in a chain differs from run to run. The flow writes
each chain's clock, length, first and last flop to ``scan_chains.txt`` in
its reports, which the test program takes from the delivered run. The
project's scan shift simulation (``make check_scan``) shifts through every
chain of the final netlist, and passed on run 25. Only the shift mode is
specified and timed.

Power
-----

Power comes from sign-off's ``power`` check on run 25: the workload run of
the testbench (eight and more back-to-back 512-symbol bursts at 941 ps,
25.26 us) on the final netlist with extracted parasitics, at TT.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 25 (mW)
   * - clock network
     - 8.36
   * - registers
     - 11.31
   * - combinational cells
     - 25.11
   * - memories (estimate)
     - 42.96
   * - total, one instance
     - 87.75
   * - of which leakage
     - 1.24
   * - sixteen instances
     - 1,404

The workload takes 2,217 nJ per instance. The memories' figure holds the
specification's 3 mW per 256x128, 2 mW per 256x64 and 1 mW for the 128x64
at full access rate.

Estimates and open items
------------------------

The following figures rest on estimates or on a run that is not signed off:

- The memories have typical-only Liberty views, read at every corner with
  a 10% derate, so slack through them (their clock to output, setup and
  hold) is an estimate at SS and FF.
- Memory power, and with it the IR drop, rests on the specification's
  assumed powers and on what the Liberty views state.
- Switching activity comes from a simulation without cell delays, so
  glitch power is left out.
- The IR drop is static, with ideal supplies on the M9 pins.
- The clock insertion assumes a BUFx2_ASAP7_75t_L driving each clock pin.
  The top's own driver and wire change the first stage.
- Run 25 meets setup at SS (+0.023 ps) and meets hold at FF (+0.5 ps). It
  has 0 pins over the slew limit at SS (300.1 ps at worst).
- The DRC deck ran on 79 of the die's 391 windows, with the memories as
  black boxes.
