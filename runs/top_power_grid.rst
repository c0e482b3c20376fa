====================
Top-level power grid
====================

The top's static drop had never been judged: its first sign-off runs stopped
at the power check, because the configuration named the SRAM estimate, which
belongs to the partitions. With that fixed and the feed points set to
pad-width points 48 um apart on the M9 straps (commit 2b9cc83), the drop
check of the top (``signoff run signoff/opuwo_wdb.toml --only
electrical,power,ir,exceptions``, commit c943d2b) read:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 967.48 % (at most 2.1), 6.77e+03 mV at output7380 (593.271, 1.35)
           fail drop/VSS: 930.78 % (at most 2.1), 6.52e+03 mV at output7380 (593.271, 1.08)

That run had no power for the partitions (each 0 mW, since their own run was
still going), and the figure was the same with every M9 strap as a feed, so
the fault lay below M9.

Causes and fixes
================

The analyses below were run with the layout tool's drop analysis on the
placed top, the sign-off run's instance powers, and 87.7 mW in each
partition (its own whole sign-off).

.. table:: Drop on VDD of the placed top

   ==========================================================  ==============  ============
   Grid                                                        Pad feeds       All of M9
   ==========================================================  ==============  ============
   M5 straps joined to M7 (one via in all)                     967%            966%
   M5 straps stacked up to M8                                  15.5%           n/a
   and an M6 pair in the south strip, no cells under the band  7.35%           6.02%
   and the partition's supply pins in 10.8 um pieces           1.49%           1.11%
   ==========================================================  ==============  ============

#. The top's M5 straps, which feed every cell of the spine, channels and
   strips, were to join the M7 straps, but both run north to south, so the
   grid builder made a single via and the whole top hung on one point. They
   now stack up to the M8 straps (commit 5e328c6).
#. With that, the network input buffers under the north pin band over the
   spine dropped 109 mV: the band has no M5 or M7 strap, so its rows reached a
   strap only along the rails, up to 37 um. No cell is placed there any more.
   The PHY output buffers in the south strip dropped up to 23 mV, because the
   partitions' halo stopped the strip's M5 straps below the first M8 strap.
   An M6 pair now runs along the strip and joins the M5 and M7 straps.
#. The rest, 6 to 7% at the middle of each partition, came from the analysis
   itself: it feeds a block's power into the middle of each of its supply pin
   shapes, so each partition's 88 mW entered the M7 straps over its middle
   column only. The partition's abstract now writes its M6 supply pins in
   pieces about one M7 pitch long, which spreads the current as the
   partition's own straps do.

The whole sign-off of the top records the figure of the routed layout.
