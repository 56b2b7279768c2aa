Integration notes
=================

The receiver ``pucch_rx`` is a hard block of the baseband chip, which carries
four of them, one for each radio. Its die is 196.776 x 457.920 um. A spine
band runs across the middle of the die, and a hardened slice ``pucch_slice``
sits in each corner. Tones, ``rst_n``, ``clk`` and the scan inputs enter on
the west edge of the band, and decisions and the scan outputs leave on its
east edge. The block has no pads. It uses every metal layer up to M9 (signals
on M1 to M7, power on M8 and M9), so chip wiring must go around it.

You find the ports, the word formats and the behaviour at the ports in the
Interface specification. These notes cover what the chip must provide, what
it receives and how the views were made. Figures name the run that gave them,
and the run records keep the reports.

Hand-off views
--------------

``make handoff`` writes every view of both levels from the routed databases
into ``build/handoff/``, with a manifest (``MANIFEST.tsv``) that gives each
file's size, its sha256, the commit and the run. Run it after ``make
signoff``, which builds the databases.

=========== ======================================= =========================================
View        ``pucch_rx``                            ``pucch_slice``
=========== ======================================= =========================================
GDS         the top with its four slices merged     the slice alone
LEF         abstract with the west and east pins,   abstract with the pins on the spine edge
            M1 to M7 blocked and the M8 and M9      and M1 to M5 blocked
            power pins
Liberty     SS, TT and FF                           SS, TT and FF
Netlist     final Verilog, the slices as instances  final Verilog
SPEF        the extracted top, slices left out      the extracted slice
SDC         ``func`` and ``shift``                  ``func`` and ``shift`` with the slice's
                                                    port budgets
=========== ======================================= =========================================

Each Liberty view is written in a timing session that holds its corner alone,
from constraints without a driving cell on the ports. With several corners in
one session the fast view would get the slow clock-to-output, and a driving
cell on the clock port would be counted into every arc. ASAP7 has a single RC
set, so one extraction serves every corner. The views and the SPEF files come
from the same extraction as the sign-off runs (the open extractor on the
final DEF with the platform's via resistances), not from the router's own,
which gives other loads.

The SRAMs inside the block use the kit's ``fakeram_256x128`` and
``fakeram_256x64`` views, which have a typical corner only. Their delays are
derated by 10% at every corner, and every SS and FF figure on a path through
an SRAM is an estimate for that reason.

The top's Liberty view holds only the paths between its ports and its first
and last registers. If you need the paths across both levels, read both
netlists and each level's SPEF (the slice's once for each instance, by
instance path) into one timing session, as ``make check-flat-timing`` does.

The views agree with the routed levels' own timing. ``make handoff-arcs``
times each routed level at each corner in a session of its own, with the
constraints that its views were written from, and compares the setup and
hold of every input (``tone_*`` and ``rst_n``), the maximum and minimum
clock-to-output of every functional output (``pm_*`` and ``dec_*``) and of
the slice's scan outputs, and the minimum period. It fails where a view
differs by more than 1 ps (run r21):

=============== ====================================== =========================
Level           Arcs compared at each corner           Largest difference
=============== ====================================== =========================
``pucch_rx``    420 port arcs and the minimum period   0.90 ps (``dec_valid``,
                                                       SS)
``pucch_slice`` 292 port arcs and the minimum period   0.46 ps (``scan_out[7]``,
                                                       SS)
=============== ====================================== =========================

A view's clock-to-output arcs carry no derate, so a timer applies the
constraints' 5% to them, and the output pin's own capacitance adds to the
5 fF load. No port path of either level passes through an SRAM, so none of
these arcs rests on the SRAMs' typical-only views. The views' minimum period
leaves out the SRAM paths.

Pins
----

Every signal pin is on M4 and lies on the west or east edge within the spine
band (y from 191.8 to 266.1 um; release 1.2: 192.4 to 266.1 um).

