Clock budget
============

The clock enters at the ``clk`` port on the west edge of the spine band. A
trunk takes it to the die centre, and four arms of equal length reach the
clock pins of the four slices, each at the centre of its slice's spine edge.
Inside a slice the tree starts at that pin, and the slice's SRAM clock pins
hang on the register tree. The spine's sinks are fed from the die centre by a
tree of SLVT buffers whose root delay aims the spine's registers 10 ps ahead
of the slices' registers. Two groups of spine registers at the slice boundary
are clocked apart on purpose: the tone launch registers
(``u_spine.u_fanout.slice_*``) later than the slices and the metric capture
registers (``u_spine.u_sum.capture_*``) earlier.

This page gives, for each group of sinks, what the top tree adds and what the
level's own tree adds, and checks each group against the budget of the
specification's Clocking section. You can reproduce the insertion and budget
figures with ``make check-clock-skew``, which reads both levels' final
netlists with their own extracted parasitics, propagates the clock through
both levels and reports arrival times without derate. The figures below come
from that check on the routed levels of run r07. The release run r08 rebuilt
both levels from a fresh clone of the release commit, and its check printed
every figure of this page unchanged. In run r07 every clock net of
both levels has an extracted record, and the 463 drivers without one are
unloaded outputs.

Insertion by group
------------------

The top tree's share of a slice sink is the arrival at the slice's clock pin.
The level's share is the rest. At SS (0.63 V, 100 C), run r07:

========================== ============== ============= ============= ======
Sinks                      Top tree adds  Level adds    Insertion     Count
========================== ============== ============= ============= ======
Slice registers            165 to 169 ps  181 to 195 ps 346 to 363 ps 21,504
Slice SRAM clock pins      165 to 169 ps  171 to 176 ps 336 to 344 ps 16
Slice clock gates          165 to 169 ps  79 to 138 ps  243 to 306 ps 516
Spine ordinary registers   none                         340 to 367 ps 9,511
Tone launch registers      none                         374 to 386 ps 148
Metric capture registers   none                         319 to 326 ps 404
Spine SRAM clock pins      none                         357 ps        2
Spine clock gates          none                         194 to 318 ps 197
========================== ============== ============= ============= ======

At FF, run r07:

========================== ============== ============= ============= ======
Sinks                      Top tree adds  Level adds    Insertion     Count
========================== ============== ============= ============= ======
Slice registers            100 to 102 ps  118 to 127 ps 218 to 230 ps 21,504
Slice SRAM clock pins      100 to 102 ps  106 to 115 ps 206 to 218 ps 16
Slice clock gates          100 to 102 ps  56 to 95 ps   156 to 197 ps 516
Spine ordinary registers   none                         208 to 230 ps 9,511
Tone launch registers      none                         234 to 243 ps 148
Metric capture registers   none                         194 to 201 ps 404
Spine SRAM clock pins      none                         210 to 211 ps 2
Spine clock gates          none                         118 to 197 ps 197
========================== ============== ============= ============= ======

The four arms differ by up to 4 ps at SS and 2 ps at FF. Run r07:

=========== ======== ========
Slice       SS       FF
=========== ======== ========
u_slice0    165 ps   100 ps
u_slice1    166 ps   101 ps
u_slice2    169 ps   102 ps
u_slice3    165 ps   100 ps
=========== ======== ========

The slices' mean register clock is 355.4 ps at SS and 224.5 ps at FF (run
r07). Offsets below are taken against it. Clock gates sit inside the trees
ahead of their registers, so they count for insertion but not for skew.

Against the budget
------------------

Below each slice's pin the four slices give the same figures, so each slice
line stands for all four. Run r07:

