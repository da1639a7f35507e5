Pleione-NPB integration notes
=============================

``npb_top`` is delivered to the chip as one hard block in ASAP7. It contains
four copies of the hardened port partition ``npb_port`` along its south edge,
twelve fakeram SRAMs above them and the top-level logic in the north band. The
chip sees only ``npb_top``. The partition's own views are delivered as well,
because a flat netlist simulation or a flat timing run of the block needs
them. What the block does at its ports is specified in Pleione-NPB interface,
and its floorplan and clocking in Pleione-NPB specification.

The views and figures in this note are those of release 1.0: one
``make signoff`` from a clean checkout at commit c42a93c (run R32, sign-off
runs so_r32). That run rebuilt both levels from synthesis and reproduced the
kept runs to the last digit, the partition as run R25 and the top as run R31,
so the figures below that name R25, so_p25, R31 or so_r31 hold for the
release too. The partition is signed off (SIGNOFF PASS). The block as a whole
is not: the top ends SIGNOFF OPEN with three checks open (slack, electrical
and clocks), each listed in the pending file of the sign-off configuration.
Routing, DRC, LVS, IR drop, power, crossings, equivalence, the gate-level
testbench and mutants pass. The open items are listed at the end of this note
with their figures, and every figure names the run that made it.

Since the release the RTL has changed for failing cases of the reset rules
(commits e32375a and b9b3fb6). The reset timing under "Resets" is that of the
changed RTL. The views of release 1.0 predate it. The top rebuilt on it (run
R48, commit 58f402e, on the partition of run R47) is routed and its views are
written by ``make top-views``, but it is not signed off. Its misses are
given under `Open items`_.

Outline and pins
----------------

The outline is fixed at RTL freeze and held by a die-area goal of the
specification's limits: 134,309 um2 for the top (a 3:2 rectangle) and
8,689 um2 for each partition. Pins are placed by group along their edge, in
the order listed, in stretches proportional to the number of pins, at least two
tracks apart and no closer than 2 um to a corner.

.. list-table:: npb_top pins
   :header-rows: 1
   :widths: 10 12 48 10

   * - edge
     - layer
     - groups, in order
     - pins
   * - north
     - M5
     - cmd\_ (98), then ret\_ (543), west to east
     - 641
   * - south
     - M5
     - lc0\_ to lc3\_ (509 each), each group under its own partition,
       1 um in from the partition's sides
     - 2,036
   * - west
     - M4, M6
     - scan_in, scan_out, test_mode, scan_en, rst_lnk_n, rst_core_n,
       rst_req_n, div_sync, req_phase, clk_ring, rst_ring_n, ring\_ (104),
       south to north. clk_core sits alone in a 2 um stretch at the middle
       height of the SRAM band, where the top's clock trunk enters.
     - 141
   * - east
     -
     - none
     - 0
   * - supply
     - M9
     - VDD and VSS on the M9 straps of the block's grid
     -

Inside the block each partition has its link pins (lc\_, 509) on its south
edge and its clk_core side (cfg\_, st\_, cb\_, tt\_, hr\_, rel\_, 990) on its
north edge, all on M3, with clk_core at the middle of the north edge. Its west
edge carries scan_in, test_mode, rst_lnk_n, core_rst, div_sync, lnk_hold,
scan_en and scan_out on M4, and its supply pins are the M5 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - func
     - shift
     - reaches
   * - clk_core
     - 1.111 ns (900 MHz)
     - 10 ns
     - every register, the twelve SRAMs, the four partitions and the
       dividers
   * - clk_ring
     - 10 ns, asynchronous to clk_core
     - not used (test_mode puts clk_core on the ring registers)
     - the ring node

clk_lnk (2.222 ns, one per partition) and clk_req (4.444 ns) are made inside
the block by clock gates on clk_core and never leave it. Their phase is given
on clk_core outputs instead (see `Divider sync and phase outputs`_).

