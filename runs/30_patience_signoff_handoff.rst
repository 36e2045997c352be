Run 30: sign-offs at a patience of 6, and the hand-off views of the new layouts
==============================================================================

Runs 28 and 29 left the base, the timing ECO and the metal ECO each at
SIGNOFF FAIL on the rtl check alone (fault F24), the check having taken a
second read of the RTL about 100 minutes into its proof. Commit 6e336ae set
every configuration's patience to 6, to see whether a time-out decides that
second read. This run signs the base and the metal ECO off again with it,
on the same layouts, and builds the hand-off views of the four layouts of
runs 28 and 29.

How it ran
----------

- 08:02: in the clone of run 28 (moved to commit 6e336ae; no stage was
  redone), ``make signoff-run SIGNOFF_FLAGS=--record``: the base's
  sign-off on run 28's layout, beside run 29's metal ECO sign-off until
  08:45.
- 08:52: in the clone of run 29's metal ECO (moved to commit 6e336ae; no
  stage was redone), ``make signoff-metal SIGNOFF_FLAGS=--record``, beside
  the base's.
- 08:56 to 09:31: in the first clone, with run 29's metal ECO folder copied
  into its build folder, ``nice -n 19 make -k -j 2 handoff
  check-models-fault``: the views of the base, the timing ECO, the metal ECO
  and the grade. No layout stage was redone.

Hand-off views
--------------

``make handoff`` ended with exit 0 and every step log clean. Each of the
twelve model checks (four revisions, three corners) passed: every port
within 3 ps of the flat block in the hand-off, driven and loaded
conditions. ``make check-models-fault`` failed on each of its three damaged
models in the condition that it names, as it must:

.. code-block:: text

   model check: failed on the arc fault in the hand-off condition, as it must
   model check: failed on the edge fault in the driven condition, as it must
   model check: failed on the load fault in the loaded condition, as it must

Insertion delay at the flops in the hand-off constraints, functional mode,
SS (from each revision's measurement log):

.. code-block:: text

   base   core_clk 14435 flops, insertion 224.3 ps early, 264.8 ps late, 244.6 ps mean
   base   cfg_clk 88 flops, insertion 96.6 ps early, 112.3 ps late, 104.4 ps mean
   metal  core_clk 14435 flops, insertion 224.4 ps early, 264.9 ps late, 244.7 ps mean
   metal  cfg_clk 88 flops, insertion 96.6 ps early, 112.3 ps late, 104.5 ps mean
   grade  core_clk 14435 flops, insertion 226.7 ps early, 267.4 ps late, 247.0 ps mean
   grade  cfg_clk 88 flops, insertion 67.1 ps early, 78.6 ps late, 72.8 ps mean

The timing ECO's figures equal the base's. The integration notes' tables
were not generated again from these views (``scripts/integration_tables.py``
needs the sign-off reports of all four levels from one build folder, and
its captions name release 1.3's layouts), so the notes still give release
1.3's figures.

Verdicts
--------

The base's sign-off at a patience of 6 ended at 10:55, after 10,307 s
in its rtl check:

.. code-block:: text

   SIGNOFF FAIL olney_pwg (not signed off): 26 passed; failed: rtl; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check failed as in runs 28 and 29: its outputs item proved 474 of
474 outputs equal, and its registers item reported 1,224 of 11,690 next
states different, with 2,777 registers of each side without a partner.
Its folder holds the second read of the RTL, written at 10:06, about 120
minutes after the check began, against about 100 minutes at a patience of
3: the time-out does not decide the second read, and commit 261392f set the
patience back to 3. The points list of the check (7,519 lines) gives the
unpaired registers by name. In the second read (a flattening read with
``opt -full``), a two-dimensional register keeps one flat index
(``u_live_att.gyro_bias_q[82]`` against the netlist's
``u_live_att.gyro_bias_q[0][0]``), and registers that drive a wire between
units are named after that wire: 112 bits each of ``live_q``, ``extrap_q``
and ``q_diag``, 84 of ``live_w``, 54 each of ``gyro_scale`` and
``accel_scale``, 28 each of ``r_pos`` and ``r_att``. The 1,224 next states
reported different lie in the units that read those registers
(``u_warp_gen`` 883, ``u_warp_mul4`` 232, ``u_reg_file`` 32,
``u_meas_update`` 29, ``u_mac_engine`` 28, ``u_nominal_prop`` 20). Why the
check takes the second read on the base and not on the grade is not shown.

Every other figure equals run 28's (setup +18.1 ps at SS, hold +11.9 ps at
FF; mutants 25 of 30, the same five survivors). The run's ``--record`` wrote
the same 16 figures to ``runs/signoff.csv``, which did not change.

The metal ECO's sign-off at a patience of 6 was still running when the
session ended at about 11:05, which ended it: it gave no verdict.

Own equivalence stand-in
------------------------

``make synth-equivalence`` (the target that commit 64639e5 adds, run
before it was committed) proved the base's synthesized
netlist of run 28 equal to the RTL, scan held off, in about two minutes
(exit 0, verdict EQUIVALENT, registers matched freely). With the sign-off's
equiv check of the final netlist against the synthesized one, which passes,
it covers the final netlist. ``make synth-equivalence-fault`` runs the same
proof against the metal ECO's patched RTL, which adds ``CONTROL``; it ended
at 11:04 with NOT-EQUIVALENT (exit 1), so the stand-in fails on that input,
as it must.
