Testbench, coverage and mutants
===============================

``signoff run signoff/gooding_mud.toml --only lock,design,bench,mutants``
on commit 734592d (clean clone, as CI runs it):

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 31 s
   PASS  mutants      2 of 2 items passed, 159 s
   figures: bench_cycles_per_step=4.0156 bench_short_cycles_per_step=5.035

Coverage passed (4 of 4 items) on commits a7c74fb and 7c0e8fc. The
only exclusion is the synchronizer bypass of ``mud_reset_sync``, which is
used only in scan modes. Coverage joins CI at RTL freeze.

Five mutants survive. Each changes only how often an access is repeated or
when an idle memory pin moves, none of which reaches a port:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 13
     - ``!performed`` stuck at 1 in the tap access grant
     - the access is granted a second time in the cycle before the
       acknowledge rises, with the same held address and data, so the
       tap word and the returned data are unchanged
   * - 16
     - clock of sample buffer 2 inverted
     - the buffer then reads and writes on the falling edge, half a cycle
       after its inputs settle and half a cycle before its data is used,
       which a simulation without delays cannot tell apart
   * - 24
     - bit 0 of ``forward_step`` inverted at its enable multiplexer
     - the bit then toggles in the three cycles between forward issues and
       is right again at the next issue, because a forward pass issues once
       in every frame of four cycles
   * - 104
     - tap memory enable stuck at 1
     - the memory reads on idle cycles, and nothing samples its output then
   * - 110
     - the ``armed`` flag of the tap access inverted
     - a request left high over a compute reset is served again, with its
       own held address and data, so the word written or read is the same

The rule that an access is performed at most once is therefore held by the
structure of the handshake and by these notes, not by a port-level test.
The testbench checks the outcome that the interface manual promises: after
a reset in any cycle of an access, the tap word is either the old or the
new one and never a mix or another pair's.
