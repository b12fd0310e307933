Hand-off views
==============

``make handoff`` wrote the hand-off views from the routed layout that ``build/frc`` held, the DEF that
sign-off run A read (sha256 ``75cfb99b...``, run record "Whole sign-off runs"). That is the layout before
the port buffers were held, so its ports ``s_axis_tdata[56]`` and ``[58]`` still meet logic without a
buffer. The whole target took 2 min 13 s on two threads. ``make handoff-readback`` then read the
abstract and the Liberty views back in a wrapper and compared their port timing with the block's own
flat timing, in 35 s a mode. Every figure below comes from these two runs (run handoff).

Views
-----

======================  =========================================================================
File                    Content
======================  =========================================================================
``frc.gds``             the flow's final GDS, SRAMs merged
``frc.lef``             233 signal pins, Metal1 to Metal5 blocked over the whole die, the block's own
                        straps as blockages on TopMetal1 (69 shapes) and TopMetal2 (226), and the
                        supply pins VDD (4), VDD_SW (4) and VSS (8) on TopMetal2 at the feed points
``frc_slow.lib`` etc.   one cell ``frc`` a corner: 90 setup or recovery, 89 hold and 290 clock-to-output
                        arcs, 22 combinational (test_mode to dp_power_en and to the scan outputs of u_dp)
``frc_slow.spef`` etc.  the flow's extraction (1,022 pF in all), with ``*C_UNIT`` 1.12 and 0.88 PF at the
                        slow and fast corners
``frc.v``               the final netlist, physical cells left out
``frc_pg.v``            the same with supplies: 129,171 instances on VDD_SW, 12,422 on VDD
``frc_MODE.sdc``        func, bypass and shift, standalone
``frc.upf``             the power intent
======================  =========================================================================

The first version took the kit's three OpenRCX rule files for the corners. They gave 2,942, 2,638 and
2,324 pF in all, 2.3 to 2.9 times the flow's 1,022 pF, and the clk_core reference register's late
arrival at the slow corner rose from 1.80 to 2.56 ns. Sign-off extracts with the flow's rules and scales
the capacitance by 1.12 and 0.88, so the views now do the same.

The first Makefile also let the LEF depend on ``build/frc/final.def``, whose rule checks the stage keys
and ran synthesis and the floorplan again before it was stopped. The hand-off now depends on the flow's
results alone.

Standalone constraints
----------------------

Each mode's constraints are run by ``scripts/handoff_sdc.tcl`` with their commands written out, and a
port delay that counts from the mean clock arrival gets the reference register's arrival added. The
arrivals (ns) are the same in all three modes:

========  ======================  ======================
Clock     slow, late / early      fast, late / early
========  ======================  ======================
clk_core  1.803 / 1.538           0.756 / 0.630
clk_sc    1.098 / 0.972           0.474 / 0.416
========  ======================  ======================

Inputs take the late slow figure on ``-max`` and the early fast figure on ``-min``, outputs the early
slow and the late fast figure. Against the flat block timed with the committed constraints, the
standalone file gives the same setup slack at every input at the slow corner and the same hold slack at
the fast corner. At the outputs it loses the clock path that the port register shares with the reference
register: 0.067 ns of setup on ``m_axis_tdata`` at the slow corner and 0.031 ns of hold at the fast.
At the other corner of each check it is off by the spread of the tree: hold at the slow corner reads
0.91 ns worse on clk_core inputs (``s_axis_tdata`` -0.616 against +0.292 ns) and 0.56 ns better on
clk_sc outputs, and setup at the fast corner 1.05 ns worse on clk_core inputs.

Read-back
---------

``scripts/handoff_readback.tcl`` reads the technology and cell LEF, ``frc.lef``, the corner's cell
Liberty and ``frc_CORNER.lib`` into OpenROAD, writes a wrapper ``frc_wrapper`` with the block's ports
from the abstract's pins, places the block 40 um from the west edge of a die that fits it, puts every pin
on the west edge, routes globally (233 nets, 10,458 um, no overflow) and times it under the mode's
standalone file, less the 6 constraints on inner cells. The flat block was timed under the same file.
Worst slack by port group in func mode (``handoff-readback``, ``readback_func/compare.txt``)::

   Ports               Check  standalone  wrapper  flat    wrapper - standalone
   s_axis_tvalid       setup  +0.599      +0.603   +0.599  +0.004     (slow)
   s_axis_tdata (64)   setup  +1.134      +1.112   +1.134  -0.124     (slow)
   m_axis_tdata (128)  setup  +1.759      +1.735   +1.826  -0.025     (slow)
   scan_out (12)       setup  +1.597      +1.566   +1.597  -0.031     (slow)
   s_axis_tdata (64)   hold   +0.078      +0.084   +0.078  +0.040     (fast)
   m_axis_tdata (128)  hold   +0.083      +0.093   +0.114  +0.010     (fast)
   dp_power_good       setup  +2.482      +4.056   +2.482  +1.574     (slow)
   rst_core_n          setup  +1.354      +0.600   +1.354  -0.755     (slow)
   rst_sc_n            setup  +1.236      +0.928   +1.236  -0.308     (slow)

The last column is the largest difference of any one port. On the data, scan and power-enable ports
the worst of each group is within 0.031 ns of the flat block's in func and bypass at both corners, and
every single port within 0.124 ns. The largest are setup at the slow corner on ``s_axis_tdata[58]``
(0.124 ns), one of the two ports that meet a gate without a buffer in this layout, and on
``s_axis_tdata[42]`` (0.102 ns), where the view's pin load and the wrapper's wire stand in for the flat
net. The asynchronous inputs differ more:

* ``dp_power_good`` and both resets are bounded by ``set_max_delay -ignore_clock_latency``. The view's
  arcs already count the tree's latency, which that bound cannot take out, so the wrapper reads
  ``dp_power_good`` 1.574 ns better at the slow corner.
* ``rst_core_n`` and ``rst_sc_n`` read 0.755 and 0.308 ns worse. The view is written from the flow's own
  constraints, without case analysis, and the timing model leaves out the reset bounds to the other
  clock (tools notes, Hand-off). Which of the two causes the difference was not traced.

