Run 28: make signoff on the RTL with the mends of faults F33 to F35
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 789d903,
beside the lock, with ``build`` a link to an empty folder. The RTL differs
from release 1.3's by the mends of faults F33 (``live_att`` takes
``HALF_DT`` at its rate step), F34 (the time base and the extrapolation
follow ``OLNEY_CYCLES_PER_US``, 1,056 in the grade) and F35 (the search
reads the oldest sample first and answers a rewritten slot from the
checkpoint), so every layout was built again. ``--record`` renews
``runs/signoff.csv``, whose figures all change with the new layouts.

How it ran
----------

- 22:54: ``make signoff``. The base and the grade were built to GDS in
  about four minutes each, and their sign-offs ran side by side (six jobs
  each). A CI dry run of the same commit ran beside them for the first 40
  minutes (it passed in 2,320 s), so the first sign-offs had more load than
  in run 27.
- 01:52: the timing ECO's sign-off started. At 04:33, after 9,261 s, 27
  of its checks had passed and none had failed (slack, electrical,
  gatesim, routing, drc, lvs, frozen and goals among them); rtl and
  mutants had not ended, and the session ended with them running.
- 01:47 and 01:53: the base's and the grade's sign-offs ended (9,936 s and
  10,318 s by their last checks). The chains went on with the project's
  checks, then the timing ECO's layout and sign-off, and the metal ECO's
  layout and sign-off.

Layouts
-------

Synthesis counted 80,485 cells for the base (77,623 for release 1.3's RTL)
and 81,246 for the grade, each with 14,467 registers (sign-off's counts are
20 lower: 80,465 and 81,226). Synthesis of the faults' branches alone
counted 77,786 cells (F33) and 78,323 (F35); the F34
change alone gives the base's netlist byte for byte, so most of the growth
comes from how synthesis maps the F33 and F35 changes together. The flow's
own timing after the last stage:

.. code-block:: text

   base   timing: 13_finish slow setup WNS 9.1 TNS 0.0 hold WNS 34.9 TNS 0.0 ps
   base   timing: 13_finish fast setup WNS 303.2 TNS 0.0 hold WNS 12.4 TNS 0.0 ps
   grade  timing: 13_finish slow setup WNS 5.8 TNS 0.0 hold WNS 30.6 TNS 0.0 ps
   grade  timing: 13_finish fast setup WNS 233.1 TNS 0.0 hold WNS 13.6 TNS 0.0 ps
   route: 0 violations left by the router, 0 in all by its checker

The timing ECO's stage found no hold end under its 3 ps margin and no pin
over its 140 ps slew target, so it changed no cell.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL olney_pwg (not signed off): 26 passed; failed: rtl; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN olney_pwg_fast (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base's rtl check failed as in fault F24:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 9805 s
           fail registers: 1223 of 11690 registers' next states differ from the RTL: u_mac_engine.addend_q[0], ...
           note: 2777 registers of the RTL have no partner: u_reg_file.gyro_scale_shadow[52], ...
           note: 2777 registers of the final netlist have no partner: u_live_att.gyro_bias_q[0][0], ...

Its outputs item passed (474 of 474 outputs proved equal to the RTL), and
the equiv check of the final netlist against the synthesized one passed.
Its folder holds a second read of the RTL with a flattening optimisation
and an ABC run with a conflict limit of 100, as in the failing runs of run
27; the grade's passing check read the RTL once. The mutant checks gave 25
of 30 on both, with the five survivors that the ``tool:`` rows name.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 26
     - Base, run 28
     - Grade, run 26
     - Grade, run 28
   * - setup slack, func SS
     - +22.2 ps
     - +18.1 ps
     - +14.9 ps
     - +13.6 ps
   * - hold slack, FF
     - +11.7 ps
     - +11.9 ps
     - +12.9 ps
     - +12.1 ps
   * - shift setup, SS
     - +602.5 ps
     - +547.4 ps
     - +491.0 ps
     - +508.0 ps
   * - worst slew, SS
     - 121.3 ps
     - 130.6 ps
     - 125.7 ps
     - 126.1 ps
   * - IR drop, VDD
     - 1.25%
     - 1.25% (8.72 mV)
     - 1.36%
     - 1.37% (9.57 mV)
   * - cells after synthesis
     - 77,603
     - 80,465
     - 81,059
     - 81,226
   * - placed cells
     - 102,589
     - 105,470
     - 109,492
     - 109,561
   * - power at TT (estimate)
     - 96.7 mW
     - 97.1 mW
     - 106.7 mW
     - 107.1 mW

DRC was 0 on the default sample of 98 windows and LVS passed on both;
coverage 98.7% of lines and 97.8% of branches; gate-level runs 24 of 24 on
each.

Project checks
--------------

- Base: scan shift through nine chains and four-state (synthesis and final
  netlists): pass. Targets: FAIL on one target, the starting utilization.

  .. code-block:: text

     olney_pwg_start_utilization FAIL 52.9% (cells 12323 um2, macros 11938 um2, core 45827 um2), target 52%
     olney_pwg_slvt_share PASS 0.0% of 105470 cells (LVT 25394, RVT 80076, SLVT 0), at most 32%
     olney_pwg_hold_buffer_area PASS 2.42% of cell area (4233 buffers named hold*, 351 um2 of 14520 um2), under 10%
     olney_pwg_clock_skew_func_slow_core_clk PASS 19.2 ps, bound 30 ps

  The outline was frozen with the RTL at 52.0%, and the check allows 0.5
  points. The RTL changes moved the start to 52.9%. The locked list of open
  items allows no row for the target, so the miss is written in the README.
- Grade: scan shift, four-state, targets (skew 15.0 ps at SS and 20.9 ps at
  FF against the tree's 25 ps) and the same-floorplan check: pass.

Metal ECO
---------

The metal chain built the patched sources (both patches apply to the
changed RTL and bench) and then stopped in the metal stage, as did ``make
metal-checks`` in a second clone of the same commit:

.. code-block:: text

   metal patch: load gate on net _016648_, which keeps the outputs at 0, feeding _086315_ remap29661
   metal patch: FAIL no repeater chain reaches a sink of _016648_ at (254.178, 106.38)

The load gate's spare stands in the east-output cluster at (254.178,
106.38), 27 um from the pins of its input net, which an AND3x1 at (227.61,
105.57) drives. The script holds a tap of an existing net to 15 um for each
unit of its driver's strength and grows it by steps of 1.15 to at most
twice; its last step, 1.75, reaches 26.2 um, and no free spare repeater lies
within that of the net's pins (fault F37). The metal ECO revision of the
changed RTL was therefore not built and not signed off. The patched bench
passed 2 of 2 runs on the patched RTL in that chain.

A trial in the second clone, not committed, let the last step reach exactly
twice the tap's reach (30 um). The script then built the patch (28 spares,
7 repeaters, the one sink reached at 2.0 times), and the metal stage failed
on it as it must:

.. code-block:: text

   metal: slow setup WNS -145.8 ps, hold WNS 29.9 ps
   metal: slow 91 pins over the slew limit
   metal: 364 pins over the slew limit over all scenes, listed in metal.slew.rpt

Of the 91 pins over the limit in each scene (up to 493 ps at SS), 90 are
loads of one select copy, an AND2x2 spare to which the tree split had moved
the logic pins below three buffers one by one, since those buffers also
reach the generator's state registers (the trial's slew report and patch
description, read in run 29). The AND3x1 itself read 136.9 ps with the
27 um tap. Placing the load gate beside the net gives the same hop, since
no spare of its kinds stands nearer. Run 29 mends the patch.
