===========
Run table
===========

Every run that reached a stage is listed below, newest last. Slack is at the
slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for
hold, with ideal clocks before the clock tree. Area is the standard-cell and
macro area in the database. Overflow and DRC counts need a global and a
detailed route. Run 7 stopped after three detailed-routing passes.

===  =========  =========  ==============  =========  =========  =========  =========  ========  ==========  ===========================
#    Commit     Level      Stage reached   WNS ps     TNS ps     Hold ps    Overflow   DRC       Area um2    Record
===  =========  =========  ==============  =========  =========  =========  =========  ========  ==========  ===========================
1    27080ac    partition  placed          -43.5      -164.6     -7.4       n/a        n/a       13,704      partition_first_pass.rst
2    b937637    partition  placed          +0.23      0          -4.4       n/a        n/a       13,759      partition_first_pass.rst
3    213a615    partition  placed          -0.03      -0.03      -9.7       n/a        n/a       14,434      partition_first_pass.rst
4    55d52fd    engine     floorplan       n/a        n/a        n/a        n/a        n/a       13,363      early_ir_study.rst
5    f49f8d3    partition  clock tree      -1.0       -1.4       +8.7       n/a        n/a       14,983      partition_route.rst
6    f49f8d3    partition  global route    -3.5       -7.6       +6.1       0          n/a       15,067      partition_route.rst
7    f49f8d3    partition  detailed route  n/a        n/a        n/a        0          10,333    15,067      partition_route.rst
8    f49f8d3    engine     placed          -119.0     -1381.1    -9.0       n/a        n/a       13,307      engine_placement.rst
9    94c3b9c    partition  placed          +0.03      0          -13.9      n/a        n/a       14,399      partition_route.rst
10   94c3b9c    partition  clock tree      -0.35      -0.59      -44.0      n/a        n/a       15,037      partition_route.rst
11   94c3b9c    partition  global route    -4.19      -13.3      +9.5       0          n/a       15,164      partition_route.rst
12   94c3b9c    partition  detailed route  -52.0      -1803.6    +2.3       0          0         15,164      partition_route.rst
13   90aa57b    partition  routed ECO      -60.1      -1469.6    -5.2       0          0         n/a         partition_route.rst
14   90aa57b    partition  sign-off        -60.1      -1470      -5.2       0          0         n/a         partition_route.rst
15   c300e9a    engine     placed          -4.65      -27.2      -2.5       n/a        n/a       n/a         engine_placement.rst
16   5a39c02    engine     global route    -263.2     -89,600    -214.3     stopped    n/a       n/a         runs.rst (below)
17   e31ad86    engine     placed          -18.5      -94.9      -0.35      n/a        n/a       122,853     engine_route.rst
18   e31ad86    engine     clock tree      -454.1     -84,222    -512.5     n/a        n/a       n/a         engine_route.rst
19   e31ad86    engine     clock tree      -1415.4    -359,325   -232.5     n/a        n/a       n/a         engine_route.rst
20   e31ad86    engine     clock tree      -496.7     -119,350   -236.6     n/a        n/a       n/a         engine_route.rst
21   9b33312    engine     clock tree      -340.2     -62,858    -183.7     n/a        n/a       124,926     engine_route.rst
22   9b33312    partition  routed ECO 2    stopped    n/a        n/a        n/a        18,279    n/a         partition_route.rst
23   9b33312    partition  final, renamed  -60.1      -1470      -5.2       0          0         n/a         partition_route.rst
24   9b33312    partition  sign-off        -60.1      -1470      -5.2       0          0         n/a         partition_route.rst
25   9b33312    engine     global route    -789.9     -858,721   -339.7     809,930    n/a       n/a         engine_route.rst
26   9b33312    partition  routed ECO 2    -17.9      -153.6     +1.3       0          0         n/a         partition_route.rst
27   9b33312    partition  sign-off        -17.9      -154       +1.3       0          0         n/a         partition_route.rst
28   a99ce39    partition  sign-off        +4.1       0          +2.4       0          0         n/a         partition_route.rst
29   a99ce39    engine     placed          +0.12      0          +0.11      n/a        n/a       119,921     engine_route.rst
30   a99ce39    engine     global route    n/a        n/a        n/a        592,496    n/a       n/a         engine_route.rst
31   075675d    engine     placed          -206.6     -3,800     -3.40      n/a        n/a       120,154     engine_route.rst
32   075675d    engine     global route    n/a        n/a        n/a        492,633    n/a       n/a         engine_route.rst
33   c063350    engine     placed          -333.2     -3,542     +0.21      n/a        n/a       120,441     engine_route.rst
34   0fea6cb    partition  routed ECO 4    +3.62      0          +2.27      0          0         n/a         partition_route.rst
35   0fea6cb    partition  sign-off        +3.6       0          +2.3       0          0         n/a         partition_route.rst
36   8d201f5    engine     placed          -97.8      -416       -3.01      n/a        n/a       121,106     engine_route.rst
37   e6acce5    engine     placed          -337.8     -4,915     +0.20      n/a        n/a       120,437     engine_route.rst
38   e6acce5    engine     clock tree      -394.0     -23,333    -154.9     n/a        n/a       122,007     engine_route.rst
39   5b3c135    engine     global route    -1,163.1   -676,601   -363.7     575,209    n/a       122,007     engine_route.rst
40   680db75    partition  detailed route  -43.3      -2,345     -10.9      0          0         15,224      partition_route.rst
41   145de26    engine     detailed route  -1,021.1   -466,936   -346.7     575,209    611,006   122,007     engine_route.rst
42   78a1003    engine     sign-off        n/a        n/a        n/a        575,209    n/a       n/a         engine_route.rst
43   fbf8e03    engine     sign-off        n/a        n/a        n/a        n/a        n/a       n/a         engine_route.rst
44   78a1003    engine     detailed route  -1,021.1   -466,936   -346.7     575,209    611,006   122,007     engine_route.rst
45   26d9dec    engine     sign-off        -1,021.1   -468,500   -346.7     n/a        n/a       n/a         engine_route.rst
46   n/a        engine     placed          -472.0     -960,678   -7.65      n/a        n/a       117,787     engine_route.rst
47   n/a        engine     clock tree      stopped    n/a        n/a        n/a        n/a       n/a         engine_route.rst
48   ab484d1    engine     placed          -17.7      -27.1      +0.02      n/a        n/a       118,684     engine_route.rst
49   2b45b94    partition  routed ECO      stopped    n/a        n/a        n/a        n/a       n/a         partition_route.rst
50   ab484d1    engine     clock tree      -383.0     -43,335    -203.1     n/a        n/a       120,075     engine_route.rst
51   ab484d1    engine     global route    -754.3     -581,197   -450.8     505,462    n/a       120,075     engine_route.rst
52   ad5e159    engine     detailed route  -924.1     -846,360   -608.5     505,462    486,101   120,075     engine_route.rst
53   e025203    engine     final           n/a        n/a        n/a        n/a        486,101   n/a         engine_route.rst
54   e025203    engine     sign-off part   -924.1     n/a        -608.5     n/a        n/a       n/a         engine_route.rst
55   f4bb6d6    partition  placed          +0.01      0          -11.6      n/a        n/a       n/a         partition_route.rst
55   f4bb6d6    partition  clock tree      -15.0      -17.9      -39.0      n/a        n/a       n/a         partition_route.rst
55   f4bb6d6    partition  global route    -13.3      -31.4      -1.0       0          n/a       15,224      partition_route.rst
55   f4bb6d6    partition  detailed route  -43.3      -2,345     -10.9      0          0         15,224      partition_route.rst
56   f4bb6d6    engine     placed          -93.1      -5,980     -92.6      n/a        n/a       n/a         engine_route.rst
56   f4bb6d6    engine     clock tree      -2,341.6   -2351605   -2,979.4   n/a        n/a       n/a         engine_route.rst
57   59fe5c4    engine     placed          -193.0     -194.5     -1.0       n/a        n/a       n/a         engine_route.rst
57   59fe5c4    engine     clock tree      -316.2     -23,019    -188.6     n/a        n/a       n/a         engine_route.rst
57   59fe5c4    engine     global route    -944.2     -928,711   -346.4     494,688    n/a       121,607     engine_route.rst
58   7685b21    partition  placed          -0.15      -0.15      -13.4      n/a        n/a       14,479      partition_route.rst
58   7685b21    partition  clock tree      -2.6       -4.4       -27.0      n/a        n/a       15,081      partition_route.rst
58   7685b21    partition  global route    -0.91      -1.9       +0.07      0          n/a       15,168      partition_route.rst
58   7685b21    partition  detailed route  -44.4      -3,726     +0.61      0          0         15,168      partition_route.rst
58   7685b21    partition  routed ECO      -110.4     -8,080     +9.3       0          0         n/a         partition_route.rst
58   7685b21    partition  routed ECO 2    -4.9       -5.8       -4.3       0          0         n/a         partition_route.rst
58   7685b21    partition  routed ECO 3    +5.4       0          -4.3       0          0         n/a         partition_route.rst
58   6c4e4e1    partition  routed ECO 4    +5.1       0          -13.2      0          0         n/a         partition_route.rst
59   7685b21    engine     placed          -207.1     -207.1     +0.03      n/a        n/a       118,693     engine_route.rst
59   7685b21    engine     clock tree      -322.2     -20,297    -197.9     n/a        n/a       120,069     engine_route.rst
59   7685b21    engine     global route    -1,009.7   -1154060   -456.2     488,764    n/a       120,069     engine_route.rst
59   7685b21    engine     detailed route  -1,009.7   -1400356   -431.2     488,764    463,090   120,069     engine_route.rst
59   7685b21    engine     sign-off part   n/a        n/a        n/a        n/a        463,090   n/a         engine_route.rst
60   6c4e4e1    partition  sign-off        +5.06      0          -13.2      0          0         15,099      partition_route.rst
61   7685b21    engine     sign-off part   -982.2     n/a        -431.2     n/a        463,090   n/a         engine_route.rst
58   d146aa8    partition  routed ECO 5    -9.7       -16.4      -4.2       0          0         n/a         partition_route.rst
62   d146aa8    partition  sign-off        -9.71      -16.4      -4.2       0          0         15,101      partition_route.rst
63   55a2342    partition  routed ECO 5    +3.8       0          +2.9       0          0         n/a         partition_route.rst
64   4cbb347    partition  routed ECO 5    +3.8       0          +2.9       0          0         n/a         partition_route.rst
64   4cbb347    partition  sign-off        +3.80      0          -0.10      0          0         15,114      partition_route.rst
65   3503789    partition  routed ECO 6    n/a        n/a        +2.75      0          0         n/a         partition_route.rst
65   3503789    partition  sign-off        +3.80      0          +2.76      0          0         15,115      partition_route.rst
66   4cbb347    engine     clock tree      -318.0     -27,856    -172.8     n/a        n/a       n/a         engine_route.rst
66   4cbb347    engine     global route    -834.1     -756,896   -442.5     486,363    n/a       120,136     engine_route.rst
66   4cbb347    engine     detailed route  -943.2     -1235818   -380.0     486,363    485,555   120,136     engine_route.rst
66   293a21f    engine     sign-off        -1,008.8   n/a        -380.0     n/a        485,555   n/a         engine_route.rst
67   d553915    engine     sign-off        -1,008.8   n/a        -380.0     n/a        485,555   n/a         engine_route.rst
68   0574f4b    engine     sign-off part   -1,008.8   n/a        -380.0     n/a        485,555   n/a         engine_route.rst
69   d553915    partition  placed          -0.15      -0.15      -13.4      n/a        n/a       14,479      partition_route.rst
69   d553915    partition  detailed route  -44.4      -3,726     +0.61      0          0         15,168      partition_route.rst
69   d553915    partition  routed ECO      -110.4     -8,080     +9.3       0          0         n/a         partition_route.rst
69   d553915    partition  routed ECO 2    -4.9       -5.8       -4.3       0          0         n/a         partition_route.rst
69   d553915    partition  routed ECO 3    +5.4       0          -4.3       0          0         n/a         partition_route.rst
70   0c802d6    partition  placed          -0.15      -0.15      -13.4      n/a        n/a       14,479      partition_route.rst
70   0c802d6    partition  clock tree      -2.6       -4.4       -27.0      n/a        n/a       15,081      partition_route.rst
70   0c802d6    partition  global route    -0.91      -1.9       +0.07      0          n/a       15,168      partition_route.rst
70   0c802d6    partition  detailed route  -44.4      -3,726     +0.61      0          0         15,168      partition_route.rst
70   0c802d6    partition  routed ECO      -110.4     -8,080     +9.3       0          0         n/a         partition_route.rst
70   0c802d6    partition  routed ECO 2    -4.9       -5.8       -4.3       0          0         n/a         partition_route.rst
70   bd835dc    partition  routed ECO 3    +5.4       0          -4.3       0          0         n/a         partition_route.rst
70   bd835dc    partition  routed ECO 4    +5.1       0          -13.2      0          0         n/a         partition_route.rst
70   bd835dc    partition  routed ECO 5    +3.8       0          +2.9       0          0         n/a         partition_route.rst
70   bd835dc    partition  routed ECO 6    n/a        n/a        +2.75      0          0         15,205      partition_route.rst
70   bd835dc    partition  sign-off        +3.80      0          +2.76      0          0         15,205      partition_route.rst
70   bd835dc    engine     placed          +1.43      0          -0.03      n/a        n/a       118,664     engine_route.rst
70   bd835dc    engine     clock tree      -374.3     -30,619    -220.9     n/a        n/a       120,131     engine_route.rst
70   bd835dc    engine     global route    -734.5     -674,289   -546.1     489,363    n/a       120,131     engine_route.rst
70   7b69169    engine     detailed route  -912.2     -1069334   -436.3     489,363    490,882   120,131     engine_route.rst
70   7b69169    engine     sign-off        -973.3     n/a        -436.3     n/a        490,882   n/a         engine_route.rst
71   0c802d6    engine     placed          +0.25      0          +0.25      n/a        n/a       118,677     engine_route.rst
71   0c802d6    engine     global route    n/a        n/a        n/a        395,663    n/a       118,677     engine_route.rst
72   n/a        engine     placed          -37.5      -162.5     +0.09      n/a        n/a       118,767     engine_route.rst
72   n/a        engine     global route    n/a        n/a        n/a        366,666    n/a       118,767     engine_route.rst
73   n/a        engine     placed          -120.2     -4,044     -6.18      n/a        n/a       118,934     engine_route.rst
73   n/a        engine     global route    n/a        n/a        n/a        589,341    n/a       118,934     engine_route.rst
74   n/a        partition  flat trial      n/a        n/a        -4.27      n/a        n/a       n/a         engine_route.rst
76   4c75b25    partition  placed          +0.12      0          -18.6      n/a        n/a       14,482      partition_route.rst
76   4c75b25    partition  clock tree      -0.52      -0.52      -32.6      n/a        n/a       15,093      partition_route.rst
76   4c75b25    partition  global route    -2.32      -8.49      -3.83      0          n/a       15,175      partition_route.rst
76   1c00523    partition  detailed route  -44.0      -3,707     -3.34      0          1         15,175      partition_route.rst
78   2615765    partition  ECO round 1     n/a        n/a        n/a        n/a        506       n/a         partition_route.rst
80   n/a        partition  ECO round 1     n/a        n/a        n/a        n/a        534       n/a         partition_route.rst
81   318fa54    partition  ECO round 1     -31.9      -2,006     -4.01      0          0         n/a         partition_route.rst
81   9a63b8b    partition  ECO round 2     n/a        n/a        n/a        n/a        1,879     n/a         partition_route.rst
81   492ecee    partition  ECO round 2     -31.3      -136       -8.77      0          0         n/a         partition_route.rst
82   e4e88b9    partition  ECO round 3     +0.49      0          -8.77      n/a        n/a       n/a         partition_route.rst
82   7d12e38    partition  ECO round 4     +0.06      0          -14.67     0          0         n/a         partition_route.rst
82   7e6ca02    partition  ECO round 5     +0.70      0          -20.07     0          0         n/a         partition_route.rst
82   7e6ca02    partition  ECO round 6     +0.95      0          +0.86      0          0         n/a         partition_route.rst
82   d3e77c3    partition  ECO round 7     +0.88      0          +1.91      0          0         n/a         partition_route.rst
82   d3e77c3    partition  ECO round 8     n/a        n/a        +2.49      0          0         n/a         partition_route.rst
82   d3e77c3    partition  ECO round 9     +8.15      0          +2.49      0          0         n/a         partition_route.rst
82   d3e77c3    partition  sign-off        +8.15      0          +2.49      0          0         6,641       partition_route.rst
82   fc48f14    partition  ECO round 10    +6.82      0          -20.99     0          0         n/a         partition_route.rst
82   a3800c0    partition  ECO round 11    +6.70      0          +2.66      0          0         n/a         partition_route.rst
82   a3800c0    partition  ECO round 12    +6.70      0          +2.66      n/a        n/a       n/a         partition_route.rst
83   7c3e63d    partition  sign-off        +6.70      0          +2.66      0          0         6,642       partition_route.rst
83   bcf845c    partition  ECO round 13    +6.63      0          +2.38      0          0         n/a         partition_route.rst
83   bcf845c    partition  ECO round 14    +6.63      0          +2.38      n/a        n/a       n/a         partition_route.rst
83   bcf845c    partition  sign-off        +6.63      0          +2.38      0          0         6,642       partition_route.rst
76   4c75b25    engine     placed          -19.2      -19.2      -3.56      n/a        n/a       118,608     engine_route.rst
76   4c75b25    engine     clock tree      -370.3     -26,447    -190.1     n/a        n/a       119,988     engine_route.rst
76   4c75b25    engine     global route    -1,081.9   -1,175,927 -440.4     487,424    n/a       119,988     engine_route.rst
84   9704a4f    engine     placed          -17.23     -17.23     -1.04      n/a        n/a       118,610     engine_route.rst
84   9704a4f    engine     clock tree      -296.8     -20,871    -198.1     n/a        n/a       120,002     engine_route.rst
84   9704a4f    engine     global route    -947.5     -1,327,855 -453.9     486,137    n/a       120,002     engine_route.rst
84   9704a4f    engine     detailed route  -975.4     -1291782   -392.9     486,137    478,818   120,002     engine_route.rst
84   9704a4f    engine     sign-off        -975.4     n/a        -392.9     n/a        478,818   n/a         engine_route.rst
===  =========  =========  ==============  =========  =========  =========  =========  ========  ==========  ===========================

