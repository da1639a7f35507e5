Pleione-NPB specification
=========================

Pleione-NPB is the non-posted read balancer of a four-link PCIe Gen5 root
complex. All four x4 root ports map the same memory-expansion window, and any
port can serve any read. The block takes read commands of up to 4 KB, sends
each one to the port with the most room, issues it there as memory read
requests, and returns the data on one 512-bit stream in command order per
stream.

We build it in two levels. The hardened partition ``npb_port`` holds the link
side of one port and is placed four times (``u_port0`` to ``u_port3``, west to
east). The top, ``npb_top``, holds the command ingress, the steering arbiter,
the return engine, the register ring node and the twelve SRAMs, three per port.
The behaviour at the ports and registers is specified in Pleione-NPB interface,
and this document does not repeat it.

Rates and sizes
---------------

The return stream is sized to drain four links that complete at full rate.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - quantity
     - value
     - origin
   * - clk_core period
     - 1.111 ns
     - 900 MHz pin
   * - clk_lnk period
     - 2.222 ns
     - clk_core divided by 2 in each partition
   * - clk_req period
     - 4.444 ns
     - clk_core divided by 4 at the top
   * - clk_ring period
     - 10.0 ns
     - 100 MHz pin, asynchronous to the others
   * - completion rate of one link
     - 32 B per clk_lnk cycle (14.4 GB/s)
     - 256-bit completion data at 450 MHz
   * - return rate
     - 64 B per clk_core cycle (57.6 GB/s)
     - one 512-bit beat at 900 MHz, equal to four links
   * - command rate
     - one per clk_req cycle (225 million per second)
     - one command register on clk_req

The return stream has no spare bandwidth at peak. The throughput goal of 95
beats per 100 clk_core cycles therefore leaves 5% for arbitration and command
boundaries. Since a command arrives at most every four clk_core cycles,
commands must average at least four beats (256 bytes) before the links, rather
than the command link, set the rate.

A command at offset ``a`` of ``L`` bytes needs ``n_req`` requests, ``n_slot``
slots and ``n_beat`` return beats, counted as in Pleione-NPB interface, section
"Command link". The worst case is a 4 KB command that is not aligned. At offset
0x0FC it ends at 0x10FB and needs 9 requests, 33 slots and 65 beats.

.. list-table:: resources of one port
   :header-rows: 1
   :widths: 25 25 50

   * - resource
     - count
     - held in
   * - tags
     - 256
     - free map in the partition, tag table in a 256x64 SRAM at the top
   * - slots of 128 bytes
     - 128 (16 KB)
     - completion buffer of two 256x256 SRAMs at the top
   * - NP header credits
     - PORT_CTRL[K].nph (0 is unlimited)
     - credit counter in steering
   * - request queue entries
     - REQ_QUEUE_DEPTH (8)
     - request queue in the partition
   * - sequence numbers
     - 256 per stream, 64 streams
     - steering assigns, the return engine checks

These counts follow from the data flow:

- A slot is four 32-byte words, two rows in each bank, and 128 slots fill the
  256 rows of the two banks. A port holds three unaligned 4 KB commands (33
  slots each) or four aligned ones.
- A 128-byte block always lies inside one 512-byte block. Each request
  therefore holds at least one slot that no other request shares. At most 128
  requests can be outstanding on a port, and 256 tags leave 128 for tags that
  are withheld after errors (see `Completion`_) before tags can limit steering.
- At most 16 queue entries on each of 4 ports can hold commands of one stream,
  which is 64 commands. The 8-bit sequence number never wraps onto a command in
  flight, so the return engine compares for equality only.

A port keeps its link busy while the data it has dispatched and not yet
released covers the time from dispatch to the release of a command's last slot.
That data is the smaller of REQ_QUEUE_DEPTH commands and the 16 KB buffer. The
table gives the longest round trip at which one link still runs at 14.4 GB/s.
The throughput figure of Pleione-NPB interface holds below these times.

