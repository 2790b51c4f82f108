.. _reset-review:

Reset requirements against the testbench
----------------------------------------

We read the reset requirements of the specification (Clocks and resets, and
the reset rows of Where requests meet, in *Urtite-SAE interface*; Resets in
*Urtite-SAE plan*) against ``tb/sae_tb.sv`` and its tests. The first reading
found four gaps: two reset pulses below the minimum length, no reset alone
from a random start, no reset with request beats and credits in flight, and
no reset inside the ``clk`` cycles of an APB access. ``+test=resets`` now
covers them, and the table gives, for each requirement, the round that
exercises it and what is still open.

==========================================  ============================================  ===========================
Requirement                                 Where it is exercised                         State
==========================================  ============================================  ===========================
``rst_n`` alone, minimum length             ``+test=resets``: power-up, two rounds        covered; every pulse is
                                            against busy ports, both sweeps               measured, the shortest is
                                                                                          64.000 ns
``presetn`` alone, minimum length           ``+test=resets``: power-up, one round         covered; the shortest is
                                            against busy ports, both sweeps               40.000 ns
Both together, minimum length               ``+test=resets``: two rounds against busy     covered
                                            ports, both sweeps; the power-up of every
                                            other test
From a random start state                   ``+test=resets`` powers up with each reset    covered at gate level
                                            alone at its minimum, the other tests with    (sign-off runs every test
                                            both together at the minimum                  from three random starts
                                                                                          and all ones); the RTL
                                                                                          bench starts from zeros
``rst_n`` in mid-traffic                    ``+test=resets``: host beats, request beats   covered
                                            and credits in flight, then the credit count
                                            and a batch checked
``presetn`` in mid-traffic                  ``+test=resets``: busy ports and a flush in   covered
                                            progress, SELECT checked unchanged
Both in mid-traffic                         as for ``rst_n``                              covered
Each cycle of a transfer between ``clk``    ``+test=resets``: each reset in each          covered, within the
and ``pclk``                                ``pclk`` cycle of a SELECT write, and in      bench's fixed clock phase
                                            each ``clk`` cycle from three before the
                                            request toggle to two after the core access
Access in the first cycle after each reset  APB read right after every reset; the held    covered
                                            host beat at the first ``host_ready``, which
                                            must rise at the seventh edge
No port accepts during reset                ``host_ready`` low from the third edge,       covered
                                            ``reqN_valid`` and ``reqN_last`` from the
                                            fourth; SELECT and STATUS refused during
                                            core reset; credit pulses ignored
==========================================  ============================================  ===========================

Rounds of the reset test
~~~~~~~~~~~~~~~~~~~~~~~~

*Power-up.* ``presetn`` falls alone on the first falling ``clk`` edge and is
held for exactly 40 ns while ``rst_n`` stays high, so the core has never been
reset. An access to an undecoded address must then end with ``apb_pslverr``,
which does not depend on the core registers. ``rst_n`` follows alone for
exactly 64 ns with ``presetn`` high, and it must clear both halves of the
crossing on its own: all seven registers must read their reset values
(SELECT 4, FLUSH 0, STATUS 0x0000FF01, the counters 0) before any traffic.
The other nine tests now power up with both resets together for exactly
64 ns instead of 100 cycles. Their figures did not change (``batch_cycles``
475, ``records_per_kcycle`` 4,000, ``uniform_records_per_kcycle`` 2,593);
only the power windows start about 80 ns earlier.

*Resets against busy ports.* Every tile gets a flushed batch of 64 records on
about 64 lines, and host beats keep coming behind it. The reset falls once six
or more ports show a beat and a credit pulse is on its way, with an APB read
open. We apply ``rst_n`` alone and both together at two offsets one cycle
apart, and ``presetn`` alone once. The controller model returns the credits it
owes for two more cycles after ``rst_n`` falls, as a controller with its own
synchronizer would, and from the sixth edge on it pulses random credits on
every port, which the block must ignore. After a core reset:

* SELECT reads 4, FLUSH 0 (the flush in progress is dropped) and REQUESTS 0
  (the snapshot is cleared).
* With credits held back, a batch of about 32 lines in every tile must let
  exactly 16 requests out of each port. The rest follow when the credits
  return, and every request is compared with the scoreboard.
* The held host beat is taken in the cycle in which ``host_ready`` rises.

