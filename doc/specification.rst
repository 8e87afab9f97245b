Quiraing-OPU specification
==========================

The occlusion predicate unit (OPU) decides, for each draw, whether any part of
the draw's screen-space bounding box can lie in front of the depth already
stored in the hierarchical depth pyramid. A query carries the box (a screen
rectangle, up to six silhouette edges and the nearest depth of the draw). The
unit holds the query until every earlier draw has reached the pyramid, tests
the box block by block in eight tiles, and returns a 13-bit predicate (query
tag and visible flag) in query order. A GPU carries two OPUs, one for each
graphics pipe.

The unit is built in ASAP7 at 1.125 GHz as two levels: ``opu_tile``, hardened
once and placed eight times, and ``opu_top``, which holds everything else,
including all 16 SRAM macros. Ports, registers and the outcome of colliding
requests are specified in the interface document; this document describes the
operation and derives the main sizes.

Normal operation
----------------

A query moves through the unit as follows.

1. The box input register takes the query from ``box_data`` when ``box_valid``
   and ``box_ready`` are both high at a rising edge of ``clk``.
2. On its way into the intake the box is clipped to the screen, and its
   pyramid level, block range and tile mask are worked out. The intake writes
   the 448-bit box and these 42 bits into a 512-bit pending record held in
   eight ``fakeregfile_64x64`` macros (one 64-bit slice each, common
   addresses). The draw id is also kept in flops.
3. The intake releases records in order, once the draw test passes (see
   Ordering), and reads the oldest released record as soon as dispatch is
   certain to take it, so that one record leaves per cycle while dispatch is
   not stalled (see Intake reads).
4. Dispatch computes each edge's value at the origin of the block range,
   writes the query's tag and tile mask into the retire order FIFO, and sends
   the box once the order FIFO has room and every tile in the mask has a
   queue credit.
5. The broadcast carries the payload through one register in the spine for
   each tile column into the tiles' input registers, with one valid bit and
   one wake bit for each tile.
6. Each tile queues the box, walks its own blocks of the box at one block per
   cycle, reads each block from its pyramid bank, and tests the block's 16
   texels. The first visible texel ends the box in that tile.
7. Each tile returns exactly one result (visible or not) for each box it was
   sent. Retire waits for the results of every tile in the query's mask, ORs
   them and presents the predicate on ``pred_*``.

A box that covers no block on the screen is sent to no tile and retires as
not visible, in order.

Box format
----------

``box_data[447:0]`` holds these fields, from bit 0.

===========  =====  =========  =============================================
field        bits   position   meaning
===========  =====  =========  =============================================
tag          12     11:0       returned with the predicate
draw         12     23:12      draw id, modulo 4096
x0           12     35:24      left pixel column, inclusive
y0           12     47:36      top pixel row, inclusive
x1           12     59:48      right pixel column, inclusive
y1           12     71:60      bottom pixel row, inclusive
zmin         16     87:72      nearest depth of the draw, rounded down
count        3      90:88      number of silhouette edges in use, 0 to 6
edge k       59     91+59k     A (16, bits 15:0), B (16, bits 31:16) and
                               C (27, bits 58:32) of edge k, two's complement
reserved     3      447:445    ignored
===========  =====  =========  =============================================

A pixel (x, y) is inside edge k when A·x + B·y + C >= 0. For pixels in the
range 0 to 4095 this value is exact in 30 bits. A count of 7 is treated as 6.
Edges at or above the count are ignored.

Pyramid and addressing
----------------------

The render target is 2560 x 1440 pixels. A level-0 texel covers 16 x 16
pixels and holds the maximum depth of its pixels, rounded up, as a 16-bit
value, so level 0 is 160 x 90 texels. A level-L texel covers 16·2^L pixels
in each direction. A block is 4 x 4 texels, one 256-bit word, with texel
(i, j) of the block (column i, row j) in bits 16·(4j+i)+15 down to 16·(4j+i).

Block (bx, by) of level L belongs to tile ``t = (bx mod 4) + 4·(by mod 2)``,
so any 4 x 2 group of blocks uses every tile once. Its word in tile t's bank
is ``base[L] + (by >> 1)·cols[L] + (bx >> 2)``.

=====  ==========  ========  ====  =====  ====
level  texels      blocks    cols  words  base
=====  ==========  ========  ====  =====  ====
0      160 x 90    40 x 23   10    120    0
1      80 x 45     20 x 12   5     30     120
2      40 x 23     10 x 6    3     9      150
3      20 x 12     5 x 3     2     4      159
4      10 x 6      3 x 2     1     1      163
5      5 x 3       2 x 1     1     1      164
6      3 x 2       1 x 1     1     1      165
=====  ==========  ========  ====  =====  ====

Each bank uses words 0 to 165. Words 166 to 255 are never addressed by
queries or updates, and only MBIST uses them. Texels of a level that lie
beyond the screen (for example rows 45 to 47 of level 1) are stored like
any other texel but never take part in a test, because the rectangle is
clipped to the screen first.

Testing a box
-------------

