Mutant survivors
================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic. The first run
on the passing bench caught 27 of 30 and 18 of 20, and left five survivors. Each got a better test or,
where none can reach it, the reason below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - First run
     - Now
   * - core reset's test-mode path stuck at 0 (frc_reset_sync)
     - survived
     - caught by test=resets,seed=7
   * - u_dp.out_valid never reset (frc_dp)
     - survived
     - survived, not visible at the ports
   * - u_egress.u_read.rd_gray never reset (frc_egress_read)
     - survived
     - caught by hand by test=resets,seed=7 once its clock is gated (see "Clock gates")
   * - commit phase register loads every cycle (frc_coef_commit)
     - survived
     - survived, proved equivalent under the inputs that ingress gives it (see below)
   * - u_ingress.in_txfirst never reset (frc_ingress)
     - survived
     - survived, not visible at the ports
   * - all modules
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)

The resets run now ends with a test-mode phase: both resets are held while test_mode rises, a
configuration beat is sent in the first cycle after the pins rise, and a bypass transmit and a status
request must come out, with dp_power_en at 1 throughout. A copy of the RTL with the first mutant fails it
("0 of 64 data beats left the block in test_mode").

Why the other four cannot change the ports:

* ``out_valid``: egress reads the datapath's valid only in FUNCTIONAL, which drops before u_dp's reset is
  asserted and is reached only after LOADING, at least 64 datapath clocks out of reset.
* ``rd_gray``: the write side's pointer synchronizer is reset by the same pins at the same time, and the
  mutated register is still clocked in reset, so it is 0 at the first clk_sc edge, before the write side
  leaves reset. The minimum resets runs now also write in the first clk_core cycle after a rst_sc_n alone,
  and a copy in which ``rd_gray`` keeps its old value through the reset fails them. That reason held for
  the ungated pointer only (see "Clock gates").
* commit phase: the phase and the commit pulse change on the same edge after every commit that counts.
  They differ only after a tap 3 beat outside LOADING and FUNCTIONAL, and the waiting commit is then
  cleared by u_dp's reset before it can be written. This one is now proved, in the next section.
* ``in_txfirst``: the first data beat after any reset is a group's first beat and reloads it, and every
  user of it also requires a valid beat.

Run: ``signoff run signoff/frc.toml --only mutants`` at the commit that adds this record, about 7 minutes
with 4 cores.

The commit register's load enable
---------------------------------

Run mutant_check (``signoff run signoff/frc.toml --only bench,coverage,mutants -j 2``, 15.5 minutes on 2
cores) caught all 30 mutants drawn over all modules (100%) and 19 of 20 in control logic (95%), after sign-off's
own proofs had replaced three of the first draw and two of the second as equivalent. The bench passed all 12
runs and coverage reached 99.7% of lines and 99.7% of branches. Its one survivor is the subject of this
section.

Sign-off names the survivor "rtl/frc_coef_commit.sv:35: u_ingress.coef_valid stuck at 1 as the condition
of 'if (coef_valid) begin', in the logic of u_dp.u_commit.table_phase". With it the commit register loads
``coef_phase`` (and, if the stuck condition also reaches the entry, ``coef_data``) in every cycle instead
of only with ``coef_valid``.

Ingress loads ``coef_phase`` and ``coef_data`` on every tap 3 beat but raises ``coef_valid`` only for a beat
that arrives while the state is writable (LOADING or FUNCTIONAL). So the mutant holds another value than
the original only after a tap 3 beat in any other state. While the datapath is out of reset those states
are S_DOWN_CLAMP and S_DOWN_RESET, and the datapath's reset falls at the end of S_DOWN_RESET. The other
value therefore reaches the mutant's register on the same edge as the reset, which clears the waiting
commit before it can be written with it. The tables read ``table_phase`` and ``table_entry`` only in a
cycle with ``table_write``, so nothing that the tables hold can differ. The bench cannot show the mutant for
that reason, and we prove it equivalent instead.

