.. _top-quick-grt:

Top with a quicker global route
-------------------------------

Run 21 takes run 18's clock tree (flow of a98ab11 to that stage) through the
global route, detailed route, ECO and final stages of a630925, on run 15's
tile, at 14 threads. It answers one question: can the top's global route give
up the two costly repairs of run 18 and leave their work to the routing ECO,
which has repaired slew and hold on extracted parasitics since run 20?

**Cause of the slow global route.** Run 18's global route took 3 h 6 min
against run 17's 37 min. It repaired slew with every layer's capacitance at
1.45 times the kit's (2,185 violations, 1,863 buffers, and 575 more
violations in the second slew repair), and its hold repair gave the SRAM clock
pins 50 ps of extra hold uncertainty (3,496 endpoints). Both ran on
global-route parasitics, which are estimated again after every change.

**Change.** Global route now repairs on the kit's capacitance and the SDC's
uncertainty alone (a630925). A first try (3db9bae) moved the SRAM guard into
the tree stage's hold repair on placement parasitics. On run 18's placement
that repair found 10,857 endpoints, inserted 3,309 hold buffers, left FF hold
at -50.9 ps with the guard and took SS setup TNS from -838.9 to -3,552.0 ps,
so it was stopped before global route ended and not kept. The guard also
eased setup: a hold-only uncertainty on the SRAM clock pins takes the SDC's
setup uncertainty off paths into them in OpenSTA. On run 18's tree with
placement parasitics, SS setup TNS reads -838.9 ps without it and -810.2 ps
with it, and the first global-route report read -5,514.9 ps in run 18 and
-27,445.2 ps in run 21, on the same tree. Setup repair into the SRAMs in
run 18 therefore worked against less than the SDC asks.

The routing ECO's delay buffers may no longer make any sink below their gate
later than the top's latest register or SRAM clock pin was before the first
buffer (``eco_skew_keep_latest``). Tried on run 18's routed top, the ECO kept
13 buffers instead of 18 and none ahead of the clock gate of
``g_sub[0].u_sram_0``, and its estimate met setup at +9.1 ps.

**Run 21.** Global route took 46.8 min (run 18: 3 h 6 min) with no overflow:
179 slew buffers, setup repair on 1,345 endpoints and 1,063 hold buffers on
902 endpoints. The detailed route took 1 h 33 min at 14 threads and ended
with no violation. Routed and extracted, the top read much as run 18 did:

==========================  ==================  ==================
Routed, extracted           Run 18              Run 21
==========================  ==================  ==================
Setup SS                    -43.2 ps            -41.1 ps
Setup TNS SS                -400.9 ps           -62.3 ps
Hold SS / FF / TT           -18.4 / -8.0 / n/a  -16.2 / -12.0 / -10.7 ps
Slew violators SS / TT      5 / 1               17 / 2
==========================  ==================  ==================

The routing ECO put 12 slew buffers at drivers, 14 delay buffers ahead of
the clock pins of 7 gates (one more was taken out, since it would have put a
sink at 896.5 ps against the latest 873.3 ps), and 121 hold buffers on 128
endpoints: 162 cells added and 324 nets routed again. Its detailed route took
81.9 min, and the whole ECO stage 1 h 31 min. Extracted after it, setup at SS
read +23.4 ps and hold at FF -2.7 ps, which five RVT swaps took to +3.2 ps
(SS +11.2 ps, TT +7.2 ps).

**Sign-off.** The whole sign-off of run 21 (``signoff run signoff/sae.toml
-D flow=build/flow21 -j 12 --record``, 69 min, on the bench of cbd8205)
ends SIGNOFF PASS with 29 checks passed:

==========================  ==================  ==================
Sign-off                    Run 20              Run 21
==========================  ==================  ==================
Setup SS / TT / FF          +9.5 / +54.2 /      +23.4 / +61.8 /
                            +231.0 ps           +251.1 ps
Hold SS / TT / FF           +12.8 / +8.4 /      +11.2 / +7.2 /
                            +6.4 ps             +2.2 ps
Data slew, worst            312.4 ps            318.1 ps
Clock slew, TT              37.6 ps             46.3 ps
Port skew SS / TT / FF      40.3 / 31.5 /       45.4 / 37.5 /
                            28.9 ps             35.0 ps
Static IR, VSS / VDD        1.48% / 1.48%       1.48% / 1.48%
Checks passed               29                  29
==========================  ==================  ==================

**Project checks on run 15's tile in run 21's top.** ``make check-clock``
reads 810.6 ps of insertion delay and 225.4 ps of skew at SS (run 20: 846.7
and 261.8 ps). The latest sink is now a tile register
(``g_sub[2].u_tile/u_burst_former.slot_data[11][55]``), and the top's own
sinks span 585.2 to 805.4 ps. ``make check-timing`` passes in both modes at
both corners: func setup +8.9 ps and hold +3.0 ps at SS, hold +3.1 ps at FF,
shift hold +1.5 ps at FF (run 20 read -1.2 ps there on ``req3_valid``).
``make check-gating`` passes (98.4% of flops gated, 2.9% SLVT), and ``make
views`` builds its 24 files (``VIEWS PASS``).

**Not done.** ``make check-power`` was not run on run 21, so the power
figures stay those of run 20. ``make check-scanshift`` on run 21 was stopped
during its build to keep memory for the sign-off run beside it; the ECO adds
buffers and changes no chain, and run 20's check passed. The top from
floorplan to clock tree is run 18's, built by the flow of a98ab11, whose
stages up to the clock tree behave as the current flow's, so the run is not
a clean-checkout build.
