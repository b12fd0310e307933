Antenna check with a stricter deck
==================================

Why
---

The kit's antenna deck decides once per gate whether a diode or a driver's diffusion protects it, over
the net as the top metal joins it, and then takes that for every layer. A gate whose driver is reached
only through a higher metal is therefore counted as protected while its lower metal is etched, when it
is not. Sign-off's own antenna check passed on both releases (run J and the release run of 1.1); this
check is the project's own, beside it.

``scripts/antenna_strict.sh`` writes a copy of the kit's deck at run time with three edits, each of
which must take exactly once or the script stops: no global diode flag, each layer's ratio evaluated
with the diffusion that the net reaches up to that layer, and that layer's ratio taken as zero where
it reaches more than 0.16 um2 of it. The copy lives in the build folder and is not committed.
``scripts/antenna_report.py`` reads the deck's report database and fails on a missing or unreadable
report, a report without the metal and via ratio rules, or any item.

Targets: ``make antenna-strict`` (release 1.0's GDS), ``make eco-antenna-strict`` (release 1.1's) and
``make antenna-strict-bad``, which runs in CI.

The check on a bad input
------------------------

``scripts/antenna_bad_gds.py`` writes a GDS of two of the kit's inverters. The first one's input is
joined on Metal1 to a plate of 40 by 40 um (1,600 um2 against a gate area of 0.2418 um2), and the
second one's output reaches the same net only through Via1 and Metal2. The kit's own deck passes that
GDS, since it counts the driver for Metal1 too; the stricter copy fails it, on every cumulative metal
ratio from Metal1 up, since the cumulative ratio keeps the Metal1 share::

   kit's deck:      antenna_report: bad.gds: 31 rules, 0 violations
   stricter copy:   antenna_report: antenna_bad.gds: 31 rules, 14 violations, 2 s
                    antenna_report:   'Ant.b_Metal1': 2
                    ...
                    antenna_report:   'Ant.b_TopMetal2': 2
                    antenna_report: FAIL
   antenna-strict-bad: PASS, the check failed the bad GDS on Ant.b_Metal1

Each rule counts two items, one for each of the inverter's two gates.

The releases
------------

Both final GDS files of run J (commit e1985ab, the same final DEFs as the releases' records):

========  ==========================================  ==========  ===============================
Release   Run                                         Violations  Time
========  ==========================================  ==========  ===============================
1.0       ``scripts/antenna_strict.sh`` on 4 threads  0           2,430 s, alone
1.1       ``scripts/antenna_strict.sh`` on 4 threads  0           2,192 s, beside the release run
========  ==========================================  ==========  ===============================

::

   antenna_report: /var/cache/.../frc/final.gds: 31 rules, 0 violations, 2430 s
   antenna_report: PASS, no antenna violation under the stricter deck
   antenna_report: /var/cache/.../frc_eco/final.gds: 31 rules, 0 violations, 2192 s
   antenna_report: PASS, no antenna violation under the stricter deck

Release 3.1's GDS (run 3.1-F's final DEF, sha256 ``831a9033...``) was checked by ``make
frc-3-1-antenna-strict``, on 4 threads beside the clean-checkout sign-off run 3.1-S::

   antenna_report: build/frc_3_1/final.gds: 31 rules, 0 violations, 2317 s
   antenna_report: PASS, no antenna violation under the stricter deck

Releases 2.0, 2.1 and 3.0 were not checked with this deck.

An earlier run of the same three edits by hand, on 15 threads beside run J's sign-off, also found no
violation in 1.0's GDS (31 minutes).

Not done
--------

The stricter deck was run on each release's GDS once, by hand, and is not part of ``make signoff``,
whose run J came first; CI runs only the bad-input check. Its limit is the kit's ratio of 200, with no
allowance.
