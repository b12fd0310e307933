Luapula-FRC specification
=========================

Luapula-FRC doubles the volume rate of the cardiac ultrasound back end.
The scanner fires every other azimuth line, and this block builds each
missing line from its two acquired neighbors.
For every neighbor pair we estimate the depth offset of each 32-sample segment by correlation, then move both neighbors half that offset toward each other with a 4-tap fractional-delay filter and average them.
The block is one flat level, ``frc``, in IHP SG13G2.
Ports, registers, configuration and status beats are specified in the interface document (Luapula-FRC interface); this document covers the function, the pipeline, the memories, clocking, power and the floorplan.

Sizes and rates
---------------

========================  ==========================================================
Item                      Value
========================  ==========================================================
Lanes                     ``LANES`` = 4 (2 to 5 accepted)
Core clock                clk_core, 125 MHz (8.0 ns), twice the front end's sample clock
Scan converter clock      clk_sc, 150 MHz (6.667 ns), asynchronous to clk_core
Scan shift                25 MHz (40 ns) on both clock ports
Input                     one 16-bit sample per lane per clk_core cycle
Output                    one 32-bit word (two samples) per lane per written entry
Line length N             1 to 1,024 samples
Segment                   32 samples (a line's last may be shorter), 16 lags from -8 to +7
Transmit                  48 lines of 1,024 samples, 12 groups of 4 lines, 12,288 input cycles
SRAMs                     3 x LANES + 5 = 17
========================  ==========================================================

clk_core is the front end's 62.5 MHz sample clock doubled, and the beamformer launches its stream on clk_core, so ingress has no clock crossing.
No clock is divided inside the block.
All cycle counts below are clk_core cycles.

Lines, groups and pairs
-----------------------

A group is ``LANES`` adjacent acquired lines that arrive side by side, one sample of each line per data beat.
Line ``k`` of a group travels on input lane ``k``.
The synthesized line between acquired lines ``k-1`` and ``k`` is built by pair ``k``.
For pair 0 the line ``k-1`` is the last line of the previous group (line ``LANES-1``), which the block keeps in a ping-pong store.
In the first group of a transmit there is no previous group, so pair 0 uses line 0 in its place.

Each output entry carries, for every lane ``k``, the synthesized sample of pair ``k`` in the low half and the acquired sample of line ``k`` in the high half, so the scan converter receives the lines in their natural order: synthesized ``k``, then acquired ``k``.

Processing
----------

The function is given here bit-exactly, and the reference model of the testbench implements exactly these formulas.
Indices are sample positions within a line, ``0 <= n < N``.
Positions outside the line repeat the edge sample, so ``x~[i] = x[min(max(i, 0), N-1)]``.

Compression
~~~~~~~~~~~

The correlator works on an 8-bit piecewise-linear log2 of the 16-bit amplitude ``x``.
For ``x = 0`` the code is 0.
Otherwise ``e = floor(log2(x))`` (0 to 15) and the mantissa ``f`` is bits 14 to 11 of ``x << (15 - e)``, the four bits below the leading one.
The code is ``c(x) = 16 * e + f``.
For example ``c(1) = 0``, ``c(3) = 24``, ``c(1000) = 159`` and ``c(65535) = 255``.

Correlation
~~~~~~~~~~~

Pair ``k`` correlates line ``a`` (line ``k-1``) with line ``b`` (line ``k``).
With ``a'[n] = c(a[n]) - 128`` and ``b'[n] = c(b~[n]) - 128``, the lag sum of segment ``s`` (samples ``32s`` to ``32s+31``) at each lag ``L`` from -8 to +7 is::

  S[L] = sum over n in the segment of b'[n+L] * (2 * a'[n] - b'[n+L])

Each term equals ``a'[n]^2 - (a'[n] - b'[n+L])^2``, and the first part is the same at every lag, so the largest sum is the lag with the smallest squared difference between the two lines.
A plain product ``a' * b'`` would instead follow brightness: two identical lines on a rising ramp of codes give their largest product sum at lag +7, not 0.
Each term lies between -48,896 and 16,384 (17 bits signed), so a sum fits 22 bits signed.

Peak fit
~~~~~~~~

The integer peak ``P`` is the lag with the largest sum, and the lowest such lag on a tie.
If ``P`` is -8 or +7 the fraction ``q`` is 0.
Otherwise, with ``ym = S[P-1]``, ``y0 = S[P]`` and ``yp = S[P+1]``::

  num = yp - ym
  den = 2 * (2 * y0 - ym - yp)
  q   = sign(num) * floor(32 * |num| / den)      (q = 0 when den = 0)

This is the vertex of the parabola through the three sums, so the fraction points toward the larger neighbor.
For example, sums of 60, 100 and 80 at lags 1, 2 and 3 give ``P = 2``, ``num = 20``, ``den = 120`` and ``q = +5``, so ``hc = 69``, and the mirrored sums (80, 100, 60) give ``q = -5`` and ``hc = 59``.
Because ``y0`` is the largest sum, ``|num| <= den / 2`` and ``q`` lies in -16 to +16.
The offset is ``d = P + q / 32`` samples.
The half offset ``h = d / 2`` has 6 fractional bits, and its code ``hc = 32 * P + q`` is the same integer, counted in 1/64 of a sample.
``hc`` lies in -256 to +224 and is held in 9 bits signed.

Warp
~~~~

Line ``a`` is moved by ``+h`` and line ``b`` by ``-h``, so a feature at depth ``n`` in line ``a`` and ``n + d`` in line ``b`` lands at ``n + h`` in both.
The coefficient table holds 64 phases.
Entry ``p`` holds four signed 16-bit taps, tap ``j`` in bits ``16j+15`` to ``16j``, in units of 1/16,384.
For output sample ``m`` of a segment with half offset code ``hc``::

  ia = floor(-hc / 64)      pa = (-hc) mod 64
  ib = floor( hc / 64)      pb = ( hc) mod 64
  A  = sum over j of tap(pa, j) * a~[m + ia - 1 + j]
  B  = sum over j of tap(pb, j) * b~[m + ib - 1 + j]
  y  = (A + B + 16384) >> 15, limited to 0 .. 65535

``>>`` is an arithmetic shift (rounding toward minus infinity), and the products are exact.
``ia`` lies in -4 to 4 and ``ib`` in -4 to 3, so the taps reach from ``m-5`` to ``m+6``, which is the 12-sample window of each line.
The offset is constant over a segment.
With the unit entry (taps 0, 16384, 0, 0) at phase 0 and ``hc = 0``, ``y`` is the average of ``a[m]`` and ``b[m]`` rounded half up.

Short segments
~~~~~~~~~~~~~~

A line of ``N`` samples has ``ceil(N / 32)`` segments, and when ``N`` is not a multiple of 32 its last segment is short.
A short segment gets no lag sums, no peak fit and no table fetch of its own.
When the line has a full segment before it, its samples are warped with that segment's half offset code and table entries.
A line shorter than 32 samples has only the short segment, and its synthesized samples are the plain average::

  y = (a[m] + b[m] + 1) >> 1

This keeps one peak fit and one pair of table reads for every full segment, and full segments are at least 32 cycles apart even when groups of any length follow each other without a gap.
For example, with 993-sample groups back to back, sample 992 forms the short segment, warped with the offset of samples 960 to 991, and the next group's first segment starts one cycle after it.

Table entries are loaded by the host.
The testbench uses a 4-tap cubic (Catmull-Rom) interpolator at 64 phases, with each entry's taps rounded to the nearest unit and the largest corrected so that the four sum to exactly 16,384.

Lines that break the rules
~~~~~~~~~~~~~~~~~~~~~~~~~~

A group longer than 1,024 samples, or whose beats are not on consecutive cycles, is still passed with its acquired samples and framing intact, but the synthesized samples of that group, and of pair 0 in the following group, are not specified.
Such a group sets a sticky status bit (interface document, status word).
The same holds for pair 0 when a group's length differs from the previous group's.

Units and pipeline
------------------

========  ===========  =================================================================
Unit      Domain       Job
========  ===========  =================================================================
ingress   always on    input register, configuration decoder and registers, power controller
linebuf   switched     crossing register, ping-pong store of the previous line, delay lines, 12-sample windows
corr      switched     compression and 16 lag sums, one per pair
peakfit   switched     integer peak and sub-sample fit, one per pair
warp      switched     coefficient table and fetch, two 4-tap filters, average and rounding, one per pair
commit    switched     queue of three 64-bit coefficient entries that writes all tables
clamp     always on    AND gates on every net that leaves the switched region
bypass    always on    acquired samples straight to egress
egress    always on    source select, status insertion, output buffer write, dual-clock buffer, AXI output
========  ===========  =================================================================

All switched logic sits under the instance ``u_dp``, the switched region's UPF element.
Configuration registers stay in ingress, so only the coefficient tables are lost when the rail goes off.

Edge numbering
~~~~~~~~~~~~~~

We count clock edges from ``t0``, the edge at which the input register captures the first sample of a segment.
Every SRAM read costs two edges: the memory samples the address at one edge and the data register behind it captures the data at the next.
The samples cross into ``u_dp`` through one register.

=========================================================  ===========
Step                                                       Edge
=========================================================  ===========
last sample of the segment in the input register           t0 + 31
last sample that lag +7 needs in the input register        t0 + 38
crossing register, compression, product, accumulation      t0 + 39 to t0 + 42
lag sums registered                                        t0 + 42
half offset registered at the output of peak fit (limit)   t0 + 63
coefficient table samples the address of entry a, then b   t0 + 64, t0 + 65
entry a, then entry b in their read registers              t0 + 65, t0 + 66
farthest window sample of the first output (m+6) written   t0 + 8
its read address, 56 edges behind the write                t0 + 64
its read data registered in the window                     t0 + 65
tap select and edge repeat                                 t0 + 66
first and second multiply stage                            t0 + 67, t0 + 68
tap sum                                                    t0 + 69
average, rounding and limit, the output register of u_dp   t0 + 70
egress register behind the clamps                          t0 + 71
output buffer write (limit t0 + 74)                        t0 + 72
=========================================================  ===========

For every output sample ``m`` the same offsets hold with ``t0`` replaced by the edge that captured sample ``m``, so every synthesized sample reaches the output buffer 72 edges after its later neighbor was captured.
The half offset of segment ``s`` is registered 32 edges after the segment's last sample, which meets the 32-cycle limit exactly.
Peak fit has 21 edges for the argmax, the operands and the division.
The last sample of the previous segment is in its first multiply stage in the cycle after t0 + 65, and needs the previous segment's entries then.
So the table's read data is captured by two registers of its own, entry a at t0 + 65 and entry b at t0 + 66, and entry a moves into a second register at t0 + 66.
Entry b goes from its read register straight into the multiply stage, and both new entries are in use from the cycle after t0 + 66 on.
Both latency limits bind, so peak fit and the coefficient fetch are not pipelined further.
A short segment registers no sums and starts no fetch, so the half offset and the entries of the segment before it stay in use through its samples until the next full segment's entries arrive.
The RTL asserts on every segment that the lag sums are registered exactly 10 edges after the segment's last sample entered the crossing register, and the half offset exactly 21 edges after the sums.
These two checks start once their look-back lies wholly after the release of the datapath's reset, because the clock of ``u_dp`` is stopped through most of that reset.
The RTL also asserts that every output beat of ``u_dp`` leaves it 70 edges after its input beat, and the testbench checks the output latency at the ports on every segment.

The correlator computes the product of ``a[n]`` with ``b~[n+L]`` for all 16 lags in the cycle after sample ``n+7`` has crossed, from an 8-sample history of ``a`` and a 16-sample history of ``b``.
At a line's first sample the history of ``b`` is filled with that sample, and after its last sample the newest positions are replaced by the last sample, so the edge rule above holds without stalling the next group, which may start in the very next cycle.

The window of each line holds the 12 samples ``m-5`` to ``m+6`` as read from the delay line.
Positions before the line's start or past its end are replaced in the tap-select stage by the line's first or last sample, which are in the window at that time.

In bypass the acquired samples go from the input register through one bypass register to the egress register, and are written three edges after capture.
Mode changes take place only at a transmit boundary, when the datapath is empty, so the two latencies never meet in the output stream.

Memories
--------

=========================================  ====================================  ======  =========  ===============================  ==============
Role                                       Macro                                 Count   Domain     Clocks                           Size (um)
=========================================  ====================================  ======  =========  ===============================  ==============
delay lines (previous line and lanes)      RM_IHPSG13_2P_256x16_c2_bm_bist       L + 1   switched   clk_core on both ports           420 x 137
previous group's last line, ping-pong      RM_IHPSG13_2P_512x16_c2_bm_bist       4       switched   clk_core                         403 x 220
output buffers                             RM_IHPSG13_2P_256x32_c2_bm_bist       L       always on  write clk_core, read clk_sc      703 x 137
filter coefficients                        RM_IHPSG13_1P_64x64_c2_bm_bist        L       switched   clk_core                         784 x 64
=========================================  ====================================  ======  =========  ===============================  ==============

The macros total 1.23 mm2 at four lanes.
Each SRAM sits behind a wrapper that ties its BIST pins off, its bit masks high, and A_DLY and B_DLY high as the kit's datasheet asks.

Delay lines are written at every cycle at a free-running address and read 56 addresses behind, so each read returns the sample written 56 edges earlier.
The ping-pong store has two banks of two 512x16 memories, 1,024 samples a bank.
Line ``LANES-1`` of each group is written into one bank while pair 0 reads the other, so no address is read and written in the same cycle, and the banks swap after every group's last beat.
Its read address for sample ``n`` is sampled at the edge that captures sample ``n`` in the input register, so the sample reaches the crossing register together with the lanes.
A group of one or two samples that follows the previous group within two cycles would read its samples before or while they are written, so pair 0 then takes the previous group's last line from the crossing register one or two cycles back, and the store is not read.

Read budget.
At the slow corner the read access is 5.1 ns for the 256-word memories and 6.4 ns for the 512x16.
Every read port therefore drives a flop placed within about 50 um of its pins with no logic between.
At 8.0 ns less 0.25 ns uncertainty and the flop's setup the 512x16 keeps about 0.9 ns for its wire, and the 256-word memories about 2.2 ns.

Hold budget.
The slow Liberty asks for up to 0.85 ns of hold on address pins and up to 1.1 ns on the data and mask pins of the 256x32 and 64x64.
A driving flop gives about 0.4 ns of clock-to-output, so repair adds about 0.7 ns, two delay cells a pin.

Coefficient access.
Each pair's table is read twice a segment (entries a and b on consecutive cycles).
Committed entries wait in a queue of three slots in ``u_commit``, and the oldest is written into all tables at once at every edge without a fetch, because the fetch has priority.
Tap 3 beats can come on consecutive cycles, and the entry of one captured at edge ``c`` is due at ``c + 3``.
All pairs fetch at the same two edges of a segment, t0 + 64 and t0 + 65, so an entry is written at most two edges late.
Three slots cover the worst case.
The segment's own samples fill the input from t0 to t0 + 31, and the fetch before it comes at least 32 edges earlier, so every entry due before t0 + 64 has been written by then.
Only the entries of tap 3 beats captured at t0 + 61, t0 + 62 and t0 + 63 can be queued at the fetch, and they are written at t0 + 66, t0 + 67 and t0 + 68.
Further tap 3 beats keep the queue at three until the input leaves a cycle free, and the next fetch needs 32 more samples, during which it empties.

Clocks and resets
-----------------

clk_core feeds the always-on strip and, through its own clock gate in the strip, the switched region.
clk_sc feeds only the read side of the output buffers and the AXI output.
Every clock gate is an sg13g2_slgcp_1 behind a wrapper, with its test enable on scan_en.

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain.
Each side of the output buffers also takes the other side's reset pin as data into a two-flop synchronizer of its own clock, so a reset of either domain empties the buffers.
That synchronizer is cleared only by the side's own pin, so the other domain's reset reaches the side's registers only at the side's clock edges, as it is asserted and as it is released.
This matters for the registers that a reset of one domain leaves running: the AXI output register under rst_core_n, and DROPPED, OVERFLOW and the status handshake with ingress under rst_sc_n.
They are fed by the registers of the buffer's sides, so those may change only at the edges of the clock they share.
The price is that a side runs on for two or three cycles of its clock after the other domain's reset falls.
The minimum reset lengths (rst_core_n 16 clk_core and 4 clk_sc cycles, rst_sc_n 4 clk_sc and 4 clk_core cycles) cover both synchronizers and the output register's handshake, and are stated with the ports in the interface document.

============  ==============  =========================================================
Clock         Period (ns)     Registers
============  ==============  =========================================================
clk_core      8.0             ingress, bypass, egress write side, u_dp behind its gate
clk_sc        6.667           egress read side, output register
shift         40.0            both clock ports, scan_en and test_mode at 1
============  ==============  =========================================================

Crossings.
The output buffer pointers cross in Gray code through two-flop synchronizers, and the buffer data and marker bits are read only behind the synchronized pointer.
dp_power_good clears the rail flag asynchronously, the flag is set again only by clk_core edges, and the power controller reads it through a two-flop synchronizer.
The flag's fall also reaches the input registers of egress through the clamp enable with no clock edge.
Those registers are read only by clk_core logic at the next edge, so a register that samples the fall has one cycle to resolve before any pointer or buffer write uses it.
In release 1.0 the synchronizer and the clamp enable take the raw pin.
The resets are the only other signals that cross.

Clock gating
~~~~~~~~~~~~

Every register bank that loads under one condition is clocked through a gate of its own, the wrapper ``frc_clock_gate`` (instance ``u_cg_<bank>``, gated clock ``clk_<bank>``), with that condition as the enable and scan_en as the test enable, so that shift clocks every flop.
A gated bank holds its value while its gate is closed, so it needs no hold multiplexer, and it loads in exactly the cycles it did without the gate.
We gate banks of three bits or more, because a gate has the area of 1.7 two-input multiplexers (30.8 against 18.1 um2) and below three bits it would save neither area nor much clock load.
Every enable comes from registers and never from a port, because the gate sees the clock edge earlier than the flops behind it.
The deepest enables, those of the marker words, arrive 3.1 ns after the edge at the slow corner and leave 4.6 ns of slack (synthesized netlist, ideal clocks).

Gated banks of the always-on strip:

========================  ==============  ==================================================================  ===========
Bank                      Unit            Enable                                                              Bits
========================  ==============  ==================================================================  ===========
groups                    ingress         configuration write to GROUPS                                       8
staging (one per tap)     ingress         configuration write to tap 0, 1 or 2 of any phase                   3 x 16
commit                    ingress         configuration write to tap 3 (coef_phase and coef_data)             70
group_count               ingress         first beat of a transmit, or a group's last beat before the last    8
end_delay                 ingress         a transmit end entering or still inside the delay line              71
status                    ingress         status beat written, or a reason, RAIL_FAULT, FRAME_ERROR or        7
                                          LENGTH_ERROR event
transmits                 ingress         transmit end reaching the buffer write (TRANSMITS)                  8
quiet                     ingress         a beat while quiet_q is not 0, or none below 96 (release 3.0)       7
stall                     ingress         a transmit in progress with quiet_q at 96 and no beat, or           15
                                          stall_q not 0 (release 3.1)
settle                    power control   the two power-up states that clear or count the settle cycles       4
loaded                    power control   coefficient commit, or the clear at power-up (TABLE_FULL)            64
pending_push              egress          line end queued (its mark and the tail)                             20
pending_head              egress          pending line end written                                            4
pending_count             egress          line end queued or written                                          5
dropped                   egress          status beat written, or a group's first lost beat (OVERFLOW,        9
                                          DROPPED)
