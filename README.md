# Mundilfari-DDC

Mundilfari-DDC is the paged differential-delay compensation buffer of a four-port STM-1 Ethernet-over-SDH mapper, built in IHP SG13G2 at 103.68 MHz. Four identical hardened lane partitions (`ddc_lane`) take the Telecom buses, and the top (`ddc_top`) holds the shared page pool, the read aligner and the LCAS control.

The repository holds only the locked limits of both levels, their sign-off configurations and the CI script so far. No RTL, testbench, constraints, flow or layout exist yet, so there is no layout picture and no measured result.

## Targets and results

| target | limit | measured |
|---|---|---|
| core_clk, slow corner | 9.645 ns | not built |
| lane clocks | 51.44 ns | not built |
| payload on the deframer link | at least 595 Mbit/s | not built |
| partition utilisation | 53% | not built |
| static IR drop | 1.0% partition, 2.0% top | not built |

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only SIGNOFF PASS is signed off. The design is not signed off.

## Test

    bash .ci/run

This runs `signoff run --only lock` on both levels. The checks that are not run yet are listed in signoff/pending.
