r19: release run of release 1.4
================================

What was run
------------

A fresh clone of ``07f2091`` with an empty build folder ran ``make release
RELEASE_RUN=r19`` from 09:16:11 to 11:22:53 UTC on 2026-12-23 (127 min), at
the default ``THREADS=8``, with the locked testbench.

============================================ ============== ==============================================
Step                                         Ended          Verdict
============================================ ============== ==============================================
``make signoff``                             10:23:37       PASS: slice SIGNOFF PASS (30 checks), top
                                                            SIGNOFF PASS (31 checks), check-all 23 of 23
``make handoff``                             10:24:31       PASS: 18 views and 4 bases, commit
                                                            ``07f2091ae376`` (clean), run r19
``make handoff-arcs``                        10:25:13       PASS: 2,142 arcs, none past 1 ps, largest
                                                            +0.89 ps (top, clk to ``dec_valid``, slow)
``make handoff-arcs-fault``                  10:25:13       PASS: the comparison failed on the wrong corner
``signoff run --release``, ``pucch_slice``   10:45:12       SIGNOFF PASS, 30 checks
``signoff run --release``, ``pucch_rx``      11:22:53       SIGNOFF PASS, 31 checks
============================================ ============== ==============================================

.. code-block:: text

   release: 6 passed, 0 failed

Both whole runs compared their figures with ``runs/signoff.csv`` of run r18
and found them equal: slice setup +52.8 ps and hold +8.3 ps, 28.055 mW; top
setup +51.4 ps and hold +8.1 ps, 125.137 mW.

Base databases
--------------

The manifest records these checksums of the final databases and DEFs, which
a metal-only change starts from. A rebuild of the same layout flow in the
project's own build folder (run r18) gave the same four files byte for byte,
and so did both synthesized netlists, which are also release 1.3's.

================================= =========== ==================================================================
File                              Bytes       SHA-256
================================= =========== ==================================================================
``build/pucch_slice/6_final.odb`` 105,059,189 ``b8e24889b9247406185f90d553611a7f019f72b740413a7dd6c43aaa118237ba``
``build/pucch_slice/6_final.def`` 46,701,763  ``0ddaf61848987e8286b30f7ae8b87f57a63b052bc104ca2b952ff6f84b27f32b``
``build/pucch_rx/6_final.odb``    142,330,872 ``ab141d54f4175181ac87f98df09e766b31b3e2029b0fe399fd3089ef4d551717``
``build/pucch_rx/6_final.def``    67,174,705  ``0273980fa7e1ade449ef05fb7aad195449e71091b82f3ea229ebd66ef139e686``
================================= =========== ==================================================================

Worst paths
-----------

Setup at SS is +52.8 ps in the slice and +51.4 ps at the top, hold at FF
+8.3 ps and +8.1 ps (the sign-off runs' figures); flat timing gave setup
+51.0 ps at SS and hold +8.1 ps at FF in run r18, on the same layouts.

Not run: DRC window draws and mutant draws with other seeds, and no
metal-only change was tried on these databases.
