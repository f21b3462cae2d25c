Replica subtractor integration notes
====================================

The gateway chip carries sixteen copies of ``replica_subtractor``, one for
each 30.72 Msps carrier group. Each copy is a hard macro with its own ten
SRAMs, fed by the channelizer on its west side and the remodulator, and
delivering cleaned samples on its east side. This note gives what you need
to place, connect and time a copy at the chip level. The behaviour at the
ports is in the interface document, and the design in the specification.
The block comes in three configurations with the same RTL but for two
reset values: the standard block that the sections below describe, the
compact derivative of release 2.1, whose differences are in the section
Compact derivative, and the speed grade of release 3.0, in the section
Speed grade. Release 2.2 adds spare cells and decoupling cells to all of
them, as the section Spare cells and decoupling describes.

Release 4.0
-----------

Release 4.0 repairs four faults that could be seen at the ports, and lays
every configuration out again from the repaired RTL, so every view and
every mask is new: read the GDS, DEF, netlist, LEF, Liberty views, SPEF,
constraints and power figures of each configuration again. The outlines,
pin sides, pin layers, macro placement and power grids are release 3.0's,
so the floorplan, the pin plan and the power grid below still hold. At
the ports you will see these changes (interface document):

* Register port. An access that the block acknowledged before a core
  reset keeps ``cfg_ack`` high through the reset until ``cfg_req`` falls,
  and is never performed again. After a request dropped before its
  acknowledge, wait until ``cfg_ack`` has been low for three ``cfg_clk``
  edges before the next request.
* Replica table. A retired entry frees at once but drops as unknown the
  segments that its packet still owes, so keep sending a retired packet's
  segments (upstream rule 4). Have each descriptor accepted at least three
  cycles before the first beat of its first segment (rule 1).
* A descriptor taken while the block is otherwise idle now reaches its
  entry, and ``BLOCK_TIMEOUTS`` counts each of two blocks that time out
  in one cycle.

The figures in the sections below are release 4.0's standard block (run
rel4-s) where they name that run, and the sections Compact derivative and
Speed grade give the other two.

Release 2.0
-----------

Release 2.0 lowers the block's full-load power from 96.3 mW to 79.2 mW at
SS and changes nothing at the ports. Each single-port SRAM now sees a
clock edge only in the cycles that read or write it, 57 clock gates stop
registers that loaded without new data, and the butterflies of FFT stages
1 to 4 hold their adders at zero while their sums are dropped. The
function, the latency and the throughput are release 1.1's.

The block was laid out again at release 1.1's outline, with the same pin
sides, pin layers and macro placement, so the floorplan, the pin plan and
the power grid below still hold. Every other view changed: read the GDS,
DEF, netlist, LEF, Liberty views, SPEF, constraints and power figures of
release 2.0 again. At the views you will see these changes:

* Power. Full load is 79.2 mW (21.3 mW of standard cells) and idle 32.3 mW
  (0.99 mW of standard cells), in the Power section below and in
  ``power.txt``.
* Clock arrival. The mean insertion of ``clk`` at the registers is 222.7 ps
  at SS, 162.1 ps at TT and 129.0 ps at FF, 8 ps, 7 ps and 6 ps earlier
  than in release 1.1, so rebalance the chip's clock to the block's pin.
  The single-port SRAMs' clock pins now sit behind their own gates.
* Liberty. The port timing in both modes follows the new layout. The
  setup and hold slack inside the block is +20.7 ps at SS and +12.1 ps at
  FF.
* Scan. Chains 0 to 6 hold 1,239 or 1,240 flops and chain 7 holds 87, and
  each scan input now passes through a buffer of its own.

Release 1.1 was release 1.0 with ECO 1, which corrected the retire
accounting of the segment intake (design review row S9). Its views came
from release 1.0's routed database with 50 cells added.

Views
-----

``make handoff`` writes the views below into ``build/handoff/``, from the
database folder that ``HANDOFF_FLOW`` names (``build/flow`` by default) and after that database's sign-off power runs and power check.
None of them is committed. ``MANIFEST.txt`` names the commit and run that
they come from, with a checksum and the purpose of each file.

