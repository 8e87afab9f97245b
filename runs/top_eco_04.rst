Top ECO after FS1: wire on the new nets, early port registers, typical corner
=============================================================================

FS1, the sign-off of FE1 (``runs/top_eco_03.rst``), failed on setup
(-181.1 ps at the slow corner, 271 endpoints), hold (-39.6 ps at the fast
corner, -0.2 ps at the typical one), 14 slew pins and 8 early port
registers. The ECO itself had read +1.4 ps of setup and +3.9 ps of hold
before its route. Every FE1 database was lost with its machine before the
paths could be read further, so the changes below rest on FS1's reports as
recorded and on trials on the tile's placed and clock-tree databases of the
rebuild (commit ed69f0d, 2 threads each) and a trial on the top's
global-route database. None of them has run on a routed top yet.

Delay cells and their output nets
---------------------------------
``insert_buffer -load_pins`` without ``-location`` put an HB1xp67 in front of
a register's D pin exactly at the pin (22.106, 88.587 um, the pin's own
place), so the cells of FS1 did not start far from their pins. What the ECO
missed is the wire that each new net gets. A new net has no extracted
parasitics, so the timer gives it none. On the tile, an HB1xp67 with a bare
output net read this at the slow corner, and then with ``set_load 5`` on
that net:

==========================  =============  ===========
output net                  delay (ps)     slew (ps)
==========================  =============  ===========
bare                        30.6           18.4
5 fF (``set_load``)         70.5           122.6
==========================  =============  ===========

The 5 fF case is FS1's cell at ``g_tile[3]``'s ``addr_in[7]`` (5.17 fF,
121.2 ps). Chains of such cells, each cell a stage, lose tens of ps each.

Fix (commits ed69f0d to 7661f4e): after each hold round and each setup
recovery the new and resized cells are legalized, and every net that the ECO
made gets a load of its half-perimeter wire plus a fifth, at the platform's
0.173 fF/um (clock nets 0.145 fF/um). Setup recovery then judges the delay
cells with that wire, and the final report before the route lists the slew
and capacitance violators. On the tile's placement, 200 register inputs with
three HB1xp67 each legalized within 1.4 um and gave 600 new nets their
loads (``FLW-0987``, longest 2.3 um).

Early port registers
--------------------
FS1 found 8 of 833 port registers more than 44.4 ps before the mean clock
arrival, the worst ``u_control.span_y[0]`` at 675.9 ps against 726.3 ps. The
span registers sit behind ``u_span_gate`` in the control column, near the
clock root. A new step after the clock gates' one puts BUFx4 buffers (27 ps
each at the slow corner) in front of the clock gate of such registers, or in
front of the register's own clock pin when no gate drives it. The number of
buffers brings the earliest port register into the window with 10 ps to
spare, as far as the latest port register behind the same gate and the
setup slack of the paths that its registers launch allow. On the tile's
clock-tree database, with a window and step shrunk to force it, the step
grouped 14 registers, added buffers to 13 and moved each by about 25 ps a
buffer. Hold at the delayed registers is left to the hold repair that
follows.