Run 4 stopped in global placement (GPL-0301, 116% utilisation of the channel
rows), so only its synthesised logic area is given.

Runs 9 to 14 are the second pass through the partition's back end, with a
lower placement density and a higher routing reserve; run 14 is the full
``signoff run`` on the final database of run 13. Run 15 is the engine placed
from the RTL with split issue windows, on the partition's abstract. Run 16
took the engine of the previous RTL (run 8's netlist) with scan stitched
(three core_clk chains of 5,672 flops and one axi_clk chain of 146) through
the new clock-tree stage with its repair skipped; its figures are from after
the tree and before repair. Its global route still had overflow after 30
extra iterations and was stopped, so the engine stages after the clock tree
have not run to completion.

Runs 17 to 25 are the engine on the RTL with packed carry arrays, built on
the partition's views from its final database (run 13). Runs 18 to 20 were
made with earlier states of the clock-tree stage (one gate per enable, then
copies without buffered enables, then copies whose hold repair stopped at
its buffer limit); their figures are from after the tree and before repair,
and run 21's are after repair. Run 22 is the second partition ECO round,
stopped in detailed routing, whose count is after the router's first pass;
run 26 is the same round run to the end on 12 threads.
Run 23 is run 13's database with the carry registers renamed, and run 24 is
the full ``signoff run`` on it (SIGNOFF OPEN). Run 25's figures are from
after the global route and before its repair. Run 27 is the full ``signoff
run`` on the final database of run 26 (SIGNOFF OPEN).

Run 28 is the full ``signoff run`` on the partition after its third ECO
round (threshold swaps only); its verdict was FAIL only because the setup
row in ``signoff/pending`` no longer matched a miss, and its testbench ran on
the engine RTL of ``3f8272d``, without the lane pause. Runs 29 to 32 are the
engine on RTL whose window halves signal room in the same cycle, without
(29, 30) and with (31, 32) the narrow buses, placed on the partition's views
from run 28's database. Runs 30 and 32 are global-route trials of those
placements with the clock nets left out and five extra iterations, made to
judge the RTL, not stages of the flow.
Run 33 is the engine with a tick and bubble register at each partition link.
Run 34 is the fourth partition ECO round, which gives the word registers'
long clock net a second driver, and run 35 the full ``signoff run`` on its
final database (SIGNOFF PASS).
Run 36 is a trial of a registered room flag with a third pool entry in each
window half, reverted in the next commit.
Runs 37 to 39, 41 and 42 are the engine's first pass through every stage,
on the RTL of ``c063350`` and the partition's views from run 35's final
database. Run 39's slack is on global-route parasitics of an overflowing
route, and its overflow includes the clock nets. Run 40 is the partition
built again from a clean checkout of the current RTL, stopped in its first
ECO round. Run 41's database was lost after its reports were written, and
run 42 is the full ``signoff run`` on the globally routed database of run
39, filled and streamed to GDS (SIGNOFF FAIL). Run 43 is ``signoff run
--only structure,crossings`` on the same netlist after the configuration's
fixes. Run 44 is run 41's detailed route repeated on the same inputs, with
the same figures, and run 45 the ``signoff run`` on its final database,
stopped for memory before its last checks. Runs 46 and 47 are the engine
with one issue pool a lane and head registers at the sites, an RTL that was
measured and never committed. Run 49 is the partition's clean rebuild in its
first ECO round, which stopped on a pin without access point (DRT-1231) and
was started again with the round's retry.
Run 54 is ``signoff run --only`` on run 53's final database without the
routing, lvs, drc and mutants checks; its hold figure is at SS, the worst
that it printed, and it was cut off with the machine before six of its
checks reported.
Run 55 is the partition built again from a clean checkout after the
machine was replaced (``make THREADS=8 signoff-partition``). Run 56 is the
engine on views of its own copy of the partition at the placed stage; its
clock tree is 7.8 ns deep for want of the partition's tree, and it was
stopped in its global route.
Run 57 is the engine from ``59fe5c4`` on views written from run 55's
clock-tree database, through its global route.
Run 58 is the partition built again from a clean checkout of ``7685b21``
on a new machine (``make THREADS=8 signoff-partition``), whose synthesised
netlist differs from run 55's by the assertions' reset count of
``acea630``. Run 59 is the engine of ``7685b21`` on views written from run
58's clock-tree database, one corner per session, and its ``sign-off part``
row is ``signoff run --only sdc,constrained,exceptions,clocks,grid`` on its
routed database. Run 58's fourth ECO round ran with the round's general
net split (``6c4e4e1``), and run 60 is the full ``signoff run`` on run 58's
final database (SIGNOFF FAIL). Run 61 is ``signoff run --only
gatesim,slack,electrical,power,ir`` on run 59's engine after its finish
stage, with a copy of run 58's partition GDS; its slack is at SS. Run 62
is the full ``signoff run`` on run 58's final database after its fifth ECO
round. Run 63 is a trial of the fifth round with ``repair_timing -hold``
in place of the delay chains, on a copy of run 58's fourth-round database.
Run 64 is run 58's build carried on by ``make THREADS=8
signoff-partition`` at ``4cbb347``: the fifth round from the fourth
round's database, the finish stage and the full ``signoff run`` (SIGNOFF
OPEN). Run 65 is the sixth round and the finish stage on the same build
(``make THREADS=8 partition-final``), then ``signoff run --record``
(SIGNOFF PASS). The sixth round's setup is n/a because its session loads
the fast corner alone.
Run 66 is the engine of ``4cbb347`` built in the main build folder on the
partition's final views of run 64 (``make PARTITION_VIEW_STAGE=final
engine-final``, 10 threads from placement), and its full ``signoff run``
with the bumps as power sources (``293a21f``, SIGNOFF FAIL); its hold is at
SS, the worst that the run printed.
Run 67 is ``signoff run --record`` on run 66's final database. Run 68 is
the finish stage with the threshold-voltage swap on run 66's routed
database, and ``signoff run --only
slack,electrical,clocks,power,ir,equiv,gatesim,structure,lvs`` on it,
after a full run was stopped by the out-of-memory killer; its hold is at SS.
Run 69 is ``make THREADS=8 signoff`` on a clean checkout of ``d553915``,
whose partition databases match run 58's byte for byte through its third
ECO round. Its build was lost with the machine before it finished.
Run 70 is the same target on a clean checkout of ``0c802d6`` on the new
machine, resumed twice as told below. Run 71 is the engine of
``0c802d6`` placed on views written from run 70's clock-tree database, and
its global route is a trial by ``flow/engine/route_split.tcl`` with the
clock nets left out, whose overflow counts every other net. Run 72 is the
same netlist placed with the placer's routability mode, a trial that was
not committed, and routed in the same way. Run 73 is the same netlist with
lanes 2 and 3's hashers fenced in the south channel, also a trial that was
not committed.
Run 70 was stopped by the end of a session in its third ECO round and was
resumed with ``make THREADS=8 signoff`` on the same folder after the
checkout moved to ``bd835dc``, whose partition stage inputs equal those of
``0c802d6``, so the finished stages were taken from their digests. Its
third to sixth ECO rounds give run 58's figures again, and ``signoff run
--record`` on its final database gave SIGNOFF PASS with run 65's figures
(runs/excerpts/partition_signoff_run70.txt). Its area is
``report_design_area`` on the sixth round's and the final database.
Run 74 timed run 70's second-ECO partition at FF in OpenSTA, alone and in a
wrapper top with a buffered clock, with scripts that were not committed;
its hold is the partition's own worst at FF, and the wrapper's figures are
in its record.
Run 70's engine stages from the detailed route on were made at ``7b69169``,
whose engine stage inputs equal those of ``bd835dc``, by ``make THREADS=12
signoff-engine`` on the same folder, and the project's own checks by ``make
THREADS=12 signoff-checks``. The partition's sign-off run of the same
target had passed before. Its sign-off row comes from ``signoff run
--record`` on the final database (SIGNOFF OPEN,
runs/excerpts/engine_signoff_run70.txt), and its hold is at SS, the worst
that the run printed. A first sign-off run on that database was stopped
after 26 minutes, because a picture target run beside it had rewritten the
partition's views (runs/engine_route.rst, section 22).
Run 75 is ``signoff run --only mutants --seed 2`` on each level at
``7b69169``, with the testbench's new checks of ``941cd27`` run again on
the partition, and the default draw on both levels with those checks.
Run 76 is the partition of ``4c75b25`` (the insert link, aging and
scan-assertion repairs) with the SDCs of ``4617dda``, whose SRAM checks
carry the 10% margin, built in a new build folder by ``make THREADS=8
partition-groute`` and ``make THREADS=10 partition-route``. Its engine rows
are ``make THREADS=4 PARTITION_VIEW_STAGE=cts engine-groute`` on views
written from that partition's clock-tree database, an early look that
``make signoff`` repeats on the final views.
Run 77 is ``signoff run --only mutants -j 2`` (default draw) on each level
at ``6176243``, whose RTL is that of ``4c75b25``, with the testbench of
``49ed361``: partition 28 of 30 and 19 of 20 (survivors 11, 17 and 91, as
in run 70), engine 27 of 30 and 19 of 20 (survivors 3, 24, 25 and control
96).
Run 79 is ``signoff run --only mutants -j 3`` (default draw) and ``--only
bench`` on each level with the testbench of ``716b34f``, whose RTL is that
of ``4c75b25``: partition 29 of 30 and 20 of 20 (survivor 17), engine 28
of 30 and 19 of 20 (survivors 24, 25 and control 96), and bench 15 of 15
and 16 of 16.
Run 78 is ``make THREADS=14 SIGNOFF_ARGS=--record signoff-partition`` on
run 76's build folder. Its first ECO round was started three times (at
``2dde534``, ``0bf8d65`` and ``2615765``) and stopped each time. The row
gives the violations that the second router run of the last start kept
through its 30 iterations. No database of the round was saved, so it has
no timing figures.
Run 80 is ``make THREADS=14 partition-eco`` on run 76's build folder, on a
working tree between ``7ff3ede`` and ``318fa54`` in which a
threshold-voltage swap kept its wires and the round still routed only the
changed cells' nets again. It was stopped at its router's ninth iteration
with 534 violations, so it has no timing figures.
Run 81 is ``make THREADS=14 partition-eco`` on the same folder at
``318fa54``, whose first ECO round routes the whole partition again after
its repair, and the rounds that follow it. Its second round at ``9a63b8b``
routed incrementally, stopped on a pin without access point, and kept
1,879 violations through 30 iterations; its retry was stopped and no
database of the round was saved, so the row has no timing figures. Its
start at ``492ecee`` routed the whole partition again after the repair.
Run 82 continues run 81's folder from the second round's database through
the third to ninth ECO rounds (``make THREADS=14 partition-eco3`` to
``partition-final``, each at the commit in its row), the finish stage and
``make THREADS=14 SIGNOFF_ARGS=--record signoff-partition``, whose
SIGNOFF FAIL (electrical and gatesim) is in
runs/excerpts/partition_signoff_run82a.txt; its sign-off row's area is
the sign-off command's cell area. The sixth and eighth rounds' hold is at
FF with the fast corner alone loaded, and the sixth round's setup is the
seventh round's first report on the same database.
The tenth to twelfth rounds of run 82 (``make THREADS=14 partition-final``
at the commits in their rows) and its finish stage ran after that
sign-off run; their hold is the worst of the three corners loaded (the
tenth round's at SS).
Run 83 is ``signoff run signoff/partition.toml -j 14 --out
build/so_p83``, without ``--record``, on the final database of run 82's
twelfth round, with the testbench of ``7c3e63d`` (SIGNOFF FAIL on
electrical alone, runs/excerpts/partition_signoff_run83a.txt). The run then
went on in the same folder at ``bcf845c`` with ``make THREADS=14
partition-final`` (the thirteenth and fourteenth rounds and the finish
stage) and ``make THREADS=14 SIGNOFF_ARGS=--record signoff-partition``,
which gave SIGNOFF PASS (runs/excerpts/partition_signoff_run83b.txt).
Its sign-off rows' area is the sign-off command's cell area, and the
rounds' hold is the worst of the three corners loaded.
Run 84 is ``make THREADS=14 SIGNOFF_ARGS=--record signoff-engine`` at
``9704a4f`` on run 83's final partition views, in the main build folder,
and beside it ``signoff run signoff/engine.toml --only bench,coverage -j 1``
(engine bench 16 of 16 with the testbench of ``7c3e63d``, lines 99.7% and
branches 99.1%), then ``signoff run signoff/engine.toml --only mutants -j
1`` (default draw, 28 of 30 and 19 of 20, survivors 24, 25 and control
96, 38 min). Run 84's detailed route ran the stage's two router passes
in 60 min, its finish stage 6 min and its ``signoff run --record`` 41 min,
which ended in SIGNOFF OPEN (runs/excerpts/engine_signoff_run84.txt); the
hold of its last two rows is at SS, the worst that the run printed.
