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
     - survived, not visible at the ports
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
  and a copy in which ``rd_gray`` keeps its old value through the reset fails them.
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
- The mutant generator matches the load of lines 35 to 38 as they are written now and stops with an error
  for any other text. A change of that register, such as a clock gate for the bank enabled by
  ``coef_valid``, moves the mutant onto the gate's enable, and the proof then needs the gate in its model
  and has to be run again.

