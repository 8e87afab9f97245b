Runs
====

Tile
----

Every tile run used 8 threads (``NUM_CORES=8``). Setup is at the slow corner
with 5% derates and 27 ps of setup uncertainty, with ideal clocks after
placement and the built tree after it. Hold is the worst of both corners, with
8 ps of uncertainty. Utilization counts the standard cells with taps, over the
core less the 14 x 14 um keep-out. R6's global route had no overflow, and its
detailed route ended with no violation; its routed figures are sign-off's
(S1) with extracted parasitics, and its hold at global route is the flow's
(the scan enable into a scan flop, which sign-off does not time).

=====  =========  =======  ==========  =========  ======  ========  ===========  ==========  ===========
run    RTL        outline  stage       WNS (ps)   TNS     hold      cell area    utiliz.     record
                  (um)                                    WNS (ps)  (um2)
=====  =========  =======  ==========  =========  ======  ========  ===========  ==========  ===========
P1     interim    92.34    stopped     none       none    none      none         none        tile_place_01
P2     interim    92.34    placed      +1.3       0       -10.0     not kept     not kept    tile_place_01
P3     committed  92.34    placed      +109.8     0       -7.0      4,269        52.5%       tile_place_01
C1     committed  92.34    tree        +38.0      0       +10.0     5,114        62.9%       tile_cts_01
C2     committed  92.34    tree        +12.9      0       +9.9      4,781        58.8%       tile_cts_01
R3     committed  93.96    placed      +104.2     0       -8.3      4,274        50.7%       tile_place_02
R3     committed  93.96    tree        +38.5      0       +6.1      4,746        56.3%       tile_place_02
R4     committed  93.96    tree        +38.5      0       +6.1      4,746        56.3%       tile_place_02
R5     five       93.96    placed      +124.2     0       -7.9      4,193        49.7%       tile_place_03
R5     five       93.96    tree        +14.5      0       +6.1      4,477        53.1%       tile_place_03
R6     five       93.96    global rt.  +10.8      0       +2.5      not kept     not kept    tile_route_01
R6     five       93.96    routed      +4.9       0       +2.6      4,649        55.6%       tile_route_01
E1     five       93.96    ECO         +4.7       0       +5.8      4,653        not run     tile_eco_01
R10    after      90.72    tree        +37.1      0       +6.0      not kept     not kept    tile_route_03
R10    after      90.72    global rt.  +10.6      0       +6.1      not kept     not kept    tile_route_03
R11    after      90.72    tree        +37.1      0       +6.0      not kept     not kept    tile_route_03
R11    after      90.72    global rt.  +10.6      0       +6.1      not kept     not kept    tile_route_03
R11    after      90.72    routed      -15.8      -230    not read  4,559        58.2%       tile_route_03
R11    after      90.72    ECO         stopped    none    none      none         none        tile_route_03
R11    after      90.72    ECO         -16.1      -27     -0.4      4,529        not read    tile_route_03
R12    after      90.72    tree        +27.7      0       +6.0      not kept     not kept    tile_route_04
R12    after      90.72    global rt.  +11.5      0       +6.0      not kept     not kept    tile_route_04
R12    after      90.72    routed      +1.5       0       -2.3      not kept     not kept    tile_route_04
R12    after      90.72    ECO         +14.4      0       +6.1      4,523        58.1%       tile_route_04
F1     after      90.72    ECO         +14.4      0       +6.1      4,523        58.1%       top_eco_02
F2     after      90.72    ECO         +14.4      0       +6.1      4,523        58.1%       rebuild_01
F3     after      90.72    ECO         +14.4      0       +6.1      4,523        58.1%       rebuild_02
=====  =========  =======  ==========  =========  ======  ========  ===========  ==========  ===========

The first synthesis and the choice of ``EDGES_PER_CYCLE`` are in
tile_synth_01. Run P1 stopped in the scan stitch hook after global placement.
Runs P2 and P3 had the chains stitched by location only; from C2 on they are
stitched by clock gate, then location. R3 uses 6 ps of hold margin, the runs
before it 10 ps. R4 ran again from the floorplan after the grid script was
rewritten to take its pitch from the rows (same values), and repeated R3's
figures exactly.

Top
---

Every top run up to TN5 used 4 threads (``NUM_CORES=4``), the later ones 8 (F2 14), and the same reading of timing
as the tile's: setup at the slow corner with 5% derates (10% on the SRAMs) and
27 ps of uncertainty, hold at the worse of both corners with 8 ps, and ideal
clocks before the tree. Cell area leaves out taps and end caps. Utilization
counts the standard cells with taps over the core less the macros. Global
routing of the placement of TP6 ended with no overflow (top_place_02). From
TC0 on, the runs use the frozen RTL (TC0 4 threads, TC1 to TC5 6, TC6 3); TC0 is the trial of the
tree hook on the tile's tree-stage views, and TC1's tree figures are after
setup repair only, in the flow's reading of the SDC.

