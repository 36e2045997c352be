Run 04: whole sign-off after the first fixes
============================================

The RTL, flow and constraints of commit 4c8376e were built from a clean folder
(``make gds``, about five minutes on four threads) and judged by the whole
sign-off with ``--record`` (``signoff run signoff/olney_pwg.toml --record -j 6``,
70 minutes), followed by the project's scan-shift, four-state and target checks
(``make scan-shift four-state check-targets``). The verdict was SIGNOFF FAIL on
one check, ``ir``, with 26 checks passed and ``mutants`` open.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 3368 s
           fail drop/VDD: 2.701 % (at most 2), 18.9 mV at u_mac_engine.u_bank_2.u_macro (142.045, 42)
           fail drop/VSS: 2.461 % (at most 2), 17.2 mV at u_mac_engine.u_bank_2.u_macro (142.045, 41.616)
   SIGNOFF FAIL olney_pwg (not signed off): 26 passed; failed: ir; open: mutants

Every item that failed in run 03 passed here except the drop: structure and
crossings (with the configuration's entries and the reset bypass built from kit
cells), electrical (a buffer at every switching port) and shift-mode hold (hold
repair under the shift constraints too).

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - 0.025
     - 0.229
     - 0.283
     - 0.028
     - 0.018
     - 0.010
   * - shift
     - 0.599
     - ``-``
     - ``-``
     - 0.026
     - 0.018
     - 0.010

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 76,027
   * - placed cells (with fill, taps, tree and repair)
     - 102,292
   * - core, die
     - 262.332 x 174.69 um, 266.652 x 179.01 um (47,733 um2)
   * - utilization at the start, at the end
     - 52.0%, 57.6%
   * - clock insertion at SS, skew, worst clock-pin slew
     - 254 ps, 30 ps, 37.5 ps
   * - power (typical corner, workload run)
     - 96.5 mW, an estimate resting on typical-only SRAM views
   * - coverage
     - 98.5% of lines, 97.7% of branches
   * - mutants
     - 25 of 30 over all modules (bar 26), 20 of 20 in control logic
   * - DRC markers, router violations
     - 0, 0
   * - hold buffers
     - 4,873, 2.9% of the standard-cell area
   * - SLVT share
     - 0%
   * - scan chains
     - 1,774 and 7 x 1,775 on core_clk, 88 on cfg_clk, every bit shifted through

The drop peaks at the covariance bank cluster: each bank feeds its current from
its M4 bars into the nearest M5 strap and from there through few M5-M6
crossings. Commit 2461043 widens the M5 straps to four cuts a crossing and runs
M6 twice as dense (run 05).

The five mutants that survive change no output under any input that the
interface allows (survivor 7 by an equivalence proof of the reciprocal against
its mutated copy, the other four by reading the RTL), and the check's own proof
did not decide them; ``tb/pending`` lists them.
