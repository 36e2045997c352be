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

Survivors 12, 14, 22 and 30 need assumptions beyond held constants, which the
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
* For survivors 14 and 22, each multiplier of the mutated copy takes its twin's
  product whenever both see the same operands, and its own product otherwise
  (``share_products.py``, run on the flattened miter). The rewrite changes no
  value, because equal operands give equal products, but Z3 no longer has to
  show that two separate multiplier circuits agree. Without it, survivor 22's
  induction step ran past 600 s, and survivor 14's was stopped unfinished
  after 7 minutes.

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
     - PROVED, 1 s (equivalence checker)
   * - 12
     - ``warp_lane.sv:71``, lane 3's ``part_valid`` without its reset
     - ``warp_mul4``: ``gen_mul_grant``, ``mul_acc``
     - ``scan_en`` low; every core reset lasts at least four edges (interface,
       section Resets)
     - PROVED, 23 s (depth 8)
   * - 14
     - ``warp_mul4.sv:63``, the lane clock gate always open
     - ``warp_mul4``: ``gen_mul_grant``, and each lane's ``mul_acc`` in the
       cycle three edges after an issue on that lane
     - ``scan_en`` low; a reset at power-up; the readers' side below, which is
       not yet proved
     - UNDECIDED, the miter is proved in 106 s (depth 1) but the readers' side
       has no proof
   * - 22
     - ``clock_gate.sv:10`` in ``nominal_prop``, its main gate always open
     - ``nominal_prop``: ``np_busy``, ``np_done``, ``np_state``, ``np_f``
     - ``scan_en`` low; a reset at power-up
     - PROVED, 136 s (depth 1)
   * - 30
     - ``mac_engine.sv:619``, the coefficient file loaded at every start
     - ``mac_engine`` with its eight banks: ``mc_busy``, ``mc_done``, the stream,
       the word read, ``mm_rank_done``
     - ``scan_en`` low; a reset at power-up; a rank-one start only when every
       coefficient 0 to 14 has had a gain write since the last engine start
     - PROVED, 190 s (depth 1)

The last run of the five proofs, by the script that ``make survivor-proofs``
calls, into a build folder of its own, printed:

.. code-block:: text

   survivor 7: PROVED in 1 s (equivalence checker, exit 0)
   survivor 12: PROVED in 23 s (smtbmc z3)
   survivor 14: UNDECIDED in 106 s (smtbmc z3)
   survivor 22: PROVED in 136 s (smtbmc z3)
   survivor 30: PROVED in 190 s (smtbmc z3)
   survivor proofs: 4 of 5 proved

The five proofs took 8 minutes on one thread. Survivor 14's line follows
``survivor_14: miter PROVED in 106 s, but the readers' side, that live_att and
warp_gen keep the issue and read timing, has no proof``. In that run survivor 7
was first started without the make target's ``PLATFORM_DIR`` and reported no
verdict, and the line above is from its rerun with the target's environment.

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
step). With the shared products the induction at depth 1 passes in 136 s.
Before that rewrite it did not finish within 600 s at depth 1 or 2 (also with
``--unroll``), ABC's PDR on the same miter had not finished after 11 minutes,
and the equivalence checker (mode reset, clock gates as enables, ``scan_en``
held at 0) ended inconclusive after 463 s.

For survivor 14 the original's lanes stop one edge after their pipeline
empties, and the copy's lanes run on, so the copy's accumulator keeps adding
the stale partial products. The miter tracks each lane's issues for three
edges and compares that lane's ``mul_acc`` only in the cycle three edges after
an issue, the one cycle in which ``live_att`` and ``warp_gen`` read a sum. It
gives each unit its own operand inputs, equal only on issued lanes, and it
assumes that a product which continues a sum (``first`` low) is issued on its
lane in the cycle after the previous one. The invariants state that the
operand and partial-product stages match while they hold an issued product,
and that a stage whose ``first`` is low was preceded by an issue. The miter
is proved, but the assumptions belong to the readers, and no proof yet shows
that they hold. That second proof needs two copies of ``live_att`` and
``warp_gen`` (with the grant of ``warp_mul4``) on shared inputs, each with a
free ``mul_acc`` that agrees only in the read cycles above, and must assert
that the copies keep equal registers and outputs, issue equal operands on
every issued lane, and continue every sum on the next cycle. Until it passes,
survivor 14 stays undecided and ``prove_survivor.py`` prints UNDECIDED for
it.

Seen to fail
------------

Each method was run once on a mutation that does change an output:

* Survivor 12's miter without the reset-length assumption and without the
  register invariants (``--seen-to-fail``) fails in 6 s on ``mul_acc``. The
  trace holds the reset for one edge with an operand in lane 3, releases it with
  no request, and the mutated lane's ``part_valid`` opens the gate, so every
  lane's accumulator moves in the copy only.
* Survivor 14's miter without the continuation assumption and its invariants
  (``--seen-to-fail``, base case at depth 10) fails in 18 s on a lane's
  ``mul_acc``, so the assumption is what the proof rests on.
* Survivor 22's miter on an output-changing patch
  (``survivor_22_seen_to_fail.patch``, the main gate closed while ``np_done``
  is high) fails in 8 s on ``np_done``.
* The reciprocal job on ``product[27]`` held at 0
  (``survivor_07_seen_to_fail.patch``) ends NOT-EQUIVALENT, exit 1, in 5 s.

Rerun through make
------------------

``make survivor-proofs`` on commit 346f24c, from make's own environment,
printed the same verdicts and exited with status 2, since one survivor is
not proved:

.. code-block:: text

   survivor 7: PROVED in 1 s (equivalence checker, exit 0)
   survivor 12: PROVED in 30 s (smtbmc z3)
   survivor 14: UNDECIDED in 132 s (smtbmc z3)
   survivor 22: PROVED in 215 s (smtbmc z3)
   survivor 30: PROVED in 238 s (smtbmc z3)
   survivor proofs: 4 of 5 proved

What is open
------------

Survivor 14 is not proved, so ``make survivor-proofs`` exits non-zero and the
mutant item stays open. Its ``warp_mul4`` miter passes, but the readers' proof
described above is not written. Note that the generator advances through its
rotation and homography steps without waiting for the grant, so that proof
also has to show that ``live_att`` never issues during them. The share of the
products is a rewrite of the proof model, not of the RTL, and it is checked
only by the argument above, not by a proof of its own.
