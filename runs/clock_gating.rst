Clock gating throughout
=======================

The frozen netlist had one clock gate, ``u_cg_dp``, in front of the whole switched region, and no other
for its 15,699 registers (review finding F20). Every configuration, status, coefficient, marker and
pipeline register was clocked in every cycle and loaded through a hold multiplexer. The clock gate
report of that netlist read::

   clock gates         1
   registers           15699
   behind any gate     13511 (86.1%)
   behind a bank gate  0 (0.0%)

Change
------

Every register bank of three bits or more that loads under one enable now has its own gate behind the
wrapper ``frc_clock_gate``, with scan_en as its test enable, and each pair's pipeline is gated while no
group is in flight. The specification, section Clock gating, lists every gated and ungated bank. The
gated RTL passed the unit tests and sign-off's design, bench, coverage and mutant checks before it was
laid out. Synthesis now builds no hold multiplexer for a gated bank, so the netlist shrank by 8%.

The first layout of the gated netlist (commit a27d167) used a hold repair margin of 0.15 ns everywhere,
because an earlier trial had left only 0.030 ns of hold at the slow corner on the SRAMs' data pins. That
cost setup on the correlator's term multiplier, and the final report read -0.102 ns::

   Startpoint: u_dp.g_pair[0].u_corr.first_code[4]$_DFF_P_
   Endpoint: u_dp.g_pair[0].u_corr.terms[15]$_DFF_P_
                            2.424    2.424   clock network delay (propagated)
                            2.034   10.034   clock network delay (propagated)
                                    -0.102   slack (VIOLATED)

The margin went back to 0.1 ns, and the layout flow's constraints add 0.05 ns of hold uncertainty at
the 30 SRAM clock pins alone (commit be90fb8). The run below is that layout.

Results
-------

Run gated_route is ``make final`` at commit be90fb8 on 8 threads (7 minutes from placement). Slack is
from the flow's final report with the extracted wires.

=================================  ======================  ======================
Figure                             Frozen netlist (run A)  Gated (gated_route)
=================================  ======================  ======================
clock gates                        1                       338 (60 in u_dp)
registers behind any gate          86.1%                   96.6% (15,166 of 15,707)
registers behind a bank gate       0%                      95.3% (14,971)
logic cells                        120,277                 111,040
setup, clk_core / clk_sc           +0.419 / +0.344         +0.310 / +0.439
hold at the fast corner            +0.072 / +0.049         +0.043 / +0.071
gate enables, setup / fast hold    +5.296 / +0.858 (a)     +1.395 / +0.228
port register skew, slow           0.090 / 0.026           0.099 / 0.068
global route overflow              477                     484
router violations                  0                       0
=================================  ======================  ======================

(a) The one gate, read after the clock tree of run A's layout.

The clock report of gated_route finds the 337 bank gates' subtrees with no net wider than 8 and no tree
cell on the other domain's supply::

   bank gates: 337, 14971 sinks behind them, widest gated net fanout 8, 0 tree cells on the wrong supply

The median gate drives 3 registers (the 256 marker words) and the widest 932 (a pair's correlator
pipeline). ``scripts/clock_gates.py`` was seen to fail on a copy of the synthesized netlist with one
register's clock tied to a data net.

Power
-----

The power of the frozen netlist is that of the workload run on run A's layout, split by
``scripts/clock_gates.py`` from the sign-off run's instance table (run pre_gating, ``signoff run
--only power``):

==============  ===========
Class           run A (mW)
==============  ===========
clock           32.05
sequential      100.78
combinational   38.51
macro           48.29
total           219.64
==============  ===========

Not checked here
----------------

The sign-off run of the gated layout, its power and the power split are in run record "Whole sign-off
runs". Clock tree skew between gated and free branches was not looked at beyond the slack and the port
register figures above.
