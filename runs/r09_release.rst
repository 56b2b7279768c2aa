r09: release run of release 1.1
===============================

The release run started from a fresh clone of commit ``ed291d7`` with an
empty build folder and ran ``make release RELEASE_RUN=r09``: ``make signoff``
(both levels to GDS with the final extraction, the whole sign-off run of each
level and the own checks), ``make handoff``, ``make handoff-arcs`` and
``make handoff-arcs-fault``, and ``signoff run --release`` at each level with
its own output folder (``build/release/<level>``), one after the other.

================================== ========== ========== ===============================================
Step                               Start      End        Verdict
================================== ========== ========== ===============================================
``make signoff``                   04:05:57   05:01:54   slice PASS, 30 passed; N/A frozen, antenna, rebuilt, levels; top PASS, 31 passed; N/A frozen, antenna, rebuilt; check-all 15 passed, 0 failed
Hand-off views (``make handoff``)  05:01:54   05:02:39   HANDOFF MANIFEST PASS
``make handoff-arcs``              05:02:39   05:03:18   HANDOFF ARCS PASS: 2142 arcs, 0 past 1 ps
``make handoff-arcs-fault``        05:03:18   05:03:19   failed on the wrong corner, as it must
Release bars, ``pucch_slice``      05:03:19   05:20:56   SIGNOFF PASS, 30 passed; N/A frozen, antenna, rebuilt, levels
Release bars, ``pucch_rx``         05:20:56   06:01:30   SIGNOFF PASS, 31 passed; N/A frozen, antenna, rebuilt
================================== ========== ========== ===============================================

The whole release run took 116 min and ended ``release: 6 passed, 0 failed``. The times are
UTC on the day of the run. Both whole runs wrote their reports to
``build/signoff/<level>``; the slice's is the one that the top's ``levels``
check reads. The rebuilt DEF files of both levels have the same sha256 as the
build from which the documents' figures and pictures were taken, and the final
extractions differ only in their date line.

A first release run, of commit ``f4095fb`` from 02:42 UTC, failed its top
whole run on the faults check: three planted faults
reported that their command failed without the fault. ``make signoff`` passed
``CHECK_SOURCE=signoff`` to every step, make's flags carried it into the
sign-off command's copies of the project, and there the clean runs of flat
timing, the clock-skew check and the boundary check found no sign-off
reports. Commit ``ed291d7`` gives the setting to ``check-all`` alone and has
the three faults name the layout source. That run was stopped while the
slice's release bars ran; its other steps had passed.

Sign-off figures
----------------

=============================== =============== ===============
Figure                          ``pucch_slice`` ``pucch_rx``
=============================== =============== ===============
Setup slack, SS                 +42.0 ps        +34.0 ps
Hold slack, FF                  +8.5 ps         +8.9 ps
Placed cells                    24,418          50,988
Cell area                       4,140 um2       8,203 um2
Power, workload at TT           40.45 mW        180.66 mW
Static drop, worst rail         0.41 %          0.95 %
Mean register clock, SS/TT/FF   198/152/127 ps  353/268/222 ps
Mutants caught, all / control   29/30, 20/20    29/30, 19/20
DRC markers (default windows)   0               0
Faults caught                   3 of 3          7 of 7
=============================== =============== ===============

The design has 4 x 24,418 + 50,988 = 148,660 placed cells (147,347 in r08).
The top's own cells are 15.7 % SLVT (25.0 % in r08) and the design's 13.7 %.

Own checks
----------

::

   SCAN SHIFT PASS: 40 chains, lengths 672 to 1258, 31567 of 31567 flops
   FLAT TIMING PASS: func slow, setup WNS 33.4 ps TNS 0.0 ps, hold WNS 24.6 ps TNS 0.0 ps
   FLAT TIMING PASS: func fast, setup WNS 246.1 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps
   CLOCK SKEW PASS: SS, skew 63 ps over 31585 registers and SRAMs (limit 100 ps), insertion 388 ps, 407 ps with late derate (limit 595 ps)
   CLOCK SKEW PASS: FF, skew 48 ps over 31585 registers and SRAMs (limit 100 ps), insertion 245 ps, 257 ps with late derate (limit 595 ps)
   BOUNDARY BUDGET PASS: slow, every boundary path within its budget
   BOUNDARY BUDGET PASS: fast, every boundary path within its budget
   design targets: hold_buffer_area: pass, 4.42 % of the receiver's cell area (pucch_slice 4.95 % (2560 buffers), pucch_rx 3.36 % (3188 buffers)), under 10 %
   design targets: slvt_share: pass, 13.7 % of 148660 cells (pucch_slice 12.7 %, pucch_rx 15.7 %), at most 25 %
   design targets: ir_split: pass, VDD 0.40 + 0.93 %, VSS 0.41 + 0.95 % (slice 0.8 %, top 1.2 %)
   HANDOFF ARCS PASS: 2142 arcs, 0 past 1 ps, largest difference +0.76 ps (pucch_rx clk to dec_data[20] max (rise), slow)

