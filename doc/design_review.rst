Design review
=============

The receiver's design was reviewed against the specification's limits by
working concrete cases through it, step by step, and by recomputing its
budgets. Each fault below was shown with a failing case and has been fixed in
the specification. DR-12 to DR-17 come from a second reading of the same
design. The runs named in the last column are runs of the top-level testbench
unless the entry names a script or a sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Three two-bit HARQ users at m0 = 0, 1 and 2 at window width 2. The
       windows of users 1 and 3 meet, but overlaps were subtracted only
       between consecutive users, so a hypothesis that counted one tap twice
       won. Six one-bit users at m0 = 0 to 5 failed the same way across the
       wrap from user 6 to user 1.
     - high
     - The window width is set for each slot, and the slot entry check rejects
       (code 1) every entry in which a candidate of one user lies in the
       window of another user's candidate, as both cases do at width 2,
       because a window cannot tell another user's direct path from the
       covering user's delayed path. An accepted entry has no shared taps, so
       the score is the sum of the users' window metrics. Users form a ring,
       closed by one recursion chain for each candidate of the first user.
     - Model recursion against a search over every hypothesis on random RBs,
       runs ``ring`` and ``overlap`` (both cases at widths 2 and 3 rejected,
       closest accepted users held to the bits sent)
   * - DR-2
     - One-bit users A (shifts 0 and 6) and B (1 and 7). A sends on shift 6
       and B is silent. B's window at 7 includes tap 6, so B's metric passed
       its DTX threshold on A's energy and B reported a HARQ bit.
     - high
     - The slot entry check rejects the entry (code 1), since B's candidate 7
       holds A's candidate 6 in its window at width 2 or more. Ownership of
       taps cannot mend it: with energy on tap 6 alone, A at 6 and B at 7
       explain the taps equally well. DTX is judged on the energy of the
       user's chosen window against T x N x (window width).
     - Runs ``dtx`` and ``overlap``, at widths 1, 2 and 3
   * - DR-3
     - Pair P on symbols 11 and 12 and pair Q on 12 and 13. With slots taken
       from the position in the stream, Q's second symbol combined with P's
       taps. Crossed hops, sent in frequency order, added one user's first hop
       to the other's second.
     - high
     - A symbol header before each PUCCH symbol lists the slot of each
       RB-symbol in stream order, and each slot entry names its first and
       second symbol.
     - Run ``pairs``
   * - DR-4
     - One user at 4096 + j4096 on all antennas of a coherent pair gives an
       energy of 2^31 in a slice and 2^33 after the four-slice sum, which
       wrapped in the 32-bit fields. A single symbol wrapped at -9 dBFS.
     - high
     - A configured, rounded right shift at the slice output, saturation there
       and in all later sums, and a saturated bit in the decision words.
     - Run ``fullscale``
   * - DR-5
     - A one-cycle reset in mid-traffic released the spine at r + 2 while
       slice words still arrived until r + 5. ``metric_sum`` took them as an
       orphan record and split all later RB-symbols.
     - high
     - The reset reaches each unit through as many registers as its input
       data, including the return path from the slices.
     - Run ``reset``
   * - DR-6
     - A reset between the two symbols of a coherent pair made the second
       symbol be stored as a first, or read SRAM words from before the reset,
       which are random in gate-level simulation.
     - high
     - Roles come from the symbol header. First-symbol flags for each slot in
       each slice and in the spine are cleared by reset and by truncation. A
       second symbol without its first combines with zero and is reported.
     - Run ``pairreset``
   * - DR-7
     - A missing ``tone_rb_start`` on stream 2 shifted slice 2's slots for the
       rest of the symbol without any status word, because ``metric_sum``
       compares only valid and shift.
     - medium
     - All slices take their control bits from stream 0, and streams 1 to 3
       are only compared with it. RB-symbols beyond the header's list are
       dropped with valid held low.
     - Run ``framing``
   * - DR-8
     - Slice registers at 500 to 530 ps, SRAM clock pins 40 ps early and
       spine registers up to 560 ps used the whole 100 ps of skew before
       branch imbalance, the spine's own spread and the drift from SS to FF.
     - high
     - A trunk to the die centre and an H to the slices, a spine root delay
       that brings the spine's registers 10 ps ahead of the slices' registers
       with a tree of the slices' threshold, and a budget of 25, 10, 20 and 20 ps
       with 25 ps spare. Skew is the arrival spread without derate at SS and
       FF.
     - Skew and insertion script at both corners, after the first clock tree
       and at each sign-off
   * - DR-9
     - The early SRAM clock leads by only 12 to 23 ps at FF. With a 33 ps
       clock-to-output and 58 ps needed (50 ps hold and 8 ps uncertainty),
       all SRAM inputs miss hold by 6 to 17 ps.
     - low
     - SRAM clock pins at most 20 ps early, two hold buffers budgeted for
       each SRAM input, and room left beside each pin edge.
     - Hold-buffer area script against the 10% limit
   * - DR-10
     - The latency table was one cycle short. Shifts 10 and 11 are both final
       at cycle 21 and leave one a cycle, so the last reaches the spine at 24.
     - low
     - Corrected table, 52 cycles with the ring closure.
     - The 75-cycle assertion in all runs, and ``harq_latency`` from
       ``workload``
   * - DR-11
     - With the spine's tone launch clocked with the slice's capture, a 34 ps
       clock-to-output and 3 ps of wire against 31 ps of derate on the
       unshared clock paths and 8 ps of uncertainty missed hold by 2 to 16 ps
       on all 148 tone and reset bits at FF.
     - low
     - Spine tone launch registers clocked 7 to 32 ps later than the slice
       capture, and spine ``pm_*`` capture registers 28 to 34 ps earlier
       than the slice launch (run r09), each within the window of the
       specification's Slice boundary.
     - Flat timing at FF across both levels, and ``make check-boundary``
       on every boundary path at SS and FF (r09)
   * - DR-12
     - A user whose path is delayed by about half a tap puts much of its
       energy in the tap below its shift. A two-tap window that extended
       upward (c and c+1) missed that energy, and a silent neighbour with a
       candidate on the lower tap was credited with it and reported a HARQ
       bit.
     - high
     - The window at shift c covers c down to c-W+1 and adds its taps with
       alternating signs, since neighbouring taps of one path turn by about
       165 degrees.
     - Run ``dtx``, delayed-path case
   * - DR-13
     - A coherent pair's first symbol was received whole, and in the next
       transmission only its second symbol came. The flag was still set, so
       the new second symbol was combined with the old first symbol's taps.
     - high
     - The second symbol copies the flag into its descriptor and clears it at
       its start. Any table write to the slot clears the flag too.
     - Run ``pairs``
   * - DR-14
     - A slot rewritten as a coherent pair with a two-bit HARQ user with SR
       was rejected by the spine, which dropped its RB-symbols, while the
       slices took them and sent partial metrics. From then on the spine's
       descriptors and the slices' metrics belonged to different RB-symbols.
     - high
     - A rejected entry keeps its kind and symbols and gets a user count of 0,
       so the spine takes the same RB-symbols as the slices and sends no
       decision for them.
     - Run ``framing``
   * - DR-15
     - The port delays (380 ps on tones, 420 ps on decisions) had no stated
       reference, while the block's registers see the clock about 530 ps
       after the clock port. Counted from the ideal edge, the same budget
       meant a different path before and after the clock tree, and the
       neighbours could not know what to meet.
     - medium
     - Port delays count from the mean clock arrival at the block's
       registers, and the neighbours balance their clocks to it. The
       integration notes state the latency and its tolerance.
     - Sign-off timing runs of both modes at SS and FF, and flat timing
   * - DR-16
     - The top level's drop analysis counted only the band's cells and its two
       SRAMs, while the top grid also carries the four slices' current (their
       cells and 12 mW of SRAM each) down to their M5 pins. The top's drop was
       understated by several times.
     - high
     - The top level's drop analysis draws each slice's full power at that
       slice's M5 pins. With that load the top grid first dropped 2.40%, so
       it is denser over the slices.
     - Top-level sign-off drop check against 1.2%: 0.95% (r06)
   * - DR-17
     - After a one-cycle reset, the decision words of an RB whose last tone
       came just before the reset still left ``DECISION_DELAY`` cycles after
       that tone. After power-up,
       uninitialized output and queue registers could raise ``dec_valid``
       with random words.
     - high
     - ``dec_valid`` is held low from two edges after the input register
       samples ``rst_n`` low until the delayed reset has drained.
     - Run ``reset``, the four-state reset simulation, and the gate-level runs
       from random start states

