.. _tile-register-names:

Tile, register names from synthesis
-----------------------------------

Run 7's rtl sign-off check paired 84 registers of the final netlist and 95 of
the RTL with nothing, and so left 1,325 registers unproved. Four steps of
synthesis lost the names:

* ``memory_dff`` copied four read pointers into array read ports, and
  ``memory_map`` rebuilt them as flops without a name (``_106457_`` to
  ``_106468_``). They duplicate ``u_burst_former.read_ptr``,
  ``u_front_end.u_fill_writer.read_pointer`` and the read pointers of both
  merger queues.
* ``memory_share`` merged the words of ``bank_one``, ``bank_zero`` and
  ``line_data`` into wider words, so ``bank_one[16]`` had no flop of its name.
* ``opt -purge`` ran before the rename and moved flop outputs onto aliases
  such as ports and array reads.
* FSM recoding turned the 3-bit ``u_merger.state`` into five one-hot bits.

Synthesis now maps the arrays to flops before ``synth``, keeps FSM encodings,
renames before the purge, and treats every flop as starting at zero while it
optimizes (``slot_keep[*][0]`` loads only 1 and was folded to a constant).
A name comparison of the synthesized tile against the RTL's registers:

==================================  ==========  ==========
                                    before      after
==================================  ==========  ==========
netlist flops without an RTL name   1,737       0
RTL registers without a flop        1,760       21
cells                               64,114      64,696
flops                               16,701      16,703
clock gates                         227         227
==================================  ==========  ==========

The 21 RTL registers without a flop are duplicates or constants
(``fill_start`` of ``merge_start``, ``u_merger.runs`` of
``u_merger.u_read.runs``, ``total_first[0]`` of ``total_end[0]``, and
``beat_into_a`` and ``beat_into_b``, which the RTL ties to zero). The
gate-level tile bench passes on both netlists.

Run 13 builds the tile from this synthesis with the flow of run 9 (input
buffers, slew margin 20%, setup margin 10 ps), in a folder of its own::

   placement        WNS +18.2 ps, 61% utilization
   after the tree   registers 255 to 365 ps at SS, clock pin slew 89.4 ps
   global route     overflow 0; after repair ss setup WNS -5.8 ps, ff hold WNS -3.7 ps

Its detailed route was ended twice by the out-of-memory killer, once beside
the top's detailed route and once, started again from the global-route
database, beside the top's sign-off run. Run 13 has no routed database, and
whether the rtl check now pairs every register is not known until the tile
is routed and signed off.
