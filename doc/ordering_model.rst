Ordering model
==============

The OPU's ordering rules make four promises. A query sees every block update
of an earlier draw. Predicates leave in query order, exactly one for each
accepted query. No tile queue, order FIFO or result FIFO is ever overrun, and
every credit comes back once. The unit never hangs while ``pred_ready`` can
still go high. We check these promises on two small Murphi models with rumur
before the intake, dispatch and retire RTL is written.

The message model (``model/opu_messages.m``) lets every unit react to its
messages in any order that the channels allow, with no notion of time. The
pipeline model (``model/opu_pipeline.m``) follows the two places where a
pipeline reads protocol state and acts on it some cycles later: the tile,
where a visible block ends its box by sequence number while the walker is
already on later boxes, and the intake, where the release test reads a
delayed copy of the done count and the read ahead must never read a record
that dispatch cannot take. It moves one clock edge at a time, with the
registers of the specification's latency table and only the stalls that the
specification states. A third, small part of the pipeline model follows the
MBIST start sequence, which decides from registers alone while boxes and
updates may still arrive.

Running the models
------------------

``make model`` builds and runs everything in ``build/model``. Each run is a
copy of one model with some constants replaced, turned into C by rumur,
compiled with ``gcc -O2 -mcx16`` and run on two threads with a limit of five
minutes. A design run passes when rumur reports no error and every ``cover``
statement was reached. A fault run plants one fault and passes only when the
model stops with the failure expected for it, so a model that stops seeing a
fault fails the make. The whole set takes about four minutes.

Message model
-------------

The model holds the front end, the back end with its update path and done
count, the intake, dispatch with its credits and order FIFO, two tiles with a
box queue and a walker each, the result FIFOs, retire and the predicate
register. Queries are numbered in acceptance order, and the number stands for
the tag. Each query carries its draw and the number of blocks it covers in
each tile (0 to 2 in tile 0, 0 or 1 in tile 1), so empty boxes, one-tile
boxes and two-tile boxes all occur. Every block update goes to tile 0's bank.

A message that its receiver does not expect in its present state is an
error:

==============================  ============================================
message                         unexpected when
==============================  ============================================
box to a tile                   the tile queue is full
credit to dispatch              the tile's counter is already full
result to retire                the tile owes no result, or its FIFO is full
result at the head of retire    it belongs to another query than the head
predicate to the front end      it is not for the oldest outstanding query
bank read of a query            an update of an earlier draw is still in the
                                update path, or was lost
==============================  ============================================

The back end may accept an update of the current draw while none of that
draw is in flight, and may advance the done count by any amount, during a
core reset as well. It never moves
the done count 4 or more past the draw of a query that the intake has not yet
released, which is the scaled form of the sender's rule. The intake sees the
done count only once every update accepted before it has been written, which
is what the delay line guarantees in time. A visible block may end a box
before its last block. A core reset clears the top first, lets the tiles run
on until their own reset, and ends only when every credit and result that the
tiles sent meanwhile has been discarded.

Pipeline model
--------------

In the tile part one rule firing is one clock edge. Its inputs are a box
arriving at the tile input register (one or two blocks, whenever the box
queue has room), an update accepted at the pins, and whether the block in the
depth compare is visible.

====  ==============================  ===========================================
edge  register                        in the model
====  ==============================  ===========================================
8     tile input register             box queue, two entries
9     walker                          box, next block, block count
10    bank address register           read with sequence number and last flag
11    bank read                       ``bank_rdata`` in the next cycle
12    read data register              read, data not modelled
13    depth compare                   visible or hidden, chosen freely
14    tile result register            checked against the expected box
====  ==============================  ===========================================

The update path has three registers and writes the bank at the edge that
ends its third. ``bank_stall`` is high while an update is in the second
register, so the walker issues no read into the cycle of the write. At the
edge that loads a visible result with sequence number s, every read with
number s in the bank address register, the bank read and the read data
register is dropped, and the walker stops if its box has number s. Ghost box
numbers modulo 16 let the model tell boxes apart where the 3-bit sequence
number cannot.

The intake part takes a query into the box input register, writes it into
the intake at the next edge, tests the oldest untested record against the
done count delayed by four registers, and reads a released head. The read
is in flight for one cycle and must then be taken by dispatch's read data
register, which passes it to the stage register. The stage register sends
its box when dispatch is sure of a credit and order room, chosen one edge
ahead, and otherwise in any cycle or none, which stands for a credit
returned or a query retired in that cycle. The intake reads only when the
read data register will be free at the next edge, by the specification's
rule (Intake reads), and the model stops with an error when a read finds the
register still full. The delay line is modelled as built: the first register
takes the done count at every edge, and the other three shift only when two
neighbouring registers differ. The done count may change by any amount each
cycle. It may lead a waiting query's draw by 4 or more only after the query
has been in the unit, with its draw complete, for ``TEST_BOUND`` edges. The
model then checks that the query was released all the same.

