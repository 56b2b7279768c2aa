Interface
=========

The receiver has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every port is sampled or driven on the rising edge of ``clk``. The
cycle in which a port value is sampled by the spine's input register is called
the port cycle of that value.

Top-level ports
---------------

============== ===== ===== ==== ==========================================================
Port           Dir   Bits  Edge Description
============== ===== ===== ==== ==========================================================
clk            in    1     west Clock, 1.0625 GHz in ``func``, 100 MHz in ``shift``
rst_n          in    1     west Synchronous reset, active low
tone_valid     in    4     west Stream k carries a word in bit k
tone_data      in    128   west Stream k in bits 32k+31 to 32k
tone_rb_start  in    4     west First word of an RB-symbol
tone_sym_start in    4     west First word of the first RB-symbol of a PUCCH symbol
tone_cfg       in    4     west The word is a configuration word
dec_valid      out   1     east ``dec_data`` holds a decision or status word
dec_data       out   64    east Decision or status word
scan_en        in    1     west Scan shift enable
scan_in        in    40    west Chains 0 to 7 in the spine, 8+8k to 15+8k in slice k
scan_out       out   40    east As ``scan_in``
============== ===== ===== ==== ==========================================================

Slice ports
-----------

Every slice pin lies on the slice's spine edge. Inputs come from the spine's
fan-out registers and outputs go to the spine's metric capture registers.

============== ===== ============== ============================================================
Port           Dir   Bits           Description
============== ===== ============== ============================================================
clk            in    1              Clock
rst_n          in    1              Reset, delayed by the spine to match ``tone_*``
tone_valid     in    1              Word present
tone_data      in    32             Tone or configuration word
tone_rb_start  in    1              First word of an RB-symbol
tone_sym_start in    1              First word of the first RB-symbol of a PUCCH symbol
tone_cfg       in    1              Configuration word
pm_valid       out   1              Partial metric present
pm_shift       out   4              Shift index of the partial metric, 0 to 11
pm_data        out   32 x (1+LAGS)  Bits 31:0 energy, bits 32l+31 to 32l cross term of lag l
scan_en        in    1              Scan shift enable
scan_in        in    8              Scan chain inputs
scan_out       out   8              Scan chain outputs
============== ===== ============== ============================================================

Tone streams
------------

The four streams run in lockstep. A word is present on stream k when bit k of
``tone_valid`` is 1. The spine takes ``tone_valid``, ``tone_rb_start``,
``tone_sym_start`` and ``tone_cfg`` from stream 0 alone and drives all four
slices from them. Bits 1 to 3 are only compared with bit 0.

A tone word holds I in bits 31:16 and Q in bits 15:0, both two's complement.
An RB-symbol is 192 tone words: antenna 0 tones 0 to 11, then antennas 1 to 15
in the same order. Stream k carries antennas 16k to 16k+15 of the RB-symbol.
The first word of an RB-symbol has ``tone_rb_start`` set. ``tone_valid`` may
be low between any two words, and the source never stalls.

An RB-symbol is complete when its 192nd tone word arrives. It is truncated when
a word with ``tone_rb_start`` set, a configuration word or a reset arrives
before that. A word without ``tone_rb_start`` that follows a complete or
truncated RB-symbol, or that arrives before any RB-symbol has started, is
ignored.

Configuration words
-------------------

A configuration word has ``tone_valid`` and ``tone_cfg`` set and
``tone_rb_start`` clear. A word with both ``tone_rb_start`` and ``tone_cfg``
set is an RB-symbol's first tone, and its ``tone_cfg`` bit is not used. It is identical on all four streams. The spine takes
stream 0's copy, sends it to every slice and compares the other three with it.
A configuration word writes the allocation table or the symbol header at once.
Bits 31:28 hold the opcode.

====== ============ =========================================================================
Opcode Name         Fields
====== ============ =========================================================================
1      SLOT         27:23 slot, 22:21 kind, 20:17 first symbol, 16:13 second symbol,
                    12:11 window width, 10:8 user count, 7:4 metric scale
