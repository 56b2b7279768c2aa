r14: where the slice's power goes in release 1.2
================================================

This run measures the slice of release 1.2 in the workload at TT. It reads
run r12's whole sign-off of ``pucch_slice`` and the final netlist that run
signed off, and runs no tool again. The sign-off's power table gives each
instance's internal, switching and leakage power with the pin activity of the
workload simulation, and its clock log lists the instances of the clock and
sequential groups. Every table below was printed by ``make slice-power``, run
from the repository root with its default folders in 6 s. It runs:

.. code-block:: text

   python3 scripts/slice_power.py --run build/signoff/pucch_slice --netlist build/pucch_slice/6_final.v

The slice's ``power_mw`` of 40.452 mW is the 28.452 mW of its instances plus
the limits' fixed allowance of 3.0 mW for each of the four
``fakeram_256x128``, which sign-off adds to the macro figure. The script adds
up the power table by unit and by group and stops unless the totals, the
internal, switching and leakage figures and the four group figures of the
run's report agree within 0.01 mW. All nine agreed to the fourth decimal.

Power by unit
-------------

Registers, clock gates, tie cells and SRAMs carry their unit in their
instance names. The clock tree row holds the 364 buffers of the built trees
and the four SRAM clock buffers, and the 129 clock gates count in their
units. The flat logic cells were attributed through the netlist by this rule:
a cell takes the unit of the register, SRAM and clock gate inputs that its
output cone reaches through logic, not counting scan enable and scan input
pins. Where that cone reaches several units or none, the cell takes the unit
of the registers and SRAMs that drive its input cone.

================ ================== ====== ========= ========= ======== ==========
Unit             RTL module         Cells  Internal  Switching Leakage  Total (mW)
================ ================== ====== ========= ========= ======== ==========
``u_ingress``    ``slice_ingress``  4,232  0.801     0.316     0.0096   1.127
``u_strip``      ``seq_strip``      328    0.160     0.102     0.0006   0.263
``u_dft``        ``dft12``          7,615  3.141     2.137     0.0164   5.295
``u_store``      ``tap_store``      1,964  11.742    0.266     0.5186   12.527
``u_metric``     ``metric_acc``     8,635  4.631     1.791     0.0174   6.439
``u_egress``     ``slice_egress``   880    0.126     0.070     0.0009   0.197
Clock tree                          368    1.110     1.459     0.0235   2.593
Other                               400    0.000     0.000     0.0107   0.011
Instances                           24,422 21.711    6.143     0.5978   28.452
SRAM allowance                                                          12.000
Slice                                                                   40.452
================ ================== ====== ========= ========= ======== ==========

Of the 18,527 flat logic cells, 15,961 took their unit from the output cone,
and 10,579 of these are fed from that unit alone, so the input cone would
have given them the same unit. 2,166 took it from the input cone: 1,871 hold
buffers whose cone ends only in scan inputs, 223 cells ending only in output ports and scan pins (218 of them
in ``slice_egress``), and 72 cells whose cone reaches several units. 400 cells
stayed unattributed and form the other row. They are the scan enable tree and
the buffers behind the scan inputs, which reach only scan pins and start at
ports. Both are idle in the workload, so these cells draw leakage only.

The tap store takes 12.527 mW of the instances' 28.452 mW, and its four
SRAMs 11.974 mW of that. With the allowance, the SRAMs account for 23.974 mW,
59 % of the slice.

Power by group
--------------

The clock and sequential groups are the instances that the sign-off's clock
log lists, except that macro is the four SRAMs, which the log lists as
sequential. The rest is combinational. Each flop's
clock pin power is part of its instance power, so it counts in sequential.

================ ====== ========= ========= ======== ========== ===========
Group            Cells  Internal  Switching Leakage  Total (mW) Report (mW)
================ ====== ========= ========= ======== ========== ===========
Clock            497    1.171     1.465     0.0239   2.661      2.661
Sequential       5,376  6.180     0.720     0.0149   6.916      6.916
Combinational    18,545 2.922     3.937     0.0434   6.902      6.902
Macro (4 SRAMs)  4      11.438    0.020     0.5156   11.974
SRAM allowance                                       12.000
Macro in report                                      23.974     23.974
Slice            24,422 21.711    6.143     0.5978   40.452     40.452
================ ====== ========= ========= ======== ========== ===========

SRAM accesses
-------------

An access holds ``ce_in`` high for one cycle, so the duty of ``ce_in`` is the
share of cycles with an access. Half the toggles of ``ce_in`` a cycle give the
same figure, so no two accesses fall on adjacent cycles.

=================================== ======== ========= ========== ======= ========= =========
SRAM                                Access   ``we_in`` Clock      Clock   Internal  Total
                                    cycles   high      toggles/s  toggles (mW)      (mW)
                                                                  a cycle
=================================== ======== ========= ========== ======= ========= =========
``u_store.g_ram[0].u_sram.u_ram``   1.84 %   0.92 %    2.1254e9   2.000   2.859     2.996
``u_store.g_ram[1].u_sram.u_ram``   1.84 %   0.92 %    2.1254e9   2.000   2.859     2.990
``u_store.g_ram[2].u_sram.u_ram``   1.84 %   0.92 %    2.1254e9   2.000   2.859     2.996
``u_store.g_ram[3].u_sram.u_ram``   1.84 %   0.92 %    2.1254e9   2.000   2.859     2.991
=================================== ======== ========= ========== ======= ========= =========