Each broken-input run failed as it must, for example::

   BOUNDARY BUDGET FAIL: slow, 278 paths outside their budget
   FLAT TIMING FAIL: func slow, setup WNS -107.6 ps TNS -675877.6 ps, hold WNS 24.6 ps TNS 0.0 ps (slack missed)
   HANDOFF ARCS FAIL: 293 arcs, 293 past 1 ps, largest difference -382.90 ps (pucch_slice clk minimum period, fast)

Changes for release 1.1
-----------------------

The RTL is unchanged (frozen at ``364c8af``). Every change below is in the
stitching, the constraints, the flow or the checks, and both levels were
built again.

Scan outputs
~~~~~~~~~~~~

Cause: a chain ends on the QN net of its last flop, which may also feed a
functional output. In release 1.0 the slice's ``pm_data[0]``, ``pm_data[50]``
and ``pm_data[95]`` shared their nets with ``scan_out[2]``, ``scan_out[4]``
and ``scan_out[1]``, and the views gave their clock-to-output arcs 100 to
252 ps too long (max) and 9 to 18 ps too long (min). Fix: the stitch puts a
buffer of its own beside the last flop of every chain, at both levels, and
keeps it out of repair. ``make check-scan`` still shifts every flop (31,567 of
31,567). ``make handoff-arcs`` now compares every functional port and the
slice's scan outputs, and fails past 1 ps:

================ ================================== =====================================
Run              Slice arcs compared                Largest difference
================ ================================== =====================================
r08              42, of which 6 ``pm_data`` arcs    +254.05 ps (``pm_data[0]`` max, SS),
                 were wrong                         0.2 ps on the others
r09              879 (292 a corner and the period)  +0.51 ps (``pm_data[65]`` max, SS)
================ ================================== =====================================

Slice budgets
~~~~~~~~~~~~~

Cause: the budgets left the spine 150 ps beyond the ``pm_*`` pins, while the
spine's wire, repair buffers, capture setup and early capture clock need up to
231 ps at SS, so the top's own run could not show the metric paths inside
their budget. The new split gives each side its need at SS plus about half of
the spare, and splits the hold at FF the same way (specification, Slice
boundary). ``make check-boundary`` (new) holds every path to its budget in
the top's own timing; here it is run on the r08 layout with the old budgets
and on the r09 layout with the new ones:

=============== ========================= ========================= ========================
Condition       r08, old budgets, SS      r09, SS                   r09, FF
=============== ========================= ========================= ========================
Tone setup      +3.5 ps                   +307.9 ps                 +383.2 ps
Tone hold       +50.0 ps                  +62.1 ps                  +14.0 ps
Metric setup    -81.2 ps, 78 of 404 miss  +271.3 ps                 +360.8 ps
Metric hold     +7.4 ps                   +2.6 ps                   +20.2 ps
=============== ========================= ========================= ========================

Each figure is the least margin over the 148 tone or 404 metric paths.
``make check-boundary-fault`` puts the old budgets back on the r09 layout and
fails with 114 metric paths outside their setup condition at SS, and the
top's faults check plants the same fault.

Flat against hierarchical timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In r08 the top's worst setup path (``u_spine.u_sum.capture_data[97]`` to
``u_spine.u_sum.sum_energy[1]``) read +45.2 ps in the top's own run and
+34.7 ps in flat timing, with the same clock arrivals. The stage lines show
other loads. Flat timing (r08, the router's extraction)::

   Fanout  Cap   Slew  Delay   Time
     1    24.7   29.3   32.5   44.9 ^ clock_trunk_buffer_0/Y (BUFx16f_ASAP7_75t_L)
     3     8.6   93.2  105.8  447.9 v u_spine.u_sum.capture_data[97]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)

The top's own sign-off run (r08, the sign-off extraction)::

     1   14.4451    0.0202    0.0279    0.0402 ^ clock_trunk_buffer_0/Y (BUFx16f_ASAP7_75t_L)
     3    7.9331    0.0877    0.1022    0.4444 v u_spine.u_sum.capture_data[97]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)

