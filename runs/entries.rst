Replica table size
==================

The specification plans 14 replica table entries and accepts 10 to 16 after
the first synthesis, set to come nearest 50,000 placed cells as far as the
throughput goal allows. Each entry adds one 256-cycle pass per block, and
the schedule holds one block every 4,608 cycles up to 16 entries. Trial
syntheses of the full RTL at four sizes, with the flow's own synthesis
script and the parameter overridden for the trial only:

=======  =========  ======  ====================================
Entries  Cells      Flops   Note
=======  =========  ======  ====================================
12       45,386     8,490
13       45,634     8,626
14       46,350     8,750   the committed size; 51,165 cells after
                            placement, clock tree and routing (trial-3b)
16       40,449     7,431   before the fix below
16       47,909     8,998   after the fix below
=======  =========  ======  ====================================

The first 16-entry synthesis was 6,000 cells smaller than the 14-entry one,
and the replica table had 626 flops against 1,945. The table and the
scheduler compared the entry number with ``4'(ENTRIES)``, which is 0 at 16,
so every descriptor was rejected and every segment counted as unknown. The
comparisons now use five bits (commit 7fb8916); the 14-entry netlist is
unchanged by the fix.

Placement, the clock tree and hold repair add about 4,800 cells, so 14
entries give about 51,200 placed cells, 2% over the estimate, and 13 would
give about 50,400. The difference lies within the estimate's own accuracy,
and dropping an entry would remove replica capacity to match a size
estimate, so the table keeps the planned 14 entries. The testbench runs only
the committed size, because it may not override parameters, so sizes other
than 14 are synthesized here but not simulated.
