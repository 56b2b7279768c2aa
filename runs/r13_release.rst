r13: release run of release 1.2
===============================

The release run started from a fresh clone of commit ``980cadc`` with an
empty build folder and ran ``make release RELEASE_RUN=r13``: ``make signoff``
(both levels to GDS with the final extraction, the whole sign-off run of each
level and the own checks), ``make handoff``, ``make handoff-arcs`` and
``make handoff-arcs-fault``, and ``signoff run --release`` at each level with
its own output folder (``build/release/<level>``), one after the other. The
testbench in ``tb/`` is the locked one (the lock check passed in every
sign-off run).

================================== ========== ========== ===============================================
Step                               Start      End        Verdict
================================== ========== ========== ===============================================
``make signoff``                   18:58:00   19:54:53   slice PASS, 30 passed; N/A frozen, antenna, rebuilt, levels; top PASS, 31 passed; N/A frozen, antenna, rebuilt; check-all 15 passed, 0 failed
Hand-off views (``make handoff``)  19:54:53   19:55:44   HANDOFF MANIFEST PASS: 18 views
``make handoff-arcs``              19:55:44   19:56:18   HANDOFF ARCS PASS: 2142 arcs, 0 past 1 ps
``make handoff-arcs-fault``        19:56:18   19:56:19   failed on the wrong corner, as it must
Release bars, ``pucch_slice``      19:56:19   20:14:33   SIGNOFF PASS, 30 passed; N/A frozen, antenna, rebuilt, levels
Release bars, ``pucch_rx``         20:14:33   20:52:09   SIGNOFF PASS, 31 passed; N/A frozen, antenna, rebuilt
================================== ========== ========== ===============================================

The whole release run took 114 min and ended ``release: 6 passed, 0 failed``.
The times are UTC on
2026-12-22. Inside ``make signoff`` both levels reached their final extraction
by 19:03, the slice's whole run ended at 19:18, the top's at 19:52 and the own
checks at 19:55. The record check passed at both levels against
``signoff.csv`` of run r12 (for example ``bench_harq_latency`` 67, recorded
as 67).

Other work ran beside it on the same machine, in other folders: the own
checks and hand-off views of run r12 (18:59 to 19:03), a mutant draw of the
top with seed 2 and 3 jobs (19:40 to 19:53), and bench runs with up to 3
cores from 20:08.

Rebuilt files
-------------

Both levels' synthesized netlists and final DEF files have the same sha256 as
the build of run r12, from which the documents' figures and pictures were
taken, and the final extractions differ only in their date line:

======================== ================ ================
File                     r12              r13
======================== ================ ================
``pucch_slice`` netlist  7452feaa0eae795a 7452feaa0eae795a
``pucch_slice`` DEF      9931843f3f0431b4 9931843f3f0431b4
``pucch_rx`` netlist     ec44502480f9e288 ec44502480f9e288
``pucch_rx`` DEF         d4f8739c5445a713 d4f8739c5445a713
======================== ================ ================

The slice was not re-implemented. Against the manifest of release 1.1 (run
r09), the slice's LEF, its three Liberty views, its netlist and its two SDC
files have the same sha256 and size. Its GDS has the same size and another
sha256 and its SPEF another sha256; the SPEF's date line is one cause, and
release 1.1's files are not kept here, so the bytes were not compared.

Sign-off figures
----------------

=============================== =============== =============== =================
Figure                          ``pucch_slice`` ``pucch_rx``    ``pucch_rx``, r09
=============================== =============== =============== =================
Setup slack, SS                 +42.0 ps        +51.2 ps        +34.0 ps
Hold slack, FF                  +8.5 ps         +9.3 ps         +8.9 ps
Placed cells                    24,418          39,707          50,988
Cell area                       4,140 um2       6,720 um2       8,203 um2
Die                             18,459.7 um2    90,412 um2      92,648.3 um2
Power, workload at TT           40.45 mW        174.79 mW       180.66 mW
Static drop, worst rail         0.41 %          0.95 %          0.95 %
Mean register clock, SS/TT/FF   198/152/127 ps  345/261/215 ps  353/268/222 ps
Mutants caught, all / control   29/30, 20/20    30/30, 19/20    29/30, 19/20
DRC markers (default windows)   0               0               0
Faults caught                   3 of 3          7 of 7          7 of 7
=============================== =============== =============== =================

