Luapula-FRC integration notes
=============================

``frc`` is placed as one hard block of 1,622.4 by 3,244.8 um in IHP SG13G2. All 233 signal pins sit on
its west edge on Metal3, in the order of the specification's Floorplan section, and it routes its
signals on Metal1 to Metal5. Its supplies enter on TopMetal2 at fixed feed points: the always-on rail
VDD at the north and south ends of the always-on strip along the west edge, the switched rail VDD_SW at
the east edge, and the shared ground VSS beside both. These notes give what the chip team needs to place,
supply, clock and test the block. The ports and their behaviour are specified in the interface document
(Luapula-FRC interface).

The chip team integrates release 2.1. It is release 2.0's routed layout with one functional change
made in the metal layers alone: the power controller restarts the power-up count when the rail falls in
its clock step (design review, finding F23; run record "Release 2.1"). Eight spare gates of 2.0 take the
new logic, no cell is added, removed, moved or resized, and the pins, the outline, the supplies, the
clock tree and the scan chains are 2.0's. Release 2.0 is release 1.1's netlist laid out again from the
floorplan on, on a smaller outline and with spare cells (run record "Release 2.0"), and the RTL and the
ports of 1.1, 2.0 and 2.1 are the same. Where a figure below belongs to 2.0, 1.1 or 1.0 and was not
measured on 2.1, it says so. Release 2.0 is commit 6910e8a, the layout of run G, and its sign-off is given
under Sign-off of release 2.0 below.

Every figure names its run. Run handoff 2.1 wrote and read back the views of release 2.1 on the layout
of run 2.1-B, whose final DEF has sha256 ``99d64b7b6b1bca43...`` (run record "Release 2.1")::

   make -j2 handoff HANDOFF_BUILD=build/frc_2_1
   make -j2 handoff-readback HANDOFF_BUILD=build/frc_2_1
   make handoff-pins HANDOFF_BUILD=build/frc_2_1
   make handoff-upf HANDOFF_BUILD=build/frc_2_1
   make handoff-antenna HANDOFF_BUILD=build/frc_2_1

Run handoff 2.0 G did the same on release 2.0's released layout, whose final DEF has sha256
``a98c9befd21e63f4...`` (run record "Hand-off views", section "Release 2.0: run G's layout, the
release").

Releases 1.0 to 3.0 have the functional faults that release 3.1 corrects, and the section Release 3.1
says which release has which. Release 3.1, commit cee029e, is the latest release and is signed off: run
3.1-S, the clean-checkout sign-off of the six releases at that commit, ended in SIGNOFF PASS for each
of them, with every final DEF that of its record byte for byte (run record "Release 3.1"). A chip
that has not yet taken 2.1 should take 3.1, since 2.1 has the faults that 3.1 corrects.

Run F is the clean-checkout sign-off run of release 1.0, commit b75cc8a (run record "Sign-off of the
gated block"), and run handoff 1.1 wrote and read back the views of release 1.1 at commit bc1278d, on
the ECO layout whose final DEF has sha256 ``67e8ccb61a07eb64...``.

Release 3.1
-----------

Release 3.1 is release 3.0 with seven functional faults corrected, as a new netlist and a new layout on
2.0's outline (run record "Release 3.1", run 3.1-F). Its ports, pins, feed points, supplies and UPF are
3.0's, and its behaviour at the ports differs from 3.0's only where the interface document states the
corrected rules.

What changed from release 3.0
   * The sub-sample peak fit takes the fraction toward the larger neighbor sum (specification, Peak fit),
     so synthesized lines follow the true depth offset. Every interpolated sample may differ from 3.0's.
   * A transmit's first-beat mark (TUSER[1]) is kept when the group's first beats are dropped for lack of
     room, a rail fault's line end no longer drops the next transmit, and beat 1,024 of an over-long group
     is not marked as a transmit start (interface, Output stream, Overflow and Power modes).
   * Tap 3 beats may come on consecutive cycles, and each one commits its entry (interface, Coefficient
     loading). A host that spaced them four cycles apart for 3.0 works unchanged.
   * A transmit that stops short of GROUPS ends after 30,000 cycles (240 us) without a data beat, so the
     block powers down after a freeze (interface, Power modes).
   * A reset of one domain alone reaches the other side of the output buffer through a synchronizer of
     that side's clock, so the side runs on for two or three of its cycles after the fall (interface,
     Resets). The minimum reset lengths are unchanged.
   * Netlist: 112,042 logic cells (3.0: 111,254) and 388 clock gates (3.0: 385); power on the sustained
     workload 177.43 mW (3.0: 178.64 mW, run 3.1-F).

What did not change
   ==================  ===============================================================================
   Item                Release 3.1 against 3.0
   ==================  ===============================================================================
   Outline             1,622.4 by 3,244.8 um, as 2.0 to 3.0; 3.1's netlist and spares start at 62.02%
   Signal pins         the same pins in the same order along the west edge
   Feed points         the same 16 points (``make frc-3-1-feed-points`` reads them from 3.1's final DEF)
   UPF                 the same supplies, domains and isolation
   Spares              2.0's plan of 259 cells, none used ("Spare map of release 3.1")
   ==================  ===============================================================================

The hand-off views were written again from 3.1's layout (``make handoff HANDOFF_BUILD=build/frc_3_1``,
run handoff 3.1), and the read-back passes in every mode at every corner. The flat block's port slacks
at the slow corner moved against 3.0's (``s_axis_tdata`` setup +1.649 ns against +1.239 ns,
``s_axis_tlast`` +2.503 ns against +1.845 ns), within the port budgets that sign-off checks. clk_sc's
arrival at its reference register is 1.810 ns slow and 0.724 ns fast, and clk_core's 2.282 and 0.927 ns
(run record "Hand-off views", section "Release 3.1"). The largest gate area on an input is now
``m_axis_tready``'s, 1.9344 um2.

