=====================================
Top clock tree against the partitions
=====================================

The top's tree drives the four partitions' ``clk`` pins as sinks with the
insertion delay of their timing views. The port budgets assume that the mean
clock arrival at the top's registers and at each partition's registers differ
by at most 30 ps at every corner. This run measured that difference and
closed it.

Cause
=====

The second full pass of the top, after the port buffers and the scan delay
lines were added, missed setup by 11.4 ps at the end, on the command-scheduler
link into a partition:

.. code-block:: text

   593.90  593.90   clock network delay (propagated)
   500.00 1093.90 v input external delay
     18.80 1115.46 v input3298/Y (BUFx6f_ASAP7_75t_SL)
           1116.23 v u_chan0/cs_offer_ready (wdb_chan)
   209.32 1209.32   clock network delay (propagated)      u_chan0/clk
   -74.48 1104.84   library setup time
   -11.38   slack (VIOLATED)

The tree stage now prints each partition's pin arrival plus the partition's
own mean latency against the top's mean. Straight from the tree builder:

.. code-block:: text

   clock tree: slow u_chan1 pin 249.1 + 254.3 inside = 503.4 ps, top's registers 571.7 ps, gap 68.3 ps
   clock tree: fast u_chan1 pin 130.8 + 141.3 inside = 272.2 ps, top's registers 307.2 ps, gap 35.0 ps

The partitions' registers came 62 to 69 ps before the top's at SS and 26 to
35 ps at FF. The tree builder balances a pin against the view's
``max_clock_tree_path``, the latest register with the late derate (about
300 ps at SS), rather than the mean (254 ps). Earlier passes had gaps of
25 to 45 ps at SS, with trees that came out up to 60 ps shorter, and met
setup with the margin that the partition's link budget leaves.

Fix
===

The partition's view stage writes the mean clock arrival of its registers at
each corner (``wdb_chan_<corner>.clock``). After the tree is built, the top's
tree stage puts BUFx4f clock buffers in front of each partition's ``clk`` pin,
one at a time, until the gap at SS is under 10 ps. Three went in front of
each pin.

.. table:: Partition registers against the top's mean, and final timing

   =============================  ==============  ==============
   Figure                         Before          After
   =============================  ==============  ==============
   Gap at SS                      62 to 69 ps     -7.5 to +0.8 ps
   Gap at FF                      26 to 35 ps     -8.7 to 0 ps
   6_final setup WNS (SS)         -11.4 ps        +37.2 ps
   6_final setup TNS              -14.7 ps        0
   6_final hold WNS (FF)          +12.1 ps        +12.8 ps
   Hold buffers at the top        15,205          13,656
   =============================  ==============  ==============

The final build, with 10% slew and load margins and a 10 ps setup margin in
the routed repair, gave a tree of 533.3 ps at SS against a partition mean of
222.9 ps. The gaps were then 86 to 90 ps at SS and 37 to 45 ps at FF, and four
buffers a pin closed them to -8.3 to -4.2 ps at SS and -10.0 to -2.5 ps at
FF, with the top's final setup at +49.6 ps and hold at +11.7 ps.

Not checked
===========

The gaps rest on the partition's mean latency from its own extraction and on
the top's estimate of the pin arrival. Flat timing across both levels, which
would confirm them, was not run, and the top's sign-off was not run.