For these three ports the block's own sign-off timing is the reference, not the view. The view also
times ports that the flat block holds constant: in bypass the 10 scan outputs of u_dp, whose clamp
gates are closed, and in shift ``dp_power_en``, which test_mode holds at 1. In shift it reads
``scan_out[5]`` 1.594 ns worse at the slow corner, since it has the arcs through those clamp gates that
test_mode opens.

Checks of the scripts
---------------------

Each new script was run once on a bad input and stopped:

* ``handoff_lef.py`` with one VDD_SW pin of the raw abstract moved up by 10 um: "supply pins of VDD_SW
  differ from the feed points", exit 1.
* ``handoff_sdc.tcl`` with an arrival file that lacks clk_sc: "no arrival of clk_sc", exit 1.
* ``handoff_compare.py`` with a wrapper file cut after 50 lines: 182 ports named as missing, exit 1.

Not done
--------

The abstract was not checked against the GDS by a DRC or LVS of a top, and the wrapper was only routed
globally. The netlist with supplies was not simulated and the UPF was not read by any tool in this run.
The typical view was written but not read back. The Liberty views hold scan_en and test_mode setup arcs
(slow: 4.40 to 5.66 ns and 2.91 to 3.88 ns to clk_core), but every mode holds both constant, so the
read-back did not time them. The SRAMs' own Liberty models are inside every figure here.

Refresh on the release layout
-----------------------------

``make handoff-readback`` was run again on the layout of commit a01d353, whose final DEF (sha256
``a134fdae...``) is byte for byte the one that the clean-checkout run F built at commit b75cc8a (run
record "Sign-off of the gated block"). The views took about 2 minutes and the read-back 5, on two
threads (run handoff F).

The Liberty views now hold 90 setup or recovery, 89 hold and 290 clock-to-output arcs as before, and 66
combinational ones: test_mode to dp_power_en, and test_mode, scan_en and dp_power_good to the scan
outputs through the scan output gates and clamps that the layout flow adds. The views are written from
the flow's own constraints, and the timing model leaves out exceptions that end at a pin ("may be too
tight"), so the flow's false path from dp_power_good to the scan outputs does not reach the view. The
flow's constraints also time the rail status bound 0.3 ns tighter than sign-off's modes, and the views
were written with that bound.

The mean arrivals that the standalone constraints resolve (ns), the same in all three modes:

========  ======================  ======================
Clock     slow, late / early      fast, late / early
========  ======================  ======================
clk_core  2.256 / 1.955           0.956 / 0.795
clk_sc    1.409 / 1.240           0.563 / 0.489
========  ======================  ======================

Worst slack by port group in func mode (``readback_func/compare.txt``), at the corner that each side of
the standalone file is exact for::

   Ports               Check  standalone  wrapper  flat    wrapper - standalone
   s_axis_tvalid       setup  +0.904      +0.906   +0.904  +0.002     (slow)
   s_axis_tdata (64)   setup  +2.025      +1.992   +2.025  -0.160     (slow)
   m_axis_tdata (128)  setup  +1.579      +1.550   +1.641  -0.029     (slow)
   scan_in (12)        setup  +1.919      +1.925   +1.919  +0.006     (slow)
   s_axis_tdata (64)   hold   +0.085      +0.083   +0.085  +0.051     (fast)
   m_axis_tdata (128)  hold   +0.069      +0.084   +0.124  +0.015     (fast)
   scan_in (12)        hold   +0.070      +0.065   +0.070  -0.011     (fast)
   dp_power_good       setup  +0.513      -0.392   +0.513  -0.905     (slow)
   rst_core_n          setup  +1.202      +0.040   +1.202  -1.162     (slow)
   rst_sc_n            setup  +0.619      +0.470   +0.619  -0.150     (slow)
   scan_out (12)       setup  none        -0.392   none    none       (slow)

The last column is the largest difference of any one port. On the data, scan input and power-enable
ports the worst of each group is within 0.033 ns of the standalone figure, and every single port within
0.160 ns (setup on ``s_axis_tdata`` at the slow corner). The other rows, as with run A's layout:

* ``dp_power_good`` and both resets are bounded by ``set_max_delay -ignore_clock_latency``, which the
  view's arcs cannot carry, and the view was written with the flow's 7.7 ns rail status bound. The
  wrapper reads ``dp_power_good`` 0.905 ns worse at the slow corner, ``rst_core_n`` 1.162 ns and
  ``rst_sc_n`` 0.150 ns worse. For these ports the block's sign-off timing is the reference (rail
  status +0.535 ns, run F), not the view.
* The scan outputs, which func holds at 0 through scan_en, are timed in the wrapper through the view's
  combinational arcs from dp_power_good (-0.392 ns at the slow corner), since case analysis does not
  pass through a timing model. At the top, scan_en and test_mode have to be held as in the block's own
  modes for these arcs to drop out.
* Hold at the slow corner and setup at the fast corner are off by the spread of the tree, as before
  (``s_axis_tdata`` hold at the slow corner -0.818 ns standalone against +0.342 ns flat).

Not done, as before: no DRC or LVS of the abstract in a top, no simulation of the netlist with supplies,
the UPF read by no tool, the typical view not read back, and only func was read back.

Views from the sign-off modes: trial on the release 1.0 layout
--------------------------------------------------------------

This is a trial of the 1.1 hand-off targets on release 1.0's routed database (final DEF sha256
``a134fdae...``, run F), in a build copied from that release, while the ECO's own build is not ready.
Every figure in this section comes from these commands, run in that order (run handoff T)::

   make final                       # no-op on the copied build
   make -j3 handoff
   make -j3 handoff-readback
   make handoff-pins
   make handoff-upf

