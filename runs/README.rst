====
Runs
====

Each row is one run of a level to the stage it reached. Setup is at SS with
5% derate and 30 ps of uncertainty, hold at FF with 8 ps. Figures before the
route rest on placement or global-route wire estimates, and every figure that
passes through an SRAM rests on its typical-only view, so it is an estimate.
The records named in the last column, by their titles, hold the paths, the diagnosis and the fix.

.. table:: Runs of both levels

   ===  ============  ============  ==========  =========  ========  ========  =====  ========  ===========================
   #    Level         Stage         Setup WNS   Setup TNS  Hold WNS  Overflow  DRC    Cells     Record
   ===  ============  ============  ==========  =========  ========  ========  =====  ========  ===========================
   1    wdb_chan      synthesis     +19 ps      n/a        n/a       n/a       n/a    32,062    Synthesis runs, 64 lines   
   2    wdb_chan      synthesis     +6 ps       n/a        n/a       n/a       n/a    25,382    Synthesis runs, 48 lines   
   3    opuwo_wdb     synthesis     +8 ps       n/a        n/a       n/a       n/a    22,040    Synthesis runs   
   4    wdb_chan      placement     -278 ps     -53.0 ns   -5.6 ps   n/a       n/a    35,664    Synthesis runs, 64 lines   
   5    wdb_chan      placement     +49.4 ps    0          ideal     n/a       n/a    27,731    Top placement        
   6    opuwo_wdb     placement     +151.7 ps   0          -6.0 ps   n/a       n/a    29,447    Top placement        
   7    wdb_chan      routed        +5.6 ps     0          +11.4 ps  0         0      34,316    First route        
   8    opuwo_wdb     routed        +9.3 ps     0          +14.7 ps  0         0      n/a       First route        
   9    wdb_chan      routed        +10.8 ps    0          +12.2 ps  0         0      33,506    Routing margins      
   10   opuwo_wdb     routed        +49.6 ps    0          +11.7 ps  0         0      45,577    Top clock tree           
   11   wdb_chan      sign-off      +10.2 ps    0          +12.0 ps  n/a       pass   33,506    First whole sign-off    
   12   wdb_chan      placement     +26.3 ps    0          -4.1 ps   n/a       n/a    n/a       Whole sign-off, last    
   13   wdb_chan      sign-off      +19.9 ps    0          +11.4 ps  0         pass   36,813    Whole sign-off, last    
   14   opuwo_wdb     placement     +151.7 ps   0          ideal     n/a       n/a    n/a       Top checks, last        
   15   opuwo_wdb     routed        +75.3 ps    0          +10.2 ps  0         0      41,521    Top checks, last        
   16   wdb_chan      sign-off      +15.9 ps    0          +9.2 ps   0         pass   n/a       Partition power grid
   17   opuwo_wdb     routed        +59.9 ps    0          +11.9 ps  0         0      n/a       Flat timing and budgets
   18   wdb_chan      sign-off      +16.2 ps    0          +9.2 ps   0         pass   36,289    Final partition
   19   opuwo_wdb     routed        +40.1 ps    0          +10.4 ps  0         0      43,398    Top-level power grid
   20   opuwo_wdb     sign-off      +64.8 ps    0          +10.1 ps  0         fail   43,398    Final top
   21   opuwo_wdb     routed        +60.1 ps    0          +13.2 ps  0         0      n/a       Final top
   22   opuwo_wdb     sign-off      +66.9 ps    0          +12.3 ps  0         pass   44,181    Final top
   23   wdb_chan      routed        +12.1 ps    0          +7.2 ps   0         0      36,450    Top clock trunk
   24   opuwo_wdb     routed        +85.5 ps    0          +10.4 ps  0         0      37,704    Top clock trunk
   25   opuwo_wdb     routed        +79.8 ps    0          +15.2 ps  0         0      40,798    Top clock trunk
   26   wdb_chan      sign-off      +16.3 ps    0          +6.6 ps   0         pass   36,450    Clean-clone sign-off
   27   opuwo_wdb     sign-off      +87.3 ps    0          +10.3 ps  0         pass   37,704    Clean-clone sign-off
   28   wdb_chan      sign-off      +12.1 ps    0          +10.0 ps  0         pass   36,523    Clean-clone sign-off
   29   opuwo_wdb     sign-off      +97.2 ps    0          +9.6 ps   0         pass   38,813    Clean-clone sign-off
   30   wdb_chan      release       +12.1 ps    0          +10.0 ps  0         pass   36,523    Release 1.0
   31   opuwo_wdb     release       +97.2 ps    0          +9.6 ps   0         pass   38,813    Release 1.0
   32   wdb_chan      1.1 change    +12.1 ps    0          +10.0 ps  0         pass   36,529    CRC start value change
   33   opuwo_wdb     1.1 change    +97.2 ps    0          +9.6 ps   0         pass   38,813    CRC start value change
   34   wdb_chan      sign-off      +12.1 ps    0          +10.0 ps  0         pass   36,523    Release 1.1
   35   opuwo_wdb     sign-off      +97.2 ps    0          +9.6 ps   0         pass   38,813    Release 1.1
   36   wdb_chan      1.1 change    +12.1 ps    0          +10.0 ps  0         pass   36,529    Release 1.1
   37   opuwo_wdb     1.1 change    +97.2 ps    0          +9.6 ps   0         pass   38,813    Release 1.1
   38   wdb_chan      1.1 release   +12.1 ps    0          +10.0 ps  0         pass   36,529    Release 1.1
   39   opuwo_wdb     1.1 release   +97.2 ps    0          +9.6 ps   0         pass   38,813    Release 1.1
   40   wdb_chan      routed        +11.0 ps    0          +11.7 ps  0         0      36,070    Area and power recovery
   41   opuwo_wdb     routed        +74.4 ps    0          +10.1 ps  0         0      37,797    Area and power recovery
   42   wdb_chan      routed        +12.2 ps    0          +10.1 ps  0         0      34,290    Area and power recovery
   43   opuwo_wdb     routed        +74.0 ps    0          +10.0 ps  0         0      33,460    Area and power recovery
   44   wdb_chan      sign-off      +13.6 ps    0          +6.7 ps   0         pass   34,290    Area and power recovery
   45   opuwo_wdb     sign-off      +74.8 ps    0          +8.0 ps   0         pass   33,460    Area and power recovery
   46   wdb_chan      sign-off      +13.6 ps    0          +6.7 ps   0         pass   34,290    Release 1.2
   47   opuwo_wdb     sign-off      +74.8 ps    0          +8.0 ps   0         pass   33,460    Release 1.2
   48   wdb_chan      release       +13.6 ps    0          +6.7 ps   0         pass   34,290    Release 1.2
   49   opuwo_wdb     release       +74.8 ps    0          +8.0 ps   0         pass   33,460    Release 1.2
   50   wdb_chan      1.3 change    +14.3 ps    0          +6.8 ps   0         pass   34,290    Release 1.3 metal change
   51   opuwo_wdb     1.3 change    +74.9 ps    0          +8.0 ps   0         pass   33,460    Release 1.3 metal change
   52   wdb_chan      sign-off      +13.6 ps    0          +6.7 ps   0         pass   34,290    Release 1.3
   53   opuwo_wdb     sign-off      +74.8 ps    0          +8.0 ps   0         pass   33,460    Release 1.3
   54   wdb_chan      1.3 change    +14.3 ps    0          +6.8 ps   0         pass   34,290    Release 1.3
   55   opuwo_wdb     1.3 change    +74.9 ps    0          +8.0 ps   0         pass   33,460    Release 1.3
   56   wdb_chan      1.3 release   +14.3 ps    0          +6.8 ps   0         pass   34,290    Release 1.3
   57   opuwo_wdb     1.3 release   +74.9 ps    0          +8.0 ps   0         pass   33,460    Release 1.3
   58   wdb_chan      release       +13.6 ps    0          +6.7 ps   0         pass   34,290    Release 1.3
   59   opuwo_wdb     release       +74.8 ps    0          +8.0 ps   0         pass   33,460    Release 1.3
   60   wdb_chan      routed        +11.1 ps    0          +1.0 ps   0         0      33,377    Drain scheduler repair and 1.4
   61   opuwo_wdb     routed        +70.0 ps    0          +10.1 ps  0         0      34,656    Drain scheduler repair and 1.4
   62   wdb_chan      sign-off      +13.5 ps    0          +0.9 ps   0         pass   33,377    Drain scheduler repair and 1.4
   63   opuwo_wdb     sign-off      +72.4 ps    0          +8.5 ps   0         pass   34,656    Drain scheduler repair and 1.4
   64   wdb_chan      sign-off      +18.9 ps    0          +8.6 ps   0         pass   32,911    Drain scheduler restarts, 1.5
   65   opuwo_wdb     sign-off      +85.4 ps    0          +7.4 ps   0         pass   35,062    Drain scheduler restarts, 1.5
   ===  ============  ============  ==========  =========  ========  ========  =====  ========  ===========================

