Release 2.0
===========

Release 2.0 is release 1.1's netlist laid out again from the floorplan on. The RTL does not change.
Two things differ from 1.1. The die shrinks to the smallest outline that starts at the specification's
62%, because 1.0 kept the outline frozen with the 120,277-cell netlist (README, section RTL freeze).
Spare cells are placed in both domains, so that a later functional change can be made in the metal
layers alone. 1.1's own record says that its rail flag could not be such a change, because the block had
no spare cells.

Releases 1.0 and 1.1 stay buildable as released. 2.0's layout settings (``flow/frc_2``) include 1.0's and
replace two hooks: the floorplan, and the step after the first global placement, which now places the
spare cells before the scan chains are stitched. Its build is ``build/frc_2``, and ``make frc-2`` builds it.

Spare cells
-----------

The plan below was written down before the first placement run of 2.0. ``flow/frc_2/spare_plan.tcl``
holds it as data, which both the floorplan (to count the spares' area) and the placement hook read.

Which cells
   A gate group is two nand2, two nor2, two inverters, one a21oi and one o21ai, all of drive 1. These
   make any small two-level change, a mux (a21oi with an inverter, or two nand2 and a nand2), or a set or
   clear term on a next-state line. Spare flops are scan flops with an asynchronous reset
   (``sg13g2_sdfrbpq_1``), the same cell as every register of the block, so that a new register can take
   a reset and stay on a scan chain.

How many and where
   Sites are anchored on the cells of the unit that they serve, after the first global placement. A
   site with several clusters cuts its unit's cells along their long side into equal slices and puts
   one cluster at the center of each. The detailed placer then legalizes them there.

   ============  ===========  ==========================================  ========  ========  =====
   Site          Domain       Anchor cells                                Clock     Clusters  Flops
   ============  ===========  ==========================================  ========  ========  =====
   power_ctrl    always-on    the power controller                        clk_core  3         4
   ingress       always-on    ingress                                     clk_core  1         2
   bypass        always-on    bypass                                      clk_core  1         1
   egress_write  always-on    egress's write side and markers             clk_core  1         1
   egress_read   always-on    egress's read side                          clk_sc    1         1
   clamps        always-on    the clamps                                  clk_core  1         0
   pair_0 to 3   switched     each neighbor pair, one site a pair's band  gated     3 each    3 each
   ============  ===========  ==========================================  ========  ========  =====

   That is 20 gate groups (160 gates) and 21 flops, 64 gates and 9 flops of them in the strip. The
   power controller's site is the largest, because the next known change is there (see below).

How they are tied
   Every spare gate input and every spare flop's D pin goes to a tie-low cell, and every spare flop's
   reset to a tie-high cell, eight pins a tie cell at most (the kit's fanout limit). Tie cells belong to
   their cluster and its domain, and gate outputs stay open. Spare gates and their tie cells are set
   dont-touch, so that repair neither removes nor resizes them.

Spare flops
   The scan shift testbench expects every scan flop on a chain, and sign-off's constrained check fails
   a flop whose clock is tied. Each spare flop therefore takes its domain's clock (the clk_core or
   clk_sc port in the strip, the datapath's gated clock in the switched region) before the clock tree
   is built, so that it becomes a leaf of the tree like any register, and scan_en. The stitch, which
   runs right after the spares are placed, takes them into their own domain's chains by position.
   Spare flops are not dont-touch, because a dont-touch flop stops the clock tree builder.

Names and counting
   Spares are named ``spare.SITE.cN.CELL`` in the strip and ``u_dp.spare.SITE.cN.CELL`` in the switched
   region, so that every script that sorts cells by domain puts them there and a pattern finds them.
   They are not in the synthesized netlist, so the logic cell count leaves them out. The floorplan counts
   their area, 1,254 um2 in the strip and 1,807 um2 in the switched region.

The power-up fix
   The next functional change is the power-up restart of finding F23 of the design review, a metal-only
   ECO on 2.0's spares near the power controller (section "The power-up miss" below).

Outline
-------

The floorplan step prints the starting utilization: the netlist's cells with every flop at its scan
size, the spares and the macros, over the core after its margins and row floors. The die is the
smallest 2:1 outline on the 4.8 um step that starts at 62.0% or below.

.. code-block:: text

   frc floorplan: spares 1254 um2 always-on, 1807 um2 switched; a die 1617.6 um wide would start at 62.07%
   frc floorplan: cells 1953485 um2, macros 1228552 um2, core target 5132317 um2 at 62.0%
   frc floorplan: die 1622.40 x 3244.80 um, core 10.08 11.34 1612.32 3231.90, 61.67% of the core at the start

The die, 1,622.4 x 3,244.8 um = 5,264,364 um2, went into ``signoff/frc_2.toml`` as a goal on
die_area_um2 before the first placement run.

Layout runs
-----------

Each run below is ``make frc-2`` from the floorplan on, about four to five minutes on six threads, judged at
global route and then by sign-off's slack and electrical checks (``signoff run signoff/frc_2.toml --only
slack,electrical``) and the project's own checks of the routed layout. Every run routed with no router
violation and no antenna violation left.

Run A, 1.0's settings
   Global route left 610 gcell edges over their adjusted capacity by 653 tracks, all with free tracks,
   about as 1.0's global route did (615), and 9.44 m of wire. Sign-off read +0.102 ns of setup and
   +0.089 ns of hold, both under 1.1's +0.141 and +0.091 ns. The setup path is a line buffer SRAM read
   whose data crossed about 500 um through one small buffer into its read register:

   .. code-block:: text

      u_dp.u_linebuf.g_bank[1].g_half[0].u_prev.u_mem/B_DOUT[11]   6.7185   8.8564 ^
      max_cap34549/X (sg13g2_buf_1)              97.55 fF  0.6192  0.5297   9.3861 ^
      u_dp.u_linebuf.g_bank[1].g_half[0].u_prev.rd_data[11]$_DFF_P_/D       9.4097 ^
      library setup time                                         -0.4942    9.5113
      slack (MET)                                                           0.1016

   The flow read that path 0.033 ns better than sign-off. The hold path is a scan hop in egress's
   read side at the fast corner. The netlist of run A, spares and all, was proved equal to the patched
   RTL (``make frc-2-equivalence``, EQUIVALENT), and its walking-one shift passed on all 12 chains.

Run B, repair margins of 0.2 and 0.12 ns
   Sign-off read +0.316 ns of setup and +0.096 ns of hold. Two of the project's checks failed. The rail
   status bound through the rail flag's clear (``make frc-2-rail-timing``) missed by 1.655 ns, and two
   VSS bars of the northmost output buffer had no grid via (``make frc-2-macro-supplies``, 1,822 of 1,824
   shapes reached). The rail path ran from the clamp of the valid bit through four small inverters that
   repair had strung along the clamped valid's net:

   .. code-block:: text

      u_ingress.u_rail_flag.good_q$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   0.38   4.14 v
      u_clamp.g_bit[128].u_gate.u_cell/X (sg13g2_and2_1)              0.24   4.86 v
      rebuffer38723/Y (sg13g2_inv_1)                                  0.52   5.37 ^
      rebuffer38718/Y (sg13g2_inv_1)                                  0.94   6.32 v
      rebuffer38717/Y (sg13g2_inv_1)                                  1.11   7.43 ^
      rebuffer32587/Y (sg13g2_inv_1)                                  0.68   8.11 v
      u_egress.egress_data[84]$_DFF_P_/D                                     9.31 v
      slack (VIOLATED)                                                      -1.65

   The flow's timer leaves clear arcs out, so for the flow the bound ends at the flag's clear pin and
   nothing past the flag is repaired against it. Release 1.1 met the bound because it kept 1.0's wires,
   which had been repaired while the clamp enable took the pin directly. 2.0's flow constraints now
   give the part past the flag a bound of its own, 3.0 ns from the flag's clock pin to egress's input
   registers, which leaves about 1 ns of the rail status bound in hand. The supply bars are the same
   fault as 1.0's four VDD bars of that buffer, which release 1.1 mended in its ECO. 2.0 runs the same
   script (``flow/macro_supply_vias.tcl``) right after the grid is built.

Run C, the bound past the rail flag
   The rail status bound through the flag's clear passed with +1.491 ns on its 131 endpoints.

Run D, the supply bar vias at the grid step
   The grid step added two via stacks on each of the two bars, every one of the 1,824 SRAM supply shapes
   was reached, and the rail bound passed with +1.430 ns. Sign-off read +0.305 ns of setup and +0.106 ns
   of hold.

Run CI L, CI on run D's settings
   A clean clone of commit 6c0d200, run as CI runs it, laid out run D's layout again byte for byte
   (final DEF sha256 4bcd9fdf...) and failed two steps, the walking-one shift and the power-down
   simulation. The shift saw no arrival on any of the 10 switched chains, and the power-down simulation's
   netlist check found u_dp's valid register driving an always-on cell other than a clamp:

   .. code-block:: text

      FAIL chain  1  length  1353  one first seen after     0 shift edges (0 is never), 0 other ones
      u_dp.out_valid$_DFF_PN0_ _00136_ -> scan_stitch.scan_open.A

   The stitch gates the switched chains' scan outputs with the net on B of the valid bit's clamp, which
   it takes for the clamp enable. In 2.0's netlist that gate's inputs stood the other way round by the
   time the stitch ran, so the scan outputs were gated by the datapath's valid. Releases 1.0 and 1.1 keep
   1.0's stitch and are not affected. 2.0's step after the first global placement now puts the clamp
   enable back on B before the stitch, and fails if neither input is the enable alone.

Run E, the clamp inputs in place
   The step swapped the valid clamp's inputs back. Sign-off read +0.354 ns of setup and +0.092 ns of
   hold (a scan hop at the fast corner), the walking-one shift passed on all 12 chains, the power-down
   simulation passed its five runs, the rail bound passed with +1.535 ns, every SRAM supply shape was
   reached and every spare passed the spare check.

Run M, clean-checkout sign-off of the three releases at run E's commit
   A clean clone of de992fe ran ``make signoff SIGNOFF_ARGS=--record`` with an empty HOME in about
   100 minutes. Releases 1.0 and 1.1 ended in **SIGNOFF PASS** (28 and 29 checks), with final DEFs byte
   for byte as in run J (sha256 a134fdae... and 67e8ccb6...) and every own check of both layouts passing.
   Release 2.0 rebuilt run E's layout byte for byte (sha256 aef59307...) and ended in **SIGNOFF FAIL**:
   27 checks passed and the antenna check failed on one net, although the router had reported no
   antenna violation:

   .. code-block:: text

      FAIL  antenna      0 of 1 items passed, 172 s
              fail nets: 1 nets break an antenna rule: net36987 on Metal4 at
              u_dp.u_linebuf.g_line[0].u_delay.u_mem/A_ADDR[2] (ratio 264.55, at most 200.00)

   Every own check of 2.0's layout passed in that run: the walking-one shift, the IR solve (VDD 1.14%,
   VDD_SW 0.82%, VSS 0.88% at 1.25 times the workload), the five power-down runs, all 1,824 SRAM supply
   shapes, the rail bound (+1.535 ns) and the spare check. The SRAMs' abstracts carry no antenna figures,
   so the router takes their inputs for no gate and neither checks nor repairs the wires into them.
   Release 1.0's layout passed this check by its routing alone. 2.0 now puts a diode (``sg13g2_antennanp``)
   beside every SRAM signal input ahead of global routing, in the SRAM's own domain.

