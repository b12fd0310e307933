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