The review found these parts sound: the capacities of the tap store (960 of
1,024 words) and of the metric queue (120 and 120 words, or 240 cross-term
words with ``LAGS`` = 2, of 256), the slice outline and the stacking of its
SRAMs, the slice pin count, the SRAM's 218 ps clock-to-output against the
period, the recursion step in two cycles, and table writes between
RB-symbols.

Review of the spine's area recovery
-----------------------------------

Before the RTL of release 1.2 was written, the changed sections of the
specification (Search schedule, Latency, Clocking and Sizes) were reviewed in
the same way, in five readings, each by working concrete cases through the
text and, where the text allowed, through a small model of the schedule
against the reference model. The readings covered a recursion step within two
cycles, an RB with six users and the most candidates the entry check allows,
back-to-back RB-symbols every 192 cycles, a hopped pair whose first hop waits
in the queue, a reset in mid-search with an access in the first cycle after
it, and the HARQ budget in its worst case. The runs in the last column are
runs of the top-level testbench on the RTL of this release unless the entry
names another check.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The output blanking after a reset counts ``DECISION_DELAY`` + 3
       cycles in a 6-bit counter. At 63 the counter was full, and one stage
       more would have wrapped it to 0, so the words of an RB whose last tone
       came before the reset would have left after it.
     - medium
     - The counter is sized from the figure it counts, 7 bits at 65.
     - Run ``reset`` (resets with decisions in flight at ``DECISION_DELAY``
       - 1 and + 2 cycles after the last tone)
   * - DR-19
     - The search's count was 5 bits wide in three units and must reach 38,
       so with only the latency constant changed the search would have
       stopped at count 6 and built no decision word.
     - medium
     - The count is 6 bits wide in ``ml_search``, ``ml_search_ring`` and
       ``ml_search_dtx``.
     - Every run (each decision word at ``DECISION_DELAY`` + j)
   * - DR-20
     - The table gave the start registers' count without saying at which end
       of it they load. Loaded at the end of count 0, user 0 at m0 = 11 would
       have started with the previous RB-symbol's metric, because the stores
       of shifts 11, 0 and 1 are written at that edge or later.
     - medium
     - The start registers read the metric store at the end of counts 3 and
       15, when the step register holds user 0 and the wrapped metrics are in
       the store.
     - Runs ``ring`` and ``workload``
   * - DR-21
     - A chain's first step was said to take its start score, but not its
       valid bits and path, from the start registers. With the valid bits from
       the bank, chain 2 would have started from all four states of chain 0's
       closure (113 wrong decisions in 2,000 random RBs of the reviewer's
       model).
     - medium
     - The first step takes score, valid bit (state k alone) and path (k in
       entry 0) from the start registers.
     - Run ``ring``
   * - DR-22
     - Chain k's final score was not said to be state k of the bank; the best
       of the four states breaks the ring (834 wrong in 2,000).
     - low
     - Stated in the table and in the running-best paragraph.
     - Run ``ring``
   * - DR-23
     - The latency table was one cycle early from the search input register
       on (the search input holds shift 11 at cycle 27, not 28).
     - low
     - Corrected rows, first decision word at 62 and sixth at 67.
     - ``harq_latency`` of 67 from the runs, and the word edges of every run
   * - DR-24
     - Text in Sizes and in the results table still described the two lanes,
       and the cases still carried the old decision edges.
     - low
     - Text brought to the new design, every case regenerated from the
       model.
     - ``make check-cases`` against release 1.1's cases
   * - DR-25
     - The step and path entry of pass B were not given, and reusing pass A's
       formula writes path entry 0 in pass B's first step.
     - low
     - Formulas for both passes.
     - Run ``ring``
   * - DR-26
     - The text named only the stores as read late. The descriptor and the
       saturation flag are read to count 38, the candidates to count 30.
     - low
     - All of them listed. The next RB-symbol's first word comes at count 181
       or later, and the metric queue's descriptor register, which the search
       now reads, loads at least 192 cycles apart.
     - Run ``workload`` (an RB-symbol every 192 cycles)
   * - DR-27
     - For the wrapped shifts completed through the stream window, the text
       did not give the source of shift 1's tap 1; reading it from the
       input or the wrong store gives every shift-1 metric wrong at width 1.
       The extra history step was also stated for any ``LAGS``.
     - high
     - Shift s is completed at count s + 1 with tap s from the energy store,
       and the history takes word 0 again at count 1, for the shifts below
       ``LAGS`` only.
     - Runs ``dtx``, ``margins`` and ``workload`` at widths 1 to 3
   * - DR-28
     - Adding the candidate's metric after the compare-select would put a
       39-bit add behind the four-way compare in one cycle, about 1,010 to
       1,050 ps of logic at SS against about 750 ps.
     - high
     - Not made. The ring keeps its transition register and 16 adders.
     - Synthesis and layout timing of the ring as built
   * - DR-29
     - Computing the transition values in the cycle of the addition would put
       the store readers, a subtraction, the select and the addition in one
       cycle, about twice the period at SS.
     - high
     - Not made.
     - Synthesis and layout timing of the ring as built
   * - DR-30
     - The ICG in front of each spine SRAM is too weak for the macro's 25 fF
       clock pin (about 148 ps and 313 ps of slew at SS), the clock tree
       script no longer found the SRAM pins on ``clk``, and hanging the ICG
       where the pin was would have clocked the SRAM about 50 ps late at FF,
       so every SRAM input would have missed hold.
     - medium
     - The layout puts a buffer between the ICG and the pin, feeds the ICG
       from a buffer of its own on the spine's root net, aims the SRAM pin
       ahead of the registers as before and leaves the two gates out of the
       gated-branch steps.
     - ``make check-clock-skew`` (SRAM line), sign-off hold at FF and the
       electrical check
   * - DR-31
     - Status words wait 14 cycles longer after a reset than in release 1.1,
       not 12, and the interface did not say when output resumes.
     - low
     - Figure corrected; the interface gives the edges, derived from the
       drain counter and the reset's one input register.
     - Run ``reset`` for the decisions; the resumption of status words was
       read from the RTL, since the testbench does not time status words
   * - DR-32
     - With the SRAM clock gated, the project's SRAM model no longer sees an
       edge without an access, so it cannot show a read taken after an idle
       cycle. In scan shift the gate is open and the SRAM takes random writes,
       as in release 1.1.
     - low
     - Every read datum is taken in the cycle after its access. A bound
       monitor in each SRAM wrapper replaces the read data with X, and in a
       second pass with a random word, in every cycle except the one after a
       read, and every case must still give its words.
     - ``make check-sram-reads`` (all 13 cases, 18 gated SRAMs), and
       ``make check-sram-reads-fault``, which fails on a copy that uses a
       tap-store word or a metric-queue record one cycle late
   * - DR-33
     - The text said the queue's descriptor loads at the last tone; it loads
       two cycles after it.
     - low
     - Wording corrected; the margins stand (needed to cycle 66, next load at
       194 or later).
     - Run ``workload``
   * - DR-34
     - The 36-bit transition register rests on the range of the window
       metric and of the energies, which nothing checked, and the arithmetic
       specification gave looser widths (40 and 44 bits) than the RTL.
     - low
     - The model asserts every metric, step value and closure value within
       ``ML_METRIC_WIDTH`` and every chain score within ``ML_SCORE_WIDTH``,
       and the arithmetic specification gives those widths.
     - ``make cases`` over all cases (an assertion fails at 33 bits)