Run F, diodes at the SRAM inputs
   3,920 diodes were placed. Sign-off's antenna check passed, with +0.328 ns of setup and +0.089 ns of
   hold. The hold figure is 0.002 ns under 1.1's +0.091 ns, on a scan hop in the second pair's
   correlator at the fast corner (``u_dp.g_pair[2].u_corr.end_flags[1]`` to ``sums[125]``), and it
   moved from run E's +0.092 ns with the diodes. Run G widens the hold margin. The walking-one shift, the five power-down runs, the SRAM supply check and the rail bound
   (+1.323 ns) passed on its layout.

Run N and run CI N, clean clones of run F's commit
   A clean clone of 5163d70 with an empty HOME laid out run F's layout again byte for byte (final DEF
   sha256 c2363cf3...) and ran ``signoff run signoff/frc_2.toml --record``. It ended in **SIGNOFF FAIL**:
   the antenna check passed, but the parasitics check found nets without parasitics, and the power and
   IR checks, which read them, could not run:

   .. code-block:: text

      FAIL  parasitics   0 of 3 items passed, 560 s
              fail slow_1p08V_125C: 3130 of 136900 loaded nets have no or partial parasitics
              (unrouted or open?): _00689_, _00690_, _01053_, _01098_, net1000 and 3125 more

   CI on the same commit (run CI N) failed its routed sign-off step on the same check and passed its
   other 21 steps in 1,472 s. The nets are routed to their diodes, but each diode was named after its
   SRAM, and the SRAMs' instance names hold brackets (``u_egress.g_lane[3].u_buffer.u_mem.diode_3892``),
   which the layout escapes and the diode names did not, so the netlist and the DEF name those cells
   differently. The diodes are now named ``sram_diode_N`` in the strip and ``u_dp.sram_diode_N`` in the
   switched region (commit f3f91e6).

