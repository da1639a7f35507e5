# Pleione-NPB

Pleione-NPB is the non-posted read balancer of a four-link PCIe Gen5 root
complex. It takes read commands of up to 4 KB, sends each one to the root port
with the most headroom in NP header credits, tags and completion buffer slots,
issues it there as memory read requests, and returns the data on one 512-bit
stream in command order per stream. It is built in ASAP7 as four copies of a
hardened port partition (`npb_port`) under a top (`npb_top`) with 12 SRAMs,
clocked at 900 MHz with 2:1 and 4:1 divided clocks and an asynchronous ring
clock.

![npb_top at its clock-tree stage, cells coloured by unit](runs/images/npb_top_tree.png)

`npb_top` at its clock-tree stage (run R26, commit 52b6537): the four
partitions along the south edge and the twelve SRAMs above them (grey), the
stacked tag SRAMs of ports 0 and 1 and of ports 2 and 3, each port's slot
store in the SRAM channels, and the return engine (lavender) and steering
(gold) in the north band, which holds the band-edge buffers in its first rows.

**Status: not signed off.** The partition is signed off: run R25 ends
SIGNOFF PASS in both modes at every corner (sign-off run so_p25, commit
2704b6a), with a fanout limit at its placement repair and its scan chains
ordered by clock leaf, which took its hold buffers from 4,165 to 3,013. The
top is not. Its global route converged for the first time with the repairs
before it (R29: no overflow at the 22nd iteration, once the tree builder's own
rule came off its root nets and M6 and M7 kept a smaller reserve), and it routed
with no marker. Sign-off on it (so_r29, commit ed2378b) passes routing, DRC,
LVS, power and the gate-level bench, and misses setup by 1.448 ns, hold by
0.156 ns, slew, the port registers' skew and IR drop, as `signoff/pending`
lists. The return engine's merge select nets and the routed trunk's stages
set those figures. A trunk at the kit's next wire width (R30, commit 81726ef)
is routed with no marker and finished: on the flow's extracted wires its
setup reads -881.7 ps and clk_core 509.5 to 762.7 ps at SS, but it has no
sign-off run yet.

![npb_top routed, cells coloured by unit](runs/images/npb_top_final.png)

`npb_top` after routing (run R29, commit ed2378b): the four partitions along
the south edge, the twelve SRAMs above them (grey), each port's slot store in
the SRAM channels, and steering (gold) and the return engine (lavender) just
north of the band.

![npb_port routed, cells coloured by unit](runs/images/npb_port_final.png)

`npb_port` after routing (run R25): the tag pool (yellow) in the south-west,
the request queue (magenta) near the north edge pins, the ordering unit
(orange) in the east, and the empty keep-out at the north-west corner.

## RTL freeze

The RTL is frozen at commit 90931dc. A later RTL change names its reason (a
report, a review finding or a failing test) in its commit message. Coverage is
checked in CI from this commit on. No RTL file has changed since.

## Targets and measured results

