Walking-one shift through the scan chains
=========================================

The 12 chains of the placed netlist now have a shift simulation of their own, ``make scan-walk``
(``scripts/scan_walk.sh`` with the testbench ``tests/scan/scan_walk_tb.sv``). It follows section 4.3 of
the Study on Design for Test in Open-Source VLSI Design Flows: every chain is flushed with zeros, and then
a single one is shifted into it, which must appear at its scan output exactly once, after exactly as many
shift clocks as the chain has registers. Sign-off does not trace the chains.

Setup
-----

The script first copies ``build/frc/placed.def`` (the ``3_place`` stage) and ``build/frc/scan_chains.txt``
into ``build/scan_walk/input``, so that a rebuild of the layout meanwhile does not change what is
simulated. OpenROAD reads the DEF and writes the Verilog netlist (``scripts/scan_walk_netlist.tcl``).

Verilator simulates the netlist with these cell models:

- Every combinational cell of the kit, generated from the pin functions of its typical Liberty by
  ``scripts/liberty_models.py`` into ``build/scan_walk/cells``. Once, by hand, all 60 of them with an
  output were compared with the kit's own Verilog models in Icarus over every input value, and none
  differed.
- ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2`` and the clock gate ``sg13g2_slgcp_1``, written by hand in
  ``tests/scan/cells`` from their Liberty ``ff`` group and state table, since the generator leaves
  sequential cells out.
- The four SRAMs as stubs with their outputs low, generated from their Liberty pins. They hold no scan
  register, and with ``scan_en`` high no flop takes its functional input.

The testbench holds ``test_mode`` and ``scan_en`` at 1 and both resets inactive, and runs clk_core and
clk_sc at 40 ns. A rail model raises ``dp_power_good`` 200 ns after ``dp_power_en`` rises, and the first
shift waits for it. Every flop starts from a random value (``+verilator+rand+reset+2``, seed 1). The
lengths are counted from the order file, whose positions must run from 0 without a gap.

The sequence is a flush of 1,451 clocks (the longest chain and 16 more), then one walk per chain in
turn, each of the chain's length and 64 more clocks with all 12 outputs watched, then a drain of 1,499
clocks. The input changes and the outputs are sampled at the falling edge. A chain passes when its one
arrives once, on its own output, after exactly its length in shift clocks, with no other one on any
output during its walk and none from it in the drain. ``dp_power_en`` is checked at 1 at every sample
(design review finding F3). The run exits non-zero on any miss.

Result
------

The netlist has 130,797 instances, 15,215 of them scan flops (15,043 ``sg13g2_sdfrbpq_1`` and 172
``sg13g2_sdfrbpq_2`` after resizing). All 12 chains passed, and ``dp_power_en`` was 1 in all 18,933
shift cycles::

   PASS chain  0  length  1435  one seen once after  1435 shift edges
   PASS chain 11  length   716  one seen once after   716 shift edges
   PASS dp_power_en at 1 in all 18933 shift cycles
   12 passed, 0 failed

=======  ==========  ========  ======  ==============
Chain    Domain      Clock     Length  Walking one
=======  ==========  ========  ======  ==============
0        always on   clk_core  1,435   pass
1        u_dp        clk_core  1,306   pass
2        u_dp        clk_core  1,306   pass
3        u_dp        clk_core  1,307   pass
4        u_dp        clk_core  1,306   pass
5        u_dp        clk_core  1,307   pass
6        u_dp        clk_core  1,306   pass
7        u_dp        clk_core  1,306   pass
8        u_dp        clk_core  1,307   pass
9        u_dp        clk_core  1,306   pass
10       u_dp        clk_core  1,307   pass
11       always on   clk_sc    716     pass
=======  ==========  ========  ======  ==============

On 4 cores the whole run took 299 s: 291 s up to the end of the Verilator build (about 5 s of it for
writing the netlist) and 8 s of simulation (758 us of simulated time). The same build also passed with
seeds 2 and 3 for the random start. ``make scan-walk`` then ran the script on a newer placement of the
same design (its DEF copied at that time), with the same lengths and the same result, in 333 s.

A bad input
-----------

The check was run once on a copy of the same netlist with three faults put in by hand:

- In chain 2 the scan inputs of positions 100 and 101 were swapped, so position 100 loops on itself and
  the chain is one register short.
- In chain 5 the scan input of position 600 was tied to 0, which cuts the chain.
- The test_mode input of the OR gate that drives ``dp_power_en`` was tied to 0, which puts back the fault
  of finding F3.

It was simulated with the same script (``NETLIST`` and ``CHAINS`` set to the copy and the order file),
and the run exited 1 with::

   FAIL chain  2  length  1306  one first seen after  1305 shift edges (0 is never), 0 other ones
   FAIL chain  5  length  1307  one first seen after     0 shift edges (0 is never), 0 other ones
   FAIL dp_power_en low in 18418 of 18933 shift cycles
   10 passed, 2 failed
   scan_walk: FAIL

