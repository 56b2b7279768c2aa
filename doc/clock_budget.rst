Clock budget
============

The clock enters at the ``clk`` port on the west edge of the spine band. A
trunk takes it to the die centre, and four arms of equal length reach the
clock pins of the four slices, each at the centre of its slice's spine edge.
Inside a slice the tree starts at that pin, and the slice's SRAM clock pins
hang on the register tree. The spine's sinks are fed from the die centre by a
tree of SLVT buffers whose root delay aims the spine's registers 10 ps ahead
of the slices' registers at SS and 3 ps at FF (13 and 8.5 ps in release 1.4,
14 ps at both corners in release 1.3). Each SRAM's clock, in the
spine since release 1.2 and in the slices since release 1.3, passes a clock
gate of its own, which opens only in cycles with an access. Two groups of spine registers at the slice boundary
are clocked apart on purpose: the tone launch registers
(``u_spine.u_fanout.slice_*``) later than the slices and the metric capture
registers (``u_spine.u_sum.capture_*``) earlier.

This page gives, for each group of sinks, what the top tree adds and what the
level's own tree adds, and checks each group against the budget of the
specification's Clocking section. You can reproduce the insertion and budget
figures with ``make check-clock-skew``, which reads both levels' final
netlists with their sign-off extraction, propagates the clock through both
levels and reports arrival times without derate. The figures below come from
that check on the layouts of release 1.5 in run r20, which its whole
recorded sign-off judges (release 1.4's figures, from run r18, are given
where they moved). Every clock net of both levels has an extracted record.

Insertion by group
------------------

The top tree's share of a slice sink is the arrival at the slice's clock pin.
The level's share is the rest. The spare flops and clock gates have their
clock pins tied and are no sinks. At SS (0.63 V, 100 C), run r20:

========================== ============== ============= ============= ======
Sinks                      Top tree adds  Level adds    Insertion     Count
========================== ============== ============= ============= ======
Slice registers            168 to 171 ps  172 to 191 ps 339 to 361 ps 21,504
Slice SRAM clock pins      168 to 171 ps  172 to 177 ps 340 to 347 ps 16
Slice clock gates          168 to 171 ps  82 to 140 ps  249 to 311 ps 544
Spine ordinary registers   none                         346 to 364 ps 8,104
Tone launch registers      none                         377 to 388 ps 148
Metric capture registers   none                         301 to 306 ps 404
Spine SRAM clock pins      none                         356 ps        2
Spine clock gates          none                         214 to 311 ps 198
========================== ============== ============= ============= ======

At FF, run r20:

========================== ============== ============= ============= ======
Sinks                      Top tree adds  Level adds    Insertion     Count
========================== ============== ============= ============= ======
Slice registers            108 to 110 ps  110 to 124 ps 218 to 234 ps 21,504
Slice SRAM clock pins      108 to 110 ps  107 to 110 ps 214 to 220 ps 16
Slice clock gates          108 to 110 ps  57 to 93 ps   165 to 203 ps 544
Spine ordinary registers   none                         216 to 234 ps 8,104
Tone launch registers      none                         239 to 250 ps 148
Metric capture registers   none                         185 to 190 ps 404
Spine SRAM clock pins      none                         218 to 219 ps 2
Spine clock gates          none                         137 to 201 ps 198
========================== ============== ============= ============= ======

The four arms differ by up to 3 ps at SS and 2 ps at FF (2 ps at both
corners in run r18). Run r20:

=========== ======== ========
Slice       SS       FF
=========== ======== ========
u_slice0    169 ps   109 ps
u_slice1    171 ps   110 ps
u_slice2    168 ps   108 ps
u_slice3    168 ps   108 ps
=========== ======== ========

The slices' mean register clock is 350.0 ps at SS and 226.9 ps at FF (run
r20; 349.1 and 225.9 ps in run r18). Offsets below are taken against it. Clock gates sit inside the trees
ahead of their registers, so they count for insertion but not for skew.

Against the budget
------------------

Below each slice's pin the four slices give the same figures, so each slice
line stands for all four. Run r20:

