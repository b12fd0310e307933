Supply bars of the north output buffer
======================================

The output buffers stand turned in the strip, so their Metal4 supply bars run east to west and the
strip's upright TopMetal1 straps reach them through via stacks (Metal4 to Metal5 to TopMetal1). The
project's IR solve of release 1.0 (``make ir`` on run F's layout, run record "Sign-off of the gated
block") met 2% on every rail but warned that on VDD two pins of blocks had metal that no wire or via
joins to a feed point, the largest part being 6.2% of the VDDARRAY! pin of lane 3's buffer. The solve
then takes that metal as joined to the rest of the pin inside the macro, so its figures say nothing
about those bars. The solver's own lines are in ``tools/logs/ir_macro_supplies.txt``.

What is not reached
-------------------

``make macro-supplies`` runs ``scripts/check_macro_supplies.tcl`` on ``6_final.odb``. It places every
supply pin shape of every macro on the die and counts it as reached when a via of its net lands on it
and that via, alone or through the vias stacked on it, meets a wire of the grid. On release 1.0 the 17
SRAMs have 51 supply pins with 1,824 Metal4 shapes, and 1,820 are reached. The four that are not all
belong to ``u_egress.g_lane[3].u_buffer.u_mem``:

=========  =====  ======================================  =========================
Pin        Net    Shape on Metal4 (um)                    In the abstract (um)
=========  =====  ======================================  =========================
VDD!       VDD    (148.445 3233.645) (195.490 3238.065)   (674.585 0) (679.005 47.045)
VDD!       VDD    (148.445 3251.325) (195.490 3255.745)   (692.265 0) (696.685 47.045)
VDDARRAY!  VDD    (58.520 3233.645) (142.080 3238.065)    (674.585 53.41) (679.005 136.97)
VDDARRAY!  VDD    (58.520 3251.325) (142.080 3255.745)    (692.265 53.41) (696.685 136.97)
=========  =====  ======================================  =========================

That buffer counts 40 of 40 on VSS!, 38 of 40 on VDD! and 30 of 32 on VDDARRAY!. The other 16 SRAMs
are reached on every shape.

In the kit's abstract of RM_IHPSG13_2P_256x32_c2_bm_bist every bar is a PORT of its own. VDD! and
VDDARRAY! are separate pins, VDD! on the bars below 47.045 um and VDDARRAY! on those above 53.41 um,
one pair every 17.68 um along the macro. The abstract covers Metal3 inside the macro and the gaps
between the bars on Metal4 with obstructions and draws no metal that joins two ports, so it gives no
path between them that we could count on for current. The two missing pairs are the last two at the
macro's far end, with no fed bar beyond them. We treat them as shapes that the grid must feed, as it
does every other bar.

Cause
-----

The grid script builds the strip's straps in a first pass and the buffers' via stacks in a second one.
The first pass trims each TopMetal1 strap at its last via. Lane 3's buffer covers the rows up to
3,261.89 um, 0.25 um under the core's top edge, so the three VDD straps over it (x 80.08, 120.08 and
160.08 um) have nothing to join north of the last VDD TopMetal2 strap and end at its top edge, y
3,224.84 um. The two bar pairs north of that are left without a strap above them when the second pass
adds its vias. The VSS straps go on to a VSS TopMetal2 strap at 3,250.34 to 3,262.34 um, and the VDD
straps beside the buffer (x 40.08 and 200.08 um) go on to the Metal1 rails of the rows there, so both
reach the core's edge. Lanes 0 to 2 stand far from the edges.

Fix
---

``flow/macro_supply_vias.tcl`` works on the routed database. It finds every Metal4 supply bar without
a via, extends each strap of the bar's net that lies within the bar's length until it encloses the new
stacks, and stacks vias from Metal4 to TopMetal1 where the strap crosses the bar. The ECO stage sources
it on release 1.0's database. The frozen grid script stays as it is.