The readings found these parts sound: two chains taking turns in one lane with
each step in two cycles, the running best with a strictly greater compare and
its tie order, the closure with its penalty from three users, user counts of 1
and 2, the hopped pair (the first hop never reaches the search, and its record
is read ahead before the search input), a reset in pass B (every register the
search leaves stale is rewritten before its next use), the HARQ budget (62 to
67 of 75), the search reading the metric queue's descriptor, the candidates
derived without registers, and the threshold side formed without its own
register.

Review of the slice's SRAM clock gates and held sums
----------------------------------------------------

Before the RTL of release 1.3 is written, the changed sections of the
specification (Clocking, Tree, on the SRAM clock gates, and Power, Slice
power study) were reviewed in the same way. The cases were worked through the
text, the RTL of release 1.2 and the kit's Liberty tables. The three changes
were also made as the text describes them in a copy of the RTL, which ran
every case of the testbench and the RTL reset check of both levels. All
36,864 partial-metric words of the four slices in the 13 cases came out in
the same cycle with the same value as with the RTL of release 1.2, the 12
bench runs passed, and the reset check passed on both levels. In the rows
below, t is the cycle in which an antenna's tone 11 leaves the slice's
ingress. The runs in the last column are runs of the top-level testbench
unless the entry names another check.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - The text feeds each slice SRAM gate "as the SRAM pin was fed before",
       which is one buffer from the nearest leaf net of the register tree,
       because the slice has no SRAM branch. By the kit's tables the feed
       buffer, the ICG and the pin buffer take about 72 to 88 ps at SS and
       42 to 49 ps at FF. The ``BUFx6f`` that drives two of the four pins
       now takes about 35 and 20 ps. Those pins lead the registers by 18 ps
       in run r12 and would trail them by 19 to 35 ps at SS and 4 to 11 ps
       at FF. The SRAM line has no lower bound, so
       ``make check-clock-skew`` would pass, but each input of those SRAMs
       would need 22 to 29 ps more hold delay at FF, about two hold buffers
       more than the two an input of DR-9. "The same lead window" does not keep
       the hold budget either. The tree stage measures the lead at SS only
       and only warns outside 2 to 20 ps, while DR-9's two buffers an input
       rest on a lead of at least 12 ps at FF. The same change took the
       spine's lead at FF from 17 to 9 ps. The slice's tree script of
       release 1.2 also stops, because it expects each SRAM clock pin on
       ``clk``.
     - medium
     - Feed each gate from a net 40 to 50 ps (SS) ahead of the leaves, or
       from the slice's root net with delay buffers as at the top. Aim each
       SRAM pin at both corners to lead the mean register by 12 to 20 ps at
       FF and at most 20 ps at SS, and make the tree stage stop outside that
       window. The text says where the feed is taken. Done: the tree stage
       tries the feed buffer on the nearest nets of every depth of the tree,
       keeps the one nearest the middle of the 2 to 20 ps window at both
       corners, and stops outside it. It chose leads of 10.7 to 12.9 ps at
       SS and 10.0 to 11.4 ps at FF, and counted 105 hold buffers in front
       of the 552 SRAM inputs.
     - The tree stage's lead lines at SS and FF, ``make check-clock-skew``
       (SRAM line), sign-off hold at FF, and the hold-buffer area script
       with a count of the hold buffers at the SRAM inputs, which must be
       added
   * - DR-36
     - The text says only that the send bit is pipelined alongside. With
       ``LAGS`` = 2 it gates three accumulators (``u_energy_gate`` and both
       ``u_cross_gate``), not two as the cost column says, and each lag's
       product stage holds a tap that entered the tap line lag + 1 cycles
       earlier. A copy that gave each cross gate the bit of the next tap in
       the line closed it on antenna 15's last product at every sent
       RB-symbol followed at once by one not sent. Shift 11's cross terms
       then changed in 4 of 720 words of ``pairs``, 8 of 864 of ``basic``, 4 of
       384 of ``fullscale``, 104 of 9,792 of ``workload`` and 112 of 7,968
       of ``slots``. Only ``workload`` and ``slots`` failed, because the
       bench checks decisions alone.
     - medium
     - Each cross gate takes the send bit of the tap whose product it adds,
       ``align_send[lag - 1]`` (``total_send`` for lag 1), which needs no
       new register. The cost column counts three gates. Both are done.
     - Runs ``workload`` and ``slots``, and ``make check-slice-words``,
       which compares every slice word of all 13 cases with release 1.2 in
       value and cycle (37,332 words, none differ). Its fault target fails
       on this slip with 244 words in 8 cases, 6 of which the bench passes
   * - DR-37
     - The study's own ranges give 40.45 - 11.2 - (0.5 to 0.9) = 28.35 to
       28.75 mW, which rounds to 28.4 to 28.8 mW, not 28.3 to 28.7. The
       ``workload`` case has 6,912 of 46,080 taps not sent (15.0%, its 36
       first symbols), not 15.6%, so the accumulators save 2.776 x 0.150 =
       0.42 mW. The upper 0.8 mW needs about 0.38 mW from the multipliers,
       which the study does not split out (the rest of ``metric_acc`` is
       3.66 mW in run r14). At the measured rates the slice comes to
       40.452 - 11.227 - 0.416 - 0.07 = 28.74 mW. The SRAM gates alone
       leave 29.23 mW, so the 29.0 mW target rests on the two small
       changes, with 0.26 mW to spare before the power of the 7 new gates
       and 4 pin buffers. That is about the size of the savings that the
       study calls below its accuracy. The 29.0 mW target is not given in
       Targets and results.
     - low
     - Correct the figures, and give the slice's power target and its
       source in Targets and results. Claim the target from the measured
       workload run, and list a miss as pending with its figure. Done: the
       rebuilt slice draws 27.81 mW in the workload run of its sign-off
       (run r15).
     - ``make slice-power`` and ``make power-groups`` on the workload
       sign-off run of the rebuilt slice (SRAM clock toggles and access
       duty)
   * - DR-38
     - A coherent pair's first symbol is cut short two tones into antenna 4
       and followed at once by a second symbol of another slot whose flag is
       set. With t taken at antenna 3, that antenna writes SRAM 0 at t + 7,
       t + 11 and t + 15, and the second symbol's antenna 0 reads SRAM 0 at
       t + 15. The read takes the
       port, the write is dropped, and ``reading || writing`` opens the gate
       once. The cut slot's flag stays clear, so the lost word is never
       read. This passes, but no case reaches it. The copy counted no read
       meeting a write in any of the 13 cases.
     - passes
     - None needed.
     - Run ``paircuts`` in ``make bench`` (the sign-off bench holds twelve
       runs at most), added after release 1.3's commit and run on the
       same RTL. It cuts a coherent first symbol two tones into antenna 1,
       2, 3 and 4 in turn, each ahead of a second symbol whose flag is set.
       ``make check-sram-reads`` counts 16 reads meeting a write in it (4
       in each slice, all at SRAM 0) and none in the 13 other cases
   * - DR-39
     - A symbol not sent freezes the sum, so the held taps and the tap line
       take its stale value. Each held tap is reloaded at tap 0 or 1 of
       every antenna before the wrap products of taps 10 and 11 of that
       antenna use it. Every partner is a tap of the same antenna, because
       the transform emits whole antennas only (an antenna without its tone
       11 gives no taps). A stale sum therefore reaches only products of the
       symbol that is not sent, whose gates are closed. From not sent to
       sent, antenna 0 overwrites every accumulator with its rounding term.
       A sent symbol cut short never reaches its last antenna and sends
       nothing. This passes, and the copy gave every word unchanged.
       ``workload`` has 24 boundaries from not sent to sent and 26 the other
       way without an idle cycle. A sent symbol cut short is followed by one
       not sent only after a reset (``pairreset``).
     - passes
     - None needed. The text should say that the held taps load on every
       tap 0 and 1, sent or not, since the third change gates their clock.
     - Runs ``workload``, ``slots``, ``pairs``, ``pairreset``, ``framing``
       and ``paircuts``, and ``make check-slice-words`` over every slice
       word. ``paircuts``, added after release 1.3's commit and run on the
       same RTL, cuts a single, a first hop and a coherent second symbol
       after 1 to 191 words, each followed at once by a coherent first
       symbol. The check counts 5 such boundaries in each slice there and
       none in the 13 other cases
   * - DR-40
     - The ICG's latch is open while its clock is low and closes on the
       rising edge at its own clock pin. That pin comes about 55 to 65 ps
       before the SRAM pin (ICG and pin buffer), so about 80 ps before the
       slice's mean register at SS. The enable leaves ``read_request``,
       ``read_ram``, ``write_request`` and ``write_ram`` one cycle earlier
       and passes two 2-bit compares, two ANDs, an OR and the wire to the
       pin edge. About 780 ps remain after the early clock, the 30 ps
       uncertainty and the ICG's setup of 45 to 52 ps, so the path has more
       than 500 ps to spare. Hold at the ICG gains the clock's lead. The
       sum, held and accumulator gates take their enables from registers
       through one AND or a 4-bit compare, as the other 129 gates do. This
       passes.
     - passes
     - None needed.
     - Sign-off setup at SS and hold at FF of the slice, which time the
       gating checks of the four ``u_ram_gate`` cells
   * - DR-41
     - The store's requests are cleared synchronously 10 cycles after the
       ingress output takes the reset, so the gate's enable is known and
       low in the first cycle after that. The gate holds no state for reset
       to clear, since its latch follows the enable in every low phase.
       After a one-cycle reset, taps of the antenna from before it may
       still write up to four cycles after the requests leave reset, into a
       slot whose flag the reset cleared. ``pairreset`` makes two such
       writes in the second cycle after the requests leave reset. This
       passes.
     - passes
     - None needed.
     - Runs ``reset`` and ``pairreset``, and ``make check-reset-x``
   * - DR-42
     - In shift each SRAM gate is open through ``scan_en``, and ``ce_in``,
       ``we_in``, the address and the data come from flops that shift, so
       every SRAM takes random reads and writes in every shift cycle, as it
       did with a free clock. Its read data reach only ``stored_word``,
       whose scan input is selected. In capture each gate takes its enable
       from the loaded state. An SRAM is then clocked only if the loaded
       request bits select it, and ``stored_word`` takes its output only if
       the loaded ``return_valid`` is set, as an unknown value for pattern
       generation, as in release 1.2. The sum, held and accumulator gates
       load in capture exactly when their loaded enables say, as the enable
       muxes did. Shift leaves random first-symbol flags and SRAM words, so
       traffic after a scan test needs a reset, which Scan does not say.
     - low
     - Scan says that a reset must come between a scan test and traffic.
     - ``make check-scan`` on the rebuilt slice, and the gate-level runs
       from random start states
   * - DR-43
     - With its clock gated, the SRAM model sees no edge without an access,
       so it no longer drives X after an idle cycle and cannot show read
       data taken late. ``stored_word`` loads only under ``return_valid``,
       one cycle after ``read_request``, so every word is taken in time,
       and the copy ran every case with the gated model.
     - low
     - The check of DR-32 covers the slice's SRAMs too: outside the cycle
       after a read, each tap-store SRAM's read data are poisoned.
     - ``make check-sram-reads`` and ``make check-sram-reads-fault``, as for
       DR-32

