Size, structure and crossings before layout
===========================================

The logic checks of ``signoff`` need a netlist, not a routed layout, so
they were run early on a copy of the configuration whose database is a
placed or synthesized one. The committed configuration still names the
final database.

On run 4's placed database (RTL ad4a997):

.. code-block:: text

   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 26 s
   FAIL  crossings    7 of 8 items passed, 80 s
         fail reset/rst_n: rst_n to u_compute_reset.async_stage: stage 1 of 2
         (u_compute_reset.async_stage) must feed one flip-flop of its own clock
         and nothing else, and feeds m_axis_tvalid, s_axis_tready,
         u_intake.capture_valid and 53 more
   figures: synth_cells=90640

The compute reset synchronizer cleared one flop asynchronously and used
its output at once to gate the stream outputs, so the raw reset reached a
flop whose output fed logic. The asynchronously asserted copy now comes
from a chain of three flops cleared by ``rst_n``, and only the last one
drives logic. It is released on the third edge after ``rst_n`` rises, as
before, one edge after the synchronous copy.

On a synthesis of the changed RTL (``make synth``, database
``1_synth.odb``):

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 73 s
         note: listed with a reason, and not verified: other/rst_n

The testbench still passes (design 14 of 14, bench 15 of 15,
bench_cycles_per_step 4.0156) and so does ``make check_reset``.

Gate-level simulation of the same synthesis, with the database written
after synthesis standing in for the final netlist:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 147 s

Every testbench run passes on the synthesized netlist from random starts
and from all ones. The scan flops are not yet in that netlist, since the
flow swaps them after the floorplan.
