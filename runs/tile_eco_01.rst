Tile ECO E1 on the routed database
==================================

S1 left three layout items on the routed tile (run record: Tile run R6). They
are mended by a scripted ECO on R6's routed database (``make tile-eco``,
``flow/opu_tile/eco.tcl``), written as the ORFS variant ``eco`` so that the
base variant stays as routed. The session reads both corners and R6's SPEF,
makes the edits, legalizes only the new and resized cells, removes the wires
of the nets it touched and routes them again.

.. code-block:: text

   eco: net2323 has 103 loads, 52 move to a new buffer
   eco: busy_q$_DFF_P_/CLK moves to delaynet_25_clk, 11.9 ps from the mean
   eco: reset_q$_DFF_P_/CLK moves to delaynet_25_clk, 11.9 ps from the mean
   eco: wake_q$_DFF_P_/CLK moves to delaynet_25_clk, 11.9 ps from the mean
   [INFO RSZ-0032] Inserted 22 hold buffers.
   eco: 48 input hold buffers
   eco: 151 nets to route again

Each ``scan_out`` port also gets a buffer after its chain's last flop. The
three ungated registers leave their own branch, whose buffers are removed.
The first attempt stopped in detailed routing on a pin without an access
point (DRT-1231 on ``u_eval.setup_col_value[129]``, a net the ECO had not
touched); ``make tile-eco`` now removes that net's wires too and runs the
session again. The second detailed route went from 350 violations to 0.

Sign-off S2 ran every layout and timing check on the ECO'd tile
(``signoff run signoff/opu_tile.toml -D variant=eco --only ...``; the
function checks, gate-level simulation and mutants were left out, because
the logic is unchanged and equivalence passes). All of them pass; the only
failures are the three pending rows that no longer have anything under them,
now removed.

============================  ==========  ==========
figure                        S1 (R6)     S2 (E1)
============================  ==========  ==========
setup WNS (ps)                +4.852      +4.711
hold WNS (ps)                 +2.609      +5.770
pins over the slew limit      25 (SS)     0
unbuffered ports              4           0
port registers off the mean   2 of 680    0
cell area (um2)               4,649.2     4,653.1
power (mW)                    7.024       6.981
failing checks                4           0 (of 21 run)
============================  ==========  ==========

The tile's views for the top, and the top's GDS merge, now take the ECO'd
tile (``OPU_TILE_ABSTRACT_FROM=eco``). The top's tree run TC1 was built on
R6's views, whose pins and footprint are the same.

The scan shift simulation passes on the ECO'd netlist (4 chains, all 5,826
flops).

The committed ``eco.tcl`` (one more picosecond of hold margin, and the SPEF
read before and after the SDC) then ran again as E2, which replaced E1's
files in the build folder. Sign-off has not run on E2. The flow's own figures
for it, one OpenROAD session a corner with its SPEF:

============================  ==============  ==============
figure                        R6              E2
============================  ==============  ==============
setup WNS, SS (ps)            +4.85           +4.62
hold WNS, FF / SS (ps)        +2.61 / +24.6   +6.88 / +27.7
max slew, SS / FF (ps)        334.4 / 348.6   286.9 / 294.9
port register offset, SS      61.0            21.0
hold buffers                  none            63
============================  ==============  ==============

E2 took 61 minutes on 4 threads, 47 of them in the detailed router (349
violations to 0). The tile's views for the top still come from R6; they must
be written again from E2 (``make tile-abstract OPU_TILE_ABSTRACT_FROM=eco``)
before the top's next run.