The review found these parts sound: a first symbol writing each of the four
SRAMs (12 words each, at t + 7, t + 11 and t + 15 of its four antennas, with
each word complete in its write cycle), the second symbol's read-ahead (reads
at t + 1, t + 5 and t + 9, each word in ``stored_word`` from the cycle of its
first tap, and the SRAM clocked only in those cycles), the energy gate taking
``energy_send`` at its own stage, the study's SRAM figures (98.3% of cycles
with a tap and 1.84% with an access to each SRAM, as in the ``workload``
case, and 11.2 mW saved), the held taps' 0.07 mW, and the clock budget's
insertion and skew lines. The SRAM pins stay the sinks that are aimed, and
the gates' clock pins, about 270 to 290 ps at SS, fall among the slice's
gates (245 to 303 ps), which count for insertion only.

Spare cell plan
---------------

The spare cell plan of release 1.4 (specification, Spare cells) was reviewed
in the same way, apart from its writing and against the requirements and the
first slice built with spares. The top had not yet been built with spares, so the cases in
the spine were worked from the grid's geometry.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-44
     - A spare flop with its clock tied low is an unclocked register, which
       the timer warns about (58 in the slice), so the sign-off's check that
       every endpoint is constrained might fail.
     - high
     - None needed. The sign-off's ``constrained`` and ``clocks`` checks
       passed (19 of 19 and 10 of 10 items) on the slice with its 58 tied
       spare flops, and the ``structure`` and ``equiv`` checks too.
     - ``signoff run`` of the slice with spares (run r18) and both whole
       runs of the release
   * - DR-45
     - A spare clock gate whose ``CLK`` is taken from a leaf net adds its own
       20 to 30 ps at SS to the gated register, which would break the
       slice's 25 ps spread and the spine's 20 ps line.
     - high
     - The plan takes a spare clock gate's ``CLK`` from the net that feeds a
       leaf buffer, and gives a single enabled register a hold multiplexer
       (``AO22x1`` and ``INVx1``) on an ungated leaf instead.
     - ``make check-clock-skew`` and hold at FF on the changed layout, which
       the integration notes' Metal-only changes require; no change has been
       made yet
   * - DR-46
     - The plan said that a fix can draw on two to four clusters within 25 um.
       422 of 23,707 slice cells, along the SRAM pin edges and the pin edge,
       have one, and the second is up to 27 um away (38 um for the third).
     - medium
     - The plan states the reach as its bound (one spare of each kind within
       25 um), which every cell meets, and gives the cells with one cluster
       and the cost of a second.
     - ``make check-spares`` (reach of every kind)
   * - DR-47
     - A fix through spares adds wire from the net's driver to the spare and
       on to the sinks, up to 50 um, through cells of drive 1 or 2, and the
       plan said nothing of its timing.
     - medium
     - The plan says that such a fix suits paths with slack and that every
       fix is timed by the whole sign-off of the changed layout.
     - The whole sign-off of each change
   * - DR-48
     - The checks told a spare by its name, so a spare flop that a change
       uses and stitches into a chain (keeping its name, as the frozen check
       requires) would be left out of the scan count and the chain check.
     - medium
     - ``make check-scan``, the chain check and the clock skew check tell a
       spare flop or clock gate by its clock pin on a tie-off net.
     - ``make check-scan`` and ``make check-clock-skew`` on the release;
       a changed layout is not yet at hand
   * - DR-49
     - Equivalence, structure and crossings had not been run with spares,
       whose 58 registers and 29 clock gates are in no synthesized netlist.
     - medium
     - Run. ``equiv`` (6 of 6), ``structure`` (6 of 6), ``gatesim`` (24 of
       24) and ``lvs`` (7 of 7) passed on the slice with spares, with no new
       list entry. ``rtl`` and ``crossings`` run in the whole sign-off.
     - ``signoff run`` of the slice with spares (run r18) and both whole
       runs of the release
   * - DR-50
     - A tie-off drives 14 or 15 inputs, and cutting one input out of a
       routed tie net can leave the pins beyond it open. A gate used in part
       keeps a constant output while one input stays low.
     - low
     - The plan gives the cut and re-tie, with the spare ``TIEHIx1`` for an
       input that needs a one, and notes that the tie cells have no timing
       arc and ASAP7 no antenna rules.
     - The sign-off's ``routing`` check (opens) on the changed layout
   * - DR-51
     - The final report counted 725 spare cells, not 899, because the tie
       cells are not of the core type that it counted.
     - low
     - The final report counts every spare by name before it sorts the
       cells by type.
     - The final report of both levels (899 and 1,116 in run r18)
   * - DR-52
     - The 3 um band kept free along a pin edge was measured from the die's
       edge, so only 0.84 um of the slice's core stayed free.
     - low
     - The band is measured from the core's edge.
     - ``make check-spares`` (reach) on the rebuilt levels
   * - DR-53
     - The reach was not checked where the clusters are inserted.
     - low
     - None in the flow. ``make check-spares`` judges the reach of every
       kind on the final layout and is part of ``make check-all``.
     - ``make check-spares`` and its cluster fault
   * - DR-54
     - The plan did not say which utilization the slice's target is judged
       on, while the sign-off's placement figure counts the spares.
     - low
     - The slice's 53% is judged without the spares, and both figures are
       reported.
     - ``make check-targets``
   * - DR-55
     - The plan did not give the frozen check's settings for a metal-only
       change, and said that a slice change that keeps the pins needs nothing
       at the top, which no check shows.
     - low
     - The integration notes give the ``[frozen]`` table and require new
       slice views, ``make check-boundary``, flat timing and the top's whole
       sign-off after a slice change.
     - The frozen check, seen to fail against release 1.3's slice (run r18)

