Release 1.1: the rail flag ECO
==============================

Release 1.1 is release 1.0 with one functional change, made as an ECO on 1.0's routed database. It
closes finding F22 of the design review. In 1.0 the power controller read dp_power_good through a
two-flop synchronizer alone and the clamp enable took the raw pin, so a fall of the pin between two
clk_core edges was seen by no edge. The clamps then reopened as the pin rose, over a switched region
that may have lost its state, and no RAIL_FAULT was raised. The requirements also ask for the clamps to
be enabled from always-on flops.

Change
------

A rail flag in the always-on strip, ``u_ingress.u_rail_flag.good_q``, is cleared asynchronously by the
pin's fall (its clear is the pin ANDed with the core reset, and test_mode takes the pin out so that scan
controls it). A clk_core edge sets it again only while the pin is high and the power controller is in
none of LOADING, FUNCTIONAL and the clamp step of a power-down. The power controller reads the flag
through its two-flop synchronizer, and the clamp enable is the open flop ANDed with the flag. A fall of
any length in LOADING or FUNCTIONAL is therefore seen and ends the transmit as a long fall does, and the
clamps close at the fall from a flop (interface, section Power modes; specification, section Power).
Power-up takes one cycle longer, because the flag is set one edge after the pin rises.

The RTL change is ``eco/rtl.patch`` (one new module, ``rtl/frc_rail_flag.sv``, and changes to
``frc_power_ctrl.sv`` and ``frc_ingress.sv``). 1.0's RTL, constraints and scripts stay as they are:
``make final`` still builds 1.0's final DEF byte for byte (sha256 a134fdae..., run H).

Tests first
-----------

The tests are patches as well, applied after the RTL patch by ``make eco-src``.

* ``eco/tests.patch``: two bench tests, ``rail_glitch_loading`` and ``rail_glitch_functional``, with falls
  of 1, 4, 8, 12 and 16 ns at five phases against clk_core in OFF, LOADING (also inside the power-up's
  16-cycle count) and FUNCTIONAL mid-transmit, and the model's expected RAIL_FAULT, line ends and kept,
  free or lost beats. Sign-off allows 12 bench runs and design.json already has 12, so both tests run
  inside the ``+test=cases +seed=12`` entry. On 1.0's RTL with only the tests patch both fail, in the
  team's simulator and in Verilator; ``make eco-tests-1.0`` shows it in CI, with a long rail fault as a
  control that must pass.
* ``eco/units.patch``: the always-on unit test drives the power controller through the real flag and
  synchronizer, with 24 falls in LOADING and FUNCTIONAL, falls in OFF, and short falls mid-transmit in
  the strip. Two new injections (the flag following the raw pin, and the flag taken out of the clamp
  enable) make it fail with 299 and 50 misses.
