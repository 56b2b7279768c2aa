Run records
===========

Every run that decided something has a record below. Figures are at the SS
corner with 5% OCV and 30 ps of setup uncertainty. Before the clock tree the
clock is ideal, so hold is not judged and the hold column is empty. Cell
counts include the SRAMs and, after placement, the scan flops, tap cells and
repair buffers.

==== ============== =========== ===== ========= ======= ====== ======== ===== ========= ==========================
Run  Level          Stage       LAGS  WNS (ps)  TNS     Hold   Overflow DRC   Cells     Area (um2)
==== ============== =========== ===== ========= ======= ====== ======== ===== ========= ==========================
r01  pucch_slice    synthesis   1     +6        0       --     --       --    16,815    2,813 cells
r01  pucch_rx       synthesis   1     +0.3      0       --     --       --    38,117    --
r01  pucch_slice    synthesis   2     +5        0       --     --       --    20,318    3,328 cells
r01  pucch_rx       synthesis   2     +1.7      0       --     --       --    40,448    6,264 cells
r02  pucch_slice    placement   1     +58.8     0       --     --       --    17,592    die 93.1 x 186.3
r02  pucch_rx       placement   1     -4.2      -11.2   --     --       --    45,245    die 191.2 x 462.2
r03  pucch_slice    placement   2     +35.1     0       --     --       --    21,113    die 96.0 x 192.2
r03  pucch_rx       placement   2     +23.6     0       --     --       --    43,173    die 197.2 x 469.8
r04  pucch_slice    sign-off    2     +49.8     0       +8.2   0        0     23,777    die 96.0 x 192.2
r05  pucch_rx       routed      2     +39.0     0       +8.9   0        --    50,267    die 197.2 x 469.8
r06  pucch_slice    sign-off    2     +49.8     0       +8.2   0        0     23,777    die 96.0 x 192.2
r06  pucch_rx       sign-off    2     +45.7     0       +9.4   0        0     50,273    die 197.2 x 469.8
r07  pucch_rx       routed      2     +45.2     0       +9.2   0        0     52,239    die 197.2 x 469.8
r08  pucch_slice    release     2     +49.8     0       +8.2   0        0     23,777    die 96.0 x 192.2
r08  pucch_rx       release     2     +45.2     0       +9.2   0        0     52,239    die 197.2 x 469.8
r09  pucch_slice    release     2     +42.0     0       +8.5   0        0     24,418    die 96.0 x 192.2
r09  pucch_rx       release     2     +34.0     0       +8.9   0        0     50,988    die 197.2 x 469.8
r20  pucch_slice    sign-off    2     +52.8     0       +8.3   0        0     24,477    die 95.8 x 191.7
r20  pucch_rx       sign-off    2     +44.2     0       +9.4   1        0     36,340    die 196.8 x 452.5
==== ============== =========== ===== ========= ======= ====== ======== ===== ========= ==========================

* r01: first synthesis, and the choice of LAGS (`r01_synthesis.rst`).
* r02: first placement of both levels at one lag (`r02_place_one_lag.rst`).
* r03: placement of both levels at two lags (`r03_place_two_lags.rst`), with
  the pictures `pucch_slice_place.png` and `pucch_rx_place.png`.
* r04: the slice routed to GDS and signed off (`r04_slice_signoff.rst`), with
  the picture `pucch_slice_final.png`. Its figures are in `signoff.csv`.
* r05: the top routed to GDS, its first whole sign-off run stopped during
  DRC, flat timing and clock skew (`r05_top_routed.rst`). Its hold column is
  the flow's final report; flat timing gave the same figures.
* r06: the top's grid made denser over the slices, both levels rebuilt from
  an empty build folder and both whole sign-off runs passed
  (`r06_top_grid.rst`), with the pictures `pucch_rx_final.png` and
  `pucch_rx_grid.png`. Both levels'
  figures are in `signoff.csv`.
* r07: the clock budget by sink group, the top's tree rebuilt in SLVT with
  the fan-out strips, the own checks' faults and further DRC and mutant draws
  (``r07_closure.rst``), with the redrawn pictures ``pucch_rx_final.png``,
  ``pucch_rx_small.png`` and ``pucch_rx_grid.png``. The top's figures are in
  ``signoff.csv``.
* r08: the release run of release 1.0 from a fresh clone of ``7108ded``
  (``r08_release.rst``): the whole sign-off of both levels, the own checks,
  the hand-off views with their manifest, the release bars and the worst
  paths.
