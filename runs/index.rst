Runs
====

Each row is one run of a level at full size and 1.0 GHz. Timing is at SS with
5% OCV and the clock uncertainty in, from the stage's own estimate (placement
parasitics with ideal clocks at placement, global-route parasitics after it).
Records of the runs that decided something follow the table.

=====  ========  ==============  =======  ======  =======  =======  ========  ======  ========  =======================
Run    Level     Stage reached   Commit   WNS ps  TNS ps   Hold ps  Overflow  DRC     Area um2  Record
=====  ========  ==============  =======  ======  =======  =======  ========  ======  ========  =======================
1      sae_tile  placement       6e0f0e0  +29.2   0        n/a      0         n/a     10,792    `tile-first-placement`_
2      sae       placement       1fde659  -223.6  -5,441   n/a      n/a       n/a     192,418   `top-first-placement`_
3      sae       placement       6e0f0e0  +75.6   0        n/a      3,951     n/a     193,839   `top-first-placement`_
4      sae_tile  detailed route  6e0f0e0  -43.3   -179.5   +9.7     0         12,100  n/a       `tile-first-route`_
5      sae_tile  placement       789e42f  +20.7   0        n/a      0         n/a     n/a       `top-pin-order`_
6      sae       placement       789e42f  +14.2   0        n/a      704       n/a     n/a       `top-pin-order`_
7      sae_tile  GDS, sign-off   47fc13e  -5.1    -5.1     +4.7     0         0       11,597    `tile-scan-groups`_
8      sae       clock tree      220029b  -382.9  -1,930   +4.9     444       n/a     n/a       `top-first-tree`_
9      sae_tile  global route    fa2fbef  -11.0   -11.0    +7.2     0         n/a     n/a       `tile-port-buffers`_
10     sae       clock tree      b010fc4  -570.3  -13,820  -5.3     n/a       n/a     n/a       `top-first-tree`_
11     sae_tile  detailed route  fa2fbef  n/a     n/a      n/a      0         2,038   n/a       `top-first-route`_
12     sae       GDS, sign-off   59c92c5  -103.9  -266.7   -38.1    0         0       194,501   `top-first-route`_
13     sae_tile  GDS, sign-off   d3ef6a9  +3.2    0        +2.5     0         0       11,806    `tile-eco`_
14     sae       GDS, sign-off   28e3b02  -200.4  -562.3   -42.4    0         0       363,805   `top-m7`_
15     sae_tile  GDS, sign-off   5554b7f  +4.7    0        +3.1     0         0       18,414    `tile-outline`_
16     sae       GDS, sign-off   3124575  +0.3    0        -43.3    0         0       357,448   `top-gates`_
17     sae       GDS, sign-off   970b23f  +3.1    0        -23.1    0         0       357,448   `top-ports`_
18     sae       GDS, sign-off   a98ab11  -25.3   -39.7    -1.2     0         0       357,448   `top-tile-straps`_
19     sae       GDS, sign-off   451797f  +9.5    0        +6.4     0         0       357,450   `top-eco-skew`_
20     sae       GDS, sign-off   7abc79b  +9.5    0        +6.4     0         0       357,450   `top-eco-skew`_
21     sae       GDS, sign-off   a630925  +23.4   0        +2.2     0         0       357,450   `top-quick-grt`_
22     sae_tile  GDS, sign-off   c5c519f  +4.7    0        +3.1     0         0       18,414    `clean-build`_
22     sae       GDS, sign-off   c5c519f  +23.4   0        +2.2     0         0       357,450   `clean-build`_
23     sae_tile  GDS, sign-off   a59f6b7  +12.7   0        +4.1     0         0       18,414    `overlap-build`_
23     sae       detailed route  a59f6b7  +8.4    0        +5.0     0         0       n/a       `overlap-build`_
24     sae_tile  GDS             9d39cf8  +12.7   0        +4.1     0         n/a     18,414    `scan-port-build`_
24     sae       global route    9d39cf8  -108.7  -508.4   +1.9     0         n/a     n/a       `scan-port-build`_
25     sae_tile  GDS, sign-off   53b8e57  +12.7   0        +4.1     0         0       18,414    `apb-tail-build`_
25     sae       GDS, sign-off   53b8e57  +7.1    0        +1.9     0         0       357,450   `apb-tail-build`_
26     sae       GDS, sign-off   8e29e82  +7.1    0        +1.9     0         0       357,450   `port-skew-eco`_
27     sae       GDS, sign-off   64cb291  +7.2    0        +2.0     0         0       357,450   `flat-port-budgets`_
=====  ========  ==============  =======  ======  =======  =======  ========  ======  ========  =======================

