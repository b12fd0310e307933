Power-down and power-up simulation of the final netlist
=======================================================

This is the second result that the requirements ask for beyond closure: the routed netlist simulated in
four states through a power-down and a power-up, with every output of the switched region unknown while
its rail is off. ``make power-sim`` runs it (``scripts/power_sim.sh`` with the testbench
``tests/power/power_tb.sv``). The planned sequence passes. The rail loss in mid-transmit of design review
finding F17 fails, because the unknown values pass the clamps in the four cycles before they close, and
two power-ups fail on stale unknown data that reaches the clamps as they open. Both misses stand in
``signoff/pending``.

Setup
-----

The script copies ``build/frc/final.v`` and ``build/frc/final.def`` into ``build/power/input`` first
(``NETLIST`` and ``DEF``, or ``POWER_NETLIST`` and ``POWER_DEF`` for make, take other files). The cells
are modelled as in the scan shift: combinational cells from the kit's typical Liberty
(``scripts/liberty_models.py``), the scan flops and the clock gate by hand in ``tests/scan/cells``, and
the four SRAMs from the kit's own functional models. The simulator runs without specify blocks, so
every cell has zero delay. The netlist starts from unknown values and the bench resets it.

``scripts/power_forces.py`` reads the netlist and the DEF and writes the forces and the watch lists
into ``build/power/gen``:

====================================================================  =======
Item                                                                  Count
====================================================================  =======
switched cells named ``u_dp``                                         113,691
other cells on VDD_SW in the DEF, mostly buffers and inverters        15,469
forced output nets                                                    129,691
switched flops                                                        13,511
switched SRAMs, their words and read registers cleared                13
clamp gates (``u_clamp`` and the 10 scan output clamps)               141
always-on flops                                                       2,188
switched nets that reach an always-on cell other than a clamp         0
====================================================================  =======

The region counts as lost from the first fall of either dp_power_en or dp_power_good, and back once
both are high. While it is lost every switched output net is forced unknown, and each switched flop
output and SRAM word and read register is set unknown. At the return the forces are released with the
flops and SRAMs still unknown. The datapath reset is held low through the whole off state, so the 624
switched flops that have a reset are cleared as soon as the rail is back (12,887 of 13,511 stay
unknown), and 40 cycles later 10,910 are still unknown, since they have no reset and no data has
reached them yet. A plusarg ``hold_cycles`` delays the loss by that many clk_core cycles after the
fall, to measure how much hold-up the rail needs. The rail model is the bench's own (``tb/frc_rail.sv``):
dp_power_good rises 400 ns after dp_power_en and falls 3,000 ns after it.

The checks, at the falling edge of each clock:

- Every clamp output and dp_power_en is known in every clk_core cycle from the end of reset.
- No always-on flop that has held a known value since reset becomes unknown again.
- The ports m_axis_tvalid, m_axis_tlast, m_axis_tuser, dp_power_en and the clamped scan outputs 1 to
  10 are known in every clk_sc cycle from reset. m_axis_tdata and scan outputs 0 and 11, which come
  from flops without a reset, count from their first known value (cycles 36, 180 and 35).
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

Sequence and result
-------------------

Run ``planned``, the requested power-down, passes. Its phases, in clk_core cycles:

=============================================================  ============  ======
Phase                                                          Cycles        Length
=============================================================  ============  ======
reset, two bypass transmits with the rail off                  0 to 459      459
first power-up (CONTROL set, rail back at 514)                 459 to 590    131
table load, with a bypass transmit before and after            590 to 1404   814
two functional transmits, CONTROL cleared in the second        1404 to 1790  386
requested power-down at the boundary (region lost at 1891)     1790 to 2322  532
two bypass transmits with the rail off                         2322 to 2754  432
power-up (rail back at 2809)                                   2754 to 2884  130
reload in two halves, a bypass transmit after each             2884 to 3573  689
four functional transmits                                      3573 to 4585  1012
=============================================================  ============  ======

The region is lost at cycle 1891, when dp_power_en falls, and dp_power_good follows 375 cycles later.