.. list-table:: longest dispatch-to-release time at full link rate
   :header-rows: 1

   * - command size
     - REQ_QUEUE_DEPTH 4
     - REQ_QUEUE_DEPTH 8
     - REQ_QUEUE_DEPTH 16
   * - 256 bytes
     - 71 ns
     - 142 ns
     - 284 ns
   * - 512 bytes
     - 142 ns
     - 284 ns
     - 569 ns
   * - 4 KB aligned
     - 1,138 ns
     - 1,138 ns (slots)
     - 1,138 ns (slots)

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 18 40

   * - module
     - level
     - clock
     - placed in
     - function
   * - npb_cmd_ingress
     - top
     - clk_req, clk_core
     - north band, west half
     - command register and 4-entry queue, n_req and n_slot, clk_core
       holding register for the head command
   * - npb_steer
     - top
     - clk_core
     - north band, centre
     - headroom counters per port, score and pick in two cycles,
       sequence numbers, dispatch registers st\_
   * - npb_slot_store (x4)
     - top
     - clk_core
     - SRAM band channels
     - input and output registers of one port's three SRAMs, the access
       schedule, beat reads for the return engine
   * - npb_return
     - top
     - clk_core
     - north band, centre, output registers along the ret\_ pins
     - next-sequence table, head choice, beat assembly, 4:1 merge,
       4-entry output queue, slot and command release
   * - npb_ring_node
     - top
     - clk_ring, clk_core
     - north band, west
     - ring message register, handshake to clk_core, configuration
       registers and status counters
   * - npb_clk_div4
     - top
     - clk_core
     - north band, west, beside the clock pins
     - clk_req gate, phase counter, req_phase
   * - npb_reset_ctl
     - top
     - clk_core
     - north band, west
     - core reset sequencer (lnk_hold, core_rst)
   * - npb_clk_div2
     - partition
     - clk_core
     - within 10 um of the clk_core pin
     - clk_lnk gate, phase counter, lc_phase
   * - npb_req_queue
     - partition
     - clk_core, clk_lnk
     - partition
     - command entries from dispatch to release, slot allocation pointer,
       split pointer, return pointer, slot state
   * - npb_splitter, npb_tag_pool
     - partition
     - clk_lnk
     - partition
     - split at 512-byte boundaries, tag free map, tag table writes
   * - npb_hdr_build
     - partition
     - clk_lnk
     - partition, south side
     - request header, 3 DW or 4 DW
   * - npb_cpl_rx, npb_realign
     - partition
     - clk_lnk, clk_core
     - partition, south side
     - completion input, tag lookup, checks, payload rotation into
       32-byte words, buffer writes
   * - npb_order
     - partition
     - clk_lnk, clk_core
     - partition
     - posted-write counters, release stamps, slot ready state
   * - npb_credit
     - partition
     - clk_lnk, clk_core
     - partition
     - credit returns with the debt rule, tag frees, hr\_ outputs

Clock gates, dividers, synchronizers, reset synchronizers, the test clock mux
and the SRAMs are instantiated only through their wrappers (npb_clk_gate,
npb_clk_div2, npb_clk_div4, npb_sync, npb_reset_sync, npb_clk_mux,
npb_sram_256x256 and npb_sram_256x64). Every flop has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous one.

Data flow
---------

Command
"""""""

``cmd_data`` is taken into the ingress register at a clk_req edge. n_req and
n_slot are computed in the same domain and the command joins a 4-entry queue.
The head command is copied into a clk_core holding register, which steering can
try on any clk_core edge.

Steering works in two cycles. In S1 it computes, for each port, the headroom
left after this command's needs, which is credits and tags less n_req and
slots less n_slot. Each headroom is limited to 255 (slots count double to fill the 8-bit
range, and unlimited credits count as 255). The score is the port's 8-bit
quota times the smallest of the three. In S2 the four scores are
compared, the largest wins with round robin among ties, and the chosen port's
counters are updated at the end of S2. The next command's S1 reads the updated
counters, so a choice and its reservation close in two clk_core cycles and two
decisions never spend the same resource. Returns that arrive during S1 or S2 go
into the same update. A port that is disabled, has quota 0, has its link in
reset or has a full queue is not eligible. A command that fits no port stays in
the holding register and is tried again at the next clk_core edge. ``cmd_ready``
falls when the ingress queue is full.

At the end of S2 steering loads its st\_ registers. The partition registers
them one edge later, and its request queue writes the entry at the next edge.
The entry gets its first slot there from the queue's allocation pointer, which
moves on by n_slot modulo 128. Slot ``j`` of the command holds the 128-byte
block ``(a >> 7) + j``. Allocating slots at dispatch in clk_core keeps the
allocation pointer, the return pointer and the slot state in one domain, which
only rst_core_n clears. The first plan took slots in the splitter on clk_lnk,
and a link reset could then hand out slots that still held another command's
data (DR-7).

Request
"""""""

The splitter works on the command at the queue's split pointer and sends at
most one request per clk_lnk cycle. Request ``r`` covers the command's bytes in
the 512-byte block ``(a >> 9) + r``. For each request the tag pool takes a tag
from its free map, the tag table entry is written (first slot, start offset,
length, queue entry, first and last flags), and npb_hdr_build sends the header.
The header is 3 DW when address bits 63:32 are zero and 4 DW otherwise (DR-5).

