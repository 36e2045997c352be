Run 18: DRC coverage of the final layouts
=========================================

On ASAP7 the sign-off's drc check runs the flow's KLayout deck on a sample
of the die's windows, not on the whole die. The die of 266.652 x 179.01 um
is cut into 27 x 18 = 486 windows of about 10 um (9.876 x 9.945 um), and
each run checks 98 of them. ``--seed`` draws another sample. Run 14 checked
the default sample on both revisions, so 388 windows of each were never
checked. A block that is handed to the chip top must be clean on the whole
die, so the check was run again with further seeds on the same two layouts,
to record which windows have been checked.

The layouts are run 14's final GDS files, which the current commit
(4af903e) builds byte for byte. Their sha256 sums begin 3ec099162267 (base)
and 386e04ebe120 (ECO), the same as in run 14's reports, and they did not
change during this run. Each run checked the drc group alone, at four jobs:

.. code-block:: text

   signoff run signoff/olney_pwg.toml -D build=/var/cache/olney_release_build/olney_pwg \
       --only drc --seed N -j 4 --out build/signoff/drc/base_seedN
   signoff run signoff/olney_pwg_eco.toml -D build=/var/cache/olney_release_build/olney_pwg \
       --only drc --seed N -j 4 --out build/signoff/drc/eco_seedN

The runs went one after another, alternating base and ECO, with seeds 2,
3, 4 and so on. The command offers no way to list a seed's windows without
running the deck, so no seed was chosen by its sample. Seed 2 of the base
and seed 2 of the ECO ran side by side. Each later run was the only one of
the series at a time, beside other work on the machine. A run of 98 windows
took 16 to 20 minutes at four jobs, against 84 and 94 minutes for the
drc check in run 14, where it shared six jobs with the other checks.

Results
-------

Every run passed the drc check with no marker outside the rules that stock
blocks break. A seed draws the same windows on both revisions, so the two
layouts have the same coverage after the same seeds. Seed 2 gave these lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1184 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 98081 markers lie in 14 rules that stock blocks break too, and are not judged

The stock markers fall in 12 to 14 rules, depending on the sample. Seed
2's sample breaks V4.M5.AUX.2 (6 markers), which run 14's did not. The
command counts that rule among the stock ones, so it is not judged.

In the table, "New" is the number of windows that no earlier seed had
checked, and "Uniform" is what a uniform draw would add on average, given
the union before the run.

.. list-table:: Runs and windows
   :header-rows: 1

   * - Layout
     - Seed
     - Wall time
     - Windows
     - New
     - Uniform
     - Union of 486
     - Stock markers in rules
   * - base
     - default (run 14)
     - 84 min (drc check)
     - 98
     - 98
     - 98
     - 98
     - 98,270 in 13
   * - ECO
     - default (run 14)
     - 94 min (drc check)
     - 98
     - 98
     - 98
     - 98
     - 98,270 in 13
   * - base
     - 2
     - 19.8 min
     - 98
     - 59
     - 78
     - 157
     - 98,081 in 14
   * - ECO
     - 2
     - 19.2 min
     - 98
     - 59
     - 78
     - 157
     - 98,081 in 14
   * - base
     - 3
     - 16.9 min
     - 98
     - 42
     - 66
     - 199
     - 93,861 in 13
   * - ECO
     - 3
     - 16.8 min
     - 98
     - 42
     - 66
     - 199
     - 93,861 in 13
   * - base
     - 4
     - 16.1 min
     - 98
     - 39
     - 58
     - 238
     - 94,730 in 13
   * - ECO
     - 4
     - 16.6 min
     - 98
     - 39
     - 58
     - 238
     - 94,730 in 13
   * - base
     - 5
     - 17.4 min
     - 98
     - 21
     - 50
     - 259
     - 96,787 in 13
   * - ECO
     - 5
     - 17.9 min
     - 98
     - 21
     - 50
     - 259
     - 96,787 in 13
   * - base
     - 6
     - 16.6 min
     - 98
     - 16
     - 46
     - 275
     - 96,629 in 13
   * - ECO
     - 6
     - 17.3 min
     - 98
     - 16
     - 46
     - 275
     - 96,629 in 13
   * - base
     - 7
     - 16.1 min
     - 98
     - 20
     - 43
     - 295
     - 92,933 in 13
   * - ECO
     - 7
     - 16.3 min
     - 98
     - 20
     - 43
     - 295
     - 92,933 in 13
   * - base
     - 8
     - 17.6 min
     - 98
     - 12
     - 39
     - 307
     - 94,651 in 12
   * - ECO
     - 8
     - 19.0 min
     - 98
     - 12
     - 39
     - 307
     - 94,651 in 12

Not every window was reached. After seeds default, 2, 3, 4, 5, 6, 7 and 8,
307 of the 486 windows of each layout have been checked (63.2%) and 179 have
not. The map below shows the base, north up, with the first run that checked
each window (``0`` for the default seed, ``1`` for seed 2, ``2`` for seed 3,
``3`` for seed 4, ``4`` for seed 5, ``5`` for seed 6, ``6`` for seed 7,
``7`` for seed 8) and a dot for a window that no run checked. The ECO's map
is the same.

.. code-block:: text

   ........124.5..07.....7....
   .....1.10501..57...1.......
   .....22001306..2.......3...
   5...00303212.611...27.00166
   013.537400137.21..003.3241.
   3.00030223104..0...55621006
   312400320100.62..3.05710055
   .241200121411..6.0.10.10113
   .1.2204372235330...2.460006
   3.4...31..02101110074204131
   ..36..225.00010000324002111
   ..06.610..10134321310500006
   ..00..1061013..01..0003.130
   ..626.20201040.00.11310104.
   ..5...02..000..30.40101224.
   ....2..06.44670.5.1200022..
   ...6..70..22043103...03..3.
   ......5...03....37.........

