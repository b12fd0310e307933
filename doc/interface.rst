Luapula-FRC interface
=====================

This document gives what is seen at the ports of ``frc``: the streams, the configuration and status beats, the registers, the power sequence as the system sees it, and the resets.
It is meant to be complete enough to verify the block from.
The processing itself is given in the Luapula-FRC specification.

Ports
-----

``LANES`` is a parameter (4, with 2 to 5 accepted).

=================  ====  ============  ==========  ============================================================
Port               Dir   Width         Clock       Use
=================  ====  ============  ==========  ============================================================
clk_core           in    1                         core clock, 125 MHz
rst_core_n         in    1             async       core reset, active low, asserted asynchronously
s_axis_tdata       in    16 x LANES    clk_core    lane k in bits 16k+15 to 16k
s_axis_tvalid      in    1             clk_core    beat valid (no TREADY, the block never stalls the input)
s_axis_tlast       in    1             clk_core    last beat of a group
s_axis_tuser       in    2             clk_core    bit 0 configuration beat, bit 1 first beat of a transmit
clk_sc             in    1                         scan converter clock, 150 MHz, asynchronous to clk_core
rst_sc_n           in    1             async       scan converter reset, active low, asserted asynchronously
m_axis_tdata       out   32 x LANES    clk_sc      lane k in bits 32k+31 to 32k (low half synthesized, high half acquired)
m_axis_tvalid      out   1             clk_sc      beat valid
m_axis_tready      in    1             clk_sc      back-pressure from the scan converter
m_axis_tlast       out   1             clk_sc      last beat of a line, or a status beat
m_axis_tuser       out   2             clk_sc      bit 0 status beat, bit 1 first beat of a transmit
dp_power_en        out   1             clk_core    closes the external load switch of VDD_SW, forced to 1 in test_mode
dp_power_good      in    1             async       VDD_SW is in regulation
test_mode          in    1             static      test mode
scan_en            in    1             shift       scan shift enable
scan_in            in    12            shift       scan chain inputs
scan_out           out   12            shift       scan chain outputs
=================  ====  ============  ==========  ============================================================

In functional use test_mode and scan_en are 0.
The scan ports are stitched to the chains after placement, and in the RTL scan_out is held at 0.
On the netlist each scan_out is the chain's last register while scan_en is 1 and 0 while it is 0.

Input stream
------------

Every beat with s_axis_tvalid at 1 is taken, and there is no back-pressure.
A beat with s_axis_tuser bit 0 at 0 is a data beat, and carries one sample of each of the ``LANES`` lines of the current group.
A group is a run of data beats that ends with a beat that has s_axis_tlast at 1.
Its length ``N`` is the line length.

* The beats of a group must come on consecutive cycles.
* ``N`` is 1 to 1,024. It need not be a multiple of 32 (specification, "Short segments").
* s_axis_tuser bit 1 is 1 on the first data beat of a transmit, which is the first beat of its first group, and 0 on every other beat.

Bit 1 marks one beat and not a whole group, so that the block can tell the first sample of a transmit from any later one.
After a reset that ends inside a group, for example, the block cannot know which beat the group started with, and it waits for the next beat with bit 1 (see "Resets").
A transmit is the group that starts with a bit 1 beat and the groups that follow it, up to the number in the GROUPS register.
A beat with bit 1 always starts a new transmit, even if the previous one has not reached GROUPS groups.

Output stream
-------------

The output is an AXI4-Stream master on clk_sc.
A beat stays on the port, with all its fields stable, from the cycle m_axis_tvalid rises until the cycle it is taken with m_axis_tready at 1.

For each input data beat that is not dropped, one output data beat is sent in the same order.
Lane k of it carries the acquired sample of line k in bits 32k+31 to 32k+16 and the synthesized sample of pair k in bits 32k+15 to 32k.
In bypass mode the low half carries a copy of the acquired sample.
m_axis_tlast is 1 on the beat of a group's last input beat, and m_axis_tuser bit 1 is 1 on the first written beat of a group that started a transmit.
That is the group's first beat unless it was dropped (see Overflow).
m_axis_tuser bit 0 is 0 on data beats.

The output of a data beat is written into the output buffer 72 cycles after its input beat in functional mode and 3 cycles after it in bypass mode.
Mode changes happen only at a transmit boundary, so the two never mix.

