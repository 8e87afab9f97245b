Late port registers: the top's ECO run again on F4 (FE7 to FE10), sign-off FS5 and FS6
=======================================================================================

FS4 on FE6 (the second ECO pass of run F4) failed sign-off's
``port_skew/func/SS/clk``: 21 of 833 port registers lay more than 5% of the
period (44.4 ps) after the mean clock arrival (690.5 ps), the farthest
``u_retire.g_result[4].read_q[0]`` at 742.7 ps. This record reads which
registers were late and why, gives the ECO step that mends it, the ECO run
again on F4's routed top with that step (FE7 and FE8), the last stage that
then mends setup and slew on the routed database (FE9 and FE10), and their
sign-offs.

The late registers on FE6
-------------------------
Read on FE6 with sign-off's slow parasitics and the functional constraints
in OpenROAD (scratch scripts, not kept), against F4's routed base before the
ECO (its own extraction). Sign-off's mean is the mean clock arrival over all
of ``clk``'s registers (``mean_clock_arrival``, 690.5 ps on FE6); the 833
port registers alone average 683.8 ps.

- ``u_intake.done_first[0..11]``, ``u_reset.tap_n[0]``,
  ``u_box_input.box_ready``, ``u_update_path.upd_ready`` and
  ``u_update_path.pin_valid`` (16): 738.5 to 740.8 ps on F4's base, 739.6
  to 741.3 ps on FE6. They are the ungated registers of ``clk_regs``, behind
  18 delay buffers of the tree builder (``delaybuf_58_clk`` to
  ``delaybuf_75_clk``).
- ``u_retire.g_result[4].read_q[0..4]`` (5): 722.9 to 723.2 ps on the base,
  742.4 to 742.7 ps on FE6, behind the pointer gate, whose clock pin the
  ECO's clock slew buffer ``eco_clock_slew_9`` (BUFx12f, 28.4 ps) took over.

- The tree stage leaves the 16 ungated port registers about 50 ps after the
  mean. In F3 the same branch sat at 739.9 ps (FS3's farthest register,
  ``u_reset.tap_n[0]``) against a mean of 696.8 ps, 43.1 ps late and inside
  by 1.3 ps; F4's mean is 6.3 ps earlier.
- The ECO's clock slew step put a BUFx12f in front of six clock pins of
  ``delaynet_51_clk`` (61.7 ps of slew), the pointer gate of
  ``g_result[4]`` among them, and so clocked its registers 19.5 ps later.
- The response gate's registers (``u_control.response_data[*]``) sat at
  729.7 to 731.2 ps, inside by 3.7 ps.
- The ECO bounded early port registers (its port-window step) and the clock
  gates' delays, but no step bounded late ones.

The mend
--------
Commit e876a76 adds a step to ``flow/opu_top/eco.tcl`` after the clock slew
buffers. Each port register later than the window's end less 10 ps gets its
clock one buffer earlier: the lowest tree buffer above it that drives at
most two pins (then, failing that, one that drives more) and has only
registers and clock gates below hands its loads to its own driver and goes.
A buffer that the ECO made is kept. The step is taken only where the port
registers below stay inside the window's start by 10 ps, the paths into the
registers and gates below keep 5 ps of setup, and their clock pins stay
under 50 ps of slew at the slow corner; else the loads go back. It holds for
any branch that the tree or the ECO leaves late, not for these registers
alone.

On a copy of FE6 with sign-off's slow parasitics it took out four buffers
and left the port registers from 660.0 to 716.7 ps against the mean
690.3 ps.

The ECO run again (FE7, FE8)
----------------------------
``OPU_TILE_ABSTRACT_FROM=eco make top-eco`` on 14 threads at commit e876a76,
from F4's routed base, which stayed (its stages' keys unchanged). Pass 1
(FE7) took 2,545 s; pass 2 (FE8) took 4,523 s with one DRT-1231 rerun, on
``u_intake.g_draw[44].draw[10]``'s SI pin, as in F4's first pass.

The step's work:

- Pass 1 (21 port registers within 10 ps of the window's end or after it):
  ``clkbuf_0_clk_regs`` (25.2 ps) out, 19 registers from 739.8 to 715.8 ps;
  ``clkbuf_1_0__f_u_retire.g_result[4].pointer_clk`` (24.5 ps) out, 6
  registers from 726.5 to 702.3 ps. Kept: the pointer gate's
  ``clkbuf_0`` (the gate would drive both leaves at 113.7 ps of slew) and
  ``delaybuf_50_clk`` (218 registers below, one with 30.3 ps of setup
  against a 28.8 ps step).
- Pass 2 (19 within the margin): both leaf buffers of the response gate out
  (25.7 and 27.2 ps), 26 registers from about 730 to 704 ps; its
  ``clkbuf_0`` kept (114.5 ps of slew).

===========================================  ==========  ==========  =========
ECO reading                                  setup (ps)  TNS (ps)    hold (ps)
===========================================  ==========  ==========  =========
pass 1, routed base                          -33.3       -364.8      -23.7
pass 1, after the late-register step         -38.0       -367.8      -48.6
pass 1, before its route                     +5.3        0           -4.0
pass 2, routed FE7                           -100.2      -2,872.6    -36.0
pass 2, before its route                     +0.5        0           +1.7
===========================================  ==========  ==========  =========

A partial sign-off of FE8 (``signoff run signoff/opu_top.toml -j 8 --only
slack,clocks --out build/signoff/opu_top.partial``, with the FS4 pending
list) read the port-register window met, so the pending row was unused, and
setup -4.8 ps on 2 endpoints (-8.5 ps in all), both from the intake macro
``u_intake.g_slice[7]``'s read data into ``u_dispatch.g_edge[3]``'s
``hold_rows`` through RVT XOR and XNOR cells; hold +1.9 ps.

The last stage (FE9, FE10)
--------------------------
FE8's setup miss came from the route: pass 2 read +0.5 ps before it.
Commit d00b50e adds a stage after the passes, ``flow/opu_top/eco_vt.tcl``,
keyed on the ECO's key and its own script, which starts from the second
pass's results kept in ``pass2/``. It swaps cells on the worst path of each
endpoint under 5 ps of setup to the next faster flavour in place, longest
delay first, keeping a swap only where the endpoint gains and the worst hold
at every corner stays at or above the lower of its start and 3 ps. Its
timer, reading FE8 as the ECO does (6_final.spef at each corner), gave
sign-off's figures: setup -4.8 ps (TNS -8.5 ps), hold +1.9 ps. Eight swaps
(RVT to LVT, and one BUFx2 LVT to SLVT) gave +5.2 ps with hold unchanged,
in 304 s with ORFS's final views (FE9).

FS5, ``signoff run signoff/opu_top.toml -j 8 --record`` on FE9,
with the setup and port-register rows taken out of ``signoff/pending``, about 27 min::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 8 pins over; worst _33519_/A1 0.3238 ns (at most 0.32)
           fail slew/shift/FF: the same
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL opu_top (not signed off): 28 passed; failed: electrical
   figures: cell_area_um2=6570.8 wire_length_um=9.3798e+05 power_mw=113.39
            setup_slack_ns=0.005202 hold_slack_ns=0.001906

The eight pins are loads of ``net12715``, a select net of 112 NAND2x1 and
OA211x2 inputs driven by the placement buffer ``place12718``. In FE6 it was
a BUFx16f at 317.8 ps at the fast corner; the second pass's slew step made
it a BUFx24 before the route, and the net, routed again, read 323.8 ps.
Both wire-dominated: an SLVT BUFx24, tried in the stage, gave 322.4 ps. The
stage therefore gives such a driver a twin of its own master on the same
input net, beside the farther half of its loads, and routes only the nets
that this changes (FE10).

FE10 and FS6
------------
``OPU_TILE_ABSTRACT_FROM=eco make top-eco`` at commit 8d3a721 kept the
passes (their key unchanged) and ran the last stage from ``pass2/`` in
1,697 s with ORFS's final views: the same 8 setup swaps, ``place12718`` to
SLVT (323.8 to 322.4 ps), and a twin ``eco_slew_twin_0`` (BUFx24 SLVT) for
56 of its 112 loads. The route of the 7 changed nets ended with no
violation.

FS6, ``signoff run signoff/opu_top.toml -j 8 --record`` on FE10 (about
26 min)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed (267 of 1,333 windows)
   SIGNOFF PASS opu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: cell_area_um2=6571.2 wire_length_um=9.3801e+05 power_mw=113.39
            setup_slack_ns=0.005106 hold_slack_ns=0.001982 timed_endpoints=45088

===============================  ======================  ======================
figure                           FS4 (FE6)               FS6 (FE10)
===============================  ======================  ======================
port registers outside the       21 of 833, the          none at any corner
window, slow corner              farthest 52.2 ps late
farthest port register, slow     ``g_result[4].read_q    ``u_update_path.pin_
                                 [0]`` +52.2 ps          data[80]`` -30.6 ps
farthest, typical / fast         32.6 / 25.1 ps          25.7 / 25.2 ps
mean clock arrival, slow         690.5 ps                690.8 ps
setup, slow corner               -1.6 ps, 1 endpoint     +5.1 ps
hold, worst                      +2.2 ps                 +2.0 ps (fast)
worst slew (limit 320 ps)        317.8 ps (fast)         312.2 ps (slow)
IR drop, VDD / VSS               1.05% / 1.09%           1.05% / 1.08%
cell area                        6,573.4 um2             6,571.2 um2
power                            113.41 mW               113.39 mW
wire length                      938,000 um              938,010 um
DRC, LVS, equivalence,           pass                    pass
gate-level MBIST
===============================  ======================  ======================

``signoff/pending`` keeps only the flat-timing row, with FE10's figures;
FS6 read no pending row unused.

``make handoff HANDOFF_FROM=`` on FE10 and the tile's ECO wrote every view,
and its read-back passed at both levels (899 and 686 signal pins, 1,647 and
1,356 arc sets, as before) with the functional SDC check.

Own checks on FE10
------------------
- ``make scan-shift-top`` passes: 16 chains, 53,743 of 53,743 scan flops.
- ``clock-gates`` (top 99.62%), ``slvt-share`` (top 6.8%) and
  ``macro-enables`` pass.
- ``clock-window`` passes: the ``aclk`` port edge may lie from 28.4 ps
  before to 12.8 ps after the ``clk`` port edge (fast corner; slow -47.8 to
  +73.0, typical -37.9 to +38.1 ps).
- ``make flat-timing`` fails: func setup -66.9 ps at the slow corner on 9
  endpoints (the worst again the broadcast's wake register into
  ``g_tile[3]``'s wake register, the next a scan link into a tile's scan
  input at -33.4 ps, then top input ports from -6.1 ps), func hold -0.7 ps
  at the fast corner on 4 ``upd_data`` endpoints. On FE9 it had read -66.7
  ps over 6 endpoints and hold +0.6 ps; on FE6 -66.9 ps over 9 and -0.8 ps
  over 9. The top's input ports into the registers that the late-register
  step moved earlier (``upd_done_draw[6]`` into ``done_first[6]``, -4.1
  ps) read worse there, against the session's mean with the tiles; sign-off
  meets them against the top's mean.
- ``power-ratio`` and ``ir-maps`` were not run (still TE7's).

CI rehearsal
------------
``.ci/run`` in a fresh clone of commit ee41bf3 with an empty HOME and
``build/``, at low priority beside FS6: 7 of 7 in 28 min.

Notes
-----
- Commit ee41bf3 changes a comment of ``flow/opu_top/pdn.tcl`` only, after
  this layout was made at commit 8d3a721. The stages are keyed on file
  content, so ``make`` lays the top out again from its floorplan there; no
  run has been made at that commit.
- The late-register step measures at the slow corner only; FS6's typical
  and fast figures come out inside with 18.7 and 19.2 ps to spare.
- The last stage's twin makes it route; its slew swap of ``place12718``
  stays, though the twin did most of the work.

Open
----
- Flat timing, as above.
- The tile's grid has the same rail-end pattern (up to 2.9 um past the
  last via); the tile passes its 0.8% share and its grid was not changed.
- The tile's ECO holds port registers within 30 ps of the mean both ways,
  so the late-register gap does not occur there.
