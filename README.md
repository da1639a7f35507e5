# Pleione-NPB

Pleione-NPB is the non-posted read balancer of a four-link PCIe Gen5 root
complex. It takes read commands of up to 4 KB, sends each one to the root port
with the most headroom in NP header credits, tags and completion buffer slots,
issues it there as memory read requests, and returns the data on one 512-bit
stream in command order per stream. It is built in ASAP7 as four copies of a
hardened port partition (`npb_port`) under a top (`npb_top`) with 12 SRAMs,
clocked at 900 MHz with 2:1 and 4:1 divided clocks and an asynchronous ring
clock.

![npb_top routed, cells coloured by unit](runs/images/npb_top_r44_final.png)

`npb_top` after routing (run R44, commit 2163768, the best routed top so
far): the four partitions along the south edge, the twelve SRAMs above them
(grey), each port's slot store in the SRAM channels, and the return engine
(orange) with steering (gold) just north of the band.

**Status: not signed off.** Release 1.0 (below) is the first `make signoff`
from a clean checkout: run R32 at commit c42a93c. It ends SIGNOFF PASS at
the partition and SIGNOFF OPEN at the top, whose every miss is listed in `signoff/pending`. R32 rebuilt both levels from
synthesis and reproduced the kept runs exactly: the partition's sign-off
figures equal so_p25's (run R25) and the top's equal so_r31's (run R31), so
the tables below name R32 for both. The top passes routing, DRC, LVS, IR
drop, power, crossings, equivalence and the gate-level bench, and misses
setup by 0.957 ns, hold by 0.092 ns at FF and 0.220 ns in shift, slew and
capacitance, two port registers' skew and clock-pin slew. Work after the
release took most of the setup and functional hold misses away: R44
(so_r44, commit 2163768) reads setup -42.1 ps at SS on 28 endpoints, slew
over the limit on 38 pins (306 in R42) and hold -24.0 ps at FF on 482
endpoints, most of them small misses on partitions 0 and 1's link inputs,
and passes routing, DRC, LVS, crossings, power, equivalence, mutants and
the gate-level bench. Static IR drop still fails on VDD (1.78% against 1.5%)
at one H-tree point, and clock-pin slew on clk_req's tree (104 ps at TT), as
"What is open" says. Its record check fails too, since `runs/signoff.csv`
holds the release's figures until the next release records new ones.

## RTL freeze

The RTL is frozen at commit 90931dc. A later RTL change names its reason (a
report, a review finding or a failing test) in its commit message. Coverage is
checked in CI from this commit on. No RTL file has changed since.

## Targets and measured results

