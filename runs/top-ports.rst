.. _top-ports:

Top with a request-port trunk, slew repair on bus capacitance and a denser grid
-------------------------------------------------------------------------------

Run 17 is the top built again from synthesis on run 15's tile. Run 16 had
left four sign-off items open: hold at FF, request-port skew, data slew and IR
drop. Each change below comes from a reading of run 16's databases and
sign-off reports. The placement is the same as run 16's, since the grid does
not enter global placement, so the clock-tree trial on run 16's placement
gave run 17's tree exactly.

**Request-port trunk.** Run 16's request-port registers, timed on its
extracted database at SS, stood in 24 groups: the two copies of each port's
clock gate, 150 registers each, and three ungated registers per port
(``port_valid``, ``port_last``, ``req_credit``)::

   gated groups     674 to 796 ps   (tight within a group: 2 to 4 ps)
   ungated groups   738 to 882 ps   (on the ungated tree, reached through
                                     BUFx24 repeaters to the east edge)
   other port registers (feeder beat inputs)  702 to 763 ps

The spread between groups is the builder's: it hangs each gate where its
upper tree happens to pass. The ungated registers also set the hold misses:
the worst three at FF were ``g_sub[7]``'s ungated registers, captured at
642 ps against a tile output launched from a pin at 274 ps. The clock-tree
stage now takes the gates of the request-port registers and, for each port,
a new buffer that drives the port's ungated registers, off the builder's tree
and hangs them on a trunk of their own from the clock port
(``flow/cts_ports.tcl``). Builder buffers left without loads are removed. A
delay chain ahead of the trunk's first split brings the latest group to the
mean arrival of the other registers, and delay buffers ahead of each early
group bring it within about 12 ps of that mean. On run 16's placement, after
the stage's repair (placement parasitics, SS)::

   run 16 tree    request-port registers 756 to 891 ps, FF hold -9.8 ps
   with trunk     request-port registers 764 to 773 ps, FF hold +6.2 ps
                  (16 gates and 8 ungated groups, 34 buffers removed,
                   1 delay buffer ahead of the trunk, 32 ahead of groups)

Setup after the stage's repair is the same (-70.8 against -69.5 ps).

**Slew repair on bus capacitance.** The record of run 16 found extracted
capacitance 1.37 times the kit's on long bus nets. The clock-tree stage now
repairs slew and capacitance once with the signal wires at 0.250 fF/um and
the kit's resistance, and then repairs timing on the kit's values. That pass
found 1,434 violations and added 1,419 buffers in 912 nets, and the whole
stage took 6 minutes, where the same repair at global route had taken 55
minutes in a trial. At global route, setup repair keeps those buffers, and slew is repaired
once more after timing repair.

**Rail ends.** Run 16's worst VSS drop (29.1 mV, 4.16%) lay on one row at
41 to 50 um, y 358.56 um, beside tile 4's west edge, and rose along the row
towards the tile. The row's rails end 1.1 um short of the tile, and the
nearest rail via to M5 stood at 40 um: the core grid's strap at 50.8 um is
dropped next to the tile. M1 and M2 rails are 0.018 um wide, so 10 um of them
is some 280 ohm, and the register tree's root buffers stood on that row end.
Every row that ends at a macro has such an end, up to one strap pitch long.
M5 straps now come every 5.4 um instead of 10.8 um, which halves the longest
end.

**Tile nodes.** Sign-off gives each tile a single voltage, and run 16's tile
nodes read 14.8 to 19.5 mV on VSS (2.1% to 2.8%) against the 2% share. Its current
map shows why: the analysis connects each of a tile's M5 supply pins at the
pin's centre, so a tile's whole current (17.9 mA) enters the top's grid along
the M6 strap across the tile's middle (about 1.05 mA through each M6-to-M7
via on that strap, y 277.56 um for tile 4) and climbs M7 for up to 10.8 um to
the next M8 strap. M8 and M9 carry power alone, so they now come every
10.8 um instead of 21.6 um. An estimate with OpenROAD's grid analysis on the
top's grid, the tiles' power alone and the M9 straps as sources, read 2.76%
on run 16's grid (sign-off: 2.78%) and 1.85% with M8 and M9 at 10.8 um.