Faults of each release
   The table gives the faults that 3.1 corrects and the releases that have them, by the verdicts of
   ``make frc-3-1-faults`` (run record "Release 3.1", section "Which releases have them").

   =====  ==========================================================  ==========================
   Fault  What is seen                                                Releases that have it
   =====  ==========================================================  ==========================
   1      the sub-sample fit takes the wrong sign, so synthesized     1.0, 1.1, 2.0, 2.1, 3.0
          lines land farther from the true offset than the integer
          peak alone
   2 (a)  a transmit whose first beat is dropped for lack of room     1.0, 1.1, 2.0, 2.1, 3.0
          comes out without TUSER[1]
   2 (b)  a transmit that starts at the second edge after a rail      1.1, 2.0, 2.1, 3.0; 1.0 is
          fall loses all but its last beat and sets OVERFLOW          not shown, as its missing
                                                                      rail flag fails first
   3      beat 1,024 of a group over 1,024 beats is marked as a       1.0, 1.1, 2.0, 2.1, 3.0
          transmit start
   4      tap 3 beats under four cycles apart lose a commit           1.0, 1.1, 2.0, 2.1, 3.0
   5      a transmit that stops short of GROUPS keeps the block       1.0, 1.1, 2.0, 2.1, 3.0
          powered until the next transmit or a reset
   6 (a)  the datapath's assertion plain_in_time fires on a group     1.0, 1.1, 2.0, 2.1, 3.0
          in flight at the datapath's reset release (simulation
          only; the output is right)
   6 (b)  ingress's assertion flag_fault fires on a rail fall read    1.1, 2.0, 2.1, 3.0
          after a power-down began (simulation only)
   7      a reset of one domain can clear the other domain's buffer   1.0, 1.1, 2.0, 2.1, 3.0
          registers inside its clock cycle, which can repeat or tear
          an output beat or miscount DROPPED
   =====  ==========================================================  ==========================

Release 3.0
-----------

Release 3.0 has release 2.1's function and ports at lower power, from a new netlist and a new layout
(run record "Release 3.0", run 3.0-F). Run 3.1-S signed it off with the other releases.

What changed from release 2.1
   * Power on the sustained workload: 178.64 mW against 2.1's 188.93 mW at the typical corner. By rail,
     from the project's solve at 1.25 times the workload, VDD draws 52.0 mW and VDD_SW 171.3 mW, against
     54.0 and 182.1 mW in 2.1, so the always-on strip's share is about the same and the switched
     datapath's is 10.8 mW lower at that load.
   * Clock gating: 385 gates against 338, with 96.4% of the 15,735 registers behind a bank gate. No
     enable has a port in its fan-in (``make frc-3-gate-enables``), and every gate's test enable is
     ``scan_en`` as before, so scan shift clocks every flop.
   * Clock tree: the leaves aim at a 0.25 ns edge at the registers, and each SRAM clock pin is driven by
     an eightfold cell. The mean clk_core arrival at the registers in sign-off is 2.362 ns slow and
     1.020 ns fast (2.0: 2.334 and 0.989 ns; 3.1: 2.195 and 0.932 ns; run 3.1-S).
   * Views: written again from 3.0's layout. The flat block's port slacks moved by up to 0.76 ns at the
     slow corner against 2.1's (``s_axis_tdata`` setup +1.239 ns against +2.002 ns, ``s_axis_tlast``
     +1.845 ns against +1.323 ns), within the port budgets that sign-off checks. The read-back passes
     in every mode at every corner (run handoff 3.0, run record "Hand-off views").
   * Scan chains: stitched again by placement, 12 chains, each in one domain, with the spare flops as
     in 2.0.

What did not change
   ==================  ===============================================================================
   Item                Release 3.0 against 2.1
   ==================  ===============================================================================
   Outline             1,622.4 by 3,244.8 um, as 2.1: 3.0's netlist and spares start at 61.74% of the
                       core under 2.0's rule
   Signal pins         236 pins, each at 2.1's layer and position, as read from both final DEFs
   Feed points         the same 16 points, as ``make frc-3-feed-points`` reads them from 3.0's final DEF
   UPF                 the same supplies, domains and isolation, checked on 3.0's netlist
                       (``make handoff-upf``)
   Spares              2.0's plan of 259 cells, none used ("Spare map of release 3.0")
   ==================  ===============================================================================

Release 2.1
-----------

What changed from release 2.0
   * The netlist: eight spare gates of the power controller's cluster c0 in the strip (two nand2, two
     nor2, two inverters, one a21oi, one o21ai) now carry the restart term, and six pins of 2.0's gates
     moved onto their outputs. Their names and functions are in "Spare map of release 2.1", which
     ``make frc-2-1-spares`` generates from the final netlist and DEF, and in the run record.
   * Metal only: 23 nets are routed again, the 21 that the change touches and two beside them, all on
     Metal1 to Metal5 in the strip between y = 1,175 and 1,520 um. Sign-off's frozen check holds every
     cell of 2.0 in its place with its size, and the base layers, pins, outline, clock tree and the
     TopMetal1 and TopMetal2 layers unchanged (run 2.1-B).
   * Behaviour: a fall of ``dp_power_good`` that starts before S16 of the power-up count restarts the
     count, and one from S16 on raises RAIL_FAULT (The load switch). 1.1 and 2.0 keep the listed miss.

