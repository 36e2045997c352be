Run 27: one make signoff from a clean checkout
==============================================

The first whole ``make signoff`` with the two chains side by side (the base
and then its timing ECO, the grade and then the metal ECO), from a clean
clone of commit b765395 (release 1.3's code, run 26's documents), beside the
lock, with ``build`` a link to an empty folder and nothing else running on
the machine. No ``--record``, so the record check compares each level with
``runs/signoff.csv``.

How it ran
----------

- 05:51: ``make signoff``. The base and the grade were built to GDS in
  minutes, and their sign-offs ran side by side (six jobs each).
- 08:00 to 08:02: the grade's and the base's sign-offs ended. The base
  chain went on with its own checks and then the timing ECO's layout and
  sign-off. The metal chain stopped at once: "No rule to make target
  ``build/olney_pwg/eco/final/olney_pwg.v``", the timing ECO's netlist, which
  the ECO stage writes beside its DEF without a rule that names it. The
  timing ECO's layout did not exist yet, so the metal ECO was not built and
  its sign-off did not run (fault F32).
- 08:24: commit 75d4f14 names the netlist in the ECO stage's rule. The clone
  was brought to it (``git pull``; it changes ``flow/eco.mk`` and documents,
  none of them an input of a running sign-off), and ``make -k signoff-metal
  metal-checks`` built the metal ECO on the timing ECO's layout, which then
  existed, and ran its sign-off beside the timing ECO's.
- 10:02: the top make ended with exit 2 after 4 h 11 min 37 s (the grade's
  and the timing ECO's rtl checks failed, and the metal chain had stopped).
- 10:48: the metal ECO's sign-off and its own checks ended (exit 0 of
  that make, 2 h 24 min after its start).

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL olney_pwg_fast (not signed off): 27 passed; failed: rtl; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN olney_pwg (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL olney_pwg_eco (not signed off): 28 passed; failed: rtl; open: mutants; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN olney_pwg_metal_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults

The grade's and the timing ECO's rtl checks failed as in fault F24:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 7001 s
           fail registers: 1224 of 11672 registers' next states differ from the RTL: u_mac_engine.addend_q[0], ...
           note: 2777 registers of the RTL have no partner: u_reg_file.gyro_scale_shadow[52], ...
           note: 2777 registers of the final netlist have no partner: u_live_att.gyro_bias_q[0][0], ...

Their final netlists, DEFs and synthesis netlists are byte for byte those of
run 26, where the same checks passed, and the timing ECO's netlist is the
one whose rtl check passed for the base in this run. The failing checks'
folders hold a second read of the RTL, with a flattening optimisation, and
an ABC run with a conflict limit of 100; the passing ones read the RTL once
and ran ABC with a limit of 3,000. Only the sign-offs were on the machine
(one-minute load average 3.4 to 13.9 on 15 cores, sampled every five minutes, at most 29.5 GB in use). What makes the
check take the second path was not found.

The metal ECO's rtl check passed (against the patched RTL), as did the
base's. Every other check of the four passed, the record check among them (every
recorded figure within its tolerance), and the mutant checks gave 25 of 30
again, open under their ``tool:`` rows, with the same five survivors.

Figures
-------

Every figure equals run 26's, the metal ECO's too (setup +22.2 ps, hold
+6.7 ps at FF, 60 nets rerouted against 100): setup +22.2 ps (func, SS) in the base and the
timing ECO, +14.9 ps in the grade; hold at FF +11.7 ps in the base, +6.7 ps
in the timing ECO at 10 ps uncertainty, +12.9 ps in the grade; worst slew
121.3 ps (125.7 ps in the grade); IR drop 1.25% (1.36%); 96.7 mW (106.7 mW)
as estimates; 102,589 (109,492) placed cells; DRC 0 on the default sample
and LVS passing; coverage 98.6% of lines and 97.8% of branches.

Project checks
--------------

- Base: scan shift through nine chains, four-state (synthesis and final
  netlists), targets (SLVT 0%, skew 22.8 ps at SS against 30 ps): pass.
- Grade: scan shift, four-state, targets (skew 19.2 ps at SS and 24.3 ps at
  FF against the tree's 25 ps) and the same-floorplan check: pass.
- Timing ECO: no cell added, moved, resized or removed of 102,609; all
  123,516 endpoints that met setup in the base still meet it; setup WNS
  +13.0 ps func SS (flow); 20 macros and 110,326 supply shapes unchanged:
  pass.
- Metal ECO: no cell added, moved, resized or removed of 102,609; all
  123,516 endpoints that met setup in the timing ECO still meet it (largest
  loss 328.6 ps, shift mode at SS); only M1 to M7 and V1 to V6 differ from
  the timing ECO's GDS, in 57 windows; the patched synthesis equals the
  patched RTL (first step, in the metal chain before it stopped) and the
  metal netlist equals the patched synthesis (second step); the patched
  bench passes 2 of 2 runs: pass. The metal ECO's final DEF is byte for
  byte run 26's.

Wall time
---------

The base's and the grade's sign-offs took about 2 h 5 min side by side
(7,473 s and 7,328 s by their last checks); the timing ECO's 1 h 57 min
(7,001 s). The top make, with the metal chain stopped, took 4 h 11 min.
The metal ECO's sign-off took 2 h 18 min (8,291 s by its last check),
beside the timing ECO's.