Typical corner
--------------
The ECO timed the slow and fast corners only, and FS1's one typical-corner
hold miss (-0.2 ps, ``u_mbist.macro_active[2]`` into
``u_update_path.g_column[2].data[53]``'s scan input) was not seen. The ECO
now loads the kit's TT libraries with the tile's typical view as a third
corner, so hold repair works on the worst of three.

Trial on F2's global-route database
-----------------------------------
The ECO script of commit 83d4e2d, stopped after its last legalization, ran
on F2's global-route database with parasitics estimated from placement
(``estimate_parasitics -placement -spef_file``) in place of the extracted
ones, 3 threads, 25 minutes. It is a test of the script's steps, since the
figures rest on estimated wire and on a database before detailed routing.
Every step ran through. Its own reports:

=================================================  ==============  ==============  ==========
step                                               setup (ps)      TNS (ps)        hold (ps)
=================================================  ==============  ==============  ==========
parasitics read                                    -125.0          -14,577.8       -124.2
after macro clock trims                            -77.1           -3,182.9        -124.2
after setup repair                                 -77.6           -624.1          -124.2
hold round 1, legalized, new nets' wire            -123.7          -10,908.2       -70.5
setup recovery 1                                   -77.6           -622.9          -70.5
hold round 2                                       -78.8           -780.1          -37.6
setup recovery 2, last legalization                -77.6           -622.9          -37.6
=================================================  ==============  ==============  ==========

Hold round 1 put 5,273 delay cells at endpoints and 310 upstream, and 5,729
new nets took their estimated wire (the longest 204.3 um). Setup recovery 1
made 558 cells smaller and took 57 out. The slew list before the route
named two pins (``g_tile[1].u_tile/rst_n`` at 388.8 ps, ``sram_clock_1/A``
at 345.1 ps). The early port registers' step of that commit buffered 74
registers one by one with 90 buffers, and left ``u_control.span_y[0]``
because a path that it launches already missed setup (-14.4 ps). The step
now delays the clock gate or clock buffer over a group where only registers
lie below it (commit 390a6be): on the same database it moved 73 registers
with 25 buffers.

FE2: the ECO on F2's routed top
-------------------------------
``make top-eco`` started on F2's routed top at commit 05bd982 (the script of
390a6be), on 14 threads, at once after the final stage. The grid was built
again with its 115,025 shapes below M8 unchanged, and the edits took 21
minutes. Its own reports at the slow, fast and typical corners, each with
the extracted parasitics read again and the new nets given their estimated
wire:

=================================================  ==============  ==============  ==========
step                                               setup (ps)      TNS (ps)        hold (ps)
=================================================  ==============  ==============  ==========
routed (F1: -111.1, -4,721.7, -25.5)               -111.0          -4,703.5        -25.5
hold buffers on setup misses made plain (482)      -35.7           -383.6          -33.7
early port registers (8 in 3 groups)               -35.7           -383.6          -33.7
clock slew buffers (36 for 72 pins)                -35.7           -406.6          -55.4
parasitics read again                              -35.7           -429.5          -61.4
macro clock trims (6 buffers)                      -35.7           -330.2          -61.4
setup repair                                       +1.4            0.0             -61.4
hold round 1 (2,290 at endpoints, 65 upstream)     -48.5           -566.4          -43.0
setup recovery 1 (40 smaller, 4 out)               +1.4            0.0             -43.0
hold round 2 (3 at endpoints, 13 upstream)         -42.7           -42.7           +4.1
setup recovery 2 (3 smaller, 1 out)                +1.4            0.0             -18.8
last legalization                                  +1.4            0.0             -18.8
=================================================  ==============  ==============  ==========

The port registers' step moved exactly the span registers of FS1 and the
control block's acknowledge register, for example::

   [INFO FLW-0989] clkbuf_1_1__f_u_control.span_clk: 4 registers, 1 buffers, u_control.span_x\[0\]$_SDFFE_PP0P_ now at 695.4 ps against the mean 714.5 ps.

With the new nets' wire, the first hold round reads setup -48.5 ps where
FE1's bare-wire reading had stayed positive. Setup recovery then takes that
back. The two rounds end with hold 18.8 ps short: the last recovery made
three delay cells smaller and took one out, and hold went from +4.1 to
-18.8 ps. Seventeen pins are listed over
320 ps of slew before the route, up to 353.5 ps. Most are update-path data
registers' QN outputs and the repair buffers that they drive
(``u_update_path.g_column[3].data[213]``, ``wire19846``), and scan inputs
behind them. The detailed route of FE2 was still running when this record
was written. Its result and a sign-off FS2 belong to a later record.

Open
----
- FE2 is the first run on a routed top. Its route, its sign-off and the own
  checks on it are still to come.
- Hold after the last setup recovery (-18.8 ps before the route). The loop
  needs a last hold pass that may use only cells that setup can take, or
  the hold paths that setup binds need another fix.
- The 17 slew pins before the route. Slew is not repaired after the hold
  rounds.
- FS1's hold misses at the fast corner (update-path data into the MBIST
  registers' scan inputs) were read +3.9 ps by the ECO, and their cause after
  the route is not known.