The MBIST part has the two ready registers, the start request with its
pending and confirming registers, MBIST itself, and one busy flag each for
boxes and updates in the unit. A box or update is offered in any cycle and
stays in the unit for any number of cycles, at least one. A request comes in
any cycle but the two after another one, and is kept only when the unit is
idle. MBIST may end in any cycle. The model stops with an error when a
transfer is taken at the edge at which MBIST starts, or while it runs.

Sizes
-----

The models are as small as the collisions allow. The release test keeps its
shape when scaled: (done - d) mod 8 < 4 behaves like (done - d) mod 4096 <
2048, and it does not change when every draw id is shifted by the same
amount.

=========================  ==========  ====================  =================
item                       design      message model         pipeline model
=========================  ==========  ====================  =================
tiles                      8           2                     1
draw ids                   4096        3 (done count 0..6)   3 (done count 0..6)
done count modulus         4096        8                     8
release window             2048        4                     4
queries per run            unbounded   3                     unbounded
dispatch registers         3           not modelled          read data, stage
intake records             64          2                     2
order FIFO                 16          2                     not modelled
result FIFO per tile       16          2                     not modelled
tile queue and credits     8           1                     2
blocks of a box in a tile  up to 4     up to 2               1 or 2
box sequence number        3 bits      ideal                 3 bits
core resets                any         at most 1             none
=========================  ==========  ====================  =================

What is checked
---------------

=================  =========================================  ===========================================
promise            message model                              pipeline model
=================  =========================================  ===========================================
ownership          queue, credit and result errors above,     no read and update on one bank in one
                   credits conserved while running            cycle
data               every bank read of a query finds no        no query is released while an update of
                   update of an earlier draw in the update    an earlier draw is still in the update
                   path and none lost                         path
order              predicates in query order, results paired  the compare sees every block of every box,
                   with their query                           in order, and results come in box order
deadlock           from every state, every accepted query     from every state, every box gets its
                   can still return its predicate             result and every query leaves the intake
=================  =========================================  ===========================================

In the MBIST part, a transfer taken at the edge that starts MBIST, or while
it runs, is an error, and from every state both readies can rise again.

Deadlock freedom is rumur's ``liveness`` property: from every reachable state
some continuation reaches the stated condition. Because ``pred_ready`` and the
dispatch stall are free inputs, this covers "with ``pred_ready`` eventually
high". A core reset would empty the unit and satisfy the property at once, so
the message model starts from power-up both with and without a reset to come.
The reset-free half holds every state with the reset out of reach.

Each design run must also reach these cases, or it fails:

- the done count leads a released query by the window (both models);
- a bank read waits until the update of an earlier draw is written;
- a visible block ends a box before its last block;
- a box that covers no block retires;
- a core reset with an update in the update path, and a credit and a result
  that a tile sends while the top is in reset;
- a result FIFO full while the predicate waits for ``pred_ready``;
- a block that may end its box while the next box's read is in flight, and
  while the walker is still on the box;
- five boxes between the walker and the depth compare;
- the walker held by ``bank_stall``;
- a waiting head that passes its test and can be read at once;
- records read in back-to-back cycles, with one in flight, one in the read
  data register and one in the stage register;
- a released head left unread because dispatch cannot be sure to send;
- MBIST started, and a start dropped after a transfer taken as the readies
  fell.

Results
-------

All four design runs pass and reach every case above (``make model``, four
minutes for the design and fault runs together).

========  ===========  ===========  ====
run       states       rules fired  time
========  ===========  ===========  ====
messages  6,041,303    38,092,368   81 s
tile      69,760       551,424      4 s
intake    98,023       1,207,168    14 s
start     18           240          0 s
========  ===========  ===========  ====

We also ran the tile part with up to three blocks of a box (301,696 states,
no error) and the intake part with three and four records, to find how the
test bound grows (see below).

Planted faults
--------------

