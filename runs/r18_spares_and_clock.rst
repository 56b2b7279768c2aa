r18: spare cells and the clock balance of release 1.4
=====================================================

Why
---

Release 1.3 had no spare cell, so a functional fix after the release would
have needed new base layers. Its top held the spine's clock line (-20 to
+20 ps against the slices' mean) with 6.8 ps to spare at SS and 3.8 ps at FF,
and five rebuilds around a slightly changed slice missed it (run r17). This
run puts the spare clusters of the specification's Spare cells into both
levels' flows, mends the balance of the spine, takes the slice's SRAM clock
ECO of run r17 into the slice's flow and records the release candidate's
whole sign-off.

What was run
------------

On the commits from ``a513e37`` (the spare plan) to the release candidate, in
the project's build folder with ``THREADS=8``, from 06:45 to 09:16 UTC on
2026-12-23. Every layout below was rebuilt from synthesis by ``make
gds-slice views gds-top extract``. The top's tree script was also rebuilt
around release 1.3's slice and around the slice of run r17 in a build folder
of its own. One build was started again from synthesis because a check run
with another thread count had rebuilt the slice's synthesis in the same
folder meanwhile.

Spare cells
-----------

The clusters go in after global placement and the scan stitch
(``flow/spares.tcl``, with the mix in ``flow/spare_plan.tcl``). Both levels
got the clusters that the plan gives, and ``make check-spares`` passes 11 of
11 items at each level on the final layouts:

.. code-block:: text

   check-spares: PASS pucch_slice reach: worst aoi22, 21.9 um from hold1967 (BUFx2_ASAP7_75t_L), limit 25.0 um, every kind within
   check-spares: PASS pucch_slice area_share: 101.5 um2 of spares over 4069.3 um2 of logic, 2.49 %, bounds 1 to 3 %
   check-spares: PASS pucch_slice leakage: 1300.70 nW for 899 spares at TT with 1682 tied inputs low, 44.852 nW a cluster
   check-spares: PASS pucch_rx reach: worst nand2_slvt, 22.3 um from port_buffer_14 (BUFx4_ASAP7_75t_L), limit 25.0 um, every kind within
   check-spares: PASS pucch_rx area_share: 126.0 um2 of spares over 6696.7 um2 of logic, 1.88 %, bounds 1 to 3 %
   check-spares: PASS pucch_rx leakage: 1614.67 nW for 1116 spares at TT with 2088 tied inputs low, 44.852 nW a cluster

Its two faults fail it as they must: with cluster ``spare_c05`` removed from
the slice, the clusters item and the reach (25.4 um) fail, and with
``spare_c03_sdfh_1/SI`` left open, the floating-input item fails.

Before the whole runs, the first slice built with spares was judged by the
sign-off command's ``--only`` runs: ``structure`` (6 of 6), ``constrained``
(19 of 19), ``clocks`` (10 of 10), ``electrical`` (13 of 13), ``slack`` (36
of 36), ``equiv`` (6 of 6), ``rtl`` (7 of 7), ``gatesim`` (24 of 24),
``lvs`` (7 of 7), ``routing`` (6 of 6) and ``placement`` (4 of 4) passed,
``antenna`` is N/A, with no new list entry for the spares. ``make
equiv-place-slice`` proved the placed slice with spares equal to the RTL.

Putting the spares in cost the slice's placement 7.6 ps of setup slack in
the stage's own estimate (+42.1 against +49.7 ps). Legalizing the clusters
first and fixing them before the incremental global placement, so that the
logic flows round them, gave +39.8 ps and was dropped.

The frozen check that a metal-only change needs was tried with release
1.3's slice DEF as its start (integration notes, Metal-only changes). It
failed, as it must against a layout with spares, on 182,722 base-layer
changes (fillers and the new cells) and on 23,387 V1 vias counted on M1.
Against a copy of the final DEF itself the command refuses to run.

The slice's clock
-----------------

