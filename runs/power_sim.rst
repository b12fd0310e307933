Power-down and power-up simulation of the final netlist
=======================================================

This is the second result that the requirements ask for beyond closure: the routed netlist simulated in
four states through a power-down and a power-up, with every output of the switched region unknown while
its rail is off. ``make power-sim`` runs it (``scripts/power_sim.sh`` with the testbench
``tests/power/power_tb.sv``). The design now has clock gates throughout, and this record covers the
simulation on a clock-gated netlist. It was run on a trial layout of the gated RTL, which has neither the
clamps that close at the fall of dp_power_good, nor the reset of the datapath's output stage, nor the AND
with scan_en at the scan outputs. On that netlist the planned sequence passes and the rail loss and the
stale data at the opening clamps fail as before. It was then run on the integrated layout of the
project at commit be90fb8 (``build/frc/final.v`` and ``final.def`` of 08:51 UTC), which has all three
changes. There the planned sequence and the rail loss pass, a broken clamp fails, and the stale data at
the opening clamps still fails, because the pipeline gates load the newly reset output registers again
at the first edge after the reset.

Setup
-----

The script copies the netlist and its DEF into ``build/power/input`` first (``NETLIST`` and ``DEF``, or
``POWER_NETLIST`` and ``POWER_DEF`` for make, take other files). The cells are modelled as in the scan
shift: combinational cells from the kit's typical Liberty (``scripts/liberty_models.py``), the scan
flops and the clock gate by hand in ``tests/scan/cells``, and the four SRAMs from the kit's own
functional models. The simulator runs without specify blocks, so every cell has zero delay. The netlist
starts from unknown values and the bench resets it.

The clock gate model follows the statetable of sg13g2_slgcp_1 in the kit's Liberty: the latch is open
while CLK is low and then takes GATE or SCE, it holds while CLK is high, and GCLK is CLK and the latch.
With SCE on scan_en, shift clocks every flop behind a gate.

``scripts/power_forces.py`` reads the netlist and the DEF and writes the forces and the watch lists into
``build/power/gen``. A cell is switched when its name starts with ``u_dp`` or when the DEF connects it
to VDD_SW, in the special nets or in the ordinary nets, which hold the cells that the scan stitch adds
after the power grid. The generator also checks the netlist against the DEF, and the bench fails at its
start when one of these checks finds anything:

- every cell of the netlist is on VDD or VDD_SW in the DEF,
- no cell named ``u_dp`` is on VDD, and every clamp is on VDD alone,
- every cell on VDD_SW in the DEF, fill cells aside, is in the netlist and forced,
- every switched net that leaves the region reaches only the data pin of a clamp, and none reaches a
  port.

Synthesis swaps the inputs of some clamps and gives 31 of them the stronger and2_2 cell, so a clamp is
any two-input AND named as one whose enable, the input that does not come from the region, is listed in
``clamp_enables.txt``.

==================================================================  ========  ==========
Item                                                                Trial     Integrated
==================================================================  ========  ==========
switched cells named ``u_dp``                                       107,055   107,275
other cells on VDD_SW in the DEF, mostly buffers and inverters      15,124    15,648
forced output nets                                                  122,710   123,454
switched flops                                                      13,519    13,519
switched clock gates, their latches set unknown                     60        60
always-on clock gates                                               278       278
switched SRAMs, their words and read registers cleared              13        13
clamp gates (``u_clamp`` and the 10 scan output clamps)             141       141
always-on flops                                                     2,188     2,188
switched nets that reach an always-on cell other than a clamp       0         0
cells without a supply, on the wrong supply, or on VDD_SW unforced  0         0
==================================================================  ========  ==========

The earlier generator read only the special nets, so it missed the 10 scan input buffers of the
switched chains, which the trial's DEF puts on VDD_SW in the ordinary nets (122,169 switched cells
against 122,179). They only drive switched flops, so nothing that was checked depended on them.

