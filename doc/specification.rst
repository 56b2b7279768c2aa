Specification
=============

Lopburi-PUCCH receives PUCCH format 0 on 64 antennas. Up to six users share a
resource block (RB), and each sends its HARQ-ACK and SR bits as one of its
candidate cyclic shifts of a length-12 base sequence. The receiver removes the
base sequence, turns each antenna's 12 tones into 12 cyclic-shift taps, adds
the taps' energies and cross terms over the antennas, and chooses a shift for
each user by a joint maximum-likelihood search. It is built in ASAP7 at
1.0625 GHz (941 ps) as four hardened 16-antenna slices around a spine.

You find the ports, word formats and behaviour at the ports in the Interface
specification, and each operation on the data, bit-exactly, in the Arithmetic
specification. Figures marked as planned are estimates made before layout.

RTL freeze
----------

The RTL was frozen at commit ``364c8af`` for release 1.1. For release 1.2
the freeze was lifted for the spine units that the area recovery changes
(Study of the spine), and for release 1.3 for the slice's held taps and tap
store sum behind clock gates (Sizes). From here a change to it is made as an
ECO on the frozen design's database. Release 1.5
lifts the freeze again for the spine's entry check, search ring and DTX
(``entry_check``, ``alloc_table``, ``ml_search``, ``ml_search_ring``,
``ml_search_dtx`` and the descriptor in ``pucch_pkg``), to mend decisions
where users' windows met (Spine pipeline), and both levels are laid out anew.
The outlines of the two levels in release 1.5 (run r20) are:

============= ====================== ============== =================================
Level         Die                    Area           Utilization
============= ====================== ============== =================================
pucch_slice   95.832 x 191.700 um    18,371 um2     55.6% of the core after routing
pucch_rx      196.776 x 452.520 um   89,045 um2     band 69.12 um high, channels 5.11 um
pucch_rx 1.1  197.208 x 469.800 um   92,648.3 um2   band 85.3 um high, channels 5.16 um
============= ====================== ============== =================================

Levels and names
----------------

========= =============== ============================ ============ ============ ================================
Level     Module          Instances                    Cells        Cells        SRAMs
                                                       (planned)    (corrected)
========= =============== ============================ ============ ============ ================================
top       ``pucch_rx``    one, holding the spine and   117,000      121,700      18 in all
                          the four slices
spine     ``pucch_spine`` ``u_spine``                  17,000       40,200       two ``fakeram_256x64``
slice     ``pucch_slice`` ``u_slice0`` to ``u_slice3`` 25,000 each  20,300 each  four ``fakeram_256x128`` each
========= =============== ============================ ============ ============ ================================

The corrected figures are synthesis counts at ``LAGS`` = 2, SRAMs included,
and the section Sizes gives them by unit. Layout adds scan flops, taps, the
clock trees and repair buffers, so the placed counts are higher (see Sizes).

The slice is hardened once and placed four times. The spine is not hardened and
is laid out with the top level. The sign-off names are ``pucch_rx`` and
``pucch_slice``.

There is one clock, ``clk``, and all registers use its rising edge. The reset
``rst_n`` is synchronous and active low. The design has two modes:

* ``func``, the functional mode at 941 ps,
* ``shift``, scan shift with ``scan_en`` at 1 and a 10 ns clock.

The number of cross-term lags per shift, ``LAGS``, sizes the slice. It is 2
in the package ``pucch_pkg``, because at the first synthesis two lags came
nearest the planned 25,000 cells a slice (20,318 against 16,815 with one lag,
run r01). It is not overridden at
an instance, because a hardened block is instantiated without parameters.
Stream k feeds ``u_slice<k>``, which holds antennas 16k to 16k+15.

Sizes
-----

The plan gave each level a cell count before any RTL existed. The table
below replaces it with the measured count of each unit, from synthesis at SS
with every unit kept and optimised across its borders (``make sizes``). The
unit counts add up to within 0.02% of each level's own synthesis. Nested
units are indented, and their cells are part of the unit above them. The
slice is as in release 1.1 (run r07). The spine's columns give release 1.1
(run r10) and release 1.5 (run r20).

=========================== ======= ======= ========== ==============================================
Unit                        Cells   Cells   Registers  What the cells serve
                            1.1     1.5     1.5
=========================== ======= ======= ========== ==============================================
``pucch_slice``             20,322          5,376      Four per design
  ``metric_acc``            8,016           2,038      12 x (1 + ``LAGS``) = 36 full-width
                                                       accumulators fed by two-stage multipliers
  ``dft12``                 6,698           1,145      12 complex accumulators with constant
                                                       coefficients and the 12-bin register
  ``slice_ingress``         3,228           1,675      Input registers and the slice part of the
                                                       20-slot table, held in flops
  ``tap_store``             1,283           353        SRAM wrappers, read-ahead register, adders
  ``slice_egress``          621             101        Scale, saturation and output registers
  ``seq_strip``             308             64         Rotation by multiples of 45 degrees
``pucch_spine``             40,228  28,488  8,656      One per design
  ``ml_search``             26,563  15,062  3,236      Metric and energy stores, the stream window
                                                       and the two units below
    ``ml_search_ring``      17,712  8,266   1,674      Four chains through one lane of 16 adders
                                                       and four four-way compare-selects
    ``ml_search_dtx``       3,410   3,231   467        DTX test on each user's window, three
                                                       energy readers, the decision words
  ``alloc_table``           6,597   6,351   3,167      The 2,560-bit spine part of the table in
                                                       flops, its read multiplexers and the entry
                                                       check (622 cells)
  ``metric_queue``          2,552   2,572   872        Two SRAM wrappers with their clock gates,
                                                       the first-hop read-ahead and its adders
  ``dec_egress``            1,714   1,698   345        Eight-word status queue, output registers
  ``metric_sum``            1,615   1,616   531        Capture registers for four slices and the
                                                       saturating four-slice sum
  ``tone_fanout``           573     574     296        Two register stages for each slice
  ``spine_ingress``         314     316     182        Input registers and the lockstep check
=========================== ======= ======= ========== ==============================================

The level's own synthesis gives 40,448 cells for release 1.1, 32,647 for
releases 1.2 to 1.4 and 28,708 for release 1.5, against a target of 32,000 and
a plan of 17,000.

The slice was synthesized again for release 1.3 (``make sizes``, run r15).
Its units' counts against release 1.1's, which release 1.2 kept:

=================== ======= ======= ========== =======================================
Slice unit          Cells   Cells   Registers  Change
                    1.1     1.3     1.3
=================== ======= ======= ========== =======================================
``pucch_slice``     20,322  19,867  5,376      Flat synthesis 19,863 (20,180 in 1.1)
``metric_acc``      8,016   7,774   2,038      Held taps behind clock gates, no
                                               enable multiplexers
``dft12``           6,698   6,496   1,145      Not changed
``slice_ingress``   3,228   3,222   1,675      Not changed
``tap_store``       1,283   1,284   353        Sum behind a clock gate
``slice_egress``    621     608     101        Not changed
``seq_strip``       308     315     64         Not changed
=================== ======= ======= ========== =======================================

The units that were not changed move by a few per cent between syntheses.
The clock gate wrappers (245 cells), the SRAM wrappers (59 cells) and the
slice's own glue (168 cells) make up the rest.

The slice keeps the RTL and the synthesized netlist of release 1.3. The spare
cells are added in the layout and count toward no estimate. Placed and routed
(run r20), the levels hold:

=============== ============== ============ ============= ============
Level           Synthesis      Logic cells, Spare cells,  Cells in all
                                routed       routed
=============== ============== ============ ============= ============
``pucch_slice`` 19,863         23,578       899           24,477
``pucch_rx``    28,708         35,224       1,116         36,340
Design          108,160        129,536      4,712         134,248
=============== ============== ============ ============= ============

The design counts four slices. Its logic cells compare with release 1.4's
134,209 (4 x 23,578 + 39,897).

Study of the spine
~~~~~~~~~~~~~~~~~~

This study was made on release 1.1 (run r10) before the RTL changed. It
takes each spine unit of more than 1,000 cells, says what its cells serve,
and what a smaller structure would cost. The figures after each change are
from synthesis of the changed RTL (run r11), each measured with the changes
before it in place.

The search ring (17,712 cells, 2,821 registers) ran the four chains in two
lanes, each with 16 adders, 16 sum registers of 39 bits, four four-way
compare-selects (414 to 442 cells each) and a bank of four scores, so that a
decision left 20 cycles after the last metric word. One lane for all four
chains, in two passes, needs 12 more cycles, and the HARQ latency then has 10
cycles left of its 75. It keeps the step at two cycles and each stage's logic
as it was, so it costs no timing, and its risk lies in the schedule, which the
design review worked through (DR-18 to DR-26). The ring fell to 11,714 cells
and the level to 34,726 (-5,722), the first change made.

The search outside the ring (5,441 cells) holds the metric and energy stores
(816 registers) and three window units of 853 to 929 cells each. Two windows
served only shifts 0 and 1, whose windows wrap round to the last words. The
stream window can complete them after the last word, at the cost of two
cycles of latency and a multiplexer on one window input and the window's
history. That was the second change: 33,315 cells (-1,411).

The search also copied the metric queue's descriptor (129 registers) and
registered the candidates derived from it (114), though both stay still while
the search reads them. Its transition values were 39 bits wide where 36 hold
every value, and the DTX kept three times its threshold product in a register
of its own. Removing these copies and bits was the third change, with no
effect on latency: 33,066 cells with the descriptor, 32,647 with the rest.

The allocation table (6,597 cells) is 2,560 bits of configuration in flops,
161 clock gates, a read multiplexer that takes every bit of the slot's entry
at the RB-symbol's first word (about 2,000 cells), and the entry check (847
cells). A multiplexer grows with the bits it selects from, so reading the
entry a user at a time over several cycles saves nothing. Only a memory would
shrink the table. The energy queue's SRAM has 136 free words, but the table
must be read at every RB-symbol start, and starts can follow each other on
every cycle when RB-symbols are cut short, each still owed its role and entry
check status. Any configuration word that lands while an entry is being read
would also change it. A table in the SRAM would therefore change what the
block reports, so the table stays in flops.

The DTX unit (3,410 cells) reads one energy a cycle for its noise sum while
the ring reads the stores, and three for each user's window taps after the ring
has finished. Taking the last three through the ring's readers would save two
readers, about 400 cells, for a cycle of latency and a schedule shared by the
two units, and was not made. The metric queue (2,552 cells)
holds its records and write data in registers beside the two SRAMs, as their
timing requires. The status queue (1,714 cells) and the four-slice sum (1,615
cells) hold what their interfaces require. None of these offers a saving of
more than a few percent without changing the timing at the SRAMs or the
order of the status words.

Two further changes to the ring were worked through in the design review and
not made, because each would put about twice the logic into one cycle at SS
(DR-28 and DR-29): adding the candidate's metric after the compare-select, which
would have saved about 900 cells, and computing the transition values in the
cycle of the addition, which would have saved the 576-bit transition register.

The study's changes ended at 32,647 cells, 647 over the target of 32,000,
mostly registers that hold state the interfaces require (8,806 in the spine,
2,560 of them the table) and the ring's one lane. Release 1.5 took the
ownership terms out of the ring and the DTX, because the slot entry check now
rejects every entry in which they could be other than zero (Spine pipeline).
That removed the previous-user energies, the step's energy readers and the
subtractors before the transition register, and the level now synthesizes to
28,708 cells, within the target (run r20).

The spine's SRAMs were also clocked on every cycle, and their Liberty view
charges each clock edge, access or not. A clock gate in each SRAM wrapper,
opened by the registered access enable, leaves their power to the accesses
(see Power).