=======================================  ==================================================
File                                     Contents
=======================================  ==================================================
``replica_subtractor.odb``               Routed database of the layout tool
``replica_subtractor.gds``               Layout, with the kit's cells and the SRAMs merged
``replica_subtractor.def``               Routed layout
``replica_subtractor.v``                 Final netlist with the scan chains and spare cells,
                                         without fill, tap and decap cells
``replica_subtractor.lef``               Abstract: outline, signal pins, VDD and VSS as
                                         pins on the M9 straps, M1 to M9 obstructed
``replica_subtractor_slow.lib``          Functional timing view at SS (0.63 V, 100 C)
``replica_subtractor_fast.lib``          Functional timing view at FF (0.77 V, 0 C)
``replica_subtractor_shift_slow.lib``    Scan shift timing view at SS
``replica_subtractor_shift_fast.lib``    Scan shift timing view at FF
``replica_subtractor_slow.spef``,        Parasitics for each corner (equal, because the kit
``replica_subtractor_fast.spef``         has one set of extraction rules)
``replica_subtractor_func_slow.sdc``,    Functional constraints, port budgets resolved at
``replica_subtractor_func_fast.sdc``     each corner
``replica_subtractor_shift_slow.sdc``,   Scan shift constraints, port budgets resolved at
``replica_subtractor_shift_fast.sdc``    each corner
``power.txt``                            Full-load and idle power, with their basis
``spares.txt``                           Spare cells with master and place, and the decaps'
                                         count, area and capacitance
``MANIFEST.txt``                         Commit, run, checksums and purposes
=======================================  ==================================================

Each timing view was written in a session with only its own corner loaded,
on the routed parasitics and from constraints without ``set_driving_cell``,
so the fast view carries the fast clock-to-output delays. Each mode has its
own pair, written from that mode's constraints, so load the shift views
with the shift constraints. The delay arcs of the views carry no derate,
so apply the 5% OCV of the constraints at the top, while their setup and
hold checks already hold it. The setup checks of ``rst_n`` and
``cfg_rst_n`` hold the block's ``set_max_delay -ignore_clock_latency``
bound, so keep that bound at the top. If you time the netlist flat in the
shift mode with OpenSTA, hold the test enables (``SE``) of the six clock
gates low, because OpenSTA passes no clock through a gate whose test enable
is held high. The constraint files need no installed script: every port delay is a
number, counted from the clock's edge at the block's clock pin, that
holds the budget below and the latency of the clock's reference register
at that corner. ``make views-check`` reads the abstract and the timing
views of both modes back into a one-instance top and times its ports
against the flat block (runs base-5a3e68d, release-1.0 and shift-views,
``runs/handoff_views.rst``). On release 4.0's standard views (run
rel4-s) it fails on one port: ``out_tready`` reads 2.3 ps less setup slack
in the views than flat (2.4 ps in the shift mode), against a tolerance of
2 ps, on the pessimistic side; every other port group is within it. Its
input buffer stands about 22 um west of the pin, across received bank B,
and the view gives that wire as one pin capacitance, as for the speed
grade's scan inputs (section Speed grade). The compact block's views pass.
Every path that starts
or ends at an SRAM rests on the kit's typical-only macro views with a 10%
derate, so the views are estimates at the SRAM pins.

Outline and pins
----------------

The die is 184.248 × 132.840 um (24,476 um²), with a core of
179.928 × 128.520 um inset by 2.16 um. The outline was fixed at RTL
freeze from the synthesized area at 54% starting utilization and 1.4:1.

=========================================  ======  ====  =====
Interface                                  Edge    Pins  Layer
=========================================  ======  ====  =====
``rx_``, ``rep_``, ``desc_``               west    171   M6
``out_``                                   east    35    M6
``cfg_``, clocks, resets, ``scan_``        south   104   M5
=========================================  ======  ====  =====

