r16: release run of release 1.3
===============================

The release run started from a fresh clone of commit ``0fe47e9`` in
``/work/rel13`` with an empty build folder and ran ``make release
RELEASE_RUN=r16``: ``make signoff`` (both levels from synthesis to GDS with
the final extraction, the whole sign-off run of each level and the own
checks), ``make handoff``, ``make handoff-arcs`` and ``make
handoff-arcs-fault``, and ``signoff run --release`` at each level with its own
output folder (``build/release/<level>``), one after the other. The
testbench in ``tb/`` is the locked one (the lock check passed in every
sign-off run).

================================== ========== ========== ===============================================
Step                               Start      End        Verdict
================================== ========== ========== ===============================================
``make signoff``                   03:22:46   04:36:01   slice PASS, 30 passed; N/A frozen, antenna, rebuilt, levels; top PASS, 31 passed; N/A frozen, antenna, rebuilt; check-all 20 passed, 0 failed
Hand-off views (``make handoff``)  04:36:01   04:37:03   HANDOFF MANIFEST PASS: 18 views
``make handoff-arcs``              04:37:03   04:37:48   HANDOFF ARCS PASS: 2142 arcs, 0 past 1 ps
``make handoff-arcs-fault``        04:37:48   04:37:49   failed on the wrong corner, as it must
Release bars, ``pucch_slice``      04:37:49   04:56:53   SIGNOFF PASS, 30 passed; N/A frozen, antenna, rebuilt, levels
Release bars, ``pucch_rx``         04:56:53   05:35:35   SIGNOFF PASS, 31 passed; N/A frozen, antenna, rebuilt
================================== ========== ========== ===============================================

The whole release run took 133 min and ended ``release: 6 passed, 0 failed``. The
times are UTC on 2026-12-23. Inside ``make signoff`` both levels reached
their final extraction by 03:28:45, the slice's whole run ended at 03:49:49,
the top's at 04:27:52 and the own checks at 04:36:01. The record check
passed at both levels against ``signoff.csv`` of run r15 (16 of 16 items
each).

Other work ran beside it on the same machine, in other folders: layouts
and flat clock checks of run r17 (03:27 to 04:01), a rebuild of the layouts
of ``0fe47e9`` in the project's build folder (04:02 to 04:12), a slice
layout with run r17's ECO (04:04 to 04:07) and bench runs on up to 3 cores
(04:05 to 04:24).

Rebuilt files
-------------

Both levels' synthesized netlists and final DEF files have the same sha256
in this run and in the rebuild of the same commit in the project's build
folder, and the slice's final DEF is the signed-off one of run r15
(``3b488a48``). Every figure that ``signoff.csv`` holds from run r15 came
out the same (the record check):

======================== ================ ================
File                     Project build    r16
======================== ================ ================
``pucch_slice`` netlist  0ec848421f84a7ce 0ec848421f84a7ce
``pucch_slice`` DEF      3b488a4884f0d9a9 3b488a4884f0d9a9
``pucch_rx`` netlist     ec44502480f9e288 ec44502480f9e288
``pucch_rx`` DEF         a88542f235b6de34 a88542f235b6de34
======================== ================ ================

The GDS files differ in their sha256, because each merge writes its date.

Sign-off figures
----------------

=============================== =============== =============== =================
Figure                          ``pucch_slice`` ``pucch_rx``    ``pucch_rx``, r13
=============================== =============== =============== =================
Setup slack, SS                 +47.0 ps        +49.5 ps        +51.2 ps
Hold slack, FF                  +7.8 ps         +9.3 ps         +9.3 ps
Placed cells                    23,576          40,005          39,707
Cell area                       4,067 um2       6,726 um2       6,720 um2
Die                             18,371.0 um2    90,107.7 um2    90,412 um2
Power, workload at TT           27.81 mW        124.21 mW       174.79 mW
Static drop, worst rail         0.31 %          0.83 %          0.95 %
Mean register clock, SS/TT/FF   202/155/130 ps  353/268/222 ps  345/261/215 ps
Mutants caught, all / control   29/30, 20/20    30/30, 19/20    30/30, 19/20
DRC markers (default windows)   0               0               0
Faults caught                   3 of 3          7 of 7          7 of 7
=============================== =============== =============== =================

The design has 4 x 23,576 + 40,005 = 134,309 placed cells (137,379 in r13).
The top level's own power is 124.21 - 4 x 27.81 = 12.95 mW (12.98 mW in
r13).

Own checks
----------

