Top run TN6: hold repair moved to global route, and TN5's detailed route
========================================================================

TN6 tried one change against TN5: hold repair taken out of the tree stage
and made at global route, where the clock nets have routes. It was built
from synthesis on 8 threads (``OPU_TOP_CORES`` is now 8; TN5 used 4), on the
same RTL and tile views as TN5. It was not adopted, and the tree and
global-route hooks are back at TN5's version. The scripts of the trial are
not in the repository. This record also keeps TN5's detailed route and the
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

TN5 detailed route
------------------

TN5 went on to detailed routing on 4 threads. Its first iteration left
about 12,000 violations after 71 minutes, and its second still had 14,183
at half way after 44 minutes more.
