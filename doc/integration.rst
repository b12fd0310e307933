Luapula-FRC integration notes
=============================

``frc`` is placed as one hard block of 1,636.8 by 3,273.6 um in IHP SG13G2. All 233 signal pins sit on
its west edge on Metal2 and Metal3, in the order of the specification's Floorplan section, and it routes
its signals on Metal1 to Metal5. Its supplies enter on TopMetal2 at fixed feed points: the always-on rail
VDD at the north and south ends of the always-on strip along the west edge, the switched rail VDD_SW at
the east edge, and the shared ground VSS beside both. These notes give what the chip team needs to place,
supply, clock and test the block. The ports and their behaviour are specified in the interface document
(Luapula-FRC interface). Release 1.0 of the block passes sign-off in every mode (README, Status).

Every figure names its run. Run F is the clean-checkout sign-off run of release 1.0, commit b75cc8a
(run record "Sign-off of the gated block"), and run G its ``--release`` run. Run handoff F wrote the views from the same layout (its final
DEF is byte for byte run F's) and read them back in a wrapper (run record "Hand-off views", section
"Refresh on the release layout"). ``make handoff`` builds the views from whatever layout ``build/frc``
holds.

Views
-----

``make handoff`` writes the views into ``build/frc/handoff`` from the routed layout in ``build/frc``, and
``make handoff-readback`` reads the abstract and the Liberty views back in a small wrapper.

=====================  ===============================================================================
File                   Content
=====================  ===============================================================================
``frc.gds``            the final GDS with the SRAMs merged
``frc.lef``            abstract: signal pins, Metal1 to Metal5 blocked over the whole block, TopMetal1
                       and TopMetal2 blocked at the block's own straps, supply pins at the feed points
``frc_CORNER.lib``     timing view of each corner (slow, typ, fast), one cell ``frc``
``frc_CORNER.spef``    parasitics of each corner
``frc.v``              the final netlist, without physical cells
``frc_pg.v``           the final netlist with supply connections (VDD, VDD_SW, VSS), for power-aware
                       integration
``frc_MODE.sdc``       standalone constraints of each mode (func, bypass, shift)
``frc.upf``            power intent: domains PD_TOP and PD_DP (``u_dp``), the isolation in the strip
=====================  ===============================================================================

======  ===========================  ==============================  ==============================
Corner  Cells and SRAMs              Parasitics                      Used for
======  ===========================  ==============================  ==============================
slow    1.08 V, 125 C                flow's extraction, C x 1.12     setup (the specification's
                                                                     corner) and hold
typ     1.20 V, 25 C                 flow's extraction               power, reference
fast    1.32 V, -40 C (SRAMs -55 C)  flow's extraction, C x 0.88     hold
======  ===========================  ==============================  ==============================

The slow and fast SPEF files are the typical file with only their ``*C_UNIT`` line changed to 1.12 and
0.88 PF, which is how sign-off takes its corners. A reader that ignores that line sees typical wires.

Each Liberty view was written in a session that had read only its own corner, from the flow's own
constraints (no mode, so every port is timed) without driving cells. The timing model leaves out the
exceptions that name ``-through`` or ``-to``, so the figures of ``dp_power_good``, ``rst_core_n`` and
``rst_sc_n`` differ from the block's own timing (below). For those three ports the block's sign-off is
the reference. The flow's constraints time the rail status bound from ``dp_power_good`` 0.3 ns tighter
than the block's modes do (7.7 ns), as a layout margin, and the views were written with it. Because no
mode holds scan_en or test_mode there, the views also carry combinational arcs from test_mode, scan_en
and ``dp_power_good`` to the scan outputs, which the block's own modes hold constant.

Figures that rest on the SRAMs' own models are estimates. These are the timing of every path to or from
an SRAM pin, in the views and in sign-off, and the SRAMs' share of the workload power and of the IR drop
that follows from it. The kit gives slow, typical and fast views of all four SRAMs.

Supplies and feed points
------------------------

=======  ==========  =============================================  ===================================
Rail     Voltage     Feed points (TopMetal2 pins of 20 by 12 um)    Serves
=======  ==========  =============================================  ===================================
VDD      1.2 V       (68.76, 68.84), (186.12, 68.84),               always-on strip: ingress, bypass,
                     (68.76, 3218.84), (186.12, 3218.84)            egress, output buffers, clamps
VDD_SW   1.2 V,      (1626.80, 443.84), (1626.80, 1193.84),         switched region ``u_dp`` and its
         switched    (1626.80, 2018.84), (1626.80, 2843.84)         13 SRAMs
VSS      0 V         beside each of the eight points above, 37.5    both
                     um to their south or north
