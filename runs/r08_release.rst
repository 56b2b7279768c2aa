r08: release run of release 1.0
===============================

The release run started from a fresh clone of commit ``7108ded`` with an
empty build folder and ran ``make release RELEASE_RUN=r08``: ``make
signoff`` (both levels to GDS, the whole sign-off run of each level and the
own checks), ``make handoff``, and ``signoff run --release`` at each level
with its own output folder (``build/release/<level>``), one after the other.

================================== ========== ========== ===============================================
Step                               Start      End        Verdict
================================== ========== ========== ===============================================
Both levels to GDS, slice views    19:41:44   19:46:46   built, 8 threads
Whole sign-off, ``pucch_slice``    19:46:46   20:15:17   SIGNOFF PASS, 30 passed; N/A frozen, antenna,
                                                         rebuilt, levels
Whole sign-off, ``pucch_rx``       20:15:17   20:55:45   SIGNOFF PASS, 31 passed; N/A frozen, antenna,
                                                         rebuilt
Own checks (``make check-all``)    20:55:45   20:58:46   13 of 13 passed
Hand-off views (``make handoff``)  20:58:46   20:59:44   HANDOFF MANIFEST PASS, 18 views
Release bars, ``pucch_slice``      20:59:44   21:30:40   SIGNOFF PASS, 30 passed; N/A frozen, antenna,
                                                         rebuilt, levels
Release bars, ``pucch_rx``         21:30:40   22:16:52   SIGNOFF PASS, 31 passed; N/A frozen, antenna,
                                                         rebuilt
================================== ========== ========== ===============================================

The whole release run took 155 min and ended ``release: 4 passed, 0
failed``. The times are UTC on the day of the run. The release-bar runs
printed the same figures as the whole runs, and their reports carry
``"release": true``. Both whole runs wrote their
reports to ``build/signoff/<level>``; the slice's is the one that the top's
``levels`` check reads.

The rebuilt layouts equal those of r07: the DEF, the final netlist and the
SPEF of both levels have the same sha256, and the GDS files have the same
records apart from the time stamps that each library and cell header
carries.

Sign-off figures
----------------

=============================== =============== ===============
Figure                          ``pucch_slice`` ``pucch_rx``
=============================== =============== ===============
Setup slack, SS                 +49.8 ps        +45.2 ps
Hold slack, FF                  +8.2 ps         +9.2 ps
Placed cells                    23,777          52,239
Cell area                       4,090 um2       8,334 um2
Power, workload at TT           40.33 mW        180.15 mW
Static drop, worst rail         0.31 %          0.95 %
Mean register clock, SS/TT/FF   200/154/129 ps  343/261/217 ps
Mutants caught, all / control   29/30, 20/20    29/30, 19/20
Coverage, lines / branches      98.9 / 96.6 %   99.1 / 96.9 %
DRC markers (default windows)   0               0
Faults caught                   3 of 3          6 of 6
=============================== =============== ===============

The design has 4 x 23,777 + 52,239 = 147,347 placed cells. The top's own
count grew from 50,273 (r06) with the SLVT tree, the fan-out strips and the
repair that followed them.

Own checks
----------

::

   SCAN SHIFT PASS: 40 chains, lengths 672 to 1258, 31567 of 31567 flops
   RESET X PASS: receiver, 5 control outputs known after reset
   FLAT TIMING PASS: func slow, setup WNS 34.7 ps TNS 0.0 ps, hold WNS 24.4 ps TNS 0.0 ps
   FLAT TIMING PASS: func fast, setup WNS 244.6 ps TNS 0.0 ps, hold WNS 9.1 ps TNS 0.0 ps
   CLOCK SKEW PASS: SS, skew 67 ps over 31585 registers and SRAMs (limit 100 ps), insertion 386 ps, 405 ps with late derate (limit 595 ps)
   CLOCK SKEW PASS: FF, skew 49 ps over 31585 registers and SRAMs (limit 100 ps), insertion 243 ps, 255 ps with late derate (limit 595 ps)
   design targets: hold_buffer_area: pass, 4.09 % of the receiver's cell area (pucch_slice 4.17 % (2133 buffers), pucch_rx 3.94 % (3866 buffers)), under 10 %
   design targets: slvt_share: pass, 16.1 % of 147347 cells (pucch_slice 11.2 %, pucch_rx 25.0 %), at most 25 %
   design targets: ir_split: pass, VDD 0.28 + 0.93 %, VSS 0.31 + 0.95 % (slice 0.8 %, top 1.2 %)
   check-slice-fault: PASS, code 6 seen for both forced RB-symbols
   check-slice-fault-mutants: 2 caught, 0 missed

Each broken-input run failed as it must, for example::

   SCAN SHIFT FAIL: 1 of 8 chains broken, 4704 of 5376 flops on working chains
   FLAT TIMING FAIL: func slow, setup WNS -106.3 ps TNS -336985.0 ps, hold WNS 24.4 ps TNS 0.0 ps (slack missed)
   DESIGN TARGETS FAIL: 1 of 8 missed (slice_outline)

The top's own cells are 25.0 % SLVT, at the limit, while the design as a
whole is at 16.1 %. The top's SLVT clock tree and repair took its share up
from 20.0 % (r06).

Worst paths
-----------

Printed by ``scripts/worst_paths.py`` from the whole runs' reports (sign-off)
and from ``make check-flat-timing`` (flat, both levels with their own
parasitics).