Steering reserves ``min(n_req, allowance)`` credits, which lets a command with
more requests than the allowance be sent at all (DR-9). The splitter sends the
requests it has credits for and waits for the rest. Credits that come back
while a command waits are given to that command first, up to its debt, and only
credits beyond the debt go to steering on hr_credit. Without this rule a
returned credit was counted by the splitter and by steering, and a port with an
allowance of 4 had more than 4 requests outstanding (R2-1). With an allowance
of 0 there is no credit accounting and hr_credit stays 0. The allowance is
sampled when ``lcK_active`` rises, and the link controller returns it as
credits then.

Completion
""""""""""

Completions enter on clk_lnk and are never stalled. The tag is looked up in the
top's tag table through tt\_ while the payload is rotated by its Lower Address
into 32-byte words and held in a delay line of the same length. Each finished
word crosses to clk_core and is written through cb\_ to its place in the
buffer:

- bank: address bit 5 (even or odd word),
- row: 2 x slot + address bit 6.

One clk_lnk cycle can finish two adjacent words. A 64-byte read at 0x1010 in
one completion finishes the words at 0x1020 and 0x1040 when its second beat
arrives. Because adjacent words always lie in different banks, a write cycle
writes both banks, each at its own row (DR-2). A request never shares a 32-byte
word with another request, and any completion after the first starts on a
64-byte boundary. Whole words can therefore be written, and the SRAMs need no
byte mask.

A completion is the last of its request when its Status is SC and
``Byte Count <= 4 * Length - LowerAddress[1:0]``. The first plan compared Byte
Count with the whole payload, which counts the bytes of the first DW that lie
before Lower Address. For example, a 63-byte request at 0x1002 that the device
splits at 0x1040 gets a first completion with Length 16, Lower Address 0x02
and Byte Count 63. Since 63 is not above 64, the old test ended the request one
byte early and dropped the last byte (R2-2). The new test compares 63 with 62.
When the last completion has been written, the request's slots are complete.

A Status other than SC or a byte count mismatch (defined in Pleione-NPB
interface, section "How the block treats completions") ends the request. All of
its slots become complete with the error mark, and their beats carry
``ret_error``. This is what keeps a UR without data from blocking its stream
for good (DR-6). After UR, CRS or any status other than CA the tag is free at
once, unless the completion is also a mismatch. After CA or a mismatch the
tag is withheld until the port's next link reset, because CA also reports a
timeout and a late completion for that tag can still arrive. A reused tag
would take the old completion for the new request and return the wrong data
without an error (R2-3). A completion for a tag that is not outstanding is
dropped and counted in DROP_COUNT, and payload beyond the request's end is
dropped and counted in ERR_COUNT.

A completion must not overtake the posted writes that arrived ahead of it.
When a request's last completion arrives, its slots take a release stamp from
the posted-write arrival count, including that cycle's arrival, because a
posted write in the same clk_lnk cycle as the sop beat is ahead of the
completion. With RO set there is no wait, and with IDO set (RO clear) the
stamp is the count just after the last posted write from DEV_ID[K]. A slot is ready for
return when it is complete and the commit count has reached its stamp.

Return
""""""

The return engine sees the head command of each port's queue (stream, sequence
number, offset, length) and the ready and error state of the two slots at the
port's return pointer. A head is eligible when its sequence number is its
stream's next. At each clk_core edge two ports' buffers are readable (see `SRAM
access schedule`_), and the engine reads one beat from one of them that is
eligible and has a ready slot, in round robin. A beat is the even and odd word
at the same row. The SRAM outputs go through a merge of ports 0 and 1, a merge
of ports 2 and 3 and a final merge, with no capture register, into a 4-entry
output queue whose last entry is the ret\_ output register. The first plan had
three entries, but a read takes three edges from its decision to its data in
the queue, so three entries cap the rate at 75 beats per 100 cycles while
ret_ready is high; four keep one beat per cycle. That path is about
240 ps of derated SRAM clock-to-output and 400 ps of wire and muxes.

``ret_ready`` selects hold or load of the output registers directly, within a
581 ps budget. A registered copy of it only stops read issue when the output
queue has no free entry, so no beat is lost or sent twice when ``ret_ready``
falls while a beat is held (DR-3).

After the last beat of a slot the engine pulses rel_slot_done, and after the
last beat of a command rel_cmd_done. The stream's next sequence number then
advances, and the slot and the queue entry go back to steering's counters. The
top sees the partition's rel\_ state three edges after a pulse, so the engine
counts the pulses still in flight and waits for rel_head_index to move on
before it uses a new head.

The oldest command in the block is at the head of its port's queue and is
always eligible, because each port's queue keeps the command order and
sequence numbers follow it. Each request ends, in its last completion or in
an error, so no cycle of waits can form.

SRAM access schedule
--------------------

Each port K has three SRAMs in its slot store. u_tag (fakeram_256x64) holds the
tag table, and u_cbuf_even and u_cbuf_odd (fakeram7_256x256) hold the even and
odd words of the 128 slots. All three run on clk_core from registers in the
slot store.

The partition launches each tt\_ and cb\_ transfer as a one-cycle pulse at the
clk_core edge just after a clk_lnk edge, edge 2n+1. The slot store registers it
at 2n+2 and does the SRAM access in the port's cycle:

.. list-table:: SRAM accesses for a pulse launched at edge 2n+1
   :header-rows: 1

   * - event
     - ports 0 and 2
     - ports 1 and 3
   * - slot store input registers
     - 2n+2
     - 2n+2
   * - buffer write, tag table write
     - 2n+3
     - 2n+4
   * - tag table lookup
     - 2n+4
     - 2n+3
   * - lookup data at the partition's input register
     - 2n+6
     - 2n+6
   * - buffer free for a return read
     - every even edge
     - every odd edge

A port thus writes its buffer in one clk_core cycle of each clk_lnk
cycle, up to one word a bank, and its tag SRAM takes the allocation write. In
the other cycle the tag SRAM takes the lookup read and the buffer is free for a
return beat. Ports 1 and 3 have one more register on the write path and on the
lookup data path, which makes the lookup five edges long on all four ports.

Because the odd ports write one cycle after the even ports, two ports can be
read at each edge while all four receive at full rate. The return stream
needs one beat a cycle, and with many streams there is almost always a ready
beat in one of the two. When all ports wrote in the same cycle, as the first
plan had it, no beat could be read in that cycle and the return rate fell to 50
to 80 beats per 100 cycles (DR-1).

A buffer is read only in its port's non-write cycle. The return engine then
chooses from registered state alone and does not compare its read with the
same cycle's writes, and each SRAM sees at most one access per edge. The cost
is that one stream alone, whose commands return one at a time, gets at most one
beat every two cycles (50 beats per 100), in place of the first plan's figure
of about 83.

The SRAM Liberty views are typical only. Their timing is derated by 10%, and
any figure that rests on it is an estimate.

Latencies
---------

Steering closes a choice and its reservation in two clk_core cycles, as
described under `Command`_.

A credit returned by a link controller must count toward a decision within 8
clk_core cycles. We count from the clk_core edge at which the controller
launches lcK_cred, which is a clk_lnk edge, to the edge at which the S2 that
uses it closes:

.. list-table:: credit path
   :header-rows: 1
   :widths: 15 85

   * - edge
     - event
   * - 0
     - link controller launches lcK_cred
   * - 2
     - partition's lc\_ input register takes it on clk_lnk
   * - 3
     - credit logic loads the partition's clk_core output register hr_credit
   * - 4
     - steering's credit counter takes it, with no input register at the top
   * - 4 to 5
     - S1 of the waiting command reads the counter
   * - 6
     - S2 closes with the reservation

A credit that reaches the counter during the S2 of a decision that did not
include it is used by the next S1, so the worst case is 7 cycles (the steering
model finds it), and 1 is spare. The wire from a partition's hr\_
outputs to the steering counters is about 280 um, roughly 200 ps on buffered
M7, and it gets no pipeline register. Tag frees and hr_link_up take the same
path. Slot and queue frees come from the return engine inside the top.

Counting from the block's capture edge and retrying a waiting command only
after a clk_req edge, as the first plan did, gave 9 to 11 cycles (DR-4).

The dispatch latency, from the S2 close to the edge that launches
lcK_req_valid of the command's first request, is 8 clk_core cycles when the
port's splitter is idle and S2 closes at a clk_lnk edge, as at edge 6 above.
The request then goes out at edge 14. S2 closing between clk_lnk edges adds a
cycle. Checked from the ports, the request that a returned credit releases
must therefore be launched within 16 clk_core cycles of lcK_cred. The credits
run counts to the clk_lnk edge at which the controller first sees
lcK_req_valid, two cycles after the launch, so it takes off 10. It reports
credit_to_header_cycles 16 and credit_decision_cycles 6.

Clocks
------

clk_core enters on the west edge at the height of the gap between the
partitions and the SRAM band. The top's trunk runs straight east in that gap
to the middle of the die's width, where an H-tree starts. The H-tree's four
ends lie above the partitions' clock pins, which are at the middle of each
partition's north edge, at equal wire length from the middle. Each end feeds
its partition's tap and, beside it, a tap for that port's registers in the
SRAM band. The north band and the clk_req divider branch off the trunk point
nearest their registers. A trunk through the die's centre point, as first
planned, costs two more buffers on the way to the partitions and put their
sinks past 590 ps in a trial (run record R09).

Every clock gate of the top drives at most 16 registers directly: a larger
gate is copied by location, each copy with the original's enable, so that
gated registers come one gate delay after their neighbours. Each SRAM takes
its clock through a buffer of its own from the leaf that clocks its input
registers (from the gate's input where they are gated), delayed until it is
within 15 ps of them. Inside a partition the clk_core pin feeds one root
buffer with two branches, the partition's clk_core tree and the npb_clk_div2
gate, which is placed within 10 um of the pin.

Dividers and phase
""""""""""""""""""

Each divider is an integrated clock gate on clk_core, enabled once every two
(npb_clk_div2) or four (npb_clk_div4) cycles by a phase counter. The counter
has no reset. It counts clk_core cycles and is cleared only by div_sync, and a
domain reset cannot move a divided clock (DR-10). With div_sync sampled
high at edge 0, clk_lnk rises at edges 2, 4, 6 and clk_req at edges 4, 8, 12.
A div_sync on the aligned phase changes nothing. One div_sync clears all the
dividers in the block, which is why the top can take the clk_lnk phase from bit
0 of the npb_clk_div4 counter. div_sync is required after power-up and after
scan shift.

The block gives the phase of each divided clock at its boundary, on clk_core
outputs. lcK_phase and req_phase are flops that take the phase counter's
terminal count, so each is high in the clk_core cycle that starts with a rising
edge of its divided clock. A link controller or the command network compares
its divider with them. Exporting the phase rather than the divided clock keeps
these ordinary clk_core outputs, timed like the other ports, while a forwarded
clock would have to be balanced against its data (R2-5).

Timing
""""""

clk_lnk and clk_req are generated clocks on the gate outputs, with
``-edges {1 2 5}`` and ``-edges {1 2 9}`` of clk_core. A crossing between
clk_core and a divided clock is therefore timed in one clk_core period, with no
exception. clk_ring is asynchronous. Configuration moves to clk_core through a
synchronized request and acknowledge with the data held, and status comes back
the same way.

A partition times its link ports against its clk_lnk. The top sees a
partition's lc\_ pins only against clk_core and times them with a two-cycle
multicycle whose enable is the clk_lnk phase. An assertion in the partition,
checked in every testbench run, shows that its lc\_ outputs change only in the
clk_core cycle that starts at a clk_lnk edge.

Each clk_core to divided-clock crossing has one point where its launch and
capture clock paths part. The OCV derate of 5% is credited back only on the
path before that point.

.. list-table:: where launch and capture clock paths part
   :header-rows: 1

   * - crossing
     - level
     - common path ends at
   * - clk_core and clk_lnk
     - partition
     - the clock input of the npb_clk_div2 gate, one root buffer after the
       partition's clk_core pin
   * - clk_core and clk_req
     - top
     - the clock input of the npb_clk_div4 gate, on its branch of the top
       trunk in the north band

Paths between clk_core registers of the top and of a partition share the trunk
up to the H-tree end above that partition, where the partition's tap and its
port's band branch part, or up to an earlier trunk point for the north band. Crossings with clk_ring are bounded by a
maximum delay that ignores clock latency, and they take no credit.

For example, with the partition's clock pin at 240 ps and the div2 gate's input
about 30 ps after it, a crossing from a partition clk_core register at 470 ps
to a clk_lnk register at 480 ps gets a credit of 0.10 x 270 = 27 ps and keeps
0.05 x (200 + 210) = 20.5 ps of pessimism on the parts that are not shared. Each picosecond of divided tree after the gate
costs pessimism that no credit returns, which is why the divided trees are
capped. The hand-off report names, for the worst path of each clock pair, the
parting point and the pessimism credited.

Insertion delay and skew
""""""""""""""""""""""""

The targets hold at SS and are measured from the clk_core pin.

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - top trunk, clk_core pin to a partition's clock pin
     - at most 250 ps
   * - partition tree, clock pin to a sink
     - at most 300 ps
   * - clk_core sinks, flops and SRAM clock pins at both levels
     - one 100 ps window, ending at or before 590 ps
   * - divided-clock sinks
     - 610 to 710 ps less the divider's offset
   * - skew within a domain
     - at most 100 ps
   * - skew between crossing registers of clk_core and a divided clock
     - at most 100 ps

The divider's offset is the delay through its gate, from the clk_core branch to
the divided tree. The trunk and partition caps add to 550 ps, which keeps
partition sinks inside the clk_core window with room for the top's longest
branch. The crossing-skew target binds the crossing registers themselves, so
our insertion-delay script checks it pair by pair.

Each SRAM is clocked from the leaf net of the registers that drive its inputs.
The fakeram models need 50 ps of hold at all corners. On a shared leaf the
registers and the SRAM see almost the same clock, and one or two hold cells an
input are enough. When the first plan let SRAM clocks and their registers
spread over a 140 ps window, each input needed about 109 ps of hold, which came
to 15,000 to 17,000 hold cells at the top (DR-11).

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - clk_core 1.111 ns, divided clocks from the gates, clk_ring 10 ns
   * - shift
     - 1
     - 1
     - all chains on the clk_core pin at 10 ns, dividers bypassed

In shift the gates' test enable (scan_en) passes clk_core unchanged, and the
clk_ring registers take clk_core through the test clock mux. There are 12
chains. Chains 0 to 3 are the top's own, and chains 4 + 2K and 5 + 2K run
through partition K. All flops are scan flops, and register banks with an
enable use npb_clk_gate. A div_sync must follow shift before functional use.

Resets
------

The resets are rst_core_n, rst_req_n, rst_ring_n and rst_lnk_n[3:0]. Each may
change at any time and acts through npb_reset_sync in its domain. What
each clears and what is seen at the ports is specified in Pleione-NPB
interface, sections "Resets" and "Rules the link controller keeps". In short:

- rst_core_n resets everything but the divider phase and the ring transport,
  including the partitions' link logic and the command link logic, because
  their state depends on the core's.
- rst_req_n resets the command link register and queue.
- rst_lnk_n[K], or clearing PORT_CTRL[K].enable, resets port K's link logic.
- rst_ring_n resets the ring transport.

No port takes a transfer while the logic behind it is in reset. rst_core_n
goes through a core reset sequencer in npb_reset_ctl:

.. list-table:: core reset sequence
   :header-rows: 1
   :widths: 25 75

   * - signal
     - behaviour
   * - lnk_hold
     - asserted one edge after the synchronized rst_core_n is seen, held at
       least 24 clk_core cycles, and released 8 cycles after core_rst. It resets the clk_req logic and
       the partitions' link logic, so cmd_ready and all lcK_active fall.
   * - core_rst
     - asserted 8 clk_core cycles after lnk_hold, held while rst_core_n is low
       and at least 8 cycles, and released at least 8 cycles before lnk_hold.
       It resets the top's clk_core logic, the registers and the partitions'
       clk_core side.

A pulse of rst_core_n as short as one clk_core cycle therefore runs the whole
sequence. Before the sequencer, a short pulse could reset part of the block and
leave cmd_ready high while the core logic was in reset (R2-6).

A partition's link logic is in reset while its synchronized rst_lnk_n, the
retimed lnk_hold or a cleared enable says so, and lc_active is low for that
time. While lcK_active is low the link controller drops the port's state and
sends nothing. It returns the allowance as credits after lcK_active rises, and
the block takes link inputs from the first clk_lnk cycle with lcK_active high
(DR-8). A link reset gives nothing back at once. Each command in the port's
queue that is not complete is ended instead, with the slots it had not yet
completed marked complete with error, for as long as the link logic stays in
reset. A command dispatched while the reset is in flight is covered too. The
commands then leave in queue order and free their slots as they return (R2-4).
Steering holds the port's tag count at 256 and its credits at 0 while
hr_link_up is low, and the tags still outstanding are dropped with the tag
pool.

Floorplan
---------

Outline
"""""""

The top is a 3:2 rectangle whose area comes from the planned contents at 52%
utilization. Utilization counts cells, taps and macros (partitions included)
over the core.

.. list-table:: top outline
   :header-rows: 1

   * - contents
     - area
   * - four partitions of 88 x 68 um
     - 23,936 um2
   * - eight fakeram7_256x256 of 33.25 x 84.0 um
     - 22,344 um2
   * - four fakeram_256x64 of 16.72 x 42.0 um
     - 2,809 um2
   * - top cells (registers, SRAM input hold cells, steering, return)
     - about 4,000 um2
   * - total
     - 53,089 um2
   * - core at 52%
     - 102,094 um2
   * - 3:2 rectangle, width x height
     - 391.3 x 260.9 um, taken as 392 x 261 um (51.9%)

The partition area follows from its cell estimate. At an average of 0.16 um2 a
cell, scan flops included, 22,000 cells take about 3,500 um2, which is 6,000
um2 at 58%. The width of 88 um comes from the row of four partitions across
the top, and 68 um makes up the area. The outline is fixed again at RTL freeze
from the measured areas.

Placement
"""""""""