The design has 4 x 24,418 + 39,707 = 137,379 placed cells (148,660 in r09).
The top level's own power is 174.79 - 4 x 40.45 = 12.98 mW (18.85 mW in
r09).

Own checks
----------

::

   SCAN SHIFT PASS: 40 chains, lengths 672 to 1101, 30310 of 30310 flops
   FLAT TIMING PASS: func slow, setup WNS 41.6 ps TNS 0.0 ps, hold WNS 24.6 ps TNS 0.0 ps
   FLAT TIMING PASS: func fast, setup WNS 252.4 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps
   CLOCK SKEW PASS: SS, skew 61 ps over 30328 registers and SRAMs (limit 100 ps), insertion 382 ps, 401 ps with late derate (limit 595 ps)
   CLOCK SKEW PASS: FF, skew 44 ps over 30328 registers and SRAMs (limit 100 ps), insertion 239 ps, 251 ps with late derate (limit 595 ps)
   BOUNDARY BUDGET PASS: slow, every boundary path within its budget
   BOUNDARY BUDGET PASS: fast, every boundary path within its budget
   design targets: hold_buffer_area: pass, 4.64 % of the receiver's cell area (pucch_slice 4.95 % (2560 buffers), pucch_rx 3.89 % (3064 buffers)), under 10 %
   design targets: slvt_share: pass, 14.1 % of 137379 cells (pucch_slice 12.7 %, pucch_rx 17.5 %), at most 25 %
   design targets: ir_split: pass, VDD 0.40 + 0.94 %, VSS 0.41 + 0.95 % (slice 0.8 %, top 1.2 %)
   HANDOFF ARCS PASS: 2142 arcs, 0 past 1 ps, largest difference +0.88 ps (pucch_rx clk to dec_data[5] max (rise), slow)

The broken-input run of the hand-off arcs failed as it must::

   HANDOFF ARCS FAIL: 293 arcs, 293 past 1 ps, largest difference -382.90 ps (pucch_slice clk minimum period, fast)

Worst paths
-----------

Printed by ``scripts/worst_paths.py`` from the whole runs' reports (sign-off)
and from ``make check-flat-timing`` (flat, both levels on the sign-off
extraction). The slice's paths are those of release 1.1.

Slice, SS setup (+42.0 ps)::

   from u_metric.g_cross[2].wrap_select[0]$_DFF_P_, launch clock 212.9 ps
   to   u_metric.g_cross[2].cross_i_low[21]$_DFF_P_, capture clock 1122.4 ps (181.4 ps after the edge)
   largest stages: 64.6 ps wrap_select[0] clock-to-QN, 56.6 ps OA332x2_ASAP7_75t_SL, 52.6 ps AO332x1_ASAP7_75t_L

Slice, FF hold (+8.5 ps)::

   from u_ingress.g_entry[4].g_symbol[1].offset[3]$_DFF_P_, launch clock 117.9 ps
   to   u_ingress.g_entry[4].g_symbol[0].offset[2]$_DFF_P_, capture clock 138.5 ps
   largest stages: 28.9 ps clock-to-QN

Top, SS setup (+51.2 ps)::

   from u_spine.u_search.u_ring.sum[85]$_DFF_P_, launch clock 372.7 ps
   to   u_spine.u_search.u_ring.bank_score[82]$_DFF_P_, capture clock 1263.7 ps (322.7 ps after the edge)
   largest stages: 77.2 ps sum[85] clock-to-QN, 48.3 ps BUFx3_ASAP7_75t_L (a repair buffer), 35.9 ps AO32x1_ASAP7_75t_L

The ring's add half of a recursion step, from a path sum to the bank's score
register, with the capture register clocked 50 ps before the launch
register. The r09 worst path (the DTX decision) now has more slack.

