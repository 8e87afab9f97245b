Top runs TN6 and TN7: hold repair at global route, aclk against clk at both corners
===================================================================================

TN6 tried one change against TN5: hold repair taken out of the tree stage
and made at global route, where the clock nets have routes. It was built
from synthesis on 8 threads (``OPU_TOP_CORES`` is now 8; TN5 used 4), on the
same RTL and tile views as TN5. It was not adopted, and the tree and
global-route hooks are back at TN5's version. The scripts of the trial are
not in the repository. TN7 then changed the ``aclk`` stages (below). This record also keeps TN5's detailed route and the
ECO stage's new clock slew step.

Cause that TN6 addressed
------------------------

At TN5's global route 207 box input paths missed setup by up to 93.8 ps,
each through three HB4xp67 delay cells (413 ps at the slow corner) that the
tree stage's hold repair had put on the input. With global-route parasitics
the box record registers sit within 10 ps of the mean clock arrival at both
corners, and the constraints then choose ``u_box_input.record_box[140]`` as
the port reference. No register on a port path lies outside the 44 ps
window. The delay cells were therefore judged on the tree stage's view of
the clock, where another register was the reference.

What happened
-------------

The first try repaired hold at global-route parasitics. OpenROAD aborted in
its first hold pass::

  terminate called after throwing an instance of 'std::runtime_error'
    what():  DRT-0073
  ...
  drt::FlexPA::updateDirtyInsts()
  grt::GlobalRouter::updateDirtyRoutes(bool)
  est::EstimateParasitics::updateParasitics()
  rsz::RepairHold::makeHoldDelay(...)

The router looks for access points of each new delay cell as soon as it is
made, before legalization, and one of them had none. The second try kept
the port reference from the routed clocks, repaired setup at global-route
parasitics, and repaired hold at placement parasitics inside an incremental
route. Hold repair found 6,046 endpoints under its margin and left
``u_control.mbist_start`` at -107.6 ps. At global route the top read:

=====================  ==============  ==============
figure                 TN5             TN6
=====================  ==============  ==============
tree, setup WNS        -79.4 ps        -25.8 ps
tree, setup TNS        -2.6 ns         -0.03 ns
global route, setup    -97.0 ps        -245.1 ps
global route, TNS      -6.5 ns         -32.0 ns
global route, hold     -21.9 ps        -119.4 ps
overflow               2               2
=====================  ==============  ==============

The tree stage was better without hold repair, as expected. At global
route every worst path is an ``aclk`` to ``clk`` crossing in the control
block with four to six delay cells on it, for example::

  832.0  832.0   clock network delay (propagated)      (aclk launch)
  114.6 1007.7 ^ hold14255/Y (HB4xp67_ASAP7_75t_R)
  138.1 1145.8 ^ hold14285/Y (HB4xp67_ASAP7_75t_R)
  ...
  683.8 1572.7   clock network delay (propagated)      (clk capture)
       -233.8   slack (VIOLATED)

The ``aclk`` tree is clk-aligned at the slow corner by a chain of 31 delay
buffers at its port, and a buffer chain scales more between the corners
than the ``clk`` tree does, whose delay is more wire. Mean arrivals of
TN6's registers, ``aclk`` less ``clk``:

==============================  ==========  ==========
parasitics                      slow        fast
==============================  ==========  ==========
placement, clock wires as M5    +26.1 ps    -43.3 ps
global route                    +51.7 ps    -30.1 ps
==============================  ==========  ==========

So ``aclk`` launches 30 to 43 ps early at the fast corner, hold repair buys
that back with delay cells, and at the slow corner, where ``aclk`` is 26 to
52 ps late, the same cells cost setup. In TN5 the crossings came out with
less skew and the box inputs led. The placement estimate of the ``clk``
tree itself is close to global route (mean 724.1 against 729.0 ps at the
slow corner, 98% of registers within 15 ps); with the clock wires as M6 or
M7 it reads 35 to 55 ps early.

Decision: hold repair stays in the tree stage. What the trial shows is that
the crossing between the two clocks needs an ``aclk`` tree that scales like
``clk``'s (delay from wire, spaced stages, rather than a chain of buffers
at the port), before hold repair can be made on either stage's view. That
is not done.

TN7: aclk balanced at both corners
----------------------------------

TN7 runs again from TN6's placement with hold repair back in the tree stage
and one change in the tree hook: ``aclk``'s delay stages are now of two
kinds, BUFx2 buffers at the port (gate delay) and BUFx12f stages that each
drive 40 um of wire into the die and back, and each round solves for the
mix that closes the gap to ``clk``'s mean at both corners. Where no mix can
(the gap's ratio between the corners lies outside both kinds'), one kind
centres the two gaps. The hook's own lines::

  opu_top: aclk stage at the port 27.3 / 15.1 ps, wire stage 49.9 / 28.2 ps (slow / fast)
  opu_top: aclk round 5, 1 wire and 0 port stages, clk less aclk -2.1 / 15.0 ps
  opu_top: clk mean arrival 716.5 / 460.2 ps, aclk 718.6 / 445.2 ps after 20 delay buffers