Signals use M2 to M7, and M8 and M9 carry only the supply grid. The block
fills every layer up to M9, so chip wires go around it. The west and east pins
cross over the quarter-wave table and the bank column on M6, so keep the
channels in front of those edges free for the channelizer and the output
buses.

Power
-----

VDD and VSS are M9 straps 2 um wide that run north to south across the
whole block, one pair every 7.2 um: VDD at x = 180.56 − 7.2k um and VSS at
x = 176.96 − 7.2k um. Under them are M8 straps of the same size, M7 straps
every 5.4 um, M6 and M5 straps every 2.7 um, and M1 and M2 rails. M5
straps cover each SRAM and join its M4 supply pins.

The static drop of the block alone is 2.27% on VSS (14.3 mV of 630 mV)
and 2.04% on VDD at full load (run rel4-s), at the 32-deep FFT delay
macro. The supply was fed at M9 bumps on a staggered 40 um grid (16 um
pads, VDD and VSS alternating), each pad feeding the straps of its net
under it. Only 0.73% (4.6 mV) of the 3% allowance is left for the chip, so
it must bring its bumps straight onto these M9 straps at that pitch or
closer. Any drop in the chip's own grid adds to the block's and is not
covered by this figure. The analysis charges each SRAM the power of the
kit's view plus the requirement's 3 mW, 57.9 mW for the ten against the
requirement's 30 mW, so the figure is pessimistic.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Figure at SS, 0.63 V, 100 C (mW)
     - Full load
     - Idle
   * - Whole block
     - 79.6
     - 32.7
   * - Standard cells
     - 21.6
     - 1.41
   * - SRAMs by the kit's views
     - 27.9
     - 1.3
   * - SRAMs by the requirement, 3 mW each
     - 30.0
     - 30.0
   * - Idle standard cells as a share of full load
     -
     - 6.5%

Both columns are the sign-off command's power at SS on the routed netlist
with extracted parasitics (run rel4-s). Full load is the workload run's
window, with every one of the 14 entries on every block and the inputs at
full rate. Idle is the same run after the packets end, with no input and an
empty table. The kit's views charge about 1.3 pJ for each edge on an SRAM
clock pin, and the sign-off command adds the requirement's 3 mW per SRAM on
top, so the two SRAM rows count the same macros twice. Use the whole-block
figure for supply sizing and the standard-cell figures for the idle ratio.
``build/handoff/power.txt`` holds the same figures.

Clocks and resets
-----------------

``clk`` (904 ps) and ``cfg_clk`` (10 ns) are asynchronous to each other and
enter on the south edge. The insertion delay from the ``clk`` pin to the
block's registers is 225 to 251 ps at SS, with a mean of 231.3 ps at SS,
167.2 ps at TT and 132.3 ps at FF. The SRAM clock pins sit at 257 to
286 ps at SS, the single-port SRAMs behind their own clock gates. The mean
insertion of ``cfg_clk`` is 65.9 ps at SS, 46.2 ps at TT and 35.7 ps at FF
(run rel4-s). The port budgets below count from that mean arrival, so
balance the chip's clock so that it reaches the block's ``clk`` pin one
mean insertion delay ahead of the chip registers that talk to the block.
The hand-off constraints give the same budgets counted from the clock pin
at each corner. In the scan shift mode both clocks run at 5 ns with
``scan_en`` high.

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and each passes
through a two-flop synchronizer. Hold each low for at least eight cycles of
its clock with the clock running.

Port budgets
------------

The block was closed against these external delays, counted from the mean
clock arrival at the block's registers, with a BUFx4 driving each input and
5 fF on each output:

=================================  ==========  ===========
Ports                              Input (ps)  Output (ps)
=================================  ==========  ===========
``rx_``                            360         405
``rep_``, ``desc_``                450         405
``out_``                           450         405
``cfg_`` (on ``cfg_clk``)          4,000       4,000
=================================  ==========  ===========

Every port is registered inside the block, so the chip sees one register
and a buffer behind each pin.

