Protocol models
===============

Completion order and resource reservation are the heart of Pleione-NPB, so we
check them with two small Murphi models before we trust the RTL of the
ordering, return and steering units. The message model follows commands,
requests, completions, posted writes, credits and link resets as atomic
messages, and a message that a state does not expect is an error. The steering
model follows the steering pipeline and the port boundary one clk_core edge at
a time. Both run under rumur (Debian package ``rumur``) and are compiled with
``cc -O2 -mcx16``.

``make model`` runs both with the specified rules. It fails when a model finds
an error or does not finish within ``MODEL_TIMEOUT`` (300 s). Each model keeps
the rules that it rejected behind its ``FAULT`` constant, so that every
counterexample below can be replayed, for example with
``make model-npb_messages MODEL_FAULT=2``. Such a run prints the trace and
fails.

Message model
-------------

``model/npb_messages.m`` holds one port in full and the link partner behind it:

- steering counters of the port (credits, tags, slots, queue entries), with a
  free choice of port, stream, size and ordering attributes for each command;
- the request queue and the slot ring, allocated at dispatch and released in
  ring order by the return engine;
- the splitter, the tag pool and the credit logic with its debt rule;
- the completion receiver: SC completions in one or two parts, UR, CA for a
  completion timeout, and a byte count mismatch, after which the link partner
  may still send anything for the tag;
- posted-write arrivals (requester ID equal to DEV_ID or not) and commits, and
  the ordering stamp of each request;
- a link reset: the link partner drops its state while ``lcK_active`` is low
  and returns the allowance after it rises;
- a second port reduced to its queue, so that commands of one stream are spread
  over two ports and the return engine must keep stream order across them.

A rule named "quiet" stops new commands, posted writes and link resets for good.
The liveness check asks that from every reachable state the block can drain
every command, so it must drain without the help of new traffic or a link
reset.

.. list-table:: message model size
   :header-rows: 1

   * - item
     - value
   * - streams
     - 2
   * - queue entries
     - 2 on the full port, 1 on the second port
   * - slots, tags
     - 3, 2
   * - requests per command
     - 1 or 2, one slot each
   * - completions per request
     - 1 or 2
   * - NPH allowance
     - 1 (a 2-request command takes a debt)
   * - posted writes arrived and not committed
     - at most 1

.. list-table:: message model checks
   :header-rows: 1

   * - property
     - check
   * - tag ownership
     - a tag is given out only when the link partner can no longer complete
       it, so a withheld tag is not reused before a link reset; a busy tag
       always points at its own request
   * - slot ownership
     - a slot is given out only when no command holds it
   * - data
     - a returned slot without the error mark holds only completions of its
       own request, and a slot with the error mark belongs to a request that
       the link partner ended in error or that a link reset cancelled
   * - order
     - commands of one stream return in dispatch order, and no slot returns
       before the posted writes that its completions must follow are committed
   * - accounting
     - free + reserved + outstanding + on the way back = allowance for credits,
       and the same for tags, slots and queue entries
   * - progress
     - every command returns (rumur liveness, as above)

The model leaves out cycle timing (the same-cycle rule for a posted write and
a sop beat), the byte level of completions (Lower Address and Byte Count are
reduced to "the byte count equals the bytes left"), requests that cover
several slots, an unlimited allowance, the status counters and the score. It
holds one posted write at a time, so the IDO stamp is checked for one write
with a matching or a different requester ID, but not for a mix of several.
Sequence numbers are represented by the dispatch order itself, and the
modulo-256 stamp counters by the number of commits still awaited. With an
allowance of 2 the model also passes (2,307,874 states in 95 s), but
``make model`` runs the allowance of 1, which exercises the debt.

Steering model
--------------

``model/npb_steer.m`` follows one port and the steering pipeline at every
clk_core edge. It contains the holding register, S1, the S2 register, the
port's four counters, the lc\_ input register for credits, the tag pool's free
pulse, the hr\_ registers, ``hr_link_up`` and the link logic reset, the st\_
output and partition input registers, the partition queue and its slot ring,
and the return engine's releases with their two-edge delay into the partition.
At every edge the environment chooses whether a credit arrives and a tag is
freed (at clk_lnk edges), whether the return engine releases the oldest
command, whether a link reset starts, and whether a new command of one or two
requests enters the holding register. The other ports are one free choice: at
any S1 they may take the command.

A returned credit is followed from the edge at which the link partner launches
``lcK_cred`` (edge 0) to the close of the first S2 whose S1 read a counter that
includes it. When no command is waiting at the time the credit reaches the
counter, no decision needs it and the check ends.