Run G, a hold margin of 0.15 ns
   Read on run F's layout, the flow had left every hold endpoint at +0.12 ns or more at the fast corner
   by the global route's estimate (``report_checks -corner fast -path_delay min`` on the flow's
   ``5_1_grt.odb``, worst +0.12 ns), and sign-off's extraction read the worst of them, the same scan hop,
   at +0.089 ns: up to 0.031 ns lost between the estimate and the extraction. With the hold margin at
   0.15 ns the tree stage inserted 3,510 hold buffers (2,384 in run F) and the global route stage 807
   (860). Global route ended with 356 gcell edges over their adjusted capacity by 372 tracks, all with
   free tracks, and the router with 0 violations. Sign-off's slack and electrical checks read +0.297 ns
   of setup and +0.119 ns of hold (``--only slack,electrical``), both above 1.1's. The layout took
   6 min 23 s in the project's build, beside another run, and came out byte for byte as in a second
   worktree (final DEF sha256 ``a98c9befd21e63f4...``). This is the released layout (commit 6910e8a).

.. list-table:: Layout runs of release 2.0
   :header-rows: 1

   * - Run
     - Setup (sign-off)
     - Hold (sign-off)
     - Rail bound through the flag
     - SRAM supply shapes reached
   * - A
     - +0.102 ns
     - +0.089 ns
     - not run
     - not run
   * - B
     - +0.316 ns
     - +0.096 ns
     - -1.655 ns
     - 1,822 of 1,824
   * - C
     - not run
     - not run
     - +1.491 ns
     - not run
   * - D
     - +0.305 ns
     - +0.106 ns
     - +1.430 ns
     - 1,824 of 1,824
   * - E
     - +0.354 ns
     - +0.092 ns
     - +1.535 ns
     - 1,824 of 1,824
   * - F
     - +0.328 ns
     - +0.089 ns
     - +1.323 ns
     - 1,824 of 1,824
   * - G
     - +0.297 ns
     - +0.119 ns
     - +1.568 ns (run P)
     - 1,824 of 1,824 (run P)

