Runs f10 to f12: the closure stage on f8's antenna database
===========================================================

The closure stage runs ``flow/route_repair.tcl`` once more on the antenna
stage's database (``12_closure``), followed by an antenna stage of its own
(``13_antenna``). Runs f10, f11 and f12 start from f8's ``11_antenna.odb``
(``runs/f8.rst``), each by hand with the Makefile's command, and differ in
how they repair. All three split the clock leaves whose registers see an edge
slower than 0.22 ns at ss ahead of repair (56 registers on 7 leaves, 33
buffers), so that hold repair sees the arrivals they move. Their timing is the
flow's, at ss, read with the flow's extraction of the start (-0.67 ns, TNS
-23.5 ns, where f8's sign-off read -0.684 ns).

Repair's estimate on a routed base
----------------------------------

In f8 the timing-repair stage read -0.070 ns by repair's own estimate and
-0.69 ns after the route. The stage was run again on f8's start database (f7's
route and extraction) and stopped after setup repair, to read the same
database in the same session with the extraction read again::

    PROBE after_setup_repair: worst slack max -0.070 tns max -0.07
    PROBE reread_1: worst slack max -0.464 tns max -6.15

Repair times every net whose pins it changes without wires
(``EST-0027 no estimated parasitics. Using wire load models``) until the
extraction is read again, and a pin swap moves a net's pins away from the
nodes of its extracted network. On the worst path of f8 the nets after
``_094417_`` and ``_094427_``, where repair had swapped pins, read 14 and 13 fF
in repair's session and 18 and 22 fF with the extraction read again (26 fF
after the route). Repair then rounds with the extraction read again between
them:

===================================  =================  =================  =================
Repair moves, extraction read again  after round 1      after round 2      after round 3
===================================  =================  =================  =================
stock (size, pin swap, clone)        -0.464 (-6.15)     -0.380 (-4.31)     -0.578 (-15.13)
gate sizing only                     -0.330 (-3.08)     -0.262 (-1.49)     -0.262 (-1.29)
===================================  =================  =================  =================

Setup in ns at ss, TNS in parentheses, on f8's start database. With the stock
moves a round can make timing worse, because it chooses its moves on nets it
times without wires. Setup repair on a routed base now sizes gates only, in
two rounds, and reads the extraction again after each round and after hold
repair (``flow/route_repair.tcl``).

The three runs
--------------

==========================  ==================  ==================  ==================
Step                        f10 (``56a36ab``)   f11 (``708f407``)   f12 (``70186ce``)
==========================  ==================  ==================  ==================
slew and capacitance        margin 20%: 459     margin 20%: 459     margin 10%: 161
                            and 69 found, 357   and 69 found, 357   and 29 found, 110
                            resized, 141        resized, 141        resized, 56
                            buffers             buffers             buffers
setup repair                stock moves         two sizing rounds   two sizing rounds
                                                    (the last pass      without pin swaps
                                                    still swapped pins
                                                    on 21 and 40
                                                    cells)
setup after repair          -0.148 by repair's  -0.42, then -0.33   -0.43, then -0.43
                            estimate            (TNS -2.13) with    (TNS -4.97) with
                                                the extraction      the extraction
                                                read again          read again
hold buffers                11                  11                  11
cells new, moved, resized   641                 739                 351
nets routed again           1,547               1,796               826
==========================  ==================  ==================  ==================

The router's count by round::

    f10  40667 19290 16961 9910 6528 4902 4201 3469 3021 2794 (stopped)
    f11  50692 26233 22308 13324 8996 7602 6399 5073 4771 4032 3381 2568 (running)
    f12  34155 18359 15771 10232 7512 5784 4232 3338 2627 2371 1740 1111 769 707 (running)

f10's route was stopped after 10 rounds (about 8 minutes each, mostly met1
shorts and spacing) to give its cores to f12, since f11 does the same work
with repair's estimate read again, and f12 routes half as many nets. The
router's rounds took 5 to 30 minutes with two or three cores busy: a few tiles
set each round's length, where f8's timing-repair stage routed 356 nets in
22 rounds of under 2 minutes. There, 670 of the 812 changed cells were
diodes, each on one net; here most changed cells are resized gates, each with
all its nets routed again. Where the slow tiles lie was not traced.

Neither route had finished when this record was written: f12 stood at 707
violations after 14 rounds, the last of about 30 minutes for 62 fewer, and
f11 at 2,568 after 12. Neither stage wrote its database, so there is no
timing after the route, no antenna stage on a closure database and no
sign-off of f10 to f12, and the route's retry (the nets of the violations
left after 20 rounds routed again) was not reached.

What was run:

* the stage up to its route in f10, f11 and f12, with the split, the margins,
  the sizing rounds and the extraction read again;
* the antenna stage with its start and stage named by the environment, once,
  on f8's antenna database (no net over the ratio, database written);
* the violation report's reader on the report of an earlier route's round
  (20 violations on 12 nets).

The closure stage stays in the flow ahead of the final views, so a clean
``make signoff`` runs it. Routing the nets of resized gates is its cost (where
its slow tiles lie was not traced), and margins, sizing and the clock split together changed 351 to 739
cells here. A next attempt should keep the resized cells in their sites where
the wider cell fits, and route the diodes and the clock split apart from
them.
