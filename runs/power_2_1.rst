Power of release 2.1
====================

Release 2.1 draws 188.93 mW on the sustained workload (``+test=workload +seed=1``, 102,140.1 ns) at the
typical corner, and release 3.0 must bring that to 179.5 mW or less, which is 9.43 mW off the whole run.
Before choosing measures we split 2.1's power by unit, class, clock gate, clock tree level, buffer kind and
register, both over the whole run and over the transmit alone. Two sign-off power runs on 2.1's routed
layout give the figures:

======  ===============================  ==========================================  =========  ========
Run     Output                           Activity counted                            ns         power_mw
======  ===============================  ==========================================  =========  ========
2.1-P   build/signoff/frc_2_1_power      the whole workload run                      102,140.1    188.93
2.1-T   build/signoff/frc_2_1_transmit   3,012.0 to 101,930.4 ns (the transmit)       98,918.4    194.50
======  ===============================  ==========================================  =========  ========

Every table below comes from ``scripts/power_analysis.py`` on one of these runs. The full tables are in
the two generated files included at the end, and sums over several rows in this text were made from
those files' summaries.

The transmit window
-------------------

The workload streams 12 groups of 1,024 beats back to back, and we wanted the times at which that stretch
begins and ends. We built 2.1's RTL and bench (``build/frc_2_1/src``) with Verilator 5.046 as sign-off
builds the bench, and added one module of our own in a separate file. It is bound into ``frc`` and prints
the clock edges of the first and last data beats at each port and the edges of ``u_dp.in_flight``. No
bench file was changed. It ran with the plusargs of sign-off's activity run (``+verilator+seed+1
+test=workload +seed=1 +period_ns=8``). The RTL run ended at 102,140.1 ns, as the netlist run of 2.1-P
did, and the bench printed the same ``FIGURE transmit_cycles 12365``.

=====================================================  ===========
Event                                                  ns
=====================================================  ===========
first data beat captured (clk_core edge)                  3,012.0
``in_flight`` rises                                       3,020.0
last data beat captured                                 101,308.0
``in_flight`` falls                                     101,884.0
last data beat taken at m_axis (clk_sc edge)            101,930.4
end of the run                                          102,140.1
=====================================================  ===========

We took the window from the first data beat captured to the last data beat taken, which are the two
events the bench's ``transmit_cycles`` figure is measured between (12,365 cycles, the ceiling of
98,918.4 ns over 8 ns). It covers 96.8% of the run. The bench prints no figure that is a time in ns, so the
window is given as two numbers. ``signoff/frc_2_1_transmit.toml`` includes ``signoff/frc_2_1.toml`` and
adds only a ``[power]`` table with ``from_ns = 3012.0`` and ``to_ns = 101930.4``. ``signoff validate``
accepted it as it stands, so the included file's ``[power]`` keys and the new ones merge, and no other
form was needed. Sign-off's note for 2.1-T reads ``activity is counted from 3012 to 101930 ns of the run's
102140``, and its run command passes ``+so_from_ns=3012.0 +so_to_ns=101930.4``.

The energy over the whole run is 19,297.4 nJ and over the window 19,239.5 nJ, so only 57.9 nJ (0.3%) is
spent in the 3,221.7 ns outside the transmit, an average of 18.0 mW. A measure that acts only outside the
transmit can lower the whole-run figure by 0.57 mW at most. Every saving must come from inside the window,
where 9.43 mW off the whole run is 9.74 mW off 2.1-T, and 170 mW would need 19.5 mW.

Classes and units
-----------------

The clock class holds the 338 clock gates and the 3,065 buffers of the clock tree, exactly sign-off's own
clock group, and all four class sums agree with sign-off's figures to 0.01 mW.

=============  ============  ============
Class          2.1-P mW      2.1-T mW
=============  ============  ============
clock                 25.61         26.07
sequential            78.19         80.24
combinational         36.83         37.99
macro                 48.30         50.20
total                188.93        194.50
=============  ============  ============

Synthesis flattened the logic inside ``u_dp`` and ``u_egress`` (89,861 cells are named ``u_dp._N_``), and
the layout steps added cells with flat names. Each of these cells takes the unit of the registers, macros,
clock gates and ports that its output reaches, shared out by load pin, and inside ``u_dp`` and
``u_egress`` only loads of the same instance count. The egress side of a register follows its clock
(clk_sc is the read side). The four output buffer SRAMs are written on clk_core and read on clk_sc, so
they have a row of their own. No cell was left unattributed (0.00 mW).

A pair's window is the part of ``u_linebuf`` that holds one line: the line's delay-line SRAM, its
11-sample ``history`` and its window gate (``g_line[l]``). Pair k reads line k as its a side and line k+1
as its b side, so we book line k to pair k and give line 4 a row of its own. The ping-pong store, the
crossing register, the pointers and the flags beside the delay lines form the shared part.