Each round fails if it missed what it is for: no request beat at a port when
``rst_n`` fell, or no credit pulse in flight. Over the four core rounds 13
requests were cut after their first beat, and the test fails if none is.
After ``presetn`` alone, SELECT keeps its value, and the running flush must
complete with every request that it covers.

*Port timing.* The monitor now checks the edges that the specification
gives, counted in rising ``clk`` edges: ``host_ready`` low from the third edge
after ``rst_n`` falls, ``reqN_valid`` and ``reqN_last`` low from the fourth,
and ``host_ready`` high at exactly the seventh edge after ``rst_n`` rises. It
used to check only ``host_ready`` and ``reqN_valid``, from the sixth edge.
These checks hold from any start state and run in every test.

*Pulse lengths.* The bench measures every pulse of both resets and fails on
one shorter than its minimum (64 ``clk`` cycles and 4 ``pclk`` cycles for
``rst_n``, 4 ``pclk`` cycles for ``presetn``). The two short pulses came from
counting 64 rising edges after a reset that fell between edges; a reset is
now held from the time it was asserted. ``+test=resets`` also fails unless
one pulse of each reset lasts exactly its minimum.

*Accesses set up in core reset as the APB side leaves its reset.* With
``rst_n`` held low, ``presetn`` falls for its last 40 ns or more and rises
after a falling ``pclk`` edge, so that a transfer's setup phase ends on the
second rising ``pclk`` edge after the rise, while the APB side's copy of
``presetn`` is still low. ``rst_n`` then rises 0.4, 2.4, 5.0 and 9.6 ns after
that setup end, and one and two ``pclk`` cycles later, under a SELECT write of
20 and a STATUS read. Each must end with ``apb_pslverr`` within four wait
states, and SELECT must read 4 afterwards.

*Sweep over the ``pclk`` cycles.* As before, each kind of reset falls in each
of eight ``pclk`` cycles of a SELECT write, with ``rst_n`` also moved through
the ``clk`` cycles inside the ``pclk`` cycle.

*Sweep over the ``clk`` cycles.* The write is launched at a rising ``pclk``
edge, which flips the request toggle. The core samples the toggle 0.2 ns
later, and the write is performed on the second ``clk`` edge after that,
2.2 ns after the launch. Each kind of reset falls on each falling ``clk`` edge
from the third before the launch to the second after the write, and once
0.1 ns after the launch:

====  ==================================  ===============================
Slot  Reset falls, from the launch         Write with ``presetn`` alone
====  ==================================  ===============================
0     -2.3 ns                             dropped
1     -1.3 ns                             dropped
2     -0.3 ns                             dropped
3     +0.1 ns                             dropped
4     +0.7 ns                             performed
5     +1.7 ns                             performed
6     +2.7 ns                             performed
7     +3.7 ns                             performed
====  ==================================  ===============================

With ``rst_n`` the transfer must end with ``apb_pslverr`` (unless it
completed by the second rising ``pclk`` edge after the fall, which no slot
allows), and SELECT must read 4 in the first access after the reset and again
100 cycles later. With both resets the transfer is dropped and SELECT reads 4.
With ``presetn`` alone the first read must give the old or the new value and
the read 100 cycles later the same, so the write was not performed after the
reset. The ``presetn`` sweep fails unless it sees the write both dropped and
performed, because otherwise it missed the core's access.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

We built the bench against copies of the RTL with one fault written in, and
with two expectations of the bench changed, and ran ``+test=resets``. The old
bench ran all ten tests on the same copies.

==========================================  ======================  ================================================
Fault                                       Old bench (10 tests)    New bench, first failure
==========================================  ======================  ================================================
``rst_n`` held 63 ns at power-up (bench)    not applicable          ``rst_n was low for 63.000 ns, below its
                                                                    minimum of 64.000 ns``
16 credits expected as 15 (bench)           not applicable          ``port 0: 16 requests left without a credit
                                                                    returned after the core reset``
``sae_burst_former``: credits reset to 15   passes                  ``port 0: 15 requests left without a credit
                                                                    returned after the core reset, expected 16``
``sae_req_port``: ``port_last`` not reset   passes                  ``request valid 00000000 last 11111110 at
                                                                    edge 4 of a core reset``