The other ten chains passed. ``dp_power_en`` then follows its scanned flop, which started at 1 from the
random values, so the rail came up and the flush took the enable low.

Not checked
-----------

- Timing. Cells have no delays, so the run says nothing of hold on the scan paths, which the sign-off run
  checks at both corners.
- Unknown values. Verilator has two states, so an X that the kit's own models would spread is not seen.
- The capture cycle (``scan_en`` low) and the SRAMs' contents.
- Entry into test mode. ``test_mode`` and ``scan_en`` are 1 from the start, and Verilator folds them
  into the netlist as constants.
- The netlists after the clock tree and routing. Each needs its DEF in place of ``placed.def``.

The order inside a chain was not checked at first: the walk proved each chain's length and its ports only.
Run scan_walk_order below adds that check.

Later runs
----------

Since run route_first the script reads ``build/frc/final.def``, the routed layout with its fill, and
CI runs it there. On the frozen netlist the 12 chains hold 721 to 1,467 flops and all pass, with
dp_power_en at 1 in every shift cycle (run signoff_first).

Order inside each chain
-----------------------

The walk now also holds the order of the registers in every chain to the order file that the stitch writes
at placement (``scan_chains.txt``, one line per register with its chain, position and instance name).
``scripts/scan_flop_refs.py`` finds every scan flop of the simulated netlist (``sg13g2_sdfrbpq_*``) and
writes an include that ties the Q output of each one, by its instance name, to one bit of a vector in the
testbench, with the list of names beside it. The testbench reads that list and the order file at the start
and maps every line of the file to its flop. It fails when the file names an instance that is no scan
flop of the netlist, names one twice, or leaves a scan flop of the netlist on no chain.

During the walk of a chain, after k shift edges the one must stand in the flop that the file puts at
position k - 1 and in no other scan flop of the block, and after the chain's length in none. Every scan
flop must hold 0 at the end of the flush and in every cycle of the drain. A chain passes only when the
walking one arrives at its output on time and was in order at every one of its positions.

Since the names are read at run time, one build can check another order file. ``scripts/scan_walk_swapped.sh``
copies the order file into ``build/scan_walk/swapped`` with two neighbouring positions of one chain traded
(chain 5, positions 600 and 601, unless CHAIN and POSITION say otherwise), runs the built simulation on the
copy and passes only when that chain alone fails, on its order and on nothing else.

Run scan_walk_order
~~~~~~~~~~~~~~~~~~~

``scripts/scan_walk.sh`` ran with ``SOURCE`` set to the main checkout's ``build/frc`` and ``JOBS=2``, so it
copied that routed ``final.def`` and its ``scan_chains.txt`` into ``build/scan_walk/input`` and wrote the
netlist from the DEF as before. The netlist holds 15,699 scan flops (15,318 ``sg13g2_sdfrbpq_1`` and 381
``sg13g2_sdfrbpq_2``), and the order file names each of them once. All 12 chains passed, in order at every
position::

   PASS chain  0  length  1467  one seen once after  1467 shift edges, in order in all 1467 registers
   PASS chain 11  length   721  one seen once after   721 shift edges, in order in all 721 registers
   PASS order file names all 15699 scan flops once, none kept a one after the flush or its walk
   PASS dp_power_en at 1 in all 19481 shift cycles
   12 passed, 0 failed

=======  ==========  ========  ======  =====================
Chain    Domain      Clock     Length  Walk and order
=======  ==========  ========  ======  =====================
0        always on   clk_core  1,467   pass
1 to 9   u_dp        clk_core  1,351   pass
10       u_dp        clk_core  1,352   pass
11       always on   clk_sc    721     pass
=======  ==========  ========  ======  =====================

The whole run took 623 s on 2 cores: 613 s up to the end of the Verilator build and 10 s of simulation
(779 us of simulated time). A first run of the same check, before a function of the testbench was moved
and one message rewrapped, printed the same lines in 676 s. The earlier runs took 291 s to build on 4
cores, and how much of the longer build is due to the 15,699 references rather than to the halved core
count and the load on the machine was not measured.

The swapped copies
~~~~~~~~~~~~~~~~~~

``scripts/scan_walk_swapped.sh`` then ran on the same build (about 10 s). It traded
``u_dp.g_pair[1].u_warp.high_a[77]$_DFF_P_`` and ``u_dp.g_pair[1].u_warp.high_a[76]$_DFF_P_`` at positions
600 and 601 of chain 5 in a copy of the order file. The lengths still agree, so the walk alone would have
passed it, but the order check failed that chain and no other::

   chain 5 shift 601: one expected in u_dp.g_pair[1].u_warp.high_a[76]$_DFF_P_ (position 600), found in u_dp.g_pair[1].u_warp.high_a[77]$_DFF_P_ (chain 5 position 601)
   chain 5 shift 602: one expected in u_dp.g_pair[1].u_warp.high_a[77]$_DFF_P_ (position 601), found in u_dp.g_pair[1].u_warp.high_a[76]$_DFF_P_ (chain 5 position 600)
   FAIL chain  5  length  1351  one first seen after  1351 shift edges (0 is never), 0 other ones, 2 of 1351 registers out of order
   11 passed, 1 failed
   scan_walk_swapped: the swap is found