We planted each fault below and confirmed that the model fails with it. The
faults stay in the make as fault runs. Every counterexample
became a rule in the specification or a bench case, named here by the bench
run it belongs in.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - run
     - fault
     - counterexample
     - became
   * - ``messages-no-delay-line``, ``intake-no-delay-line``
     - The intake tests the done port itself.
     - Query of draw 1 waiting on tile 0, update of draw 0 accepted, done
       count advances to 1. The query is released and reads tile 0's bank
       while the update is still in the update path.
     - The delay line (specification, Ordering). Bench case in
       ``draworder``: the last update of draw d-1 changes the answer of a
       waiting query for draw d and is accepted in the cycle before the done
       count passes d-1.
   * - ``intake-short-delay-line``
     - The delay line has two registers.
     - As above, with the release two edges ahead of the bank write.
     - Rule 3 below.
   * - ``messages-no-released-flag``, ``intake-no-released-flag``
     - Dispatch tests the head again instead of keeping the released flag.
     - A query of draw 0 is released while dispatch holds it, and the done
       count then moves to 4, which the sender may do because the query
       behind it is of draw 2. The head now reads as waiting, the query
       behind it passes but cannot overtake, and the unit hangs.
     - The released flag (specification, Ordering). Bench case in
       ``backpressure``: a released query held by ``pred_ready`` low until
       dispatch stops, the done count moved 2,048 or more past its draw, then
       ``pred_ready`` high. The predicate must come.
   * - ``messages-reset-drops-updates``
     - A core reset clears the updates in the update path.
     - Update of draw 0 accepted, done count at 1, core reset. After the
       reset a query of draw 1 reads tile 0's bank without the update.
     - The update path's valid bits cleared by tap 3 (specification,
       Resets). Bench case in ``core_reset``.
   * - ``messages-short-result-fifo``
     - Result FIFOs one entry shallower than the order FIFO.
     - Two one-tile queries to tile 1, both sent before the first retires.
       The second result finds the FIFO full.
     - Result FIFOs as deep as the order FIFO (specification, Retire). Bench
       case in ``backpressure``.
   * - ``messages-early-reset-release``
     - The top leaves reset while a tile's return is still on its way.
     - A box sent to tile 1, then a core reset. The tile takes the box from
       its queue before its own reset, and its credit arrives after the top
       has left reset, so the counter is one above full.
     - Rule 5 below. Bench case in ``core_reset``: a reset while every tile
       walks, then eight one-block boxes back to back to one tile, whose
       predicates must all come, in order.
   * - ``tile-sequence-1-bit``
     - One-bit sequence number.
     - One-block boxes 0 to 4 back to back. Box 0 is visible while box 2's
       read is on ``bank_rdata`` and the walker is on box 4. Both are dropped
       with box 0, and neither box gets a result.
     - The 3-bit number (specification, Tile operation). Bench case in
       ``edges``: a visible two-block box followed by a one-block box in the
       same tile, and six one-block boxes back to back to one tile with the
       first visible.
   * - ``tile-sequence-2-bit``
     - Two-bit sequence number.
     - One-block boxes 0 to 4 back to back. Box 0 is visible while the walker
       is on box 4, so the walker stops and box 4 never gets a result.
     - As above, and rule 4 below.
   * - ``tile-no-bank-stall``
     - The walker ignores ``bank_stall``.
     - A read and an update reach tile 0's bank in the same cycle.
     - The stall (interface, Tile protocol). Covered by ``workload``, which
       has an update every cycle.
   * - ``intake-short-test-bound``
     - The sender may lead a waiting query by the window one edge earlier
       than the intake depth allows.
     - Two queries of draw 1. The done count passes draw 0 and, one edge
       later, moves to 6. The delayed count shows the passing value for one
       cycle, in which the first query is released. The second is tested
       against the later value, never passes, and the unit hangs.
     - Rule 1 below. Bench case in ``draworder``: 64 queries of one draw,
       with the done count 2,048 past it at the earliest edge that rule 1
       allows.
   * - ``intake-read-on-ready``
     - The intake reads whenever the read data register is empty or is
       emptied in that cycle.
     - Three released queries of draw 1 and a stage register that holds
       its box for lack of a credit. The second record enters the read data
       register while the third is read, because the register was empty in
       that cycle. At the next edge the register is still full, and the
       third record would be lost.
     - Rule 6 below. Bench case in ``backpressure``: a stream of released
       queries to one tile with ``pred_ready`` low, checked by the intake
       macro monitor for reads that dispatch does not take.
   * - ``intake-gated-first-stage``
     - The whole delay line sits behind the gate opened by differences along
       the line, without the port.
     - All four registers hold 0 after reset, so the gate never opens, the
       done count never reaches the intake and the first query waits for
       ever.
     - The first register on the ungated clock (specification, Ordering).
       Bench case in ``draworder``: the first query after reset.
   * - ``start-early-decision``
     - MBIST starts at the edge at which the readies fall.
     - A request kept on an idle unit, and an update offered in the next
       cycle. The update is taken at the edge at which the readies fall,
       which is also the edge at which MBIST starts.
     - Rule 7 below. Bench case in ``mbist``: a box or an update offered
       at each edge from W to W+4 of a ``START`` request.

Decisions and rules for the specification
-----------------------------------------

The design runs found no fault in the specification's ordering rules. Writing
the pipeline model forced the following decisions, which the specification
should state.

