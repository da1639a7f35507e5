Pleione-NPB interface
=====================

Pleione-NPB (``npb_top``) takes read commands of up to 4 KB from the command
network, issues them as PCIe memory read requests on four x4 Gen5 root ports
that all map the same memory-expansion window, and returns the read data on one
512-bit stream, in command order within each stream. This document gives what
is seen at the block's ports and registers, in enough detail to verify the
block from it. The port partition (``npb_port``) boundary is given at the end
for the two levels' designers.

Bit numbering is little-endian throughout. Byte ``j`` of a data bus is bits
``8j+7:8j``. All handshakes are valid/ready: a transfer happens at a rising
edge of the port's clock at which both are high, and the sender holds valid and
its data unchanged until that edge.

Clocks and phases
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - used by
   * - clk_core
     - 900 MHz (1.111 ns)
     - pin
     - return stream, phase outputs, all internal buffering
   * - clk_lnk
     - 450 MHz
     - clk_core divided by 2 in each partition
     - lc0\_ to lc3\_
   * - clk_req
     - 225 MHz
     - clk_core divided by 4 at the top
     - cmd\_
   * - clk_ring
     - 100 MHz
     - pin, asynchronous to clk_core
     - ring\_

The divided clocks are gated copies of clk_core, so their rising edges are
clk_core rising edges. Their phase is set by ``div_sync``, which is sampled at
every clk_core rising edge. Call the edge at which it is sampled high edge 0.
Then clk_lnk rises at edges 2, 4, 6 and so on, and clk_req at edges 4, 8, 12
and so on. Edge 0 itself is a rising edge of a divided clock only if it already
was one on the old phase, so a ``div_sync`` on the aligned phase changes
nothing. ``div_sync`` must be a single-cycle pulse: while it is held high the
divided clocks stop. It is required after power-up and after scan shift. No
reset moves the phase.

The phase is also given at the boundary, on clk_core outputs, so that a link
controller or the command network can check its own divider against the
block's:

- ``lcK_phase`` is high in each clk_core cycle that starts with a rising edge
  of clk_lnk, and low in the others.
- ``req_phase`` is high in each clk_core cycle that starts with a rising edge
  of clk_req, and low in the others.

Ports of npb_top
----------------

Clocks, resets and test (west edge)
"""""""""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk_core
     - in
     - 1
     - core clock
   * - clk_ring
     - in
     - 1
     - register ring clock
   * - div_sync
     - in
     - 1
     - divider phase alignment, clk_core
   * - req_phase
     - out
     - 1
     - clk_req phase, clk_core
   * - rst_core_n
     - in
     - 1
     - core reset, active low
   * - rst_req_n
     - in
     - 1
     - command link reset, active low
   * - rst_ring_n
     - in
     - 1
     - ring reset, active low
   * - rst_lnk_n
     - in
     - 4
     - link reset of port K (bit K), active low
   * - test_mode
     - in
     - 1
     - scan test: clk_ring registers take clk_core, dividers bypassed in shift
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_in
     - in
     - 12
     - scan chain inputs
   * - scan_out
     - out
     - 12
     - scan chain outputs

In functional use ``test_mode`` and ``scan_en`` are low.

Command link (north edge, clk_req)
""""""""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - cmd_valid
     - in
     - 1
     - command present
   * - cmd_ready
     - out
     - 1
     - block takes the command
   * - cmd_data
     - in
     - 96
     - command, below

.. list-table:: cmd_data fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:0
     - offset
     - byte offset in the window
   * - 75:64
     - len_m1
     - length in bytes minus one (1 to 4096 bytes)
   * - 81:76
     - stream
     - stream ID
   * - 84:82
     - tc
     - traffic class of the requests
   * - 85
     - ro
     - relaxed ordering attribute
   * - 86
     - ido
     - ID-based ordering attribute
   * - 87
     - ns
     - no-snoop attribute
   * - 95:88
     - user
     - returned unchanged on every beat of the command

The request address on port K is ``BAR_BASE[K] + offset`` (64 bits, modulo
2^64). BAR bases are 4 KB aligned, so the 512-byte split, the 128-byte slots
and the 64-byte return beats follow the offset's low 12 bits on every port. A
command may cross 4 KB boundaries (the block splits it), but its offset plus
its length must not exceed 2^64.

For a command at offset ``a`` of ``L`` bytes, with ``e = a + L - 1``:

- requests: ``n_req = (e >> 9) - (a >> 9) + 1`` (1 to 9), one for each
  512-byte aligned block touched;
- slots: ``n_slot = (e >> 7) - (a >> 7) + 1`` (1 to 33);
- return beats: ``n_beat = (e >> 6) - (a >> 6) + 1`` (1 to 65).

Return stream (north edge, clk_core)
""""""""""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ret_valid
     - out
     - 1
     - beat present
   * - ret_ready
     - in
     - 1
     - receiver takes the beat
   * - ret_data
     - out
     - 512
     - one 64-byte aligned block of the window
   * - ret_stream
     - out
     - 6
     - the command's stream
   * - ret_user
     - out
     - 8
     - the command's user field
   * - ret_first
     - out
     - 1
     - first beat of the command
   * - ret_last
     - out
     - 1
     - last beat of the command
   * - ret_start
     - out
     - 6
     - first valid byte of the beat
   * - ret_end
     - out
     - 6
     - last valid byte of the beat
   * - ret_error
     - out
     - 1
     - the beat's data is not good