word (one per entry)      egress markers  buffer write to that entry                                          256 x 3
read                      egress markers  marker read (clk_sc)                                                3
pointer                   egress read     buffer read: read pointer, its Gray copy, marker address (clk_sc)   26
entry (one per entry)     egress read     beat arriving for that queue entry (clk_sc)                         3 x 131
output                    egress read     beat waiting in the queue or arriving (clk_sc)                      131
read (one per buffer)     SRAM wrapper    issue_q, a buffer read at the edge before (clk_sc, release 3.0)     4 x 32
========================  ==============  ==================================================================  ===========

The output register (m_axis_tdata, m_axis_tlast and m_axis_tuser) still loads only when the port is free (m_axis_tvalid low or m_axis_tready high), because that term comes from a port and must not reach the gate.
The quiet count and the read registers of the output buffers are gated from release 3.0 on (section "Finer enables of release 3.0").
Up to release 2.1 both load in every cycle of their clock.

Ungated registers of the always-on strip:

==============================================  ==============  ===========================================================
Registers                                       Unit            Reason
==============================================  ==============  ===========================================================
in_data                                         ingress         loads on every beat of a transmit, and its condition is the s_axis_tvalid port
in_index, in_next_index, in_last, in_txfirst    ingress         load on every data beat, a condition taken from the ports
by_data                                         bypass          loads on every beat of a transmit
egress_data                                     egress          takes a beat in every cycle of a transmit
wr_ptr_q, wr_gray_q, rd_bin_q, room flags       egress          move with every beat written during a transmit
wr_bin_q                                        egress read     takes the synchronized write pointer in every clk_sc cycle
state_q                                         power control   each state sets it under its own condition
CONTROL and every one- or two-bit register      all             below the three-bit minimum
synchronizers and reset synchronizers           all             stay on the free-running clock
==============================================  ==============  ===========================================================