The draws are not uniform. The base's seeds after the default added 209 new
windows where uniform draws would add about 380, so a seed tends to repeat
windows that earlier seeds checked. Of the 86 windows on the die's edge, 26
have been checked (30%), against 281 of the 400 inside (70%).

The draws follow the layout. A window inside the die with no SRAM under it
is drawn far more often than one on the die's edge or one that lies mostly
over an SRAM macro, whose black box has no shapes of its own. The table
counts the base's 8 runs. "Chance" is the share of runs that drew a window
of the class, on average.

.. list-table:: Windows of the base by class
   :header-rows: 1

   * - Class
     - Windows
     - Checked
     - Chance
   * - inside, no macro
     - 225
     - 194
     - 0.319
   * - inside, macro under half
     - 80
     - 62
     - 0.211
   * - inside, macro over half
     - 95
     - 25
     - 0.037
   * - edge, no macro
     - 58
     - 20
     - 0.078
   * - edge, macro
     - 28
     - 6
     - 0.045

Counting the windows
--------------------

``scripts/drc_windows.py`` records which windows a set of runs checked. You
give it the layout's GDS and each run's ``drc`` folder with its seed:

.. code-block:: text

   python3 scripts/drc_windows.py --layout base --map \
       --gds /var/cache/olney_release_build/olney_pwg/final/olney_pwg.gds \
       default=/var/cache/olney_release_build/signoff/olney_pwg/drc \
       2=build/signoff/drc/base_seed2/drc

Each window GDS that the command leaves holds the die's outline and the
shapes near one window. The script places each file on the 27 x 18 grid by
its routing cuts (V1 to V9), which lie within about 0.9 um of their window,
and it accepts a file only where exactly one window holds all of them within
1.5 um. It reads the drc check's status and window counts from the run's
``report.json``. It fails when a report is missing or unreadable, when the
drc check did not pass, when a window file can't be read or placed, when the
deck's results for a window are missing, when the number of files differs
from the report's count, or when a report names another GDS. It does not
read the markers, since the command has judged them.

A run with ``--only`` names no GDS in its report, so for seeds 2 and later
the script takes the given GDS as the one checked and says so. Those runs
were started on the release build's folder, whose GDS sums were the same
before and after.

The script was seen to fail on five damaged copies of run 14's base folder
(log in ``build/signoff/drc/bad_inputs.log``), each with exit status 1:

.. code-block:: text

   drc windows: FAIL cannot parse build/signoff/drc/bad_report/report.json: Expecting property name enclosed in double quotes: line 716 column 6 (char 20000)
   drc windows: FAIL cannot read build/signoff/drc/bad_missing/report.json: No such file or directory
   drc windows: FAIL run 2: the drc check ended 'fail', not 'pass'
   drc windows: FAIL cannot read build/signoff/drc/bad_window/drc/window5.gds: Unexpected end-of-file (position=29976, record number=2431, cell=olney_pwg), in file: build/signoff/drc/bad_window/drc/window5.gds in Layout.read
   drc windows: FAIL build/signoff/drc/bad_results/drc/window7.gds: the deck left no results beside it

It also failed when run 14's base folder was given with the ECO's GDS.

Later seeds
-----------

Seeds 9 and 10 ran afterwards on both layouts, each beside other DRC runs at
four jobs, and passed with no marker beyond the stock rules:

.. code-block:: text

   drc windows: base, 321 of 486 windows checked (66.0%) by seeds default, 2, 3, 4, 5, 6, 7, 8, 9, 10; 165 never checked
   drc windows: eco, 321 of 486 windows checked (66.0%) by seeds default, 2, 3, 4, 5, 6, 7, 8, 9, 10; 165 never checked

The 1,056 MHz grade
-------------------

The grade's final GDS of run 21 (sha256 ``b448c2d555e5...``, in the release
run's build folder) was checked the same way, from its default sample in
run 21's sign-off and seeds 2 to 8, 11 and 12 at four jobs, up to four
DRC runs side by side:

.. code-block:: text

   drc windows: grade, die 266.652 x 179.01 um, 27 x 18 = 486 windows, GDS sha256 b448c2d555e5
     seed     windows   new  union
     default       98    98     98
     2             98    61    159
     3             98    46    205
     4             98    42    247
     5             98    19    266
     6             98    14    280
     7             98    21    301
     8             98    12    313
     11            98    12    325
     12            98     6    331
   drc windows: grade, 331 of 486 windows checked (68.1%) by seeds default, 2, 3, 4, 5, 6, 7, 8, 11, 12; 155 never checked

Every run passed with no marker beyond the stock rules. The grade's samples
differ a little from the base's for the same seed, since its GDS differs.

What is left
------------

165 windows of the base and of the ECO, and 155 of the grade, were never
checked by the kit's deck, so none of the three is shown DRC-clean on the
whole die. A run takes about 17 minutes
at four jobs. If the draws were uniform, about 27 more seeds would leave
less than one of the base's 179 unchecked windows (after seed 8) expected. At the chances
above, the windows over the SRAMs and on the edge need about 132 more seeds,
some 38 hours of runs for each layout, and the chances rest on few draws.
The command has no option to choose windows or to check the whole die. By
its own description it checks a die of over 36 windows on 36 of them or a
fifth, whichever is more.