======  =========  ===========  ==========  =========  =========  =========  ===========  ==========  ================
run     RTL        tile views   stage       WNS (ps)   TNS (ps)   hold       cell area    utiliz.     record
                                                                  WNS (ps)   (um2)
======  =========  ===========  ==========  =========  =========  =========  ===========  ==========  ================
TF1     interim    outline      floorplan   none       none       none       none         none        top_floorplan_01
TP1     interim    outline      placed      -223.1     -809,453   -10.9      not kept     not kept    top_place_01
TP2     interim    outline      placed      -223.4     -349,829   -10.7      not kept     not kept    top_place_01
TP3     committed  placed tile  placed      +0.3       0          -4,393.4   5,387        not kept    top_place_01
TP4     committed  tile tree    placed      +0.1       0          -56.8      5,367        not kept    top_place_02
TP5     committed  tile R5      placed      +0.5       0          -48.8      5,362        17.3%       top_place_02
TP6     committed  tile R5      placed      +0.5       0          -48.8      5,362        17.3%       top_place_02
TC0     frozen     tile R5      placed      +0.2       0          -50.2      not kept     not kept    top_cts_01
TC0     frozen     tile R5      tree        stopped    none       none       none         none        top_cts_01
TC1     frozen     tile R6      placed      +0.8       0          -42.4      not kept     not kept    top_cts_01
TC1     frozen     tile R6      tree        -133.0     -1,882     -153.6     not kept     not kept    top_cts_01
TC2     frozen     tile E2      placed      +0.0       0          -43.3      not kept     not kept    top_cts_02
TC2     frozen     tile E2      tree        -145.1     -16,500    -109.5     not kept     not kept    top_cts_02
TC2     frozen     tile E2      global rt.  -258.7     -53,100    -92.5      not kept     not kept    top_cts_02
TC3     frozen     S5 tree      placed      -0.2       -0.2       -49.4      not kept     not kept    top_route_01
TC3     frozen     S5 tree      tree        -141.5     -14,546    -150.1     not kept     not kept    top_route_01
TC3     frozen     S5 tree      global rt.  -248.7     -21,239    -139.5     not kept     not kept    top_route_01
TC3     frozen     S5 tree      detail rt.  stopped    none       none       none         none        top_route_01
TC4     frozen     tile S5      placed      +0.0       0          -43.3      not kept     not kept    top_route_01
TC4     frozen     tile S5      tree        -145.1     -16,635    -22.1      not kept     not kept    top_route_01
TC4     frozen     tile S5      global rt.  -237.7     -50,305    -41.2      not kept     not kept    top_route_01
TC5     frozen     tile S5      placed      +0.4       0          -44.2      not kept     not kept    top_route_01
TC5     frozen     tile S5      tree        -96.7      -6,400     -19.2      not kept     not kept    top_route_01
TC5     frozen     tile S5      global rt.  -109.1     -8,563     -42.9      not kept     not kept    top_route_01
TC5     frozen     tile S5      routed      -89.5      -4,526     -38.7      6,561        not kept    top_route_02
TC6     frozen     tile S5      placed      +0.0       0          -41.7      not kept     not kept    top_place_03
TC6     frozen     tile S5      tree        -121.3     -3,150     -30.3      not kept     not kept    top_place_03
TC6     frozen     tile S5      global rt.  -125.5     -5,446     -38.8      not kept     not kept    top_place_03
TC6     frozen     tile S5      routed      -104.2     -2,871     -47.4      not kept     not kept    top_route_03
TE2     frozen     tile S5      ECO         stopped    none       none       none         none        top_eco_01
TE3     frozen     tile S5      ECO         stopped    none       none       none         none        top_eco_01
TE4     frozen     tile S5      ECO         stopped    none       none       none         none        top_eco_01
TE5     frozen     tile S5      ECO         stopped    none       none       none         none        top_eco_01
TE6     frozen     tile S5      ECO         stopped    none       none       none         none        top_eco_01
TE7     frozen     tile S5      ECO         -108.6     -1,694     -3.4       6,486        not kept    top_eco_01
TN1     after      tile R11     placed      +1.4       0          -60.5      not kept     not kept    top_route_04
TN1     after      tile R11     tree        -4.3       -7.4       -13.6      not kept     not kept    top_route_04
TN1     after      tile R11     global rt.  -49.1      -5,788     -25.4      not kept     not kept    top_route_04
TN2     after      tile R12     placed      +0.0       0          -60.3      not kept     not kept    top_route_05
TN2     after      tile R12     tree        -182.3     -21,192    -27.4      not kept     not kept    top_route_05
TN2     after      tile R12     global rt.  -273.7     -44,081    -38.6      not kept     not kept    top_route_05
TN3     after      tile R12     tree        -152.6     -5,742     -27.4      not kept     not kept    top_route_05
TN3     after      tile R12     global rt.  -149.2     -8,332     -40.2      not kept     not kept    top_route_05
TN4     after      tile R12     tree        -77.3      -1,734     -33.4      not kept     not kept    top_route_05
TN4     after      tile R12     global rt.  -86.7      -3,338     -36.0      not kept     not kept    top_route_05
TN5     window     R12 ECO      placed      +0.4       0          -45.3      not kept     not kept    top_route_05
TN5     window     R12 ECO      tree        -79.4      -2,638     -20.5      not kept     not kept    top_route_05
TN5     window     R12 ECO      global rt.  -97.0      -6,485     -21.9      not kept     not kept    top_route_05
TN6     window     R12 ECO      placed      +0.4       0          -45.3      not kept     not kept    top_route_06
TN6     window     R12 ECO      tree        -25.8      -26        -131.2     not kept     not kept    top_route_06
TN6     window     R12 ECO      global rt.  -245.1     -32,045    -119.4     not kept     not kept    top_route_06
TN7     window     R12 ECO      tree        -79.4      -2,638     -20.5      not kept     not kept    top_route_06
TN7     window     R12 ECO      global rt.  -97.0      -6,485     -21.9      not kept     not kept    top_route_06
TN7     window     R12 ECO      ECO         stopped    none       none       none         none        top_eco_02
F1      window     R12 ECO      routed      -111.1     -4,722     -25.5      not kept     not kept    top_eco_03
FE1     window     R12 ECO      ECO         -181.1     -6,553     -39.6      not read     not read    top_eco_03
F2      window     F2 ECO       tree        -79.4      -2,638     -20.5      not kept     not kept    rebuild_01
F2      window     F2 ECO       global rt.  -97.0      -6,485     -21.9      not kept     not kept    rebuild_01
F2      window     F2 ECO       routed      -111.0     -4,704     -25.5      not kept     not kept    rebuild_01
FE2     window     F2 ECO       ECO         stopped    none       none       not read     not read    top_eco_04
F3      AXI order  F3 ECO       tree        -54.0      -341       -27.4      not kept     not kept    rebuild_02
F3      AXI order  F3 ECO       global rt.  -58.1      -1,602     -30.2      not kept     not kept    rebuild_02
F3      AXI order  F3 ECO       routed      -71.0      -1,389     -38.0      not kept     not kept    rebuild_02
FE3     AXI order  F3 ECO       ECO         -85.0      -3,846     -3.8       not read     not read    rebuild_02
FE4     AXI order  F3 ECO       ECO 2nd     -28.1      -58        +0.1       6,627.9       not read    rebuild_02
F4      AXI order  F3 ECO       tree        -43.9      -133       -13.5      not kept     not kept    top_grid_01
F4      AXI order  F3 ECO       global rt.  -40.8      -879       -36.3      not kept     not kept    top_grid_01
F4      AXI order  F3 ECO       routed      -33.3      -365       -23.7      not kept     not kept    top_grid_01
FE5     AXI order  F3 ECO       ECO         -97.0      -2,860     -35.0      not read     not read    top_grid_01
FE6     AXI order  F3 ECO       ECO 2nd     -1.6       -1.6       +2.2       6,573.4      not read    top_grid_01
FE7     AXI order  F3 ECO       ECO         -100.2     -2,873     -36.0      not read     not read    top_window_01
FE8     AXI order  F3 ECO       ECO 2nd     -4.8       -8.5       +1.9       not read     not read    top_window_01
FE9     AXI order  F3 ECO       ECO last    +5.2       0          +1.9       6,570.8      not read    top_window_01
FE10    AXI order  F3 ECO       ECO last    +5.1       0          +2.0       6,571.2      not read    top_window_01
TK0     after      tile tree    placed      -0.1       -0.1       -47.9      not kept     not kept    top_cts_03
TK0     after      tile tree    tree        -70.4      -1,960     -59.5      not kept     not kept    top_cts_03
TK0     after      tile tree    global rt.  -112.5     -6,020     -42.1      not kept     not kept    top_cts_03
TKA     after      tile tree    tree        -153.0     -15,140    -55.3      not kept     not kept    top_cts_03
TKA     after      tile tree    global rt.  -175.8     -21,540    -58.7      not kept     not kept    top_cts_03
TKC     after      tile tree    tree        -86.4      -2,470     -4.6       not kept     not kept    top_cts_03
======  =========  ===========  ==========  =========  =========  =========  ===========  ==========  ================

