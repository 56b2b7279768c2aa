r12: whole recorded sign-off of release 1.2
===========================================

What was run
------------

On commit ``1676abb`` (the layout and RTL of run r11), on a replaced machine
with an empty build folder: ``make gds-slice views gds-top extract`` (4 min 54 s;
the rebuilt top gave the same router figures as run r11, setup +42.03 ps at
SS and hold +9.79 ps at FF, no routing violations, 53 tracks of global-route
overflow on 53 edges after repair), then the whole sign-off of each level with
``--record``, one after the other, then the own checks and the hand-off views
on those sign-off runs. The recorded ``signoff.csv`` was committed as
``980cadc``, which is the release commit of release 1.2 (run r13).

======================================================== ========== ========== ===================================================
Step                                                     Start      End        Verdict
======================================================== ========== ========== ===================================================
``signoff run -j 8 signoff/pucch_slice.toml --record``   17:58      18:15      SIGNOFF PASS, 29 passed; N/A frozen, antenna,
                                                                               rebuilt, levels, record
``signoff run -j 11 signoff/pucch_rx.toml --record``     18:16      18:53      SIGNOFF PASS, 30 passed; N/A frozen, antenna,
                                                                               rebuilt, record
``make check-all CHECK_SOURCE=signoff``                  18:59      19:02      15 passed, 0 failed
``make handoff handoff-arcs HANDOFF_RUN=r12``            19:02      19:03      HANDOFF MANIFEST PASS: 18 views; HANDOFF ARCS
                                                                               PASS: 2142 arcs, 0 past 1 ps
``signoff run -j 4 ... --only drc --seed 4``             17:58      18:56      SIGNOFF PARTIAL (drc PASS), see below
======================================================== ========== ========== ===================================================

Times are UTC on 2026-12-22. The record check is N/A in a run with
``--record``, which writes the figures instead of comparing them. The top's
run wrote ``power_mw`` 174.79 in place of the 12.98 of the earlier partial
run (run r11), and left every other figure of ``signoff.csv`` unchanged; the
slice's run changed none. The DRC draw ran beside the two whole runs, with 4
of the 15 cores (the top at 11).

Figures
-------

=============================== =============== =============== =================
Figure                          ``pucch_slice`` ``pucch_rx``    ``pucch_rx``, r09
=============================== =============== =============== =================
Cells at synthesis              20,180          32,647          40,448
Placed cells                    24,418          39,707          50,988
Die                             18,459.7 um2    90,412 um2      92,648.3 um2
Cell area                       4,140.4 um2     6,720.3 um2     8,203.4 um2
Setup slack, SS                 +42.0 ps        +51.2 ps        +34.0 ps
Hold slack, FF                  +8.5 ps         +9.3 ps         +8.9 ps
Power, workload at TT           40.45 mW        174.79 mW       180.66 mW
Static drop, worst rail         0.41 %          0.95 %          0.95 %
Mean register clock, SS/TT/FF   198/152/127 ps  345/261/215 ps  353/268/222 ps
Mutants caught, all / control   29/30, 20/20    30/30, 19/20    29/30, 19/20
Line / branch coverage          98.9 / 96.6 %   99.0 / 96.8 %
DRC markers judged (default)    0               0               0
Faults caught                   3 of 3          7 of 7          7 of 7
=============================== =============== =============== =================

The top's worst setup path at SS runs inside the search's ring
(``u_spine.u_search.u_ring.sum[85]`` to ``bank_score[82]``, +51.2 ps), and its
worst hold at FF in the sign-off's report is +9.3 ps. The design has
4 x 24,418 + 39,707 = 137,379 placed cells (148,660 in r09); 14.1 % are SLVT
(top 17.5 %, slice 12.7 %), and hold buffers are 4.64 % of the cell area
(top 3.89 %, slice 4.95 %), from ``make check-targets``.

Own checks
----------

``make check-all`` on these sign-off runs passed all 15 steps. Its main lines:

.. code-block:: text

   FLAT TIMING PASS: func slow, setup WNS 41.6 ps TNS 0.0 ps, hold WNS 24.6 ps TNS 0.0 ps
   FLAT TIMING PASS: func fast, setup WNS 252.4 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps
   CLOCK SKEW PASS: SS, skew 61 ps over 30328 registers and SRAMs (limit 100 ps), insertion 382 ps, 401 ps with late derate (limit 595 ps)
   CLOCK SKEW PASS: FF, skew 44 ps over 30328 registers and SRAMs (limit 100 ps), insertion 239 ps, 251 ps with late derate (limit 595 ps)
   BOUNDARY BUDGET PASS: slow, every boundary path within its budget
   BOUNDARY BUDGET PASS: fast, every boundary path within its budget
   SCAN SHIFT PASS: 40 chains, lengths 672 to 1101, 30310 of 30310 flops
   check-all: 15 passed, 0 failed

