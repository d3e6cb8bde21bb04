# Mundilfari-DDC

Mundilfari-DDC is the paged differential-delay compensation buffer of a four-port STM-1 Ethernet-over-SDH mapper, built in IHP SG13G2 at 103.68 MHz (`core_clk`, 9.645 ns). Four identical hardened lane partitions (`ddc_lane`) take the Telecom buses, map time slots to VC-4, VC-3 and VC-12 members and write each member's payload as 64-bit words. The top (`ddc_top`) holds the shared page pool of eight 1024x64 SRAMs, the page manager with its descriptor and page table SRAMs, the read aligner that releases each group in sequence order to the GFP deframer, and the LCAS control behind a register port.

![ddc_top routed (route-23): partitions in the west column, the pool banks on the east edge and the north pair, the page manager SRAMs on the south edge, the keep-out in white; top cells by unit: aligner blue, LCAS control orange, page manager green, write arbiter red, register interface purple, pool registers cyan, time base magenta](doc/images/ddc_top_units.png)

**Status: partition signed off; top not signed off, failing crossings, gatesim and mutants and open on electrical.** The RTL of release 1.0 had faults at the ports: a stale MFI lock after a missing J1, loss of alignment in a long `dfr_ready` stall, groups and adds that admission let overcommit the pool, pages taken by a stopping group, a lane alarm counted for a removed member, the lane reset sampled as data, `reg_ack` during a core reset, and some smaller ones. After their mends, tests at the ports found more: VC-12 members whose K4 carries an extended signal label never locked, two adds for one boundary were admitted without each other, markers of two members in phase both measured a lead of 0, the LCAS hold made members take pages that admission never counted, also while the command engine checked a later command, a removed member's lane stayed in its group's lane set, a group disabled during its start was started again, and a group start held its release until its confirming reads ended, so that its members took pages that admission never counted and another group could lose alignment. All are mended, each with a check that fails before its mend and passes after it (runs/bench-10, runs/bench-11, runs/bench-14, runs/bench-16, run stops), and the Specification and Interface state the new rules. Both levels are built by `make gds_top` from an empty folder; the last layout, route-23, was built at 7fb7328 with the flow of a9364d2 and holds the mended RTL. The partition passes its whole sign-off run (signoff-lane-19, SIGNOFF PASS, route-22's figures) at 51.91% utilisation, and the top's levels check counts it. After its detailed route the top's flow runs an ECO that times the nets it makes with estimated wires, antenna diodes in free sites (a neighbour slides where no gap is free), a last sizing pass, the antenna rounds again on that pass's result, a stage that hangs the deframer link's far clock buffers one level higher on the tree, and a final stage that stops when a port register lies beyond sign-off's bound from its clock's mean arrival. The top's whole sign-off run of route-23 from a clean checkout (signoff-top-18) ends SIGNOFF FAIL: crossings fails because the scan chain of `scan_out[9]` ends on the core reset synchroniser's first stage, which `flow/place.tcl`'s test missed (mended at 3cdfc20 for the next layout, which has not been built), gatesim fails on run vc12 from seed 2 (an add refused for the pool on both netlists), mutants fails at 25 of 30 caught, and electrical is open with 12 slew and 5 capacitance misses, more than route-22's. Setup is +0.077 ns and hold +0.031 ns, no net is over the antenna ratio, core_clk's port registers lie within 0.296 ns of the mean, and every other check passes. See runs/route-23 and runs/signoff-top-18. Every open item is in `signoff/pending`.

## Targets and results

Every figure names the run that made it. Figures marked signoff-top-10 or route-14 are those of release 1.0 (3c5d879), where no later run measured them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload on the deframer link | at least 595 Mbit/s | 599.04 Mbit/s | signoff-top-12 (bench) |
| Backlog of a 200 us stall drained | about 60 us (finding R1) | 59.8 us | signoff-top-12 (bench) |
| Bench runs | all pass, under 40 s together | 15 of 15 items at the partition, the runs taking 112 s together; 19 of 19 at the top, 117 s, with run vc12's start check of runs/bench-16; three attempts at a shorter bench in runs/bench-13 | signoff-lane-19, signoff-top-18 |
| Coverage, lines and branches | 90% each | partition 99.2% and 97.4%; top 98.6% and 97.3% | signoff-lane-19, signoff-top-18 |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 27 of 30 and 19 of 20; top 25 of 30 (a miss) and 18 of 20 | signoff-lane-19, signoff-top-18 |
| Gate-level runs | all pass | partition 22 of 22; top 20 of 22 on route-23's synthesised and final netlists, run vc12 from seed 2 failing on both | signoff-lane-19, signoff-top-18 |
| Partition setup and hold, routed and extracted | 0 ns | +0.064 ns, +0.045 ns | signoff-lane-19 |
| Partition DRC, LVS, antennas, routing, slew | clean | all pass | signoff-lane-19 |
| Top setup, routed and extracted | 0 ns | +0.077 ns at slow | signoff-top-18 |
| Top hold | 0 ns | met at every corner and mode, +0.031 ns | signoff-top-18 |
| Top routing, DRC | clean | routing 6 of 6, no open net; DRC 0 violations | signoff-top-18 |
| Top LVS | clean | 13 of 13 pass | signoff-top-18 |
| Top antennas | no net over the ratio | no net over, after 279 diodes in free sites (274 after detailed routing, 5 after the last ECO pass) | signoff-top-18, route-23 |
| Top slew, capacitance, fanout | within the cells' limits | 12 slew misses at slow, worst `u_pool5.wdata_q[40]/D` at 2.701 ns against 2.507; 5 capacitance misses at slow, worst fanout21753 at 762.3 fF against 600 (5 at typ, 1 at fast); no fanout miss. Route-22 had 4 slew misses (worst 3.037 ns), 2 capacitance misses (worst 722.3 fF) and one fanout miss | signoff-top-18, signoff-top-17 |
| Clock slew, reg_clk port skew | 150 ps at typ, 0.6 ns | 74.85 ps; 0.020 ns | signoff-top-18 |
| core_clk port registers against the mean arrival | 0.5 ns at every corner | 0.296 ns at slow (`u_aligner.u_skid.dfr_data[8]` at 4.208 ns, mean 3.912 ns), 0.184 ns at typ, 0.154 ns at fast; the flow's own check read +0.295 ns at slow | signoff-top-18, route-23 |
| core_clk across the hierarchy | 5.1 ns, 0.8 ns skew | 4.520 ns, skew 0.607 ns at slow; 1.881 ns, 0.293 ns at fast | runs/route-23 (`scripts/clock_tree.sh`) |
| Link registers of R15 | at most 4.2 ns | 4.01 to 4.22 ns at slow, one register 23 ps late | runs/route-14 (`scripts/clock_groups.tcl`) |
| lane_clk in the partition | 2.7 ns, 0.5 ns skew | 1.897 ns, 0.350 ns at slow | runs/route-23 (`scripts/clock_tree.sh`) |
| Flat timing across the hierarchy | met | met in every mode and corner: core_clk setup +0.071 ns at slow, hold +0.032 ns at fast | runs/route-23 (`scripts/flat_timing.sh`) |
| Gray buses, flat | 8 ns, 1.5 ns spread | latest 4.926 ns, spread 0.760 ns at slow (1.970 ns, 0.288 ns at fast), all twelve pass on the handed-over layout | runs/gray-4 (`make gray_report`) |
| Scan shift | every chain shifts its length | 2 partition and 11 top chains pass | runs/route-23 (`scripts/scan_shift.py`) |
| Four-state run | no unknown control output | pass | runs/route-23 (`tests/xcheck/run.sh`) |
| Static IR drop | 1.0% partition, 2.0% top, 3% summed | VDD 0.078%, 0.497%, 0.575%; VSS 0.085%, 0.537%, 0.622% (route-22 read 1.875% on the top's VDD; the difference was not looked into) | runs/route-23 (`scripts/ir_drop.sh`) |
| Partition utilisation | 53% | 51.91% (597,192 um2 of a 1,150,384 um2 core), the tree built from `sg13g2_buf_8` | runs/route-23 (`scripts/check_area.tcl`) |
| Plain channels at the top | at most 100 um | 379.2 um between partition 0 and banks 6 and 7 | runs/route-23 (`scripts/check_area.tcl`) |
| Cells | 30,000 partition, 110,000 top, buffers and ties aside | 16,175 partition; 62,752 top (buffers and ties aside) at NUM_GROUPS 16 (32 planned, 16 to 48 accepted), 131,613 from synthesis | signoff-lane-19, signoff-top-18 (size), runs/route-23 (synthesis) |
| Die area | 1,202,000 um2 partition, 11,283,000 um2 top | 1,201,648 um2 (1621.92 x 740.88 um); 11,282,719 um2 (3631.20 x 3107.16 um) | signoff-lane-16, signoff-top-12 (goals) |
| Power, typical corner, run workload | none | 7.94 mW partition; 83.73 mW top, each partition counted with its own run's power | signoff-lane-19, signoff-top-18 |

Every miss stands in `signoff/pending` with its figure and cause.

## Closed and open

Closed in this release:

- A group start no longer holds its release until its confirming reads end: the group is armed once its last arm is sent, and its rounds release it when its last member lands while the reads run (7fb7328). Run vc12 starts a VC-12 group of 63 unpaged members beside a full pool while the host reads its lane; the check fails on 05638a0's RTL, whose group took pages and found the pool empty, and passes on 7fb7328's (runs/bench-16). Route-23 holds this RTL.
- The partition's whole sign-off run passes on its layout of its present RTL (signoff-lane-19 on route-23, its figures equal to those on record), and the top's levels check counts it (signoff-top-18).
- The partition's utilisation is 51.91% against 53%, since its clock tree is built from `sg13g2_buf_8` alone (route-23).
- The LCAS hold no longer waits for other command work: a pending set applies within a few cycles when the rounds reach its boundary (ca1d0db, run stops).
- A group disabled during its start is no longer started again after the start fails (f44187a, runs/bench-14).
- The top's clock pins are within the clock slew limit (74.85 ps against 150 ps at typ, signoff-top-18): a register far from its tree net's driver gets a buffer at its place.
- Top setup and hold are met at every corner and mode (+0.077 ns and +0.031 ns, signoff-top-18): the ECO times the nets that its repair makes with estimated wires, and a last pass sizes cells on the final extraction.
- No net of the top is over the antenna ratio (signoff-top-18): a gate pin with no free site for its diode gets one by sliding a neighbour, and the antenna rounds run again after the last ECO pass (runs/route-23).
- core_clk's port registers lie within 0.296 ns of the clock's mean arrival at slow, against 0.5 ns (signoff-top-18): a stage hangs the deframer link's far clock buffers one level higher on the tree, and the final stage stops when a port register lies beyond the bound in either mode at any corner (`flow/port_skew_check.tcl`, which failed on the bad input `tests/cases/port_skew_late.tcl`).
- runs/signoff.csv holds the figures of the top's whole run with `--record` on its present layout (signoff-top-18, signoff 1.6d), 362 excepted endpoints among them.
- The top's layout ends with no router marker and no unrouted net, and no net crosses a bank (runs/route-18, runs/route-23); the top's ECO, clear, antenna, tidy, last ECO, antenna_last and balance stages stop on a net without wires.
- core_clk across the hierarchy is within its insertion and skew limits (0.607 ns of skew against 0.8 ns at slow, runs/route-23).
- Both GDS are written without time stamps, so a rebuild gives the same bytes.
- `make handoff` and `make gray_report` build the views and the Gray-bus report; both ran on route-23 (runs/gray-4; `make handoff` wrote 22 views and its model check passed).

Open, each in `signoff/pending` or in the run records:

- The top's crossings check fails on route-23: the scan chain of `scan_out[9]` ends on `u_core_rst_sync.stage1` (signoff-top-18). `flow/place.tcl` missed single-bit first stages; 3cdfc20 mends the test, and no layout has been built with it. Route-22's chains passed.
- 12 slew and 5 capacitance misses at the top, worst `u_pool5.wdata_q[40]/D` at 2.701 ns against 2.507 and fanout21753 at 762.3 fF against 600 (signoff-top-18), more than route-22's 4 slew, 2 capacitance and 1 fanout misses. The ECO's estimate read none of them, and the last pass sizes for setup only.
- The top's gate-level run vc12 fails from seed 2 on both of route-23's netlists: the 26th add to group 4 in the admission part is refused for the pool (signoff-top-18). The RTL run with the same seed and random reset values fails the same way, and passes on the bench of 7fb7328, before the start check of runs/bench-16 rebuilt group 2 ahead of those adds; whether the refusal is the bench's timing against admission's windows or a fault was not looked into.
- The top's mutant check fails at 25 of 30 (signoff-top-18): new survivors 7 (a bit of group 3's round position stuck at 0), control 91 (the new arm condition inverted in the round position's logic) and control 98 (the hold's type test stuck at VC-12), beside 10, 14, 18 and 28. No better test has been written for them.
- So route-23 does not keep every target that route-22 met (crossings, gatesim, mutants), and its electrical misses grew past route-22's figures: the top is not signed off on the mended RTL. Route-22 (953a4e6) is the last layout whose sign-off run failed on electrical alone, and its RTL holds the start fault of runs/bench-16.
- signoff-top-18 counted 362 excepted endpoints on route-23, the figure that a clean-checkout run of efc022d outside this project's runs had read, where signoff-top-16 and signoff-top-17 read 406 on route-20 and route-22; why the count differs between layouts was not looked into.
- Partition mutant 17 survives again in signoff-lane-19; its check needs one exact timing of lane 0's output stage, and no better test was written.
- One link register of R15 (`u_aligner.u_skid.dfr_group[4]`) gets its clock at 4.223 ns at slow, 23 ps after the plan's 4.2 ns (flat, route-14; not measured flat since).
- The channel between partition 0 and banks 6 and 7 (379.2 um, runs/route-23, `scripts/check_area.tcl`), after three floorplans.
- The bench's eleven runs take 117 s together in signoff-top-18 (112 s in signoff-lane-19, on the bench before run vc12's new check) against 40 s. Three attempts at a shorter bench saved 1.6 s with every check kept and are not in this release (runs/bench-13).
- `signoff run --release` was run on the partition (SIGNOFF PASS) at release 1.0 but not on the top.