::

   SCAN SHIFT PASS: 8 chains, lengths 672 to 672, 5376 of 5376 flops
   SCAN SHIFT PASS: 40 chains, lengths 672 to 1101, 30310 of 30310 flops
   RESET X PASS: slice, 1 control output known after reset
   RESET X PASS: receiver, 5 control outputs known after reset
   FLAT TIMING PASS: func slow, setup WNS 46.9 ps TNS 0.0 ps, hold WNS 27.2 ps TNS 0.0 ps
   FLAT TIMING PASS: func fast, setup WNS 253.1 ps TNS 0.0 ps, hold WNS 7.8 ps TNS 0.0 ps
   FLAT TIMING PASS: shift slow, setup WNS 6602.3 ps TNS 0.0 ps, hold WNS 27.2 ps TNS 0.0 ps
   FLAT TIMING PASS: shift fast, setup WNS 6763.9 ps TNS 0.0 ps, hold WNS 7.8 ps TNS 0.0 ps
   CLOCK SKEW PASS: SS, skew 60 ps over 30328 registers and SRAMs (limit 100 ps), insertion 389 ps, 409 ps with late derate (limit 595 ps)
   CLOCK SKEW PASS: FF, skew 45 ps over 30328 registers and SRAMs (limit 100 ps), insertion 246 ps, 258 ps with late derate (limit 595 ps)
   BOUNDARY BUDGET PASS: slow, every boundary path within its budget
   BOUNDARY BUDGET PASS: fast, every boundary path within its budget
   design targets: hold_buffer_area: pass, 4.32 % of the receiver's cell area (pucch_slice 4.58 % (2346 buffers), pucch_rx 3.69 % (2936 buffers)), under 10 %
   design targets: slvt_share: pass, 14.5 % of 134309 cells (pucch_slice 12.4 %, pucch_rx 19.5 %), at most 25 %
   design targets: ir_split: pass, VDD 0.31 + 0.83 %, VSS 0.30 + 0.57 % (slice 0.8 %, top 1.2 %)
   check-slice-words: PASS, every slice word of every case matches 980cadc in cycle and value
   check-sram-reads: PASS, every case gives its words with read data poisoned outside the cycle after each read
   check-all: 20 passed, 0 failed

Every fault target of ``make check-all`` failed its broken input, as it must.
The view arcs compare every port arc of both levels' views with the routed
levels at each corner:

::

   handoff-arcs: pucch_slice slow, 293 arcs, largest difference +0.45 ps (clk to scan_out[7] max (fall))
   handoff-arcs: pucch_slice typical, 293 arcs, largest difference +0.32 ps (clk to pm_data[48] max (fall))
   handoff-arcs: pucch_slice fast, 293 arcs, largest difference +0.24 ps (clk to pm_data[30] max (fall))
   handoff-arcs: pucch_rx slow, 421 arcs, largest difference +0.83 ps (clk to dec_data[45] max (rise))
   handoff-arcs: pucch_rx typical, 421 arcs, largest difference +0.45 ps (clk to dec_valid max (fall))
   handoff-arcs: pucch_rx fast, 421 arcs, largest difference +0.50 ps (clk to dec_data[52] max (fall))
   HANDOFF ARCS PASS: 2142 arcs, 0 past 1 ps, largest difference +0.83 ps (pucch_rx clk to dec_data[45] max (rise), slow)

The broken-input run of the hand-off arcs failed as it must::

   HANDOFF ARCS FAIL: 293 arcs, 293 past 1 ps, largest difference -376.89 ps (pucch_slice clk minimum period, fast)

Worst paths
-----------

Printed by ``scripts/worst_paths.py`` from the whole runs' reports (sign-off)
and from ``make check-flat-timing`` (flat, both levels on the sign-off
extraction).

Slice, SS setup (+47.0 ps)::

   from u_dft.product_twiddle[5][1]$_DFF_P_, launch clock 223.1 ps
   to   u_dft.holding_q[5][15]$_DFF_P_, capture clock 1121.2 ps (180.2 ps after the edge)
   largest stages: 70.7 ps clock-to-QN, 60.7 ps FAx1_ASAP7_75t_SL, 52.6 ps OA222x2_ASAP7_75t_L

A twiddle product of the transform into its holding register. The release
1.2 worst path (the cross-term wrap select in ``metric_acc``) now has more
slack.

Slice, FF hold (+7.8 ps)::

   from u_ingress.g_entry[2].kind[1]$_SDFF_PP0_, launch clock 116.2 ps
   to   u_ingress.g_entry[8].first[1]$_DFF_P_, capture clock 139.1 ps
   largest stages: 30.0 ps clock-to-QN

