.. _flat-port-budgets:

Top ECO against the flat port reference
---------------------------------------

On run 26, ``make check-timing`` missed hold at FF in mode func by 3.2 ps
(TNS -75.8 ps) on 39 request-port outputs, while the top's sign-off passed
them with +30.5 ps (``req3_data[211]``). Both count the port budgets from
the register nearest the mean clock arrival. Sign-off and the flow's ECO
sessions time the tiles through their views, so their mean covers the top's
6,231 registers. Flat, the tiles' 133,000 flops set it, and the reference
comes later. The request-port registers arrive at about 403 ps at FF (early
arrival), so the outputs' hold bound moved 34 ps later flat than in the
sessions that repaired them.

The gap is not the same at every corner. On the routed top (run 25's route,
timed by run 27's ECO stage before its repairs), the flat reference and the ECO session's own reference
(``u_feeder.beat_data[137]``) read, in ps:

=======  =====  ===================  =====================  ===========
Corner   Mode   Flat, early / late   Session, early / late  Gap, early
=======  =====  ===================  =====================  ===========
SS       func   661.8 / 762.9        644.8 / 733.9          +17.0
SS       shift  673.0 / 768.5        644.8 / 733.9          +28.2
FF       func   445.4 / 509.7        410.7 / 466.7          +34.7
FF       shift  439.6 / 501.8        410.7 / 466.7          +28.9
=======  =====  ===================  =====================  ===========

In shift, OpenSTA stops the clock at every clock gate whose test enable is
held, so only the 2,269 ungated registers set the flat mean.

**Fix.** The top's ECO stage (eed53aa and 64cb291, ``flow/flat_budgets.tcl``)
now times each corner and mode flat in ``sta`` sessions of its own, three
at a time, with the tile's final netlist and extraction and the nets
through tile pins joined as in the flat timing check (that code moved to
``flow/boundary_spef.tcl``, which the check now reads too). It then sets
every ``clk`` and ``pclk`` port delay again, so that each covers both
references at every corner. An SDC delay holds one value for all corners
and one reference pin for its -min and -max, so the inputs keep the
session's reference and take the widest late gap on their -max delay, which
costs setup only at the corners where the gap is smaller. The outputs move
to the top register whose early arrival follows the flat reference most
closely across corners and modes (``u_apb_regs.batch_count[0]``, within
11.2 ps), with -min and -max set so that both references are covered. The
routing ECO's repairs and the swap session both time against these budgets.
The budgets in the SDC, the checks and the limits are unchanged.

**Run 27.** The first start, with eed53aa, stopped in its first flat timing,
since Tcl cannot close a pipe whose output is redirected to a file; 64cb291
reads each session's output by file events instead. The ECO and final stages
of 64cb291 then ran on a copy of run 26's
build folder, whose stages up to the top's detailed route are run 25's. The
tile's ECO stage ran again because its script changed and wrote the same
``eco.odb`` as runs 25 and 26 (same SHA-256), so its final stage did not run
again and run 25's tile sign-off stands. The top's ECO stage took 1 h 47 min
at 14 threads (31.5 GB), of which about 20 minutes in each of its two
sessions went to the flat timing:

::

  clk: 5410 port delays given again; inputs against u_feeder.beat_data[137]$_DFFE_PP_/CLK, -max +43.0 ps;
    outputs against u_apb_regs.batch_count[0]$_SDFFE_PN0P_/CLK, -min -59.5 ps, -max -25.9 ps (flat spread 11.2 ps)
  [INFO RSZ-0046] Found 508 endpoints with hold violations.
  routing ECO (design, slew, skew, ports, setup, hold)
    571 cells added, 623 new or changed, 1231 nets to route again, placed in 25.3 min
    detailed route 66.3 min, violations 0, unrouted nets 0

The hold repair buffered 508 outputs, against 5 to 10 in earlier runs, since
the outputs' hold bound moved by up to the flat spread beyond the flat
reference at the corner where it fits least.

=================================  =====================  =====================
Top, extracted (ECO stage)         Run 26                 Run 27
=================================  =====================  =====================
Setup WNS, SS / TT / FF, ps        +7.1 / +47.0 / +253.6  +7.2 / +47.0 / +210.5
Hold WNS, SS / TT / FF, ps         +3.2 / +6.4 / +1.9     +3.2 / +6.4 / +2.0
Cells added by the routing ECO     92                     571
Swaps (for slew)                   56 (6)                 54 (6)
=================================  =====================  =====================

Run 27's FF setup and hold figures in the ECO stage include the flat
budgets; the final stage, which reads the SDC alone, gives setup +253.7 ps
and hold +2.0 ps at FF.

**Flat timing.** ``make check-timing`` on run 25's tile in run 27's top:

======  =====  ===============  ===============  ===============  ===============
Corner  Mode   Setup, run 26    Setup, run 27    Hold, run 26     Hold, run 27
======  =====  ===============  ===============  ===============  ===============
SS      func   +12.7            +12.7            +9.6             +9.5
SS      shift  +521.1           +521.1           +35.5            +35.5
FF      func   +209.9           +209.6           -3.2             +5.4
FF      shift  +716.6           +716.6           +11.0            +11.0
======  =====  ===============  ===============  ===============  ===============

All figures are in ps. The check passes (``TIMING PASS``), where run 26
failed it on 39 outputs.

**Top sign-off.** ``signoff run signoff/sae.toml -D flow=build/flow -j 10``
at 64cb291 took 71 minutes beside the project checks:

::

  SIGNOFF PASS sae: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=================================  =====================  =====================
Top sign-off                       Run 26                 Run 27
=================================  =====================  =====================
Setup WNS at SS / TT / FF, ps      +7.1 / +47.0 / +252.4  +7.2 / +47.0 / +252.4
Hold WNS at SS / TT / FF, ps       +3.2 / +6.4 / +1.9     +3.2 / +6.4 / +2.0
Port skew at SS / FF, ps           42.3 / 26.6            42.4 / 26.6
Data-pin slew at SS, worst, ps     316.0                  316.0
Power at TT, mW                    229.6                  229.6
IR drop VSS / VDD                  1.47% / 1.48%          1.47% / 1.48%
DRC                                clean, 726 windows     clean, 726 windows
Checks passed                      30                     30
=================================  =====================  =====================

Sign-off, which counts from the top's own mean, now reads ``req3_data[211]``
at +70.1 ps of hold at FF (+30.5 ps on run 26), since a hold buffer was
added on it. Its worst hold at FF is on another path.

**Project checks.** On run 25's tile and run 27's top:

==============================  ==========================================
Check                           Run 27
==============================  ==========================================
``check-xsim``                  pass
``check-gating``                pass, 2.8% SLVT, 98.4% of flops gated
``check-scanshift``             pass, 10 chains at the top, 0 bits wrong
``check-floorplan-figures``     pass
``check-timing``                pass, hold +5.4 ps at FF
``check-clock``                 fail, 754.4 ps and 227.0 ps of skew at SS
``check-power``                 fail, quarter load 44.2%, idle 13.7%
==============================  ==========================================

``make views`` passes (30 files); ``check-views`` was still running when
this record was written. The first ``make views`` stopped at once in the
tile's flat sessions, which took the boundary procedures from the flat timing
check's script by name; they now read ``flow/boundary_spef.tcl``.

**Not changed.** The request ports' clock trunk (``flow/cts_ports.tcl``) is
still aimed at the mean arrival of the top's other registers. Aiming it at
the flat mean would clock about 2,700 port registers some 35 ps later, which
moves them away from the top's own mean that sign-off's port-skew limit of
50 ps counts from (42.3 ps on run 26), and it would need a new top from the
clock tree on. The ECO stage now covers both references instead. Run 27 is
not one ``make signoff`` from a clean checkout, and neither sign-off ran with
``--record`` or ``--release``.
