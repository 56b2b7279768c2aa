r15: the gated slice and the whole recorded sign-off of release 1.3
===================================================================

What was run
------------

The slice was built from the RTL of release 1.3 (SRAM clock gates, held sums
and accumulators, gated held taps) and the top from its unchanged RTL with
the new slice views and the release 1.3 band, with ``THREADS=8``: ``make
gds-slice views`` (3 min) and ``make gds-top extract`` (10 min), then the
whole sign-off of each level with ``--record``. Times are UTC on
2026-12-22 and 2026-12-23.

======================================================== =========== =========== ==============================================
Step                                                     Start       End         Verdict
======================================================== =========== =========== ==============================================
``signoff run -j 6 signoff/pucch_slice.toml --record``   00:02       00:31       SIGNOFF PASS, 29 passed; N/A frozen, antenna,
                                                                                 rebuilt, levels, record
``signoff run -j 7 signoff/pucch_rx.toml --record``      00:08       01:16       SIGNOFF FAIL, 29 passed; failed: levels
``signoff run -j 13 signoff/pucch_rx.toml --record``     01:29       02:08       SIGNOFF PASS, 30 passed; N/A frozen, antenna,
                                                                                 rebuilt, record
``signoff run -j 3 ... --only drc --seed 5``, slice      23:03       23:22       SIGNOFF PARTIAL (drc PASS), see below
``signoff run -j 2 ... --only drc --seed 5``, top        00:09       02:17       SIGNOFF PARTIAL (drc PASS), see below
======================================================== =========== =========== ==============================================

The first top run started while the slice's run was still emptying and
refilling its folder, so its ``levels`` check found no slice run that had
judged the slice's GDS, and its ``power_mw`` (12.954 mW) left out the four
slices. Every other check passed. The second top run, started after the
slice's run had passed, wrote the figures that ``runs/signoff.csv`` holds.
The slice's seed 5 draw ran on the first build of the same slice, whose
final DEF has the same sha256 as the signed-off one (``3b488a48``).

A second slice layout aimed the SRAM clock pins 6 ps ahead of the slice's
mean register at the tree stage instead of the middle of the 2 to 20 ps
window. After routing its SRAM pins came 22 ps ahead at SS, over the clock
budget's SRAM line, and the spread of a slice over its registers and SRAM
pins grew to 34.7 ps (``make check-clock-skew``: ``CLOCK SKEW FAIL: SS``, 4
budget lines missed). It was dropped, and the aim went back to the middle of
the window (clock budget, Changes for release 1.3).

Figures
-------

=============================== =============== =============== =============== ===============
Figure                          ``pucch_slice`` ``pucch_slice`` ``pucch_rx``    ``pucch_rx``
                                r15             r12             r15             r12
=============================== =============== =============== =============== ===============
Cells at synthesis              19,863          20,180          32,647          32,647
Placed cells                    23,576          24,418          40,005          39,707
Die                             18,371 um2      18,459.7 um2    90,107.7 um2    90,412 um2
Cell area                       4,067.5 um2     4,140.4 um2     6,726.1 um2     6,720.3 um2
Setup slack, SS                 +47.0 ps        +42.0 ps        +49.5 ps        +51.2 ps
Hold slack, FF                  +7.8 ps         +8.5 ps         +9.3 ps         +9.3 ps
Power, workload at TT           27.81 mW        40.45 mW        124.21 mW       174.79 mW
Static drop, worst rail         0.31 %          0.41 %          0.83 %            0.95 %
Mean register clock, SS/TT/FF                                   353/268/222 ps  345/261/215 ps
Mutants caught, all / control   29/30, 20/20    29/30, 20/20    30/30, 19/20    30/30, 19/20
DRC markers judged (default)    0               0               0               0
=============================== =============== =============== =============== ===============

The slice's outline is sized by its floorplan from the cell area at 53%, so
it shrank with the smaller netlist, from 96.024 x 192.240 um to
95.832 x 191.700 um, and the top's die from 197.208 x 458.460 um to
196.776 x 457.920 um, with channels of 5.112 um. The design has
4 x 23,576 + 40,005 = 134,309 placed cells (137,379 in r12); 14.5 % are
SLVT (top 19.5 %, slice 12.4 %), and hold buffers are 4.32 % of the cell
area (top 3.69 %, slice 4.58 %), from ``make check-targets``.

Power
-----

``make slice-power`` on the slice's run: 27.814 mW, of which 15.814 mW in
its instances and 12 mW of SRAM allowance. Every figure of the script agreed
with the run's report. By unit against run record r14 (release 1.2), in mW:

================== ========= =========
Unit               r14       r15
================== ========= =========
``tap_store``      12.527    1.251
``metric_acc``     6.439     5.529
``dft12``          5.295     5.242
Clock tree         2.593     2.205
``ingress``        1.127     1.143
``seq_strip``      0.263     0.266
``slice_egress``   0.197     0.168
Other              0.011     0.010
Slice              40.452    27.814
================== ========= =========

Each tap-store SRAM's clock pin now toggles 0.037 times a cycle (1.84% of
cycles have an access), and each SRAM's internal power fell from 2.859 to
0.053 mW. The top level's own power is 12.95 mW (12.984 mW in r12), by
``make power-groups`` on the two runs.

Global route
------------

