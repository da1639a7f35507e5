R04: bench on other builds, and mutants
=======================================

Sign-off runs the bench on the RTL, on the RTL as Yosys reads it (mutants) and
on gate netlists. The first mutants run (commit fb097c3) stopped before
drawing a mutant::

   error run: with no mutant on, run test=workload,seed=1 of npb_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL req_phase is 1 in a clk_core cycle
   that does not start with a clk_req edge (cycle 29, 32.8 ns)

In that build the registers sit behind combinational clock logic (the mutant
select AND-ed into a clock), so they fired a delta cycle after the bench's
rising-edge processes and took div_sync one cycle early. The bench now drives
the design's inputs at the falling edge and reads its outputs captured there
(commit 09e7575); the same build then passed all twelve runs.

.. list-table::
   :header-rows: 1

   * - commit
     - full draw (26 of 30 needed)
     - control draw (14 of 20 needed)
     - change that followed
   * - 35217f6
     - 25 (83.3%)
     - passed
     - ordering held on every slot of every port with commits held or
       lagging; COUNT[K] of all ports read at the end of every run; a
       free-slot check in the unaligned run
   * - 7c15a15
     - 29
     - 18
     - random UR and CA endings on every port with ret_ready and commits
       held for stretches; an error-marks test over all slots in the errors
       run
   * - 9d66ada
     - 29
     - 19 (one proved equivalent)
     -

Survivors still standing: port 3's odd-bank write valid forced high during
core reset (full draw) and port 2's tag lookup valid high during core reset
(control draw). Both act only while every lcK_active is low, when no
completion can arrive, and the buffer row or tag entry they touch is written
again before anything reads it, so no defined output shows them. Coverage passed
its three items at commit 35217f6.

The bench found one fault of the RTL on the way: a request whose second
completion arrived first passed the byte count check, and its slot returned
stale data without ret_error. The partition now keeps each tag's next
completion block (commit 35217f6).