Configuration and descriptors
-----------------------------

Configuration words arrive between RB-symbols on the tone streams and write a
table of 20 RB slots. Each slice keeps the slice part of each slot (kind,
symbols, base-sequence phases, cyclic-shift offsets and metric scale), and the
spine keeps the user part (kind, symbols, window width, users and noise
floor). Both levels decode all configuration words, so they agree on kind and
symbols.
A symbol header before each PUCCH symbol lists the slot of every RB-symbol that
follows. An RB-symbol's slot comes from that list, and its role (first or second
symbol) from the slot's entry and the header's symbol.

Each unit copies the slot's entry into a descriptor at the RB-symbol's first
word, and the descriptor travels with the data. A table write therefore affects
only RB-symbols that start after it.

A pair's second symbol is combined with its first only if the first symbol was
received whole. Each slice and the spine keep one first-symbol flag for each
slot. The flag is set when a pair's first symbol completes. At the start of a
second symbol the flag is copied into the descriptor and then cleared, so a
first symbol is combined at most once. The flag is also cleared by reset, by
the start of a first symbol and by any table write to the slot (opcodes SLOT,
SEQUENCE, USER and FLOOR). With the copied flag clear, a coherent second
symbol combines with zero taps, a second hop adds nothing, and the spine
reports the missing first symbol.

The spine checks a slot's entry when it builds the descriptor. A rejected
entry keeps its kind and symbols and gets a user count of 0. The slices take
the same RB-symbol normally, and its partial metrics pass through the spine as
usual, where a user count of 0 gives no decision words. Both levels therefore
stay in step.

Slice pipeline
--------------

================== =========================================================================
Unit               Function
================== =========================================================================
``slice_ingress``  Input registers, configuration decode, slice part of the table, symbol
                   header, first-symbol flags and descriptor
``seq_strip``      Multiplication by the conjugate base sequence. The rotation is a multiple
                   of 45 degrees and is done with additions, the factor of sqrt 2 being kept
                   as a fixed scale
``dft12``          Streaming 12-point transform with 12 complex accumulators and constant
                   coefficients. After an antenna's 12th tone the bins move to a holding
                   register and leave one a cycle in shift order, rotated by the symbol's
                   offset and rounded to 16-bit I and Q
``tap_store``      Four ``fakeram_256x128`` behind ``sram_256x128`` wrappers. A coherent
                   pair's first symbol is stored four taps to a word. In the second symbol
                   each word is read ahead and registered, and the tap becomes the sum of
                   both symbols' taps
``metric_acc``     Energy and cross terms of lag 1 to ``LAGS`` for each shift, accumulated
                   over the 16 antennas with two-stage multipliers and 12 x (1 + ``LAGS``)
                   full-width accumulators
``slice_egress``   Metric scale (a rounded right shift), saturation to 32 bits and the output
                   registers
================== =========================================================================

A coherent pair's first symbol sends no partial metrics. Single symbols,
second symbols of coherent pairs and both hops of a hopped pair send 12 words,
one shift a cycle. A coherent pair at full scale needs 38 bits of energy, so
the metric scale is part of the slot's configuration and all later sums
saturate. A saturated value sets a flag in the RB's decision words.

All slice inputs are registered in ``slice_ingress``, and all slice outputs
come straight from registers in ``slice_egress``.

Spine pipeline
--------------

================== =========================================================================
Unit               Function
================== =========================================================================
``spine_ingress``  West-edge input registers for the four streams and ``rst_n``, lockstep
                   check of streams 1 to 3 against stream 0, and the drop of RB-symbols
                   beyond the header's list
``tone_fanout``    Two register stages for each slice, the last placed at that slice's pins.
                   Control bits and configuration words come from stream 0
``alloc_table``    Spine part of the table, symbol header, first-symbol flags, descriptor
                   and the slot entry checks
``metric_sum``     Capture registers for the four slices' partial metrics, the saturating
                   four-slice sum and the check that the slices agree
``metric_queue``   Two ``fakeram_256x64`` behind ``sram_256x64`` wrappers, one for energies
                   and one for cross terms. A hopped pair's first-hop record waits here for
                   its second hop, which reads it ahead and adds it
``ml_search``      Candidate metrics, the recursion over users, traceback and DTX
                   (instance ``u_search``)
``dec_egress``     Status queue and the east-edge output registers
================== =========================================================================

The search chooses one candidate shift for each user of the RB. A candidate
at shift c with window width W covers taps c, c-1 down to c-W+1 and adds them
with alternating signs. The window extends downward because a delayed path
moves energy to lower shifts, and the signs alternate because the transform's
linear phase turns neighbouring taps of one path by about 165 degrees. The
slot entry check rejects every entry in which a candidate of one user lies in
the window of another user's candidate, because a window cannot tell that
user's direct path from the covering user's delayed path. In an accepted
entry no two users' windows share a tap, so the score of a hypothesis is the
sum of its users' window metrics. Users are taken in ascending m0 as a ring,
the last next to the first. The recursion runs one chain for each candidate of the first user
(up to four) and closes the ring before the final compare. Each user step takes
two cycles (the additions, then the four-way compare-select), with registers
between them, so no multicycle path is needed. One set of 16 adders and four
compare-selects serves all four chains, as the next section describes.

DTX is judged on the energy of each user's chosen window against the noise
estimate.

Search schedule
~~~~~~~~~~~~~~~

The search counts cycles from the cycle after its input register holds shift
11 (count 1). The count is 6 bits wide in ``ml_search``, ``ml_search_ring``
and ``ml_search_dtx``, runs to ``ML_LATENCY`` + 4 (38) and then stops at 0.

The stream window computes each shift's metric as its word arrives. The
metrics of the shifts below ``LAGS`` (0 and 1) reach back to words 10 and
11, so they are completed after the last word through the same window, shift
s at count s + 1, and written into the metric store at the end of that count.
The window's entry 0 (tap s) then comes from the energy store. At count 1 its
history still holds words 11 and 10, which shift 0 needs. At the end of count
1 the history takes word 0 once more, its energy from the energy store and
its cross terms from the head register, so at count 2 shift 1 sees tap 0 in
entry 1, tap 11 in entry 2, word 0's cross terms in cross entry 1 and word
11's in cross entry 2. The width comes from the descriptor throughout.
Release 1.1 had two more windows for these shifts and completed both at the
last word. The ring therefore starts at count 3.