Beat ``i`` of a command (``i`` from 0) carries the 64-byte block at offset
``((a >> 6) + i) << 6``; byte ``j`` of ``ret_data`` is the byte at that offset
plus ``j``. ``ret_start`` is ``a[5:0]`` on the first beat and 0 on the others,
``ret_end`` is ``e[5:0]`` on the last beat and 63 on the others. Bytes outside
``ret_start`` to ``ret_end`` are undefined.

Commands of one stream return in the order that the block accepted them, each
command's beats in address order and back to back in that stream (beats of
other streams may come between them). Commands of different streams may return
in any order. The block returns at most one beat per clk_core cycle and
``ret_ready`` may fall at any cycle; no beat is lost or sent twice.

``ret_error`` is set on every beat of a slot (a 128-byte block of the command,
below) that a request ending in error touches, and on no other beat.

Link controller ports (south edge, one set per port K = 0 to 3, clk_lnk)
""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - lcK_req_valid
     - out
     - 1
     - request header present
   * - lcK_req_ready
     - in
     - 1
     - controller takes it
   * - lcK_req_hdr
     - out
     - 128
     - memory read request header, DW0 in bits 31:0
   * - lcK_cpl_valid
     - in
     - 1
     - completion beat present (never stalled)
   * - lcK_cpl_sop
     - in
     - 1
     - first beat of a completion; cpl_hdr is valid
   * - lcK_cpl_eop
     - in
     - 1
     - last beat of a completion
   * - lcK_cpl_hdr
     - in
     - 96
     - completion header, DW0 in bits 31:0
   * - lcK_cpl_data
     - in
     - 256
     - eight payload DWs, the first in bits 31:0
   * - lcK_cred
     - in
     - 4
     - NP header credits returned in this cycle (0 to 15)
   * - lcK_pw_arrive
     - in
     - 1
     - a posted write arrived from the link
   * - lcK_pw_rid
     - in
     - 16
     - its requester ID
   * - lcK_pw_commit
     - in
     - 1
     - the oldest uncommitted posted write is now visible
   * - lcK_active
     - out
     - 1
     - the port's link logic is out of reset and enabled
   * - lcK_phase
     - out
     - 1
     - clk_lnk phase, a clk_core output (above)

Headers use the PCIe field positions within each DW: a DW's bit 31 is the
most significant bit of its first byte, as the PCIe specification draws it.

