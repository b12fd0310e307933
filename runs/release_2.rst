Release 2.0
===========

Release 2.0 is release 1.1's netlist laid out again from the floorplan on. The RTL does not change.
Two things differ from 1.1. The die shrinks to the smallest outline that starts at the specification's
62%, because 1.0 kept the outline frozen with the 120,277-cell netlist (README, section RTL freeze).
Spare cells are placed in both domains, so that a later functional change can be made in the metal
layers alone. 1.1's own record says that its rail flag could not be such a change, because the block had
no spare cells.

Releases 1.0 and 1.1 stay buildable as released. 2.0's layout settings (``flow/frc_2``) include 1.0's and
replace two hooks: the floorplan, and the step after the first global placement, which now places the
spare cells before the scan chains are stitched. Its build is ``build/frc_2``, and ``make frc-2`` builds it.

Spare cells
-----------

The plan below was written down before the first placement run of 2.0. ``flow/frc_2/spare_plan.tcl``
holds it as data, which both the floorplan (to count the spares' area) and the placement hook read.

Which cells
   A gate group is two nand2, two nor2, two inverters, one a21oi and one o21ai, all of drive 1. These
   make any small two-level change, a mux (a21oi with an inverter, or two nand2 and a nand2), or a set or
   clear term on a next-state line. Spare flops are scan flops with an asynchronous reset
   (``sg13g2_sdfrbpq_1``), the same cell as every register of the block, so that a new register can take
   a reset and stay on a scan chain.

How many and where
   Sites are anchored on the cells of the unit that they serve, after the first global placement. A
   site with several clusters cuts its unit's cells along their long side into equal slices and puts
   one cluster at the center of each. The detailed placer then legalizes them there.

   ============  ===========  ==========================================  ========  ========  =====
   Site          Domain       Anchor cells                                Clock     Clusters  Flops
   ============  ===========  ==========================================  ========  ========  =====
   power_ctrl    always-on    the power controller                        clk_core  3         4
   ingress       always-on    ingress                                     clk_core  1         2
   bypass        always-on    bypass                                      clk_core  1         1
   egress_write  always-on    egress's write side and markers             clk_core  1         1
   egress_read   always-on    egress's read side                          clk_sc    1         1
   clamps        always-on    the clamps                                  clk_core  1         0
   pair_0 to 3   switched     each neighbor pair, one site a pair's band  gated     3 each    3 each
   ============  ===========  ==========================================  ========  ========  =====

   That is 20 gate groups (160 gates) and 21 flops, 64 gates and 9 flops of them in the strip. The
   power controller's site is the largest, because the next known change is there (see below).

How they are tied
   Every spare gate input and every spare flop's D pin goes to a tie-low cell, and every spare flop's
   reset to a tie-high cell, eight pins a tie cell at most (the kit's fanout limit). Tie cells belong to
   their cluster and its domain, and gate outputs stay open. Spare gates and their tie cells are set
   dont-touch, so that repair neither removes nor resizes them.

Spare flops
   The scan shift testbench expects every scan flop on a chain, and sign-off's constrained check fails
   a flop whose clock is tied. Each spare flop therefore takes its domain's clock (the clk_core or
   clk_sc port in the strip, the datapath's gated clock in the switched region) before the clock tree
   is built, so that it becomes a leaf of the tree like any register, and scan_en. The stitch, which
   runs right after the spares are placed, takes them into their own domain's chains by position.
   Spare flops are not dont-touch, because a dont-touch flop stops the clock tree builder.

Names and counting
   Spares are named ``spare.SITE.cN.CELL`` in the strip and ``u_dp.spare.SITE.cN.CELL`` in the switched
   region, so that every script that sorts cells by domain puts them there and a pattern finds them.
   They are not in the synthesized netlist, so the logic cell count leaves them out. The floorplan counts
   their area, 1,254 um2 in the strip and 1,807 um2 in the switched region.

The power-up fix
   The next functional change is the power-up restart of the design review's newest finding, a
   metal-only ECO on 2.0's spares near the power controller. The cells that it would use are listed
   in the section on the power-up miss.

Outline
-------

The floorplan step prints the starting utilization: the netlist's cells with every flop at its scan
size, the spares and the macros, over the core after its margins and row floors. The die is the
smallest 2:1 outline on the 4.8 um step that starts at 62.0% or below.

.. code-block:: text

   frc floorplan: spares 1254 um2 always-on, 1807 um2 switched; a die 1617.6 um wide would start at 62.07%
   frc floorplan: cells 1953485 um2, macros 1228552 um2, core target 5132317 um2 at 62.0%
   frc floorplan: die 1622.40 x 3244.80 um, core 10.08 11.34 1612.32 3231.90, 61.67% of the core at the start

The die, 1,622.4 x 3,244.8 um = 5,264,364 um2, went into ``signoff/frc_2.toml`` as a goal on
die_area_um2 before the first placement run.