## Known weaknesses

- R6, the remove's splice while a page grant for the same member is in flight, cannot be aimed from the ports: a copy whose splice does not wait passed run lcas at 26 positions of the offset-63 write (runs/bench-8). The race rests on the two models.
- One group can disturb another through the pool: a grant that finds the pool empty makes its own group lose alignment, and admission keeps no pages apart per group (Specification, Capacity and admission). Run errors checks only that a group whose members stay in their rings runs on.
- Surviving mutants: at the top 10, 14, 18 and 28 of the draw over all modules and 97 of the control draw (runs/bench-12), and in the partition 27 and 32 and control 91. The top's 10, 14, 18 and 28 and the partition's were each analysed from the RTL as changing nothing at the ports, which no proof has settled (runs/signoff-lane-15 for the partition's, runs/route-16 for the top's). Top mutant 97 changes `reached` only when a hold boundary lies 512 or more MFIs (64 ms) from the round's position, while admission and the pool keep that gap below about 160 MFIs (read from the RTL, not proven). The check for partition mutant 2 caught it in signoff-lane-17; the one for mutant 17 caught it in signoff-lane-16 but not in signoff-lane-17, where 17 survives beside 27, 32 and control 91. The check for partition mutant 17 needs lane 0's output stage to be full at one reset, and the one for top mutant 100 one exact core cycle, which each run's timing gives (runs/signoff-lane-15, runs/bench-10).
- The lane reset's race between the alarm edge and the configuration decision, mended with a lane state synchroniser, cannot be shown in a zero-delay simulation; run mfi only holds the rule (Specification, Testbench runs).
- No run has a VC-12 MFI step or reaches the VC-12 lead limit, since VC-12 lock takes up to 37.5 ms; the K4 checks run only in run vc12, and no run shows a K4 disagreement that ends in loss of lock.
- An add refused for its sequence number or a passed boundary (reasons 4 and 1) after admission leaves its leads in its group's figures for up to 1.26 ms, which errs towards refusal. A refused enable raises no interrupt, so the host reads `GROUP_CTRL` back.
- Run admit's add 13 steps behind its group fits under either of admission's charges, so a fault in the ring-lead figure would not be caught.
- When the rounds reach a pending set's boundary, the set waits for a page manager operation or an add's probe already under way, a few core cycles, and for nothing else. Run stops checks the hold with a later command written 2 to 30 us before the boundary's J1 (0.44 to 1.76 us of hold); it does not aim the boundary at an add's lane arm, whose undo follows the same path as a passed boundary.
- Just after a group's reference is cleared, a lead forwarded between markers in flight is taken against the old stored reference. The two cancel unless that reference is very old, and then one marker can get a wrong lead for one window (found by reading the RTL, not tested).
- An LCAS hold on a group waits for the sequencer, so a hold that meets a start's confirming reads waits for them to end, and a released group's rounds stop at the hold's boundary meanwhile; with host traffic on the group's lanes that can exceed four word times (found by reading the RTL, not tested).
- A group start whose arming does not end inside the margin before T is retried from the beginning with no limit on attempts; at one lane operation per row, 63 arms can take up to 876 us, more than the 500 us margin (not tested).
- After a pool exhaustion at full VC-12 load the four groups come back one after another, 1 to 1.5 ms apart, and the last takes about 5 ms (Specification, Back-pressure).
- `dfr_ready` reaches a clock-gate enable through three gates before any register (review finding C10); the input has 1.8 ns of slack.
- Sign-off's drc and lvs read the kit's SRAMs as black boxes, so a router short over a bank does not fail them. Route-16's GDS had six markers on `net22001` over bank 6 that passed both. Route-18 ends with no router marker, and the router's own marker count after each routing stage is what shows a short over an SRAM.
- Nothing in the flow keeps a pool bank's clock from arriving after its capture registers' clock (review finding C3). In route-16 bank 6's clock came 0.84 ns after its registers'. Route-17 and route-18 place the capture registers at their pins, and route-18's sign-off run passes hold at every corner, but the bank's arrival against its registers was not measured on its own. `flow/capture.tcl`, which moved the registers after routing, is outside the build since route-17 and last ran at 478830b.
- The partition-edge antenna diodes go beside each partition input, and the one on each `lane_clk` net lands up to 457 um from the pin, since no row lies west of the partitions (runs/route-14).
- The port balance stage moves clock tree buffers on the routed top and sizes or repairs nothing after the moves, so the data paths of moved registers are judged only by the final stage's timing and by sign-off. In route-22 it moved 5 buffers; in route-23 the worst core_clk port register was already within its 0.300 ns target (+0.295 ns at slow) and it moved none. Its measure takes 51 core_clk port registers in func mode, the reset synchronisers behind the reset ports among them, where sign-off takes 44 (route-22: 52).
- In the flow's own SDC `scan_en` is bounded at 20 ns from the top's port, since the partitions' views cannot meet 8 ns; both sign-off modes hold `scan_en` by case analysis.