Every port budget is counted from the mean clock arrival at the block's own
registers of that clock (the constraints place each port delay against a
reference register nearest the mean, through ``at_mean_arrival``). The chip's
clock must therefore reach the clk_core pin earlier than the chip's own
registers that talk to the block, by the block's insertion delay, so that
both sides see the same edge. The specification asks for every clk_core sink of the block within one 100 ps
window ending at 590 ps after the pin at SS, and every divided-clock sink
within 710 ps. On the routed and finished top (run R31) the flow's extracted
reading puts the clk_core sinks between 444.3 and 596.8 ps at SS, a skew of
152.5 ps, which is one of the open items. That reading counts the top's own
sinks only. The partitions' registers sit 199.9 to 242.7 ps behind their
clock pin (R25), so the block's clk_core window is later and wider than it
shows. The project's clock check measures every register of both levels
from the block's pin. On R48 with the partition of R47 (sign-off so_r48 and
so_p47d, SS) every clk_core sink lies between 445.7 and 573.0 ps, a window of
127.3 ps, with the partition pins at 277.3 to 281.7 ps and their registers
197.4 to 265.6 ps behind them. The clk_req registers lie between 566.9 and
587.9 ps. The Liberty views carry the internal
insertion delay in their arcs. They are written with propagated clocks, a
source latency of 0 and no driving cell on the clock pins, so the chip adds
only its own tree to the pin.

Divider sync and phase outputs
------------------------------

``div_sync`` is a clk_core input that aligns every divider in the block. It
must be a pulse of exactly one clk_core cycle. If it is sampled high at edge 0,
clk_lnk rises at edges 2, 4, 6 and clk_req at edges 4, 8, 12. A pulse on the
aligned phase changes nothing, while a pulse on another phase moves both
divided clocks, so it should be given before traffic starts. It is required
after power-up and after scan shift. No reset moves the phase.

The phase outputs let the link controllers and the command network check
their own dividers against the block's:

- ``lcK_phase`` is high in each clk_core cycle that starts with a rising edge
  of port K's clk_lnk.
- ``req_phase`` is high in each clk_core cycle that starts with a rising edge
  of clk_req.

For example, with div_sync sampled at edge 0, lcK_phase is high from edge 2 to
edge 3, from edge 4 to edge 5 and so on, and req_phase from edge 4 to edge 5,
from edge 8 to edge 9 and so on. Both are plain clk_core outputs timed in one
cycle (table below). Inside the block, div_sync passes through the top to the
four partitions, whose constraints leave 650 ps of the cycle to the top.

Port budgets
------------

The budgets below are those that the top's constraints apply and sign-off
checks. Input delays are the time taken outside the block before the pin,
output delays the time needed outside after it, both from the mean clock
arrival at the block's registers. Every minimum is 0. Inputs are driven by a BUFx4_ASAP7_75t_R and
outputs load 5 fF.

.. list-table:: functional mode
   :header-rows: 1
   :widths: 20 30 12 14 24

   * - interface
     - ports
     - clock
     - budget
     - exception
   * - command link
     - inputs cmd_valid and cmd_data, output cmd_ready
     - clk_req
     - 2,200 ps
     -
   * - return stream
     - input ret_ready, the ret\_ outputs
     - clk_core
     - 500 ps
     -
   * - link controller K
     - the lcK\_ inputs, outputs lcK_req_valid, lcK_req_hdr and lcK_active
     - clk_core
     - 890 ps
     - two-cycle setup, hold at the launch edge, with the clk_lnk phase as
       the enable
   * - link phase
     - lcK_phase out
     - clk_core
     - 890 ps
     -
   * - register ring
     - ring\_ inputs and outputs
     - clk_ring
     - 4,000 ps
     -
   * - divider sync and scan
     - inputs div_sync and scan_in, outputs req_phase and scan_out
     - clk_core
     - 500 ps
     -
   * - scan enable
     - scan_en in
     - clk_core
     - 0 ps
     - held low in func (static)
   * - resets
     - rst_core_n, rst_req_n, rst_ring_n, rst_lnk_n[3:0] in
     - clk_core
     - 0 ps
     - at most 1,111 ps from the pin to its synchronizer, clock latency
       ignored, no hold check
   * - test mode
     - test_mode in
     -
     -
     - held low in func