``sae_feeder``: ``host_ready`` not reset    passes                  ``host_ready high at edge 3 of a core reset``
``sae_apb``: no ``presetn`` on core half    passes                  ``8 of 8 writes performed, expected both
                                                                    outcomes`` (the sweep's own check)
==========================================  ======================  ================================================

The last fault leaves the core half of the crossing out of ``presetn``, so
a write whose toggle reaches the core while ``presetn`` is low is still
performed. The interface only says that a cut access may have been
performed already and never after the reset, so no outcome check fails on it,
and only the sweep's check that it straddles the core's access does.

Run times
~~~~~~~~~

The old figures come from the sign-off runs of the bench of 9c47454 (RTL) and
of run 20's whole sign-off (gate level), the new ones from sign-off runs of
this bench on the same databases. Each gate-level figure spans the four
starts.

======================================  ======================  ======================
``+test=resets``                        Before                  After
======================================  ======================  ======================
Simulated time                          15.0 us (15,022         27.6 us (27,612
                                        cycles)                 cycles)
RTL                                     0.33 s                  0.75 to 1.09 s
Gate level, run 20's synthesis netlist  0.7 to 1.2 s            1.4 to 2.1 s
Gate level, run 20's final netlist      6.3 to 6.6 s            11.5 to 12.6 s
======================================  ======================  ======================

With the new bench, sign-off's bench, coverage and mutant checks pass on the
RTL (lines 99.1%, branches 98.95%, mutants 26 of 30 and 17 of 20 in control
logic, as before), and its gatesim of run 20's top passes all 20 items.

Access set up in the APB side's reset tail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The round above failed on the RTL before 659c941 at its four points within
the first ``pclk`` cycle after the setup end, for both accesses (20 errors),
and passed at the later two:

::

  BENCH FAIL at 6822 ns: SELECT write set up in core reset after an APB reset,
    rst_n rising 0.4 ns after the setup end: pslverr 0 with rst_n 0 at the setup end
  BENCH FAIL at 6822 ns: ... 6 wait states, expected at most 4
  BENCH FAIL at 6882 ns: apb read SELECT after a SELECT write set up in core reset
    ...: 00000014, expected 00000004 under mask 0000001f

``sae_apb`` counts a pending access against the pclk copy of the core reset
and refuses it once the count reaches two, which places the judgment at the
end of its setup phase. The count ran only when the APB side was out of its
own reset, so an access whose setup ended at the one edge of that side's
reset tail was counted from the next edge. Where ``rst_n`` rose within that
``pclk`` cycle, the copy of the core reset was high again before the count
reached two, and the access was launched into a core that had just left
reset. Since 659c941 the count also runs in the APB side's reset branch.
The bench's ten tests then pass (sign-off bench 14 of 14 items), with
``+test=resets`` at 30 us simulated against 28 us, and mutants stay at 26 of
30 and 17 of 20. A master that held ``apb_psel`` through a low ``presetn``
could wrap the 2-bit count there, which the interface rules out and the
bench does not try.

What is still open
~~~~~~~~~~~~~~~~~~

* The RTL bench starts from zeros, so a register that loses its reset shows
  only at gate level, where sign-off starts from random states. We ran
  all ten tests on the RTL by hand from Verilator's random initialization
  (seeds 2 and 3) and from all ones, and all passed, but sign-off's RTL runs
  start from zeros.
* The clocks keep one phase (``pclk`` 2.3 ns off the ``clk`` grid), and
  zero-delay simulation resolves every synchronizer in the same cycle. The
  sweeps hit every ``clk`` cycle of the access in order, but a synchronizer
  that takes one cycle more, as it can in silicon, is not simulated.
* A credit pulse in the first three edges of ``rst_n`` still reaches the
  tile's counter before the reset does, and the reset then clears the count.
  Nothing shows at the ports, but a pulse that the controller does not owe
  takes the count above 16 and trips the tile's credit check in simulation.
  With noise from the first edge the RTL run stops on it::

    %Error: sae_burst_former.sv:401: Assertion failed in sae_tb.dut.g_sub[1].u_tile.u_burst_former

  The bench therefore sends only owed credits in the first two cycles and
  noise from the sixth edge on. The interface said that ``reqN_credit`` is
  ignored while ``rst_n`` is low. A pulse that is not owed breaks the credit
  contract in any case, and the interface now says that the pulses are
  ignored from the fourth edge.
* A reset edge on the same instant as a clock edge is not applied, because
  every bench input changes away from the rising edges.

Gate-level tests of the top stopped in the first cycle of every run (run
12's sign-off) on a tile's contract check: the top's reset synchronizers
start in a random state and can release a tile for a cycle before the reset
reaches it. The bench turns the design's assertions off during the power-up
reset (commit 216504e), and sign-off's gatesim of run 12's top then passed
its 20 items. The RTL is unchanged.
