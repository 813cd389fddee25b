Run f2: detailed routing of run g4 and the stages after it
==========================================================

Run f2 takes run g4's global-route database (commit ``933724b``, no overflow,
setup -0.40 ns with global-route parasitics) through detailed routing and the
stages after it. Detailed routing ran at commit ``12eaedd`` on 8 threads. The
later stages ran the scripts of commit ``683acfe`` with the extraction of
``a80e38e`` (branch ``run-f2``), the last flow before the ECO hook cells
entered the RTL, so that they match g4's netlist. Each stage was started by
hand with the Makefile's command, from g4's database, since the stages before
it were built by an older flow.

Detailed routing
----------------

The gate passed with setup at -0.398 ns against -0.57 ns. The router took 22
rounds and 1 h 45 min (9 h 4 min of CPU) and ended with no violations. The
log by round and region (``8_route_rounds.txt``, counted again from the log
and the saved reports by ``scripts/route_rounds.py --log``):

=====  ========  ======  =====  ======  =====  =====
Round  Printed   Sort    List   Lanes   CRB    Note
=====  ========  ======  =====  ======  =====  =====
0      80,150    \-      \-     \-      \-     no report for round 0
1      57,811    4,297   11,897 2,258   1,760  capped at 10,000 a type
2      54,833    4,428   11,805 2,377   1,580  capped
3      14,213    2,123   9,952  1,537   601
4      4,405     198     3,848  266     93
5      1,999     30      1,875  61      33
6      1,270     6       1,235  14      15
7      813       0       799    12      2
8      602       0       592    10      0
10     309       0       309    0       0
12     102       0       102    0       0
14     26        0       26     0       0
18     5         0       5      0       0
21     0         0       0      0       0
=====  ========  ======  =====  ======  =====  =====

The list region held most violations from round 3 on and the last 23 from
round 10, but its count fell by more than a tenth every five rounds, and the
stop rule never applied (below 1,000 after round 5). The router's own log
writes no report for round 0 and at most 10,000 markers of each type, so the
first two rounds are lower bounds by region. Wire length is 3,748,671 um
(1,279,953 on met1, 1,315,785 on met2, 829,120 on met3 and 323,703 on met4 at
round 13) with 656,086 vias. The routed database has 401 nets over an antenna ratio.

The list region therefore routes, and the microarchitecture change of the
list does not start on this count.
