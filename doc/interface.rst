Quiraing-OPU interface
======================

This document gives what is seen at the ports and registers of both levels:
every port, the handshakes, the register map, the behaviour across resets,
and the outcome wherever two requests meet on one address or resource. The
operation behind it is in the specification.

All inputs are sampled and all outputs launched on rising edges. A transfer
on a valid/ready interface takes place at a rising edge at which both valid
and ready are high. Once valid is high it stays high, with its data unchanged,
until the transfer. Ready may depend on nothing but the unit's own state.

Top level, ``opu_top``
----------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  =====  ===================================================
port             dir  width  description
===============  ===  =====  ===================================================
``clk``          in   1      core clock, 1.125 GHz
``rst_n``        in   1      core reset, active low, synchronous to ``clk``
``aclk``         in   1      AXI clock, ``clk`` divided by 2, edges aligned
``aresetn``      in   1      AXI reset, active low, synchronous to ``aclk``
``test_mode``    in   1      scan test mode, 0 in functional operation
``scan_en``      in   1      scan shift enable, 0 in functional operation
``scan_in``      in   16     scan chain inputs
``scan_out``     out  16     scan chain outputs
===============  ===  =====  ===================================================

Box input (``box_*``, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  ==================================================
port            dir  width  description
==============  ===  =====  ==================================================
``box_valid``   in   1      a query is offered
``box_data``    in   448    the query's box, format in the specification
``box_ready``   out  1      the unit takes the query at this edge
==============  ===  =====  ==================================================

``box_ready`` is a register on the ungated ``clk``. It is low while the intake
holds 64 queries, while a core reset is in effect (see Resets), while MBIST
runs, and for two cycles after a ``MBIST_CTRL.START`` request that the unit
keeps (see Registers). At least 60 queries can be accepted while none is released.

Predicate (``pred_*``, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  ================================================
port              dir  width  description
================  ===  =====  ================================================
``pred_valid``    out  1      a predicate is offered
``pred_tag``      out  12     the query's tag
``pred_visible``  out  1      1 if any texel of the box can be visible
``pred_ready``    in   1      the front end takes the predicate at this edge
================  ===  =====  ================================================

``pred_tag`` and ``pred_visible`` keep the last predicate's values while
``pred_valid`` is low. They are undefined before the first predicate and may
change at the edges from F to R+4 of a core reset (see Resets), which drops
the predicate that was being formed.
Predicates come in the order in which the queries were accepted, exactly one
for each accepted query, except for queries dropped by a core reset.
``pred_visible`` is 0 for a box that covers no block of the screen. With
``pred_ready`` held low the unit goes on accepting queries until its queues
are full, and loses none.

Block updates (``upd_*``, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ==============================================
port                dir  width  description
==================  ===  =====  ==============================================
``upd_valid``       in   1      a block update is offered
``upd_level``       in   3      pyramid level, 0 to 6
``upd_x``           in   6      block column at that level
``upd_y``           in   5      block row at that level
``upd_data``        in   256    the block, texel (i, j) at bits 16·(4j+i)
``upd_ready``       out  1      the unit takes the update at this edge
``upd_done_draw``   in   12     completed draws modulo 4096, a level signal
==================  ===  =====  ==============================================

``upd_ready`` is a register on the ungated ``clk``. It is high except while a
core reset is in effect, while MBIST runs and for two cycles after a
``MBIST_CTRL.START`` request that the unit keeps, so an update can be taken
every cycle. An update
replaces the whole block. An update with a level above 6, or with a column or
row outside that level's block grid, is taken and discarded.

``upd_done_draw`` is 0 after reset, when no draw is complete. The back end
advances it past draw d only after the last update of draw d has been taken.
It may lag the oldest waiting query by at most 2,047 draws, and must not lead
the draw of a waiting query, or of a query offered on ``box_*`` and not yet
taken, by 2,048 or more (see Ordering in the specification). It may lead
the draw of a taken query by 2,048 or more from the 64th edge after the
later of two edges: the edge that took the query and the first edge that
sampled its draw complete. It may change by any amount from one cycle to
the next.

After power-up the pyramid is undefined, so the depth back end must write
every block that a query covers, or MBIST must run, before that query.

Control (``s_axi_*``, ``aclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AXI4-Lite slave with 12-bit addresses and 32-bit data.

===================  ===  =====  ============================================
port                 dir  width  description
===================  ===  =====  ============================================
``s_axi_awvalid``    in   1      write address valid
``s_axi_awready``    out  1      write address ready
``s_axi_awaddr``     in   12     write byte address
``s_axi_awprot``     in   3      ignored
``s_axi_wvalid``     in   1      write data valid
``s_axi_wready``     out  1      write data ready
``s_axi_wdata``      in   32     write data
``s_axi_wstrb``      in   4      byte strobes
``s_axi_bvalid``     out  1      write response valid
``s_axi_bready``     in   1      write response ready
``s_axi_bresp``      out  2      always OKAY (0)
``s_axi_arvalid``    in   1      read address valid
``s_axi_arready``    out  1      read address ready
``s_axi_araddr``     in   12     read byte address
``s_axi_arprot``     in   3      ignored
``s_axi_rvalid``     out  1      read data valid
``s_axi_rready``     in   1      read data ready
``s_axi_rdata``      out  32     read data
``s_axi_rresp``      out  2      always OKAY (0)
===================  ===  =====  ============================================

The slave handles one access at a time. It takes the write address and the
write data at the same edge (both readies rise together once both valids are
high), and a read address on its own. A write counts as offered only when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high. The slave is free when no
ready is high, no access waits for its response to be taken and the AXI side
sees no core reset. It chooses at the first ``aclk`` edge at which it is free
and an access is offered, from the valids it samples there, and the chosen
ready rises after that edge. A write offered with both valids goes first,
unless a read was already offered at the edge that took the previous write,
and then the read goes first. Address bits 1:0 are ignored. A write changes
only the bytes whose strobe is set. Outside a core reset every access
completes with an OKAY response within 16 ``aclk`` cycles; an access to an
address that is not in the map reads 0 and its write has no effect.
``s_axi_rdata`` keeps the last read's data while ``s_axi_rvalid`` is low, and
is 0 after an AXI reset until the first read. ``s_axi_bresp`` and
``s_axi_rresp`` are always 0.

Registers
~~~~~~~~~

======  ================  ====  ==============================================
offset  name              type  fields
======  ================  ====  ==============================================
0x000   ``ID``            RO    31:0 = 0x4F505501
0x004   ``SPAN``          RW    3:0 ``SPAN_X`` (default 8), 11:8 ``SPAN_Y``
                                (default 4), other bits read 0
0x008   ``MBIST_CTRL``    WO    bit 0 ``START``: a write of 1 requests
                                MBIST. The request is kept only if the
                                unit is idle when the core runs it (``clk``
                                edge W+1, W being the edge that takes the
                                write), and is otherwise ignored with the
                                readies left as they are. A kept request
                                lowers ``box_ready`` and ``upd_ready``
                                after edges W+2 and W+3. MBIST starts at
                                W+3 unless a box or an update was taken at
                                W+1 or W+2, a core reset was first sampled
                                at W+1 or W+2, or an AXI reset was sampled
                                at W+2. The request is then dropped and
                                the readies rise after W+4. Reads 0.
0x00C   ``MBIST_STATUS``  RO    bit 0 ``RUNNING``, bit 1 ``DONE`` (a run has
                                ended since the last core reset), bit 2
                                ``PASS`` (the last run found no fault),
                                23:16 bank fail flags (bank t at bit 16+t),
                                31:24 intake macro fail flags (slice k at bit
                                24+k), other bits 0. The fail flags clear
                                when a run starts. ``PASS`` keeps the last
                                run's result until the new run ends, and
                                ``DONE`` stays 1 across later runs.
0x010   ``STATUS``        RO    bit 0 ``IDLE``: no query or update in the unit
                                and MBIST not running. A query is in the
                                unit until its predicate is taken.
======  ================  ====  ==============================================

``SPAN`` takes its defaults when at least one ``clk`` edge samples ``rst_n``
and ``aresetn`` both low, and keeps its value otherwise, so a core reset
alone or an AXI reset alone keeps it.
``MBIST_STATUS`` is cleared by a core reset, and ``RUNNING`` reads 0 from
the edge after F (see Resets). A dropped ``START`` request leaves
``MBIST_STATUS`` unchanged. ``RUNNING`` reads 1 from the edge after W+3 when
the run has started.

A MBIST run overwrites the pyramid. It writes every word of every bank and
intake macro and ends on the all-zeros background, so after a complete run
every texel reads 0 until the depth back end writes its block again. A
write to ``SPAN`` applies to boxes accepted from the edge at which
``s_axi_bvalid`` rises for the write, and a box accepted earlier keeps the
level chosen when it was accepted.

Port timing
~~~~~~~~~~~

Delays count from the mean clock arrival at the port registers.

===========  ==============  ================  =====================
interface    input delay     output delay      side
===========  ==============  ================  =====================
box input    356 ps          356 ps            west
predicate    400 ps          400 ps            west
updates      489 ps          489 ps            south
AXI          889 ps          889 ps            north
other        50% of clock    50% of clock      see floorplan
===========  ==============  ================  =====================

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loads 4 fF.
In the ``shift`` mode both clocks run at 10 ns and every port has 50% of the
period.

Tile level, ``opu_tile``
------------------------

The tile is placed eight times with no parameter override. All its ports are
on its north (spine) edge.

===============  ===  =====  ===================================================
port             dir  width  description
===============  ===  =====  ===================================================
``clk``          in   1      core clock
``rst_n``        in   1      reset from the top's tap 2, registered again here
``test_mode``    in   1      scan test mode
``scan_en``      in   1      scan shift enable
``scan_in``      in   4      scan chain inputs
``scan_out``     out  4      scan chain outputs
``bc_valid``     in   1      a box for this tile in ``bc_box`` this cycle
``bc_wake``      in   1      high in the cycle before every cycle with
                             ``bc_valid`` high
``bc_box``       in   400    the broadcast payload
``bc_tile``      in   3      this tile's number, tied at the top
``bc_credit``    out  1      one pulse for each box that leaves the queue
``bank_req``     out  1      read ``bank_addr`` at the end of this cycle
``bank_addr``    out  8      word address in this tile's bank
``bank_stall``   in   1      the bank is taken in the next cycle
``bank_rdata``   in   256    bank read data, valid in the cycle after a read
``res_valid``    out  1      one result for the oldest box without one
``res_visible``  out  1      the result
===============  ===  =====  ===================================================

Broadcast payload, ``bc_box[399:0]``, from bit 0:

==========  ====  =========  =================================================
field       bits  position   meaning
==========  ====  =========  =================================================
level       3     2:0        pyramid level L
bx0         6     8:3        first block column of the range
bx1         6     14:9       last block column
by0         5     19:15      first block row
by1         5     24:20      last block row
tx0         2     26:25      ``(x0 >> (4+L)) mod 4``, texel column in block bx0
tx1         2     28:27      ``(x1 >> (4+L)) mod 4``, texel column in block bx1
ty0         2     30:29      ``(y0 >> (4+L)) mod 4``
ty1         2     32:31      ``(y1 >> (4+L)) mod 4``
zmin        16    48:33      nearest depth
count       3     51:49      edges in use (7 is taken as 6)
edge k      58    52+58k     A (bits 15:0), B (31:16), E (26 bits, 57:32)
==========  ====  =========  =================================================

All x and y values are after clipping. E of edge k is ``floor(E0 / 16)``, E0
shifted right by 4 with its sign, where E0 is the edge's function at the most
favourable corner of texel (4·bx0, 4·by0), as defined in the specification.
Edge 5 ends at bit 399. Every bit of the payload is read by the tile.

Tile protocol:

- The sender never has more than 8 boxes outstanding to a tile (sent and not
  yet returned by ``bc_credit``). A box is sent only to a tile that owns at
  least one block of its range.
- ``bc_valid`` is high only in a cycle that follows a cycle with ``bc_wake``
  high. The tile opens its input register's clock gate on the registered
  ``bc_wake``, so a box sent without that warning is lost.
- ``bc_credit`` is high for one cycle for each box that leaves the queue for
  the walker. A tile holds no credit back.
- When ``bank_req`` is high in cycle c, the top reads word ``bank_addr`` at the
  edge that ends cycle c and presents it on ``bank_rdata`` throughout cycle
  c+1. In other cycles ``bank_rdata`` is undefined.
- When ``bank_stall`` is high in cycle c, ``bank_req`` is low in cycle c+1.
- ``res_valid`` is high for one cycle for each box, in the order the boxes
  were sent. There is no back-pressure.
- ``rst_n`` low clears all of the tile's state within two cycles; the tile's
  outputs are then low. The top holds ``bc_valid`` low while the tile is in
  reset.

Tile port budgets (the tile's own): 300 ps on inputs from spine registers,
420 ps on ``bank_rdata``, 300 ps on outputs to spine registers, 400 ps on
``bank_addr`` and ``bank_req``.

Resets
------

Core reset, with F the first ``clk`` edge that samples ``rst_n`` low and R
the first after it that samples it high (``rst_n`` low for at least 8 edges):

==================================  ==============================================
item                                behaviour
==================================  ==============================================
``box_ready``, ``upd_ready``        low after every edge from F to R+3, high again
                                    after edge R+4 (unless full, MBIST or a
                                    ``START`` request)
``pred_valid``                      low after every edge from F until a new
                                    predicate is ready
queries not yet returned            dropped, no predicate
updates taken at or before F        written to the pyramid
pyramid, ``SPAN``                   kept, except the words that a MBIST run
                                    ended by the reset has written
``MBIST_STATUS``, ``STATUS``        cleared (``IDLE`` reads 1 once the reset ends,
                                    ``RUNNING`` reads 0 from the edge after F)
AXI readies                         low while the AXI side sees the core reset
AXI access taken as the reset       completed and answered OKAY; a ``SPAN`` write
begins                              takes effect, a ``MBIST_CTRL`` write does not
``START`` taken at W, F at W+1      dropped, MBIST does not start
or W+2
``START`` taken at W, F at W+3      MBIST starts at F and is cleared at F+2
                                    without a macro access, pyramid kept
MBIST run, F at W+4 or later        run ends, every word the march reached
                                    up to edge F is overwritten (word 0 of
                                    every macro for F = W+4)
==================================  ==============================================

AXI reset alone: every AXI output except ``s_axi_rdata`` is low after each
``aclk`` edge that samples ``aresetn`` low, and no access is taken at such an
edge. ``s_axi_rdata`` is 0 after the edge that follows the first of them. An
access taken but not answered is dropped, and whether its write took effect is
not defined. An AXI reset alone may last one ``aclk`` cycle. The readies
depend on the valids, so they rise only when an access is offered. The first
access offered after ``aresetn`` is sampled high (the write, when a write and
a read are offered together) is taken within 4 ``aclk`` cycles. The core, its
queries and ``SPAN`` are not affected.

A ``START`` write taken at edge W has a defined outcome. An AXI reset first
sampled at W+2 drops the request, so MBIST does not start, ``MBIST_STATUS``
is unchanged, the readies rise after W+4 and the write response is never
sent. An AXI reset sampled at W+4 or later leaves a started run going and
drops only a response that has not been taken.

Both resets together load the ``SPAN`` defaults, from one ``clk`` edge that
samples both low (see Registers). At power-up both must be low together for
at least 8 ``clk`` cycles.

Scan
----

In the ``shift`` mode ``scan_en`` and ``test_mode`` are high, both resets
are inactive, and ``clk`` and ``aclk`` run at up to 100 MHz with their rising
edges aligned. Every scan flop then takes its SI input, and every clock gate is
open. The RTL ties ``scan_out`` low; the chains are stitched after placement.

``scan_en`` and ``test_mode`` reach every clock gate's test enable and the
tile root gates without a register, and their trees span the die. They are
therefore timed as slow signals, and a test sequence must keep them stable
around every clock edge. Measured at the pins:

- neither may change earlier than 5 ns after the last active edge of either
  clock in the phase it ends (shift or capture);
- neither may change later than 5.33 ns before the next rising edge of
  either clock.

The window is given in ns because it does not scale with the clock. In
``shift`` both clocks run at 10 ns, so a change needs at least 10.33 ns
between the last edge of one phase and the first edge of the next, and the
tester leaves out at least one pulse of both clocks at each change. For
example, with the last shift edge at 0 ns and the first capture edge at
20 ns, ``scan_en`` may fall at any time from 5 ns to 14.67 ns. In ``func``
both are held at 0.

========  ======  ==================================================
level     chains  contents
========  ======  ==================================================
opu_tile  4       1,456 or 1,457 flops each, stitched by location
opu_top   16      a share of the top's flops and two tile chains each,
                  3,361 to 3,414 flops a chain
========  ======  ==================================================

ASAP7's scan flop has only an inverted output, so a chain with an odd number
of flops returns its input inverted. Chain 0 ends with the ``aclk`` flops,
behind a lockup latch. The flow writes each chain's order to
``scan_chains.txt`` in the top's reports.

Where requests meet
-------------------

=========================================  ===================================
requests                                   outcome
=========================================  ===================================
update and tile read on one bank, one      the update is written, the read
cycle                                      waits one cycle (the top stalls the
                                           tile a cycle ahead)
two updates to one block                   the later one stays
update of draw d and query of draw d       free: the query may see the
or later                                   update or not
update of an earlier draw and a query      the query sees the update, once
                                           ``upd_done_draw`` showed the draw
                                           complete
query and done count when the draw         the query waits, however long;
is not complete                            queries behind it wait too
released query when done runs 2,048        stays released
ahead
``MBIST_CTRL.START`` while a query or      ignored, MBIST does not start,
update is in the unit                      the readies stay high
``MBIST_CTRL.START`` kept at edge W+1 and  the transfer is taken, MBIST does
a box or update taken at W+1 or W+2        not start, and the readies rise
                                           after W+4
box or update offered in the cycle that    not taken (ready low); taken once
ends at W+3 or W+4 of a kept ``START``     the readies rise, after MBIST or
request                                    after W+4 for a dropped request
box taken at W and a second box offered    the request is ignored, and the
in the cycle that ends at W+3 of a         second box is taken at W+3
``START`` request
``START`` taken at W and a core reset      dropped, MBIST does not start,
first sampled at W+1 or W+2                pyramid kept
``START`` taken at W and a core reset      MBIST starts at F and is cleared at
first sampled at W+3                       F+2 without a macro access, so the
                                           pyramid and intake contents are
                                           kept, ``MBIST_STATUS`` is cleared
MBIST run and a core reset first           the run ends, every word the march
sampled at W+4 or later                    reached up to F is overwritten
``START`` taken at W and an AXI reset      dropped, MBIST does not start,
first sampled at W+2                       ``MBIST_STATUS`` unchanged, the
                                           readies rise after W+4, no write
                                           response
MBIST run and pyramid contents             every word of every bank is
                                           overwritten; after a complete run
                                           every texel reads 0 until updated
query or update offered while MBIST        not taken (ready low) until MBIST
runs                                       ends
AXI write and read offered together        the write first, or the read if it
                                           was already offered at the edge
                                           that took the previous write, as
                                           chosen at the first ``aclk`` edge
                                           at which the slave is free
``SPAN`` write and a box accepted          the box uses the old or the new
before ``s_axi_bvalid`` rises for the      value
write
box offered in the first cycle after a     taken at the first edge with
core reset ends                            ``box_ready`` high (R+5)
update offered in the first cycle after    as for a box
a core reset ends
AXI access offered in the first cycle      the first access (the write, if
after an AXI reset ends                    a read is offered too) is taken
                                           within 4 ``aclk`` cycles
=========================================  ===================================