Behind ``u_cg_dp`` every register bank of ``u_dp`` that loads under a shared enable has a clock gate of its own, so the bank is clocked only in the cycles in which it loads and synthesis builds no hold multiplexer for it.
Every gate is the clock gate wrapper with its test enable on scan_en, so scan shift clocks every flop.
The gates stay inside their own unit, and each pair has its own set, so every gated clock tree stays within its pair's band.

Most of the region is a pipeline that a data beat passes in exactly 70 cycles.
Its banks are gated with ``in_flight``, which is high in every cycle with a data beat (``in_valid``), in the 70 cycles after it and in reset.
A 7-bit count in ``u_dp`` restarts at 70 on every data beat and counts down to 0.
The extra cycle after the beat's exit returns every valid flag behind the gates to 0 before the clocks stop, so the pipeline stops empty.
The delay line pointers stop together, so the read still trails the write by 56 addresses when the next group starts.
In reset the gates are held open, from the first edge in reset to the first edge after it, because a simulation that starts in reset sees no reset edge and applies the asynchronous reset only at a clock edge, and the pointers' reset values matter.
A one-bit register (``running``) marks that time, so the reset itself, which test_mode takes from its pin, never drives a gate enable.
A transmit whose groups follow each other without a gap, as in the sustained workload, keeps ``in_flight`` high throughout, so this gating saves power between transmits.