The ring has one lane: a step register that holds one user's candidate
shifts and count, a previous-user register that holds the candidate count of
the user before it, a transition register that holds the step's 16
transition values (the candidate's metric for each prior state), 16 adders that add them to the four state
scores of one chain, 16 sum registers, four four-way compare-selects and a
bank of four state scores with their paths. Two chains take turns in the
lane, one count apart, so the adders and the compare-selects work on every
count. Chains 0 and 1 run first (pass A) and chains 2 and 3 follow (pass B),
12 counts later. A transition value is a window metric (within -3 x 2^32 to
6 x 2^32), or zero at the closure, so it fits ``ML_METRIC_WIDTH`` (36) bits.
The transition register is that wide, and the adders extend each value to the
score width. Each event below happens at the end of the count given.

======================================== ================ ================
Event                                    Pass A           Pass B
======================================== ================ ================
Step register loaded with user 0         count 0          13 (closure)
Start registers and previous user loaded 3                15
Step register loaded with user n + 1     3 + 2n           15 + 2n
Transition of step n stored              4 + 2n           16 + 2n
Additions of the first chain, step n     5 + 2n           17 + 2n
Additions of the second chain, step n    6 + 2n           18 + 2n
Compare-selects into the bank            6 to 17          18 to 29
Closure of the first and second chain    16 and 17        28 and 29
======================================== ================ ================

Step n (0 to 5) joins user n + 1, and step 5 closes the ring onto user 0.
The add stage at count a belongs to step (a - 5) / 2 in pass A and (a - 17) / 2
in pass B, rounded down, and the compare-select one count later writes path
entry n + 1 for step n below 5 and entry 0 at the closure. Steps past the
last user pass every state through unchanged, so the schedule does not depend
on the user count. Pass B reads the users' candidates and metrics again from
the same stores. The previous-user register takes the step
register's user when a real step's transition is stored, and user 0 at the
end of counts 3 and 15. So at the closure it still holds the last real user,
and pass B's reload comes after pass A's closure transition is stored at
count 14.

The two start registers read the metric store at the end of counts 3 and 15,
while the step register holds user 0. At count 3 the metric of shift 1 has
been in the store for one count, so a stage added to the window would move the
ring's start with it. The first step of each chain takes its
operands from them in place of the bank: the score (the first user's metric of the chain's
candidate), a valid bit for state k alone, set when k is below the first
user's candidate count, and a path whose entry 0 is k. The start registers
hold candidates 0 and 1 in pass A and candidates 2 and 3 in pass B. So the
bank is never loaded while a chain of pass A is still in it.

A chain k that starts in state k must end there, so its final score is state
k of the bank after its closure. The final compare keeps a running best over
the chains in the order 0 to 3. Chain 0's state 0 is taken at count 17, and
chains 1 and 2 replace the best at counts 18 and 29 only when valid and
strictly greater. At count 30 chain 3 is compared in the same way, and the
winner's path and the users' chosen shifts are registered. A tie therefore
goes to the lower chain, as in the model. The DTX stages follow as before
(noise sum at counts 1 to 12, base at 13, ratio from 29, share from 31, words
from 33), so ``ML_LATENCY`` is 34 (20 with two lanes and three windows).

The stores hold one RB-symbol's metrics, energies and candidates. The window
reads the energy store, the head register and the history at counts 1 and 2,
the ring reads the stores until count 26 and the candidates until count 30,
and the DTX reads the energies until count 36 and the descriptor and the
saturation flag until count 38. The next RB-symbol's first metric word
reaches the search no sooner than count 181, because an RB-symbol takes 192
cycles to enter.

The search takes its descriptor from the metric queue's descriptor register
and keeps no copy of its own. It derives the users' candidate shifts and
counts from it without registers, because the descriptor does not change
while they are read. The queue loads that register two cycles after
the last tone of an RB-symbol that gives metrics, so it holds one
RB-symbol's descriptor until the next such symbol is complete, at least 192
cycles later. The search needs it from the RB-symbol's
first metric word, about 16 cycles after the last tone, to count 38, about 66
cycles after it.

In the DTX, the threshold side for a window of three taps (three times
the threshold times the noise base) is formed in the stage that selects the
side by the window's tap count, from the same registered product, in place of a
register of its own a stage earlier. The side is the same value at the same
count.

The output blanking after a reset lasts ``DECISION_DELAY`` + 3 cycles, 65
with the one lane, and its counter in ``dec_egress`` is sized from that
figure, so a later stage added to the search cannot overflow it. The status
words raised in that time wait in the status queue, as before, for 14 cycles
longer than in release 1.1.

Memories
--------

================ ================== ======= ============================================ ==================================
Memory           Macro              Count   Contents                                     Words used
================ ================== ======= ============================================ ==================================
Tap store        fakeram_256x128    4 a     First symbol of each coherent pair, four     240 of 256 in each, 960 of 1,024
                                    slice   taps to a word, 48 words an RB               a slice
Energy queue     fakeram_256x64     1       First-hop energies, two to a word            120 of 256
Cross-term queue fakeram_256x64     1       First-hop cross terms, two to a word         120 of 256 (240 with ``LAGS`` = 2)
================ ================== ======= ============================================ ==================================

Addresses and bit positions are given in the Arithmetic specification. The
capacities allow one record for each of the 20 slots, so no slot can overwrite
another's.

The kit's behavioural model of the fakeram ORs each write into the old word and
drives X on its output after any cycle without an access. The project
therefore simulates both macros with models of its own that match their
Liberty views, and the design uses read data only in the cycle after its
access. The SRAM timing views are typical only and are derated by 10% at all
corners. Their 218 ps clock-to-output (240 ps derated) leaves about 650 ps for
the path to the register that takes the read data.

Latency
-------

Cycles count from the edge at which the spine's input register holds an
RB-symbol's last tone (cycle 0). The HARQ limit is 75 cycles to the output
register that holds the RB's last decision word. The rows marked by a package
constant are fixed, and the others are the planned split of the work between
them.

====================================================== ========
Step                                                   Cycle
====================================================== ========
Two fan-out stages                                     1 and 2
Slice input register                                   3
Base sequence strip, last tone accumulated             5
Taps 0 to 11 leave the holding register                6 to 17
Coherent combine, two multiplier stages, shifts final  21 and 22
Slice output register (3 + ``SLICE_LATENCY``)          24
Spine capture register holds shift 11                  25
Four-slice sum and hop add                             26
Search input register holds shift 11                   27
Metrics of shifts 0 and 1                              29 and 30
Recursion of chains 0 and 1, six steps of two cycles   44 and 45
Recursion of chains 2 and 3                            56 and 57
Final compare                                          58
DTX and word build                                     61
First decision word (``DECISION_DELAY``)               62
Sixth decision word                                    67
====================================================== ========

The search always runs six user steps, so the first decision word leaves at
``DECISION_DELAY`` whatever the user count, and word j leaves j cycles later.
The last word of a six-user RB must therefore leave by cycle 75, which holds
while ``DECISION_DELAY`` is at most 70. The table is for ``LAGS`` = 2, where
the cross terms of lag 2 take one cycle more in the slice (``SLICE_LATENCY`` =
19 + ``LAGS``). The remaining 8 cycles are the margin for stages that timing
closure may add. Release 1.1 ran the chains in two lanes and gave its first
word at cycle 48 and its sixth at 53. When timing closure adds a
stage, the
constants ``SLICE_LATENCY``, ``ML_LATENCY`` and ``DECISION_DELAY`` in
``pucch_pkg`` change with it.

An RB-symbol takes 192 cycles to enter and the search takes ``ML_LATENCY``
(34) cycles from its input register to the first word, so at most one
RB-symbol is in the metric path at a time.

Reset
-----

``rst_n`` is sampled by the spine's input register together with the tones.
It reaches each unit through as many registers as that unit's input data,
including the return path from the slices to ``metric_sum``. Each unit
therefore leaves reset in the cycle in which the first word that entered after
the reset reaches it. A word from before the reset is either cleared
upstream or reaches the unit while it is still in reset. A reset of one cycle
is enough, and a tone word may follow in the first cycle after it.

Reset clears the allocation table, the header, the first-symbol flags, the
descriptors, the status queue and all valid bits. It does not clear the SRAMs,
whose contents are used only for a slot whose first-symbol flag was set after
the reset.

``dec_valid`` is held low from two edges after the input register samples
``rst_n`` low until the delayed reset has passed the output register. This
suppresses decision words of RB-symbols from before the reset, and words from
uninitialized state after power-up. The Interface specification, section
Timing of decisions, gives the edges.

A word whose port cycle has ``rst_n`` low is discarded, and the slices receive
the delayed reset together with the words, so no port accepts a transfer while
the logic behind it is in reset. The reset is synchronous because the kit's
scan flops have no asynchronous reset.

Floorplan
---------

All sizes in this section are derived from planned cell counts. The floorplan
scripts compute the outlines from the synthesized cell area, so the final
figures will differ.

Slice outline
~~~~~~~~~~~~~

The slice is a 2:1 rectangle at 53% utilization, with the SRAMs counted. Its
core area is (cell area + 4 x 1,404.5 um2) / 0.53, where 1,404.5 um2 is one
``fakeram_256x128`` (16.72 x 84 um). At the planned 3,600 um2 of cells (25,000
cells at 0.144 um2 on average) this gives 17,392 um2, or a core of 93.3 x
186.5 um. A die margin of 1.08 um on each long side and 2.16 um on each short
side keeps the die at 2:1, at 95.4 x 190.8 um.

The slice stands on its short north edge, which faces the spine and carries
all pins. At the planned size the standard cells fill about 31% of the core
outside the SRAMs, before scan flops, taps, hold buffers, the clock tree and
timing repair add to them.

SRAM columns
~~~~~~~~~~~~

The four SRAMs stand two high along each long edge, flush with the core edge
and with the far (south) edge, so that the full width next to the pin edge is
free for logic. The stacks are 168 um high, which leaves 18.5 um of core
between their tops and the pin edge. The kit's SRAM has its pins on its left
edge. The east column is therefore placed R0 and the west column MY, and the
pins of all four SRAMs face the centre column. That column is 59.8 um wide and
holds the ``tap_store`` control between the SRAM pins. Ingress, ``dft12``,
``metric_acc`` and egress lie near the pin edge.

The fakeram obstructs M1 to M4 only, so M5 crosses the SRAMs. Each SRAM input
is budgeted two hold buffers. At 138 inputs and about 0.073 um2 for the
smallest buffer the repair may use, that is about 20 um2 an SRAM, which needs
a strip only about 0.5 um wide at 50% density along the 84 um pin edge. The
placer must keep that strip free of other logic. For the slice the buffers add
about 80 um2, or 2.2% of the cell area.

Slice pins
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Inputs
     - Outputs
   * - ``clk``, ``rst_n``
     - 2
     -
   * - ``tone_valid``, ``tone_rb_start``, ``tone_sym_start``, ``tone_cfg``,
       ``tone_data[31:0]``
     - 36
     -
   * - ``pm_valid``, ``pm_shift[3:0]``
     -
     - 5
   * - ``pm_data``, 32 x (1 + ``LAGS``) bits
     -
     - 64 (96)
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 9
     - 8
   * - Total
     - 47
     - 77 (109)

The figures in parentheses are for ``LAGS`` = 2. The 124 pins (156) lie on the
95.4 um north edge at about 0.75 um (0.6 um) apart, which is more than ten M5
tracks, so pin density sets no limit. Pins are on M5, which meets the edge at
a right angle. ``clk`` is at the centre of the edge. The ``pm_*`` pins are
placed on the east half of the edge, so that after mirroring the metric pins of
all four slices lie on the side nearer the die centre, where ``metric_sum`` sits.

Top die
~~~~~~~

The top level is a block inside the baseband chip, without pads. The slices
are placed as two mirrored pairs:

========== ========== ============
Instance   Position   Orientation
========== ========== ============
u_slice0   south-west R0
u_slice1   north-west MX
u_slice2   south-east MY
u_slice3   north-east R180
========== ========== ============

The spine is a band across the middle of the die, between the slices' pin
edges. It is at least 50 um high, which holds the two upright
``fakeram_256x64`` (16.72 x 42 um) with 4 um of rows above and below them.
The floorplan also keeps the band at most 50% full, because the spine's own
logic decides its height once it exceeds the plan: the script sizes the band
so that the spine's cells, with scan flops, and its two SRAMs fill 50% of it,
and rounds the height up to whole rows. With the spine at 40,448 cells (run
r01) the band was 85.3 um high in release 1.1. The channel between the west
and east slices is at most 10 um wide. It holds no standard cells, because
rows that short between two blocks would get no well taps. The die is then
2 x 95.4 + 10 = 200.8 um wide and 2 x 190.8 + 50 = 431.7 um high at the
planned sizes. Placed at two lags (run r03), the slice is 96.0 x 192.2 um and
the channel 5.16 um. The channel is the narrowest width at which the mirrored
slices' pins land on the top's tracks and the die is a whole number of sites
wide.

Release 1.2 band
^^^^^^^^^^^^^^^^

In release 1.2 the spine is 32,647 cells at synthesis (Sizes). Its cells with
scan flops and its SRAMs come to 7,288.8 um2, so the rule gives a band of
73.98 um, 11.3 um lower than in release 1.1, and a die of 197.208 x 458.460 um
(90,412 um2, against 92,648.3 um2). The band is 49.96% full from the rule's
figures and 50.4% with the well taps that are inserted after it. The target
of 90,000 um2 would need a band of 71.82 um (133 rows against 137), which
the rule allows only with about 207 um2 less spine area. The smaller spine of
release 1.5 gives a band of 69.12 um and a die of 196.776 x 452.520 um
(89,045 um2), within the target (run r20).

What moved in the band, and why:

* The SRAM pair. The two ``fakeram_256x64`` start 4 um east of the die
  centre (release 1.1: 10 um), at x = 102.6 and 139.3 um, with the queue
  logic in the 20 um between their pin edges. In the lower band the rows
  above and below the SRAMs hold less logic. With the pair 10 um east of the
  centre the placer split ``ml_search`` around the SRAMs and its own wires
  overflowed the rows below them; 4 um is as near as the clock buffers at the
  centre allow, since they need the rows there. On a layout of the first
  one-lane netlist, global routing ended 303 tracks over with the pair at 10 um
  and 46 over at 4 um.
* ``ml_search``. With one lane, the ring (1,826 registers) is the largest
  group of registers after the allocation table and sits east of the SRAM pair,
  between them and the east edge, where the decisions leave (median x of its
  registers 171.8 um). The per-user stores lie in the gap between the SRAMs'
  pin edges (median 130.7 um), next to the queue's read data.
* The allocation table (``dec_egress``'s users, 3,361 registers) fills the
  west part of the band next to the input registers (median x 27.3 um), with
  the status queue and egress registers between it and ``metric_sum`` (median
  57 um).
* ``metric_sum`` stays at the centre between the four slices' metric pins
  (median x of its registers 81.8 um, die centre 98.6 um).

What was redone from the data flow and not moved by scaling: the band's
height (the rule above, from the new spine area); the four fan-out strips,
computed again from each slice's tone pins (14.5 um wide, 6.0 um deep, along
each slice's pin edge, 37 registers each); the ports, placed again by the pin
placer on the band's west (inputs, ``clk`` at the band's centre) and east
(outputs) edges of the new band; and the clock tree (Clocking), whose spine
branch now also drives the two SRAM clock gates. The placement regions were
not changed: the fan-out strips are the only regions of the top, and no region
holds the search.

Judged at global route (run r11): the first routes overflowed 5,231 tracks
on 3,384 gcell edges, and 53 tracks on 53 edges after repair. The band's
congestion map shows the overflow that remains over the band, 34 edges and
39 tracks, at the west SRAM's pin edge in the gap between the SRAMs. Detailed
routing ended with no violations, and the router's final report gave +42.03 ps
of setup slack at SS and +9.79 ps of hold slack at FF.

Release 1.3 band
~~~~~~~~~~~~~~~~

The overflow had one cause. The west SRAM (``cross_ram``) stood mirrored, with
its pin edge facing east into the gap, while all 137 of its nets run to the
queue registers west of the pair. Its 64 read outputs wrapped round its
south-east corner into the 16 um of rows beneath it, where the search's store
multiplexers stand at 60 to 90% density. Both SRAMs now stand unmirrored,
with their pins to the west, and soft blockages keep cells out of the rows
above and below the west SRAM. The die, the band, the SRAM positions, the
slices and the ports are unchanged. On the release 1.2 slice views (a trial
layout up to global route):

======================== ========================== ==========================
Global route             Release 1.2 floorplan      Release 1.3
======================== ========================== ==========================
First routes             5,231 tracks, 3,384 edges  2,677 tracks, 1,942 edges
End of global route      53 tracks, 53 edges        0
Setup at SS, hold at FF  +33.99, +10.10 ps          +30.00, +10.06 ps
======================== ========================== ==========================

Turning the SRAM alone left 23 tracks over, and freeing the rows alone 8.
Placement seeds 2 and 3 also routed with no overflow. The congestion maps of
both layouts are in the run records (``runs/pucch_rx_congestion_before.png``
and ``runs/pucch_rx_congestion_after.png``).

Top-level signals use M1 to M7 and cross the slices on M6 and M7. M8 and M9
carry only power.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells, so that a functional fix found
after a release can be made by changing metal and vias only. Each cluster
holds 27 spare cells and four tie-off cells. The cells are those that a fix
of a few tens of gates and a few registers needs, in the small drives that a
local fix within 25 um calls for. All are LVT except two SLVT cells, because
a metal-only change cannot change a cell's threshold voltage later and a fix
on a path with little slack needs a fast gate.

=========== ======================== ===== ====================================================
Kind        Cell                     Count Reason
=========== ======================== ===== ====================================================
inv1        ``INVx1`` LVT            2     Polarity of a signal, the select of a multiplexer
inv4        ``INVx4`` LVT            1     A new net with a larger load, such as an enable
buf2        ``BUFx2`` LVT            2     Repeating a rerouted net, hold delay on a new path
buf4        ``BUFx4f`` LVT           1     A net across the tile or to a far cluster
nand2       ``NAND2x1`` LVT          2     General logic of small fixes
nor2        ``NOR2x1`` LVT           2     General logic of small fixes
and2        ``AND2x2`` LVT           1     A qualifier without an inversion
or2         ``OR2x2`` LVT            1     A qualifier without an inversion
xor2        ``XOR2x1`` LVT           1     Compares, parity and counter bits
xnor2       ``XNOR2x1`` LVT          1     Compares, parity and counter bits
aoi21       ``AOI21x1`` LVT          1     A compound condition in one stage
oai21       ``OAI21x1`` LVT          1     A compound condition in one stage
aoi22       ``AOI22x1`` LVT          1     A compound condition in one stage
oai22       ``OAI22x1`` LVT          1     A compound condition in one stage
ao22        ``AO22x1`` LVT           2     2:1 multiplexer with an inv1 on its select
sdfh        ``SDFHx1`` LVT           2     Registers, of the design's own scan flop
icg         ``ICGx1`` LVT            1     A clock gate for spare or new registers
tiehi       ``TIEHIx1`` LVT          1     A constant one for a fix
tielo       ``TIELOx1`` LVT          1     A constant zero for a fix
inv2_slvt   ``INVx2`` SLVT           1     A fix on a path with little slack
nand2_slvt  ``NAND2x1`` SLVT         1     A fix on a path with little slack
=========== ======================== ===== ====================================================

The kit has no 2:1 multiplexer cell, so a multiplexer is an ``AO22x1`` with
an ``INVx1`` for its select. The spare registers are the ``SDFHx1`` that every
register of the design becomes, so a fixed register has the same timing
and can join a scan chain. A cluster is 12.96 um of row, or 3.50 um2, and
has 58 inputs, which the four ``TIELOx1`` tie-offs share at 14 or 15 each.
The tie cells have no timing arc, so no slew or load limit applies to them,
and repair reports each tie-off as a constant output that it leaves alone.
ASAP7 has no antenna rules, so the tie nets are not judged for antennas
either.
The mix and the grid below are set in the flow's spare plan.

Grid
^^^^

The clusters stand on a grid over each level's rows. The placement script
finds the rows in the database and lays over their bounding box a grid of
tiles whose pitch is at most 22 um. Rows are free where nothing of the
following covers them: an SRAM with its 1.08 um halo, a placement blockage
(the 2 um strips kept for the SRAM hold buffers in the slice, the freed rows
above and below the top's west SRAM), a placement region (the top's fan-out
strips) and a 3 um band along each edge that carries signal pins (the
slice's north edge, the top's west and east edges), measured from the core's
edge, where the port buffers stand. Every tile whose free rows cover at least 10% of its area gets one
cluster, on the free row piece nearest the tile's centre, in four rows of
cells. Detailed placement then legalizes the clusters with the logic.

The plan's bound is the reach: no logic cell may stand more than 25 um from
the nearest spare of each kind, measured between cell centres along x and y.
Most cells have two to four clusters within 25 um. Cells along the slice's
SRAM pin edges and its pin edge have one (422 of 23,707 in the first slice
built with spares), so a fix there that needs two clock gates or two of a
kind that a cluster holds once must reach a second cluster 25 to 38 um away.
A fix through spares also adds wire from the net's driver to the spare and
on to the sinks, up to twice the reach, and the spares have drive 1 or 2, so
such a fix suits paths with slack. Every fix is timed by the whole sign-off
of the changed layout.
Placed into release 1.3's placed layouts, the same script gave:

=============== ============ ============ =============== ======== =========== ========== ==========
Level           Rows         Logic cells  Tile            Clusters Spare cells Share      Greatest
                                                                   and area    of logic   distance
=============== ============ ============ =============== ======== =========== ========== ==========
``pucch_slice`` 11,493 um2   4,067 um2    18.7 x 20.8 um  29       899,        2.5%       21.2 um
                                                                   101.5 um2
``pucch_rx``    12,534 um2   6,723 um2    21.8 x 18.1 um  36       1,116,      1.9%       20.7 um
                                                                   126.0 um2
=============== ============ ============ =============== ======== =========== ========== ==========

The logic area is that of each level's final layout in release 1.3, and the
counts include the tie-offs. In the final layouts of release 1.5 (run r20)
``make check-spares`` finds the same 29 and 36 clusters, 2.49% of the slice's
4,069 um2 of logic and 2.07% of the top's 6,095 um2, and the greatest
distance to a spare of each kind is 21.9 um in the slice (an ``aoi22``) and
21.4 um at the top (an ``nand2_slvt``). The share is near 2%, which is customary for a
block that goes to a tape-out, and here it follows from the reach: a coarser
grid leaves the slice's 58 um centre column, between the SRAM columns, out of
reach. The slice's share is the higher because its rows form a long narrow
column, which needs a row of tiles every 21 um along its 187 um. A level's
final figures are reported by ``make check-spares``.

The check reads each level's final database and fails a level where a
cluster number is missing, a cluster lacks a cell of the mix or holds
another master, a spare input is not on a tie-off of its own cluster, a
spare output drives a net, a spare or tie net has lost its do-not-touch flag
or its fixed status, a logic cell lies beyond the reach of some kind, or the
spare area falls outside 1% to 3% of the logic area. Note that the cluster
numbers only show a lost cluster that is not the last one. Such a loss is
caught by the reach where it leaves logic out of it.

Tie-offs and repair
^^^^^^^^^^^^^^^^^^^

Every input of a spare, clock pins included, is tied to one of its cluster's
tie-offs, and every output is left without a net. A spare therefore draws
only leakage, and no spare flop or clock gate is a sink of the clock tree.
The spares and their tie nets are marked do-not-touch when they are inserted,
so that repair of slew, load and fanout, setup repair, hold fixing and the
SLVT share step neither resize, buffer nor remove them. After the first
legalization they are fixed in place, so that the clock tree and the hold
buffers are placed around them.

A spare flop has its ``CLK``, ``D``, ``SE`` and ``SI`` tied low and its ``QN``
open. It has no reset pin, because no register of the design has one: a
register resets through its data input, and a spare register that must reset
takes a spare gate on ``D``. A spare clock gate has ``CLK``, ``ENA`` and ``SE``
tied low and ``GCLK`` open. A spare register that needs an enable should hold its value
through a spare ``AO22x1`` and ``INVx1`` on its ``D`` and take its ``CLK``
from a leaf net of the tree, where it meets its neighbours' clock. The spare
clock gate is for a group of new registers. Its own delay at SS is 20 to
30 ps, about that of a leaf buffer, so its ``CLK`` must come from the net that
feeds a leaf buffer, not from the leaf net, to keep the gated registers within
the level's spread. Its ``ENA`` takes the enable, its ``SE`` ``scan_en`` and its
``GCLK`` the registers' ``CLK`` pins. ``make check-clock-skew`` and hold at FF
judge the change.

The spare flops are not on the scan chains. The chains are stitched before
the spares are inserted, and a flop whose clock is tied cannot shift. Full
scan therefore means every register of the design. ``make check-scan``
shifts all of them and counts the spare flops apart (58 in the slice and 72
at the top on the grid above). A fix that uses a spare flop should also take
it into a chain by metal, with ``SE`` on ``scan_en`` and its ``SI`` and
``QN`` cut into the chain between two neighbouring flops. Such a change
inverts the rest of that chain, which the scan test must expect. If it is
not done, the spare register is not scanned and the scan figures must say
so. The checks tell a spare flop by its clock on a tie-off net, not by its
name, which a used spare keeps.

To use a spare input, a change cuts it from its tie-off net, and the router
reroutes what remains of that net. The sign-off's routing check finds any
pin that the cut leaves open. An input that the fix does not need stays tied
low, or moves to the cluster's spare ``TIEHIx1`` where the gate's function
needs a one (the second input of a NAND2 used as an inverter).

Layers of a metal-only change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

ASAP7's cells have their pins on M1, and the router reaches them through V1
from M2. Signals use M2 to M5 in the slice and M2 to M7 at the top. A
metal-only change keeps every cell and its placement, the taps, the filler
cells, M1, the power grid (the rails on M1 and M2, the straps and their vias)
and every layer above the signal layers. It may change the signal wires and vias from V1 up to M5
in the slice (V4 being the highest via) and to M7 at the top (V6). Wires of
the power grid on those layers, such as the slice's M5 straps and the top's
M5 to M7 straps, stay. The slice's pins, its abstract and its outline stay,
so the top needs no change for a fix in the slice that keeps the slice's
timing views.

Counting the spares
^^^^^^^^^^^^^^^^^^^

The outline rule sizes each level from its synthesized cells and SRAMs, and
the spares are inserted after global placement, so neither outline grows.
The slice stays at its release 1.3 outline (95.832 x 191.700 um, goal 18,460
um2) and the die at the top at 196.776 x 457.920 um (goal 90,420 um2). The
spares add about 0.6% of the core to the slice's utilization and about 1%
of the band's rows to the top's. The slice's utilization target (53%, judged
from 3 points below to 10 above) is judged without the spares, and the
figures report it with them too. Every cell figure is given for the logic
with the spares apart: cell counts, utilization, the SLVT share (of logic
cells), the hold-buffer share (of logic cell area), and the cell estimates
in Sizes, which no spare counts toward. Power is that of the final netlist,
spares included. Their inputs never switch, so they add only leakage, which
``make check-spares`` reports for them apart at TT. Beyond that leakage they
draw no current in the static drop of the workload.