The slice's global route ended with no overflow. The top's first global
route ended 1 track over on one gcell edge, in the band at x 133.4 um, y
200.6 um, east of the west SRAM; after repair the incremental route left
none, so detailed routing started with no overflow (53 tracks on 53 edges in
r12). ``runs/pucch_rx_congestion.png`` draws the one edge over the band, and
``runs/pucch_rx_congestion_before.png`` and ``_after.png`` the trial layouts
of the floorplan change on the release 1.2 slice views (specification,
Floorplan).

Clock
-----

``make check-clock-skew`` on the final layouts passes at both corners: skew
60 and 45 ps, insertion 409 and 258 ps with derate, every budget line met.
The slice's SRAM pins lead its mean register by 18 ps at SS and 14 ps at FF;
a slice spreads 20 ps over its registers (13 ps in r12), and 27.7 ps with its
SRAM pins against its 25 ps line, which stays open (``signoff/pending``).
The tree stage counted 105 hold buffers in front of the slice's 552 SRAM
inputs.

Own checks
----------

``make check-all`` on the final layouts, before the top's sign-off run
existed, passed 19 of 20 steps: ``check-targets`` failed its ``ir_split``
item only, because it reads the top's sign-off report. ``make check-all
CHECK_SOURCE=signoff`` on the two whole runs (02:46 to 02:57) then passed all
20 steps with the same timing and clock figures, and ``ir_split`` gave VDD
0.31 + 0.83 % and VSS 0.30 + 0.57 %. Its main lines:

.. code-block:: text

   FLAT TIMING PASS: func slow, setup WNS 46.9 ps TNS 0.0 ps, hold WNS 27.2 ps TNS 0.0 ps
   FLAT TIMING PASS: func fast, setup WNS 253.1 ps TNS 0.0 ps, hold WNS 7.8 ps TNS 0.0 ps
   CLOCK SKEW PASS: SS, skew 60 ps over 30328 registers and SRAMs (limit 100 ps), insertion 389 ps, 409 ps with late derate (limit 595 ps)
   CLOCK SKEW PASS: FF, skew 45 ps over 30328 registers and SRAMs (limit 100 ps), insertion 246 ps, 258 ps with late derate (limit 595 ps)
   BOUNDARY BUDGET PASS: slow, every boundary path within its budget
   BOUNDARY BUDGET PASS: fast, every boundary path within its budget
   SCAN SHIFT PASS: 40 chains, lengths 672 to 1101, 30310 of 30310 flops
   check-slice-words: PASS, every slice word of every case matches 980cadc in cycle and value
   check-sram-reads: PASS, every case gives its words with read data poisoned outside the cycle after each read

The least boundary margin is the metric hold condition at SS, 5.2 ps
(3.3 ps in r12). ``make check-floorplan-top`` passes all 14 items, its
``supply_pins`` item included.

DRC window draws with seed 5
----------------------------

Seed 5 had not been used on any layout of this project. On the slice it
passed: 0 markers in judged rules on 40 of the die's 200 windows, 21 of them
also in the whole run's default draw, so the two checked 59 windows. Markers
in the rules that stock blocks break too, which the sign-off does not judge:

================= ========= =========
Rule (not judged) Seed 5    Default
================= ========= =========
V4.M5.AUX.2       4,572     5,294
M1.S.2            2,269     2,563
LIG.S.4-5         2,219     2,514
V2.M3.AUX.2       2,120     2,647
M4.S.5            751       710
V0.S.1            49        83
LIG.LISD.S.7      20        72
M4.S.3            14        12
M4.S.4            4         8
================= ========= =========

On the final top it passed too: 0 markers in judged rules on 184 of the
die's 920 windows, 116 of them also in the default draw of the second whole
run, so the two checked 252 windows, and all three items of the check
passed. By rule:

================= ========= =========
Rule (not judged) Seed 5    Default
================= ========= =========
V7.M8.AUX.2       66,097    67,483
V6.M7.AUX.2       50,311    53,457
V5.M6.AUX.2       25,267    24,993
V4.M5.AUX.2       21,912    21,554
V2.M3.AUX.2       10,085    9,643
M1.S.2            9,991     9,474
LIG.S.4-5         9,945     9,454
M4.S.5            3,260     3,194
M5.S.5            436       444
LIG.LISD.S.7      304       260
V0.S.1            298       296
M4.S.3            81        70
M4.S.4            35        36
GATE.S.1          22        22
GATE.ACTIVE.S.4   3         4
================= ========= =========

Mutant draws
------------

Every draw ran on the release 1.3 RTL with the new ``slots`` case, each with
``signoff run -j 4 ... --only mutants --seed N`` and its own output folder:

========== ============== ============ ======================================
Level      Seed           Caught       Survivors
========== ============== ============ ======================================
Top        default        30/30, 19/20 91 (control)
Top        1              25/30, 19/20 2, 10, 14, 15, 18, 96
Top        2              29/30, 20/20 1
Slice      default        29/30, 20/20 6
Slice      1              28/30, 20/20 15, 29
Slice      2              29/30, 20/20 10
========== ============== ============ ======================================

The top's seed 2 survivor 16 of release 1.2 is now caught by ``slots``.
Every survivor is argued in the specification (Verification, Further draws
of release 1.2) and listed in ``signoff/pending``; the top's seed 1 draw
stays under the bar of 85 %.

What was not run
----------------

* A case with a read meeting a write in a tap-store SRAM, and one with a sent
  RB-symbol cut short and followed at once by a first symbol (design review
  DR-38 and DR-39).
* A third attempt at the slice's spread with its SRAM pins.
* The skew check at TT.
* The release run of release 1.3 from a fresh clone (``make release``).
