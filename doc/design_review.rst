Design review
=============

The plan was reviewed against the customer's requirements before design work started, by reviewers who had no part in writing it.
Each finding below comes with the case that fails, and each fix names the test or run that covers it.
Findings F11 to F13 came up while the specification was written from the plan, F14 at the first global route, F15 to F19 in a second review of the plan against the requirements, F20 in a review of the frozen netlist against the requirements, F21 in the power-down and power-up simulation of the final netlist, and F22 in a review of release 1.0 against the requirements after its sign-off. F22 is fixed in release 1.1 by an ECO on 1.0's layout. F23 came from a reading of release 1.1's RTL against the specification and is fixed in release 2.1 by a metal-only ECO on 2.0's layout. P1 to P5 came from a review of the plan of release 3.0, the power recovery on the sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A status beat written between groups 3 and 4 lands in an output buffer that stores only TDATA, so the read side cannot mark it and the scan converter takes it as sample 1,025. TLAST and the first-beat marker are lost the same way.
     - high
     - A 256 by 3 flop array beside the buffers, sharing their pointers, holds TLAST and both TUSER bits of every entry.
     - bench runs test=random (seeds 2 and 3), which check every marker bit under back-pressure and status requests: pass
   * - F2
     - With the delay lines read 58 behind and every SRAM read registered, the farthest window sample of a segment's first output reaches the output buffer at t0 + 77, past the limit of t0 + 74. The second coefficient entry was one edge late as well.
     - high
     - Every SRAM read counts two edges and the crossing into the datapath one. The delay lines are read 56 behind, the half offset is registered at t0 + 63, and the write lands at t0 + 72.
     - latency assertions in the datapath RTL and the bench's output latency check on every beat, in every run: pass
   * - F3
     - dp_power_en came from a scanned always-on flop, so a walking-one shift holds it at 0 in all cycles but one, the load switch opens and every chain in the switched region reads 0 or X.
     - high
     - dp_power_en is the flop ORed with test_mode, and the tester waits for dp_power_good before the first shift.
     - walking-one scan shift through all 12 chains of the placed netlist, checking dp_power_en at 1 in every shift cycle (run scan_walk): pass. The same shift on the final routed netlist, 12 chains of 721 to 1,467 flops (run signoff_first, in CI): pass
   * - F4
     - tready low from word 700 of group 0 for 500 cycles fills the buffers near word 956, the group's TLAST is dropped and group 1 lands at the wrong depth. A core reset while tready is low empties the buffers, TVALID falls without a handshake and egress restarts mid-line.
     - high
     - On overflow the rest of the group is dropped except its last beat, for which one entry stays free, and status beats wait for room. After any reset egress writes nothing until the next transmit starts, and the output register holds its beat until it is taken.
     - bench runs test=overflow and test=resets: pass
   * - F5
     - A band is 1,260 by 670 um, so its east half is 630 um wide, narrower than the 784 um coefficient table, which is also taller than the band when rotated. The band's 25,000 cells need about 0.73 mm2 at 62%, more than the west half gives.
     - high
     - The table lies unrotated along its band's edge with its pins facing in, every switched macro is R0 or MX, and the logic is planned over the whole band.
     - run place_domains with all 17 macros, and the floorplan check of utilization, keep-outs and orientation: pass
   * - F6
     - The clamps were released at power-up step 4 while the beamformer kept sending, so the first fetch read an unwritten table and X passed the open clamps until a table had been loaded.
     - medium
     - Tables are loaded after power-up with the clamps still enabled, and the clamps are released with the switch to functional mode at the first transmit boundary with a full table.
     - bench run test=power with the table reload: pass. The four-state power simulation on the final netlist is not written yet
   * - F7
     - A reload three cycles after a transmit's last sample puts entry 6's commit into the fetch cycles, and entry 7's first beats overwrite the staging register meanwhile, so every table gets a wrong entry 6 that counts as loaded.
     - medium
     - The fourth beat copies the staging register into a separate commit register, which waits at most two cycles.
     - bench run test=reload, with a commit on a fetch cycle and all 64 phases read back through the filter output: pass
   * - F8
     - Power-down ended when dp_power_en was cleared, so a power-up 100 cycles later still saw dp_power_good at 1 and released the datapath 18 cycles after setting dp_power_en, before the switch had cycled.
     - medium
     - Power-down ends only when the synchronized dp_power_good reads 0, power-up waits for its rise, and a fall while on is a power-down with a sticky status bit.
     - bench run test=power with a slow-falling and a glitching dp_power_good: pass
   * - F9
     - With the output buffers unrotated in a 760 um wide north-west corner, the switched region shrinks to about 3.2 mm2 and its cells would sit at 77%.
     - medium
     - The fallback needs a die of about 1,720 by 3,440 um, and misses the 62% target, which is then listed with its cause.
     - run record of the turned buffer trial (grid and routing clean, DRC deck not run): buffers stay turned in the strip. At full size the kit's DRC deck found Metal2 notches at their pin edges until each buffer was moved to put a Metal2 track through its pins (run drc_m2b): clean
   * - F10
     - The slow Liberty asks 1.03 to 1.11 ns of hold on the data and mask pins of the 256x32 and 64x64, not 0.85 ns, so each such pin needs about 0.7 ns of added delay.
     - medium
     - The plan states 1.1 ns for those pins and budgets two delay cells a pin.
     - hold at the slow, typical and fast corners in every mode, with extracted wires, in the whole sign-off run: pass (run signoff_first, with hold repair margin 0.1 ns into the SRAMs)
   * - F11
     - With one read register behind the coefficient table, that register holds entry a of segment s in the cycle after t0 + 65, while the last sample of segment s - 1 is in its first multiply stage and still needs entry b of segment s - 1.
     - high
     - The table's read data goes into two registers of its own, entry a at t0 + 65 and entry b at t0 + 66, and entry a moves to a second register at t0 + 66.
     - bench runs test=workload and test=reload, where neighbouring segments have different offsets, and the datapath unit test: pass
   * - F12
     - Groups arrive back to back, so the lag +7 sums of a line's last segment and the last six outputs of a line would read the first samples of the next group in place of the repeated edge sample.
     - medium
     - The correlator replaces history positions past a line's end by its last sample and fills the history with the first sample at a line's start. The warp's tap select repeats the edge samples within the 12-sample window.
     - bench run test=workload (back-to-back groups) and the correlator and datapath unit tests: pass
   * - F13
     - The bypass path writes three cycles after capture and the datapath 72. A mode change in the middle of a transmit would put bypass beats among datapath beats of the same group.
     - medium
     - Mode changes wait for a transmit boundary, when no transmit is in progress and no data beat has come for 96 cycles.
     - bench run test=power with traffic before and after each mode change: pass
   * - F14
     - At each band edge the 784 um coefficient table, at the west end, and the 420 um delay line stood in one row. Both block Metal1 to Metal4 and Metal5 runs east to west, so every wire crossing the band edge north to south had 102 um between them and 40 um west of the table. The first global route overflowed by 17,011 tracks with 1.2% of the die over capacity, and with the tables moved 250 um into their bands it still overflowed by 8,143 tracks, most of them beside the tables and ping-pong memories, which all began 40 um from the strip.
     - high
     - Every switched SRAM stands at the east end of the region, 40 um from the core's east edge, and table K stands 40 um above delay line K with its pins facing north into band K. The west end next to the strip stays free for north-south wires.
     - run grt_tables, global route: 559 tracks of overflow, 0.0% of the die over capacity, no GRT-0116. Run route_first: detailed routing ends with no router violation, and sign-off's routing check passes
   * - F15
     - Two identical neighbor lines whose compressed code rises by one a sample (160 to 191 over a segment) have a true offset of 0, but the product sum of codes less 128 grows by 1,520 with each lag, so lag +7 wins and both lines are moved 3.5 samples apart and blurred. Any segment beside brighter tissue is pulled the same way.
     - high
     - The lag sum is b'(2a' - b'), which is the sum of a'^2 less the squared difference, so the largest sum is the lag with the smallest squared difference. Sums grow from 21 to 22 bits and each lag keeps one multiplier (8 by 10 bits).
     - correlator unit test (ramps 160 to 191 and 128 to 223 give half code 0, lines shifted by +3 and -5 give P = +3 and -5, seen to fail with the old formula) and bench run test=cases: pass
   * - F16
     - With tready low through two 1,024-beat groups, the first group's last beat takes the one free entry, and the second group's last beat finds none, so the scan converter sees 11 line ends for 12 groups and places every later group of the transmit too early.
     - high
     - A last beat that finds no free entry becomes one of up to 16 pending line ends, written in order as entries free up and ahead of every later beat, with the transmit mark kept. Status beats wait behind them.
     - always-on unit test (two groups and 18 groups dropped in a row, seen to fail on the previous RTL) and bench runs test=overflow and test=cases: pass
   * - F17
     - A fall of dp_power_good at cycle 2,000 of a transmit, if handled as a power-down at the next transmit boundary, would leave the clamps open for up to 10,288 cycles on an unpowered region.
     - high
     - The power-down starts at once, and a line that the fall cuts gets its line end. The clamps first closed at the fourth clk_core edge after the fall, and the four-state power-down and power-up simulation of the final netlist showed the region's unknown outputs passing them into egress for those cycles. The clamp enable now takes the raw pin as well, so the fall closes every clamp in the same time step, and the open flop follows at the fourth edge and keeps them closed.
     - always-on unit test, which checks that the clamps close in the time step of the fall (seen to fail with the pin's AND removed) and that the open flop follows within four edges, and assertion fault_clamp in ingress: pass. The four-state power-down and power-up simulation is still to be repeated on a netlist with the fix.
   * - F18
     - With 993-sample groups back to back, the one-sample last segment would need its own peak fit one cycle after the full segment's and a table fetch that meets the next group's fetch on the single-port table.
     - medium
     - Any line length from 1 to 1,024 is accepted. A short last segment has no sums, fit or fetch and is warped with the segment before it, and a line under 32 samples gives the plain average.
     - correlator and datapath unit tests (lengths 1, 2, 17, 31, 33, 63, 993 back to back and 1,024) and bench run test=cases: pass
   * - F19
     - With s_axis_tuser bit 1 held through the whole first group, a reset that ends at sample 500 would restart the output at sample 501 marked as the first beat of a transmit.
     - medium
     - Bit 1 is set only on the first beat of a transmit, and after a reset egress writes nothing until the next beat with bit 1.
     - bench run test=cases (core reset and scan converter reset ending at sample 500, seen to fail with bit 1 on every beat of the group): pass
   * - F20
     - The frozen netlist has one clock gate, the switched region's, for 15,699 registers, so every configuration, status, coefficient, marker and pipeline register is clocked in every cycle and loads through a hold multiplexer. That is not clock gating throughout, and the clock and register power of the workload (100.8 mW of the 219.6 mW of run A of the first whole sign-off run) is higher than the design needs.
     - medium
     - Every bank of three bits or more that loads under a shared enable has its own gate behind the wrapper, with its test enable on scan_en, and each pair's pipeline is gated while no group is in flight (specification, section Clock gating).
     - bench, coverage and mutants on the gated RTL, the clock gate report on the final netlist, the walking-one shift and the power of the sign-off run on the gated layout
   * - F21
     - An unplanned fall of dp_power_good closed the clamps only at the fourth clk_core edge, so in a four-state simulation of the final netlist the unknown outputs of the unpowered region passed the clamps for four cycles and reached the ports.
     - high
     - The clamp enable is ANDed with the dp_power_good pin itself, so the clamps close as the pin falls, and the power controller's enable holds them closed from the fourth edge on. The same simulation showed stale unknown words of the idle region passing the clamps when they open after a power-up, so every bit but valid is now clamped with the clamped valid.
     - power-down and power-up simulation of the final netlist, run rail_loss, and the always-on unit test
   * - F22
     - A fall of dp_power_good of 3 ns between two clk_core edges in FUNCTIONAL, mid-transmit, is sampled by no edge, so release 1.0 raises no RAIL_FAULT and reopens the clamps as the pin rises. The switched region may have lost its state in that time, and its output goes on to the ports with no fault reported. A fall across one edge that the synchronizer resolves to 1 loses that edge's beat, again without RAIL_FAULT. The requirements also ask for the clamps to be enabled from always-on flops, and 1.0 takes the raw pin into the clamp enable.
     - high
     - Release 1.1 adds the rail flag, an always-on register cleared asynchronously by the pin's fall and set again by clk_core edges only after the power-down has passed its clamp step. It closes the clamps and the power controller reads it through the synchronizer, so a fall of any length in LOADING or FUNCTIONAL ends the transmit as a long fall does (specification, section Power).
     - bench runs of short falls on the patched RTL (seen to fail on 1.0's RTL), the always-on unit test, and the power-down and power-up simulation of the ECO's netlist with a fall under one cycle (seen to fail with the flag's asynchronous clear cut)
   * - F23
     - Call the edges at which the power controller counts a good cycle of the rail S1 to S16. The clock gate of u_dp opens at S16, and at the two edges that follow, up to the reset release, the controller does not read the rail. A fall of dp_power_good of 3 ns just after S14 clears the rail flag, which is set again at S15, so the synchronized flag reads 0 only at S17. The count does not restart, no RAIL_FAULT is raised, and u_dp leaves reset 4 edges after the pin rose again instead of 21. A fall inside (S15, S16), or one shorter than 16 ns across S15 alone, is missed the same way. An earlier fall restarts the count, and one that lasts past S16 or comes after it raises RAIL_FAULT. Releases 1.1 and 2.0 both have this RTL.
     - medium
     - Fixed in release 2.1, a metal-only ECO on 2.0's layout with eight spare gates at the power controller (run record "Release 2.1"). A 0 read in the clock step returns the state to the settle step, closes the clock gate again, holds back LOADING, the reset release and POWERED_UP, and opens the settle count's gate so that the count clears. The count's clock is gated off through the clock step, so it holds its end value there, and a return to the settle state alone would find the count already complete. A fall that starts before S16 now restarts the count, and one from S16 on is read in LOADING and raises RAIL_FAULT. Releases 1.1 and 2.0 keep it as the listed miss power_up_restart.
     - power-up count test (``make power-up-miss``): 2.1's eleven cases pass on 2.1's RTL, and on 1.1's RTL exactly the five listed fail; the bench's late_fall case (in the run cases of 2.1's bench); the four-state power simulation of 2.1's final netlist with five late falls and a fault case, which counts one POWERED_UP request per power-up in the release cycle, and whose late falls fail on 2.0's netlist; the equivalence of 2.1's final netlist with its RTL, by the project's step and by sign-off's
   * - P1
     - Release 3.0's power plan could drop a pipeline register, but the edge table has spare edges only at the output buffer write (t0 + 72 against the 74 limit), and 72 is fixed in the interface specification, in ingress's transmit-end delay, in the datapath unit test and in the bench. Without the tap-sum register egress takes beat c at c + 70, and in the bench's rail-fault case, with the pin falling 0.1 ns after edge E, the last datapath beat is taken at E − 70 and the bench counts it at E + 1.
     - high
     - Release 3.0 keeps every register and edge of 2.1. Its measures narrow clock enables only, and a new enable is high in every cycle in which 2.1's would change its bank (specification, section "Finer enables of release 3.0").
     - the 12 bench runs, unchanged, on 3.0's RTL and netlists, the datapath unit test and the RTL's latency assertions
   * - P2
     - The floorplan takes the smallest 2:1 die on the 4.8 um step that starts at 62% or below, and 2.0 starts at 61.67%, so a netlist about 3,800 um2 smaller takes the 1,617.6 um die and one about 17,000 um2 larger the 1,627.2 um die. Pins and east pads follow the outline, so 2.1's feed points would then miss the straps, and the die goal is only a maximum.
     - high
     - 3.0's die follows 2.0's rule from 3.0's netlist with nothing added to hold a die. The feed points of signoff/frc_3.toml are written from 3.0's final DEF by scripts/feed_points.py, and the integration notes table the outline, pin and feed point changes against 2.1.
     - make frc-3-feed-points, which fails where the configuration's sources differ from the final DEF's supply pins, and the floorplan check on 3.0's placement in CI
   * - P3
     - The power target was set before any estimate. The workload streams in about 97% of its cycles with every operand used, the SRAMs' 48.3 mW cannot move, and a 10% cut needs 18.9 mW from the other 140.6 mW within the transmit.
     - high
     - The analysis comes first, with a run over the transmit alone beside the whole run (runs 2.1-P and 2.1-T), and the goal on power_mw is set from the plan's estimates before the first layout, at no more than 179.5 mW (run record "Release 3.0").
     - sign-off's power on 2.1's build for the whole run and the transmit window, then on each layout of 3.0
   * - P4
     - An output buffer read issued only after a take allows one beat in three clk_sc cycles, the buffer overflows in the workload's first group, and a take term in the read enable puts m_axis_tready into a clock gate enable.
     - medium
     - The read schedule is out of release 3.0. Only the wrapper's read register is gated, from issue_q, and the gating check fails a gate enable with a port in its fan-in.
     - the workload, overflow and random back-pressure runs, and make frc-3-gate-enables (seen to fail with m_axis_tready on the marker read gate's enable)
   * - P5
     - 2.1's bench is built by applying eco/tests.patch and eco/release_2_1_bench.patch to a copy, and the lock check compares only files at their own paths, so a 3.0 patch that also edits the copy's bench or its run list would pass every check.
     - medium
     - 3.0's patches touch rtl/, design.json's RTL list and tests/ only. A make step in CI and in make signoff holds 3.0's built bench byte for byte to the bench built from the locked files, and its run list and settings to 2.1's.
     - make frc-3-bench-locked, and make frc-3-bench-locked-bad, which passes only when the check fails on a copy whose patch changes one bench line