What did not change
   * Pins: the abstract equals 2.0's but for its header line, so every pin shape, layer and position is
     2.0's (run handoff 2.1), and "Pins of release 2.0" holds for 2.1.
   * Supplies, feed points, UPF: the same, and the UPF file is byte for byte 2.0's. ``make handoff-upf``
     resolves every name on 2.1's netlist.
   * Scan chains: the same 12 chains in the same order; no spare flop was used.
   * Views: written again from 2.1's layout, and not 2.0's. clk_core's root buffer
     (``clkbuf_0_clk_core``, at about (230, 1345) um) stands inside the ECO's area, and the new wires
     beside its root net add coupling, so every clk_core arrival moves a little. The flat block's port
     slacks read up to 0.051 ns worse than 2.0's at the slow corner (``dp_power_good`` at setup) and
     within 0.02 ns at the typical and fast corners, and clk_sc's ports did not move. The views' arcs
     differ from 2.0's by up to 0.017 ns, and the reference register that the standalone constraints
     count the clock arrival from moved to another datapath register (slow late arrival 2.472 ns,
     2.438 ns in 2.0). The read-back passes in every mode at every corner (run handoff 2.1, run record
     "Hand-off views", section "Release 2.1").

Release 2.0
-----------

Outline
   The die is 1,622.4 by 3,244.8 um (5,264,364 um2), the smallest 2:1 outline on the floorplan's 4.8 um
   step at which the netlist, its spares and the SRAMs start at 62% or below. They start at 61.67% of the
   core (run record "Release 2.0", section Outline). The rows of standard cells fill the core from
   (10.08, 11.34) to (1,612.32, 3,231.90) um, as read from the final DEF by ``make frc-2-pins-table``.

Pin coordinates
   Every signal pin is listed with its layer and centre in "Pins of release 2.0", which
   ``make frc-2-pins-table`` generates from the final DEF. All 233 are 0.96 by 0.2 um shapes on Metal3
   with their centres at x = 0.48 um. They run from ``s_axis_tdata[0]`` at y = 31.50 um in the south to
   ``m_axis_tdata[127]`` at y = 3,212.16 um in the north, at a pitch of 13.44 or 13.86 um (13.71 um on
   average). The abstract's pins match the GDS's pin shapes and labels both ways (run handoff 2.0 G).

Feed points
   VDD enters at the same four points as in 1.1. VDD_SW and the VSS points beside it moved 14.4 um west
   with the east edge, to x = 1,612.40 um. Two groups of VSS points changed side: the two on the north
   edge now sit 37.5 um south of their VDD points (y = 3,181.34 um, 3,256.34 um in 1.1), and the
   northmost one on the east edge 37.5 um south of its VDD_SW point (y = 2,806.34 um, 2,881.34 um in
   1.1). The table in Supplies and feed points gives every point, as ``signoff/frc_2.toml`` lists them
   under ``[power]``, and the abstract carries them.

Spare map
   Every spare cell is listed with its cell, domain and position in "Spare map of release 2.0". The
   259 spares are gate groups of two nand2, two nor2, two inverters, one a21oi and one o21ai, scan flops
   with reset, and their tie cells. Gate outputs are open and every input is tied, so a metal-only
   change can take them without new cells.

   ============  ===========  ========  =====  =====  ========  =========
   Site          Domain       Clusters  Gates  Flops  Tie-low   Tie-high
   ============  ===========  ========  =====  =====  ========  =========
   power_ctrl    always-on    3         24     4      9         3
   ingress       always-on    1         8      2      3         1
   bypass        always-on    1         8      1      3         1
   egress_write  always-on    1         8      1      3         1
   egress_read   always-on    1         8      1      3         1
   clamps        always-on    1         8      0      2         0
   pair_0        switched     3         24     3      9         3
   pair_1        switched     3         24     3      9         3
   pair_2        switched     3         24     3      9         3
   pair_3        switched     3         24     3      9         3
   Always-on                  8         64     9      23        7
   Switched                   12        96     12     36        12
   ============  ===========  ========  =====  =====  ========  =========

   The strip's flops take clk_sc at egress_read and clk_core elsewhere, the switched flops the
   datapath's gated clock.

What changed from release 1.1
   * A new outline, 1,622.4 by 3,244.8 um instead of 1,636.8 by 3,273.6 um, at 61.67% of the core at the
     start instead of 60.5%. Pins, straps and feed points moved with it.
   * 259 spare cells, 103 in the strip and 156 in the switched region, set dont-touch where they are
     gates or ties.
   * The layout flow's timing repair keeps 0.2 ns of setup and 0.15 ns of hold margin, against 0.15 and
     0.1 ns in 1.0 and 1.1.
   * A diode (sg13g2_antennanp) beside each of the 3,920 SRAM signal inputs, in the SRAM's own domain,
     because the SRAMs' abstracts carry no antenna figures.
   * The layout flow bounds the rail status path on past the rail flag, from the flag into egress's input
     registers, which its timer does not see beyond the flag's clear pin. That bound lives only in the
     layout's constraints. The sign-off modes and the views are unchanged.
   * Grid vias reach two VSS supply bars of the northmost output buffer that 2.0's grid left without one,
     made at the grid stage. 1.1 made its four VDD vias of the same kind in the ECO.
   * The scan chains carry the spare flops, so chain 0 grows by 8 registers, chain 11 by 1 and the
     switched chains by 12 in all (Scan test).
   * The same RTL as 1.1, with the same ports and pin order. The views are written from the same sign-off
     modes as 1.1's.

Sign-off of release 2.0
   Run P, a clean clone of 6910e8a with an empty HOME, ran ``make signoff SIGNOFF_ARGS=--record``:
   releases 1.0, 1.1 and 2.0 each ended in SIGNOFF PASS, and every own check of their layouts passed.
   ``signoff run signoff/frc_2.toml --release`` on that build ended in **SIGNOFF PASS**, 29 checks (run record
   "Release 2.0", run P). Run Q repeated both at commit 972234d with the same results and layout.
   Release 2.0's figures from run P:

   ================================  ===============================================================
   Setup, hold (worst)               +0.297 ns, +0.119 ns, over func, bypass and shift at the slow,
                                     typical and fast corners
   Clock skew, port register skew    0.351 ns, 0.174 ns
   Power (workload)                  188.92 mW: clock 25.60, sequential 78.19, combinational
                                     36.83, SRAMs 48.30 mW
   Static IR at 1.25 times           VDD 1.13%, VDD_SW 0.81%, VSS 0.76% from the block's own feed
   (own solve)                       points
   Rail status bound                 +1.568 ns on 131 egress registers through the flag's clear
   Walking-one scan shift            all 12 chains, 15,729 scan flops
   DRC, LVS, antenna                 clean; router violations 0
   ================================  ===============================================================