================================================ ====== ===== ======= ===============
Pins                                             Edge   Layer Count   y (um)
================================================ ====== ===== ======= ===============
``clk``                                          west   M4    1       229.0
``rst_n``                                        west   M4    1       240.5
``tone_data[127:0]``                             west   M4    128     231.0 to 246.3
``tone_valid``, ``tone_rb_start``,               west   M4    16      246.3 to 248.1
``tone_sym_start``, ``tone_cfg`` (4 each)
``scan_en``                                      west   M4    1       218.5
``scan_in[39:0]``                                west   M4    40      191.8 to 266.1
``dec_valid``                                    east   M4    1       249.4
``dec_data[63:0]``                               east   M4    64      193.4 to 252.4
``scan_out[39:0]``                               east   M4    40      191.8 to 266.1
``VDD``, ``VSS``                                 top    M9    18 each straps across the die
================================================ ====== ===== ======= ===============

The LEF view gives the exact pin shapes. The positions above are read from
the routed top of release 1.3 (run r15), and release 1.4 places every pin of
both levels as release 1.3 does (the DEFs' pin sections are identical). The die is 0.432 um narrower and
0.540 um lower than in release 1.2, because the slices shrank, and the pins
were placed again, so every pin moved by up to 9 um.

Clock
-----

``clk`` is the only clock. It runs at 1.0625 GHz (941 ps) in ``func`` and
100 MHz in ``shift``. Inside the block a trunk takes it from the west port to
the die centre, and an H reaches the four slice clock pins. The spine's
registers are fed from the die centre.

All port budgets count from the mean clock arrival at the block's registers,
not from the clock port. The chip must balance the registers that talk to the
block's ports to that mean arrival, within 25 ps, at every corner. The
neighbours are the fronthaul extraction block, which launches the tones and
``rst_n``, and the L1 control processor, which captures the decisions. The
sign-off command's timing runs of the top in run r20 give the mean arrival
(release 1.4, run r18: 339, 262 and 220 ps):

========= ======================================= ===========
Corner    Mean clock arrival at the registers     Tolerance
========= ======================================= ===========
SS        347 ps                                  25 ps
TT        265 ps                                  25 ps
FF        220 ps                                  25 ps
========= ======================================= ===========

The port budgets have a minimum delay of 0, so they do not cover a neighbour
whose clock is earlier than the reference. An offset of up to 25 ps is
covered by the clock-to-output of the launching registers, about 30 ps at FF
for the kit's flops, and by the setup slack of the port paths. The chip's own
timing must confirm it. The clock budget gives the arrival of every group of
sinks at SS and FF. The scan ports run at 100 MHz, where such offsets do not
matter.

Port timing
-----------

Each port is timed with a ``BUFx4_ASAP7_75t_L`` driving it and a load of
5 fF, and the chip must be no weaker in drive and no heavier in load.

=================================== ===== ========= =========== ===========
Ports                               Dir   Mode      Max delay   Min delay
=================================== ===== ========= =========== ===========
``tone_*``, ``rst_n``               in    ``func``  380 ps      0 ps
``dec_*``                           out   ``func``  420 ps      0 ps
``scan_en``, ``scan_in``            in    ``func``  380 ps      0 ps
``scan_out``                        out   ``func``  420 ps      0 ps
``tone_*``, ``rst_n``, ``scan_in``  in    ``shift`` 3,000 ps    0 ps
``dec_*``, ``scan_out``             out   ``shift`` 3,000 ps    0 ps
=================================== ===== ========= =========== ===========

An input's maximum delay is the time, after the reference edge, by which the
neighbour's data must have reached the port. An output's maximum delay is what
the neighbour needs beyond the port, wire and setup included, so in ``func``
``dec_*`` reach the port by 491 ps (941 ps less 420 ps and the 30 ps setup
uncertainty). A minimum delay of 0 means that an input may change at the
reference edge and that an output does not change before it.

``rst_n`` is sampled by the same input register as the tones and has their
budget. The scan ports are also timed in ``func``, so that the shift paths are
repaired together with the functional ones. ``scan_en`` must be low in
functional operation, and it is held at 1 for the whole of ``shift``. In
``shift`` it is a constant, so it has no budget there.

Reset
-----

``rst_n`` is synchronous and active low. It is sampled with the tones, and one
low cycle is enough. After power-up, hold ``rst_n`` low for at least one cycle
with the clock running.

=============================== ==============================================
Port                            During and after reset
=============================== ==============================================
``dec_valid``                   Unknown until the second edge after the first
                                low sample, then low until the delayed reset
                                has drained through the block
``dec_data``                    Not defined while ``dec_valid`` is low
``tone_*``                      Words whose cycle has ``rst_n`` low are
                                discarded. A word may come in the first cycle
                                after reset
``scan_out``                    Follows the chains. Reset does not act in
                                ``shift``
=============================== ==============================================

Reset clears the allocation table and the symbol header, so every slot is
unused afterwards. The source must send the configuration words and a header
again before RB-symbols can be decoded.

A reset in mid-traffic has these effects at the decision port:

* words registered at edges up to r + 1 (``rst_n`` sampled low at edge r)
  leave normally,
* no word leaves from edge r + 2 until the reset has drained, so decisions of
  RB-symbols from before the reset are lost,
* status words raised before the reset and not yet sent are lost,
* an RB-symbol that the reset cuts gives no status word.

Scan
----

The block has 40 scan chains and full scan with clock gating. Shift runs at
100 MHz with ``scan_en`` at 1, and the clock gates are transparent during
shift. Each scan flop (SDFH) gives its data inverted, so a chain of odd length
delivers its data inverted. ``make check-scan`` shifted a pattern through
every chain of the routed netlists (run r19).

============= ============ =========== ================ ===========
Chains        Level        Length      Ports            Output
============= ============ =========== ================ ===========
0 to 2, 4 to  spine        1,101       ``scan_in[k]``,  inverted
6                                      ``scan_out[k]``
3, 7          spine        1,100                        as shifted in
8+8k to 15+8k slice k      672                          as shifted in
============= ============ =========== ================ ===========

The 40 chains hold all 30,310 flops of the block. The 304 spare flops (58
in each slice and 72 at the top) are on no chain, and their clock, data and
scan pins are tied low (Metal-only changes). In release 1.1 the spine's
chains were 1,258 long (chains 0 to 6, as shifted in) and 1,257 (chain 7,
inverted); test programs written for release 1.1 must take the new lengths
and inversions.

Power
-----

The block has one supply, VDD (0.7 V), and one ground, VSS. Both come to the
top of the block as M9 straps of its M8 and M9 mesh, and the chip's grid must
connect to them there. The static drop inside the block is held within 2% of
the supply on each rail, measured from those straps. Of this, 1.2% is spent in
the top level's grid and 0.8% inside each slice.

================================= ============= ============= ===========
Share of the drop                 Budget        Measured      Run
================================= ============= ============= ===========
Top-level grid, from the M9 pins  1.2%          0.85% (VDD),  r20
                                                0.61% (VSS)
Inside each slice                 0.8%          0.29% (VDD),  r20
                                                0.27% (VSS)
Whole block, each rail            2%            1.14% (VDD),  r20
                                                0.88% (VSS)
================================= ============= ============= ===========

The block draws 124.3 mW in the workload run at TT (run r20; 125.1 mW in
release 1.4): 27.9 mW in each slice, SRAMs included (28.1 mW in release 1.4),
and 12.7 mW in the spine and its two SRAMs. Each slice's SRAMs are clocked
only in cycles with an access. The spare cells draw only leakage, 1.3 uW in
each slice and 1.6 uW at the top. The specification's Power section
splits the spine's share by group. The SRAM
figures come from their typical views and are estimates. The drop in the
chip's grid above M9 comes on top and is the chip's to budget.

Outline and keep-outs
---------------------

The block is a rectangle of 196.776 x 452.520 um (89,045 um2; release 1.4:
196.776 x 457.920 um, 90,107.7 um2). Its LEF
blocks M1 to M8 over the whole outline and M9 outside the power straps, so no
chip wire may cross it. VDD and VSS have pin shapes on the M9 straps only. The pins lie on the die edge, so the
chip must leave room beside the west and east edges of the band for its
wiring to the pins. No halo is needed for the block's own cells, which stay
inside the die.

Inside the block the four slices are placed as two mirrored pairs, with their
pin edges facing the spine band:

========== ========== ============ ==================
Instance   Position   Orientation  Stream
========== ========== ============ ==================
u_slice0   south-west R0           0
u_slice1   north-west MX           1
u_slice2   south-east MY           2
u_slice3   north-east R180         3
========== ========== ============ ==================

The channel between the west and east slices is 5.16 um wide, within the
10 um allowed, and holds no standard cells.

The slice abstract
------------------

The slice is handed over as its LEF, its three Liberty views and its budget
SDC, and the top reads exactly these views.

* The LEF places every pin on M5 on the slice's short north edge (the spine
  edge), ``clk`` at the centre of that edge, and blocks M1 to M5 over the
  whole slice, so the top crosses a slice on M6 and M7 only. Its power pins
  are the M5 straps, which the top's grid joins from M6.
