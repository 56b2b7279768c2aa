r07: clock budget by group, fan-out strips, faults and further draws
======================================================================

This run closes the review's items on the frozen RTL (``364c8af``). The top
level was rebuilt twice from the floorplan on; the slice is the r06 layout.
Every figure below comes from the routed levels in the build folder at the
commit that adds this record, unless a line names another run.

Outline goals
-------------

The locked limits now carry each level's outline at RTL freeze as a goal on
``die_area_um2``. The slice's release-bar run on the r06 layout printed::

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS pucch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sizes by unit
-------------

``make sizes`` synthesizes each level again with every unit kept and counts
the cells of each unit. The counts add up to within 0.02% of each level's own
synthesis (slice 20,322 against 20,318, top 40,454 against 40,448). The
specification's section Sizes gives the table and the reason for each large
unit.

Clock budget by group
---------------------

The skew check now holds each group of sinks to its own budget line. On the
r06 top it failed at SS on three lines (the r06 figures were measured with the
new check on the r06 build)::

   Missed at SS: Spine ordinary registers against the slices' mean, +4.6 to +32.7 ps against -20 to +20 ps
   Missed at SS: Tone launch registers against the slices' mean, +33.5 to +57.3 ps against -30 to +48 ps
   Missed at SS: Metric capture registers against the slices' mean, -10.8 to -7.5 ps against -79 to -23 ps

The spine's tree and the buffers that set its offsets were LVT, whose delay
grows about twice from FF to SS, while the slices' SLVT trees grow about 1.5
times. Offsets balanced across both corners therefore came out late at SS.
The tree, its delay buffers and the tone-launch leaf buffers are now SLVT,
the spine is aimed 10 ps ahead of the slices for the extra delay of its
routed tree, the metric capture registers 40 ps ahead (inside the window at
both corners) and the spine SRAMs 6 ps ahead of the spine.

The same check found the tone paths longer than the slice's input budget
allows: the placer had left the east slices' last fan-out stage up to 170 um
from their pins, and the longest tone path took 261 ps at SS against the
90 ps that the window assumes. Each slice's 37 fan-out registers now sit in a
6 um strip of the band along its input pins. A first rebuild filled the strips
before the scan swap, which replaces every flop, so they stayed empty; the
strips are now filled after it.

================================================== ==================== ====================
Budget line                                        r06, SS / FF         r07, SS / FF
================================================== ==================== ====================
Spine ordinary registers against the slices' mean  +4.6 to +32.7 /      -15.3 to +11.3 /
(-20 to +20 ps)                                    -17.5 to +9.6 ps     -16.8 to +5.9 ps
Tone launch registers against the slices' mean     +33.5 to +57.3 /     +18.3 to +30.7 /
                                                   +4.0 to +14.6 ps     +9.2 to +18.5 ps
Metric capture registers against the slices' mean  -10.8 to -7.5 /      -36.0 to -29.3 /
                                                   -26.2 to -22.3 ps    -30.5 to -23.7 ps
Spine SRAMs early against the spine's mean         17 / 19 ps           -3 / 9 ps
register (at most 20 ps)
Skew over every register and SRAM (100 ps)         76 / 41 ps           67 / 49 ps
Insertion with late derate (595 ps)                433 / 250 ps         405 / 255 ps
Flat timing, func setup at SS / hold at FF         +40.0 / +9.1 ps      +34.7 / +9.1 ps
Worst tone path through the slice pins, setup SS   +478.7 ps            +655.4 ps
================================================== ==================== ====================

Every budget line holds at both corners in r07. The spine SRAMs' clock comes
3 ps after the spine's mean register at SS, which the line allows (it bounds
the lead at 20 ps) and the skew budget covers. The clock budget gives every
group.

Faults of the own checks
------------------------

Each own check's broken input is now a ``[[fault]]`` of its level, and the
sign-off command's faults check planted them in a copy of the project (run on
the first rebuild of the top; the faults do not depend on the clock tree)::

   PASS  faults       6 of 6 items passed, 260 s      (pucch_rx)
   PASS  faults       3 of 3 items passed, 64 s       (pucch_slice)

