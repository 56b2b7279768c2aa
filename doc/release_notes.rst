Release notes
=============

Release 1.5
-----------

Release 1.5 is commit ``2109900``. Its release run r21 started from a fresh
clone of that commit with an empty build folder and ran ``make release``
(``make signoff``, ``make handoff``, ``make handoff-arcs`` and its fault, then
``signoff run --release`` at each level with its own output folder), from
22:08 to 23:18 UTC on 2026-12-23 (69 min), with the locked testbench, and
passed every step:

================================= ============================================
Step                              Verdict
================================= ============================================
Whole sign-off, ``pucch_slice``   SIGNOFF PASS, 30 checks passed
Whole sign-off, ``pucch_rx``      SIGNOFF PASS, 31 checks passed
Own checks (``make check-all``)   24 of 24 passed
Hand-off views (``make handoff``) 18 views and 4 base files, manifest in r21
View arcs (``make handoff-arcs``) 2,142 arcs, none over 1 ps (largest 0.90 ps)
Release bars, ``pucch_slice``     SIGNOFF PASS, 30 checks passed
Release bars, ``pucch_rx``        SIGNOFF PASS, 31 checks passed
================================= ============================================

The record of run r21 gives the times, the figures and the manifest's
checksums; run r20 is the whole recorded sign-off of the same layouts, from
which the documents' figures come. Later commits add documents and run
records only. Release 1.5 is the new base for metal-only changes: the slice's
final database and DEF are release 1.4's, and the top's are new.

Release 1.5 mends wrong decisions where a candidate of one user lay in the
window of another user's candidate (window widths 2 and 3). A window metric
cannot tell that user's direct path from the covering user's delayed path,
so the slot entry check now rejects every such entry with status code 1 and
no decisions (Interface, Slot entry checks). In every accepted entry the
search's ownership terms are zero, so they are gone from the ring and the
DTX, and decision word bit 32, the approximate bit, is reserved as zero. At
widths 2 and 3 an RB therefore takes fewer users than before: three one-bit
or six SR-only users at width 2, two one-bit users at width 3, and a
four-candidate user alone. The testbench's new ``overlap`` run holds these
entries and the closest accepted ones, and failed on release 1.4's RTL.

Two checks were brought back to their derivation. ``make check-clock-skew``
works out the metric capture window from the built slice's common-path credit
(-214 to -33 ps at SS where it kept -233 to -15 ps), and the slice's
``[[retimed]]`` list names only the registers that the RTL check cannot
pair, so the rest of the metric accumulator and the whole tap store are
paired again. The slice's layout is release 1.4's, byte for byte. The top was
laid out anew, with the spine's clock aimed later (clock budget, Changes for
release 1.5). Before and after:

===================================================== ============================== ============================== ====================
Figure                                                Release 1.4 (r18, r19)         Release 1.5 (r20)              Target
===================================================== ============================== ============================== ====================
Top cells at synthesis / placed logic                 32,647 / 39,897                28,708 / 35,224                32,000, met
Design cells placed, logic / spare                    134,209 / 4,712                129,536 / 4,712
Slice outline / top outline                           18,371 / 90,107.7 um2          18,371 / 89,045 um2            18,460 / 90,000 um2, met
Slice power, workload at TT (SRAM allowance included) 28.06 mW                       27.90 mW                       29.0 mW, met
Block power, workload at TT                           125.14 mW                      124.28 mW                      130.0 mW, met
Top level's own power                                 12.92 mW                       12.67 mW                       17.0 mW, met
Slice setup (SS) / hold (FF)                          +52.8 / +8.3 ps                +52.8 / +8.3 ps                0
Top setup (SS) / hold (FF)                            +51.4 / +8.1 ps                +44.2 / +9.4 ps                0
Skew over every sink, SS / FF                         71 / 61 ps                     87 / 64 ps                     100 ps
Insertion with late derate, SS / FF                   395 / 260 ps                   408 / 262 ps                   595 ps
Spine line's margin, SS / FF                          12.2 / 10.5 ps                 6.2 / 9.5 ps                   5 ps
Metric capture window, SS                             -233 to -15 ps                 -214 to -33 ps                 from the slice's credit
Static IR, VDD / VSS                                  1.13 / 0.85 %                  1.14 / 0.88 %                  2%
Top's global route, gcell edges over                  five on M6                     one on M7                      none, open
===================================================== ============================== ============================== ====================