Views
-----

``make handoff HANDOFF_BUILD=build/frc_2`` writes the views of release 2.0 into ``build/frc_2/handoff``
from its routed layout. With ``HANDOFF_BUILD=build/frc_eco`` the same targets take release 1.1's layout,
and without ``HANDOFF_BUILD`` release 1.0's in ``build/frc``. ``make handoff-readback`` reads the
abstract and the Liberty views back in a small wrapper, ``make handoff-pins`` checks the abstract's pins
against the GDS, and ``make handoff-antenna`` reads its antenna figures as a top's router does.

=========================  ===========================================================================
File                       Content
=========================  ===========================================================================
``frc.gds``                the final GDS with the SRAMs merged
``frc.lef``                abstract: signal pins, Metal1 to Metal5 blocked over the whole block,
                           TopMetal1 and TopMetal2 blocked at the block's own straps, supply pins at
                           the feed points; every signal pin with its antenna figures (gate area on
                           inputs, diffusion area on outputs, the block's own metal by layer), checked
                           by ``make handoff-antenna`` (PASS on 1.0 and 1.1 in run J, and on 2.0 in
                           run handoff 2.0 G)
``frc_CORNER.lib``         timing view of each corner (slow, typ, fast) in func, one cell ``frc``, for
                           the chip's functional timing (func and bypass)
``frc_shift_CORNER.lib``   test view of each corner in shift
``frc_CORNER.spef``        parasitics of each corner
``frc.v``                  the final netlist, without physical cells
``frc_pg.v``               the final netlist with supply connections (VDD, VDD_SW, VSS), for
                           power-aware integration
``frc_MODE.sdc``           standalone constraints of each mode (func, bypass, shift)
``frc.upf``                power intent: domains PD_TOP and PD_DP (the cells on VDD_SW), the isolation
                           in the strip, generated for the flat netlist from ``flow/frc.upf``
``pins.txt``               in ``handoff.work``, the check of every abstract pin against the GDS's pin
                           shapes and labels, both ways (PASS in runs handoff 1.1 and handoff 2.0 G)
=========================  ===========================================================================

======  ===========================  ==============================  ==============================
Corner  Cells and SRAMs              Parasitics                      Used for
======  ===========================  ==============================  ==============================
slow    1.08 V, 125 C                flow's extraction, C x 1.12     setup (the specification's
                                                                     corner) and hold
typ     1.20 V, 25 C                 flow's extraction               power, reference
fast    1.32 V, -40 C (SRAMs -55 C)  flow's extraction, C x 0.88     hold
======  ===========================  ==============================  ==============================

The slow and fast SPEF files are the typical file with only their ``*C_UNIT`` line changed to 1.12 and
0.88 PF, which is how sign-off takes its corners. A reader that ignores that line sees typical wires.

