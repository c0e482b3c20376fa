=================================
Flat timing across both levels
=================================

One master of ``wdb_chan`` is placed four times in ``opuwo_wdb``. Each level
is signed off against its own constraints: the partition against its port
budgets, and the top against the partition's timing view. Neither run sees a
path whole where it crosses a partition's edge. Flat timing joins the two
levels' final netlists and their extracted parasitics and times the whole
block at SS and FF, in the func and shift modes. It gives the slack of every
path that enters or leaves each of the four placements, and it shows whether
the partition's port budgets (*Opuwo-WDB partition port budgets*) hold in
every placed context.

.. table:: Placements

   ============  =========  ===========
   Instance      Position   Orientation
   ============  =========  ===========
   ``u_chan0``   west far   R0
   ``u_chan1``   west near  R0
   ``u_chan2``   east near  MY
   ``u_chan3``   east far   MY
   ============  =========  ===========

The script takes the positions from the top's DEF, so a changed floorplan is
labelled correctly in the summary.

Running it
==========

Run ``make -j2 flat-timing``. It needs the routed layouts of both levels
(``build/flow/wdb_chan/6_final.*`` and ``build/flow/opuwo_wdb/6_final.*``) and
builds them first when they are out of date. Two extractions and four timing
sessions follow, two at a time with ``FLAT_THREADS`` threads each (2 by
default), which takes one to two minutes. To time the layouts as they stand,
without letting make rebuild them, add ``-o`` for each level's
``6_final.odb`` and for ``build/flow/wdb_chan/wdb_chan_slow.lib``.

Every step runs in the layout tool (``PNR`` in ``tools/tools.mk``) with
OpenROAD's commands, from ``scripts/flat_timing.tcl``. The script prints its
progress, and ``scripts/flat_timing_report.py`` joins the sessions into
``build/flat/summary.rst`` and ends with the verdict.

.. table:: Outputs in ``build/flat``

   ====================================  =============================================================
   File                                  Contents
   ====================================  =============================================================
   ``wdb_chan_<corner>.spef``            partition parasitics, extracted once for all four placements
   ``opuwo_wdb_<corner>.spef``           top parasitics, extracted against the partition's abstract
   ``placements.tsv``                    instance, orientation and position of each placement
   ``<corner>_<mode>/results.tsv``       every figure of the session, one line each
   ``<corner>_<mode>/*.rpt``             worst paths: whole design, each boundary, inside each placement,
                                         and through each pin that is over budget
   ``<corner>_<mode>.log``               session log
   ``summary.rst``                       tables of all sessions and the verdict
   ====================================  =============================================================

What it reads
=============

Extraction reads each level's ``6_final.def`` with the platform's LEFs (and
the partition's ``wdb_chan.lef`` for the top), sets the layer and via
resistances of the platform's ``setRC.tcl`` and runs ``extract_parasitics``
with its ``rcx_patterns.rules``. The kit has one set of rules, so the SS and
FF files of a level are the same.

Each timing session then reads:

* the Liberty files of one corner for RVT, LVT and SLVT and the SRAM views, as
  listed in ``flow/common.tcl``,
* ``build/flow/wdb_chan/6_final.v`` and ``build/flow/opuwo_wdb/6_final.v``,
  linked with ``wdb_chan`` as a module, so that its timing view is not used,
* the top's SPEF, and the partition's SPEF once per instance with
  ``read_spef -path u_chanN``,
* ``constraints/opuwo_wdb.<mode>.sdc`` for the flat design and
  ``constraints/wdb_chan.<mode>.sdc`` for the partition alone, each on the
  propagated clock tree.

The session stops with an error when a driver that has a load gets no
parasitics, or only some of them (``report_parasitic_annotation``). Drivers
without a load, such as unused adder carries, are not routed and are only
counted. Filler cells have no Liberty view and are linked as empty boxes.

What it reports
===============

Each session first times the partition alone, with its own constraints, then
the flat design. For the flat design it gives:

* setup and hold WNS and TNS of the whole design,
* for each placement, the worst setup and hold slack of the paths into its
  input pins and out of its output pins (``-through`` the instance's pins,
  ``clk`` left out),
* for each placement, the worst register-to-register path inside it, next to
  the same figure of the partition alone,
* the mean clock arrival at the top's registers and at each placement's,
* a margin for every port against the partition's budget.

Budget margin
-------------

A budget counts from the mean clock arrival at the partition's registers,
taken midway between the early and late arrival of the rising edge, without
the SRAMs and clock gates. The script measures every partition pin against
that mean, once in the flat design and once in the partition alone, where the
port's input or output delay sets it. The margin of a port is the worst over
its bits, in each placement:

.. table:: Margin of a partition pin

   ======  =====  =========================================================
   Pin     Check  Margin
   ======  =====  =========================================================
   input   setup  latest arrival alone minus latest arrival flat
   input   hold   earliest arrival flat minus earliest arrival alone
   output  setup  latest required time flat minus latest required alone
   output  hold   earliest required time alone minus earliest required flat
   ======  =====  =========================================================

A negative margin means that the top takes more of the period at that pin
than the partition was timed to leave it. The flat slack can still be
positive, because the partition does not use all of its share, but the
partition's own sign-off no longer covers that placement.

Verdict
-------

The summary ends with ``flat timing: PASS`` when every slack is non-negative
and every port margin is non-negative, and with ``FAIL`` otherwise. The lines
above it give the two parts apart (``slack:`` and ``budgets:``). A session
that does not finish, or a boundary search that finds no path, also fails. A
failure exits non-zero.

What it leaves out
==================

* The top is extracted against the partition's abstract, so coupling between
  the top's wires in the M6 bands and the partition's wires beneath is not
  counted. Each level's couplings are grounded.
* The layout tool's extraction gives 7 to 9% more total capacitance than the
  sign-off command's extraction, with resistance within 2%. Setup slack here
  is therefore somewhat pessimistic, and hold slack can be somewhat
  optimistic.
* The top's constraints pick their reference register near the mean over
  every register of both levels, so the top's own port budgets count from a
  slightly different edge than in the top's sign-off.
* The far partitions' feedthrough registers sit behind a clock gate whose
  enable is tied low. They have no clock in the flat design and are left out
  of the means and the checks.
* Figures that pass through an SRAM rest on its typical-only view and are
  estimates.
* Crossings between ``clk`` and ``apb_pclk`` are bounded by the top's
  constraints only. Flat timing adds nothing to the crossings check.