.. list-table:: request header (lcK_req_hdr)
   :header-rows: 1

   * - DW, bits
     - field
     - value
   * - DW0 31:29
     - Fmt
     - 000 (3 DW, no data) when address bits 63:32 are zero, else 001 (4 DW)
   * - DW0 28:24
     - Type
     - 00000 (memory read)
   * - DW0 22:20
     - TC
     - the command's tc
   * - DW0 18
     - Attr[2] (IDO)
     - the command's ido
   * - DW0 13
     - Attr[1] (RO)
     - the command's ro
   * - DW0 12
     - Attr[0] (NS)
     - the command's ns
   * - DW0 9:0
     - Length
     - DWs covered by the request's bytes, 1 to 128
   * - DW1 31:16
     - Requester ID
     - REQ_ID[K]
   * - DW1 15:8
     - Tag
     - 0 to 255
   * - DW1 7:4
     - Last DW BE
     - byte enables of the last DW; 0000 when Length is 1
   * - DW1 3:0
     - First DW BE
     - byte enables of the first DW
   * - DW2
     - address
     - 3 DW: address bits 31:2 in 31:2, zero in 1:0. 4 DW: address bits 63:32
   * - DW3
     - address
     - 4 DW: address bits 31:2 in 31:2, zero in 1:0. 3 DW: zero

All other header bits are zero. Request ``r`` of a command (``r`` from 0)
covers the bytes of the command that lie in the 512-byte aligned block
``(a >> 9) + r``. The block never reuses a tag that is outstanding on the
port. Requests of one port are sent in command order and, within a
command, in address order. The block sends at most one request per clk_lnk
cycle.

.. list-table:: completion header (lcK_cpl_hdr)
   :header-rows: 1

   * - DW, bits
     - field
     - use
   * - DW0 31:29
     - Fmt
     - 010 with data, 000 without
   * - DW0 28:24
     - Type
     - 01010 (completion); not checked
   * - DW0 18
     - Attr[2] (IDO)
     - ordering, below
   * - DW0 13
     - Attr[1] (RO)
     - ordering, below
   * - DW0 9:0
     - Length
     - payload DWs (0 without data, at most 128)
   * - DW1 15:13
     - Status
     - 000 SC; any other value ends the request in error
   * - DW1 11:0
     - Byte Count
     - bytes left in the request, this completion's included (0 means 4096)
   * - DW2 15:8
     - Tag
     - the request's tag
   * - DW2 6:0
     - Lower Address
     - address bits 6:0 of the first byte of this completion

The other fields are not checked. The first payload DW of a completion is in
bits 31:0 of its sop beat and covers address ``(lower address) & ~3``; the
payload continues in order, eight DWs a beat, and the eop beat carries the rest.
A completion without data has sop and eop on one beat. Beats of one completion
may have idle cycles between them; completions never interleave.

Rules the link controller keeps
"""""""""""""""""""""""""""""""

- While ``lcK_active`` is low, the controller drops every state of the port
  (outstanding requests, credits, posted-write counts) and drives no valid,
  credit, arrival or commit. After ``lcK_active`` rises it returns the port's
  NPH allowance as credits. The block takes every link input from the first
  clk_lnk cycle with ``lcK_active`` high.
- The completions of a request arrive only after the controller has taken the
  request, and in address order. Every completion but the last ends on a
  64-byte boundary. A completion timeout is reported as a completion with
  Status CA and no data for the request's tag.
- A credit is returned some time after a request has been taken.
- ``lcK_pw_commit`` commits posted writes in arrival order, and never more than
  have arrived, counting one that arrives in the same clk_lnk cycle. At most
  127 posted writes are arrived and not committed.

How the block treats completions
""""""""""""""""""""""""""""""""

A completion is for an outstanding request when its tag is outstanding on the
port. Its request is then checked:

- For every outstanding tag the block keeps where the request's next
  completion must start. That is the request's first byte until a completion
  has been taken, and then the byte after the payload taken so far. A
  completion of any Status is a byte count mismatch unless its Byte Count
  equals the bytes the request still owes (the request's bytes minus the
  payload bytes already taken) and its Lower Address equals bits 6:0 of the
  next byte's address.