Each session ran on two threads and at most three ran side by side. With the abstract, parasitics and
clock arrivals of the old targets already in place, the six views and the read-back of all nine modes
and corners took 1 min 36 s. The same targets run on another build with ``HANDOFF_BUILD``. Given a folder
that held only release 1.0's ``6_final.*`` files, ``make handoff HANDOFF_BUILD=build/frc_eco`` and the
three targets after it built everything from scratch in 2 min 56 s, with the same views, read-back
tables and check results.

The Liberty views are now written from the sign-off modes' own constraints, ``constraints/func.sdc``
for ``frc_CORNER.lib`` and ``constraints/shift.sdc`` for a separate test view ``frc_shift_CORNER.lib``,
each from a copy with the set_driving_cell line taken out (the Makefile stops if one is left). Every view
comes from its own session with one corner and one mode. The func view holds 86 setup or recovery, 85
hold and 266 clock-to-output arcs and no combinational arc, against 90, 89, 290 and 66 in the view of the
layout flow's constraints. Its arcs from scan_en and test_mode, and from dp_power_good to the scan
outputs, are gone, because func holds both test controls at 0. The shift view has 86, 85 and 288.

The reset differences: cause and fix
------------------------------------

Release 1.0's read-back put ``rst_core_n`` 1.162 ns and ``rst_sc_n`` 0.150 ns worse in the wrapper than
in the flat block at the slow corner (section "Refresh on the release layout"), and run A's layout 0.755
and 0.308 ns. Run A's layout no longer exists, so we traced the figures of the release layout, which the
old targets gave again to the picosecond. Each figure is the worst slack of the port on either side, and
on each side the worst path ends at a different register. Two causes are mixed in.

The first cause lies in our own scripts. The views were written from ``constraints/frc.sdc`` read alone,
the layout flow's mode, where test_mode is free. ``frc_reset_sync`` passes its pin straight to its output
while test_mode is 1, so in that mode each reset pin reaches the reset pin of every register of its
domain through the whole reset tree. In the flat block under the layout flow's constraints::

   Startpoint: rst_core_n (input port clocked by clk_core)
   Endpoint: u_ingress.u_power_ctrl.loaded_q[56]$_DFFE_PP0P_
             (recovery check against rising-edge clock clk_core)
      0.157    0.000    5.683 ^ _06681_/A1 (sg13g2_mux2_1)
      0.043    0.202    5.885 ^ _06681_/X (sg13g2_mux2_1)
      ...      (14 buffers of the reset tree)
      0.273    0.003    9.331 ^ u_ingress.u_power_ctrl.loaded_q[56]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)

The view turned that into a setup arc of 2.281 ns from rst_core_n to clk_core (1.479 ns from rst_sc_n to
clk_sc), and the wrapper timed it::

   Endpoint: u_frc (rising edge-triggered flip-flop clocked by clk_core)
                        5.456    5.456 ^ input external delay
                       -2.281    5.545   library setup time
                                 0.040   slack (MET)

func holds test_mode at 0, so the flat block has only the path to the synchronizer's first stage,
``u_rst_core_sync.meta_q``, with +2.922 ns. Written from func.sdc, the view has no arc through the
multiplexers, and the wrapper reads +2.925 ns on rst_core_n to clk_core and +1.623 ns on rst_sc_n to
clk_sc, against the flat block's +2.922 and +1.620 ns.

The second cause is in the timing model, and it stays. The bounds on ``dp_power_good`` and on each
reset into the other clock's side are ``set_max_delay -ignore_clock_latency`` from the pin.
``write_timing_model`` drops the ``-to`` exceptions (LPN-0006, tools notes) and writes every constraint
arc against the block's clock pin, with the capturing register's clock latency taken off. A Liberty arc
cannot say that a bound ignores that latency. The wrapper applies the same bound to the arc, and reads
it better by the latency of the register at the end of the path. For rst_core_n into clk_sc, flat::

   Endpoint: u_egress.u_read_reset_sync.sync_q$_DFF_PN0_
             (recovery check against rising-edge clock clk_sc)
                                 6.537   data arrival time
                        8.000    8.000   max_delay
                       -0.261    7.739   library recovery time
                                 1.202   slack (MET)

and in the wrapper with the func view::

   Endpoint: u_frc (rising edge-triggered flip-flop clocked by clk_sc)
                                 5.506   data arrival time
                        8.000    8.000   max_delay
                       -0.198    7.802   library setup time
                                 2.296   slack (MET)

The pin-to-register delay and recovery time of 1.342 ns became an arc of 0.198 ns, 1.14 ns less, which
is the clk_sc latency at that synchronizer. With the view of the layout flow's constraints the arc came
from the reset tree instead, which hid most of this. In release 1.0's read-back the wrapper's worst
rst_core_n path was the first cause (0.040 ns) and the flat block's the bound (1.202 ns), hence 1.162 ns.

Worst setup slack at the slow corner, func, of the three ports with latency-free bounds (ns):

=============  =========  ===================  ===================  ===========================
Port           Flat       Wrapper, view of     Wrapper, view of     Wrapper path now
                          the flow's SDC       func.sdc
=============  =========  ===================  ===================  ===========================
rst_core_n     +1.202     +0.040               +2.296               bound into clk_sc
rst_sc_n       +0.619     +0.470               +1.623               own clock, clk_sc
dp_power_good  +0.513     -0.392 (scan_out)    +2.528               bound into clk_core
=============  =========  ===================  ===================  ===========================

The latency taken off is 1.14 ns (rst_core_n into clk_sc), 2.05 ns (rst_sc_n into clk_core) and 2.04 ns
(dp_power_good into egress, clk_core) at the slow corner. For these three bounds the block's own
sign-off timing is the reference, not the view, and the top has to check only the arrival at the pin
against the input budget of the standalone constraints.

Read-back in every mode
-----------------------

func and bypass read the func view, shift the shift view, each under the mode's standalone
constraints. Worst slack of the clocked ports (every port but the three above) and the largest
difference of any single port between wrapper and standalone (``readback/MODE_CORNER.txt``):

======  ======  ============================  ==========================  ========================
Mode    Corner  Setup, flat / standalone /    Hold, flat / standalone /   Largest wrapper -
                wrapper                       wrapper                     standalone, setup / hold