The review found these parts sound: the cluster's size (12.96 um of row, 3.50
um2, 58 inputs) and the counts and shares of both levels in the plan's table,
the slice's grid of 5 x 9 tiles and the top's of 9 x 4, the clusters' distance
from the SRAM halos and hold strips (none inside), the leakage of the spares
(45 nW a cluster at TT with the inputs low, 1.3 uW a slice and 1.6 uW at the
top, against 0.59 mW of slice leakage), both outlines within their goals with
the spares in, and the chain stitch before the spares are inserted.

Separated windows
-----------------

The slot entry check's window rule of release 1.5, with the search's
ownership terms and the approximate bit removed (specification, Spine
pipeline), was reviewed in the same way, apart from its writing and against
the requirements and the changed specification, interface and arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-56
     - The decision word still named bit 32 as the approximate bit, and bits
       29:0 as the user's own share, which the arithmetic no longer defined.
       Four SR-only users at m0 0, 2, 4 and 6 at width 2 left the bit's value
       open.
     - medium
     - Bit 32 is reserved as zero, and bits 29:0 hold the energy S_u of the
       chosen window divided by 16. At most three taps of 2^32 - 1, it never
       reaches the field's limit.
     - Every bench run, which compares each decision word bit for bit with
       the model
   * - DR-57
     - With the ownership term gone, the choice of the prior state no longer
       depends on the step's candidate, so the four compare-selects of a step
       pick the same state, the closure adds nothing and one chain with all of
       the first user's states valid would give the same decisions, ties
       included. The ring keeps logic that serves no decision.
     - medium
     - None in release 1.5. A single chain would save about 2,000 cells and
       12 cycles, but changes the search's schedule, ``ML_LATENCY`` and every
       case's timing. The level is within its cell target without it. Mutants
       in the redundant lanes may survive.
     - Listed in the README (What is open); the sign-off mutant draws
   * - DR-58
     - The specification still gave release 1.3's counts, the old entry check
       size and release 1.4's layout figures as current, and did not say which
       release lifts the freeze for the spine's changed units.
     - medium
     - The spine's sizes are measured again (``make sizes``, run r20), and the
       RTL freeze section names release 1.5's changed units.
     - Run r20
   * - DR-59
     - The runs ``ring`` and ``dtx`` still held six one-bit users and delayed
       paths beside a silent user at widths 2 and 3, which the check now
       rejects, and no run held the rule's edges (the mod-12 wrap, users two
       and three shifts apart at width 3, a four-candidate user beside
       another, rejected pairs at both symbols, the fewest uncovered shifts).
     - medium
     - The runs are respaced to the closest entries that the check takes, and
       the ``overlap`` run holds the rule's edges, rejected or decided as
       sent.
     - Runs ``ring``, ``dtx`` and ``overlap``

The review found these parts sound: two windows of equal width share a tap
exactly when one user's candidate lies 1 to W - 1 below the other's, so no
accepted entry has a shared tap, and a user's own candidates, three or more
apart, never fall in its own window. The examples of the interface (three
one-bit or six SR-only users at width 2, two one-bit users at width 3, a
four-candidate user alone) hold. A rejected entry gives the same result at
both symbols of a pair and keeps the slices, flags and first-hop record in
step. For every accepted entry the recursion gives the exact joint maximum
with the stated tie rules, the metric and score widths hold, and the HARQ
latency of 67 cycles, the 192-cycle interval and the two-cycle step are
unchanged.