Even with 40 um of wire a stage scales by 1.77 between the corners against
1.81 for a buffer at the port, so the solver used only the wire kind. Two
trials of the hook came first: BUFx4 stages 50 um apart scaled as buffers at
the port did (24.2 / 14.1 ps against 27.3 / 15.1 ps), and BUFx12f stages with
a six-round limit stopped 23.1 / 27.7 ps short (34.0 / 30.4 ps at global
route). TN7 is the third. Mean arrival of ``aclk``'s registers less
``clk``'s, at global route:

======  ==========  ==========  ===========================================
run     slow        fast        aclk stages
======  ==========  ==========  ===========================================
TN5     +47.8 ps    -34.7 ps    buffers at the port (4 threads)
TN6     +51.7 ps    -30.1 ps    31 buffers at the port
TN7     -2.2 ps     -12.6 ps    20 stages of both kinds
======  ==========  ==========  ===========================================

The worst hold path across the crossing (``response_data`` into
``s_axi_rdata``) went from -9.2 ps (TN5) to -6.3 ps, with one endpoint
under zero. Setup, TNS and hold at global route are TN5's to the tenth of a
ps (-97.0 ps, -6.5 ns, -21.9 ps): the box inputs and ``upd_data`` lead, and
their branches are unchanged. The hook is adopted.

ECO: clock pins with slow edges
-------------------------------

Sign-off holds every clock pin to 60 ps of slew at the typical corner. On
TN5's global-route database, at the typical corner, 76 clock pins were over:

=========================================================  ==========  ==================================
pins                                                       worst       cause
=========================================================  ==========  ==================================
48 MBIST registers (``macro_active``, ``macro_data``,       175.2 ps    leaves of the MBIST gate's tree
``bank_addr``)                                                          spanning 120 um
8 intake register file clock pins                          86.7 ps     one BUFx4 delay stage driving both
4 clock gates (payload, span, done, a draw entry)           81.3 ps     ends of long branch wires
12 ``u_intake.done_first`` registers                        65.5 ps     leaf 45 um from its buffer
=========================================================  ==========  ==================================

At the slow corner the same pins read 1.0 to 1.05 times as much where wire
sets the slew and 1.5 times where a weak driver does, so the ECO stage now
reads slew at the slow corner and gives each group of pins over 55 ps on
a net (within 15 um of the group's first pin) a BUFx12f at its centre
(``opu_clock_slew_buffers`` in the ECO hook). On TN5's global-route
database it placed 37 buffers for 83 pins. It has not yet run on a routed
database.

TN5 detailed route and ECO
--------------------------

TN5 routed clean on 4 threads in 4 h 11 min of detailed routing (the stage
took 15,774 s). Violations after each iteration:

=========  =======  =====  =====  ===  ===  ===  ===  =====================
iteration  0        1      2      3    4    5    6    7 to 11
=========  =======  =====  =====  ===  ===  ===  ===  =====================
left       20,382   2,870  2,503  471  252  128  110  75, 29, 24, 24, 0
=========  =======  =====  =====  ===  ===  ===  ===  =====================

The ECO stage then read the routed top at the flow's extracted parasitics::

  [INFO FLW-0960] routed: setup -105.3 ps (TNS -4774.6 ps), hold -30.8 ps
  [INFO FLW-0972] 498 hold buffers on paths that miss setup made plain buffers.
  [INFO FLW-0960] after plain buffers for hold buffers on setup misses: setup -34.1 ps (TNS -419.6 ps), hold -35.6 ps
  [INFO FLW-0982] 36 clock buffers for 72 clock pins over 55 ps.
  [INFO FLW-0960] after clock slew buffers: setup -34.1 ps (TNS -433.7 ps), hold -56.0 ps

Swapping the hold buffers on setup misses for plain ones took the box input
class from -105.3 to about -34 ps, as expected from the global-route
reading. The clock slew step found 72 pins over 55 ps at the slow corner on
the routed database (83 at global route) and moved their arrivals enough to
take hold from -35.6 to -56.0 ps, which the endpoint hold step after setup
repair is there to mend.

The ECO's setup repair (sizing and threshold-voltage swaps only, all 130 to
134 violating endpoints, ``-repair_tns 100``) then printed its first line
and nothing more for 72 minutes on one core, and was stopped. A second
session on the same database with the clock slew step left out reached the
same repair after 17 minutes and had not printed its first line 18 minutes
later, so the new step is not the cause. TE7's whole ECO stage took 43
minutes. The cause was not found, and TN5 has no ECO database and no
sign-off run. TN7 (with the new ``aclk`` stages) routed clean on 8 threads in
11 iterations and 2 h 17 min of detailed routing (2,617, 629 and 363
violations after iterations 2 to 4; the stage took 8,576 s), and its final
stage (extraction and GDS) took 407 s. Its ECO was not run, since it would
meet the same setup repair.

Open points
-----------

- The ECO's setup repair on TN5's routed database does not finish its first
  pass (above). A smaller ``-repair_tns`` or a repair limited to the
  violating endpoints' cones are the first things to try.
- The box input registers spread by 27 ps at the fast corner within their
  own branch, and the 5% derates on the reference's and the register's
  clock paths (about 47 ps at the fast corner) come on top, so each box
  input needs about two delay cells for hold, which its setup can only just
  spare.
- ``aclk`` is still 2 to 13 ps early against ``clk`` at global route, since a
  stage of 40 um of wire scales between the corners almost as a buffer does.
- The top's detailed route took 4 h 11 min on 4 threads (TN5) and 2 h 17 min
  on 8 (TN7).