Overflow.
The output buffer holds 256 entries.
Beyond the 256 entries, the read side holds up to three beats and the output register one.
A data beat that is not a group's last beat, and a status beat, are written only while at least two entries are free, and a group's last beat while at least one is free.
Once a beat of a group has been dropped for lack of room, the rest of that group is dropped too, except its last beat.
The scan converter then sees a short line that still ends with m_axis_tlast, so every group leaves exactly one line end in the stream.

When the scan converter takes nothing for longer than a group, the previous group's last beat may have taken the last free entry.
A last beat that finds no free entry is then kept as a pending line end, and up to 16 line ends can be pending.
Pending line ends are written in order, one into each entry as it becomes free, and every later beat waits behind them.
While a line end is pending, every data beat that is not a group's last beat is dropped, and a group's last beat joins the pending ends.
A pending line end is written as a data beat with m_axis_tlast at 1 and every sample 0.
When a transmit's first beat is dropped, its m_axis_tuser bit 1 goes with the group's last beat, written either at once or as a pending line end, so the mark of a transmit's first beat is never lost.
Status beats are written only when no line end is pending.
A 17th pending line end would be lost, which takes a scan converter that stops for 16 whole groups.
Each group with dropped beats sets the OVERFLOW bit and counts in DROPPED of the next status beat.
A group whose last beat becomes a pending line end counts as a group with dropped beats.
The free count is taken on the write side from the synchronized read pointer, so it lags the true count by up to four cycles and errs on the safe side.

Configuration beats
-------------------

A beat with s_axis_tuser bit 0 at 1 is a configuration beat.
It carries a 16-bit register address in lane 0 and 16 bits of data in lane 1, and s_axis_tlast and s_axis_tuser bit 1 are ignored on it.
It writes the register in the cycle after it is captured.
A configuration beat between groups is normal.
One inside a group (between two data beats of one group) is still applied, but it breaks the rule of consecutive beats, so that group is handled as in "Lines that break the rules" of the specification and FRAME_ERROR is set.

=================  =========  ==================  =======================================================
Address            Name       Reset               Fields
=================  =========  ==================  =======================================================
0x0000             CONTROL    0x0000              bit 0 FUNCTIONAL: 1 requests functional (interpolating) mode, 0 requests bypass with the rail off
0x0001             GROUPS     0x000C              bits 7 to 0: groups in a transmit (0 is taken as 256). Written only between transmits. A transmit during which GROUPS is written may end without an END beat.
0x0002             STATUS     (write only)        any data: request a status beat
0x0100 to 0x01FF   TAP        (write only)        bits 7 to 2 of the address: phase ``p`` (0 to 63), bits 1 to 0: tap ``j``. Data: the signed tap
=================  =========  ==================  =======================================================

Writes to other addresses are ignored.

Coefficient loading.
Taps 0, 1 and 2 of a phase are written into a 48-bit staging register.
Every beat of tap 3 takes the staging register as it stands, adds its own data and the phase from its address, and queues that 64-bit entry in the datapath, to be written into the coefficient tables of all pairs.
A tap 3 beat alone is therefore a legal write, and it commits taps 0 to 2 as the staging register holds them, whatever phase they were written for.
Tap 3 beats may come on consecutive cycles, and every one of them is written.
Entries are written in the order of their tap 3 beats, one at each edge at which no pair fetches from its table, because the fetch has priority.
The entry of a tap 3 beat captured at edge ``c`` is due at edge ``c+3``.
It is written there if no table fetches there and no earlier entry waits, and otherwise at the first later edge that is free of both, which is at most two edges late.
A fetch at an edge after the write reads the new entry, and a fetch at an earlier edge reads the old one.
The staging register can take the next phase's taps in the cycle after a tap 3 beat, so a table can be sent at one beat a cycle.
The staging register keeps taps 0 to 2 until each is written again. Its value after reset is not specified.
A phase counts as loaded when its tap 3 beat arrives while the rail is on and the datapath is out of reset (power states LOADING and FUNCTIONAL).
The state in the cycle after the beat's capture decides, so after a power-up the first tap 3 beat that counts is the one captured at the edge that releases the datapath's reset.
Tap 3 beats in other states are dropped and count for nothing.
The table is full when every phase has been loaded since the last power-up.

