Run 13: the readers' proof of survivor 14
=========================================

Survivor 14 holds the lane clock gate of ``warp_mul4`` open
(``warp_mul4.sv:63``). The original stops its lanes one edge after their
pipeline empties, and the copy keeps adding stale partial products to each
lane's ``mul_acc``. Run 09 proved the ``warp_mul4`` miter, but only under
assumptions on the unit's two readers, ``live_att`` and ``warp_gen``, so
survivor 14 stayed undecided. This run proves those assumptions on the readers
as the top level wires them, and ``make survivor-proofs`` now proves all five
survivors.

What the miter assumes
----------------------

The ``warp_mul4`` miter gives each unit its own operand inputs and shares the
requests. Besides ``scan_en`` low, a reset in the first cycle and one power-up
state for both units, it assumes the following of its readers:

* Both units see the same ``live_mul_req`` and ``gen_mul_req`` in every cycle.
* With ``live_mul_req`` high, every ``live_mul_*`` operand field of all four
  lanes is equal. Otherwise, with ``gen_mul_req`` high, every ``gen_mul_*``
  field is equal.
* A product issued on lane i with ``first`` low, outside reset, follows an
  issue on lane i in the previous cycle, with reset low in that cycle. An
  issue from either reader counts, because the miter needs only that the
  lane's pipeline never empties inside a sum.

In return the miter shows that ``gen_mul_grant`` is equal always, and that
lane i's ``mul_acc`` is equal in the cycle three edges after an issue on that
lane with no reset in between. So the readers must also read lane i's sum in
no other cycle.

Method
------

The readers' miter (``survivor_14_readers_miter.sv``) holds two copies of
``live_att`` and ``warp_gen``, each with the grant of its own ``warp_mul4``
(``survivor_14_readers.sv``). The lanes' sums are left unconnected, so the
lanes drop out of the model, and each copy gets a free ``mul_acc`` input. The
two inputs agree on lane i only in the cycle three edges after an issue on
that lane, and before the first edge, because both units power up in one
state. Every other input of the readers (sample forwarding, the filter's
reload, the register file, the slice strobe) is shared and left free. The
only assumptions are ``scan_en`` low and a reset in the first cycle. No reset
length and no rule of the interface is needed, so the proof covers every
input sequence that the interface allows, and more.

The miter asserts the three properties above, that every output to the rest
of the core is equal, and that every register is equal. The register list
includes the words of the arrays that the front end keeps as memories
(``angle_q``, ``column_q`` and the rotation and homography entries), 87 pairs
in all. It also asserts that ``live_att`` never requests the lanes while
``warp_gen`` is in its rotation or homography steps, which advance without
waiting for ``gen_mul_grant``. The miter does not need this, but it shows that
none of those steps is ever refused. The invariants tie each busy step of
``live_att`` to the issues of the three cycles before it, and each of
``warp_gen``'s result tags to the issue that pushed it. They also state that
the generator holds no tag while idle or done, that ``live_att`` is idle from
the rotation step to the drain step, and that the state and term registers
keep their legal values. Every invariant is asserted and proved.

The two proofs fit together cycle by cycle. The sums of ``warp_mul4`` are
registers, so their agreement in a cycle follows from the readers' requests
and operands in the earlier cycles. The readers' requests and operands in
that cycle then follow from sums that agree. The rest of the core is the same
in both designs and sees equal outputs, so its inputs to the readers stay
equal too. This argument is not itself a machine proof.

``prove_survivor.py 14`` runs the miter and then the readers' proof, each
within the time limit, and prints PROVED only when both pass. A failure of
either prints FAILED, and a time-out or any other end prints UNDECIDED.
``run_all.sh`` allows survivor 14 twice the limit.

Result
------

``make survivor-proofs SURVIVOR_DIR=build/survivor14_make``, run from the
working checkout with the RTL and proof files of commit 2ac3cc7, passed in
11 min 14 s, with two threads and exit status 0:

.. code-block:: text

   survivor 7: PROVED in 1 s (equivalence checker, exit 0)
   survivor 12: PROVED in 29 s (smtbmc z3)
   survivor 14: PROVED in 206 s (smtbmc z3)
   survivor 22: PROVED in 182 s (smtbmc z3)
   survivor 30: PROVED in 239 s (smtbmc z3)
   survivor proofs: 5 of 5 proved

Survivor 14's log gives its two parts:

.. code-block:: text

   survivor_14 miter: PROVED in 148 s
   survivor_14_readers: 87 register pairs
   survivor_14 readers: PROVED in 57 s

.. list-table::
   :header-rows: 1

   * - Survivor 14
     - Run 09
     - Run 13
   * - ``warp_mul4`` miter (depth 1)
     - PROVED, 106 s
     - PROVED, 148 s
   * - Readers' proof (depth 1)
     - not written
     - PROVED, 57 s (55 s alone)
   * - Verdict
     - UNDECIDED
     - PROVED, 206 s

Seen to fail
------------

``prove_survivor.py 14 --part readers --seen-to-fail`` applies each of two
patches to a copy of the RTL in its build folder, gives both reader copies the
patched module, keeps only the properties that the ``warp_mul4`` miter and the
rest of the core rely on, and searches for a trace by BMC to depth 14. It
printed FAILED in 250 s:

* ``survivor_14_readers_early_read.patch`` takes one stage out of
  ``warp_gen``'s tag pipeline, so each result is read two edges after its
  issue. It failed in 60 s at step 8 on ``gen_mul_b``. The trace resets at
  step 0 with a strobe, issues the time product at step 5, reads its sum at
  step 7 while it is still free, and issues the rate product at step 8 with
  ``half_time_q`` as its operand, different in the two copies.
* ``survivor_14_readers_split_sum.patch`` drops ``live_att``'s middle delta
  product, so the last one continues a sum after an idle cycle. It failed in
  189 s at step 11 on the continuation property, on all four lanes. The trace
  starts an integration at step 2, issues the first delta product at step 9
  and nothing at step 10.

With ``--timeout 20`` the whole survivor 14 proof printed
``survivor 14: UNDECIDED in 40 s`` and exited 1, since both parts were cut
short. The miter's own seen-to-fail run (``--part miter --seen-to-fail``)
still fails, in 25 s.

What is open
------------

The composition of the two proofs is argued above, not proved. The readers'
proof takes the sums' agreement from the ``warp_mul4`` miter, and that miter
still rests on the shared-products rewrite of run 09, which is checked only by
argument. All times are single runs on a machine shared with other work.