Scan
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 6 run on ``clk`` with 1,263 or 1,264 flops each, and chain 7 runs on
``cfg_clk`` with 87 flops (run rel4-s). The scan flops have only an inverting output, so
a chain inverts the data once for each flop whose output feeds the next
one; the chain list that the flow writes (``scan_chains.txt``) and the shift
testbench give each chain's parity. Each clock gate takes ``scan_en`` on its
test enable.

Performance
-----------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Measured
     - Requirement
   * - Block interval at full input rate
     - 4,096 cycles
     - 4,608 cycles or less
   * - Latency, last replica beat to the first cleaned sample
     - 807 cycles (RTL and routed netlist)
     - 900 cycles or less
   * - Replica table entries
     - 14
     - 10 to 16

Both figures come from the testbench's workload and latency runs, and the
latency was measured again on the routed netlist of run rel4-s.

Upstream contract
-----------------

The remodulator that drives ``rep_`` and ``desc_`` must keep the five rules
in the Upstream rules section of the interface document: each descriptor
accepted at least three cycles before the first beat of its first segment
and before the RX grant of its first block, descriptors in order of first
block, an entry reused only three blocks after its last one, segments in
block-major order with every segment of a retired packet still sent, and
each segment sent as 256 beats without a pause. The block does not hang when a rule is broken. It
drops or retires what it cannot place and counts each event in a register,
so watch those counters during bring-up.
The handshake, rate and timeout rules of each port are in the Ports and
Streams sections of the same document.

Compact derivative
------------------

Release 2.1 adds a compact derivative of the block, the same netlist laid
out at a smaller outline for chips that carry many copies. Its function,
ports, pin sides and layers, modes, clocks, port budgets and scan chains
are the standard block's, and everything else in these notes holds for it
too, except the outline, the supply bumps, the figures below and the
views. ``make CONFIG=compact handoff`` writes its views into
``build/handoff_compact/``, with the same file names as the standard
block's, because the module is the same.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 174.420 × 125.820 um (21,946 um², 10.3% less than the standard
block), with a core of 170.100 × 121.500 um inset by 2.16 um. The pins
keep their edges and layers (171 west on M6, 35 east on M6, 104 south on
M5). The received banks form a column in the middle of the block's north
half, west of the replica banks, so the east pins pass over replica bank B
on M6 as before.

Power
~~~~~

The straps are the standard block's, counted from the compact core: M9
straps 2 um wide, one VDD and one VSS every 7.2 um, with VDD at
x = 7.76 + 7.2k um (k = 0 to 22) and VSS at x = 4.16 + 7.2k um (k = 0 to
23), in die coordinates. The sign-off fed 27 bumps of 16 um on the chip's
staggered 40 um grid, centred on the die: rows at y = 23, 63 and 103 um,
with VDD at x = 7.76, 47.36, 86.96, 126.56 and 166.16 um in the outer
rows and at x = 25.76, 68.96, 108.56 and 148.16 um in the middle row, and
VSS at the same x positions the other way round. Place each copy on
the chip's bump grid so that its bumps fall on these points, or have its
drop analysed again at the phase where it stands. A row that falls off
the north edge, where the worst drop is, raises the drop.

The compact block's static drop is 2.34% on VDD (14.7 mV of 630 mV) and
1.99% on VSS at full load (run rel21-c), against 2.03% and 2.26% for the
standard block. The chip therefore keeps 0.66% (4.2 mV) of the 3%
allowance for its own grid under a compact copy, and 0.74% (4.7 mV) under
a standard one. The same pessimism about the SRAMs' power applies.
Full-load power by the sign-off is 79.4 mW and idle power 32.3 mW, with
0.99 mW of standard cells.

Clocks
~~~~~~

The mean insertion of ``clk`` at the registers is 217.6 ps at SS,
157.4 ps at TT and 124.2 ps at FF, about 5 ps earlier than in the standard
block, and that of ``cfg_clk`` is 65.7, 46.0 and 35.5 ps (run rel21-c).
The registers see 216.4 to 237.8 ps at SS, and the SRAM clock pins 241.8
to 268.9 ps. Balance the chip's clock to each copy's own figures, because
the port budgets count from its mean arrival. The compact views' constraint
files already give the budgets counted from the clock pin.

