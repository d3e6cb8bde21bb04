# Mundilfari-DDC

Mundilfari-DDC is the paged differential-delay compensation buffer of a four-port STM-1 Ethernet-over-SDH mapper, built in IHP SG13G2 at 103.68 MHz. Four identical hardened lane partitions (`ddc_lane`) take the Telecom buses, map time slots to VC-4, VC-3 and VC-12 members and write each member's payload as 64-bit words. The top (`ddc_top`) holds the shared page pool of eight 1024x64 SRAMs, the page manager, the read aligner that releases each group in sequence order to the GFP deframer, and the LCAS control behind a register port.

![ddc_top after placement, partitions as abstracts in the west column, pool banks in the east, keep-out at the northeast](doc/images/ddc_top_placed.png)

The design is not signed off. Both levels are placed but not yet routed, and the bench fails one of its seven runs.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk, slow corner, placed | WNS -0.48 ns or better before the clock tree | -1.07 ns partition, -0.84 ns top | runs/place-1 |
| lane clocks, placed | 51.44 ns | +2.67 ns partition | runs/place-1 |
| Payload on the deframer link | at least 595 Mbit/s | 599.04 Mbit/s | runs/bench-3 |
| Backlog of a 200 us stall drained | about 60 us (finding R1) | 59.4 us | runs/bench-3 |
| Bench runs | all pass, under 40 s together | 6 of 7 pass, 648 s | runs/bench-3 |
| Partition utilisation | 53% | 54.3% | runs/place-1 |
| Cells, partition | estimate 15,000, limit 30,000 | 15,729, 14,589 logic | runs/place-1 |
| Cells, top | estimate 17,000, limit 34,000 | 115,259, 52,610 logic at NUM_GROUPS 16 | runs/synth-top-1 |
| core_clk insertion and skew | 5.1 ns, 0.8 ns | no clock tree yet | |
| Gray buses | 8 ns, 1.5 ns spread | no clock tree yet | |
| Static IR drop | 1.0% partition, 2.0% top | not routed yet | |

## Documents

The specification (`doc/specification.rst`) derives the pool, page and admission rules, the clock plan and every budget. `doc/interface.rst` gives every port and register, `doc/integration.rst` what the chip integrator needs, and `doc/design_review.rst` the review findings R1 to R15 with their fixes and tests. `runs/` keeps the table of runs and a record of each.

## Build

| Command | What it does |
|---|---|
| `make place_lane`, `make place_top` | synthesis, floorplan, power grid, placement with scan chains and repair |
| `make ci_flow` | the partition through global placement and its floorplan check |
| `make check_lane`, `make check_top` | floorplan and scan checks of a placed level |
| `make sim` | builds the bench with Verilator and runs it |
| `make model` | both Murphi models (needs the Debian package rumur) |
| `tests/xcheck/run.sh` | four-state Icarus run of `ddc_top`: no control output unknown after reset |

Build output goes to `build/`, which starts empty. Routing, clock trees, GDS and `make signoff` are not written yet. The placement figures come from the RTL before the last two engine fixes (runs/place-1).

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only SIGNOFF PASS is signed off. It also uses Yosys with read_slang, OpenROAD, Verilator, Icarus, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, and OpenROAD-flow-scripts' platform files in `$FLOW_HOME` for the kit's technology settings. Every check that is not met stands in `signoff/pending`.

## Test

    bash .ci/run

This runs `signoff run --only lock,design` on both levels and `--only lock,design,bench` on the top, the partition through global placement with the floorplan check, the top's synthesis, and `signoff run --early` on both levels. Mutants join once the bench passes, and coverage at RTL freeze.
