Run 12: measurement window at every snapshot phase
===================================================

A measurement is served when its target is at most 1,024 samples old (128.0 ms,
see the specification, section Rewind and replay). An age-1,024 target is the
checkpoint's sample, and an age-1,023 target is the oldest stored one, which
starts from the checkpoint or, on phase 31, from its own snapshot. The bench
case ``+test=window`` of the sign-off's bench list drops age 1,025 at all 32
snapshot phases, but serves ages 1,024 and 1,023 only at phases 30, 31 and 0
and in the steady-lateness cases at phases 5, 13, 18 and 26. Each served case
replays the whole ring, so all 64 would not fit the list's budget of 40 s.

The bench case ``+test=window_phases`` serves both ages at every phase. It
fills the ring, then for each phase sends the age-1,024 measurement, lets a
second measurement of the same target wait behind the replay until one more
sample ages it to 1,025, checks that it is dropped, and then sends the
age-1,023 measurement. After each of the 64 replays the filter state, the
live attitude and the measurement counters are compared with the reference
model. The
timestamp offset inside the sample period rotates through 0 us, 124 us and a
random value, so each age meets each end of the period ten or eleven times.
The timestamps are placed so that the targets cross the 32-bit wrap at phase
15, between its age-1,024 target (sample 527) and its age-1,023 target (559). The case is not in the sign-off's bench list, and the
existing cases are unchanged: all twelve print the same lines before and
after the change, in the project's simulator and in a two-state Verilator
build (apart from Verilator's closing statistics).

You run it with ``make window-phases``, which builds the bench from the same
files, macro models, top and clock period as the sign-off's bench run, with
the project's own models of the three kit cells, and writes its log to
``build/checks/window_phases/sim.log``. It prints one line per phase as it
goes, and passes only when the simulator exits 0, the log holds no
``BENCH ERROR`` or ``BENCH FAIL`` line and its last line is ``BENCH PASS``. A
time-out (900 s, ``WINDOW_PHASES_TIMEOUT``), a crash or a missing pass line
fails. ``make test`` runs it beside the other parts of ``ci``, on two simulator
threads.

Result
------

``make window-phases CHECKS_DIR=build/window_phases_run`` on commit 310914d
passed in 24 s, including the build of the bench, with the machine's load
average near 4 from other work:

.. code-block:: text

   [15513323.7 ns] window_phases: R1 phase 30: age 1024 at +0 us, age 1023 at +124 us, 0 errors
   [16005843.7 ns] window_phases: R1 phase 31: age 1024 at +124 us, age 1023 at +36 us, 0 errors
   window phases: PASS (run time 24 s)

The run simulates 16.0 ms of core time. The same case built as a two-state
Verilator binary, with its own random draws, also passed, in 253 s of
simulation after a build of about 10 minutes.

=====  ==========  ========  ==========  ========  ======
Phase  Target      Offset    Target      Offset    Errors
       (age 1024)  (us)      (age 1023)  (us)
=====  ==========  ========  ==========  ========  ======
0      32          0         64          124       0
1      65          124       97          42        0
2      98          47        130         0         0
3      131         0         163         124       0
4      164         124       196         89        0
5      197         81        229         0         0
6      230         0         262         124       0
7      263         124       295         85        0
8      296         86        328         0         0
9      329         0         361         124       0
10     362         124       394         61        0
11     395         8         427         0         0
12     428         0         460         124       0
13     461         124       493         94        0
14     494         4         526         0         0
15     527         0         559         124       0
16     560         124       592         68        0
17     593         103       625         0         0
18     626         0         658         124       0
19     659         124       691         22        0
20     692         24        724         0         0
21     725         0         757         124       0
22     758         124       790         39        0
23     791         95        823         0         0
24     824         0         856         124       0
25     857         124       889         21        0
26     890         21        922         0         0
27     923         0         955         124       0
28     956         124       988         97        0
29     989         5         1,021       0         0
30     1,022       0         1,054       124       0
31     1,055       124       1,087       36        0
=====  ==========  ========  ==========  ========  ======

The 32 measurements that waited behind a replay were all dropped as age 1,025.

Seen to fail
------------

In a scratch copy of the repository, the checkpoint's timestamp test in
``filter_ctrl`` was inverted (``checkpoint_not_later`` took
``pose_after_checkpoint[31]`` instead of its complement), so the checkpoint no
longer serves a measurement stamped at or after its sample.
``make window-phases`` with its build folder under ``build/`` printed 46
errors at phase 0 and 49 at each later phase, and failed:

.. code-block:: text

   [511673.7 ns] window_phases: R1 phase 0: age 1024 at +0 us, age 1023 at +124 us, 46 errors
   [8598513.7 ns] window_phases: R1 phase 31: age 1024 at +124 us, age 1023 at +36 us, 49 errors
   window phases: FAIL [252033.7 ns] BENCH ERROR window_phases: R1 age 1024 at phase 0, target 32, stamp 0xffff0984 not dropped: register 0x0004 reads 0x00000001, expected 0x00000000 (run time 18 s)

The simulator exited 0 on that run, since the bench ends with ``BENCH FAIL``
and not with an error, so it is the log check that fails it. The judge was
also run on a time-out (``WINDOW_PHASES_TIMEOUT=5``), on an exit of 1, on an
empty log and on a log with an error line before its pass line, and failed
each time. The same mutation also fails ``+test=window``, whose first age-1,025
case (phase 7) is then served instead of dropped. This run therefore shows
that the target fails on a bad design, not that it catches a fault that the
shorter case misses.

What is open
------------

The case is run by ``make test`` but not by the sign-off, so the sign-off's
verdict on the bench does not include it. It uses one seed, so the offsets
inside the period are the 21 values that this seed draws. With a plain two-state build of the bench
(not the sign-off's own build), ``+test=window`` alone took 48 s on this
machine under load, above the bench list's budget of 40 s. The sign-off's own
timing of that list was not rerun here.
