R33: a copy of the merge select for every 32 lanes
===================================================

R31's setup miss at sign-off (-956.7 ps, so_r31) and at global route
(-797.9 ps) started at ``u_return.pipe2_select``. Each of those four registers
drives the AND-OR merge of 512 bit lanes, which sit at the read pins of two
ports' completion buffer SRAMs, so one register fed a tree across half the
band. R32, the release run, rebuilt R31 from a clean checkout and reached the
same global route (1,539,773 um of wire, setup -810.5 ps in the stage
report), so it serves as the "before" here.

Cause
-----

At the end of global placement the select's tree was an INVx4 after the
register and then 18 buffers from BUFx2 to BUFx24, built by the placer's
timing-driven repair, with 25 to 147 loads each. The fanout limit of 24 then
split those nets into BUFx2 chains. The tree alone took 600 to 700 ps on
global-route wires, and the lanes' AO22 cells waited on it.

Fix
---

``select_clone.tcl`` runs after global placement, before the scan chains
are stitched. For each select register it takes out the tree of buffers and
inverters behind QN, halves the lanes by location across the longer side of
their box until each group has at most 32 (``SELECT_CLONE_LOADS``), and gives
each group its own copy of the register (and an INVx4 where the lanes took
the inverse of QN) at the group's centre. The copies are scan cells like the
original and join the chains by location. Sign-off's equivalence check takes
cloned registers as such.

::

   [INFO FLW-0982] Merge selects: 4 registers, 47 tree cells removed, 60 copies of at most 32 lanes each

Result at global route
----------------------

Both runs routed globally with 3 threads (R33) and 12 (R32). Figures are the
stage report on the route's own parasitics (flow constraints, scan_en free),
and a one-corner reading at SS of the same route's SPEF with the functional
constraints (scan_en held at 0)::

   item                               R32 (= R31)         R33
   wire                               1,539,773 um        1,554,544 um
   stage report, setup at slow        -810.5 ps, 7,955    -388.4 ps, 3,838
   stage report, slew / cap misses    953 / 5             1,027 / 4
   func SS setup, failing endpoints   804                 268
   func SS setup, worst               -797.9 ps           -383.1 ps
   func FF hold, failing endpoints    120, worst -58.4    234, worst -42.4

Setup classes at SS in func, R33 (count, worst ps)::

      60   -383.1  u_slot0.u_cbuf_odd.u_mem/rd_out[] -> u_return.ret_data[]
      16   -322.4  u_ring_node.ring_out_data[] -> u_ring_node.response[]
      81   -288.4  u_slot0.u_cbuf_odd.u_mem/rd_out[] -> u_return.g_skid[].stored[]
       1   -194.5  u_slot1.cycle_b -> u_slot1.tag_addr[]
       3    -92.0  u_return.pipe2_select[] -> u_return.ret_data[]

The select class fell from 681 endpoints at -797.9 ps to 3 at -92.0 ps. What
is left is a sizing miss on long wires that placement estimates did not see:
the tree stage read -37.4 ps on the same design and global route -388.4 ps.
The worst path leaves the SRAM at 785 ps, and its lane's AO22x1 drives
38.7 fF at a slew of 632 ps (477.5 ps), then a BUFx2 and an AO221x1 take
another 530 ps. The ring paths, bounded at 1,111 ps, run through the fanout
limit's BUFx2 chains (21 to 24 loads, 70 to 100 ps each). The repair at
global route, skipped since R22, is what sizes such cells on real wires.

Next
----

R34 repairs setup at global route on the route's parasitics, with scan_en
held at 0 in that session only, so that the BUFx2 scan enable tree (thousands
of endpoints in the flow's constraints, none in sign-off's) takes no share
of it.

Not checked
-----------

R33 was not routed in detail or signed off. Hold at FF on R33 reads more
endpoints than R32's (234 against 120) but a smaller worst miss, all on
partition outputs into slot store registers, which the hold repair at the
tree stage does not see on placement estimates.
