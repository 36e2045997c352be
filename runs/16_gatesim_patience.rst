Run 16: gate-level bench time-outs in the release sign-off
==========================================================

A ``make signoff`` of commit 74cca79 from a clean checkout, at the command's
default job count on an otherwise idle machine, built layouts byte for byte
equal to run 14's (final DEF sha256 ``94c6a5b0e35e...``) and repeated its
figures, but ended SIGNOFF FAIL on the base. The gate-level check
(``gatesim``) gave no verdict for ``final/test=window`` from seed2 within its
1,200 s time-out. The other window runs on the base's final netlist took
1,159 to 1,185 s and the ECO's 1,014 to 1,079 s, so the release sign-off
passed or failed with the machine's load. That run's logs are not kept here.

Run 14's logs were read again for the same figure. Verilator's own wall time
at the end of each gate-level run gives the following for the window case,
the longest of the twelve. Every other case took at most 530 s.

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``test=window`` wall time (s), seeds 1, 2, 3 and all-ones
   * - base, synthesized
     - 419, 440, 386, 449
   * - base, final
     - 1,036, 997, 996, 993
   * - ECO, synthesized
     - 425, 442, 411, 449
   * - ECO, final
     - 1,120, 1,114, 1,120, 1,176

The routed netlist runs more than twice as long as the synthesized one, since
it carries the clock tree, the repair buffers and the scan multiplexers, and
the window case replays the whole ring several times. Run 14 passed with 24 s
to spare on its slowest run.

Fix
---

The testbench is locked, so the bench stays as it is. The configurations of
both revisions set ``patience = 3``, which triples every time-out of the
command (3,600 s for a gate-level run), three times the slowest run seen. The
Makefile pins the command's job count (``SIGNOFF_JOBS = 6``, run 14's), so
that a plain ``make signoff`` repeats the recorded run and loads the machine
the same way. The fault is F10 of the design review.

Not checked: no whole sign-off has yet run with the new patience. The mutant
check's time in CI is not expected to move, because a patience of 8 left its
time at about 15 minutes in run 09.