Clipping. The box input stage replaces x1 by min(x1, 2559) and y1 by min(y1, 1439). If
then x0 > x1 or y0 > y1 the box covers no block. This covers boxes that lie
wholly right of or below the screen and degenerate boxes with x0 > x1 or
y0 > y1.

Level. The level is the finest L from 0 to 5 at which the clipped rectangle
spans at most ``SPAN_X`` block columns and ``SPAN_Y`` block rows, that is
``(x1 >> (6+L)) - (x0 >> (6+L)) + 1 <= SPAN_X`` and the same for y with
``SPAN_Y``. Level 6, where a block covers the whole screen, is chosen when no
finer level fits. ``SPAN_X`` and ``SPAN_Y`` are register fields with
defaults 8 and 4, so a box touches at most four blocks of any one tile by
default. A field value of 0 selects level 6 for every box.

Block range. The covered blocks are ``bx0 = x0 >> (6+L)`` to
``bx1 = x1 >> (6+L)`` and ``by0 = y0 >> (6+L)`` to ``by1 = y1 >> (6+L)``. The
texel rectangle is ``x0 >> (4+L)`` to ``x1 >> (4+L)`` in columns and the same
in rows.

Texel test. Texel (tx, ty) of level L covers pixels ``tx·S`` to ``tx·S+S-1``
in x and the same in y, with ``S = 16·2^L``. It passes edge k when the edge
function at its most favourable corner is non-negative: the corner takes
``x = tx·S + S - 1`` when A >= 0 and ``x = tx·S`` otherwise, and y the same
with B. A texel is visible when it passes every edge in use, lies in the
texel rectangle, and ``zmin <= depth``. ``zmin`` and the texel depths are
unsigned 16-bit values. A box is visible when any of its texels is visible.

Edge values. Dispatch works out, for each edge, E0 = the edge function at
the most favourable corner of texel (4·bx0, 4·by0). Because
``E = E0 + A·S·(tx - 4·bx0) + B·S·(ty - 4·by0)`` for any texel of the range,
and S is a power of two, the tiles need only shifts and additions. Every
value that a tile forms lies at a pixel inside 0 to 4095, so 30-bit
arithmetic is exact.

The tiles keep edge values in units of one texel, ``floor(E0 / S)``, and add
whole multiples of A and B from there, which leaves the sign of every texel's
value unchanged. S is at least 16, so the four low bits of E0 never reach a
test, and dispatch sends only ``floor(E0 / 16)`` (26 bits, E0 shifted right by
4 with its sign). Each tile shifts it right by L more. The four low bits are
neither registered nor sent (broadcast format in the interface document).

Cost of a box. A tile spends one cycle on each of its blocks of the box, so
the busiest tile spends ``ceil(cx/4)·ceil(ry/2)`` cycles, where cx and ry are
the block columns and rows of the range. Boxes spread evenly over the tiles
only when cx is a multiple of 4 and ry a multiple of 2. The full-load
workload therefore uses boxes of 8 x 4 blocks at their level.

Tile operation
--------------

Each tile has an eight-entry box queue, a walker, the edge evaluators, the
rectangle mask, the depth compare and a result register.
``EDGES_PER_CYCLE`` (package parameter, 3 to 6) sets how many edges the
evaluators test in one cycle; it is 5 in this design (see Sizes). A block
whose box uses more edges than ``EDGES_PER_CYCLE`` takes two passes over one
bank read, so a hexagonal silhouette costs two cycles a block.

The walker visits this tile's blocks of the box row by row, from the top left,
one bank read a cycle, and starts the next box in the cycle after the last
block of the previous one. It issues no read in a cycle after ``bank_stall``
was high, because a block update owns the bank then. A tile reads its bank
only in cycles without an update to it, so a stream of updates to one bank
holds every box that covers that tile for as long as it lasts. Every read
carries a 3-bit box sequence number and a last-block flag. A sequence bit
alone is not enough: with one-block boxes up to four boxes are between the
walker and the depth compare, and the walker must recognise the box that a
visible result ends.

A visible block ends only its own box. The tile sends that box's result at
once, drops the box's reads that are still in flight, and stops the walker
if it is still on that box. Reads of the next box go on. A box whose blocks
are all hidden gets its result with its last block.

Ordering
--------

``upd_done_draw`` is the number of completed draws, modulo 4096. The depth
back end advances it past draw d only after the last update of draw d has
been accepted, and it is 0 after reset, when no draw is complete. A query for
draw d waits until ``(done - d) mod 4096 < 2048``, that is until draws 0 to
d-1 are complete.

The intake compares against a copy of ``upd_done_draw`` delayed by four
cycles, so that every update accepted before ``upd_done_draw`` showed draw
d-1 complete is written into its bank before the first bank read of a query
for draw d. The update path has three registers (pin, spine and column) and
writes the bank at the edge that ends the third, so the delay is its depth
plus one. The intake pipeline model shows that three registers are the
least that keeps this order, so four leave one edge of margin.

The delay line is four 12-bit registers. The first takes ``upd_done_draw``
at every edge of the ungated ``clk``, because the port may not reach a clock
gate enable (see Clocks). The other three sit behind one clock gate, opened
when any two neighbouring registers of the line differ and while the core
reset taps are active. When all four hold the same value a shift would
change nothing, so the line behaves exactly as a plain four-register shift.
The delay line has no reset, because any reset value would read as complete
for half of all draw ids. The gate is opened during a core reset only to
flush unknown values at power-up.