The power-up miss
-----------------

A reading of 1.1's RTL against the interface specification (section on the power controller) found that
a fall of dp_power_good late in the power-up's 16-cycle count does not restart it (design review, finding
F23). 2.0 keeps 1.1's RTL, so the miss stands in both and is listed in ``signoff/pending`` under the
project's key ``project:power_up_restart`` and in the README. ``make power-up-miss`` runs the power-up
count test on 1.1's RTL and passes only while the test fails in exactly the three listed cases, so a fix
has to take the test, the pending row and the README entry together. CI runs it.

The fix is not part of 2.0. A cycle-level model of the synthesized cells, not the team's simulator or
equivalence check, suggests that it fits in the power controller's spares as one extra term, the rail
read as 0 in the clock step, which does the following.

* It returns the state from the clock step to the settle step, through a nand2 and an inverter on the
  state's low bit.
* It closes the datapath clock gate again, through a nand2 and an inverter on the gate's enable.
* It holds back the move to LOADING, the reset release and POWERED_UP, through a nand2 and an inverter
  on the clock-wait term.
* It opens the settle count's clock gate in that cycle, so that the count clears. The count's clock is
  gated off through the clock step, so it holds its end value there, and a return to the settle state
  alone would find the count complete at once.

That is four nand2, one nor2 and three inverters, two of the three clusters at the power controller.
The net names that the model used come from 1.1's synthesized netlist and must be found again in 2.0's
routed netlist, where repair may have buffered or renamed them. The datapath clock can run one or two
edges with its reset held, which is harmless.

