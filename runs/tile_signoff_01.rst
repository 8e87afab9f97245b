Tile sign-off on the ECO variant (S3, S4)
=========================================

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
``tile_utilization``).
