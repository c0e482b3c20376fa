===========
Release 1.3
===========

Release 1.3 of Opuwo-WDB is commit 2220cb1, tagged ``v1.3``. It is release
1.2 with odd offer parity at the partition and ``ID`` 0x5744_4232 at the
top, made as a metal-only change on the 1.2 layouts (*Release 1.3 metal
change*, in ``doc/`` for the plan and in ``runs/`` for the development
runs). Main keeps 1.2's RTL, testbench, constraints and flow, so that the
clone first rebuilds the 1.2 layouts and then makes the change on them from
the patches in ``eco/``. Every step below ran in one fresh clone of the
release commit with an empty build folder. ``make handoff`` and ``make
metal-port-delta``, which run no sign-off, ran beside the whole sign-offs of
``make signoff``, and ``make release`` started once its last whole sign-off
had ended, beside its own checks, so that no two sign-off runs overlapped.
None of these runs writes where the others read.

.. table:: Runs of the release

   ==============================  ===============================================  ================  ========
   Step                            Result                                           Started (UTC)     Time
   ==============================  ===============================================  ================  ========
   ``make results metal-results``  1.2 layouts, then the 1.3 change of both levels  2026-12-22 15:52  15 min
   ``make own-checks``             every own check passed on the 1.2 layouts        2026-12-22 16:17  22 min
   ``make metal-own-checks``       all but ``eco-model-tests`` passed (see below)
   ``make signoff``                four configurations SIGNOFF PASS, own checks     2026-12-22 16:39  165 min
                                   passed
   ``make handoff``                every 1.3 view of both levels, manifests clean   2026-12-22 17:51  2 min
   ``make metal-port-delta``       port timing of 1.3 against 1.2                   2026-12-22 17:56  1 min
   ``make release``                release bars SIGNOFF PASS in all four            2026-12-22 19:09  111 min
                                   configurations
   ==============================  ===============================================  ================  ========

The first two steps ran the own checks ahead of the whole sign-offs, so that
a failing check would show early. ``make metal-own-checks`` there failed in
``eco-model-tests`` alone, because the clone's first step had not installed
the packages (``/usr/bin/python3: No module named pytest``); ``make
packages`` then installed ``rumur`` and ``python3-pytest``, and the 34 model
tests passed. ``make signoff`` runs ``make packages`` first and ran every own
check again.

``make signoff``
================

``make signoff JOBS=8 FLOW_THREADS=6`` ran in the clone (exit code 0, 9,926 s).
Synthesis, both 1.2 layouts, the metal stages and their views were up to
date from the first step, whose inputs had not changed, so it ran the four
whole sign-offs, one after another, and then the own checks of both
releases' layouts:

.. code-block:: text

   packages: installed: rumur  patch  python3-pytest
   SIGNOFF PASS wdb_chan: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS opuwo_wdb: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS wdb_chan_metal: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS opuwo_wdb_metal: 31 passed; not applicable: lock, antenna, rebuilt
   scan shift: PASS (8 chains, 6675 flops)
   scan shift: PASS (40 chains, 32971 flops)
   flat timing: PASS
   check targets: 0 failed, 0 open
   check targets: 0 failed, 0 open
   check targets: 0 failed, 0 open
   pin order: doc/pin_order.rst matches the final layouts
   signoff: all four configurations SIGNOFF PASS, own checks passed

The committed pictures of both layouts and of both change areas, and the
synthesis and placed cell counts, came out equal to the ones that the build
wrote, and the clone's working tree stayed clean through every step. The
metal stages first held the rebuilt 1.2 layouts to the 1.2 release
build's DEF digests (``make metal-start-check``: both ``OK``). The record
checks compared every figure of the four configurations with the committed
record (``runs/signoff.csv``, whose change rows are those of rows 50 and 51
of the runs table), and each was within its bounds.

.. table:: Main figures of the four whole sign-offs

   ===================  ===============  ===============  ====================  =====================
   Figure               ``wdb_chan``     ``opuwo_wdb``    ``wdb_chan_metal``    ``opuwo_wdb_metal``
   ===================  ===============  ===============  ====================  =====================
   Setup at SS          +13.6 ps         +74.8 ps         +14.3 ps              +74.9 ps
   Hold at FF           +6.7 ps          +8.0 ps          +6.8 ps               +8.0 ps
   Clock slew           35.4 ps          34.5 ps          35.4 ps               34.5 ps
   Clock latency, SS    194.2 ps         325.9 ps         194.2 ps              325.9 ps
   Drop, worst rail     0.34%            1.61%            0.34%                 1.61%
   Cell area            5,206.4 um2      4,634.4 um2      5,206.4 um2           4,634.4 um2
   Power                87.10 mW         366.44 mW        87.10 mW              366.45 mW
   Coverage             99.5% / 99.4%    99.7% / 99.6%    99.5% / 99.4%         99.7% / 99.6%
   Mutants              93.3% / 95%      100% / 95%       93.3% / 95%           100% / 95%
   Planted faults       12 of 12         3 of 3           13 of 13              4 of 4
   Placed cells         34,620           33,760           34,620                33,760
   Cells changed        n/a              n/a              0 / 0 / 0 / 0         0 / 0 / 0 / 0
   Nets rerouted        n/a              n/a              3                     7
   ===================  ===============  ===============  ====================  =====================

The cells changed are those added, removed, moved and resized, from the
frozen check.