The region counts as lost from the first fall of dp_power_en or dp_power_good, with no hold-up, and it
stays unknown until the power-up reset of ``u_dp`` ends. While it is lost every switched output net is
forced unknown, and each switched flop output, clock gate latch, SRAM word and read register is set
unknown. The forces are released at the falling clk_core edge before the edge at which the power
controller's reset release register rises, with the flops, latches and SRAMs still unknown. The reset
has been held low through the off state and the settle count, so it clears the 632 switched flops that
have one as the rail comes up (760 on the integrated netlist, whose output registers have one too). The bench writes 0 into every switched flop whose reset pin reads 0 at
the release, because the simulator applies an asynchronous reset only on an edge of its pin. So each
power-up of the trial netlist ends with the reset values known and 12,887 of 13,519 switched flops
unknown (12,759 on the integrated one), and 40 cycles later 12,765 are still unknown on both, since no
data has reached them. The release comes 18 cycles later than
in the earlier bench, which released the region as soon as both dp_power_en and dp_power_good were high.

A plusarg ``hold_cycles`` delays the loss by that many clk_core cycles after the fall, to measure how
much hold-up the rail needs on a netlist whose clamps wait for the synchronized fault. It is no longer
one of the default runs. Once the clamps close at the fall of the pin, the strip sees the same zeros
from the clamps whether the region is still valid or already unknown, so a later loss tests nothing
that the loss at the fall does not. The rail model is the bench's own (``tb/frc_rail.sv``):
dp_power_good rises 400 ns after dp_power_en and falls 3,000 ns after it.

The checks, at the falling edge of each clock unless stated:

- Every clamp output and dp_power_en is known in every clk_core cycle from the end of reset.
- No always-on flop that has held a known value since reset becomes unknown again.
- Every gated clock is known 1 ns after each rising edge of clk_core and of clk_sc, the always-on gates
  from the end of reset and the switched gates while the region is on. A gate whose latched enable is
  unknown gives an unknown clock, which the flop models take as an edge, so without this check such a
  clock would go unseen.
- The ports m_axis_tvalid, m_axis_tlast, m_axis_tuser, dp_power_en and the clamped scan outputs 1 to
  10 are known in every clk_sc cycle from reset. m_axis_tdata and scan outputs 0 and 11, which come
  from flops without a reset, count from their first known value.
- Every data beat matches the expected beat in order, tdata, tlast and tuser bit 1 included. A bypass
  beat carries the acquired sample in both halves of each lane, and an interpolated beat the reference
  model's synthesized sample (``tb/frc_model.sv``, the Catmull-Rom table), with pair 0 taking line 0 on a
  transmit's first group. Every beat sent from a power-up until the state reads FUNCTIONAL, the reload
  included, must come out as a bypass beat.
- Status beats are well formed, and a STATUS request at each step reads the expected state and
  TABLE_FULL. POWERED_UP, POWERED_DOWN and, after the loss, RAIL_FAULT must each be seen.
- After the loss, the beats of the cut transmit may stop at any point, followed by exactly one empty
  line end.

Lines are 64 samples, three groups make a transmit (GROUPS = 3), and m_axis_tready is always 1. Each
line is a smoothed random pattern moved by a random fraction of a sample against the line before it in
each segment, so that the offsets spread over the table.

Sequence
--------

Run ``planned`` is the requested power-down. Its phases, the same on both netlists, in clk_core cycles:

=============================================================  ============  ======
Phase                                                          Cycles        Length
=============================================================  ============  ======
reset, two bypass transmits with the rail off                  0 to 459      459
first power-up (CONTROL set, region released at 532)           459 to 590    131
table load, with a bypass transmit before and after            590 to 1404   814
two functional transmits, CONTROL cleared in the second        1404 to 1790  386
requested power-down at the boundary (region lost at 1891)     1790 to 2322  532
two bypass transmits with the rail off                         2322 to 2754  432
power-up (region released at 2827)                             2754 to 2884  130
reload in two halves, a bypass transmit after each             2884 to 3573  689
four functional transmits                                      3573 to 4585  1012
=============================================================  ============  ======