The intake tests the pending records in order, at most one record a cycle,
and sets a released flag on each record that passes. A released record stays
released until it leaves, even if the done count later runs 2,048 or more
draws ahead while dispatch is stalled. Two rules follow for the sender:

- Queries arrive in draw order: the draw id of each query equals or follows
  that of the query before it, by less than 2,048.
- While a query waits, the done count may lag its draw by up to 2,047 draws,
  and it must not lead the draw of a waiting query by 2,048 or more before the
  intake has tested that query. The done count may lead the query's draw by
  2,048 or more from the 64th edge after the later of two edges: the edge
  that accepted the query and the first edge that sampled its draw complete.

The ordering rules were model-checked before the intake, dispatch and retire
RTL was written; the ordering model document gives what the models cover,
what they leave out and what they found.

A query may also see updates of later draws; the order between a query and
updates of its own or later draws is free. Reads and writes meet only at a
bank. There the update wins and the tile's read waits one cycle.

Intake reads
------------

The eight intake macros are read together, at the oldest released record
that has not been read yet, and their read data is valid only in the cycle
after the read. Dispatch's read data register (the first dispatch register,
edge 4 of the latency table) loads that data at the edge that ends that
cycle. The intake issues a read in cycle c only when the read data register
is certain to take the record at the end of cycle c+1, whatever happens in
cycle c+1. That is the case when, after the edge that ends cycle c, one of
these holds:

- the read data register is empty;
- the stage register (the second dispatch register) is empty, so the read
  data register passes its record on in cycle c+1;
- the stage register's box will be sent in cycle c+1 in any case: the order
  FIFO has room after the edge even if no query retires in cycle c, and every
  tile of the box's mask has a credit after the edge, not counting credits
  returned in cycle c+1.

The second condition needs no order room or credit, because the stage
register loads from the read data register whenever it is empty or sends,
and the order FIFO is written only with the send (see Retire). For example,
with ``pred_ready`` low the stage register may send the box that fills the
order FIFO while record Y sits in the read data register. After that edge
the stage register is empty, so the intake reads Z in cycle c. Y moves into
the stage register at the end of cycle c+1 although the order FIFO is full,
and Z's read data is loaded behind it. Y then waits in the stage register
for room.

No record is ever read twice. While the order FIFO has room and the tiles
of each box hold credits in hand, the third condition holds at every edge,
so the intake reads one record a cycle. When dispatch is held by a missing credit or a full order
FIFO, the intake stops reading. If a credit returned in the same cycle then
lets the stage register send, the record behind it follows one cycle later
than it would with a read in flight, which costs one cycle of dispatch for
each such stall.

The rule for the macros' enables follows, and a bench monitor can check it
at every edge, with ``mbist_active`` low:

- ``ren_in`` of every intake macro is high in cycle c only when dispatch's
  read data register loads the record at the edge that ends cycle c+1, and
  all eight slices are read together;
- ``wen_in`` is high only in a cycle in which the box input register writes
  a record;
- ``ren_in`` is high in every cycle in which a released record waits unread
  and one of the three conditions above holds.

While MBIST runs, the macros follow the March C- sequence instead.

Retire
------

The order FIFO has 16 entries of tag and tile mask. Each tile has a result
FIFO of 16 one-bit entries. The head query retires when every tile of its
mask has a result ready; the predicate is the OR of those results and is held
on ``pred_*`` until ``pred_ready``. Dispatch sends a box only when the order
FIFO has room, so no tile can owe more than 16 results and the result FIFOs
never overflow. Tiles have no back-pressure on results.

Credits. Dispatch holds a credit counter for each tile, 8 after reset. Sending
a box to a tile takes a credit, and the tile's ``bc_credit`` pulse, sent when
the box leaves its queue for the walker, returns it. The loop from a dispatch
decision through the tile queue and back takes five cycles: the box is sent
at edge 6 of the latency table, reaches the walker at 9, where the tile also
registers the credit, the credit crosses a spine register at 10 and the
counter is updated in time for a send at 11. One box a cycle to one tile
therefore needs at least six entries. The queue has eight, two more than
needed, so that a closure stage added on the loop costs no throughput.
A credit returned in a cycle can be spent at the edge that ends it, but the
intake's read decision (see Intake reads) counts only credits held after
that edge, so it never reads a record on the strength of a credit that
has not arrived.

Order entry. A query's tag and tile mask wait in dispatch's stage register
and enter the order FIFO at the edge that sends the box (edge 6 of the
latency table), so the FIFO never holds an entry for a box that has not been
sent. A box that covers no block enters the order FIFO the same way, with no
tile in its send.

