.. _top-eco-skew:

Routing ECO at the top with delay buffers on clock-gate clocks
--------------------------------------------------------------

Runs 19 and 20 take run 18's routed top (flow of a98ab11 to detailed route)
through the ECO stage again, now with a routing ECO, and then through the
final stage. Run 18 had left setup at SS 25.3 ps short on two clock-gate
enables, hold 1.2 ps short at FF, and five pins over the slew limit. None of
these could be mended by threshold-voltage swaps alone.

**Cause of the setup misses.** Both paths start at ``u_apb_regs.select[*]``,
whose clock comes at the end of the top's register tree (847 ps at SS), and
end at the enables of regional copies of the feeder's clock gates, whose
clock pins hang on the early trunk (600 ps). The data leg is already on SLVT
cells. In run 18's final database::

   u_apb_regs.select[2]/CLK       0.8451  (register tree, leaf 16)
   _55676__region3/ENA arrival    1.5656
   _55676__region3/CLK            1.6017  (next edge, trunk leaf 13)
   library setup time            -0.0468
   slack                         -0.0253  (VIOLATED)

The gates clock 57 and 83 of the feeder's ``row_data`` registers, which are
not port registers, so a later gate clock costs only paths that start at
those registers or end at them.

**The routing ECO.** The ECO stage now runs its routing ECO at the top
(``flow/eco_sae.tcl``). On the routed database's extracted parasitics it
repairs slew, puts a BUFx6f at the driver of each net that repair_design
left over the limit (one was a tile output pin, which cannot be sized), adds
delay buffers (BUFx4) ahead of the clock pin of each gate whose enable has
less than 40 ps of setup slack at SS, and then repairs setup and hold. A
delay buffer is kept only if the enable gains, setup at SS gets no worse and
hold at each corner stays at its floor. New and changed cells are then
placed with every other cell locked, and the touched nets are routed again.

The first attempt (3a8287f) ran setup repair ahead of the delay buffers and
stopped at 8 ps of margin. Its estimate read +9.1 ps at SS, but the new nets
have no wires until the next extraction, and the routed database read
-40.5 ps (-26.5 ps after two swaps), now on five regional gate-copy
enables::

   _55676__region2/ENA   -26.5 ps       _55676__region3/ENA   -10.8 ps
   _55676__region1/ENA   -15.0 ps       _55672__region4/ENA    -8.9 ps
   _55674__region1/ENA   -12.1 ps

The second attempt (451797f) places the delay buffers first, against
extracted parasitics and up to 40 ps of enable slack, so that setup repair
has little left to do. It kept 18 delay buffers on 8 gates, one of them the
clock gate of ``g_sub[0].u_sram_0``, made 3 Vt resizes in setup repair and 9
hold buffers on 11 endpoints. That is run 19.

Run 19's whole sign-off met setup and hold at SS and FF and missed hold at
TT by 0.5 ps on one tile input, ``u_feeder.tile_data[80]`` into
``g_sub[0].u_tile/in_data[80]``. Sign-off times the tile at TT on its slow
view, whose hold time at that pin is 230 ps with the SDC's derate, against
typical cells. The flow timed only SS and FF. Timed at TT by the flow, with
the same slow view standing in, run 19's final database read -0.51 ps, the
same as sign-off. The ECO stage now loads the typical corner too (7abc79b),
and that is run 20.

