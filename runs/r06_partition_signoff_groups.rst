R06: sign-off's timing, layout and logic groups on the routed partition
=======================================================================

The routed partition of R05 was given to ``signoff run
signoff/npb_port.toml`` in three parts, each with its own ``--out``:
``--only timing``, ``--only placement,macros,grid,routing,antenna`` and
``--only size,structure,crossings``. The whole run (gate simulation,
equivalence, power, IR drop, DRC and LVS among the rest) was not made.

Timing passes at every corner in both modes, with parasitics that sign-off
extracts itself. Its hold figure differs from the flow's own report at the
fast corner (-5.8 ps there), which had no pending row to keep::

   PASS  corners      11 of 11 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions    3 of 3 items passed
   PASS  sdc          20 of 20 items passed
   FAIL  slack        30 of 31 items passed
         fail pending/*: nothing fails under the pending row npb_port:slack: remove the row
   figures: setup_slack_ns=0.006581 hold_slack_ns=0.003454

The slack row was removed. Layout: placement and grid pass; routing is open
on the 46 markers of R05, among them five shorts at x 6.2 to 6.6 um, y 87.3 um
(the north-west corner, where the edge pins and a tap row meet)::

   fail rules/Metal_Spacing/M5: 32 ... VDD and cb_even_data[60] at 49.710 88.483 um ...
   fail shorts: 5 shorts: _07136_ to net4463 on M2 at 6.381 87.399 um ...

Logic: size passes (29,565 synthesized cells against 1.5 times 44,000);
structure and crossings could not run::

   error run: yosys exited with 1: final.v:102039: ERROR: Cannot add cell
   `\clk_delay_0' because a signal with the same name was already created

The branch-balancing script had named a delay buffer and its output net
alike. It now names the buffer with _buf (commit 2235ba6), and the trunk
buffers of the top the same way; the partition must be rebuilt for the two
checks to run. Both stand in the pending list until then.