The slice's power moved with the bench's workload, whose slots hold fewer
users at widths 2 and 3. The top's own cells and outline, missed since release
1.2, are now met, and their rows have left ``signoff/pending``.

Release 1.4
-----------

Release 1.4 is commit ``07f2091``. Its release run r19 started from a fresh
clone of that commit with an empty build folder and ran ``make release``
(``make signoff``, ``make handoff``, ``make handoff-arcs`` and its fault, then
``signoff run --release`` at each level with its own output folder), from
09:16 to 11:23 UTC on 2026-12-23 (127 min), with the locked testbench, and passed every step:

================================= ============================================
Step                              Verdict
================================= ============================================
Whole sign-off, ``pucch_slice``   SIGNOFF PASS, 30 checks passed
Whole sign-off, ``pucch_rx``      SIGNOFF PASS, 31 checks passed
Own checks (``make check-all``)   23 of 23 passed
Hand-off views (``make handoff``) 18 views and 4 base files, manifest in r19
View arcs (``make handoff-arcs``) 2,142 arcs, none over 1 ps (largest 0.89 ps)
Release bars, ``pucch_slice``     SIGNOFF PASS, 30 checks passed
Release bars, ``pucch_rx``        SIGNOFF PASS, 31 checks passed
================================= ============================================

The record of run r19 gives the times, the figures, the manifest's checksums
and the worst paths; run r18 is the whole recorded sign-off of the same
layouts, from which the documents' figures come. Later commits add documents,
run records, pictures, a ``signoff/pending`` row and the spare kind in the
power breakdown scripts; none changes the RTL, the constraints or the layout
flow.

Release 1.4 is the base for metal-only changes. Both levels carry clusters of
27 spare cells and four tie-offs on a grid of about 22 um over their free
rows (specification, Floorplan, Spare cells): 29 clusters and 899 cells in the
slice, 36 and 1,116 at the top. ``make check-spares`` judges them on the final
layouts and is part of ``make check-all``. The hand-off manifest records the
sha256 of each level's final database and DEF, and the integration notes
(Metal-only changes) say which layers a change may alter and how it is
judged. The RTL, the synthesized netlists, the constraints and the interface
are release 1.3's: ``make equiv`` and the sign-off's ``equiv`` and ``rtl``
checks prove the final netlists equal to it, ``make check-cases`` lists no
new difference and ``make check-slice-words`` finds every slice word as
before.

The clock trees at both levels now even out their branches by size after the
tree is built, the top aims the spine by corner, the slice's SRAM clock
buffers take their threshold voltage by an ECO on the routed slice, and the
metric capture registers are clocked 12 ps earlier (clock budget, Changes for
release 1.4). Before and after:

