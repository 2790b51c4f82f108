.. _flat-hold:

Flat hold against the tile's views
----------------------------------

``make check-timing`` read hold at -185.1 ps (SS, func) on tile ``fill_data``
into SRAM ``wd_in``, where the top's own timing through the tile's Liberty
views, and sign-off, read -17.0 ps on the same paths. Run 7's tile in run 12's
top was timed both ways and the worst flat path (``g_sub[3]``,
``wd_in[210]``) compared segment by segment, in ps at SS:

=======================================  =============  ===========  =================
Segment                                  Flat check     View         Flat, both halves
=======================================  =============  ===========  =================
``clk`` port to the trunk's last buffer  338.0          340.5        339.8
Into the tile's first clock buffer       24.0           68.2         126.7
Inside the tile, to its output pin       269.8          386.8        about 308
Tile output to ``wd_in``                 54.9           77.7         80.3
Arrival, slack                           686.7, -185.1  873.2, +1.4  855.1, -16.7
=======================================  =============  ===========  =================

The SRAM's clock arrival (806.8 ps), its hold check, the uncertainty and CRPR
are the same in all three, so neither the typical-only SRAM model nor the
clocks play a part.

Most of the gap was the flat check's. A net through a tile pin is two SPEF
nets, the top's up to the pin and the tile's from its port, and once the top's
SPEF was read again after the SDC, OpenSTA dropped the tile's half of every
clock entry and the top's half of every tile output. The check now joins the
two halves of each such net (10,963 nets) into one net under the top's name,
reads them last, and fails if a tile pin has no net in the tile's SPEF or a
clock entry lacks either half. It was seen to fail on a tile SPEF without its
port nets. ``make check-clock`` reads the SPEF once and was not affected.

The rest is the views'. ``write_timing_model`` writes one table for each arc,
from the tile's late arrivals, and the timer uses it for hold too. For
``fill_data[210]`` at 11 fF the table reads 429.8 ps, where the tile's own
early arrival is 350.7 ps; the 0.90 early derate that the top's SDC sets on
the views leaves it about 17 ps kinder than flat. At 0.80 no SRAM pin reads
better through the views than flat, at SS or FF, for more pessimism (-58.2 ps
at SS with 1,290 pins failing). That change is to the top's SDC and waits for
the next top run.

Flat figures with the fixed check (all four sessions, 27 min, 11.5 GB):

======  =====  ==========  ========
Corner  Mode   Setup ps    Hold ps
======  =====  ==========  ========
SS      func   -103.9      -34.6
SS      shift  +648.2      +7.2
FF      func   +203.4      -38.1
FF      shift  +794.0      -38.1
======  =====  ==========  ========

The worst FF hold is on a top-only path in ``u_apb_regs``, as at sign-off.
Flat timing also fails 609 top output ports at FF that pass through the views,
because the port budgets count from a tile flop's mean arrival, about 100 ps
later flat; two tile-internal paths miss hold at FF by 4.7 and 1.5 ps; and the
tile's clock enters with 263 ps of slew at SS, which sign-off does not see. The
check also counts four reset-synchronizer first stages as unconstrained in both
modes, as before the fix. These are listed; none was changed.

Run 20: shift output hold on two request ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run 15's tile in run 20's top, ``make check-timing`` meets setup and hold
in func and misses output hold in shift at FF by 1.2 ps on ``req3_valid`` and
1.1 ps on ``req7_valid``; the whole sign-off of run 20 passes output hold at
FF in both modes with +24.5 ps (``req1_data[132]``), and reads +25.2 ps on
``req3_valid``. The two reports of ``req3_valid`` (flat check:
``ff_shift_hold.rpt``; sign-off: its timing item list at FF in shift) give the
cause. The path is the top's alone in both (``port_valid`` of the request
port, an inverter, the port), with the same netlist and extraction: flat, the
register is clocked at 431.2 ps and the port reached at 486.8 ps. The port's
output delay counts from the register nearest the mean clock arrival of all
registers that the session sees. Timed flat, that mean is set by the eight
tiles' registers (133,624 of 139,855, from ``make check-gating``), and the
reference is ``g_sub[5].u_tile/u_merger.u_queue_b.write_pointer[0]`` at
478.0 ps; timed through the tile's views, only the top's own 6,231 registers
count, and sign-off's constraint list names ``g_sub[5].u_req_port.port_data[173]``,
a top register. So the gap of 26.4 ps between the two slacks lies in where the budget
starts, not in the tile's views: the same register-set difference made the 609 output misses of
run 12 above. The miss stays listed; a remedy would give the request ports'
output paths that much more hold margin in the top's repairs, or clock the
request-port registers later, which moves them against the top's own mean and
the port-skew limit of 50 ps (40.3 ps at SS in run 20).