Order and predicate. A query retires in the cycle in which the head of the
order FIFO has every result of its mask and the predicate register is empty
or taken (``pred_valid`` low, or ``pred_ready`` high). ``pred_ready`` only
selects what the order FIFO pointers and room flag, the result FIFO pointers
and the predicate register load. Their clock gates open whenever the head
query has all its results, or the predicate register holds a predicate, so
the port reaches no gate enable and the retire timing is unchanged. Dispatch
sends on the registered room flag, and the intake's read decision uses the
room after the edge without a retire, so ``pred_ready`` reaches neither
dispatch's load selects nor the intake macros' read enables.

Latency and throughput
----------------------

Edges are counted from the edge that accepts the box (edge 1), for a
one-block box whose draw is already complete, with no other traffic and
``pred_ready`` high.

====  ==========================================================
edge  stage
====  ==========================================================
1     box input register (clocked in every cycle with ``box_ready`` high)
2     intake write (record with level, block range and tile mask to
      macros, draw id to flops)
3     intake read at the head (dispatch empty, so the read is issued)
4     read data register (partial products of the edge values)
5     dispatch stage register (tag, mask and block range), edge
      constants
6     send: dispatch output register with the edge values, and the
      order FIFO entry (tag and mask)
7     spine broadcast register
8     tile input register
9     walker register, which is also the bank address register (tile
      output)
10    bank read (SRAM clock edge)
11    read data register in the tile, with the texel edge tests
12    depth compare and texel reduction
13    tile result register
14    retire input register
15    merge
16    predicate output register
====  ==========================================================

So ``pred_valid`` rises 16 cycles after the cycle in which the box was
accepted (17 for a box with more edges than ``EDGES_PER_CYCLE``), a latency of
16 against the bound of 18. The walker drives the bank address straight from
its own register, so the tile needs one stage fewer than the plan's 17. The
spare cycles leave room for one stage more during closure. The registered port
inputs (see Clocks) add no stage: the box and update data registers keep their
edges and only their gate enables change, and the intake's read rule issues
the read at edge 3 because dispatch is empty.

=============================  ==========================================
measure                        specified value
=============================  ==========================================
block tests                    8 a cycle, less one for each block update,
                               for silhouettes of up to 5 edges and
                               updates spread evenly over the eight banks
boxes                          1 a cycle, for boxes of up to eight blocks
                               spread across the tiles
latency                        16 cycles (17 for a box with more edges
                               than ``EDGES_PER_CYCLE``), bound 18
bank operations                at least 7,600 per 1,000 cycles under full
                               load (8 x 4-block boxes, hidden, with
                               silhouettes of at most 5 edges and a block
                               update every cycle, for updates spread
                               evenly over the eight banks)
eight-block boxes              at least 950 per 1,000 cycles
=============================  ==========================================

Clocks
------

``clk`` runs at 1.125 GHz (888.89 ps). ``aclk`` runs at 562.5 MHz, is divided
from ``clk`` outside the unit, and its rising edges coincide with every second
rising edge of ``clk``. The two are timed together as synchronous clocks.
Scan shift runs both clocks at 10 ns. There are no asynchronous inputs and no
synchronizers.

Every register group sits behind a clock gate (``opu_clock_gate``, the kit's
``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``). Each tile has a root gate
at its clock port, enabled by its registered ``bc_wake``, its busy state and
its reset, all registered on the ungated clock, and by ``test_mode``. Gate
enables include the reset of their domain, so that every flop sees clock
edges while reset is asserted; a closed gate would otherwise keep a stale
queue pointer through reset.

