=============================================
15 One make signoff call from an empty folder
=============================================

Run 14 needed two calls of ``make signoff`` and a fifth ECO round run by
hand. Run 15 is one ``make signoff`` call at commit 1595987, on the RTL
of commit 58f96d4, in a clean checkout with ``build/`` linked to an
empty folder, with the five ECO rounds of the top now in ``make
top_eco``. It ran on a new machine of the same kind, at the flow's pinned
8 threads, beside run 16 from its second hour.

Result
======

Every step passed, in 2 hours 44 minutes of wall time:

.. code-block:: text

   PASS  signoff_jpm_bank     1043 s  SIGNOFF PASS jpm_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  release_jpm_bank      388 s  SIGNOFF PASS jpm_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  release_jpm_top      1261 s  SIGNOFF PASS jpm_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  flat_timing           466 s  check_flat_timing: PASS: modes func shift mbist, corners slow fast typ
   PASS  signoff_jpm_top      2967 s  SIGNOFF PASS jpm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  check_handoff           6 s  check_handoff: PASS: jpm_top: LEF, netlists, 3 corners of Liberty and SPEF, 3 modes of SDC agree

Both ``--record`` runs left ``runs/signoff.csv`` unchanged: every figure
that it holds for both levels equals run 14's to the last digit, and so
do the project checks (setup +0.007 ns in the bank and +0.182 ns at the
top, hold +0.019 and +0.056 ns at fast, clock slew 97.9 and 85.7 ps,
idle power 4.94% of peak, drop of both levels 1.21% on VDD at 1.25 times
peak). The flow is therefore deterministic at its thread count from an
empty folder, and the layouts of run 14 are those of commit 1595987.

The bank's layout took 26 minutes here, against 55 in run 14 on the
earlier machine, and the top's 42 minutes against 71.

Not covered
===========

The hand-off SDC of this run still sources the sign-off command's
helper, since the change that names the reference pins came after
commit 1595987. Run 16 carries it.