Clocking
--------

Tree
~~~~

The clock port lies on the west edge of the band. A trunk runs from it to the
die centre (about 100 um), and from there an H reaches the four slice clock
pins over equal lengths (about 53 um along the band and 25 um across it). The
four slices are built from one layout and have equal internal trees. The
spine's sinks are fed from the die centre by a tree of SLVT buffers, like the
slices' trees, so that both scale alike from FF to SS. A chain of delay
buffers at its root aims the spine's registers ahead of the slices' by corner,
10 ps at SS and 3 ps at FF against the slice view's longest clock path,
because the spine's path slows more from FF to SS than the slices' and the
routed tree comes later than its estimate (clock budget, Changes for release
1.5). Each buffer of the chain
takes the SLVT size (``BUFx2``, ``BUFx6f``, ``BUFx12f`` or ``BUFx24``) that
brings the spine nearest its aim at the worse corner. The spine's SRAM clock
pins are aimed 6 ps ahead of its registers.

At both levels, once the tree is built, each clock gate or leaf buffer whose
registers come more than 4 ps from its level's mean register clock at SS is
evened out. It takes whichever of its own sizes, the sizes of the root buffer
behind a gate, a delay buffer ahead of it or a move one level up the tree
brings its registers nearest the mean. Without this step the slice's tree on
the placement with spare cells spread its registers over 30 ps at SS. In the
slice, a clock ECO on the routed layout then times the slice on sign-off's
extraction and gives each SRAM's feed and pin buffer the threshold voltage
(SLVT or LVT, which share footprint and pins) with the least spread over the
registers and that SRAM, within the SRAM's lead window at both corners.
Trunks use a rule of double width and double spacing, on M5 in the slice and
on M6 and M7 at the top.