## Documents

The specification (`doc/specification.rst`) derives the pool, page and admission rules, the floorplan, the clock tree plan and every budget. `doc/interface.rst` gives every port and register, `doc/integration.rst` what the chip integrator needs and the hand-off views, and `doc/design_review.rst` the review findings with their fixes and tests. `runs/` keeps the table of runs and a record of each run that decided something. The pictures in `doc/images` are generated from the routed DEF with KLayout: the unit picture by `scripts/unit_png.py`, the layouts by `scripts/layout_png.py` (the top with TopMetal1 and TopMetal2 hidden).

## Build

| Command | What it does |
|---|---|
| `make gds_lane`, `make views_lane` | the partition to GDS, and its LEF and one Liberty view per corner, each in a session of its own |
| `make gds_top` | the top to GDS, placed against the partition's clock-tree views and routed against its final ones; after detailed routing the ECO, reroute and clear stages, antenna diodes in free sites, a tidy stage, a last sizing pass, the antenna rounds again (antenna_last), the port balance stage, and the final stage with its port skew check; the ECO, clear, antenna, tidy, last ECO, antenna_last and balance stages stop on an unrouted net |
| `make port_skew_check TOP_DIR=dir` | the final stage's port skew check alone, on the final database and SPEF in `dir` |
| `make -j2 signoff` | both levels to GDS, `signoff run` on each (the partition's beside the top's build), then the own checks |
| `make own_checks` | scan shift, flat timing, clock insertion and skew, the partition's Gray buses, utilisation and channels, IR drop, the four-state run |
| `make handoff` | GDS, LEF, netlist, SPEF per corner, SDC per mode and Liberty per corner of both levels, in `build/handoff` |
| `make gray_report` | the twelve Gray buses timed flat at slow and fast |
| `make ci_flow` | the partition through global placement and its floorplan check |
| `make sim TEST=name` | builds the bench with Verilator and runs one of its runs |