* The Liberty views (SS, TT and FF) hold the slice's port arcs with its own
  clock tree, so the top's timing sees the slice's register clock through the
  slice's insertion. Every scan output has a buffer of its own, so no
  functional output shares its net with a scan output.
* The budget SDC (``pucch_slice_func.sdc`` and ``pucch_slice_shift.sdc``)
  gives the port budgets against the mean clock arrival at the slice's
  registers. ``tone_*`` and ``rst_n`` arrive 26 to 460 ps after it. The
  spine has 480 ps of each period beyond the ``pm_*`` pins, so ``pm_*``
  reach their pins by 431 ps (941 ps less 480 ps and the 30 ps setup
  uncertainty), and they hold 10 ps after it. The specification's Clocking
  section derives the split. The SDC sets the spine's drivers
  (``BUFx4_ASAP7_75t_L``) and loads (5 fF).

The top must bring the slice's clock pin to the same arrival for all four
placements, and place the spine registers that talk to the slice so that the
slice's budgets hold. Assume these latencies at the slice's clock pin and
inside the slice (run r20, extracted, without derate):

========= ============================ =====================================
Corner    Clock port to the slice pin  Slice pin to the mean slice register
========= ============================ =====================================
SS        168 to 171 ps                193 ps
TT        see below                    148 ps
FF        108 to 110 ps                124 ps
========= ============================ =====================================