The link multicycle rests on the link controller keeping the rules of
Pleione-NPB interface: it changes link inputs only in the clk_core cycle that
starts at a clk_lnk edge (lcK_phase high), and the block's link outputs change
only in that cycle, which the testbench asserts on every run.

In shift mode (clk_core at 10 ns, test_mode and scan_en held high) every port
but scan_en and the resets has 2,000 ps outside the block against clk_core,
and scan_en and the resets are bounded to 10,000 ps.

Resets
------

rst_core_n, rst_req_n, rst_ring_n and rst_lnk_n[3:0] are active low and may
change at any time. Each pin feeds only the reset synchronizer of its domain,
three flops on that domain's clock, because the flops have no asynchronous
reset. A low pulse surely acts when it covers a rising edge of its domain's
clock with setup and hold met there. A pulse that covers none may be ignored.
What each reset clears and what is seen at the ports is specified in
Pleione-NPB interface, section "Resets".

The table gives when the ports follow. Edges are those of the domain's clock,
counted from the first one that samples the pin's new level (edge 1). For a
port enable they are clk_core edges, counted from the one at which PORT_CTRL[K]
takes the write (edge 0).

.. list-table:: reset timing at the ports
   :header-rows: 1
   :widths: 16 10 30 22 22

   * - reset
     - clock
     - after the fall
     - logic cleared
     - after the rise
   * - rst_req_n
     - clk_req
     - cmd_ready falls at edge 3
     - command link at edge 4
     - cmd_ready rises at edge 4
   * - rst_ring_n
     - clk_ring
     - ring_in_ready falls at edge 3
     - ring transport at edge 4, where ring_out_valid falls
     - ring_in_ready rises at edge 6
   * - rst_lnk_n[K]
     - clk_lnk
     - lcK_active and lcK_req_valid fall at edge 4 (the seventh or eighth
       clk_core edge)
     - port K's link logic at edge 5
     - lcK_active rises at edge 7
   * - PORT_CTRL[K].enable
     - clk_core
     - when cleared, lcK_active and lcK_req_valid fall at edge 4 or 5
     - port K's link logic two edges later
     - when set, lcK_active rises at edge 10 or 11
   * - rst_core_n
     - clk_core
     - the core reset sequencer raises lnk_hold at edge 4. cmd_ready falls
       at the next clk_req edge (5 to 8), every lcK_active and lcK_req_valid
       at the second clk_lnk edge after edge 4 (7 or 8)
     - command link and link logic one clk_req or clk_lnk edge after their
       outputs fall, core logic at edge 13, where ret_valid falls
     - cmd_ready rises at a clk_req edge between edges 32 and 35. Every port
       stays disabled until the ring enables it.

A transfer taken up to the edge at which its ready falls may be lost to the
reset, as a command taken at edge 3 of rst_req_n is.

A power-up that matches the testbench runs as follows:

#. Start clk_core and clk_ring, with every reset low, test_mode and scan_en
   low.
#. Give one div_sync pulse.
#. Release the resets. Once rst_core_n is high, the core reset sequencer
   frees the core logic first, and the command link logic and the
   partitions' link logic 8 clk_core cycles later. cmd_ready then rises.
#. Program the ports over the ring (PORT_CTRL, BAR, IDS). Every port is
   disabled after rst_core_n, and lcK_active rises only for a port that is
   enabled and out of link reset. The link controller then returns the
   port's NPH allowance as credits.