===================================================== ============================== ============================== ====================
Figure                                                Release 1.3 (r15, r16)         Release 1.4 (r18, r19)         Target
===================================================== ============================== ============================== ====================
Spare cells, slice / top                              none                           899 / 1,116
Spare area, share of the logic area, slice / top      none                           2.49 / 1.88 %                  near 2%
Slice cells at synthesis / placed logic               19,863 / 23,576                19,863 / 23,578
Top cells at synthesis / placed logic                 32,647 / 40,005                32,647 / 39,897                32,000, missed
Design cells placed, logic / spare                    134,309 / 0                    134,209 / 4,712
Slice outline / top outline                           18,371 / 90,107.7 um2          18,371 / 90,107.7 um2          18,460 / 90,420 um2 goals, met
Slice power, workload at TT (SRAM allowance included) 27.81 mW                       28.06 mW                       29.0 mW, met
Block power, workload at TT                           124.21 mW                      125.14 mW                      130.0 mW, met
Top level's own power                                 12.95 mW                       12.92 mW                       17.0 mW, met
Slice setup (SS) / hold (FF)                          +47.0 / +7.8 ps                +52.8 / +8.3 ps                0
Top setup (SS) / hold (FF)                            +49.5 / +9.3 ps                +51.4 / +8.1 ps                0
Skew over every sink, SS / FF                         60 / 45 ps                     71 / 61 ps                     100 ps
Insertion with late derate, SS / FF                   409 / 258 ps                   395 / 260 ps                   595 ps
Spine line's margin, SS / FF                          6.8 / 3.8 ps                   12.2 / 10.5 ps                 5 ps
A slice's spread with its SRAM clock pins, SS / FF    27.7 / 20.7 ps                 18.8 / 17.3 ps                 25 ps, met
Static IR, VDD / VSS                                  1.14 / 0.87 %                  1.13 / 0.85 %                  2%
===================================================== ============================== ============================== ====================

The top's global route ends with five M6 gcell edges one track over the
capacity that the layer adjustment leaves (one in release 1.3), none short of
tracks, and detailed routing is clean; it is listed in ``signoff/pending``.
The top level's own cells and the top outline stay missed as in release 1.2.

To build an earlier release, clone its commit and run ``make release`` with an
empty build folder: release 1.3 is ``0fe47e9`` (run r16), release 1.2
``980cadc`` (run r13), release 1.1 ``ed291d7`` (run r09) and release 1.0
``7108ded`` (run r08). None was built again for release 1.4.

Release 1.3
-----------

Release 1.3 is commit ``0fe47e9``. Its release run r16 started from a fresh
clone of that commit with an empty build folder and ran ``make release``
(``make signoff``, ``make handoff``, ``make handoff-arcs`` and its fault, then
``signoff run --release`` at each level with its own output folder), from
03:22 to 05:35 UTC on 2026-12-23 (133 min), with the locked testbench, and
passed every step:

================================= ============================================
Step                              Verdict
================================= ============================================
Whole sign-off, ``pucch_slice``   SIGNOFF PASS, 30 checks passed
Whole sign-off, ``pucch_rx``      SIGNOFF PASS, 31 checks passed
Own checks (``make check-all``)   20 of 20 passed
Hand-off views (``make handoff``) 18 views, manifest in the run record
View arcs (``make handoff-arcs``) 2,142 arcs, none over 1 ps (largest 0.83 ps)
Release bars, ``pucch_slice``     SIGNOFF PASS, 30 checks passed
Release bars, ``pucch_rx``        SIGNOFF PASS, 31 checks passed
================================= ============================================

The record of run r16 gives the times, the figures, the manifest's checksums
and the worst paths; run r15 is the whole recorded sign-off of the same
layouts, from which the documents' figures come.
Later commits add documents, run records, ``signoff/pending`` rows and the
``paircuts`` case with its counts in the own checks; none changes the RTL, the
constraints or the flow.

Release 1.3 recovers the slice's power (specification, Power). Each tap-store
SRAM is clocked only in cycles with an access, through a clock gate of its own
and a buffer beside its clock pin. The tap store holds its sum, and
``metric_acc`` its energy and cross accumulators, through taps that are not
sent, and the held taps sit behind a gate of their own. Every decision and
status word of every case, and its cycle, is as in release 1.2 (``make
check-slice-words`` compares all 37,332 slice words of the 13 cases, and
``make check-cases`` lists the case differences). ``make check-sram-reads``
shows that every read datum of a gated SRAM is used only in the cycle after
its access. Before and after:

===================================================== ============================= ============================ ====================
Figure                                                Release 1.2 (r12)             Release 1.3 (r15, r16)       Target
===================================================== ============================= ============================ ====================
Slice power, workload at TT (SRAM allowance included) 40.45 mW                      27.81 mW                     29.0 mW, met
Slice clock / sequential / combinational / SRAM power 2.66 / 6.92 / 6.90 / 11.97 mW 2.28 / 6.37 / 6.43 / 0.74 mW
Block power, workload at TT                           174.79 mW                     124.21 mW                    130.0 mW, met
Top level's own power                                 12.98 mW                      12.95 mW                     17.0 mW, met
Slice cells at synthesis / placed                     20,180 / 24,418               19,863 / 23,576
Design cells placed                                   137,379                       134,309
Slice setup (SS) / hold (FF)                          +42.0 / +8.5 ps               +47.0 / +7.8 ps              0
Top setup (SS) / hold (FF)                            +51.2 / +9.3 ps               +49.5 / +9.3 ps              0
Skew over every sink, SS / FF                         61 / 44 ps                    60 / 45 ps                   100 ps
Insertion with late derate, SS / FF                   401 / 251 ps                  409 / 258 ps                 595 ps
Static IR, VDD / VSS                                  1.34 / 1.36 %                 1.14 / 0.87 %                2%
Slice outline                                         96.024 x 192.240 um           95.832 x 191.700 um          18,460 um2 goal, met
Top outline                                           90,412 um2                    90,107.7 um2                 90,000 um2, missed
A slice's spread with its SRAM clock pins, SS         25.2 ps                       27.7 ps                      25 ps, missed
===================================================== ============================= ============================ ====================

The slice's spread with its SRAM pins stays open after three attempts (clock
budget, Changes for release 1.3; run r17). The slice's outline follows its
smaller cell area, and the top's west spine SRAM faces its logic with free
rows beside it, which took the top's global route from 53 tracks of overflow
to none.

To build an earlier release, clone its commit and run ``make release`` with an
empty build folder: release 1.2 is ``980cadc`` (run r13), release 1.1
``ed291d7`` (run r09) and release 1.0 ``7108ded`` (run r08). None was built
again for release 1.3.

Release 1.2
-----------

Release 1.2 is commit ``980cadc``. Its release run r13 started from a fresh
clone of that commit with an empty build folder and ran ``make release``
(``make signoff``, ``make handoff``, ``make handoff-arcs`` and its fault, then
``signoff run --release`` at each level with its own output folder), from
18:58 to 20:52 UTC on 2026-12-22 (114 min), with the locked testbench, and
passed every step:

================================= ============================================
Step                              Verdict
================================= ============================================
Whole sign-off, ``pucch_slice``   SIGNOFF PASS, 30 checks passed
Whole sign-off, ``pucch_rx``      SIGNOFF PASS, 31 checks passed
Own checks (``make check-all``)   15 of 15 passed
Hand-off views (``make handoff``) 18 views, manifest in the run record
View arcs (``make handoff-arcs``) 2,142 arcs, none over 1 ps (largest 0.88 ps)
Release bars, ``pucch_slice``     SIGNOFF PASS, 30 checks passed
Release bars, ``pucch_rx``        SIGNOFF PASS, 31 checks passed
================================= ============================================

The record of run r13 gives the times, the figures, the manifest's checksums
and the worst paths; run r12 is the whole recorded sign-off of the same commit
that the documents' figures come from. The slice was not re-implemented: its
RTL is as at ``364c8af`` and its netlist, final DEF and views are release
1.1's (run r11).

Release 1.2 recovers area in the spine (specification, Sizes, Study of the
spine): the search runs its four chains through one lane, the metrics of
shifts 0 and 1 are wrapped through the stream window, copies and widths are
removed, and each spine SRAM is clocked only in cycles with an access. The
band is sized again by the floorplan's rule and is 11.3 um lower, with the
SRAM pair 4 um east of the die centre (specification, Floorplan). Before and
after:

===================================== =================================== ================================= ==================
Figure                                Release 1.1 (r09, r10)              Release 1.2 (r12)                 Target
===================================== =================================== ================================= ==================
Top level's own cells at synthesis    40,448                              32,647                            32,000, missed
Top level's placed cells              50,988                              39,707
Top outline                           197.208 x 469.800 um = 92,648.3 um2 197.208 x 458.460 um = 90,412 um2 90,000 um2, missed
Top level's own power, workload at TT 18.9 mW (180.66 - 4 x 40.45)        13.0 mW (174.79 - 4 x 40.45)      17.0 mW, met
HARQ latency                          53 cycles                           67 cycles                         75 cycles, met
RB-symbol interval                    192 cycles                          192 cycles                        192 cycles, met
===================================== =================================== ================================= ==================

Each recursion step of the search (add, four-way compare, select) takes two
cycles. Every decision comes 14 cycles later than in release 1.1; ``make
check-cases`` finds every decision and status word of the 13 cases unchanged
and lists the 6 differences in case timing that follow from the longer delay
(``tests/case_changes.txt``). Scan test programs must take the spine's new
chain lengths and inversions (integration notes, Scan).

Two targets were missed after three attempts each and stay open in
``signoff/pending``: the top level's own cells (32,647; 8,806 of them are
state registers, 2,560 the allocation table) and the outline (90,412 um2; the
band rule at 50% needs a spine of at most 7,082 um2, and synthesis gives
7,289 um2).

Release 1.1 is commit ``ed291d7`` and release 1.0 ``7108ded``; neither was
built again for release 1.2.

Release 1.1
-----------

Release 1.1 is commit ``ed291d7``. Its release run r09 started from a fresh
clone of that commit with an empty build folder and ran ``make release``
(``make signoff``, ``make handoff``, ``make handoff-arcs`` and its fault, then
``signoff run --release`` at each level with its own output folder), from
04:05 to 06:01 UTC (116 min), and passed every step:

================================= ====================================
Step                              Verdict
================================= ====================================
Whole sign-off, ``pucch_slice``   SIGNOFF PASS, 30 checks passed
Whole sign-off, ``pucch_rx``      SIGNOFF PASS, 31 checks passed
Own checks (``make check-all``)   15 of 15 passed
Hand-off views (``make handoff``) 18 views, manifest in the run record
View arcs (``make handoff-arcs``) 2,142 arcs, none over 1 ps
Release bars, ``pucch_slice``     SIGNOFF PASS, 30 checks passed
Release bars, ``pucch_rx``        SIGNOFF PASS, 31 checks passed
================================= ====================================

The record of run r09 gives the times, the figures, the manifest's checksums
and the worst paths. The RTL is unchanged since release 1.0. Release 1.1
changed:

* Every scan output has a buffer of its own, so the slice's ``pm_data[0]``,
  ``pm_data[50]`` and ``pm_data[95]`` no longer share their nets with scan
  outputs, and every port arc of both levels' views agrees with the routed
  level within 1 ps.
* The slice's port budgets are split by what each side needs (specification,
  Clocking): ``pm_*`` leave the spine 480 ps and hold 10 ps, and the tones
  arrive 26 to 460 ps after the mean register clock. ``make check-boundary``
  holds every tone and metric path to its budget in the top's own timing.
* The views, the hand-off SPEF and the own checks use the sign-off extraction;
  the router's own extraction made flat timing read the top's worst path
  10.5 ps low in release 1.0.
* The top buffers every input that meets a slice pin.
* The bench has cases for resets at every point of a two-symbol allocation,
  shares at the DTX threshold and exact candidate ties; ``make model`` replays
  the slice-fault case with its fault.

Release 1.0 is commit ``7108ded`` (run r08). It was not built again for
release 1.1.