=================================================== ============== ================= ============== =================
Item                                                Budget at SS   SS                Budget at FF   FF
=================================================== ============== ================= ============== =================
Clock port to each slice's clock pin                300 ps         168 to 171 ps     300 ps         108 to 110 ps
Slice clock pin to its registers and SRAMs          230 ps         172 to 191 ps     230 ps         107 to 124 ps
Spread of the registers within a slice              25 ps          19 ps             25 ps          14 ps
Spread between the four slices' means               10 ps          3 ps              10 ps          3 ps
Slice SRAM clock pins early against their registers 20 ps          9 ps              20 ps          11 ps
Spine ordinary registers against the slices' mean   -20 to +20 ps  -4.3 to +13.8 ps  -20 to +20 ps  -10.5 to +7.6 ps
Tone launch registers against the slices' mean      -34 to +286 ps +27.0 to +38.4 ps -4 to +346 ps  +11.7 to +22.6 ps
Metric capture registers against the slices' mean   -214 to -33 ps -49.0 to -44.0 ps -347 to -8 ps  -41.4 to -36.8 ps
Spine SRAM clock pins early against the spine's     20 ps          1 ps              20 ps          8 ps
mean register
Skew over every register and SRAM clock pin         100 ps         87 ps             100 ps         64 ps
Insertion with the late derate                      595 ps         408 ps            595 ps         262 ps
=================================================== ============== ================= ============== =================

The spread within a slice counts its registers, because its SRAM clock pins
have their own line and the skew budget adds the two. Counted with its SRAM
pins, each slice spreads 18.8 ps at SS and 17.3 ps at FF (27.7 and 20.7 ps in
run r15), which the check prints for information, within the 25 ps of the
line since the slice's clock ECO (Changes for release 1.4). The spine's
line holds with 6.2 ps to spare at SS and 9.5 ps at FF (12.2 and 10.5 ps in
run r18). The skew over every sink grew by 16 ps at SS and 3 ps at FF,
because the spine and its tone launch registers are clocked later (Changes
for release 1.5).

Every line holds at both corners, so ``make check-clock-skew`` passes in run
r20. Its verdict lines are:

.. code-block:: text

   CLOCK SKEW PASS: SS, skew 87 ps over 30178 registers and SRAMs (limit 100 ps), insertion 388 ps, 408 ps with late derate (limit 595 ps)
   CLOCK SKEW PASS: FF, skew 64 ps over 30178 registers and SRAMs (limit 100 ps), insertion 250 ps, 262 ps with late derate (limit 595 ps)

The tone launch window is the specification's Slice boundary, worked out from
the slice budgets of release 1.1. The metric capture window is worked out by
the check from the same conditions with the common-path credit of the built
slice on its metric outputs, 27.7 ps at SS and 5.6 ps at FF, read at each
corner. Of the boundary groups, the tone launch group comes nearest an edge,
15.7 ps inside its near edge at FF. The metric capture group's latest
register lies 11.0 ps inside the hold edge at SS and 28.8 ps inside it at FF.

The spine's SRAM clock pins lead the spine's mean register by 1 ps at SS and
8 ps at FF, within the 0 to 20 ps of their line (4 and 13 ps in run r18). In
release 1.2 each SRAM clock pin sits behind its clock gate and a ``BUFx8``
beside the SRAM, which take some of the 6 ps lead that the tree aims for. In
run r07 they came 3 ps after it at SS.

Changes for release 1.5
-----------------------

The search's ownership terms are gone (specification, Spine pipeline), and
the spine has 3,939 fewer cells at synthesis and 150 fewer clock sinks. With release 1.4's
aims the spine's registers lay -14.9 to +3.6 ps from the slices' mean at SS
and -15.1 to +3.3 ps at FF, 4.9 ps inside the line's edge at FF against the 5
ps that the targets keep, because the smaller spine's routed tree came
nearer its estimate. The aims were brought to 7.5 and 2.5 ps, which put the
spine at -4.8 to +14.3 and -9.1 to +10.2 ps, and then to 10 and 3 ps by the
slope of those two layouts. The chain took three ``BUFx24`` and a ``BUFx4``
SLVT root and ended 3.7 ps late at SS and 5.7 ps early at FF against these
aims, so the spine lies at -4.3 to +13.8 ps and -10.5 to +7.6 ps (run r20).