The region is lost at cycle 1891, when dp_power_en falls, and dp_power_good follows 375 cycles later.
Run ``rail_loss`` drops dp_power_good at sample 30 of the second group of a functional transmit and
keeps it low, then powers down, sends two bypass transmits, powers up, reloads and sends two functional
transmits. Run ``quiet_loading`` is ``planned`` with no data beat between the first power-up and
functional mode, and ``partial_table`` a first power-up whose only loading traffic is sent when 40 of
the 64 phases are loaded.

Results
-------

The whole target on each netlist, one ``make power-sim`` at a time, the simulator on two threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Trial netlist of the gated RTL
     - Integrated layout, commit be90fb8
   * - planned
     - pass, 41 s
     - pass, 47 s
   * - rail_loss
     - fail, 48 s: every clamp output unknown for the 4 cycles before the clamps close
     - pass, 42 s: no unknown clamp output, RAIL_FAULT and POWERED_DOWN seen, the cut line closed by one
       empty line end
   * - quiet_loading
     - fail, 41 s: 137 clamp outputs unknown for 130 cycles as the clamps open, 9 scan outputs at the
       port in 156 clk_sc cycles
     - fail, 41 s: 137 clamp outputs unknown for 130 cycles as the clamps open, every port known
   * - partial_table
     - fail, 14 s: 32 clamp outputs unknown for 146 cycles as the clamps open
     - fail, 17 s: 32 clamp outputs unknown for 146 cycles as the clamps open
   * - models and forces
     - 17 s
     - 18 s
   * - whole target
     - 161 s (2 min 40 s for make)
     - 165 s (2 min 44 s for make)

The trial netlist is a copy of the routed layout of the gated RTL that was built beside the project
(``final.v`` and ``final.def``, read-only), taken before the three changes above. The same netlist with
the earlier generator and bench gave the same results for ``planned`` (pass, 53 s) and ``rail_loss``
(fail, the same 4 cycles), so the clock gates themselves change no outcome. The trial's first whole run
also had ``rail_loss`` with ``hold_cycles`` = 4, which passed in 34 s, so that netlist needs 4 cycles
(32 ns) of hold-up after the fall, as the ungated one did. The integrated layout was copied when its
final.done appeared (08:51 UTC). A build of main nine minutes earlier gave the same four results. Times
are from a shared machine, and the integrated run overlapped another simulation for about a minute.

The planned sequence on the trial netlist::

   RAIL lost at cycle 1891 (dp_power_en 0, dp_power_good 1): 122179 switched cells forced unknown
   STATUS after the requested power-down: word 06000204
   RAIL back at cycle 2827, half a cycle before the datapath reset ends: 122179 switched cells released, 12887 of 13519 switched registers unknown
   STATUS power-up: word 08000201
   STATUS after the reload: word 0a000206
   BEATS 1536 bypass and 1152 interpolated data beats matched, 20 status beats, 0 cut beats missing, 0 cut line ends
   UNKNOWN clamp outputs in 0 cycles, always-on registers in 0 of 4560 clk_core cycles, ports in 0 of 5471 clk_sc cycles
   GATES gated clocks unknown in 0 samples
   POWER PASS

Rail loss in mid-transmit
-------------------------

On the trial netlist dp_power_good falls at cycle 1691 and the region is unknown from that cycle, but
the clamps close only at the fourth clk_core edge after the fall, when the synchronized fault reaches
the power controller. In those four cycles every clamp output is unknown and the values reach egress::

   RAIL lost at cycle 1691 (dp_power_en 1, dp_power_good 0): 122179 switched cells forced unknown
   POWER FAIL cycle 1691 (13528.0 ns) clamp outputs unknown (dp_power_en 1) 141: scan_stitch.clamp_1 ...
   POWER FAIL cycle 1692 (13536.0 ns) always-on registers unknown 131: u_egress.egress_data[0]$_DFF_P_ ...
   POWER FAIL cycle 1693 (13540.4 ns) gated clocks unknown: 5 always-on, 0 switched
   UNKNOWN clamp outputs known again at cycle 1695, after 4 cycles
   POWER FAIL cycle 1697 (13572.7 ns) beat with unknown bits: 44da321a5a115eec697c3c2034893489 last x user xx