======  ======  ============================  ==========================  ========================
func    slow    +0.512 / +0.512 / +0.517      +0.335 / -0.818 / -0.805    -0.160 / +0.131
func    typ     +1.593 / +1.057 / +1.063      +0.180 / -0.248 / -0.255    -0.115 / +0.081
func    fast    +2.172 / +1.326 / +1.334      +0.070 / +0.069 / +0.065    -0.074 / +0.051
bypass  slow    +0.512 / +0.512 / +0.517      +0.335 / -0.818 / -0.805    -0.160 / +0.131
bypass  typ     +1.593 / +1.057 / +1.063      +0.180 / -0.248 / -0.255    -0.115 / +0.081
bypass  fast    +2.172 / +1.326 / +1.334      +0.070 / +0.069 / +0.065    -0.074 / +0.051
shift   slow    +32.731 / +32.731 / +32.736   +0.335 / -0.818 / -0.805    -0.160 / +0.131
shift   typ     +34.162 / +33.327 / +33.331   +0.180 / -0.248 / -0.255    -0.115 / +0.081
shift   fast    +34.991 / +33.691 / +33.694   +0.070 / +0.069 / +0.065    -0.074 / +0.051
======  ======  ============================  ==========================  ========================

The largest single difference is on ``s_axis_tdata[35]`` in every row. The worst port of each group is
within 0.033 ns of the standalone figure, as in release 1.0. The standalone constraints are exact only
for setup at the slow corner and hold at the fast one, so the flat and standalone columns part elsewhere,
by the spread of the tree. No port is timed in the wrapper that the flat block leaves untimed any more:
the scan outputs in func and bypass read "none" on both sides, and in shift they agree within 0.029 ns.
The ports with latency-free bounds read better in the wrapper, by their worst slack:

======  =========================  =========================  =========================
Mode    dp_power_good,             rst_core_n,                rst_sc_n,
        slow / typ / fast          slow / typ / fast          slow / typ / fast
======  =========================  =========================  =========================
func    +2.015 / +1.251 / +0.816   +1.094 / +0.707 / +0.487   +1.004 / +0.574 / +0.328
bypass  +0.569 / +0.349 / +0.200   +1.094 / +0.707 / +0.487   +1.004 / +0.574 / +0.328
shift   +1.985 / +1.218 / +0.793   +0.003 / +0.003 / +0.002   +0.140 / +0.007 / +0.007
======  =========================  =========================  =========================

In shift both resets reach every register of their own domain through the test-mode multiplexers,
which the shift view holds as the flat block does, and those paths are their worst. In bypass the flat
block's dp_power_good reaches only its synchronizer, because the open flop's case analysis closes the
clamps, while the func view still has the path through them. Hold on every port, resets included,
agrees within 0.051 ns at the fast corner.

Pins of the abstract against the GDS
------------------------------------

``scripts/handoff_pins.py`` (``make handoff-pins``) reads the abstract's pins and the GDS's pin shapes
(datatype 2) and labels (datatype 25) of the top cell, with the layers from the kit's stream map. It
passed on the release layout::

   handoff_pins: 236 LEF pins with 249 port shapes; GDS top cell frc has 249 pin shapes and 249 labels
   handoff_pins: PASS, every LEF pin has its shape and label in the GDS and every GDS pin a LEF pin

On a copy of the abstract with ``s_axis_tdata[0]`` moved 10 um north it failed, exit 1::

   sed '/^  PIN s_axis_tdata\[0\]$/,/^  END s_axis_tdata\[0\]$/s/RECT  0 31.4 0.96 31.6 ;/RECT  0 41.4 0.96 41.6 ;/' \
     build/frc/handoff/frc.lef > frc_moved.lef
   python3 scripts/handoff_pins.py frc_moved.lef build/frc/handoff/frc.gds \
     $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map
   handoff_pins: LEF pin s_axis_tdata[0] Metal3 (0.0, 41.4, 0.96, 41.6) has no pin shape in the GDS
   handoff_pins: LEF pin s_axis_tdata[0] Metal3 (0.0, 41.4, 0.96, 41.6) has no label s_axis_tdata[0] in its shape in the GDS
   handoff_pins: GDS pin shape Metal3 (0.0, 31.4, 0.96, 31.6) is no LEF pin's port
   handoff_pins: GDS label s_axis_tdata[0] on Metal3 at (0.48, 31.5) is in no port shape of that LEF pin
   handoff_pins: FAIL, 4 mismatches

Every signal pin is on Metal3 in both files. The supply pins sit at x = 68.76 and 186.12 um on the VDD
feed points in the DEF, the abstract and the GDS alike.

Power intent on the hand-off netlist
------------------------------------

The router reads ``frc.upf`` with ``read_upf -file`` after ``frc_pg.v`` is linked, and gives no message.
``flow/handoff_upf.tcl`` (``make handoff-upf``) then looks up every name, and the target fails::

   supply port VDD: port of the netlist
   supply port VDD_SW: port of the netlist
   supply port VSS: port of the netlist
   domain PD_TOP: elements .
   domain PD_DP: elements u_dp
     u_dp: no module instance of the netlist, which is flat
   cells on VDD: 10569
   cells on VDD_SW: 124354
   cells on VDD_SW without the name u_dp.* (no RTL path, joined by connection in the layout flow): 16611
   cells named u_dp.* not on VDD_SW: 0
   isolation ISO_DP: signal dp_open, sense low, clamp 0, location parent
     dp_open: no net of the netlist
   handoff_upf: FAIL, 2 names or supplies unresolved

The UPF is written for the RTL's hierarchy. In the flat netlist, u_dp survives only as a prefix of cell
names, and synthesis did not keep the name of the clamp enable dp_open. The supplies agree with the
domains: every u_dp cell is on VDD_SW. Editing ``flow/frc.upf`` would change the floorplan's key and
rebuild the release, so the file is left as it is and the failure is listed.

Power intent generated for the flat netlist
-------------------------------------------