* ``eco/power.patch``: run ``short_loss`` of the four-state power-down and power-up simulation, a 3 ns
  fall 0.1 ns after an edge with the switched region unknown. It fails on 1.0's netlist, passes on the
  ECO's, and fails on two broken copies of the ECO's netlist (run record "Power-down and power-up
  simulation of the final netlist").

Expected cost
-------------

The cost was written down before the first ECO run, as the goals of ``signoff/frc_eco.toml`` (commit
3fd728f): at most 12 cells added, none moved and at most 30 nets rerouted. The stage's own estimate in
``flow/eco.tcl`` (commit 4351bcb) was at most 8 logic cells added and 1 to 3 removed.

The stage
---------

``make eco`` synthesizes the patched RTL with 1.0's script and constraints, copies the fan-in cones of the
three changed endpoints (the new register, the synchronizer's D pin and the clamp enable) from that
netlist into 1.0's ``6_1_fill.odb``, adds the grid vias onto the four unfed supply bars of lane 3's output
buffer, places the new cells in gaps of fill in the strip with every other cell locked, and reroutes the
touched nets incrementally. The final report, extraction and the GDS follow as in 1.0's final stage.
It takes about 3 minutes. Run record "Layout of release 1.1" has the details of the cone copier, the
clock leaf and the two failures of the first sign-off try.

Before and after
----------------

Two clean-checkout runs of ``make signoff SIGNOFF_ARGS=--record``, each in a clean clone with an empty
HOME on 8 cores, built 1.0 to GDS, signed it off, ran the ECO stage and signed off 1.1, then ran each
layout's own checks (scan shift, IR solve, power-down simulation, and for 1.1 the SRAM supply check and
the rail bound through the flag's clear). Both layouts were timed in func, bypass and shift at the slow,
typical and fast corners.

* Run H, commit 7432e61, 8,578 s: 1.0 passed; 1.1 failed crossings on a configuration entry (below).
* Run J, commit e1985ab, with the corrected entry, about 3,480 s (03:21 to 04:19 by the log's times):
  **SIGNOFF PASS on both**, 28 checks passed for 1.0 and 29 for 1.1 (``frozen`` applies to 1.1 alone),
  and every own check passed. Run J built the same final DEFs byte for byte as run H (1.0 sha256
  a134fdae..., 1.1 67e8ccb6...), and its ``--record`` wrote ``runs/signoff.csv`` with the same bytes as
  run H's, so the committed file is the record of both runs.

The figures below are run J's, and run H's were the same but for the verdict and the IR rows noted.
The IR figures of the own solve are at 1.25 times the workload.

==============================  ==========================  ==========================
Figure                          1.0 (run J)                 1.1 (run J)
==============================  ==========================  ==========================
sign-off verdict                PASS, 28 passed             PASS, 29 passed (run H:
                                                            FAIL on crossings)
placed cells                    134,956                     134,961 (5 logic added,
                                                            10 fill out, 11 fill in)
registers                       15,707                      15,708
cells moved / removed           none                        0 / 0 (goal 0)
nets rerouted                   none                        20 by sign-off, 18 by the
                                                            stage (goal at most 30)
setup, worst                    +0.141 ns (func slow)       +0.141 ns (func slow)
hold, worst                     +0.100 ns (fast)            +0.091 ns (fast, the flag's
                                                            scan hop into egress)
clock skew / port skew          0.278 / 0.142 ns            0.379 / 0.207 ns
power of the workload           187.69 mW                   187.70 mW
sign-off IR, worst rail         0.61% (7.27 mV)             0.61% (7.27 mV)
own IR at 1.25 times, VDD       1.38% (16.53 mV)            1.38% (16.52 mV; in run H by
                                                            ``make eco-ir`` afterwards)
VDD_SW / VSS                    0.84% / 0.93%               0.84% / 0.93%
SRAM supply shapes reached      1,820 of 1,824              1,824 of 1,824
coverage lines / branches       99.76% / 99.65%             99.76% / 99.66%
mutants all / control           100% / 100%                 100% / 100%
router and DRC violations       0 / 0                       0 / 0
walking-one shift               PASS, 12 chains             PASS, 12 chains
power-down simulation           PASS, 4 runs                PASS, 5 runs with short_loss
rail bound through the clear    not applicable              +2.037 ns, 131 endpoints
==============================  ==========================  ==========================

Release run of 1.1
~~~~~~~~~~~~~~~~~~

In run J's clone and build, ``signoff run signoff/frc_eco.toml --release --out
build/signoff/frc_eco_release -j 8`` took 1,703 s and ended in **SIGNOFF PASS**, with the record check
holding every recorded figure of ``runs/signoff.csv`` within its bars. The verdict lines of run J and
of the release run (the clone holds no locked copy, so lock reads not applicable there;
``signoff run ... --only lock`` in the project's own checkout passed for both configurations)::

   run J, release 1.0:   SIGNOFF PASS frc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   run J, release 1.1:   PASS  crossings    9 of 9 items passed, 228 s
                         PASS  frozen       7 of 7 items passed, 562 s
                         PASS  goals        5 of 5 items passed, 0 s
                         SIGNOFF PASS frc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   release run of 1.1:   PASS  record       16 of 16 items passed, 0 s
                         SIGNOFF PASS frc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

**Release 1.1 is commit e1985ab, and it is signed off.** Its RTL patches, constraints, layout scripts
and sign-off configurations are those of commit d9cf97a; the commits between them change records,
documents, CI, and in the Makefile the copy of the ECO's constraints that the IR solve reads (136025f).

Run H's failure
~~~~~~~~~~~~~~~

The only failure of 1.1's part of run H was a line of its configuration. The second ``dp_power_good``
crossing entry, into egress's input registers, matched no crossing::

   FAIL  crossings    9 of 10 items passed, 473 s
           fail other/dp_power_good#2: dp_power_good, u_egress.egress_valid, ... : matches no crossing
           that an earlier entry has not taken
   SIGNOFF FAIL frc_eco (not signed off): 28 passed; failed: crossings

Every path from the pin now passes the rail flag, so the first entry takes them all. That entry now
carries the egress registers in its reason and the second is gone (commit d9cf97a). In run J,
crossings passed 9 of 9 items on 1.1 and 10 of 10 on 1.0.

Clock skew rose from 0.278 to 0.379 ns and port skew from 0.142 to 0.207 ns. The flag's clock pin sits
on ``clknet_leaf_22_clk_core``, a net that also drives clock buffers of the level below, so the flag is
clocked earlier than the registers around it, and sign-off's clock check passes with it.

The project's own checks of 1.1's layout in run J: the walking-one shift passes on all 12 chains (chain 0
now 1,468 flops, the order file names all 15,708 scan flops), the power-down simulation passes all five
runs including ``short_loss``, the SRAM supply check finds all 1,824 shapes reached, and the rail status
bound through the flag's clear, ``make eco-rail-timing``, has +2.037 ns on 131 endpoints. The ECO's
netlist is proved equal to the patched RTL by ``make eco-equivalence`` (the equivalence checker exited
0, EQUIVALENT, 824 s with sign-off running beside it, on the same layout before run J; CI runs it at
every landing, and it passed in run CI K).

.. image:: ../doc/images/eco_area_1_0.png
   :width: 260
   :alt: The ECO's area in release 1.0's layout, the nets that 1.1 reroutes highlighted

.. image:: ../doc/images/eco_area_1_1.png
   :width: 260
   :alt: The same area in release 1.1's layout, the five new cells and the rerouted nets highlighted

The two pictures (``make eco-pictures``) show the same window of the strip, about 70 by 125 um at x 185
to 255 um, y 965 to 1,091 um, in 1.0 and in 1.1: the five new cells filled, the rerouted nets drawn.
The whole release layout is ``doc/images/frc_routed.png``.

Spare cells
-----------

The block has no spare cells, so the change could not be made in metal alone. It needed one scan flop
with an asynchronous reset (sg13g2_sdfrbpq_1), one nor2, one nand3b, one o21ai and one inverter in the
strip near the power controller, and it reused two gates and 1.0's old clamp enable gate. A handful of
spares in the strip, say two sg13g2_sdfrbpq_1 and two each of nand2, nor2, inv, a21oi and o21ai with
tied inputs, near ingress and the power controller, would have let a metal-only ECO build the flag: the
nand3b as a nand2 and a nor2, the clear gate from the o21ai and an inverter. Release 1.0 is left as it
is, without spares.

What failed or went unchecked
-----------------------------

* The first sign-off try of the ECO's layout failed frozen (1.0's clamp enable gate removed) and
  electrical (a fanout of 9 on the clock leaf of the synchronizer). The stage now rewires the dead gate
  in place and puts the flag on the nearest clock leaf with room, 30 um from the synchronizer (run record
  "Layout of release 1.1").
* Sign-off's crossings check first read the flag as a reset synchronizer's first stage and failed it on
  its fan-out. The flag is one flop that also drives the clamp enable, so its entry is now of the scheme
  ``other``, which sign-off takes on its written reason and prints as not verified. The bench's short
  falls, the always-on unit test and the power-down simulation test it instead.
* The timer stops a path at a flop's clear pin by default, so sign-off times the rail status bound only
  up to the flag's clear (+4.12 ns at the slow corner in the ECO's own report). The path on through the
  clear arc to egress's input registers is timed by the project's own ``make eco-rail-timing`` with clear
  arcs enabled: +2.037 ns on 131 registers, func at the slow corner. It was seen to fail (-0.963 ns)
  with the bound cut to 5.0 ns.
* The simulations have no delays, so a fall within picoseconds of an edge, the synchronizer's
  metastable case and glitches at the clamps are not simulated.
* The new bench tests run inside the ``cases`` entry, since sign-off takes at most 12 bench runs.
* The flag's clear cut from the pin (the first broken copy of the power-down simulation) fails at the
  first power-up, before the short fall is reached, so a second copy, with the flag set again at every
  edge, shows the short fall itself caught.

CI
--

A clean clone at commit c91c552, run as CI runs it (``.ci/run`` with an empty HOME), took 2,996 s,
over the 45-minute bound. Every step passed but one: release 1.1's routed sign-off step, which asked
for ``goals`` without the bench, so the locked goal ``bench_transmit_cycles`` had no figure (its frozen,
placement, parasitics and slack checks passed). The ECO's steps stretched 1.0's routed sign-off checks
from 1,423 s to 2,240 s::

   step               result  start_s  seconds
   flow_route         pass        197      559
   signoff_routed     pass        756     2240
   eco_function       pass        117      828
   eco_layout         pass        756      128
   eco_signoff_routed FAIL        884     1249
   eco_equivalence    pass        884     1083
   eco_rail_timing    pass        884        9
   eco_scan_walk      pass        893      788
   eco_power_sim      pass       1967      236
   wall time 2996 s

CI now leaves 1.1's frozen and slack checks and its scan shift to ``make signoff`` (runs H and J ran
them) and keeps 1.1's synthesis, unit test, the new tests' catch of 1.0, bench, coverage, mutants, ECO
stage, equivalence, rail bound and power-down simulation. CI's own run of that trimmed set, on the
landing of commit e1985ab, passed in 2,437 s: inside the 45-minute bound, and 10.6 minutes over the
30-minute aim. Its step table was not kept, so which steps made up the time is not known from that run.

The longest chain of steps is the layout followed by 1.0's routed sign-off checks, and in the run of
commit c91c552 the steps beside it had stretched both (placement and routing 756 s, the routed checks
2,240 s). Since commit b6741d1 every other step runs at niceness 10. A clean clone of b6741d1, run as CI
runs it (``.ci/run`` with an empty HOME, nothing else running on the machine), then passed all 23 steps
in 1,193 s (run CI K), with the stricter antenna check's bad-input step among them::

   step               result  start_s  seconds
   signoff_function   pass          0      567
   flow_place         pass          0      111
   flow_route         pass        111      205
   signoff_routed     pass        316      877
   equivalence        pass        316      583
   scan_walk          pass        316      415
   eco_function       pass         60      679
   eco_layout         pass        316      121
   eco_equivalence    pass        437      580
   eco_power_sim      pass       1017      119
   wall time 1193 s

The machine that CI runs on may be slower or shared: the landing of e1985ab took 2,437 s there, and how
much of the difference is the priorities and how much the machine is not known until CI runs this
commit. 1.1's frozen and slack checks and its scan shift stay in ``make signoff``.
