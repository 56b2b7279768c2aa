r20: the window rule, the metric capture window and the slice's retimed registers
=================================================================================

Why
---

Release 1.4 decided wrongly where a candidate of one user lay in the window of
another user's candidate. One RB-symbol with a slot at width 2, one-bit users
at m0 0 and 1 (shifts 0 and 6, 1 and 7) and a pure shift-6 tone on every
antenna, so that user 0 sends its candidate 1 and user 1 is silent, gave:

.. code-block:: text

   t + 62  40a0081000000000  user 0: candidate 0, shift 0, DTX      (sent candidate 1)
   t + 63  40a44ae400240000  user 1: candidate 1, shift 7, HARQ 1   (silent)

The hypotheses (0, 7), (6, 1) and (6, 7) all scored E[6], because the
ownership term subtracted only the covered tap while the covering candidate's
window metric still held it, and the tie rule took user 0's candidate 0. No
score separates them, because a window cannot tell the other user's direct
path from the covering user's delayed path. Two checks had also become weaker
than their derivation: the skew check's metric capture window kept run r07's
slice credit (8.4 ps at SS against 27.7 ps now), and the slice's retimed
registers took every register of the metric accumulator and the tap store
off the RTL check's register pairing.

What was run
------------

In the project's build folder with ``THREADS=8``, from 19:15 UTC on
2026-12-23, on a new machine whose build folder started empty. Both levels
were built from synthesis by ``make gds-slice views`` and ``make gds-top
extract``. The slice's RTL, constraints and flow are release 1.4's, and its
final database and DEF came out byte for byte as in release 1.4's manifest
(``b8e24889...``, ``0ddaf618...``).

The mend
--------

The slot entry check now rejects, with code 1 and no decisions, every entry
in which a candidate of one user lies 1 to W - 1 shifts below a candidate of
another user (Interface, Slot entry checks). In every accepted entry the
ring's ownership term and the DTX's exclusion of other users' shifts are zero,
so both were removed from the RTL, with the approximate bit (bit 32 is now
reserved as zero). The reference model, the case generator and every case
were brought to the rule, the generator now holds every user of each RB that
a run decodes to the bits sent, and the new ``overlap`` run holds the faulty
case, design review DR-1 and DR-2 at widths 2 and 3 in singles and both kinds
of pair, the mod-12 wrap, users two and three shifts apart at width 3,
four-candidate users beside another user, rejected pairs rewritten to
accepted ones, and DTX at the fewest uncovered shifts: 199 RB-symbols, 231
decisions all as sent, 66 code 1 words.

On the RTL of release 1.4 the ``overlap`` run fails with the two wrong words
above first (115 mismatches), and the release 1.4 model fails 41 of the run's
intents, the first one:

.. code-block:: text

   ERROR: tb/pucch_rx_tb.sv:91: edge 265: unexpected decision word 40a0081000000000 (slot 0, symbol 5, user 0)
   ERROR: tb/pucch_rx_tb.sv:91: edge 266: unexpected decision word 40a44ae400240000 (slot 0, symbol 5, user 1)
   overlap rb at line 12 (user 0 on shift 6, user 1 silent, window of shift 7 over shift 6): not rejected, decided user 0 sent 1, candidate 0 dtx 1, user 1 sent None, candidate 1 dtx 0

On the changed RTL ``make bench`` passes 14 of 14 runs, ``make model``
passes, ``make check-cases`` passes 15 cases with 31 listed differences
against release 1.4 and ``make check-cases-fault`` catches both faults. The
change was reviewed apart from its writing, and its findings are design
review DR-56 to DR-59. The top's own synthesis fell from 32,647 to 28,708
cells (``make sizes``: search ring 11,683 to 8,266, DTX 3,424 to 3,231, entry
check 862 to 622), and the floorplan's band rule gave a band of 69.12 um and a
die of 196.776 x 452.520 um (89,045 um2 against 90,107.7).

Metric capture window
---------------------