The unknown valid bit spreads into the write side of the output buffer and from there into the enables
of the egress clock gates, 258 of them unknown by cycle 1696. No beat comes out after it, the
always-on registers stay unknown for the rest of the run (29,270 of 30,936 cycles), and every later
check fails with it. The fix is the clamp enable taken from the pin itself, which the interface now
describes. To see that the bench accepts that fix before a layout with it existed, a copy of the trial
netlist was edited by hand so that each of the 141 clamp enables is ANDed with dp_power_good (the
test_mode term left out, the new gates put on VDD in a copy of the DEF). ``rail_loss`` then passed in
43 s, with no unknown clamp output, RAIL_FAULT and POWERED_DOWN seen, 169 cut beats missing and the
cut line closed by one empty line end. The integrated layout gives the same figures (1,536 bypass and 599
interpolated beats matched, 169 cut beats missing, one cut line end)::

   RAIL lost at cycle 1691 (dp_power_en 1, dp_power_good 0): 122923 switched cells forced unknown
   STATUS after the rail loss: word 08000204
   BEATS 1536 bypass and 599 interpolated data beats matched, 18 status beats, 169 cut beats missing, 1 cut line ends
   UNKNOWN clamp outputs in 0 cycles, always-on registers in 0 of 4350 clk_core cycles, ports in 0 of 5219 clk_sc cycles
   POWER PASS

Stale data at the opening clamps
--------------------------------

The clamps open at the first transmit boundary with a full table. In the trial netlist the output
register of ``u_dp`` has no reset and, behind its gate, holds the value of the cycle after the last
beat. If no data beat has passed the datapath since the power-up (run ``quiet_loading``), or the last
ones were interpolated with phases not yet loaded (run ``partial_table``), the register is unknown when
the clamps open, and egress loads it into its data register while the valid bit is 0::

   POWER FAIL cycle 850 (6800.0 ns) clamp outputs unknown (dp_power_en 1) 137: scan_stitch.clamp_1 scan_stitch.clamp_10 ...
   POWER FAIL cycle 850 (6801.4 ns) output ports unknown: tvalid 0 tlast 1 tuser 01 dp_power_en 1 scan_out 1xx0xxxxxxx0 tdata ...
   POWER FAIL cycle 851 (6808.0 ns) always-on registers unknown 128: u_egress.egress_data[0]$_DFF_P_ ...
   UNKNOWN clamp outputs known again at cycle 980, after 130 cycles

With the gates, all 128 data bits and 9 of the 10 scan output clamps are unknown in ``quiet_loading``,
against 48 bits on the ungated netlist, because the gated register no longer follows the idle pipeline.
The same nine scan outputs are unknown at the port for 156 clk_sc cycles, since those switched chains
end in flops without a reset. In ``partial_table`` the synthesized halves of lanes 0 and 3 (32 bits)
are unknown for 146 cycles. No beat is wrong in either run
(1,152 and 192 interpolated beats matched). The reset of the output stage and the AND with scan_en at
the scan outputs were meant as the fixes.

On the integrated layout the scan outputs stay known at the port, but the clamps still see the same
unknown values: 128 data bits and 9 scan output clamps for 130 cycles in ``quiet_loading``, and 32 bits
for 146 cycles in ``partial_table``. The output registers (``synthesized`` and ``acquired`` of each
warp) now take the region's reset and are 0 when it ends, but their gate is the pipeline gate, which is
open at the first edge after the reset, and that edge loads them from the stages before, which have no
reset. A copy of the bench that printed one of them (``u_dp.g_pair[0].u_warp.synthesized[0]``) showed
it::

   DBG syn -> 0 at cycle 532 4256.00
   DBG cycle 533 release 1 syn 0 acq 0 rst 1 clk 1 d x
   DBG syn -> x at cycle 534 4268.00

Resetting the whole path from the multiply stages, or clamps that also take the datapath's valid bit,
would clear it.