Top, FF hold (+9.3 ps)::

   from u_spine.u_table.g_slot[6].g_user[0].user_bank[4]$_DFF_P_, launch clock 198.7 ps
   to   u_spine.u_table.g_slot[14].g_user[1].user_bank[5]$_DFF_P_, capture clock 228.4 ps
   largest stages: 29.1 ps clock-to-QN

A scan connection between two allocation table registers (the report ends
at the capture register's ``SI`` pin) against a capture clock 29.7 ps later
than the launch.

Flat, func SS setup (+41.6 ps)::

   from u_slice0/u_metric.g_cross[2].wrap_select[0]$_DFF_P_, launch clock 369.9 ps
   to   u_slice0/u_metric.g_cross[2].cross_i_low[21]$_DFF_P_, capture clock 1259.9 ps (318.9 ps after the edge)
   largest stages: 64.6 ps clock-to-QN, 55.5 ps OA332x2_ASAP7_75t_SL, 52.2 ps AO332x1_ASAP7_75t_L

The slice's own worst path, 0.4 ps lower in flat timing than in the slice's
own run. The top's worst own path is not the worst flat path any more.

Flat, func FF hold (+8.5 ps)::

   from u_slice0/u_ingress.g_entry[4].g_symbol[1].offset[3]$_DFF_P_, launch clock 209.1 ps
   to   u_slice0/u_ingress.g_entry[4].g_symbol[0].offset[2]$_DFF_P_, capture clock 242.6 ps
   largest stages: 28.9 ps clock-to-QN

The slice's own worst hold path, with the same slack as in the slice's own
run.

Hand-off views
--------------

``make handoff`` wrote 18 views with this manifest (sha256 shortened to 16
digits; ``build/handoff/MANIFEST.tsv`` has them whole, with the commit
``980cadc6ad79``, a clean tree and the run r13):

========================================= ========== ================
File                                      Bytes      sha256
========================================= ========== ================
``pucch_slice/pucch_slice.gds``             47259756 d62fbe2f6fba59eb
``pucch_slice/pucch_slice.lef``                29084 8a376906a33bda4f
``pucch_slice/pucch_slice_slow.lib``          389816 fe44f95a3ac7ec27
``pucch_slice/pucch_slice_typical.lib``       418083 17de70514e2300d4
``pucch_slice/pucch_slice_fast.lib``          413412 89f7a6ceb576fda8
``pucch_slice/pucch_slice.v``                3154747 359202deff51ed16
``pucch_slice/pucch_slice.spef``            42665754 2a59dc6338f1c545
``pucch_slice/pucch_slice_func.sdc``           66113 949de48a273913ce
``pucch_slice/pucch_slice_shift.sdc``          65869 859ecc95e5cfbddd
``pucch_rx/pucch_rx.gds``                  118633328 1a3676b144154293
``pucch_rx/pucch_rx.lef``                      80474 6599b1272ca2e990
``pucch_rx/pucch_rx_slow.lib``                789351 af7d98ff34dc1c71
``pucch_rx/pucch_rx_typical.lib``             795046 4337a2545e6abbdd
``pucch_rx/pucch_rx_fast.lib``                789047 be8a39339905d46a
``pucch_rx/pucch_rx.v``                      5327048 ec5e8ca2b5a7928e
``pucch_rx/pucch_rx.spef``                  78420343 1fc23afcb37667c8
``pucch_rx/pucch_rx_func.sdc``                151450 db06f05833eb2f33
``pucch_rx/pucch_rx_shift.sdc``               151428 05363a7b5249760d
========================================= ========== ================

Each level's timing views were written one corner to a session, as the
sign-off command's notes on closing ask, so the fast view carries the fast
delays (``make handoff-arcs`` compares each corner's view with its own
timing run).

Not checked in this run
-----------------------

* DRC ran on the sign-off command's default windows only (40 of the slice's
  200 and 184 of the top's 920). A further draw with seed 4 on the same top
  layout is in run r12.
* Mutants ran on the default draw. The further draws of the top with seeds 1
  and 2 (run r11) were not repeated here, and their survivors have no new
  case in this commit.