=================================================== ============== ================= ============== =================
Item                                                Budget at SS   SS                Budget at FF   FF
=================================================== ============== ================= ============== =================
Clock port to each slice's clock pin                300 ps         165 to 169 ps     300 ps         100 to 102 ps
Slice clock pin to its registers and SRAMs          230 ps         171 to 195 ps     230 ps         106 to 127 ps
Spread within a slice                               25 ps          23 ps             25 ps          22 ps
Spread between the four slices' means               10 ps          4 ps              10 ps          2 ps
Slice SRAM clock pins early against their registers 20 ps          18 ps             20 ps          18 ps
Spine ordinary registers against the slices' mean   -20 to +20 ps  -15.3 to +11.3 ps -20 to +20 ps  -16.8 to +5.9 ps
Tone launch registers against the slices' mean      -30 to +48 ps  +18.3 to +30.7 ps 0 to +94 ps    +9.2 to +18.5 ps
Metric capture registers against the slices' mean   -76 to -24 ps  -36.0 to -29.3 ps -105 to -17 ps -30.5 to -23.7 ps
Spine SRAM clock pins early against the spine's     20 ps          -3 ps             20 ps          9 ps
mean register
Skew over every register and SRAM clock pin         100 ps         67 ps             100 ps         49 ps
Insertion with the late derate                      595 ps         405 ps            595 ps         255 ps
=================================================== ============== ================= ============== =================

Every line holds at both corners, so ``make check-clock-skew`` passes in run
r07. Its verdict lines are:

.. code-block:: text

   CLOCK SKEW PASS: SS, skew 67 ps over 31585 registers and SRAMs (limit 100 ps), insertion 386 ps, 405 ps with late derate (limit 595 ps)
   CLOCK SKEW PASS: FF, skew 49 ps over 31585 registers and SRAMs (limit 100 ps), insertion 243 ps, 255 ps with late derate (limit 595 ps)

The boundary windows are those of the specification's Slice boundary, worked
out from the figures of run r07. Of the boundary groups, the metric capture
group comes nearest an edge, since its latest register lies 5.3 ps inside the
hold edge at SS and 6.7 ps inside it at FF. The tone launch group stays 17 ps
inside its far edge at SS and 9 ps inside its near edge at FF.

The spine's SRAM clock pins lead the spine's mean register by 9 ps at FF and
by -3 ps at SS, so at SS they come 3 ps after it. The budget line limits the
lead to at most 20 ps and sets no lower bound, so this passes. The SRAM
inputs' hold is closed by their hold buffers (see the specification's SRAM
hold), and flat hold timing passes at both corners.

Changes since run r06
---------------------

In run r06 the check failed at SS on three lines. The spine's ordinary
registers lay +4.6 to +32.7 ps from the slices' mean (budget -20 to +20 ps),
the tone launch registers +33.5 to +57.3 ps (window then -30 to +48 ps) and
the metric capture registers -10.8 to -7.5 ps (window then -79 to -23 ps),
because the spine tree, its delay buffers and the tone launch leaf buffers
were LVT and slowed about twice from FF to SS, against about 1.5 times for the
slices' SLVT trees. For run r07 these buffers are SLVT, the spine is aimed 10
ps ahead of the slices, the metric capture registers 40 ps ahead and the
spine's SRAMs 6 ps ahead of the spine's registers.

A first rebuild with these changes came before run r07, with its fan-out
strips empty because the scan swap replaced the flops after the strips'
groups had been filled. Its tone paths were as long as those of run r06.

Flat timing
-----------

``make check-flat-timing`` times both levels flat with the same parasitics
and passes in every mode at both corners in run r07. In ``func`` the worst
setup slack is 34.7 ps at SS and the worst hold slack 9.1 ps at FF. The worst
paths through the slice boundary are:

=============================== ============ ============
Paths                           Setup at SS  Hold at FF
=============================== ============ ============
Tone and reset into the slices  655.4 ps     22.8 ps
Partial metrics out of them     522.6 ps     26.2 ps
=============================== ============ ============

Tone paths
----------

