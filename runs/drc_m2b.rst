Metal2 notches at the turned buffers' pins
==========================================

Both whole sign-off runs of run record signoff_first failed drc on one rule, Metal2 space or notch,
with every marker at x 197.6 um, the east edge of the four turned RM_IHPSG13_2P_256x32 output buffers.
Run A's report read::

   fail rule/M2.b: 12 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (197.61, 693.65) in frc,
   (197.59, 772.97) in frc, (197.63, 1398.80) in frc and 9 more

and run B's gave 8 markers at the same edge. The router's checker and sign-off's routing check found
nothing there.

Cause
-----

The markers of run A (its layout and the deck's report were still on disk) were looked at in the GDS.
Each is a pair of edges 0.01 to 0.195 um apart that face each other over only 0.01 um, for
example::

   edge-pair: (197.544,693.565;197.67,693.565)|(197.67,693.74;197.66,693.74)

At buffer 0 the pins A_BIST_CLK (y 693.305 to 693.565) and A_BIST_MEN (y 693.815 to 694.075) are
0.26 um squares on the east edge, x 197.67 to 197.93, and both are tied low by one shared tie cell.
The router joined them with a wire on the horizontal track at y 693.84 (693.74 to 693.94) and a patch
between the two pins. That wire ends at x 197.66, half its width west of the vertical track at x 197.76,
and so 0.01 um west of the pins' inner edge. In the kit's GDS each pin goes on into the macro as a
0.26 um wide lead (A_BIST_CLK's runs to x 189.23), but the kit's abstract draws only the square and
starts its Metal2 obstruction over each lead 0.52 um inside the edge, so the router sees nothing
behind the pins. The wire's 0.01 um overhang and the lead of the pin below then make a notch of 0.175 um that only the
GDS has.

The other eleven markers are the same: two neighboring pins on one tie net (BIST data, address,
clock and enable pins of all four buffers), a joining wire that ends at x 197.66, and
the lead of the other pin 0.01 to 0.175 um away. Over the four pin columns, 253 of the router's Metal2
wires and patches ended at x 197.66, 0.01 um past the pins' inner edge. Only where a neighbor of the
same net was joined along the column did that form a notch.

Fix
---

On the site grid a buffer's pin column lies 0.09 um west and 0.17 um east of the vertical track at
x 197.76, so a wire ending on that track always passed the inner edge by 0.01 um. ``flow/macros.tcl``
now moves each turned buffer, after placing it on the site grid, by the smallest step that puts a
vertical Metal2 track through the middle of its pin column: 0.04 um west, pins at x 197.63 to 197.89
and the track at 197.76. A wire end on that track then stops 0.03 um inside the pin. The step is taken
from the pins and the track grid of the database, so it does not depend on the netlist. The die, the
strip and every other macro are unchanged, and the floorplan check passes (utilization 63.7% at the
start, die 1,636.8 by 3,273.6 um).

Two other fixes were weighed and not run. Placing the buffers so that their pins meet the horizontal
Metal2 tracks is not possible, because the pins are not evenly spaced along the edge: at the best of
84 offsets in y, 66 of the 372 signal pins would hold a wire of 0.2 um within their own height. A
Metal2 blockage outside the edge was not tried, because a via from Metal3 on the track at x 197.76
has a Metal2 pad 0.21 um wide (Via2 as the router draws it), which on the site grid also reaches
0.015 um past the pins' inner edge, and because all 372 pins would then need Metal3 access.

Results
-------

The fixed layout was built from synthesis in a build folder of its own with ``make final``
(6 threads, 8 minutes). The kit's deck was first run on a strip of the GDS from x 185 to 212 um over
the full height (the same deck as sign-off, back end only). On run A's GDS that strip gave its 12
markers, and on the new layout none. Then sign-off's drc check ran on the full GDS, ``signoff run
signoff/frc.toml --only drc`` (run drc_m2b, 41 minutes at ``-j 6``). The deck found no marker in
the back-end, front-end or well reports, and the GDS held to the database::

   pass gds/wires: 0 shapes of the database are missing from the GDS
   pass gds/cells: 0 cells differ between the GDS and the database
   pass deck: ran 590 KLayout rules
   fail pending/rule/M2.b: nothing fails under the pending row frc:drc:rule/M2.b: remove the row

The check's one failure was the row for M2.b in ``signoff/pending``. With that row removed, the
same check on the same GDS passed (``PASS  drc  3 of 3 items passed``, 38 minutes).

Because the buffers moved, the layout and timing checks were run again on the same layout,
``signoff run signoff/frc.toml --only placement,macros,grid,routing,antenna,lvs,corners,parasitics,
slack,clocks,electrical`` (run drc_m2b, 34 minutes at ``-j 6``). All eleven passed::

   PASS  routing      6 of 6 items passed, 1968 s
   PASS  lvs          13 of 13 items passed, 2057 s
   figures: ... cell_area_um2=2.1621e+06 ... setup_slack_ns=0.34235 hold_slack_ns=0.055313

=====================================  ====================  ====================  ====================
Figure                                 run A                 run B                 drc_m2b
=====================================  ====================  ====================  ====================
M2.b markers, full GDS                 12                    8                     0
other rules of the deck                none                  none                  none
router wire ends past the pins' edge   253                   not counted           0
router violations                      0                     0                     0
global route overflow                  477 tracks            497 tracks            495 tracks
setup, flow's final report             +0.419 / +0.344       +0.140 / +0.392       +0.423 / +0.328
hold, flow's final report (fast)       +0.072 / +0.049       not recorded          +0.042 / +0.083
setup / hold, sign-off                 +0.344 / +0.053       +0.100 / +0.052       +0.342 / +0.055
clock skew / port skew, sign-off       0.230 / 0.138         0.177 / 0.090         0.198 / 0.108
cells, utilization                     2.17 mm2, 64.7%       2.17 mm2, 64.7%       2.16 mm2, 64.5%
=====================================  ====================  ====================  ====================

Flow slack is in ns as clk_core / clk_sc, at the slow corner for setup and the fast corner for hold,
from the flow's final report (``6_1_fill_slack.txt``, with the flow's own extracted parasitics).
Sign-off's slack is the worst over the func, bypass and shift modes at the slow, typical and fast
corners, setup in func at the slow corner and hold in func at the fast one. The flow's hold on
clk_core reads +0.042 ns where sign-off reads +0.055. Sign-off's setup is 0.24 ns better than in
run B, which was built from the same scripts but for the move. The worst paths of the two runs were
not compared, so that gain is not explained here.

Not checked
-----------

The whole sign-off run was not repeated, so the function, logic, power, IR, constraint and record
checks were not run on this layout, and ``runs/signoff.csv`` still holds run B's figures. The strip of
GDS that the deck checked first was cut out flat, so markers at its two cut lines and inside the SRAMs
were not counted there. The count of wire ends past the pins' edge was made on the GDS with a small
KLayout script outside the project.
