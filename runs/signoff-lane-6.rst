signoff-lane-6: the partition's whole run with passing mutants
=============================================================

``signoff run signoff/ddc_lane.toml --record`` on the partition of route-5
(rebuilt in route-6 with the same figures), from a worktree at commit
66fef2d, started on three cores and given nine once the top's groups had
finished. It was still running when this record was written, in gatesim
(the bench on the synthesised and final netlists) and mutants. Of the
checks it had finished by then, all but rtl passed:

=========== ======== ==================================================================
Check       Result   Figure
=========== ======== ==================================================================
lock        pass
design      pass
bench       pass     11 of 11 items; the runs took 89 s of CPU in all
coverage    pass
size        pass
equiv       pass
structure   pass
crossings   pass
placement   pass
macros      pass
grid        pass
routing     pass
antenna     pass
power       pass
ir          pass
drc         pass
lvs         pass
corners     pass
parasitics  pass
slack       pass
clocks      pass
electrical  pass
sdc         pass
constrained pass
exceptions  pass
=========== ======== ==================================================================

The rtl check then failed after 8,885 s:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 8885 s
     fail registers: 3249 of 4764 registers' next states differ from the RTL
     fail macros: 87 of 458 macro inputs differ from the RTL
     note: 9 registers of the RTL have no partner: u_ebuf.write_pointer[8],
           u_ebuf.read_gray[8], u_lane_cfg.lane_state[0], u_assembler.state[0], op_arm and 4 more
     note: 8 registers of the final netlist have no partner: u_assembler.state[0..3],
           u_lane_cfg.lane_state[0] and 3 more

The partition's RTL is unchanged since ea5ddd9, and its netlist comes from
the same synthesis script as route-5's, on which signoff-lane-5 passed this
check. Synthesis re-encodes the assembler's state one-hot and merges the
top bits of the elastic buffer's binary and Gray pointers, which leaves the
registers above without partners. We have not found why the check now
fails where it passed before; the machine was heavily loaded during the
run. It stands open in ``signoff/pending``.

The mutant check at the same RTL and bench passed on its own (mutants-4,
26 of 30 and 19 of 20). Gatesim, mutants, levels, goals, record and
the project checks of this run have no verdict here. Because the run was
started with ``--record``, runs/signoff.csv is only renewed when it ends.
