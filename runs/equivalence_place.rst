Equivalence of the placed netlist
=================================

The equivalence checker now proves the netlist of the last placement stage equal to the RTL, through a
make target kept with the tool settings (Tools, section Equivalence). The reference is the
RTL with top ``frc``, the SRAMs compared at their pins only and ``scan_out`` left out. The netlist is
written from ``3_6_place_repair_timing.odb`` by the router, and a copy of it has ``scan_out`` turned
into a wire, because the RTL ties those outputs low while the stitched chains drive them. The check
lists both clocks, holds ``scan_en`` at 0 and leaves ``test_mode`` free. Synthesis now also writes its
inner stages into ``build/frc/synth/stages``, and the checker takes them as hints.

Synthesis with the stages gave the same netlist byte for byte as before (116,540 cells, sha256
``0100c647...``), in 27 s on 3 threads. A clean checkout after the scan chains were stitched gave that
same netlist again.

Results
-------

=======================================================  ===================  ==========  ================
Netlist                                                  Result               Check time  Whole target
=======================================================  ===================  ==========  ================
Current build, repaired placement, chains not stitched   proved equivalent    215 s       by hand
Clean checkout, repaired placement, chains stitched      proved equivalent    226 s       7 min 22 s
Clean checkout, placement before repair                  proved equivalent    30 s        32 s
Current build with one gate's inputs swapped             difference, exit 1   323 s       by hand
=======================================================  ===================  ==========  ================

The whole target in a clean checkout ran synthesis, floorplan and placement on 3 threads before the
check. Each check compared 133 outputs and 3,980 SRAM pins, peaked at 1.8 GB and used 3 threads. The
run on the current build used the same job file as the target writes, started by hand before the target
was in the Makefile.

The bad input was a copy of the current build's netlist in which the ``A1`` and ``B1`` nets of one
``sg13g2_a21oi_1`` in egress (``_07349_``) were swapped. The checker found a difference at the write
enable of output buffer 0, after 898 cycles, named that gate as the one change that mends it, and
exited 1, so the target fails on it.

Not checked
-----------

- The scan path, because ``scan_en`` is held at 0. The chains are checked by the scan shift simulation.
- Glitches on clocks and resets and the crossings between the two clocks, which the checker leaves out
  when several clocks are listed.
- Values that the RTL leaves unknown. The warp filter's window read past its end (an index of 12 to
  15 into its 12 positions) gives an unknown in the reference, so any value of the netlist there
  passes. The RTL assertion ``warp_index_in_range`` in ``frc_warp`` backs this don't-care: at every
  valid window sample all eight indices lie in 0 to 11, and it runs in every bench run and in the
  switched region's unit test, where a copy of the RTL with one index one too high fails it. In a cycle
  without a valid sample the read's value reaches no port, because egress writes only valid beats.
- The SRAMs' contents and timing. Only their pins are compared.
- Four reference registers that nothing reads have no partner in the netlist, which changes no output.

On the repaired placement the hints from synthesis did not settle 177 to 225 of the 4,116 compare points
within their share of the time, and the main search settled them. Before repair they served in full, so
the check took 30 s. The run after clock tree and routing is not covered yet.