- The completion is the last of its request when Status is SC and
  ``Byte Count <= 4 * Length - LowerAddress[1:0]``. A completion with Status SC
  that is not the last must end on a 64-byte boundary, or it is a byte count
  mismatch too.
- Payload beyond the request's last byte is dropped. A completion that carries
  a whole DW after the DW holding the request's last byte counts once in
  ``ERR_COUNT``. The unused bytes of the request's last DW are not excess.

A request ends in error on a Status other than SC, or on a byte count
mismatch. All of its slots become complete with the error mark. Its tag is
free again at once after a Status of UR, CRS or any value other than CA, as
long as the completion is not also a byte count mismatch. After CA (which may
be a timeout, after which a late completion can still come) or a byte count
mismatch the tag is withheld until the port's next link reset. A completion
whose tag is not outstanding is dropped and counted in ``DROP_COUNT``.

For example, take a 256-byte request at offset 0x000 of a 512-byte block. If
its second 128-byte part comes first (Byte Count 128, Lower Address 0x00), that
is a byte count mismatch, because the request still owes 256 bytes. The
request ends in error and its tag is withheld, so the first part (Byte Count
256) is dropped when it comes later.

Ordering against posted writes
""""""""""""""""""""""""""""""

Per port, the block counts posted-write arrivals and commits. A
``lcK_pw_arrive`` in the same clk_lnk cycle as a completion's sop beat is ahead
of that completion. When a request's last completion arrives its stamp is taken:

- RO set in the completion: no wait;
- IDO set (and RO clear): the arrival count just after the last arrived posted
  write whose ``lcK_pw_rid`` equals DEV_ID[K];
- otherwise: the arrival count including that completion's cycle.

The request's slots are ready for return once the commit count has reached the
stamp (modulo 256). Beats are released in command order per stream, so a beat
never leaves before the posted writes that must precede it are visible.

Credits
"""""""

Each port has an NPH allowance (``PORT_CTRL[K].nph``): the number of
non-posted header credits that the controller advertises, or 0 for unlimited.
The block never has more requests taken and not yet credited back than the
allowance. A command needing more requests than the allowance is still sent:
steering reserves ``min(n_req, allowance)`` credits, and the port waits for
credits to return for the rest. Credits that such a command waits for are used
by it first; the others count toward steering. The allowance is sampled when
``lcK_active`` rises.