The figures inside the slice are the slice's mean register clock of its own
sign-off run (release 1.3: 202, 155 and 130 ps). The skew check's script was
not run at TT on the release 1.5 top; on release 1.1 it gave 132 to 133 ps from the clock port to the slice
pin. The clock budget gives the offset windows of the spine's boundary
registers, which are defined at SS and FF.

Timing against the abstracts
----------------------------

The top's own sign-off run times the spine with the slices as their Liberty
views, and flat timing (``make check-flat-timing``) reads both netlists with
each level's SPEF. When both read the sign-off extraction they agree. On the
release 1.0 layouts (run r08) the top's worst setup path, inside the spine,
had +45.2 ps in both, and the worst hold at FF was +8.2 ps in flat timing and
in the slice's own run. Release 1.0's flat check read the router's own
extraction instead and put that setup path 10.5 ps lower (run record r09).

What is left is the abstraction itself: the view's arcs at a 5 fF load and an
ideal input transition against the real spine wiring. Through the slice pins
the two agree within 1.0 ps (run r12: ``make check-boundary``
against flat timing, worst setup and hold through the tone and metric pins at
SS and FF), and each arc of a view agrees with its level within 1 ps. Keep
2 ps of margin on every path that crosses a slice pin when you time the chip
against these views.

Metal-only changes
------------------

Both levels carry spare cells from release 1.4 on, so that a functional fix
found after the release can be made by changing metal and vias only. A
change in the slice then keeps its four instances' base layers, and a change
at the top keeps the top's.

Spares
~~~~~~

The spares stand in clusters on a grid of tiles of about 22 um over each
level's free rows: 29 clusters in the slice and 36 at the top. Each cluster
holds 27 spare cells and the four ``TIELOx1`` cells that tie their inputs,
31 cells and 3.50 um2 in all, so the slice holds 899 spare cells (101.5 um2)
and the top 1,116 (126.0 um2). The specification's Spare cells section gives
the mix, the grid and how the spares count in the figures.