The hand-off's ``frc.upf`` is now written by ``scripts/handoff_upf.py`` from ``flow/frc.upf`` and
``frc_pg.v``, and ``flow/frc.upf`` stays byte for byte as released. PD_DP's element ``u_dp`` becomes the
124,354 cells on VDD_SW: the 107,743 cells named ``u_dp.*`` and 16,611 cells with no RTL path that the
layout flow joined to VDD_SW (repair and clock tree buffers, four top-level inverters that feed only
u_dp). The UPF lists them one a line in a single ``-elements`` list, which the router reads in 1.7 s.
Naming only the ``u_dp.*`` cells would leave those 16,611 in PD_TOP on the wrong supply.

The isolation signal is not at pin B of the valid bit's clamp in this netlist. Synthesis connects
``u_clamp.g_bit[128].u_gate.u_cell`` as the RTL does (B = ``_02592_``, the clamp enable, A =
``_00136_`` from ``u_dp.out_valid``), but timing repair after placement swapped the two inputs when it
resized the gate to ``sg13g2_and2_2`` (``3_6_place_repair_timing``). Pin B now carries the switched valid
bit, so the generator takes the input driven from the always-on side and fails unless exactly one is.
dp_open is net ``_02592_``, driven by ``_06405_`` (a21o of open_q, dp_power_good and test_mode) on VDD.

``flow/handoff_upf.tcl`` now resolves every element as a cell, holds every cell's supply to its domain's
primary supply, and requires the isolation signal to be an always-on net at an input of the valid bit's
clamp. On the release layout, with the commands of run handoff T (``make final`` a no-op, final DEF
``a134fdae...``, then ``make -j3 handoff`` and ``make handoff-upf``, run handoff U)::

   domain PD_DP: 124354 elements (_04532_ _04533_ _04535_ ...), 124354 cells, 0 module instances, 0 unresolved
   cells on VDD: 10569
   cells on VDD_SW: 124354
   cells whose supply is not their domain's primary supply: 0
   isolation ISO_DP of PD_DP: signal _02592_, sense low, clamp 0, location parent
     _02592_: net of the netlist, driven by _06405_ in PD_TOP on VDD, at pin A of the valid bit's clamp
   handoff_upf: PASS

It failed (exit 2) on three copies read with ``make handoff-upf HANDOFF_UPF=FILE``. The renamed element
reads ``u_dp.out_valid_q$_DFF_PN0_``.

================================================  =================================================
Copy of the generated UPF                         Report
================================================  =================================================
element ``u_dp.out_valid$_DFF_PN0_`` renamed      1 unresolved, that cell in PD_TOP on VDD_SW, FAIL
isolation signal ``_00136_`` (pin B)              driven from the isolated domain, FAIL
only the 107,743 ``u_dp.*`` cells as elements     16,611 cells not on their primary supply, FAIL
================================================  =================================================

The generator stopped (exit 1) on a copy of ``frc_pg.v`` with ``u_dp.out_valid$_DFF_PN0_`` moved to VDD:
``handoff_upf: 1 cells named u_dp.* are not on VDD_SW``. The generated UPF was read by the router only.
No simulation or isolation check of another tool read it, and the clamps' other 130 gates and the
crossings into the strip were not checked against the strategy.

Release 1.1: run handoff 1.1
----------------------------

The same targets on release 1.1's ECO layout (main at bc1278d, final DEF sha256 67e8ccb61a07eb64...,
the same layout as clean-checkout run H), with ``HANDOFF_BUILD=build/frc_eco``::

   make -j2 handoff HANDOFF_BUILD=build/frc_eco           # with the readback and pin check, 5 min 4 s
   make -j2 handoff-readback HANDOFF_BUILD=build/frc_eco
   make handoff-pins HANDOFF_BUILD=build/frc_eco
   make handoff-upf HANDOFF_BUILD=build/frc_eco           # after the UPF generator landed

All nine mode and corner pairs were read back. As on 1.0, the worst port of each group stands within
0.033 ns of the standalone constraints and every single port within 0.160 ns (``s_axis_tdata[35]``,
setup, slow), and hold within 0.131 ns at the slow corner and 0.051 ns at the fast one. The latency-free
bounds read better through the views, in func and bypass at the slow corner by 1.742 ns on
``dp_power_good``, 1.093 ns on ``rst_core_n`` and 1.003 ns on ``rst_sc_n``. In 1.1 the bound on
``dp_power_good`` ends at the rail flag's clear (+1.848 ns flat), and the path on through the clear arc
to egress is timed by ``make eco-rail-timing`` (+2.037 ns, run record "Release 1.1: the rail flag ECO").

The pin check passes (236 LEF pins, 249 shapes, each with its shape and label in the GDS). The
generated UPF reads with every name resolved::

   cells on VDD: 10574
   cells on VDD_SW: 124354
   cells whose supply is not their domain's primary supply: 0
   isolation ISO_DP of PD_DP: signal eco_net_05973, sense low, clamp 0, location parent
     eco_net_05973: net of the netlist, driven by _06405_ in PD_TOP on VDD, at pin A of the valid bit's clamp
   handoff_upf: PASS

The five cells of the ECO are the only change on VDD (10,569 in 1.0), and the isolation signal is the
ECO's clamp enable net.

Antenna figures of the abstract
-------------------------------

The router's abstract already carries antenna figures on every signal pin, and ``scripts/handoff_lef.py``
keeps them: on an input the gate area that the pin reaches and the largest cumulative ratios, on an
output the driver's diffusion area, and on both the block's own metal and cut area by layer
(``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``). A top's antenna check and repair therefore
count the block's side of each net. ``make handoff-antenna`` (``scripts/handoff_antenna.py``) reads the
abstract into OpenROAD, as a top would, and fails if any signal input has no gate area or any signal
output no diffusion area.