After scan shift the same sequence applies from the div_sync pulse on.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V nominal (0.63 V at SS, 0.77 V
at FF). Its grid has rails on M1 and M2 and straps on M5 (0.12 um at a 5.4 um
pitch), M6, M7 and a mesh on M8 and M9 (1.6 um straps at a 21.6 um pitch),
whose M9 straps are the supply pins. The partitions' M5 strap pins and the
SRAMs' M4 supply bars join the top's straps through macro grids.

Static IR drop may be 2% of the supply on each rail, shared between the levels
because their drops add:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V
     - measured (sign-off ir)
   * - npb_top, from its supply pins to partition and SRAM supply pins
     - 1.5%
     - 10.5 mV
     - VDD 1.24%, VSS 1.45% (run R31, sign-off run so_r31)
   * - npb_port, from its supply pins to its cells
     - 0.5%
     - 3.5 mV
     - 0.27% (run R25, sign-off run so_p25)

The two shares use the whole 2% between the block's M9 pins and its cells, so
any drop in the chip's grid above those pins comes on top and must be
budgeted by the chip. The SRAMs are taken at 5 mW per 256x256 and 2 mW per
256x64. Sign-off power at the typical corner is 145.7 mW for the whole block
on the testbench's workload run (run R31, sign-off run so_r31). Each of the
four partitions counts in it at the 10.71 mW of its own sign-off run. Glitch
power is left out, because the activity comes from a simulation without cell
delays.

Keep-outs and routing layers
----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - clock layers
     - supply
     - keep-outs
   * - npb_top
     - M2 to M7
     - M4 to M7
     - M1, M2, M5 to M9
     - rows end 1 um from every SRAM and partition
   * - npb_port
     - M2 to M5
     - M4 and M5
     - M1, M2, M5
     - no cells in the 8 x 6 um north-west corner of the core

The LEF abstract blocks every routing layer up to the level's top signal
layer over the whole outline, so the chip sees M1 to M7 blocked over
``npb_top``. M8 and M9 carry the block's own supply mesh. Inside the block,
the SRAMs block M1 to M4 and the partitions M1 to M5, so the top's wires cross
the SRAM band on M5 to M7 and the partitions on M6 and M7.

Scan
----

There are 12 chains. Chains 0 to 3 run through the top's own flops, and chains
4 + 2K and 5 + 2K through partition K. Each chain ends on a buffer before its
scan_out pin, and a lockup latch (DLLx1_ASAP7_75t_L) is placed where a chain
passes from one clock branch to another. Every flop is a scan flop. A shift
simulation through all 12 chains of the release's netlists (run R32,
so_r32), 37,809 scan cells in all, found none of its 75,618 probes wrong,
and the phase outputs were aligned after div_sync.

Shift mode is test_mode = 1 and scan_en = 1 with clk_core at 10 ns from the
clk_core pin. scan_en is the test enable of every clock gate, so the dividers
pass every clk_core pulse and all chains shift on clk_core, and test_mode
puts clk_core on the ring registers' clock mux. A div_sync pulse must follow
shift before functional use.

SRAM models
-----------

The twelve SRAMs are fakeram macros of the kit: eight fakeram7_256x256 for
the completion buffers and four fakeram_256x64 for the tag tables. Their
Liberty views exist only at the typical corner (0.7 V, 25 C), so the same
view is used at SS and FF, with its delays derated by 10% each way instead
of 5%. Their hold requirement is 50 ps at every corner. The kit has no layout
for them, so their cells in the GDS are empty and carry only the LEF outline
and pins.

Every figure that rests on these models is an estimate: setup and hold on
paths into and out of the SRAMs (the return path's SRAM clock-to-output among
them), the hold cells on the SRAM inputs, and the SRAMs' share of power and IR
drop.

Views
-----

``make views`` writes the hand-off set of each level from its routed database
into ``build/LEVEL/views`` (``VIEWS_DIR`` moves it elsewhere). It runs
``port-views`` and ``top-views`` first and stops if any view is older than
the level's final database.