Port inputs and clock gates. Clock gates sit early on the clock tree, so an
enable path that starts at an input port, with up to 489 ps of input delay,
cannot meet setup. Every input port that reaches a clock gate enable, or the
MBIST start decision, is therefore first registered on the ungated clock of
its domain (``clk``, ``aclk``, or the tile's ``clk`` ahead of its root gate),
and only that register's output feeds the enable or the decision. A port may
still feed the D input of a register behind a gate that a register opens.
We use registers that already exist wherever we can, so no data path gains
a stage:

=====================  ==============================  ==========================================
port                   reached before                  now
=====================  ==============================  ==========================================
``box_valid``          box register gate, box slot     box data gate opened by ``box_ready``.
                       count gate, MBIST start         Valid bit and slot count share one gate,
                                                       opened by ``box_ready``, the valid bit
                                                       itself, a freed slot or the reset. MBIST
                                                       start from registers
``upd_valid``          pin valid gate, pin data gate,  pin valid register on the ungated ``clk``,
                       MBIST start                     pin data gate opened by ``upd_ready``;
                                                       MBIST start from registers
``upd_done_draw``      done count delay line gate      first delay register on the ungated ``clk``
``pred_ready``         order, result FIFO pointer and  those gates opened by the head query's
                       predicate data gates            results or a held predicate (see Retire)
``rst_n``              ``upd_ready`` gate, delay line  pin register of the reset pipeline (tap 0,
                       gate, ``pred_valid`` gate,      ungated); gates and the MBIST request use
                       MBIST request                   the taps, the pin itself only the D inputs
                                                       of ``box_ready``, ``upd_ready``,
                                                       ``pred_valid`` and the AXI readies
``s_axi_awvalid``,     AXI protocol state gate,        protocol state (seven flops) on the
``s_axi_wvalid``,      access and write data gates     ungated ``aclk``; access gate opened by
``s_axi_arvalid``                                      the write and read readies, write data
                                                       gate by the write ready
``aresetn``            AXI reset, protocol state and   AXI reset register on the ungated ``aclk``;
                       read data gates                 the read data gate uses it
tile ``bc_valid``      tile input register gate        opened by the tile's registered
                                                       ``bc_wake``, which equals ``bc_valid``
=====================  ==============================  ==========================================

``box_ready`` and ``upd_ready`` are registers on the ungated ``clk``. The box
register and the update pin data register load their ports in every cycle in
which their ready is high, whether or not a transfer is offered, and only a
transfer sets their valid bit. Their contents are not used in any other
cycle. Each valid bit is clocked at every edge at which it is set, so it is
high for exactly one cycle after each transfer, even when the ready falls at
that edge. The update pin valid is on the ungated ``clk``, and the box valid
bit's gate opens on the bit itself. For example, a box taken at W+2 of a
MBIST start request (see Test) is written into the intake once, at W+3, while
``box_ready`` is low.

All other ports (``box_data``, the update fields, ``s_axi_bready``,
``s_axi_rready``, the AXI address, data and strobes, the tile's ``bc_box``,
``bc_tile``, ``bank_stall`` and ``bank_rdata``) reach only D inputs.
``bc_wake`` and the tile's ``rst_n`` were already registered first.
``scan_en`` and ``test_mode`` are held constant in each mode, so they drive
the gates' test enables and the tile root gates directly; the interface
document gives their hold rule for scan.

Resets
------

Core reset. ``rst_n`` is sampled by a register at the pin and passed down a
reset pipeline of four taps (taps 0 to 3). The tiles get tap 2 and register
it again, so their logic is reset from tap 3. ``rst_n`` must be low for at
least 8 consecutive edges. The pin itself reaches only the D inputs of
``box_ready``, ``upd_ready`` and ``pred_valid``, so that they fall at the
first edge that samples it low, and of the AXI readies. Every gate enable and
the MBIST start use the taps. A core reset alone:

- clears all core state: box input, intake pointers and flags, dispatch,
  credits, broadcast, tile queues, walkers and pipelines, retire FIFOs, MBIST
  state and the core side of the status registers;
- keeps the configuration registers and the contents of every SRAM, except
  the words that a MBIST run ended by the reset has already written;
- drops every query that has not returned its predicate;
- still writes every block update accepted at or before the first edge that
  samples ``rst_n`` low, because the back end counts it as done. The update
  path's valid bits are cleared only by tap 3, after those updates have
  reached their banks;
- holds ``box_ready``, ``upd_ready`` and ``pred_valid`` low from the first
  edge that samples ``rst_n`` low (edge F) until the pipeline has released.
  With R the first edge that samples ``rst_n`` high again, the readies are
  low after every edge from F to R+3 and rise after edge R+4, so the first
  box or update can be accepted at edge R+5;
- holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low while
  the AXI side sees the core in reset, because the registers behind them are
  in the core domain;
- ends MBIST. A start request whose write was taken at edge W is dropped
  when F is W+1 or W+2, and a run that starts at F (F = W+3) accesses no
  macro. Test gives the edges.

An AXI access whose handshake completes at the ``aclk`` edge at which the
core reset begins (the readies cannot fall earlier than that) is completed and
answered: the access to the configuration registers takes effect, a write to
``MBIST_CTRL`` is ignored, and the response is OKAY. The core side of the
register access handshake is reset by the AXI reset only, so that no accepted
access is stranded.

AXI reset. ``aresetn`` is sampled by a register on the ungated ``aclk``. An AXI
reset alone clears the AXI protocol state, at each edge that samples
``aresetn`` low, and ``s_axi_rdata`` at the edge after that, because its gate
is opened by the sampled reset. A transfer that has been accepted but not
answered is dropped (its response is never sent, and whether a write took
effect is not defined). A ``MBIST_CTRL.START`` write is the exception, with
the outcome given under Test. The core keeps running with its
configuration.

Both resets. The configuration registers take their defaults at every
``clk`` edge at which tap 1 and the sampled AXI reset are both asserted.
Each follows its pin by two ``clk`` edges, so the defaults are loaded when
at least one ``clk`` edge samples ``rst_n`` and ``aresetn`` both low, and
``SPAN`` is otherwise unchanged. At power-up ``rst_n`` and ``aresetn``
must be low together for at least 8 ``clk`` cycles.

Test
----

Full scan. Every flop becomes a scan flop after floorplan. The tile has four
chains, stitched by location; the top has 16 chains at
``scan_in[15:0]``/``scan_out[15:0]``, each through two tile chains and a share
of the top's flops. ASAP7's scan flop has only an inverted output, so chains
invert. A chain stays within one clock or has a lockup latch. Until the chains
are stitched, ``scan_out`` is tied low in the RTL.

MBIST. A write of 1 to ``MBIST_CTRL.START`` while the unit is idle runs March
C- on all 16 macros in parallel at speed:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), with
solid data backgrounds of all zeros and all ones. The banks use addresses 0
to 255 and the intake macros 0 to 63. While it runs, the box and update
inputs are held not ready.

