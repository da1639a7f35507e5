R01: first synthesis and the request queue depth
================================================

We synthesized the partition at the slow corner (ORFS synthesis with the
project's settings, ``make port-synth``) with REQ_QUEUE_DEPTH set to 4, 6 and
8 in scratch copies of the package, at commit 35217f6. The top was synthesized
at depth 8 from an earlier RTL snapshot and again at depth 4.

.. list-table::
   :header-rows: 1

   * - level
     - REQ_QUEUE_DEPTH
     - cells
     - cell area (um2)
     - flops
   * - npb_port
     - 8
     - 31,301
     - 4,382
     -
   * - npb_port
     - 6
     - 30,065
     - 4,231
     -
   * - npb_port
     - 4
     - 29,565
     - 4,126
     - 7,122
   * - npb_top
     - 8 (earlier RTL)
     - 33,520
     - 4,509 and 16 macros
     - 9,292
   * - npb_top
     - 4
     - 29,461
     - 4,143 and 16 macros
     - 9,321

The partition is 34% over its estimate of 22,000 cells even at depth 4. The
queue moves only about 1,700 cells over the accepted range; most of the
partition is the 128 slots' ordering state, the 256-tag outstanding map with
each tag's next completion block (768 flops, added for the byte count check),
and the 256-bit realignment and buffer write registers. The top is twice its
estimate of 15,000: its flops are the SRAM input registers of four ports (with
the extra stage of the odd ports), the four-entry return queue of 540-bit
beats, and the per-stream sequence tables. Nothing was cut or padded to move
either figure.

We set REQ_QUEUE_DEPTH to 4, the value nearest the estimate. The workload run
then gave 97.5 return beats per 100 clk_core cycles, as at depth 8, and all
twelve bench runs passed (commit 91cade2).