Status beats
------------

A status beat is a single output beat with m_axis_tuser bit 0 at 1, m_axis_tuser bit 1 at 0 and m_axis_tlast at 1.
Lane 0 carries the status word, and every other lane carries 0.

==========  ==============  =================================================================
Bits        Name            Meaning
==========  ==============  =================================================================
1 to 0      STATE           0 OFF (bypass, rail off), 1 LOADING (rail on, bypass), 2 FUNCTIONAL, 3 CHANGING (a power sequence is running)
2           TABLE_FULL      every phase loaded since the table was last marked empty; it keeps its value in OFF and through the power-up count
3           OVERFLOW        a group lost beats for lack of room (sticky)
4           RAIL_FAULT      dp_power_good fell while the rail should have been on (sticky)
5           FRAME_ERROR     a group's beats were not consecutive (sticky)
6           LENGTH_ERROR    a group was longer than 1,024 beats (sticky)
7           (zero)
8           END             the beat ends a transmit
9           REQUEST         the beat answers a write to STATUS
10          POWERED_UP      the rail came up and the tables were marked empty
11          POWERED_DOWN    the rail went down
15 to 12    (zero)
23 to 16    DROPPED         groups that lost beats, saturating at 255 (sticky)
31 to 24    TRANSMITS       transmits ended with an END beat since reset, modulo 256
==========  ==============  =================================================================

A status beat is requested by the end of a transmit, by a write to STATUS, and by the end of each power sequence.
The end of a transmit is requested when the last beat of its GROUPS-th group reaches egress, so the END beat follows that beat in the output stream.
Requests that are waiting when the beat is written are merged into it, so bits 8 to 11 can be set together.
The beat is written in the first cycle with no data beat to write and at least two free entries.
A cycle in which egress drops a data beat is not such a cycle.
The sticky fields report what happened since the previous status beat, and are cleared when a beat is written.
An event in the same cycle as that write is kept for the next beat.
FRAME_ERROR is set within two cycles of a group's first missing beat, and LENGTH_ERROR within two cycles of the last beat of a group over 1,024 beats.
Fields are taken in the cycle the beat is written.

Power modes
-----------

The host requests a mode with CONTROL bit 0, and the power controller follows it at transmit boundaries.
The block is at a transmit boundary when no transmit is in progress and no data beat has been taken for 96 cycles.
It is at a boundary after reset too.
The boundary is reached at the 97th clk_core edge after the last data beat is captured, and the controller acts at the next edge.
A transmit whose first beat is captured 97 or more edges after the previous data beat therefore runs wholly in the new mode, and a power-down from FUNCTIONAL clears dp_power_en 101 edges after the last data beat.

A transmit ends at the last beat of its GROUPS-th group, at the next beat with s_axis_tuser bit 1, or after 30,000 cycles (240 us) without a data beat, whichever comes first.
The last case covers a scanner that stops in the middle of a volume, for example at a freeze.
When the last data beat is taken at edge ``c`` and none at edges ``c+1`` to ``c+30000``, the transmit has ended at edge ``c+30001``, and since its 96 quiet cycles have long passed, the block is at a boundary from that edge on.
A requested power-down then starts at edge ``c+30002``, as it would 96 cycles after a complete transmit.
A transmit that ends this way sends no END status beat and is not counted in TRANSMITS.
Data beats that come after it without bit 1 belong to no transmit and pass in the mode of the moment, which cannot change while they stream.
Every legal transmit stays well inside this limit, so it runs whole in one mode.

The power controller does not read dp_power_good directly.
A rail flag in the always-on strip is cleared by every fall of the pin, at once and with no clock edge.
It is set again at a clk_core edge only when the pin is high and the state is neither LOADING nor FUNCTIONAL nor the first power-down step (clamps enabled), and the controller reads it through a two-flop synchronizer.
Below, "the rail reads 0" and "the rail reads 1" are values of that synchronized flag.

Power-up starts at once when FUNCTIONAL is set in state OFF.
dp_power_en is set once the rail reads 0.
When the rail has read 1 for 16 cycles, the datapath clock is enabled, its reset is released two cycles later, the table is marked empty and a POWERED_UP status beat is requested.
The count's clk_core edges are named S1 to S16.
The flag is set at the first edge after dp_power_good rises and leaves the synchronizer at the third, so S1 is the fourth edge after the rise, the clock is enabled at S16 (the 19th edge) and the reset is released at the 21st.
The state is then LOADING, and the coefficient table is loaded by TAP beats.
At the first transmit boundary with a full table the clamps are released and the state becomes FUNCTIONAL, and from the next group on the output is interpolated.