Clamped valid and scan enable
-----------------------------

Two changes followed (commits c97b049 and c5b7723). Every clamp but the valid bit's now takes the
clamped valid as its enable, so a word passes only with a valid beat, and each switched chain's scan
clamp takes the clamp enable ANDed with scan_en, so that its own output reads 0 outside shift. The
netlist of run chk_final (``make final`` of c5b7723 on 4 threads, in a clean clone) then passes all
four runs, in 140 s for the whole target::

   power_sim: planned PASS in 53 s
   power_sim: rail_loss PASS in 37 s
   power_sim: quiet_loading PASS in 34 s
   power_sim: partial_table PASS in 12 s

=================  ==============================  ================================================
Run                Beats matched                   Unknown
=================  ==============================  ================================================
planned            1,536 bypass, 1,152 interp.     clamp outputs 0 cycles, always-on 0, ports 0
rail_loss          1,536 bypass, 599 interp.       clamp outputs 0 cycles, always-on 0, ports 0
                   (169 cut beats, 1 line end)
quiet_loading      1,152 bypass, 1,152 interp.     clamp outputs 0 cycles, always-on 0, ports 0
partial_table      576 bypass, 192 interp.         clamp outputs 0 cycles, always-on 0, ports 0
=================  ==============================  ================================================

On the same netlist, the valid bit's clamp ``u_clamp.g_bit[128]`` with its enable (pin A there) tied
to 1 fails every run: in ``planned`` 131 clamp outputs are unknown from cycle 26 on, for 1,828 cycles
in all, and in ``rail_loss`` the unknown reaches the always-on registers (29,270 of 30,936 cycles) and
the ports (35,112 of 37,116 clk_sc cycles).

On the release layout
---------------------

The layout of commit a01d353, whose final DEF is byte for byte the one of the clean-checkout run F
(run record "Sign-off of the gated block"), passes all four runs, with ``make power-sim`` in 2 minutes
on two threads::

   power_sim: planned PASS in 42 s
   power_sim: rail_loss PASS in 28 s
   power_sim: quiet_loading PASS in 35 s
   power_sim: partial_table PASS in 14 s

=================  ==============================  ================================================
Run                Beats matched                   Unknown
=================  ==============================  ================================================
planned            1,536 bypass, 1,152 interp.     clamp outputs 0 cycles, always-on 0, ports 0
rail_loss          1,536 bypass, 599 interp.       clamp outputs 0 cycles, always-on 0, ports 0
                   (169 cut beats, 1 line end)
quiet_loading      1,152 bypass, 1,152 interp.     clamp outputs 0 cycles, always-on 0, ports 0
partial_table      576 bypass, 192 interp.         clamp outputs 0 cycles, always-on 0, ports 0
=================  ==============================  ================================================

On a copy of the same netlist with the valid bit's clamp ``u_clamp.g_bit[128]`` tied open (enable on
pin A, ``scripts/power_break_clamp.py``), run ``planned`` fails in 69 s: clamp outputs unknown in 1,828
cycles, from cycle 26 on.

Release 1.1: a fall shorter than a cycle
----------------------------------------

Release 1.1 adds the rail flag of the interface's "Power modes" section, so that a fall of
dp_power_good of any length closes the clamps, raises RAIL_FAULT and ends the transmit as a long fall
does. Its bench is ``tests/power/power_tb.sv`` with ``eco/power.patch``, which adds run ``short_loss``.
That is ``rail_loss`` with dp_power_good low for 3 ns (plusarg ``low_ns``), starting 0.1 ns after the
clk_core edge at sample 30 of the second group, so no edge samples the pin low. The switched cells are
forced unknown while the pin is low. When it rises with dp_power_en still 1, the forces are released
with every register, clock gate latch and SRAM word unknown, and the region runs on from that until
dp_power_en falls and it is lost again. The checks are those of ``rail_loss``, and the run also fails
unless the pin came back exactly once with the switch closed, so it cannot turn into a long loss
unnoticed. Runs that never see such a return behave as before.