The top's six were the scan input, reset, short clock and slow slice clock
faults and the two written-out mutants against the slice-fault check.
``make check-slice-fault`` passes with the force and fails without it, and
``make check-slice-fault-mutants`` catches both written-out mutants.

Further draws
-------------

The whole runs of r06 drew DRC windows and mutants with the default seed. The
further draws use seeds 1 to 3 for DRC and 1 and 2 for mutants, each with its
own output folder. ``scripts/drc_windows.py`` maps each DRC clip to its window.

DRC of the slice (r06 layout, 200 windows of about 9.6 um):

======= ======== ========================= ========== ===========
Seed    Windows  Shared with the default   Markers    Verdict
======= ======== ========================= ========== ===========
default 40       --                        0          pass (r06)
1       40       19                        0          pass
2       40       21                        0          pass
3       40       22                        0          pass
======= ======== ========================= ========== ===========

The four draws together checked 75 of the 200 windows.

DRC of the top (r07 layout, which the release run r08 rebuilt with the same
records; 940 windows of about 9.9 um):

======= ======== ========================= ========== =========== ========
Seed    Windows  Shared with the default   Markers    Verdict     Time
======= ======== ========================= ========== =========== ========
default 188      --                        0          pass (r08)  36 min
1       188      129                       0          pass        81 min
2       188      127                       0          pass        112 min
3       188      128                       0          pass        113 min
======= ======== ========================= ========== =========== ========

The seeds ran at 3 or 4 jobs beside other runs, which sets their times. The
draws lean towards the same windows, and the four together checked 327 of
the 940. No draw found a marker, so no layout script changed for DRC.

Mutants, first with the r06 bench and then with the cases added in this run
(each draw of the new cases re-run with ``--only bench,mutants``):

=========== ======= ================== ================== =====================================
Level       Seed    r06 bench          new cases          Survivors left
=========== ======= ================== ================== =====================================
pucch_slice default 29 of 30, 20 of 20 29 of 30, 20 of 20 6
pucch_slice 1       26 of 30, 19 of 20 28 of 30, 20 of 20 15, 28
pucch_slice 2       29 of 30, 19 of 20 29 of 30, 20 of 20 11
pucch_rx    default 29 of 30, 19 of 20 (release run r08)  15, 91 in r06
pucch_rx    1       23 of 30, 17 of 20 26 of 30, 18 of 20 2, 13, 15, 16 (all), 95, 101 (control)
pucch_rx    2       28 of 30, 20 of 20 28 of 30, 20 of 20 3, 5
=========== ======= ================== ================== =====================================

The first figure of each pair is over all modules (bar 85%), the second over
control logic (bar 70%). The top's seed 1 draw failed its bar with the r06
bench::

   fail all: 76.667 % (at least 85), 23 of 30 caught

New sub-cases at the end of five runs kill eight survivors: LIST words naming
slots 27 and 20 (slice 10, ``framing``), RB-symbols on slots left unused by a
reset with a slot word on the bus (slice 19, ``reset``), coherent pairs two
idle cycles apart with a repeated second symbol (slice 109 and 98, top 109,
``pairs``), noise floors set from the model's shares so that one user misses
its DTX threshold by less than 8 and another lies between thresholds of 128
and 192 (top 6 and 29, ``dtx``), and a clean first hop between the two hops of
a saturated slot (top 12, ``slots``). The other runs' cases are unchanged,
all twelve runs take 11.5 s in the bench, and coverage stays at 99.1% of lines
and 96.9% of branches.

Of the survivors left, these show nothing at the top's ports by the RTL's
reading: slice 15 and 28 (transform bins whose twiddle reads and half-terms are
equal for every tone), slice 11 and top 3 (slice header count and list
position, which the spine blocks until a header rewrites both), top 2 (tap
index 12 against 0 while idle), top 13 and 91 (the mismatch status, which only
a forced slice fault raises, see the slice-fault check), and top 15 and slice 6
(an inverted clock into a clock gate, which only loads a stable word half a
cycle early). Top 16 needs an m0 of 12 or more, which the interface leaves
undefined. Top 95, 101 and 5 have neither a test nor an argument yet, and
``signoff/pending`` lists them with their draws' figures.
