Layout of release 1.1
=====================

Release 1.1 adds the rail flag ``u_ingress.u_rail_flag.good_q``. ``make eco`` builds it as an ECO on
release 1.0's routed database, in a flow variant of its own in ``build/frc_eco/flow``. 1.0's files are
only read. ``scripts/eco_cones.py`` reads the netlist of the patched RTL and writes the fan-in cones of
three endpoints: the new register, the D pin of ``u_ingress.u_power_good_sync.meta_q``, and the clamp
enable of the valid bit (pin B of ``u_clamp.g_bit[128].u_gate.u_cell`` in synthesis). ``flow/eco.tcl``
copies those cones into 1.0's ``6_1_fill.odb``, places the new cells in gaps of fill in the strip with
every other cell locked, and routes the touched nets again incrementally. The final report, the GDS and
the flow's timing and clock reports then run as in 1.0's final stage.

We start from ``6_1_fill.odb`` because 1.0's final report read it. The flow has no metal fill, so it is
the same file as ``5_route.odb``, with the fill cells in it.

Cost
----

The cost was written in ``flow/eco.tcl`` before the first run (commit 4351bcb): at most 8 logic cells
added, 1 to 3 removed, none moved and at most 30 nets rerouted.

========================  ==========  ====================  ====================
Figure                    Expected    First run (083f344)   Run of 524369d
========================  ==========  ====================  ====================
logic cells added         at most 8   6                     5
logic cells removed       1 to 3      1 (``_06405_``)       0
cells moved               0           0                     0
nets rerouted             at most 30  22, sign-off 24       18, sign-off 19
fill cells removed/added  not given   11 / 12               10 / 11
router violations         0           0                     0
========================  ==========  ====================  ====================

The copier stops a cone at ports, register outputs and kept cells. Gates and nets are mapped by
function, since their names differ from 1.0's. A port or register output is taken from the nearest
net of its buffer tree that has an always-on driver and room under the fanout limit of 8. A cone net
that also feeds an unchanged register's reset pin is taken from that register's pin, so the rail
flag's reset mux is not copied. Two gates of the D cone already existed on the same nets
(``_04505_`` and ``_06283_``) and were used as they are.

The old clamp enable gate ``_06405_`` (a21o) drove nothing after the change. In the first run it was
removed and a new a21o added, and sign-off's frozen placement failed on the removed cell. The sweep
now rewires a dead gate in place when a new gate of the same function is wanted, so ``_06405_`` keeps
its place and takes the rail flag on A1.

In synthesis the clamp enable is pin B of the valid bit's clamp. Timing repair in 1.0 swapped that
gate's inputs, so in the layout it is pin A. The script takes the pin that still reads the old net.
The buffer ``rebuffer38518`` that carried the old enable to ``scan_stitch.scan_open`` follows it to
the new net, because the old netlist gave that net no other load.

The rail flag joins scan chain 0 (always-on, clk_core) ahead of its nearest member,
``u_egress.egress_data[1]``, which gives 1,468 registers. ``build/frc_eco/scan_chains.txt`` is 1.0's
order with that line added. The walking-one shift of the ECO's layout passes on all 12 chains
(``SOURCE=build/frc_eco scripts/scan_walk.sh``).

Clock leaf
----------

The rail flag was first put on ``clknet_leaf_61_clk_core``, the leaf of
``u_ingress.u_power_good_sync.meta_q``. That leaf already had 8 sinks, and sign-off's electrical
check failed on a fanout of 9 at ``clkbuf_leaf_61_clk_core/X`` in every mode and corner. The script
now uses that leaf only while it has room, and otherwise takes the nearest leaf behind the same clock
gates that has room. Here that is ``clknet_leaf_22_clk_core``.

Timing
------

No timing repair was needed. Slack on the extracted wires, from the ECO's own report, in ns:

=================  ==========  =======  ============  ==================
Check              clk_core    clk_sc   asynchronous  through ECO cells
=================  ==========  =======  ============  ==================
setup, slow        0.158       0.218    0.105         1.576
hold, slow         0.202       0.327    0.714         0.303
hold, fast         0.056       0.097    0.262         0.085
=================  ==========  =======  ============  ==================

1.0's final report gave the same clk_core and clk_sc figures.

Sign-off
--------

``make eco-src``, then ``signoff run signoff/frc_eco.toml --only
frozen,equiv,structure,crossings,placement,routing,antenna,slack,electrical,clocks -j 6``. The first
try ran on the layout of 083f344 (34 minutes), the second on that of 524369d (30 minutes)::

   first try    FAIL frozen      fail placement: 1 changes: _06405_ (removed)
                FAIL electrical  fail fanout/func/slow_1p08V_125C: 1 pins over;
                                 worst clkbuf_leaf_61_clk_core/X 9 (at most 8)  (all 9 mode and corner items)
   second try   PASS placement, structure, antenna, equiv, frozen, electrical, slack, clocks, routing
                FAIL crossings   fail reset/dp_power_good: ... stage 1 of 2 (u_ingress.u_rail_flag.good_q)
                                 must feed one flip-flop of its own clock and nothing else, and feeds
                                 u_egress.egress_data[0] ... and 130 more, in mode bypass, ... feeds
                                 u_ingress.u_power_good_sync.meta_q, u_ingress.u_rail_flag.good_q
   figures: ... setup_slack_ns=0.14091 hold_slack_ns=0.090899

Both tries failed crossings the same way. The configuration lists dp_power_good into the rail flag
as a reset crossing, which wants the flag to be the first stage of a synchronizer. The flag is an
asynchronously cleared register of its own, read by the power-good synchronizer, by its own D input
and through the valid clamp's enable by the 133 egress data registers. The netlist is that of the
patched RTL (equiv passes), so the layout cannot change this, and the entry needs another scheme.

The worst hold of the second try is the rail flag's new scan hop into ``u_egress.egress_data[1]``
(+0.091 ns, fast corner). Release 1.0 had +0.100 ns. Setup is as in 1.0 (+0.141 ns).

A second ``make eco`` on the commit after 524369d, which changed only comments, gave the same DEF,
netlist and order file byte for byte. Release 1.0's ``final.def`` kept its hash (a134fdae...)
through every run.

Not run here: the whole sign-off (drc, lvs, grid, ir, power, the bench and gatesim on the new netlist).