The partitions line the south edge, west to east, at a 96 um pitch with 8 um
channels, each above its lcK\_ pins. With 8 um borders that row is 392 um
wide. The partitions run from y = 8 to 76 um, and the 8 um channel under
them holds the buffers of the lcK\_ pins.

The SRAM band sits above the partitions from y = 84 to 168 um, as tall as a
256x256 SRAM. For each port, u_cbuf_even (mirrored, pins east) and u_cbuf_odd
(pins west) face each other across an 11 um channel that holds their write and
address registers and hold cells, and each pair sits over its partition. The
tag SRAMs of ports 0 and 1 are stacked in a 16.72 um column between those two
ports, pins facing west, and the tag SRAMs of ports 2 and 3 between theirs.
Their registers sit in the channel west of the column.

.. list-table:: SRAM band, west to east (um)
   :header-rows: 1

   * - item
     - width
   * - border
     - 8.00
   * - port 0 even, channel, odd
     - 33.25 + 11 + 33.25
   * - channel with tag registers
     - 7.00
   * - tag column, ports 0 and 1
     - 16.72
   * - channel
     - 4.00
   * - port 1 even, channel, odd
     - 33.25 + 11 + 33.25
   * - channel between the halves
     - 10.56
   * - port 2 even, channel, odd
     - 33.25 + 11 + 33.25
   * - channel with tag registers
     - 7.00
   * - tag column, ports 2 and 3
     - 16.72
   * - channel
     - 4.00
   * - port 3 even, channel, odd
     - 33.25 + 11 + 33.25
   * - border
     - 8.00
   * - total
     - 392.00