The other banks are gated with their own load enables.
The lag sums are clocked in every cycle with a product, and the sum hold, peak fit, half offset codes, window starts and table entries only a few cycles in every 32-cycle segment.

Gated banks of the switched region:

Bits are for one instance.
There is one ``u_linebuf`` and one ``u_commit``, one window gate for each of the ``LANES + 1`` lines, and one ``u_corr``, ``u_peakfit`` and ``u_warp`` for each pair (``g_pair[k]``).

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 32 6

   * - Gate
     - Unit
     - Enable
     - Registers
     - Bits
   * - ``u_cg_flags``
     - frc_dp
     - ``in_flight`` and a change of ``flight_count`` or of an output flag (release 3.0)
     - ``flight_count``, output flags, ``out_valid`` and ``window_open`` (release 3.1)
     - 23
   * - ``u_cg_short``
     - frc_dp
     - ``in_flight`` and ``short_end`` or any ``short_start`` bit (release 3.0)
     - ``short_start``
     - 62
   * - ``u_linebuf.u_cg_crossing``
     - linebuf
     - ``in_valid``
     - ``x_index``, ``x_lane``
     - 74
   * - ``u_linebuf.u_cg_pointers``
     - linebuf
     - ``in_flight``
     - ``write_address``, ``read_address``
     - 16
   * - ``u_linebuf.u_cg_back``
     - linebuf
     - ``in_flight``
     - ``back_index``, ``lane_back``
     - 42
   * - ``u_linebuf.u_cg_flags``
     - linebuf
     - ``in_flight`` and a flag entering that differs from stage 1 of its line, or ``change_count`` not 0 (release 3.0)
     - ``flag_valid``, ``flag_last``, ``flag_txfirst``, ``flag_first``, ``change_count``
     - 258
   * - ``u_linebuf.u_cg_edges``
     - linebuf
     - ``in_flight`` and a change of any of its registers (release 3.0)
     - ``win_last``, ``win_txfirst``, ``win_lead``, ``win_trail``
     - 8
   * - ``u_linebuf.u_cg_index``
     - linebuf
     - ``flag_valid[63]``
     - ``win_index``
     - 10
   * - ``u_linebuf.g_bank[b].g_half[h].u_prev.u_cg_read``
     - linebuf
     - ``select_address`` equal to {b, h} (release 3.0)
     - read register of that ping-pong memory
     - 16
   * - ``u_linebuf.g_line[l].u_cg_window``
     - linebuf
     - ``in_flight``
     - window ``history`` of line ``l``
     - 176
   * - ``u_corr.u_cg_pipeline``
     - corr
     - ``in_flight``
     - code histories, ``first_code``, ``last_code``, ``terms``
     - 480
   * - ``u_corr.u_cg_line``
     - corr
     - ``in_flight`` and a change of ``x_valid``, a line's first or last sample or a mask bit inside or entering (release 3.0)
     - ``valid_flags``, ``last_flags``, ``first_flags``, edge masks ``past_end`` and ``before_start``
     - 46
   * - ``u_corr.u_cg_segment``
     - corr
     - ``in_flight`` and a segment's first or last sample inside or entering (release 3.0)
     - ``start_flags``, ``end_flags``
     - 16
   * - ``u_corr.u_cg_sums``
     - corr
     - ``product_valid``
     - lag sums ``sums``
     - 352
   * - ``u_peakfit.u_cg_stages``
     - peakfit
     - ``sums_valid`` or any of ``stage_valid[6:0]`` (release 3.0)
     - ``stage_valid[6:0]`` (``fit_valid``)
     - 7
   * - ``u_peakfit.u_cg_hold``
     - peakfit
     - ``sums_valid``
     - ``held_sums``
     - 352
   * - ``u_peakfit.u_cg_level_1``
     - peakfit
     - ``stage_valid[0]`` (release 3.0)
     - ``level_1_value``, ``level_1_index``
     - 208
   * - ``u_peakfit.u_cg_level_2``
     - peakfit
     - ``stage_valid[1]`` (release 3.0)
     - ``level_2_value``, ``level_2_index``
     - 104
   * - ``u_peakfit.u_cg_level_3``
     - peakfit
     - ``stage_valid[2]`` (release 3.0)
     - ``level_3_value``, ``level_3_index``
     - 52
   * - ``u_peakfit.u_cg_peak``
     - peakfit
     - ``stage_valid[3]`` (release 3.0)
     - ``peak_value``, ``peak_index``
     - 26
   * - ``u_peakfit.u_cg_neighbors``
     - peakfit
     - ``stage_valid[4]`` (release 3.0)
     - ``minus_value``, ``zero_value``, ``plus_value``, ``at_edge``
     - 67
   * - ``u_peakfit.u_cg_difference``
     - peakfit
     - ``stage_valid[5]`` (release 3.0)
     - ``numerator``, ``partial``
     - 47
   * - ``u_peakfit.u_cg_denominator``
     - peakfit
     - ``stage_valid[6]`` (release 3.0)
     - ``half_denominator``, ``negative``
     - 25
   * - ``u_peakfit.u_cg_divide``
     - peakfit
     - any of ``stage_valid[11:6]``
     - ``remainder``, ``quotient``, and from release 3.0 ``stage_valid[11:7]`` (``divide_valid``)
     - 35
   * - ``u_peakfit.u_cg_wait``
     - peakfit
     - any of ``stage_valid[19:11]`` (release 3.0)
     - ``stage_valid[19:12]`` (``wait_valid``)
     - 8
   * - ``u_peakfit.u_cg_code``
     - peakfit
     - ``stage_valid[19]``
     - ``half_code``
     - 9
   * - ``u_warp.u_cg_code``
     - warp
     - ``half_valid``
     - ``code_q``
     - 9
   * - ``u_warp.u_cg_base``
     - warp
     - ``fetch_b`` or ``plain_b``
     - ``base_a``, ``base_b``
     - 8
   * - ``u_warp.u_cg_read``
     - warp
     - ``fetch_b``
     - ``entry_a_read``
     - 64
   * - ``u_warp.u_cg_entry``
     - warp
     - ``fetch_done`` or ``plain_done``
     - ``entry_a``, ``entry_b``
     - 128
   * - ``u_warp.u_cg_pipeline``
     - warp
     - ``in_flight``
     - tap select, multiply stages, tap sums, output and acquired delay
     - 932
   * - ``u_commit.g_slot[k].u_cg_slot``
     - commit
     - ``coef_valid`` with ``tail`` at ``k`` (release 3.1)
     - ``g_slot[k].phase_q``, ``g_slot[k].entry_q``
     - 3 x 70