On the placement with spares the slice's tree came out with its registers
spread over 29.5 ps at SS (19.9 ps in release 1.3), the gated branches late
and a few ungated leaves early, and the clock budget's 25 ps line was
missed. The tree builder's own estimate of its main tree was within its
20 ps bound, and the stage's estimate agreed with the routed arrivals within
about 2 ps, so the spread came from the branches, not from routing. A step
after the tree that delays early branches and moves late ones up (as the
top's tree script did) brought it to 25.0 ps, because those steps change a
branch by 14 to 26 ps. Trying every size of the leaf buffer, the gate and the
gate's root as well, with a 4 ps tolerance, brought it to 18.7 ps.

The SRAM clock ECO of run r17, now stage ``5_3_eco``, then gave each SRAM
its feed and pin buffer flavours:

.. code-block:: text

   u_store.g_ram[0].u_sram.u_ram takes feed BUFx4_ASAP7_75t_SL and pin buffer BUFx6f_ASAP7_75t_L: leads 7.7 and 9.9 ps, spreads 18.7 and 15.6 ps
   u_store.g_ram[1].u_sram.u_ram takes feed BUFx2_ASAP7_75t_L and pin buffer BUFx6f_ASAP7_75t_SL: leads 6.3 and 8.9 ps, spreads 18.7 and 14.5 ps
   u_store.g_ram[2].u_sram.u_ram takes feed BUFx4_ASAP7_75t_L and pin buffer BUFx6f_ASAP7_75t_L: leads 5.3 and 9.0 ps, spreads 18.7 and 14.6 ps
   u_store.g_ram[3].u_sram.u_ram takes feed BUFx6f_ASAP7_75t_L and pin buffer BUFx6f_ASAP7_75t_L: leads 9.2 and 11.6 ps, spreads 18.7 and 17.2 ps
   Worst hold slack at the SRAM inputs: 15.5 ps

The spine's clock
-----------------

The cause and the tree script's aim by corner are in the clock budget
(Changes for release 1.4). Around the slice with spares, the aim by corner
alone held the spine's line with 5.3 ps at SS, because the spine's own
registers spread 27 ps. The branch step with sizes narrowed them to 15.5 ps
at SS and 17.8 ps at FF. The slice's evened tree also gave its metric
outputs 27.7 ps of common-path credit at SS against 15.8 ps, and ``make
check-boundary`` missed the metric hold at SS by up to 6.1 ps on 168 of 404
paths. The metric capture registers are now clocked 52 ps ahead of the
slices instead of 40 ps, and the check passes with 10.4 ps to spare.

============================================== ================ ================ ================
``make check-clock-skew`` line                 Release 1.3      Release 1.4, SS  Release 1.4, FF
                                               (r15), SS / FF
============================================== ================ ================ ================
Spread of the registers within a slice         20 / 13 ps       19 ps            14 ps
A slice's spread with its SRAM clock pins      27.7 / 20.7 ps   18.8 ps          17.3 ps
Spine ordinary registers against the slices'   -9.5 to +13.2 /  -7.7 to +7.8 ps  -8.3 to +9.5 ps
mean                                           -16.2 to +2.2 ps
Spine line's margin                            6.8 / 3.8 ps     12.2 ps          10.5 ps
Metric capture registers against the mean      -30.0 to -27.7 / -44.3 to -41.8   -39.8 to -37.5
                                               -31.7 to -29.7   ps               ps
Skew over every register and SRAM pin          60 / 45 ps       71 ps            61 ps
Insertion with late derate                     409 / 258 ps     395 ps           260 ps
============================================== ================ ================ ================

``make check-boundary`` passes at both corners, least margins at SS tone
setup 310.2, tone hold 57.6, metric setup 268.7 and metric hold 10.4 ps, and
at FF 376.9, 20.9, 363.8 and 31.5 ps. ``make check-flat-timing`` passes 4 of
4 runs.

Global routing
--------------

The slice's global route ends with no gcell edge over its capacity. The top's
final congestion report lists five gcell edges on M6 one track over the
capacity that the layer adjustment leaves, each with 12 to 19 of its 21 to
27 tracks used, and none short of tracks. Release 1.3's top had one such
edge, which its targets table counted as no overflow. Detailed routing of
both levels ended with no violation.

Whole recorded sign-off
-----------------------

The slice's whole run with ``--record`` (07:56 to 08:16 UTC,
20 min) passed 28 checks and failed ``faults``: the scan fault cut the first
scan input by name, which was a spare flop's tied one, and the database
refused to disconnect a do-not-touch cell. The fault now cuts a stitched
scan input, and ``--only faults`` then passed 3 of 3. Its figures, which
the fault does not touch, are in ``runs/signoff.csv``:

