===========
Release 1.0
===========

Release 1.0 of Opuwo-WDB is commit 37c3202, tagged ``v1.0``. Its RTL,
constraints, flow and sign-off configuration are those of commit 7aafcf9,
whose clean-clone ``make signoff`` signed both levels off (*Whole sign-off
from a clean clone*). It adds the record of that run, the testbench's SRAM
read check (*Mutant survivors*), the notes of the hand-off and ``make
packages``, which installs the model checker that one of the top's planted
faults runs. Every step below ran in one fresh clone of the release commit
with an empty build folder, on a machine without the model checker, in this
order.

.. table:: Runs of the release

   ====================  ========================================  ================  ========
   Step                  Result                                    Started (UTC)     Time
   ====================  ========================================  ================  ========
   ``make signoff``      both levels SIGNOFF PASS, own checks      2026-12-21 13:53  55 min
                         passed
   ``make handoff``      every view of both levels, manifests      2026-12-21 14:49  2 min
                         clean
   ``make release``      release bars SIGNOFF PASS at both levels  2026-12-21 14:51  44 min
   ====================  ========================================  ================  ========

``make signoff``
================

``make signoff JOBS=8 FLOW_THREADS=6`` ran in the fresh clone (exit code 0,
3,335 s). Its first step installed the model checker, and it then rebuilt
both levels to GDS, ran both whole sign-offs, the partition first, and the
own checks:

.. code-block:: text

   packages: installing rumur
   SIGNOFF PASS wdb_chan: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS opuwo_wdb: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   scan shift: PASS (8 chains, 6675 flops)
   scan shift: PASS (40 chains, 32971 flops)
   xcheck: PASS, 52 signals known in all 1319 samples
   budgets: PASS, 0 port checks with less than 20 ps in some placement
   clock means: PASS, 0 sessions spread over 30 ps
   flat timing: PASS
   check targets: 0 failed
   pin order: doc/pin_order.rst matches the final layouts
   signoff: both levels SIGNOFF PASS, own checks passed

The rebuilt layouts equal those of the recorded run of commit 7aafcf9: the
placed counts and both routed pictures that the run wrote equal the
committed files byte for byte, and the record check compared every recorded
figure (22 of the partition, 23 of the top) within its bounds. The main figures
equal those of that run's record (*Whole sign-off from a clean clone*):
setup +12.1 ps and hold
+10.0 ps at the partition, +97.2 ps and +9.6 ps at the top, clock slew 47.4
and 28.5 ps at TT, drop 0.34% and 0.28% in the partition and 1.49% and
1.60% at the top, and coverage 99.5% and 99.4% of lines and branches in the
partition and 99.7% and 99.6% at the top. Only the partition's mutants
changed, as the SRAM read check predicted: 28 of 30 caught (93.3%, from 90%)
and 19 of 20 control mutants (95%); the top caught 30 of 30 and 19 of 20.
All 11 planted faults of the partition and all 3 of the top were caught,
``dr18_stale_commands`` by the message model:

.. code-block:: text

   PASS  faults       11 of 11 items passed, 294 s
   PASS  record       22 of 22 items passed, 0 s
   PASS  faults       3 of 3 items passed, 104 s
   PASS  record       23 of 23 items passed, 0 s

``make handoff``
================

``make handoff`` built every view from the layouts of ``make signoff`` (exit
code 0, 107 s). Each manifest names the release commit as clean:

.. code-block:: text

   manifest: build/handoff/wdb_chan/MANIFEST lists 13 files at 37c320236329 (clean)
   manifest: build/handoff/opuwo_wdb/MANIFEST lists 14 files at 37c320236329 (clean)

.. table:: Hand-off views of release 1.0

   ==========================  ==========================  ====================
   View                        ``opuwo_wdb``               ``wdb_chan``
   ==========================  ==========================  ====================
   GDS (merged)                136.5 MB                    69.8 MB
   LEF abstract                498 kB                      382 kB
   Liberty, SS / TT / FF       7.5 / 7.3 / 7.4 MB          6.1 / 6.0 / 5.9 MB
   Verilog netlist             4.4 MB and ``wdb_chan.v``   4.4 MB
   SPEF, each corner           44.5 MB                     62.4 MB
   SDC, func and shift         6.5 and 5.2 kB              6.5 and 3.9 kB
   Scan chains                 40                          8
   ==========================  ==========================  ====================

The kit has one set of extraction rules, so the three SPEF files of a level
are equal. The stand-alone constraints gave the flow's slack on every
figure:

