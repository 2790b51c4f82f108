.. _first-mutants:

Bench, coverage and first mutants
---------------------------------

With the full RTL the bench passed all ten runs at both levels. The workload
gave ``batch_cycles`` 478 with credits returned at 32 cycles and 475 once the
controller model returned them at the interface's 28-cycle limit, and
``records_per_kcycle`` 4,000. Coverage of lines and branches passed at both
levels.

The first mutant runs missed the bars. At the top 20 of 30 mutants over all
modules were caught (26 needed) and 17 of 20 in control logic. At the tile,
which is tested where it stands in the top's bench, 25 of 30 were caught with
one proved equivalent, and 13 of 20 in control logic (14 needed).

Among the survivors, several change an output only while its valid is low.
The interface now states that the request outputs hold the last beat between
requests, so the bench can check them. Others change the counting of flush
markers that wait on one batch, which only back-to-back flushes reach, and
the STATUS idle flag while a beat is in the feeder. Two cannot be caught at
the ports: a clock-gate enable of an SRAM stuck at 1 changes power only, and
bit 6 of the output run length is never set, because no written run reaches
64 words.

The bench then gained checks on held request outputs, the APB acknowledge
latency, the batch time of every full batch, and flushes that land behind a
merging batch and a full fill queue in every tile:

=========================  ============  ===========
Draw (needed)              First run     After
=========================  ============  ===========
Top, all modules (26)      20 of 30      25 of 30
Top, control logic (14)    17 of 20      17 of 20
Tile, all modules (26)     25 of 30 + 1  27 of 30 + 1
Tile, control logic (14)   13 of 20      16 of 20
=========================  ============  ===========

(+1 is a mutant that the tool proved equivalent.) One top survivor, STATUS
idle ignoring the feeder's west register, led to a design fault: STATUS idle
is registered, so a record accepted one cycle before a SELECT write was
steered with the old select while the write succeeded. The SELECT write is
now refused while a beat is in that register as well.

With the SELECT probe in the bench the top caught 26 of 30 over all
modules. The four survivors are two equivalent mutants (a sorter swap term
that is never used, an SRAM write pin while its clock is off), one that
changes power only (an SRAM clock-gate enable stuck at 1), and one that needs
a word order that sorted words never have.