Cause: the flat check exported each layout with the router's own extraction
(``RCX-0045 Extract 54495 nets, 677573 pieces of metal, 309478 ccs``), while
sign-off extracts with the open extractor and the platform's via
resistances (``RCX-0045 Extract 54516 nets, 544483 rsegs, 544483 caps,
772531 ccs``). Derates, pessimism removal and the slice views' pins play no
part: on the r08 layouts with the sign-off runs' netlists and parasitics,
flat timing gives +45.2 ps at SS, as the top's own run does, and +8.2 ps of
hold at FF, as the slice's own run does. The slice's views came from the
router's extraction too. On the first rebuild of this release, timed on the
sign-off extraction, they were off by up to 3.8 ps on slice arcs (5.5 ps on
the minimum period) and 15.3 ps on top arcs.

Fix: a new stage extracts each final DEF as sign-off does (its SPEF is the
same file byte for byte), and the slice's views, the top's hand-off views,
the hand-off SPEF, ``make handoff-arcs`` and the own checks use it;
``make signoff`` runs the own checks on the sign-off runs' netlists and
parasitics. In r09 the top's own run and flat timing agree on the worst setup
path (the same spine path, +34.0 and +33.4 ps, whose data arrival differs by
0.5 ps for a cause that was not traced) and flat hold equals the slice's own
(+8.5 ps, the same path). Through the slice pins the top's own timing with the
views and flat timing agree within 0.8 ps, and the integration notes ask for
2 ps of margin on paths across a slice pin.

Survivors
~~~~~~~~~

New bench cases aim at the three survivors of the further draws that had
neither a test nor an argument. None dies; the draws were run again with
the same seeds and ``--only bench,mutants``:

======= =========================== =========================== ==================
Seed    Before (all, control)       After (all, control)        Survivors after
======= =========================== =========================== ==================
1       26 of 30, 18 of 20          26 of 30, 18 of 20          2, 13, 15, 16;
                                                                95, 101 (control)
2       28 of 30, 20 of 20          28 of 30, 20 of 20          3, 5
======= =========================== =========================== ==================

The specification argues 95, 101 and 5 cycle by cycle, and their pending
rows say so. ``make model`` had failed on the slice-fault case since it was
added, because its replay left out the forced fault; it now passes.

Other changes
~~~~~~~~~~~~~

* The top now buffers every input that meets a slice pin. With the new slice
  views the hold repair left 14 scan inputs bare, and the first whole run of
  the top in this release failed its electrical check on them.
* The clock budget's spread within a slice counts the slice's registers, as
  the skew budget adds the SRAM clock pins' lead as a line of its own. With
  the SRAM pins it reads 25.2 ps at SS on the r09 layout (23 ps in r07). A
  rebuild that aimed the SRAM clock pins 4 ps later grew the register spread
  by 4 ps, so the SRAM window of release 1.0 was kept.
* The faults that read layouts name both levels' final extraction among their
  needs. Without it the clean run of the clock-skew check in the top's faults
  check read the router's extraction and missed a line by 0.9 ps, which
  failed the second whole run of the top in this release.

Worst paths
-----------

Printed by ``scripts/worst_paths.py`` from the whole runs' reports (sign-off)
and from ``make check-flat-timing`` (flat, both levels on the sign-off
extraction).

Slice, SS setup (+42.0 ps)::

   from u_metric.g_cross[2].wrap_select[0]$_DFF_P_, launch clock 212.9 ps
   to   u_metric.g_cross[2].cross_i_low[21]$_DFF_P_, capture clock 1122.4 ps (181.4 ps after the edge)
   largest stages: 64.6 ps wrap_select[0] clock-to-QN, 56.6 ps OA332x2_ASAP7_75t_SL, 52.6 ps AO332x1_ASAP7_75t_L

The cross-term accumulator's wrap select feeds the low cross term through two
complex gates, and the capture register is clocked 31 ps before the launch
register. Next would be SLVT for the LVT ``AO332`` on that path (the slice
uses 12.7 % SLVT) or putting both registers on one branch of the tree.

Slice, FF hold (+8.5 ps)::

   from u_ingress.g_entry[4].g_symbol[1].offset[3]$_DFF_P_, launch clock 117.9 ps
   to   u_ingress.g_entry[4].g_symbol[0].offset[2]$_DFF_P_, capture clock 138.5 ps
   largest stages: 28.9 ps clock-to-QN

A direct register-to-register connection against a capture clock 20.6 ps
later than the launch. It would get a hold buffer only if the margin shrank.

Top, SS setup (+34.0 ps)::

   from u_spine.u_search.u_dtx.threshold_side[3]$_DFF_P_, launch clock 378.7 ps
   to   u_spine.u_search.u_dtx.word_data[35]$_DFF_P_, capture clock 1265.4 ps (324.4 ps after the edge)
   largest stages: 66.0 ps threshold_side[3] clock-to-QN, 42.5 ps AND4x1_ASAP7_75t_L, 39.1 ps OA332x1_ASAP7_75t_L