.. list-table::
   :header-rows: 1
   :widths: 28 20 14 38

   * - file
     - corner
     - mode
     - contents
   * - LEVEL.gds
     -
     -
     - the routed layout. The top's holds the partitions' routed layout and
       empty SRAM cells.
   * - LEVEL.lef
     -
     -
     - abstract with pins and supply pins, every layer up to the top signal
       layer blocked
   * - LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib
     - SS, TT, FF, one session each
     - func
     - timing model of the routed level with propagated clocks. The divided
       clock is left out (clk_lnk in the partition, clk_req at the top), so
       clk_core reaches its registers through the divider gate and the arcs
       refer to clk_core only. Outputs tied inside the level are marked
       constant.
   * - LEVEL.v
     -
     -
     - netlist without fill, taps and other physical-only cells. The top's
       refers to npb_port, whose netlist is the partition's own.
   * - LEVEL.physical.v
     -
     -
     - netlist with every cell
   * - LEVEL.spef
     - all three
     -
     - parasitics of the routed level. The kit has one extraction rule set,
       so one file serves every corner. The top's file holds its own wires
       only.
   * - LEVEL.func.sdc, LEVEL.shift.sdc
     -
     - func, shift
     - the constraints by mode as sign-off reads them. The top's func file
       holds test_mode at 0. Both func files hold scan_en at 0 unless the
       environment variable FLOW_SCAN_EN_FREE is set, which only the flow's
       own sessions do, so that repair sees the shift paths. They source the
       sign-off tool's helper (``/opt/signoff/sdc.tcl``) for
       ``at_mean_arrival``.
   * - SHA256SUMS
     -
     -
     - checksums of the files above

Crossings between clk_core and the divided clocks
-------------------------------------------------

Every credit, slot release and completion beat crosses between clk_core and a
divided clock within one clk_core period, so these crossings carry the
block's main timing risk. The timer applies 5% OCV to both clock paths and
gives back the pessimism only on the part they share. In the partition that
part ends at the root buffer beside the clk_core pin, whose output feeds both
the divide-by-2 gate and the clk_core tree. At the top it ends where the
npb_clk_div4 gate's branch leaves the clk_core trunk. Every picosecond of
divided tree after that point costs pessimism that no credit returns, which
is why the divided trees are capped. For example, a partition crossing whose
two clock paths run 220 ps and 200 ps beyond the root buffer keeps
0.05 x 420 = 21 ps of pessimism, while only a few picoseconds on the shared
root buffer come back.

The hand-off report gives, for the worst setup and hold path of each clock
pair, the launch and capture clock paths pin by pin, the pin where they part,
the delay of the common path, 5% of that path taken both ways, the late less
early arrival at the parting pin, and the credit that the timer applied
(clock reconvergence pessimism). The last two agree unless the two paths
carry opposite edges at the parting pin, as a lockup latch that launches on
the falling edge does in shift, and the report says on each path whether they
agree. It also names the level, mode, corner, database and
parasitics that it read, and says where a pair has no path. Each mode and
corner is a session of its own::

   make check-handoff LEVEL=npb_port HANDOFF_MODE=func HANDOFF_CORNER=fast

The partition's crossings part at ``clk_core_root_buf/Y`` with 3.7 ps
credited at SS (hand-off report on run R25). The top's crossings between
clk_core and clk_req part at ``clk_trunk_entry_2_buf/Y``, where the divider's
branch leaves the trunk, with 16.3 ps credited at SS (hand-off report on run
R31). Crossings with clk_ring are bounded by a maximum delay that ignores
clock latency and take no credit.