Register ring (west edge, clk_ring)
"""""""""""""""""""""""""""""""""""

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ring_in_valid
     - in
     - 1
     - message from the previous node
   * - ring_in_ready
     - out
     - 1
     - node takes it
   * - ring_in_data
     - in
     - 50
     - message
   * - ring_out_valid
     - out
     - 1
     - message to the next node
   * - ring_out_ready
     - in
     - 1
     - next node takes it
   * - ring_out_data
     - out
     - 50
     - message

.. list-table:: ring message
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - data
     - write data, or read data in a response
   * - 39:32
     - address
     - register address
   * - 47:40
     - node
     - node ID; this block is 0x10
   * - 48
     - write
     - 1 write, 0 read
   * - 49
     - done
     - set by the node that served the message

A message whose node is 0x10 and whose done bit is clear is served: a write
updates the register, a read takes its value into the data field, and the
message is passed on with done set. Every other message is passed on unchanged.
Messages leave in the order they came. The node holds one message at a time,
and serves it through a handshake with clk_core that takes a few clk_ring
cycles. While clk_core logic is in reset, a message that the node serves waits,
and so do the messages behind it. Other messages pass.

.. list-table:: registers (K = 0 to 3, port registers at 0x00 to 0x34)
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x10 x K + 0
     - PORT_CTRL[K]
     - 0 enable, 15:8 quota, 23:16 nph
     - 0x00004000
     - port enable, steering weight (0: port not used), NPH allowance (0: unlimited)
   * - 0x10 x K + 1
     - BAR_LO[K]
     - 31:12
     - 0
     - BAR base bits 31:12
   * - 0x10 x K + 2
     - BAR_HI[K]
     - 31:0
     - 0
     - BAR base bits 63:32
   * - 0x10 x K + 3
     - IDS[K]
     - 15:0 requester ID, 31:16 device ID
     - 0
     - REQ_ID[K] for requests, DEV_ID[K] for IDO ordering
   * - 0x10 x K + 4
     - COUNT[K]
     - 15:0 DROP_COUNT, 31:16 ERR_COUNT
     - 0
     - read only, wrapping counters of dropped completions and of requests ended in error or dropped payload
   * - 0x40
     - BLOCK_ID
     - 31:0
     - 0x4E50_0001
     - read only

Bits that the table does not list read as 0 and ignore writes. Reads of other
addresses return 0 and writes to them are ignored. The registers are reset by
``rst_core_n``. Apart from its enable bit, a port's registers should be changed
only while the port is disabled, because the allowance is sampled when the
port's link logic becomes active, and a request sent between the two writes of
a new base would take a mixed one.

Steering
""""""""

A command goes to one port, which sends all its requests. A port is eligible
when it is enabled, its quota is not zero, ``lcK_active`` is high, its request
queue has a free entry, and it has at least ``min(n_req, nph)`` free credits
(when nph is not 0), ``n_req`` free tags and ``n_slot`` free slots. Among
eligible ports the block picks the one with the largest score
``quota * min(credit headroom, tag headroom, slot headroom)``, each headroom
taken after this command's needs and limited to 255 (credits as counted, or 255
when unlimited; tags as counted; slots times two). Ties go to the first tied
port after the one chosen last, in the cyclic order 0, 1, 2, 3 (port 0 first
after ``rst_core_n``). A slot is free again once its beats have been read from
the buffer, which may be before they leave on the return stream while
``ret_ready`` is low; a queue entry is free again when the command's last beat
has been read. Which port serves a command is otherwise free; a port with
quota 0 or disabled gets no command.

Resets
""""""

Each reset may change at any time and acts through a synchronizer in its
domain. No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - seen at the ports
   * - rst_core_n
     - everything but the divider phase and the ring transport: the steering
       and return state, the registers, every partition's queue and link logic,
       and the command link logic
     - cmd_ready low, every lcK_active low, ret_valid low; commands taken and
       not yet returned are lost; after the reset every port is disabled until
       the ring enables it
   * - rst_req_n
     - the command link register and queue
     - cmd_ready low; commands taken but not yet steered are lost
   * - rst_lnk_n[K]
     - port K's link logic
     - lcK_active low; port K gets no command; every command in its queue
       returns in order, with ret_error on each slot that was not yet ready
       (complete and its posted writes committed)
   * - rst_ring_n
     - the ring transport
     - ring_in_ready and ring_out_valid low; a held message is lost

However short, a pulse of ``rst_core_n`` that acts resets the whole core, the
command link and every port's link logic. ``cmd_ready`` and every
``lcK_active`` fall before the core logic is reset, and rise after it leaves
reset. Clearing ``PORT_CTRL[K].enable`` acts on port K as a link reset does.
The cycles from each reset to the ports, and the shortest pulse that surely
acts, are given in Pleione-NPB integration notes, section "Resets".

A lost command returns no beat once the reset has acted, so a command whose
beats are leaving when ``rst_core_n`` acts stops part way. Every other command
returns whole, once. Commands taken in the first cycle after a reset ends are
served as usual.

At a link reset, a slot is judged ready or not at the clk_lnk edge at which
``lcK_active`` falls. Completions and commits that the port takes at that edge,
or at one of the five edges before it, may or may not count toward a slot being
ready, and a slot that is not counted ready carries ``ret_error`` on every beat.
A completion whose sop beat the port takes at the edge at which ``lcK_active``
falls, or at one of the four before it, is not counted in ``COUNT[K]``.

Throughput
""""""""""

