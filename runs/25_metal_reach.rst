Run 25: the metal patch within its drivers' reach, and its equivalence in two steps
=====================================================================================

Commit 1163f57 and the commits after it named below; base, timing ECO and
metal ECO built in the working build folder at four threads, on the flow
with BUFx4 scan-input port buffers (run 24), which needed no stage of the
base or the timing ECO built again.

Slew of the patch (fault F25)
-----------------------------

Run 23's metal ECO failed sign-off's electrical check at 35 pins (worst
388.5 ps at SS). On the BUFx4 layouts the old patch script gave the same
picture in the stage's own extraction: 39 pins over 150 ps at SS, 20 at FF.
A probe of the routed patch nets (wire length from the database, worst slew
at any load) showed where:

.. list-table:: Old patch, worst slews at SS (stage extraction)
   :header-rows: 1

   * - Net
     - Driver
     - Routed length
     - Slew
   * - request (``issue_q``)
     - SDFHx1 QN, at the north centre
     - 244.4 um
     - 524.0 ps
   * - write data bit 0
     - SDFHx1 QN
     - 152.7 um
     - 405.2 ps
   * - held value, true form
     - INVx1 spare in the east band
     - 115.5 um
     - 315.8 ps
   * - read decode of 0x0000
     - NAND2x1 spare
     - 93.6 um
     - 349.3 ps
   * - select of 0x0009
     - NOR2x1 spare in the east band
     - 91.2 um
     - 291.2 ps
   * - write strobe (``reg_we``)
     - SDFHx1 QN
     - 116.0 um
     - 313.3 ps

The x1 spares gave 3 to 5 ps of slew per routed um, the SDFHx1 outputs about
2.1 to 2.7, x2 cells (AND2x2, OR3x2, AO22x2) 1.2 to 1.4, with routes 1.0 to
1.3 times the distance between the cells. The old script put the new
flip-flop and its write logic in the east band beside the load gate, so the
register port's strobes, write data, reset and decode all crossed the die to
it, and the request came from its register at the north centre.

The patch script (``scripts/metal_patch.py``) now

- keeps every wire within its driver's reach: 18 um from an x1 spare, 48 um
  from an x2 spare, and on an existing net 15 um from one of its pins for
  each unit of its driver's drive strength, at most 48 um;
- serves a sink beyond the reach with a chain of spare repeaters (BUFx2, or
  an OR2x2 or AND2x2 with its inputs joined), the cheapest path over the free
  spares where every hop lies within reach; a hop costs its length plus its
  square over 48 um, a repeater 10 um, and an OR2 or AND2 as repeater 25 um
  more than a buffer;
- places the register port's logic and the new flip-flop beside the
  read-data decode (a gate of that region counts only the loads within 60 um
  of read-data bit 0), and lets the held value travel to the load gate;
- takes each single bit (request, write, write data bit 0) from the copy of
  its register nearest to the decode, found through the buffers and
  inverters behind the register, and the strobes from existing products;