.. csv-table:: worst crossing paths of the partition (hand-off report on run R25)
   :header: level, launch to capture, check, corner, slack ps, parts at, common path ps, 5% OCV ps, credited ps
   :widths: 9, 18, 7, 7, 9, 20, 10, 10, 10

   npb_port, clk_core to clk_lnk, setup, slow, 730.5, ``clk_core_root_buf/Y``, 25.9, 2.4, 3.7
   npb_port, clk_core to clk_lnk, hold, slow, 84.3, ``clk_core_root_buf/Y``, 25.9, 2.4, 3.7
   npb_port, clk_core to clk_lnk, setup, fast, 887.9, ``clk_core_root_buf/Y``, 15.7, 1.5, 2.0
   npb_port, clk_core to clk_lnk, hold, fast, 40.5, ``clk_core_root_buf/Y``, 15.7, 1.5, 2.0
   npb_port, clk_lnk to clk_core, setup, slow, 574.7, ``clk_core_root_buf/Y``, 25.9, 2.4, 3.7
   npb_port, clk_lnk to clk_core, hold, slow, 36.7, ``clk_core_root_buf/Y``, 25.9, 2.4, 3.7
   npb_port, clk_lnk to clk_core, setup, fast, 798.6, ``clk_core_root_buf/Y``, 15.7, 1.5, 2.0
   npb_port, clk_lnk to clk_core, hold, fast, 14.7, ``clk_core_root_buf/Y``, 15.7, 1.5, 2.0

The partition's crossings all part at its root buffer, one stage after the
pin, so the credit is a few ps and the 5% OCV on a 26 ps common path costs no
more.

.. csv-table:: worst crossing paths of the top (hand-off report on run R31)
   :header: level, launch to capture, check, corner, slack ps, parts at, common path ps, 5% OCV ps, credited ps
   :widths: 9, 18, 7, 7, 9, 20, 10, 10, 10

   npb_top, clk_core to clk_req, setup, slow, 184.0, ``clk_trunk_entry_2_buf/Y``, 127.0, 11.9, 16.3
   npb_top, clk_core to clk_req, hold, slow, 215.7, ``clk_trunk_entry_2_buf/Y``, 127.0, 11.9, 16.3
   npb_top, clk_core to clk_req, setup, fast, 623.4, ``clk_trunk_entry_2_buf/Y``, 95.9, 9.0, 11.9
   npb_top, clk_core to clk_req, hold, fast, 82.5, ``clk_trunk_entry_2_buf/Y``, 95.9, 9.0, 11.9
   npb_top, clk_req to clk_core, setup, slow, -78.0, ``clk_trunk_entry_2_buf/Y``, 127.0, 11.9, 16.3
   npb_top, clk_req to clk_core, hold, slow, 152.2, ``clk_trunk_entry_2_buf/Y``, 127.0, 11.9, 16.3
   npb_top, clk_req to clk_core, setup, fast, 429.1, ``clk_trunk_entry_2_buf/Y``, 95.9, 9.0, 11.9
   npb_top, clk_req to clk_core, hold, fast, 42.6, ``clk_trunk_entry_2_buf/Y``, 95.9, 9.0, 11.9

The top's crossings part three buffers after the clk_core pin, so the credit
covers the first 127.0 ps of each clock path at SS and nothing beyond. The
clk_req to clk_core setup check misses by 78.0 ps at SS, from
``u_cmd_ingress.u_req_reset.stage3`` to ``u_steer.g_port[1].select_slot``.
Its launch clock comes through the divider branch and reaches the clk_req
register at 656.9 ps, while the capturing clk_core register sees its edge at
461.8 ps. This path is one of the setup misses under `Open items`_. On the
ring side, the bound from clk_ring to clk_core misses by 274.6 ps at SS
(``u_ring_node.ring_out_data[37]`` to ``u_ring_node.response[0]``) and passes
at FF with 226.9 ps of slack.

Open items
----------

