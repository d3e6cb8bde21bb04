models-1: the two Murphi models
===============================

``make -C model model page_faults faults`` with rumur and ``gcc -O2
-mcx16``.

============== ======================================== ========== ======
Model          Size                                     States     Time
============== ======================================== ========== ======
lcas_messages  3 members, 1 group, 6 pages of 2 words   27,489,249 55 s
page_pipeline  2 members, 4 pages of 2 words, ring of 2 1,408,526  72 s
============== ======================================== ========== ======

Neither found an error with every rule in place. Each rule turned off gives
a counterexample: the boundary taken from the read side (R5), a splice that
does not wait for a queued grant (R6, in both models), no filler for a
failed member's remove, a stale word that becomes the first word after a
quick re-add, the grant's link written late (R3), and no return to the ring
(review case R13).

The message model checks deadlock as stuck states only, because its
liveness property did not finish in five minutes. The cycle model checks
liveness but has pages of two words, because four did not finish, and no
arbitration between waiting requests. The stale-word counterexample led to
the rule that an add arms its lane before its descriptor.
