==========================
Scan and four-state checks
==========================

Two short simulations cover what the sign-off command does not: the scan
shift through every chain of the final netlists, and the reset of every
control output in four states. Both run in the simulator named in ``tools/``
(``SIM_TOOL`` in ``tools/tools.mk``, its command lines in ``tools/sim.mk``),
print their progress, end with a ``PASS`` or ``FAIL`` line and exit non-zero
on a failure, including a run that cannot start.

.. table:: Make targets

   =========================  ===========================================================  ==========
   Target                     Design simulated                                              Run time
   =========================  ===========================================================  ==========
   ``scan-shift-final-chan``  netlist written from ``build/flow/wdb_chan/6_final.odb``      4 s
   ``scan-shift-final-top``   netlist written from ``build/flow/opuwo_wdb/6_final.odb``     11 s
                              with the partition's final netlist in each of the four
                              instances
   ``scan-shift-final``       both of the above
   ``scan-shift-chan``        ``build/flow/wdb_chan/3_place.v``                             3 s
   ``scan-shift-top``         ``build/flow/opuwo_wdb/3_place.v`` with the partition's       8 s
                              placed netlist in each of the four instances
   ``scan-shift``             both of the above
   ``xcheck-rtl``             ``rtl/*.sv``, top ``opuwo_wdb``                               2 s
   ``xcheck-chan-netlist``    ``build/synth/wdb_chan/synth.v``                              1 s
   ``xcheck-top-netlist``     ``build/synth/opuwo_wdb/synth.v`` with the partition's        4 s
                              synthesized netlist
   ``xcheck``                 all three
   =========================  ===========================================================  ==========

The project's checks use ``scan-shift-final``. The placed-netlist targets are
kept for a layout that has not been routed yet.

The layouts and netlists are not rebuilt by these targets. Run ``make
chan-final`` and ``top-final`` before ``scan-shift-final``, ``make ci-place``
(or ``chan-place``) and ``top-place`` before ``scan-shift``, and ``make synth``
before the netlist runs of ``xcheck``. A missing layout or netlist fails the
check.

Scan shift
==========

The script ``scripts/scan_shift.py`` reads the netlist of a level, and of the
partition for the top, and traces each chain backwards from ``scan_out[k]``
through buffers, inverters and SDFH flops to ``scan_in[k]``. Every SDFH flop
inverts, because it has only a QN output. The trace gives each chain's flop
count, its number of inversions and its clock, and it fails when a chain meets
any other cell, a constant or a wrong port, when a chain changes clock, or when
a flop of the netlist is on no chain or on two.

The testbench ``tests/scan/scan_shift_tb.sv`` then holds ``scan_en`` high,
runs ``clk`` at 10 ns and ``apb_pclk`` at 14 ns, and drives a pseudo-random bit
into every ``scan_in`` at each falling edge of the chain's clock. All other
inputs are held at 0. The run lasts the longest chain plus 128 cycles, and the
script looks for the delay and polarity at which each ``scan_out`` repeats its
input over the last 128 cycles or more. A chain passes when that delay is
exactly its flop count and the polarity matches its inversions. The state
starts as X, so an output is unknown until the chain has filled. A flop whose
``SE`` pin is cut from ``scan_en`` passes the trace, but fails here.

The kit's cell models are read at run time. The LVT and SLVT cells are
simulated by wrappers around their RVT models, which the script writes into
the work folder. The SRAMs use ``rtl/models``. A cell that has no model stops
the run before simulation.

Final netlists
--------------

The final netlist holds the clock tree, the hold buffers and the cells resized
after placement, in all three flavors. The trace follows the clock of each
flop back through clock buffers, inverters and clock gates to ``clk`` or
``apb_pclk``, and it passes the hold buffers (HB cells) on the shift path like
any other buffer.

The flow's ``6_final.v`` also holds the fill cells, for which the kit has no
simulation model. ``scripts/final_netlist.tcl`` therefore writes each level's
netlist again from its ``6_final.odb`` in the layout tool, with the fill, tap
and decap cells left out, into the work folder. The netlists are rewritten on
every run, so that make never has cause to rebuild a layout. To shift other
layouts, set the variables on the command line:

.. code-block:: sh

   make scan-shift-final SCAN_FINAL_CHAN_ODB=build/ref/wdb_chan/6_final.odb \
     SCAN_FINAL_TOP_ODB=build/ref/opuwo_wdb/6_final.odb SCAN_FINAL_WORK=build/scan_final

.. table:: Make variables of the final runs

   ===========================  ==============================================  ================================
   Variable                     Default                                         Meaning
   ===========================  ==============================================  ================================
   ``SCAN_FINAL_CHAN_ODB``      ``build/flow/wdb_chan/6_final.odb``             final layout of the partition
   ``SCAN_FINAL_TOP_ODB``       ``build/flow/opuwo_wdb/6_final.odb``            final layout of the top
   ``SCAN_FINAL_WORK``          ``build/scan/final``                            written netlists, harness and
                                                                                logs
   ``SCAN_FINAL_CHAN_NETLIST``  ``$(SCAN_FINAL_WORK)/netlists/wdb_chan.v``      partition netlist that is
                                                                                shifted, set to shift one that
                                                                                is not written from a layout
   ``SCAN_FINAL_TOP_NETLIST``   ``$(SCAN_FINAL_WORK)/netlists/opuwo_wdb.v``     the same for the top
   ===========================  ==============================================  ================================

Chains
------

.. table:: Chains found in the final and placed netlists

   =============  ========  ========  =====================  ==============================
   Level          Chains    Clock     Flops per chain        Output polarity
   =============  ========  ========  =====================  ==============================
   ``wdb_chan``   0 to 7    clk       834 or 835             true at 834, inverted at 835
   ``opuwo_wdb``  0 to 31   clk       the partition's chain  as in the partition
   ``opuwo_wdb``  32 to 37  clk       1007 or 1008           inverted at 1007, true at 1008
   ``opuwo_wdb``  38, 39    apb_pclk  114                    true
   =============  ========  ========  =====================  ==============================

.. table:: Results on the layouts of commit 9c95352

   =============  =========  ======  ======  ===================================  ======
   Level          Netlist    Chains  Flops   Buffers and inverters on the chains  Result
   =============  =========  ======  ======  ===================================  ======
   ``wdb_chan``   final      8       6,675   1,352                                pass
   ``opuwo_wdb``  final      40      32,971  9,157                                pass
   ``wdb_chan``   placed     8       6,675   162                                  pass
   ``opuwo_wdb``  placed     40      32,971  788                                  pass
   =============  =========  ======  ======  ===================================  ======

The top's 32,971 flops are its own 6,271 and the 6,675 of each partition
instance. In the final partition, 1,122 of the cells on the chains are hold
buffers (HB1xp67 to HB3xp67), against 10 when placed. Every chain shifts its
full length with the polarity that its inversions predict.

What it leaves out
------------------

* The cells' timing is off, so the hold buffers are simulated as logic and
  hold on the shift path is not checked. Hold in shift mode is left to the
  sign-off timing.
* The shifted netlist is written from ``6_final.odb``, not read from the
  flow's ``6_final.v``. Both are written from the same database and differ by
  the fill cells only.
* Capture (``scan_en`` at 0 for one cycle) is not run, and no fault coverage is
  measured.
* The top is shifted with the partition's current netlist, which may differ
  from the one whose abstract the top was routed against.

Four-state check
================

The testbench ``tests/xcheck/xcheck_tb.sv`` starts the top with every register
at X. It runs ``clk`` at 1.0 ns and ``apb_pclk`` at 10 ns, holds ``rst_n`` and
``apb_presetn`` low for 16 cycles of their own clock, and then releases both.
All inputs stay at 0 throughout, so the APB bus, the network ports and the
command scheduler are idle. From the release on, every control output is
sampled on both edges of both clocks for 600 core cycles, and any X or Z fails
the run. At the end of a passing run both ``nw*_ready`` are 1, which shows
that the configuration transfer after reset has completed.

.. table:: Signals checked

   ==================================  ==================================================
   Where                               Signals
   ==================================  ==================================================
   Top ports                           ``nw0_ready``, ``nw1_ready``, ``cs0_offer_valid``
                                       to ``cs3_offer_valid``, ``phy0_wrdata_en`` to
                                       ``phy3_wrdata_en``, ``apb_pready``, ``apb_pslverr``
   Each of ``u_chan0`` to ``u_chan3``  ``in_credit``, ``ft_out_valid``, ``evt_write``,
                                       ``evt_merge``, ``evt_offer``, ``evt_burst``,
                                       ``evt_replay``, ``evt_alert``, ``evt_launch_error``
   ==================================  ==================================================

The partition outputs do not reach the top's ports, so the testbench reads them
inside the hierarchy. The same testbench runs on the RTL and on the top's
synthesized netlist. ``tests/xcheck/xcheck_chan_tb.sv`` runs the partition's
synthesized netlist alone, with its reset low for 16 cycles and ``cfg_run``
high after it, and checks the partition's outputs in the second row.

Assertions are switched off until the resets are released, because their
disable condition is the synchronized reset, which is X for its first cycles.

What it leaves out
------------------

* Only an idle stimulus is run. An X that enters with traffic, an APB access
  or an alert is not looked for.
* Data outputs (``cs*_offer``, ``phy*_wrdata``, ``phy*_wrdata_mask``,
  ``apb_prdata``) are not checked, because their registers have no reset.
* RTL simulation is optimistic about X in ``if`` and ``case`` conditions. The
  netlist runs cover that for the synthesized netlists, not for the placed or
  routed ones.
* A reset must last three cycles of its clock to pass its synchronizer. With
  one or two cycles at power-up, ``apb_pready`` and ``apb_pslverr`` stay X for
  a few APB cycles after release, and on the netlist ``nw0_ready`` and
  ``nw1_ready`` stay X for the rest of the run.

Showing a failure
=================

Each check can be shown to fail on a damaged copy made in ``build/``.
``tests/scan/break_chain.py`` ties the scan input of the middle flop of one
chain to 0, and ``tests/xcheck/remove_reset.py`` takes one register out of its
reset branch. For a top chain, give the partition's netlist with ``--block``.
The flop must then lie in the top's own logic, so only chains 32 to 39 can be
broken at the top. Run ``make scan-shift-final`` first, so that the final
netlists exist. For example:

.. code-block:: sh

   python3 tests/scan/break_chain.py --top wdb_chan --netlist build/scan/final/netlists/wdb_chan.v \
     --cells $FLOW_HOME/platforms/asap7/verilog/stdcell --chain 3 --output build/scan/broken/wdb_chan.v
   make scan-shift-final-chan SCAN_FINAL_CHAN_NETLIST=build/scan/broken/wdb_chan.v

   python3 tests/scan/break_chain.py --top opuwo_wdb --netlist build/scan/final/netlists/opuwo_wdb.v \
     --block wdb_chan=build/scan/final/netlists/wdb_chan.v \
     --cells $FLOW_HOME/platforms/asap7/verilog/stdcell --chain 38 --output build/scan/broken/opuwo_wdb.v
   make scan-shift-final-top SCAN_FINAL_TOP_NETLIST=build/scan/broken/opuwo_wdb.v

   python3 tests/xcheck/remove_reset.py --source rtl/wdb_drain_sched.sv --register cs_offer_valid \
     --output build/xcheck/broken/wdb_drain_sched.sv
   make xcheck-rtl XCHECK_REPLACE=rtl/wdb_drain_sched.sv=build/xcheck/broken/wdb_drain_sched.sv

The first reports chain 3 of the partition as tied to 0 after 418 flops, and
the second reports chain 38 (``apb_pclk``) of the top as tied to 0 after 58
flops. Each finds no delay at which its ``scan_out`` repeats the input, and
fails. The third reports
``cs0_offer_valid`` to ``cs3_offer_valid`` unknown in every sample after the
release, and fails.