The sign-off pending list (``signoff/pending``) holds the misses of the top
rebuilt on the changed RTL, from sign-off run so_r48 on run R48 (no ECO), with
the partition of run R47 (so_p47d, SIGNOFF PASS). Until they are closed the
block is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - figure (so_r48)
   * - npb_top slack
     - Setup -49.6 ps at SS in func on 15 endpoints, from port 0's odd bank
       (clocked at 492.6 ps) into u_return.ret_data (429.0 ps). Hold -31.4
       ps at SS and -6.5 ps at TT in func, scan_in[1] into the clk_req flop
       u_cmd_ingress.in_data[69]/SI; in shift -25.8 ps at SS on 60
       endpoints, -11.4 ps at TT and -6.1 ps at FF, the same path and
       cmd_data into u_cmd_ingress.in_data. Hold at FF in func is met.
   * - npb_top electrical
     - Slew over 0.32 ns on 53 pins at SS, 10 at TT and 27 at FF in both
       modes, worst 0.531 ns at a read merge gate's input.
   * - npb_top clocks
     - Clock-pin slew 126.7 ps at TT against 60 ps on 11 pins of one
       clk_req leaf net (u_cmd_ingress registers and scan_lockup_3_6).
   * - clock window (own flat check)
     - The clk_core window is wider than 100 ps (figures under `Clocks`_);
       clk_req to clk_core -137.4 ps at a scan lockup latch.
   * - flat timing (own check)
     - Func at SS: setup -69.1 ps (u_port2/u_credit.hr_link_up into
       u_steer.g_port[2].select_tag), hold -1.7 ps. Shift: hold -19.8 ps at
       SS and -3.0 ps at FF. Func at FF passes.

Routing, DRC, LVS, static IR drop (VDD 0.92%, VSS 0.91%), crossings,
equivalence, power (149.6 mW), mutants and the gate-level testbench pass on
so_r48. The rest of this section gives release 1.0's misses, from sign-off
run so_r31 on run R31 (the release's views), which was routed with the return
engine's control fenced and a fanout limit at placement repair, and had no
ECO.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - figure
   * - npb_top slack
     - Setup -0.957 ns at SS in func on 1,158 of 24,511 endpoints (-0.486 ns
       at TT, -0.285 ns at FF), against -0.882 ns on 2,007 endpoints in R30.
       The worst path runs from u_return.pipe2_select[1] to
       u_return.ret_data[424] through the merge selects' fanout tree, whose
       BUFx2 leaves carry 19 and 24 loads and whose first-level AO22x1 drives
       41 fF of wire. Hold -0.092 ns at FF in func on 414 endpoints, worst
       from u_port1/tt_wr_tag[0] to u_slot1.g_odd.tt_wr_tag_q[0], where
       partition outputs reach slot store registers on late leaves of the
       SRAM band. Hold -0.220 ns at SS in shift on ring_in_data into the ring
       registers (271 endpoints).
   * - npb_top electrical
     - Slew up to 1.103 ns at SS against 0.32 ns on 1,214 pins (worst
       fanout16747/A, on the merge selects' tree). Capacitance up to 71.6 fF
       against 46.08 fF on 8 pins, the slot store's SDFHx1 outputs (worst
       u_slot1.even_write_data[47]/QN). No ECO ran on R31.
   * - npb_top clocks
     - Port registers up to 56.3 ps from the mean clock arrival at SS
       against 55.55 ps, on 2 of 556 (u_return.ret_data[130] at 451.8 ps,
       mean 508.1 ps). Clock-pin slew 251.5 ps at TT against 60 ps on 14 of
       9,329 pins (worst u_cmd_ingress.read_ptr[1]). The flow's extracted
       reading of R31 puts clk_core between 444.3 and 596.8 ps at SS, a skew
       of 152.5 ps (509.5 to 762.7 ps on R30), against one 100 ps window
       ending at 590 ps.

The project's own flat timing check reads so_r31's netlist of the top with
the partition's netlist from sign-off run so_p26. Its setup slack in func
is the same as sign-off's.

.. list-table:: flat timing check on so_r31's netlist
   :header-rows: 1

   * - mode
     - corner
     - setup ps
     - hold ps
   * - func
     - slow
     - -956.7
     - -39.0
   * - func
     - fast
     - -284.5
     - -77.2
   * - shift
     - slow
     - 4,812.5
     - -221.0
   * - shift
     - fast
     - 4,881.9
     - -139.6