Each fault target failed its bad input, as it must (for example
``check-clock-skew-fault``: skew 193 ps with eight buffers ahead of
``u_slice0``'s clock pin). The clock budget, the specification's Slice
boundary and the integration notes give the figures by group.

Power by group
--------------

``make power-groups POWER_RUNS=build/signoff`` on the two whole runs: every
line of both instance tables parsed, every instance was grouped, and the
top less four slices, 174.790 - 4 x 40.452 = 12.984 mW, equals the top's own
instances (8.984 mW) plus the limits' allowance for its two SRAMs (4.000 mW)
to within 0.0001 mW. The tables by group are in the specification's Power
section. Against release 1.1 (run r10): 18.854 -> 12.984 mW, of which the
spine SRAMs' internal power 5.718 -> 0.053 mW.

DRC window draw with seed 4
---------------------------

``signoff run -j 4 signoff/pucch_rx.toml --only drc --seed 4`` on the final
top layout, a seed not used before on any layout of this project. It passed:
0 markers in judged rules on 184 of the die's 920 windows; the GDS matched
the database (0 missing wires, vias or pins, 0 differing cells). 202,708
markers lie in the 15 rules that stock blocks break too, which the sign-off
does not judge; the default draw of the whole run gave 201,139 in the same 15
rules. By rule, seed 4 against the default draw:

================= ========= =========
Rule (not judged) Seed 4    Default
================= ========= =========
V7.M8.AUX.2       66,522    66,477
V6.M7.AUX.2       53,474    52,643
V5.M6.AUX.2       26,673    26,427
V4.M5.AUX.2       21,978    21,754
V2.M3.AUX.2       10,179    9,811
M1.S.2            9,542     9,602
LIG.S.4-5         9,517     9,550
M4.S.5            3,507     3,513
M5.S.5            648       650
V0.S.1            291       308
LIG.LISD.S.7      256       284
M4.S.3            68        69
M4.S.4            36        35
GATE.S.1          11        11
GATE.ACTIVE.S.4   6         5
================= ========= =========

``scripts/drc_windows.py`` placed each clip of both draws on the die's
20 x 46 grid of windows (column, row from the south-west corner; the band is
rows 19 to 26). The seed 4 draw checked these 184 windows, 128 of them in the
band's rows and 56 over the slices:

.. code-block:: text

   0,18 0,20 0,21 0,22 0,23 0,24 0,37 0,42 1,1 1,19 1,20 1,21 1,22 1,23 1,24 1,25 1,26 1,45 2,13 2,20
   2,21 2,22 2,23 2,24 2,25 2,40 2,44 3,6 3,13 3,19 3,21 3,22 3,23 3,24 3,25 4,20 4,21 4,22 4,23 4,24
   4,25 4,26 5,0 5,2 5,3 5,4 5,21 5,22 5,23 5,24 5,25 5,26 5,33 5,36 5,40 6,15 6,20 6,21 6,22 6,23
   6,24 6,25 6,32 6,39 6,42 7,7 7,9 7,11 7,12 7,19 7,20 7,21 7,22 7,23 7,24 7,25 8,8 8,12 8,19 8,20
   8,21 8,22 8,23 8,25 8,26 8,35 8,37 9,1 9,3 9,19 9,20 9,21 9,22 9,23 9,24 9,25 9,26 9,43 10,2 10,19
   10,20 10,22 10,23 10,25 10,42 11,13 11,19 11,20 11,25 11,26 12,0 12,3 12,10 12,19 12,20 12,21 12,22
   12,23 12,24 12,25 12,26 12,43 13,16 13,19 13,20 13,21 13,22 13,23 13,24 13,25 13,26 14,9 14,19
   14,20 14,25 14,26 14,34 15,5 15,20 15,23 15,25 15,42 16,2 16,3 16,19 16,20 16,21 16,22 16,23 16,24
   16,25 16,26 16,27 16,39 17,8 17,20 17,21 17,22 17,23 17,24 17,25 17,26 17,36 17,43 18,11 18,12
   18,19 18,20 18,21 18,22 18,23 18,24 18,25 18,26 18,27 18,34 19,7 19,19 19,20 19,21 19,22 19,23
   19,24 19,25

116 of them were also in the default draw, so the two draws together checked
252 windows of the final top. Rows 19 to 26 (160 windows, the band with
strips of the slices' pin edges) are drawn far more often than the other
rows; the sign-off command chooses the windows, and how it weights them was
not read.

Mutant draw with seed 2, again
------------------------------

``signoff run -j 3 signoff/pucch_rx.toml --only mutants --seed 2`` on the
same commit (19:40 to 19:53) repeated run r11's draw: 28 of 30 caught, with
the same survivors 2 (``u_slice3.u_ingress.position_next[3]`` stuck at 0 in
``slot_ahead``) and 16 (in ``dec_egress``'s queue write, bit 0 of the
constant k inverted in ``4'(k) < taken``), and five mutants proved
equivalent and replaced.

What was not run
----------------

* New cases for the survivors of the further mutant draws (run r11); they
  stay in ``signoff/pending``.
* The skew check's script at TT on the release 1.2 top.
