===========
Release 1.2
===========

Release 1.2 of Opuwo-WDB is commit ed1a6e8, tagged ``v1.2``. It is the 1.1
design with the CRC start value of 0xFF folded into the sources (commit
f5aab2d) and a new layout of both levels with the area and power recovery
and the spare cells of *Area and power recovery*. Its layout scripts are
those of commit 3245dcb, whose layouts the development build signed off
(rows 44 and 45 of the runs table); the commits after it change documents,
the unit benches' CRC references, the placement check's count of spare flops,
a test target and the synthesis cell counts, none of which the layout reads.
Every step below ran in one fresh clone of the release commit with an empty
build folder, in this order.

.. table:: Runs of the release

   ====================  ==============================================  ================  ========
   Step                  Result                                          Started (UTC)     Time
   ====================  ==============================================  ================  ========
   ``make signoff``      both levels SIGNOFF PASS, own checks passed     2026-12-22 02:53  52 min
   ``make handoff``      every 1.2 view of both levels, manifests clean  2026-12-22 03:45  2 min
   ``make release``      release bars SIGNOFF PASS at both levels        2026-12-22 03:47  41 min
   ====================  ==============================================  ================  ========

``make signoff``
================

``make signoff JOBS=8 FLOW_THREADS=6`` ran in the fresh clone (exit code 0,
3,131 s). It synthesized both levels, built both to GDS with their views,
feed points, pictures and cell counts, ran the two whole sign-offs, the
partition first, and then the own checks on the final layouts:

.. code-block:: text

   packages: installed: rumur
   SIGNOFF PASS wdb_chan: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS opuwo_wdb: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   scan shift: PASS (8 chains, 6675 flops)
   scan shift: PASS (40 chains, 32971 flops)
   flat timing: PASS
   check targets: 0 failed, 0 open
   check targets: 0 failed, 0 open
   check targets: 0 failed, 0 open
   pin order: doc/pin_order.rst matches the final layouts
   signoff: both configurations SIGNOFF PASS, own checks passed

The three target checks are the partition's, the top's and the recovery's.
The scan shift leaves out the 33 spare flops of the partition and the 162 of
the block, whose clock and data are tied. The four-state simulation passed on
the RTL and both netlists. The record check compared every recorded figure of
both levels within its bounds, and the cell area and power goals held. The
committed pictures, synthesis and placed cell counts came out equal to the
ones that the build wrote, and the clone's working tree stayed clean through
all three steps. Its first 12 minutes ran beside the last release bars of
the clone of commit cffa263 (section Earlier clones). Both final DEFs and
every hand-off view but the GDS equal that clone's byte for byte, and both
GDS files differ from its only in the date stamps of their library and
structure records.

.. table:: Main figures of the two whole sign-offs

   ====================  ===================  ===================
   Figure                ``wdb_chan``         ``opuwo_wdb``
   ====================  ===================  ===================
   Setup at SS           +13.6 ps             +74.8 ps
   Hold at FF            +6.7 ps              +8.0 ps
   Clock slew            35.4 ps              34.5 ps
   Clock latency, SS     194.2 ps             325.9 ps
   Drop, worst rail      0.34%                1.61%
   Cell area             5,206.4 um2          4,634.4 um2
   Power                 87.10 mW             366.44 mW
   Coverage              99.5% / 99.4%        99.7% / 99.6%
   Mutants               93.3% / 95%          100% / 95%
   Planted faults        12 of 12             3 of 3
   Placed cells          34,620               33,760
   ====================  ===================  ===================

The placed cells are sign-off's count, spare cells included. Without them a
partition holds 34,290 and the top 33,460, 170,620 in the block, as ``make
targets`` reports:

.. code-block:: text

   PASS  hold-cells-partition partition: 1296 hold cells, at most 1970
   PASS  slvt-partition   partition: 19.21% SLVT without spares, at most 20.89%
   PASS  spares-partition partition: 330 spare cells in 33 groups, 0.96% of 34290 cells, from 0.8% to 1.5%
   PASS  hold-cells-top   top: 982 hold cells, at most 2857
   PASS  slvt-top         top: 0.25% SLVT without spares, at most 2.25%
   PASS  spares-top       top: 300 spare cells in 30 groups, 0.90% of 33460 cells, from 0.8% to 1.5%
   PASS  block-cells      170620 placed standard cells without spares (33460 of the top and 4 placements of 34290), at most 172000
   PASS  ties             62 tie cells at the top, at most 80, each driving at most 20 pins (widest 20); the library gives tie cells no fanout or capacitance limit

Flat timing kept +12.2 ps of setup at SS and +10.1 ps of hold at FF over the
four placements, every port check at least 23.4 ps under its budget, and
these mean clock arrivals (ps):

.. code-block:: text

   Session   Top    u_chan0  u_chan1  u_chan2  u_chan3  Spread
   SS func   326.9  330.3    334.8    333.3    330.0    7.8
   FF func   186.9  193.7    186.8    185.7    193.2    8.0

The far partitions (``u_chan0`` and ``u_chan3``) are 3.1 to 3.4 ps after the
top's registers at SS and 6.3 to 6.8 ps at FF, within the 10 ps target.

``make handoff``
================

``make handoff JOBS=8 FLOW_THREADS=6`` built the views of release 1.2 from
the final layouts (99 s). Both manifests name release 1.2 at the
release commit with a clean tree, the stand-alone constraints reproduced the
flow's slack at both levels on every port, and every view agrees with its
netlist:

.. code-block:: text

   compare: wdb_chan passed, record in build/handoff/wdb_chan/sdc_check.txt
   pins: every view of wdb_chan agrees with its netlist
   manifest: build/handoff/wdb_chan/MANIFEST lists 13 files of release 1.2 at ed1a6e846b4c (clean)
   compare: opuwo_wdb passed, record in build/handoff/opuwo_wdb/sdc_check.txt
   pins: every view of opuwo_wdb agrees with its netlist
   manifest: build/handoff/opuwo_wdb/MANIFEST lists 14 files of release 1.2 at ed1a6e846b4c (clean)

``make release``
================

``make release JOBS=8`` ran the sign-off command's release bars on both
levels, each into a folder of its own, with nothing pending (exit code 0,
2,480 s):

.. code-block:: text

   SIGNOFF PASS wdb_chan: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS opuwo_wdb: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The release runs compared their figures with the committed record, which
the development build's whole sign-offs of the layouts of commit 3245dcb
wrote (rows 44 and 45 of the runs table), and every figure was within its
bounds.

Earlier clones
==============

Three clones before this one did not become the release. That of commit
7320089 was stopped in synthesis, because the commit's README was empty
(restored in c5a5ab7). A dry run of continuous integration on a clean clone
with an empty home folder then found the unit benches still computing the
CRC from a zero start (fixed in c2e86f0), and, while the clone of c2e86f0
ran, the placement check counting the spare flops as plain flops left out of
the chains (fixed in cffa263); that clone was stopped in its whole
sign-offs. The dry run of commit cffa263 then passed every stage (``make ci
JOBS=4``, 1,212 s, beside the release run). In the clone of commit cffa263
the whole chain ran to the end: both whole sign-offs and both release bars
gave SIGNOFF PASS with the figures above, but ``make counts`` rewrote
``runs/cell_counts.csv``, which still held the synthesis counts of release
1.0's RTL, so both hand-off manifests named a dirty tree. Commit 0d3013f
holds the renewed counts.

What was not run
================

The lock check is not applicable in a clone outside the project folder;
``signoff lock`` in the project's checkout gives LOCK PASS.