.. list-table:: steering model size and checks
   :header-rows: 1

   * - item
     - value or check
   * - tags, slots, queue entries, allowance
     - 2, 3, 2, 2
   * - counters
     - never below zero and never above capacity
   * - reservation
     - the next S1 reads counters that include the previous reservation
   * - returns
     - credits, tags, slots and queue entries are neither lost nor counted
       twice while the link is up, whether they arrive in S1, in S2 or
       neither
   * - partition
     - its queue and slot ring never overflow, and it never holds more tags
       or credits than the pool and the allowance
   * - latency
     - a returned credit counts toward a decision within 8 clk_core edges

The model leaves out the score and the round robin (the specification leaves
the choice of port free, and the testbench checks the score), the debt (it is
in the message model), more than one credit per clk_lnk cycle and the clk_req
side of the ingress.

Results
-------

.. list-table:: make model
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
     - result
   * - npb_messages
     - 1,154,806
     - 10,132,691
     - 46 s
     - no error
   * - npb_steer
     - 26,513
     - 426,120
     - 1 s
     - no error

Each rejected rule gives the counterexample listed below, and every one of
them is a testbench case.

.. list-table:: rejected rules
   :header-rows: 1

   * - model, FAULT
     - rule tried
     - what the model found
   * - npb_messages 1
     - free the tag at a byte count mismatch
     - the tag goes to the next request while the device still owes
       completions of the old one
   * - npb_messages 2
     - free the tag after CA
     - as above, with the late completion after a timeout
   * - npb_messages 3
     - a returned credit that pays a command's debt also goes to steering
     - credits exceed the allowance
   * - npb_messages 4
     - take the stamp at the request's first completion
     - a slot returns before a posted write that arrived between its first and
       last completion is committed
   * - npb_messages 5
     - a link reset gives the port's slots back to steering at once
     - slots are counted free while the cancelled commands still hold them
   * - npb_messages 6
     - a link reset marks only incomplete slots with the error
     - a complete slot waits for a posted write that the link partner has
       dropped, and its stream stops
   * - npb_steer 1
     - free the holding register at the end of S1
     - the next S1 reads counters without the previous reservation, and the
       credit counter goes below zero
   * - npb_steer 2
     - S2 writes back the headroom that S1 computed
     - a credit returned during S1 or S2 is lost
   * - npb_steer 3
     - pass ``lcK_active`` to ``hr_link_up`` through a two-flop synchronizer
     - steering keeps dispatching on pre-reset credits, and the command reaches
       the partition after the link is up again, so the port holds more
       credits than the allowance
   * - npb_steer 4
     - register hr\_ at the top and retry only at clk_req edges
     - a returned credit reaches a decision after 9 edges
   * - npb_steer 5
     - a link logic reset of two clk_lnk cycles
     - a command steered in the last cycle before ``hr_link_up`` fell enters
       the queue as the reset ends, is not cancelled, and is split on credits
       that steering has already written off

Decisions for the specification
-------------------------------

Writing the models forced these rules, which the specification and the
internal contract must state:

- A byte count mismatch or a CA completion withholds the tag until the next
  link reset (confirmed by FAULT 1 and 2). UR and the other statuses free it.
- A credit that a command waits for goes to that command only, and only
  credits beyond the debt go to steering on ``hr_credit``.
- The stamp is taken at the request's last completion, from that completion's
  RO and IDO. The first version of the model let each completion of a request
  carry its own attributes and found a slot released ahead of a posted write
  that preceded its first part. PCIe completions carry the attributes of their
  request, so the specification should say that the block assumes this.
- At a link reset every slot of the queue that is not yet ready, complete or
  not, becomes complete with the error mark, because the posted writes that
  it waits for are dropped with the link partner's state. The Resets section
  of the interface specification says "each slot it had not yet completed"
  and must say "not yet ready".
- A slot's ready state is kept once the commit count reaches its stamp. The
  comparison is modulo 256 and a slot can wait behind its stream for more than
  127 further commits, after which a fresh comparison would fail again. The
  model represents stamps as commits still awaited and does not show this.
- A link reset gives nothing back at once (FAULT 5 of the message model). Slots
  and queue entries return through the return engine as the cancelled commands
  leave.
- The link logic reset, and so ``lcK_active`` low, lasts at least three clk_lnk
  cycles. The link reset synchronizer passes a short ``rst_lnk_n`` pulse
  through unchanged, so the partition must stretch its link reset to three
  cycles. A command steered on the port's last S1 before ``hr_link_up`` fell
  then enters the queue while the reset still holds and is cancelled.
- ``hr_link_up`` is ``lc_active`` registered once, at the edge after a clk_lnk
  edge, like ``hr_credit``. Any further delay lets steering use credits and
  tags that the reset has already dropped.
- The credit path has a worst case of 7 edges, not 6. It happens when the
  credit reaches the counter in the S2 cycle of a decision that does not
  include it. The next command's S1 then reads it and its S2 closes at edge 7.
  One edge is spare against the requirement of 8, so the path takes no extra
  register.
