r17: third aim of the slice SRAM clocks, by ECO on the routed slice
===================================================================

Why
---

In run r15 a slice's clock spread over its registers and its SRAM clock pins
is 27.7 ps at SS against the 25 ps line of the clock budget, because the
SRAM pins lead the slice's mean register by 18 ps after routing while the
tree stage aimed them at 11 ps from estimated wires. Two aims at the tree
stage were made in run r15 (clock budget, Changes for release 1.3). This run
made the third: it times the routed slice on the extraction that sign-off
makes and moves each SRAM pin later there, where the lead is known.

What was run
------------

On commit ``0fe47e9`` (the release 1.3 candidate) in the project's build
folder, with ``THREADS=8``, from 03:27 to 04:01 UTC on 2026-12-23. The
changes were not committed to the flow; they are kept beside this record as
diffs against ``0fe47e9``, and ``git apply`` of them there rebuilds each
variant below with ``make gds-slice views gds-top extract`` and ``make
check-clock-skew``:

- ``r17_slice_eco.diff``: a stage ``5_3_eco`` between detailed routing and
  the final database of the slice (``flow/eco.tcl``). It extracts the routed
  slice as the final extraction does (the platform's via resistances, put
  back before the database is written), loads SS and FF, and for each SRAM
  tries its feed buffer and its pin buffer in SLVT and in LVT, which share
  footprint and pins, so that no cell moves and no wire changes. Of the four
  pairs whose lead stays within the 2 to 20 ps window at both corners, it
  keeps the one with the least spread over the registers and that SRAM at
  the worse corner, and among those within 0.1 ps of it the one with the
  largest lead at SS, which costs the SRAM inputs the least hold. It stops
  on a hold miss at an SRAM input.
- ``r17_top_aim.diff``: the top's tree script with the spine's lead given by
  corner, and the roots that trim a delayed branch in SLVT instead of LVT.
- ``r17_top_flavours.diff``: the top's delayed chains trimmed by flavour as
  well as by the root's size.
- ``r17_fixed_outline.diff``: the slice's floorplan held to release 1.2's
  outline, 96.024 x 192.240 um, instead of the outline that its cell area
  gives (95.832 x 191.700 um).

The slice ECO
-------------

On the slice of run r15 (the same layout up to detailed routing), the stage
found, at SS and FF, leads against the mean register of the slice alone
(without derates; the flat check reads about 3 ps more at SS):

================== ========================= =========================== ====================
SRAM               Before (SS / FF)          Kept (SS / FF)              Feed, pin buffer
================== ========================= =========================== ====================
``g_ram[0]``       15.2 / 12.5 ps            8.3 / 10.4 ps               SLVT, LVT
``g_ram[1]``       18.0 / 14.7 ps            8.0 / 11.3 ps               LVT, LVT
``g_ram[2]``       14.7 / 12.3 ps            8.2 / 10.2 ps               SLVT, LVT
``g_ram[3]``       15.6 / 13.1 ps            9.2 / 11.1 ps               SLVT, LVT
================== ========================= =========================== ====================

The slice's spread with its SRAM pins fell from 27.9 to 19.9 ps at SS (its
registers alone spread 19.9 ps) and to 17.4 ps at FF. The worst hold slack
at an SRAM input was 13.8 ps after the change, and the slice's worst slack
stayed +40.0 ps setup and +8.0 ps hold in the stage's own timing.

In the flat check (``make check-clock-skew``, on the final extraction of
both levels), the slice's lines read at SS and FF:

============================================== ============ ============ ============
Line                                           r15, SS      ECO, SS      ECO, FF
============================================== ============ ============ ============
Spread of the registers within a slice         20 ps        20 ps        13 ps
SRAMs early against the slice's mean register  18 ps        9 ps         11 ps
Spread with the SRAM clock pins                27.7 ps      20.0 ps      17.4 ps
============================================== ============ ============ ============

The top rebuilt around it
-------------------------

The ECO changes the slice's timing views. In the slow view the shortest
clock tree path, which the SRAM pins set, comes 3.8 ps (rise) and 4.2 ps
(fall) later, and the other tables move by at most 0.04 ps; the longest
clock tree path, from which the top's tree takes the slice's insertion,
stays 201.4 ps at SS and 132.1 ps at FF. The top's placement, tree and
repairs read the views, so the top was rebuilt from its floorplan. Every rebuild missed the clock budget's
line for the spine's ordinary registers against the slices' mean (-20 to
+20 ps) at one corner or both:

======================================================== ==================== ==================== ===============
Variant                                                  Spine, SS            Spine, FF            Check
======================================================== ==================== ==================== ===============
r15, release 1.3 candidate                               -9.5 to +13.2 ps     -16.2 to +2.2 ps     PASS
ECO and fixed outline; top as released                   +0.6 to +24.6 ps     -17.4 to +3.2 ps     FAIL at SS
ECO; top as released                                     -0.6 to +24.5 ps     -20.2 to +3.8 ps     FAIL at both
ECO; SLVT trim roots                                     -8.5 to +16.4 ps     -22.6 to +1.5 ps     FAIL at FF
ECO; SLVT trim roots; lead 13 ps at SS, 7 ps at FF       -2.7 to +21.8 ps     -15.1 to +8.2 ps     FAIL at SS
ECO; SLVT trim roots; lead 16 ps at SS, 10 ps at FF      -8.5 to +16.4 ps     -22.6 to +1.5 ps     FAIL at FF
======================================================== ==================== ==================== ===============

Every other line held in every variant. The last variant chose the same
delay chain as the third (four buffers and a BUFx4 root) and came out the
same. One more rebuild, in a build folder of its own from 05:37 to 05:46,
took the leads of the fourth row and let the tree script swap each buffer
of a delayed chain between SLVT and LVT wherever that brought the branch
nearer its aim at the worse corner (``r17_top_flavours.diff``, on top of
``r17_top_aim.diff``). It swapped none, because an LVT buffer adds more at
SS than at FF and the spine already came late at SS against its aim, and
its clock lines equalled the fourth row's.

The cause is in the top's tree script: its spine registers spread
21 to 25 ps after routing, so their middle must land within about 8 ps of
the slices' mean at both corners, while one chain of whole delay buffers on
the spine's root left the spine 4.5 to 12.5 ps from its aim at one corner
or the other at the end of the tree stage, and routing then moved the spine
11 to 17 ps later against the slices at SS and 5 to 11 ps at FF. In r15 the
chain landed 3.4 ps from its aim, and the line held with 6.8 ps to spare at
SS and 3.8 ps at FF.

With the fixed outline, the slice's own tree came out 13 ps slower at the
tree stage (mean register 222.9 against 209.8 ps at SS, one level fewer), so
a slice's pin to its registers read 192 to 210 ps after routing against 181
to 201 ps, still within its 230 ps line.

Outcome
-------

The ECO meets the slice's spread with its SRAM pins (20.0 ps against 25 ps)
but was not taken into release 1.3, because no rebuild of the top around the
changed slice views held the spine's line. The fixed outline was not taken
either. Release 1.3 stays as in run r15 and its release run r16, and both
items stay in ``signoff/pending``. Taking the ECO needs the top's spine to
be balanced after routing, for example by a like ECO of the spine's delay
chain on the routed top.

Not run: no sign-off run, flat timing, boundary check or hand-off of any
variant; only the layout stages, the ECO's own timing and the flat clock
check.
