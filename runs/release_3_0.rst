Release 3.0
===========

Release 3.0 is release 2.1's function at lower power on the sustained workload, as a new netlist and a
new layout. The figure is sign-off's ``power_mw`` on the bench's workload run (``test=workload``, seed 1)
in mode func, with 2.1's ``[power]`` corner and settings. Release 2.1 signed off at 188.93 mW (run S). The
target is at most 179.5 mW, 5% under 2.1, and we aim at 170 mW.

Where the power goes in 2.1
---------------------------

Run 2.1-P is ``signoff run signoff/frc_2_1.toml --only power --out build/signoff/frc_2_1_power`` on 2.1's
build, at the typical corner. It gave 188.93 mW, as in run S. The tables below are read from its
``power/instances.tsv`` and from the pin activities that the run annotated.

.. table:: Release 2.1 by class (run 2.1-P)

   ================  ========  =========  =======  ======
   Class             Internal  Switching  Leakage  Total
   ================  ========  =========  =======  ======
   Clock network     8.64      16.69      0.00     25.33
   Sequential        70.31     7.88       0.01     78.19
   Combinational     13.41     23.68      0.01     37.11
   SRAMs             48.16     0.13       0.00     48.30
   Total                                           188.93
   ================  ========  =========  =======  ======

Sequential power is nearly all in the 15,729 scan flops, and it is the clock pin that costs. A flop that
is clocked every cycle and never changes (``u_dp.short_start``) takes 5.25 uW, and the median flop of a
correlator pair takes 5.63 uW, so the data add little. About 97% of the workload's cycles stream with
``in_flight`` high, and the bank gates are then open. Power falls only where a flop is clocked less often,
where the clock network costs less per flop, and where the logic and the cells that layout adds cost less.

.. table:: Release 2.1 by unit, flops and SRAMs (run 2.1-P)

   ==========================================  =====  =========  ========
   Unit                                        Flops  Flops mW   SRAMs mW
   ==========================================  =====  =========  ========
   u_dp, each pair: correlator                 896    6.38       0
   u_dp, each pair: warp                       1145   6.89       0.03
   u_dp, each pair: peak fit                   940    1.43       0
   u_dp.u_linebuf, windows and delay lines     1439   10.79      21.98
   u_dp, own registers                         87     0.45       0
   u_egress, lanes and read side               1710   6.17       26.19
   u_ingress with the power controller         408    1.23       0
   u_bypass                                    67     0.55       0
   ==========================================  =====  =========  ========

Combinational cells lose their unit in flat synthesis, so they are not split by unit here. The SRAMs are
the four output buffers (6.55 mW each, written every cycle and read at 150 MHz), the five delay lines
(4.09 mW each, read and written every cycle), the four previous-line banks (0.38 mW each) and the four
coefficient tables (0.03 mW each). Their enables already follow their accesses, so they are not in this
job.

.. table:: Clock network of 2.1 by level (run 2.1-P)

   ==============================  =====  ========  =========  ======
   Level                           Cells  Internal  Switching  Total
   ==============================  =====  ========  =========  ======
   Trunk and branch buffers        826    3.95      7.22       11.17
   Leaf drivers                    2239   4.13      9.53       13.66
   Clock gates                     338    0.72      0.06       0.78
   ==============================  =====  ========  =========  ======

The switching power of a clock net is booked to its driver, so the leaf drivers' 9.53 mW is mostly the
flops' clock pins and the leaf wires. Internal power is where the cell choice shows. A leaf ``inv_4``
takes 0.92 uW of internal power and a leaf ``buf_8`` 7.57 uW, and in the trunk an ``inv_8`` takes 1.99
uW against 6.87 uW for a ``buf_8``. Buffers carry 5.7 mW of the network's internal power.

Cells that layout adds (run 2.1-P): 9,794 setup repair buffers take 4.12 mW, 4,317 hold cells and
buffers 1.39 mW, 2,230 fanout, slew and load buffers 0.98 mW, and 185 port buffers 0.18 mW.

Registers that are clocked with their bank but seldom change (run 2.1-P, share of cycles):

