Run 29: the metal ECO on the changed RTL, and the ECO revisions' sign-offs
==========================================================================

Run 28 built every layout from the RTL with the mends of faults F33 to F35,
but the metal ECO's patch script stopped on the new timing ECO layout (fault
F37), and the timing ECO's sign-off had not ended. This run mends the patch
script, builds the metal ECO revision on run 28's timing ECO layout, runs
its own checks, and signs off both ECO revisions.

How it ran
----------

Two clones of commit 789d903 held run 28's build folders: the first the
base, the timing ECO and the grade as run 28 built them, the second a copy
of the same timing ECO layout (its final netlist and DEF byte for byte the
first's).

- 05:14: in the first clone, ``make signoff-eco eco-checks
  SIGNOFF_FLAGS=--record``. No stage was redone: the sign-off read run 28's
  timing ECO layout.
- 05:20 to 05:24: ``make metal`` in the second clone with the changed
  patch script (below; committed unchanged as 1b951e6): patch, routing of
  the touched nets, splice, finish and GDS in under four minutes.
- 05:24 to 05:31: ``make metal-checks`` in the second clone.
- 05:32: the second clone moved to commit 1b951e6 (the script the same byte
  for byte, so no stage was redone) and ran ``make signoff-metal
  SIGNOFF_FLAGS=--record``, beside the timing ECO's sign-off.

The patch script
----------------

The old script gated the load decode's net, driven by an AND3x1 at x =
227 um, once, and copied the two select gates behind it. The nearest spare
of any kind stands 24 um from that net, beyond the 15 um that a tap of an
x1 existing net may reach, so no chain was found. The script now gates each
select gate at its output, among its tree's buffers in the east band, from
a truth table of the select gate with the load decode at its keeping value:

- ``_086315_`` (AND2x2, output ``_016649_``): held, 0, so an AND2x2 spare
  with the held bit's complement;
- ``remap29661`` (NOR2x2, output ``net29377``): held, the complement of its
  other input ``net11494``, which the select implies, so an OR2x2 spare of
  the select and a NOR2x1 spare of the held bit's complement and
  ``net11494``.

The gated select takes over the branches of its tree that reach the output
registers alone. Below ``rebuffer12141`` (BUFx4) those branches would have
put 18 pins on the gated select one by one, since three buffers under it
also reach the generator's state registers (``remap29833``) and one branch
the slice counter (``rebuffer29163``). Where that count passes eight, the
buffer moves whole and the two branches to other registers go back to the
net that it left (``net21337``).

.. code-block:: text

   metal patch: 2 select gates gated at their outputs, 7 branches moved to the gated selects, 2 branches below them given back to the ungated trees
   metal patch: load decode on net _016648_, which keeps the outputs at 0, feeding the select gates _086315_ remap29661
   metal patch: 6 repeaters, longest hop 46.7 um; 0 sinks needed a reach beyond the plan's
   metal patch: 27 spares (AND2x2 2, AO22x1 2, AOI21x1 1, BUFx2 3, DFFHQNx1 1, INVx1 6, NAND2x1 2, NOR2x1 4, OAI21x1 1, OR2x2 5), 11 existing pins moved

Metal stage
-----------

.. code-block:: text

   metal patch: 55 nets touched, 28 wires taken up
   metal route: held 110077 nets as special wires, routing 55
   metal route: 0 violations left by the router
   metal: 0 violations in the routed layout
   metal: slow setup WNS 9.1 ps, hold WNS 29.9 ps
   metal: fast setup WNS 303.2 ps, hold WNS 7.4 ps
   metal: shift_slow setup WNS 536.6 ps, hold WNS 29.9 ps
   metal: shift_fast setup WNS 780.6 ps, hold WNS 7.4 ps
   metal: slow 0 pins over the slew limit
   metal: 27 patch nets

The worst setup path through the patch had +117.7 ps at SS in the stage's
extraction (the core reset through the NOR2 select and its gate to
``warp_homography[209]``).

Own checks
----------

``make metal-checks``:

.. code-block:: text

   eco changes: PASS 0 added (at most 0), 0 moved (at most 0), 0 resized, 0 removed, of 105490 base cells
   eco setup: PASS all 123660 endpoints that met setup in the base still meet it, largest loss 133.5 ps at func slow u_warp_gen.warp_homography[216]$_SDFFE_PP0P_/D
   mask layers: 41 of 486 windows hold a changed shape, listed in build/olney_pwg/metal/checks/changed_windows.txt
   mask layers: masks that differ: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   mask layers: PASS, only metal and via layers differ
   metal bench: 0 of 2 runs failed

Both equivalence steps passed (the patched synthesis against the patched
RTL, and the metal ECO's netlist against the patched synthesis). The
endpoint with the largest loss keeps +119.7 ps at SS.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL olney_pwg_eco (not signed off): 27 passed; failed: rtl; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL olney_pwg_metal_eco (not signed off): 27 passed; failed: rtl; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The timing ECO's sign-off ended at 07:56 (rtl at 9,713 s), the metal ECO's
at 08:45 (rtl at 11,346 s). Both rtl checks failed as in fault F24:

.. code-block:: text

   timing ECO: fail registers: 1224 of 11690 registers' next states differ from the RTL
               note: 2777 registers of the RTL have no partner: u_reg_file.gyro_scale_shadow[52], ...
               note: 2777 registers of the final netlist have no partner: u_live_att.gyro_bias_q[0][0], ...
   metal ECO:  fail registers: 1662 of 11690 registers' next states differ from the RTL
               note: 2778 registers of the RTL have no partner: u_reg_file.gyro_scale_shadow[52], ...
               note: 2778 registers of the final netlist have no partner: spare_0_dffhqnx1_21, u_live_att.gyro_bias_q[0][0], ...

Both folders hold the second read of the RTL (``read_slang-optimised``)
that the passing runs lack. In the timing ECO's the first read ended at
05:34 and the second began at 07:17, 103 minutes later; in run 28's base 98
minutes later; in the metal ECO's, whose first read took 88 minutes beside
the other sign-off, 85 minutes later. Run 28's grade, which passed, ran its
proof 68 minutes after its read. That fits a time-out of the proof at the
configurations' patience of 3, inferred from these times alone, so the
configurations now set a patience of 6 (commit 6e336ae).

The mutant rows gave 25 of 30 with the five survivors of the ``tool:``
rows, on both. Every other check passed; the figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Timing ECO
     - Metal ECO
   * - setup slack, func SS
     - +18.1 ps
     - +18.1 ps
   * - hold slack, FF (10 ps uncertainty)
     - +6.9 ps
     - +6.9 ps
   * - shift setup, SS
     - +547.4 ps
     - +547.4 ps
   * - worst slew, SS (limit 150 ps)
     - 130.6 ps
     - 130.6 ps
   * - IR drop, VDD
     - 1.25% (8.72 mV)
     - 1.25% (8.72 mV)
   * - cells added, moved, resized
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted (goal at most 100)
     - 0
     - 55
   * - synthesized cells of the reference RTL
     - 80,465
     - 77,005 (the patched RTL)
   * - power at TT (estimate)
     - 97.1 mW
     - 97.1 mW
   * - DRC (98 windows), LVS
     - 0, pass
     - 0, pass
   * - coverage (lines, branches)
     - 98.7%, 97.8%
     - 98.7%, 97.8%

The timing ECO's own checks (``make eco-checks``) passed: no cell added,
moved or removed, every endpoint that met setup in the base still meets it,
setup WNS +9.1 ps at SS in the flow's extraction, the macros and 110,326
supply shapes unchanged.

``--record`` renewed the timing ECO's and the metal ECO's rows of
``runs/signoff.csv``.
