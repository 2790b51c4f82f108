# Routing ECO of the top: its settings alone are an input of the ECO stage, so that a
# change here reruns that stage and not the ones before it
#
# Run 18's sign-off left setup at SS 25.3 ps short on two clock-gate-copy enables, hold
# at FF 1.2 ps short on two host inputs into the feeder, and five pins over the 320 ps
# slew limit. Swaps alone keep the footprint and could not mend them: the setup path is
# on SLVT cells already. The repairs run on the routed database's extracted parasitics,
# and a new net has none until the next extraction, so each margin stands in for its wire.
set eco_route 1
set eco_repairs {design slew skew ports setup hold}
# Port registers more than this ahead of the port registers' mean clock arrival at SS get
# delay buffers ahead of their clock pins (flow/eco_route.tcl)
set eco_port_window_ps 25
set eco_slew_margin 5
set eco_cap_margin 5
set eco_setup_margin 8
set eco_hold_margin 5
# Nets still over the slew limit after repair_design get this buffer at their driver
set eco_slew_buffer BUFx6f_ASAP7_75t_L
# Clock gates whose enables still miss setup at SS get up to this many delay buffers
# ahead of their clock pins, each kept only where it pays (flow/eco_route.tcl)
set eco_skew_steps 5
# Enables are brought to this slack before setup repair: the first ECO on run 18 lost up to
# 37 ps on them between its estimate and the routed, extracted database
set eco_skew_margin 40
# A delay buffer may not make any sink below its gate later than the level's latest
# register or SRAM clock pin was before the first buffer
set eco_skew_keep_latest 1
# The kit's Liberty limits every cell pin to a 320 ps transition. The swaps keep each
# cell they touch this far under it, and drivers above that take a faster flavour
# (flow/eco.tcl).
set eco_slew_limit_ps 320
set eco_slew_guard_ps 4
# Port budgets also count from the flat reference, the tiles' flops included, in the
# repairs and the swaps (flow/flat_budgets.tcl)
set eco_flat_budgets 1
