Runs
====

Figures are at the slow corner with the constraints' uncertainties and 5% derates, and with ideal clocks
until a tree is built. Slack is in ns as clk_core / clk_sc. Hold is the worst of both corners. Area is
that of the placed instances, macros included, and its share of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`lanes`
     - synthesis
     - none
     - none
     - none
     - none
     - none
     - 109,652 logic cells at LANES = 4
   * - :doc:`place_strip_overfull`
     - global placement, stopped
     - none
     - none
     - none
     - none
     - none
     - strip rows asked for 186%
   * - :doc:`place_first`
     - detailed placement
     - -0.319 / -0.190
     - -3.23 / -0.35
     - -0.646 (no hold repair yet)
     - 0.098
     - not routed
     - 3.18 mm2, 68%
   * - :doc:`place_first`, repaired
     - timing repair after placement
     - +0.277 / +0.210
     - 0 / 0
     - +0.042
     - 0.098
     - not routed
     - 3.19 mm2, 69%
   * - :doc:`place_peakfit`
     - detailed placement
     - -2.473 / -0.761
     - -57.58 / -2.92
     - -0.700 (no hold repair yet)
     - 0.097
     - not routed
     - 3.19 mm2, 69%
   * - :doc:`place_peakfit`, repaired
     - timing repair after placement
     - +0.262 / +0.262
     - 0 / 0
     - +0.032
     - 0.097
     - not routed
     - 3.17 mm2, 69%
   * - :doc:`place_floorplan`
     - detailed placement
     - -2.519 / -0.371
     - -19.22 / -1.93
     - -0.590 (no hold repair yet)
     - 0.099
     - not routed
     - 3.18 mm2, 64%
   * - :doc:`place_floorplan`, repaired
     - timing repair after placement
     - +0.326 / +0.297
     - 0 / 0
     - +0.045
     - 0.099
     - not routed
     - 3.18 mm2, 64%
   * - :doc:`place_floorplan`, domains in repair
     - timing repair after placement
     - -4.106 / +0.297
     - -105.03 / 0
     - +0.045
     - 0.099
     - not routed
     - 3.18 mm2, 64%
   * - :doc:`place_floorplan`, peak fit registered
     - detailed placement
     - -2.143 / -0.400
     - -62.55 / -1.03
     - -0.565 (no hold repair yet)
     - 0.099
     - not routed
     - 3.25 mm2, 64%
   * - :doc:`place_floorplan`, peak fit registered, repaired
     - timing repair after placement
     - +0.504 / +0.298
     - 0 / 0
     - +0.046
     - 0.099
     - not routed
     - 3.24 mm2, 64%
   * - :doc:`place_scan_enable`, before
     - detailed placement
     - -3.151 / -4.356
     - -462.94 / -271.91
     - -0.648 (no hold repair yet)
     - 0.099
     - not routed
     - 3.24 mm2, 64%
   * - :doc:`place_scan_enable`, after
     - detailed placement
     - -2.501 / +0.208
     - -38.96 / 0
     - -0.650 (no hold repair yet)
     - 0.099
     - not routed
     - 3.24 mm2, 64%
   * - :doc:`place_scan_enable`, after, repaired
     - timing repair after placement
     - +0.452 / +0.441
     - 0 / 0
     - +0.044
     - 0.099
     - not routed
     - 3.24 mm2, 64%
   * - :doc:`place_domains`
     - detailed placement
     - -0.968 / +0.393
     - -10.79 / 0
     - -0.591 (no hold repair yet)
     - 0.099
     - not routed
     - 3.23 mm2, 64%
   * - :doc:`place_domains`, repaired
     - timing repair after placement
     - +0.460 / +0.409
     - 0 / 0
     - +0.040
     - 0.099
     - not routed
     - 3.23 mm2, 64%
   * - :doc:`place_scan_chains`, clamps by flop, repaired
     - timing repair after placement
     - -0.810 / +0.414
     - -3.42 / 0
     - +0.043
     - 0.100
     - not routed
     - 3.23 mm2, 64%
   * - :doc:`place_scan_chains`
     - detailed placement
     - -1.375 / +0.377
     - -25.95 / 0
     - -0.585 (no hold repair yet)
     - 0.100
     - not routed
     - 3.24 mm2, 64%
   * - :doc:`place_scan_chains`, repaired
     - timing repair after placement
     - +0.184 / +0.414
     - 0 / 0
     - +0.051
     - 0.100
     - not routed
     - 3.23 mm2, 64%
   * - :doc:`cts_first`, buffers 151 um apart
     - clock tree, repaired
     - -3.033 (worst path)
     - not reported
     - not reported
     - not routed
     - not routed
     - not reported
   * - :doc:`cts_first`
     - clock tree, repaired
     - -0.003 / +0.279
     - -0.01 / 0
     - +0.100
     - not routed
     - not routed
     - 3.29 mm2, 65%
   * - :doc:`equivalence_place`
     - timing repair after placement, proved equal to the RTL
     - none
     - none
     - none
     - none
     - none
     - none
   * - :doc:`cts_first`, test_mode on two cycles
     - detailed placement
     - -2.218 / -0.318
     - -26.69 / -0.34
     - -0.613 (no hold repair yet)
     - 0.098
     - not routed
     - 3.24 mm2, 64%
   * - :doc:`cts_first`, test_mode on two cycles, repaired
     - timing repair after placement
     - +0.490 / +0.382
     - 0 / 0
     - +0.050
     - 0.098
     - not routed
     - 3.23 mm2, 63%
   * - :doc:`cts_first`, test_mode on two cycles
     - clock tree, repaired
     - +0.314 / +0.178
     - 0 / 0
     - +0.081
     - not routed
     - not routed
     - 3.28 mm2, 64%
   * - :doc:`grt_first`
     - global route, congestion allowed, repaired
     - -0.889 / -0.442
     - -3.41 / -0.83
     - +0.051
     - 17,011 tracks, 1.2% of the die
     - not routed
     - 3.30 mm2, 65%
   * - :doc:`scan_walk`
     - placement, walking-one shift through all 12 scan chains passed
     - none
     - none
     - none
     - none
     - none
     - none
   * - :doc:`grt_tables`, tables 250 um into the band, west end
     - global route, repaired
     - -0.574 / -0.376
     - -0.95 / -0.67
     - +0.085
     - 8,143 tracks, 0.2% of the die
     - not routed
     - 3.29 mm2, 64%
   * - :doc:`grt_tables`, SRAMs centered, tables 250 um in
     - global route, repaired
     - +0.154 / +0.137
     - 0 / 0
     - +0.100
     - 3,347 tracks, 0.0% of the die
     - not routed
     - 3.29 mm2, 65%
   * - :doc:`grt_tables`, SRAMs at the east edge, tables 250 um in
     - global route, repaired
     - +0.065 / -0.192
     - 0 / -0.23
     - +0.081
     - 1,847 tracks, 0.0% of the die
     - not routed
     - 3.28 mm2, 64%
   * - :doc:`grt_tables`, SRAMs 40 um from the east edge, tables 250 um in
     - global route, repaired
     - +0.244 / -0.432
     - 0 / -0.64
     - +0.085
     - 1,334 tracks, 0.0% of the die
     - not routed
     - 3.29 mm2, 65%
   * - :doc:`grt_tables`, as the last with the tables turned R0
     - global route, repaired
     - +0.432 / -0.055
     - 0 / -0.09
     - +0.100
     - 2,426 tracks, 0.0% of the die
     - not routed
     - 3.29 mm2, 65%
   * - :doc:`grt_tables`
     - global route, repaired
     - +0.256 / -0.022
     - 0 / -0.02
     - +0.097
     - 559 tracks, 0.0% of the die
     - not routed
     - 3.30 mm2, 65%
   * - :doc:`route_first`, netlist of grt_tables
     - detailed route, two calls
     - none
     - none
     - none
     - 559 tracks at global route
     - 147 after the first call, 11 after the second; grid faults found, VSS in two pieces
     - 3.30 mm2, 65%
   * - :doc:`route_first`, frozen netlist
     - global route, repaired
     - +0.499 / +0.342
     - 0 / 0
     - +0.096
     - 537 tracks, 0.0% of the die
     - not routed
     - 3.40 mm2, 65%
   * - :doc:`signoff_first`, run A
     - GDS, whole sign-off run
     - +0.344 (every mode and corner)
     - 0
     - +0.053
     - 477 tracks at global route
     - router 0, deck 12 (M2.b); electrical fails on 2 ports
     - 2.17 mm2 of cells, 64.7%
   * - :doc:`signoff_first`, run B
     - GDS, whole sign-off run
     - +0.100 (every mode and corner)
     - 0
     - +0.052
     - 497 tracks at global route
     - router 0, deck 8 (M2.b)
     - 2.17 mm2 of cells, 64.7%
   * - :doc:`handoff`, layout of signoff_first run A
     - hand-off views, read back in a placed wrapper
     - +0.600 at the ports (view, func, slow)
     - 0
     - +0.084 at the ports (view, func, fast)
     - 0 in the wrapper's global route
     - not checked
     - as run A
   * - :doc:`handoff`, run handoff T, trial on the layout of release 1.0 (run F)
     - hand-off views of the func and shift modes, read back in every mode at every corner
     - +0.517 at the ports (view, func and bypass, slow)
     - 0
     - +0.065 at the ports (view, every mode, fast)
     - 0 in the wrapper's global route
     - pins of abstract and GDS match; UPF names unresolved
     - as run F
   * - :doc:`scan_walk`, run scan_walk_order
     - routed layout, walking-one shift with the order check, all 12 chains in order
     - none
     - none
     - none
     - none
     - none
     - none
   * - :doc:`power_sim`
     - clock-gated netlists, four-state power-down and power-up: on the integrated layout (be90fb8) the
       planned sequence and the rail loss in mid-transmit pass and stale data at the opening clamps
       fails; on the trial layout without the clamp change the rail loss fails too
     - none
     - none
     - none
     - none
     - none
     - none
   * - :doc:`drc_m2b`
     - GDS, sign-off drc, layout and timing checks
     - +0.342 (every mode and corner)
     - 0
     - +0.055
     - 495 tracks at global route
     - router 0, deck 0
     - 2.16 mm2 of cells, 64.5%
   * - :doc:`clock_gating`, hold margin 0.15 ns (a27d167)
     - final report, extracted wires
     - -0.102 / +0.068
     - -0.106 / 0
     - +0.081
     - 503 tracks at global route
     - router 0
     - 3.34 mm2, 64%
   * - :doc:`clock_gating`, run gated_route (be90fb8)
     - final report, extracted wires
     - +0.310 / +0.439
     - 0
     - +0.043
     - 484 tracks at global route
     - router 0
     - 3.34 mm2, 64%
   * - :doc:`signoff_release`, run C (207ab45)
     - whole sign-off, SIGNOFF PASS
     - +0.137 (func slow, rail status); +0.379 registers
     - 0
     - +0.086
     - at global route, not recorded here
     - router 0, deck 0
     - 2.11 mm2 of cells, 63.5%
   * - :doc:`signoff_release`, run D (7066cf9)
     - whole sign-off, stopped on electrical (two SRAM pins)
     - not read
     - not read
     - not read
     - not recorded
     - router 0
     - not read
   * - :doc:`signoff_release`, run E (339bcfc)
     - whole sign-off, FAIL on slack alone
     - -0.005 (func slow, rail status); +0.252 registers
     - -0.012
     - +0.083
     - not recorded
     - router 0, deck 0
     - 2.11 mm2 of cells
   * - :doc:`signoff_release`, rail status fix 1 (5efbf48)
     - routed, sign-off slack and electrical only
     - +0.125 (line buffer SRAM read); rail status +0.300
     - 0
     - +0.108
     - not recorded
     - not checked
     - not read
   * - :doc:`signoff_release`, rail status fixes 1-2 (b9da014)
     - routed, sign-off slack and electrical only
     - +0.036 (line buffer SRAM read); rail status +0.430
     - 0
     - +0.096
     - not recorded
     - not checked
     - not read
   * - :doc:`signoff_release`, rail status fixes 1-3 (a01d353)
     - routed, sign-off slack and electrical only
     - +0.141 (line buffer SRAM read); rail status +0.535
     - 0
     - +0.100
     - not recorded
     - not checked
     - not read
   * - :doc:`signoff_release`, run F (b75cc8a)
     - whole sign-off, SIGNOFF PASS, ``--record``
     - +0.141 (func and bypass slow, line buffer SRAM read); rail status +0.535
     - 0
     - +0.100
     - not recorded
     - router 0, deck 0
     - 2.13 mm2 of cells, 63.9%
   * - :doc:`signoff_release`, run G (b75cc8a), release 1.0
     - ``--release`` on run F's build, SIGNOFF PASS, record within its bars
     - +0.141, as run F
     - 0
     - +0.100
     - not recorded
     - router 0, deck 0
     - as run F
   * - :doc:`eco_layout`, release 1.1 (524369d)
     - ECO on release 1.0's routed database to GDS, sign-off of 10 checks: crossings fails
     - +0.141
     - 0
     - +0.091
     - not recorded
     - router 0
     - as release 1.0, 5 cells added
   * - :doc:`eco_rail_flag`, run H, release 1.0 (clean clone of 7432e61, ``make signoff --record``)
     - GDS and whole sign-off: SIGNOFF PASS, 28 passed; scan walk, IR solve and power-down simulation pass
     - +0.141
     - 0
     - +0.100
     - none
     - router 0, deck 0
     - 134,956 placed cells, final DEF as run F byte for byte
   * - :doc:`eco_rail_flag`, run H, release 1.1 (same run)
     - ECO stage and whole sign-off: SIGNOFF FAIL, 28 passed, crossings failed on a configuration entry that matched nothing (corrected after); scan walk, power-down simulation and SRAM supply check pass
     - +0.141
     - 0
     - +0.091
     - none
     - router 0, deck 0
     - 134,961 placed cells, 5 logic cells added, none moved, 20 nets rerouted
   * - :doc:`handoff`, run handoff 1.1 (ECO layout of run H)
     - hand-off views read back in every mode and corner, pin check and UPF read pass
     - see record
     - none
     - see record
     - none
     - none
     - as release 1.1
   * - :doc:`eco_rail_flag`, run J, release 1.0 (clean clone of e1985ab, ``make signoff --record``)
     - GDS and whole sign-off: SIGNOFF PASS, 28 passed; scan walk, IR solve and power-down simulation pass
     - +0.141
     - 0
     - +0.100
     - none
     - router 0, deck 0
     - 134,956 placed cells, final DEF as runs F and H byte for byte
   * - :doc:`eco_rail_flag`, run J, release 1.1 (same run)
     - ECO stage and whole sign-off: SIGNOFF PASS, 29 passed; scan walk, IR solve, power-down simulation, SRAM supply check and rail bound pass
     - +0.141
     - 0
     - +0.091
     - none
     - router 0, deck 0
     - 134,961 placed cells, 5 logic cells added, none moved, 20 nets rerouted, final DEF as run H
   * - :doc:`eco_rail_flag`, run J release, release 1.1 (run J's build)
     - ``--release`` of ``signoff/frc_eco.toml``: SIGNOFF PASS, 30 passed, record within its bars
     - as run J
     - 0
     - as run J
     - none
     - as run J
     - as run J
   * - :doc:`handoff`, antenna figures (run J's layouts)
     - abstract of each release read into OpenROAD: every signal input has a gate area, every output a diffusion area
     - none
     - none
     - none
     - none
     - none
     - 88 inputs, 145 outputs
   * - :doc:`antenna_strict`, releases 1.0 and 1.1 (run J's GDS files)
     - antenna rules of the GDS with a stricter copy of the kit's deck: no violation in either release; the bad GDS fails
     - none
     - none
     - none
     - none
     - antenna 0 / 0
     - as run J
   * - :doc:`eco_rail_flag`, run CI K (clean clone of b6741d1, ``.ci/run``)
     - all 23 CI steps pass in 1,193 s, the steps beside the longest chain at a lower priority
     - as run J
     - 0
     - as run J
     - none
     - as run J
     - as run J
   * - :doc:`release_2`, run A, release 2.0 (1.0's settings on 2.0's outline)
     - layout to GDS, sign-off slack and electrical checks; equivalence and scan walk pass
     - +0.102
     - 0
     - +0.089
     - 610 edges over adjusted capacity by 653 tracks, all with free tracks
     - router 0
     - die 1,622.4 x 3,244.8 um, 61.67% at the start
   * - :doc:`release_2`, run B (repair margins 0.2 and 0.12 ns)
     - as run A; rail bound through the flag -1.655 ns and 2 SRAM supply shapes unreached
     - +0.316
     - 0
     - +0.096
     - as run A
     - router 0
     - as run A
   * - :doc:`release_2`, run C (bound past the rail flag)
     - layout to GDS; rail bound +1.491 ns
     - not run
     - none
     - not run
     - not recorded
     - router 0
     - as run A
   * - :doc:`release_2`, run D (supply bar vias at the grid step)
     - layout to GDS, sign-off slack and electrical checks; rail bound +1.430 ns, every SRAM supply shape reached
     - +0.305
     - 0
     - +0.106
     - not recorded
     - router 0
     - as run A
   * - :doc:`release_2`, run CI L (clean clone of 6c0d200, ``.ci/run``)
     - 20 of 22 CI steps pass in 1,000 s; scan walk and power-down simulation fail on the stitch's clamp input
     - as run D
     - 0
     - as run D
     - as run D
     - router 0
     - layout of run D byte for byte
   * - :doc:`release_2`, run E (clamp inputs in place before the stitch)
     - layout to GDS, sign-off slack and electrical checks; scan walk, power-down simulation, rail bound (+1.535 ns), SRAM supplies and spare check pass
     - +0.354
     - 0
     - +0.092
     - not recorded
     - router 0
     - as run A, 259 spares
   * - :doc:`release_2`, run CI M (clean clone of de992fe, ``.ci/run``)
     - all 22 CI steps pass in 1,289 s, beside run M's sign-off
     - as run E
     - 0
     - as run E
     - as run E
     - router 0
     - layout of run E byte for byte
   * - :doc:`handoff`, run handoff 2.0 E (run E's layout)
     - hand-off views read back in every mode and corner, pin check, UPF read and antenna figures pass
     - see record
     - none
     - see record
     - none
     - none
     - as run E
   * - :doc:`release_2`, run M (clean clone of de992fe, ``make signoff SIGNOFF_ARGS=--record``)
     - 1.0 and 1.1 SIGNOFF PASS (28 and 29 checks), DEFs as run J; 2.0 SIGNOFF FAIL on one antenna net into an SRAM address pin
     - 1.0 and 1.1 as run J; 2.0 as run E
     - 0
     - as run J; as run E
     - as run J; as run E
     - 0 / 0
     - as run J; as run E
   * - :doc:`release_2`, run F (a diode at every SRAM signal input)
     - layout to GDS, sign-off slack, electrical and antenna checks; scan walk, power-down simulation, rail bound (+1.323 ns), SRAM supplies pass
     - +0.328
     - 0
     - +0.089
     - not recorded
     - router 0
     - as run A, 3,920 diodes
   * - :doc:`release_2`, runs N and CI N (clean clones of 5163d70)
     - SIGNOFF FAIL: 3,130 nets without parasitics on bracketed diode names; CI 21 of 22 steps pass in 1,472 s
     - as run F
     - 0
     - as run F
     - as run F
     - router 0
     - layout of run F byte for byte
   * - :doc:`release_2`, run N2 (clean clone of f3f91e6, ``signoff run signoff/frc_2.toml``)
     - SIGNOFF PASS with --record (28 checks) and with --release (29); all own checks of the layout pass
     - +0.328
     - 0
     - +0.089
     - not recorded
     - 0 / 0
     - as run F
   * - :doc:`release_2`, run G (hold margin 0.15 ns), release 2.0
     - layout to GDS, sign-off slack and electrical checks
     - +0.297
     - 0
     - +0.119
     - 356 edges over adjusted capacity by 372 tracks, all with free tracks
     - router 0
     - as run F, 3,510 + 807 hold buffers
   * - :doc:`handoff`, run handoff 2.0 G (run G's layout, the release)
     - hand-off views read back in every mode and corner, pin check, UPF read and antenna figures pass
     - see record
     - none
     - see record
     - none
     - none
     - as run G
   * - :doc:`release_2`, run P (clean clone of 6910e8a, ``make signoff SIGNOFF_ARGS=--record``)
     - 1.0, 1.1 and 2.0 SIGNOFF PASS (28, 29 and 28 checks) in 6,255 s, every own check passes; --release on 2.0: SIGNOFF PASS (29 checks)
     - 1.0 and 1.1 as run J; 2.0 +0.297
     - 0
     - as run J; 2.0 +0.119
     - as run J; as run G
     - 0 / 0
     - DEFs as runs J and G byte for byte
   * - :doc:`release_2`, run CI P (clean clone of 6910e8a, ``.ci/run``)
     - all 22 CI steps pass in 1,680 s, beside run P's sign-off
     - as run G
     - 0
     - as run G
     - as run G
     - router 0
     - layout of run G byte for byte
   * - :doc:`release_2`, run Q (clean clone of 972234d, ``make signoff SIGNOFF_ARGS=--record``)
     - 1.0, 1.1 and 2.0 SIGNOFF PASS (28, 29 and 28 checks) in 5,982 s, every own check passes; --release on 2.0: SIGNOFF PASS (29 checks); signoff.csv as run P
     - as run P
     - 0
     - as run P
     - as run P
     - 0 / 0
     - DEFs as run P byte for byte
   * - :doc:`release_2`, run CI Q (clean clone of 972234d, ``.ci/run``)
     - all 22 CI steps pass in 1,338 s, beside run Q's sign-off
     - as run G
     - 0
     - as run G
     - as run G
     - router 0
     - layout of run G byte for byte
   * - :doc:`release_2_1`, run 2.1-A (first ECO layout on run G's database)
     - ECO to GDS; 21 nets touched, 18 neighbours moved, sign-off's frozen check counts 42 nets rerouted, over the goal of 30
     - not timed
     - not timed
     - not timed
     - none (incremental)
     - router 0, antenna 0
     - no cell added, removed, moved or resized
   * - :doc:`release_2_1`, run 2.1-B (neighbours held), release 2.1
     - ECO to GDS; 23 nets rerouted (2 neighbours), final DEF sha256 99d64b7b...
     - see run 2.1-C
     - 0
     - see run 2.1-C
     - none (incremental)
     - router 0, antenna 0
     - no cell added, removed, moved or resized
   * - :doc:`release_2_1`, run 2.1-C (``signoff run signoff/frc_2_1.toml`` on run 2.1-B's layout, working tree)
     - every check passes but record (no recorded row yet); frozen, goals and equiv pass; the project's equivalence proves the netlist equal to 2.1's RTL
     - +0.297
     - 0
     - +0.119
     - none
     - 0 / 0
     - as run G
   * - :doc:`handoff`, run handoff 2.1 (run 2.1-B's layout)
     - hand-off views read back in every mode and corner, pin check, UPF read and antenna figures pass; abstract's pins and UPF as 2.0's
     - see record
     - none
     - see record
     - none
     - none
     - as run G
   * - :doc:`release_2_1`, run CI S (clean clone of 746f97b, ``.ci/run``)
     - all 26 CI steps pass in 1,664 s, beside run S's sign-off
     - as run 2.1-C
     - 0
     - as run 2.1-C
     - none
     - router 0
     - layouts of runs G and 2.1-B byte for byte
   * - :doc:`release_2_1`, run S (clean clone of 746f97b, ``make signoff SIGNOFF_ARGS=--record``)
     - 1.0, 1.1, 2.0 and 2.1 SIGNOFF PASS (28, 29, 28 and 29 checks) in 7,445 s, every own check passes; --release on 2.1: SIGNOFF PASS (30 checks) in 1,608 s
     - as run P; 2.1 +0.297
     - 0
     - as run P; 2.1 +0.119
     - as runs J and G
     - 0 / 0
     - DEFs as runs J, G and 2.1-B byte for byte
   * - :doc:`release_3_0`, run 2.1-P (``signoff --only power`` on 2.1's build)
     - power 188.93 mW
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`release_3_0`, run 2.1-T (transmit window 3,012.0 to 101,930.4 ns)
     - power 194.50 mW in the window
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`release_3_0`, trials t0 to t19 (``make frc-3 R3L=build/frc_3_tN``)
     - GDS and sign-off power of each; t3 and t5 stopped at the tree
     - flow: t0 +0.373, t12 -0.119, t17 +0.287
     - 
     - flow, fast: -0.040 to +0.106
     - 
     - 
     - 189.92 mW (t0) to 176.97 mW (t12)
   * - :doc:`release_3_0`, run 3.0-F (``make frc-3``, ``signoff run signoff/frc_3.toml``)
     - GDS; sign-off FAIL on the record check alone (29 passed), power 178.64 mW
     - +0.193
     - 0
     - +0.124
     - 616 tracks on 561 gcell edges at global route (2.0: 436), none after detailed routing
     - 0
     - die 5,264,364 um2 as 2.0, cells 2,174,400 um2
   * - :doc:`release_3_0`, run CI T (clean clone of ad01116, ``.ci/run``)
     - 29 of 29 CI steps pass in 945 s
     - as run 3.0-F
     - 0
     - as run 3.0-F
     - as run 3.0-F
     - 0
     - DEF as run 3.0-F byte for byte
   * - :doc:`release_3_0`, run 3.0-R (``signoff run signoff/frc_3.toml --record`` on run 3.0-F's build)
     - SIGNOFF PASS (29 checks), frc_3's row written to runs/signoff.csv
     - +0.193
     - 0
     - +0.124
     - as run 3.0-F
     - 0
     - as run 3.0-F
   * - :doc:`release_3_0`, run 3.0-L (``signoff run signoff/frc_3.toml --release`` on run 3.0-F's build)
     - SIGNOFF PASS (30 checks, the record within its bars)
     - +0.193
     - 0
     - +0.124
     - as run 3.0-F
     - 0
     - as run 3.0-F
   * - :doc:`release_3_1`, run 3.1-T1 (``make frc-3-1 R31L=build/frc_3_1_try``, 3.0's floorplan rule)
     - GDS on a die of 1,627.2 x 3,254.4 um; sign-off ``--only slack`` fails
     - sign-off -0.325 (10 ends); flow -0.143 / +0.220
     - sign-off -1.767
     - flow, fast: +0.045
     - 
     - 0
     - die 5,295,512 um2
   * - :doc:`release_3_1`, run 3.1-E (the router's repair with its sign-off aim on T1's routed database)
     - stopped in its first round
     - its own view: -5.124
     - its own view: -5234.6
     - 
     - 
     - 
     - 
   * - :doc:`release_3_1`, run 3.1-A (``make frc-3-1``, 2.0's outline, timing ECO; ``signoff run --record``)
     - GDS; sign-off FAIL on antenna and clocks (27 passed), power 177.39 mW
     - +0.304
     - 0
     - +0.129
     - 569 tracks at global route, none after detailed routing
     - 0
     - die 5,264,364 um2 as 2.0, cells 2,190,400 um2, 62.02% at the start
   * - :doc:`release_3_1`, run 3.1-B (A's routed database with clock leaf sizing and SRAM diodes)
     - ``signoff --only antenna,clocks,slack``: all pass
     - +0.304
     - 0
     - +0.129
     - as run 3.1-A
     - 0
     - as run 3.1-A
   * - :doc:`release_3_1`, run 3.1-F (``make frc-3-1``, ``signoff run signoff/frc_3_1.toml --record``)
     - GDS; SIGNOFF PASS (29 checks), power 177.43 mW, frc_3_1's row written to runs/signoff.csv
     - +0.304
     - 0
     - +0.129
     - 569 tracks at global route, none after detailed routing
     - 0
     - die 5,264,364 um2 as 2.0, cells 2,201,600 um2, 62.02% at the start; DEF as run 3.1-B byte for byte
   * - :doc:`release_3_1`, run 3.1-G (``signoff run signoff/frc_3_1.toml --record`` on run 3.1-F's build, bench of 8ca07ca)
     - SIGNOFF PASS (29 checks), every mutant caught, figures as run 3.1-F
     - +0.304
     - 0
     - +0.129
     - as run 3.1-F
     - 0
     - as run 3.1-F
   * - :doc:`release_3_1`, run CI U (clean clone of 5f18708, ``.ci/run``)
     - 31 of 32 CI steps pass in 1,610 s; the 3.0 bench lock check fails on 3.1's bench patch
     - as run 3.1-F
     - 0
     - as run 3.1-F
     - as run 3.1-F
     - 0
     - as run 3.1-F
   * - :doc:`release_3_1`, run CI V (clean clone of 48ad045, ``.ci/run``)
     - 32 of 32 CI steps pass in 1,332 s
     - as run 3.1-F
     - 0
     - as run 3.1-F
     - as run 3.1-F
     - 0
     - DEF as run 3.1-F byte for byte
   * - :doc:`release_3_1`, run 3.1-L (``signoff run signoff/frc_3_1.toml --release`` on run 3.1-F's build, bench of 8ca07ca)
     - SIGNOFF PASS (30 checks, the record within its bars)
     - +0.304
     - 0
     - +0.129
     - as run 3.1-F
     - 0
     - as run 3.1-F
   * - :doc:`handoff`, run handoff 3.1 (run 3.1-F's layout)
     - hand-off views read back in every mode and corner, pin check, UPF read and antenna figures pass; abstract's pins as 2.0's
     - see record
     - none
     - see record
     - none
     - none
     - as run 3.1-F
   * - :doc:`antenna_strict`, release 3.1 (run 3.1-F's GDS, ``make frc-3-1-antenna-strict``)
     - no violation under the stricter deck, 2,317 s on four threads
     - none
     - none
     - none
     - none
     - antenna 0
     - as run 3.1-F
   * - :doc:`release_3_1`, run clock-sinks (``make clock-sinks`` on 3.0's and 3.1's final layouts)
     - clock arrival of every register at the slow corner: clk_core spread 0.299 ns in 3.0 and 0.523 ns in 3.1, the early end moved
     - none
     - none
     - none
     - none
     - none
     - as runs 3.1-S (3.0) and 3.1-F (3.1)
   * - :doc:`release_3_1`, run 3.1-S (clean clone of cee029e, ``make signoff SIGNOFF_ARGS=--record``)
     - SIGNOFF PASS for 1.0 (28 checks), 1.1 (29), 2.0 (28), 2.1 (29), 3.0 (28) and 3.1 (28) in 12,712 s; every own check passes; runs/signoff.csv rewritten with the same rows
     - +0.304 (3.1)
     - 0
     - +0.129 (3.1)
     - as the records
     - 0
     - every final DEF its record's byte for byte
   * - :doc:`release_3_1`, run CI W (clean clone of b4fe019, ``.ci/run``)
     - 32 of 32 CI steps pass in 1,500 s
     - as run 3.1-F
     - 0
     - as run 3.1-F
     - as run 3.1-F
     - 0
     - DEF as run 3.1-F byte for byte
   * - :doc:`release_3_1`, release run of 3.1-S (``signoff run signoff/frc_3_1.toml --release`` on run 3.1-S's build)
     - SIGNOFF PASS (29 checks, the record within its bars) in 1,905 s
     - +0.304
     - 0
     - +0.129
     - as run 3.1-S
     - 0
     - as run 3.1-S