The floorplan keeps each slice's 37 fan-out registers (32 data and 5 control
bits) in a strip of the band along that slice's input pins, 18.9 um along the
band and 6 um deep. The strips' groups are filled after the scan swap. In run
r07 all 148 registers lie inside their own slice's strip after placement and
in the final database.

The windows assume that the spine's part of a tone path (the fan-out
register's clock-to-output, its QN inverter and the wire to the slice pin) is
at most 90 ps at SS and 45 ps at FF. Measured on the flat design of run r07
with the late derate:

=========== ========= ========= ========= =================== ===============
Corner      Shortest  Median    Longest   Over the allowance  Over 150 ps
=========== ========= ========= ========= =================== ===============
SS          82.2 ps   91.0 ps   109.3 ps  94 of 148           0 of 148
FF          41.7 ps   45.7 ps   54.5 ps   103 of 148          0 of 148
=========== ========= ========= ========= =================== ===============

The longest runs from ``u_spine.u_fanout.slice_data[67]`` to
``u_slice2/tone_data[3]``. Its excess comes from the cells, not the wire. At
SS the register's clock-to-output is 78.5 ps and the QN inverter adds 29.6
ps, against 66 ps and 24 ps in the allowance, and the wires add 1.2 ps. Taken
with its own launch register's offset, every tone path meets both tone
conditions of the specification's Slice boundary at both corners. The
tightest is that longest path at SS, whose setup condition has 1.3 ps to
spare at an offset of +28.5 ps.

Metric paths
------------

The windows also assume at most 20 ps between a slice's ``pm_*`` pin and its
capture register. In run r07 the repair steps put one to three buffers on 250 of
the 404 metric paths, and the longest takes 155 ps at SS and 81 ps at FF
(from ``u_slice2/pm_data[50]`` to ``u_spine.u_sum.capture_data[242]``). At
their own capture offset, 93 paths at SS miss the metric setup condition by
up to 88 ps, and none at FF. Flat timing covers them, because the slices'
``pm_*`` outputs leave at least 588.6 ps of setup slack at SS in the slice's
own check. The metric hold condition holds on every path at both corners.

How the figures are checked
---------------------------

``make check-clock-skew`` runs one session at SS and one at FF. Each prints
the insertion by group and one budget line per item, and names every line
that misses with the sink furthest outside. It fails when a budget line
misses, when the parasitics are estimated from placement, or when a clock net
has no parasitic record. Its last line at each corner starts with
``CLOCK SKEW PASS`` or ``CLOCK SKEW FAIL``, and the reasons for a failure
follow in parentheses.

``make check-clock-skew-fault`` shows the check failing on a bad input. It
puts eight ``BUFx2`` buffers ahead of ``u_slice0``'s clock pin in a copy of
the run r07 top, routes the copy again and runs the check at SS on its
extracted parasitics. That slice's pin then comes at 315 ps. The check's log
ends with these lines, and the target prints its own verdict last:

.. code-block:: text

   Missed at SS: Top tree to u_slice0 clock pin, 315 ps against at most 300 ps
   Missed at SS: Spread between the slices' means, 153 ps against at most 10 ps
   Missed at SS: Spine ordinary registers against the slices' mean, -53.6 to -27.0 ps against -20 to +20 ps, 9511 of 9511 sinks outside, furthest u_spine.u_search.u_ring.previous_energy[17]$_DFF_P_/CLK at -53.6 ps
   Missed at SS: Skew over every register and SRAM, 193 ps against at most 100 ps
   CLOCK SKEW FAIL: SS, skew 193 ps over 31585 registers and SRAMs (limit 100 ps), insertion 513 ps, 538 ps with late derate (limit 595 ps) (4 budget lines missed)
   check-clock-skew-fault: PASS, the check failed on the slow slice clock

The sign-off command checks each level's own sinks and its port registers,
and ``make check-flat-timing`` times both levels flat with the same
parasitics.