Each register bank with an enable has an ICG cell behind the ``clock_gate``
wrapper, with its test enable on ``scan_en``. Each SRAM, the spine's two
since release 1.2 and the slice's four since release 1.3, has an ICG cell of
its own in its wrapper, enabled by the access enable that also drives the
macro's chip enable, so the macro is clocked only in cycles with an access.
The layout puts a buffer between the ICG and the SRAM clock pin, because the
ICG cell is too weak for the macro's 25 fF pin, and feeds the ICG from a
buffer of its own, on the spine's root net at the top and on the slice's
SRAM branch in the slice, as the SRAM pin was fed before. The ICG and the
pin buffer are placed from the SRAM's clock pin. The SRAM clock pin stays the
sink that is aimed ahead of its level's registers and that counts in the skew
and hold budgets. These SRAM gates are left out of the steps that build and
even out the gated branches. In the slice, the pin buffer, the gate and the
feed buffer stand in a line from the SRAM's clock pin on the side that its
pins face, 1.5 um apart, and the tree stage tries the feed buffer on the
nearest nets of every depth of the register tree. It keeps the net and size
that bring the SRAM pin closest to the middle of the 2 to 20 ps window ahead
of the slice's mean register at both corners, and stops if either corner
falls outside it. The routed tree brings the SRAM pins 5 to 14 ps further
ahead than the stage's estimate, because the register tree's wires grow
more than the short SRAM branch. An aim of 6 ps therefore gave 22 ps at SS
after routing, over the line, and was dropped (clock budget). The SRAM clock pins are taken off
the macro tree that the tree builder would give them and are hung on the
register tree, up to 20 ps early.

Budget
~~~~~~

Insertion is measured at SS from extracted parasitics without derate, from the
clock port on the west edge.

========================================================= ==================
Segment                                                   Budget
========================================================= ==================
Clock port to each slice's clock pin                      300 ps
Slice clock pin to its registers and SRAM clock pins      230 ps
Insertion at any sink                                     530 ps
Insertion with the 5% late derate                         560 ps
========================================================= ==================

The late derate raises 530 ps to 557 ps, rounded to 560 ps, which leaves 35 ps
below the 595 ps limit. The slice's 230 ps covers the longest path from its
clock pin, about 238 um to the far corner.

Skew is the spread of propagated clock arrival over all sinks of both levels,
SRAM clock pins included. It is measured at SS and at FF from extracted
parasitics, without derate, because OCV is part of the timing checks.

========================================================= ==================
Contribution                                              Budget
========================================================= ==================
Spread of the registers within a slice                    25 ps
Spread between the four slices' branches                  10 ps
Spine sinks outside the boundary groups, against the      20 ps
slices' mean, on either side
Boundary groups against the slices' mean                  the window under
                                                          Slice boundary
SRAM clock pins early against their registers             20 ps
Planned total                                             75 ps
Spare                                                     25 ps
========================================================= ==================

The contributions are added whole, which bounds the worst pair of sinks (an
SRAM clock pin early in the earliest slice against a late spine register).
The SRAM clock pins have a line of their own, so the spread within a slice
counts its registers alone. Counted with its SRAM pins, each slice spreads
25.2 ps at SS in run r09, against 23 ps in run r07.
The planned total counts the spine's ordinary sinks. The boundary groups may
use their whole window, but the 100 ps skew limit over every sink still
applies and is the tighter bound at the window's far edges.
ASAP7 has a single RC set, so wire delay does not scale with the corner while
cell delay does. A tree balanced at SS therefore moves by about 12 ps at FF,
and the spare covers that.

The SRAM line limits how early an SRAM clock pin may come and sets no lower
bound, so a late SRAM clock pin also passes it. In run r12 each slice's SRAM
clock pins lead its mean register by 18 ps at both corners, and the spine's
two SRAM clock pins, each now behind its own clock gate, lead the spine's mean
register by 3 ps at SS and 9 ps at FF (10 and 17 ps in run r09). In run r07 the spine's came 3 ps after it at SS. Their inputs' hold is
closed by the hold buffers (see SRAM hold).

The clock budget by sink group is:

============================== ============== ============== ============== ============
Sink group                     Top tree adds  Level adds     Planned        Measured
============================== ============== ============== ============== ============
Slice registers                300 ps         230 ps         530 ps         345 to 362 ps
Slice SRAM clock pins          300 ps         210 to 230 ps  510 to 530 ps  333 to 344 ps
Spine registers                510 to 550 ps                 510 to 550 ps  321 to 382 ps
Spine SRAM clock pins          510 to 530 ps                 510 to 530 ps  351 ps
============================== ============== ============== ============== ============

The last column is the extracted arrival at SS without derate from run r12.
The trees came out shorter than planned (the top adds 170 to 171 ps to a
slice's pin, and a slice adds 168 to 193 ps). The spine registers' range
includes the two boundary groups below. The Clock budget gives both corners
by group.

Slice boundary
~~~~~~~~~~~~~~

Each slice port is registered on both sides. With equal clocks the boundary
misses hold at FF by up to 16 ps. The launch flop's clock-to-output (about
34 ps) and the short wire do not cover the capture flop's hold time, the
derate on the unshared parts of the two clock paths and the 8 ps hold
uncertainty. Two groups of spine registers are therefore clocked apart from
the slices, and the top's sign-off configuration lists them as offset on
purpose:

=============== ============================ ====================================
Group           Registers                    Clock
=============== ============================ ====================================
Tone launch     ``u_spine.u_fanout.slice_*`` later than the slice registers that
                                             capture ``tone_*`` and ``rst_n``
Metric capture  ``u_spine.u_sum.capture_*``  earlier than the slice registers
                                             that launch ``pm_*``
=============== ============================ ====================================

The offset of a group (off) is the clock arrival at its registers without
derate less the mean clock arrival at the four slices' registers (m). Its
window follows from the slice's port budgets, which are derived first.

A boundary path has one period less the 30 ps setup uncertainty, 911 ps, from
m to the next edge at m. The slice's constraints divide it: ``tone_*`` and
``rst_n`` may arrive up to Bt after m, and ``pm_*`` must be ready Bm before
the next edge at m, which leaves Bm to the spine. Each side needs the share
below at SS, measured on the layouts of release 1.0 (run r08) with the
sign-off extraction, and the rest is split about evenly:

================== ============ ============ ======= ============ ============ ============
Path               Slice needs  Spine needs  Spare   Budget       Slice keeps  Spine keeps
================== ============ ============ ======= ============ ============ ============
``pm_*`` setup     170 ps       231 ps       510 ps  Bm = 480 ps  261 ps       249 ps
``tone_*`` setup   134 ps       147 ps       630 ps  Bt = 460 ps  317 ps       313 ps
================== ============ ============ ======= ============ ============ ============

The slice's need is 911 ps less the old budget of 150 ps and the slice's own
setup slack against it (590.9 ps on ``pm_*`` and 627.4 ps on ``tone_*`` and
``rst_n``). The spine's need is the largest share that ``make check-boundary``
finds over the paths (see below): the old 150 ps plus the 81.2 ps by which the
worst metric path missed it, and 150 ps less the 3.5 ps that the tightest tone
path had left.

Hold is split at FF in the same way. The slice's outputs change no earlier
than 29 ps after m (21.2 ps of hold slack against a hold of 0 ps and the 8 ps
uncertainty), and the spine's capture registers had 13.2 ps to spare with a
hold of 0 ps, so ``pm_*`` now hold 10 ps after m (an output delay of -10 ps).
The slice needs the tones held 15 ps after m (14.9 ps of slack against
30 ps), and the spine's fan-out registers held them 7.4 ps longer than 30 ps,
so ``tone_*`` and ``rst_n`` now hold 26 ps.

For a tone path with the spine's part D (clock-to-output of the fan-out
register, its QN inverter and the wire to the slice pin) and the slice's
part s, flat timing and the slice's own check require:

.. code-block:: text

   flat setup     m + off + D + s  <=  T + t_capture - setup - 30
   slice setup    m + Bt + s       <=  T + t_capture - setup - 30

The capture register's setup time and the 30 ps setup uncertainty stand on
both sides and cancel, so the boundary holds when off + D is at most Bt.
Hold works the same way, with the slice register's hold time and the 8 ps
hold uncertainty cancelling, and needs off + D of at least 26 ps. For a metric
path the slice's own check already takes the 30 ps and 8 ps uncertainties at
its pin, so the spine's part D (the wire from the slice pin to the capture
register) only has to meet the capture register's setup against Bm and its
hold against the 10 ps for which ``pm_*`` hold.

Flat timing derates both clock paths by 5% from the end of the trunk at the
die centre, where the spine's branch and the slice's branch part. The slice's
own check already derates its tree below the clock pin on both sides (its
reference register late and its own register early), so what is left is 5%
of the top's arm from the trunk to the slice pin (a) on each side, 0.1 a in
all, and 5% of the offset itself. The slice's check of its outputs also
removes the pessimism of the clock path that its launch register shares with
its reference register (c), which flat timing does not give, so c is charged
to the metric paths. The four conditions are:

.. code-block:: text

   tone setup      1.05 off  <=  460 - D_max - 0.1 a
   tone hold       0.95 off  >=  26 - D_min + 0.1 a
   metric setup    0.95 off  >=  D_max + setup - 480 + 0.1 a + c
   metric hold     1.05 off  <=  D_min - hold + 10 - 0.1 a - c

The windows take the figures of the routed levels of run r07 and an
allowance for the spine's part D that covers the longest part measured since,
except the slice's credit c, which ``make check-clock-skew`` reads from the
built slice at each corner (as ``make check-boundary`` does) and from which it
works out the metric window each time. The arm a runs to the latest slice
clock pin (``u_slice2``), and setup and hold are the largest that the timer
applies at the 404 capture registers:

=================================================== ========== ==========
Figure                                              SS         FF
=================================================== ========== ==========
Slices' mean register clock (m)                     355.4 ps   224.5 ps
End of the trunk                                    73.7 ps    42.3 ps
Latest slice clock pin                              168.6 ps   102.4 ps
Arm derate (0.1 a)                                  9.5 ps     6.0 ps
Slice's common-path credit on ``pm_*`` (c), r20     27.7 ps    5.6 ps
Tone D_max, allowance                               150 ps     90 ps
Tone D_min, the shortest tone path                  68.4 ps    36.6 ps
Metric D_max, allowance                             200 ps     120 ps
Metric D_min, a capture register at the pins        0 ps       0 ps
Capture setup of the ``SDFHx1`` scan flop           39.5 ps    18.7 ps
Capture hold of the ``SDFHx1`` scan flop            6.9 ps     6.1 ps
=================================================== ========== ==========

D includes the 5% data derate. Each window is rounded inwards to whole
picoseconds, the metric window with the slice of run r20:

=============== ================ =================
Group           SS               FF
=============== ================ =================
Tone launch     -34 to +286 ps   -4 to +346 ps
Metric capture  -214 to -33 ps   -347 to -8 ps
=============== ================ =================