``make check-clock-skew`` now reads the routed slice's common-path credit at
each corner and works out the metric capture window from the specification's
two metric conditions. The slice gives 27.7 ps at SS and 5.6 ps at FF, so
the windows are -214 to -33 ps and -347 to -8 ps (-233 to -15 and -347 to -7
ps before). ``make check-clock-skew-window-fault`` raises the credit by 20 ps
and must see the metric capture line alone missed:

.. code-block:: text

   Metric capture window -192 to -52 ps from the slice's common-path credit of 47.7 ps
   Missed at SS: Metric capture registers against the slices' mean, -49.0 to -43.6 ps against -192 to -52 ps, 404 of 404 sinks outside, furthest u_spine.u_sum.capture_data[290]$_DFF_P_/CLK at -43.6 ps

Retimed registers
-----------------

The RTL check (``signoff run --only rtl``) on the slice without the
``[[retimed]]`` list failed 553 of 5,441 registers. Its ``points.txt`` named
the unpaired ones: the metric accumulator's valid, first, last and reset line
registers (``align_*``, ``line_*``, ``energy_first``, ``energy_rst_n``,
``energy_valid``), the held first taps (``g_held``, 68) and the lag-1
cross-term chain (``g_cross[1].cross_chain``, 468), and none in the tap store.
The list now names only these. The check's patterns are matched with ``*``
alone: ``?`` and bracket classes matched nothing and ended the run with an
error.

============================== ========================================================
List                           RTL check, registers item
============================== ========================================================
none                           FAIL, 553 of 5,441 next states differ or have no partner
``u_metric.*``, ``u_store.*``  PASS, 5,024 of 5,423 proved, 399 points on random runs
the unpaired registers alone   PASS, 4,982 of 5,382 proved, 400 points on random runs
============================== ========================================================

The report gives no count of the listed registers that it excused, so how
many registers each list took off the pairing is not known from it.

Layout
------

The top was built three times from synthesis, with the spine's clock aims of
release 1.4 and then two others (clock budget, Changes for release 1.5). Each
build took about 4 minutes. ``make check-clock-skew`` on the flow's own
extraction:

================ ======================= ======================= ====== ======= ==============
Spine aims       Spine, SS               Spine, FF               Skew   Setup,  Global route,
(SS / FF)                                                        SS/FF  SS      final
================ ======================= ======================= ====== ======= ==============
13 / 8.5 ps      -14.9 to +3.6 ps        -15.1 to +3.3 ps        77/60  +36.6   no edge over
7.5 / 2.5 ps     -4.8 to +14.3 ps        -9.1 to +10.2 ps        87/66  --      one M6 edge
10 / 3 ps        -4.3 to +13.8 ps        -10.5 to +7.6 ps        87/64  +44.2   one M7 edge
================ ======================= ======================= ====== ======= ==============

The first kept 4.9 ps to the spine line's edge at FF, under the 5 ps of the
targets; its whole sign-off passed (setup +36.6 ps, hold +7.5 ps) and was
not kept. The third is release 1.5. Its global route ends with one M7 gcell
edge one track over the capacity that the layer adjustment leaves, none short
of tracks, and detailed routing of both levels is clean. The top's 6_final
database and DEF came out byte for byte the same in the release run's fresh
clone (``f6c7a601...``, ``238756e6...``).

Whole recorded sign-off
-----------------------

The slice's whole run with ``--record`` (20:30 to 20:39 UTC) passed 29
checks; ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``record`` had
nothing to judge. The top's whole run with ``--record`` on the third build
(21:21 to 21:41 UTC) passed 30 checks:

.. code-block:: text

   figures: bench_harq_latency=67 bench_rb_cycles=192 synth_cells=19863 die_area_um2=18371 core_area_um2=17546 cell_area_um2=4170.8 wire_length_um=1.5799e+05 power_mw=27.903 period_ns=0.941 setup_slack_ns=0.052835 hold_slack_ns=0.008327 timed_endpoints=28570 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pucch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: bench_harq_latency=67 bench_rb_cycles=192 synth_cells=28708 die_area_um2=89045 core_area_um2=13147 cell_area_um2=6221 wire_length_um=2.5684e+05 power_mw=124.28 period_ns=0.941 setup_slack_ns=0.044242 hold_slack_ns=0.009418 timed_endpoints=44620 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pucch_rx: 30 passed; not applicable: frozen, antenna, rebuilt, record

