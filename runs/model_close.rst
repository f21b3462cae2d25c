Model close rule and the function runs that checked it
======================================================

The reference model closed a block only when every entry of its set had
delivered its segment, an entry that a pause had retired after the set was
fixed included. The specification (Replica table and block closing, first
closing rule) closes a block once every entry of its set that is still
valid has had its REP pass granted, and the RTL of release 1.0 and release
1.1 does so. A block that held such an entry therefore waited for its
timeout in the model and closed at once in the RTL. ECO 1's pause-run cases
avoided that order.

Cause and fix
-------------

Reading the model's schedule functions against the same text gave three
differences, all in the model. The RTL was not changed.

* An entry that no longer holds the packet for which the set was fixed
  (retired, freed or taken by a new descriptor) kept its block open.
* After a retire, by a pause or by the close of another block, the model
  did not look at the other open blocks again.
* The model took an entry as delivered at the end of its segment, not at
  its REP grant, so a timeout during the pass retired it. The interface
  (Where requests meet, REP grant in the cycle in which the block closes
  by its timeout) gives the same boundary as the closing rule.

Retire, late, unknown, timeout and entry reuse were read against the text
and showed no other difference. The model changed in commits 0b9aacc and
be8657b, the pause run gained its cases in e9992d3 and f73a43f, and
``doc/design_review.rst`` has the finding as row S12.

Cases
-----

Each case is in the pause run and checks the cleaned output bit-exact
against the model, ``RETIRED``, ``BLOCK_TIMEOUTS`` and the STATUS entry
mask as the specification states them.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Case
     - Release 1.0
     - Release 1.1
     - Previous model on release 1.0
   * - A block times out during entry 13's pass, entry 12 sends nothing
     - pass
     - pass
     - ``STATUS reads 20080011 after the timeout, the model's entry mask
       is 0008``, then 128 mismatching samples in block 17
   * - A timeout retires the only entry of the next block
     - pass
     - pass
     - ``out_ started block 17 before every segment of its replica set was
       taken``
   * - A pause retires entry 5 of blocks b and b + 1 beside entry 6, then
       a new descriptor takes entry 5 at b + 4
     - pass
     - pass
     - the same message, entry 5
   * - The same order with entry 7 the only entry of block b + 1
     - pass
     - pass
     - the same message, entry 7

After the pause, ``RETIRED`` and ``PAUSES`` each rise by one,
``BLOCK_TIMEOUTS`` is unchanged, entry E's STATUS bit is clear while the
other entry stays valid, and E's stale segment counts in ``SEG_UNKNOWN``.
E's next segment is held back until block b + 1 has left, so neither a
waiting segment nor a timeout can be what closes b + 1. The new descriptor
makes E valid again and its segments are used. Release 1.0 ends the pause
run with::

    counters SEG_UNKNOWN 4 ... RETIRED 7 ... PAUSES 9 ... BLOCKS_OUT 30 BLOCK_TIMEOUTS 5
    30 blocks checked, 0 mismatching samples, 0 errors
    BENCH PASS

Every case passes on release 1.0, so all of them are regressions in
``tb/`` and none joins ``eco/retire_once_tests.patch``. One case of that
patch changed: in the pause across a timeout, the bench now tells the model
of the timeout at the gap, because the model takes a pause's end when the
gap passes ``PAUSE_LIMIT``, a few cycles before the RTL does, and the
corrected model would otherwise have closed the block with no timeout to
count. The patch's cases still fail on release 1.0 (``RETIRED after the
pause reads 00000005, expected 00000004``, ``STATUS reads 00080014 after
the pause, expected entry mask 000a``) and pass on the patched RTL.

Function runs
-------------

Both configurations were run again at commit f73a43f with the corrected
model and bench, each into a folder of its own (runs fn-base and fn-eco1),
side by side with ``-j 4`` each, after ``make eco-copy``::

    signoff run signoff/replica_subtractor.toml --only design,bench,gatesim,coverage,mutants -j 4 --out build/signoff/fn-base
    signoff run signoff/replica_subtractor_eco1.toml --only design,bench,gatesim,coverage,mutants -j 4 --out build/signoff/fn-eco1

The netlists were release 1.0's and the ECO's databases, rebuilt from the
committed scripts and unchanged since run release-5. Report lines, release
configuration::

    PASS  design       14 of 14 items passed, 41 s
    PASS  bench        16 of 16 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  gatesim      24 of 24 items passed, 940 s
    PASS  mutants      2 of 2 items passed, 1093 s
    SIGNOFF PARTIAL replica_subtractor (not signed off): 5 passed; not run: lock, size, ...

ECO configuration::

    PASS  design       14 of 14 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  bench        16 of 16 items passed, 163 s
    PASS  gatesim      24 of 24 items passed, 1007 s
    PASS  mutants      2 of 2 items passed, 1156 s
    SIGNOFF PARTIAL replica_subtractor-eco1 (not signed off): 5 passed; not run: lock, size, ...

=================================  =====================  =====================
Figure                             Release configuration  ECO configuration
=================================  =====================  =====================
Bench runs, RTL simulation time    24.8 s of 40 s         29.1 s of 40 s
Gate simulation, both netlists     24 of 24 passed        24 of 24 passed
Lines covered                      99.844% (1,283/1,285)  99.845% (1,287/1,289)
Branches covered                   99.863% (727/728)      99.863% (730/731)
Mutants caught, all                28 of 30               28 of 30
Mutants caught, control            19 of 20               19 of 20
=================================  =====================  =====================

Each gate simulation item is one run on one netlist from three random
starts and from all ones. The survivors are those of run release-5: 6 (the scheduler's clock enable
held open), 19 or 20 (the FFT's pass tag taken at every frame position) and
103 (the received banks' enable held open). The simulation times were taken
with both runs and other work on the machine (load 8 to 10).

Not run
-------

Only the function checks ran. The layout, timing, power and release bars
were not run again, because the RTL and the databases did not change. No
run measured the bench on a quiet machine. The model has no timer of its
own, so the bench tells it of each timeout, and it takes a pause's end a
few cycles early. A later case near those boundaries must order the calls
by hand. The specification's sentence "at the close, each entry of the set
that has not delivered is retired" leaves "delivered" to the closing rule,
which reads "had its REP pass granted". It was not reworded.