The start never coincides with an accepted box or update, and it is decided
from registers only. Counting ``clk`` edges from the edge W at which ``aclk``
takes the write:

======  ===========================================================
edge    start sequence
======  ===========================================================
W+1     the core side runs the write. The request is kept (start
        pending) if the unit is idle in the cycle that ends here
        (``STATUS.IDLE``) and no reset tap is active. Otherwise it
        is ignored and the readies stay as they are
W+2     after a kept request ``box_ready`` and ``upd_ready`` fall.
        A box or update offered in the cycle that ends here is
        still taken
W+3     the readies stay low. MBIST starts (``RUNNING`` reads 1) if
        the unit is idle in the cycle that ends here, no reset tap
        is active and the AXI reset was not sampled at W+2.
        Otherwise the request is dropped
W+4     after a dropped request the readies rise again, and the next
        box or update can be taken at W+5
======  ===========================================================

The idle test at W+3 sees every transfer taken at W+1 or W+2 in the box
register, the intake count or the update path, so such a transfer drops the
request and is handled normally. No transfer can be taken at W+3 after a
kept request, because both readies are low in the cycle before it. A box or
update taken at W makes the unit busy at W+1, so the request is ignored,
the readies stay high, and a box offered in the cycle that ends at W+3 is
taken at W+3. A dropped request leaves ``MBIST_STATUS`` unchanged, so
software that needs the run stops traffic and writes ``START`` again.

Resets around the start. A core reset first sampled at W+1 or W+2 drops the
request through the taps. An AXI reset begins only at an ``aclk`` edge, and
one first sampled at W+2 drops the request, because the decision at W+3
includes the sampled AXI reset. One sampled at W+4 or later leaves the run
going. A core reset first sampled at W+3 (F = W+3) comes too late for the
decision at W+3, which sees only the taps, so MBIST starts at F. Every
MBIST macro enable is held low while any reset tap is active, and tap 1
clears the controller at F+2, so this run accesses no macro. The pyramid and
the intake macros keep their contents, and ``MBIST_STATUS`` reads as after
any core reset (``RUNNING`` reads 0 from the edge after F). The pin itself
stays out of the decision, because ``rst_n`` may reach only D inputs.

A run issues one March operation a cycle on all 16 macros, the first (w0 at
word 0) at edge W+4, with no gap between elements, 2,560 operations in all.
The intake macros sit out the operations at words 64 to 255. A run ends
within 3,000 cycles, with a fail flag for each macro. It writes
every word of every macro and ends on the all-zeros background, so after a
complete run every texel of the pyramid is 0 until the depth back end writes
it again. A run ended by a core reset at W+4 or later has written every word
that the march reached up to edge F (word 0 of every macro when F = W+4),
and the pyramid must be written again in the same way.

Each bank's read word is reduced to all-ones and any-one in a register
beside the macro and compared against the background a cycle later, so only
two bits a bank cross the spine to the MBIST controller. The placed top (run TP6) met this path with 0.6 ps to
spare when the full word was compared at the controller.

In the other direction, each macro takes its MBIST input select and its
write-data bit from a copy of the controller's ``active`` and data registers
of its own, 16 copies of each, which follow the same next-state rule and so
equal the originals in every cycle. From one register, the select reached
about 2,700 mux inputs along the spine and missed setup by 43 to 49 ps at
global route (run TN1).

The controller's own clock gate opens for the whole start window, the cycle
in which ``start_confirm`` is high, rather than for the start decision. The
decision ends an idle check that spans the die, and the gate's clock pin sits
about 385 ps ahead of the registers on the tree, so an enable taken from it
missed setup by 149 ps at global route (run TN3). In a window cycle that does
not start a run, the sequencer holds its state.

Floorplan
---------

Tile. The tile is near square (aspect at most 1.2). Its outline is chosen so
that the standard cells of the routed tile (all but fill and decap, taps
included) take 58% of the core area less a 14 x 14 um keep-out. The keep-out
sits at the tile's south-west corner, away from the spine, and holds the
chip's process and droop monitor: it carries a placement blockage, routing
blockages on M1 to M6, and the power grid is cut around it. All pins are on
the north edge, which faces the spine, on M5 and M3, with the clock pin at the
centre. The box queue and result logic lie along the pin edge, and the texel
evaluators in the centre under their own density limit, kept off the strip
beside the keep-out. The tile routes on M1 to M6.

The outline is 90.72 um square, with the core from 0.54 to 90.18 um in 332
rows of 0.27 um. We sized it from the routed cells of run R9, the first
routed tile on the RTL after freeze. Its 4,541 um2 of cells with taps need
7,829 um2 of free core at 58%, which with the 196 um2 keep-out is 8,025 um2,
89.58 um square, rounded up to 332 rows (89.64 um). The keep-out itself is
rounded up to whole rows and sites, 14.04 um square. After its ECO the
routed tile of run R12 has 4,557 um2 of cells in the 7,838 um2 left beside
the keep-out, which is 58.1% (``make tile-utilization``, repeated in the
fresh-clone build F1). At the RTL freeze the tile was 93.96 um square and
read 55.6% (run R6), because repair and the tree grew the placed cells less
than that outline allowed for.

