Top routed and signed off in full (TC5, TS1)
============================================

TC5's databases through global route were kept from the last record, built
on the ECO'd tile's views (S5). Its detailed route, fill and final stage ran
on 12 threads from ``5_1_grt.odb``, on commit 59a3aec, and the whole sign-off
then ran on the final database (TS1).

Detailed route
--------------

The route took 3 h 54 min (14,201 s for the stage) and peaked at 23.1 GB.
Violations fell from 23,361 after the first iteration to 691 after the 11th,
then slowly to 265 after the 16th and 13 after the 20th, and stayed at 13
until the 64th:

=========  ==========  ==============
iteration  violations  iteration time
=========  ==========  ==============
0          23,361      13 min
3          2,494       8 min
8          1,152       6 min
10         691         9 min
13         400         17 min
15         265         11 min
17         124         7 min
20 to 64   13          1 to 5 min
=========  ==========  ==============

From the 5th to the 17th iteration, most violations (579 of 691 after the
10th) lay in one 7 x 7 um box at x 97.5 to 104.3 um and y 194 to 201 um:
the corner of bank 4's pin channel where it meets the north tiles' edge,
just above the bank. The bank's pins sit near that end of its west edge, and
the partial blockage that keeps its channel at half density ended at the
bank's corner. The placer filled the corner to 70% with 327 cells (58 of them
hold buffers), against 20 to 30% in the rest of the channel.

The 13 that stayed are spacing violations on M6 at the die's west edge,
between box input pins and the grid's M6 straps, which run to the edge:

.. code-block:: text

   violation type: Metal Spacing
     bbox = (0.0000, 108.5760) - (0.0830, 108.6390) on Layer M6
   violation type: Metal Spacing
     bbox = (0.0000, 108.9270) - (0.0830, 108.9280) on Layer M6

The pin placer put pins on free M6 tracks 0.001 to 0.063 um from a strap,
which no rerouting can move. TC3's record blamed its own tail on the width of
the west intake channel; its last violations included this kind too
(``box_data[340]`` against VSS on M6 at x 0). Both causes are mended in the
TC6 floorplan (commit 805ab93), which keeps pins off the straps and extends
each bank's half-density channel from tile edge to tile edge. TC6 routed in
1 h 23 min on 5 threads with one short left (top_route_03).

Final stage
-----------

Fill, extraction, the final report and the GDS with the tiles merged took
4 min. The flow's final report, at its own parasitics:

.. code-block:: text

   wns max -89.49
   tns max -4601.55
   max slew violation count 203
   setup violation count 254
   hold violation count 326

Sign-off TS1
------------

``signoff run signoff/opu_top.toml -j 10 --record`` (signoff 1.6d) on the
final database. Its verdict is SIGNOFF FAIL.

.. code-block:: text

   FAIL  structure    3 of 6 items passed, 58 s
   FAIL  electrical   6 of 13 items passed, 108 s
           fail slew/func/SS: 64 pins over; worst _25194_/Y 0.5015 ns (at most 0.32)
           fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out[10] ...
   FAIL  slack        29 of 36 items passed, 111 s
           fail setup/func/SS: -0.089485 ns (at least 0), u_dispatch.g_edge[5].u_edge.hold_rows[26]$_DFF_P_/QN
             to u_dispatch.g_edge[5].u_edge.stage_corner[20]$_DFF_P_/D; 250 of 22705 endpoints miss, by 4.526 ns in all
           fail hold/func/FF: -0.038665 ns (at least 0), upd_done_draw[5] to u_intake.done_q[41]$_DFF_P_/D;
             292 of 22705 endpoints miss, by 2.777 ns in all
   FAIL  equiv        5 of 6 items passed, 172 s
   FAIL  ir           0 of 2 items passed, 440 s
           fail drop/VDD: 1.8963 % (at most 1.6), 13.3 mV at clock_delay_37 (9.207, 118.26)
           error drop/VSS: power.sources: ['M9', 424.2, 19.0] lies on no wire of VSS
   FAIL  rtl          5 of 6 items passed, 543 s
   FAIL  clocks       15 of 16 items passed, 619 s
           fail port_skew/func/SS/clk: 0.050528 ns (at most 0.044444), u_box_input.box_ready$_DFF_P_/CLK
             at 0.7238, mean 0.6733; 8 of 849 port registers over
   FAIL  lvs          6 of 7 items passed, 644 s
           fail shorts: 1 shorts: VSS to s_axi_arprot[1] to s_axi_wdata[30]
   FAIL  routing      4 of 6 items passed, 745 s
           fail rules/Metal_Spacing/M6: 13 ...
           fail shorts: 2 shorts: VSS to s_axi_arprot[1] on M5 at 38.040 299.970 um, VSS to s_axi_wdata[30] ...