The metric capture window is now worked out by ``make check-clock-skew``
from the built slice's credit (27.7 ps at SS and 5.6 ps at FF), -214 to -33
ps and -347 to -8 ps, where the check kept -233 to -15 ps and -347 to -7 ps
from run r07's slice. With the window of run r07 the check passed capture
registers at -40 ps whose metric hold the boundary check found missed by up
to 6.1 ps at SS in release 1.4. ``make check-clock-skew-window-fault``
raises the credit by 20 ps and sees the check fail on that line alone.

Changes for release 1.4
-----------------------

In release 1.3 the spine's ordinary registers lay -9.5 to +13.2 ps from the
slices' mean at SS and -16.2 to +2.2 ps at FF, so their middle moved 8.9 ps
between the corners. Beyond the trunk, the spine's path to its mean register
grows by 107.9 ps from FF to SS and the slices' path by 97.1 ps. The spine's
path is almost all cell delay, and its five stacked ``BUFx2`` delay buffers
slow 1.67 times (78.9 ps at SS, 47.4 ps at FF), where the slices' path puts
more of its delay into the long wires of the H and of the slices' own tree.
The tree stage also takes the slices at the view's longest clock tree path,
which comes 10.9 ps after their mean register at SS and 6.6 ps at FF, and
routing made the spine's mean 5.0 and 3.2 ps later than the tree stage's
estimate. One lead for both corners therefore cannot centre the spine at
both. Within the spine, a few ungated leaves with one to four registers come
up to 14 ps before the spine's mean at SS, and the large gated trees of
``u_ring`` up to 8 ps after it. Registers behind a clock gate slow 11.1 ps
more than the slices from FF to SS, against 8.2 ps for the ungated ones.

The tree script now aims the spine by corner, 13 ps ahead of the view's
longest path at SS and 8.5 ps at FF, from the figures above. Its delay chain
takes each buffer from four SLVT sizes (``BUFx2``, ``BUFx6f``, ``BUFx12f``
and ``BUFx24``), whichever brings the spine nearest its aim at the worse
corner. A lightly loaded ``BUFx24`` slows only 1.48 times, so the chain can
add about 1.4 times as much at SS as at FF, as the aims ask. The slices'
arrival is taken again after each step, because the chain loads the centre
net. The metric capture and SRAM chains keep their ``BUFx2`` buffers, and
the root may now also take an SLVT size.

Rebuilds of the top with this script in a build folder of their own, around
release 1.3's slice and around the slice of the SRAM clock ECO (run r17),
gave the figures below (run r18).
The margin is the spine line's room at its nearer edge, and setup and hold
are the worst slacks of the top's final stage.

============================ ================= ====== ================= ====== ========= =========
Top and slice                Spine, SS         Margin Spine, FF         Margin Setup, SS Hold, FF
============================ ================= ====== ================= ====== ========= =========
Release 1.3, its own slice   -9.5 to +13.2 ps  6.8 ps -16.2 to +2.2 ps  3.8 ps not rerun not rerun
This script, release 1.3     -11.7 to +9.2 ps  8.3 ps -10.4 to +7.5 ps  9.6 ps 43.2 ps   9.7 ps
This script, ECO slice       -8.1 to +15.1 ps  4.9 ps -14.7 to +7.9 ps  5.3 ps 30.1 ps   9.6 ps
============================ ================= ====== ================= ====== ========= =========

Every other line of ``make check-clock-skew`` held in both rebuilds, and
``make check-flat-timing`` and ``make check-boundary`` passed. Around the
ECO slice the chain (three ``BUFx24``, one ``BUFx12f`` and a ``BUFx16f``
root) stayed 2.6 ps late at SS and 1.7 ps early at FF against its aims,
because they asked for 1.37 times as much delay at SS as at FF, less than
any of the sizes gives. The spine's spread also grew there, to 23.2 ps at
SS and 22.6 ps at FF, so its line holds with only 4.9 ps to spare at SS.

What was left was the spine's own spread. The tree script's evening of the
spine's branches knew only two steps, a delay buffer and a move one level up
the tree, which change a branch by 14 to 26 ps at SS, so most branches more
than its 6 ps tolerance off the mean stayed where they were. It now also
tries every size of the gate or leaf buffer and of a gate's root buffer,
which move a branch in steps of 1 to 5 ps, keeps whichever step brings the
branch nearest the spine's mean, and evens out every branch more than 4 ps
off. On the release 1.4 layouts it resized 8 leaves and 38 gated roots of
the 46 branches outside 4 ps, and the spine's registers spread 15.5 ps at SS
and 17.8 ps at FF after routing (23.2 and 22.6 ps around the ECO slice). The
same step evens out the slice's branches, whose tree on the placement with
spare cells spread the registers over 29.5 ps at SS, and brings them to
18.7 ps.

