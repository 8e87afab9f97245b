Top ECO in rounds, with the parasitics read again, on the fresh-clone build
===========================================================================

Trials on TN7's ECO checkpoints (``flow/opu_top/eco.tcl`` steps run alone
from databases written by TN7's ECO session, 2 threads each), then the ECO of
commit 5d27aa8 on the fresh-clone build F1 (run FE1, 8 threads), its sign-off
and the project's own checks.

Trials on TN7's checkpoints
---------------------------
The checkpoints are TN7's ECO session before setup repair and after it. Each
trial reports worst setup and hold as the trial's own timer read them, and
then with the extracted parasitics read again.

=====  ==========================================================  ==============  ==============
trial  what changed                                                setup (ps)      hold (ps)
=====  ==========================================================  ==============  ==============
j, k   macro endpoints go straight to upstream cells, nearest       -4.4            -45.7
       first, up to 3; no ``remove_buffers`` (k: a setup-breaking
       first cell taken out by the timer's netlist edits, never
       needed)
l      j's database with the parasitics read again                  -25.6           -38.4
m      up to 6 cells upstream, two rounds, parasitics read again    -79.7           -12.9
       after each
n      macro clock trims, then setup repair (from before setup      +1.4            -61.4
       repair)
p      as n and m, with the parasitics of each cut net estimated    -112.2          -8.7
       from placement (``est::set_parasitics_src placement``)
r, s   setup guards of 90 ps at macro pins and 30 ps elsewhere,     -42.1           -38.2
       3 cells at most, upstream only on nets of 4 (s: 1) loads
t      r with setup recovery after each round                       +0.9            -38.2
u      t without the load limit, upstream at the pin with the       +1.4            +3.9
       most setup slack
=====  ==========================================================  ==============  ==============

What they showed:

- The STA-2300 abort of the last session came with ``remove_buffers``. No trial
  without it aborted, and trial v took 21 delay cells out of u's database
  through ``disconnect_pin``, ``delete_instance``, ``delete_net`` and
  ``connect_pin`` and read the parasitics again without an abort.
- A net that gains a cell loses its extracted parasitics in the timer, which
  then times it as a bare wire. In p, a chain of five HB4xp67 and one HB2xp67
  behind ``u_update_path.g_column[1].data[64]`` (its output net 20.2 fF, 191.6
  ps of slew at the slow corner) took 669.5 ps at the slow corner with the
  parasitics read again (the first cell alone 167.4 ps), and bank 5's write
  data missed setup by 112.2 ps. The repair had placed the chain on the
  bare-wire timing.
- Estimating the cut nets from placement (p) did not help, and
  ``est::estimate_parasitic_net`` called in a session without a resizer
  command before it stopped OpenROAD with a segmentation fault (trial q).
- Reading the parasitics file again gives a cut net its extracted wire back,
  which is what the router keeps where the cell sits at the old pin. So the
  committed repair works in rounds: a round of delay cells, the parasitics read
  again, the delay cells on paths then under 5 ps of setup slack stepped down
  or taken out, the parasitics read once more, and a second round.
- The read enables of intake slices 0, 1 and 5 need upstream cells on the
  MBIST controller's side of their AO21: with a limit on the loads of the net
  that takes the cell (t) they stayed at -38.2 ps.
- The macro clock trims (n) bring setup repair from -4.4 to +1.4 ps. Slice 7's
  second buffer (``sram_clock_36``, driving both its clock pins) kept its
  flavour: the trim keeps a flavour only where it raises the worse side with
  the clock pins within 55 ps of slew, and which of the two conditions held
  it back was not read.

The ECO on the fresh-clone build (FE1)
--------------------------------------
F1 is the fresh clone of commit c39f0bb from the last record, with the tile
built through its ECO and signed off, and the top built through its final
stage. It was pulled to the commits below, and ``make top-eco`` ran in it
with ``OPU_TILE_ABSTRACT_FROM=eco`` in the environment, as ``make signoff``
sets it. Every earlier stage was kept on its key. Two slips on the way:

- The first start gave the variable on the command line. The top's ``vars``
  then carry it, so the top's synthesis key changed and synthesis started
  again; it was stopped. A second start with the variable given the same way
  also ran the top's floorplan again, because the first start had removed the
  synthesis key. With the variable in the environment (as ``make signoff``
  gives it), synthesis and floorplan ran once more (143 s and 130 s) and the
  placement key matched again, so placement, tree, routes and final were kept.
  The abstract views were the same bytes as the main checkout's.
