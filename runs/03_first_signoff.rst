Run 03: first whole sign-off on a routed GDS
============================================

The RTL and flow of commit 2206315 were built from synthesis to GDS in one clean folder
(``make gds OLNEY_BUILD=build/full``, about five minutes on four threads)
and judged by the whole sign-off (``signoff run signoff/olney_pwg.toml -D
build=build/full -j 6``, 54 minutes). The verdict was SIGNOFF FAIL, with
22 checks passed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": pose_data[0], ...
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 4352 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to u_cfg_reset.stage1_q ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: core_rst_n, scan_in[1], scan_in[2]
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.058737 ns (at least 0), scan_in[2] to u_filter_ctrl.move_save_state$_DFF_P_/SI
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.5917 % (at most 2), 18.1 mV at u_mac_engine.u_bank_2.u_macro (142.639, 42)
           fail drop/VSS: 2.2977 % (at most 2), 16.1 mV at u_mac_engine.u_bank_2.u_macro (142.639, 41.616)
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=workload of olney_pwg_tb does not pass on the RTL as Yosys reads it
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for olney_pwg

Passed: lock, size, design, equiv, lvs, grid, bench, placement, parasitics,
corners, coverage (98.2% of lines, 97.3% of branches), power (96.1 mW), macros,
rtl, clocks, exceptions, constrained, sdc, gatesim, routing (0 violations), drc
(0 markers outside the rules that stock blocks break) and goals (lane_cycles 848
against 1,200).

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
     - 0.042
     - 0.257
     - 0.308
     - 0.018
     - 0.011
     - 0.007
   * - shift
     - 0.599
     - 0.730
     - 0.802
     - -0.059
     - -0.044
     - -0.038

Causes and fixes:

* ``structure``: the three lowest bits of each pose quaternion component are
  below the Q1.26 resolution that the filter keeps. They are listed under
  ``[[allow]]`` with that reason.
* ``crossings``: the configuration had no ``[[crossing]]`` entries yet, and
  synthesis had folded the reset synchronizer's scan bypass into an OA222 whose
  redundant term kept ``core_rst_n`` live after the functional case analysis, so
  the raw reset reached 4,352 core flops. The bypass is now one kit AND-OR cell
  per output, and the reset, the register port's two synchronizers and its held
  data have entries.
* ``electrical`` and ``slack`` (shift hold): the flow repaired hold only under the
  functional constraints, where ``scan_en`` is held at 0, and three scan and
  reset inputs were left without a port buffer. Both go to the flow.
* ``ir``: the drop peaks at the covariance bank cluster in the middle of the
  centre band; the grid there is to be strengthened.
* ``mutants``: Yosys writes the snapshot row's variable part-select as a select
  with a negative signed offset, and Verilator 5.046 truncates that offset to
  five bits, so in the mutant check's build every covariance word but the first
  of each snapshot row was stored as zero. The write was recoded as a decoded
  loop with the same function (commit eb8e5ba).
* ``record``: the figures are recorded with ``--record`` on the run that closes
  these items.

The shift-mode constraints were also changed during this run to hold both reset
pins inactive (commit 2e2813a); the run's shift-mode figures above include that
change for the timing checks.