``make eco-power-sim`` runs 1.0's four runs and ``short_loss`` with the patched bench from
``build/frc_eco/src`` on ``build/frc_eco/final.v`` and ``final.def`` (``ECO_POWER_NETLIST`` and
``ECO_POWER_DEF`` take others). The ECO layout's netlist and DEF were copied at 20:12 UTC (sha256
05f4694df8178025 and 18dec564fb543a7e), and release 1.0's are those of the clean-checkout build of
commit b75cc8a. Both runs are of commit 6c08bcd (run before a rebase that changed no file they read),
the simulator on two threads, two runs at a time on a shared machine:

=================  ============================  ============================
Run                Release 1.0 netlist           Release 1.1 ECO netlist
=================  ============================  ============================
planned            pass, 38 s                    pass, 37 s
rail_loss          pass, 41 s                    pass, 35 s
quiet_loading      pass, 48 s                    pass, 42 s
partial_table      pass, 12 s                    pass, 13 s
short_loss         fail, 57 s                    pass, 41 s
=================  ============================  ============================

The four runs of 1.0 give the same beats and unknown counts on both netlists as in the sections above.
The ECO netlist releases the region one cycle later at power-up (cycle 533 against 532), because the
flag is set one edge after the pin rises. On it ``short_loss`` gives::

   RAIL dp_power_good high again at cycle 1691 (13527.1 ns) after 3.0 ns with dp_power_en 1: 124354 switched cells released, 13519 of 13519 switched registers unknown
   RAIL dp_power_en 0 from clk_core edge 6 after the fall (cycle 1697)
   STATUS after the rail loss: word 08000204
   STATUS after the reload: word 0a000206
   BEATS 1536 bypass and 599 interpolated data beats matched, 18 status beats, 169 cut beats missing, 1 cut line ends
   UNKNOWN clamp outputs in 0 cycles, always-on registers in 0 of 3980 clk_core cycles, ports in 0 of 4775 clk_sc cycles
   POWER PASS

On release 1.0 the synchronizer never sees the pulse, as the interface says of 1.0. The clamps take the
raw pin, so they open again when it rises, and the first check to fire is the clamp check at the next
falling edge. The unknown values then reach egress, the gated clocks and the ports, no power-down
follows, and no RAIL_FAULT or POWERED_DOWN beat comes::

   POWER FAIL cycle 1691 (13528.0 ns) clamp outputs unknown (dp_power_en 1) 131: u_clamp.g_bit[0].u_gate.u_cell ...
   POWER FAIL cycle 1692 (13536.0 ns) always-on registers unknown 131: u_egress.egress_data[0]$_DFF_P_ ...
   POWER FAIL cycle 1697 (13572.7 ns) beat with unknown bits: 44da321a5a115eec697c3c2034893489 last x user xx
   RAIL dp_power_en still 1 at cycle 1790, 100 clk_core edges after the fall
   POWER FAIL cycle 1890 (15124.0 ns) dp_power_en not 0 within 100 cycles
   POWER FAIL (27 failures)

Two broken copies of the ECO netlist (``scripts/power_break_flag.py``, ``make eco-power-sim-broken
FLAG_BREAK=clear`` or ``release``) were run with the same bench:

