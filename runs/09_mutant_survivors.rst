Run 09: proofs of the surviving mutants
=======================================

The mutant check of the sign-off command catches 25 of the 30 mutants that it
draws over all modules, against a bar of 26. A rerun at patience 8
(``signoff run signoff/olney_pwg.toml --only mutants``) left the same five
survivors, and its own proof decided none of them. Each survivor is argued to
change no output under the inputs that the interface allows, so no bench can
catch it. This run checks that argument for each survivor with a proof of the
project's own: the unit as written against a copy that carries exactly that
mutation, compared on every output that the rest of the design reads.

You run all five with ``make survivor-proofs``. It prints one line per survivor
(PROVED, FAILED or UNDECIDED, with the time) and exits non-zero unless all five
are proved. The mutations are patches in ``tests/cases/mutants/``, applied to a
copy of ``rtl/`` under ``build/mutant_proofs/``. The RTL and the draw are not
changed.

Method
------

Survivor 7 is a combinational change inside the reciprocal, so the equivalence
checker compares the reciprocal's reference against the synthesized mutated
copy. The job asks that every power-up of the copy acts as one of the
reference, with an x of the reference free. No assumption is needed.

Survivors 12, 22 and 30 need assumptions beyond held constants, which the
equivalence checker cannot express. They are proved by a miter in Yosys and SBY
(k-induction on smtbmc with Z3). The miter holds both units side by side on
shared inputs, starts them from one arbitrary power-up state, compares every
output in every cycle, and states as invariants that every register matches its
twin, except the few that the mutation may move, for which the miter states
when they match. Every invariant is asserted and proved, none is assumed. The
script reads these details the same way in each proof:

* The clock gates become clock enables (``formalff -declockgate``), and the
  script fails if a latch or a second clock remains.
* The elaborator's don't-care constants (the early returns of the step program)
  are read as 0 in both units, as the simulator reads them.
* Memories are mapped to registers, so the ROMs are constants and the banks are
  compared word by word.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Unit and outputs compared
     - Assumptions
     - Result
   * - 7
     - ``reciprocal.sv:56``, ``product[14]`` held at 0 before the rounding add
     - ``reciprocal``: ``done``, ``exponent``, ``result``
     - none
     - PROVED, 2 s (eqcheck)
   * - 12
     - ``warp_lane.sv:71``, lane 3's ``part_valid`` without its reset
     - ``warp_mul4``: ``gen_mul_grant``, ``mul_acc``
     - ``scan_en`` low; every core reset lasts at least four edges (interface,
       section Resets)
     - PROVED, 21 s (depth 8)
   * - 14
     - ``warp_mul4.sv:63``, the lane clock gate always open
     - no miter written
     - the readers take ``mul_acc`` exactly three edges after their last issue
     - UNDECIDED
   * - 22
     - ``clock_gate.sv:10`` in ``nominal_prop``, its main gate always open
     - ``nominal_prop``: ``np_busy``, ``np_done``, ``np_state``, ``np_f``
     - ``scan_en`` low; a reset at power-up
     - UNDECIDED, the induction step ran out of its 600 s
   * - 30
     - ``mac_engine.sv:619``, the coefficient file loaded at every start
     - ``mac_engine`` with its eight banks: ``mc_busy``, ``mc_done``, the stream,
       the word read, ``mm_rank_done``
     - ``scan_en`` low; a reset at power-up; a rank-one start only when every
       coefficient 0 to 14 has had a gain write since the last engine start
     - PROVED, 185 s (depth 1)

The last run of ``make survivor-proofs`` (13.5 minutes, two threads) printed:

.. code-block:: text

   survivor 7: PROVED in 2 s (eqcheck, exit 0)
   survivor 12: PROVED in 21 s (smtbmc z3)
   survivor 14: UNDECIDED in 0 s, no miter written for it
   survivor 22: UNDECIDED in 600 s (smtbmc z3)
   survivor 30: PROVED in 185 s (smtbmc z3)
   survivor proofs: 3 of 5 proved

For survivor 12 the miter lets lane 3's ``part_valid`` differ only in the cycle
after the first reset edge, and asserts that the reset is then still high, so
the clock gate is open in both units and the second reset edge clears the
difference.

For survivor 30 the miter marks a coefficient once an engine start other than a
propagation has loaded the file in the copy only, and clears the mark at the
word's next gain write or at a propagation start. A marked word may differ. The
invariants state that no lane issues on a marked word, that a propagation runs
with no mark and a rank-one update with none on words 0 to 14 (the only words
its schedule table names besides the unit entry). The filter's controller
writes all 15 gains after the last engine start and before each rank-one start,
which is the assumption. A start and a gain write in the same cycle count as a
start, since the copy then loses the gain.

For survivor 22 the miter counts the edges for which the original's gate has
stayed open, follows each program step down the original's pipeline by its
step number, and states that the stages, operands and partial products match
once enough edges have loaded them, that the accumulator matches once a sum has
restarted on its first product, and that the pipeline holds no write while the
unit is not running (each program ends with four idle steps before its finish
step). The base case passes. With the induction at depth 1 or 2 Z3 no longer
finds a counterexample, but it does not finish within 600 s either (also with
``--unroll``), so the proof is undecided. The equivalence checker was also
tried on this unit (mode reset, clock gates as enables, ``scan_en`` held at 0)
and ended inconclusive after 463 s, with no relation found between the
registers.

Seen to fail
------------

Each method was run once on a mutation that does change an output:

* Survivor 12's miter without the reset-length assumption and without the
  register invariants (``--seen-to-fail``) fails in 6 s on ``mul_acc``. The
  trace holds the reset for one edge with an operand in lane 3, releases it with
  no request, and the mutated lane's ``part_valid`` opens the gate, so every
  lane's accumulator moves in the copy only.
* The reciprocal job on ``product[27]`` held at 0
  (``survivor_07_seen_to_fail.patch``) ends NOT-EQUIVALENT, exit 1, in 5 s.

What is open
------------

Survivors 14 and 22 are not proved, so ``make survivor-proofs`` exits non-zero
and the mutant item stays open. Survivor 14's argument rests on the readers of
``mul_acc``, so its proof must hold them too: either ``live_att``, ``warp_gen``
and ``warp_mul4`` together, or ``warp_mul4`` with the read times as an
assumption plus a proof on the readers that they keep it. Survivor 22 needs a
proof that finishes: its miter's invariants may still be incomplete, or Z3 may
be stalled on the products of the two units.
