.. _port-skew-eco:

Top ECO for port skew and slew
------------------------------

Run 25's top sign-off failed two checks (``runs/``, build with the APB
reset-tail mend). Both came from the ECO stage's inputs, not from the
route, so run 26 keeps run 25's databases up to the top's detailed route
and runs the ECO and final stages again with 8e29e82, on a copy of run 25's
build folder in a clone of that commit.

**Port skew.** Since a59f6b7 the host data registers load behind the lane
clock gates and reach about 690 ps at SS, while ``beat_keep[0]`` to ``[3]``
and ``host_ready`` stay on the ungated branch of the register tree at 562.1
to 601.5 ps (halfway between early and late arrival, as the port budgets
count). The routing ECO now finds the ``clk`` port registers (those that end
a timed path from an input or start one to an output, clock gates left out),
groups the ones more than 25 ps ahead of their mean by clock net, and puts a
chain of ``BUFx4`` delay buffers ahead of each group. It found the same 2,694
registers as sign-off does.

**Slew.** The three pins over 320 ps were inverters that drive a feeder
register's output about 150 um to a tile input. ``_51370_`` had become RVT
in the hold repair, and none of the three was over the limit before the
routing ECO, whose reroute and swaps no later step checked for slew. The
swap session now rejects a swap that leaves a cell within 4 ps of the limit,
and moves drivers still above that to the faster flavour of the same cell,
where hold holds at each corner. No wire changes.

Both changes were first tried in a session on run 25's final database with
its sign-off parasitics: 8 delay buffers brought the five registers to
667.9 ps or later (mean 687.4 ps) with setup +7.1 ps at SS, and the slew
swaps took the three pins to 268.6 to 286.5 ps with every slack unchanged.

**Run 26.** The tile's ECO stage ran again because its script changed and
wrote the same ``eco.odb`` as run 25 (same SHA-256), so the tile's final
stage did not run again and run 25's tile sign-off stands for run 26. The
top's ECO stage took 1 h 23 min at 14 threads (31.4 GB):

::

  2694 port registers at 561.5 to 734.0 ps, mean 687.2 ps
  9 delay buffers ahead of 5 port registers; now 666.9 to 734.0 ps, mean 687.4 ps
  routing ECO (design, slew, skew, ports, setup, hold)
    92 cells added, 144 new or changed, 273 nets to route again, placed in 7.4 min
    detailed route 70.7 min, violations 0, unrouted nets 0
  [INFO FLW-0006] slew at _51390_ (INVx2_ASAP7_75t_SL): 333.4 to 286.5 ps

=================================  =====================  =====================
Top, extracted                     Run 25                 Run 26
=================================  =====================  =====================
Setup WNS, SS / TT / FF, ps        +7.1 / +47.0 / +253.8  +7.1 / +47.0 / +253.6
Hold WNS, SS / TT / FF, ps         +3.2 / +6.4 / +1.9     +3.2 / +6.4 / +1.9
Swaps (for slew)                   49 (0)                 56 (6)
Drivers over 320 ps at SS          3                      0
=================================  =====================  =====================

The final stage (2.9 min) reads the top's registers at 177.6 to 771.7 ps
(mean 684.9) at SS, as in run 25.

**Top sign-off.** The recipe's command at 8e29e82 (``signoff run
signoff/sae.toml -D flow=build/flow --out build/signoff/sae -j 10``, about
an hour) passed every check but two, and those failed only because the pending
rows of the two misses were still listed:

::

  FAIL  electrical   13 of 14 items passed, 1293 s
        fail pending/slew/*: nothing fails under the pending row sae:electrical:slew/*: remove the row
  FAIL  clocks       16 of 17 items passed, 1770 s
        fail pending/port_skew/*: nothing fails under the pending row sae:clocks:port_skew/*: remove the row

With the rows removed (50924de), the whole command ran again on the same
databases (about an hour at 10 jobs, beside ``make views`` at 2 jobs):

::

  SIGNOFF PASS sae: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=================================  =====================  =====================
Top sign-off                       Run 25                 Run 26
=================================  =====================  =====================
Port skew at SS / FF, ps           129.9 / 93.8           42.3 / 26.6
Data-pin slew at SS, worst, ps     333.4 (3 pins over)    316.0 (``_53190_/Y``)
Setup WNS at SS, ps                +7.1                   +7.1
Hold WNS at SS / TT / FF, ps       +3.2 / +6.4 / +1.9     +3.2 / +6.4 / +1.9
Power at TT, mW                    229.55                 229.6
IR drop VSS / VDD                  1.47% / 1.48%          1.47% / 1.48%
DRC                                clean, 726 windows     clean, 726 windows
Checks passed                      28                     30
=================================  =====================  =====================

The latest port register is now ``beat_data[1]``, 42.3 ps after the mean,
so the host data registers behind the lane gates set the margin left.

**Views and project checks.** ``make views`` (2 jobs, 2 threads) passed
with 30 files. The project checks ran on run 25's tile and run 26's top:

==============================  ==========================================
Check                           Run 26
==============================  ==========================================
``check-xsim``                  pass
``check-gating``                pass, 2.8% SLVT, 98.4% of flops gated
``check-scanshift``             pass, 10 chains at the top, 0 bits wrong
``check-floorplan-figures``     pass
``check-views``                 pass, 0 values kinder than flat
``check-clock``                 fail, 754.4 ps and 227.1 ps of skew at SS
``check-power``                 fail, quarter load 44.2%, idle 13.7%
``check-timing``                fail, hold -3.2 ps at FF on 39 outputs
==============================  ==========================================

``check-timing`` misses hold at FF in mode func on ``req1_data`` and
``req3_data``. Flat, the output budgets count from the mean arrival of
every register, the tiles' flops included (444.7 ps at FF at the reference
pin), and the request-port registers arrive at about 403 ps; sign-off times
the tiles by their views and passes the same outputs. Run 22 passed this
check with +3.1 ps. It is listed in ``signoff/pending`` and not mended here.

**Not run.** Run 26 is not one ``make signoff`` from a clean checkout: it
reuses run 25's databases up to the top's detailed route, whose inputs did
not change between 53b8e57 and 8e29e82, and run 25's tile sign-off. Neither
sign-off ran with ``--record`` or ``--release``.