.. code-block:: text

   timing: wdb_chan with build/handoff/wdb_chan/wdb_chan.func.sdc: setup 11.63 ps, hold 10.67 ps, 2323 ports
   timing: wdb_chan with build/handoff/wdb_chan/wdb_chan.shift.sdc: setup 4544.37 ps, hold 10.67 ps, 2323 ports
   timing: opuwo_wdb with build/handoff/opuwo_wdb/opuwo_wdb.func.sdc: setup 94.83 ps, hold 10.26 ps, 3116 ports
   timing: opuwo_wdb with build/handoff/opuwo_wdb/opuwo_wdb.shift.sdc: setup 126.23 ps, hold 10.26 ps, 3116 ports
   compare: wdb_chan passed, record in build/handoff/wdb_chan/sdc_check.txt
   compare: opuwo_wdb passed, record in build/handoff/opuwo_wdb/sdc_check.txt
   pins: every view of wdb_chan agrees with its netlist
   pins: every view of opuwo_wdb agrees with its netlist
   smoke: opuwo_wdb linked and timed in the layout tool
   smoke: opuwo_wdb linked and timed in the timer

The hand-off notes are *Opuwo-WDB integration notes*, whose clock latency
and drop figures come from these layouts.

``make release``
================

``make release JOBS=8`` ran the sign-off command with ``--release`` at both
levels, each into a folder of its own under ``build/release/`` (exit code 0,
2,638 s). Both reports say ``"release": true``, the verdict PASS and no check
left out. Nothing is on the pending list, and every planted fault and the
record comparison ran:

.. code-block:: text

   signoff 1.6d: wdb_chan (block, asap7); logs in build/release/wdb_chan
   PASS  slack        36 of 36 items passed, 145 s
   PASS  bench        14 of 14 items passed, 568 s
   PASS  ir           2 of 2 items passed, 588 s
   PASS  drc          3 of 3 items passed, 731 s
   PASS  mutants      2 of 2 items passed, 820 s
   PASS  clocks       10 of 10 items passed, 887 s
   PASS  faults       11 of 11 items passed, 261 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wdb_chan: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   signoff 1.6d: opuwo_wdb (block, asap7); logs in build/release/opuwo_wdb
   PASS  slack        36 of 36 items passed, 110 s
   PASS  bench        15 of 15 items passed, 341 s
   PASS  ir           2 of 2 items passed, 552 s
   PASS  clocks       16 of 16 items passed, 698 s
   PASS  mutants      2 of 2 items passed, 1312 s
   PASS  drc          3 of 3 items passed, 1391 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 82 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS opuwo_wdb: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The other checks of each level (size, structure, design, equiv, grid,
parasitics, electrical, corners, crossings, lvs, macros, routing, power,
coverage, rtl, gatesim, exceptions, constrained and sdc, and the partition's
placement and goals) passed too, with the figures of ``make signoff``. The
kit has no antenna rules, and the configurations freeze nothing and list no
rebuilt view. The lock check is not applicable in a clone, where the sign-off command
finds no locked limits to compare; ``signoff lock`` in the project's own checkout, with
the same limits files as the release commit, gave ``LOCK PASS`` (0 of 2
locked files missing or changed).

Earlier attempts
================

A first release was made from a clean clone of commit 7aafcf9, whose ``make
signoff`` is the recorded run, checked out at commit 20d8c4f, the commit
that added that run's record. Its ``make handoff`` passed, and its ``make
release`` passed the partition's release bars and was cut off during the
top's run when its machine was shut down. The build folder and the logs of
that attempt were lost with the machine, so none of its figures are given
here.

A second attempt ran from a clean clone of commit b883408 on a new machine.
Its ``make signoff`` rebuilt both layouts equal, byte for byte, to the
committed placed counts and pictures, passed every own check, and gave
SIGNOFF PASS at the partition (29 passed, record 22 of 22 compared). The top
failed one check, because the model checker was not installed on that
machine:

.. code-block:: text

   ERROR faults       2 of 3 items passed, 111 s
           error dr18_stale_commands: the command fails without the fault: make[2]: *** [model/model.mk:28: build/model/wdb_messages.c] Error 127
   SIGNOFF FAIL opuwo_wdb (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, antenna, rebuilt

Every other check of the top passed, with the record's 23 figures within
their bounds. Its ``make handoff`` passed (118 s). ``make packages`` in
commit 37c3202 installs the checker, and that attempt's ``make release`` was
stopped in the partition's run, since commit b883408 could not be the
release.