2      SEQUENCE     27:23 slot, 22 symbol (0 first, 1 second), 21 half,
                    19:16 cyclic-shift offset (half 0 only), 11:0 six phase codes
3      USER         27:23 slot, 22:20 user (0 to 5), 19:16 initial shift m0, 15:13 format,
                    7:0 DTX threshold
4      FLOOR        27:23 slot, 22:0 noise floor
8      HEADER       27:24 symbol (0 to 13), 23:19 RB-symbol count (0 to 20)
9      LIST         27:23 position (0 to 19), 22:18 slot
====== ============ =========================================================================

Bits that the table does not name are ignored. An ignored word changes no
table entry, header or flag, but like any configuration word it truncates an
RB-symbol in progress. A SEQUENCE word with half 0
writes phases 0 to 5 (phase n in bits 2n+1 to 2n) and the offset, and one with
half 1 writes phases 6 to 11 (phase 6+n in bits 2n+1 to 2n). The FLOOR word's
noise floor is unsigned.

An unknown opcode, a slot of 20 or more (in any opcode, LIST included), a user
of 6 or more, or a LIST position of 20 or more is ignored and reported with
status code 1. That status word carries the word's own slot field (bits 22:18
for LIST), or 31 for an opcode without one. Offsets and m0 must be below 12
and a header count at most 20; other values give results that this
specification does not define.

The slice part of a slot is its kind, symbols, phases, offsets and metric
scale. The spine part is its kind, symbols, window width, user count, users and
noise floor. Every unit that keeps a part decodes every configuration word, so
the two parts never disagree about kind and symbols.

Kind codes: 0 unused, 1 single, 2 coherent pair, 3 hopped pair. Phase codes
0, 1, 2 and 3 stand for phi = -3, -1, 1 and 3. Format codes: 0 SR only, 1
one-bit HARQ, 2 two-bit HARQ, 3 one-bit HARQ with SR, 4 two-bit HARQ with SR
(rejected), 5 to 7 rejected. The window width is 1 to LAGS + 1 taps. The metric
scale is a right shift of 0 to 15. The DTX threshold T is unsigned with four
fraction bits.

Symbol header
-------------

A HEADER word names the PUCCH symbol that follows and the number of its
RB-symbols, and resets the list position to 0. LIST words then give the slot of
each position. The position advances by one at every RB-symbol start, and an
RB-symbol with ``tone_sym_start`` set takes position 0. An RB-symbol at a
position equal to or beyond the count is dropped: the spine holds the slices'
``tone_valid`` low for all its words and sends status code 4. LIST entries are
kept until rewritten, through HEADER words and resets.

An RB-symbol's role comes from its slot's entry and the header's symbol:

* first, when the symbol equals the slot's first symbol and the kind is not 0,
* second, when the kind is 2 or 3, the first symbol differs and the symbol
  equals the second symbol,
* none otherwise. Such an RB-symbol gives no metrics and status code 8.

Every unit copies the slot's entry into a descriptor at the RB-symbol's first
word, so a table write affects only RB-symbols that start after it.

First-symbol flags
------------------

Every slice and the spine keep one flag per slot. The flag is set when a
first-role RB-symbol of a pair completes. It is cleared by reset, by a table
write to the slot (a SLOT, SEQUENCE, USER or FLOOR word that is not ignored;
HEADER and LIST words leave it), by the start of a first-role
RB-symbol and by the start of a second-role RB-symbol, which first copies the
flag into its descriptor. A second-role RB-symbol whose copied flag is clear
combines with zero taps (coherent pair) or adds nothing (hopped pair). Its
decision words carry the missing-first bit and the spine sends status code 5.

Partial metrics
---------------

