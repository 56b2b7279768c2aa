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
     - Users form a ring, closed exactly by one recursion chain for each
       candidate of the first user. Overlap is counted by tap ownership. RBs
       where users that are not ring neighbours could meet carry the
       approximate bit. The window width is set for each slot.
     - Model recursion against a search over every hypothesis on random RBs,
       and run ``ring``
   * - DR-2
     - One-bit users A (shifts 0 and 6) and B (1 and 7). A sends on shift 6
       and B is silent. B's window at 7 includes tap 6, so B's metric passed
       its DTX threshold on A's energy and B reported a HARQ bit.
     - high
     - DTX is judged on the user's own taps, those of its chosen window that
       no other chosen shift owns, against T x N x (number of own taps).
     - Run ``dtx``, at both window widths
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