The proof
~~~~~~~~~

``scripts/coef_commit_proof.sh`` (``make coef-commit-proof``) writes the mutant next to the build from the
RTL as it stands, in two forms, and runs SymbiYosys on ``tests/formal/coef_commit.sby`` with the harnesses
of ``tests/formal/coef_commit_check.sv``:

* ``both``: line 35 reads ``if (1'b1)``, so both registers load in every cycle.
* ``phase``: only ``table_phase`` loads in every cycle, which is the form that sign-off's description
  names.

The RTL is read with its own assertions left out (the commit's ``commit_within_two`` holds only for the
real fetch pattern, and fetch is free here). The first harness, ``coef_commit_pair``, puts the original and
the mutant side by side on the same free inputs and checks in every cycle that ``table_write`` agrees and
that, whenever it is 1, ``table_phase`` and ``table_entry`` agree too. It takes the environment that ingress
gives the commit register as these assumptions, and nothing else:

.. list-table::
   :header-rows: 1

   * - Assumption
     - Where it comes from
   * - The datapath starts in reset.
     - ``reset_release_q`` resets to 0 (frc_power_ctrl.sv line 59), and ``dp_rst_n`` is that register
       outside test mode (line 191).
   * - When ``coef_phase`` or ``coef_data`` changes without ``coef_valid``, in a cycle that follows one
       out of reset, the datapath is in reset in the next cycle.
     - The source loads on every tap 3 beat (frc_ingress.sv lines 190 to 193) and ``coef_valid`` only on a
       writable one (line 200). Writable is LOADING or FUNCTIONAL (frc_power_ctrl.sv line 177). The only
       other states with the reset released are S_DOWN_CLAMP and S_DOWN_RESET, which step on
       unconditionally, and ``reset_release_q`` falls at the end of S_DOWN_RESET (lines 135 to 144).
   * - ``fetch``, ``coef_valid``, ``coef_phase``, ``coef_data`` and the reset are otherwise free.
     - No assumption is made on the fetch pattern or on the spacing of commits.
   * - ``test_mode`` and ``scan_en`` are 0.
     - Interface, "Ports": in functional use test_mode and scan_en are 0. In test mode the datapath's reset
       is taken from the pin (frc_power_ctrl.sv line 191), so the second assumption no longer holds, and
       scan_en opens the datapath's clock gate in every cycle (frc.sv line 145).

The commit register is clocked by the datapath's gated clock (frc.sv lines 142 to 147), which the pair runs
freely. The gate latches its enable while the clock is low, so the edge that ends a cycle passes exactly
when ``dp_clock_enable`` was 1 in that cycle. The free clock is safe because the enable is 1 in every cycle
that the datapath is out of reset and in the cycle before the reset is released, and ``coef_valid`` is 1
only out of reset: the gated and the free clock then give the same register values from the first cycle
out of reset on, and while in reset no write goes out in either. The second harness,
``coef_commit_source``, proves these three facts and the first two assumptions as assertions on the real
``frc_ingress`` (with its power controller and synchronizer, all inputs free, ``test_mode`` at 0 and only a
reset in the first cycle assumed). In the same run it drives the original and the mutant from that ingress
with a free fetch and checks them as above.

Run coef_commit_proof
~~~~~~~~~~~~~~~~~~~~~

``scripts/coef_commit_proof.sh`` on this commit's RTL, 29 s on 2 cores (SBY 0.68, Yosys 0.69, abc pdr for
the proofs, yices for the traces):

==================  ==========================================================  =========================
Task                What it checks                                              Result
==================  ==========================================================  =========================
pair_both           pair under the assumptions, ``both`` mutant                 proved (abc pdr)
pair_phase          pair under the assumptions, ``phase`` mutant                proved (abc pdr)
source_both         assumptions and clock facts on the real ingress, and the    proved (abc pdr)
                    pair driven by it, ``both`` mutant