Top. Two rows of four tiles lie on either side of a horizontal spine, with a
control column about 40 um wide along the west edge. South tiles 0 to 3 are
placed R0 and north tiles 4 to 7 MX, so that every tile's pin edge faces the
spine and the north tiles' keep-outs lie on the die's north edge. Column c
holds tiles c and c+4. Channels between tiles are at most 12 um wide and
carry no buses.

The spine is about 100 um tall: the 84 um banks stand unrotated, with logic
bands along both long edges for the broadcast, the update bus and the eight
read paths. A bank's pins all lie on one 84 um edge on M4, read data in the
lower 37 um. Under each column the south tile's bank is placed R0 and the
north tile's bank MX, each with its own pin channel on its west side, so that
every read path runs straight into its tile's pin edge. The control column
holds the box input registers, the eight intake macros, dispatch and retire
at the spine's level, the AXI slave, registers and MBIST above them, and the
update input below them. Signals route up to M7; M8 and M9 carry power only.

The die's sides are multiples of 25 um, and the floorplan script derives
the rest from the tile and SRAM outlines. A channel between tiles stays at
2 um unless a tile is too narrow to seat its column's two banks, each with
a pin channel of at least 10 um, and the 90.72 um tile is wide enough. Four
tiles, three 2 um channels and a 40 um control column then need 409.4 um of
width, and two tile rows around a 100 um spine 282.4 um of height, each with
the half micron that keeps the tiles inside the die. Both round up to a
425 x 300 um die, and the rounding widens the control column and the
spine. Each bank's pin channel is half the column pitch less the bank's
width. It was 14.7 um with the 93.96 um tile (the script's figure in the
record of TF1), and the 90.72 um tile makes it 1.6 um narrower, about
13.1 um, which no run has measured yet. The intake macros stand in two
stacks of four, each with its pin channel on its west side: 12 um between
the west stack and the die's edge, which also takes the box input pins, and
7 um between the stacks. Sizes and margins gives the measured widths.

Pins. Box input and predicate on the west edge, ``clk`` and ``rst_n`` on the
west edge at the spine, block updates on the south edge under the control
column, AXI, ``aclk``, ``aresetn`` and the test ports on the north edge.

Power
-----

VDD bumps sit at (50i, 50j) um and VSS bumps at (50i + 25, 50j + 25) um from
the die's lower-left corner, over the whole unit, tiles included. The tile
grid has M1 and M2 rails and M5 and M6 straps, and the M6 straps are the
tile's supply pins. The top grid has rails and M5/M6 straps where the top has
cells, with one more M5 strap of a rail's net at each row end that would
otherwise lie more than 1.35 um from that net's nearest joined strap, M7
straps joined to the tiles' M6 pins, and M8 horizontal and M9 vertical
straps over the whole die.

The static IR-drop limit of 3% applies at 1.25 times full-load power. Drop
scales with current, so at full-load power the levels share 2.4%: 0.8% for the
tile and 1.6% for the top. At 1.25 times full-load power ``make ir-maps`` on
TE7 read 0.56% (VDD) and 0.43% (VSS) in the tile, 1.53% and 1.68% in the top
and 1.59% and 1.68% for the unit, each within its share. The maps of the
current design (FE10) have not been made, and sign-off's own IR check
passes at both levels (T14; FS6, VDD 1.05% and VSS 1.08%).

SRAM power for IR analysis is an estimate, because the macro models are
abstract: 3.5 mW for each bank and 1.0 mW for each intake macro at one access
a cycle, 0.1 mW disabled. The macros' Liberty files charge 1.345 pJ on every
clock edge whether accessed or not, so sign-off reads copies of them without
that clock-pin energy, made by a committed script, and the estimate enters
separately. Every power and IR figure that includes the macros is an
estimate.

Sizes and margins
-----------------

Tile queue depth. The credit loop is five cycles, so a queue of six entries
keeps one box a cycle flowing to one tile. Eight give two entries of margin
for a stage added on the loop during closure, and a power-of-two pointer.

Result FIFOs. Each is as deep as the order FIFO (16), the most results a tile
can owe.

Broadcast. The payload is 400 bits: 52 bits of level, block range, texel
offsets, zmin and count, and 58 bits for each of the six edges (A and B of 16
bits and the 26 bits of ``floor(E0 / 16)``). It crosses the spine in one
register a tile column, so dropping E0's four low bits saves 24 flops in
dispatch's output register and 24 in each column register, besides the four
low bits of each edge's offset in the stage register (144 flops at the top).
The tile never read those bits, so synthesis had already removed them from
its input register, and the tile only loses 24 input ports.

Intake. 64 records of 512 bits fill eight 64 x 64 macros exactly. The 448-bit
box leaves 64 bits of each record, which hold the level, the clipped block
range, the texel offsets within the first and last blocks, the tile mask and
a flag for a box that covers no block (42 bits). Working these out at the
intake input takes the level choice out of the dispatch stages.

