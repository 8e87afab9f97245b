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
left 15,028 violations after its first iteration (20 min).