The slice's SRAM clock ECO of run r17 is now a stage of the slice's flow
(``5_3_eco``, specification, Clocking). On the release 1.4 slice it chose
SLVT or LVT for each SRAM's feed and pin buffer, leads of 5.3 to 9.2 ps at
SS and 8.9 to 11.6 ps at FF, and a worst hold slack of 15.5 ps at the SRAM
inputs, and the slice spreads 18.8 ps at SS with its SRAM pins.

The metric capture registers are clocked 52 ps ahead of the slices instead of
40 ps. The slice of release 1.4 gives its metric outputs 27.7 ps of
common-path credit at SS against 15.8 ps in release 1.3, because its evened
tree shares more of the path from the clock pin between its metric launch
registers and the register that the port budgets count from. The boundary
check charges that credit to the spine's part of the metric hold, which
missed by up to 6.1 ps on 168 of the 404 paths at SS with 40 ps and holds
with 10.4 ps to spare with 52 ps.

============================ ================= ======= ================= ======= ===========
Top and slice, run r18       Spine, SS         Margin  Spine, FF         Margin  Slices' SRAM
                                                                                 spread, SS
============================ ================= ======= ================= ======= ===========
Release 1.3 (run r15)        -9.5 to +13.2 ps  6.8 ps  -16.2 to +2.2 ps  3.8 ps  27.7 ps
Release 1.4                  -7.7 to +7.8 ps   12.2 ps -8.3 to +9.5 ps   10.5 ps 18.8 ps
============================ ================= ======= ================= ======= ===========

Changes for release 1.3
-----------------------

Each slice SRAM now sits behind a clock gate of its own and a ``BUFx6f``
beside its clock pin, and the tree stage places the gate, the pin buffer and
a feed buffer in a line from the clock pin and tries the feed buffer on the
nearest nets of every depth of the register tree (specification, Clocking).
The stage chose leads of 10.7 to 12.9 ps at SS and 10.0 to 11.4 ps at FF
from its estimate, aiming at the middle of the 2 to 20 ps window. After
routing the SRAM pins lead by 18 ps at SS and 14 ps at FF, because the
register tree's wires grew more than the short SRAM branch. Each slice also
has 7 more clock gates (four SRAM gates, the sum gate and two held-tap
gates), and the spread of its registers grew from 13 to 20 ps
at SS, so a slice's spread with its SRAM pins is 27.7 ps against the 25 ps
of its line (25.2 ps in run r12). A second layout aimed the SRAM pins 6 ps
ahead at the tree stage: after routing they came 22 ps ahead at SS, over
their own line, and the spread with them grew to 34.7 ps, because that
layout's register tree grew 7 ps more. That layout was dropped.

A third attempt (run r17) left the tree stage as it is and changed the
routed slice: timed on the sign-off extraction, each SRAM's feed buffer and
pin buffer took SLVT or LVT, whichever pair gave the least spread with the
lead inside its window, so that no cell moved and no wire changed. The SRAM
pins then led by 9 ps at SS and 11 ps at FF, and a slice spread 20.0 ps
with its SRAM pins. The change moves the slice's timing views a little (the
shortest clock tree path by about 4 ps), the top's layout follows the views,
and each of five rebuilds of the top missed the line of the spine's
ordinary registers against the slices' mean at one corner, by 1.8 to
4.5 ps: the spine's registers spread 21 to 25 ps after routing, and the
tree script's one chain of delay buffers cannot hold their middle within
about 8 ps of the slices' mean at both corners. The ECO was not taken, and
the spread with the SRAM pins stays open (``signoff/pending``). The same
weakness holds for release 1.3's own top, whose spine line holds with 6.8 ps
to spare at SS and 3.8 ps at FF. At the top, the spine SRAMs stand
unmirrored with their pins to the west, and the tree script is unchanged.

Changes for release 1.2
-----------------------

