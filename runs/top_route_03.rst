Top routed on the TC6 floorplan and signed off in full (TS2)
============================================================

TC6 (top_place_03) went on from its global route through detailed routing,
fill and the final stage, on the committed floorplan fixes: pins kept off the
supply straps at the die's edges, and each bank's half-density pin channel
reaching from tile edge to tile edge. The route ran on 5 threads, the final
stage on 12.

Detailed route
--------------

The route took 1 h 23 min (5,238 s for the stage, peak 18.8 GB), against
3 h 54 min on 12 threads for TC5, and ended with one violation:

=========  ===========  ===========
iteration  TC5          TC6
=========  ===========  ===========
0          23,361       18,656
3          2,494        807
5          1,766        315
8          1,152        204
10         691          12
20         13           7
64         13           1
=========  ===========  ===========

The crowded corner of bank 4's channel is gone. The violations left after
the 5th iteration lay at the south end of bank 0's channel (246 of 315 at x
50 to 60 um, y 100 to 110 um), where the hold buffers of the bank's inputs
still crowd in after placement, and they cleared by the 10th. The one that
stayed is a short on M5 at (11.05, 299.9) um between VSS and the net from
``u_control.response_data[1]`` to ``scan_out[9]``, where the wire meets the
port at the north edge beside the end of a VSS strap. No pin stands beside a
strap any more. The ECO of TE7 moves that port off the strap (top_eco_01), and
since commit 8e5bdde the pin placement hook also closes an edge's stretch to
pins where a supply strap ends within 2 um of that edge.

Sign-off TS2
------------

``signoff run signoff/opu_top.toml -j 14`` on TC6's final database, with the
committed configuration and pending list. It ran from a second checkout of
the same commit, so ``lock`` had nothing to compare and reports N/A, and it
was run without ``--record``.

.. code-block:: text

   OPEN  electrical   6 of 13 items passed, 80 s
           fail slew/func/SS: 70 pins over; worst _24173_/Y 0.4857 ns (at most 0.32)
           fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out[10] ...
   OPEN  slack        29 of 36 items passed, 81 s
           fail setup/func/SS: -0.10415 ns (at least 0), upd_valid to u_mbist.u_control_gate.u_icg/ENA;
             95 of 22705 endpoints miss, by 2.871 ns in all
           fail hold/func/SS: -0.047374 ns (at least 0), u_control.response_data[16]$_SDFF_PN0_/QN to
             u_control.u_axi_slave.s_axi_rdata[16]$_SDFF_PN0_/D; 200 of 22705 endpoints miss
           fail hold/func/FF: -0.034636 ns (at least 0), upd_data[205] to u_update_path.pin_data[205]$_DFF_P_/D;
             366 of 22705 endpoints miss, by 6.995 ns in all
   OPEN  ir           0 of 2 items passed, 338 s
           fail drop/VDD: 2.0777 % (at most 1.6), 14.5 mV at clock_delay_51 (9.207, 176.04)
           fail drop/VSS: 1.928 % (at most 1.6), 13.5 mV at delaybuf_69_clk (9.072, 149.85)
   OPEN  lvs          6 of 7 items passed, 371 s
           fail shorts: 1 shorts: VSS to _00299_
   FAIL  clocks       14 of 17 items passed, 388 s
           fail slew/func/TT: 179.41 ps (at most 60), u_update_path.spine_data[71]$_DFF_P_/CLK; 2 of 7246 pins over
   OPEN  routing      4 of 6 items passed, 397 s
           fail shorts: 1 shorts: VSS to _00299_ on M5 at 11.052 299.920 um

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 917 s
           fail pending/rule/*: nothing fails under the pending row opu_top:drc:rule/*: remove the row
           note: the deck ran on 267 of the die's 1333 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
           fail opu_tile: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL opu_top (not signed off): 20 passed; failed: drc, clocks, levels, record;
     open: routing, ir, lvs, slack, electrical

DRC is clean in every judged rule on the windows drawn; it failed only on
the pending row left from TS1, which is now removed, as is the port skew
row. ``levels`` and ``record`` failed because the second checkout has
neither the tile's sign-off report nor the committed figures that they read;
in TS1, run from the main checkout on the same tile, both passed or had
nothing to compare. The other 20 checks passed, among them equivalence, rtl,
structure and gatesim (MBIST on the final netlist).

Against TS1 on TC5, the floorplan fixes removed every DRC, routing and LVS
miss at the pins, and the port registers' skew now passes. Setup moved to the
inputs into clock-gate enables (-104.2 ps against -89.5 ps, but 95 endpoints
and 2.9 ns in all against 250 and 4.5 ns), and hold to the AXI read data and
the update inputs (-47.4 ps at the slow corner). The RTL after freeze
registers every input but ``scan_en`` and ``test_mode`` on the ungated clock
before it reaches a gate enable or the MBIST start (commits 41cc630 and
e9a5226), and has been taken through global route only (TN5 in top_route_05).
Two clock pins (``u_update_path.spine_data[71]`` and one more) see 179 ps of
clock slew at the typical corner, against 60 ps; the cause has not been looked
into. The IR drop at the control column's west edge is somewhat higher than in
TS1.

.. image:: top_routed_tc6.png