With ``COPY=netlist`` the script leaves the order file alone and rewires a copy of the netlist instead, so
that the same two registers change places in the chain: ``high_a[76]`` takes its scan input from position
599, ``high_a[77]`` from ``high_a[76]``, and position 602 from ``high_a[77]``. That copy needs a build of
its own (555 s to build and 11 s to simulate on 2 cores, 9.5 minutes with the script), and it failed the
same way::

   chain 5 shift 601: one expected in u_dp.g_pair[1].u_warp.high_a[77]$_DFF_P_ (position 600), found in u_dp.g_pair[1].u_warp.high_a[76]$_DFF_P_ (chain 5 position 601)
   chain 5 shift 602: one expected in u_dp.g_pair[1].u_warp.high_a[76]$_DFF_P_ (position 601), found in u_dp.g_pair[1].u_warp.high_a[77]$_DFF_P_ (chain 5 position 600)
   FAIL chain  5  length  1351  one first seen after  1351 shift edges (0 is never), 0 other ones, 2 of 1351 registers out of order
   11 passed, 1 failed
   scan_walk_swapped: the swap is found

Before and after:

==========================================  ====================  ========================
Input                                       Walk alone            Walk with order check
==========================================  ====================  ========================
netlist and order file as written           12 passed             12 passed
order file with positions 600 and 601       12 passed             11 passed, chain 5 fails
of chain 5 traded
netlist with the same two registers         12 passed             11 passed, chain 5 fails
rewired
==========================================  ====================  ========================

The "walk alone" column of the two bad copies is read from the same runs, whose walk verdict for chain 5
(one seen once after 1,351 shift edges, no other ones) is the old pass condition.

dp_power_good and the scan outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout flow has no rail status bound from dp_power_good to the scan outputs (constraints, "Test
controls in the layout flow"; run record "Sign-off of the gated block", section "The rail status miss").
That false path rests on two facts, and the walk now asserts both on the final netlist:

* In shift the pin reaches no scan output. The bench holds dp_power_good low from the middle of each
  chain's walk to the end of its window, so that every one arrives at its scan output with the pin low,
  and counts those arrivals.
* With scan_en low every scan output reads 0. After the drain every register is shifted to 1, then
  scan_en goes low for 16 cycles while the pin toggles every two cycles, and each output is read 1 ns
  after each falling edge.

On the layout of fixes 1 and 2 of that record (commit b9da014) the walk passed, 419 s on 3 cores::

   PASS all 12 arrivals seen with dp_power_good low
   PASS every scan output at 0 in all 16 cycles with scan_en low, dp_power_good toggled
   PASS dp_power_en at 1 in all 19477 shift cycles

``scripts/scan_walk_rail.sh`` breaks a copy of the netlist and passes only if the walk fails as it must:

* ``BREAK=pin``: ``scan_stitch.scan_open``, the clamp enable of the switched chains' scan outputs, takes
  the raw pin in place of the clamp enable that test_mode holds open::

     FAIL chain  1  length  1351  one first seen after     0 shift edges (0 is never), 0 other ones, 0 of 1351 registers out of order
     ... the same for chains 2 to 10 ...
     FAIL 2 of 12 arrivals seen with dp_power_good low
     2 passed, 10 failed
     scan_walk_rail: the pin at the switched scan outputs is found on all 10 switched chains

* ``BREAK=scan_en``: chain 0's output gate ``scan_stitch.shift_gate_0`` takes 1 in place of scan_en::

     PASS all 12 arrivals seen with dp_power_good low
     FAIL a scan output not 0 in 16 of 16 cycles with scan_en low
     12 passed, 0 failed
     scan_walk_rail: scan_out[0] with scan_en low is found

Each copy needs a build of its own (about 7 minutes on 3 cores), so the two breaks are run by hand and
recorded here, not in CI; the walk itself, with both assertions, runs in CI on every landing. The
combination of scan_en high with test_mode low is no test state (integration notes, Scan test), and
neither the walk nor any sign-off mode reads the scan outputs in it.

What the order check leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Only the cells named ``sg13g2_sdfrbpq_*`` are looked for. A register of any other cell would be reported
  as a name of the order file that is no scan flop, and a non-scan register that is not in the file would
  go unnoticed by this check.
- The order file and the DEF are still taken from the same build folder. A DEF from another placement
  would now fail the order check instead of passing unseen.
- ``make scan-walk`` runs the same script on the worktree's own ``build/frc``. It was not run that way here,
  because this worktree has no routed layout of its own.