TP1 and TP2 ran on an interim top RTL with the tile as an outline only, so
paths into and out of the tiles were not timed. TP2 had the scan chains
stitched. TP3's hold figure is the multicycle fault described in
top_place_01, not a circuit figure. TP4 used the tile's first views after its
clock tree, TP5 those of tile run R5. TP6 ran again from synthesis after
comment changes in the SDC and the grid script, and repeated TP5's figures
exactly.

Global routing left 119 gcell-tracks over capacity in TC2, 88 in TC3, 117
in TC4 and none in TC5, whose west intake channel is 12 um wide instead of
7 um. TC3's detailed route was stopped in its 54th iteration with 17
violations; TC4's was stopped after TC3 had shown the same floorplan's tail.
TC3 was built on the tile's tree-stage views, TC4 and TC5 on the views of
the ECO'd tile that S5 signed off. TC5's detailed route, fill and final
stage ran on 12 threads, and its routed row gives sign-off's figures (TS1),
hold at the fast corner. It ended with 13 violations, pins beside supply
straps at the die's edge, which TC6 keeps pins away from. TC6 ran on 3
threads through global route and 5 for its detailed route, is TC5 with that
fix and a larger half-density area at each bank's pin channel, and routed
with one violation; its routed row gives sign-off's figures (TS2), hold the
worst of all corners.