Each SRAM's clock pin toggles at the rate of the ``clk`` port, twice a cycle,
so the SRAMs are clocked on every cycle. The Liberty view charges 1.345 pJ to
the clock pin on each edge, which at 2.1254e9 edges a second is 2.859 mW,
nearly all of each SRAM's internal power. Clocked on its access cycles only,
an SRAM would be charged on 1.84 % of the cycles, about 0.05 mW, and the four
together about 11.2 mW less. That is an estimate from these figures and was
not run. Release 1.2 made this change for the spine's two SRAMs (run r12).
The allowance of 12.0 mW would stay.

Registers that change rarely on an ungated clock
------------------------------------------------

A register's output toggles once for each change of its value, so its
toggles a cycle count the cycles on which it takes a new value. The register
may load on more cycles than that, because a load of the same value leaves
the output still, so the toggles give the fewest loads it needs. A register
whose output toggles less than 0.25 times a cycle needs a new value on fewer
than one cycle in four. The table lists such registers whose clock pin
toggles at the ``clk`` port's rate, that is on every cycle with no clock gate
ahead of it. Each of them pays its clock pin's internal power on every cycle.

============== ===== ========= ========= ======== ==========
Unit           Bits  Internal  Switching Leakage  Total (mW)
============== ===== ========= ========= ======== ==========
``u_ingress``  66    0.085     0.001     0.0002   0.086
``u_strip``    26    0.034     0.001     0.0001   0.034
``u_dft``      74    0.102     0.006     0.0002   0.108
``u_store``    61    0.080     0.001     0.0002   0.081
``u_metric``   208   0.278     0.006     0.0005   0.285
``u_egress``   1     0.001     0.000     0.0000   0.001
All            436   0.581     0.014     0.0011   0.596
============== ===== ========= ========= ======== ==========

They are 436 of the 1,133 registers on ungated clocks (5,376 in all) and
draw 0.596 mW, 1.5 % of the slice. Registers of eight bits or more among them,
with the register's whole width and the most changes a cycle of any of the
listed bits:

======================================= ===== ===== ========== =======
Register                                Bits  Width Total (mW) Changes
======================================= ===== ===== ========== =======
``u_ingress.flags``                     20    20    0.026      0.0003
``u_strip.strip_tag``                   22    22    0.028      0.0819
``u_dft.product_twiddle``               21    60    0.029      0.1639
``u_dft.stream_pointer``                12    12    0.024      0.1639
``u_dft.product_tag``                   18    18    0.023      0.0819
``u_dft.reset_line``                    12    12    0.016      0.0000
``u_store.reset_line``                  10    10    0.013      0.0000
``u_store.write_address``               8     8     0.011      0.2458
``u_store.read_address``                8     8     0.010      0.0368
``u_store.fetch_base``                  8     8     0.010      0.0123
``u_metric.held_q``                     34    34    0.045      0.0416
``u_metric.held_i``                     34    34    0.045      0.0416
``u_metric.align_energy``               30    76    0.042      0.2402
``u_metric.square_i_high``              18    25    0.026      0.2426
``u_metric.square_q_high``              17    25    0.024      0.2307
``u_metric.align_scale``                8     8     0.011      0.0000
``u_metric.g_cross[*].product_scale``   8     8     0.011      0.0000
``u_metric.line_scale``                 8     8     0.011      0.0000
======================================= ===== ===== ========== =======

The other 140 bits are in 70 registers of one to seven bits, such as valid,
last, index and reset bits. The script prints every register. A further
2,639 registers change as rarely behind clock gates. 340 of them (0.502 mW)
sit behind gates that are open on more than 90 % of cycles. In the activity
table they are ``u_metric.energy_chain`` (180 bits) and ``u_dft.bin_i`` and
``bin_q`` (80 bits each), behind the energy and bins gates, whose enables are
high on 98.3 % of cycles.

Checks of the script
--------------------

The script stops on any line of the power table, the clock log, the activity
table or the netlist that it cannot read, and on any instance that the power
table and the netlist do not share. Each of these bad inputs, in a scratch
copy of the run folder, made ``make slice-power`` exit with an error:

* the power table with its last 30 bytes cut off (line 283,563 does not
  parse, 5 fields),
* the power table cut to its first 270,000 lines (13,563 instances have no
  power),
* one activity rate written as ``5.21975e+08x`` (line 5,000 does not parse),
* the activity table cut to its first 99,000 lines (it does not end in its
  closing block),
* an extra ``WARNING`` line in the clock log (line 101 does not parse),
* the report's ``internal_power_mw`` raised by 0.02 mW (1 figure differs),
* the netlist cut before ``endmodule``, and a stray ``+`` in a wire
  declaration.

Not checked: which of the rare registers could take a clock gate. Their
toggles give the fewest loads they need, and the enables that gates would
need were not read from the RTL.
