Whole sign-off runs
===================

Two whole ``signoff run signoff/frc.toml`` runs were made on routed layouts of the frozen netlist
(120,277 logic cells). Run A used the layout of the build directory after the fixes of run record
"Detailed route"; run B was a clean clone of commit db13cec built with ``make final`` and run with
``--record``, which wrote ``runs/signoff.csv``. Each took about 47 minutes at ``-j 8``.

Results
-------

==================================  ====================  ====================
Figure                              run A                 run B
==================================  ====================  ====================
failed checks                       drc, electrical,      drc
                                    record
setup slack, worst mode and corner  +0.344 ns             +0.100 ns
hold slack, worst                   +0.053 ns             +0.052 ns
clock skew / port skew              0.230 / 0.138 ns      0.177 / 0.090 ns
power at the workload               219.6 mW              221.4 mW
IR drop, worst rail                 0.71%, 8.5 mV         0.71%, 8.6 mV
router violations                   0                     0
DRC deck markers (M2.b)             12                    8
lines / branches covered            99.7% / 99.7%         99.7% / 99.7%
mutants all / control               100% / 95%            100% / 95%
utilization                         64.7%                 64.7%
wire length                         6.65 m                6.62 m
==================================  ====================  ====================

Run A failed electrical on two ports::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axis_tdata[56], s_axis_tdata[58]

Timing repair had taken out the buffers behind those ports and put an a22oi gate on each port.
``flow/port_buffers.tcl`` now holds the port buffers before the first repair (231 held), and run B
passes electrical. Holding them costs setup slack: +0.100 ns in place of +0.344 ns, still met in
every mode and corner.

Both runs fail drc on Metal2 space or notch at the turned output buffers' pin edges::

   fail rule/M2.b: 8 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (197.61, 499.19),
   (197.61, 1438.31), (197.61, 2179.19) and 5 more

The router's own checker and sign-off's routing check find nothing there. The pins of the turned
256x32 buffers stand 0.51 um apart on an upright edge, where the horizontal tracks are 0.42 um apart,
and the kit's deck sees the wires' ends at those pins closer than the router does. Sharing tie cells
between neighboring pins (run record "Detailed route") took the count from 12 to 8 but did not clear
it. This is listed in ``signoff/pending``. Fixes not tried yet: a Metal2 routing keep-out just outside
the pin edge so that every pin is reached from Metal3 by a via, or buffer positions that put the pins
on the horizontal tracks' grid.

One control mutant survived in both runs: ``u_ingress.coef_valid`` stuck at 1 as the condition of
the coefficient commit register's load (rtl/frc_coef_commit.sv, line 35). The check passes at 95%,
but no test yet tells this mutant apart. Ingress may hold the commit source steady between tap 3
beats, which would make the mutant unobservable at the ports; that was not checked in this run.

The project's own checks on run B's layout
------------------------------------------

* ``make scan-walk`` on the final netlist: 12 chains of 721 to 1,467 flops, every one passes, with
  dp_power_en at 1 in every shift cycle.
* ``make ir`` at 1.25 times the workload (276.8 mW), each rail from its own TopMetal2 feed points,
  against 2% of 1.2 V::

     VDD     4 feed points, worst drop 16.29 mV, 1.36% of the supply, meets the target
     VDD_SW  4 feed points, worst drop 10.89 mV, 0.91% of the supply, meets the target
     VSS     8 feed points, worst drop 10.05 mV, 0.84% of the supply, meets the target

  The same script with every instance's power ten times too high reports 13.6%, 9.1% and 8.4% and
  stops with an error, as a rail that misses must. Sign-off's own solve reads 0.71% at the workload's
  power on its worst rail; the project's solve uses the flow's layer resistances and reads higher.
* The clock report of the final stage (``6_1_fill_clock.txt``, ``make final``) gives a skew of
  0.090 ns over the 94 clk_core port registers and 0.026 ns over the 138 clk_sc ones at the slow
  corner, and the capture registers of every SRAM's read port clocked -0.012 to +0.192 ns after the
  SRAM itself, over both corners.