======================================  ====================  ====================  ====================
ECO stage (flow's own extraction)       Run 18                Run 19                Run 20
======================================  ====================  ====================  ====================
Routed, extracted: SS setup             -43.2 ps              -43.2 ps              -43.2 ps
Routed, extracted: hold SS / FF / TT    -18.4 / -8.0 / n/a    -18.4 / -8.0 / n/a    -18.3 / -7.9 / -10.0
Slew over 320 ps (SS)                   5 pins, 373.0 ps      5 pins, 373.0 ps      5 pins, 373.0 ps
Delay buffers on gate clocks            none                  18 on 8 gates         18 on 8 gates
Cells added, nets routed again          none                  32, 62                33, 64
Detailed route of the ECO               none                  58.6 min, 5 passes    77.4 min, 5 passes
After the ECO, extracted: SS setup      n/a                   +9.5 ps               +9.5 ps
After the ECO, extracted: hold          n/a                   +12.8 / +2.9 / n/a    +12.8 / +2.9 / +8.4
Swaps                                   33                    1                     1
After swaps: SS setup, FF hold          -25.3 ps, -0.7 ps     +9.5 ps, +6.4 ps      +9.5 ps, +6.4 ps
======================================  ====================  ====================  ====================

Run 19's ECO stage took 1 h 4 min at 14 threads (peak 31.4 GB), of which
the detailed route took 58.6 minutes: its first passes still cover the whole
block (740, 419, 411, 13 and 0 violations). The final stage took 2 min 40 s.
Run 20's hold repair found 12 endpoints where run 19's found 11 and added 10
buffers, one more for the typical corner. Its ECO stage took 1 h 26 min
(peak 31.9 GB), its router slowed by a landing run beside it for the first
35 minutes (745, 419, 411, 13 and 0 violations). A first start of run 20's
ECO was ended by the kernel for want of memory in its detailed route, while
run 19's sign-off ran beside it, and was started again.

**Run 19's sign-off** (``signoff run signoff/sae.toml -D flow=build/flow19
-j 12 --record``, 66.5 minutes, recorded in ``runs/signoff.csv``)::

   FAIL  slack        34 of 37 items passed
         fail pending/setup/*: nothing fails under the pending row sae:slack:setup/*: remove the row
         fail hold/func/TT: -0.00051 ns (at least 0), u_feeder.tile_data[80]$_DFFE_PP_/QN
              to g_sub[0].u_tile/in_data[80]; 1 of 23010 endpoints miss
   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row sae:electrical:slew/*: remove the row
   PASS  drc          3 of 3 items passed (the deck ran on 726 of the die's 3626 windows)
   PASS  lvs, routing, gatesim, ir, clocks, levels, goals and the rest
   SIGNOFF FAIL sae (not signed off): 27 passed; failed: slack, electrical

==========================  ==================  ==================  ==================
Figure (sign-off)           Run 17              Run 18 (partial)    Run 19
==========================  ==================  ==================  ==================
Setup, SS                   +3.1 ps             -25.3 ps            +9.5 ps
Hold, FF                    -23.1 ps, 171       -1.2 ps, 2          +6.4 ps
Hold, TT                    met                 -0.3 ps, 1          -0.5 ps, 1
Data slew over 320 ps       31 pins             5 pins              none (worst 312.4 ps)
IR drop, VSS / VDD          1.85% / 2.17%       1.48% / 1.48%       1.48% / 1.48%
Port skew, SS               42.5 ps             passes              40.3 ps
Checks passed               25                  n/a                 27
==========================  ==================  ==================  ==================

**Run 20's sign-off** (``signoff run signoff/sae.toml -D flow=build/flow20
-j 14 --record``, 63 minutes, recorded in ``runs/signoff.csv``; on the bench
of 76957d5, with the pending row for hold taken out beforehand, since the
flow read +8.4 ps at TT)::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed (726 of 3626 windows)
   PASS  gatesim      20 of 20 items passed
   SIGNOFF PASS sae: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal run 19's but for hold at TT, now +8.4 ps
(``u_feeder.tile_data[86]`` into ``g_sub[0].u_tile/in_data[86]``), and SS
hold, +12.8 ps.

The project checks on run 15's tile in run 20's top:

==========================  ==================  ==================
Check                       Run 17              Run 20
==========================  ==================  ==================
check-clock, insertion      785.2 ps            846.7 ps
check-clock, skew           239.0 ps            261.8 ps
check-timing, func hold     -9.4 (SS),          +7.5 (SS),
                            -10.2 ps (FF)       +3.1 ps (FF)
check-timing, shift hold    +20.4 (SS),         +34.8 (SS),
                            +6.4 ps (FF)        -1.2 ps (FF, req3_valid)
check-gating                2.8% SLVT,          2.8% SLVT,
                            98.4% gated         98.4% gated
==========================  ==================  ==================

The latest clock sink is the clock pin of ``g_sub[0].u_sram_0``, whose clock
gate took two of the delay buffers, so the flat insertion delay grew by
61.5 ps. The skew step checks setup and hold but not the flat budget. The
flat shift miss is an output hold on a request port. Sign-off passes every
output hold at FF, the worst at +24.5 ps in both modes, so the flat check
and sign-off disagree on this port by at least 25 ps. The cause, found
later, is the reference register of the port budget (flat hold, run 20).

What was not done: the project checks were started on run 19 and stopped
after the four-state simulation, the gating check and part of the scan
shift, because run 20 replaces its top. On run 20, check-gating, check-clock
and check-timing ran. check-power, check-scanshift and make views did not,
so the power figures remain those of run 17's top. Delaying
a gate's clock moves its registers later, which also narrows the spread of
the top's register clocks, but the flat clock budget (C1 to C3 of the
clock plan) is not mended by it.
