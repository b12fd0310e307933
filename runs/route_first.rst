Detailed route
==============

These runs took the block from global route to a routed layout, a GDS and a first whole sign-off
run. The first trial used the netlist of run grt_tables, the later ones the netlist with the second
review's changes (F15 to F19, 120,277 logic cells).

First trial, netlist of grt_tables
----------------------------------

The committed global route (559 tracks of overflow, 0.0% of the die over capacity) went to the
router in a scratch folder. The first call stopped after 81 s with 147 violations, and a second call
from its wires left 11::

   Cut Spacing / Cut Short  TopVia1  VSS         72   ping-pong SRAMs' west edges
   Metal Spacing / Short    Metal2   signals     57   turned output buffers' pin edge, x = 199 um
   Cut Spacing              Via2     signal/rail 12   beside Metal1 rail via stacks
   Metal Spacing / Short    Metal5               6

The TopVia1 faults were in the grid, not in the router's wires. Where a region strap of VSS runs
across an SRAM's edge, the macro grid's Metal5 strap reached that strap with its own TopVia1 array
right beside the via stack of a Metal1 rail. ``flow/pdn.tcl`` now drops those 28 macro strap vias and
closes the 4 Metal5 gaps that were left between a rail's pad and a macro strap. The router's checker
then finds no fault on the grid (76 before).

Sign-off's grid check on the same layout found 2,000 VSS pins cut off. The bridges that join the
strip's VSS straps to the region's were searched 40 um inside the region, where no region strap
starts (they start at its first TopMetal1 strap), so none was drawn. ``flow/supply_pins.tcl`` now finds
them near the east edge and stops if there is none: 43 bridges.

A wider strip, filled to 85% of the region's fill, was tried against the overflow in the strip's
west column. Overflow rose from 559 to 782 tracks, so the strip keeps the same fill as the region.
A Metal2 reserve of 0.6 in place of 0.65 gave 508 tracks; it was not kept, since it only moves the
count.

New netlist
-----------

With the correlator, short segment and pending line end changes, synthesis gave 120,277 logic cells
and 15,699 registers. The die grew to 1,636.8 x 3,273.6 um at 62%. Global route:

=================  ==================  ==========================
Item               grt_tables          new netlist
=================  ==================  ==========================
overflow           559 tracks          537 tracks, 0.0% of die
setup clk_core     +0.256 ns           +0.499 ns
setup clk_sc       -0.022 ns           +0.342 ns
hold, fast         +0.097 ns           +0.096 ns
=================  ==================  ==========================

The clk_sc path went positive because the marker array is now read from an address register of
its own. The asynchronous reset paths into egress's read side had missed their 6 ns bound by
0.85 ns: that bound counted the input budget and the mean clock arrival (5.21 ns at the pin) into
the 6 ns, which left 0.8 ns for the wire. As for dp_power_good, each reset pin now has one period of
its own clock from the board's launch.

The router's first call left 45 violations, the stock antenna rounds 5, then 4, and a last call
with the wires of the named nets taken up left 2 or 3, all at the turned buffers' pin edges. Each
call after the first took 6 to 16 minutes. The remaining faults lie between neighboring pins that
are 0.51 um apart on an upright edge, where the horizontal tracks are 0.42 um apart, for example
A_BIST_DIN[2] against B_BIST_DIN[2] of buffer 0, each tied low by a tie cell of its own.

Three more faults came from the flow itself:

* The stock connection rules gave every fill cell VDD, so the final report found 31,698 pieces of
  VDD cut off. Fill cells in the switched region now join u_dp by name, in ``flow/fill_supplies.tcl``,
  so that every later global_connect gives them VDD_SW.
* That script read the domain script, which moved one always-on antenna diode (on scan_in[5]) out of
  the region after routing, into the gap between the two domains' rows. Sign-off then found the diode
  unplaced, scan_in[5] open with an antenna ratio of 238.9 against 200, and VDD shorted to VDD_SW
  through it. Cells no longer move once routed, diodes keep their place and take the supply where
  they stand, and always-on cells are moved to the strip's last site, not into the gap.
* A last call that took up wires without a new global route of those nets left one open. The
  global route of those nets is now redone first.

Neighboring SRAM pins that hold the same constant now share one tie cell, up to 8 pins within 8 um
(``flow/tie_groups.tcl``, 1,676 fewer tie cells), so that fewer separate nets meet at the buffers' pin
edges.

First whole sign-off run
------------------------

The whole ``signoff run`` on the trial layout of the new netlist took 53 minutes. It passed design,
size, structure, bench, coverage, crossings, equiv, rtl, gatesim, mutants, electrical, corners,
slack (setup +0.342 ns, hold +0.066 ns over every mode and corner), clocks, macros, sdc,
constrained and exceptions. It failed on the diode above (placement, grid, antenna, parasitics,
routing opens and shorts, lvs), on the two buffer pin faults (routing, drc M2.b, lvs shorts), on
power and ir (the workload was named without its seed) and on record (no runs/signoff.csv yet).
