r10: where the top level's cells and power go in release 1.1
==============================================================

This run measures release 1.1 (commit ``ed291d7``) before any change to the
spine. The cell counts come from a clone of that commit, and the placed cells
and power from the folders of release run r09, which were only read.

========================================= ===========================================
Command                                   Input
========================================= ===========================================
``make sizes``                            RTL of ``ed291d7``, run twice, same netlist
``make sizes-kept``                       the same, compare-selects and windows kept
``make unit-breakdown``                   the two netlists above
``make placed-kinds``                     r09's routed top, ``6_final.def``
``make power-groups``                     r09's whole sign-off runs, workload at TT
========================================= ===========================================

Cells by unit
-------------

The top level has 40,454 cells in the unit build and 40,448 in its own flat
synthesis, and the difference is the six macro instances. Units of 1,000 cells
or more:

==================== ======= ========= ============ ===================================
Unit                 Cells   Registers Area (um2)   Main parts
==================== ======= ========= ============ ===================================
``ml_search``        26,563  4,639     3,788.6      ring, DTX, metric stores, windows
``ml_search_ring``   17,712  2,821     2,494.8      32 adders, 9 compare-selects,
                                                    sum 1,248 and transition 624 bits
``alloc_table``      6,597   3,171     1,319.8      2,560 table bits, 847-cell entry check,
                                                    161 clock gates, 2,526 read and
                                                    decode cells
``ml_search_dtx``    3,410   513       493.2        three 12-to-1 energy readers,
                                                    three multipliers, decision word
``metric_queue``     2,552   873       1,788.2      two SRAMs (1,375.9 um2), record and
                                                    data registers
``dec_egress``       1,714   344       260.2        status queue and output registers
``metric_sum``       1,615   531       277.6        384 capture bits, saturating sum
==================== ======= ========= ============ ===================================

Inside ``ml_search`` outside the ring and the DTX (5,441 cells), the three
window units take 853, 856 and 929 cells in the kept build and the metric and
energy stores 816 registers. The nine four-way compare-selects of the ring
take 414 to 442 cells each in the kept build (3,815 in all).

Placed cells of the top level
-----------------------------

=========================== ======= ========== ======
Kind                        Cells   Area (um2) Share
=========================== ======= ========== ======
Logic from synthesis        27,651  3,012.8    31.1 %
Logic rebuilt by repair     6,069   674.7      7.0 %
Scan flops                  10,063  3,668.4    37.9 %
Clock gates                 197     51.7       0.5 %
Clock tree buffers          1,030   238.2      2.5 %
Hold buffers                3,188   275.9      2.9 %
Repair buffers              2,721   278.5      2.9 %
Scan-out buffers and ties   69      3.3        0.0 %
Taps and row ends           2,200   64.2       0.7 %
SRAMs                       2       1,404.5    14.5 %
Total                       53,190  9,672.0
=========================== ======= ========== ======

The fill (227,729 cells) and the four slices are counted apart. The figures
agree with the router's final log (50,927 cells and 8,200.7 um2 without taps,
ties and SRAMs, 3,188 hold buffers, 1,227 clock-network cells). Against
synthesis, the scan swap added 733.6 um2, buffers of every kind 795.8 um2 and
the rebuilt logic 409.8 um2.

Power of the top level
----------------------

The top level's own power is the top's ``power_mw`` less four times the
slice's: 180.660 - 4 x 40.452 = 18.854 mW. Summed over the top's own
instances it is 14.854 mW, and the other 4.000 mW is the limits' fixed
allowance of 2.0 mW for each ``fakeram_256x64``, which sign-off adds to the
macro figure.

================= ======= ========== ========= ======== =========
Group (mW)        Cells   Internal   Switching Leakage  Total
================= ======= ========== ========= ======== =========
Clock             1,227   1.475      1.422     0.065    2.962
Sequential        10,063  3.806      0.208     0.029    4.042
Combinational     41,898  0.709      1.044     0.119    1.873
Macro (2 SRAMs)   2       5.718      0.001     0.258    5.977
Own instances     53,190  11.708     2.675     0.471    14.854
Fixed allowance                                         4.000
Top level                                               18.854
================= ======= ========== ========= ======== =========

The two SRAMs take 40 % of the instances' power. The Liberty view charges
1.345 pJ to their clock pin on every edge, access or not, and the spine
clocked them on every cycle. The workload accesses them on a few cycles of
each RB-symbol.

Checks of the scripts
---------------------

``make placed-kinds`` fails on an instance that no rule takes: with the hold
buffer rule removed it named 3,188 instances and exited 1, and with one hold
buffer renamed in a copy of the DEF it named that one. ``make power-groups``
failed on a copy of the power table with one broken line. Not run: the
default folders of both targets, which were empty in the clone.