The DTX decision from the threshold compare to the decision word, inside the
spine, with the capture register clocked 54 ps before the launch register
(the launch register sits on a late branch). The r08 worst path, the
four-slice sum, now has more slack. Next would be SLVT for the LVT
``AND4x1`` and ``OA332x1`` (the top's own cells are 15.7 % SLVT) or moving the
``threshold_side`` registers to an earlier branch.

Top, FF hold (+8.9 ps)::

   from u_spine.u_queue.g_early.early_record[10]$_DFF_P_, launch clock 204.5 ps
   to   u_spine.u_queue.g_early.lag_two_record[10]$_DFF_P_, capture clock 237.1 ps
   largest stages: 30.6 ps clock-to-QN, 5.8 ps INVx1_ASAP7_75t_L

A short path in the metric queue against a capture clock 32.6 ps later than
the launch, held by its hold buffering.

Flat, func SS setup (+33.4 ps)::

   from u_spine.u_search.u_dtx.threshold_side[3]$_DFF_P_, launch clock 378.7 ps
   to   u_spine.u_search.u_dtx.word_data[35]$_DFF_P_, capture clock 1265.3 ps (324.3 ps after the edge)
   largest stages: 66.0 ps clock-to-QN, 42.4 ps AND4x1_ASAP7_75t_L, 39.1 ps OA332x1_ASAP7_75t_L

The same path as the top's own worst, 0.6 ps lower: its data arrives 0.5 ps
later and its capture clock 0.1 ps earlier in flat timing. The cause of that
difference was not traced.

Flat, func FF hold (+8.5 ps)::

   from u_slice1/u_ingress.g_entry[4].g_symbol[1].offset[3]$_DFF_P_, launch clock 210.4 ps
   to   u_slice1/u_ingress.g_entry[4].g_symbol[0].offset[2]$_DFF_P_, capture clock 244.1 ps
   largest stages: 28.9 ps clock-to-QN

The slice's own worst hold path, with the same slack as in the slice's own
run.

Hand-off views
--------------

``make handoff`` wrote 18 views with this manifest (sha256 shortened to 16
digits; ``build/handoff/MANIFEST.tsv`` has them whole):

========================================= ========== ================
File                                      Bytes      sha256
========================================= ========== ================
``pucch_slice/pucch_slice.gds``             47259756 ddf284fa8fe55f16
``pucch_slice/pucch_slice.lef``                29084 8a376906a33bda4f
``pucch_slice/pucch_slice_slow.lib``          389816 fe44f95a3ac7ec27
``pucch_slice/pucch_slice_typical.lib``       418083 17de70514e2300d4
``pucch_slice/pucch_slice_fast.lib``          413412 89f7a6ceb576fda8
``pucch_slice/pucch_slice.v``                3154747 359202deff51ed16
``pucch_slice/pucch_slice.spef``            42665754 16cf3bb4d1cc6c20
``pucch_slice/pucch_slice_func.sdc``           66113 949de48a273913ce
``pucch_slice/pucch_slice_shift.sdc``          65869 859ecc95e5cfbddd
``pucch_rx/pucch_rx.gds``                  132645970 ee0c54091ac3ca45
``pucch_rx/pucch_rx.lef``                      80385 63128fb1d53688f4
``pucch_rx/pucch_rx_slow.lib``                783304 0777d930489ae47b
``pucch_rx/pucch_rx_typical.lib``             793901 120fc08179333138
``pucch_rx/pucch_rx_fast.lib``                790705 2ff8dcfc4f421e00
``pucch_rx/pucch_rx.v``                      6613266 4df0bd5510aab38a
``pucch_rx/pucch_rx.spef``                  96333335 f42f743ecdebef68
``pucch_rx/pucch_rx_func.sdc``                151450 bc8db09af2ca2d38
``pucch_rx/pucch_rx_shift.sdc``               151428 9acf8706826d9e3f
========================================= ========== ================

The slice's SPEF and the top's are the final extraction, the same that the
sign-off runs make.

Not checked in this run
-----------------------

* DRC ran on the sign-off command's default windows only (40 of the slice's
  200 and 188 of the top's 940); the further seeds of r07 were not repeated
  on these layouts.
* Mutants ran on the default draw in the whole and release runs. The seed 1
  and seed 2 draws of the top were re-run with ``--only bench,mutants`` for
  the survivors (above), and those of the slice were not.
* Release 1.0 was not built again.
