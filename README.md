# Mundilfari-DDC

Mundilfari-DDC is the paged differential-delay compensation buffer of a four-port STM-1 Ethernet-over-SDH mapper, built in IHP SG13G2 at 103.68 MHz. Four identical hardened lane partitions (`ddc_lane`) take the Telecom buses, map time slots to VC-4, VC-3 and VC-12 members and write each member's payload as 64-bit words. The top (`ddc_top`) holds the shared page pool of eight 1024x64 SRAMs, the page manager, the read aligner that releases each group in sequence order to the GFP deframer, and the LCAS control behind a register port.

![ddc_lane routed: SRAMs on the north and south edges, lane logic in the west, core logic and ports in the east](doc/images/ddc_lane_routed.png)

The design is not signed off. The partition (route-7) is routed to GDS with no DRC marker at 52.8% utilisation, and its whole sign-off run passed every check (signoff-lane-9, at commit f88203b, with mutants still running at this writing; signoff-lane-7 passed mutants at 26 of 30 and 19 of 20). The top of route-7, on that partition, reached detailed routing with 192 router markers, but its ECO did not converge and was stopped, so the top's sign-off figures are still those of route-6 on route-6's partition: 356 router markers over bank 6 and the descriptor SRAM, hold met in every mode at every corner, setup missed at the slow corner by 0.897 ns on 78 endpoints (signoff-top-3). Every open item is in `signoff/pending`. The RTL was frozen at commit ea5ddd9 and changed once since, with its reason (see below).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload on the deframer link | at least 595 Mbit/s | 599.04 Mbit/s | runs/bench-5 |
| Backlog of a 200 us stall drained | about 60 us (finding R1) | 59.6 us | runs/bench-5 |
| Bench runs | all pass, under 40 s together | 7 of 7 pass, 89 to 90 s of CPU | runs/signoff-top-3, runs/signoff-lane-6 |
| Coverage, lines and branches | 90% each | 98.6%, 97.1% (partition's bench 99.7%, 97.1%) | runs/coverage-1 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30, 17 of 20; partition 26 of 30, 19 of 20 | runs/mutants-5, runs/mutants-4 |
| core_clk, placed, slow corner | WNS -0.48 ns or better | +0.01 ns partition, +0.02 ns top | runs/route-1 |
| core_clk setup and hold, partition routed and extracted | 0 ns | -0.36 ns before the ECO; after it +0.008 ns setup and +0.031 ns hold in sign-off, 0.00 and +0.03 ns in the flow | runs/route-5, runs/signoff-lane-5 |
| Partition DRC, antennas, LVS | clean | DRC, antennas, LVS, routing pass | runs/signoff-lane-7 |
| core_clk setup, top after clock tree | 0 ns | -0.99 ns (32 endpoints) after the tree, -0.99 ns (461) after global routing and its repair | runs/route-6 |
| core_clk setup and hold, top routed and extracted | 0 ns | -3.45 ns before the ECO; after it -0.897 ns setup at 78 endpoints in sign-off, hold met in every mode and corner | runs/route-6, runs/signoff-top-3 |
| Top DRC | clean | 356 router markers after the ECO, 224 over the north pool pair and 132 over the descriptor SRAM; sign-off finds 33 shorts, LVS 14 | runs/route-6, runs/signoff-top-3 |
| core_clk insertion, partition | 1.6 ns planned | 1.76 ns mean, 1.87 ns max, skew 0.30 ns | runs/route-5 |
| core_clk insertion and skew, top sinks | 5.1 ns, 0.8 ns | 3.65 to 4.27 ns, 0.61 ns after the tree | runs/route-6 |
| core_clk across the hierarchy, final | 5.1 ns, 0.8 ns | 4.844 ns max at pool 6, skew 1.405 ns (earliest 3.439 ns in a partition) | runs/signoff-top-3 (`scripts/clock_tree.sh` on route-6) |
| lane_clk insertion and skew | 2.7 ns, 0.5 ns | 1.75 ns max, 0.22 ns after the tree; 2.00 ns, 0.24 ns final | runs/route-5 |
| Partition utilisation | 53% | 47.3% placed, 52.80% routed | runs/route-7 (`scripts/check_area.tcl`) |
| Cells, partition | estimate 15,000, limit 30,000 | 16,229, 14,970 logic | runs/route-7, runs/signoff-lane-7 |
| Cells, top | estimate 17,000, limit 34,000 x 1.5 | 54,399 logic at NUM_GROUPS 16 | runs/signoff-top-3 |
| Gray buses, inside the partition | 8 ns, 1.5 ns spread | latest 2.13 ns, spread 0.35 ns at slow; 0.88 ns, 0.15 ns at fast | runs/route-7 (`scripts/gray_skew.sh`) |
| Static IR drop | 1.0% partition, 2.0% top, 3% summed | VDD 0.094% partition, 0.827% top, 0.921% summed; VSS 0.053%, 0.760%, 0.813% | runs/signoff-top-3 (`scripts/ir_drop.sh` on route-6) |
| Power, typical corner, run workload | none | 9.78 mW partition, 44.83 mW top | runs/signoff-lane-5, runs/signoff-top-3 |

Every miss stands in `signoff/pending` with its figure.

## Known weaknesses

These were found by the models, the bench, probes of the bench or reading, and are not fixed yet.

- The bench has no LCAS remove at a page end or at an offset-63 write (finding R6 is covered by both models only), no LCAS add posted just before N2 (R14), and no pointer jump on a VC-12 member (R10).
- After a group loses alignment on pool exhaustion, FREE_PAGES stays at 0 for about 100 us, or until about 25 us after that group is disabled, and a paged member of another group that needs a page in that time loses alignment too. Run errors passes at its present timing; a shorter warm-up, tried on a copy of the bench to bring it towards 40 s (101 s for the seven runs), moved the phase so that the check that group 0 is unaffected failed. That copy was not adopted, and the RTL is unchanged.
- In the flow's own SDC, scan_en is bounded at 8 ns from the top's port, which the partitions' views (4.85 ns of setup on their scan_en pins) cannot meet. Both sign-off modes hold scan_en by case analysis, so only the flow's reports show it.
- `flow/timing_summary.tcl` repeats the slack loop of `flow/place.tcl`.
- Route-7's floorplan puts the page manager SRAMs in a row across the strip, which splits the LCAS control (-4.03 ns at global route) and leaves 163 router markers over the descriptor; its ECO did not converge (runs/route-7). A floorplan with the SRAMs on the pool column's face overflowed at the middle pool pair's channel.
- In route-6 the top's router crosses bank 6 on TopMetal1 with the pool column's nets for pools 6 and 7, in a band 90 um wide at the bank's east end, and crosses the descriptor SRAM (turned R90) on Metal5 between the via stacks of its supply pins. Route-6 keeps 356 markers there, which sign-off reads as 33 shorts and LVS as 14. Blocking or halving TopMetal1 over bank 6 in global routing overflowed at the middle pool pair instead (runs/route-6), for a reason not yet found.
- The top's worst setup paths run from the page manager's bank select through the pool read-data multiplexer, where pools 6 and 7 arrive from the north channel on long wires (-0.897 ns in signoff-top-3).
- Top mutants 19, 94, 97 and 107 and partition mutants 16 and 31 survive without an analysis that shows them to be invisible at the ports.
- A second ECO round on a copy of route-6 cut the router's markers from 356 to 147 but moved setup only from -1.00 to -0.94 ns (runs/route-6); it is not in the flow.
- The ECO's antenna round was given three checks; the tool warns that it should take one when its source is detailed routing (GRT-0121).

## Documents

The specification (`doc/specification.rst`) derives the pool, page and admission rules, the clock plan and every budget. `doc/interface.rst` gives every port and register, `doc/integration.rst` what the chip integrator needs, and `doc/design_review.rst` the review findings R1 to R15 with their fixes and tests. `runs/` keeps the table of runs and a record of each. The pictures in `doc/images` are generated: the routed partition (route-7) and the placed ones by `scripts/layout_png.py` with KLayout from the DEF, the routed top (route-6) by `scripts/layout_png.tcl` with OpenROAD's `save_image`, which now fails on this machine with GUI-0078.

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

The RTL is frozen at commit ea5ddd9. From there on an RTL change needs a reason from a report, a review or a failing test, written in its commit. One change has been made since: commit 37a5897 moves the LCAS adjustment off the aligner's round path, for signoff-top-2's setup miss of -1.22 ns, with a SAT proof that the new compare is the same function.

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only SIGNOFF PASS is signed off. It also uses Yosys with read_slang, OpenROAD, Verilator, Icarus, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, and OpenROAD-flow-scripts' platform files in `$FLOW_HOME` for the kit's technology settings. Every check that is not met stands in `signoff/pending`.

## Test

    bash .ci/run

This runs `signoff run --only lock,design` on both levels and `--only lock,design,bench,coverage` on the top, the partition through global placement with the floorplan check, the top's synthesis, and `signoff run --early` on both levels, the top against views of the placed partition. Mutants are not in CI, because one run of the check takes about 80 minutes on three cores at either level (runs/mutants-4, runs/mutants-5), against CI's budget of about 20 minutes.