- lets an AOI21, OAI21 or AO22 stand in for a NAND2, NOR2, AND2 or OR2 where
  its own kind has no free spare near (other pins on the spare's tie to 0),
  and any inverting gate with its inputs joined for an inverter.

``flow/metal_finish.tcl`` lists the pins over the limit in
``metal.slew.rpt`` and the stage fails on any in any scene.

.. list-table:: Attempts (stage extraction, slow corner)
   :header-rows: 1

   * - Attempt
     - Spares
     - Repeaters
     - Nets rerouted
     - Pins over 150 ps
     - Worst patch pin
     - Worst path through the patch
   * - P5 (run 22's script, BUFx4 layout)
     - 24
     - 0
     - 48
     - 39 (SS), 20 (FF)
     - 524.0 ps
     - not taken
   * - P6: reaches 24, 55, 20 um a unit; stand-in kinds
     - 26
     - 4
     - 53
     - 0
     - 136.5 ps (OR2x2 repeater, 68 um routed)
     - not taken
   * - P7: reaches 18, 48, 15 um a unit; squared hop cost
     - 30
     - 8
     - 61
     - 0
     - 121.9 ps
     - +5.9 ps (new flip-flop to the output registers through three OR2
       repeaters at 80 to 90 ps each)
   * - P8: a buffer preferred as repeater
     - 30
     - 8
     - 60
     - 0
     - 121.9 ps
     - +39.6 ps

Before the stand-in kinds, the first version of P6 ran out of NAND2 spares in
the cluster beside the decode (it holds three) and put one NAND2 at a
cluster 30 um south, with three repeaters to reach it; the stand-ins let an
OAI21 of the same cluster take it.

P8 is the patch. Its gates (logic first, then the repeaters; the place is
the spare's origin in um):

.. list-table:: Run 25's patch
   :header-rows: 1

   * - Gate
     - Function
     - Spare
     - Place
     - Inputs
   * - select9
     - NAND2 (on an OAI21)
     - spare_1_oai21x1_16
     - 204.4, 64.3
     - two existing products of the address bits
   * - select9_level
     - inverter (on a NOR2)
     - spare_1_nor2x1_8
     - 204.4, 64.0
     - a third existing product
   * - select9
     - NOR2
     - spare_1_nor2x1_9
     - 205.5, 64.0
     - the two above
   * - product inverter
     - INV
     - spare_1_invx1_0
     - 204.6, 63.7
     - the existing product of write and request
   * - read_strobe
     - NOR2
     - spare_1_nor2x1_10
     - 206.5, 63.7
     - copies of write and the request's complement
   * - write9, read9, read0
     - NAND2
     - spare_1_nand2x1_7, _5, _6
     - 209.5 to 211.2, 63.5 to 64.0
     - select9 or the existing 0x0000 product, the strobes
   * - write9_p, reset_n
     - INV
     - spare_1_invx1_1, spare_1_invx1_2
     - 205.5 to 206.3, 63.7
     - write9; the core reset
   * - hold_mux
     - AO22
     - spare_1_ao22x1_17
     - 205.5, 64.3
     - write9, write data bit 0 (its nearest copy), the held value
   * - hold_next
     - AND2
     - spare_1_and2x2_12
     - 208.6, 64.0
     - hold_mux, reset_n
   * - hold_output_q
     - flip-flop
     - spare_1_dffhqnx1_21
     - 209.5, 64.5
     - hold_next
   * - hold_p
     - INV
     - spare_41_invx1_2
     - 198.0, 64.0
     - the flip-flop's QN
   * - read9_p, read_data0
     - INV, AO22
     - spare_49_invx1_2, spare_27_ao22x1_0
     - 188, 63 (beside read-data bit 0)
     - read9, read0, the held value, the old D net
   * - read0_p, read_data1
     - INV, OR2
     - spare_38_invx1_2, spare_38_or2x2_1
     - 196, 118 (beside read-data bit 1)
     - read0, the old D net
   * - load_gate
     - OR2
     - spare_9_or2x2_13
     - 256.5, 107.5
     - the load decode, the held value
   * - select_copy0, select_copy1, select_copy1_n
     - OR2, AND2, INV
     - spare_10_or2x2_13, spare_9_and2x2_11, spare_10_invx1_1
     - 252.5 to 256.4, 107 to 127
     - the select gates' other inputs, load_gate
   * - repeaters of the held value
     - BUFx2
     - spare_1_bufx2_4, spare_4_bufx2_3, spare_15_bufx2_4, spare_8_bufx2_3
     - hops of 10.7, 33.2, 43.0 and 47.9 um, by way of the clusters at
       214, 36 and 246, 47 um (none stands between the register port's and
       the east band's)
     - hold_p
   * - repeaters of read0 to bit 1
     - OR2 with joined inputs
     - spare_33_or2x2_1, spare_36_or2x2_1
     - hops of 16.8 and 14.2 um
     - read0
   * - other repeaters
     - BUFx2, OR2
     - spare_1_bufx2_3, spare_41_or2x2_1
     - hops of 2.0 and 5.7 um
     - read9; the 0x0000 product (an AND3x1's net)

The load decode's OR3x2 reaches the load gate 39 um away, beyond the 30 um
that its drive strength allows, since no spare stands nearer; the script
reports that hop. Its net's slew is 86.8 ps.

Own checks, run in the working build on P7 (no cell added, moved, resized
or removed of 102,609; all 123,516 endpoints that met setup in the timing
ECO still meet it, largest loss 361.2 ps in shift mode at SS into output
registers whose shift paths keep over 9 ns; only M1 to M7 and V1 to V6
differ, in 58 windows) and again on P8 in run 26 (the same, largest loss
328.6 ps, 57 windows); the patched bench passes 2 of 2 runs on the patched
RTL. ``make metal-faults`` sees the mask check fail on a copy with a
gate-layer shape, and the stage fail with five times the reaches (20 pins
over the limit over all scenes).

Equivalence in two steps
------------------------

The project's equivalence job had left the metal ECO's netlist undecided
against the patched RTL (exit 2: no relation found between the registers) in
runs 22 and 23. It gave the checker the patched synthesis's stage hints, but the
metal ECO's netlist comes from the base's synthesis: its 14,524 register names
all equal the patched synthesis's (only the new ``CONTROL`` bit differs, a
spare flip-flop there), while its net names do not. The job now takes two
steps (``make metal-equivalence``):

Both steps ended equivalent (exit 0): the patched synthesis against the
patched RTL with its own hints, and the metal ECO's netlist against the
patched synthesis. The second step's log counts no instance dropped from the
patched synthesis and 567,444 dropped from the metal ECO's netlist.

Both hold ``scan_en`` at 0 and set ``control_rule: off``. ``make metal-faults``
runs the second step on a copy of the metal netlist whose read-data bit 1
gate is an AND2 for its OR2, and must see it fail. It did, with exit 2 (no
answer) rather than 1, naming the changed register; only exit 0 passes:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): unmatched-registers u_reg_file.reg_rdata[1]$_DFFE_PP_@1 differs under a relation that names alone do not give
   metal faults: the netlist equivalence failed on a changed gate, as it must

Sign-off of the metal ECO, recording its figures
------------------------------------------------

``make signoff-metal SIGNOFF_FLAGS=--record`` ran on this metal ECO in the
working build folder (six jobs), beside the DRC seeds below, the CI dry run
and ``make handoff``, from 22:17 to 00:27, and wrote the metal ECO revision's
16 rows into ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 422 s
   PASS  equiv        6 of 6 items passed, 2634 s
   FAIL  electrical   13 of 14 items passed, 3034 s
           fail pending/*: nothing fails under the pending row olney_pwg_metal_eco:electrical: remove the row
   FAIL  rtl          5 of 6 items passed, 7797 s
           fail registers: 1663 of 11672 registers' next states differ from the RTL: ...
           note: 2778 registers of the RTL have no partner: u_reg_file.gyro_scale_shadow[52], ...
   figures: ... setup_slack_ns=0.022207 hold_slack_ns=0.006667 ... power_mw=96.718 synth_cells=76803 ...
   SIGNOFF FAIL olney_pwg_metal_eco (not signed off): 26 passed; failed: rtl, electrical; open: mutants; ...

The electrical check passed on every pin (worst 121.3 ps at SS, a scan
enable of a warp register, no patch pin near it) and failed only the pending
list's row for fault F25, which it found stale; the row is gone. The rtl
check failed as the base's did in run 23 (fault F24): 2,778 registers of
each side without a partner, while the machine ran other jobs beside the
sign-off. Its folder shows a further read of the RTL that the passing runs of
that check lack. The check was not run alone on this layout. Every other
check passed but the mutant check (open, ``tool:`` row): goals (nets
rerouted 60 against 100, no met endpoint failing), frozen, equiv, slack
(+22.2 ps setup at SS, +6.7 ps hold at FF), drc on the default sample,
gatesim, bench and the rest.

The timing ECO's rows were renewed by a run of its design, frozen,
placement, bench and goals checks with ``--record`` on the same layout: no
cell added, so ``added_percent`` is now 0 (run 23's ECO had added one).

DRC of the changed windows
--------------------------

The DRC runs below checked P8's GDS (sha256 84006b874f49). The list of
changed windows that they were judged against here was written by the mask
check on P7's GDS (58 windows); run 26's mask check on P8 lists 57 (the same
but window 25,3), and against it 52 are checked and the same 5 never. The drc check ran on that GDS with seeds 2, 3, 4, 5, 8 and 9
(three jobs each, two at a time, beside the work above), and the recording
run checked the default sample. Every run passed, with no marker beyond the
rules that stock blocks break. The seeds were chosen from run 24's runs on
the earlier metal GDS, since a seed draws the same windows on any layout of
this die.

.. code-block:: text

     seed     windows   new  union
     default       98    98     98
     2             98    61    159
     3             98    43    202
     4             98    42    244
     5             98    19    263
     8             98    19    282
     9             98    13    295
   drc windows: metal, 295 of 486 windows checked (60.7%) by seeds default, 2, 3, 4, 5, 8, 9; 191 never checked
   drc windows: FAIL 5 of 58 windows with changed shapes never checked: 21,14 21,16 22,9 22,15 22,16

53 of P7's 58 changed windows, and 52 of P8's 57, have been checked, all
clean; 5 have not (no seed run so far draws them).

Hand-off views and CI
---------------------

``make handoff`` in the working build folder built the views of all four
revisions on these layouts (the grade's layout was built again for the BUFx4
port buffers on the way) in 17 min: 144 model comparisons a revision, every
one within the 3 ps tolerance, largest 2.1 ps (base and timing ECO,
``imu_data[99]``, setup at the typical corner at the drivers' edges), 1.7 ps
for the metal ECO, 1.4 ps for the grade.

A dry run of ``.ci/run`` from a clean clone of commit c4c4942 with an empty
HOME passed in 1,242 s (20 min 42 s wall).
