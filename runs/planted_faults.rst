===================================
Planted faults of the design review
===================================

The failing case of every functional finding of the *Opuwo-WDB design review*
(DR1 to DR8 and DR14 to DR18) was planted back into the design as a
deliberate fault. Each fault is a patch in ``tests/faults/``, made against the
frozen RTL, and is listed at the end of the sign-off configuration of the level
that holds its logic. The faults check of the sign-off command copies the
project, applies the patch, runs the testbench on the copy and passes only
when the named run, which passes on the unchanged copy, fails. All 14 faults
were caught.

Faults
======

.. table:: Planted faults and the runs that caught them

   =======  =============================  =====  ===============================  ===
   Finding  Patch                          Level  Item that failed                 Run
   =======  =============================  =====  ===============================  ===
   DR1      ``dr1_no_hold``                chan   bench:run/test=replay,seed=5     1
   DR2      ``dr2_queue_kept``             chan   bench:run/test=replay,seed=5     1
   DR3      ``dr3_half_unmarked``          chan   bench:run/test=replay,seed=5     1
   DR4      ``dr4_any_launch_taken``       chan   bench:run/test=launch_errors,    1
                                                  seed=3
   DR5      ``dr5_core_reset_unseen``      top    bench:run/test=reset_core,       2
                                                  seed=6
   DR6      ``dr6_window_from_launch``     chan   bench:run/test=replay,seed=5     1
   DR7      ``dr7_full_flag_first_beat``   chan   bench:run/test=random,seed=1     1
   DR8      ``dr8_lane_mask``              chan   bench:run/test=random,seed=1     1
   DR14     ``dr14_alert_edge``            chan   bench:run/test=replay,seed=5     1
   DR15     ``dr15_reset_edge_request``    top    bench:run/test=config,seed=8     2
   DR16     ``dr16_offer_withdrawn``       chan   bench:run/test=reset_apb,seed=7  1
   DR17     ``dr17_enable_stops_replays``  chan   bench:run/test=config,seed=8     1
   DR18     ``dr18_free_line_launched``    chan   bench:run/test=reset_core,       1
                                                  seed=6
   DR18     ``dr18_stale_commands``        top    the command (no bench item)      2
   =======  =============================  =====  ===============================  ===

The level is ``wdb_chan`` (chan) or ``opuwo_wdb`` (top), and the run is one of
the sign-off runs below. Each patch is named ``tests/faults/<name>.patch`` and
says in its first lines what it breaks. The channel's faults sit in the line directory, the sent
queue, the drain scheduler, the burst pipeline and the alert register of
``wdb_chan``. DR5 and DR15 sit in the APB register file of ``opuwo_wdb``. DR16
changes the channel's offer register, so it is planted at the channel level.

DR18 is a rule on the command scheduler, which is outside the block. Its
failing case, a strobe held from before a core reset taken as burst 0 of the
line's next offer, cannot be planted in the RTL, because no launch rule can
tell that strobe from the scheduler's own first strobe. It is planted in the
message model instead (``STALE_COMMANDS`` set to true), with the command
``make model-messages || { grep 'failed' build/model/wdb_messages.log; exit
1; }`` and the text ``invariant "half line has one burst out" failed``. The
block's own share, that a held strobe drives nothing while its line is FREE,
is ``dr18_free_line_launched``.

Runs
====