The slice was not built again, so every slice line below the slice's clock
pin is release 1.1's. At the top, the band is 11.3 um lower, so the trunk
from the west port and the arms to the slices are shorter, and the slices'
clock pins come 2 to 5 ps earlier. The spine has 1,257 fewer registers. The
tree script feeds each spine SRAM's clock gate from a buffer of its own on
the spine's root net and drives the SRAM's 25 fF clock pin through a
``BUFx8`` beside it (a ``BUFx4`` there gave 42.5 ps of slew at TT against the
60 ps limit), and leaves both gates out of the gated-tree and branch-evening
steps. The spine is aimed 14 ps ahead of the slices in place of 10 ps,
because in the lower band the routed spine tree came about 20 ps late against
its estimate, and with 10 ps 36 spine registers missed their line by up to
1.2 ps at SS.

Changes for release 1.1
-----------------------

Release 1.1 changed no clock tree setting. Both levels were built again,
because the slice's port budgets, its scan outputs and the extraction behind
the views changed, and the figures above moved with the new layouts. The
boundary windows widened with the new budgets (specification, Slice
boundary), and the spread within a slice now counts its registers alone.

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

``make check-flat-timing`` times both levels flat on the sign-off extraction
and passes in every mode at both corners in run r12. In ``func`` the worst
setup slack is 41.6 ps at SS and the worst hold slack 8.5 ps at FF (33.4 and
8.5 ps in run r09). The worst paths through the slice boundary are:

=============================== ============ ============
Paths                           Setup at SS  Hold at FF
=============================== ============ ============
Tone and reset into the slices  641.0 ps     25.2 ps
Partial metrics out of them     588.5 ps     40.7 ps
=============================== ============ ============

The top's own timing with the slices as their views gives the same paths
within 0.8 ps (``make check-boundary``).

Boundary paths
--------------

The floorplan keeps each slice's 37 fan-out registers (32 data and 5 control
bits) in a strip of the band along that slice's input pins, 18.9 um along the
band and 6 um deep. The strips' groups are filled after the scan swap.

``make check-boundary`` measures the spine's part of every boundary path in
the top's own timing, with the late derate for setup and the early one for
hold, and holds each path to the specification's four conditions at its own
register's offset. The part of a tone path is the fan-out register's
clock-to-output, its QN inverter and the wire to the slice pin, and the part
of a metric path is the wire and any repair buffers from the slice pin to the
capture register. Run r12:

=========== ====================== ====================== ================================
Corner      Tone part (148 paths)  Metric part (404)      Least margin (setup, hold)
=========== ====================== ====================== ================================
SS          82.1 to 100.3 ps       0.1 to 102.5 ps        288.7 ps, 3.3 ps (metric)
FF          41.6 to 50.1 ps        0.1 to 53.1 ps         369.0 ps (metric), 12.9 ps (tone)
=========== ====================== ====================== ================================

Every path fits its budget at both corners. Under the budgets of release
1.0 the metric paths of run r08 needed up to 231 ps at SS against 150 ps, and
78 of them missed the metric setup condition, which flat timing alone closed.
The new budget leaves the spine 480 ps.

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
the top, routes the copy again and runs the check at SS on its extracted
parasitics. That slice's pin then comes at 318 ps. The check's log ends with
these lines (run r12), and the target prints its own verdict last:

.. code-block:: text

   Missed at SS: Top tree to u_slice0 clock pin, 318 ps against at most 300 ps
   Missed at SS: Spread between the slices' means, 158 ps against at most 10 ps
   Missed at SS: Spine ordinary registers against the slices' mean, -44.3 to -23.2 ps against -20 to +20 ps, 8254 of 8254 sinks outside, furthest u_spine.u_search.u_ring.sum[226]$_DFF_P_/CLK at -44.3 ps
   Missed at SS: Skew over every register and SRAM, 193 ps against at most 100 ps
   CLOCK SKEW FAIL: SS, skew 193 ps over 30328 registers and SRAMs (limit 100 ps), insertion 515 ps, 540 ps with late derate (limit 595 ps) (4 budget lines missed)
   check-clock-skew-fault: PASS, the check failed on the slow slice clock

The sign-off command checks each level's own sinks and its port registers,
and ``make check-flat-timing`` times both levels flat with the same
parasitics.
