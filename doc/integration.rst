Quiraing-OPU integration notes
==============================

The unit reaches the chip as one hard block, ``opu_top``, 425 x 300 um in
ASAP7, which contains the eight ``opu_tile`` instances and all 16 SRAM
macros. It runs on ``clk`` at 1.125 GHz and on ``aclk``, the same clock
divided by two outside the unit. These notes give what the chip needs to
place, clock, reset, test and feed it. The figures below come from the
top's ECO run TE7 (signed off as TS3) and the ECO'd tile E1 (signed off as
S5), unless another run is named.

The design is not yet signed off as a whole. TS3 ends in SIGNOFF FAIL on
setup (-108.6 ps at the slow corner over 119 endpoints), hold (-3.4 ps over
5 endpoints), clock slew on one pin and 3 to 6 pins over the slew limit.
Every sign-off miss stands in ``signoff/pending`` with its figure, and the
run records list the open points of each run.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` (the
``HANDOFF`` variable names another folder) and reads the LEF and Liberty
back in OpenROAD. ``MANIFEST.tsv`` in that folder names, for each file, the
database it was made from, the flow stage and stage key of that database,
the corner or mode, and when source and view were written.

======================  ======================================================
file                    contents
======================  ======================================================
``LEVEL.gds``           layout, the top's with the tiles merged in
``LEVEL.lef``           abstract with pins and obstructions
``LEVEL_slow.lib``      timing view at SS, 0.63 V, 100 C
``LEVEL_typical.lib``   timing view at TT, 0.70 V, 25 C
``LEVEL_fast.lib``      timing view at FF
``LEVEL.v``             final netlist
``LEVEL.spef``          extracted parasitics
``LEVEL_func.sdc``      functional mode constraints
``LEVEL_shift.sdc``     scan shift constraints
======================  ======================================================

The flow extracts one RC corner (the kit's OpenRCX rules have a single
model), so each SPEF serves every timing corner. The SDC files are written
out whole from the routed database, so the port delays refer to the
register that sits nearest the mean clock arrival (``-reference_pin``) and
nothing else needs to be sourced. They serve timing of the block's own
netlist. At the chip level the Liberty views carry the port timing.

Each Liberty view is written in an OpenROAD session of its own, with
``set_driving_cell`` ignored, because ``write_timing_model`` would count a
port's driving cell (the clock port's above all) into every arc of the
view. The chip's timing adds its own drivers. The views hold the
functional mode only. They list ``VDD`` and ``VSS`` as plain inputs without
arcs, which a tool that reads the LEF's supply pins can ignore.

The SRAMs (``fakeram7_256x256``, ``fakeregfile_64x64``) have typical views
only. The top's timing uses them at every corner with a derate of 10% on
their arcs instead of the 5% on standard cells, so every figure that goes
through an SRAM at the slow or fast corner is an estimate.

Read back on the hand-off of TE7 and E1:

========  ================  ===========  ================================
level     LEF outline (um)  signal pins  Liberty (slow, typical, fast)
========  ================  ===========  ================================
opu_tile  93.96 x 93.96     710          710 pins, 1,356 arc sets each
opu_top   425 x 300         899          899 pins, 1,647 arc sets each
========  ================  ===========  ================================

A one-instance design links the block from the views at both levels.

Pins
----

The top's pins sit on three edges, each interface beside the logic that
serves it. Horizontal edges carry M5 and M7 pins, vertical edges M4 and M6.
Positions are along the edge from the die's lower-left corner.

=================================  =====  ========  ===============
pins                               edge   layers    position (um)
=================================  =====  ========  ===============
``box_valid``, ``box_data``,       west   M4, M6    81.3 to 146.2
``box_ready``
``rst_n``                          west   M6        147.3
``clk``                            west   M4        152.9
``pred_*``                         west   M4, M6    153.0 to 154.2
``upd_*``                          south  M5, M7    20.3 to 41.6
``s_axi_*``                        north  M5, M7    1.0 to 41.6
``aclk``, ``aresetn``              north  M5        3.1 to 3.2
``test_mode``, ``scan_en``,        north  M5, M7    6.9 to 41.2
``scan_in``, ``scan_out``
=================================  =====  ========  ===============

The pin placement hook and the ECO keep every pin off the supply straps at
the die's edges. The tile has all its pins on its north edge, on M5 and M3, with
``clk`` at 47.0 um. The top reaches the tiles only through its own spine,
so the chip sees no tile pin.

Clocks
------

``clk`` (888.89 ps) and ``aclk`` (1,777.78 ps) are timed as one synchronous
pair with no exception between them. The chip must make ``aclk`` by dividing
``clk`` by two, with each rising edge of ``aclk`` aligned with every second
rising edge of ``clk`` at the ports. The unit has no synchronizer, so the
alignment at the ports is a timing requirement, not a convenience.

The divider must be clocked from the branch that drives the ``clk`` port,
close to the unit, and its output must be balanced against that branch. The
block's views hide the paths between the two clocks inside the unit, so the
chip's timing cannot see them. Their slack on TE7, with both port edges at
the same time, sets the window:

=====================  ============  ===========  ===========
crossing               setup (slow)  hold (slow)  hold (fast)
=====================  ============  ===========  ===========
``clk`` to ``aclk``    +78.9 ps      -3.0 ps      +43.6 ps
``aclk`` to ``clk``    +54.4 ps      +170.5 ps    +13.7 ps
=====================  ============  ===========  ===========

An ``aclk`` edge that reaches its port later than the ``clk`` edge costs the
``clk`` to ``aclk`` hold, which is already 3.0 ps short at the slow corner
(the open hold item of TS3). An earlier one costs the ``aclk`` to ``clk``
hold at the fast corner. The ``aclk`` edge must therefore arrive at its port
between 13 ps before and 0 ps after the ``clk`` edge at every corner, until
the hold miss is mended.

Insertion delay from each port to the registers, as the timing views carry
it:

=====  ========  ==============  ==============  ==============
level  clock     slow (ps)       typical (ps)    fast (ps)
=====  ========  ==============  ==============  ==============
top    ``clk``   585 to 762      454 to 608      373 to 522
top    ``aclk``  745 to 780      536 to 559      413 to 430
tile   ``clk``   313 to 376      232 to 282      187 to 231
=====  ========  ==============  ==============  ==============

The port budgets (356 ps on the box input, 400 ps on the predicate, 489 ps
on the updates, 889 ps on AXI, half a period elsewhere) count from the mean
clock arrival at the port registers, not from the port. The SDC files
express this with the reference pin above.

Resets
------

``rst_n`` (core, synchronous to ``clk``) and ``aresetn`` (AXI, synchronous
to ``aclk``) are active low and registered at their pins. At power-up both
must be low together for at least 8 ``clk`` cycles. That overlap is what
loads the configuration defaults (``SPAN``). Later, each may be asserted
alone.

A core reset alone must last at least 8 ``clk`` edges. With F the first
edge that samples ``rst_n`` low and R the first that samples it high again,
``box_ready`` and ``upd_ready`` are low after every edge from F to R+3, and
the first box or update can be accepted at edge R+5. Queries without a
predicate are dropped, updates accepted at or before F are still written,
and the pyramid and ``SPAN`` are kept. The AXI readies stay low while the
AXI side sees the core in reset.

An AXI reset alone clears only the AXI protocol state. A transfer accepted
but not answered is dropped, and whether its write took effect is not
defined. The core keeps running with its configuration. The interface
document gives the exact behaviour of every port across both resets.

Scan
----

The unit has 16 scan chains at ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains 2k and 2k+1 pass through tile k: chain 2k through the tile's chains
0 and 1, chain 2k+1 through its chains 2 and 3, each pair after the first
top flop of the chain and ahead of the chain's share of the top's flops.
The tile's four chains hold 1,456 or 1,457 flops, 5,826 in all, stitched by
location. Lengths on TE7 (``make scan-shift-top``):

==================  ======================================  ======  ======
chains              contents                                flops   parity
==================  ======================================  ======  ======
0                   2 tile chains, 502 top flops, latch     3,415   odd
1, 3, 5, ..., 15    2 tile chains, 450 top flops            3,363   odd
2, 4, 6, ..., 14    2 tile chains, 449 top flops            3,362   even
==================  ======================================  ======  ======

ASAP7's scan flop has only an inverted output, so a chain with an odd
number of flops returns its input inverted. Chain 0 ends with the 53
``aclk`` flops, behind the lockup latch ``scan_lockup_0``, which holds the
bit for half a cycle across the two clock trees. The flow writes the order
of every chain to ``scan_chains.txt`` in the top's reports.

To shift, hold ``scan_en`` and ``test_mode`` high with both resets
inactive, and run ``clk`` and ``aclk`` at up to 100 MHz with their rising
edges aligned. Every clock gate is then open and every scan flop takes its
SI input. A full load or unload takes 3,415 cycles, the length of chain 0.
How ``test_mode`` must be held around shift and capture is given in the
Scan section of the interface document.

MBIST
-----

A write of 1 to ``MBIST_CTRL.START`` (offset 0x008) while ``STATUS.IDLE``
(0x010) reads 1 runs March C- on all 16 macros in parallel at speed. The
box and update inputs are held not ready while it runs, and the pyramid
contents are lost, so the depth back end must write the pyramid again
afterwards. The run ends within 3,000 cycles (2,604 in the bench's MBIST
run, TS3). ``MBIST_STATUS`` (0x00C) then reads ``DONE`` and ``PASS``, with a
fail flag for each bank (bits 23:16) and each intake macro (bits 31:24).
The gate-level bench shows MBIST passing on the final netlist (TS3).

Power
-----

VDD bumps sit at (50i, 50j) um and VSS bumps at (50i + 25, 50j + 25) um from
the die's lower-left corner, over the whole unit, tiles included: 63 VDD and
54 VSS bumps on the 425 x 300 um die. The top's grid has M1 and M2 rails
and M5 and M6 straps where it has cells, M7 straps over the whole die joined
to the tiles' M6 supply pins, and M8 (horizontal) and M9 (vertical) straps
of 1.6 um, each rail three times a bump pitch, so that a strap of each rail
runs through every bump. M8 and M9 carry no signals. The tile's grid has M1
and M2 rails and M5 and M6 straps.

The static IR-drop limit is 3% of the supply at 1.25 times full-load power.
Drop scales with current, so the specification gives the tile 0.8% and the
top 1.6% at full load (1.0% and 2.0% at 1.25 times). The chip's own grid
above the bumps is not part of this budget.

The unit's power comes from gate-level activity of the bench's three
windows on the routed, extracted netlists of TE7 and E1, at the typical
corner (TT, 0.70 V, 25 C), with ``make power-ratio``. Full load is the
``workload`` run (every tile walking 8 x 4-block boxes while an update
arrives every cycle), idle the ``idle`` run (clocks running, no queries, no
updates) and partial load the ``partial`` run (one single-block box every
four cycles, no updates). Figures in mW:

=============  ======  =========  =====  ======  ===========  ======
case           clock   registers  logic  cells   SRAM (est.)  total
=============  ======  =========  =====  ======  ===========  ======
full load      34.8    26.6       23.9   85.3    37.6         122.8
idle           6.1     0.2        0.6    6.9     1.6          8.5
partial load   9.9     2.8        1.7    14.4    6.1          20.4
=============  ======  =========  =====  ======  ===========  ======

Clock counts the clock tree with its clock gates. One tile takes 8.36 mW of
standard-cell power at full load, 0.33 mW idle and 0.84 mW at partial load,
and the top's own cells 18.4, 4.2 and 7.7 mW. The SRAM figures scale the
specification's estimate (3.5 mW a bank and 1.0 mW an intake macro at one
access a cycle, 0.1 mW disabled) by the accesses that the enables show in
each window. The standard cells take 8.0% of their full-load power when
idle and 16.9% at partial load, against the specification's 15% and 30%.

Sign-off reports 114.8 mW for the same netlists (TS3), at the same corner
but averaged over the whole ``workload`` run from time zero, reset and
lead-in included, so that each tile reads 6.98 mW (S5's own figure). It
adds the SRAM estimate at every cycle (36.0 mW) and the SRAM Liberty's
leakage and pin power (5.4 mW).

Static drop at 1.25 times full-load power (``make ir-maps`` on TE7 and E1),
with the SRAMs at the specification's estimate taken as accessed every
cycle. The top is fed at the real bumps, each a 10 um square on the M9
straps, and the tile over its M6 supply pins, where the top's M7 straps
meet it. The unit's figure adds a tile's own worst drop to the top's drop
at that tile:

=====  =====  ============  ==========  =====================================
rail   level  worst drop    share       place
=====  =====  ============  ==========  =====================================
VDD    tile   3.92 mV       0.56%       near the clock pin at the tile's
              (0.56%)       of 1.0%     spine edge
VDD    top    10.72 mV      1.53%       control column, (9.2, 146.9) um
              (1.53%)       of 2.0%
VDD    unit   11.10 mV      1.59%       tile 2, at its spine edge
              (1.59%)       of 3.0%
VSS    tile   2.98 mV       0.43%       near the clock pin at the tile's
              (0.43%)       of 1.0%     spine edge
VSS    top    11.78 mV      1.68%       control column, (9.1, 149.8) um
              (1.68%)       of 2.0%
VSS    unit   11.78 mV      1.68%       as the top
              (1.68%)       of 3.0%
=====  =====  ============  ==========  =====================================

Sign-off's own IR check on TS3, at its power and with the bump sources,
reads 1.24% (VDD) and 1.42% (VSS) at the top, within 1.6%. All figures
assume that every bump of both arrays is connected.

Process and droop monitor
-------------------------

Each tile keeps a 14 x 14 um keep-out at its outer corner for the chip's
process and droop monitor. It holds no cells, no routing on M1 to M6 and no
tile grid (14.04 x 14.04 um from (0.54, 0.54) um of the tile, with routing
blockages from the tile's corner). South tiles are placed R0 and north tiles
MX, so the eight monitor sites lie on the die's south and north edges:

======  ===================  ==================================
tiles   monitor x (um)       monitor y (um)
======  ===================  ==================================
0, 4    43.2 to 57.2         1.0 to 15.1 (tile 0), 284.9 to
                             299.0 (tile 4)
1, 5    139.2 to 153.3       same rows
2, 6    235.1 to 249.2       same rows
3, 7    331.2 to 345.2       same rows
======  ===================  ==================================

Above M6 the top's M7 straps and the M8 and M9 grid pass over the sites.
The monitor's own supply and signals must come from above or be arranged
with the chip team, because the keep-out has no tile pin.

Known limitations
-----------------

- The unit is not signed off. Setup at the top misses by up to 108.6 ps in
  TS3, on inputs from the update port into the MBIST start logic and two
  clock-gate enables, and behind the ECO's hold delay cells.
- Flat timing of TE7 with the E1 tile reads hold 7.7 ps short from the
  broadcast payload registers into a north tile's box queue, which the
  tile's timing view reads 14.6 ps better. Timing the top with the tile's
  view hides that miss.
- The SRAM views are typical only, and every SRAM power and IR figure rests
  on the specification's estimate.
- In the top's power run, OpenSTA reads no activity on the SRAM and tile
  outputs or on the logic they feed (9,567 of 45,554 nets), although every
  pin of the activity file is matched. Sign-off puts 0.28 mW on the cells
  that drive those nets, so the top's figures are low by about that much.
- The views cover the functional mode. Shift timing is in the shift SDC
  and the netlists only.
- The intake reads a record again in every cycle in which dispatch cannot
  take it (3,382 such reads a slice in the full-load run), so the intake
  macros are enabled in cycles without a useful access. The RTL after
  freeze reads a record only when dispatch takes it, but no hand-off of the
  top has been built from that RTL yet.
- The top's clock tree stays running when the unit is idle, so the top's
  own idle power is about a quarter of its full-load power (the unit's
  ratio is within its target).