Figures come from the runs named, at the commit given. so_r32 is `signoff
run` on both levels in the release run R32 (commit c42a93c); earlier runs are
named where a figure comes from them. Sign-off figures are from `signoff run`
on the named run's database; placement figures are at the
slow corner with ideal clocks and estimated wires.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| return rate, four links at full rate | at least 95 beats per 100 clk_core cycles | 97.5 | sign-off bench, so_r32, c42a93c | met on RTL |
| single-stream rate | stated as 50 beats per 100 cycles | 50.4 | sign-off bench, so_r32, c42a93c | met on RTL |
| returned credit counts in a decision | within 8 clk_core cycles | 6 measured, 7 worst case in the model | sign-off bench so_r32; make model, 7c15a15 | met on RTL |
| steering choice and reservation | two clk_core cycles | asserted in the RTL on every run | bench, so_r32 | met on RTL |
| setup at SS, 5% OCV | no negative slack | partition +13.0 ps (sign-off so_r32, as so_p25 on R25); top -957 ps, 1,158 endpoints, all but a few through the return engine's merge selects (sign-off so_r32, as so_r31 on R31; R30 -882 ps on 2,007 in so_r30); best since, R38: top -112.9 ps on 61 endpoints, port 0's SRAM reads (sign-off slack check only, so_r38); R39: -175.6 ps on 40, the same class (so_r39); R42: -106.4 ps on 23, the same class, TT -24.5 ps on 1, FF met (so_r42); R44: -42.1 ps on 28, the same class, TT and FF met (so_r44) | so_r32 at c42a93c (release run R32); so_r30 at 11eb349; so_r38 at 4a48de6; so_r39 at 89623b3; so_r42 at 033b2d1; so_r44 at 2163768 | met in the partition; missed at the top |
| hold at SS and FF | no negative slack | partition +6.1 ps (sign-off so_r32); top -92 ps at FF in func (414 endpoints) and -220 ps at SS in shift on the ring inputs (sign-off so_r32; R30 -170 ps on 1,800); R38: -79.5 ps at FF in func (442) and -108.4 ps at SS in shift (76) (so_r38); R35: -13.2 ps at FF in func (so_r35); R39: -62.5 ps at FF on 236 and -33.0 ps at SS on 109, in func and in shift alike, partition 2's outputs into its slot store (so_r39); R42: -25.9 ps at FF on 11 and -7.8 ps at SS on 2, scan hops and a lockup latch, func and shift alike (so_r42); R44: -24.0 ps at FF on 482, 425 of them partitions 0 and 1's link inputs at about -8.6 ps, and -13.8 ps at SS on 2 (so_r44) | so_r32, so_r30, so_r38 at 4a48de6, so_r35 from d98338d, so_r39 at 89623b3, so_r42 at 033b2d1, so_r44 at 2163768 | met in the partition; missed at the top |
| clk_core insertion delay | at most 590 ps in one 100 ps window | partition registers 199.9-242.7 ps behind its pin, mean 206 ps (own check and sign-off, R25); top registers 474.1-641.5 ps and SRAM clock pins 521.3-577.0 ps routed (own clock check at SS on R31's extraction; the flow's two-corner reading gives 444.3-596.8, and 509.5-762.7 in R30, 845-1,397 in R14); R39 routed 495.4-672.7 ps, SRAM clock pins 562.0-590.7 ps (own clock check on so_r39's SS extraction); R42 routed 465.8-580.3 ps, SRAM clock pins 509.1-599.9 ps (own clock check on so_r42's SS extraction); R44 routed 474.3-583.1 ps, SRAM clock pins 530.8-577.2 ps, all within 590 ps, window 108.8 ps (own clock check on so_r44's SS extraction) | R25, R31, R30, R14, R39 at 89623b3, R42 at 033b2d1, R44 at 2163768 | met in the partition; missed at the routed top |
| divided clocks | at most 710 ps | clk_lnk 222.4-246.7 ps (own check, R25); clk_req 581.6-657.2 ps routed (own clock check at SS, R31); R44 560.7-658.7 ps (own clock check on so_r44's SS extraction) | R25, R31, R44 at 2163768 | met |
| skew per domain and at crossings | at most 100 ps | partition clk_core 42.8 ps, crossings 44.8 ps (own check, R25); top clk_core 167.5 ps routed and clk_core to clk_req up to 131.7 ps at crossings (own clock check, R31; 253.2 ps in R30 and 552.4 in R14 on the flow's reading); port registers up to 56.3 ps from the mean on 2 of 556 (sign-off so_r32, limit 55.6); R38: 63.9 ps on 16 of 556, and clk_core registers up to 766.2 ps routed (flow's final report); R39: port registers within tolerance (so_r39), clk_core skew 177.4 ps and crossings up to 157.4 ps (own clock check); R42: port registers within tolerance, clock-pin slew 100.7 ps at TT on 14 pins (so_r42), clk_core skew 134.1 ps, crossings 74.7 and 86.7 ps (own clock check on so_r42's extraction); R44: port registers within tolerance, clock-pin slew 104.0 ps at TT on 14 pins (so_r44), clk_core skew 108.8 ps, crossings 113.8 and 133.2 ps (own clock check on so_r44's extraction) | R25, R31, so_r32, R14, so_r38 at 4a48de6, so_r39 at 89623b3, R42 at 033b2d1, R44 at 2163768 | met in the partition; missed at the routed top |
| SLVT share | at most 25% of cells | partition 16.6% (own check, R25); top 7.2% at its tree stage (own check, R22) | R25, R22 | met |
| utilization | 58% partition, 52% top | 54.9%, 50.0% at placement (5% kept for the tree and repair) | R18, R22 | met at placement |
| channels | at most 12 um | checked by `make port-plan-check` and `top-plan-check` | R02, CI | met at placement |
| power | (reported) | partition 10.71 mW (sign-off power, typical corner, so_r32); top 145.7 mW with its four partitions at 10.71 mW each (so_r32; 146.3 in so_r30); R39 149.83 mW (so_r39f), R42 151.61 mW (so_r42), R44 151.20 mW (so_r44) | so_r32, so_r39f at 89623b3, so_r42 at 033b2d1, so_r44 at 2163768 | reported |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | partition 0.27% (sign-off ir, so_r32); top VDD 1.24%, VSS 1.45% (sign-off ir, so_r32; R30 VDD 1.682%); R37b: VDD 2.0224% (so_r37b at 374cdfa); R39, on the grid of f88cfb5: VDD 1.5253% at the clock buffers of the H-tree point over partition 1 (so_r39); R42: VDD 1.8283% and VSS 1.998% at the branch buffers crowded at two H-tree points (so_r42); R44: VDD 1.775% at one H-tree point's end and hub buffers, 4.4 um from their channel's VDD strap, VSS within the limit (so_r44) | so_r32, so_r37b, so_r39 at 89623b3, so_r42 at 033b2d1, so_r44 at 2163768 | met in the release; missed since R37b |
| routing and layout | no markers, DRC and LVS clean | partition: 0 router markers, sign-off routing, drc, lvs pass (so_r32); top: 0 router markers after 4 iterations, sign-off routing, drc and lvs pass (so_r32); R39, R42 and R44 the same (so_r39f, so_r42, so_r44) | so_r32, so_r39f at 89623b3, so_r42 at 033b2d1, so_r44 at 2163768 | met |
| cells | about 22,000 a partition, 15,000 at the top | 29,565 and 29,461 at synthesis; 34,746 in the routed partition (R25) | R01, R25 | over the estimates, explained in R01 |
| mutants | 85% of 30, 70% of 20 in control logic | partition 28 of 30, 20 of 20 (so_r32); top 29 of 30, 19 of 20; the four survivors proved equivalent (R19, proofs rerun at 2704b6a); so_r39f, so_r42 and so_r44 pass with the same top survivors, 15 and 107 | R16, R19, so_r32, so_r39f, so_r42, so_r44 | met |
| coverage | 90% of lines and branches | passed (3 of 3 items) | so_r32, CI | met |
| gate-level simulation | every bench run on both netlists, random starts | partition 24 of 24 (so_r32); top 24 of 24 (so_r32, so_r39f, so_r42, so_r44) | so_r32, so_r39f, so_r42, so_r44 | met |

## Release 1.0

Release 1.0 was made on 2026-12-24 from commit c42a93c by one `make signoff`
in a clean checkout with an empty `build/` (run R32, sign-off runs so_r32 for
both levels). It holds the RTL, testbench, constraints, flow, sign-off
configuration and documents of that commit, and the results that they
rebuild: both levels to GDS, the sign-off runs, the hand-off report and the
project's own checks, and the hand-off views, which `make views` then wrote
from the same build. No result is committed.

| level | verdict | open items |
|---|---|---|
| npb_port | SIGNOFF PASS, 27 checks passed | none |
| npb_top | SIGNOFF OPEN, 26 checks passed | slack, electrical and clocks, each listed in `signoff/pending` |

The release is not signed off, because the top misses setup, hold, slew,
capacitance, port skew and clock-pin slew (the table above). The release
run's figures equal those of the kept runs R25 and R31 to the last digit, so
the run records of R25 and R31 describe its layout.

## What is open

- The top's setup. The release (so_r32) misses by 0.957 ns at SS on 1,158
  endpoints, nearly all from the four merge select registers
  `u_return.pipe2_select`, each of which drove 512 bit lanes through one
  buffer tree across the band. Since the release, each select gets a copy for
  every 32 lanes, placed among them (`select_clone.tcl`, R33), and setup and
  hold are repaired on global-route wires with scan_en held at 0 in that
  session (`grt_repair.tcl`, R34 and R35). Routed and signed off, R35 misses
  setup by 124.1 ps on 176 endpoints (so_r35), on SRAM read data of port 0's
  slot store into the output register, 110 ps worse than its global route
  read. Extraction reads 8 to 9% more capacitance than that estimate, so the
  repair at global route now works on raised layer capacitance (R36). R34
  and R35 were run by hand, not by `make` (their records). The SRAM model
  drives its pins with no resistance, so repair left port 0's 512 read nets
  unbuffered over about 120 um of port 1's SRAMs. Since R37 the tree stage
  puts a repeater in the band channel on every SRAM read net whose load is
  more than 100 um away (`sram_read_repeaters.tcl`, 740 nets), and moves a
  lockup latch that the scan reorder left far from its successor next to it
  (`lockup_follow.tcl`; `scan_lockup_1_2`, a half-cycle hop of -72.2 ps in
  so_r35). R37's global route read setup -435.4 ps before its repair and
  -91.3 ps after it, and the stage then stopped without a database on a
  fault of the incremental route (GRT-0228). R37b reran it with the
  repair's buffer removal off and got through, but its rerouted wires read
  setup -228.2 ps on 38 endpoints: port 3's configuration counters into the
  ring node across the whole die, and port 0's odd bank (-148.2 ps), whose
  first merge stands east of port 1's odd bank; port 0's even bank no
  longer misses (R37's record). Placing that merge between ports 0 and 1,
  and a register stage or a proved multicycle on the counters' way to the
  ring node, are the next fixes. Sign-off of R37b (so_r37b, commit 374cdfa)
  reads setup -203.4 ps at SS on 63 endpoints, led by those counters, slew
  over the limit on 171 pins (1,213 in so_r35) and capacitance within it,
  and fails static IR drop at VDD 2.0224% against the top's 1.5% (so_r32
  1.24%), at the band's north edge under the return engine's fence; so_r35
  stayed the best routed setup until R38 (R37's record). That point is the middle of
  the first row's VDD rail over port 2's even bank, which the SRAM grid's
  halo had left without vias to the M5 straps over each SRAM's width; the
  grid now gives it a via every 5.4 um (f88cfb5, after R38's floorplan, so
  not yet signed off). R38 (both levels from synthesis at 4a48de6, routed
  with no marker) was the best routed setup until R42: sign-off's slack check
  (so_r38, run in part) reads -112.9 ps at SS on 61 endpoints, port 0's SRAM
  reads into the output register, and port 3's counters pass. Its hold
  misses by 79.5 ps at FF in func and 122.9 ps in shift, and slew is over
  the limit on 237 pins (R38's record). R42 (033b2d1) now reads -106.4 ps
  at SS on 23 endpoints of the same class (so_r42, the record of R41 to
  R43). Its worst path ran through a 2-pin net that the slew repair at
  global route had split and its incremental route had taken 446 um around
  the band for 135 um between its pins (0.996 ns of slew). Since R44 that
  repair runs once more after the setup rounds' reroutes, and with scan_en
  free, so that it also sees the scan enable's tree: the stage then ends at
  -32.5 ps (R42 -256.9), and R44 reads -42.1 ps at SS on 28 endpoints, slew
  over the limit on 38 pins (R42 306) and capacitance within it (so_r44 at
  2163768). The worst path is still port 0's odd bank into the output
  register: that SRAM is clocked 82 ps after the register, and its read data
  cross the band twice.
- The top's hold, slew and capacitance. Hold at FF in func is -13.2 ps on 42
  endpoints in so_r35 (release -92 ps on 414), partition 1's outputs into its
  slot store. Hold in scan shift is -287.4 ps at SS on the ring and command
  inputs in so_r35, since no functional repair sees it; `shift_hold.tcl` now
  repairs it after the tree stage with the shift constraints (-242.6 ps to
  +10.1 ps on the placement estimate, R36). Slew is over the limit on 1,213
  pins and capacitance on 5 (so_r35); the repair at global route now runs
  repair_design (955 slew violations, 1,495 buffers in R36a). R36 is the
  first run of these fixes through `make`, and what `make` now builds. Its
  first try stopped at the end of the global route on one gcell of
  overflow. The rerun reads shift hold -6.0 ps on one endpoint on its
  global-route wires, but setup -312.2 ps, since port 0's SRAM read nets
  came out of the repairs' incremental route twice as long as in R35. It was
  stopped in detailed routing, so R35 stays the best routed top (R36's
  record). The ECO stage on
  the routed database repairs in minutes, but its reroute costs about a full
  detailed route (R34e), so it is off by default (`ECO_LEVELS`). On R42's
  routed top (R42e) it took slew from 306 pins to 97 and hold at FF from 11
  endpoints to 1, but left setup on the detoured net, rerouted the whole top
  in 1 h 25 min and ended with 3 markers, one a short that sign-off's LVS
  check reads (so_r42e, run in part; R44's record). Since R37
  the repair at global route leaves hold alone (in R36 it inserted 6 buffers
  for 1,993 endpoints in 45 min), so functional hold rests on the tree
  stage's repair. R37b's global route then reads hold -100.7 ps even at SS
  on partition 1's outputs into its slot store, which R35's repair there
  had taken to -13.2 ps at FF. R38 brought that repair back: in 55 minutes
  it kept 4 buffers for 1,615 endpoints, and hold on the route's wires reads
  -83.5 ps at FF on 120. The cause lies in the tree: estimated at the tree
  stage, every clk_core sink arrives at 409.5 to 502.3 ps at SS, but on the
  global route's wires the band's slot store registers arrive up to
  751.6 ps (1,851 sinks beyond 600 ps), so they capture the partitions'
  outputs late. The band's branches have to be balanced on global-route
  wires before any repair there (R38's record).
- Shift hold in the flow. Until R37 the shift constraints held scan_en at
  its port, and OpenSTA on the platform's libraries then stops the clock at
  every clock gate, so `shift_hold.tcl` and the project's shift checks saw
  none of the registers behind a gate (8,381 of the top's 9,381 scan
  inputs). Sign-off, on its own library copy, was not affected. The
  constraints now hold scan_en at the scan flops' SE pins; on R37's tree
  stage the top then reads 481 shift hold misses at FF (worst -167.3 ps,
  placement estimate), which the next run's repair has to take (R37's
  record). On R38's tree stage it found 1,672 endpoints and took them from
  -234.2 ps to +1.3 ps with 3,320 buffers (FF, estimate). Routed, sign-off
  reads shift hold -108.4 ps at SS on 76 endpoints (so_r37b -245.3 ps on
  253), in the ring node, whose registers take clk_core through the test
  clock mux in shift, and -122.9 ps at FF on 503.
- Routing markers: R35 ends with 2 M2 spacing markers where a slot store read
  net runs along the east edge of port 3's tag SRAM; the release run had none.
- The top's clock window: registers at 474.1 to 641.5 ps at SS (R32 as R31,
  own clock check on extracted wires) against one 100 ps window ending at 590 ps,
  crossing registers of clk_core and clk_req up to 131.7 ps apart, two port registers
  0.8 ps over their tolerance of the mean, and clock-pin slew of 251.5 ps on
  14 pins. In so_r35 the port registers are within tolerance and clock-pin
  slew is 94.7 ps on 15 pins, the worst a lockup latch's clock pin
  (`scan_lockup_3_6`), which takes its branch's net ahead of any gate.
  Since R39 the sinks below the band go in patches of at most 40 um, each
  behind its own tap, since the gap's trees ran up over the band on the
  route's wires (R38's band branches up to 751.6 ps). Routed, R39's clk_core
  sinks read 464.0 to 622.4 ps at SS (R38 422.2 to 766.2), the ring node is
  out of both hold lists, the port registers are within tolerance, and
  clock-pin slew is 102.4 ps on 14 pins (so_r39). Since R40 each H-tree
  point's branches hang on one hub buffer, and the global-route stage
  balances every branch against the partitions' mean on the route's wires
  before its repairs: functional hold at FF there falls to -89.1 ps on 57
  endpoints (R39 -99.5 ps on 152), but the whole window sits 50 to 90 ps
  later than the tree stage estimates, since the H-tree is that much slower
  on the route's wires, so it ends near 668 ps against 590 (the record of
  R39 and R40). Routed, though, the H-tree is as fast as the tree stage
  estimates: R39's partition clock pins read 335.8 to 354.7 ps on sign-off's
  extraction. Its late sinks were a channel tree whose buffer drove 13 gates
  over 62 um (u_slot2.even_wdata up to 672.7 ps) and three gap branches
  whose BUFx8 branch buffers drove 64 to 74 um (622 to 635 ps). Since R42
  the channels go in patches with a tap each, as the gap does, and branch
  buffers are BUFx16f repeated every 37.5 um. Routed, R42's registers read
  465.8 to 580.3 ps and its SRAM clock pins 509.1 to 599.9 ps, and both
  crossings are within 100 ps (own clock check on so_r42's extraction): two
  misses are left, port 3's tag SRAM 9.9 ps past 590 ps and a window of
  134.1 ps. The crowded BUFx16f branch buffers at two H-tree points made the
  IR drop fail on both rails (so_r42), so since R44 each stands on its own
  branch, up to 9.4 um out, as a BUFx8. Routed, R44's registers read 474.3
  to 583.1 ps and its SRAM clock pins 530.8 to 577.2 ps, all within 590 ps,
  in a window of 108.8 ps; VSS passes and VDD fails at 1.78% on one point,
  the H-tree's end and hub buffers over partition 1, which stand 4.4 um from
  their channel's VDD strap. Since 9da9bef every trunk buffer stands across
  the nearest VDD strap; on R44's database with its clock buffers so moved,
  the flow's own IR report falls from 10.2 to 6.8 mV on VDD (R46 is the
  first run with it). clk_req's tree is the other miss: the tree builder
  moves the divider's gate, which R42 and R44 found 80 um from its
  registers, so clock-pin slew is 104.0 ps at TT on 14 pins and clk_req
  crosses clk_core up to 133.2 ps apart (so_r44). Since 1c76ac5 the gate is
  legalized among its registers and fixed before the tree builder runs (R45
  on). The record of R42e to R46 has the figures.
- The hold repairs and clk_req. With the slow and fast corners in one
  session, clk_req's latency up to its gate mixes the corners, so its
  crossings read hold misses that sign-off, one corner a session, does not
  see (R40: u_cmd_ingress.hold_command[24] at -135 ps in the flow, +176 ps
  at SS and +63 ps at FF in sign-off's timing setup on R39). The repairs
  stayed on such an endpoint for every pass in R38 to R40. Since R41 the
  repair at global route leaves clk_req's hold checks out and works through
  every other endpoint (1,377 in R42); sign-off times them in full. Since R44
  it leaves out only clk_req's crossings, since R42's worst hold at sign-off
  was a path within clk_req (into `scan_lockup_3_6`); the ECO stage uses
  the same proc (`hold_repair.tcl`). R44's hold misses at FF (482, most of
  them partitions 0 and 1's link inputs at about -8.6 ps) come after the
  repair, from the last reroutes and slew repair that it no longer sees;
  since ffd62b4 it runs after the last slew repair (R46 on). Leaving
  them out of the tree stage's repair too (R43) made that repair insert
  8,460 hold buffers on the placement estimate instead of 2,638 and cost
  setup 430 ps at global route, so it was not kept; that repair still ends
  on a clk_req crossing.
- The project's own checks in the release run (`make checks` on so_r32's
  netlists): four-state outputs pass on the RTL and both netlists, scan shift
  passes through every chain at both levels (12 chains and 75,618 probes at
  the top), SLVT is 16.6% of the partition's cells and 7.8% of the top's, the
  partition's clock check passes and the top's misses as above, and the
  hand-off report is written (the same tables as R25's and R31's). Flat
  timing fails as the top does (func slow setup -956.7 ps, hold -39.0 ps;
  func fast setup -284.5 ps, hold -77.2 ps; shift slow hold -221.0 ps; shift
  fast hold -139.6 ps). `make signoff` therefore ends in an error, as it must
  until both levels pass.
- Mutant survivors: the partition's 8 and 13 and the top's 15 (a buffer write
  on port 3) and 107 (a tag lookup on port 2 during core reset) are proved
  equivalent (R19), the top's and one of the partition's with div_sync held low
  after start. Whether a div_sync pulse during traffic can reach the states
  where those inductions failed is not checked, and sign-off still lists the
  four, since it takes no proof from outside.
- The RTL's own assertions would fire before reset has acted when the
  simulator starts from random values; the bench turns them off until the
  resets have held for 25 cycles, so they judge nothing in the first 25
  cycles of a run.

## Building and testing

| command | what it does |
|---|---|
| `make sim` | the twelve bench runs on the RTL with Verilator (`make sim TEST=random SEED=5` for one) |
| `make model` | the two Murphi protocol models with rumur, outside CI |
| `make port-place`, `make port-abstract` | the partition through placement, and its LEF and timing views |
| `make top-place` | the top through placement on the partition's views |
| `make port-final`, `make port-views` | the partition's clock tree, routing and GDS, and its views from the routed database |
| `make port-views-cts` | views of the partition's clock-tree stage, so that the top's tree can start while the partition routes (`make top-cts TOP_PARTITION_DEPS= FLOW_ARGS=PARTITION_DIR=...` on a copy of them) |
| `make top-final`, `make top-views` | the top's clock tree, routing and GDS on the routed partition's views, and its hand-off views |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then `make checks`; fails unless both runs end SIGNOFF PASS |
| `make port-eco`, `make top-eco` | the ECO stage on the routed database, for levels named in `ECO_LEVELS` (none by default; the top's settings are in `flow/npb_top/eco.mk`); it runs again when the route, the ECO scripts or those settings change, and a level taken out of `ECO_LEVELS` gets its plain routed database back |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty by corner, netlists, SPEF, SDC by mode) in `build/LEVEL/views` |
| `make handoff-report` | where launch and capture clock paths part and the pessimism credited, both levels, func and shift, slow and fast corners |
| `formal/run.sh` | the equivalence proofs of the mutants that no bench run can catch (sby), outside CI |
| `make checks` | the project's own checks: scan shift, unknown outputs, clock trees, SLVT share, flat timing, hand-off report |
| `make port-plan-check`, `make top-plan-check` | the placed design against the floorplan plan |
| `make ci` | the test command: everything CI runs (below) |

`make ci` runs `signoff run` with lock, design, bench, mutants and coverage on the top,
the four-state check of the RTL's outputs in Icarus,
lock and design on the partition, the partition through placement with its
views, its plan check, `signoff run --early` on the partition's globally
placed database and on the top's synthesized netlist, and ends on
`N passed, M failed`.

The project needs the `signoff` command, OpenROAD-flow-scripts (with OpenROAD
and Yosys), the ASAP7 platform with its fakeram macros, Verilator, Icarus
Verilog, KLayout, SymbiYosys and rumur (Debian package). `build/` holds every
result and is not committed. A flow stage runs again only when the content of
what it reads changes. Its stamp in `build/LEVEL/stamps` holds the digests, so
a fresh checkout over a kept `build/` reruns nothing. Remove the stamps after an
update of ORFS or the platform. `STAGE_ADOPT=1` stamps a kept build that was
made from the checkout's content, without running it.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the review table and the protocol models |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the testbench, the reference model and the Murphi models |
| `formal/` | equivalence proofs of the surviving mutants |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/`, `scripts/` | ORFS configurations, Tcl hooks, make fragments and checks |
| `signoff/`, `design.json`, `designs/` | sign-off configuration by level |
| `runs/` | the run table, run records and layout pictures |