source_phase        the same, ``phase`` mutant                                  proved (abc pdr)
pair_cover          the mutant's register differs out of reset, and a commit    both reached in 3 steps
                    is written after two fetch cycles, under the assumptions
source_cover        the same two behind the real ingress                        reached in 24 and 26 steps
pair_open           pair without the second assumption                          fails in step 4, as it must
source_test_mode    real ingress with ``test_mode`` free, the facts left out    fails in step 27, as it must
==================  ==========================================================  =========================

The two covers show that the proofs are not empty: the mutant's register really does hold another value
out of reset, and commits are written late behind fetches, yet no table write differs. The last two tasks
are the bad inputs. Without the second assumption the pair fails at once, on ``table_entry``. With
``test_mode`` free, the trace goes from reset through power-up into LOADING (step 23). It decodes a tap 3
beat for phase 62 in the last cycle of LOADING and one for phase 63 in S_DOWN_CLAMP, while the fetch holds
the first commit back. The reset stays released in test mode, so that commit is written in S_DOWN_RAIL,
with phase 63 by the mutant and 62 by the original::

   coef_commit_proof: pair_open DONE (FAIL, rc=0)
     engine_0: ##   0:00:00  Assert failed in coef_commit_pair: coef_commit_check.sv:82.7-82.46 (_witness_.check_assert_coef_commit_check_sv_82_867)
   coef_commit_proof: source_test_mode DONE (FAIL, rc=0)
     engine_0: ##   0:00:03  Assert failed in coef_commit_source.u_pair: coef_commit_check.sv:81.7-81.46 (_witness_.check_assert_coef_commit_check_sv_81_912)

(sby's ``expect fail`` turns these two into the script's pass, and any other result, an error or a
time-out of 300 s included, fails the script.)

The bench on the mutant
~~~~~~~~~~~~~~~~~~~~~~~

Both forms were applied by hand to a copy of ``rtl/`` outside the repository, and the bench was built from
that copy with Verilator and run with each of its 12 plusargs entries and ``+period_ns=8``. All 12 runs
passed with either form, in 0 to 1 s each, as the proof says they must. To see that the hand-built bench
can fail at all, the same was done with the commit's ``~fetch`` stuck at 1 (line 22), which sign-off
catches with test=reload,seed=5: that run failed with 2,797 failures and the other 11 passed::

   both: 0 of 12 runs failed
   phase: 0 of 12 runs failed
   FAIL rc=0 0s +test=reload +seed=5 :: BENCH FAIL with 2797 failures
   fetch: 1 of 12 runs failed

No bench change comes with this record, since no legal input sequence can tell the mutant apart.

What the proof leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- It compares the commit register's outputs, not the block's ports. That the tables use ``table_phase``
  and ``table_entry`` only with ``table_write`` is read from the RTL (frc_warp.sv lines 57 to 64 and 84
  to 91, frc_sram_coef.sv lines 13 to 17), not proved.
- Test mode is outside it. With ``test_mode`` at 1 and a datapath clock that keeps running (in the block
  that takes ``scan_en`` at 1) the mutant does change a table write, as the bad input shows.
- The generator matches the commit register's gate and its load as they are written now, and every other
  clock gate of the files it reads in one form, and stops with an error for any other text (seen with a copy
  of the power controller whose settle gate was written another way).
- The clock gates are modelled, not proved. Each register behind ``frc_clock_gate`` is read as a register
  on the gate's clock input that loads when ``enable`` or ``test_enable`` is 1. The kit's gate cell latches
  GATE or SCE while CLK is low and ANDs the latch with CLK, so its output rises exactly at the CLK edges
  that end a cycle in which the enable was 1. That holds while the enable settles before the low phase ends,
  which the gate's own timing check covers, and not for glitches on the enable.

Clock gates
-----------

The clock gates of the datapath and the always-on strip moved four places where the bench could not tell a
mutant apart, and the interface now closes the clamps at the fall of dp_power_good itself. The bench and
the proof follow both.

