Release 3.1
===========

Release 3.1 is release 3.0 with seven functional faults corrected and the latency assertions of the
correlator and peak fit made equalities again. The faults were found by running cases at the ports of
3.0's RTL at LANES 2, 4 and 5. The RTL changes once, in ``eco/release_3_1.patch`` on 3.0's copy, and the
design is laid out once, from its own netlist (run 3.1-F).

The faults
----------

Each fault has a test in the bench or the unit tests that fails on 3.0's RTL and passes on 3.1's. The
specification and the interface document were changed first where a rule changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - Fault
     - Seen on 3.0
     - Cause and fix
     - Test
   * - 1
     - The sub-sample fit took the wrong sign: at a shift of 0.25 samples it gave q = -7 (d = -0.22), and
       the fitted offset of every full segment lay farther from the true one than the integer peak
     - The specification's numerator ``ym - yp`` reflects the fraction about P. It is now ``yp - ym``
       (the parabola's vertex) in the specification, the RTL and the reference model
     - ``fractional_shift``: lines that are known shifts of a smooth line, output against the model and,
       apart from it, RMS error against the true middle line (3.0: 17 to 74, 3.1: 0.4 to 1.4);
       ``corr_tb`` checks the sign and that the fit moves toward the shift
   * - 2 (a)
     - With the buffer one entry short, a transmit's first beat was dropped and its last beat came out
       without TUSER[1]
     - Egress took a written beat's mark from the beat itself; it now takes the group's kept mark
     - ``first_mark`` (fills of 250 to 262 beats)
   * - 2 (b)
     - A transmit whose first beat came at the second edge after a rail fall lost all but its last beat,
       and OVERFLOW and DROPPED were set
     - The fault's line end was queued, and the overflow rule then dropped the new transmit's first beat.
       It is now written in the cycle of the cut when the buffer has room
     - ``fault_transmit`` (falls of 0.3 to 20 ns, and the variants behind a full buffer)
   * - 3
     - Beat 1,024 of an over-long group came out with TUSER[1], and after a cut egress resumed in the
       middle of such a group
     - The 10-bit beat index wraps. Ingress now registers a first-beat flag that bypass, transmit
       tracking, the datapath's flag line and its latency assertion use
     - ``long_group`` (1,025 to 2,100 beats, bypass and functional), ``long_group_cut``
   * - 4
     - Two tap 3 beats under four cycles apart lost the commit that waited behind a fetch
     - The commit unit held one entry. It now queues three, enough for the worst case
       (specification, Coefficient access), and a formal proof covers every legal input order
     - ``tap3_pairs``, ``tests/formal/coef_commit.sby``
   * - 5
     - A transmit that stopped short of GROUPS kept the block FUNCTIONAL for good
     - A transmit now also ends after 30,000 cycles (240 us) without a data beat, longer than any gap in
       a transmit's 208 us
     - ``short_transmit`` (dp_power_en falls exactly 30,005 edges after the last beat)
   * - 6 (a)
     - ``plain_in_time`` fired on a group in flight at the datapath's reset release
     - It looked back across the reset. It and ``term_range`` now wait for samples taken after the release
     - ``power_up_traffic``
   * - 6 (b)
     - ``flag_fault`` fired on a rail fall read after a power-down had begun
     - It asked for a fault by the state three edges earlier. It now follows the state at the edge that
       reads the fall
     - ``control_fall``
   * - 7
     - A reset of one domain cleared the other side's buffer registers at any point of that side's clock
       cycle, which could double or tear the AXI output beat or miscount DROPPED
     - Each side's reset synchronizer now takes the other pin as data, so the clear is asserted and
       released at that side's own edges
     - ``scripts/reset_paths.py`` (89 asynchronous clear paths on 3.0's RTL, none on 3.1's)
   * - latency
     - ``sums_latency`` and ``half_latency`` checked one direction only
     - Equalities again, held off only while their look-back reaches across the datapath's reset
     - ``tests/units/run_latency_bad.sh`` drops half offsets in a copy and expects the assertion

Which releases have them
------------------------

``make frc-3-1-faults`` runs each test of the table above on the RTL of every release with 3.1's bench
and holds the verdicts to ``tests/cases/release_faults.tsv`` of 3.1's tests. Every case that interpolates meets the peak
fit first, so the cases of faults 2 to 6 run on a copy of each older release's RTL whose numerator alone is
turned round. The first failure of each case was read in its log, and it is the fault in every FAIL but
one: 2 (b) on release 1.0 fails first on 1.0's lack of a rail flag (a fall of 0.3 ns leaves ``dp_power_en``
high, design review finding F22), so the case does not show whether 1.0 has 2 (b).