Views
~~~~~

The compact views are written from the routed database of run compact-2
and read back by ``make CONFIG=compact views-check`` (run
handoff-compact). Use them, not the standard block's, for a compact copy:
the outline, the pins' positions along each edge, the timing arcs and the
clock latency all differ.

Spare cells and decoupling
--------------------------

Release 2.2 places spare cells and decoupling cells in both outlines,
before routing, and changes nothing at the ports. The function, the pins,
the clocks and the port budgets are release 2.1's.

Spare cells let a fault found after the base layers are made be mended by
metal and via masks only. They stand in clusters on a lattice of 16 um,
with an extra cluster in the fullest tenth of the lattice squares, and
every point of the rows lies within 20 um of each kind. A cluster holds
two NAND2, two NOR2, two inverters, a buffer, an AOI21, an OAI21, an AO22
(the kit's two-input mux, with an inverter on the select), a scan flop and
a clock gate, all RVT, and two tie-low cells that hold every input. The
spare flops are clocked from the root of ``clk``, so each is a balanced,
ungated leaf of the tree that holds 0. The spare clock gates are on no
clock. No spare output is connected, and no spare is on a scan chain.
Spares are named ``spare_c<cluster>_<kind>_<n>``. ``spares.txt`` in each
hand-off folder lists every spare and tie cell with its master, place and
orientation.

=========================  ==============  ==============
Figure                     Standard        Compact
=========================  ==============  ==============
Clusters                   84              78
Spare cells                1,008           936
Tie cells                  168             156
Decap cells                7,539           7,830
Decap area (um²)           1,298           1,307
Decap capacitance, SS      12.0 pF         12.0 pF
Decap capacitance, TT      14.6 pF         14.6 pF
=========================  ==============  ==============

The decaps are the kit's RVT cells, placed in free row sites just before
detailed routing: four beside each SRAM clock pin where a gap lies within
9 um, one beside each clock buffer and clock gate of the tree within 3 um,
and the rest where the placed grid's static drop is largest. None is in a
macro's halo. Their capacitance comes from the kit's cell netlists and
models (``flow/decap_cells.toml``), because the kit has no Liberty view
of them. For the same reason the power figures and the static IR drop
leave them out: their leakage is about 0.07 uW, and they change no static
drop. Their effect on dynamic drop was not analysed.

The views of release 2.2 change with the layout. The sections above give
release 2.0's and 2.1's figures; for release 2.2's views use these (runs
rel22-s and rel22-c):

=========================================  =====================  =====================
Figure                                     Standard               Compact
=========================================  =====================  =====================
Mean ``clk`` insertion, SS / TT / FF (ps)  220.2 / 159.5 / 126.4  219.2 / 158.8 / 125.6
``clk`` at the registers, SS (ps)          216.2 to 240.7         217.5 to 238.3
``clk`` at the SRAM clock pins, SS (ps)    246.7 to 268.2         241.1 to 276.3
Setup slack SS, hold slack FF (ps)         +23.3, +11.5           +22.8, +11.7
Full-load power, sign-off (mW)             80.0 (22.1 cells)      79.5 (21.6 cells)
Idle power, sign-off (mW)                  32.8 (1.46 cells)      32.6 (1.26 cells)
Static IR drop VDD / VSS                   2.03% / 2.26%          2.34% / 1.99%
=========================================  =====================  =====================

The spare flops' ungated clock adds about 0.4 mW of standard-cell power
in both windows, which is why the idle figure of the standard cells rose
from 0.99 mW.

A fix through the spares is a metal-only change of a released block. The
specification's section Spare cells and decoupling gives the procedure and
the sign-off configuration that holds the base layers. No such fix has
been made. A copy with a fix needs new metal and via masks only, and its
views must be read again.

Speed grade
-----------