It was run on the abstracts of both layouts of clean-checkout run J (commit e1985ab: 1.0's final DEF
sha256 a134fdae..., 1.1's 67e8ccb6...), each written by ``make handoff-antenna HANDOFF_BUILD=...`` on a
copy of that build's results, and passed on both with the same figures::

   handoff_antenna: 88 signal inputs, gate area 0.1092 to 1.4508 um2; 145 signal outputs, diffusion area 0.7068 to 0.7086 um2
   handoff_antenna: PASS, every signal input has a gate area and every signal output a diffusion area

``dp_power_good`` reads a gate area of 0.7254 um2 in both releases, since the ECO changed no cell on
the pin's own net. On a copy of 1.0's abstract with the gate area line of ``dp_power_good`` taken out it
failed, exit 1::

   handoff_antenna: input dp_power_good has no gate area
   handoff_antenna: FAIL, 1 pins without their antenna figure

Still open
----------

* The three latency-free bounds (``dp_power_good``, and each reset into the other clock) read up to
  2.0 ns better through the views than in the block (0.2 to 2.0 ns on the worst slack of the port, by
  mode and corner). This is a limit of the Liberty timing model, not of the scripts.
* Not done: no DRC or LVS of the abstract in a top, the wrapper routed globally only, and no simulation
  of the netlist with supplies. bypass has no view of its own, since its case analysis sits on inner
  flops, so it was read back with the func view.

Release 2.0
-----------

The five hand-off targets ran on release 2.0's routed layout in ``build/frc_2``, at commit 3e2e914 with
the hand-off scripts unchanged, one after the other on two threads (run handoff 2.0). The final DEF
(``sha256sum build/frc_2/final.def``) was
``4bcd9fdf2f6eb6f3942d2eaeba851cf9769fe8f94fae23d0f10fe29ed1851569`` before and after the run::

   make -j2 handoff HANDOFF_BUILD=build/frc_2             # 58.5 s
   make -j2 handoff-readback HANDOFF_BUILD=build/frc_2    # 42.9 s
   make handoff-pins HANDOFF_BUILD=build/frc_2            # 1.9 s, PASS
   make handoff-upf HANDOFF_BUILD=build/frc_2             # 1.8 s, PASS
   make handoff-antenna HANDOFF_BUILD=build/frc_2         # 0.6 s, PASS

All five passed, and no script needed a change. ``HANDOFF_FLOW`` takes release 1.0's flow settings, but
every session loads the final database and reads one mode's own constraints, so 1.0's outline never
enters. ``handoff_lef.py`` takes the die and the feed points from 2.0's DEF and found the abstract's
supply pins exactly there, and the read-back wrapper's die of 1,672.4 by 3,264.8 um is the abstract's
size with the wrapper's margins. No log line names 1.0's die or feed points.

A first pass of the same commands ran while the build's final DEF had sha256 ``d430560c11fd3dac...``.
Before this record was written, the DEF in the build had been replaced by the one above, with the same
size and date, while the GDS, netlist and SPEF stayed as the first pass had copied them. We removed the
``handoff`` and ``handoff.work`` folders and ran the five targets again. Every view and every report came
out byte for byte as in the first pass, so the change in the DEF touches nothing that the hand-off reads.
Note that the hand-off's rules go by file dates, so a layout replaced with its dates kept needs both
folders removed before ``make handoff``.

Views of release 2.0
~~~~~~~~~~~~~~~~~~~~

========================  =========================================================================
File                      Content
========================  =========================================================================
``frc.lef``               236 pins with 249 port shapes: 233 signal pins, all on Metal3, and the supply
                          pins VDD (4), VDD_SW (4) and VSS (8) on TopMetal2 at the feed points; the
                          block's straps as blockages on TopMetal1 (61 shapes) and TopMetal2 (215)
``frc_CORNER.lib``        func: 86 setup or recovery, 85 hold and 266 clock-to-output arcs, no
                          combinational arc, as in release 1.0's views from the sign-off modes
``frc_shift_CORNER.lib``  85 setup, 85 hold and 288 clock-to-output arcs, with no arc on
                          ``dp_power_good``
``frc_CORNER.spef``       1,003 pF in all in the flow's extraction (typical), 1,123 and 883 pF with the
                          ``*C_UNIT`` of 1.12 and 0.88 PF at the slow and fast corners
``frc_pg.v``              134,756 instances: 123,759 on VDD_SW and 10,997 on VDD, counted by the supply
                          nets of each instance
========================  =========================================================================

Release 1.0's shift view from the sign-off modes had 86 setup arcs (section "Views from the sign-off
modes: trial on the release 1.0 layout"). The arc count of 1.1's shift view was not recorded, so it is
not known whether 1.1's view already lacked the arc on ``dp_power_good``.

The standalone constraints resolve these mean arrivals (ns), the same in all three modes:

========  ======================  ======================
Clock     slow, late / early      fast, late / early
========  ======================  ======================
clk_core  2.535 / 2.192           1.044 / 0.886
clk_sc    1.301 / 1.142           0.533 / 0.461
========  ======================  ======================

Read-back of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack of the clocked ports (every port but the three with latency-free bounds) and the largest
difference of any single port between wrapper and standalone (``readback/MODE_CORNER.txt``):

======  ======  ============================  ==========================  ========================
Mode    Corner  Setup, flat / standalone /    Hold, flat / standalone /   Largest wrapper -
                wrapper                       wrapper                     standalone, setup / hold
======  ======  ============================  ==========================  ========================
func    slow    +0.302 / +0.301 / +0.308      +0.212 / -1.095 / -1.089    -0.142 / +0.115
func    typ     +1.594 / +0.946 / +0.952      +0.139 / -0.338 / -0.334    -0.102 / +0.071
func    fast    +2.166 / +1.298 / +1.305      +0.079 / +0.079 / +0.080    -0.064 / +0.040
bypass  slow    +0.302 / +0.301 / +0.308      +0.212 / -1.095 / -1.089    -0.142 / +0.115
bypass  typ     +1.594 / +0.946 / +0.952      +0.139 / -0.338 / -0.334    -0.102 / +0.071
bypass  fast    +2.166 / +1.298 / +1.305      +0.079 / +0.079 / +0.080    -0.064 / +0.040
shift   slow    +32.302 / +32.301 / +32.308   +0.212 / -1.095 / -1.089    -0.142 / +0.115
shift   typ     +33.893 / +32.946 / +32.952   +0.139 / -0.338 / -0.334    -0.102 / +0.071
shift   fast    +34.789 / +33.297 / +33.305   +0.079 / +0.079 / +0.080    -0.063 / +0.040
======  ======  ============================  ==========================  ========================

The largest single difference is on ``s_axis_tdata[38]`` in every row, 0.142 ns against 1.1's 0.160 ns
on ``s_axis_tdata[35]``. The worst port of each group stands within 0.039 ns of the standalone figure
(``dp_power_en``, setup at the slow corner in func and bypass), against 0.033 ns in 1.1. The worst
clocked setup port is now ``s_axis_tvalid`` (+0.302 ns flat at the slow corner). No port is timed on
one side only: the scan outputs are untimed on both sides in func and bypass and agree within 0.040 ns
in shift. The standalone constraints are exact for setup at the slow corner and hold at the fast one,
and elsewhere the flat and standalone columns part by the spread of the tree, as in 1.0 and 1.1.

The ports with latency-free bounds read better in the wrapper, by their worst slack:

======  =========================  =========================  =========================
Mode    dp_power_good,             rst_core_n,                rst_sc_n,
        slow / typ / fast          slow / typ / fast          slow / typ / fast
======  =========================  =========================  =========================
func    +2.247 / +1.372 / +0.890   +1.021 / +0.638 / +0.423   +0.897 / +0.486 / +0.255
bypass  +2.247 / +1.372 / +0.890   +1.021 / +0.638 / +0.423   +0.897 / +0.486 / +0.255
shift   +0.251 / +0.147 / +0.088   +0.012 / +0.012 / +0.012   +0.835 / +0.422 / +0.192
======  =========================  =========================  =========================

In func at the slow corner ``dp_power_good`` has +1.136 ns in the flat block (1.1: +1.848 ns) and
+3.382 ns in the wrapper. The shift view has no arc on the pin, so in shift the wrapper times only the
top's wire into the block, to the block's pin as an internal path endpoint::

   Startpoint: dp_power_good (input port clocked by clk_core)
   Endpoint: u_frc/dp_power_good (internal path endpoint)

For that pin in shift the flat block's +1.930 ns is the reference. ``rst_sc_n`` in shift reads 0.835 ns
better at the slow corner, against 0.139 ns in 1.1. The cause was not traced. Hold on every port,
resets included, agrees within 0.115 ns at the slow corner and 0.040 ns at the fast one.

Pins, power intent and antenna figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   handoff_pins: 236 LEF pins with 249 port shapes; GDS top cell frc has 249 pin shapes and 249 labels
   handoff_pins: PASS, every LEF pin has its shape and label in the GDS and every GDS pin a LEF pin

   domain PD_DP: 123759 elements (_04519_ _04520_ _04521_ ...), 123759 cells, 0 module instances, 0 unresolved
   cells on VDD: 10997
   cells on VDD_SW: 123759
   cells on VDD_SW without the name u_dp.* (no RTL path, joined by connection in the layout flow): 16121
   cells named u_dp.* not on VDD_SW: 0
   cells whose supply is not their domain's primary supply: 0
   isolation ISO_DP of PD_DP: signal _02181_, sense low, clamp 0, location parent
     _02181_: net of the netlist, driven by _05973_ in PD_TOP on VDD, at pin A of the valid bit's clamp u_clamp.g_bit\[128\].u_gate.u_cell
   handoff_upf: PASS

   handoff_antenna: 88 signal inputs, gate area 0.1092 to 1.4508 um2; 145 signal outputs, diffusion area 0.7068 to 0.7086 um2
   handoff_antenna: PASS, every signal input has a gate area and every signal output a diffusion area

Release 2.0 lays out 1.1's synthesized netlist, so the isolation signal is the clamp enable's net of
that netlist, ``_02181_``, where 1.1's ECO named it ``eco_net_05973``. The 156 switched spares are among
the 107,638 cells named ``u_dp.*`` and the 103 spares of the strip are on VDD. The antenna ranges are those
of 1.0 and 1.1, but ``dp_power_good`` now reaches a gate area of 0.1807 um2, against 0.7254 um2 in both
earlier releases.

Pin table
~~~~~~~~~

``make frc-2-pins-table`` writes ``doc/pins_2_0.rst`` from 2.0's final DEF with ``scripts/pin_table.py``
(2.4 s): 233 signal pins, every one on the west edge, and 16 feed points. On a copy of the DEF without
its PINS section it stopped, exit 1, and wrote no table::

   sed '/^PINS /,/^END PINS/d' build/frc_2/final.def > /tmp/frc_2_nopins.def
   make frc-2-pins-table PINS_DEF=/tmp/frc_2_nopins.def PINS_TABLE=/tmp/pins_nopins.rst
   pin_table: no PINS section in /tmp/frc_2_nopins.def

Not done for 2.0, as for 1.1: no DRC or LVS of the abstract in a top, the wrapper routed globally only,
no simulation of the netlist with supplies, and the UPF read by the router alone. The views were not set
against a sign-off run of 2.0, since no such run is recorded in ``runs/`` yet.

Release 2.0: the released layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures above belong to the layout of run D of release 2.0 (run record "Release 2.0"). The released
layout is that of run E, commit de992fe, final DEF sha256 ``aef59307c12f0973...``, which differs from run
D's only by the step that puts the valid clamp's inputs back in place ahead of the scan stitch. The five
targets ran again on it from empty ``handoff`` and ``handoff.work`` folders, on two threads, in 1 min 49 s
in all (run handoff 2.0 E). The pin check, the UPF read and the antenna check passed with the same
counts as above (236 LEF pins, 249 shapes and labels; 123,759 cells on VDD_SW, isolation signal
``_02181_``; 88 inputs with a gate area of 0.1092 to 1.2090 um2 and 145 outputs with a diffusion area of
0.7068 to 0.7086 um2).

The read-back gave the following largest differences between wrapper and standalone over the clocked
ports, and the latency-free bounds read this much better in the wrapper (ns):

======  ======  ===============  =================  ==============  ==============
Mode    Corner  Largest setup /  dp_power_good      rst_core_n      rst_sc_n
                hold difference
======  ======  ===============  =================  ==============  ==============
func    slow    0.144 / 0.119    +2.175             +1.216          +1.136
func    typ     0.104 / 0.076    +1.332             +0.747          +0.618
func    fast    0.068 / 0.045    +0.861             +0.491          +0.336
bypass  slow    0.144 / 0.119    +2.175             +1.216          +1.136
bypass  typ     0.104 / 0.076    +1.332             +0.747          +0.618
bypass  fast    0.068 / 0.045    +0.861             +0.491          +0.336
shift   slow    0.144 / 0.119    +0.278             +0.040          +0.886
shift   typ     0.104 / 0.076    +0.166             +0.006          +0.464
shift   fast    0.068 / 0.045    +0.099             +0.007          +0.214
======  ======  ===============  =================  ==============  ==============

In func at the slow corner ``dp_power_good`` has +1.142 ns in the flat block and +3.316 ns in the wrapper.
The view tables above were not written out again for this layout.

Release 2.0: run G's layout, the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run G of release 2.0 widened the flow's hold margin to 0.15 ns, and its layout is the released one
(commit 6910e8a, final DEF sha256 ``a98c9befd21e63f428b2a2587e60a2f6151c99df69fba67fe234126a1ba256e9``,
the same before and after the run). The five targets ran on it from empty ``handoff`` and
``handoff.work`` folders, one after the other on two threads, beside a clean-checkout sign-off run on the
same machine (run handoff 2.0 G)::

   make -j2 handoff HANDOFF_BUILD=build/frc_2             # 65.0 s
   make -j2 handoff-readback HANDOFF_BUILD=build/frc_2    # 51.9 s
   make handoff-pins HANDOFF_BUILD=build/frc_2            # 2.1 s, PASS
   make handoff-upf HANDOFF_BUILD=build/frc_2             # 2.6 s, PASS
   make handoff-antenna HANDOFF_BUILD=build/frc_2         # 0.7 s, PASS

Each view is written in a router session of its own, with only that corner's libraries and parasitics
loaded (``CORNERS`` set to the one corner), from constraints without a driving cell, so the fast views
carry the fast corner's clock-to-output. The views hold the same arcs as run D's: func 86 setup, 85
hold and 266 clock-to-output arcs, shift 85, 85 and 288. The typical parasitics total 1,006 pF. The
abstract has 236 pins with 249 port shapes, and the GDS the same 249 pin shapes and labels. The UPF
read found 125,535 cells on VDD_SW and 11,090 on VDD, none off its domain's supply, with the isolation
signal ``_02181_`` at pin A of the valid bit's clamp. The antenna check found 88 inputs with a gate area
of 0.1092 to 1.4508 um2 and 145 outputs with a diffusion area of 0.7068 to 0.7086 um2.

The standalone constraints resolve these mean arrivals at the port registers (ns), the same in all three
modes:

========  ======================  ======================
Clock     slow, late / early      fast, late / early
========  ======================  ======================
clk_core  2.438 / 2.130           1.008 / 0.864
clk_sc    1.429 / 1.232           0.602 / 0.507
========  ======================  ======================

The views' clock-tree arcs give an insertion, at a clock pin transition of 0, of 1.863 to 2.325 ns on
clk_core and 1.143 to 1.363 ns on clk_sc at the slow corner, and 0.791 to 0.954 ns and 0.463 to
0.577 ns at the fast one.

Read-back, largest difference of any single clocked port between wrapper and standalone, and the
latency-free bounds, by how much better they read in the wrapper (ns):

======  ======  ===============  =================  ==============  ==============
Mode    Corner  Largest setup /  dp_power_good      rst_core_n      rst_sc_n
                hold difference
======  ======  ===============  =================  ==============  ==============
func    slow    0.167 / 0.137    +2.143             +1.207          +1.031
func    typ     0.118 / 0.082    +1.307             +0.740          +0.564
func    fast    0.072 / 0.049    +0.843             +0.485          +0.311
bypass  slow    0.167 / 0.137    +2.143             +1.207          +1.031
bypass  typ     0.118 / 0.082    +1.307             +0.740          +0.564
bypass  fast    0.072 / 0.049    +0.843             +0.485          +0.311
shift   slow    0.167 / 0.137    +0.283             -0.006          +0.672
shift   typ     0.118 / 0.082    +0.168             -0.005          +0.330
shift   fast    0.072 / 0.049    +0.102             -0.004          +0.134
======  ======  ===============  =================  ==============  ==============

The largest single difference is on ``s_axis_tdata[50]`` in every row, against 0.144 ns on run E's
layout. The worst port of each group stands within 0.031 ns of the standalone figure in every mode and
corner (``scan_out`` at setup, shift, slow corner), the scan outputs agree within 0.031 ns in shift, and
no port is timed on one side only. In shift ``rst_core_n`` reads up to 0.006 ns worse in the wrapper,
where it read 0.006 to 0.040 ns better on run E's layout. In func at the slow corner ``dp_power_good``
has +1.116 ns in the flat block and +3.259 ns in the wrapper, and in shift +1.923 ns in the flat block.

Worst slack at the ports in func (flat block under the committed constraints, and the view in its
wrapper under the standalone ones):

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

The worst s_axis port at setup is ``s_axis_tvalid``. Hold at the slow corner reads 1.267 ns worse on
s_axis under the standalone constraints than in the flat block, and 0.751 ns better on m_axis, because
the standalone figures are exact for setup at the slow corner and hold at the fast one only.

The scan chains of run G's layout have the lengths of run D's (``grep '^# chain'
build/frc_2/scan_chains.txt``): 1,476 registers on chain 0, 1,353 on chains 1 to 9, 1,354 on chain 10 and
722 on chain 11.