Top, SS setup (+49.5 ps)::

   from u_spine.u_sum.capture_data[320]$_DFF_P_, launch clock 346.0 ps
   to   u_spine.u_sum.sum_cross[19]$_DFF_P_, capture clock 1268.5 ps (327.5 ps after the edge)
   largest stages: 100.3 ps clock-to-QN, 62.0 ps FAx1_ASAP7_75t_SL, 50.5 ps FAx1_ASAP7_75t_L

The spine's sum of the slices' cross terms, with the capture register
clocked 18.5 ps after the launch register.

Top, FF hold (+9.3 ps)::

   from u_spine.u_table.g_slot[17].slot_bank[2]$_DFF_P_, launch clock 206.4 ps
   to   u_spine.u_table.g_slot[1].g_user[1].user_bank[12]$_DFF_P_, capture clock 237.0 ps
   largest stages: 28.8 ps clock-to-QN

A scan connection between two allocation table registers, as in release
1.2.

Flat, func SS setup (+46.9 ps)::

   from u_slice1/u_dft.product_twiddle[5][1]$_DFF_P_, launch clock 381.8 ps
   to   u_slice1/u_dft.holding_q[5][15]$_DFF_P_, capture clock 1260.4 ps (319.4 ps after the edge)
   largest stages: 70.7 ps clock-to-QN, 60.5 ps FAx1_ASAP7_75t_SL, 51.7 ps BUFx5_ASAP7_75t_SL

The slice's own worst path, 0.1 ps lower in flat timing than in the slice's
own run.

Flat, func FF hold (+7.8 ps)::

   from u_slice0/u_ingress.g_entry[2].kind[1]$_SDFF_PP0_, launch clock 207.7 ps
   to   u_slice0/u_ingress.g_entry[8].first[1]$_DFF_P_, capture clock 243.5 ps
   largest stages: 30.0 ps clock-to-QN

The slice's own worst hold path, with the same slack as in the slice's own
run.

Hand-off views
--------------

``make handoff`` wrote 18 views with this manifest (sha256 shortened to 16
digits; ``build/handoff/MANIFEST.tsv`` has them whole, with the commit
``0fe47e9fa198``, a clean tree and the run r16):

========================================= ========== ================
File                                      Bytes      sha256
========================================= ========== ================
``pucch_slice/pucch_slice.gds``             46644212 4b0bd2a892f89664
``pucch_slice/pucch_slice.lef``                28835 de7eabe4e63ece43
``pucch_slice/pucch_slice_slow.lib``          377676 f91ee6865b1a8733
``pucch_slice/pucch_slice_typical.lib``       429243 739bfe5519a6270c
``pucch_slice/pucch_slice_fast.lib``          422367 1bf6689eb4d73f41
``pucch_slice/pucch_slice.v``                3077688 3a748bc9e24c646f
``pucch_slice/pucch_slice.spef``            41823942 39ee89e773799e9f
``pucch_slice/pucch_slice_func.sdc``           71073 6958f3f35016168d
``pucch_slice/pucch_slice_shift.sdc``          70797 4ec4593149839c96
``pucch_rx/pucch_rx.gds``                  117332682 aafa958b77ce5963
``pucch_rx/pucch_rx.lef``                      49434 f1e1c862a97c41fc
``pucch_rx/pucch_rx_slow.lib``                792969 1ba70446c2fd9041
``pucch_rx/pucch_rx_typical.lib``             802271 82530f2fd108c155
``pucch_rx/pucch_rx_fast.lib``                796089 8874d621b27e6fad
``pucch_rx/pucch_rx.v``                      5359151 d3d918ed2fa070be
``pucch_rx/pucch_rx.spef``                  77287195 e60bf8a07d1c2d92
``pucch_rx/pucch_rx_func.sdc``                150868 8d2d060faf7213bb
``pucch_rx/pucch_rx_shift.sdc``               150848 dc0342e3fcd9957f
========================================= ========== ================

Each level's timing views were written one corner to a session, from
constraints without a driving cell on the clock port, so the fast view
carries the fast delays and no arc counts the clock driver (``make
handoff-arcs`` compares each corner's view with its own timing run).

Not checked in this run
-----------------------

* DRC ran on the sign-off command's default windows only (40 of the slice's
  200 and 184 of the top's 920). Further draws with seed 5 on the same
  layouts are in run r15.
* The ``paircuts`` case was added after this commit and is not part of this
  run. It runs on the same RTL in ``make bench`` and the own checks.