.. table:: Verdicts of run 3.1-F's ``make frc-3-1-faults`` (FAIL: the release has the fault)

   =====  ==================================  ====  ====  ====  ====  ====  ====
   Fault  Test                                1.0   1.1   2.0   2.1   3.0   3.1
   =====  ==================================  ====  ====  ====  ====  ====  ====
   1      ``fractional_shift``                FAIL  FAIL  FAIL  FAIL  FAIL  pass
   2 (a)  ``first_mark``                      FAIL  FAIL  FAIL  FAIL  FAIL  pass
   2 (b)  ``fault_transmit``                  FAIL  FAIL  FAIL  FAIL  FAIL  pass
   3      ``long_group``, ``long_group_cut``  FAIL  FAIL  FAIL  FAIL  FAIL  pass
   4      ``tap3_pairs``                      FAIL  FAIL  FAIL  FAIL  FAIL  pass
   5      ``short_transmit``                  FAIL  FAIL  FAIL  FAIL  FAIL  pass
   6 (a)  ``power_up_traffic``                FAIL  FAIL  FAIL  FAIL  FAIL  pass
   6 (b)  ``control_fall``                    pass  FAIL  FAIL  FAIL  FAIL  pass
   7      ``reset_paths.py``                  FAIL  FAIL  FAIL  FAIL  FAIL  pass
   L      ``run_latency_bad.sh``              FAIL  FAIL  FAIL  FAIL  FAIL  pass
   =====  ==================================  ====  ====  ====  ====  ====  ====

Releases 1.1 and 2.0 share their RTL. Release 1.0 has no ``flag_fault`` assertion, so 6 (b) does not
arise there. The reset path check lists 88 paths on 1.0 to 2.1 and 89 on 3.0.

The layout
----------

3.1's netlist has 112,042 logic cells, 788 more than 3.0's, most of them the commit queue's three
70-bit entries. Runs, in order:

.. table:: Layout runs of release 3.1

   =====  =====================================================  ==========================================
   Run    What                                                   Result
   =====  =====================================================  ==========================================
   T1     ``make frc-3-1 R31L=build/frc_3_1_try``, 3.0's rule    die 1,627.2 x 3,254.4 um (2.0's would start
          and settings                                           at 62.02%); flow setup -0.143 ns, sign-off
                                                                 ``--only slack`` -0.325 ns on 10 ends
   E      the router's repair on T1's routed database with its   stopped: it read -5.1 ns over thousands of
          sign-off aim                                           ends and began to rebuild 2,502 nets
   A      ``make frc-3-1``: 2.0's outline, repair on extracted   27 checks pass; antenna and clocks fail;
          wires aimed at +0.25 ns                                177.39 mW, setup +0.304, hold +0.129 ns
   B      A with clock leaf sizing and SRAM diodes after repair  ``--only antenna,clocks,slack`` pass
   F      ``make frc-3-1`` from committed files, sign-off with   SIGNOFF PASS, 29 checks; the final DEF is
          ``--record``                                           B's byte for byte
   =====  =====================================================  ==========================================

Run T1 kept 3.0's floorplan rule, the smallest die on the 4.8 um step that starts at 62% or below, which
took the next step for 3.1's larger netlist and would have moved every pin. Its worst path was the warp
multiply of pair 0 (``entry_a[6]`` to ``low_a[22]``): the route wound 973 um for 89 um of distance through
a crowded spot, and the drivers on it are the kit's one-size a22oi and a21oi. The flow read -0.143 ns,
sign-off -0.325 ns with its 5% derate.

::

   fail setup/func/slow_1p08V_125C: -0.32465 ns (at least 0), u_dp.g_pair[0].u_warp.entry_a[6]$_DFF_P_/Q
     to u_dp.g_pair[0].u_warp.low_a[22]$_DFF_P_/D; 10 of 32870 endpoints miss, by 1.767 ns in all