.. list-table::
   :header-rows: 1

   * - Copy
     - Outcome
   * - ``clear``: the flag flop's RESET_B on the core reset alone, the RESET_B net of the reset release
       register
     - every run fails at the first power-up (``dp_power_en not 1 within 2000 cycles``), because the
       flag then never falls, so the controller never sees the rail low before it closes the switch.
       ``short_loss`` fails with the others (784 failures) and never reaches its fall
   * - ``release``: the flag flop's D tied to 1, so the flag is set again at the first edge with the
       pin high
     - ``short_loss`` fails on the clamp check at cycle 1692 (131 clamp outputs unknown for 3 cycles,
       until the power-down's clamp step), then on the always-on registers, the ports and two beats with
       unknown bits, and sees no RAIL_FAULT, with 22 failures. The other four runs pass, because the flag
       cannot be set while the pin is low

So every run covers the flag's asynchronous clear, and ``short_loss`` alone covers the hold of the flag
after a short fall. The four other runs on the ``clear`` copy were run by ``scripts/power_sim.sh`` on
the copy that the target wrote.

Not checked in this run: other pulse lengths and positions, including a fall close to an edge, where
the interface allows the first beat to be taken (cells have no delay and the synchronizer is not
metastable here); a partly lost region after a short fall, since every register, latch and SRAM word
is taken as lost; and more than one seed.

Checks seen to fail
-------------------

Each check that this bench adds was run once on a broken copy of the trial netlist or DEF, and a
broken clamp once on each netlist, with run ``planned`` (``make power-sim POWER_NETLIST=COPY POWER_DEF=COPY TESTS=planned``):

.. list-table::
   :header-rows: 1

   * - Copy
     - Outcome
   * - the test enable of the always-on gate ``u_egress.u_cg_dropped`` left unconnected
     - fail on the gated clock check alone (unknown in 7,265 samples from cycle 26), with every beat
       matched, because the flops take the unknown clock as an edge
   * - the enable of clamp ``u_clamp.g_bit[5]`` taken from its own data net
     - fail on the netlist check and on the clamp check from cycle 26. The first generator listed the
       net at the enable pin, the final one lists it at both pins, since that clamp then has no input
       from the strip
   * - one ``u_dp`` cell taken off VDD_SW in the DEF
     - fail on the netlist check (one cell without a supply)
   * - the enable of ``scan_stitch.clamp_1`` tied to 1 (``scripts/power_break_clamp.py``)
     - fail on the clamp check (unknown in 1,789 cycles, from cycle 26 and from the loss at 1891) and
       on the port check (scan_out[1] unknown in 2,146 clk_sc cycles)
   * - integrated layout, ``u_clamp.g_bit[128]`` (the valid bit) with its enable on pin A tied to 1
     - fail on the clamp check (unknown in 1,444 cycles, from cycle 26 and from the loss at 1891), 70 s
   * - integrated layout, ``scan_stitch.clamp_1`` with its enable on pin B tied to 1
     - fail on the clamp check (unknown in 1,779 cycles), 67 s. The port stays known, because the AND
       with scan_en now holds scan_out[1] at 0 outside shift, so the clamp check alone sees this clamp

Not checked
-----------

- Timing and glitches. Cells have no delay, so the clamp enable and the unknown values change on clock
  edges or at the pin's fall only, and a glitch on a clamp output within a cycle is not seen.
- Metastability of the dp_power_good synchronizer.
- The flop models take an unknown clock edge as an edge and load their data. The gated clock check
  fails on any unknown gated clock while its rail is on, but the clock trees' own buffers are not
  watched, and neither is the region's clock while the region is lost.
- The clock gate model holds its latch while CLK is unknown, where the statetable would leave it
  unknown. CLK is unknown only while the region is lost, and the latches are set unknown at the loss and
  at the release.
- The release comes half a cycle before the reset ends, not at its edge, and the reset values are
  written by the bench wherever a reset pin reads 0, not by the reset tree's edge.
- The kit's SRAM models ignore a write whose enable is unknown, so an SRAM does not corrupt itself from
  unknown inputs while the rail is off. Its words are cleared at the loss and at the release instead.
- The rail's own decay and a rail that recovers partly.
- Back-pressure. m_axis_tready is always 1, so the output buffer never fills during a power step, and
  the skid queue entries 1 and 2 of the read side and the 16 pending line end marks never hold a known
  value and are not judged (278 always-on flops in all).
- Table phases. The interpolated beats after the reload read 58 of the 64 phases; the other six are
  reloaded but not read back.
- Three seeds of ``planned`` on the trial netlist (the default, 2 and 3, which passed in 41, 49 and
  51 s), one seed of each other run and of every run on the integrated layout, one line length (64 samples) and one cut point (sample 30 of the second
  group).
- The reset release register is found by its name, ``u_ingress.u_power_ctrl.reset_release_q``, and
  the generator stops when no flop drives it.
