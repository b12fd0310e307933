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

========  ==========  ============  ===================================  =========
Rail      Power       Worst drop    Where                                Of 1.2 V
========  ==========  ============  ===================================  =========
VDD       53.0 mW     14.96 mV      (13, 1,648) um, middle of the strip  1.25%
VDD_SW    180.5 mW    9.71 mV       (251, 1,603) um, west edge           0.81%
VSS       233.5 mW    9.98 mV       (47, 2,582) um                       0.83%
========  ==========  ============  ===================================  =========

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

The rail status miss: cause and fixes
-------------------------------------

Each trial below is the flow from synthesis to GDS in a worktree of its own, at 6 threads as
``make signoff`` lays out, followed by ``signoff run signoff/frc.toml --only slack,electrical`` with its
own output folder. "Flow" figures are the flow's final report (``6_1_fill``, the flow's extraction and
the mean-arrival reference chosen again on it), against the flow's own bound.

Reading run E's path at sign-off's slow corner, the launch counts the mean clock arrival (2.443 ns at the
reference register) and the 3.2 ns input budget, and the capture does not count the egress register's
latency, so the pin has 2.03 ns to reach the data register. The stages were: the input buffer and the
clamp enable's a21o 0.34 ns, the valid bit's clamp 0.18 ns, ten inverters carrying the clamped valid
1.9 mm north from the pin's row (y = 1,005 um) to egress (y = 2,925 um) 0.86 ns, the data clamp, the
bypass multiplexer and its inverter 0.31 ns, and three hold buffers on the data input 0.31 ns. Hold
there has +0.40 ns at the fast corner with those buffers, so it would keep +0.28 ns without them. Global
route's repair inserted them: its hold repair may spend setup slack down to the flow's setup margin,
which was 0, and the flow read this path 0.32 ns more hopeful than sign-off (0.17 ns from the
mean-arrival reference register that it had chosen at the clock tree, 0.15 ns from its extraction).

The clock tree's timing repair showed why the path had so little in hand. Its worst endpoint was
``scan_out[10]`` at -2.358 ns, and it ended at -2.005 ns with 74 endpoints still failing::

   Iter  | ... |   WNS    |   TNS    | Viol | Worst
       0 | ... |  -2.358  |  -168.0  |  136 | scan_out[10]
   final | ... |  -2.005  |   -27.7  |   74 | scan_out[10]

The layout flow leaves scan_en and test_mode free, so it timed the rail status bound from dp_power_good
through the switched chains' scan output clamp (the clamp enable ANDed with scan_en) to the scan ports,
with their 3.0 ns output budget: about 2 ns short, and no sign-off mode times it, since func and bypass
hold scan_en low and shift holds test_mode high. Repair gave up on that endpoint with the rest of the
rail status paths not repaired further. Run C had no such path, because its scan output clamps took
scan_en alone.

Three fixes, each tried on top of the one before:

1. **The flow times the rail status bound 0.3 ns tighter** (7.7 ns, commit 5efbf48), for the 0.32 ns by
   which it read the path more hopeful. Sign-off's modes keep 8.0 ns.
2. **No rail status bound from dp_power_good to the scan outputs in the flow** (commit b9da014), a false
   path backed by two new assertions of the walking-one shift on the final netlist (run record
   "Walking-one shift through the scan chains", section "dp_power_good and the scan outputs"), each seen
   to fail on a broken copy.
3. **Repair leaves 0.15 ns of setup slack** (``SETUP_SLACK_MARGIN``, commit a01d353). After fix 2 the
   worst sign-off path was an SRAM read of the line buffer, ``g_bank[1].g_half[0].u_prev``, at
   +0.036 ns: the SRAM's B_DOUT[5] after 6.80 ns, then a ``sg13g2_buf_1`` that repair had put in for the
   pin's load limit, driving 83 fF at a 0.53 ns slew (0.48 ns) into a register whose setup time that slew
   raised to 0.48 ns. The flow had read it 0.05 ns better, and repair left it alone at +0.086 ns. The
   margin is the 0.1 ns of setup that sign-off kept in run B (run record "Whole sign-off runs") plus
   that 0.05 ns.

==============================  ==========  ==========  ==========  ==========
Figure                          run E       fix 1       fixes 1-2   fixes 1-3
==============================  ==========  ==========  ==========  ==========
commit                          339bcfc     5efbf48     b9da014     a01d353
clock tree repair, end          -2.005      -2.125      -0.305      -0.134
worst endpoint there            scan_out    scan_out    egress      egress
flow: clk_core / clk_sc setup   0.523 /     0.164 /     0.086 /     0.158 /
                                0.294       0.245       0.366       0.218
flow: egress data, own bound    +0.12       +0.17       +0.22       +0.27
flow: hold, fast                0.060       0.071       0.078       0.056
sign-off: rail status           -0.005      +0.300      +0.430      +0.535
sign-off: worst setup           -0.005      +0.125      +0.036      +0.141
sign-off: worst hold            +0.083      +0.108      +0.096      +0.100
sign-off: electrical            pass        pass        pass        pass
==============================  ==========  ==========  ==========  ==========