Build output goes to `build/`, which starts empty. A stage reruns when the content of its inputs changes. Flow stages use 4 threads, detailed routing and the ECO 8 in the partition and 12 at the top. From an empty folder the partition took 30 minutes and the top 3 h 30 min in route-23, the top's detailed routing 73 minutes of it (route-22: 3 h 36 min in all).

## Tools

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS is signed off. It also uses Yosys with read_slang, OpenROAD, Verilator, Icarus, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, and OpenROAD-flow-scripts' platform files in `$FLOW_HOME` for the kit's technology settings.

## Test

    bash .ci/run

This runs `signoff run --only lock,design` on both levels and `--only lock,design,bench,coverage,mutants` on the top, the partition through global placement with the floorplan check, the top's synthesis, and `signoff run --early` on both levels, the top against views of the placed partition. `.ci/run` was not run on the bench of runs/bench-16, whose run vc12 is 4 ms of simulated time longer; at 0c544ee, in a fresh clone with an empty HOME on this machine, it passed 7 of 7 in 20 min 41 s, the top's mutant check (26 of 30, 19 of 20) taking 1,240 s at 14 jobs while the partition's part runs at lower priority.

## RTL freeze

The RTL was frozen at commit ea5ddd9 and has changed since, each time with its reason in the commit. 37a5897 moves the LCAS adjustment off the aligner's round path (a SAT proof shows the new compare is the same function), and c649e45 takes the OR of the aligner's loss-of-alignment event and the LCAS command-done event after their registers (`scripts/rtl_equiv.sh` proves both modules sequentially equivalent to their text at 7dbd28f). Commits 6f78dfe to 9a5a974 mend faults found at the ports of release 1.0 (stale MFI lock, round limit under back-pressure, admission of disabled groups, of lagging adds and of leads too long to release, pages taken by a stopping group, a lane alarm after a remove, the lane reset sampled as data, `reg_ack` in a core reset, member records kept over a core reset, the continuity flag and the free page count), each with a run that fails before the mend and passes after it (runs/bench-10). c7f0410 rewrites admission's lead figures for area, sequentially equivalent to the text before it (`scripts/rtl_equiv.sh`, 3,127 cells proven). bebdf16 and 2f9da45 take the pool's round data as the OR of the banks, decode the LCAS register address a cycle ahead (assertion `ereg_addr_held`) and turn the command engine's group words into ORs (that part proven equivalent, 7,343 cells), for the top's timing (runs/route-16). 5f79607 and a4dc4f3 read admission's group total a stage early, for the top's timing, sequentially equivalent to the text before them (`scripts/rtl_equiv.sh`, 3,267 cells at 16 groups and 6,947 at 48). ca1d0db applies a pending set as soon as the rounds reach its boundary, whatever command the engine is checking, with run stops' check of that case (cbfddf4), and f44187a tries a failed group start again only while the group aligns (runs/bench-14). 7fb7328 arms a group when its last arm is sent and lets its rounds release it while the start's confirming reads run (runs/bench-16).

## Release 1.0

Release 1.0 is commit 3c5d879. From a build folder that started empty, both levels were built to GDS with the ECO and reroute stages, `make -j2 signoff SIGNOFF_FLAGS=--record` ran both sign-off runs and the own checks, and `make handoff` and `make gray_report` wrote the views and the Gray-bus report (runs/release-1). Later commits change records and documents only, and the Makefile's order of the two sign-off runs.

- Signed off: the lane partition `ddc_lane` (signoff-lane-13, SIGNOFF PASS).
- Not signed off: the top `ddc_top` (signoff-top-10, SIGNOFF FAIL), with the misses listed under Closed and open.
- `signoff run --release` on the partition at 3c5d879, after the recorded run: SIGNOFF PASS, 30 passed, its 47 figures equal to the recorded ones (runs/release-1).
- `signoff run --release` on the top was not run, since a whole run of the top takes about two hours here and there was no room for it in the session after the recorded run.