::

   STATUS after the requested power-down: word 06000204
   STATUS power-up: word 08000201
   STATUS after the reload: word 0a000206
   BEATS 1536 bypass and 1152 interpolated data beats matched, 20 status beats, 0 cut beats missing, 0 cut line ends
   UNKNOWN clamp outputs in 0 cycles, always-on registers in 0 of 4560 clk_core cycles, ports in 0 of 5471 clk_sc cycles
   TABLE interpolated beats read 48 of 64 phases before the first rail loss and 58 after the last power-up
   POWER PASS

The five configured runs, from one ``make power-sim`` on two threads:

==========================  ======  ========================================================  ====
Run                         Result  What it shows                                             Time
==========================  ======  ========================================================  ====
planned                     pass    requested power-down and power-up as above                65 s
rail_loss                   fail    F17 loss with the region unknown from the pin's fall      103 s
rail_loss, hold_cycles = 4  pass    the same loss with the region unknown 4 cycles later      41 s
quiet_loading               fail    planned, with no data beat between the first power-up     41 s
                                    and functional mode
partial_table               fail    first power-up with the only loading traffic sent when    19 s
                                    40 of 64 phases are loaded
==========================  ======  ========================================================  ====

The whole target took 279 s, 10 s of it for the models and the forces, and a repeat with the last
version of the bench gave the same figures in 264 s. That is under ten minutes, so it
can run in CI. With other data (plusarg ``seed``), ``planned`` passed again with seeds 2 and 3 (65 s and
56 s) and ``rail_loss`` with ``hold_cycles`` = 4 with seed 5 (40 s).

Rail loss in mid-transmit
-------------------------

In run ``rail_loss`` dp_power_good falls at cycle 1691, at sample 30 of the second group of a functional
transmit, and stays low. The region is unknown from that cycle, but the clamps close only at the fourth
clk_core edge after the fall, as the specification says. In those four cycles every clamp output is
unknown and the values reach egress::

   RAIL lost at cycle 1691 (dp_power_en 1, dp_power_good 0): 129160 switched cells forced unknown
   POWER FAIL cycle 1691 (13528.0 ns) clamp outputs unknown (dp_power_en 1) 141: scan_stitch.clamp_1 ...
   POWER FAIL cycle 1692 (13536.0 ns) always-on registers unknown 131: u_egress.egress_data[0]$_DFF_P_ ...
   UNKNOWN clamp outputs known again at cycle 1695, after 4 cycles
   POWER FAIL cycle 1697 (13572.7 ns) beat with unknown bits: 44da321a5a115eec697c3c2034893489 last x user xx

The unknown valid bit spreads into the write side of the output buffer. The always-on registers stay
unknown for the rest of the run (29,270 of 30,936 cycles), no beat comes out after it, and every later
check fails with it. In silicon those four cycles carry whatever the collapsing rail gives, which can
write stray beats or line ends. The same run with the loss four cycles after the fall passes, with the
cut line closed by one empty line end:

=======================================  ======================  ======================
Figure                                   hold_cycles = 0         hold_cycles = 4
=======================================  ======================  ======================
cycles with unknown clamp outputs        4                       0
always-on registers unknown              in 29,270 cycles        never
bypass / interpolated beats matched      768 / 214               1,536 / 601
RAIL_FAULT and POWERED_DOWN seen         no (no output)          yes
line ends for the cut line               0                       1
=======================================  ======================  ======================

So the design needs the region's outputs to stay valid for four clk_core cycles (32 ns) after
dp_power_good falls, and five (40 ns) when the synchronizer's first stage goes metastable, which the
simulation does not model. Neither the specification nor the interface document states that hold-up.
Either the system guarantees it from the power-good detector, or the clamps must close from the pin
itself without waiting for the synchronizer. The run stays configured as a miss.

Stale data at the opening clamps
--------------------------------

