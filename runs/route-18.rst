route-18: the top with no net across a bank
=============================================

The top was laid out again from synthesis on the RTL of 312413b, which
brings back the registered largest-lead update of 2802bf4, with the fence
stage of 5b7595a and the ECO of 0ab399b. The partition is route-17's,
unchanged. 4 threads, 12 in detailed routing, the ECO and the reroute and
clear stages.

Cause and fix
-------------

In route-17 the detailed router left 202 markers over the east column's
banks, all on nets that joined two pin channels. Route-17's global route
guides showed 112 nets that ran across a bank on TopMetal1, the only
layer left open over the banks. 62 were inputs of the round data OR
(``pool_rdata``), whose ``sg13g2_nor4_2`` gates the placer had put in one
pair's channel with inputs from the next. Most of the others were nets of
buffers that the placement repair had put in the channels, such as the
write data's.

The fence stage now puts every gate that joins the fenced cells of two
pairs, or that stands in a pair's channel while joined to another pair
only, at the column's west edge, level with its cells (128 gates). Once
the power grid is built it also blocks TopMetal1 over every SRAM, so that
no net can cross a bank and the router takes such nets round through the
strip. The same count on route-18's global route found no net over a bank.

.. code-block:: text

   nets with global route guides over a pool bank (30 um inside its edge)
   route-17   112   (75 over bank 1, 19 over bank 3, 15 over bank 6, 3 over bank 5)
   route-18     0

Flow
----

.. code-block:: text

   stage              route-17                          route-18
   synthesis          130,625 / 62,397 cells            130,820 / 62,381 cells
   placement          -0.02 ns                          -0.28 ns, TNS -0.42 ns (ideal clocks)
   clock tree         -0.33 ns on 45                    -0.15 ns on 4, skew 0.61 ns at slow
   global route       -0.89 ns on 1,145 before repair,  -0.73 ns on 623 before repair,
                      -0.14 ns on 76 after, no overflow -0.06 ns on 1 after, no overflow
   detailed route     202 markers, 87 minutes           0 markers, 69 minutes
   extracted, pre-ECO -0.92 ns on 875                   -1.11 ns on 417
   ECO                522 markers after two diode       1,337 nets routed again, 0 markers,
                      rounds                            168 nets over the antenna ratio
   reroute, clear     290 markers, clear not ended      0 markers, nothing to clear
   final, func slow   none                              setup -0.24 ns on 48 (TNS -3.39 ns),
                                                        9 slew and 9 capacitance misses
   final, hold        none                              +0.03 ns at fast

The worst paths at placement ran from the aligner's sequencer to the
write arbiter's ``pw_ready``, and after the ECO from the LCAS command
registers (``u_lcas_ctrl.cmd_group``) and admission's stage 7 into
``group_sum``. The ECO's own estimate was -0.036 ns on one endpoint, and the
final extraction read -0.24 ns.

Antennas
--------

After the ECO's first detailed route (0 markers) 168 nets were over the
antenna ratio, many of them long Metal3 runs along the pin channels
(cumulative ratios up to about 400 against 200). The diode round put in
322 diodes, after which the router met 11,566 markers and came down to 85
in four iterations, but one worker of the fifth had not ended after 50
minutes, with the log silent, and the stage was stopped. The top's ECO now
repairs with jumpers only. Run in a copy of the build folder, the jumper
round changed nothing, and the ECO ended with 0 markers and the 168 nets
still over the ratio. That database went on through the reroute, clear
and finish stages.

The edit to ``flow/eco.tcl`` touches only the top's branch. Make ran the
partition's ECO again for it, and its database came out byte for byte the
same as before (the hash in its next stage's stamp).

Sign-off
--------

signoff-top-12 is the whole sign-off run of this layout at ea6ba8e:
SIGNOFF FAIL, with setup -0.216 ns on 45 endpoints, the 168 antenna nets,
9 slew and 9 capacitance misses and one clock pin's slew, run admit failing
at gate level from two of its four starts, and the partition's verdict not
counted since the top's RTL changed. drc, lvs and routing pass.

The own checks on the final databases (``make -k own_checks``): scan shift
passes on 2 partition and 11 top chains, core_clk across the hierarchy is
4.517 ns with 0.688 ns of skew at slow, flat timing misses setup by 0.243
ns at ``probe_half_need[0]`` and meets hold, the partition's Gray buses and
IR drop (VDD 0.953%, VSS 0.682% summed) pass, the four-state run passes,
the partition's utilisation reads 54.60% and the channel between partition
0 and banks 6 and 7 379.2 um.

Not run
-------

The release runs were not made. No second timing ECO was tried, since
the finish stage ended at 13:56 and the session had room for one sign-off
run only.

Next
----

The antenna nets need diodes before the ECO's routing or a repair that the
router can finish: diodes placed at global route with a wider margin on the
channel nets, or the ECO's diode round limited to nets whose diode has a
free site beside it. The setup paths into ``group_sum`` and from
``cmd_group`` are logic depth, which the clock tree's gated branch makes
worse by its skew.