Power-down starts when FUNCTIONAL is cleared, at the next transmit boundary in state FUNCTIONAL and at once in state LOADING.
Bypass is selected, the clamps are enabled, the datapath's reset is asserted and its clock stopped, and then dp_power_en is cleared, one step a cycle.
When the rail reads 0 a POWERED_DOWN status beat is requested and the state is OFF.

A fall of dp_power_good in LOADING or FUNCTIONAL, of any length, starts the same power-down, sets RAIL_FAULT and clears CONTROL bit 0.
The rail flag stays cleared until the power-down has enabled the clamps, so even a pulse far shorter than a cycle is seen.
The power-down starts at the third clk_core edge after the fall, or at the fourth when the first synchronizer stage goes metastable and resolves to the old value.
CONTROL bit 0 is cleared one edge after the power-down starts.
The clamps close as soon as the pin falls, with no clock edge, because the switched region's outputs may be unknown from that moment, and they stay closed whatever the pin does next.
Egress therefore takes no beat from the datapath at any clk_core edge after the fall, except that the beat at the first edge may still be taken, or taken with its TLAST or first-beat flag lost, when the fall comes too close to that edge.
In LOADING the bypass stream is cut the same way: the beat captured at the first edge after the fall is not written, nor any later beat before one with s_axis_tuser bit 1 (when the first synchronizer stage resolves late, the beat at the first edge is written and the one at the second is not, even with bit 1).
A fault during a transmit can cut the groups in flight, so egress then writes nothing more until the next beat with s_axis_tuser bit 1, as after a reset.
This holds after every fault, also when no transmit is under way, for status beats as for data.
A transmit that a fault cuts may end without an END beat, and TRANSMITS counts it only with one.
A transmit whose first beat is captured at the first clk_core edge after the fall is lost whole, and one whose first beat is captured at the second edge or later is written whole in bypass.
When the controller reads the fall only at the fourth edge, both cases come one edge later.
If the cut leaves an output line written in part, egress adds a line end for it in the cycle of the cut, a data beat with m_axis_tlast at 1, m_axis_tuser bit 1 at 0 and every sample 0.
With no free entry, or with line ends already pending, that line end is queued as a pending line end (see Overflow).
A line of which no beat was written gets no line end, and a cut counts in neither OVERFLOW nor DROPPED.
A short fall and a long one thus end a transmit in the same way, and the only difference is when the controller next sees the rail at 1.
In OFF (bypass with the rail off) a fall of dp_power_good only clears the flag and raises no fault.

During power-up, the edge at which a fall starts decides the outcome.
A fall that starts before S16 restarts the count and raises no fault.
The clock is then enabled 19 edges and the reset released 21 edges after the last rise, and the state becomes LOADING with POWERED_UP, as in a power-up without a fall.
The controller reads the rail low at the third edge after the fall, so a fall shortly before S16 can let the clock be enabled at S16 and disabled again while the reset is still held.
For as long as the pin stays low, the state stays CHANGING, dp_power_en stays 1, the datapath is held in reset and no POWERED_UP beat is requested.
Only the rail's return or rst_core_n ends this wait, and a cleared FUNCTIONAL bit takes effect in LOADING, after the full count.
A fall that starts at S16 or later is read in LOADING, so it raises RAIL_FAULT and powers the block down to OFF as above.
For example, a 3 ns fall starting 2 ns after S15 restarts the count, and the same fall 2 ns after S16 raises RAIL_FAULT.
A fall so close to S16 that the first synchronizer stage goes metastable may be read one edge later, and then counts as a fall at S16.

This holds from release 2.1.
Releases 1.1 and 2.0 have the listed miss ``power_up_restart``, because their controller does not read the rail in the two cycles from S16 to the reset release.
A fall that starts in the count's last two cycles and ends before S16 therefore neither restarts the count nor raises RAIL_FAULT, and the datapath leaves reset three or four edges after the rail returns.
A fall that starts there and lasts past S16 is read in LOADING and raises RAIL_FAULT.