At four lanes that is 102 gates and 13,406 gated register bits in ``u_dp`` in release 3.0, and 60 gates and 13,336 bits in release 2.1.
Release 2.1 has one peak fit gate (``u_cg_fit``, open while any of ``stage_valid[6:0]`` is set) where release 3.0 has the seven from ``u_cg_level_1`` to ``u_cg_denominator``.
Synthesis removes 3 bits a pair that nothing reads (the oldest bits of ``first_flags`` and ``last_flags`` and the top bit of ``remainder``), so the netlist has 13,394 registers behind the 102 gates and 131 on the region clock itself, out of 13,525 in ``u_dp`` (13,324, 195 and 13,519 in release 2.1).
Against the netlist without these gates, release 2.1's synthesis gives 7,262 fewer logic cells (113,078 against 120,340) and 8 more registers, ``flight_count`` and ``running``.
Every enable is a function of register outputs alone (an OR, a comparison of registers, or the change count of the flag lines), and ``in_valid`` and ``coef_valid`` come from the input register in ingress, never from a port.

In release 2.1 the peak fit stages from the compare tree to the denominator share one gate.
Their inputs stand still behind the sum hold, so each stage reloads the same value until the chain has settled, and then keeps it until the half offset code is registered.
Release 3.0 clocks each of these stages only in its own load cycle (section "Finer enables of release 3.0").
The division gate covers the load cycle and the five quotient cycles, so the division no longer tests for its own enable.

Ungated registers of the switched region:

.. list-table::
   :header-rows: 1
   :widths: 34 12 8 46

   * - Registers
     - Unit
     - Bits
     - Reason
   * - ``running``
     - frc_dp
     - 1
     - one-bit register that opens the pipeline gates in reset
   * - ``x_valid``, ``x_last``, ``x_txfirst``, ``back_valid``, ``forward_1``, ``forward_2``, ``win_valid``, ``bank``, ``x_bank``
     - linebuf
     - 9
     - one-bit control flags that follow the input in every cycle
   * - ``select_address``, ``select_data``
     - linebuf
     - 4
     - two-bit read selects of the ping-pong store
   * - ``product_valid``, ``product_start``, ``product_end``, ``sums_valid``
     - corr
     - 4
     - one-bit control flags, and ``product_valid`` is the enable of the lag sums
   * - ``half_valid``
     - peakfit
     - 1
     - one-bit flag that must fall after each half offset code
   * - ``fetch_b``, ``fetch_done``, ``plain_b``, ``plain_done``
     - warp
     - 4
     - one-bit fetch sequence, which drives the enables of the entry gates
   * - ``count``, ``head``, ``tail``
     - commit
     - 6
     - queue fill count and slot pointers, which move with most commits (release 3.1)
   * - read registers of the delay line wrappers
     - SRAM wrappers
     - 16 each
     - each loads a new sample in every cycle of a transmit right behind its memory (the ping-pong read registers are gated from release 3.0 on)

Every beat with out_valid at 1 leaves ``u_dp`` as before, in the same cycle and with the same data.
While out_valid is 0, out_data now holds the value of the cycle after the last beat instead of following the idle pipeline.
The registers that drive out_data (the synthesized and acquired halves in each warp) are reset with ``u_dp``, as out_valid, out_last and out_txfirst already were, so they read 0 after the power-up reset until the first group has passed.
The reset pin costs no area, because every flop of the kit has one.
Note that a group passing in LOADING before the table is full can leave a value computed from an entry not yet loaded, which a four-state simulation shows as unknown until the next group has passed.
Egress writes the output buffer only with valid beats, status words and line ends, so nothing of this reaches m_axis_tdata or any other port of ``frc``.

Finer enables of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 has release 2.1's function at lower power.
Its registers, edges and latencies are release 2.1's, so the edge table holds unchanged, and it only narrows the enables of banks that release 2.1 clocks in nearly every cycle of a transmit although their value hardly changes.
Each new enable is high in every cycle in which its bank would change under release 2.1's enable, so every register that other logic reads holds release 2.1's value in every cycle in which it is read.
Outside those cycles a bank may differ from release 2.1 after a reset or a scan shift, for example the compare tree after a reset inside a segment, or ``out_data`` while ``out_valid`` is low after a reset in mid-line, because release 2.1 loads what stands at its inputs there and release 3.0 holds.
The enables follow three rules:

- A shift line whose stages all equal its input keeps its value when it is shifted. A line that carries a sparse mark (a line end, a line start, a segment end) is therefore clocked only while a mark is in it or entering, and a line that is mostly one (the valid flags) only while a zero is in it or entering.
- A register whose input stands still through a transmit is loaded only when its input differs from it. ``flight_count`` stands at 70 while beats stream, ``quiet_q`` stands at 0, and the line edge flags of the window change only near a line's ends.
- A read register behind an SRAM is clocked only in the cycle after its memory was addressed.

The four flag lines beside the delay lines have 63 stages each, too many for an OR of every stage.
A 6-bit count (``change_count``) is loaded with 62 at every shift in which a flag entering differs from stage 1 of its line, and counts down at every other shift.
The gate opens while a change is entering or the count is not 0, because after 62 shifts without a new change every stage equals stage 1 in all four lines.
For example, a group boundary in the sustained workload enters three changes on consecutive cycles (the line end, then the next line's first sample, then the sample after it), so the gate opens in 65 of the group's 1,024 cycles.
The correlator's line gate opens in 17 of them, its segment gate in 10 of every 32, and the output flags of ``frc_dp`` in 6 for the line end.

Every enable that replaces ``in_flight`` keeps it as a factor, so the lines stand with the delay line pointers between transmits, as before.
The enables in ``frc_dp`` and ``u_linebuf`` also open while ``running`` is 0, as ``in_flight`` does, so that their banks see a clock edge in reset.
The enables in corr, peak fit and ingress contain an OR of their own bank or compare the bank with its next value, so a bank that powers up with a 1 opens its gate until the reset clears it.
The oldest bits of ``last_flags`` and ``first_flags`` in each correlator are read by nothing, so they stay out of the enable and may keep a stale mark, and synthesis removes them as before.
Synthesis of release 3.0's RTL (make frc-3-synth, with release 1.0's script and constraints) gives 111,254 logic cells, 15,714 registers and 385 clock gates, against 111,399, 15,708 and 338 from the same step on release 2.1's RTL.
The six new registers are ``change_count``, and the 47 new gates are the 42 in ``u_dp``, the four output buffer read gates and the quiet gate.
The separate peak fit stage gates alone add 24 gates and 552 logic cells (110,702 logic cells and 361 gates with one shared fit gate), and the cells are spread over the design's mapping rather than in peak fit, for 359 um2 more cell area in the step's report.

Each peak fit stage from the compare tree to the denominator is clocked only in the cycle of its own stage valid bit, which is the one cycle in which its input first holds the segment's value.
The three levels of the compare tree load at t0 + 44 to t0 + 46, the peak at t0 + 47, the neighbors at t0 + 48, the numerator and ``partial`` at t0 + 49, and the half denominator and ``negative`` at t0 + 50.
The sums stand still from the hold until the next segment, so under release 2.1's shared gate the compare tree levels and the peak changed only in these cycles in a running transmit, and keep release 2.1's values there. After a reset or a scan shift inside the tree, release 2.1 loads the unsettled tree for up to three cycles in which nothing reads it, and release 3.0 holds it.
The neighbors, the differences and the denominator are the exception to the rule above, because release 2.1 also loaded them with passing values from a tree that had not settled.
For example, at t0 + 44 release 2.1 loads ``minus_value`` and ``plus_value`` with the new sums at the previous segment's ``peak_index``, and ``numerator`` and ``half_denominator`` follow at t0 + 45.
Release 3.0 keeps the previous segment's values in these registers until their own load.
Nothing reads them in that time: each is read only by the stage after it, by the division from t0 + 50 to t0 + 55 and by the half offset code at t0 + 63, always after its own load and before the next sums are held, so every value that is read is release 2.1's.
The same holds for every stage after a reset that stopped a segment inside the tree.