* r09: the release run of release 1.1 from a fresh clone of ``ed291d7``
  (``r09_release.rst``): the scan output buffers, the new slice budgets with
  the boundary check, the cause of the flat against hierarchical difference
  and the final extraction, the new bench cases, the whole sign-off of both
  levels, the own checks, the hand-off views and their arcs, the release bars
  and the worst paths, with the redrawn pictures. Both levels' figures are in
  ``signoff.csv``.
* r10: release 1.1 measured before the spine's area recovery
  (``r10_area_study.rst``): cells by unit, the top level's placed cells by
  kind and its own power by group in the workload run at TT.
* r11: the spine's area recovery, the release 1.2 candidate
  (``r11_spine_recovery.rst``): the figures of this build against release
  1.1, the further mutant draws of the top, and what was not run.
* r12: the whole recorded sign-off of release 1.2 (``r12_signoff.rst``):
  both levels' whole runs with ``--record``, the own checks and the hand-off
  arcs on them, the power by group, and a DRC window draw with seed 4 on the
  final top, with its windows and markers by rule.
* r13: the release run of release 1.2 from a fresh clone of ``980cadc``
  (``r13_release.rst``): times and verdicts of every step, the rebuilt files
  against run r12 and release 1.1, the sign-off figures, the own checks, the
  worst paths and the hand-off manifest.
* r14: where the slice's power goes in release 1.2 (``r14_slice_power.rst``),
  from run r12's whole sign-off: power by unit and by group in the workload at
  TT, the SRAMs' access shares and the registers that change rarely on
  ungated clocks.
* r15: the gated slice and the whole recorded sign-off of release 1.3
  (``r15_power_recovery.rst``): both levels' whole runs with ``--record``,
  the power by unit and group against r14, the clock, global route, own
  checks, DRC window draws with seed 5 on both levels and the mutant draws.
* r16: the release run of release 1.3 from a fresh clone of ``0fe47e9``
  (``r16_release.rst``): times and verdicts of every step, the rebuilt files,
  the sign-off figures, the own checks and the view arcs, the worst paths and
  the hand-off manifest.
* r17: the third aim of the slice's SRAM clocks (``r17_sram_clock_eco.rst``):
  an ECO of the SRAM clock buffers' threshold voltage on the routed slice,
  a slice held to release 1.2's outline, and the top rebuilt around each,
  with the changes as diffs beside the record (``r17_slice_eco.diff``,
  ``r17_top_aim.diff``, ``r17_top_flavours.diff``,
  ``r17_fixed_outline.diff``). Neither was taken.
* r18: spare cells and the clock balance of release 1.4
  (``r18_spares_and_clock.rst``): the spare clusters of both levels and
  ``make check-spares``, the slice's branch evening and clock ECO, the spine's
  aim by corner and branch evening, the metric capture offset, the frozen
  check tried against release 1.3, and the whole recorded sign-off of both
  levels. The pictures ``pucch_rx_final.png``, ``pucch_rx_small.png``,
  ``pucch_rx_place.png``, ``pucch_rx_grid.png``, ``pucch_slice_final.png``,
  ``pucch_slice_place.png`` and the congestion map ``pucch_rx_congestion.png``
  are drawn from its layouts with ``flow/picture.tcl`` (at the width of each
  picture, set by ``PICTURE_WIDTH``) and ``make congestion-map``. Both levels'
  figures are in ``signoff.csv``.
* r19: the release run of release 1.4 from a fresh clone of ``07f2091``
  (``r19_release.rst``): times and verdicts of every step, the manifest's
  checksums of the final databases and DEFs, and the worst paths.
* r20: release 1.5's window rule, metric capture window and retimed
  registers (``r20_window_rule.rst``): the mend of decisions where users'
  windows met and the ``overlap`` run that failed before it, the skew
  check's window from the built slice's credit and its fault, the slice's
  narrowed retimed registers, three builds of the top for the spine's clock
  aims, and the whole recorded sign-off of both levels with the own checks.
  The top's pictures ``pucch_rx_final.png``, ``pucch_rx_small.png`` and
  ``pucch_rx_place.png`` are drawn from its third build with
  ``flow/picture.tcl``. Runs r10 to r19 give their figures in their
  records.
* r21: the release run of release 1.5 from a fresh clone of ``2109900``
  (``r21_release.rst``): times and verdicts of every step, the manifest's
  checksums of the final databases and DEFs, and the view arcs.
