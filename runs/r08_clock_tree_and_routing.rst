Clock tree, global routing and the first detailed route
=======================================================

Run 8 took the frozen RTL (commit 7c0e8fc) from synthesis through the
clock tree and global routing, with the configuration of commit 32de055,
at 12 threads. Detailed routing stopped after six minutes on memory pins
that the router could not reach. The run made no GDS, so no sign-off run
was made on it.

Clock tree
----------

Two changes to the stock tree were first tried on run 4's placed database
(trials t1 and t2, no repair):

- the clock wires are estimated on M5 (``flow/layer_rc.tcl``), in place of
  the platform's estimate of about 51 ohm/um;
- the memories' clock pins leave the clock net while the tree is built and
  are then hung on the nearest leaf net of the register tree
  (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``).

.. list-table::
   :header-rows: 1

   * - Tree on run 4, SS, func, before repair
     - WNS (ps)
     - TNS (ns)
     - Failing clk endpoints
   * - stock (run 5a)
     - -184.6
     - -55.7
     - 2,715 after repair
   * - t1, both changes, BUFx24 tree
     - -68.4
     - -10.8
     - 2
   * - t2, both changes, BUFx12 tree
     - -83.7
     - -11.1
     -

The BUFx24 tree was kept. The builder still places the 121 clock gates
on a tree of their own, so the gated branches are balanced by its delay
buffers (29 in t1). The remaining worst path is the ACS ``llr_select``
register into the LLR's first stage, whose gated branch is clocked 66 ps
before the ACS register.

The first attempt of run 8 stalled in hold repair after the tree. The
flow's constraints left ``scan_en`` free with an input delay counted
from the clock source, so every scan enable pin missed hold by 322 ps
once the clocks were propagated, and the repair then stalled on
``scan_out[1]`` at -177 ps. The constraint now counts from the mean
clock arrival (commit 32de055), as for every other port.

Figures of run 8
----------------

Setup and hold are the flow's, at SS and FF, in its own constraints
(``scan_en`` free), with estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Cells
     - Area (um2)
     - Time
   * - detailed placement, ideal clocks
     - -0.6
     - -0.6
     -
     -
     - 20,529
     - 20 min from synthesis
   * - clock tree, before repair
     - -121.8
     - -28,897
     -
     -
     -
     -
   * - clock tree, after repair (164 buffers, 9,037 hold buffers)
     - -0.9
     - -5.1
     - +3.3
     -
     - 21,117
     - 12 min
   * - global route, after repair (900 buffers, 200 hold buffers)
     - -27.7
     - -48.3
     - -36.5 with the 10 ps margin
     - 108,680
     - 22,166
     - 65 min

Global routing found no overflow (28.7% of the M2 to M7 resources used
before repair). Its timing repair took 50 minutes and left 33 setup
endpoints, all in the ACS candidate registers, and hold misses on scan
inputs that it could not mend within the margin:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |     0 |   200 |   0 |  +1.0% | -36.485 | -151.431 | u_acs.gen_direction[1].gen_half[0].metric[0][33]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The 9,237 hold buffers are about 9% of the cells. The worst hold
endpoints in every repair were scan inputs. The likely cause, not yet
measured, is that neighbours in a chain hang on different leaves of the
tree.

Detailed routing
----------------

The router stopped in its first iteration:

.. code-block:: text

   Failed to find a path between pin u_intake.u_sample_buffer2.u_macro/wd_in[28] and source aps:
   ( 308 626 5 ) (Idx) / ( 79800 146384 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_intake.u_sample_buffer2.read_data\[33\] in worker of routeBox ( 79800 127680 ) ( 83790 131670 ).
   Error: detail_route.tcl, 54 DRT-0255

All 16 errors lie in two columns of router boxes, x = 15.96 to 19.95 um
and 79.80 to 83.79 um, and name 15 pins of the three mirrored memories
whose pins face east: sample buffers 0 and 2 and the tap memory. The
mirrored store banks and the memories with pins facing west routed. In
both failing columns the memory's pin edge (17.26 and 80.67 um) lies
inside a box that reaches 3 um into the channel, with the path's source
on the box's edge. A published router issue reports the same error
after a change of macro placement, and the only difference found here
between failing and passing memories is where their pin edge falls in
the box grid. A second attempt therefore routed run 8's
database globally again on a grid shifted by 2 um in x
(``global_route -grid_origin {2000 0}``, 8 minutes, no overflow) and
started the detailed route on it. It stopped in the same way within six
minutes, with 9 errors in the same column of boxes (x = 15.96 to
19.95 um, sample buffer 0), so the router's boxes do not follow the
global grid's origin and the box edges are not shown to be the cause.
The next attempts are wider halos on the east-facing pin edges of the
mirrored memories, so that no repair or hold buffer sits within reach
of their pins, and a check of those pins' access points in the MY
orientation.

.. image:: r08_layout.png

The picture shows run 8 after global routing: memories in black with
their pin edge in yellow, cells coloured by unit where their names
keep it. No congestion picture was made, since the map script reads
routed wires; global routing reported no overflow on any layer.

Own checks on the tree
----------------------

The project's clock report and stage table ran on trial t1's tree with
placement parasitics (``--no-spef``), since no routed database exists:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - Worst register clock pin slew (ps)
   * - clk, SS
     - 9,785
     - 388.0 / 425.3 / 467.6
     - 79.6
     - 47.1
   * - clk, TT
     - 9,785
     - 293.1 / 319.5 / 352.8
     - 59.7
     - 39.8
   * - clk, FF
     - 9,785
     - 240.5 / 260.6 / 292.4
     - 51.9
     - 36.4
   * - hclk, SS
     - 200
     - 213.1 / 219.1 / 227.7
     - 14.6
     - 20.8

The constraints set no clock-path transition limit. The memory clock pin
of store bank 1 (low) reads 85.5 ps of slew at TT, above the 60 ps that
sign-off applies to register clock pins; if that limit covers memory
pins too, the leaf that drives it needs a stronger buffer.

The worst slack by stage spreads over 446.2 ps, from the LLR's first
stage (-68.4 ps) to the BMU's burst context (+377.8 ps). Without the
once-per-burst registers (BMU context and table-build control) the
spread is 160.7 ps, still above the 120 ps of R8. This is before
routing, with estimated parasitics, and is listed as a miss.

The register clone record (run 8, 3_4 against 3_5) found no register
cloned. Setup repair also runs inside global placement
(``flow/post_global_place.tcl``), and no saved database precedes it,
so clones made there would not be seen; this is a weakness of the
record.

What comes next
---------------

- Detailed routing past the memory pins, then the ECO stage
  (``flow/eco.tcl``, not yet run) on the routed database, the GDS and the
  full sign-off run in both modes.
- Fewer hold buffers: stitch each chain within one leaf cluster of the
  tree, or give the scan inputs the clock gate's leaf order.