Area is the cell area that OpenROAD reports (at the top with tiles and
SRAMs). Hold is the worst of SS and FF. n/a means the stage did not produce
the figure. Run 7's figures are from extracted parasitics after routing and
agree with its sign-off run; DRC is the sign-off drc check. Run 8's overflow
is the trial global route after placement. Run 11's DRC figure is the router's
count when the run was ended. Run 12's figures are from extracted parasitics
after routing and agree with its sign-off run; its DRC figure is the router's
(sign-off drc: see the record). Run 13's figures are from its sign-off run,
after the ECO stage; its flow is that of d3ef6a9 to global route and of
47c51ef from the ECO stage on. Run 14's figures are from its sign-off run after
the ECO stage (flow of 28e3b02 to detailed route, 0faedd8 from the ECO stage);
its area is the outline in um2, and its DRC figure the router's.
Run 15's figures are from its sign-off run (flow of 5554b7f to detailed route,
197f3be from the ECO stage); its area is the outline in um2. The tile's
clock-tree script changed after run 15's tree only where the tile does not
reach it (the top's trunk and the top's own settings).
Run 16's figures are from its sign-off run (flow of 3124575 to detailed route,
197f3be from the ECO stage); its WNS is the flow's own extraction after the
ECO stage (sign-off meets setup), its area the outline in um2, and its DRC
figure the router's.
Run 17's figures are from its sign-off run (flow of 970b23f to detailed route,
aa17bc9 from the ECO stage); its WNS is the flow's own extraction after the ECO
stage, its area the outline in um2, and its DRC figure the router's.
Run 18's figures are from a sign-off run of ir, slack, electrical and clocks
alone (flow of a98ab11 throughout); its area is the outline in um2 and its
DRC figure the router's (no sign-off drc).
Run 19's figures are from its whole sign-off run (run 18's routed database,
ECO stage of 451797f, final stage of the same commit); hold is met at SS and
FF and missed by 0.5 ps at TT on one tile input, which the table's hold
column does not cover. Its area is the die in um2, and its DRC figure the
sign-off drc on the windows that the deck ran on. Run 20 is run 19 with the
ECO stage of 7abc79b, which times TT as well; its sign-off passes (hold at TT
+8.4 ps). Run 21 takes run 18's clock tree (flow of a98ab11) through the global
route, detailed route, ECO and final stages of a630925; its figures are from
its whole sign-off run, which passes. Run 22 is ``make signoff`` on a clean
checkout of c5c519f; its figures are from its release runs at 2fa5d35 on its
databases (``build/flow22``), which the release runs at ee382e0 repeat. Its tile's final netlist and views are run
15's and its top's final netlist is run 21's.
Run 23 is ``make signoff`` on a clean checkout of a59f6b7; its tile's figures
are from the recipe's sign-off run, and its top's row gives
the router's count after its detailed route and the ECO stage's timing
after its edits, before the ECO's own detailed route, which was running when
this table was written.
Its top never got further: the session ended that route and the machine
was replaced. Run 24 is ``make signoff`` on a clean checkout of 9d39cf8,
with the recipe's last steps run by hand; its tile's row gives the final
stage's own extracted figures (the area is the outline in um2), and its top's
row the global route after repair, the stage reached when this table was
written; its detailed route reached 0 violations, and the session then ended
the run. Run 25 is ``make signoff`` on a clean checkout of 53b8e57, with the
tile's sign-off moved beside the top's detailed route. Both rows give the
final stages' extracted figures and the sign-off drc check (the areas are the
outlines in um2). The tile's sign-off passes; the top's fails on port skew
and on three slew pins (record). Runs 26 and 27 run the top's ECO and
final stages again on copies of run 25's build, with 8e29e82 and 64cb291;
their rows give the final stage's extracted figures and the sign-off drc
check.

.. include:: tile-first-placement.rst
.. include:: top-first-placement.rst
.. include:: tile-first-route.rst
.. include:: top-pin-order.rst
.. include:: first-mutants.rst
.. include:: mutant-survivors.rst
.. include:: tile-scan-groups.rst
.. include:: top-first-tree.rst
.. include:: tile-port-buffers.rst
.. include:: top-first-route.rst
.. include:: tile-register-names.rst
.. include:: power-breakdown.rst
.. include:: tile-eco.rst
.. include:: top-m7.rst
.. include:: tile-outline.rst
.. include:: top-gates.rst
.. include:: top-ports.rst
.. include:: reset-review.rst
.. include:: flat-hold.rst
.. include:: top-tile-straps.rst
.. include:: top-eco-skew.rst
.. include:: top-quick-grt.rst
.. include:: views-flat.rst
.. include:: clean-build.rst
.. include:: power-attempts.rst
.. include:: overlap-build.rst
.. include:: scan-port-build.rst
.. include:: apb-tail-build.rst
.. include:: port-skew-eco.rst
.. include:: flat-port-budgets.rst