.. table:: Candidates for finer enables

   ============================================  =====  =====  =======  =======
   Registers                                     Flops  mW     Clocked  Changed
   ============================================  =====  =====  =======  =======
   u_dp.u_linebuf flag lines (four)              252    1.30   97.8%    0.2%
   u_dp.short_start                              62     0.33   97.8%    0.0%
   u_corr flags of the four pairs (seven)        240    1.35   97.8%    0.0-6%
   u_peakfit.stage_valid                         80     0.32   63.2%    6.0%
   u_dp stage flags                              12     0.07   97.8%    0.2%
   output buffer read registers (clk_sc)         128    1.63   100%     39%
   ============================================  =====  =====  =======  =======

The streaming registers (correlator sums and terms, warp products and taps, histories) change in 25 to
40% of cycles and load on every beat, so a finer enable cannot help them.

Plan
----

The plan was written from these figures before the first change. Each estimate is in mW within the
transmit, which is about 97% of the run.

.. table:: Measures of release 3.0

   ===============================  ========  ======================================  ==============================
   Measure                          Estimate  Risk                                    Test
   ===============================  ========  ======================================  ==============================
   Finer clock enables on the       2.2       A flag line that stops shifting must    The 12 locked bench runs, new
   flag lines, short_start, the               hold its tokens, and the new enables    unit tests of each enable,
   correlator and peak fit flags              must meet setup at the gates            equivalence, the gate check
   Output buffer read register      0.3       None at the ports: the register holds   The workload, overflow and
   gated from issue_q                         its value while no read is issued       back-pressure runs
   Clock tree for power: inverters  4.0       Skew between the ungated strip tree     Sign-off's clocks and slack,
   in place of buffers, registers             and the gated datapath tree (0.367 ns   the run record's skew figure
   placed by their clock                      in 2.1), hold
   Power-priced placement and       3.0       Setup margin, the SRAM read paths       Sign-off slack at +0.15 ns
   repair, slack beyond the                   that bind 2.1                           setup and +0.08 ns hold
   margins spent on smaller cells
   SRAM input hold by clock         1.0       SRAM read setup                         Sign-off slack
   arrival instead of delay cells
   Total                            10.5
   ===============================  ========  ======================================  ==============================

The enables save about 85% of their flops' power, since the lines still shift while a token passes, and
a share of the leaf drivers. The tree's figure is 70% of the buffers' 5.7 mW of internal power, less what
extra inverter stages cost. The repair figure is a tenth of the combinational and repair buffer power.
The hold figure is most of the hold cells' power with the delay of their wires.

The estimates add up to 10.5 mW, so 178.4 mW. That is only 1.1 mW under the 9.4 mW that the target asks,
less than their spread, so the goal on ``power_mw`` in ``signoff/frc_3.toml`` is the target, 179.5 mW.
Setup stays at +0.15 ns or more and hold at +0.08 ns or more in every mode and corner.

Trial layouts
-------------

Each trial is a full layout of one netlist in its own folder (``make frc-3 R3L=build/frc_3_tN`` with the
settings below), judged by ``signoff run signoff/frc_3.toml -D layout=build/frc_3_tN --only power``. Slack
is the flow's own reading after extraction, with both corners in one session, which reads hold at the
fast corner about 0.06 ns lower than sign-off (2.0: 0.059 ns in the flow, +0.119 ns at sign-off). Power is
in mW.