Synthesis slack is the synthesis tool's estimate with wires, a clock tree and
port buffers counted. Row 4 is the first placement at 64 lines, whose miss came
from unregistered configuration inputs; the partition registers them since.
The top's cells count its own logic, without the partitions. DRC is the
router's own count, except in row 11, where it is the kit's deck run by the
sign-off command. Rows 9 to 11 are on the RTL of commit 9a245c7, before the
last change of the drain scheduler; rows 12 to 15 on commit 6ac25ef. Row 15's
and row 13's slack are sign-off's own, rows 12 and 14 the layout flow's.
Rows 16 to 22 are on the frozen RTL: row 16 is the partition of commit
dee9f22 (its own SRAM grid), row 17 the top of commit c943d2b, row 18 the
final partition (commit ad323fc), rows 19 and 20 the top of commit 797fa9c
and rows 21 and 22 the final top (commit d16696c, its via stacks within the
deck's rules). Rows 16, 18, 20 and 22 are sign-off's own figures (row 22 from
the checks that the change touched), rows 17, 19 and 21 the layout flow's.
Row 20's DRC failure is the via stacks that rows 21 and 22 fix. The records of that round are *Partition power grid*,
*Top-level power grid*, *Flat timing and the partition budgets*, *Whole
sign-off of the final partition* and *Whole sign-off of the final top*.

Rows 23 to 25 are the layout flow's figures of the layouts of commit ac4ca54,
with the top's clock trunk, the rows kept free under the SRAM halos and the
budgets with 20 ps of margin: row 24 is the top placed at density 0.6, row 25
the same top placed at 0.5 in a build folder of its own, both on the
partition of row 23. The shift constraints changed after them (commit
277f67a), which no layout flow reads. The records of this round are *Top
clock trunk and boundary hold*, *Partition power grid* (section Rows on a
halo's edge), *Planted faults of the design review*, *Ingress and launch
latency* and *Whole sign-off from a clean clone*, whose runs rows 26 and 27 are: the
whole sign-offs of both levels in ``make signoff`` from a clean clone of
commit a8a8516, on layouts equal to those of rows 23 and 24. Both ended FAIL,
the partition on its clock slew at TT and the top on a crossing entry and the
partition's verdict, as that record says.

Rows 28 and 29 are the whole sign-offs of ``make signoff`` from a clean clone
of commit 7aafcf9, with the fixes of both failures of rows 26 and 27. Both
ended SIGNOFF PASS, and the own checks passed. Their layouts are those of
release 1.0. The testbench's SRAM read check came after them and is in
*Mutant survivors*.

Rows 30 and 31 are the sign-offs of release 1.0 (commit 37c3202), from one
clean clone of it: the whole sign-offs of its ``make signoff`` and then the
release bars of ``make release``, all at SIGNOFF PASS on layouts equal to
those of rows 28 and 29. Their figures are the same in both runs and equal
to the record's, and the testbench's SRAM read check is in them.

Rows 32 and 33 are the whole sign-offs of the release 1.1 change
configurations in the development build (commit 9b1ec16 with the top's
change configuration and the record as commit 38b69d8 has them), on the partition that the change
stage made from the layouts of rows 30 and 31 and on the top's layout of row
31, merged again with it. Both ended SIGNOFF PASS with ``--record``, which
added their rows to ``runs/signoff.csv``. The top's cells are its own, as in
the rows above; each of its four partitions holds 36,529.

Rows 34 to 39 are release 1.1 (commit d620c9b), from one clean clone of it:
the four whole sign-offs of its ``make signoff``, 1.0's configurations first
on layouts equal to those of rows 30 and 31, and then the release bars of
the two change configurations in ``make release``. All ended SIGNOFF PASS
with the figures of rows 30 to 33.

Rows 40 to 43 are the layout flow's own figures. Rows 40 and 41 are the 1.1
flow on the sources with the 1.1 change folded in (commit f5aab2d), the
start of the recovery, and rows 42 and 43 its last trial, the layouts of
commit 3245dcb, whose cells leave out the spare cells. The trials between
them are in *Area and power recovery*. Rows 44 and 45 are the whole
sign-offs of those layouts in the development build, both SIGNOFF PASS with
``--record``, which renewed both levels' rows of ``runs/signoff.csv``. The
top's crossing entry for the APB chains' last flops was narrowed to the APB
registers before row 45, because its other pattern matched no flop of the
new chains.

Rows 46 to 49 are release 1.2 (commit ed1a6e8), from one clean clone of it:
the whole sign-offs of its ``make signoff`` and then the release bars of
``make release``, all at SIGNOFF PASS on layouts equal to those of rows 42
to 45, with the same figures. Their cells leave out the spare cells, as in
rows 42 to 45.

Rows 50 and 51 are the whole sign-offs of the release 1.3 change
configurations (``wdb_chan_metal`` and ``opuwo_wdb_metal``) in the
development build of commits 31c2bfe and 86d800c, on the layouts that the
metal stages made from layouts equal to those of rows 46 to 49. Both ended
SIGNOFF PASS with ``--record``, which added their rows to
``runs/signoff.csv``, with the frozen figures (no cell added, removed, moved
or resized; 3 and 7 nets rerouted). The partition's setup moved by 0.7 ps
because its port budgets count from another reference register, as *Release
1.3 metal change* explains.

Rows 52 to 59 are release 1.3 (commit 2220cb1), from one clean clone of it:
the four whole sign-offs of its ``make signoff`` (1.2's two configurations,
then the two change configurations) and then the release bars of ``make
release`` (the change configurations first), all at SIGNOFF PASS on layouts
equal to those of rows 46 to 51, with the same figures. The change rows held
no cell added, removed, moved or resized, with 3 and 7 nets rerouted.

Rows 60 to 63 are 1.4, the repaired drain scheduler and APB rules with 1.3's
function in the sources, laid out anew (run 9 of *Drain scheduler repair and
1.4*, layouts of commit ff563af). Rows 60 and 61 are the flow's final
figures, and rows 62 and 63 the whole sign-offs of those layouts in the
development build, both SIGNOFF PASS with ``--record``, which renewed both
levels' rows of ``runs/signoff.csv``. The eight layout runs before them are
in that record. Their cells leave out the spare cells, as in rows 42 to 45.

Rows 64 and 65 are 1.5, the drain scheduler's restarts mended and both levels
laid out anew (run 12 of *Drain scheduler restarts and release 1.5*, layouts
of commit a773388), the whole sign-offs of those layouts in the
development build, both SIGNOFF PASS with ``--record``, which renewed both
levels' rows of ``runs/signoff.csv``. The eleven layout runs before them are
in that record. Their cells leave out the spare cells, as in rows 42 to 45.