Checks of 2.0, seen to fail
---------------------------

Each check that 2.0 added was run once on a bad input and failed there.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Check
     - Bad input
     - Result
   * - ``make frc-2-spares``
     - run E's netlist with one spare flop deleted and one spare gate input moved to scan_en
     - FAIL, 2 errors: the flop "in the plan, not in the netlist", the gate's input "not driven by a
       tie_low cell of its cluster"
   * - ``make releases-frozen``
     - a copy of the tree without git history, one line of ``rtl/frc_sync.sv`` changed and
       ``flow/tie_groups.tcl`` deleted
     - FAIL, "2 of 75 files changed, missing or unreadable", naming both files. A full clone with a
       manifest line edited to match a changed patch fails on the manifest's own comparison with
       commit e1985ab
   * - ``make power-up-miss``
     - the miss taken out of ``signoff/pending`` and the README; in one file only; an RTL copy that
       does not compile; an RTL copy with the planned fix while the miss is listed
     - FAIL in each case ("not listed and 3 of 10 cases fail", "listed in only one", "the test gave no
       verdict", "all 10 cases pass while the miss is listed")
   * - ``make frc-2-pins-table``
     - the final DEF with its PINS section deleted
     - FAIL, "no PINS section", and no table written
   * - the clamp input step (``make frc-2-clamp-step-bad``)
     - run G's input database to global placement with pin A of the valid clamp moved onto pin B's net,
       the datapath's valid (``_00136_``), so that both inputs carry it (``scripts/clamp_step_bad.tcl``)
     - global placement stops: "[ERROR FLW-0924] Spares: neither input of
       u_clamp.g_bit[128].u_gate.u_cell is the clamp enable alone" (46 s). On run D's layout the
       unchanged inputs had made the walking-one shift and the power-down simulation fail (run CI L)

CI
--

CI now lays out and checks release 2.0 alone, because two routed sign-off runs side by side would not fit
the machine's memory. Its flow lane waits for release 1.1's synthesis (about 20 s), lays 2.0 out, and
runs the early and routed sign-off checks, the floorplan check, the equivalence, the walking-one shift,
the power-down simulation with its five runs, the spare check and the rail bound. Releases 1.0 and 1.1
keep their RTL checks in CI (unit tests, bench, coverage and mutants, and 1.1's tests against 1.0's RTL),
and their layouts, routed checks and whole sign-off runs moved to ``make signoff``. Two short steps are
new: ``releases_frozen`` and ``power_up_miss``.

================  ==========  ============  ==========================================================
Run               Commit      Wall time     Result
================  ==========  ============  ==========================================================
CI L              6c0d200     1,000 s       20 of 22 steps pass; scan walk and power-down simulation
                                            fail (run D's clamp input, above)
CI M              de992fe     1,289 s       all 22 steps pass
CI P              6910e8a     1,680 s       all 22 steps pass on run G's layout
CI Q              972234d     1,338 s       all 22 steps pass
================  ==========  ============  ==========================================================

All four ran in clean clones with an empty HOME, each beside a whole sign-off run on the same machine
(the frc_2 run of layout B for CI L, run M for CI M, run P for CI P, which also shared the machine with
the hand-off and a timing trace, run Q for CI Q), so their times are upper figures for this machine. In CI P the flow
lane took 100 s to place and 384 s to route, the routed sign-off checks 993 s and the equivalence
1,060 s. CI's own run of commit e5a9e10, on its own machine, passed in 921 s.
On CI M's commit the longest chain was the layout (about 4 minutes) followed by the routed sign-off
checks (852 s) and the equivalence (906 s).

Run N2, sign-off of f3f91e6 (run F's layout)
   A clean clone of f3f91e6 with an empty HOME laid the layout out in 289 s (final DEF sha256
   3ed1444f..., the same as a run in the project's build) and ran ``signoff run signoff/frc_2.toml
   --record``: **SIGNOFF PASS**, 28 checks passed (lock, frozen, rebuilt, levels, faults and record not
   applicable), in 1,672 s. ``make frc-2-checks`` then passed on its build: the walking-one shift on all
   12 chains, the IR solve (VDD 1.13%, VDD_SW 0.82%, VSS 0.82% at 1.25 times the workload), the five
   power-down runs, 1,824 of 1,824 SRAM supply shapes, the rail bound (+1.323 ns) and the spare check.
   ``signoff run signoff/frc_2.toml --release`` on the same build ended in **SIGNOFF PASS**, 29 checks,
   in about 1,360 s. ``runs/signoff.csv`` holds run N2's rows for frc_2 beside run J's for frc and
   frc_eco. A clean-checkout ``make signoff`` of all three releases at f3f91e6 was not run; run G then
   changed the layout, and run P signed off all three at its commit.

Run P, the clean-checkout sign-off of the three releases
   A clean clone of 6910e8a (run G's settings) with an empty HOME ran ``make signoff
   SIGNOFF_ARGS=--record`` in 6,255 s, exit 0: releases 1.0, 1.1 and 2.0 ended in **SIGNOFF PASS**
   (28, 29 and 28 checks; lock, rebuilt, levels, faults and record not applicable, and frozen for 1.0
   and 2.0), with final DEFs sha256 ``a134fdae...``, ``67e8ccb6...`` (as in runs J and M) and
   ``a98c9bef...`` (as run G). Every own check of the three layouts passed. On 2.0's: the walking-one
   shift on all 12 chains (15,729 scan flops), the IR solve (VDD 1.13%, VDD_SW 0.81%, VSS 0.76% at 1.25
   times the workload), the five power-down runs, 1,824 of 1,824 SRAM supply shapes, the rail bound
   (+1.568 ns on 131 endpoints) and the spare check (259 of 259). Sign-off read +0.297 ns of setup and
   +0.119 ns of hold on 2.0, and 188.92 mW. ``signoff run signoff/frc_2.toml --release`` on the same
   build then ended in **SIGNOFF PASS** (29 checks, the record within its bars, in 1,429 s).
   ``runs/signoff.csv`` holds run P's rows; those of frc and frc_eco did not change. The last lines of
   the three record runs and of the release run:

   .. code-block:: text

      SIGNOFF PASS frc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
      SIGNOFF PASS frc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
      PASS  goals        3 of 3 items passed, 0 s
      SIGNOFF PASS frc_2: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
      figures: ... die_area_um2=5.2644e+06 ... power_mw=188.92 period_ns=8 setup_slack_ns=0.29682
               hold_slack_ns=0.11871 ...
      SIGNOFF PASS frc_2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   In a clean clone sign-off finds no lock to compare; in the project's checkout ``signoff lock``
   passes (7 locked files unchanged, no pending row off the locked list).

Run Q, the same at the landed commit
   A clean clone of 972234d, which adds records, pictures and the clamp step's bad-input target to
   6910e8a, ran ``make signoff SIGNOFF_ARGS=--record`` with an empty HOME in 5,982 s, exit 0:
   **SIGNOFF PASS** for 1.0 (28 checks), 1.1 (29) and 2.0 (28), every own check passing with run P's
   figures, the same three final DEFs byte for byte, and ``runs/signoff.csv`` unchanged from run P.
   ``signoff run signoff/frc_2.toml --release`` on its build ended in **SIGNOFF PASS** (29 checks) in
   1,571 s. CI on the same commit (run CI Q) passed all 22 steps in 1,338 s beside run Q.

Release 1.1 against release 2.0
-------------------------------

1.1's and 2.0's figures are run P's (both layouts as in their release runs, 1.1's byte for byte as in
runs J and M), from sign-off unless the row says otherwise.

================================  ======================================  ======================================
Figure                            Release 1.1                             Release 2.0
================================  ======================================  ======================================
Die                               1,636.8 x 3,273.6 um, 5,358,228 um2     1,622.4 x 3,244.8 um, 5,264,364 um2
Core                              5,255,373 um2                           5,160,110 um2
Starting utilization (floorplan)  60.5%                                   61.67%, spares counted
Logic cells, final netlist        118,026                                 117,776 and 181 spares
(``scripts/cell_count.sh``)
Registers, clock gates            15,708, 338                             15,708 and 21 spare flops, 338
Setup, hold (worst)               +0.141, +0.091 ns                       +0.297, +0.119 ns
Clock skew, port register skew    0.379, 0.207 ns                         0.351, 0.174 ns
Power (clock, sequential,         187.70 mW (25.50, 77.52, 36.35, 48.32)  188.92 mW (25.60, 78.19, 36.83, 48.30)
combinational, SRAMs)
IR at 1.25 times (own solve,      1.38%, 0.84%, 0.93% (run F's solve)     1.13%, 0.81%, 0.76%
VDD, VDD_SW, VSS)
Routed wire length                6.65 m                                  6.67 m
Global route overflow (flow)      485 edges by 510 tracks (1.0's)         356 edges by 372 tracks (run G)
DRC, router violations            0, 0                                    0, 0
Layout time                       1.0's flow and the ECO stage            6 min 23 s, ``make frc-2`` (run G)
================================  ======================================  ======================================

Every global route overflow above is of gcell edges over their adjusted capacity with free tracks left,
so none is short of tracks. 2.0's skew figures fell with run G: in run N2 they were 0.382 and 0.220 ns.

Pictures
~~~~~~~~

``make frc-2-pictures`` drew these from run G's layout in the project's build (final DEF sha256
``a98c9bef...``, as in run P), with the IR maps of ``make frc-2-ir`` on run P's sign-off power
(``R2_SIGNOFF_OUT`` set to run P's sign-off folder). Release 1.1's routed layout beside 2.0's:

.. image:: ../doc/images/frc_eco_routed.png
   :width: 45%
.. image:: ../doc/images/frc_2_routed.png
   :width: 45%

2.0's placement density and routing congestion:

.. image:: ../doc/images/frc_2_density.png
   :width: 45%
.. image:: ../doc/images/frc_2_congestion.png
   :width: 45%

2.0's static IR drop at 1.25 times the workload, VDD, VDD_SW and VSS (``doc/images/frc_2_ir_VDD.png``,
``frc_2_ir_VDD_SW.png``, ``frc_2_ir_VSS.png``).

Clock skew, traced
~~~~~~~~~~~~~~~~~~

The rail flag is a leaf of clk_core's tree in 2.0 (``u_ingress.u_rail_flag.good_q`` on
``clknet_leaf_57_clk_core``). A timing session of the project's own on run G's netlist and sign-off's
slow extraction (func constraints, propagated clocks, derates taken off; ``report_clock_latency`` and
``report_checks -format full_clock_expanded``) put the register clock pins of clk_core between
2.092 ns at ``u_dp.u_linebuf.x_lane[3]`` and 2.540 ns at ``u_egress.dropped_q[6]``. The late end is a
strip register behind egress's own clock gate at the end of the 13 buffer levels that the clk_core port
drives along the strip. The early end is a datapath register behind the datapath's gate ``u_cg_dp``,
which sits at the tree's root, and the line buffer's gate, 12 levels in all. The tree builder builds
each gate's output as a tree of its own and balances it only coarsely against the ungated tree, so
the strip's and the datapath's registers end apart. Sign-off's skew figure (0.351 ns) is smaller than
this spread of 0.448 ns; how sign-off forms its figure was not read.

What failed or went unchecked
-----------------------------

* Runs M and N failed sign-off (antenna, then parasitics on the diode names), and run CI L failed two
  CI steps on the clamp input; each is fixed above, and runs P and CI P pass at the release commit.
* Run N2's hold of +0.089 ns was 0.002 ns under 1.1's. Run G's wider hold margin lifted it to +0.119 ns
  and took 0.031 ns off the setup slack (+0.297 ns, still above 1.1's +0.141 ns).
* The clock skew trace above reads the spread of register arrivals in the project's own timing session,
  not sign-off's figure, whose pairing was not read.
* The IR maps in the pictures come from run P's sign-off power, read into the project's build, which
  holds the same layout; they were not drawn in run P's own clone.
* The clamp input step's error was seen to fire on one bad input only, both inputs on the datapath's
  valid; a clamp with both inputs on the enable was not tried.
* 2.0's ``rst_core_n`` reads up to 0.006 ns worse through its shift view than under the standalone
  constraints (run handoff 2.0 G); the cause was not traced.