The rest passed: lock, placement, size, design, grid, parasitics, corners,
bench, crossings, coverage, macros, gatesim, power, exceptions, constrained,
sdc and mutants.

What each miss is, and its cause:

- structure: the scan lockup latch, ten constant AXI outputs (the responses,
  and read data bits that no register drives) and 36 unread AXI inputs
  (address bits 1:0, the protection type, and write data and strobes that no
  field takes) were not listed under ``[[allow]]``. They are listed now, with
  their reasons from the interface document; ``--only structure`` then passes.
- equiv and rtl: the tiles' scan inputs are stitched after placement, so 32
  tile inputs differ from both the synthesized netlist and the RTL. With the
  tiles' scan inputs held at 0 in functional mode, as ``scan_en`` is,
  ``--only equiv`` and ``--only rtl`` pass.
- electrical, slew: the broadcast box bus to the far tiles' ``bc_box`` pins
  (up to 525 ps in the flow's report); global route had only two pins over.
- electrical, port_buffers: the 15 scan-out ports are driven by scan flops'
  QN, which also feed logic; the tile's ECO puts a buffer under each such port,
  the top has no ECO yet.
- slack: setup in dispatch's edge multiplication, as at global route, and
  hold on the ``upd_done_draw`` inputs at the fast corner.
- clocks: ``box_ready``'s register, clocked from the port's root, 50.5 ps
  after the port registers' mean (limit 44.4 ps).
- ir, VDD: 1.90% at the control column's west edge, against the top's own
  1.6%. VSS could not run: pdngen placed the east edge's VSS strap on M9 at
  x 422.58 to 424.18 um, since it keeps the strap wholly inside the core,
  and the feed points at x 424.2 um missed it by 0.02 um. With those points
  moved to x 423.4 um (``scripts/bump_sources.py``), ``--only ir`` on TS1's
  database reads VSS at 1.87%, also at the control column's west edge
  (9.1, 152.0 um).
- routing and lvs: the 13 pin-to-strap spacing violations above, and two
  unread AXI inputs whose M5 pins at the north edge touch a VSS strap.
- drc: 12 markers of M6.S.1 at the west edge's pins and 4 of M5.AUX.3 at
  the two north-edge pins above, on the 258 windows that the deck drew;
  131,839 markers lie in rules that stock blocks break too and are not judged.

The structure, equiv and rtl misses were fixed in the sign-off configuration
after TS1, and those three checks pass alone on the same database. The rest
are the rows of ``signoff/pending``. TS1 took 30 min on 10 cores, most of it
in drc (1,777 s). It recorded the top's figures in ``runs/signoff.csv``: 45,536
timed endpoints, 115.2 mW at the sign-off workload, 958,508 um of wire.

.. image:: top_routed.png

Own checks on the routed top
----------------------------

Each ran through ``make`` on the final netlists, databases and parasitics of
both levels (the tile's ECO variant and TC5):

=========================  ==============================================  ======
check                      figure                                          result
=========================  ==============================================  ======
scan shift                 16 chains, 53,853 scan flops over 3,671 cycles  pass
flops behind clock gates   tile 99.95%, top 99.93% (7,240 of 7,245)        pass
SLVT share                 top 6.0% of 42,935 cells                        pass
idle / partial power       8.1% / 17.0% of 85.5 mW                         pass
IR drop, 1.25 x full load  unit VDD 2.14%, VSS 2.15%; top's own 2.08% and  pass,
                           2.15% against its 2.0% share                    share
                                                                           over
clock skew, slow corner    top registers 626.5 to 755.5 ps, tile pins      figures
                           349.1 to 388.5 ps, aclk skew 4.2 ps
flat timing                func setup -129.6 ps slow, hold -35.5 ps        fail
=========================  ==============================================  ======

Flat timing read both levels' final netlists and SPEF, each tile copy by
its path, against TS1's and S5's figures (difference is flat minus
hierarchical):

.. code-block:: text

   mode   corner level check      flat  hierarchical  difference
   func   slow   top   setup    -129.6         -89.5       -40.1
   func   slow   top   hold      -22.9         -28.8         5.9
   func   slow   tile  setup       4.6           4.6        -0.0
   func   fast   top   hold      -35.5         -38.7         3.2
   func   fast   tile  hold        6.9           6.9         0.0
   shift  slow   top   hold     -581.6         -28.8      -552.8
   shift  fast   top   hold     -339.4         -38.7      -300.7

Inside the tiles, flat timing agrees with the tile's own sign-off to 0.1 ps
in functional mode. At the top, the worst flat setup path is ``box_valid``
into ``used_q`` (sign-off has it at -86.5 ps). In shift mode the flat reading
puts hold misses of up to 581.6 ps on paths from ``aresetn`` and the AXI
valids into clock-gate enables, which sign-off does not report; the cause
has not been found, and the row stays open.

.. image:: top_ir_vdd_ts1.png

The IR map of the top's own grid (VDD) shows the drop at the control
column's west edge, where TS1's own reading (1.90%) also peaks.

ECO trial on the routed top (TE1)
---------------------------------

A first ECO stage for the top (``flow/opu_top/eco.tcl``, ``make top-eco``)
follows the tile's: it reads TS1's database with the extracted parasitics at
both corners, holds the clock trees, repairs slew, sizes and swaps threshold
voltage for setup, adds hold buffers with the kit's delay cells and buffers
the scan-out ports, then legalizes the new cells and routes the changed nets
again. Setup repair may not buffer or clone: in trials on TC5's global-route
database, incremental global routing stopped on the new nets (GRT-0228,
GRT-0703). It ran on 4 threads beside TS1:

.. code-block:: text

   [INFO FLW-0960] routed: setup -89.5 ps (TNS -4364.0 ps), hold -39.2 ps
   [INFO RSZ-0038] Inserted 132 buffers in 115 nets.
   [INFO RSZ-0051] Resized 359 instances: 61 up, 0 up match, 0 down, 298 VT
   [INFO FLW-0960] after setup repair: setup -82.2 ps (TNS -783.0 ps), hold -57.9 ps
   [INFO RSZ-0032] Inserted 203 hold buffers.
   [INFO FLW-0960] after hold repair: setup -82.2 ps (TNS -949.0 ps), hold -21.4 ps
   [INFO FLW-0962] 1643 nets to route again.
   [INFO DRT-0199]   Number of violations = 7970.

These are the ECO session's own figures, at the extracted parasitics for
untouched nets. Its detailed route took 32 minutes for the first iteration
and left 7,970 violations, as many as a fresh route of a large region, so it
was stopped there; at that pace it would not have ended within the session.
TE1 has no result, and the top's misses stand as TS1 found them. Why the
ECO's route starts so far from the routed state has not been found yet,
and the stage's guard (no more violations than the base route) has not yet
been seen to fail on a bad case.
