Tile sign-off on the ECO variant (S3, S4, S5)
=============================================

Both runs are full ``signoff run signoff/opu_tile.toml`` runs (signoff 1.6d,
four cores) on the tile's result, the ECO variant as the committed
``flow/opu_tile/eco.tcl`` made it (E2 in the ECO record). The tile's views
for the top were written again from the same database first
(``make tile-abstract OPU_TILE_ABSTRACT_FROM=eco``).

S3 ran with ``--record`` and wrote the tile's figures to
``runs/signoff.csv``. Every check passed except ``record``, which failed only
because the pending row ``opu_tile:record`` had nothing left under it; the
row was removed. S4 then ran without ``--record`` on the same files:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 337 s
   PASS  clocks       10 of 10 items passed, 1291 s
   PASS  gatesim      24 of 24 items passed, 1485 s
   PASS  drc          3 of 3 items passed, 1543 s
   PASS  mutants      2 of 2 items passed, 1590 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS opu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

==========================  ==========
figure (S3 and S4 alike)    value
==========================  ==========
setup WNS                   +4.622 ps
hold WNS                    +6.883 ps
timed endpoints             23,373
cell area                   4,652.6 um2
wire length                 154,212 um
power (sign-off workload)   6.977 mW
die area                    8,828.5 um2
run time (S4)               26.5 min
==========================  ==========

The tile's own checks that sign-off does not make are unchanged by these runs:
its routed utilization after the keep-out is 55.6% against 58% (pending row
``tile_utilization``). The 90.72 um outline of commit 4fe7a7d mends it, R12
reaches 58.1% after its ECO, and the row is gone (tile_route_04).

S5: the tile built again
------------------------

The build folder was lost with its machine, so the tile ran again from
synthesis on the committed files (8 threads, 4 for the ECO): synthesis 76 s,
floorplan 82 s, placement 313 s, tree 132 s, global route 318 s, detailed
route 1,693 s, final 142 s, and the ECO 54 min, one session of which stopped
with DRT-1231 on ``u_eval.setup_col_value[129]$_DFF_P_/D`` and ran again. The
routed tile's flow figure (setup +4.85 ps) and its slow view's clock tree
paths (313.4 to 376.5 ps on the rising edge) equal the first build's.

S5 is a full run on it (three cores, 22.5 min) without ``--record``, and it
repeats S4's figures exactly:

.. code-block:: text

   figures: ... cell_area_um2=4652.6 wire_length_um=1.5421e+05 power_mw=6.9765
     period_ns=0.88889 setup_slack_ns=0.004622 hold_slack_ns=0.006883 timed_endpoints=23373
   SIGNOFF PASS opu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