Hold sets the near edge of each window and setup the far edge. For the
metric group the hold edge is tighter at SS than at FF, because the arm's
derate and the slice's credit grow with the slower cells. An offset made of
buffer delay grows with the cells from FF to SS, so an offset that is set at
FF moves towards the far edge of the tone window at SS.

The windows bound the groups as a whole, and ``make check-boundary`` then
holds each path to the four conditions at its own register's offset, with its
own D, setup and hold. It times the routed top with the slices as their
timing views, as the top's own sign-off run does, on the sign-off
extraction, and takes m and c from the routed slice (the reference register
of the slice's budgets, and the largest common-path credit on ``pm_*``).
Release 1.5 (run r20) gives, with release 1.2 (run r12) below it:

============ =============== =============== =============== ===============
Corner       Tone setup      Tone hold       Metric setup    Metric hold
============ =============== =============== =============== ===============
SS           306.3 ps        63.4 ps         277.7 ps        12.5 ps
FF           381.1 ps        18.3 ps         369.6 ps        30.6 ps
SS, r12      323.1 ps        60.0 ps         288.7 ps        3.3 ps
FF, r12      393.5 ps        12.9 ps         369.0 ps        20.6 ps
============ =============== =============== =============== ===============

Each figure is the least margin over the 148 tone or 404 metric paths, that
is, how far the tightest path lies inside its condition. The spine's part
with the late derate is 83.5 to 109.4 ps on the tone paths and up to
92.6 ps on the metric paths at SS (run r20). The metric hold at SS is the
tightest, because the arm's derate and the slice's credit (27.7 ps) both
count against it, while at FF, where hold binds in every timing run, it has
30.6 ps.

No boundary path relies on flat timing to fit its budget. The check fails on
the budgets of release 1.0 (``make check-boundary-fault``), under which 70
metric paths of the release 1.5 layout miss the setup condition at SS, and
the check counts 73 paths outside their budget.

The window also leaves out the timer's own spread between early and late
clock arrival, up to 20 ps at the slice registers and 21 ps at the tone launch
registers at SS in run r07.

SRAM hold
~~~~~~~~~

The fakeram needs 50 ps of hold at all corners. An early SRAM clock helps, but
at FF its lead in run r12 is only 18 ps at the slices' SRAMs and 9 ps at the
spine's (17 ps in run r09), so the SRAM inputs still miss hold without buffers. This is the
reason for the two buffers an input and the strip beside each pin edge in the
floorplan.

Power
-----

======= =========================================================== ==============
Level   Grid                                                        Static IR
======= =========================================================== ==============
Slice   M1 and M2 rails, M5 straps over logic and SRAMs. The SRAM   0.8%
        supply pins are M4 stripes. The M5 straps are the slice's
        supply pins
Top     Rails and M5 straps in the band, M6 and M7 straps that      1.2%
        reach the slices' M5 pins, and an M8 and M9 mesh fed on M9
======= =========================================================== ==============

The limit is 2% per rail. A slice's drop is measured from its M5 pins, and
those pins sit at whatever voltage the top grid delivers, so the two levels'
drops add and their budgets share the limit. The top grid carries the current of all
four slices from the M9 feed points down to the slices' M5 pins, so it gets the
larger share.

The top-level drop analysis draws each slice's full power at that slice's M5
pins, the cells' power from the slice's sign-off run plus 12 mW for its four
SRAMs. The analysis takes a slice's current in at one point of each of its
51 pin shapes, so about 1.3 mA passes each via between a slice pin and the
M6 strap above it, and from there up the M7 straps to M8. The top grid is
therefore denser over the slices than in the band:

=========== ================================ ================================
Layer       Band                             Over each slice
=========== ================================ ================================
M5          0.12 um straps, 5.4 um pitch     the slice's own pins
M6          0.288 um straps, 5.4 um pitch    0.544 um straps, 2.7 um pitch
M7          0.544 um straps, 10.8 um pitch   0.544 um straps, 5.4 um pitch
M8, M9      1.6 um straps, 10.8 um pitch     the same
=========== ================================ ================================

Each rail's pitch is the one given, and the two rails alternate. The band
keeps its sparser M6 and M7 for signal routing. With the band's grid over the
slices too and M8 and M9 at 21.6 um, the top's drop was 2.40% (r05).
The plan allowed each ``fakeram_256x128`` 3 mW and each ``fakeram_256x64``
2 mW, 52 mW in all. The sign-off's power analysis adds these figures to what
the SRAMs' Liberty views give (the limits' macro allowance).

Strap widths and via arrays are also to be checked for current density from
the current files of the sign-off drop analysis. The kit's technology LEF gives
no current limits, so the limits for that check are still to be chosen.

Measured power
~~~~~~~~~~~~~~

The power of each level was measured in the workload run at TT on the routed
netlists with the sign-off extraction, and split by group with
``make power-groups`` (run r12, the whole recorded sign-off of release 1.2).
Each flop's clock-pin power counts as sequential; the clock group holds the
tree's buffers and the clock gates. In mW:

================= ======= ========= ========== ========= ========
Slice group       Cells   Internal  Switching  Leakage   Total
================= ======= ========= ========== ========= ========
Clock             497     1.171     1.465      0.024     2.661
Sequential        5,376   6.180     0.720      0.015     6.916
Combinational     20,671  2.922     3.937      0.043     6.902
Macro (4 SRAMs)   4       11.438    0.020      0.516     11.974
Instances         26,548  21.711    6.143      0.598     28.452
SRAM allowance                                           12.000
Slice                                                    40.452
================= ======= ========= ========== ========= ========

The top's ``power_mw`` is 174.790 mW, the four slices at 40.452 mW each
included, so the top level's own power is 174.790 - 4 x 40.452 = 12.984 mW
(18.854 mW in release 1.1, run r10; the target is 17.0 mW):

================= ======= ========= ========== ========= ======== ==========
Top level's own   Cells   Internal  Switching  Leakage   Total    Release 1.1
================= ======= ========= ========== ========= ======== ==========
Clock             1,105   1.337     1.333      0.055     2.725    2.962
Sequential        8,806   3.820     0.217      0.025     4.062    4.042
Combinational     31,765  0.728     1.053      0.105     1.886    1.873
Macro (2 SRAMs)   2       0.053     0.001      0.258     0.312    5.977
Instances         41,678  5.937     2.604      0.443     8.984    14.854
SRAM allowance                                           4.000    4.000
Top level                                                12.984   18.854
================= ======= ========= ========== ========= ======== ==========

Almost all of the saving is in the spine's SRAMs. Their Liberty views charge
1.345 pJ to the clock pin on every edge, and release 1.1 clocked them in
every cycle; release 1.2 clocks each SRAM only in cycles with an access
(Clocking), which takes their internal power from 5.718 to 0.053 mW. The
sequential group stays at 4.06 mW with 1,257 fewer flops (why was not
analysed further), and the clock group is 0.24 mW smaller. Of the
whole receiver's 174.8 mW, the four slices take 161.8 mW and their 16 SRAMs,
with the allowance, 95.9 mW of that. The SRAM figures rest on typical-only
views and the plan's allowance, so they are estimates.

Slice power study
~~~~~~~~~~~~~~~~~

In the workload run at TT (run r12) a slice draws 28.452 mW in its instances
plus the 12 mW SRAM allowance. The workload keeps the slice's data path busy:
a tap reaches ``metric_acc`` in 98.3% of cycles, so gating on the valid bits
alone saves little. Three figures of the run decide what can be saved:

* Each ``fakeram_256x128`` is clocked in every cycle and draws 2.86 mW of
  internal power (1.345 pJ on each clock edge), 11.438 mW for the four. Each
  of them has an access (``ce_in`` high) in 1.84% of cycles: the words of the
  first symbol of a coherent pair are written, and a second symbol reads them
  back three words an antenna.
* Taps whose metrics are not sent (the first symbol of a coherent pair, whose
  taps are only stored) are 15.0% of the taps (6,912 of 46,080). ``metric_acc`` still multiplies
  and accumulates them. Its two accumulator chains (1,392 flops) draw
  2.776 mW, and its six multipliers switch with every new tap. The unit
  draws 6.439 mW in all (r14).
* 436 flops on ungated clocks change in fewer than one cycle in four and draw
  0.596 mW (``make slice-power``, run record r14). Most are pipeline
  registers without an enable (tags, scales and reset lines). Only the first
  taps held for the cross terms (``held_i``, ``held_q``, 68 flops, 0.089 mW)
  load under a rare enable, in one cycle in twelve. The upper bits of the
  energy chain change as rarely, but the chain's words rotate in every cycle
  with a tap.

================================================ ============ ===================================
Candidate                                        Saves (est.) Cost
================================================ ============ ===================================
Clock each tap-store SRAM only in cycles with    11.2 mW      4 ICG cells and 4 pin buffers;
an access                                                     the SRAM clock pin gets a gate
                                                              and a buffer in its path
Hold ``tap_store``'s sum and ``metric_acc``'s    0.4 to 0.8   1 ICG cell, 3 gate enables widened
accumulators through taps whose metrics are not  mW           by one bit; no new data path
sent
Gate ``held_i`` and ``held_q`` by their enables  0.07 mW      2 ICG cells, 68 fewer enable muxes
Hold the multipliers' operands while             below 0.1 mW 1 ICG cell; idle taps are 1.7% of
``metric_acc`` has no tap                                     cycles in the workload
Gate the other rarely changing registers         below 0.2 mW a new enable for each group, most of
                                                              them pipeline stages without one
================================================ ============ ===================================

The first three are made. The SRAM gate is the same as the spine's (Clocking):
an ICG cell in ``sram_256x128``, enabled by the access enable that also drives
the chip enable, with its test enable on ``scan_en``. The enable comes from
the store's registered requests through one OR and one compare, well inside
the ICG's setup at SS. The layout drives the SRAM clock pin through a buffer
beside it and aims the pin inside the same lead window as before, so the
hold buffers at the SRAM inputs keep their budget at FF.

Holding the sum and the accumulators rests on the tag: the send bit is one
value for every antenna and tap of a symbol, a sent symbol starts with its
first antenna, whose taps overwrite each accumulator with its rounding term,
and the accumulator chains have no fixed position (a shift's sum is written
at the tail and comes back to the head twelve taps later). A symbol that is
not sent then leaves the chains, the sum and the multipliers' operands as
they were, and no metric that leaves the slice changes. The tap line and
the valid and tag pipeline stay clocked in every cycle, and the held taps
load at taps 0 and 1 of every antenna, sent or not, so a sent antenna never
meets a held tap of an earlier symbol. Each cross accumulator takes the send
bit of its own product's tap, which stage l - 1 of the energy term's align
line holds for lag l, so no register is added (DR-36).

The estimate for the slice is 40.45 - 11.23 - 0.42 to 0.8 - 0.07 = 28.4 to
28.8 mW against the target of 29.0 mW. The SRAM gates alone would leave
29.2 mW, so the target rests on the two smaller changes as well (DR-37). Multiplying idle taps and the other rare
registers are left as they are, because their savings in the workload are
below the accuracy of the estimate.

Measured power of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rebuilt slice draws 27.814 mW in the workload run at TT (run r15, the
whole recorded sign-off of release 1.3), 15.814 mW in its instances and the
12 mW allowance, against the 29.0 mW target and the estimate of 28.4 to
28.8 mW. By unit (``make slice-power``, which gives each logic cell the unit
of the registers that its output reaches), in mW:

================== ========== ========== ==========================================
Unit               r12 (r14)  r15        Change
================== ========== ========== ==========================================
``tap_store``      12.527     1.251      SRAM clock gates, sum held when not sent
``metric_acc``     6.439      5.529      accumulators held, held taps gated
``dft12``          5.295      5.242
Clock tree         2.593      2.205      four SRAM clock pins no longer toggle
``ingress``        1.127      1.143
``seq_strip``      0.263      0.266
``slice_egress``   0.197      0.168
Other              0.011      0.010
Instances          28.452     15.814
Slice              40.452     27.814     with the 12 mW SRAM allowance
================== ========== ========== ==========================================

By group:

================= ======= ========= ========== ========= ======== ==========
Slice group       Cells   Internal  Switching  Leakage   Total    r12
================= ======= ========= ========== ========= ======== ==========
Clock             462     0.946     1.311      0.022     2.279    2.661
Sequential        5,376   5.705     0.649      0.015     6.370    6.916
Combinational     17,738  2.713     3.671      0.042     6.426    6.902
Macro (4 SRAMs)   4       0.214     0.009      0.516     0.739    11.974
Instances         23,580  9.578     5.641      0.594     15.814   28.452
SRAM allowance                                           12.000   12.000
Slice                                                    27.814   40.452
================= ======= ========= ========== ========= ======== ==========

Each tap-store SRAM's clock now toggles in 1.84% of cycles, and its internal
power falls from 2.859 to 0.053 mW. The slice came out 0.6 to 1.0 mW below
the estimate, because ``metric_acc`` saved 0.91 mW with its held operands
and accumulators, more than the 0.42 mW of the accumulators alone, and the
clock tree 0.39 mW, which the study did not count.

The block draws 124.208 mW (174.790 mW in run r12). The top level's own
power is 124.208 - 4 x 27.814 = 12.954 mW against its 17.0 mW target, by
group 2.758 mW clock, 4.050 mW sequential, 1.835 mW combinational and
0.311 mW in its two SRAMs, plus their 4 mW allowance (``make power-groups``,
run r15). The spine is not changed, so these stay within 0.04 mW of release
1.2's.

Measured power of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's layout is release 1.4's, and the cases of release 1.5 give it
27.903 mW in the workload run at TT (run r20, the whole recorded sign-off of
release 1.5), against the 29.0 mW target and 28.055 mW in release 1.4 (run
r18), whose workload had more users in each slot. By group (``make
slice-power``), in mW:

================= ======= ========= ========== ========= ======== ==========
Slice group       Cells   Internal  Switching  Leakage   Total    r18
================= ======= ========= ========== ========= ======== ==========
Clock             531     1.071     1.357      0.022     2.449    2.448
Sequential        5,434   5.651     0.652      0.015     6.317    6.380
Combinational     18,512  2.735     3.613      0.049     6.397    6.488
Macro (4 SRAMs)   4       0.214     0.009      0.516     0.739    0.739
Instances         24,481  9.672     5.630      0.601     15.903   16.055
SRAM allowance                                           12.000   12.000
Slice                                                    27.903   28.055
================= ======= ========= ========== ========= ======== ==========

The groups are the sign-off's, which count the 58 spare flops as sequential
and the other spares as combinational. The 899 spares draw 0.0013 mW, all of
it leakage. The block draws 124.276 mW, so the top level's own power is
124.276 - 4 x 27.903 = 12.665 mW against its 17.0 mW target, by group
2.695 mW clock, 4.001 mW sequential, 1.656 mW combinational, 0.311 mW in its
two SRAMs and 0.002 mW in its 1,116 spares, plus the SRAMs' 4 mW allowance
(``make power-groups``, run r20).

Scan
----

All registers are mux-D scan flops (SDFH). The flops are swapped after the
floorplan, and the chains are stitched by location after a first global
placement. Each chain starts and ends within its level.

=============== ========== ====================================================
Chains          Level      Top-level ports
=============== ========== ====================================================
0 to 7          spine      ``scan_in[7:0]``, ``scan_out[7:0]``
8+8k to 15+8k   slice k    ``scan_in[15+8k:8+8k]``, ``scan_out[15+8k:8+8k]``
=============== ========== ====================================================

SDFH has only an inverting output, so each flop inverts the data that passes
it, and a chain of odd length delivers its data inverted. A scan test leaves the
first-symbol flags, the held taps and the SRAM contents random, so a reset
must come between a scan test and traffic (DR-42). In ``shift`` the
clock gates are transparent through their test enable. ``scan_en`` reaches
the flops through a buffer tree. A scan shift simulation checks each chain.

Slice port budgets
------------------

The slice's port budgets are set in the slice constraints and held to by the
slice's sign-off configuration. They count from the mean clock arrival at the
slice's registers (m). The boundary flops are the LVT scan flop ``SDFHx1``.
The section Slice boundary derives the split of each path and the window that
each budget allows the spine's registers.

===================== ======== ======== ===================================================
Ports                 Max      Min      Derivation
===================== ======== ======== ===================================================
``tone_*``, ``rst_n`` 460 ps   26 ps    The slice needs 134 ps of the 911 ps at SS and the
                                        spine 147 ps, and the rest is split about evenly.
                                        At FF the slice needs the tones held 15 ps and the
                                        spine's fan-out registers hold them 37 ps, and
                                        26 ps splits the difference (Slice boundary)
``pm_*``              480 ps   -10 ps   The slice needs 170 ps of the 911 ps at SS and the
                                        spine 231 ps, and the rest is split about evenly.
                                        At FF the outputs change 29 ps after m at the
                                        earliest, and holding them 10 ps gives the spine's
                                        capture registers about half of that (Slice
                                        boundary)
``scan_en``,          530 ps   0        The top's 380 ps input budget plus at most 150 ps
``scan_in`` (func)                      of top-level wiring and buffers
``scan_out`` (func)   570 ps   0        The top's 420 ps output budget plus 150 ps
scan ports (shift)    3,150 ps 0        The top's 3,000 ps shift budget plus 150 ps
===================== ======== ======== ===================================================

Every scan output is driven by a buffer of its own beside the last flop of its
chain, so no functional output shares its net with a scan output.

At the top, ``rst_n`` and ``scan_in`` have 380 ps and ``scan_out`` 420 ps in
``func``, and every port has 3,000 ps in ``shift``.

Verification
------------

A bit-exact reference model comes before the RTL and writes the expected words
of each case. It also checks the recursion against a search over all
hypotheses, at most 64 an RB because the users' candidates are distinct
shifts. The self-checking top-level testbench tests each slice where it
stands and checks on each RB-symbol that the HARQ latency is at most 75
cycles. Its runs are:

=========== ======================================================================
Run         Contents
=========== ======================================================================
basic       Single, coherent and hopped allocations, all formats, the rejected
            format, zero and six users, gaps in ``tone_valid``
ring        Six one-bit users and three interleaved two-bit users at width 1,
            one-bit users as close as the slot entry check takes at widths 2
            and 3, random RBs at widths 1, 2 and 3, and exact metric ties
            between candidates of one user, with and without candidate 0, in
            rings of five and six users whose user 4 is SR-only
dtx         Silent users beside strong neighbours, a delayed path that falls
            between two users as close as the check takes, and shares exactly
            at the DTX threshold and one step to either side in share, noise
            and threshold, with the noise from the uncovered shifts or from the
            floor
pairs       Staggered coherent pairs, crossed hops, a second symbol whose first
            was not sent again, and a slot rewritten between its pair's symbols
fullscale   Full-scale tones on all 64 antennas, single and coherent, at two
            metric scales
reset       Resets of one to six cycles in mid-traffic, each followed by an
            RB-symbol in the first cycle after it, a reset just before an RB's
            decisions would leave, and a configuration word right after a reset
pairreset   Reset between the symbols of a coherent and of a hopped pair, a
            truncated first symbol followed by its second, and resets in either
            symbol's tones, between the symbols and while the decisions are
            made, each followed in the first cycle by a configuration word or
            an RB-symbol and then by both pairs whole
framing     A missing start bit on one stream, RB-symbols beyond the header's list,
            configuration words that differ on one stream, and a slot that the
            spine rejects while the slices take it
workload    At least 40 RB-symbols back to back over several PUCCH symbols
slots       All 20 slots as coherent and hopped pairs, flags cleared by each
            kind of table word between the symbols, a first symbol followed at
            once by a second, and status words queued behind decisions, once
            filling the queue from five words to eight with its head at entry 5
margins     Near ties between hypotheses and windows at every shift, so that
            each bit of the metrics and the comparisons decides some RB
powerup     A first reset of one cycle, six cycles after power-up, with no word
            from the power-up state leaving after it, then a configuration word
            in the first cycle after the reset, a single and a coherent pair
paircuts    Coherent first symbols cut two tones into antennas 1 to 4, each
            followed at once by a second symbol whose first read of SRAM 0
            meets the cut symbol's last write, and a single, a first hop and a
            coherent second symbol cut after 1 to 191 words, each followed at
            once by a coherent first symbol whose second symbol comes later
overlap     Entries in which a candidate of one user lies in the window of
            another's (design review DR-1 and DR-2 at widths 2 and 3, in
            singles and both kinds of pair, the mod-12 wrap, users two shifts
            apart at width 3, four-candidate users beside another user), each
            rejected with code 1 and no decision, rejected pairs whose slot is
            then rewritten to an accepted entry, the closest accepted entries
            with delayed paths, and DTX at the fewest uncovered shifts and at
            none, each decided as sent
=========== ======================================================================

The ``paircuts`` run holds the two boundaries that design review DR-38 and
DR-39 worked through by hand, and ``overlap`` the slot entry check's window
rule. The sign-off bench takes twelve runs at most, which the design
description already holds, so these two run in ``make bench``
(``BENCH_OWN_RUNS``) and in the own checks only. The case generator holds
every user of each RB that a run means to decode to the bits sent, and each
rejected entry to code 1 and no decision words.

The workload run prints ``FIGURE rb_cycles`` and ``FIGURE harq_latency``,
which must not exceed 192 and 75. The project's own scripts cover what the
sign-off command does not measure:

* a scan shift simulation through each chain,
* a four-state simulation in which no control output is unknown after reset,
* fault injection at the slice boundary, which must raise code 6,
* flat timing with extracted parasitics across both levels,
* skew and insertion over all sinks at SS and FF,
* the hold-buffer area and the SLVT share,
* the floorplan (utilization, outline, pin sides, macro orientation, channel
  width, chains and routing layers),
* every slice word of every case against release 1.2's RTL, in value and
  cycle (``make check-slice-words``), which catches a slice change that the
  decisions hide. A counter in each slice's ingress also gives each case's
  sent RB-symbols cut short and followed at once by a coherent first
  symbol, and the check fails if ``paircuts`` has none,
* the read timing of every gated SRAM (``make check-sram-reads``): a monitor
  in each SRAM wrapper replaces the read data with X, and in a second pass
  with a random word, in every cycle except the one after a read, and every
  case must still give its words. A counter in each tap store gives each
  case's reads that meet a write in the same SRAM, and the check fails if
  ``paircuts`` has none.

Each of these has a fault target that must fail on a broken input.

The sign-off command's mutant runs leave three mutants alive, one in the
slice (29 of 30 caught over all modules, 20 of 20 in control logic) and two
at the top (29 of 30 and 19 of 20, run r06). No sequence at the ports shows
any of them, by the reasoning below, which was done on the RTL and has not
been proved by a tool.

=============================== ===================================================
Mutant                          Why no port shows it
=============================== ===================================================
Inverted clock on the clock     The gate then loads entry 17 half a cycle early
gate of slice table entry 17    from the same registered word. The entry is read
                                only on an RB start word, and a table write never
                                comes with an RB start, so no read falls in that
                                half cycle.