The clamps open at the first transmit boundary with a full table. The output register of ``u_dp`` has
no reset and is written on every cycle, valid or not. If no data beat has passed the datapath since the
power-up (run ``quiet_loading``), or the last ones were interpolated with phases not yet loaded (run
``partial_table``, whose table words are unknown until they are loaded), the register is unknown when
the clamps open. egress then loads it into its data register while the valid bit is 0::

   POWER FAIL cycle 850 (6800.0 ns) clamp outputs unknown (dp_power_en 1) 49: scan_stitch.clamp_9 u_clamp.g_bit[0].u_gate.u_cell ...
   POWER FAIL cycle 851 (6808.0 ns) always-on registers unknown 48: u_egress.egress_data[0]$_DFF_P_ ...
   UNKNOWN output ports known again at cycle 921, after 71 clk_core cycles
   UNKNOWN clamp outputs known again at cycle 980, after 130 cycles

In ``quiet_loading`` 48 data bits (the synthesized halves of lanes 0 to 2) stay unknown for 130 cycles,
until the first interpolated sample arrives, and scan output 9, whose chain ends in a switched
correlator flop without a reset, is unknown at the port for 71 cycles. In ``partial_table`` the 16
bits of lane 0 are unknown for 146 cycles. No beat is wrong in either run (1,152 and 192 interpolated
beats matched), because egress writes nothing while the valid bit is 0, but the requirement that nothing
unknown passes the clamps is not met. A reset of that register, or clamps that also take its valid bit,
would clear it. The RTL is frozen, so both runs stay configured as misses.

A broken clamp
--------------

``scripts/power_break_clamp.py`` writes a copy of the netlist with one clamp gate's enable tied to 1.
Run ``planned`` failed on both copies that were tried (``make power-sim POWER_NETLIST=COPY TESTS=planned``):

.. list-table::
   :header-rows: 1

   * - Clamp tied open
     - Outcome
   * - ``scan_stitch.clamp_1`` (scan output 1)
     - fail: the clamp output is unknown from cycle 26 to 532 and from 1891 to 2827, and scan_out[1] is
       unknown at the port over the same cycles (1,730 clk_sc cycles)
   * - ``u_clamp.g_bit[128]`` (the valid bit)
     - fail: the clamp output is unknown from cycle 26 to 514 and from 1891 to 2809, but nothing unknown
       reaches a register or a port, because egress selects bypass while the rail is off

::

   POWER FAIL cycle 1891 (15128.0 ns) clamp outputs unknown (dp_power_en 0) 1: scan_stitch.clamp_1
   POWER FAIL cycle 1891 (15129.7 ns) output ports unknown: tvalid 0 tlast 1 tuser 01 dp_power_en 0 scan_out 0000000000x0 tdata 00000000000000000000000006000106

So the port check sees an open scan output clamp, and the clamp check alone sees an open datapath
clamp, which the egress select hides from the ports. Each broken run took about 70 to 100 s.

Not checked
-----------

- Timing and glitches. Cells have no delay, so the clamp enable and the unknown values change on clock
  edges only, and a glitch on a clamp output within a cycle is not seen.
- Metastability of the dp_power_good synchronizer, which moves the clamp to the fifth edge.
- The kit's SRAM models ignore a write whose enable is unknown, so an SRAM does not corrupt itself from
  unknown inputs while the rail is off. Its words are cleared at the loss and at the return instead.
- The rail's own decay. The region is unknown from the first fall of dp_power_en or dp_power_good, so a
  rail that fails before dp_power_good falls in a planned power-down is covered, but not one that
  recovers partly.
- Back-pressure. m_axis_tready is always 1, so the output buffer never fills during a power step, and
  the skid queue entries 1 and 2 of the read side (262 flops) and the 16 pending line end marks never
  hold a known value and are not judged (278 always-on flops in all).
- Table phases. The interpolated beats after the reload read 58 of the 64 phases; the other six are
  reloaded but not read back.
- Three seeds for the planned sequence, two for the rail loss, one line length (64 samples) and one cut
  point (sample 30 of the second group).
- Other netlists. The forces come from the netlist and DEF given, and the generator stops on a cell
  that it has no model for, so a netlist with other clock gate cells needs their models first.
- Times are from a shared machine with a load of about ten on 15 cores.