============================== ================ ================ ================ ================
Figure                         ``pucch_slice``  ``pucch_slice``  ``pucch_rx``     ``pucch_rx``
                               r20              r18              r20              r18
============================== ================ ================ ================ ================
Cells at synthesis             19,863           19,863           28,708           32,647
Logic cells placed             23,578           23,578           35,224           39,897
Spare cells                    899              899              1,116            1,116
Die                            18,371 um2       18,371 um2       89,045 um2       90,107.7 um2
Setup slack, SS                +52.8 ps         +52.8 ps         +44.2 ps         +51.4 ps
Hold slack, FF                 +8.3 ps          +8.3 ps          +9.4 ps          +8.1 ps
Power, workload at TT          27.90 mW         28.06 mW         124.28 mW        125.14 mW
Static drop, VDD / VSS         0.29 / 0.27 %    0.29 / 0.27 %    0.85 / 0.61 %    0.84 / 0.58 %
Mean register clock, SS/TT/FF  193/148/124 ps   193/148/124 ps   347/265/220 ps   339/262/220 ps
Mutants caught, all / control  29/30, 20/20     29/30, 20/20     30/30, 19/20     30/30, 19/20
============================== ================ ================ ================ ================

The slice's power fell with the bench's workload, whose slots now hold fewer
users at widths 2 and 3. The top's control survivor is ``sum_mismatch``
stuck at 0, as before, which only a forced slice fault shows (``make
check-slice-fault-mutants`` catches it). The slice's RTL check passes with the
narrowed list (4,982 of 5,382 next states proved, 400 points on random runs).

Own checks
----------

``make check-all CHECK_SOURCE=signoff`` on the third build passed 24 of 24,
``check-clock-skew-window-fault`` included. On the first build it had failed
``check-slice-words`` and its fault: every slice word of the 15 cases matched
release 1.2's, but release 1.2's spine fails the bench of ``basic``,
``framing`` and ``overlap``, because it accepts entries that are now
rejected. The check now lists those three cases, whose words alone count, and
passes (46,140 words, none differ), while its fault still fails (224 words in
8 cases). Lines of the passing run:

.. code-block:: text

   FLAT TIMING PASS: func slow, setup WNS 44.2 ps TNS 0.0 ps, hold WNS 25.9 ps TNS 0.0 ps
   FLAT TIMING PASS: func fast, setup WNS 242.6 ps TNS 0.0 ps, hold WNS 8.3 ps TNS 0.0 ps
   CLOCK SKEW PASS: SS, skew 87 ps over 30178 registers and SRAMs (limit 100 ps), insertion 388 ps, 408 ps with late derate (limit 595 ps)
   CLOCK SKEW PASS: FF, skew 64 ps over 30178 registers and SRAMs (limit 100 ps), insertion 250 ps, 262 ps with late derate (limit 595 ps)
   metric hold         404       0     12.5 ps  u_spine.u_sum.capture_data[337]$_DFF_P_
   BOUNDARY BUDGET PASS: slow, every boundary path within its budget
   DESIGN TARGETS PASS: 8 targets met
   check-spares: PASS pucch_rx reach: worst nand2_slvt, 21.4 um from port_buffer_21 (BUFx4_ASAP7_75t_L), limit 25.0 um, every kind within
   check-slice-words: PASS, every slice word of every case matches 980cadc in cycle and value

CI (``.ci/run``) passed 10 of 10 steps in a clean clone of ``f063b4c`` with
an empty HOME in 10 min 20 s.

Not run here: ``make equiv`` as a whole (the sign-off's ``equiv`` and ``rtl``
checks and CI's ``equiv-place-slice`` and ``equiv-synth-top`` passed), mutant
draws with other seeds, DRC window draws with other seeds, and the hand-off
views, which the release run r21 makes.
