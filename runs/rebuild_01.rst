Rebuild from an empty build folder (F2), and the tile's sign-off T13
===================================================================

The machine that held F1 and FE1 was replaced, and ``build/`` started empty.
Run F2 rebuilt both levels from the committed files with the targets of
``make signoff`` (``OPU_TILE_ABSTRACT_FROM=eco make tile-eco tile-abstract``,
then ``make top-final``), on commits ed69f0d to c8ec7fd. Those commits change
the top's ECO script, the top's thread count, CI, the Makefile's sign-off
target and documents. No tile flow file changed since F1, and the top's
stages before its ECO read the same files as in F1, with 14 threads in place
of 8.

Tile
----
Stage times on 8 threads (the ECO's final views on 4): synthesis 138 s,
floorplan 170 s, placement 557 s, tree 295 s, global route 466 s, detailed
route 2,770 s, final 285 s, ECO 2,977 s. The ECO's first session stopped in
its detailed route on the same pin as in F1::

   [ERROR DRT-1231] Pin u_queue.g_entry\[0\].entry\[399\]$_DFF_P_/SE does not have access point

and its second session, with that net's wires removed as well, routed clean.

T13 is the tile's full sign-off on F2 (``signoff run signoff/opu_tile.toml
-j 4 --record``, 27.4 min, started at commit c8ec7fd)::

   SIGNOFF PASS opu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=25633 die_area_um2=8230.1 core_area_um2=8035.3 cell_area_um2=4522.7
            wire_length_um=1.4395e+05 power_mw=6.6341 period_ns=0.88889 setup_slack_ns=0.014409
            hold_slack_ns=0.006087 timed_endpoints=23373 exceptions=4 excepted_endpoints=0

Every figure equals T12's, so ``--record`` left ``runs/signoff.csv`` as it
was. Three mutants survived, as noted by the run (a constant bit in the
walker's reset address and in the level-column table, and the tile root
gate's enable stuck at 1), within the limits of both groups.

The project's own checks on F2's tile: ``make scan-shift-tile`` passes (4
chains, 5,826 of 5,826 scan flops, 1,713 shift cycles on each side of a
capture edge, the scan hold rule kept), and ``make tile-utilization`` passes
(58.1%, 4,557 um2 of cells in 7,838 um2, 686 pins on the north edge, chains
of 1,456 and 1,457 flops).

Top
---
Stage times on 14 threads: synthesis 135 s, floorplan 133 s, placement
1,153 s, tree 1,388 s. The tree stage's own report (``4_opu_timing.rpt``)
reads setup -79.4 ps (TNS -2,637.7 ps) and hold -20.5 ps, the figures of
TN7's tree stage, so the thread count did not change the result up to the
tree.

Global route took 530 s and reads as TN7's and F1's: usage 1,637,791 of
7,428,138, 2 overflowing gcell edges, 1,024,238 um of wire. Its own report
reads setup -97.0 ps (TNS -6,485.0 ps) and hold -21.9 ps, TN7's figures at
global route again.

Detailed route took 5,979 s on 14 threads (F1: 8,504 s on 8) and ended with
no violation; the final stage took 554 s. The flow's own final report reads
setup -104.2 ps (TNS -3,720.1 ps) on its reading of the parasitics. The
routed top is pictured in ``top_routed_f2.png``. Its ECO (the script of
commit 390a6be) started at once on 14 threads.
