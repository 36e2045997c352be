Run table
=========

Each row is one run that decided something. Figures are from the run's own
reports; a dash means that the run did not reach the stage that gives the
figure. Setup and hold figures are at SS (setup) and FF (hold) with the
derates and uncertainties of the functional constraints.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 01 LANES 4
     - ab0ee69
     - synthesis
     - -150 (ideal)
     - -21.9 (ideal)
     - ``-``
     - ``-``
     - ``-``
     - 77,096
     - 22,566
     - :doc:`01_first_synthesis`
   * - 01 LANES 6
     - ab0ee69
     - synthesis
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 83,985
     - 23,493
     - :doc:`01_first_synthesis`
   * - 01 LANES 8
     - ab0ee69
     - synthesis
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 91,500
     - 24,455
     - :doc:`01_first_synthesis`
   * - 02 placement
     - d5bcb9f
     - global route
     - -13.2
     - -0.029
     - ``-``
     - 40
     - ``-``
     - 78,503
     - 11,063 (std cells)
     - :doc:`02_placement`
   * - 03 first whole sign-off
     - 2206315
     - GDS, sign-off FAIL
     - +42.1
     - 0
     - -58.7 (shift)
     - 0
     - 0
     - 78,570
     - 14,115 (placed cells)
     - :doc:`03_first_signoff`
   * - 04 whole sign-off
     - 4c8376e
     - GDS, sign-off FAIL (ir)
     - +25.5
     - 0
     - +9.9
     - 0
     - 0
     - 76,027
     - 14,257 (placed cells)
     - :doc:`04_second_signoff`
   * - 05 grid change, partial sign-off
     - 2461043
     - GDS, six checks
     - +25.9
     - 0
     - +3.9 (shift, FF)
     - 0
     - 0
     - ``-``
     - ``-``
     - :doc:`05_grid`
   * - 06 base closure, partial sign-offs
     - 816e6d1
     - GDS, five to seven checks
     - +23.3
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 77,697
     - 14,569 (placed cells)
     - :doc:`06_base_closure`
   * - 07 first ECO
     - 961b0c1
     - ECO GDS, three checks
     - +34.7 (flow)
     - 0
     - +3.4 (FF, ECO constraints)
     - ``-``
     - 0
     - ``-``
     - ``-``
     - :doc:`07_eco_first`
   * - 08 hand-off views, base and ECO
     - 28133f2
     - views and model check
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - :doc:`08_handoff`
   * - 09 mutant survivors
     - 9676d96
     - survivor proofs, 4 of 5 proved
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - :doc:`09_mutant_survivors`
   * - 10 release sign-off, base
     - 816e6d1
     - GDS, SIGNOFF OPEN (mutants, ``tool:`` row); target check misses the clock skew
     - +23.3 (coefficient_q[19] to high_q[34])
     - 0
     - +6.6 (FF, reg_rdata[13] to reg_rdata[11] SI)
     - 0
     - 0 (98 of 486 windows)
     - 77,677
     - 14,569 (placed cells)
     - :doc:`10_release_signoff`
   * - 10 release sign-off, ECO
     - 816e6d1
     - ECO GDS, SIGNOFF OPEN (mutants, ``tool:`` row); own checks pass
     - +23.3 (same path)
     - 0
     - +3.2 (FF, 10 ps uncertainty, ready_port to accumulator_q[11] SI)
     - 0
     - 0 (98 of 486 windows)
     - 1 added
     - 14,569 (placed cells)
     - :doc:`10_release_signoff`
   * - 11 clock tree estimates
     - 526af78 (built as ``expB4``)
     - GDS; sign-off groups slack, clocks, electrical, ir, placement, routing pass; target check passes (skew 22.9 ps at SS)
     - +30.2 (read_register[96] to not_later)
     - 0
     - +13.0 (FF, photon_offset_shadow[7] to working_words[332] SI)
     - 0
     - ``-``
     - ``-``
     - 14,086 (placed cells)
     - :doc:`11_clock_tree_estimates`
   * - 12 window phases
     - 310914d
     - bench case ``window_phases``, PASS (ages 1,024 and 1,023 at all 32 phases)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - :doc:`12_window_phases`
   * - 13 survivor 14
     - 2ac3cc7
     - survivor proofs, 5 of 5 proved (survivor 14's miter and readers' proof)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - :doc:`13_survivor_14`
   * - 14 release sign-off, base
     - b16a5a2
     - GDS, SIGNOFF OPEN (mutants, ``tool:`` row); scan shift, four-state and target checks pass
     - +30.2 (read_register[96] to not_later)
     - 0
     - +13.0 (FF, photon_offset_shadow[7] to working_words[332] SI)
     - 0
     - 0 (98 of 486 windows)
     - 77,677
     - 14,086 (placed cells)
     - :doc:`14_release_signoff`
   * - 14 release sign-off, ECO
     - b16a5a2
     - ECO GDS, SIGNOFF OPEN (mutants, ``tool:`` row); own checks pass
     - +30.2 (same path)
     - 0
     - +8.0 (FF, 10 ps uncertainty, same path)
     - 0
     - 0 (98 of 486 windows)
     - 0 added
     - 14,086 (placed cells)
     - :doc:`14_release_signoff`
   * - 15 hand-off views, rules-based layouts
     - 09e8ba5
     - views and model check of base and ECO, every model within 3 ps; the ECO adds no cell
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - :doc:`15_handoff_final`
   * - 16 gate-level time-outs
     - 74cca79
     - record of a sign-off that failed on a time-out; patience 3 and a pinned job count
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - :doc:`16_gatesim_patience`
   * - 17 the base at 947 ps
     - a967676
     - timing of run 14's netlist, placement and routed layout at the grade's clock; synthesis trials at 947 ps
     - -69.4 (routed, 947 ps)
     - -31.9
     - ``-``
     - ``-``
     - ``-``
     - 80,506 (grade's synthesis)
     - ``-``
     - :doc:`17_grade_measure`
   * - 18 DRC coverage, base, ECO and grade
     - 4af903e
     - drc check alone on run 14's GDS (seeds default and 2 to 10) and run 21's grade GDS (default, 2 to 8, 11 and 12), every run passes
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0 (321 of 486 windows base and ECO, 331 grade)
     - ``-``
     - ``-``
     - :doc:`18_drc_coverage`
   * - 19 timing models at loads and edges
     - 4af903e
     - views of run 14's layouts, model check in three conditions, trace of run 15's port margins
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - :doc:`19_model_range`
   * - 20 the 1,056 MHz grade
     - 9dea2c1
     - grade GDS (G2e); own checks and model check pass; sign-off stopped at 41 minutes with timing read
     - +12.7 (sign-off), +6.4 (flow)
     - 0
     - +11.5 (FF, 10 ps uncertainty)
     - 0
     - 0 router violations
     - 80,506
     - 14,640 (placed cells)
     - :doc:`20_grade_layout`
   * - 21 release sign-off, base, ECO and grade
     - 79254c9
     - GDS of all three; SIGNOFF OPEN for each (mutants, ``tool:`` row); project checks pass; 3 h 3 min
     - +30.2 base and ECO, +12.7 grade
     - 0
     - +13.0 base, +8.0 ECO, +11.5 grade (FF)
     - 0
     - 0 (98 windows each)
     - 77,677 base, 80,486 grade
     - 14,086 base, 14,640 grade (placed cells)
     - :doc:`21_release_signoff`
   * - 22 spare cells and the metal ECO
     - 086da14 to 6120aed
     - GDS of the base, timing ECO, grade and metal ECO with spares; metal patch P5 meets timing on the flow's extraction
     - +8.8 base, ECO and metal, +6.5 grade (flow, with the read-data margin)
     - 0
     - +13.5 base, +8.5 metal (FF, 10 ps uncertainty), +13.1 grade
     - 0
     - 0 router violations
     - 77,623 base (synthesis)
     - 14,244 base, 14,710 grade (placed cells)
     - :doc:`22_spares_metal_eco`
   * - 23 whole sign-off with spares, recorded
     - 0c0ecfd (metal patch script 6120aed)
     - GDS of all four; base FAIL (rtl under load, passes alone), timing ECO FAIL (one pin 153 ps), grade OPEN, metal ECO see record; 4 h 11 min
     - +15.3 base and ECO, +15.7 grade
     - 0
     - +10.7 base, +5.7 ECO (10 ps), +11.6 grade (FF)
     - 0
     - 0 (98 windows each)
     - 77,603 base, 81,059 grade
     - 14,248 base, 14,714 grade (placed cells)
     - :doc:`23_signoff_spares`
   * - 24 scan-input port buffers, DRC of the metal ECO
     - eb8aa6f
     - base and timing ECO to GDS with BUFx4 scan port buffers; ECO electrical passes (121.3 ps); DRC seeds 2 to 8 on the metal ECO
     - +13.0 (flow)
     - 0
     - +25.8 (flow, SS)
     - 0
     - 0 (seeds 2 to 8: 296 windows)
     - ``-``
     - ``-``
     - :doc:`24_scan_port_drc`
   * - 25 metal patch within its drivers' reach, equivalence in two steps
     - 1163f57, f4a4a4e
     - metal ECO to GDS (P6 to P8); no pin over 150 ps in the stage's extraction (was 39); own equivalence of the metal netlist proved in two steps; DRC seeds 2 and 8 on its GDS
     - +13.0 block, +39.6 through the patch (flow, SS)
     - 0
     - +6.4 (flow, FF, 10 ps)
     - 0
     - 0 (seeds 2 and 8: 196 windows)
     - 77,603 base (synthesis)
     - 30 spares used
     - :doc:`25_metal_reach`
   * - 26 release sign-off of release 1.3
     - 7883c50 (base, grade), 2f7c3b4 (timing ECO, metal ECO)
     - GDS of all four; SIGNOFF OPEN for each (28, 29, 29 and 28 passed), only the mutant ``tool:`` rows open, record passing; project checks pass
     - +22.2 base, ECO and metal, +14.9 grade
     - 0
     - +11.7 base, +6.7 ECO and metal (10 ps), +12.9 grade (FF)
     - 0
     - 0 (98 windows each)
     - 77,603 base, 76,803 metal (patched RTL), 81,059 grade
     - 14,245 base, ECO and metal, 14,855 grade (placed cells)
     - :doc:`26_release_signoff`
   * - 27 one make signoff from a clean checkout
     - b765395 (metal ECO by its own target after 75d4f14)
     - GDS of all four; base SIGNOFF OPEN (28 passed), grade and timing ECO SIGNOFF FAIL on the rtl check alone (F24, inputs identical to run 26's), metal chain stopped on a missing rule (F32), then metal ECO SIGNOFF OPEN (29 passed); record passing on all four; project checks pass
     - +22.2 base, ECO and metal, +14.9 grade
     - 0
     - +11.7 base, +6.7 ECO and metal (10 ps), +12.9 grade (FF)
     - 0
     - 0 (98 windows each)
     - 77,603 base, 76,803 metal (patched RTL), 81,059 grade
     - 14,245 base, ECO and metal, 14,855 grade (placed cells)
     - :doc:`27_whole_signoff`
   * - 28 sign-off of the RTL with the mends of F33 to F35
     - 789d903
     - GDS of all four; base SIGNOFF FAIL on the rtl check alone (F24), grade SIGNOFF OPEN (27 passed, only the mutant row); base target check misses the starting utilization (52.9%); timing ECO and metal ECO sign-offs: see the record
     - +18.1 base, +13.6 grade
     - 0
     - +11.9 base, +12.1 grade (FF)
     - 0
     - 0 (98 windows each)
     - 80,465 base, 81,226 grade
     - 14,520 base, 14,864 grade (placed cells)
     - :doc:`28_signoff_changed_rtl`
   * - 29 metal ECO with gated select gates; ECO sign-offs
     - 1b951e6
     - metal ECO built on run 28's timing ECO; timing ECO and metal ECO SIGNOFF FAIL on the rtl check alone (F24), 27 passed each; metal ECO's own checks pass
     - +18.1 ECO, +18.1 metal
     - 0
     - +6.9 ECO, +6.9 metal (FF)
     - 0
     - 0 (98 windows each)
     - 80,465 ECO, 77,005 metal (patched RTL)
     - 14,520 (placed cells, both)
     - :doc:`29_metal_eco_select_gates`
   * - 30 base sign-off at a patience of 6; hand-off views of runs 28 and 29
     - 6e336ae
     - base SIGNOFF FAIL on the rtl check alone (F24), second read about 120 minutes in; the metal ECO's sign-off was ended by the session's end; hand-off views of all four built, 12 of 12 model checks pass
     - +18.1 base
     - 0
     - +11.9 base (FF)
     - 0
     - 0 (98 windows)
     - 80,465 base
     - 14,520 (placed cells)
     - :doc:`30_patience_signoff_handoff`
   * - 31 sign-off of the RTL with the mend of F38
     - 64639e5 to ac99844
     - GDS of all four; base SIGNOFF OPEN (26 passed; rtl and mutants on the open list), grade SIGNOFF FAIL on the rtl check (F24, no grade row then); metal ECO built with the script of ac99844 (F39), its own checks pass, SIGNOFF OPEN (27 passed); timing ECO SIGNOFF FAIL only on its stale rtl row, its rtl check having passed
     - +18.7 base, ECO and metal, +14.1 grade
     - 0
     - +12.6 base, +12.6 grade, +7.6 ECO and metal (FF)
     - 0
     - 0 (98 windows each)
     - 77,039 base, 81,600 grade
     - 14,261 base, 14,717 grade (placed cells)
     - :doc:`31_signoff_search_prefix`
   * - 32 layouts and sign-off of the RTL with the mend of F40
     - 0b5a8b4
     - GDS of all four; base SIGNOFF OPEN (26 passed; rtl and mutants on the open list); grade SIGNOFF FAIL on the rtl check (F24, no grade row then) and its tree's skew over its target (F42, own check); timing ECO stopped after its rtl check passed under a stale row (could only FAIL); metal ECO built with the script of aec60f0 (F41), own checks pass, SIGNOFF OPEN (27 passed; rtl and mutants on the open list)
     - +21.5 base, +11.8 grade
     - 0
     - +12.3 base, +9.95 grade (FF)
     - 0
     - 0 (98 windows each)
     - 76,824 base, 79,968 grade
     - 14,129 base, 14,822 grade (placed cells)
     - :doc:`32_gravity_mend_layouts`