- ``make channels`` read a placed DEF that only the placed top's own checks
  write, so in the fresh clone it stopped on the missing file. Commit 68a08b2
  makes it depend on them, and it then passed (die 425 x 300 um, control
  column 55.58 um, spine 117.56 um, 899 pins).

First session (commit 5d27aa8, 8 threads): the edits read as on the
checkpoints (next table). Detailed routing took 45 min for its first
iteration (14,973 violations) and left 1,416 after the second. It then stopped in the third with
DRT-1231 on ``u_intake.g_draw[32].draw[5]``'s scan enable, the same pin as
in TN7's ECO, and the flow's retry started the session again. That session
was stopped, and commit 0a42449 lists the pin in
``flow/opu_top/eco_reroute.txt``, whose nets the ECO routes afresh from the
start. The ECO then ran again on 14 threads (``OPU_TOP_CORES=14`` in the
environment; the flow's default is 8) to save time.

.. code-block:: text

   routed (base parasitics)                 setup -111.1 ps (TNS -4,721.7 ps)  hold -25.5 ps
   after plain buffers on setup misses      setup  -35.7 ps (TNS   -383.6 ps)  hold -33.7 ps
   after clock slew buffers                 setup  -35.7 ps (TNS   -406.6 ps)  hold -55.4 ps
   parasitics read again                    setup  -35.7 ps (TNS   -429.5 ps)  hold -61.4 ps
   after macro clock trims                  setup  -35.7 ps (TNS   -330.2 ps)  hold -61.4 ps
   after setup repair                       setup   +1.4 ps (TNS      0 ps)    hold -61.4 ps
   hold round 1 (2,294 cells at endpoints, 65 upstream), read again
                                            setup  -42.1 ps (TNS   -301.6 ps)  hold -43.6 ps
   setup recovery 1 (32 cells smaller), read again
                                            setup   +1.4 ps (TNS      0 ps)    hold -43.6 ps
   hold round 2 (12 upstream), read again   setup   +1.4 ps (TNS      0 ps)    hold  +3.9 ps
   setup recovery 2 (none needed)           setup   +1.4 ps (TNS      0 ps)    hold  +3.9 ps
   3,042 new, moved or resized cells and 5,839 beside them; 8,762 nets routed again

Trims (input / output setup of the macro, before -> after):

.. code-block:: text

   u_intake.g_slice[1]  73.8 / 7.5   -> 61.0 / 21.7   eco_clock_slew_8 L -> SL
   u_intake.g_slice[2]  70.0 / -18.0 -> 43.0 / 11.8   eco_clock_slew_7 L -> SL, clock_delay_81 L -> SL
   u_intake.g_slice[3]   6.1 / 55.1  -> 11.2 / 49.2   sram_clock_28 L -> R
   u_intake.g_slice[4]  -0.1 / 33.3  -> 11.2 / 20.0   sram_clock_31 L -> R
   u_intake.g_slice[7] -11.0 / 13.2  -> -5.2 / 6.3    sram_clock_37 L -> R

Second session (commit 0a42449, 14 threads): the edits read exactly as above
(8,762 nets routed again, one more for the listed pin). Its detailed route
left 15,028 violations after its first iteration (20 min) and 1,416 after the
second, and stopped in the third with DRT-1231 on
``u_box_input.record_box[113]``'s scan input, a net the ECO did not touch.
The flow's retry ran a third session with both pins listed (8,763 nets):
1,401 violations after the second iteration, 1,056 after the third, 89 after
the fourth, and none after the eighth. The ORFS final stage then wrote the
ECO's views. The ECO stage took 10,895 s over its three sessions. Commit
324ead9 adds the second pin to ``flow/opu_top/eco_reroute.txt``.

Sign-off FS1
------------
``signoff run signoff/opu_top.toml -j 8 --record --out
build/signoff/opu_top.fe1`` on FE1 in the fresh clone (59 min), with the pending list
of commit 0a42449 (which still described TS3). Its verdict is SIGNOFF FAIL.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 14 pins over; worst place12211/A 0.3927 ns (at most 0.32), eco_hold_21214/A 0.3927 ns
           fail slew/func/TT: 6 pins over; worst place12211/A 0.3491 ns
           fail slew/func/FF: 6 pins over; worst eco_clock_slew_26/A 0.3415 ns, wire13968/A 0.3334 ns
           (the same in the shift mode)
   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.18109 ns (at least 0), u_mbist.bank_addr[7]$_SDFFE_PP0P_/QN to
             g_tile[3].u_bank.u_ram/addr_in[7]; 271 of 22479 endpoints miss, by 6.553 ns in all
           fail hold/func/TT: -0.000156 ns, u_mbist.macro_active[2]$_SDFFE_PN0P_/QN to
             u_update_path.g_column[2].data[53]$_DFF_P_/SI; 1 of 22479 endpoints miss
           fail hold/func/FF: -0.039614 ns, u_update_path.g_column[2].data[152]$_DFF_P_/QN to
             u_mbist.macro_data[6]$_SDFFE_PP0P_/SI; 26 of 22479 endpoints miss, by 0.2979 ns in all
   FAIL  clocks       15 of 17 items passed
           fail port_skew/func/SS/clk: 0.050477 ns (at most 0.044444), u_control.span_y[0]$_SDFFE_PP0P_/CLK at 0.6759,
             mean 0.7263; 8 of 833 port registers over
           fail pending/slew/*: nothing fails under the pending row opu_top:clocks:slew/*: remove the row
   PASS  placement, size, structure, grid, design, equiv, crossings, parasitics, corners, bench, coverage,
         power, macros, gatesim (24 of 24), rtl, ir, lvs, routing, exceptions, constrained, sdc, mutants, drc,
         levels, goals
   SIGNOFF FAIL opu_top (not signed off): 25 passed; failed: clocks; open: slack, electrical

The worst setup path, from ``setup.rpt`` at the slow corner, shows why the
ECO's +1.4 ps did not hold: the delay cells that it placed on the MBIST
paths into the macros now carry the wire to the macro pin.

.. code-block:: text

   u_mbist.bank_addr[7]$_SDFFE_PP0P_/QN   (SDFHx1)    114.0 ps  0.9896
   eco_hold_22203/Y   (HB4xp67)                        146.6 ps  1.1362
   eco_hold_22204/Y   (HB3xp67)                         97.7 ps  1.2340
   _41981_/Y (INVx3), place10733/Y, place10732/Y, _42456_/Y (AO21x1), place9729/Y
   eco_hold_21777/Y   (HB1xp67, 5.17 fF, 121.2 ps slew) 127.2 ps  1.6956
   g_tile[3].u_bank.u_ram/addr_in[7]                               1.6962  required 1.5151, slack -181.1 ps

The ECO reads the parasitics again so that a net cut by a delay cell keeps
its extracted wire, but the delay cell at the macro pin now drives 5.17 fF,
so the route put wire on the cell's output net, which the ECO timed bare, and
a weak HB1xp67 drives it. Where ``insert_buffer`` placed these cells against
their pins was not read. The next ECO has to place each delay cell at the pin
it delays (or time the new net with an estimate of its wire), and judge on
the parasitics of its own route before it is signed off.

The project's own checks on FE1 (``make -k scan-shift-top clock-gates
slvt-share clock-skew flat-timing power-ratio ir-maps`` and, before the ECO,
``make -k scan-shift-tile tile-utilization xreset macro-enables channels``,
in the fresh clone):

.. code-block:: text

   scan shift, tile       4 of 4 chains, 5,826 of 5,826 scan flops       PASS
   scan shift, top        16 of 16 chains, 53,742 of 53,742 scan flops   PASS
   tile utilization       58.1% (58.0 +/- 2.0)                           PASS
   four-state reset       both levels, every sequence                    PASS
   macro enables          none without an access (idle, workload)        PASS
   channels               die 425 x 300 um, 899 pins, as planned         PASS (after 68a08b2)
   clock gates            tile 99.95% (5,823 of 5,826), top 99.64% (7,108 of 7,134)   PASS
   SLVT share             tile 16.3%, top 4.9%                           PASS
   clock skew             figures only                                   PASS
   flat timing            func setup -181.1 ps (slow), hold -39.6 ps (fast); shift met   FAIL

``make power-ratio`` and ``make ir-maps`` were started on FE1 after flat
timing, and had not finished when the session ended; their figures in the
README are still TE7's.