====================================  ========  ========
Unit                                  2.1-P mW  2.1-T mW
====================================  ========  ========
ingress and power controller              2.51      2.53
egress write side                         3.87      3.90
egress read side                          8.51      8.70
egress output buffers (4 SRAMs)          27.23     28.96
bypass                                    0.82      0.83
clamps                                    0.08      0.08
windows, five lines                      31.64     32.06
correlators, four pairs                  46.05     47.37
peak fits, four pairs                     7.96      8.20
warps, four pairs                        52.52     53.90
line buffer, shared part                  6.55      6.75
commit register                           0.11      0.11
datapath flags (``u_dp``)                 0.67      0.68
spares                                    0.35      0.35
top level                                 0.08      0.08
====================================  ========  ========

The four pairs are within 0.3 mW of each other, about 33.8 mW each in 2.1-T (window 6.4, correlator 11.8,
peak fit 2.0, warp 13.5). ``u_dp`` as a whole draws 149.07 mW in 2.1-T, 77% of the block.

SRAMs
-----

The 17 SRAMs draw 48.30 mW in 2.1-P and 50.20 mW in 2.1-T. The five delay lines have both ports enabled
in every cycle (4.13 mW each in 2.1-T), the four output buffers are written in 99.4% and read in 82.8% of
the transmit's cycles (6.97 mW each), the ping-pong store draws 0.39 mW a macro and each coefficient table
0.02 mW.

Clock gates
-----------

Inside the transmit every gate keyed to ``in_flight`` is open in 99.9% of cycles and ``u_cg_dp`` in 100%,
so 9,420 registers are clocked in more than 95% of cycles. The lag sums (``u_cg_sums``, 4 x 352 flops) are
clocked in 99.4%. The gates that already save are the peak fit's (``u_cg_fit``, 4 x 529 flops at 21.7%,
``u_cg_hold`` 4 x 352 at 3.1%), the warp's table entry gates (3.1%), the 256 marker word gates (0.4%) and
the read queue entries (27.6%).

Clock tree by level
-------------------

==================================  =====  ========  ========
Level                               Cells  2.1-P mW  2.1-T mW
==================================  =====  ========  ========
root tree, ahead of every gate        154      2.88      2.88
``u_cg_dp``                             1      0.00      0.00
``u_dp`` trunk, ahead of the banks    188      2.58      2.60
bank gates of the strip               277      0.56      0.56
bank gates of ``u_dp``                 60      0.22      0.22
trees behind bank gates               545      7.60      7.79
leaf buffers, ungated                  97      1.39      1.39
leaf buffers, behind u_cg_dp only      60      0.63      0.64
leaf buffers, behind a bank gate     2021      9.74      9.98
total                                3403     25.61     26.07
==================================  =====  ========  ========

The switching power on the clock nets is 17.15 mW in 2.1-T. Of that, 6.95 mW charges the wires and
10.06 mW the pins. We took each clock net's wire capacitance from the typical-corner SPEF, which declares
``PIN_CAP NONE`` so that its net totals hold wire capacitance only (54.3 pF on 3,405 clock nets), and the
pin capacitance from the Liberty files. Each part's power is 0.5 C V^2 times the driver's toggle rate, with
V = 1.2 V. The two parts add up to 17.01 mW, within 0.14 mW of the clock cells' switching power.

Buffers added by the layout
---------------------------

=======================================  =====  ========  ========
Cells                                    Count  2.1-P mW  2.1-T mW
=======================================  =====  ========  ========
timing repair buffers (``rebuffer*``)     9777      4.08      4.20
other repair cells                       2507      1.02      1.06
hold cells, feeding flop scan data        2552      0.59      0.61
hold cells, feeding flop D                1049      0.42      0.44
hold cells, feeding SRAM data              481      0.33      0.34
hold cells, feeding SRAM address            82      0.04      0.04
hold cells, feeding logic, ports, other    190      0.08      0.08
port buffers                               209      0.18      0.18
=======================================  =====  ========  ========

The other repair cells are the fanout, slew and capacitance repair buffers and 294 gates that repair
remapped. Hold cells are the 4,317 ``hold*`` buffers and delay cells and the 37 delay cells that repair named
``rebuffer*`` or ``load_slew*``, 1.50 mW together in 2.1-T. Each is shared out by the pins that it reaches
through other buffers. The SRAM enables take one hold cell and 0.00 mW. More than half of the hold
cells sit on the scan paths into SCD. These toggle with the previous flop's Q in functional mode.

Registers
---------