=======  ==========  =============================================  ===================================

Coordinates (um) are the pins' centres from the block's origin, as ``scripts/feed_points.py`` reads them
from the final DEF. The chip grid must reach each rail at exactly these points: the block's straps on
TopMetal1 and TopMetal2 are blockages in the abstract, so the chip's own wires on those layers may only
pass between them. The straps are listed in the floorplan and power notes, section Power grid.

The workload draws 187.7 mW (run F), 42.7 mW of it on VDD and 145.0 mW on VDD_SW. The specification allows 2% of static drop per rail at 1.25 times
that, and in a hierarchy the levels share that limit. The block's own drop from its feed points at
1.25 times the workload (``make ir``, run F) leaves the chip this much up to the feed points:

=======  ====================  ===================
Rail     Block's own drop      Left for the chip
=======  ====================  ===================
VDD      16.53 mV, 1.38%       7.5 mV, 0.62%
VDD_SW   10.06 mV, 0.84%       13.9 mV, 1.16%
VSS      11.20 mV, 0.93%       12.8 mV, 1.07%
=======  ====================  ===================

The load switch
---------------

VDD_SW comes from a load switch outside the block. The block closes it with ``dp_power_en`` and learns
that the rail is in regulation from ``dp_power_good``.

===============  ====  ==============================================================================
Port             Dir   Behaviour
===============  ====  ==============================================================================
dp_power_en      out   1 closes the switch. Driven by an always-on clk_core flop, 0 in reset, forced to 1
                       while test_mode is 1
dp_power_good    in    1 while VDD_SW is in regulation. Asynchronous, taken through a two-flop
                       synchronizer on clk_core. A pulse of under two clk_core cycles may be missed, one
                       of two cycles or more is seen
===============  ====  ==============================================================================

Power-up starts as soon as the host asks for it in state OFF, while the change to interpolation, and
power-down from FUNCTIONAL, wait for a transmit boundary (no transmit in progress and no data beat for
96 cycles). Counted in clk_core cycles, power-up runs as follows:

#. CONTROL bit 0 (FUNCTIONAL) is written in state OFF.
#. Once the synchronized ``dp_power_good`` reads 0, ``dp_power_en`` rises. While the switch still
   reports good, the block waits, without a time-out.
#. When the synchronized ``dp_power_good`` has read 1 for 16 cycles in a row, the clock gate of ``u_dp``
   opens, and its reset is released two cycles later. A fall of ``dp_power_good`` in those 16 cycles
   starts the count again. The state is LOADING, with a POWERED_UP status beat.
#. The host loads all 64 coefficient phases. At the first transmit boundary with a full table the clamps
   open and the state is FUNCTIONAL.

Power-down, at a transmit boundary in FUNCTIONAL or at once in LOADING, takes one step a cycle: bypass
is selected, the clamps close, ``u_dp`` goes into reset with its clock stopped, and ``dp_power_en``
falls. The state becomes OFF, with a POWERED_DOWN status beat, once the synchronized ``dp_power_good``
reads 0. There is no time-out, so the switch must bring ``dp_power_good`` low after it opens.

The switch must report good only while VDD_SW is within its regulation, because the block counts the
16 cycles from the synchronized signal and no further margin. A fall of ``dp_power_good`` while the rail
should be on powers down at once and sets RAIL_FAULT. The pin closes the clamps itself, with no clock
edge, so the switch should report a collapse before the rail leaves regulation by at least the pin's
delay through the clamps, which the rail status constraint holds under one clk_core period (8 ns). The
power controller's open flop follows at the fourth clk_core edge after the fall, or the fifth when the
synchronizer's first stage resolves late, and keeps the clamps closed when the pin rises again.

Clamps and the ports in each power state
----------------------------------------

Every net from ``u_dp`` passes an AND gate in the always-on strip. The valid bit's gate takes the
enable ``dp_open``, an always-on flop ANDed with ``dp_power_good``, and every other gate takes the
clamped valid, so the data bits pass only with a valid beat. The UPF describes these gates as the isolation strategy
ISO_DP (clamp value 0, in the parent), and no isolation cell is to be inserted. Inputs of ``u_dp`` come
from the strip at the same voltage, so there is no level shifter. No port is driven from ``u_dp``
without a clamp.

=============  ======  =============  ==============================  ===============================
State          VDD_SW  dp_power_en    m_axis                          scan_out of u_dp (1 to 10)
=============  ======  =============  ==============================  ===============================
OFF            off     0              bypass: acquired samples in     0 (clamped)
                                      both halves, status beats