============================== ================================================
Name                           Cell
============================== ================================================
``spare_cNN_<kind>_<index>``   spare cell of cluster NN, such as
                               ``spare_c07_nand2_1`` or ``spare_c12_sdfh_0``
``spare_cNN_tieoff_<t>``       tie-off cell (``TIELOx1``), t from 0 to 3
``spare_cNN_low_<t>``          net of that tie-off, on the spares' inputs
============================== ================================================

``make check-spares`` lists the clusters of both final layouts with their
cells, and the farthest any logic cell stands from a spare of each kind. Every
spare input is tied low and every spare output is open. The spare flops and
the spare clock gate have their clock pins tied too, so they are no sinks of
the clock tree and are on no scan chain.

Layers
~~~~~~

ASAP7's cells have their pins on M1, and the router reaches them through V1
from M2. It draws no wire on M1 (none in the routed slice DEF of release
1.3), so M1 keeps every shape while its V1 vias may change.

=============== ========================================= ===================================================
Level           A metal-only change may alter             Stays as released
=============== ========================================= ===================================================
``pucch_slice`` signal wires on M2 to M5, vias V1 to V4    every cell and its place, taps, filler cells, M1,
                                                           the power grid (rails on M1 and M2, M5 straps and
                                                           their vias), pins, outline
``pucch_rx``    signal wires on M2 to M7, vias V1 to V6    every cell and its place, taps, filler cells, M1,
                                                           the power grid (rails on M1 and M2, straps on M5
                                                           to M9 and their vias), pins, outline
=============== ========================================= ===================================================

A change in the slice keeps its pins and its outline, but it changes the
slice's timing, so its views must be written again and the top judged with
them (``make check-boundary``, flat timing at SS and FF and the top's whole
sign-off).

Rebuilding the release's databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change starts from the release's final database of its level
(``build/<level>/6_final.odb``). To get it, clone the release commit, make
``build/`` an empty folder and run ``make signoff`` at the default thread
count of 8, since the layout repeats exactly only at a fixed count. The
hand-off manifest records the sha256 of each level's final database and
final DEF beside the views, and ``scripts/handoff_manifest.py --verify --dir
build/handoff``, run from the project's root, compares a rebuild with it.

Judging a change
~~~~~~~~~~~~~~~~

A metal-only change is signed off like a release, with three additions:

* The sign-off's ``frozen`` check compares the changed layout with the
  release's final DEF, which it reads in place of the database. Copy that DEF
  out of the build folder and name it as ``start`` in a ``[frozen]`` table of
  the level's configuration, with ``keep = ["base_layers", "pins",
  "outline"]``. At the top, add ``layers = ["M8", "M9"]``, which carry only
  power. In the slice no layer can be listed, because the check counts the
  V1 vias, which a change adds and removes, on M1. The check fails if a cell
  or filler was added, removed, moved or resized, or a listed layer changed
  (``signoff help logic`` describes it). Run against release 1.3's slice DEF,
  which has no spares, it failed on 182,722 base-layer changes and 23,387 V1
  vias, as it must (run r18).
* The changed RTL is synthesized again, and the sign-off's ``equiv`` check
  proves the changed layout's netlist equal to that netlist, while its ``rtl``
  check compares it with the changed RTL. ``make equiv`` does the same for
  the project's own netlists.
* The whole sign-off runs at the changed level and, after a change in the
  slice, at the top with the slice's new views. ``make check-spares`` then
  reports the spares that the change used as faults of the plan, which the
  change's run record lists.

Known limits of the checks
--------------------------

* The SRAMs have typical views only, so every SS and FF figure on a path
  through an SRAM, and the SRAMs' power, are estimates.
* DRC runs on sampled windows of 10 um: a fifth of the top's 940 windows and
  40 of the slice's 200 in each sign-off run. Further draws with other seeds
  are listed in the run records.
* LVS traces the metal and vias of the GDS to the cells' pins, without device
  extraction, because the kit has no LVS deck. The SRAMs have no layout and
  are taken as their LEF pins.
* Current density in the grid is not judged, because the kit gives no current
  limits.