We keep 2.0's outline for 3.1, so that the chip's slot, pins and feed points stay as they are, and start
at 62.02% (``flow/frc_3_1/floorplan.tcl``). The last violations are fixed by an ECO on the routed
database, before fill (``tools/route_timing_eco.tcl``): the router's repair on extracted wires, aimed at
+0.25 ns on the flow's view because sign-off read T1's worst path 0.18 ns later. Run E first tried the
router's own sign-off aim instead, which read -5.1 ns where sign-off reads -0.3 ns and began to rework
the whole design, and it was stopped.

Run A's layout routed with no violation. The ECO sized three cells and took the flow's setup from +0.172
to +0.271 ns. Sign-off then failed two checks::

   FAIL  antenna      fail nets: 1 nets break an antenna rule: net50514 on Metal2 at
                      u_dp.u_linebuf.g_line[0].u_delay.u_mem/A_ADDR[2] (ratio 266.37, at most 200.00)
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 166.96 ps (at most 150),
                      u_dp.g_pair[3].u_warp.base_a[1]$_DFF_PN0_/CLK; 8 of 15897 pins over

The antenna net runs from a hold buffer (``hold51419``) to the SRAM pin. Release 3.0 puts a diode on every
SRAM input net before global routing, because the SRAMs' abstracts carry no antenna figures and the
router cannot see these pins, but repair later put hold buffers in front of the pins, and the nets they
made have no diode. After repair 2,067 of the SRAM input nets had none, beside the 3,920 diodes of the pre-route step. The clock slew comes from one leaf buffer
(``clkbuf_0_u_dp__000645_``, buf_1) that drives the eight base registers of pair 3's warp, at 0.266 ns
slow after routing where the tree aimed at 0.25 ns. The ECO now sizes such leaf drivers up where the slow
slew is over 0.22 ns (two buffers, buf_1 to buf_2) before the timing repair, and puts a diode on every
SRAM input net without one after it. Run B, the same on A's routed database, passed both checks and slack
(+0.304 and +0.129 ns).

Sign-off of run 3.1-F
---------------------

``make frc-3-1`` rebuilt the layout from the committed files, with the ECO stage in the flow, and its
final DEF is run B's byte for byte (sha256 ``831a903393447dec...``). ``signoff run signoff/frc_3_1.toml
--record`` on that build::

   PASS  antenna      1 of 1 items passed, 113 s
   PASS  slack        63 of 63 items passed, 374 s
   PASS  clocks       24 of 24 items passed, 560 s
   PASS  power        4 of 4 items passed, 706 s
   PASS  ir           3 of 3 items passed, 948 s
   PASS  lvs          13 of 13 items passed, 1253 s
   PASS  drc          3 of 3 items passed, 1320 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... die_area_um2=5.2644e+06 ... power_mw=177.43 period_ns=8 setup_slack_ns=0.30435
   hold_slack_ns=0.12895 ...
   SIGNOFF PASS frc_3_1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Release 3.0 (run 3.0-F) against 3.1 (run 3.1-F)

   ===========================  ==============  ==============
   Figure                       3.0             3.1
   ===========================  ==============  ==============
   logic cells                  111,254         112,042
   registers, clock gates       15,714, 385     15,876, 388
   setup, hold (ns)             +0.193, +0.124  +0.304, +0.129
   clock skew (ns)              0.324           0.529
   power (mW)                   178.64          177.43
   IR, 1.25 x, VDD / VDD_SW     1.09% / 0.76%   1.33% / 0.74%
   coverage, lines / branches   99.8% / 99.4%   99.8% / 99.4%
   mutants, all / control       100% / 95%      100% / 100% (G)
   ===========================  ==============  ==============