1. **Test bound.** The release test bound is the intake depth. With 2, 3 and
   4 records the model passes exactly when the done count leads a waiting
   query by the window no earlier than that many edges after the query is
   in the unit with its draw complete, and fails one edge sooner. The delay
   line adds nothing to the bound, because the lead reaches the intake four
   edges late as well. For 64 records the rule reads: the done count must
   not lead the draw of a query by 2,048 or more before 64 ``clk`` edges
   have passed since the later of the edge that accepted the query and the
   first edge that sampled its draw complete. It must also not lead a query
   that is offered on ``box_*`` but not yet accepted, because the intake
   cannot test it.

2. **Release bypass.** A record written at an edge is tested in the next
   cycle, and a head that passes is read in that same cycle. The latency
   table (intake write at edge 2, read at edge 3) needs this.

3. **Delay line length.** With the update path's three registers, a delay
   line of three registers already has every update of an earlier draw
   written before the query is released, and two do not. Four registers, as
   specified, give one edge of margin. The first bank read of a query comes
   eight edges after its release (edges 3 to 11), which would cover the
   update path even without a delay line. The delay line keeps the order
   independent of the depth of the dispatch and tile pipelines.

4. **Early termination.** At the edge that loads the tile result register
   with a visible result of sequence number s, the tile drops every read
   with number s in the bank address register, the bank read and the read
   data register, and suppresses the read that the walker would issue at
   that edge if its box has number s. A box that the walker takes from the
   queue at that edge is not affected. The kill applies to every visible
   block, the last one included. Restricted to visible blocks that are not
   their box's last, two bits would be enough (the model passes then), but
   we keep three bits and the simpler rule.

5. **Reset of the return paths.** The tiles are reset from tap 3, so a tile
   can still send a credit or a result in the cycle before edge F+4, and it
   reaches the top's counter or result FIFO at edge F+5. Every top register
   on the credit and result returns must therefore be reset by the core
   reset pipeline and still be in reset at edge F+5. Any tap does this,
   because ``rst_n`` is low for at least 8 edges.

6. **Intake reads.** A read must be taken at the edge after it, so the
   decision looks one cycle ahead. Reading whenever the read data register
   is empty or is emptied in the same cycle is not enough, because a second
   read can then be in flight behind a stage register that stalls. The
   decision uses the read data and stage registers as they will be after the
   edge, and counts a send as certain only on credits and order room held
   after that edge. With that rule the model passes and still reaches reads
   in back-to-back cycles.

7. **MBIST start.** The start is decided at the second edge after the
   request is kept, because a transfer can be taken at the edge at which the
   readies fall and shows in the registers only after it. Deciding one edge
   earlier starts MBIST together with that transfer.

What the models leave out
-------------------------

- The AXI reset. It touches only the AXI protocol state outside the core,
  which holds no query, update, credit or result.
- MBIST itself, apart from its start: the march holds both inputs not
  ready while it runs, and the MBIST part checks only that no transfer is
  taken at the start or during the run. ``SPAN`` changes alter only the
  level a box is given.
- Resets in the MBIST part. The specification drops a request when a reset
  begins before the start edge, which only removes starts.
- Depth values, edge equations and the level choice. Whether a block is
  visible is a free choice, so the models check which result comes, not its
  value.
- Timing in the message model. Its first version, with the tile pipeline
  and the delay line as messages of their own, ran past five minutes (more
  than 160 million states), so we folded them. Each block's read and depth
  compare are one step, so one box's reads never overlap the next box's
  there (the pipeline model covers that). The broadcast and retire register
  stages are single steps, credits return at once (a late credit only holds
  dispatch back, which the model can choose anyway), and the intake sees the
  done count at the earliest moment the delay line allows.
- More than one update of a draw in flight at a time, updates of the last
  draw, and updates of later draws, whose order against a query is free.
- A reset of the back end with the core, which returns the done count to 0.
  The delay line holds the old count for four cycles, well inside the reset.
  The bench covers it (``core_reset`` with both resets).
- The wrap of the done count from 4095 to 0, because the scaled test does
  not change under a shift of all draw ids. The bench covers it
  (``draworder``).
- In the pipeline model, the order FIFO, retire and the credit loop. Boxes
  may reach the tile whenever its queue has room, which allows more than the
  credits do. In the intake part, credits and order room appear only as the
  free choice of whether the stage register's box is sure to be sent.
- Two-pass blocks, for boxes with more edges than ``EDGES_PER_CYCLE``. The
  bench covers them in the ``edges`` run, with six-edge boxes and boxes with
  a count of 7.
- Full sizes. The queues, the intake and the done count are scaled down as
  in the table above. The test bound was measured at 2, 3 and 4 records and
  is extrapolated to 64.