With all four links returning completions at full rate (32 bytes per clk_lnk
cycle each) and many streams, the block returns at least 95 beats per 100
clk_core cycles. Each port's buffer is read only in the clk_core cycle of each
clk_lnk cycle in which it is not written, so one stream alone is limited to
one beat every two clk_core cycles (50 beats per 100 cycles).

Port partition boundary
-----------------------

``npb_port`` contains the link side of one port: the clk_lnk divider, the
request queue, splitter, tag pool, header builder, completion receiver and
realigner, the ordering state and the credit logic. Its link ports are the
top's ``lcK_`` ports with the prefix ``lc_``. Its north edge carries clk_core
signals, registered on both sides except where noted, and the clk_core pin at
its middle, where the top's clock tree ends.

Every transfer on ``tt_`` and ``cb_`` is a one-cycle pulse that the partition
launches at the clk_core edge just after a clk_lnk edge (the second clk_core
cycle of a clk_lnk cycle). The top's slot store then does the SRAM access in
the port's own cycle. Tag table read data reaches the partition's input
register at the fifth clk_core edge after the launch edge.

.. list-table::
   :header-rows: 1

   * - group
     - signals
     - dir (from the partition)
     - meaning
   * - st\_
     - st_valid, st_offset[63:0], st_len_m1[11:0], st_stream[5:0],
       st_user[7:0], st_seq[7:0], st_tc[2:0], st_ro, st_ido, st_ns,
       st_nreq[3:0], st_nslot[5:0], st_credits[3:0]
     - in
     - a command steered to this port, with its sequence number in its stream
       and the credits reserved for it
   * - tt\_
     - tt_wr_valid, tt_wr_tag[7:0], tt_wr_data[63:0]; tt_rd_valid,
       tt_rd_tag[7:0]
     - out
     - tag table write and lookup
   * - tt\_
     - tt_rd_data[63:0]
     - in
     - lookup result
   * - cb\_
     - cb_even_valid, cb_even_row[7:0], cb_even_data[255:0], cb_odd_valid,
       cb_odd_row[7:0], cb_odd_data[255:0]
     - out
     - completion buffer writes, one word a bank
   * - rel\_
     - rel_head_valid, rel_head_index[3:0], rel_head_stream[5:0],
       rel_head_seq[7:0], rel_head_user[7:0], rel_head_offset[11:0],
       rel_head_len_m1[11:0], rel_head_slot[6:0], rel_slot_ready[1:0],
       rel_slot_error[1:0]
     - out
     - head command of the queue; ready and error state of the two slots
       at the return pointer
   * - rel\_
     - rel_slot_done, rel_cmd_done
     - in
     - one slot returned; the head command returned
   * - hr\_
     - hr_link_up, hr_credit[3:0], hr_tag_free
     - out
     - headroom returns to steering, fed to its counters without an input
       register
   * - cfg\_
     - cfg_enable, cfg_nph[7:0], cfg_bar[63:12], cfg_req_id[15:0],
       cfg_dev_id[15:0]
     - in
     - port configuration
   * - cfg\_
     - cfg_drop_count[15:0], cfg_err_count[15:0]
     - out
     - status counters
   * - (north, middle)
     - clk_core
     - in
     - clock
   * - (west)
     - div_sync, core_rst, lnk_hold, rst_lnk_n, test_mode,
       scan_en, scan_in[1:0], scan_out[1:0]
     - in, out
     - clock, phase, resets and scan. core_rst (clk_core, active high)
       resets the partition's clk_core logic; lnk_hold (clk_core, active
       high) holds its link logic in reset; rst_lnk_n is the raw pin

``rel_head_slot`` is the head command's first slot. The allocation pointer and
the return pointer start at slot 0 after ``core_rst``. Once high,
``rel_slot_ready`` and ``rel_slot_error`` of a slot stay high until the slot is
released, for the second slot (``rel_slot_ready[1]``, ``rel_slot_error[1]``)
as for the first.