Cells. The plan estimates the tile at 26,000 cells and the top at 17,000 of
its own, so 43,000 unique and about 225,000 placed. ``EDGES_PER_CYCLE`` is set
to the value whose tile comes nearest 26,000 cells. On the RTL committed
before the freeze, the tile synthesized with each value gave (tile synthesis
run record):

=================  ======  =====
edges per cycle    cells   flops
=================  ======  =====
3                  23,967  5,556
4                  24,907  5,691
5                  26,223  5,826
6                  26,610  5,956
=================  ======  =====

Five is nearest, so the tile tests five edges a cycle. At six every box fits
one pass and the second-pass logic drops out, which is why the last step is
small. On the current RTL the tile synthesizes to 25,633 cells (T12, and the
same in F1), still with 5,826 flops (scan shift on FE1), well within the
specification's limit of 52,000.

The top's own logic synthesizes to 29,892 cells on the frozen RTL (TS1) and
31,037 on the current RTL (FS1), against the plan's 17,000 and within the
specification's limit of 34,000, twice the estimate. In TP5's synthesis
7,225 of its 29,849 cells were flops and 142 were clock gates. Much of the
difference lies in dispatch's edge start. For each of the six edges,
dispatch works out

``E0 = ((A·(4·bx0 + pa) + B·(4·by0 + pb)) << (4 + L)) + C - pa·A - pb·B``

where pa and pb are 1 for a non-negative coefficient. That is two small
multiplications of a 16-bit coefficient, A by 4·bx0 + pa with a 6-bit bx0
and B by 4·by0 + pb with a 5-bit by0. No single cycle holds a multiplication and an
addition, so each edge's slice reduces its 13 partial-product rows of 24
bits to three with four levels of carry-save adders on the way into the
read data register, adds them and the offset in the stage register, and
shifts the sum by the level into the output register. Each slice registers
278 bits on the way (131, 89 and 58), so the six slices hold 1,668 flops
(RTL). The top's clock tree records count 816 registers behind dispatch's
hold data gate (TN3) and 571 behind its stage data gate (the second spine
trunk trials). No run has counted the cells of each unit, so the edge
slices' exact share of the 31,037 is not known.

Together the tile and the top make 56,670 unique cells against the plan's
43,000, and eight tiles of 25,633 with the top's 31,037 make 236,101
synthesized cells (T12 and FS1) against the plan's 225,000 placed. The
placed count of the current design has not been recorded.

Main sizes. Planned values are the plan's, measured ones come from the run
named beside them.

==============================  ========================  =========================  ==================
size                            planned                   measured                   run
==============================  ========================  =========================  ==================
tile cells, synthesized         about 26,000              25,633                     T12
top cells of its own,           about 17,000              31,037 (29,892 on the      FS1 (TS1)
synthesized                                               frozen RTL)
tile outline                    near square, at most      90.72 x 90.72 um,          T12
                                8,500 um2                 8,230.1 um2
tile utilization after the      58%                       58.1%                      R12's ECO, F1
keep-out
top die                         sides multiples of 25 um  425 x 300 um, 127,500 um2  FS1
control column                  about 40 um               55.58 um                   F1
spine                           about 100 um              117.56 um                  F1
channels between tiles          at most 12 um, 2 um by    1.94 to 2.09 um with       TC1
                                the floorplan script      93.96 um tiles
bank pin channels               at least 10 um            14.7 um with 93.96 um      TF1 record
                                                          tiles
==============================  ========================  =========================  ==================

The 90.72 um tile's channels between tiles and bank pin channels have not
been measured. ``make channels`` passed on F1's placed top with the die,
control column, spine and 899 pins above, but its record keeps no channel
widths.

Clock insertion and skew carry no budget of their own and are recorded.
Sign-off holds every port register within 5% of the period (44.4 ps) of the
mean clock arrival over the clock's registers, and FS6 finds all 833 inside
it at every corner, the farthest 30.6 ps early at the slow corner. At the
slow corner:

=============================================  ===================  =====
figure                                         measured             run
=============================================  ===================  =====
``clk`` registers' mean, tree stage            716.5 ps (fast       TN7
                                               460.2 ps)
``aclk`` registers' mean, tree stage           718.6 ps (fast       TN7
                                               445.2 ps)
``clk`` registers' mean, extracted             690.8 ps             FS6
top registers, routed                          626.5 to 755.5 ps,   TC5
                                               skew 129.0 ps
tile clock pins, routed                        349.1 to 388.5 ps    TC5
tile registers, routed                         362.2 to 404.5 ps,   TC5
                                               skew 42.3 ps
``aclk`` skew, routed                          4.2 ps               TC5
=============================================  ===================  =====

The routed ranges come from ``make clock-skew`` on TC5, on the frozen RTL.
The same check passed on FE1, but its figures were not recorded, so the
current design's routed insertion and skew are not yet measured.

Port timing. The tile's budgets are 300 ps on inputs from spine registers, 420
ps on ``bank_rdata``, 300 ps on outputs to spine registers and 400 ps on
``bank_addr`` and ``bank_req``. The bank's clock-to-output read 240 ps at the
slow corner, with the 10% derate of its typical-only view, in TP5's
placement, which leaves about 180 ps of wire and buffering from a bank to its
tile within the 420 ps.