A flop cell clocked in every cycle costs 5.4 uW in 2.1-T even when its Q never changes, and 7.5 uW on
average over the 9,420 flops clocked in more than 95% of cycles. The clock buffers add 2.47 uW for each
register clocked in every cycle (25.28 mW of buffers over the sum of the registers' clocked shares).

The groups below are clocked in more than 90% of cycles while their Q changes in fewer than 10% (2.1-T,
flop cells only). These are the candidates for finer enables:

=========================================================  =====  ====  =========
Register group (pair and bit indices dropped)              Flops    mW  changed %
=========================================================  =====  ====  =========
``u_linebuf.g_bank.g_half.u_prev.rd_data``                    64  0.36        8.6
``u_linebuf.flag_first``                                      63  0.35        0.2
``u_linebuf.flag_valid``                                      63  0.34        0.0
``u_linebuf.flag_last``                                       63  0.34        0.2
``u_dp.short_start``                                          62  0.34        0.0
``u_linebuf.flag_txfirst``                                    63  0.32        0.0
``u_corr.first_flags``                                        56  0.32        0.2
``u_corr`` end, start, before, valid, past and last flags    184  1.08   0 to 6.2
105 groups of fewer than 8 flops                             165  0.96
=========================================================  =====  ====  =========

Counted flop by flop there are 2,223 such flops (12.09 mW). Most of the rest are the high bits of wide
registers that this workload's data leaves still (320 of the 1,408 lag-sum flops, 192 of the ``terms``,
about 190 each of the warp's products and tap halves). An enable cannot know that, so we do not count them
as a lever.

Levers
------

The savings below are estimates in 2.1-T's window. A whole-run saving is 0.968 of the window's.

* The delay-line flags. The 252 flops of the four 63-stage flag shift registers in ``u_linebuf``, the 62
  of ``short_start`` and the correlator's 240 edge flags (554 flops) move sparse events along chains
  clocked in every cycle. They draw 3.09 mW in their cells and about 1.4 mW of clock buffers (at
  2.47 uW a flop). If the events were carried as counts or indices in a few registers, with the same
  edges, up to about 4.5 mW would go.
* The peak fit's compare tree. ``u_cg_fit`` opens in any of seven stage cycles out of 32, so 2,116 flops
  are clocked in 21.7% of cycles while their Q changes in about 1.2%. One gate per stage would clock each
  stage once a segment (3.1%). That is about 1.0 mW of clock buffers and up to 2 mW of the 2.3 mW in these
  cells, so 1 to 3 mW.
* The bypass register. ``u_bypass.by_data`` loads on every beat although functional mode never uses it,
  which costs 0.83 mW for the unit. A gate whose enable also holds the mode from a register would save
  about 0.7 mW. The specification lists by_data among the ungated registers, so this is a specification
  change.
* SRAM read registers. The ping-pong store's read register (64 flops, 0.36 mW) is clocked in every cycle
  but loads new data in only 24.8%. Gating it with its read enable saves about 0.4 mW. The output buffer's
  128-bit read register on clk_sc (1.66 mW, 13.0 uW a flop) can be gated from ``issue_q`` as the design
  review allows, but the reads take 82.8% of cycles, so that saves about 0.2 mW.
* The clock tree. The buffers draw 25.28 mW, of which 6.95 mW is wire and 10.06 mW pin charging (most of
  it the flops' own clock pins). Only the buffers' internal power (8.92 mW with the gates) and the wire can
  move with other tree settings. We have no run that shows how much. Each register that stops being
  clocked takes 2.47 uW off the tree.
* Hold cells. They draw 1.50 mW. The 0.61 mW on the scan data paths is spent in functional mode only
  because SCD follows the previous flop's Q. Hold into the SRAM data and address pins costs 0.38 mW.
* Repair buffers. They draw 5.26 mW, 4.20 mW of that in 9,777 ``rebuffer*`` cells. A new layout repairs
  again, so this moves with the netlist and cannot be planned as a saving.

The first four levers add up to about 6.8 to 8.8 mW in the window, 6.6 to 8.5 mW off the whole run, which
is short of the 9.43 mW that 179.5 mW needs. The clock tree and hold cells would have to give the rest,
and 170 mW (19.5 mW in the window) is not reached by any of the estimates above. The SRAMs (50.20 mW),
the lag sums, the ``terms``, the windows' ``history`` and the warp filter's registers are busy in every
cycle and are not counted as levers. The design review leaves no room to remove a pipeline register
(finding P1).

What was not attributed or not run
----------------------------------

* Glitch power is not in either run, because sign-off's activity comes from a simulation without cell
  delays (its own note).
* The power table gives one figure per instance. A flop's clock-pin power cannot be split from its
  data-pin power, and an SRAM's write port from its read port. The 5.4 uW of a quiet flop stands in for
  the clock's share.
* Cells that feed several units are shared out by load pin, not by what the loads spend. This matters
  for the reset, scan enable and ``in_flight`` fanout trees.
* Wire and pin power are split only on clock nets.
* The savings are estimates from these tables. None of them had been tried in RTL or layout when this
  analysis was written.

Generated tables
----------------

.. include:: power_2_1_whole.rst

.. include:: power_2_1_transmit.rst
