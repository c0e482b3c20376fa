===========
Release 1.1
===========

Release 1.1 of Opuwo-WDB is commit d620c9b, tagged ``v1.1``. It is release
1.0 (commit 37c3202) with the CRC start value change of *CRC start value
change*. The 1.0 sources and layout scripts are unchanged, the change is the
patches in ``eco/`` and the change stage on 1.0's routed partition, and it
has two sign-off configurations of its own beside the 1.0 ones. Every step
below ran in one fresh clone of the release commit with an empty build
folder, in this order.

.. table:: Runs of the release

   ====================  ==============================================  ================  ========
   Step                  Result                                          Started (UTC)     Time
   ====================  ==============================================  ================  ========
   ``make signoff``      all four configurations SIGNOFF PASS, own       2026-12-21 19:09  92 min
                         checks passed on both sets of layouts
   ``make handoff``      every 1.1 view of both levels, manifests clean  2026-12-21 20:41  1 min
   ``make release``      release bars SIGNOFF PASS in both change        2026-12-21 20:42  34 min
                         configurations
   ====================  ==============================================  ================  ========

``make signoff``
================

``make signoff JOBS=8 FLOW_THREADS=6`` ran in the fresh clone (exit code 0,
5,504 s). It rebuilt both levels of 1.0 to GDS, applied the patches, made
the change on the rebuilt partition, ran the four whole sign-offs, 1.0 first,
and then the own checks on the 1.0 layouts and on the changed ones. A dry run
of continuous integration ran beside it for its first 19 minutes.

.. code-block:: text

   packages: installed: rumur  patch
   SIGNOFF PASS wdb_chan: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS opuwo_wdb: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS wdb_chan_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS opuwo_wdb_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   scan shift: PASS (8 chains, 6675 flops)
   scan shift: PASS (40 chains, 32971 flops)
   flat timing: PASS
   check targets: 0 failed
   pin order: doc/pin_order.rst matches the final layouts
   32 passed in 1.05s
   signoff: all four configurations SIGNOFF PASS, own checks passed

Each own check ran twice, first on the 1.0 layouts and then on the changed
partition (scan shift on both final netlists, the four-state run of the
patched RTL and netlists, flat timing with the changed partition in all four
placements, the targets and the pin order), and the change's model tests and
equivalence proof ran once. The proof of the changed partition against the
patched RTL was complete. The rebuilt 1.0 layouts and the changed
partition's DEF, abstract and timing views equal those of the development
build byte for byte, and the clone's working tree stayed clean. The record
check compared every recorded figure of all four configurations within its
bounds.

.. table:: Main figures of the four whole sign-offs

   ====================  =============  =============  ================  =================
   Figure                ``wdb_chan``   ``opuwo_wdb``  ``wdb_chan_eco``  ``opuwo_wdb_eco``
   ====================  =============  =============  ================  =================
   Setup at SS           +12.1 ps       +97.2 ps       +12.1 ps          +97.2 ps
   Hold at FF            +10.0 ps       +9.6 ps        +10.0 ps          +9.6 ps
   Drop, VDD / VSS       0.34% / 0.28%  1.49% / 1.60%  0.34% / 0.28%     1.49% / 1.60%
   Coverage              99.5% / 99.4%  99.7% / 99.6%  99.5% / 99.4%     99.7% / 99.6%
   Mutants               93.3% / 95%    100% / 95%     93.3% / 95%       100% / 95%
   Frozen cells added    n/a            n/a            6                 0
   Frozen nets rerouted  n/a            n/a            12                not measured
   ====================  =============  =============  ================  =================

``make handoff``
================

``make handoff JOBS=8 FLOW_THREADS=6`` built the views of release 1.1 from
the changed partition and the top's GDS merged with it (77 s). Both
manifests name release 1.1 at commit d620c9b with a clean tree, the
stand-alone constraints reproduced the flow's slack at both levels, and
every view agrees with its netlist:

.. code-block:: text

   compare: wdb_chan passed, record in build/handoff/wdb_chan/sdc_check.txt
   pins: every view of wdb_chan agrees with its netlist
   manifest: build/handoff/wdb_chan/MANIFEST lists 13 files of release 1.1 at d620c9bd22ee (clean)
   compare: opuwo_wdb passed, record in build/handoff/opuwo_wdb/sdc_check.txt
   pins: every view of opuwo_wdb agrees with its netlist
   manifest: build/handoff/opuwo_wdb/MANIFEST lists 14 files of release 1.1 at d620c9bd22ee (clean)

``make release``
================

``make release JOBS=8`` ran the sign-off command's release bars on both
change configurations, each into a folder of its own, with nothing pending
(exit code 0):

.. code-block:: text

   SIGNOFF PASS wdb_chan_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS opuwo_wdb_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The release runs compared their figures with the committed record, which
the development build's whole sign-offs of the change configurations wrote
(rows 32 and 33 of the runs table), and every figure was within its bounds.

1.0's views
===========

After the release run, ``make handoff-1.0`` in the same clone built 1.0's
views from the rebuilt 1.0 layouts into ``build/handoff_1_0`` (77 s). Both
manifests name release 1.0 at commit d620c9b with a clean tree, and the
stand-alone constraints reproduced the flow's slack at both levels.

What was not run
================

The lock check is not applicable in a clone outside the project folder;
``signoff lock`` in the project's checkout gives LOCK PASS. The release bars
ran on the two change configurations only, as release 1.1 is theirs; 1.0's
passed them in *Release 1.0*.