All runs are from the repository root, with the files of this record in the
working tree (``tb/wdb_tb.sv``, ``tests/faults/*.patch`` and the blocks headed
*Planted faults of the design review* at the end of ``signoff/wdb_chan.toml``
and ``signoff/opuwo_wdb.toml``). Uncommitted edits to flow scripts, the
Makefile and documents, which are not part of this work, were in the tree as
well. None of them reaches the testbench. Times are UTC on 2026-12-21.

.. table:: Sign-off runs

   ===  ===================  =====  =====  =======  ===============
   Run  Checks               Level  Start  Time     Result
   ===  ===================  =====  =====  =======  ===============
   1    faults               chan   03:27  953 s    11 of 11 caught
   2    faults               top    03:47  471 s    3 of 3 caught
   3    lock, design, bench  chan   03:58  110 s    pass
   4    lock, design, bench  top    04:00  129 s    pass
   ===  ===================  =====  =====  =======  ===============

Run 1 was on commit 57aa118 plus these files, runs 2 to 4 on commit d98d94e
plus these files. The command lines were::

   signoff run signoff/wdb_chan.toml --only faults -j 4 --out build/faults/wdb_chan
   signoff run signoff/opuwo_wdb.toml --only faults -j 4 --out build/faults/opuwo_wdb
   signoff run signoff/wdb_chan.toml --only lock,design,bench -j 4 --out build/faults/bench_wdb_chan
   signoff run signoff/opuwo_wdb.toml --only lock,design,bench -j 4 --out build/faults/bench_opuwo_wdb

Runs 1 and 2 each ran the whole bench once on an unchanged copy, and every
item passed there (``faults/clean-bench``). Run 2 also ran the message model
on an unchanged copy, which found no error in 317,201 states. In each faulted
copy the whole bench ran, and only the named item is judged. From run 1::

   PASS  faults       11 of 11 items passed, 952 s
   dr1_no_hold pass | caught by bench:run/test=replay,seed=5: %Error: wdb_line_dir.sv:331:
       Assertion failed in wdb_tb.dut.u_chan2.u_line_dir.one_busy_line_per_address
   dr6_window_from_launch pass | caught by bench:run/test=replay,seed=5: BENCH FAIL, after:
       ERROR cycle 500 channel 0: no offer for 3 cycles while line 0 is a candidate ...
   dr8_lane_mask pass | caught by bench:run/test=random,seed=1: BENCH FAIL, after:
       ERROR cycle 114 channel 2: masked bytes not zero (mask 00ffffff)
   dr18_free_line_launched pass | caught by bench:run/test=reset_core,seed=6: BENCH FAIL, after:
       ERROR cycle 820 channel 1: burst on the bus with no valid launch

From run 2::

   PASS  faults       3 of 3 items passed, 470 s
   dr18_stale_commands pass | the command exited with 1 and printed
       'invariant "half line has one burst out" failed'
   dr15_reset_edge_request pass | caught by bench:run/test=config,seed=8
       (log: ERROR cycle 7292: ingress still off 281 cycles after core reset)
   dr5_core_reset_unseen pass | caught by bench:run/test=reset_core,seed=6: BENCH FAIL, after:
       ERROR cycle 992: STATUS.core_reset not 1 during a long core reset

Testbench changes
=================

Before the faults were planted, each patch was run through all eleven tests
in a scratch copy with Verilator. Three faults escaped the run that the review
names, so the testbench was changed and the RTL was not.

.. table:: Named run with each escaping fault, before and after the change

   =============================  =======================  ==========  ==========
   Patch                          Run                      Before      After
   =============================  =======================  ==========  ==========
   ``dr15_reset_edge_request``    test=config,seed=8       passes      fails
   ``dr17_enable_stops_replays``  test=config,seed=8       passes      fails
   ``dr4_any_launch_taken``       test=reset_core,seed=6   passes      fails
   =============================  =======================  ==========  ==========

* The short core reset of ``test=config`` now starts just after an
  ``apb_pclk`` edge. At its old phase an edge sampled the reset, so the APB
  side saw it even without the request level of DR15.
* ``test=config`` now checks that channel 2 holds an offer before its enable
  is cleared, and raises an alert 10 cycles after the first line that leaves
  with the enable cleared. With its random alerts alone the run passed with
  ``dr17_enable_stops_replays``.
* A core reset now stops the testbench's command scheduler from launching
  until the reset is released, so that the strobes it owes from before the
  reset are sent in the first cycles after it (14 in ``test=reset_core``).
  Before, it kept launching while the reset was on, and ``test=reset_core``
  passed with ``dr4_any_launch_taken``. The DR4 fault is judged by
  ``test=launch_errors``, and ``test=reset_core`` is the item of the
  block-level DR18 fault.

Runs 3 and 4 passed every item of ``lock``, ``design`` and ``bench`` at both
levels with the changed testbench. The eleven tests also pass in the
simulator, run one by one with the command line of ``tools/sim.mk``.

What was not run
================

* The coverage, mutants and gate-level checks were not run again after the
  testbench change.
* No fault was planted for DR9 to DR13, whose findings are checked by layout
  and timing runs.
* ``test=reset_apb`` is named for DR5 and ``test=workload`` for DR7, but no
  fault was aimed at them. ``test=workload`` writes each line with one full
  beat and passes with ``dr7_full_flag_first_beat``.
* The failing case of DR18 is shown only in the message model, not in the RTL.

Faults of 1.4
=============

1.4 plants four more findings, DR19 to DR22 of the *Opuwo-WDB design
review*, and the two faults of the 1.3 change as RTL patches, since the
sources now hold that change. The whole sign-offs of rows 62 and 63 of the
runs table caught every planted fault: 16 of 16 at the partition and
5 of 5 at the top.

.. table:: Faults added for 1.4 and the items that caught them

   =======  =============================  =====  ========================================================
   Finding  Patch                          Level  Item that failed
   =======  =============================  =====  ========================================================
   DR19     ``dr19_pick_pending``          chan   bench:run/test=merge_stream,stalled_offer,
                                                  write_rotation,apb_reset_access,seed=12 (liveness,
                                                  cycle 127)
   DR20     ``dr20_choice_kept``           chan   the same run
   DR21     ``dr21_apb_rules_reset``       top    the same run (``assert_setup_then_access``)
   DR22     ``dr22_recent_merges``         chan   the same run
   parity   ``parity_even``                chan   bench:run/test=random,seed=1 (offer word)
   ID       ``id_1_2``                     top    bench:run/test=config,seed=8 (``ID`` read)
   =======  =============================  =====  ========================================================

The shared run stops at its first failure, so the four directed tests were
also run alone on the RTL before each fix (*Drain scheduler repair and 1.4*).

Faults of 1.5
=============

1.5 plants DR23 of the *Opuwo-WDB design review*. Its fix, the restart set,
alone keeps a channel offering, so the patches of DR19 and DR22 now take the
set out as well, and the six directed tests share one run under the short
name ``directed``, which the sign-off's cut of run names at about 100
characters left whole. The whole sign-offs of rows 64 and 65 of the runs
table caught every planted fault: 17 of 17 at the partition and 5 of 5 at
the top.

.. table:: Faults of the directed run on 1.5 and their first failures

   =======  =============================  =====  ========================================================
   Finding  Patch                          Level  First failure of bench:run/test=directed,seed=12
   =======  =============================  =====  ========================================================
   DR19     ``dr19_pick_pending``          chan   liveness, channel 1 at cycle 135
   DR20     ``dr20_choice_kept``           chan   order, channel 0 at cycle 2910
   DR21     ``dr21_apb_rules_reset``       top    ``assert_setup_then_access``
   DR22     ``dr22_recent_merges``         chan   liveness, channel 0 at cycle 6919 (44 cycles)
   DR23     ``dr23_dropped_repicked``      chan   liveness, channel 0 at cycle 17374 (36 cycles)
   =======  =============================  =====  ========================================================

The cycles are those of the testbench before its power-up reset grew from 12
to 48 cycles (commit e8aaeba), which moves them by 36 to 40 cycles. The
sign-off's faults check ran on the later testbench.
