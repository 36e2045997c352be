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
and seed 2 of the ECO ran side by side, and each later run was the only DRC
run on the machine. A run of 98 windows took 17 to 20 minutes at four
jobs, against 84 and 94 minutes for the drc check in run 14, where it shared
six jobs with the other checks.

Results
-------

Every run passed the drc check with no marker outside the rules that stock
blocks break. A seed draws the same windows on both revisions, so the two
layouts have the same coverage after the same seeds. Seed 2 gave these lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1184 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 98081 markers lie in 14 rules that stock blocks break too, and are not judged

The stock markers fall in 13 or 14 rules, depending on the sample. Seed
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

Not every window was reached. After seeds default, 2 and 3, 199 of the 486
windows of the base have been checked (40.9%) and 287 have not. After seeds
default and 2, 157 of the ECO's have been checked (32.3%) and 329 have not.
The map below shows the base, north up, with the first run that checked each
window (``0`` for the default seed, ``1`` for seed 2, ``2`` for seed 3) and
a dot for a window that no run checked. The ECO's map is the same without
seed 3.

.. code-block:: text

   ........12.....0...........
   .....1.10.01.......1.......
   .....22001.0...2...........
   ....00.0.212..11...2..001..
   01......001...21..00...2.1.
   ..000.022.10...0......2100.
   .12.00.20100..2....0..100..
   .2.1200121.11....0.10.1011.
   .1.220...22....0...2...000.
   .......1..021011100..20.1.1
   ......22..00010000.2.002111
   ..0...10..101...21.10.0000.
   ..00..10.101...01..000..1.0
   ...2..202010.0.00.11.1010..
   ......02..000...0..010122..
   ....2..0......0...1200022..
   .......0..220..10....0.....
   ..........0................

The draws are not uniform. The base's seeds after the default added 101 new
windows where uniform draws would add about 144, so a seed tends to repeat
windows that earlier seeds checked. Of the 86 windows on the die's edge, 8
have been checked (9%), against 191 of the 400 inside (48%).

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

What is left
------------

287 windows of the base and 329 of the ECO were never checked by the kit's
deck, so neither revision is shown DRC-clean on the whole die. A run takes
about 19 minutes at four jobs. Even if the draws were uniform, about 29 more
seeds would be needed before fewer than one of the base's 287 unchecked
windows is expected to remain, which is about 9 hours for each layout. The
draws repeat windows more often than that, so it would take longer, and the
command has no option to choose windows or to check the whole die. By its
own description it checks a die of over 36 windows on 36 of them or a fifth,
whichever is more.