The router has run signal wires on Metal5 across both bar pairs over the buffer's whole width, in the
space that the grid's stacks take on every other bar, for example ``rd_data[21]`` at y 3,236.84 to
3,237.04 um and ``g_entry[0].beat_q[126]`` at 3,253.22 to 3,253.42 um. A Metal4 to Metal5 via of the
grid's own size (108 cuts, 4.42 um tall) placed there shorts three of them, and the router's DRC check
reports three Metal5 shorts. The script therefore fits each stack into the free Metal5 height at the
crossing, with the Metal5 spacing to every wire kept, and moves no signal wire:

============  ============================  ========  ===========  ===============
Bar pair      Free Metal5 height (um)       Stacks    Via4 cuts    TopVia1 cuts
============  ============================  ========  ===========  ===============
y 3,233.645   3,234.34 to 3,236.60          3         60 each      12 each
y 3,251.325   3,253.66 to 3,255.74          3         48 each      12 each
============  ============================  ========  ===========  ===============

The VDDARRAY! bars get stacks under the straps at x 80.08 and 120.08 um, the VDD! bars under the strap
at x 160.08 um, and the three straps now end at y 3,255.75 um.

Runs
----

The trial ran on copies of the release's ``6_final.odb`` and ``6_final.sdc`` in a build folder of its
own. The script was sourced after ``read_db``, and the database was written back. The IR solves are the
Makefile's ``ir`` target on each copy (``make -o BUILD/final.done ir BUILD=... SIGNOFF_OUT=...``) with
run F's instance powers from its sign-off folder, 234.6 mW at 1.25 times the workload, as in run F.

=====================================  ==========================  ==========================
Figure                                 Release 1.0                 With the fix
=====================================  ==========================  ==========================
SRAM supply shapes reached             1,820 of 1,824              1,824 of 1,824
``make macro-supplies``                exit 1                      exit 0
Pins with metal not joined to a feed   2 on VDD                    none
VDD, worst drop                        16.53 mV, 1.38%             16.53 mV, 1.38%
VDD_SW, worst drop                     10.06 mV, 0.84%             10.06 mV, 0.84%
VSS, worst drop                        11.20 mV, 0.93%             11.20 mV, 0.93%
Lane 3 buffer, VDD! and VDDARRAY!      1.193033 and 1.193044 V     1.193034 and 1.193045 V
Router DRC check, buffer's north end   0                           0
Router DRC check, whole design         not run                     0
=====================================  ==========================  ==========================

The worst drops do not move, because the solve puts each macro's current on one point of its pin and
had already taken the unfed bars as joined inside the macro. The fix makes that connection real
through the grid. The drop along a bar inside the macro is not modelled, since the abstract gives no
resistance for it. The buffer's north end was checked over x 40 to 260 um and y 3,180 to 3,262.14 um.
The same script on the release's ``5_route.odb`` finds the same four bars, adds the same six stacks and
leaves the whole design with no DRC marker.

The check was seen to fail twice. On the release itself it exits 1 with the four shapes above. On a
copy of the fixed database with the VDD strap at x 160.08 um cut between y 1,078.6 and 1,085.1 um, over
the first VDD! bar of lane 1's buffer, it exits 1 with one shape::

   not reached: u_egress.g_lane[1].u_buffer.u_mem/VDD! VDD Metal4 (148.445 1079.665) (195.490 1084.085) um
   51 supply pins of macros, 1824 shapes, 1 not reached by the grid

A copy with one Metal4 to Metal5 via removed from a VSS bar of lane 0's buffer still passed, because
each VSS bar there is crossed by four straps and keeps three stacks.

Not run: sign-off on the fixed layout (its DRC deck on the GDS, LVS, and its own IR solve) and the
timing of the changed database. The fix adds only VDD metal over one macro and touches no signal wire
or cell, and the ECO stage's own sign-off covers these.
