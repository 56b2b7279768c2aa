r11: the spine's area recovery (release 1.2 candidate)
======================================================

What was built
--------------

The top level after the one-lane search, the wrapped metrics, the removed
copies and widths, the gated spine SRAM clocks and the new band (specification,
Sizes, Study of the spine; Floorplan). The slice was not re-implemented: its
synthesized netlist is byte-identical to release 1.1's, and its layout stages
were rebuilt from unchanged inputs.

Figures of this build
---------------------

Partial sign-off runs of this build, with ``--record`` (they wrote
``signoff.csv``):

==========================  ===============  ===============
Figure                      Release 1.1      This build
==========================  ===============  ===============
``synth_cells`` (top)       40,448           32,647
``die_area_um2`` (top)      92,648.3         90,412
``core_area_um2`` (top)     16,363.9         14,132
``cell_area_um2`` (top)     8,203.38         6,720.3
``wire_length_um`` (top)    383,243          305,150
``timed_endpoints`` (top)   51,654           45,372
``setup_slack_ns`` (top)    0.034            0.0512
``hold_slack_ns`` (top)     0.0089           0.0093
``bench_harq_latency``      53               67
``bench_rb_cycles``         192              192
==========================  ===============  ===============

The top's ``power_mw`` of a partial run (``--only power``) is 12.984 mW, the
top level's own cells, SRAMs and macro allowance, without the slices. An
earlier whole run of the same top gave 174.79 mW, the slices' power included;
the top level's own power by that figure is 174.79 - 4 x 40.45 = 13.0 mW
against 18.9 mW in release 1.1 (run r10) and the target of 17.0 mW.
``signoff.csv`` holds the partial run's figure, so the record check of a whole
run fails on ``power_mw`` until a whole run is recorded; this is open.

An earlier whole sign-off of the same build (``make signoff``, 56 min) failed
only the record check at each level, since ``signoff.csv`` then held release
1.1's figures, and the levels check of the top, which follows the slice's
verdict; the own checks (``make check-all``) passed. Its reports were on a
machine that was replaced and are not kept here. Figures seen in that run:
setup +42.0 ps at SS and hold +9.79 ps at FF in the router's final report;
39,646 placed cells, 17.5 % SLVT, hold buffers 3.89 % of cell area; skew 61 ps
(SS) and 44 ps (FF), insertion 401 ps (SS, late derate) and 251 ps (FF);
metric hold at SS 3.3 ps least margin in ``make check-boundary``. Global route
overflow was 5,231 tracks before repair and 53 after; the congestion picture
(``pucch_rx_congestion.png``) shows 34 edges, 39 tracks over, at the west
SRAM's pin edge in the SRAM gap.

Further mutant draws of the top
-------------------------------

Seed 1: 25 of 30 caught (83.3 %), under the bar of 85 %; control 19 of 20.
Seed 2: 28 of 30 caught (93.3 %). The default draw of the sign-off run caught
30 of 30 and 19 of 20 in control. Each survivor is a row in
``signoff/pending``.

What was not run
----------------

* The release run of release 1.2 from a fresh clone (``make release``).
* A whole sign-off run with ``--record``.
* A further DRC window draw with a new seed on the final top layout.
* New cases for the survivors of the further draws.

Run r12 later made the whole sign-off with ``--record`` and the DRC window
draw with seed 4 on this layout.