Release 3.0 adds the speed grade ``replica_subtractor_fast``, for chips
whose core clock runs at 1,228.8 MHz (813.8 ps, 40 times the sample
rate). It is the standard block's RTL with its own reset values of
``BLOCK_TIMEOUT`` and ``PAUSE_LIMIT``, synthesized on its own and laid out
on the standard outline for the shorter period, so its ports, pins,
layers, macros, grid, bumps, scan chains and spares are the standard
block's.
Choose the configuration by the chip's core clock and its room:

==================  ============  =============  =================================
Configuration       Core clock    Die (um²)      Fits
==================  ============  =============  =================================
standard            1,105.92 MHz  24,476         the gateway chip as planned
compact             1,105.92 MHz  21,946         chips that carry many copies
speed grade (fast)  1,228.8 MHz   24,476         the faster bin's chips
==================  ============  =============  =================================

``make CONFIG=fast handoff`` writes its views into ``build/handoff_fast/``
under the same file names, since the module is the same. Its Liberty views
and constraint files are written at 813.8 ps. Read back into a
one-instance top, release 4.0's views (run rel4-f) time the scan inputs'
hold at SS 2.3 ps more optimistically than the flat block, outside the
2 ps that ``make views-check`` allows, and every other port group within
it. The cause lies in the layout: each scan input's buffer sits at its
chain's first flop, about 5 to 115 um from its pin (``scan_in[7]`` the
farthest in the speed grade), and a Liberty view gives such a wire as one
pin capacitance, so the top's driver sees a lighter load than the flat
block's resistive wire while the view's arc counts the wire's delay
again. Release 3.1's views read those ports' setup up to 5.0 ps
pessimistic and hold up to 5.3 ps optimistic (design review row V1).
Keep 6 ps of extra hold margin on the scan inputs at the top, or time
them flat. Placing the buffers at their pins changes the placement rules,
which release 4.0 keeps. At the boundary these differ from the standard block:

* Clock. ``clk`` has a period of 813.8 ps. The port budgets stay in ps
  (received samples 360 ps, replica segments and descriptors 450 ps,
  outputs 405 ps, register port 4 ns on ``cfg_clk``), so the neighbouring
  blocks keep the same time and the block's own share of the period is
  90.2 ps smaller.
* Clock arrival. The mean insertion of ``clk`` at the registers is
  215.9 ps at SS, 157.0 ps at TT and 125.0 ps at FF, and that of
  ``cfg_clk`` 70.3, 49.7 and 38.7 ps. The registers see 213.9 to 241.4 ps
  at SS and the SRAM clock pins 238.6 to 265.7 ps.
* Timing inside the block. Setup slack is +18.9 ps at SS, and hold slack
  +11.2 ps at FF.
* Power. Full load is 85.5 mW by the sign-off (24.7 mW of standard cells),
  and idle 33.0 mW (1.68 mW of standard cells). The static drop is 2.19%
  on VDD and 2.44% on VSS at full load, so the chip keeps 0.56% of the 3%
  allowance for its own grid under a copy.
* Registers. ``BLOCK_TIMEOUT`` and ``PAUSE_LIMIT`` count core cycles.
  The speed grade resets them to 10,240 and 71, the standard block's
  8.33 us and 57.8 ns at 813.8 ps, from release 3.1 on. Release 3.0's
  speed grade reset them to 9,216 and 64: there, write 10,240 and 71 after
  each core reset (interface, section Registers).

The figures are those of run rel4-f, release 4.0's sign-off of the speed
grade.

Release 3.1's speed grade was ECO 2, a metal-only change of release 3.0's
database that set the reset values above (specification, section ECO 2).
Its views are built at commit cdd6944 by ``make CONFIG=fast
eco-handoff``. Release 4.0 lays the speed grade out again, so a chip
that holds release 3.0's or 3.1's speed grade takes every mask anew.

Estimates and unchecked items
-----------------------------

Every timing path and power figure that touches an SRAM rests on the kit's
typical-only macro views, so it is an estimate. The static IR drop charges
each SRAM its view's power plus 3 mW. The DRC deck ran on 54 of the die's
266 windows. No chip top has placed or routed the LEF abstract, so pin
access at the top is unchecked.