Release 1.0 (the frozen layout) lacks the rail flag.
Its controller reads the pin through the synchronizer alone and its clamps take the raw pin, so a pulse shorter than two clk_core cycles may be missed, and datapath beats in that time are then lost without RAIL_FAULT.

In test_mode the clamps are open, dp_power_en is 1, and each reset is taken straight from its pin.

Resets
------

===========  ========================================  ================================================================
Reset        Minimum length                            Effect
===========  ========================================  ================================================================
rst_core_n   16 clk_core and 4 clk_sc cycles           clk_core domain to its reset state: registers to their reset values, state OFF, dp_power_en 0, output buffer emptied
rst_sc_n     4 clk_sc and 4 clk_core cycles            clk_sc domain to its reset state, m_axis_tvalid 0, output buffer emptied
===========  ========================================  ================================================================

Each reset is asserted asynchronously in its own domain and released through a two-flop synchronizer, so its effect ends two or three cycles of its own clock after the pin rises.
The output buffer's side in the other domain takes the pin through a two-flop synchronizer of its own clock, as it falls and as it rises.
That side is cleared from the second or third edge of its own clock after the fall until the second or third edge after the rise, which is why each length counts cycles of both clocks.

A reset of one domain alone:

* rst_core_n alone empties the output buffer and drops its contents. The read side runs on until it is cleared, so the output register can still load a beat from the buffer at each of the first two clk_sc edges after the fall, and at the third when the fall comes close to an edge. The clk_sc output register keeps a beat that it presents until the beat is taken, so m_axis_tvalid never falls without a handshake. Beats on s_axis while the core is in reset are not taken.
* rst_sc_n alone clears the output register (m_axis_tvalid falls), empties the output buffer and drops its contents. The write side runs on until it is cleared, two or three clk_core edges after the fall, and data or status beats written in that time are dropped with the rest. The configuration registers, the power state and the datapath keep running. The sticky fields, DROPPED, TRANSMITS and waiting status requests are kept. A status beat already in the buffer is lost with it, and what it reported is not sent again.

After a reset of either domain, egress writes nothing, data or status, until a beat with s_axis_tuser bit 1 reaches the buffer write (3 edges after its capture in bypass, 72 in functional mode) after the reset has ended, even if it was captured during a reset of clk_sc alone.
Status requests that arrive meanwhile are written after that beat.
If rst_core_n ended inside the first group of a transmit, that beat is the first one of the next transmit.
m_axis_tvalid stays 0 while rst_sc_n is low and until its synchronizer has released the read side.

Requests that meet
------------------

==================================================  ==============================================================
Case                                                Outcome
==================================================  ==============================================================
coefficient commit against a fetch                   the fetch goes first, waiting entries are written in order at the next edges without a fetch (at most two edges late)
tap 3 beats on consecutive cycles                    every entry is queued and written, in the order of the beats
status beat against a data write                    the data write goes first, the status beat waits for a cycle without one and two free entries
status beat against a full buffer                   it waits, and no data is dropped to make room
a group's last beat against a full buffer           kept as a pending line end, written as the first free entry comes, ahead of every later beat
status beat against a pending line end              it waits until no line end is pending
two status requests before the beat is written      merged into one beat with both reason bits
configuration beat between groups                   applied in the next cycle
configuration beat inside a group                   applied, the group's synthesized half is not specified, FRAME_ERROR
CONTROL change during a transmit                    waits for the transmit boundary (a power-down from LOADING starts at once)
CONTROL write at the edge a fault clears bit 0      the clear wins, and the write is lost
CONTROL write at the edge a boundary is acted on    the controller acts on the previous value, and on the written one from the next edge
tap 3 beat while the rail is off                    dropped, the phase stays unloaded
reset against a transfer in flight                  as in "Resets": input beats are lost, the output register finishes its handshake under rst_core_n alone
dp_power_good fall during a transmit                power-down at once, groups in flight are cut and the open line gets its line end, output resumes at the next transmit
dp_power_good fall read after a power-down began    no RAIL_FAULT, and the power-down goes on
new transmit before the previous reached GROUPS     the previous one ends without an END beat, the new one starts
no data beat for 30,000 cycles during a transmit    the transmit ends without an END beat, and the block is at a transmit boundary
==================================================  ==============================================================
