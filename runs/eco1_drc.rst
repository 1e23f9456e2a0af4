.. =============================================================================
.. eco1_drc.rst
.. DRC of the windows that the release 1.1 ECO touched
.. =============================================================================

====================================================
eco1_drc: DRC of the windows that the ECO touched
====================================================

Sign-off's DRC runs the flow's KLayout deck on 77 of the die's 384 windows
(24 x 16 windows of 9.585 um) in each run, drawn towards the densest, and
``--seed`` draws others. ``scripts/eco_windows.py`` compares the final DEFs of
release 1.0 and release 1.1 and lists the windows that the ECO touched: 60
hold a new cell, and 154, those included, hold a wire or via of a net that was
routed again. It reads the windows that each given run checked from the
clipped GDS of each window, and fails while a touched window is among none of
them. The layout is that of runs eco1 and release1_1 (final DEF sha256
f028a4b4040314ba); the runs below ran in the working tree at commits 97fba45
to 32505e4, which leave the layout unchanged.

1. Choice of seeds
==================

A run takes about 14 minutes on three threads, most of it in the deck, while
its draw is known once the window files are written, about 80 s in. Seeds 1 to
70, and later 71 to 133, were started and stopped as soon as their windows
were written, and a greedy cover over these draws chose the seeds to run in
full: each one added the most touched windows that no chosen seed had. The
stopped runs checked nothing and count for nothing below. Window 21,5, in the
channel beside history SRAM 2's pins and crossed by 34 write-data nets of the
history clear, was drawn by none of the 123 seeds whose draw was read
(seeds 2 to 9 of the first pass were deleted before theirs was read, after a
layout change). The screening runs filled the disk once, which stopped three
full runs (72, 84 and 104); they were run again.

2. Runs
=======

Every full run passed, with no violation beyond the classes that stock blocks
break. The table gives each run and the touched windows that it checked.

============== =========== ================ ============================
Seed           Time        Touched windows  Verdict
============== =========== ================ ============================
34             784 s       53               PASS, 0 violations
13             833 s       47               PASS, 0 violations
42             863 s       50               PASS, 0 violations
68             847 s       44               PASS, 0 violations
41, 10, 63,    794 to      40 to 50 each    PASS, 0 violations each
22, 31, 20,    1,077 s
23, 46, 1, 21,
28, 32, 35,
39, 51, 58, 6
72, 84, 104,   848 to      42 to 57 each    PASS, 0 violations each
107            878 s
whole run of   (in run     47               PASS, 0 violations
run eco1       eco1)
============== =========== ================ ============================

The closing lines of ``eco_windows.py`` over all 26 runs are given below::

  eco-windows: 60 of 384 windows (9.585 x 9.585 um) hold new cells, 154 rerouted nets, 154 either
  eco-windows: build/eco1/build/signoff_drc_107 checked 77 windows, 57 of them touched
  eco-windows: window 21, 5 (x 201.3 to 210.9 um, y 47.9 to 57.5 um) unchecked: 0 new cells, 34 nets
  eco-windows: FAIL 1 of 154 touched windows unchecked

3. The window that no seed drew
===============================

``make eco1-window-drc`` stands in for window 21,5. It runs the flow's deck,
the one that sign-off runs, on the window with a 2 um margin, clipped from the
GDS of both releases, and fails where release 1.1 has more markers of a rule
inside the window than release 1.0. Both releases have the same 249 markers
there, all of rule M8.W.2, which sign-off counts among the rules that stock
blocks break too (it appears in the stock markers of every run above)::

  eco-window-drc: window 21, 5: 249 markers in release 1.0, 249 in release 1.1
  eco-window-drc: PASS no rule has more markers in release 1.1 than in release 1.0 in 1 windows

The stand-in was seen to fail on a bad input: an M2 sliver of 10 x 10 nm added
to release 1.1's GDS in window 16,4 gave "more in M2.A.1 (+1), M2.W.1 (+2)" and
exit 1. It counts markers, so a marker that moves within the window while
another of the same rule disappears would not show. The window stays listed in
``signoff/pending`` under ``eco-windows``.

4. Retry
========

The row was tried again after sign-off's closing notes were corrected, with
the same sign-off version (1.6d). Seeds 134 to 200 were started on the release
1.1 layout in ``build/eco1``, on 2 threads, and each was stopped once its 77
window files were written, about 100 s in; ``scripts/eco_windows.py``'s
window reader then read each draw. None of the 67 drew window 21,5, so the row
stays, with the stand-in above. These screening runs checked nothing and count
for nothing else.

5. Second retry and the window reader
=====================================

The row was tried again after sign-off's closing notes were corrected once
more, with the same sign-off version (1.6d). ``scripts/drc_window_draws.py``
(``make eco1-window-draws``, commit ded1e49) started seeds 201 to 240 on the
release 1.1 layout in ``build/eco1``, in two series of 20 side by side on 2
threads each, stopped each run once its 77 window files were written, and read
each draw. Seed 235 drew window 21,5; none of the other 39 did.

An earlier start of the same search stopped at seed 232 with "77 window files
give 76 windows". The reader of ``eco_windows.py`` took every layer no larger
than a window as clipped to it, but sign-off writes each shape that touches a
window and its 0.6 um margin whole, and at the die's edges and beside the
SRAMs small cell layers further out moved the box to a neighbour. The reader
now takes the one window whose box with the margin touches every wire and via
of the file, and fails if none or several do; a window file with one more M5
shape five windows away fails it (``eco_windows.py --selftest``, run by ``make
eco1-window-draws``). Read again with it, 9 of the 26 runs above had named 1
to 3 windows wrongly, each a neighbour of the right one, but the closing lines
of section 2 stay the same: 153 of the 154 touched windows were checked and
window 21,5 was not. The draws of seeds 134 to 200 in section 4 were read
with the earlier reader, and their files are gone; the four runs in release
1.2's tree (``build/eco2``) read the same with both readers.

Seed 235 then ran in full (``make eco1-drc-seeds ECO1_DRC_RUN=235``, 1,143 s
on 3 threads) and passed, with no marker beyond the rules that stock blocks
break::

  PASS  drc          3 of 3 items passed, 1028 s
          note: 81336 markers lie in 15 rules that stock blocks break too, and are not judged

With seed 235 among the runs, the check of section 2 passes, read with the new
reader (``make eco1-drc-windows``, 1,236 s)::

  eco-windows: 60 of 384 windows (9.585 x 9.585 um) hold new cells, 154 rerouted nets, 154 either
  eco-windows: build/eco1/build/signoff_drc_235 checked 77 windows, 54 of them touched
  eco-windows: build/eco1/build/signoff/clarinet_srs_eco1 checked 77 windows, 47 of them touched
  eco-windows: PASS all 154 touched windows checked

Every window that release 1.1 touched has now passed sign-off's DRC, and the
pending row ``eco-windows`` is taken off the list. ``make eco1-drc`` runs all
26 seeds of this record and the check; it has not run as one command, since
25 of its seeds ran before it was written (section 2).