Every own check of the layout passed (``make frc-3-1-checks``): the final netlist is proved equal to 3.1's
RTL, the walking-one shift passes on all 12 chains, the 11 four-state power-down runs pass, all 1,824 SRAM
supply shapes are reached, the rail bound has +1.638 ns, no spare is used, the feed points are those of
the configuration, the clock gate check passes and fails its bad copy, the unit tests pass (run_gating.sh
now gives release 2.1's reference copy the vertex numerator), the fault tests give the table above, and
the reset path check passes on 3.1's RTL and lists 89 paths on 3.0's.

Mutants, run 3.1-G
------------------

Two of sign-off's mutants survived the bench in run 3.1-F: ``sum_a[0]`` of pair 0's warp inverted
(``frc_warp.sv``), and ``quiet_q`` of ingress never reset. Two checks were added to the bench:

- ``rounding_edge`` loads phase 0 with taps (0, 16383, 1, 0) and feeds lanes of 1000 and 1001 in turn, so
  every lag ties, the half offset is -256 and each tap sum is odd with the rounding exactly at the edge:
  the output must be 1001 on all four pairs, and an inverted bit 0 gives 1000. It kills the first mutant
  in both simulators.
- ``minimum_resets`` now enters functional mode right after the reset from a random start (the block is
  at a boundary from reset on), loading the 64 phases as tap 3 beats alone. In the four-state simulator
  a never-reset count stays unknown and the check fails on every seed. In Verilator it fails only for
  random start values of about 97 to 115, because a count left running reaches 96 within 127 edges,
  before a power-up and a table load can end.

Run 3.1-G is ``signoff run signoff/frc_3_1.toml --record`` on the same build with that bench::

   PASS  bench        16 of 16 items passed, 135 s
   PASS  mutants      2 of 2 items passed, 598 s
     100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
     100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   SIGNOFF PASS frc_3_1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are run 3.1-F's, digit for digit.

CI
--

Run CI U, a clean clone of 5f18708 run as CI runs it (empty HOME), passed 31 of 32 steps in 1,610 s and
failed 3.0's bench lock check::

   bench_locked: eco/release_3_1_bench.patch touches tb/frc_model.sv, which is not in the locked list

The check reads every patch in eco/, and 3.1's bench patch changes the bench for 3.1 alone. It now runs
in a folder with tb/ and eco/ as they stood for 3.0 (commit e05eafe), and passes, with its bad copy still
failing. Run CI V, a clean clone of 48ad045, passed all 32 steps in 1,332 s, and its final DEF of 3.1 is
run 3.1-F's byte for byte. Run CI W, a clean clone of b4fe019 (after run 3.1-S, with the new targets),
passed all 32 steps in 1,500 s with the same DEF. A first start of CI W beside run 3.1-S's sign-off of
2.1 was stopped after 529 s, when the machine had 4 GB of memory left, and its steps were not judged.

Run 3.1-S, the clean-checkout sign-off of the six releases
----------------------------------------------------------

A clean clone of cee029e with an empty HOME ran ``make signoff SIGNOFF_ARGS=--record`` in 12,712 s,
exit 0. Each release's layout was built from the committed files, and each final DEF is its record's
byte for byte::

   SIGNOFF PASS frc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS frc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS frc_2: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS frc_2_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS frc_3: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS frc_3_1: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

========  ================  ==========  ========  ========  ==========  ===========
Release   Final DEF sha256  Power (mW)  Setup     Hold      Clock skew  Mutants
========  ================  ==========  ========  ========  ==========  ===========
1.0       ``a134fdae...``   187.69      +0.141    +0.100    0.278       pass
1.1       ``67e8ccb6...``   187.70      +0.141    +0.091    0.379       pass
2.0       ``a98c9bef...``   188.92      +0.297    +0.119    0.351       pass
2.1       ``99d64b7b...``   188.93      +0.297    +0.119    0.367       pass
3.0       ``a89dda4c...``   178.64      +0.193    +0.124    0.324       pass, one
                                                                        survivor
3.1       ``831a9033...``   177.43      +0.304    +0.129    0.529       30 of 30,
                                                                        20 of 20
========  ================  ==========  ========  ========  ==========  ===========

The record run rewrote ``runs/signoff.csv`` with the same rows, so the committed file did not change. In
3.0's run the never-reset quiet count survived its bench, as it does for 3.0's bench in general; 3.0's
score still passes its bars, and 3.1's bench kills that mutant. Every own check of the six layouts
passed, among them for 3.1: the clock gate enables and their bad copy, the equivalence (EQUIVALENT), the
walking-one shift on 12 chains, the 11 power-down runs, 1,824 of 1,824 SRAM supply shapes, the rail bound
(+1.638 ns), the spare map, the feed points, the five unit test scripts, the fault table, the reset path
check and its bad input, and the IR solve (VDD 1.33%, VDD_SW 0.74%, VSS 0.77% at 1.25 times the
workload). 3.0's and 2.1's checks gave their records' figures, with the expected failures of the bad
copies and of the late falls on 2.0's netlist.

``signoff run signoff/frc_3_1.toml --release`` on run 3.1-S's build then ran in 1,905 s, exit 0::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frc_3_1: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check does not apply there, because the clone stands outside the project's checkout. Run 3.1-L
passed it on the working build.

Clock skew
----------

Sign-off's clock skew is the spread of clk_core's arrivals at the registers at the slow corner in func.
Its ``sink`` rows give, for run 3.1-F's layout and for 3.0's layout in run 3.1-S:

=======  =========  ====================================================  ======  ======
Release  Registers  Earliest and latest (ns)                              Spread  Mean
=======  =========  ====================================================  ======  ======
3.0      15,013     2.232 ``u_dp.g_pair[0].u_corr.product_end``,          0.324   2.362
                    2.555 ``u_dp.u_linebuf.g_line[2].u_delay.rd_data``
3.1      15,175     2.005 ``u_dp.u_linebuf.g_line[4].u_delay.rd_data``,   0.529   2.195
                    2.534 ``u_dp.u_linebuf.g_bank[0].g_half[0].u_prev``
                    ``.rd_data``
=======  =========  ====================================================  ======  ======

clk_sc's spread is 0.094 ns in 3.1 and 0.120 ns in 3.0. ``make clock-sinks`` lists every register's
arrival in func at the slow corner and traces the clock path of each clock's earliest and latest
register and of those that ``CLOCK_SINKS_TRACE`` names. It uses the router's timer and the flow's
extraction, so its arrivals sit 0.04 to 0.09 ns later than sign-off's. Run clock-sinks ran it on both
final layouts, tracing the read registers of line delays 4 and 2::

   make clock-sinks HANDOFF_BUILD=build/frc_3_1 \
     CLOCK_SINKS_TRACE='u_dp.u_linebuf.g_line[4].u_delay.rd_data[5] u_dp.u_linebuf.g_line[2].u_delay.rd_data[15]'

   3.0  clk_core registers 15013 earliest 2.303 latest 2.603 spread 0.299 mean 2.439
   3.1  clk_core registers 15175 earliest 2.052 latest 2.575 spread 0.523 mean 2.282

The latest registers stay about where they were, and the early end moved. Both trees start at the
datapath's gate ``u_cg_dp`` and have the same depth to these registers, but the tree builder balanced
3.1's lower and less tightly. Line delay 4's read registers are reached through three of the smallest
buffers as delay in 3.0 (2.546 ns) and through two eightfold buffers and one of the smallest in 3.1
(2.052 ns)::

   3.0  clkbuf_leaf_3  buf_16 1.628   clkbuf_5_11_0 buf_1 1.796   clkbuf_6_15_0 buf_1 1.900
        clkbuf_7_20_0  buf_1  2.038   clkbuf_8_13__f inv_2 2.303  clkbuf_leaf_90 inv_2 2.545
   3.1  clkbuf_leaf_3  buf_16 1.153   clkbuf_leaf_16 buf_8 1.433  clkbuf_leaf_31 buf_8 1.583
        clkbuf_6_8_0   buf_1  1.717   clkbuf_7_11__f inv_1 1.898  clkbuf_leaf_95 inv_4 2.051

The latest in 3.1 sit behind a second clock gate whose own subtree adds 0.3 to 0.5 ns after the first
tree's leaf (the previous line's read gate ``u_prev.u_cg_read`` in sign-off, and egress's
``u_cg_pending_push`` here). The tree is the tree builder's own. The ECO stage sized only two other leaf
drivers (``clkbuf_leaf_50__00408_`` and ``clkbuf_0_u_dp__000645_``, one size up each), and a one-off
read of the tree stage's database (``4_cts.odb``, not kept as a target) found the same masters on this
branch as the final one. The skew costs nothing at
sign-off, where setup and hold pass at every end with more slack than 3.0's. A tighter balance would
need another layout, and this release does not need one.

Stricter antenna deck
---------------------

``make frc-3-1-antenna-strict`` runs the stricter copy of the kit's antenna deck (run record "Antenna
check with a stricter deck") on 3.1-F's final GDS, on four threads beside run 3.1-S::

   antenna_report: build/frc_3_1/final.gds: 31 rules, 0 violations, 2317 s
   antenna_report: PASS, no antenna violation under the stricter deck

What was not run or is not shown
--------------------------------

- A zero-delay simulation cannot show fault 7. The evidence is the reset path check before and after.
- The bench's check of the never-reset quiet count catches it in Verilator only from some random start
  states; sign-off's draw in run 3.1-G caught it.