Run 17 against run 16 (flow's own figures, SS setup and FF hold):

==========================  ==================  ==================
Step                        Run 16              Run 17
==========================  ==================  ==================
Placement (ideal clocks)    +3.4 ps             +3.4 ps
Placement route trial       562 overflows on    542 overflows on
                            31.66 M tracks      31.30 M tracks
Tree, after repair          -69.5 ps, FF hold   -70.8 ps, FF hold
                            -9.8 ps             +6.2 ps
Request-port registers      756 to 891 ps       764 to 773 ps
(tree stage, SS)
Global route overflow       0                   0
Slew repair at global       764 nets            130 nets, then 29
route                                           after timing repair
Global route, after repair  -9.7 ps, FF hold    -25.1 ps (TNS -29.9),
                            -20.0 ps            FF hold +2.6 ps
Hold buffers at global      209 (margin 5 ps)   820 (margin 15 ps)
route
==========================  ==================  ==================

Detailed routing at 10 threads converged in 17 passes in 1 h 43 min with a
peak of 30.5 GB (22,754 violations after the first pass, 2,537 after the
second, 125 after the fourth, then down to 0; run 16 took 8 passes from
19,072). The first final stage stopped on one fault, its logs showed
another, and the ECO and final stages were run again after both fixes:

* The request-port trunk named each delay net after its buffer. SPEF gives
  a net's inner nodes as ``NET:N``, and the reader took these for pins of the
  instance of that name (more than 1,000 STA-1652 warnings in the ECO and
  final logs), so those clock nets lost their parasitics. The ECO stage now
  renames any net named after an instance (no warnings after), and the tree
  stage gives its delay nets names of their own for later runs.
* The final stage's typical clock-slew session needs a typical view of every
  macro, and the tile's final stage writes ss and ff views only. It now
  skips that session with a line in its summary.

The ECO stage read the routed top at -23.6 ps setup at SS and -30.6 ps hold
at FF (TNS -4,070 ps); its 1,067 swaps (127 to SLVT, 940 to RVT) left::

   routed, extracted   ss setup -23.6 (TNS -587)  hold  -7.1   ff hold -30.6 ps
   after 1,067 swaps   ss setup  +3.1             hold +15.6   ff hold -23.1 ps

Sign-off of run 17 (``signoff run signoff/sae.toml -D flow=build/flow17
--record``, 12 jobs, 52 minutes)::

   SIGNOFF FAIL sae (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical

==========================  ==================  ==================
Figure                      Run 16              Run 17
==========================  ==================  ==================
Setup, SS / TT / FF         met                 met (+3.1 ps at SS)
Hold, FF                    -43.3 ps, 877       -23.1 ps, 171
                            endpoints           endpoints
Hold, TT                    -0.7 ps, 1          met (+14.9 ps)
Port skew, SS / TT / FF     143.0 / 127.9 /     42.5 / 43.8 /
                            117.4 ps            41.9 ps (passes)
Clock slew at TT            55.5 ps             46.0 ps
Data slew over 320 ps, SS   180 pins, 425 ps    31 pins, 368 ps
Data slew over 320 ps, TT   31 pins             3 pins
IR drop, VSS / VDD          4.16% / 3.49%       1.85% / 2.17%
DRC                         clean, 726 of       clean, 726 of
                            3,626 windows       3,626 windows
Flat clock (check-clock)    862.0 / 306.4 ps    785.2 / 239.0 ps
Flat timing (check-timing)  setup -15.3 ps SS,  setup met, hold
                            hold -20.6 ps FF    -9.4 ps SS, -10.2 ps
                                                FF
==========================  ==================  ==================

The one failed check, clocks, failed on the port-skew pending row, which
nothing fails under any more; the row is removed. The port registers' mean
arrival at SS is 740.7 ps, and the earliest is ``u_feeder.beat_keep[1]``
(42.5 ps early), a feeder register on the builder's tree, not one of the
request ports. Gating passes (2.8% SLVT, 98.4% of flops gated).

What the run shows:

* Port skew is closed, and with it the hold misses on the request ports.
* Hold at FF now misses only where tile outputs reach the SRAMs' data and
  address pins (and two tile outputs into ``u_apb_regs``). The SRAM model
  asks 55 ps of hold, the SRAM's clock comes from the top's register leaf
  beside it (509 ps at FF), and the tile's output leaves 218 to 237 ps after
  its pin (267 ps). Global route's repair met FF hold with 2.6 ps to spare,
  and the routed database read 30 ps less, as in run 16. Timed again on
  run 17's global route (routed afresh from ``grt.odb``), the worst path
  meets hold by 25.1 ps, and the difference is the clock::

     FF, g_sub[6]        tile clk pin   tile to mwr_data[14]   SRAM clk
     global route        356.2 ps       240.8 ps               548.2 ps
     routed, extracted   267.5 ps       237.0 ps               508.9 ps

  The tile trunk's long BUFx24 segments arrive 89 ps earlier once routed,
  the SRAM's leaf 39 ps earlier, so the tile outputs gain some 50 ps on the
  SRAMs. The flow's estimate of the trunk's wires is the cause to fix next,
  rather than a larger hold margin on every path.
* Slew repair on bus capacitance took the data-slew misses from 180 pins to
  31. The remaining nets were not traced.
* IR drop at the tile nodes is the analysis's picture of a tile: all of its
  current enters at its pins' centres. VDD misses by 0.17 points at tile 3,
  in the tile row whose middle lies 5.4 um from the nearest M6 strap (1.1 to
  3.2 um in the other rows). The same estimate as above (tiles' power alone,
  VSS) reads 1.85% on run 17's grid and 1.72% with M7 straps every 5.4 um as
  well, so M7 alone does not give the margin; it was not built.
* The flat clock improved with the trunk but is far from its budget, since
  the trunk to the tile pins is unchanged.