Figures come from the runs named, at the commit given. Sign-off figures are
from `signoff run` on the named run's database; placement figures are at the
slow corner with ideal clocks and estimated wires.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| return rate, four links at full rate | at least 95 beats per 100 clk_core cycles | 97.5 | sign-off bench, so_p25, 2704b6a | met on RTL |
| single-stream rate | stated as 50 beats per 100 cycles | 50.4 | sign-off bench, so_p25, 2704b6a | met on RTL |
| returned credit counts in a decision | within 8 clk_core cycles | 6 measured, 7 worst case in the model | sign-off bench so_p25; make model, 7c15a15 | met on RTL |
| steering choice and reservation | two clk_core cycles | asserted in the RTL on every run | bench, so_p25 | met on RTL |
| setup at SS, 5% OCV | no negative slack | partition +13.0 ps (sign-off so_p25 on R25); top -1,448 ps, 2,848 endpoints (sign-off so_r29 on R29); top -881.7 ps with the wide trunk (flow's extracted reading, R30) | so_p25 at 2704b6a, so_r29 at ed2378b, R30 at 81726ef | met in the partition; missed at the top |
| hold at SS and FF | no negative slack | partition +6.1 ps (sign-off so_p25); top -156 ps at FF in func (2,070 endpoints) and -299 ps at SS in shift on the ring inputs (sign-off so_r29) | so_p25, so_r29 | met in the partition; missed at the top |
| clk_core insertion delay | at most 590 ps in one 100 ps window | partition registers 199.9-242.7 ps behind its pin, mean 206 ps (own check and sign-off, R25); top registers 510.9-830.0 ps routed (flow's extracted reading, R29; 845-1,397 in R14), 509.5-762.7 ps with the wide trunk (flow's extracted reading, R30) | R25, R29, R30, R14 | met in the partition; missed at the routed top |
| divided clocks | at most 710 ps | clk_lnk 222.4-246.7 ps (own check, R25); clk_req 464.2-598.3 ps routed (flow's extracted reading, R29) | R25, R29 | met |
| skew per domain and at crossings | at most 100 ps | partition clk_core 42.8 ps, crossings 44.8 ps (own check, R25); top clk_core 319.1 ps routed (R29; 552.4 in R14); port registers up to 70.1 ps from the mean (sign-off so_r29, limit 55.6) | R25, R29, so_r29, R14 | met in the partition; missed at the routed top |
| SLVT share | at most 25% of cells | partition 16.6% (own check, R25); top 7.2% at its tree stage (own check, R22) | R25, R22 | met |
| utilization | 58% partition, 52% top | 54.9%, 50.0% at placement (5% kept for the tree and repair) | R18, R22 | met at placement |
| channels | at most 12 um | checked by `make port-plan-check` and `top-plan-check` | R02, CI | met at placement |
| power | (reported) | partition 10.71 mW (sign-off power, typical corner, so_p25); top 103.48 mW with its partitions (so_r29) | so_p25, so_r29 | reported |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | partition 0.27% (sign-off ir, so_p25); top VDD 1.831% at a trunk buffer in port 1's buffer-pair channel (sign-off ir, so_r29) | so_p25, so_r29 | met in the partition; missed at the top |
| routing and layout | no markers, DRC and LVS clean | partition: 0 router markers, sign-off routing, drc, lvs pass (so_p25); top: 0 router markers after 8 iterations, sign-off routing, drc and lvs pass (so_r29) | so_p25, so_r29 | met |
| cells | about 22,000 a partition, 15,000 at the top | 29,565 and 29,461 at synthesis; 34,746 in the routed partition (R25) | R01, R25 | over the estimates, explained in R01 |
| mutants | 85% of 30, 70% of 20 in control logic | partition 28 of 30, 20 of 20 (so_p25); top 29 of 30, 19 of 20; the four survivors proved equivalent (R19, proofs rerun at 2704b6a) | R16, R19, so_p25 | met |
| coverage | 90% of lines and branches | passed (3 of 3 items) | so_p25, CI | met |
| gate-level simulation | every bench run on both netlists, random starts | partition 24 of 24 (so_p25); top 24 of 24 (so_r29) | so_p25, so_r29 | met |

## What is open

- The top's timing and electrical rows. Sign-off on R29 (so_r29) misses
  setup by 1.448 ns at SS on 2,848 endpoints, worst through the return
  engine's merge select nets (`u_return.pipe2_select[0]` reaches the 512-bit
  merge through a BUFx5 with 23 loads, whose wire took 851 ps at global
  route), and slew on 2,017 pins, worst on the same nets. Neither the repair at global route nor the ECO stage
  ran: with 6,670 endpoints failing by up to 1.4 ns the cause is structural,
  a fanout tree for those selects before the tree stage.
- The top's clock window. Each routed trunk stage took 80 to 123 ps at SS on
  minimum-width wires (R29), and clk_core registers read 510.9 to 830.0 ps.
  The trunk at 0.16 um on M6 and M7 (R30) reads 509.5 to 762.7 ps routed
  and extracted (flow's reading), with no sign-off run yet. The trees behind
  the taps were balanced on the placement estimate, so the window stays far
  from 100 ps until they are balanced on routed wires.
- The top's IR drop, 1.831% at a trunk buffer standing in port 1's
  buffer-pair channel inside the SRAM band (so_r29).
- Sign-off's levels check on so_r29 failed because the partition's GDS was
  rebuilt (byte for byte in its databases, views and netlist, with a new date
  in the GDS) after so_p25 judged it; so_p26 (commit 81726ef) signs that GDS
  off again, SIGNOFF PASS with 27 groups.
  The crossings check found two chain ends on ring registers, which the order
  by clock leaf (R28) made, and the listed crossing now names them (the
  group passes on R30, run so_x30).
- Flat timing across both levels (`make check-flat`, own check on sign-off's
  netlists and SPEF) was last run on R17's databases: func slow setup
  -1,773.9 ps, hold -369.1 ps; func fast setup -1,180.0, hold -333.8; shift
  slow setup +4,725.8, hold -300.5; shift fast setup +4,785.4, hold -257.0.
- Own checks on the partition's R25 netlist pass: scan shift through its 2
  chains (14,244 cells probed, none wrong, phase outputs aligned after
  div_sync), the SLVT share and the clock check; the four-state check of the
  RTL's outputs passes in CI. On the top they last passed on R14: scan shift
  through its 12 chains, eight of them through the partitions (37,809 scan
  cells, 75,618 probes, none wrong), and four-state outputs known after reset
  on both final netlists.
- The top's scan chains are ordered by leaf since R28, as the partition's
  are: at its tree stage 6,824 hops between clock leaves became 1,528, and
  the hold buffers went from 9,500 (R26) to 6,433, 478 of them on scan inputs.
  The own checks (scan shift, four-state outputs, flat timing, hand-off
  report) have not yet run on R29's netlists.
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
| `make port-eco`, `make top-eco` | the ECO stage on the routed database, for levels named in `ECO_LEVELS` (none by default); it runs again when the route or the ECO scripts change, and a level taken out of `ECO_LEVELS` gets its plain routed database back |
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