.. code-block:: text

   figures: bench_harq_latency=67 bench_rb_cycles=192 synth_cells=19863 die_area_um2=18371 core_area_um2=17546 cell_area_um2=4170.8 wire_length_um=1.5799e+05 power_mw=28.055 period_ns=0.941 setup_slack_ns=0.052835 hold_slack_ns=0.008327 timed_endpoints=28570 exceptions=1 excepted_endpoints=0

The top's whole run with ``--record`` (08:22 to 09:03 UTC, 41 min) passed
29 checks and failed ``levels`` alone, because the slice had no passing
whole run on that GDS; the release run r19 makes both whole runs again in
order. Its figures are in ``runs/signoff.csv``:

.. code-block:: text

   figures: bench_harq_latency=67 bench_rb_cycles=192 synth_cells=32647 die_area_um2=90108 core_area_um2=14207 cell_area_um2=6837 wire_length_um=2.994e+05 power_mw=125.14 period_ns=0.941 setup_slack_ns=0.051371 hold_slack_ns=0.008094 timed_endpoints=45372 exceptions=1 excepted_endpoints=0

============================== ================ ================ ================ ================
Figure                         ``pucch_slice``  ``pucch_slice``  ``pucch_rx``     ``pucch_rx``
                               r18              r15              r18              r15
============================== ================ ================ ================ ================
Cells at synthesis             19,863           19,863           32,647           32,647
Logic cells placed             23,578           23,576           39,897           40,005
Spare cells                    899              0                1,116            0
Cell area with spares          4,170.8 um2      4,067.5 um2      6,837 um2        6,726.1 um2
Setup slack, SS                +52.8 ps         +47.0 ps         +51.4 ps         +49.5 ps
Hold slack, FF                 +8.3 ps          +7.8 ps          +8.1 ps          +9.3 ps
Power, workload at TT          28.06 mW         27.81 mW         125.14 mW        124.21 mW
Static drop, VDD / VSS         0.29 / 0.27 %    0.31 / 0.30 %    0.84 / 0.58 %    0.83 / 0.57 %
Mean register clock, SS/TT/FF  193/148/124 ps   202/155/130 ps   339/262/220 ps   353/268/222 ps
Mutants caught, all / control  29/30, 20/20     29/30, 20/20     30/30, 19/20     30/30, 19/20
============================== ================ ================ ================ ================

The slice's mean register clock is its own sign-off run's, from its pin. The
design has 4 x 23,578 + 39,897 = 134,209 logic cells placed and 4,712
spares; 15.2 % of the logic cells are SLVT (slice 14.3 %, top 17.2 %), and
hold buffers are 4.29 % of the logic cell area (slice 4.46 %, top 3.87 %),
from ``make check-targets-layout``. The pins of both levels are those of
release 1.3 (the DEFs' pin sections are identical).

Own checks and equivalence
--------------------------

``make check-all CHECK_SOURCE=signoff`` on these layouts passed 22 of 23: the
scan check's fault tied the first scan input of the netlist low, which was a
spare flop's already tied one, so every chain stayed whole and the fault
went uncaught. It now ties the first input on a chain, and ``make
check-scan-fault`` then passed (chain 7 broken, ``SCAN SHIFT FAIL``). The
release candidate was cut after that fix. ``make equiv`` proved both
synthesized netlists and the placed slice equal to the RTL, whose files,
like the constraints and the testbench, equal release 1.3's; both
synthesized netlists are byte for byte release 1.3's. ``make check-cases``
passed 14 of 14 cases with the same 8 listed differences as release 1.3, and
``make check-slice-words`` found every slice word of the 14 cases as in
release 1.2.

Not run here: the DRC window draws and mutant draws with other seeds, the
hand-off views and their arcs, which the release run makes.
