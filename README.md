# Mundilfari-DDC

Mundilfari-DDC is the paged differential-delay compensation buffer of a four-port STM-1 Ethernet-over-SDH mapper, built in IHP SG13G2 at 103.68 MHz. Four identical hardened lane partitions (`ddc_lane`) take the Telecom buses, map time slots to VC-4, VC-3 and VC-12 members and write each member's payload as 64-bit words. The top (`ddc_top`) holds the shared page pool of eight 1024x64 SRAMs, the page manager, the read aligner that releases each group in sequence order to the GFP deframer, and the LCAS control behind a register port.

![ddc_lane routed: SRAMs on the north and south edges, lane logic in the west, core logic and ports in the east](doc/images/ddc_lane_routed.png)

The design is not signed off. The partition (route-7) is routed to GDS with no DRC marker at 52.8% utilisation, and its whole sign-off run ended SIGNOFF PASS (signoff-lane-10 at commit a91569e, and signoff-lane-12 at 6c7be6d). The top's route-9 (on that partition, RTL before c649e45) was routed to GDS with no router marker; its whole sign-off run (signoff-top-6, at commit cdd5cf3) passes routing, gatesim (all 14 runs, the final netlist's included), mutants, rtl, power, ir, hold at every corner and the rest of the timing checks but four. The run's verdict is SIGNOFF FAIL. The top misses setup by 0.464 ns on 5 endpoints (logic depth in the aligner), with 4 register clock pins over the clock slew limit, 4 slew and 1 capacitance misses at the slow corner, 3 antenna nets and a cell count over its limit. Its lvs, levels and drc failed at the partition, because make had written the partition's GDS again with a new time stamp; with the GDS restored to the bytes that signoff-lane-10 passed, a run of those three checks passed all of them (signoff-top-6b in runs/signoff-top-6): the kit's deck finds nothing in the top. Every open item is in `signoff/pending`. The RTL was frozen at commit ea5ddd9 and changed twice since, each time with its reason (see below). The second change (commit c649e45, for signoff-top-6's two worst setup paths, proved equivalent) came after route-9: on it the bench, coverage and mutants pass again (signoff-top-7). Its first rebuild, route-10, overfilled the channel between the page manager's SRAMs and was stopped in its ECO; route-11, with a 100 um channel there, reached GDS at -0.56 ns setup on 12 endpoints and -0.10 ns hold on 2 in the flow's own final timing, with 153 router markers left at the descriptor SRAM's northeast corner (runs/route-11). Its whole sign-off run, signoff-top-8 (commit 95d8a76), ended SIGNOFF FAIL: the two paths that c649e45 was made for no longer miss, bench, coverage, gatesim, mutants, rtl, power and ir pass, but setup misses by 0.582 ns on 10 endpoints in the write arbiter, hold by 0.154 ns on 5 at fast, routing, drc and lvs fail on the reroute's markers, and levels fails because the partition's own run predates c649e45 (runs/signoff-top-8). With the cheaper bench of bench-7 (the seven runs in 63.8 s, against 120.5 s), the top's whole run signoff-top-9 (commit 116643a) on the same layout ends SIGNOFF OPEN: every failing item is on the pending list, and mutants catch 26 of 30 and 18 of 20. The partition's whole run at commit 6c7be6d, signoff-lane-12, ends SIGNOFF PASS, and with it the top's levels check passes (runs/signoff-lane-12). Mutants now run in CI. Figures below that name route-9 and signoff-top-6 are on the RTL before c649e45.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload on the deframer link | at least 595 Mbit/s | 599.04 Mbit/s | runs/bench-7, runs/signoff-top-9 |
| Backlog of a 200 us stall drained | about 60 us (finding R1) | 59.8 us | runs/bench-7, runs/signoff-top-9 |
| Bench runs | all pass, under 40 s together | 7 of 7 pass, 63.8 s together (78.3 s in bench-6, 120.5 s in signoff-top-8); 71.7 s in signoff-top-9 on ten busy cores | runs/bench-7, runs/signoff-top-9 |
| Coverage, lines and branches | 90% each | 98.2%, 96.9% | runs/signoff-top-9 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30, 18 of 20; partition 26 of 30, 19 of 20 | runs/signoff-top-9, runs/signoff-lane-12 |
| core_clk, placed, slow corner | WNS -0.48 ns or better | +0.01 ns partition, +0.02 ns top | runs/route-1 |
| core_clk setup and hold, partition routed and extracted | 0 ns | -0.36 ns before the ECO; after it +0.008 ns setup and +0.031 ns hold in sign-off, 0.00 and +0.03 ns in the flow | runs/route-5, runs/signoff-lane-5 |
| Partition DRC, antennas, LVS | clean | DRC, antennas, LVS, routing pass; SIGNOFF PASS | runs/signoff-lane-12 |
| core_clk setup, top after clock tree | 0 ns | -0.05 ns (1 endpoint) after the tree, -2.20 ns (25) after global routing, its repair and the antenna repair (route-9 on the earlier RTL: -0.17 ns, -0.11 ns) | runs/route-11, runs/route-9 |
| core_clk setup and hold, top routed and extracted | 0 ns | route-11: -2.34 ns before the ECO; after it -0.582 ns setup on 10 endpoints (func, slow) and -0.154 ns hold on 5 (fast) in sign-off (signoff-top-8). Route-9 (earlier RTL): -0.464 ns setup at 5 endpoints, hold met at every corner in sign-off | runs/route-11, runs/route-9, runs/signoff-top-6 |
| Top DRC, LVS | clean | route-11: 164 router markers after detailed routing, 387 after the ECO, 153 after the reroute, most at the descriptor SRAM's northeast corner. Route-9: 113, 40, 0; sign-off's routing, drc (the kit's deck, density not checked) and lvs passed on route-9 and fail on route-11 | runs/route-11, runs/route-9, runs/signoff-top-6, runs/signoff-top-8 |
| core_clk insertion, partition | 1.6 ns planned | 1.76 ns mean, 1.87 ns max, skew 0.30 ns | runs/route-5 |
| core_clk insertion and skew, top sinks | 5.1 ns, 0.8 ns | 3.58 to 4.20 ns, 0.62 ns after the tree | runs/route-11 |
| core_clk across the hierarchy, final | 5.1 ns, 0.8 ns | 5.190 ns max at a write arbiter flop, skew 1.734 ns at slow (earliest 3.455 ns in partition 2); 2.302 ns and 0.855 ns at fast (route-9: 4.810 ns, 1.476 ns; 0.667 ns at fast) | runs/route-11 (`scripts/clock_tree.sh`) |
| lane_clk insertion and skew | 2.7 ns, 0.5 ns | 1.75 ns max, 0.22 ns after the tree; 2.00 ns, 0.24 ns final | runs/route-5 |
| Partition utilisation | 53% | 47.3% placed, 52.80% routed | runs/route-7 (`scripts/check_area.tcl`) |
| Cells, partition | estimate 15,000, limit 30,000 | 16,229, 14,970 logic | runs/route-7, runs/signoff-lane-7 |
| Cells, top | estimate 17,000, limit 34,000 x 1.5 | 54,051 at NUM_GROUPS 16, buffers and ties aside | runs/signoff-top-8 |
| Gray buses, inside the partition | 8 ns, 1.5 ns spread | latest 2.13 ns, spread 0.35 ns at slow; 0.88 ns, 0.15 ns at fast | runs/route-7 (`scripts/gray_skew.sh`) |
| Static IR drop | 1.0% partition, 2.0% top, 3% summed | VDD 0.138% partition, 1.650% top, 1.788% summed; VSS 0.198%, 0.714%, 0.912% | runs/route-11 (`scripts/ir_drop.sh`) |
| Power, typical corner, run workload | none | 9.48 mW partition; 81.84 mW for the top with its four partitions | runs/signoff-lane-12, runs/signoff-top-9 |

Every miss stands in `signoff/pending` with its figure.

## Known weaknesses

These were found by the models, the bench, probes of the bench or reading, and are not fixed yet.

- The bench's LCAS remove at a page end and at an offset-63 write (R6, run lcas) lands on the word, but not on the few cycles in which that write's page grant is still in flight: a copy of the design whose splice does not wait for the member's grants and releases passed every run (runs/bench-7). The race itself is covered by both models only. There is no LCAS add posted just before N2 (R14), and no pointer jump on a VC-12 member (R10).
- In run vc12 the reserve field of FREE_PAGES read 4 just after a paged member's add had applied and 5 after the next stall, where the specification (Capacity and admission) lists a member's need at once. It was not analysed; the bench accepts 4 only within 1.3 ms of the add (runs/bench-7).
- With the lanes at 14 ns and the core at 5 ns (the bench's brisk mode, about 1.9 times the nominal lane bytes per core cycle), four full VC-12 groups lost alignment and emptied the pool, while two ran; the bench uses that mode for two groups only, and the case was not analysed (runs/bench-6).
- After a group loses alignment on pool exhaustion, FREE_PAGES stays at 0 for about 100 us, or until about 25 us after that group is disabled, and a paged member of another group that needs a page in that time loses alignment too. Run errors passes at its present timing; a shorter warm-up, tried on a copy of the bench to bring it towards 40 s (101 s for the seven runs), moved the phase so that the check that group 0 is unaffected failed. That copy was not adopted, and the RTL is unchanged.
- In the flow's own SDC, scan_en is bounded at 20 ns from the top's port (half the 25 MHz shift period), since the partitions' views (4.85 ns of setup on their scan_en pins) cannot meet the former 8 ns. Both sign-off modes hold scan_en by case analysis, so only the flow's reports show it.
- `flow/timing_summary.tcl` repeats the slack loop of `flow/place.tcl`.
- The split of long register clock leaves (`flow/clock_span.tcl`, route-9) cut the 1,166 um leaf of partition 3's register arbiter into four groups and ended its 792 ps of clock slew, but one buffer level deeper: that arbiter's registers are now the top's latest (4.810 ns at slow across the hierarchy, skew 1.476 ns), and the gate balancing, which follows the latest register, put 53 buffers ahead of clock gates where route-8 needed none (runs/route-9).
- The clock slew miss left in route-9 (346 ps on 4 pins) is a gated leaf of the write arbiter that runs around the descriptor SRAM: its driver stands north of the SRAM, its registers south of it. `flow/clock_span.tcl` now gives such a leaf a buffer at its registers (driver more than 180 um from their centre; 15 leaves in route-10); route-11 is built with it; in signoff-top-8, 3 register clock pins miss, the worst 405.8 ps at u_aligner.ecfg_addr[28] (which leaves the other two are on was not read).
- The top's worst setup paths in route-9 were logic depth: the aligner's loss-of-alignment compare from the page manager's member index (-0.464 ns in signoff-top-6), the LCAS command completion (-0.38 ns) and the register read of the LCAS tables (-0.11 ns). Commit c649e45 takes the first two events' ORs after their registers, and in route-11's final timing neither is among the misses; the worst are now the write arbiter's wa_data registers (-0.56 ns).
- The page manager's SRAMs stand in the strip with logic on both sides, and clock and signal nets run from one side of the descriptor to the other (12 and 236 in route-11), round it once routed, since Metal4 and Metal5 are closed over it. In route-10 the 60 um channel between the descriptor and the page table filled up (its rows 68% full after placement, 90% after the clock tree, 99% after the repairs at global routing) and its ECO did not converge (runs/route-10). With a 100 um channel (route-11) the rows are 64%, 79% and 83% full, but the nets that run round the descriptor's east end meet ten of the clock tree's sg13g2_buf_16 at its northeast corner, where 118 of route-11's 153 router markers lie, and its worst setup path (-0.56 ns) has a write arbiter sg13g2_a22oi_1 south of the descriptor drive a gate 470 um away north of the page table, along the SRAMs' west side (3.66 ns; runs/route-11). A last fix stage on route-11's routed database, which emptied the rows under the markers and buffered those drivers, moved the markers to both ends of the descriptor (93) rather than removing them and stopped in detailed routing (runs/route-12), so the cure is at placement.
- `flow/gds.py` writes the time into each GDS, so a rebuilt partition GDS no longer matches the one its sign-off run passed, and the top's lvs, drc and levels then fail (signoff-top-6).
- The ECO's incremental routing sent five new repeater nets of route-9 along the page table's east edge over its Metal4 supply pins (40 markers); `flow/reroute.tcl` routes such nets again after the ECO and left none, but the cause in the ECO is not removed.
- Top mutants 19, 97 and 107 and partition mutants 16 and 31 survive without an analysis that shows them to be invisible at the ports (94 is caught since the bench of bench-7, signoff-top-9).
- A second ECO round on a copy of route-6 cut the router's markers from 356 to 147 but moved setup only from -1.00 to -0.94 ns (runs/route-6). One was added to the top's flow for route-9's electrical misses (commit 5c9a321) and withdrawn before its first use (ed4d819), when route-10's ECO showed a placement problem that another round cannot undo; it is not in the flow.

## Documents

The specification (`doc/specification.rst`) derives the pool, page and admission rules, the clock plan and every budget. `doc/interface.rst` gives every port and register, `doc/integration.rst` what the chip integrator needs, and `doc/design_review.rst` the review findings R1 to R15 with their fixes and tests. `runs/` keeps the table of runs and a record of each. The pictures in `doc/images` are generated: the routed partition (route-7) and the placed ones by `scripts/layout_png.py` with KLayout from the DEF, the routed top (route-11) by the same script with TopMetal1 and TopMetal2 hidden (`HIDE`, `SIZE=800`), since OpenROAD's `save_image` (`scripts/layout_png.tcl`) now fails on this machine with GUI-0078.

## Build

| Command | What it does |
|---|---|
| `make place_lane`, `make place_top` | synthesis, floorplan, power grid, placement with scan chains and repair |
| `make route_lane`, `make gds_lane` | clock tree, global and detailed routing, timing ECO, extraction and GDS of the partition |
| `make views_lane` | the routed partition's LEF and one Liberty view per corner, each written in a session of its own |
| `make route_top`, `make gds_top` | the same for the top, placed against the partition's clock-tree views and routed against its final ones |
| `make signoff` | every level to GDS, `signoff run` on both levels, then the own checks |
| `make own_checks` | flat timing, scan shift, clock insertion and skew, the Gray-bus skew report, utilisation and channels, IR drop, the four-state run |
| `make ci_flow` | the partition through global placement and its floorplan check |
| `make check_lane`, `make check_top` | floorplan and scan checks of a placed level |
| `make sim` | builds the bench with Verilator and runs it |
| `make model` | both Murphi models (needs the Debian package rumur) |

Build output goes to `build/`, which starts empty. A stage reruns when the content of its inputs changes. Runs use 4 threads.

## RTL freeze

The RTL is frozen at commit ea5ddd9. From there on an RTL change needs a reason from a report, a review or a failing test, written in its commit. Two changes have been made since. Commit 37a5897 moves the LCAS adjustment off the aligner's round path, for signoff-top-2's setup miss of -1.22 ns, with a SAT proof that the new compare is the same function. The next change, for signoff-top-6's setup misses of -0.464 ns at the aligner's loss-of-alignment event and -0.380 ns at the LCAS command's completion event, takes the OR of each event after its registers instead of before them (16 registers in the aligner, 2 in the LCAS control); `scripts/rtl_equiv.sh` proves both modules sequentially equivalent to their text at commit 7dbd28f (EQUIV PASS on all 12,368 and 3,774 matched signals), and fails on a copy whose event leaves out group 0.

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only SIGNOFF PASS is signed off. It also uses Yosys with read_slang, OpenROAD, Verilator, Icarus, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, and OpenROAD-flow-scripts' platform files in `$FLOW_HOME` for the kit's technology settings. Every check that is not met stands in `signoff/pending`.

## Test

    bash .ci/run

This runs `signoff run --only lock,design` on both levels and `--only lock,design,bench,coverage,mutants` on the top (twelve jobs), the partition through global placement with the floorplan check, the top's synthesis, and `signoff run --early` on both levels, the top against views of the placed partition. The top's mutants draw over every module, the partition's included. In a fresh clone with an empty HOME on the whole machine (15 cores), CI passed 7 of 7 in 18 min 18 s at commit 2eeca6f, the mutation check taking 1,096 s of it. On ten cores beside a sign-off run it took 20 min 46 s at 9633b34.