The frozen check compared each changed layout with the 1.2 final layout of
its level: no cell was added, removed, moved or resized, and only the nets
that the plan names were rerouted, on M1 to M4 and V1 to V3. The planted
faults of the change configurations include the 1.2 behavior (even parity at
the partition, 0x5744_4231 in ``ID`` at the top), which the changed benches
caught.

The own checks on the changed layouts gave, in the order of ``make
metal-own-checks`` (the start digests, the patched model's tests, the unit
benches of the patched RTL, the proofs of the changed netlists against the
patched RTL and of the 1.2 netlists against it, scan shift, the four-state
checks, flat timing, targets and pin order):

.. code-block:: text

   build/flow/wdb_chan/6_final.def: OK
   build/flow/opuwo_wdb/6_final.def: OK
   34 passed in 1.83s
   5 passed, 0 failed
   PASS run_chan
   7 passed, 0 failed
   released proof: PASS, the designs differ at cs_offer[47] as the change expects
   released proof: PASS, the designs differ at apb_prdata[0] as the change expects
   scan shift: PASS (8 chains, 6675 flops)
   scan shift: PASS (40 chains, 32971 flops)
   xcheck: PASS
   xcheck: PASS
   xcheck: PASS
   flat timing: PASS
   check targets: 0 failed, 0 open
   check targets: 0 failed, 0 open
   check targets: 0 failed, 0 open
   pin order: doc/pin_order.rst matches the final layouts

Between the unit benches and the released proofs, ``make metal-equiv`` gave
the verdict EQUIVALENT for both changed netlists against the patched RTL
(the partition with its 9 memories, the top with its 4 partition placements
compared at their pins); its log lines come from the equivalence checker and
are left out above.

Flat timing on the changed layouts kept +12.2 ps of setup at SS and +10.1
ps of hold at FF over the four placements, every port check at least 20 ps
under its budget (the least 23.2 ps), and a spread of the mean clock
arrivals of at most 8.0 ps, as in the development build.

``make handoff``
================

``make handoff JOBS=8 FLOW_THREADS=6`` built the views of release 1.3 from
the changed layouts (138 s). Both manifests name release 1.3 at the release
commit with a clean tree, the stand-alone constraints reproduced the flow's
slack at both levels on every port, and every view agrees with its netlist:

.. code-block:: text

   compare: wdb_chan passed, record in build/handoff/wdb_chan/sdc_check.txt
   pins: every view of wdb_chan agrees with its netlist
   manifest: build/handoff/wdb_chan/MANIFEST lists 13 files of release 1.3 at 2220cb112b53 (clean)
   compare: opuwo_wdb passed, record in build/handoff/opuwo_wdb/sdc_check.txt
   pins: every view of opuwo_wdb agrees with its netlist
   smoke: opuwo_wdb linked and timed in the layout tool
   smoke: opuwo_wdb linked and timed in the timer
   manifest: build/handoff/opuwo_wdb/MANIFEST lists 14 files of release 1.3 at 2220cb112b53 (clean)

Each level's timing views were written in a session of their own for each
corner, from constraints without the port drivers.

``make metal-port-delta``
=========================

The port timing of the release's views against 1.2's equals that of the
development build (*Release 1.3 metal change*, section Port timing against
1.2):

.. code-block:: text

   port delta: wdb_chan.func setup: 2306 timed ports, largest change 0.15 ps, least port slack 13.1 -> 13.1 ps
   port delta: wdb_chan.func hold: 2306 timed ports, largest change 0.06 ps, least port slack 10.2 -> 10.2 ps
   port delta: opuwo_wdb.func setup: 3035 timed ports, largest change 84.12 ps, least port slack 74.0 -> 74.0 ps
   port delta: opuwo_wdb.func hold: 3033 timed ports, largest change 0.48 ps, least port slack 10.0 -> 10.0 ps

``make release``
================

``make release JOBS=14 RELEASE_LEVELS="wdb_chan_metal opuwo_wdb_metal
wdb_chan opuwo_wdb"`` ran the sign-off command's release bars on the four
configurations, the change configurations first, each into a folder of its
own, with nothing pending (exit code 0, 6,637 s). The list is the default one in
another order, and 14 jobs let the sign-off command run more of its DRC
windows side by side; neither changes what is judged. It started while
``make signoff`` ran its own checks, which run no sign-off:

.. code-block:: text

   packages: installed: rumur  patch  python3-pytest
   SIGNOFF PASS wdb_chan_metal: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS opuwo_wdb_metal: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS wdb_chan: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS opuwo_wdb: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The release runs compared their figures with the committed record, and every
figure was within its bounds; they equal those of the whole sign-offs above.

Earlier clones
==============

One clone before this one did not become the release. On the build machine
of the development runs, a clean clone of commit 3f38398 ran ``make signoff
JOBS=8 FLOW_THREADS=6`` (3 h 18 min, each whole sign-off about 40 minutes
there): all four configurations gave SIGNOFF PASS, but the run ended with
exit code 2, so one of its own checks failed. That machine was replaced
before its log was read, so which check failed is not known. The commits
after 3f38398 change only documents. In this clone of 2220cb1 every own
check passed, in ``make signoff`` and in the two steps before it.

What was not run
================

The lock check is not applicable in a clone outside the project folder;
``signoff lock`` in the project's checkout gives LOCK PASS. No scan pattern
set is generated for 1.3 (the 1.2 patterns fail on it), and the scan shift
check covers the chains only. The top's abstract of 1.3 was not compared
with 1.2's byte for byte, since no 1.2 abstract of the top was written in
this clone; its pins are held by the frozen check (pins, pin order and
outline kept) and by the hand-off's pin check against the netlist.