``tail[2]`` stuck at 1 in the   The mutant is in the compare that writes the sixth
egress queue's write select     word taken in one cycle into entry 1. It acts only
                                when six status sources raise a word in one cycle
                                while the queue's tail is at entry 0. The ingress
                                drop and the ignored-word status need an RB start
                                and a configuration word in the same cycle, which
                                cannot happen, and the slice mismatch status
                                (code 6) is never raised, so at most five can
                                coincide. The ``slots`` run raises five at once.
``sum_mismatch`` stuck at 0     All four slices take their control bits, reset and
                                configuration from stream 0, so their metrics
                                never differ from the spine's expectation in valid
                                or shift. Code 6 is a fault indicator that no port
                                sequence can provoke.
=============================== ===================================================

The two top-level survivors are caught once a fault is forced at the slice
boundary. ``make check-slice-fault`` runs the bench on the RTL with
``tb/slice_fault.sv`` bound into it. That module forces slice 1's
``pm_shift`` on one word of one RB-symbol and its ``pm_valid`` on one word of
another, and the ``mismatch`` case expects code 6 with slice 1's mask bit for
both RB-symbols, no decision word for them, and normal decisions for the
RB-symbols after them. The second forced RB-symbol raises its code 6 in the
same cycle as codes 1, 2, 3, 4 and 8, with the queue's tail at entry 0. The
same case fails without the force. ``make check-slice-fault-mutants`` applies
each survivor, written out as a patch in ``tests/faults/``, to a copy of the
RTL, and the forced run fails on both. The sign-off bench cannot hold this
run, because the sign-off command rejects a bench that reaches inside the
design, and its mutant and gate-level models are flattened, so the slice
ports do not exist there under their RTL names. The sign-off command's own
mutant figures therefore still count both as survivors. Its faults check
plants both patches and runs the slice-fault check on them, so the whole
sign-off run of the top shows them caught.

Further draws with seeds 1 and 2 leave more survivors, which run record r07
argues one by one. Three of them had neither a test nor an argument in
release 1.0. The ``pairreset``, ``dtx`` and ``ring`` runs gained cases for the
behaviour that each serves (resets at nine points of two-symbol allocations,
each followed in the first cycle by an access; shares exactly at the DTX
threshold and one step to either side; exact metric ties between the
candidates of one user). All three still survive their draws of release 1.1
(seed 1: 26 of 30 over all modules and 18 of 20 in control logic, as before;
seed 2: 28 of 30 and 20 of 20, as before), and the reasoning below, done on
the RTL and not proved by a tool, says why no port sequence shows them:

=============================== ===================================================
Mutant                          Why no port shows it
=============================== ===================================================
``u_slice2`` tap store          The register only passes the reset on to the metric
``sum_rst_n`` stuck at 1        accumulator and the egress, where it clears valid
(seed 1, 95)                    bits. At the edge that loads ``sum_rst_n`` with 0,
                                the same ``tap_rst_n`` loads ``sum_valid`` with 0,
                                so a valid bit is already 0 whenever its reset is.
                                Each later stage loads its valid from the stage
                                before and clears it on that stage's delayed
                                reset, and valid and reset pass the same number of
                                registers, so a cleared valid always meets its own
                                delayed reset and the clear changes no loaded
                                value. Every valid bit, clock-gate enable and
                                ``pm_*`` word therefore takes the same value in
                                every cycle
``ml_search_dtx`` noise phase   The mutant turns ``count >= 1`` into ``count >= 0``,
from count 0 (seed 1, 101)      so the noise phase also holds at the idle count 0.
                                There the noise reader selects ``one_hot(count -
                                1)``, shift 15, which is no tap, so the noise sum
                                adds 0. The share readers that the phase turns off
                                feed registers whose gate opens only at counts 15
                                to 24, the noise base loads only at count 13, and
                                count 1 reloads the sum first. No register takes
                                another value in any cycle
``ml_search``                   Bit 1 is already set for a one-bit user (two
``candidate_count[4]`` bit 1    candidates). A two-bit user goes from four to six
stuck at 1 (seed 2, 5)          candidates, which changes no compare, because no
                                index compared with the count exceeds 3. Only an
                                SR-only user 4 changes, from one candidate to
                                three, and all three lie on candidate 0's shift
                                with its metric, energy and window. In the step
                                that joins user 4, states 1 and 2 get state 0's
                                score and valid bit. In the next step every
                                compare of priors 0 to 2 ties, and a tie goes to
                                the lower index, so the winning path runs through
                                candidate 0 and every decision word is unchanged
=============================== ===================================================

Further draws of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draws with seeds 1 and 2 were repeated on the release 1.2 RTL, each with
``signoff run --only mutants --seed N`` and an output folder of its own. At
the top, seed 1 catches 25 of 30 over all modules and 19 of 20 in control
logic, and seed 2 catches 28 of 30 and 20 of 20, or 29 of 30 with the
``slots`` run described below. The slice's draws catch 28 of 30 (seed 1) and
29 of 30 (seed 2), with 20 of 20 in control logic. The mutant numbers below
are those of the release 1.2 RTL. After the slice's power changes
(``fb0d633`` to ``a4d862b``) the draws with the new ``slots`` run leave the
same survivors, numbered 1 at the top for seed 2 and 29 and 10 in the slice
for seeds 1 and 2, and the sign-off's own draws catch 30 of 30 at the top and
29 of 30 in the slice.

One survivor could be shown at the ports: the queue write of entry 5 (top,
seed 2, 16), which turns ``4'(k) < taken`` into ``2 < taken`` for the fourth
word taken in a cycle. With the tail at entry 2 and three words taken, it
writes entry 5, which holds a waiting word only when it is the head with five
words waiting, and that word is lost only if no status word leaves in the
cycle. During the blanking after a reset the head stays at entry 0, so a
decision word must leave in that cycle. The ``slots`` run now reaches this
state once, and the head leaves as a status word of code 0, so the draw with
seed 2 catches the mutant in ``slots``. The reference model passes the status
words through the queue in the egress's cycles and rejects a case only where a
word would be lost to a full queue.

No port sequence shows the other survivors, by the reasoning below, which was
done on the RTL and has not been proved by a tool. The top's survivor 96 of
seed 1, ``sum_rst_n`` of ``u_slice2``'s tap store stuck at 1, is mutant 95 of
release 1.1, argued above.

=============================== ===================================================
Mutant                          Why no port shows it
=============================== ===================================================
``u_slice2`` transform          The compare never holds, so a stream of 12 taps
``stream_count == 11``, bit 2   ends with the count at 12 in place of 0.
stuck at 1 (top, seed 1, 2)     ``stream_active`` still falls at count 11, and the
                                next antenna's last tone loads 0, so only
                                ``tap_index`` differs, and only while
                                ``tap_valid`` is low. In those cycles the held
                                taps and the write request do not load, the
                                combine lane ``tap_index[1:0]`` is 0 for both
                                values, the accumulators' wrap select compares
                                the index with 10 and 11 only, an address formed
                                then is never written, and the index reaches
                                ``pm_shift`` only through the gate that a valid
                                partial metric opens
``metric_sum``                  The run mask only gathers the slices' differences,
``word_present`` inverted       which are zero in every cycle after the reset, as
(top, seed 1, 10)               for ``sum_mismatch`` above. The mask stays zero, so
                                no code 6 is raised. Before the reset reaches the
                                sum, ``status_enable`` holds the status low
Inverted clock on the gate of   As for entry 17 above: the gate loads the phases
``u_slice2`` entry 11's second  half a cycle early from the same registered word,
symbol phases 6 to 11 (top,     and they are read only on an RB start word, which
seed 1, 14)                     never comes with a table write
``entry_check``                 The difference is taken only for an m0 of 12 to
``m0[u] - 4'd12``, bit 3        15, which only a USER word can write and for which
inverted (top, seed 1, 15)      the interface defines no result. Users beyond the
                                count are masked, and unwritten users read as 0
Stream window's zero term,      A cross term is zeroed only where the window is
bit 16 of the constant          too narrow for it, which depends on the RB's width
inverted (top, seed 1, 18)      alone. Every candidate metric of an RB comes from
                                this window at that width, so each gains the same
                                constant. Every path adds one metric for each user
                                and passes the steps past the last user unchanged,
                                so both sides of every compare move alike, and the
                                DTX uses energies, not metrics
``u_slice3`` ingress            The compare with position 17 then also holds at
``position_next[3]`` stuck at   position 25, where no list entry matches. The
0 (top, seed 2, 2)              slice's position moves only on start words that
                                reach it, and the spine holds back every
                                RB-symbol at a position of 20 or more, so the
                                position never passes 20
Transform bin 10's cosine sign  The read takes bin 2's twiddle register. Tone n
read from bin 2 (slice, seed    turns bin 10 by -2n and bin 2 by 2n twelfths, and
1, 15)                          their cosines are equal, so both registers hold
                                the same sign bit in every cycle
Transform bin 2's sine half     The half term serves a cosine of magnitude
term, bit 16 stuck at 0         sqrt(3)/2. Bin 2 turns by even twelfths only, so
(slice, seed 1, 28)             its select bit is 0 for every tone and the term
                                is 0 in every cycle
Slice header count kept over a  After a reset the spine's count is 0, so it holds
reset (slice, seed 2, 11)       back every RB-symbol until a HEADER word, which
                                writes the slice's count as well. The slice reads
                                the count only for a start word that reaches it
=============================== ===================================================

Targets and results
-------------------

============================== ======================== ==================== ===============================
Target                         Limit                    Planned              Measured
============================== ======================== ==================== ===============================
Clock period (``func``)        941 ps                   941 ps               met at both levels and flat (r15)
Setup slack at SS, routed      0                                             slice +47.0 ps, top +49.5 ps (r15)
Hold slack at FF, routed       0                                             slice +7.8 ps, top +9.3 ps (r15)
Flat timing, SS and FF         no violation                                  none, setup +46.9 ps, hold +7.8 ps
                                                                             (r15)
Boundary paths                 within the slice budgets                      all 552, least margin 5.2 ps (r15)
Skew over all sinks            100 ps                   75 ps                60 ps SS, 45 ps FF (r15)
Insertion from the clock port  595 ps                   560 ps               409 ps SS, 258 ps FF, late derate
                                                                             included (r15)
Hold buffer area               10% of cell area         about 2.2%           slice 4.58%, top 3.69% (r15)
SLVT cells                     25% of cells             limited in synthesis 14.5% of the design: slice 12.4%,
                                                                             top 19.5% (r15)
Slice outline                  2:1 at 53%               95.4 x 190.8 um      95.8 x 191.7 um, 55.6% routed (r15)
Channel between slices         10 um                    10 um                5.11 um (r15)
Static IR, slice               0.8%                     0.8%                 0.31% (r15)
Static IR, top                 1.2%                     1.2%                 0.83% VDD, 0.57% VSS (r15)
Static IR, per rail in all     2%                       2%                   1.14% VDD, 0.87% VSS (r15)
HARQ latency                   75 cycles                53 cycles            67 (bench; 53 in release 1.1)
RB-symbol interval per slice   192 cycles               192 cycles           192 (bench)
Placed cells                                            about 117,000        134,309 (r15; 137,379 in r12)
Slice power, workload at TT    29.0 mW                  28.4 to 28.8 mW      27.81 mW (r15; 40.45 in r12)
Block power, workload at TT    130.0 mW                                      124.21 mW (r15; 174.79 in r12)
Top level's own power          17.0 mW                                       12.95 mW (r15; 12.98 in r12)
============================== ======================== ==================== ===============================

Setup and hold are checked at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with 5% OCV,
uncertainties of 30 ps (setup) and 8 ps (hold), and extracted parasitics.
Slice signals are routed on M1 to M5 and top-level signals on M1 to M7.