``flag_last``, ``flag_txfirst``, ``flag_first``, ``win_last``, ``win_txfirst``, ``win_lead`` and ``win_trail`` now have an asynchronous reset to 0, because an unknown stage would make an enable unknown.
Their values with every data beat are unchanged, and after a reset they read 0 where release 2.1 left unknown values or what the reset cycles shifted in.

The read register of each ping-pong memory (``g_bank[b].g_half[h].u_prev``) is clocked when ``select_address`` equals {b, h}, which is the cycle after that memory's bank and half were addressed.
It is clocked even when the read was skipped for a write of the same address, so ``x_line[0]`` sees the same data as before in every cycle, and the other three read registers hold.
The read register of each output buffer is clocked by ``issue_q``, which is high in exactly the cycle after a read was issued.
Between reads it keeps the last word read, which nothing uses, because the queue and the output register take the read data only with ``arrive_q``.

Release 3.0 leaves these banks as they were:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Reason
   * - ``back_index``, ``lane_back``
     - ``lane_back`` follows the last lane in every cycle, and a one-sample group after a one-cycle gap reads it two cycles after the last beat, so an enable keyed to ``x_valid`` would lose that sample
   * - window and code histories, ``first_code``, ``last_code``, ``terms``, the warp pipeline
     - change with the data in every cycle of a transmit
   * - read registers of the delay line wrappers
     - load a new sample in every cycle of a transmit, and stand only between transmits
   * - ``by_data``
     - loads with every beat of a transmit, see below

Egress takes ``by_data`` only in a cycle with ``func_select`` low, and writes it only when ``by_valid`` is set, which means that ``by_data`` was loaded at the edge before.
Apart from a reset, ``func_select`` falls only at an edge that ends a cycle in which the synchronized ``dp_power_good`` or the FUNCTIONAL request was low.
An enable of ``in_valid`` and (``func_select`` low, or the synchronized ``dp_power_good`` low, or the request low) is therefore high for every beat that egress uses, at both mode changes, at a rail fault and after a reset, and it is taken from registers of ingress alone.
It is not in release 3.0, because ``frc_bypass`` would need ``scan_en`` and that enable as new inputs, and the unit test of the always-on strip instantiates it without them.

Corrections of release 3.1
--------------------------

Release 3.1 is release 3.0 with the corrections below, as a new netlist and a new layout on release 2.0's outline.
Each rule stands in its own section of this document or of the interface document.

==========================================  ==================================================================
Correction                                  Where the rule stands
==========================================  ==================================================================
sub-sample peak at the parabola's vertex    Peak fit
transmit mark kept when a group's first     interface document, Output stream and Overflow
beats are dropped
rail fault line end written at the cut      interface document, Power modes
first beat of a group by a flag, not by     Lines that break the rules (a group longer than 1,024 samples)
beat index 0
queue of three coefficient entries          Coefficient access, interface document, Coefficient loading
end of a transmit after 30,000 quiet        interface document, Power modes
cycles
the other domain's reset taken at each      Clocks and resets, interface document, Resets
side's own clock edges
latency and look-back assertions held off   Edge numbering
only across the datapath's reset
==========================================  ==================================================================

Power
-----

The datapath rail VDD_SW is switched by an external load switch.
The always-on rail is VDD and the ground VSS is shared.
The power controller in ingress changes mode only at a transmit boundary, when the pipeline is empty.

.. list-table::
   :header-rows: 1

   * - Step
     - Power down
     - Power up
   * - 1
     - bypass selected
     - dp_power_en set, once the synchronized rail flag has read 0
   * - 2
     - clamps enabled
     - synchronized rail flag rises, then 16 cycles
   * - 3
     - u_dp reset asserted and its clock gate closed
     - clock gate opened, u_dp reset released two cycles later, tables marked invalid, status beat
   * - 4
     - dp_power_en cleared
     - coefficient tables loaded by configuration beats, clamps still enabled
   * - 5
     - done when the synchronized rail flag reads 0, status beat
     - clamps released and functional mode entered at the first transmit boundary with a full table

The rail flag is one always-on register whose asynchronous clear is the dp_power_good pin ANDed with the core reset (test_mode takes the pin out, so that scan controls it).
A clk_core edge sets it again only while the pin is high and the power controller is in none of LOADING, FUNCTIONAL and the clamp step of a power-down.
The power controller reads the flag through a two-flop synchronizer, and the flag stays cleared until the controller has passed the clamp step, so every fall of the pin in LOADING or FUNCTIONAL is seen, however short.

The clamps pass the region's outputs only while both the power controller's open flop and the rail flag are 1, or while test_mode is 1.
That enable drives the clamp of the valid bit, and every other clamp takes the clamped valid, so data, TLAST and the first-beat flag pass only with a valid beat. The region's output words can be stale or, in a four-state simulation, unknown after a power-up before any group has passed, and they then never reach egress.
A fall of the pin therefore closes every clamp at once, through the flag's clear and with no clock edge, because the switched region's outputs may be unknown from that moment.
A fall of dp_power_good while the rail should be on is handled as an immediate power-down, sets a sticky status bit and clears the functional request.
The power-down starts at the third clk_core edge after the fall and the open flop and the functional request (CONTROL bit 0) are cleared at the fourth (one edge later if the first synchronizer stage resolves to the old value), and the flag keeps the clamps closed until then whatever the pin does.
When the fall comes too close to a clk_core edge, the beat at that edge may still be taken, whole or with some of its data bits, TLAST or the first-beat flag cleared.
The open flop, the rail flag, the AND gate and the reset of ``u_dp`` are all in the always-on strip.
Release 1.0 has no rail flag: its clamp enable takes the raw pin, and a pulse shorter than two clk_core cycles may pass its synchronizer unseen.
In test_mode the clamps are held open, every reset is taken from its pin and dp_power_en is forced to 1, so shift reaches every chain.
The tester waits for dp_power_good before the first shift.

Test
----