CHANGING       ramps   as sequenced   bypass                          0 (clamped)
LOADING        on      1              bypass                          0 (clamped)
FUNCTIONAL     on      1              interpolated lines              0 (scan_en 0)
test_mode 1    on      1 (forced)     not specified in test           the chains while scan_en is 1
=============  ======  =============  ==============================  ===============================

``scan_out[0]`` and ``scan_out[11]`` come from the always-on chains and never pass a clamp. Every
scan output reads 0 while scan_en is 0 and shows the last register of its chain while scan_en is 1.

Clocks
------

========  ===============  ============  ======================  ==================================
Clock     Period           Uncertainty   Tree insertion (slow)   Tree insertion (fast)
========  ===============  ============  ======================  ==================================
clk_core  8.0 ns, 125 MHz  0.25 / 0.05   1.71 to 2.23 ns         0.73 to 0.91 ns
clk_sc    6.667 ns, 150    0.20 / 0.05   1.03 to 1.28 ns         0.44 to 0.52 ns
          MHz, async
shift     40 ns on both    0.25 / 0.05
========  ===============  ============  ======================  ==================================

Uncertainty is setup / hold. The insertion is the range over the block's registers at a clock pin
transition of 0 (the views' clock-tree arcs, run handoff F). The chip's clock tree must allow for it,
and the views carry it in their arcs. The two clocks are asynchronous, and no clock is divided or
generated inside the block. With the clock gates the clock skew is 0.278 ns over all registers and
0.142 ns over the port registers, and the mean arrival at the registers is 2.16 ns on clk_core and 1.37
ns on clk_sc at the slow corner, 0.95 and 0.58 ns at the fast one (run F).

Port budgets
------------

Every clocked port has 3.2 ns of input delay and 3.0 ns of output delay (0.0 ns minimum), counted from
the mean clock arrival at the block's port registers, with an sg13g2_buf_4 driving each input and 10 fF
on each output. The standalone constraints resolve that mean arrival to plain delays at the clock pin,
exact for ``-max`` at the slow corner and for ``-min`` at the fast corner (run handoff F):

========  ==============  ===============  ===============  ================  ================
Clock     Ports           Input -max       Input -min       Output -max       Output -min
                          (slow)           (fast)           (slow)            (fast)
========  ==============  ===============  ===============  ================  ================
clk_core  s_axis,         5.456 ns         0.795 ns         1.045 ns          -0.956 ns
          rst_core_n,
          test_mode,
          scan_en,
          dp_power_good,
          dp_power_en,
          scan 0 to 10
clk_sc    m_axis,         4.609 ns         0.489 ns         1.760 ns          -0.563 ns
          rst_sc_n,
          scan 11
========  ==============  ===============  ===============  ================  ================

At the other corner of each check the figures are off by the spread of the tree. Hold at the slow corner
reads 1.16 ns worse on clk_core inputs than the block's own timing, and setup at the fast corner 1.30 ns
worse, while hold at the slow corner reads 0.78 ns better on clk_sc outputs. The header of each file
lists the reference registers' arrivals at both corners, so the figures can be moved to another corner.

Three inputs carry bounds of their own, from the pin to the register that they reach, without the
clock tree. ``dp_power_good`` has 8.0 ns to its synchronizer and, through the clamp enable, to egress's
input registers, with no hold check (+0.535 ns at the slow corner, run F). ``rst_core_n`` has one
clk_core period (8.0 ns) into the clk_sc side, and ``rst_sc_n`` one clk_sc period (6.667 ns) into the
clk_core side, with no removal check there.

Worst slack at the ports, func mode (run handoff F, flat block under the committed constraints, and the
Liberty view in its wrapper under the standalone ones):

=====================  ================  ================  ================  ================
Ports                  Setup, slow,      Setup, slow,      Hold, fast,       Hold, fast,
                       flat              view              flat              view
=====================  ================  ================  ================  ================
s_axis (clk_core)      +0.731            +0.736            +0.085            +0.083
m_axis_tready          +0.512            +0.517            +0.299            +0.290
m_axis (clk_sc)        +1.641            +1.550            +0.124            +0.084
dp_power_en            +3.108            +3.080            +0.242            +0.253
scan_in / scan_out     +1.919 / held 0   +1.925 / -0.392   +0.070 / held 0   +0.065 / +0.141
=====================  ================  ================  ================  ================

Against the same standalone constraints the view stands within 0.033 ns on the worst port of each group
in this table, and within 0.160 ns on every single port, in func at both corners (bypass and shift were
not read back on this layout). func holds the scan outputs at 0 through scan_en, but the view's
combinational arcs from ``dp_power_good`` to them are timed in the wrapper, at -0.392 ns: at the top,
scan_en and test_mode have to be held as in the block's modes for those arcs to drop out. On
``dp_power_good`` the view reads 0.905 ns worse, on ``rst_core_n`` 1.162 ns and on ``rst_sc_n`` 0.150 ns
worse at the slow corner (run record "Hand-off views").

Resets
------

===========  ========================================  ==========================================
Reset        Minimum length                            Clears
===========  ========================================  ==========================================
rst_core_n   16 clk_core and 4 clk_sc cycles           the clk_core domain, state OFF,
                                                       dp_power_en 0, the output buffer
rst_sc_n     4 clk_sc and 4 clk_core cycles            the clk_sc domain, m_axis_tvalid 0, the
                                                       output buffer
===========  ========================================  ==========================================

Both are active low, asserted asynchronously and released through a two-flop synchronizer of their own
domain, and each also reaches the other side of the output buffers through a synchronizer there. Their
effect ends two or three cycles of their own clock after the pin rises. Both clocks must run during a
reset for the minimum length to hold. In test_mode every reset of the block is taken straight from its
pin.

Scan test
---------

The block has 12 scan chains of sg13g2_sdfrbpq flops, stitched by placement, each within one power
domain and one clock, so no chain needs a lockup latch. They were checked by a walking-one shift on the
final netlist, with each register's place checked against the order file (``make scan-walk``). The
figures below are those of the routed layout of the clean-checkout sign-off run F:

=====  =============  ========  ======  ===================
Chain  Domain         Clock     Length  scan_in / scan_out
=====  =============  ========  ======  ===================
0      always on      clk_core  1,467   bit 0
1      u_dp           clk_core  1,351   bit 1
2      u_dp           clk_core  1,352   bit 2
3      u_dp           clk_core  1,352   bit 3
4      u_dp           clk_core  1,352   bit 4
5      u_dp           clk_core  1,352   bit 5
6      u_dp           clk_core  1,352   bit 6
7      u_dp           clk_core  1,352   bit 7
8      u_dp           clk_core  1,352   bit 8
9      u_dp           clk_core  1,352   bit 9
10     u_dp           clk_core  1,352   bit 10
11     always on      clk_sc    721     bit 11
=====  =============  ========  ======  ===================

The layout flow writes the chains to ``build/frc/scan_chains.txt``, and its header lines hold every
row of this table::

   grep '^# chain' build/frc/scan_chains.txt

The tester works as follows:

* test_mode is set to 1 before the first shift and held static through the whole test. It holds
  ``dp_power_en`` at 1, opens the clamps and takes the resets from their pins.
* The tester waits for ``dp_power_good`` before the first shift, and ``dp_power_en`` stays at 1 in every
  shift cycle (checked by ``make scan-walk``).
* Every scan output reads 0 while scan_en is 0, and in shift no scan output depends on
  ``dp_power_good``, since test_mode holds the clamps open (both asserted by ``make scan-walk``). The
  state with scan_en at 1 and test_mode at 0 is no test state, and the block's timing leaves it out.
* Shift runs at 25 MHz (40 ns) on both clock ports with scan_en at 1.
* scan_en must be settled 5.8 ns before a clk_core capture edge and 6.0 ns before a clk_sc edge at the
  block's clock pins at the slow corner, and 2.5 and 2.6 ns at the fast corner (the largest entries of
  the views' setup tables, run handoff F). The flow's constraints give scan_en two cycles of the capturing
  clock from its port to every scan flop, so scan_en must change at least two cycles before the capture
  edge.

Sign-off's three modes hold scan_en and test_mode constant by case analysis (0 in func and bypass, 1 in
shift). Their trees, and the switch of scan_en between shift and capture, are therefore timed only in
the layout flow's own mode (``constraints/frc.sdc`` read without a mode), where both are free. The views
are written in that mode, so they do carry the setup arcs of scan_en and test_mode, but the two-cycle
allowance cannot be written into a Liberty view and has to be given again at the top.

Open items
----------

* The wrapper read-back on the release layout was run in func mode only; bypass and shift were not read
  back, and the typical view was not read back at all.
* The Liberty views are not exact on ``dp_power_good`` and the resets, they carry the flow's tighter rail
  status bound and the arcs to the scan outputs that the block's modes hold constant (Views), and the
  standalone constraints are exact only at the corner named for each side (Port budgets).
* The abstract was not checked against the GDS by a DRC or LVS of a top, the netlist with supplies was
  not simulated, and the hand-off runs did not read the UPF with a tool.
* A pulse on ``dp_power_good`` shorter than two clk_core cycles can close the clamps without a
  RAIL_FAULT, so the datapath beats of that time are lost unreported (interface, section Power).
* The four-state power simulation has no delays, so glitches at the clamps and the synchronizer's
  metastability are not simulated.
