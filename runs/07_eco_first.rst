Run 07: first ECO on the routed base
====================================

The ECO scripts of commit cd089e2 ran on a routed base in the build folder
``eco_base``, on four threads, with the base's files held as they were
(``make -o``):

.. code-block:: text

   make eco eco-checks eco-faults OLNEY_BUILD=build/eco_base NUM_CORES=4 \
     -o build/eco_base/layout/13_finish.odb -o build/eco_base/final/olney_pwg.def

That base was built from the RTL of commit cda54ca, with a change to the repair
stage (``flow/repair.tcl``) that was in the working tree but not committed at
the time, so no commit rebuilds exactly this layout. The ECO then ran on
``13_finish.odb`` and ``13_finish.spef`` of that build. The ECO stage took
47 s and its GDS about a minute. With the base's dumps already made, the
checks took 23 s, and the damaged copies with their checks 28 s.

What the ECO constraints break
------------------------------

With the patched constraints on the base's own parasitics, one scan input missed
hold by 0.1 ps in shift mode at FF, and seven pins on two nets were over 150 ps
at SS in both modes. Both over-limit nets are driven by buffers that the base's
setup repair inserted. Three more pins (``_099840_`` and its loads, 142.4 ps)
were over the repair's target of 139.5 ps but under the limit. Nothing failed at
the other corner or in the functional mode's hold.

.. code-block:: text

   eco: base shift_fast hold: 1 ends fail, 2 under the 3 ps margin; failing by class: {register SI} 1
   eco: base slow slew: 7 pins over 150 ps, 10 over the 140 ps target; over the limit by class: {gate A} 3 {gate A2} 1 {gate Y} 1 {buffer A} 1 {buffer Y} 1
   slew slow rebuffer3356/Y 183.40
   slew slow rebuffer14206/Y 152.05

An earlier copy of the base (the layout of run 04) passed the sign-off groups
``slack`` and ``electrical`` under the ECO constraints unchanged (hold 4.9 ps at
FF, worst slew 131.5 ps), so the ECO would have had nothing to repair there.

What the ECO did
----------------

Slew repair resized three cells (``_099840_`` to INVx1, ``rebuffer3356`` to
INVx2, ``rebuffer14206`` to BUFx6f). Hold repair added one buffer
(``hold35059``, BUFx2) and resized the hold buffer ``hold32674`` to BUFx4. The
resized hold buffer was the only cell that moved. Ten nets were touched, eight
of them had wires to take up, and detailed routing ended with no violation. No
clock net, macro or supply wire was touched.

.. list-table:: Flow timing on extracted wires, ECO constraints (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS before
     - Setup WNS after
     - Hold WNS (TNS) before
     - Hold WNS (TNS) after
   * - func, SS
     - 34.7
     - 34.7
     - 14.6 (0)
     - 14.6 (0)
   * - func, FF
     - 279.6
     - 279.6
     - 4.5 (0)
     - 4.5 (0)
   * - shift, SS
     - 554.5
     - 554.5
     - 14.6 (0)
     - 14.6 (0)
   * - shift, FF
     - 783.2
     - 783.2
     - -0.1 (-0.1)
     - 4.5 (0)

Setup TNS was 0 before and after in every mode and corner. The largest loss of
setup slack at one endpoint was 24.5 ps, at the scan input behind the new hold
buffer in shift mode at SS, which keeps 554 ps.

Sign-off and checks
-------------------

A partial sign-off of the ECO configuration (``--only frozen,slack,electrical``,
then ``--only frozen,placement,goals``) passed frozen (ports, logic, clock tree,
pins, pin order, outline, M8, M9, V7 and V8 unchanged), slack, electrical and
placement. It read ``cells_added=1 cells_moved=1 cells_resized=4
nets_rerouted=9``, hold slack 3.4 ps at FF in both modes (where the flow read
4.5 ps) and a worst slew of 137.2 ps. The goals ``added_percent`` and
``moved_percent`` were 0.001% against 3% and 2%.

The project's checks passed on the ECO and each failed on its damaged copy:

.. code-block:: text

   eco changes: PASS 1 added (at most 2948), 1 moved (at most 1966), 4 resized, 0 removed, of 98280 base cells
   eco setup: PASS all 123516 endpoints that met setup in the base still meet it, largest loss 24.5 ps at shift slow u_nominal_prop.u_accumulator.accumulator[14]$_DFF_P_/SI
   eco wns: PASS setup WNS func slow 34.7 ps, func fast 279.6 ps, shift slow 554.5 ps, shift fast 783.2 ps
   eco frozen: PASS 20 macros and 110463 supply shapes unchanged

   eco changes: FAIL 1 added (at most 2948), 3276 moved (at most 1966), 4 resized, 0 removed, of 98280 base cells
   eco frozen: FAIL 1 differences in 20 macros and 110463 supply shapes, first: macro u_mac_engine.u_bank_0.u_macro: ('macro', 'fakeram7_64x28', 135324, 56160, 'MY', 'FIRM') in the base, ('macro', 'fakeram7_64x28', 136324, 56160, 'MY', 'PLACED') after the ECO
   eco frozen: FAIL 1 differences in 20 macros and 110463 supply shapes, first: missing after the ECO: wire VDD M5 261840 2418 262056 177402 STRIPE
   eco setup: FAIL 34 of 123516 endpoints that met setup in the base fail after the ECO: func slow u_warp_mul4.g_lane[0].u_lane.high_q[10]$_DFF_P_/D -134.2 ps (base 239.5), ...
   eco wns: FAIL setup WNS negative in func slow: func slow -400.8 ps, func fast 279.6 ps, shift slow 554.5 ps, shift fast 783.2 ps

The damaged copies were one cell in 30 moved by a site, one covariance bank
moved by 1 um, one M5 strap of VDD removed, and 19 cells of the worst
functional path swapped for the weakest of their kind.

Open and unchecked
------------------

- No whole sign-off of the ECO has run, so lock, function, logic, layout, decks
  and the other timing groups are unjudged on it.
- The goal ``die_area_um2`` failed on this base (48,163 um2 against at most
  47,740): the outline of this build is larger than the one frozen in the
  limits. That is the base's outline, which the ECO keeps.
- The ECO's own setup guard, which stops the stage when a repair makes a
  met endpoint fail, never fired and has not been seen to fail on a bad input.
  The retry after DRT-1231 did not run either.
- The mutant row in ``tb/pending`` names ``olney_pwg``, not ``olney_pwg_eco``.