Full scan uses sg13g2_sdfrbpq_1 flops, swapped in after the floorplan and stitched after the first global placement.
The flops are split into chains by their placed coordinates, as in section 4.1 of the Study on Design for Test in Open-Source VLSI Design Flows, and each chain is checked by the walking-one shift of its section 4.3 on the final netlist.
Each of the 12 chains stays within one power domain and one clock domain, so no chain needs a lockup latch.
The chains are shared out in proportion to each domain's flop count and balanced within a domain.
Every scan output reads 0 outside shift, because the last register of a chain may have no reset and would otherwise show an unknown value after power-up. A switched chain's clamp at the pin takes the clamp enable ANDed with scan_en, and an always-on chain's output passes an AND gate with scan_en.
The three timing modes are func, bypass (clamps enabled and bypass selected by case analysis) and shift (scan_en and test_mode at 1, both clocks at 40 ns).

Floorplan
---------

The die is 2:1 with its long edge on the west, where every signal pin sits, south to north: s_axis (lane 0 first, then its valid, last and user bits), clk_core, rst_core_n, dp_power_en, dp_power_good, test_mode, scan_en, scan_in, scan_out, clk_sc, rst_sc_n and m_axis (its valid, ready, last and user bits, then lane 0 first).
Every bus has bit 0 at its south end.

The core is sized at 62% utilization from the synthesized cell area, with every flop counted at the size of its scan twin, plus the SRAM area.
On the frozen netlist (run route_first) that is 2.03 mm2 of cells and 1.23 mm2 of SRAMs, so the core needs 5.25 mm2 and the die, with 10 um around the core, is 1,636.8 by 3,273.6 um (5,358,228 um2, as sign-off records it in run signoff_first).

The always-on strip runs the full height of the west edge.
Its width is chosen so that the rows of both domains fill alike, and with 0.20 mm2 of always-on cells against 1.83 mm2 of switched cells it comes out at 239 um, narrower than the 340 um first planned.
The four output buffers stand turned on end in the middle of the strip, 40 um apart, with their pins facing east toward the clamps and the write logic.
A trial of one turned buffer showed that vias stacked from the strip's TopMetal1 reach all of its Metal4 supply bars, so the strip keeps the buffers and the larger fallback die is not needed (run record "Turned output buffer trial").

The switched region is the 1,351 um wide rectangle east of the strip.
South to north it holds the four ping-pong memories in two rows facing a 100 um logic channel, then one band for each pair in lane order.
Delay line L straddles the south edge of band L, so that pairs L-1 and L, which both read it, lie on either side.
Table K lies unrotated 40 um above delay line K, mirrored so that its pins face north into band K.
Every switched SRAM stands at the east end of the region, 40 um from the core's east edge.
The SRAMs block Metal1 to Metal4, and Metal5 runs east to west, so a wire running north to south can pass an SRAM's row only beside it.
The west end of the region, next to the strip, is therefore kept free for the wires between the pairs, ingress and egress, and the 40 um channel carries the wires round the SRAMs' east ends.
The first floorplan, with each table at the west end in its delay line's row, overflowed global routing by about 17,000 tracks (run record "Global route with the switched SRAMs at the east end").
Every switched SRAM is R0 or MX, so its Metal4 supply bars run north to south under the Metal5 straps.
Each SRAM keeps logic out of 10 um on its pin side and 40 um elsewhere.

Power grid and drop budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain has its own grid: Metal1 rails, TopMetal1 straps north to south and TopMetal2 straps east to west, with Metal5 straps across the switched SRAMs.
VDD is fed from four chip-grid taps, two on the north edge and two on the south edge over the strip.
VDD_SW is fed from four pads on the east edge, so its TopMetal2 straps carry the current westward and the pairs next to the strip see the most drop.
VSS is fed at all eight points.

The specification allows 2% of static drop on each rail at 1.25 times the power of the sustained full-rate workload.
Static drop is linear in current, so sign-off holds each rail to 1.6% at the workload's own power, 19.2 mV at 1.2 V.
The straps are sized with a sheet model of each mesh.
Straps of width w at a pitch p per net, on a layer of sheet resistance R (TopMetal1 0.021 and TopMetal2 0.0145 ohm per square), conduct along their direction like a sheet of R p / w per square.

========  =========  ==================  ===========  ========  ==================
Rail      Layer      Direction           Width (um)   Pitch     Sheet (ohm/sq)
========  =========  ==================  ===========  ========  ==================
VDD       TopMetal1  north to south      6            40        0.140
VDD       TopMetal2  east to west        12           75        0.091
VDD_SW    TopMetal1  north to south      8            60        0.158
VDD_SW    TopMetal2  east to west        12           75        0.091
========  =========  ==================  ===========  ========  ==================

The always-on strip is a bar W = 235 um wide and L = 3,251 um long, fed at both ends and loaded evenly along its length, so its drop peaks at the middle at I R L / (8 W) on TopMetal1.
The taps add about (I / 4) (R / pi) ln(W / 20 um) where the current of each 20 um feed point spreads into the strip.

The switched region is 1,351 um wide, and each of its four east pads feeds a band of H = 813 um.
The current I / 4 of a band first spreads from its pad over the band, which costs (I / 4) (sqrt(Rx Ry) / pi) ln(H / 20 um), and then runs west along the TopMetal2 straps, which costs (I / 4) Rx 1,351 um / (2 H) at the far end.
The far end is the region's west edge beside the strip, where the pairs next to the interface sit, so those lanes see the most drop, as the requirements' risks say.

With the workload's power at 1.25 times (run signoff_release, the power of each instance summed by rail) the model and the project's IR solve give:

========  ===========  ===========  =====================  ===================  ==========
Rail      Power (mW)   Current      Model (mV)             Solve (mV)           Limit (mV)
========  ===========  ===========  =====================  ===================  ==========
VDD       53.0         44 mA        10.7 + 1.2 = 11.9      15.0, mid-strip      24.0
VDD_SW    180.5        150 mA       5.3 + 2.8 = 8.1        9.7, west edge       24.0
========  ===========  ===========  =====================  ===================  ==========

The model reads 15 to 20% below the solve, which also counts the vias, the Metal1 rails and the Metal5 straps over the SRAMs.
Halving the VDD_SW TopMetal2 straps would still meet the limit, but their 12 um width and 75 um pitch are shared with the strip, whose bridges join the two VSS grids where straps of both lie at one height, and the strip's TopMetal1 pitch of 40 um is set by the turned buffers' shortest Metal4 bar (47 um), which each strap must cross.