All figures are in ns, sign-off's at the slow corner for setup and the fast corner for hold, with the
flow's egress figure against 8.0 ns in run E and 7.7 ns after. Sign-off's worst setup after fix 1 is the
same line buffer SRAM read (``rd_data[1]``, +0.125 ns). Synthesis reads the flow's constraints, so its
netlist changed with fix 1: 111,423 logic cells against 111,448.

Run F (commit b75cc8a, ``--record``)
------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit b75cc8a, the three fixes above with
the pending row removed, took 3,567 s. Its layout is byte for byte that of the trial of fixes 1-3 (final
DEF sha256 ``a134fdae...``). Its last lines read::

   PASS  slack        63 of 63 items passed, 783 s
   PASS  drc          3 of 3 items passed, 2740 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=187.69 period_ns=8 setup_slack_ns=0.14091 hold_slack_ns=0.099842 ...
   SIGNOFF PASS frc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record. The scan walk passed on all 12 chains with the order check and
the two new rail assertions, and the IR solve met 2% on every rail.

==============================  ==========================  ==========================
Figure                          Run E (339bcfc)             Run F (b75cc8a)
==============================  ==========================  ==========================
verdict                         FAIL (slack)                PASS
setup, worst                    -0.005 (func slow, rail     +0.141 (func and bypass
                                status)                     slow, line buffer SRAM read)
rail status bound               -0.005                      +0.535
hold, worst                     +0.083 (fast)               +0.100 (fast, into the warp
                                                            table SRAM)
setup, typical / fast           +1.718 / +2.260             +1.568 / +2.154
setup, shift at slow            +1.666                      +1.945
clock skew / port skew          0.314 / 0.210               0.278 / 0.142
clock slew at typical           89 ps                       77 ps
mean clk_core / clk_sc arrival  2.33 / 1.18 ns              2.16 / 1.37 ns
at slow
power                           187.7 mW                    187.7 mW
clock / sequential power        25.2 / 78.1 mW              25.5 / 77.5 mW
combinational / SRAM power      36.1 / 48.3 mW              36.4 / 48.3 mW
IR drop, sign-off, worst rail   0.60%                       0.61%
logic cells                     111,448                     111,423
placed cells, utilization       132,526, 63.6%              134,956, 63.9%
wire length                     6.62 m                      6.65 m
coverage, lines / branches      99.8 / 99.7%                99.8 / 99.7%
mutants, all / control          100 / 100%                  100 / 100%
router and DRC markers          0 / 0                       0 / 0
==============================  ==========================  ==========================

The power split of ``make power-split`` on this run (mW): clock 25.17, sequential 77.52, combinational
36.68, SRAMs 48.32, 187.69 in all; ``make gating`` counts 338 gates with 95.3% of the 15,707 registers
behind a bank gate and 96.6% behind any gate. The project's IR solve at 1.25 times the workload
(``make ir``, 234.6 mW):

========  ==========  ============  ==================================  =========
Rail      Power       Worst drop    Where                               Of 1.2 V
========  ==========  ============  ==================================  =========
VDD       53.4 mW     16.53 mV      (16, 1,853) um, by clk_sc's root    1.38%
VDD_SW    181.2 mW    10.06 mV      (664, 2,450) um                     0.84%
VSS       234.6 mW    11.20 mV      (42, 2,271) um                      0.93%
========  ==========  ============  ==================================  =========

The layout, density, congestion and IR pictures in ``doc/images`` were drawn from this build by
``make pictures``.

Run G: the release run (commit b75cc8a, ``--release``)
------------------------------------------------------

In the same clone and build as run F, ``signoff run signoff/frc.toml --release --out
build/signoff/frc_release -j 8`` took 3,012 s and compared its figures with run F's ``runs/signoff.csv``::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  drc          3 of 3 items passed, 2988 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=187.69 period_ns=8 setup_slack_ns=0.14091 hold_slack_ns=0.099842 ...
   SIGNOFF PASS frc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal run F's. This run is release 1.0. As the note says, the kit's extra DRC rules were
not run in either run.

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

A clean clone at commit ede259f (release 1.0 with its records), run the same way, passed all 14 steps
in 1,857 s::

   step               result  start_s  seconds
   signoff_function   pass          0      569
   flow_place         pass          0      167
   flow_route         pass        167      267
   signoff_routed     pass        434     1423
   equivalence        pass        434      698
   power_sim          pass       1132      154
   scan_walk          pass        434      372
   wall time 1857 s

That is 31 minutes, one over the 30-minute aim; the routed sign-off checks take 24 of them.

Not checked
-----------

The hand-off views were read back in a wrapper on run F's layout in func mode only (run record
"Hand-off views", section "Refresh on the release layout"); bypass and shift were not read back.
