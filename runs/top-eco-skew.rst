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
Delay buffers on gate clocks            none                  18 on 8 gates         RUN20_SKEW
Cells added, nets routed again          none                  32, 62                33, 64
Detailed route of the ECO               none                  58.6 min, 5 passes    RUN20_DRT
After the ECO, extracted: SS setup      n/a                   +9.5 ps               RUN20_SETUP
After the ECO, extracted: hold          n/a                   +12.8 / +2.9 / n/a    RUN20_HOLD
Swaps                                   33                    1                     RUN20_SWAPS
After swaps: SS setup, FF hold          -25.3 ps, -0.7 ps     +9.5 ps, +6.4 ps      RUN20_AFTER
======================================  ====================  ====================  ====================

Run 19's ECO stage took 1 h 4 min at 14 threads (peak 31.4 GB), of which
the detailed route took 58.6 minutes: its first passes still cover the whole
block (740, 419, 411, 13 and 0 violations). The final stage took 2 min 40 s.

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

RUN20_SIGNOFF

What was not done: the project checks (``make checks``, ``make
check-timing``) were started on run 19 and stopped after the four-state
simulation, the gating check and part of the scan shift, because run 20
replaces its top; they are given for run 20 below where they ran. Delaying
a gate's clock moves its registers later, which also narrows the spread of
the top's register clocks, but the flat clock budget (C1 to C3 of the
clock plan) is not mended by it.