Rail loss
~~~~~~~~~

The interface now says that egress takes no beat from the datapath at any clk_core edge after the fall,
except the beat at the first edge when the fall comes too close to it. The bench drives every fall 0.1 ns
after an edge, which is clean in a simulation without delays, so it allows no beat after the last edge
before the fall. It checks this on every functional beat captured before a fall, in the rail fault case and
in the power run's dropout, which now falls 0.1 ns after an edge as well. A fall on an edge would leave the
beat at that edge free, but the bench makes none, and a lost TLAST or first-beat flag on that beat is not
modelled.

The bench was built with Verilator 5.046 from a copy of the repository outside it, once with this branch's
RTL (clamps closed by the power controller's flop alone) and once with the RTL of the branch that closes the clamps at the pin, and run with the 12 plusargs
entries:

=============================  ====================  ==========================================
RTL                            power and cases       other 10 runs
=============================  ====================  ==========================================
this branch                    fail                  pass
clamps at the pin              pass                  pass
=============================  ====================  ==========================================

On this branch's RTL two beats are taken after the fall, at the edges before the clamp flop's output
reaches egress (``test=cases,seed=12`` and ``test=power,seed=6``)::

   BENCH FAIL 178369.000 ns group 69 beat 907 taken from the datapath at edge 22290, after the rail fell at 178300.1 ns (last edge 22288)
   BENCH FAIL 26732.012 ns group 7 beat 230 taken from the datapath at edge 3331, after the rail fell at 26628.1 ns (last edge 3329)

So ``test=power,seed=6`` and ``test=cases,seed=12`` fail on this branch until the clamps take the pin.

Mutants at the ports
~~~~~~~~~~~~~~~~~~~~

Each mutant was applied by hand to a copy of ``rtl/`` outside the repository, and the bench was built from
the copy and run with the named entries. With no mutant, every run other than the two rail runs above
passes with the new tests.

.. list-table::
   :header-rows: 1

   * - Mutant
     - New test
     - By hand
   * - tap 2 staging gate enabled by every tap write (frc_ingress.sv line 198)
     - the reload run's second round sends taps 0 to 2 of each phase in one of six orders
     - caught by test=reload,seed=5 (3,040 failures)
   * - pending line-end queue head keeps its position through a reset (frc_egress.sv line 307)
     - the overflow groups case ends with a rst_sc_n pulse alone while the head is at entry 4, and a
       marked pending end after it
     - caught by test=overflow_groups,seed=12 and test=cases,seed=12 ("line end of group 35 has user 0,
       expected 2")
   * - pending line-end queue head never moves (its gate's enable at 0)
     - none needed
     - caught by the same case before the new part ("line end of group 6 has user 0, expected 2")
   * - ``u_dp.u_linebuf.back_index[1]`` stuck at 0 (frc_linebuf.sv line 192)
     - the short lines case adds transmits of 4-sample groups back to back and of 3-sample groups with an
       idle cycle
     - caught by test=short_lines,seed=12 (6 failures, all on pair 0)
   * - ``u_egress.u_read.rd_gray`` never reset (frc_egress_read.sv line 94)
     - none needed
     - caught by test=resets,seed=7 and all four minimum_resets runs

The last one changed with the gates. The read pointer's gate is enabled only by a read, and no read is
issued while the read side is in reset, so the mutated ``rd_gray`` now keeps its old value through a
rst_sc_n pulse. The write side then takes the old read pointer against its own pointer at 0, finds the
buffer full and writes nothing more, so the resets run fails ("group 21 beat 0 never left the block") and the
minimum resets runs stop on egress's occupancy assertion. The reason given above for its survival held only
for the ungated pointer.

The commit proof on the gated register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The commit register's bank is now clocked by a gate enabled by ``coef_valid`` (frc_coef_commit.sv lines 37
to 47), and ``make coef-commit-proof`` stopped at once with "rtl/frc_coef_commit.sv has 0 loads of the
commit register, not one". The mutant that sign-off described sits on the gate's enable now. The generator
writes it as that enable stuck at 1 (``both``), keeps the ``phase`` form on the free clock, and reads every
gate of the commit register, ingress and the power controller as a clock enable, as stated under "What the
proof leaves out". The harnesses tie ``scan_en`` to 0, as the fourth assumption already said.

``scripts/coef_commit_proof.sh`` on this branch, 23 s:

==================  ===========================================
Task                Result
==================  ===========================================
pair_both           proved (abc pdr)
pair_phase          proved (abc pdr)
source_both         proved (abc pdr)
source_phase        proved (abc pdr)
pair_cover          both reached in 3 steps
source_cover        reached in 24 and 26 steps
pair_open           fails in step 4, as it must
source_test_mode    fails in step 27, as it must
==================  ===========================================

::

   coef_commit_proof: pair_open DONE (FAIL, rc=0)
     engine_0: ##   0:00:00  Assert failed in coef_commit_pair: coef_commit_check.sv:84.7-84.46 (_witness_.check_assert_coef_commit_check_sv_84_755)
   coef_commit_proof: source_test_mode DONE (FAIL, rc=0)
     engine_0: ##   0:00:02  Assert failed in coef_commit_source.u_pair: coef_commit_check.sv:83.7-83.46 (_witness_.check_assert_coef_commit_check_sv_83_800)
   coef_commit_proof: PASS

Run bench_gates_mutants
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/frc.toml --only bench,coverage,mutants -j 3`` on this branch, with its own RTL (clamps
at the fourth edge), into ``build/so_mut``:

::

   FAIL  bench        14 of 16 items passed, 241 s
           fail run/test=power,seed=6: BENCH FAIL 26725.344 ns group 7 beat 229 taken from the datapath at edge 3330, after the rail fell at 26628.1 ns (last edge 3329)
           fail run/test=cases,seed=12: BENCH FAIL 178362.332 ns group 69 beat 906 taken from the datapath at edge 22289, after the rail fell at 178300.1 ns (last edge 22288)
   ERROR coverage     1 of 2 items passed, 244 s
   ERROR mutants      0 of 1 items passed, 247 s
           error run: with no mutant on, run test=power,seed=6 of frc_tb does not pass on the RTL as Yosys reads it

The other 10 bench runs pass, and bench_transmit_cycles is 12,365. Coverage and the mutant draw need every
run to pass with no mutant on, so on this RTL they stop before they start, and they give no figure here.
They are the two rail runs above, and they are expected to pass once the clamps take the pin.

The same command on a copy of this branch outside the repository, with ``rtl/`` replaced by the RTL of
the branch that closes the clamps at the pin (its commit 6061a38), into a folder of that copy:

==========================  =====================================================
Check                       Result
==========================  =====================================================
bench                       16 of 16 items, all 12 runs pass, 7.9 s of simulation
coverage                    99.76% of lines (826 of 828), 99.65% of branches
                            (286 of 287), only frc_power_ctrl.sv lines 158 and 159
mutants, all modules        30 of 30 caught (2 proved equivalent, 1 set aside)
mutants, control logic      20 of 20 caught (1 proved equivalent)
==========================  =====================================================

Two of the mutants above are in that draw and are now caught: the tap 2 staging enable by
test=reload,seed=5, and ``back_index[1]`` by test=cases,seed=12. The commit register's gate enable was not
drawn, so the proof above stands for it alone. The other two (the queue head and ``rd_gray``) were not
drawn either, and rest on the hand checks.

Not done: the hand-built bench used Verilator 5.046 with the C++ at -O0 and a two-line model of each kit
cell in the RTL (the gate cell's latch on the low clock and the AND), not sign-off's models. The lost
TLAST or first-beat flag that the interface allows on the beat at the first edge after a close fall is not
modelled, since the bench makes no such fall. Which mutant of the queue head the clock gates exposed was not
recorded, so two forms were checked.