Slice, SS setup (+49.8 ps)::

   from u_store.sum_q[1]$_DFF_P_, launch clock 217.7 ps
   to   u_metric.g_cross[1].cross_q_low[21]$_DFF_P_, capture clock 1121.7 ps (180.7 ps after the edge)
   largest stages: 93.3 ps FAx1_ASAP7_75t_L, 83.4 ps u_store.sum_q[1] clock-to-QN, 54.7 ps OA332x2_ASAP7_75t_SL

The tap store's sum feeds the cross-term accumulator through a chain of full
adders, and the capture register is clocked 37 ps before the launch register.
Next would be SLVT for the LVT adders of that chain (the slice uses 11.2 %
SLVT) or moving the two registers onto one branch of the slice's tree.

Slice, FF hold (+8.2 ps)::

   from u_metric.align_energy[1][0]$_DFF_P_, launch clock 121.4 ps
   to   u_metric.energy_chain[10][0]$_DFF_P_, capture clock 141.2 ps
   largest stages: 32.9 ps clock-to-QN

A direct register-to-register connection against a capture clock 19.8 ps
later than the launch. It would get a hold buffer only if the margin shrank.

Top, SS setup (+45.2 ps)::

   from u_spine.u_sum.capture_data[97]$_DFF_P_, launch clock 342.2 ps
   to   u_spine.u_sum.sum_energy[1]$_DFF_P_, capture clock 1264.0 ps (323.0 ps after the edge)
   largest stages: 102.2 ps capture_data[97] clock-to-QN, 47.8 ps OR2x2_ASAP7_75t_SL, 42.5 ps FAx1_ASAP7_75t_SL

The four-slice sum, from a metric capture register to the sum register,
which is clocked 19 ps before its launch register. Next would be to take the
sum registers off the branch that clocks the capture registers early.

Top, FF hold (+9.2 ps)::

   from u_spine.u_table.g_slot[13].g_user[3].user_bank[6]$_DFF_P_, launch clock 196.8 ps
   to   u_spine.u_table.g_slot[14].g_user[3].user_bank[0]$_DFF_P_, capture clock 230.8 ps
   largest stages: 30.2 ps clock-to-QN

A scan hop (the capture pin is SI) between two table entries whose clocks
arrive 34 ps apart behind different clock gates. Next would be to stitch that
chain so that it runs from the later branch to the earlier one.

Flat, func SS setup (+34.7 ps)::

   from u_spine.u_sum.capture_data[97]$_DFF_P_, launch clock 342.1 ps
   to   u_spine.u_sum.sum_energy[1]$_DFF_P_, capture clock 1264.3 ps (323.3 ps after the edge)
   largest stages: 105.8 ps clock-to-QN, 48.7 ps OR2x2_ASAP7_75t_SL, 47.5 ps FAx1_ASAP7_75t_SL

The same path as the top's own worst, 10.5 ps worse in flat timing. The
cause of the difference was not looked into.

Flat, func FF hold (+9.1 ps)::

   from u_slice0/u_metric.g_cross[1].cross_chain[11][12]$_DFF_P_, launch clock 202.4 ps
   to   u_slice0/u_metric.g_cross[1].cross_chain[11][9]$_DFF_P_, capture clock 235.4 ps
   largest stages: 30.2 ps clock-to-QN

A register-to-register connection inside a slice, 1 ps worse than in the
slice's own run.

Hand-off views
--------------

``make handoff`` wrote 18 views with this manifest (sha256 shortened to 16
digits; ``build/handoff/MANIFEST.tsv`` has them whole):

========================================= ========== ================
File                                      Bytes      sha256
========================================= ========== ================
``pucch_slice/pucch_slice.gds``             47451670 7801e9315ac12776
``pucch_slice/pucch_slice.lef``                29065 3cb0e9601e2c165c
``pucch_slice/pucch_slice_slow.lib``          428931 b7bc1fd5e46a3730
``pucch_slice/pucch_slice_typical.lib``       448069 6fd0ea60dd8823e8
``pucch_slice/pucch_slice_fast.lib``          449073 4da8e5d20000f9ab
``pucch_slice/pucch_slice.v``                3100477 3c6a52b20495e598
``pucch_slice/pucch_slice.spef``            29442722 544cd855cb2d696c
``pucch_slice/pucch_slice_func.sdc``           65601 ce30fc65ae389c50
``pucch_slice/pucch_slice_shift.sdc``          65359 9964dcc1d51c3255
``pucch_rx/pucch_rx.gds``                  133195114 707d55ae9d844ce8
``pucch_rx/pucch_rx.lef``                      80390 220f342a54a17bb0
``pucch_rx/pucch_rx_slow.lib``                786023 68e92f70e795b052
``pucch_rx/pucch_rx_typical.lib``             795015 673176dc222efe21
``pucch_rx/pucch_rx_fast.lib``                792408 7bb063b2c7ce79df
``pucch_rx/pucch_rx.v``                      6727319 91582431c459ba1f
``pucch_rx/pucch_rx.spef``                  62633305 108ee6181f888af2
``pucch_rx/pucch_rx_func.sdc``                150868 51e2b373dc56cef6
``pucch_rx/pucch_rx_shift.sdc``               150848 1e414c03a1612050
========================================= ========== ================

``make handoff-arcs`` on the same build gave the largest difference between a
view's arc and the routed level's timing as 0.7 ps for the top and 0.2 ps for
the slice, apart from the slice's ``pm_data[0]``, ``pm_data[50]`` and
``pm_data[95]`` (see the integration notes).