.. table:: Trials of release 3.0

   =====  =================  ==========================================  =======  =======  ======  =====  =====  =====
   Trial  RTL                Settings                                    Setup    Hold     Power   Clock  Seq    Comb
                                                                         slow     fast
   =====  =================  ==========================================  =======  =======  ======  =====  =====  =====
   t0     2.1                2.0's                                       +0.373   +0.037   189.92  25.52  78.64  37.45
   t1     2.1                power test, spend slack                     -0.018   +0.018   188.48  24.72  77.89  37.56
   t2     2.1                tree of inverters alone                     -0.098   -0.040   194.12
   t3     2.1                power test, tree of inverters alone         stopped
   t4     3.0, first patch   2.0's                                       +0.300   +0.065   185.63  23.82  74.98  38.51
   t5     3.0, first patch   power test, tree of inverters alone         stopped
   t6     3.0, first patch   power test                                  +0.247   +0.096   185.16  23.82  75.03  38.04
   t7     3.0, first patch   power test, gate copies allowed             +0.247   +0.096   185.16  23.82  75.03  38.04
   t8     3.0, first patch   leaf slew aim 0.25 ns                       +0.070   +0.072   182.13  21.46  74.44  37.92
   t9     3.0, first patch   power test, leaf slew aim 0.4 ns            -0.335   +0.099   181.65  21.31  74.45  37.57
   t10    3.0, first patch   leaf slew aim 0.35 ns, skew limit 0.4 ns    +0.479   +0.027   182.60  22.21  74.50  37.61
   t11    3.0, first patch   power test, slew aim 0.3 ns, SRAM drivers   +0.155   +0.039   lost
   t12    3.0, second patch  power test, leaf slew aim 0.25 ns           -0.119   +0.102   176.97  18.98  72.72  36.96
   t13    3.0, second patch  as t12, setup margin 0.1 ns                 +0.229   +0.043   180.81  22.66  73.21  36.61
   t14    3.0, second patch  leaf slew aim 0.25 ns                       +0.377   +0.091   179.06  19.91  72.75  38.07
   t15    3.0, second patch  as t14, leaves driven by inv_2 or inv_4     +0.232   +0.106   179.30  20.11  72.91  37.96
   t16    3.0, second patch  as t15, power recovery after the tree       +0.287   +0.073   179.45  19.98  72.92  38.23
   t17    3.0, second patch  as t15, power test in placement and sizing  +0.287   +0.014   178.64  20.15  72.82  37.36
   t18    3.0, second patch  as t15, power test up to the tree's repair  +0.107   +0.035   179.00  20.16  72.98  37.58
   t19    3.0, second patch  as t14, hold margin 0.12 ns                 +0.268   +0.042   178.42  19.89  72.78  37.43
   =====  =================  ==========================================  =======  =======  ======  =====  =====  =====