TE2 to TE7 are ECO runs of ``make top-eco`` on TC6's routed top, on 12
threads (TE7 13). TE2 to TE6 were stopped: TE2 by hand after its session was
seen to read the port delays from the wrong register, TE3 by hand for TE4,
TE4 and TE5 on DRT-1231 in their detailed routes (TE5's last session by hand,
its clock-gate step breaking the port window), TE6 by the stage's own guard on
the short at ``scan_out[9]``. TE7 routed clean; its row gives sign-off's
figures (TS3), hold the worst of all corners.

TN2 to TN4 ran on the RTL with the MBIST copies (commit 4bc7b66) and the views
of tile run R12's routed base, each from the tree stage of the one before; TN3
adds the SRAM clock repeaters, TN4 the balancing of gated branches. TN5 is
built from synthesis on the RTL with the MBIST start window (commit e9a5226)
and the views of R12's ECO database. TK0, TKA
and TKC share one placement on the tile's tree-stage views: TK0 is the
private-chain tree, TKA and TKC the second spine trunk (top_cts_03). Global
routing left 2 gcell-tracks over capacity in each of these runs, and none
but TN5 and TN7 were taken to detailed routing, both routing clean. TN6 is TN5 with hold repair moved from
the tree stage to global route, built from synthesis on 8 threads; its tree
row has no hold repair behind it (top_route_06). TN7 is TN6's placement with
hold repair in the tree stage again and aclk balanced at both corners.
F2 is the rebuild of both levels from an empty ``build/`` after the machine
was replaced (rebuild_01); its tile and its top up to global route repeat
F1's and TN7's figures, and its routed row is the ECO's first reading, with
the typical corner added. FE2, the ECO on it, read setup +1.4 ps and hold
-18.8 ps before its route and was stopped in the route with the session
(top_eco_04).
F3 is the rebuild of both levels from an empty ``build/`` with the AXI slave's
read order (rebuild_02), 14 threads for the top; its routed row is the ECO's
first reading. FE3 is the ECO's first pass (its row is sign-off FS2), FE4 the
second pass on FE3's routed database (sign-off FS3).
F4 is F3's top laid out again from its floorplan with the rail-end straps of
the grid (top_grid_01), on F3's synthesis and tile, 14 threads; its routed
row is the ECO's first reading. FE5 is its ECO's first pass (its row is the
second pass's reading of FE5's extracted database, no sign-off), FE6 the
second pass (sign-off FS4).
FE7 and FE8 are F4's ECO run again with the late port-register step
(top_window_01): FE7's row is the second pass's reading of its extracted
database, FE8's a partial sign-off (slack and clocks). FE9 is the ECO's last
stage with its setup swaps alone (sign-off FS5, which failed on slew at the
fast corner), FE10 the last stage with its slew twin (sign-off FS6, SIGNOFF
PASS), the handed-over layout.