The macros take 343.44 um of the width and no gap is wider than 12 um. Each
buffer pair's centre lies within 6 um of its partition's centre. Rows in these
narrow channels are short, and their taps are placed by script.

The north band, above y = 168 um, holds npb_cmd_ingress in the west half,
npb_steer and npb_return in the centre with the return engine's output
registers along the ret\_ pins, and npb_ring_node, npb_clk_div4 and
npb_reset_ctl in the west beside the clock and ring pins. It is about 392 x 93
um, and only about a tenth of it is cells. That is the price of a 3:2 outline at
52%, and we keep each unit close to its pins rather than let it spread. Wires
from the north band to the partitions cross the SRAM band on M5 to M7, since
the SRAMs block only M1 to M4. Over the partitions the top has M6 and M7.

The longest clk_core wire between levels is the hr\_ path from an outer
partition's north edge (52, 76) to steering near (196, 214), about 280 um (see
`Latencies`_).

Pins and routing
""""""""""""""""

.. list-table:: pins by edge
   :header-rows: 1

   * - level
     - edge
     - groups
     - pins
   * - top
     - south
     - lc0\_ to lc3\_, each under its partition
     - 4 x 509
   * - top
     - north
     - cmd\_ (98), ret\_ (543)
     - 641
   * - top
     - west
     - clocks, resets, div_sync, req_phase, test, scan, ring\_
     - 141
   * - partition
     - south
     - lc\_
     - 509
   * - partition
     - north
     - st\_ (119), tt\_ (146), cb\_ (530), rel\_ (64), hr\_ (6), cfg\_ (125)
     - 990
   * - partition
     - west
     - clk_core, div_sync, core_rst, lnk_hold, rst_lnk_n, test_mode,
       scan_en, scan chains
     - 11

On an 88 um edge, 509 pins fit one vertical layer at every second track (M5
at 48 nm or M7 at 64 nm). The partition's north edge carries 990 pins, more
than M5 holds at every second track. They go on M3 alone, whose 36 nm pitch
holds about 1,360 at every second track of the measured 98 um edge. A first
routed partition had them on M3 and M5, and the M5 pins sat beside the M5
supply straps that reach the edge, which left 32 spacing markers that the
router could not clear (run R05).

Partitions route signals on M1 to M5 and present their supply pins on M5
straps. The top routes signals up to M7, and its power grid reaches M9.

Power grid and IR drop
----------------------

The top's grid runs from the cell rails up to a mesh on M8 and M9. The
partitions are joined from the top through macro grids to their M5 supply
straps, and the SRAMs' supply pins get straps in macro grids.

Static IR drop may be at most 2% of the supply on each rail. A cell in a
partition sees the top's drop to the partition's supply pins plus the
partition's own, and the limit is shared out between the levels.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V (typical)
   * - top, from the sources to partition and SRAM supply pins
     - 1.5%
     - 10.5 mV
   * - partition, from its supply pins to its cells
     - 0.5%
     - 3.5 mV

The top gets the larger share because it carries the partitions' current
across the die and feeds the SRAMs directly. The SRAMs are taken at 5 mW per
256x256 and 2 mW per 256x64, 48 mW for all twelve. Logic power comes from the
workload run's activity and is recorded with the sign-off results.

Size
----

.. list-table:: size estimate
   :header-rows: 1

   * - level
     - cells
     - ceiling in the specification's limits
   * - npb_port, each
     - 22,000
     - 44,000
   * - npb_top, without partitions
     - 15,000
     - 30,000
   * - whole block
     - about 103,000 placed cells and 12 SRAMs
     -

REQ_QUEUE_DEPTH moves the partition's size most, because each entry holds a
whole command with its slot and return state. It is 8 in the plan and may be
anywhere from 4 to 16 without changing the peak rate, as long as the round trip
stays under the limits given under `Rates and sizes`_. It is chosen at first
synthesis from the measured partition, and the outlines are fixed from the
same figures.

.. list-table:: measured at first synthesis (run R01, slow corner)
   :header-rows: 1

   * - level
     - REQ_QUEUE_DEPTH
     - cells
     - cell area (um2)
     - flops
     - placed outline (um)
     - utilization at placement
   * - npb_port
     - 4
     - 29,565
     - 4,126
     - 7,122
     - 98.1 x 88.6
     - 54.9%
   * - npb_top
     - 4
     - 29,461
     - 4,143 and 12 SRAMs
     - 9,321
     - 439 x 294
     - 50.0%

Both levels are over their estimates: the partition by 34% and the top by
96%. The queue depth moves the partition by only about 1,700 cells between 4
and 8, so we set it to 4, the value nearest the estimate; the workload's
return rate is unchanged at that depth. The partition's size comes mostly from
the ordering state of its 128 slots, the 256-tag maps (the outstanding map and
each tag's next completion block) and the 256-bit realignment and buffer write
registers. The top's comes from the SRAM input registers of four ports, the
four-entry return queue of 540-bit beats and the per-stream sequence tables.
Because the partition holds more cells than planned, its outline is 0.9 times
as tall as it is wide rather than the plan's 88 x 68 um, so that four of them
still fit along the south edge of a 3:2 top.

Verification
------------

The self-checking testbench drives npb_top alone, with a link controller model
on each port that keeps the rules of Pleione-NPB interface, a command driver, a
ring driver and a scoreboard built on the reference model. Each run checks
all bytes between ret_start and ret_end, stream order, first and last flags,
user and error flags, and each request header field by field. ``ret_ready``
is random unless a run says otherwise, and a credit must count toward a
request within the bound of `Latencies`_ wherever that can be measured.

.. list-table:: testbench runs
   :header-rows: 1
   :widths: 18 82

   * - run
     - covers
   * - workload
     - four links at full rate with many streams, sustained. Prints
       return_rate_pct (goal at least 95) and gives the activity for power.
   * - single_stream
     - one stream alone, measured against the 50 beats per 100 cycles limit
   * - random
     - random sizes from 1 to 4096 bytes and alignments, completion splits,
       gaps, link latencies and ret_ready
   * - ordering
     - posted writes ahead of completions with RO, with IDO on a matching and
       a different requester ID, and with neither
   * - credits
     - allowance 8 with unaligned 4 KB commands, a credit-starved case that
       measures the credit latency, and allowance 4 with 9-request commands
       (never more than 4 requests outstanding)
   * - errors
     - UR and CA on the first and last request of an unaligned 4 KB command, a
       timeout, a completion for an idle tag, an over-long completion and a
       byte count mismatch, with COUNT[K] read back and no reuse of a withheld
       tag before link reset, then normal traffic
   * - unaligned
     - back-to-back short unaligned reads at full link rate (two words in one
       clk_lnk cycle) and requests that end 1, 2 and 3 bytes past a completion
       boundary
   * - reset_core
     - rst_core_n in mid-traffic, long and as one-cycle pulses at different
       phases, cmd_ready and lcK_active low before the core is reset, a
       command in the first cycle after cmd_ready rises
   * - reset_req
     - rst_req_n alone in mid-traffic and a command in the first cycle after,
       and 96 pulses of 1 to 24 cycles at the four clk_req phases with a
       command offered at every clk_req edge
   * - reset_lnk
     - rst_lnk_n[1] and a PORT_CTRL disable in mid-traffic, queued commands
       returned in order with ret_error, a credit, commit and completion beat
       in the first cycle after lcK_active rises, all resources free at the end;
       a request held on lcK_req_valid as the link goes down; a complete slot
       waiting for an uncommitted posted write when its link goes down (stamp
       1 and 0 modulo 256); lcK_active falling 0 to 9 clk_lnk edges after a
       read's last completion
   * - reset_ring
     - rst_ring_n alone in mid-traffic with traffic unaffected, a ring access
       in the first cycle after ring_in_ready rises, and 24 pulses of 1 to 60
       ns with a BLOCK_ID read 0 to 5 ring cycles after the fall
   * - config
     - quota 0 and disabled ports, BAR below and above 4 GB, requester ID,
       register read-back and BLOCK_ID, messages for other nodes, lcK_phase and
       req_phase after div_sync, including one on a misaligned phase

Ordering, resource reservation and the steering pipeline are also model-checked
in Murphi (``make model``) before the RTL of those units is trusted. Sign-off
runs the testbench on RTL and netlists with coverage and mutants. Our
scripts cover the scan shift simulation through all chains, a four-state
simulation in which no control output is unknown after reset, flat timing
across the two levels, the insertion-delay and skew windows above, and a check
of the placed design against this floorplan (utilization, channels, pin sides,
macro orientation, scan flops and routing layers). The review findings and the
run that covers each are listed in Pleione-NPB design review.