The first RTL patch, the finer enables of the flag lines, correlator flags, ``short_start``, the output
flags, the peak fit's valid chain and the wrappers' read registers, took 4.29 mW off (t0 against t4):
3.66 mW of flops and 1.70 mW of clock tree, less 1.06 mW of new enable logic. The power test (the layout
tools' workload-priced placement and repair, tools/release_3.mk) took 1.44 mW off on 2.1's RTL, with the slack
spent, and 0.47 mW on 3.0's without. A tree built of inverters alone took 4,479 cells on clk_core against t0's 3,267, and 4.2 mW more
(t2), and with the power test the tree builder stopped on both netlists (t3, t5: CTS-0900, the tree of
clk_sc does not reach its root). Gate copies gave a layout identical to
t6, so the tree builder made none.

The lever in the tree is the slew that its leaves aim at. With 92.5 ps, as the libraries' pace gives it,
the leaves of t4 took 2,193 buffers; with 0.25 ns, t8 took 2,073 and the network 2.36 mW less. The flop
clock pin's internal energy grows by only 1% between edges of 0.1 and 0.33 ns (Liberty, typical corner),
so the flops gave nothing back. Slower edges cost time at the SRAMs, though: t8's worst clk_sc path was an
output buffer read, 5.647 ns from B_CLK at a 0.246 ns edge, 0.070 ns in hand. The cell that drives each
SRAM clock pin is now sized to the eightfold drive after the tree (flow/frc_3/post_cts.tcl). At a 0.4 ns
aim (t9), hold repair put delay cells on input port paths whose clock came late, and setup failed by
0.335 ns on ``s_axis_tuser[0]`` to ``u_ingress.in_next_index[9]``. So the aim stays at 0.25 ns.

The second RTL patch gives each stage of the peak fit's compare tree its own gate, open in one cycle of
every 32. From t12 on the SRAM clock drivers are sized up in every trial. The trees differ more from
trial to trial than their settings do: t13's tree builder took buffers for every level, where t12 and
t14 took ``inv_2`` leaves, and its network cost 3.7 mW more. From t15 on the leaves are held to
``inv_2`` and ``inv_4`` (``-sink_clustering_buffer``), so that the choice no longer flips. The power
test in every step (t12) saved 2.1 mW against t14 but lost 0.33 ns of setup between global and detailed
routing on a warp coefficient path (``u_dp.g_pair[1].u_warp.entry_a[35]`` to ``low_a[71]``) behind two
hold buffers. Kept to global placement and the first sizing (t17), it saved 0.66 mW against t15 with
setup intact. t11's power run was lost when the disk filled, and its layout was not kept. The power
recovery of the resizer after the tree (t16) resized nothing.

Sign-off's own slack on the two best layouts (``--only slack``, every mode and corner):

.. table:: Sign-off slack of trials t14 and t17

   =====  ========  ========  ======
   Trial  Setup ns  Hold ns   Power
   =====  ========  ========  ======
   t14    +0.370    +0.121    179.06
   t17    +0.193    +0.124    178.64
   =====  ========  ========  ======

t17's settings became release 3.0's. Margin bought power as follows. The hold margin of 0.12 ns in
place of 0.15 ns took 0.64 mW off t14 (t19), and t14's 0.177 ns of setup beyond t17's bought nothing
that the trials could tell from their spread of about 0.3 mW, because t17's lower setup comes from the
power test's placement and not from a lower margin. Release 3.0 keeps 2.0's margins of 0.2 ns setup and
0.15 ns hold.

Run 3.0-F: the layout of release 3.0
------------------------------------

``make frc-3`` with t17's settings built ``build/frc_3`` from the committed files, and its final DEF
(sha256 ``a89dda4c...``) is t17's byte for byte. ``signoff run signoff/frc_3.toml --out
build/signoff/frc_3 -j 8`` on it is run 3.0-F::

   PASS  slack        63 of 63 items passed, 415 s
   PASS  power        4 of 4 items passed, 673 s
   figures: ... power_mw=178.64 period_ns=8 setup_slack_ns=0.19261 hold_slack_ns=0.12442 ...
   error run: runs/signoff.csv has no row for frc_3: run once with --record, and commit it
   SIGNOFF FAIL frc_3 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but ``record`` passed, the goals among them (``power_mw`` 178.64 against 179.5, the die
against 2.0's). The record check fails because ``runs/signoff.csv`` has no row of frc_3 yet. That row
comes from the clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of the five releases, which was not
run (see below), so release 3.0 is not signed off. Sign-off's RTL check notes that 2,063 of its 51,256
compare points, all in the correlators' ``terms``, rest on 20,000 random cycles and not on a proof. The
project's equivalence step proved the final netlist equal to 3.0's RTL::

   [eqcheck] Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...

The checks beside it (``make frc-3-checks-layout`` and then ``frc-3-ir`` and ``frc-3-power-split``)
passed:

==================================  ===============================================================
Check                               Result in run 3.0-F
==================================  ===============================================================
bench held to the locked files      PASS, 5 bench files and the 12 runs and settings of 2.1
bench check on a bad copy           PASS, the check failed the copy whose patch changes tb/frc_tb.sv
clock gate enables                  PASS, 385 gates, no port in an enable, 96.4% behind a bank gate
clock gate check on a bad copy      PASS, the check failed the gate enabled by m_axis_tready
walking-one shift                   PASS, 12 chains
power-down and power-up, 4 states   PASS, 1.1's five runs and 2.1's six late falls
SRAM supply shapes                  PASS
rail bound                          PASS, 131 endpoints, worst +1.640 ns
spares                              PASS, 259 spares of 2.0's plan, none used
feed points                         PASS, the sources of signoff/frc_3.toml are the final DEF's
feed point check on a bad copy      FAIL as it must, on VDD_SW moved 4.8 um east in a copy
unit tests                          PASS, corr, dp, aon, gating (gating and strip) and power-up
IR at 1.25 times 3.0's power        223.3 mW: VDD 1.09%, VDD_SW 0.76%, VSS 0.98%
==================================  ===============================================================

2.1 against 3.0
~~~~~~~~~~~~~~~

.. table:: Power by class, mW (runs 2.1-P and 3.0-F)

   =============  ======  ======  ======
   Class          2.1     3.0     Saved
   =============  ======  ======  ======
   Clock network  25.61   20.15   5.46
   Sequential     78.19   72.82   5.37
   Combinational  36.83   37.36   -0.53
   SRAMs          48.30   48.31   -0.01
   Total          188.93  178.64  10.29
   =============  ======  ======  ======

.. table:: Power by unit, mW (runs 2.1-P and 3.0-F, from runs/power_3_0.rst)

   ==============================  ======  ======
   Unit                            2.1     3.0
   ==============================  ======  ======
   correlators, four pairs         46.05   43.73
   warps, four pairs               52.52   51.65
   peak fits, four pairs           7.96    5.91
   windows, five lines             31.64   31.24
   line buffer, shared part        6.55    4.13
   datapath flags                  0.67    0.08
   egress read side                8.51    7.81
   egress write side               3.87    3.27
   output buffers                  27.23   27.30
   ingress and power controller    2.51    2.24
   bypass, clamps, commit, spares  1.36    1.20
   ==============================  ======  ======

.. table:: Each measure's estimate against its saving, mW

   ====================================  ========  ======  ==========================================
   Measure                               Estimate  Saved   Measured as
   ====================================  ========  ======  ==========================================
   Finer enables (first RTL patch) and   2.5       4.29    t0 against t4, 2.0's settings
   the output buffer read register
   Peak fit stage gates (second RTL      not in    3.07    t8 against t14, which also sizes the SRAM
   patch)                                the plan          clock drivers
   Clock tree for power                  4.0       3.50    t4 against t8
   Power-priced placement and sizing     3.0       0.66    t15 against t17
   SRAM input hold by clock arrival      1.0       none    not made; the SRAM clock drivers were
                                                           sized up for the read paths instead
   Total                                 10.5      10.29   2.1-P against 3.0-F
   ====================================  ========  ======  ==========================================

The trials differ by about 0.3 mW when nothing changes but the placement, so each saving holds to that.
The enables saved more than their estimate because the leaf buffers behind them stopped too. The peak
fit's gates came from run 2.1-T's list of levers after the plan, and the SRAM measure was dropped once
run 2.1-T put the hold cells at SRAM pins at 0.38 mW, against the plan's 1.0 mW. The clock network's
5.46 mW is the largest share: the leaf buffers now take 8.55 mW against 11.76 mW, and the trunk and the
trees behind the bank gates 8.71 mW against 10.18 mW. Combinational power rose by 0.53 mW with the new
enable logic.

Margins in every mode and corner are +0.193 ns setup (at least +0.15) and +0.124 ns hold (at least
+0.08). The hand-off (run handoff 3.0, run record "Hand-off views") and the pictures of the layout
(``doc/images/frc_3_routed.png``, ``frc_3_density.png``, ``frc_3_congestion.png``, ``frc_3_ir_VDD.png``,
``frc_3_ir_VDD_SW.png`` and ``frc_3_ir_VSS.png``, from ``make frc-3-pictures``) follow from this layout.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of all five releases, and the ``--release``
  run of frc_3 on its build, were not run, so release 3.0 is not signed off. Run 3.0-F failed the record
  check for want of frc_3's row, which run 3.0-R then wrote from the same build.
- The final DEFs of 1.0, 1.1, 2.0 and 2.1 were not rebuilt in this work; their sources and settings are
  held by ``make releases-frozen``.
- The power in the transmit window was measured for 2.1 (run 2.1-T) and not for 3.0.
- The power test's share of t17's saving is 0.66 mW against a spread of about 0.3 mW between layouts.
- The hold margin of 0.12 ns (t19) was not judged by sign-off's slack, and is not used.
- ``by_data`` stays ungated (specification, section "Finer enables of release 3.0").
- The stricter antenna deck was not run on 3.0's GDS.
- Trial t11's power run was lost when the disk filled.

Tests and checks added for 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit test patch (``eco/release_3_0_units.patch``) adds ``gating_tb``, which runs 3.0's and 2.1's
``frc_dp`` side by side on the same stimulus and compares them cycle for cycle, and ``strip_gating_tb``,
which does the same for the whole block in bypass with random back-pressure and a reset of each clock
domain alone. Each counts how often every new gate opens over ten groups of the sustained workload
against the specification's figure (the flag lines 65 cycles a group, the correlator's line gate 17,
each compare tree stage one cycle in 32) and checks that ``scan_en`` clocks every new gate. The cases
include lone and back-to-back marks, one-cycle gaps, one-sample groups after a gap, short lines and
resets inside a line, the compare tree and the division. ``tests/units/mutate_gating.sh`` breaks one
enable term at a time in a copy of the RTL, and all 21 mutants fail the tests. On 2.1's RTL in 3.0's
place the tests fail as they must: every enable count and the reset of the new edge flags, with no
cycle-for-cycle mismatch. Sign-off's own mutants on 3.0's RTL: 100% of all and 95% of control mutants
killed, with 99.8% of lines and 99.4% of branches covered (run 3.0-F).

Each new project check was seen to fail on a bad input:

- ``make releases-frozen`` failed on a copy with ``max = 40`` in ``signoff/frc_2_1.toml`` ("changed
  signoff/frc_2_1.toml (release 2.1 at 746f97b)") and on a copy with ``tests/units/dp_tb.sv`` changed and
  two files added to ``rtl/`` and ``tests/`` (each reported in its section), and passed on the
  checkout (94, 101 and 122 files).
- ``make frc-3-bench-locked-bad`` builds 3.0's sources from a copy of the RTL patch with one more hunk
  that sets the bench's ``DATA_LATENCY`` to 70, and passes only when the bench check fails there on
  ``tb/frc_tb.sv``; it passed in run 3.0-F.
- ``make frc-3-gate-enables-bad`` sets the marker read gate's enable to ``m_axis_tready`` in a copy of
  the final netlist, and passes only when the gate check fails there; it passed in run 3.0-F. The check
  passed on 2.1's final netlist and on 3.0's synthesized and final netlists.
- ``make frc-3-feed-points`` failed on a copy of ``signoff/frc_3.toml`` with one VDD_SW point moved
  4.8 um east.

CI T
~~~~

Run CI T was a clean clone of ad01116 with an empty HOME, running ``.ci/run`` as CI does. All 29 steps
passed in 945 s, and the clone's final DEF of 3.0 is run 3.0-F's byte for byte (sha256
``a89dda4c...``). The longest chain was the layout (``flow_place`` 73 s, ``flow_route`` 173 s) and then
sign-off's routed checks (664 s)::

   signoff_routed     pass        281      664
   equivalence        pass        281      370
   scan_walk          pass        281      280
   wall time 945 s
   29 passed, 0 failed

Run 3.0-R: the record
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/frc_3.toml --out build/signoff/frc_3 -j 8 --record`` on run 3.0-F's build wrote
frc_3's 14 figures into ``runs/signoff.csv`` and passed every check::

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=178.64 period_ns=8 setup_slack_ns=0.19261 hold_slack_ns=0.12442 ...
   SIGNOFF PASS frc_3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

This is the build of the committed files, whose final DEF a clean clone rebuilt byte for byte in run
CI T, but not the clean-checkout run of all five releases that the release needs. An earlier attempt at
this run was stopped by the kernel for want of memory, because a sign-off run of release 1.1 had been
started beside it by mistake (a ``make -n signoff``, whose recipe line runs despite ``-n`` because it
calls make); neither left a result.

Run 3.0-L: the release bars on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/frc_3.toml --out build/signoff/frc_3_release -j 8 --release`` on the same build,
with run 3.0-R's record committed::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frc_3: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs are on the working build. Release 3.0 is signed off only once the clean-checkout
``make signoff SIGNOFF_ARGS=--record`` of the five releases and the ``--release`` run on its build pass.
