Sign-off of the gated block
===========================

These are the whole sign-off runs after the clock gates, the clamps that close at the rail's fall and
the Metal2 fix at the turned buffers. Each is ``make signoff`` in a clean clone of the project: the flow
from synthesis to GDS, ``signoff run signoff/frc.toml`` on 8 cores, the walking-one shift with the
order check and the project's IR solve. In a clone outside the project's home sign-off finds no
locked copy to compare, so its lock check reads not applicable there. CI compares the lock.

Run C (commit 207ab45, ``--record``)
------------------------------------

The first run on the gated layout. Its last lines read::

   PASS  drc          3 of 3 items passed, 2997 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... power_mw=186.79 period_ns=8 setup_slack_ns=0.13704 hold_slack_ns=0.085915 ...
   SIGNOFF PASS frc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The scan walk passed on all 12 chains and the IR solve met 2% on every rail.

==============================  =======================  ==============================
Figure                          Run B (signoff_first)    Run C
==============================  =======================  ==============================
verdict                         FAIL (drc, 8 M2.b)       PASS
setup, worst                    +0.100 (func slow)       +0.137 (func slow)
setup, register to register     not recorded             +0.379 (func slow)
hold, worst                     +0.052 (fast)            +0.086 (fast)
clock skew / port skew          0.177 / 0.090            0.349 / 0.189
clock slew at typical           not recorded             86 ps
power                           221.4 mW                 186.8 mW
clock / sequential power        not recorded             24.5 / 77.9 mW
combinational / SRAM power      not recorded             36.1 / 48.3 mW
IR drop, worst rail             0.71%                    0.61%
logic cells                     120,277                  111,448
coverage, lines / branches      99.7 / 99.7%             99.8 / 99.7%
mutants, all / control          100 / 95%                100 / 100%
DRC markers                     8                        0
==============================  =======================  ==============================

The worst setup path is no longer between registers. It is the rail status bound, from dp_power_good
through the clamp enable and the clamped valid to the egress data register, which the constraints hold
to 8 ns from the board's launch with the 3.2 ns input budget counted::

   0.1370 Startpoint: dp_power_good (input port clocked by clk_core)
          Endpoint: u_egress.egress_data[67]$_DFF_P_

The worst path between registers has +0.379 ns. The clock skew doubled with the gated branches: the
tree builder balances gated and free branches coarsely, and hold repair covers the difference (hold
+0.086 ns, against +0.052 ns before). The port registers stay within sign-off's bar at every corner.

The power split is sign-off's own. Against run A of "Whole sign-off runs", whose instance table
``scripts/clock_gates.py`` splits the same way, the clock gates took 7.6 mW off the clock tree and
22.8 mW off the registers:

==============  =============  =============
Class           run A (mW)     run C (mW)
==============  =============  =============
clock           32.05          24.49
sequential      100.78         77.95
combinational   38.51          36.08
SRAMs           48.29          48.27
total           219.64         186.79
==============  =============  =============

The sustained workload keeps each pair's pipeline running through a transmit, so most of the saving
comes from the configuration, marker and coefficient banks and from the pipelines between transmits.

The project's IR solve at 1.25 times the workload (``make ir``, 233.5 mW):

========  ==========  ============  ==================================  =========
Rail      Power       Worst drop    Where                               Of 1.2 V
========  ==========  ============  ==================================  =========
VDD       53.0 mW     14.96 mV      (13, 1,648) um, middle of the strip  1.25%
VDD_SW    180.5 mW    9.71 mV       (251, 1,603) um, west edge           0.81%
VSS       233.5 mW    9.98 mV       (47, 2,582) um                      0.83%
========  ==========  ============  ==================================  =========

Sign-off's own solve gave 0.61% (7.3 mV) for the worst rail at the workload's power, against its limit
of 1.6%.

Run D (commit 7066cf9, ``--record``)
------------------------------------

The same flow after the scan output change (each switched chain's clamp takes the clamp enable ANDed
with scan_en), which moved the placement. This layout failed the electrical check on two SRAM pins at
the slow corner in every mode, and the run was stopped once that was clear::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_dp.g_pair[2].u_warp.u_table.u_mem/A_DIN[21] 0.6412 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_dp.u_linebuf.g_bank[1].g_half[0].u_prev.u_mem/B_DOUT[7] 66.28 fF (at most 64)

Repair at global route had passed both with the flow's estimates, and the extracted wires put them 7.7%
and 3.6% over. Repair now leaves a fifth of each slew and capacitance limit free (``SLEW_MARGIN`` and
``CAP_MARGIN`` of 20, commit 339bcfc), and run E is that flow.

Run E (commit 339bcfc)
----------------------

The repair margins cleared the electrical check (28 of 28 items), and every other check passed but
slack, which misses by 5 ps on the rail status bound::

   fail setup/func/slow_1p08V_125C: -0.004921 ns (at least 0), dp_power_good to u_egress.egress_data[100]$_DFF_P_/D; 3 of 32460 endpoints miss, by 0.0117 ns in all
   SIGNOFF FAIL frc (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The path runs from the dp_power_good pin through the clamp enable, the valid bit's clamp and the
clamped valid's buffer tree to 130 clamps and egress's data register, and the interface needs it
settled before the second clk_core edge after the fall, which is the 8 ns bound. Register paths keep
+0.252 ns (bypass, slow) and hold +0.083 ns. Power is 187.7 mW (clock 25.2, sequential 78.1,
combinational 36.1, SRAMs 48.3 mW), sign-off's IR 0.60%, and the project's solve at 1.25 times
(234.6 mW) gives VDD 1.11%, VDD_SW 0.80% and VSS 0.98%. The scan walk passed on all 12 chains with the
order check. The miss stands in ``signoff/pending`` with this figure. Its fix was not tried: the path
could be shortened by a buffer tree for the clamped valid placed beside egress, or by driving the data
clamps from the pin's AND directly, each of which needs another whole run.

CI now lays out with 6 threads, as ``make signoff`` does, so that both build the same database.

CI
--

A clean clone at commit 8a67a15, run as CI runs it (``.ci/run`` with an empty HOME), passed all 14
steps in 2,309 s, against about 3,400 s for the steps one after another before. The routed sign-off
checks set the critical path::

   step               result  start_s  seconds
   signoff_function   pass          0      714
   flow_place         pass          0      305
   flow_route         pass        305      383
   signoff_routed     pass        688     1621
   equivalence        pass        688      620
   power_sim          pass       1308      160
   scan_walk          pass        688      438
   wall time 2309 s

That is 38 minutes, still above the 30-minute aim. The routing check alone takes 27 minutes of it.

Not checked
-----------

The hand-off views were read back in a wrapper once, on the layout of run A (run record "Hand-off
views"), not on these layouts.