For every complete RB-symbol that is a single, the second symbol of a coherent
pair or either symbol of a hopped pair, a slice sends 12 partial-metric words
in 12 consecutive cycles with ``pm_valid`` set and ``pm_shift`` 0 to 11 in
order. A coherent pair's first symbol, a role of none and a truncated
RB-symbol send nothing. Energy is unsigned, cross terms are signed, and a value
at its rail (0xFFFFFFFF for energy, 0x7FFFFFFF or 0x80000000 for a cross term)
means that it saturated. The slice's output register holds the last word
(shift 11) exactly ``SLICE_LATENCY`` cycles (``pucch_pkg``) after the slice's
input register holds the RB-symbol's last tone.

Decision and status words
-------------------------

Bits 63:62 give the word type: 01 decision, 10 status. Each user of a decided
RB gets one decision word, in user order, in consecutive cycles.

========= ============================================================================
Bits      Decision word field
========= ============================================================================
61:57     slot
56:53     symbol of the RB-symbol that completed the decision
52:50     user index
49:46     initial shift m0
45:43     format
42:41     chosen candidate index
40:37     chosen shift (m0 plus the candidate's offset, mod 12)
36        DTX
35:34     HARQ bits (one-bit HARQ in bit 34)
33        SR
32        reserved, zero
31        saturated: some energy or cross term of the RB saturated
30        missing first: a pair whose first symbol was not received
29:0      the energy S_u of the user's chosen window (Arithmetic, DTX), divided by 16
          and rounded down
========= ============================================================================

HARQ and SR bits are zero for a DTX user.

========= ============================================================================
Bits      Status word field
========= ============================================================================
61:57     slot, or 31 when there is none (code 4 always carries 31)
56:53     symbol from the current header (a code 2 word raised by a HEADER word
          carries the symbol before it)
52:49     code
48:45     stream mask (code 2 and 6): bit k set where stream or slice k differed
44:37     status words lost since the last one sent, saturated at 255
36:0      zero
========= ============================================================================

==== ========================================================================
Code Meaning
==== ========================================================================
1    configuration word ignored, or slot entry rejected at an RB-symbol's start
2    stream mismatch: control bits or a configuration word differ from stream 0
3    truncated RB-symbol
4    RB-symbol beyond the header's list, dropped
5    second symbol without its first
6    partial metrics from the slices disagree in valid or shift; RB dropped
8    RB-symbol whose symbol is in neither of its slot's symbols
==== ========================================================================

Code 2 is checked in every port cycle with ``rst_n`` high, valid or not, on
all four control bits of each stream and, for configuration words, on the
data. One code 2 word with slot 31 is raised per cycle, with the masks of all
differing streams ORed. A dropped RB-symbol (code 4) gives no code 3. A role
of none gives code 8 without the entry check, and code 3 as well when it is
truncated. The entry check, and its code 1, apply at both symbols of a pair.
Code 5 is raised at the second symbol's first word.

Status words wait in an eight-word queue and leave in cycles without a
decision word. When the queue is full a new status word is lost and counted.

Slot entry checks
-----------------

The spine checks a slot's entry when it copies it into an RB-symbol's
descriptor. The entry is rejected (status code 1, user count 0 in the
descriptor, kind and symbols kept) when:

* the user count is over 6,
* the window width is 0 or over LAGS + 1,
* a user's format is 4 or more,
* the users' m0 are not strictly ascending,
* two users share a candidate shift, or
* a candidate of one user lies in the window of a candidate of another user,
  that is, 1 to W - 1 shifts below it (mod 12) at window width W.

Only users below the user count are checked. The last rule applies to window
widths 2 and 3 only. It is needed because a window cannot tell another user's
direct path on a tap below its candidate from the covering user's own delayed
path. At width 2, for example, an RB takes at most three one-bit users (m0 0, 2
and 4) or six SR-only users (m0 0, 2, 4, 6, 8 and 10), and at width 3 at most
two one-bit users (m0 0 and 3). A user with four candidates (two-bit HARQ, or
one-bit HARQ with SR) needs an RB of its own at either width.

The slices take a rejected RB-symbol normally, so both levels stay in step and
no decision leaves for it. A rejected first symbol of a pair still sets its
slot's first-symbol flag when it completes, so the rejected second symbol
gives code 1 alone, without code 5.

Reset
-----

``rst_n`` is sampled by the spine's input register together with the tones. A
word whose port cycle has ``rst_n`` low is discarded, and the first word whose
port cycle has ``rst_n`` high is taken normally, even in the first cycle after
the reset. Reset reaches every unit through as many registers as the unit's
input data, so each unit leaves reset exactly when the first word that entered
after the reset reaches it. A reset of one cycle is enough.

Reset makes every slot unused, and its other fields are undefined until
written again. Reset also clears the header (symbol 0, count 0), the
first-symbol flags, the descriptors, the status queue, the lost count and every
valid bit. Words that the reset drops are not counted as lost. Reset does not
clear SRAM contents.

``dec_valid`` is held low from two edges after the spine's input register
samples ``rst_n`` low until the delayed reset has passed the output register,
so no word from before the reset, and no word from uninitialized state after
power-up, leaves the block.

Requests that meet
------------------

============================================= ================================================
Case                                          Outcome
============================================= ================================================
Table write to a slot whose RB-symbol is in   The RB-symbol keeps its descriptor. The write
flight                                        clears the slot's first-symbol flag
Symbol header during an RB-symbol             The RB-symbol is truncated (code 3), then the
                                              header takes effect
Configuration word during an RB-symbol        As above
Second hop while its first-hop record is      Cannot happen: complete RB-symbols are at least
being written or read                         192 cycles apart, and a record is written and
                                              read within 16 cycles
Tap store read and write in one cycle         Only when a coherent first symbol is cut in
                                              its first antennas and a second symbol with its
                                              flag set follows at once. The read takes the
                                              SRAM and the write is dropped, which is safe
                                              because the cut symbol leaves its flag clear
Status word and decision word in one cycle    The decision word leaves; the status word waits
Two RB-symbols of one slot in one symbol      Each is taken in turn; a later first symbol
                                              overwrites the stored taps and record
============================================= ================================================

Timing of decisions
-------------------

Cycles are counted in rising edges of ``clk``. Let t be the edge at which the
spine's input register samples an RB-symbol's last tone. Decision word j
(j = 0 for the first user) is registered in the output register, and so is on
``dec_valid`` and ``dec_data``, at edge t + ``DECISION_DELAY`` + j
(``pucch_pkg``), whatever the user count. The HARQ latency of an RB is the edge
of its last decision word less t, at most 75.

With two lags (``SLICE_LATENCY`` = 21) and the one-lane search of release 1.2
(``ML_LATENCY`` = 34), ``DECISION_DELAY`` = 3 + 21 + 3 + 34 + 1 = 62:

========================== ============= =============
Word                       Release 1.2   Release 1.1
========================== ============= =============
First decision word (j=0)  t + 62        t + 48
Sixth decision word (j=5)  t + 67        t + 53
HARQ latency, six users    67 cycles     53 cycles
========================== ============= =============

The project's case comparison (``make check-cases``) compares the cases
with release 1.4's. Each difference is listed with its cause in
``tests/case_changes.txt``, and a case whose words changed with the slot entry
check's window rule must equal a fresh run of the case generator. The bench
measures the HARQ latency (``bench_harq_latency``, 67) and an RB-symbol every
192 cycles.

A hopped pair's first symbol, a coherent pair's first symbol and an RB-symbol
of a slot with no users give no decision words.

With ``rst_n`` sampled low at edge r, words registered at edges up to r + 1
leave normally and none leaves from edge r + 2 until the reset has drained.
With ``rst_n`` low at edges r to r + L - 1, status words can leave again from
edge r + L + ``DECISION_DELAY`` and decision words from edge r + L +
``DECISION_DELAY`` + 4.
Status words raised before the reset and not yet sent are lost. An RB-symbol
that a reset cuts gives no status word. The order of status words raised within
32 cycles of each other is free.
