Quiraing-OPU integration notes
==============================

The unit reaches the chip as one hard block, ``opu_top``, 425 x 300 um in
ASAP7. It contains the eight ``opu_tile`` instances, each 90.72 um square,
and all 16 SRAM macros. It runs on ``clk`` at 1.125 GHz and on ``aclk``, the
same clock divided by two outside the unit.

The tile is signed off. T14, the full sign-off of the tile's ECO in run F3
at the 90.72 um outline, ends in SIGNOFF PASS with setup +14.4 ps and hold
+6.1 ps. The top is signed off too. Its current result is FE10, F4's routed
top after its ECO and the ECO's last stage, and its sign-off FS6 ends in
SIGNOFF PASS with setup +5.1 ps and hold +2.0 ps. The project's own flat
timing of both levels together still fails (see Known limitations), and
``signoff/pending`` gives its figures.

Each figure below names the run that made it. The top's runs named TC, TE
and TS, and the tile's runs R6, E1 and S5, were made on the frozen RTL with
the 93.96 um tile. The tile's runs from R12 on are on the current RTL. The
top's runs TN, F1, FE1 and FS1 came before the AXI slave's read order
changed, and only the top's runs of F3 (FE3, FE4, FS2 and FS3) and F4
(FE5 to FE10, FS4 to FS6) are on the current RTL.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` (the
``HANDOFF`` variable names another folder) and reads the LEF and Liberty
back in OpenROAD. The functional SDC of each level holds ``scan_en`` and
``test_mode`` at 0, as sign-off times that mode, and the read-back fails a
functional SDC without that case analysis. ``MANIFEST.tsv`` in that folder names, for each file, the
database it was made from, the flow stage and stage key of that database,
the corner or mode, and when source and view were written.

======================  ======================================================
file                    contents
======================  ======================================================
``LEVEL.gds``           layout, the top's with the tiles merged in
``LEVEL.lef``           abstract with pins and obstructions
``LEVEL_slow.lib``      timing view at the slow corner (the kit's SS libraries)
``LEVEL_typical.lib``   timing view at the typical corner (TT)
``LEVEL_fast.lib``      timing view at the fast corner (FF)
``LEVEL.v``             final netlist
``LEVEL.spef``          extracted parasitics
``LEVEL_func.sdc``      functional mode constraints
``LEVEL_shift.sdc``     scan shift constraints
======================  ======================================================

The hand-off of the current design was built from the tile's ECO of run
F3 and the top's FE10 of run F4, and read back in OpenROAD:

========  ================  ===========  ================================
level     LEF outline (um)  signal pins  Liberty (slow, typical, fast)
========  ================  ===========  ================================
opu_tile  90.72 x 90.72     686          686 pins, 1,356 arc sets each
opu_top   425 x 300         899          899 pins, 1,647 arc sets each
========  ================  ===========  ================================

Both levels are signed off; ``signoff/pending`` lists what the project's
own flat timing still finds across them.

Timing views
~~~~~~~~~~~~

Each Liberty view is written in an OpenROAD session of its own, for one
corner, from the routed database and its SPEF. The flow extracts a single
RC corner, so one SPEF serves every timing corner. The session ignores
``set_driving_cell``, because ``write_timing_model`` would count a port's
driving cell (the clock port's above all) into every arc of the view. The
chip's timing adds its own drivers. The views are written from the
functional constraints with ``scan_en`` and ``test_mode`` left free, so they
keep the scan paths' arcs, but at the functional clocks. Timing at the
10 ns shift clocks is in the shift SDC and the netlists only.

The SDC files are written out whole from the routed database, so the port
delays refer to the register that sits nearest the mean clock arrival
(``-reference_pin``) and nothing else needs to be sourced. They serve
timing of the block's own netlist. At the chip level the Liberty views carry
the port timing.

The SRAMs (``fakeram7_256x256``, ``fakeregfile_64x64``) have typical views
only. The top's timing uses them at every corner with a derate of 10% on
their arcs instead of the 5% on standard cells, so every timing figure that
goes through an SRAM at the slow or fast corner is an estimate. Every power
and IR figure that includes the SRAMs rests on the specification's estimate
(3.5 mW a bank and 1.0 mW an intake macro at one access a cycle), so it is
an estimate too.

Pins
----

The top's pins sit on three edges, each interface beside the logic that
serves it. The south and north edges carry M5 and M7 pins, the west edge M4
and M6 pins. Each group may use the stretch of its edge below, measured
from the die's lower-left corner, which the pin script derives from the
floorplan for the 90.72 um tile. The placer puts the pins near their
registers within it, and it leaves out every stretch where a supply strap
comes within 2 um of the edge. The exact positions come with the hand-off
LEF.

=================================  =====  ========  ===============
pins                               edge   layers    stretch (um)
=================================  =====  ========  ===============
``box_valid``, ``box_data``,       west   M4, M6    46.2 to 147.0
``box_ready``
``clk``, ``rst_n``                 west   M4, M6    147.0 to 153.0
``pred_*``                         west   M4, M6    153.0 to 207.8
``upd_*``                          south  M5, M7    1.0 to 54.6
``s_axi_*``, ``aclk``,             north  M5, M7    1.0 to 54.6
``aresetn``, ``test_mode``,
``scan_en``, ``scan_in``,
``scan_out``
=================================  =====  ========  ===============

The tile has all its pins on its north edge, which faces the spine,
alternately on M5 and M3, with ``clk`` on M5 at the edge's centre. The top
reaches the tiles only through its own spine, so the chip sees no tile pin.

Clocks
------

``clk`` (888.89 ps) and ``aclk`` (1,777.78 ps) are timed as one synchronous
pair with no exception between them. The chip must make ``aclk`` by dividing
``clk`` by two, with each rising edge of ``aclk`` aligned with every second
rising edge of ``clk`` at the ports. The unit has no synchronizer, so the
alignment at the ports is a timing requirement.

The divider must be clocked from the branch that drives the ``clk`` port,
close to the unit, and its output must be balanced against that branch at
every corner. The block's views hide the paths between the two clocks
inside the unit, so the chip's timing cannot see them. An ``aclk`` edge
that reaches its port later than the ``clk`` edge costs hold on the
``clk`` to ``aclk`` crossings, and an earlier one costs hold on the
``aclk`` to ``clk`` crossings. ``make clock-window`` reads the setup and
hold slacks of the paths between the two clocks in both directions at the
slow, typical and fast corners, in the functional mode with the extracted
parasitics, and derives the window of the ``aclk`` port edge against the
``clk`` port edge within which all of them hold. On the current layout (run
FE10, the top's handed-over layout of run F4) the window is:

=======  ==============================  ==============================
corner   ``aclk`` edge at least (ps)     ``aclk`` edge at most (ps)
=======  ==============================  ==============================
slow     47.8 before ``clk``             73.0 after ``clk``
typical  37.9 before                     38.1 after
fast     28.4 before                     12.8 after
=======  ==============================  ==============================

The chip must therefore bring the ``aclk`` port edge between 28.4 ps before
and 12.8 ps after the ``clk`` port edge at every corner. The fast corner
sets both ends, through hold on the ``aclk`` to ``clk`` paths (28.4 ps) and
on the ``clk`` to ``aclk`` paths (12.8 ps).

Inside the unit the ``aclk`` tree is built to ``clk``'s insertion at both
corners, so that the crossings see only the 2:1 period ratio. Insertion
from the ports, at the tree stage and after routing:

=============================================  ===================  =====
figure                                         value                run
=============================================  ===================  =====
``clk`` registers' mean, tree stage            716.5 ps slow,       TN7
                                               460.2 ps fast
``aclk`` registers' mean, tree stage           718.6 ps slow,       TN7
                                               445.2 ps fast
``aclk`` less ``clk`` registers' mean, global  -2.2 ps slow,        TN7
route                                          -12.6 ps fast
``clk`` registers' mean, extracted             690.8 ps slow        FS6
top registers, routed                          626.5 to 755.5 ps    TC5
                                               slow
tile clock pins, routed                        349.1 to 388.5 ps    TC5
                                               slow
=============================================  ===================  =====

F1 builds the same top as TN7 through global route, so TN7's tree figures
stand for it. ``make clock-skew`` passed on FE1, but its figures were not
recorded, so the routed ranges are TC5's.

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
defined. The first access offered after ``aresetn`` is sampled high is
taken within 4 ``aclk`` cycles. The core keeps running with its
configuration.
The interface document gives the exact behaviour of every port across both
resets.

Scan
----

The unit has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``. Chain k
starts at one of the 32 ``clk`` flops nearest the middle of the scan pins,
passes through two chains of tile k/2 (its chains 0 and 1 for even k, 2 and
3 for odd k), then through its share of the top's flops, which lie in the
column of that tile, and ends at another of the 32 flops. Chain 0 then goes
on through the ``aclk`` flops behind the lockup latch ``scan_lockup_0``, a
latch on the clock of the last ``clk`` flop, which holds the bit for half a
cycle across the two clock trees. The flow writes the order of every chain
to ``scan_chains.txt`` in the top's reports.

The tile's four chains take equal shares of its 5,826 flops in order of
clock gate and location, 1,456 or 1,457 flops each. On FE1 the 16 chains
hold 53,742 scan flops, 46,608 in the tiles and 7,134 in the top, and the
scan shift simulation passes every chain. Each chain carries 2,913 tile
flops and about a sixteenth of the top's, and chain 0 is the longest,
because it also carries the ``aclk`` flops. FE1's length of each chain was
not recorded. The last recorded lengths are those of TC1's placed top,
3,361 to 3,414 flops. A full load or unload takes as many shift cycles as
the longest chain.

ASAP7's scan flop has only an inverted output, so a chain with an odd
number of flops returns its input inverted.

To shift, hold ``scan_en`` and ``test_mode`` high with both resets
inactive, and run ``clk`` and ``aclk`` at up to 100 MHz with their rising
edges aligned. Every clock gate is then open and every scan flop takes its
SI input.

``scan_en`` and ``test_mode`` reach every clock gate's test enable and the
tile root gates without a register, and their trees span the die. As the
interface document states it, neither may change earlier than 5 ns after
the last active edge of either clock in the phase it ends (shift or
capture), nor later than 5.33 ns before the next rising edge of either
clock. At the functional ``clk`` of 888.89 ps, 5.33 ns is six cycles (three
``aclk`` cycles), so both inputs must stay steady for six ``clk`` cycles
before a capture edge and for six after it. The functional constraints time
them with that multicycle. At the 10 ns shift clocks the tester leaves out
at least one pulse of both clocks at each change.

MBIST
-----

A write of 1 to ``MBIST_CTRL.START`` (offset 0x008) while ``STATUS.IDLE``
(0x010) reads 1 runs March C- on all 16 macros in parallel at speed. The
box and update inputs are held not ready while it runs, and the pyramid
contents are lost, so the depth back end must write the pyramid again
afterwards. The run ends within 3,000 cycles (2,604 in the bench's MBIST
run, as FS1 recorded it). ``MBIST_STATUS`` (0x00C) then reads ``DONE`` and
``PASS``, with a fail flag for each bank (bits 23:16) and each intake macro
(bits 31:24). The gate-level bench shows MBIST passing on FE1's final
netlist (FS1, 24 of 24 gate-level runs).

Power
-----

VDD bumps sit at (50i, 50j) um and VSS bumps at (50i + 25, 50j + 25) um
from the die's lower-left corner, over the whole unit, tiles included. On
the 425 x 300 um die that gives 63 VDD and 54 VSS bumps, the last VSS
column on the die's east edge. The top's grid has M1 and M2 rails and M5
and M6 straps where it has cells, one more M5 strap of a rail's net at each
row end that would otherwise lie more than 1.35 um from that net's nearest
joined strap, M7 straps over the whole die joined to
the tiles' M6 supply pins, and M8 (horizontal) and M9 (vertical) straps of
1.6 um. On both layers the two rails alternate every 25/3 um, so a strap of
each rail runs through every bump and two more lie between bumps. M8 and M9
carry no signals. The tile's grid has M1 and M2 rails and M5 and M6 straps,
and its M6 straps are its supply pins.

The static IR-drop limit is 3% of the supply at 1.25 times full-load power.
Drop scales with current, so the specification shares it out as 0.8% for
the tile and 1.6% for the top at full-load power (1.0% and 2.0% at 1.25
times). The chip's own grid above the bumps is not part of this budget.
``make ir-maps`` feeds the top at its bumps and each tile over its M6
supply pins. For the unit it takes the larger of the top's own worst drop
and a tile's worst drop added to the top's drop at that tile. At 1.25 times
full-load power on TE7 it read:

=====  ===============  ===============  ===============
rail   tile, share      top, share       unit, limit
       1.0%             2.0%             3%
=====  ===============  ===============  ===============
VDD    0.56%            1.53%            1.59%
VSS    0.43%            1.68%            1.68%
=====  ===============  ===============  ===============

Sign-off's own IR check, at its workload with the bump sources, passes at
both levels: the tile within 0.8% (T14) and the top within 1.6% (FS6, VDD
1.05%, VSS 1.08%). TS3
read 1.24% (VDD) and 1.42% (VSS) at the top. All figures assume that every
bump of both arrays is connected.

Power comes from gate-level activity of the bench on the routed, extracted
netlists at the typical corner. Full load is the ``workload`` run (every
tile walking 8 x 4-block boxes while an update arrives every cycle), idle
the ``idle`` run (clocks running, no queries, no updates) and partial load
the ``partial`` run (one single-block box every four cycles, no updates).

===============================================  ==================  =========
figure                                           value               run
===============================================  ==================  =========
standard cells at full load                      85.3 mW             TE7
standard cells idle, against full load           8.0%                TE7
standard cells at partial load, against full     16.9%               TE7
load
top at sign-off's workload, SRAM estimate in     113.8 mW            FS1
                                                 (114.8 mW in TS3)
tile at sign-off's workload                      6.63 mW             T12
===============================================  ==================  =========

``make power-ratio`` and ``make ir-maps`` were started on FE1 and had not
finished, so the ratios and the IR maps are still TE7's.

Process and droop monitor
-------------------------

Each tile keeps a 14 x 14 um keep-out at its outer corner for the chip's
process and droop monitor. It holds no cells, no routing on M1 to M6 and no
tile grid. Rounded up to whole rows and sites it is 14.04 x 14.04 um, from
(0.54, 0.54) um of the tile, and its routing blockages reach out to the
tile's corner. South tiles are placed R0 and north tiles MX, so the eight
monitor sites lie on the die's south and north edges. With the 90.72 um
tile, the control column of 55.58 um that ``make channels`` read in F1 and
the floorplan script's 92.72 um column pitch, the sites are about:

======  ===================  ==============================================
tiles   monitor x (um)       monitor y (um)
======  ===================  ==============================================
0, 4    56.1 to 70.2         1.0 to 15.1 (south tile), 284.9 to 299.0
                             (north tile)
1, 5    148.8 to 162.9       same rows
2, 6    241.6 to 255.6       same rows
3, 7    334.3 to 348.3       same rows
======  ===================  ==============================================

The hand-off LEF of the current design will give the sites exactly. Above
M6 the top's M7 straps and the M8 and M9 grid pass over the sites. The
monitor's own supply and signals must come from above or be arranged with
the chip team, because the keep-out has no tile pin.

Known limitations
-----------------

- FS6 passes with little to spare: setup +5.1 ps at the slow corner, hold
  +2.0 ps at the fast corner, and the worst slew 312.2 ps against 320 ps.
- The TE7 power and IR figures describe the frozen RTL.
- Flat timing of FE10 with the tile reads setup -66.9 ps at the slow corner
  from the broadcast's wake register ``u_broadcast.g_column[3].wake_q[0]``
  into ``g_tile[3]``'s wake register, a path that the tile's view hides
  from sign-off, and hold -0.7 ps at the fast corner on ``upd_data`` into
  the update path's pin registers, whose port delays it counts from a mean
  that includes the tiles' registers. In the shift mode it leaves 105,783
  endpoints unconstrained, because OpenSTA passes no clock through a clock
  gate whose test enable is held at 1.
- Timing the top with the tile's view read the tile's spine inputs up to
  14.6 ps better than flat timing, and TE7 missed hold by 7.7 ps from the
  broadcast payload into a north tile's box queue. The tile keeps 15 ps of
  hold margin at its spine inputs from run R8 on.
- The scan shift simulation runs the netlists without delays, so it shows
  each chain's connections and order, not its hold timing.
- The SRAM views are typical only, and every SRAM power and IR figure rests
  on the specification's estimate.
- The top's clock tree stays running when the unit is idle. In TC1 the
  top's own idle power was 30.7% of its full load, mostly delay buffers in
  the ungated tree, while the unit stayed within its 15%.