Each Liberty view is written in a session of its own with one corner and one mode, from the sign-off
mode's constraints with the driving cell line taken out: ``frc_CORNER.lib`` from func and
``frc_shift_CORNER.lib`` from shift. Case analysis therefore holds scan_en and test_mode as the block's
timing does, so neither view has an arc from them, and the func view has no combinational arc. bypass
has no view of its own, because its case analysis sits on flops inside the block, and the func view
serves it. A Liberty arc cannot say that a bound ignores the clock latency, so the three latency-free
bounds (``dp_power_good``, and each reset into the other clock) read better through the views than in
the block (Port budgets). For those three the block's sign-off is the reference. Release 1.0's views
were written from the layout flow's own constraints instead, which carried its tighter rail status
bound and arcs to the scan outputs (run record "Hand-off views", section "Views from the sign-off
modes: trial on the release 1.0 layout").

Figures that rest on the SRAMs' own models are estimates. These are the timing of every path to or from
an SRAM pin, in the views and in sign-off, and the SRAMs' share of the workload power and of the IR drop
that follows from it. The kit gives slow, typical and fast views of all four SRAMs.

Supplies and feed points
------------------------

=======  ==========  =============================================  ===================================
Rail     Voltage     Feed points (TopMetal2 pins of 20 by 12 um)    Serves
=======  ==========  =============================================  ===================================
VDD      1.2 V       (68.76, 68.84), (186.12, 68.84),               always-on strip: ingress, bypass,
                     (68.76, 3218.84), (186.12, 3218.84)            egress, output buffers, clamps
VDD_SW   1.2 V,      (1612.40, 443.84), (1612.40, 1193.84),         switched region ``u_dp`` and its
         switched    (1612.40, 2018.84), (1612.40, 2843.84)         13 SRAMs
VSS      0 V         (68.76, 31.34), (186.12, 31.34),               both
                     (68.76, 3181.34), (186.12, 3181.34),
                     (1612.40, 406.34), (1612.40, 1231.34),
                     (1612.40, 2056.34), (1612.40, 2806.34)
=======  ==========  =============================================  ===================================

Coordinates (um) are the pins' centres from the block's origin in release 2.0, as
``scripts/feed_points.py`` reads them from the final DEF and "Pins of release 2.0" lists them. Each VSS
point lies 37.5 um from a VDD or VDD_SW point. In release 1.1 VDD_SW and the east VSS points stood at x
= 1,626.80 um, and the VSS points at y = 3,181.34 and 2,806.34 um stood at 3,256.34 and 2,881.34 um. The
chip grid must reach each rail at exactly these points: the block's straps on TopMetal1 and TopMetal2
are blockages in the abstract, so the chip's own wires on those layers may only pass between them. The
straps are listed in the floorplan and power notes, section Power grid.

Release 1.1 adds grid vias from Metal4 to TopMetal1 over the four supply bars of lane 3's output buffer
that release 1.0 left unfed, and extends three VDD straps over them (run record "Supply bars of the north
output buffer"). The vias lie inside the block's own straps, so nothing changes at the feed points or in
the abstract. Release 2.0 makes vias of the same kind at its grid stage, onto two VSS bars of the
northmost output buffer that its own grid left without one.

Release 2.0's own solve from its feed points at 1.25 times the workload (``make frc-2-ir`` in run P)
leaves the chip this much up to the feed points, within the specification's 2% per rail:

=======  ====================  ===================
Rail     Block's own drop      Left for the chip
=======  ====================  ===================
VDD      13.52 mV, 1.13%       10.5 mV, 0.87%
VDD_SW   9.78 mV, 0.81%        14.2 mV, 1.19%
VSS      9.07 mV, 0.76%        14.9 mV, 1.24%
=======  ====================  ===================

The figures in the rest of this section are those of releases 1.0 and 1.1. The workload draws 187.7 mW (run F), 42.7 mW of it on VDD and
145.0 mW on VDD_SW. The specification allows 2% of static drop per rail at 1.25 times that, and in a
hierarchy the levels share that limit. The block's own drop from its feed points at 1.25 times the
workload (``make ir``, run F) leaves the chip this much up to the feed points. The same solve with 1.1's
vias added, on a copy of 1.0's database, gave the same worst drops (run record "Supply bars of the north
output buffer", section Runs):

=======  ====================  ===================
Rail     Block's own drop      Left for the chip
=======  ====================  ===================
VDD      16.53 mV, 1.38%       7.5 mV, 0.62%
VDD_SW   10.06 mV, 0.84%       13.9 mV, 1.16%
VSS      11.20 mV, 0.93%       12.8 mV, 1.07%
=======  ====================  ===================

The load switch
---------------

VDD_SW comes from a load switch outside the block. The block closes it with ``dp_power_en`` and learns
that the rail is in regulation from ``dp_power_good``.

===============  ====  ==============================================================================
Port             Dir   Behaviour
===============  ====  ==============================================================================
dp_power_en      out   1 closes the switch. Driven by an always-on clk_core flop, 0 in reset, forced to 1
                       while test_mode is 1
dp_power_good    in    1 while VDD_SW is in regulation. Asynchronous. Every fall clears the rail flag
                       at once, and the flag is read through a two-flop synchronizer on clk_core
===============  ====  ==============================================================================

The power controller does not read the pin itself. The rail flag, an always-on register in the strip,
is cleared asynchronously by every fall of ``dp_power_good``. A clk_core edge sets it again only while
the pin is high and the controller is in none of LOADING, FUNCTIONAL and the clamp step of a power-down.
The controller reads the flag through the synchronizer, and "the rail" below means that synchronized
flag.

Power-up starts as soon as the host asks for it in state OFF, while the change to interpolation, and
power-down from FUNCTIONAL, wait for a transmit boundary (no transmit in progress and no data beat for
96 cycles). The boundary is reached at the 97th clk_core edge after the last data beat is captured,
and the controller acts at the next edge. Counted in clk_core cycles, power-up runs as follows:

#. CONTROL bit 0 (FUNCTIONAL) is written in state OFF.
#. Once the rail reads 0, ``dp_power_en`` rises. While the switch still reports good, the block waits,
   without a time-out.
#. When the rail has read 1 for 16 cycles in a row, the clock gate of ``u_dp`` opens, and its reset is
   released two cycles later. A fall of ``dp_power_good`` in those 16 cycles starts the count again,
   except a short one in the last two cycles (below).
   The state is LOADING, with a POWERED_UP status beat. The flag is set at the first edge after the pin
   rises, so this comes one cycle later than in release 1.0 (cycle 533 against 532 in run record
   "Power-down and power-up simulation of the final netlist", section "Release 1.1: a fall shorter than
   a cycle").
#. The host loads all 64 coefficient phases. At the first transmit boundary with a full table the clamps
   open and the state is FUNCTIONAL.

Power-down, at a transmit boundary in FUNCTIONAL or at once in LOADING, takes one step a cycle: bypass
is selected, the clamps close, ``u_dp`` goes into reset with its clock stopped, and ``dp_power_en``
falls. The state becomes OFF, with a POWERED_DOWN status beat, once the rail reads 0. There is no
time-out, so the switch must bring ``dp_power_good`` low after it opens.

The switch must report good only while VDD_SW is within its regulation, because the block counts the
16 cycles from the synchronized flag and no further margin. A fall of ``dp_power_good`` in LOADING or
FUNCTIONAL, however short, powers down at once, sets RAIL_FAULT and clears CONTROL bit 0. The flag
stays cleared until the power-down has passed its clamp step, so even a pulse far shorter than a cycle
is reported and ends the transmit as a long fall does: the groups in flight are cut, an open output line
gets its line end, and output resumes with the next transmit (interface, section Power modes). The
flag's clear closes the clamps with no clock edge, so the switch should report a collapse before the
rail leaves regulation by at least the pin's delay through the flag and the clamps, which is held under
one clk_core period (8 ns, Port budgets). The power-down starts at the third clk_core edge after the
fall, or the fourth when the synchronizer's first stage resolves late, and the open flop follows one edge
later. CONTROL bit 0 is cleared one edge after the power-down starts. In OFF a fall only clears the
flag, and during a power-up it restarts the 16-cycle count, so neither raises a fault.

Call the edges at which the controller counts a good cycle S1 to S16. The clock gate opens at S16 and
the reset is released two edges later. In release 2.1 a fall that starts before S16 restarts the count,
whatever its length: the clock gate closes again if it had opened, and the datapath stays in reset until
16 good cycles have been counted after the pin is high again. A fall that starts at S16 or later is read
in LOADING, raises RAIL_FAULT and powers down, so the host has to set FUNCTIONAL again. A fall that lasts
keeps the block in CHANGING with ``dp_power_en`` high, no POWERED_UP beat and no fault, until the rail
returns or ``rst_core_n`` is asserted. There is no exit on a cleared request, so a switch that never
reports good again holds the block there. A fall just before S16 whose synchronizer resolves late can
be read in LOADING and raise RAIL_FAULT instead. 2.1 sets no minimum low time on ``dp_power_good``.

Releases 1.1 and 2.0 miss a short fall late in the count (design review, finding F23, the listed miss
``power_up_restart``). At the two edges after S16, up to the reset release, their controller does not
read the rail. A fall of ``dp_power_good`` inside
(S14, S15) or (S15, S16), or one across S15 alone, reaches the controller only at those two edges,
because the flag is set again at the first edge after the pin rises and the synchronizer adds two more.
Such a fall neither restarts the count nor raises RAIL_FAULT, and ``u_dp`` leaves reset three or four
cycles after the pin is high again, where 21 are specified. A fall that starts earlier restarts the
count, and one that lasts past S16 or comes after it is seen in LOADING, raises RAIL_FAULT and powers
down, so the host has to set FUNCTIONAL again. Only a fall shorter than two cycles (16 ns) can be
missed. With 1.1 or 2.0 the switch should therefore keep ``dp_power_good`` high once it has risen in a
power-up, or hold it low for at least 16 ns at every fall, for example with a minimum low time on its
power-good output.
The tables are loaded only after the reset release, so the one effect of a missed fall is a rail that
has been good for three or four cycles, not 16, when ``u_dp`` starts.

Release 1.0 has no rail flag. Its controller reads the pin through the synchronizer alone and its clamps
take the raw pin, so a pulse shorter than two clk_core cycles may be missed, and the datapath beats of
that time are then lost without RAIL_FAULT (design review, finding F22).

Clamps and the ports in each power state
----------------------------------------

Every net from ``u_dp`` passes an AND gate in the always-on strip. The valid bit's gate takes the
enable ``dp_open``, which is the power controller's open flop ANDed with the rail flag (both always-on
flops in the strip), or test_mode. Every other gate takes the clamped valid, so the data bits pass only
with a valid beat. The UPF describes these gates as the isolation strategy ISO_DP (clamp value 0, in
the parent), and no isolation cell is to be inserted. Inputs of ``u_dp`` come
from the strip at the same voltage, so there is no level shifter. No port is driven from ``u_dp``
without a clamp.

=============  ======  =============  ==============================  ===============================
State          VDD_SW  dp_power_en    m_axis                          scan_out of u_dp (1 to 10)
=============  ======  =============  ==============================  ===============================
OFF            off     0              bypass: acquired samples in     0 (clamped)
                                      both halves, status beats
CHANGING       ramps   as sequenced   bypass                          0 (clamped)
LOADING        on      1              bypass                          0 (clamped)
FUNCTIONAL     on      1              interpolated lines              0 (scan_en 0)
test_mode 1    on      1 (forced)     not specified in test           the chains while scan_en is 1
=============  ======  =============  ==============================  ===============================

``scan_out[0]`` and ``scan_out[11]`` come from the always-on chains and never pass a clamp. Every
scan output reads 0 while scan_en is 0 and shows the last register of its chain while scan_en is 1.

Clocks
------

========  ===============  ============  ======================  ==================================
Clock     Period           Uncertainty   Tree insertion (slow)   Tree insertion (fast)
========  ===============  ============  ======================  ==================================
clk_core  8.0 ns, 125 MHz  0.25 / 0.05   1.86 to 2.33 ns         0.79 to 0.95 ns
clk_sc    6.667 ns, 150    0.20 / 0.05   1.14 to 1.36 ns         0.46 to 0.58 ns
          MHz, async
shift     40 ns on both    0.25 / 0.05
========  ===============  ============  ======================  ==================================

Uncertainty is setup / hold. The insertion is the range over the block's registers at a clock pin
transition of 0 (the views' clock-tree arcs, run handoff 2.0 G). Release 1.1 had 1.71 to 2.23 ns and
1.03 to 1.28 ns at the slow corner, 0.73 to 0.91 ns and 0.44 to 0.52 ns at the fast one. The chip's
clock tree must allow for it, and the views carry it in their arcs. The two clocks are asynchronous, and
no clock is divided or generated inside the block. With the clock gates the clock skew is 0.278 ns over
all registers and 0.142 ns over the port registers, and the mean arrival at the registers is 2.16 ns on
clk_core and 1.37 ns on clk_sc at the slow corner, 0.95 and 0.58 ns at the fast one (run F, release
1.0). Release 1.1 adds only the rail flag to the clock tree, on a clk_core leaf that had room for it.
Release 2.0 builds its trees anew, with the spare flops and the rail flag as leaves like any other
register. Its mean arrivals at the port registers are 2.44 ns (late) on clk_core and 1.43 ns on clk_sc
at the slow corner, 1.01 and 0.60 ns at the fast one (run handoff 2.0 G). Sign-off's clock skew figures
for 2.0 are given under Sign-off of release 2.0 above.

Port budgets
------------

Every clocked port has 3.2 ns of input delay and 3.0 ns of output delay (0.0 ns minimum), counted from
the mean clock arrival at the block's port registers, with an sg13g2_buf_4 driving each input and 10 fF
on each output. The standalone constraints resolve that mean arrival to plain delays at the clock pin,
exact for ``-max`` at the slow corner and for ``-min`` at the fast corner (run handoff 2.0 G):

========  ==============  ===============  ===============  ================  ================
Clock     Ports           Input -max       Input -min       Output -max       Output -min
                          (slow)           (fast)           (slow)            (fast)
========  ==============  ===============  ===============  ================  ================
clk_core  s_axis,         5.638 ns         0.864 ns         0.870 ns          -1.008 ns
          rst_core_n,
          test_mode,
          scan_en,
          dp_power_good,
          dp_power_en,
          scan 0 to 10
clk_sc    m_axis,         4.629 ns         0.507 ns         1.768 ns          -0.602 ns
          rst_sc_n,
          scan 11
========  ==============  ===============  ===============  ================  ================

At the other corner of each check the figures are off by the spread of the tree. Hold at the slow corner
reads 1.27 ns worse on s_axis inputs than the block's own timing, and setup at the fast corner 1.43 ns
worse, while hold at the slow corner reads 0.75 ns better on m_axis outputs (run handoff 2.0 G, against
1.16, 1.30 and 0.78 ns in 1.1). Release 1.1's figures were 5.463, 0.791, 1.051 and -0.960 ns on clk_core
and 4.609, 0.489, 1.760 and -0.563 ns on clk_sc, so a top that budgeted 1.1's pins must take 2.0's
figures again. The header of each file lists the reference registers' arrivals at both corners, so the
figures can be moved to another corner.

Three inputs carry bounds of their own, from the pin to the register that they reach, without the clock
tree. ``dp_power_good`` has 8.0 ns to the rail flag's asynchronous clear, with no hold check. Its worst
slack in the flat block is +1.116 ns at the slow corner in func (run handoff 2.0 G), against +1.848 ns in
1.1 (run handoff 1.1). The timer stops a path at a clear pin by default, so the path on through the
flag's clear arc, the clamp enable and the clamps into egress's input registers is timed by the
project's own check under the same bound, ``make frc-2-rail-timing`` for 2.0. On 2.0's released layout
it gave +1.568 ns on 131 registers at the slow corner (run P). In 1.1 that check (``make
eco-rail-timing``) gave +2.037 ns on 131 registers (commit bc1278d), and -0.963 ns, a failure, with the
bound cut to 5.0 ns. ``rst_core_n`` has one clk_core period (8.0 ns) into the clk_sc
side, and ``rst_sc_n`` one clk_sc period (6.667 ns) into the clk_core side, with no removal check there.

Worst slack at the ports, func mode (run handoff 2.0 G, flat block under the committed constraints, and
the Liberty view in its wrapper under the standalone ones):

=====================  ================  ================  ================  ================
Ports                  Setup, slow,      Setup, slow,      Hold, fast,       Hold, fast,
                       flat              view              flat              view
=====================  ================  ================  ================  ================
s_axis (clk_core)      +0.485            +0.493            +0.096            +0.098
m_axis_tready          +0.200            +0.202            +0.209            +0.207
m_axis (clk_sc)        +1.458            +1.362            +0.126            +0.093
dp_power_en            +3.084            +3.055            +0.254            +0.267
scan_in                +1.987            +1.987            +0.079            +0.072
=====================  ================  ================  ================  ================

func holds the scan outputs at 0 through scan_en, so they are untimed on both sides, as are scan_en
and test_mode. The read-back covered func, bypass and shift at the slow, typical and fast corners, with
the func view for func and bypass and the shift view for shift. Against the same standalone constraints
the view stands within 0.031 ns on the worst port of each group, and within 0.167 ns on every single
port (``s_axis_tdata[50]``, setup at the slow corner), in every mode and corner. Hold differs by at most
0.137 ns on a single port at the slow corner and 0.049 ns at the fast one. In shift the scan outputs
agree within 0.031 ns. No port is timed in the wrapper that the flat block leaves untimed (run handoff
2.0 G). The worst s_axis port at setup is ``s_axis_tvalid``, +0.485 ns, where 1.1 had +0.725 ns.

The three latency-free bounds read better through the views, by this much on the port's worst slack
against the standalone constraints (ns, run handoff 2.0 G):

======  ========================  ========================  ========================
Mode    dp_power_good,            rst_core_n,               rst_sc_n,
        slow / typ / fast         slow / typ / fast         slow / typ / fast
======  ========================  ========================  ========================
func    +2.143 / +1.307 / +0.843  +1.207 / +0.740 / +0.485  +1.031 / +0.564 / +0.311
bypass  +2.143 / +1.307 / +0.843  +1.207 / +0.740 / +0.485  +1.031 / +0.564 / +0.311
shift   +0.283 / +0.168 / +0.102  -0.006 / -0.005 / -0.004  +0.672 / +0.330 / +0.134
======  ========================  ========================  ========================

Release 1.1 read +1.742, +1.093 and +1.003 ns better at the slow corner in func, and +0.220, +0.003 and
+0.139 ns in shift. The shift view of 2.0 has no arc on ``dp_power_good``, so in shift the wrapper times
only the top's wire to the block's pin, and for that pin the block's own +1.923 ns at the slow corner is
the reference. Why ``rst_sc_n`` reads 0.672 ns better in shift at the slow corner, against 0.139 ns in
1.1, was not traced. In shift ``rst_core_n`` reads up to 0.006 ns worse through the view, so a top
should keep that much margin on it.

The timing model writes each bound as an arc against the block's clock pin and takes off the clock
latency of the register at the end of the path, which the bound does not count (run record "Hand-off
views", section "The reset differences: cause and fix"). For these three bounds the block's own timing
is the reference, and the top has to check only the arrival at the pin against the input budget of the
standalone constraints. In shift both resets reach every register of their domain through the
test-mode multiplexers, and those clocked paths are their worst, so the views read ``rst_core_n`` almost
exactly.

Resets
------

===========  ========================================  ==========================================
Reset        Minimum length                            Clears
===========  ========================================  ==========================================
rst_core_n   16 clk_core and 4 clk_sc cycles           the clk_core domain, state OFF,
                                                       dp_power_en 0, the output buffer
rst_sc_n     4 clk_sc and 4 clk_core cycles            the clk_sc domain, m_axis_tvalid 0, the
                                                       output buffer
===========  ========================================  ==========================================

Both are active low, asserted asynchronously and released through a two-flop synchronizer of their own
domain, and each also reaches the other side of the output buffers through a synchronizer there. Their
effect ends two or three cycles of their own clock after the pin rises. Both clocks must run during a
reset for the minimum length to hold. In test_mode every reset of the block is taken straight from its
pin.

Scan test
---------

The block has 12 scan chains of sg13g2_sdfrbpq flops, stitched by placement, each within one power
domain and one clock, so no chain needs a lockup latch. Release 2.0 stitches them anew on its own
placement, with the spare flops on the chains of their domain. The lengths below are those of 2.0's
layout, as its stitch wrote them in ``build/frc_2/scan_chains.txt`` for the layout of run handoff 2.0 G,
with release 1.1's beside them:

=====  =============  ========  ======  ======  ===================
Chain  Domain         Clock     2.0     1.1     scan_in / scan_out
=====  =============  ========  ======  ======  ===================
0      always on      clk_core  1,476   1,468   bit 0
1      u_dp           clk_core  1,353   1,351   bit 1
2      u_dp           clk_core  1,353   1,352   bit 2
3      u_dp           clk_core  1,353   1,352   bit 3
4      u_dp           clk_core  1,353   1,352   bit 4
5      u_dp           clk_core  1,353   1,352   bit 5
6      u_dp           clk_core  1,353   1,352   bit 6
7      u_dp           clk_core  1,353   1,352   bit 7
8      u_dp           clk_core  1,353   1,352   bit 8
9      u_dp           clk_core  1,353   1,352   bit 9
10     u_dp           clk_core  1,354   1,352   bit 10
11     always on      clk_sc    722     721     bit 11
=====  =============  ========  ======  ======  ===================

Chain 0 carries the 8 spare flops of the strip on clk_core, chain 11 the one on clk_sc, and the
switched chains the 12 switched spares. The header lines of the stitch's file hold every row::

   grep '^# chain' build/frc_2/scan_chains.txt

Release 1.1's chains were checked by a walking-one shift on its final netlist, with each register's
place checked against the order file (``make eco-scan-walk``). The same shift of 2.0's final netlist is
``make frc-2-scan-walk``. On the handed-off layout it passed on all 12 chains, every one of the 15,729
scan flops in its place (run P).

The tester works as follows:

* test_mode is set to 1 before the first shift and held static through the whole test. It holds
  ``dp_power_en`` at 1, opens the clamps and takes the resets from their pins.
* The tester waits for ``dp_power_good`` before the first shift, and ``dp_power_en`` stays at 1 in every
  shift cycle (checked by ``make eco-scan-walk``).
* Every scan output reads 0 while scan_en is 0, and in shift no scan output depends on
  ``dp_power_good``, since test_mode holds the clamps open (both asserted by ``make eco-scan-walk``). The
  state with scan_en at 1 and test_mode at 0 is no test state, and the block's timing leaves it out.
* Shift runs at 25 MHz (40 ns) on both clock ports with scan_en at 1.
* The flow's constraints give scan_en two cycles of the capturing clock from its port to every scan
  flop, so scan_en must change at least two cycles before the capture edge. On release 1.0's layout it
  had to be settled 5.8 ns before a clk_core capture edge and 6.0 ns before a clk_sc edge at the
  block's clock pins at the slow corner, and 2.5 and 2.6 ns at the fast corner (the largest entries of
  the setup tables of views from the layout flow's constraints, run handoff F). No such figure was
  taken on the 1.1 or the 2.0 layout.

Sign-off's three modes hold scan_en and test_mode constant by case analysis (0 in func and bypass, 1 in
shift), and so do the views, which carry no arc from either. Their trees, and the switch of scan_en
between shift and capture, are timed only in the layout flow's own mode (``constraints/frc.sdc`` read
without a mode), where both are free. The top has to time them again, with the two-cycle allowance.

Open items
----------

Release 1.1 closes four items of release 1.0's notes. A pulse on ``dp_power_good`` of any length in
LOADING or FUNCTIONAL is now reported and ends the transmit (The load switch). The read-back now covers
every mode and corner. The check of the abstract's pins against the GDS passes, and it was seen to fail
on a copy of the abstract with one pin moved 10 um (run record "Hand-off views", section "Pins of the
abstract against the GDS"). The hand-off UPF is now written for the flat netlist by
``scripts/handoff_upf.py``: the switched domain lists the 124,354 cells on VDD_SW and the isolation
signal is the clamp enable's net (``eco_net_05973`` in 1.1), and the router reads it with every name
resolved (``make handoff-upf``, run handoff 1.1). Only the router has read it.

Release 2.0's UPF reads the same way with every name resolved: 125,535 cells on VDD_SW, the 156
switched spares and the switched diodes among them, and the isolation signal ``_02181_``, the clamp
enable's net of 1.1's synthesized netlist (run handoff 2.0 G).

These stay open:

* In releases 1.1 and 2.0, a fall of ``dp_power_good`` shorter than 16 ns in the last two cycles of
  the power-up count neither restarts the count nor raises RAIL_FAULT (The load switch). Release 2.1
  fixes it.
* The three latency-free bounds read up to 2.14 ns better through 2.0's views than in the block (1.74 ns
  in 1.1), because a Liberty arc cannot carry a bound that ignores the clock latency (Port budgets). The standalone
  constraints are exact only at the corner named for each side.
* The four-state power simulation has no delays, so glitches at the clamps and the synchronizer's
  metastability are not simulated.
* The abstract was not checked against the GDS by a DRC or LVS of a top, and the netlist with supplies
  was not simulated.
* For release 2.0 these notes do not yet give a sign-off run, the IR drop from its own feed points, the
  rail bound through the flag's clear, the walking-one shift or the clock skew. The make targets for them
  are ``make frc-2-ir``, ``frc-2-rail-timing`` and ``frc-2-scan-walk``, and sign-off's configuration is
  ``signoff/frc_2.toml``.
