r21: release run of release 1.5
===============================

What was run
------------

A fresh clone of ``2109900`` beside the project's lock, with an empty build
folder, ran ``make release RELEASE_RUN=r21`` from 22:08:32 to 23:17:59 UTC
on 2026-12-23 (69 min), at the default ``THREADS=8``, with the locked
testbench. A first start from a clone outside the project's folder was
stopped during its top sign-off, because its slice run found no lock to
compare (``lock`` not applicable), and was not used.

============================================ ============== ==============================================
Step                                         Ended          Verdict
============================================ ============== ==============================================
``make signoff``                             22:48:49       PASS: slice SIGNOFF PASS (30 checks), top
                                                            SIGNOFF PASS (31 checks), check-all 24 of 24
``make handoff``                             22:49:11       PASS: 18 views and 4 bases, commit
                                                            ``2109900ef67f`` (clean), run r21
``make handoff-arcs``                        22:49:25       PASS: 2,142 arcs, none past 1 ps, largest
                                                            +0.90 ps (top, clk to ``dec_valid``, slow)
``make handoff-arcs-fault``                  22:49:26       PASS: the comparison failed on the wrong corner
``signoff run --release``, ``pucch_slice``   23:00:12       SIGNOFF PASS, 30 checks
``signoff run --release``, ``pucch_rx``      23:17:59       SIGNOFF PASS, 31 checks
============================================ ============== ==============================================

.. code-block:: text

   release: 6 passed, 0 failed

Both whole runs compared their figures with ``runs/signoff.csv`` of run r20
and found them equal: slice setup +52.8 ps and hold +8.3 ps, 27.903 mW; top
setup +44.2 ps and hold +9.4 ps, 124.276 mW.

Base databases
--------------

The manifest records these checksums of the final databases and DEFs, which
a metal-only change starts from. The rebuild in the project's own build folder
(run r20) gave the same four files byte for byte, and the same synthesized
top netlist. The slice's two files are release 1.4's.

================================= =========== ==================================================================
File                              Bytes       sha256
================================= =========== ==================================================================
``build/pucch_slice/6_final.odb`` 105,059,189 ``b8e24889b9247406185f90d553611a7f019f72b740413a7dd6c43aaa118237ba``
``build/pucch_slice/6_final.def`` 46,701,763  ``0ddaf61848987e8286b30f7ae8b87f57a63b052bc104ca2b952ff6f84b27f32b``
``build/pucch_rx/6_final.odb``    128,407,224 ``f6c7a6016291549b2728c65ecb8bf86167784a9b468d39cae72728f02226d1bd``
``build/pucch_rx/6_final.def``    59,505,547  ``238756e6c58c2f5459c7d5ad893f4ec9e198f988ea154da1e9c6eb29bf922d29``
================================= =========== ==================================================================

View arcs
---------

.. code-block:: text

   handoff-arcs: pucch_slice slow, 293 arcs, largest difference +0.46 ps (clk to scan_out[7] max (fall))
   handoff-arcs: pucch_rx slow, 421 arcs, largest difference +0.90 ps (clk to dec_valid max (rise))
   HANDOFF ARCS PASS: 2142 arcs, 0 past 1 ps, largest difference +0.90 ps (pucch_rx clk to dec_valid max (rise), slow)

Not run: DRC window draws and mutant draws with other seeds, and no
metal-only change was tried on these databases.
