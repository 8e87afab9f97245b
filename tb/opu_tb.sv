// Self-checking top-level testbench of the occlusion predicate unit
`timescale 1ns/1ps

module opu_tb;
  import opu_ref_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // box input and predicate
  logic box_valid = 1'b0;
  logic [447:0] box_data = '0;
  logic box_ready;
  logic pred_valid;
  logic [11:0] pred_tag;
  logic pred_visible;
  logic pred_ready = 1'b0;

  // block updates
  logic upd_valid = 1'b0;
  logic [2:0] upd_level = '0;
  logic [5:0] upd_x = '0;
  logic [4:0] upd_y = '0;
  logic [255:0] upd_data = '0;
  logic upd_ready;
  logic [11:0] upd_done_draw = '0;

  // control port
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  opu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .box_valid(box_valid),
    .box_data(box_data),
    .box_ready(box_ready),
    .pred_valid(pred_valid),
    .pred_tag(pred_tag),
    .pred_visible(pred_visible),
    .pred_ready(pred_ready),
    .upd_valid(upd_valid),
    .upd_level(upd_level),
    .upd_x(upd_x),
    .upd_y(upd_y),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .upd_done_draw(upd_done_draw),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SPAN = 12'h004;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h008;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.88889;
  longint cycle_limit = 1000;

  // bench state
  int error_count = 0;
  longint cycle = 0;
  longint acycle = 0;
  ref_random random;
  ref_pyramid pyramid;

  // Inputs change one tenth of a period after the rising edge and outputs
  // are sampled one tenth before the next, so the same bench serves RTL and
  // zero-delay netlists.
  event drive_tick;
  event sample_tick;
  event cycle_end;
  event adrive_tick;
  event asample_tick;
  realtime half_period = 0.444;
  realtime edge_offset = 0.088;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = period_ns / 2.0;
    end
    edge_offset = period_ns / 10.0;
    forever begin
      #(half_period - edge_offset);
      -> sample_tick;
      if (!aclk) -> asample_tick;
      #(edge_offset);
      clk = 1'b1;
      aclk = ~aclk;
      cycle++;
      if (aclk) acycle++;
      #(edge_offset);
      -> drive_tick;
      if (aclk) -> adrive_tick;
      #(half_period - edge_offset);
      clk = 1'b0;
    end
  end

  // stimulus queues
  typedef struct {
    int level;
    int x;
    int y;
    logic [255:0] data;
    longint draw;
    int gap;
  } update_t;

  ref_box box_queue [$];
  int box_gap [$];
  ref_box box_current;
  bit box_offered = 1'b0;
  bit box_taken = 1'b0;
  bit box_armed = 1'b0;
  int box_idle_left = 0;

  update_t update_queue [$];
  update_t update_current;
  bit update_offered = 1'b0;
  bit update_taken = 1'b0;
  bit update_armed = 1'b0;
  int update_idle_left = 0;
  int update_auto = 0;

  int pred_ready_percent = 100;

  // Payloads change while their valid is low only in the functional runs,
  // so that the power runs see quiet inputs.
  bit scramble_inputs = 1'b0;
  longint done_total = 0;
  longint done_driven = 0;

  // queries between acceptance and predicate
  ref_query expected [$];
  longint last_box_draw = 0;
  longint queries_accepted = 0;
  longint queries_dropped = 0;
  longint predicates_taken = 0;
  longint updates_taken = 0;
  longint last_box_cycle = -1;
  longint last_update_cycle = -1;
  longint last_predicate_cycle = -1;
  longint blocks_retired = 0;
  longint last_latency = -1;
  longint predicates_exact = 0;
  longint predicates_visible = 0;
  int last_predicate_visible = 0;

  // predicate handshake state
  bit pred_held = 1'b0;
  logic [11:0] held_tag = '0;
  logic held_visible = 1'b0;
  bit pred_shown = 1'b0;
  logic [11:0] shown_tag = '0;
  logic shown_visible = 1'b0;

  // clk edge W that took the latest MBIST_CTRL.START write. A kept request
  // lowers the readies after edges W+2 and W+3 only.
  longint start_edge = -1;
  bit start_dip_seen = 1'b0;

  // core reset as the unit samples it: F and R edges
  bit core_in_reset = 1'b0;
  longint core_f = -1;
  longint core_r = -1;
  longint core_judge_from = 1000000000;
  bit mbist_active = 1'b0;

  // SPAN as boxes see it, and a write in flight
  int span_x = SPAN_X_DEFAULT;
  int span_y = SPAN_Y_DEFAULT;
  bit span_pending = 1'b0;
  int span_x_next = SPAN_X_DEFAULT;
  int span_y_next = SPAN_Y_DEFAULT;
  bit span_commit = 1'b0;

  // reporting
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30) begin
      $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  task automatic finish_run();
    figure("cycles", cycle);
    $display("%0d queries, %0d predicates (%0d visible, %0d with one allowed outcome), %0d dropped, %0d updates",
             queries_accepted, predicates_taken, predicates_visible, predicates_exact, queries_dropped, updates_taken);
    if (error_count == 0) begin
      $display("cycles %0d, errors 0", cycle);
      $display("BENCH PASS");
    end else begin
      $display("cycles %0d, errors %0d", cycle, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  always @(cycle_end) begin
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run %s did not end within %0d cycles", test_name, cycle_limit));
      finish_run();
    end
  end

  // longest wait from a draw's completion to its predicates, 0 for none
  longint release_bound = 0;

  // first cycle in which the unit sees each waiting query's draw complete
  longint complete_cycle [$];

  // sampling, just before the rising edge that ends cycle `cycle`
  task automatic sample_step();
    longint now;
    longint next_edge;
    bit edge_is_f;
    ref_query query;
    int allowed;
    now = cycle;
    next_edge = cycle + 1;
    edge_is_f = 1'b0;

    // core reset edges
    if (!rst_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_f = next_edge;
      core_r = -1;
      edge_is_f = 1'b1;
    end else if (rst_n && core_in_reset) begin
      core_in_reset = 1'b0;
      core_r = next_edge;
      if (core_judge_from > next_edge + 4) core_judge_from = core_f + 4;
    end
    if (!rst_n && !aresetn) begin
      span_x = SPAN_X_DEFAULT;
      span_y = SPAN_Y_DEFAULT;
      span_pending = 1'b0;
    end

    // readies and predicate across a core reset
    if (now >= core_judge_from && core_f >= 0 && now >= core_f && (core_r < 0 || now <= core_r + 3)) begin
      if (box_ready !== 1'b0) fail("box_ready not low during core reset");
      if (upd_ready !== 1'b0) fail("upd_ready not low during core reset");
      if (pred_valid !== 1'b0) fail("pred_valid not low during core reset");
    end
    if (now >= core_judge_from && core_r >= 0 && now == core_r + 4 && !mbist_active) begin
      if (box_ready !== 1'b1) fail("box_ready not high after edge R+4");
    end

    // upd_ready falls only for a core reset, MBIST or the two cycles of a START request
    if (now >= core_judge_from && core_r >= 0 && now >= core_r + 4 && !core_in_reset && !mbist_active) begin
      if (start_edge >= 0 && now == start_edge + 2) start_dip_seen = upd_ready === 1'b0;
      if (upd_ready !== 1'b1) begin
        if (start_edge >= 0 && (now == start_edge + 2 || now == start_edge + 3)) begin
          if (box_ready !== 1'b0) fail("box_ready high in a cycle in which a MBIST_CTRL.START request lowered upd_ready");
          if (now == start_edge + 3 && !start_dip_seen) fail("readies low after edge W+3 of a START request but not after W+2");
        end else begin
          fail($sformatf("upd_ready low outside a core reset, MBIST and the cycles after edges W+2 and W+3 of a MBIST_CTRL.START request (W %0d)",
                         start_edge));
        end
      end else if (start_edge >= 0 && now == start_edge + 3 && start_dip_seen) begin
        fail("readies low for one cycle only after a MBIST_CTRL.START request");
      end
    end
    if (now >= core_judge_from) begin
      if ($isunknown({box_ready, upd_ready, pred_valid})) fail("unknown value on a ready or pred_valid");
    end

    // the last predicate's tag and flag stay while pred_valid is low, except in a core reset
    if (now >= core_judge_from && pred_valid === 1'b1) begin
      pred_shown = 1'b1;
      shown_tag = pred_tag;
      shown_visible = pred_visible;
    end else if (core_f >= 0 && now >= core_f && (core_r < 0 || now <= core_r + 4)) begin
      shown_tag = pred_tag;
      shown_visible = pred_visible;
    end else if (now >= core_judge_from && pred_shown && (pred_tag !== shown_tag || pred_visible !== shown_visible)) begin
      fail($sformatf("pred_tag %03h pred_visible %b with pred_valid low, expected the last predicate's %03h %b (core reset F %0d, R %0d)",
                     pred_tag, pred_visible, shown_tag, shown_visible, core_f, core_r));
      shown_tag = pred_tag;
      shown_visible = pred_visible;
    end

    // predicate
    if (now >= core_judge_from && pred_valid === 1'b1) begin
      if (pred_held) begin
        if (pred_tag !== held_tag || pred_visible !== held_visible) begin
          fail($sformatf("predicate changed while held: tag %03h visible %0d became tag %03h visible %0d",
                         held_tag, held_visible, pred_tag, pred_visible));
        end
      end else if (expected.size() == 0) begin
        fail($sformatf("predicate tag %03h visible %0d with no query outstanding", pred_tag, pred_visible));
      end else begin
        query = expected[0];
        query.shown_cycle = now;
        last_latency = now - query.accept_cycle;
        if (pred_tag !== query.box.tag[11:0]) begin
          fail($sformatf("predicate tag %03h, expected %03h (draw %0d)", pred_tag, query.box.tag[11:0], query.box.draw));
        end
        allowed = query.allowed(pyramid);
        if (allowed != (MAY_BE_VISIBLE | MAY_BE_HIDDEN)) predicates_exact++;
        if (pred_visible === 1'b1) predicates_visible++;
        if ($isunknown(pred_visible)
            || (pred_visible === 1'b1 && (allowed & MAY_BE_VISIBLE) == 0)
            || (pred_visible === 1'b0 && (allowed & MAY_BE_HIDDEN) == 0)) begin
          fail($sformatf("predicate tag %03h visible %b, model allows %s (box %0d,%0d to %0d,%0d zmin %04h count %0d draw %0d)",
                         pred_tag, pred_visible, allowed == MAY_BE_VISIBLE ? "visible only" : "hidden only",
                         query.box.x0, query.box.y0, query.box.x1, query.box.y1, query.box.zmin,
                         query.box.count, query.box.draw));
        end
        if (complete_cycle[0] < 0 || now < complete_cycle[0] + 5) begin
          fail($sformatf("predicate tag %03h for draw %0d before the draw was complete", pred_tag, query.box.draw));
        end
      end
      held_tag = pred_tag;
      held_visible = pred_visible;
      if (pred_ready) begin
        pred_held = 1'b0;
        if (expected.size() > 0) begin
          query = expected.pop_front();
          void'(complete_cycle.pop_front());
          blocks_retired += query.blocks();
          last_predicate_visible = pred_visible;
        end
        predicates_taken++;
        last_predicate_cycle = now;
      end else begin
        pred_held = 1'b1;
      end
    end else begin
      if (pred_held && now >= core_judge_from && !(core_f >= 0 && now >= core_f && core_in_reset)) begin
        fail("pred_valid fell before pred_ready");
      end
      pred_held = 1'b0;
    end

    // release time
    if (release_bound > 0 && expected.size() > 0) begin
      query = expected[0];
      if (complete_cycle[0] >= 0 && now - complete_cycle[0] > release_bound && query.shown_cycle < 0) begin
        fail($sformatf("no predicate for draw %0d within %0d cycles of the draw completing", query.box.draw, release_bound));
        complete_cycle[0] = now;
      end
    end

    // box transfer
    if (box_valid && box_ready === 1'b1 && now >= core_judge_from) begin
      query = new(box_current, span_x, span_y);
      if (span_pending) query.allow_span(span_x_next, span_y_next);
      query.accept_cycle = now;
      if (box_current.draw < last_box_draw || box_current.draw - last_box_draw >= 2048) begin
        fail($sformatf("bench stimulus: draw %0d out of order after %0d", box_current.draw, last_box_draw));
      end
      last_box_draw = box_current.draw;
      expected.push_back(query);
      complete_cycle.push_back(box_current.draw <= done_driven ? now : -1);
      queries_accepted++;
      last_box_cycle = now;
      box_taken = 1'b1;
    end

    // update transfer
    if (upd_valid && upd_ready === 1'b1 && now >= core_judge_from) begin
      if (update_current.draw < done_driven) begin
        fail($sformatf("bench stimulus: update of draw %0d taken after the draw was complete", update_current.draw));
      end
      pyramid.write(update_current.level, update_current.x, update_current.y, update_current.data, update_current.draw);
      updates_taken++;
      last_update_cycle = now;
      update_taken = 1'b1;
    end

    // queries dropped by the reset, and MBIST stopped
    if (edge_is_f) begin
      mbist_active = 1'b0;
      queries_dropped += expected.size();
      expected.delete();
      complete_cycle.delete();
      pred_held = 1'b0;
    end
  endtask

  // The sender's own ordering rules are checked too, so that a bench fault
  // is not reported as a design fault.
  task automatic check_sender_rules(longint now);
    ref_query query;
    for (int index = 0; index < expected.size(); index++) begin
      query = expected[index];
      if (query.box.draw > done_total && query.box.draw - done_total > 2047) begin
        fail($sformatf("bench stimulus: done count lags draw %0d by more than 2047", query.box.draw));
      end
      if (done_total - query.box.draw >= 2048 && query.shown_cycle < 0
          && (complete_cycle[index] < 0 || now - complete_cycle[index] < 128)) begin
        fail($sformatf("bench stimulus: done count leads draw %0d by 2048 before the intake tested it", query.box.draw));
      end
    end
  endtask

  // Automatic updates visit the banks in turn, each a random level-0 block
  // of the bank's tile, with every texel below the nearest depths in use.
  longint auto_updates = 0;

  function automatic update_t next_auto_update();
    update_t update;
    int tile;
    tile = int'(auto_updates % TILES);
    auto_updates++;
    update.gap = 0;
    update.draw = done_total;
    update.level = 0;
    update.x = 4 * random.range(0, 9) + tile % 4;
    update.y = 2 * random.range(0, 10) + tile / 4;
    update.data = random.block(0, 16'h3fff);
    return update;
  endfunction

  // driving, just after the rising edge that starts cycle `cycle`
  task automatic drive_step();
    longint now;
    now = cycle;

    // box input
    if (box_taken) begin
      box_offered = 1'b0;
      box_taken = 1'b0;
    end
    if (!box_offered && box_queue.size() > 0) begin
      if (!box_armed) begin
        box_idle_left = box_gap[0];
        box_armed = 1'b1;
      end
      if (box_idle_left > 0) begin
        box_idle_left--;
      end else begin
        box_current = box_queue.pop_front();
        void'(box_gap.pop_front());
        box_armed = 1'b0;
        box_offered = 1'b1;
      end
    end
    box_valid = box_offered;
    if (box_offered) begin
      box_data = box_current.pack();
    end else if (scramble_inputs) begin
      for (int word = 0; word < 7; word++) box_data[64 * word +: 64] = random.next();
    end

    // block updates
    if (update_taken) begin
      update_offered = 1'b0;
      update_taken = 1'b0;
    end
    if (!update_offered && update_queue.size() == 0 && update_auto != 0) begin
      update_queue.push_back(next_auto_update());
    end
    if (!update_offered && update_queue.size() > 0) begin
      if (!update_armed) begin
        update_idle_left = update_queue[0].gap;
        update_armed = 1'b1;
      end
      if (update_idle_left > 0) begin
        update_idle_left--;
      end else begin
        update_current = update_queue.pop_front();
        update_armed = 1'b0;
        update_offered = 1'b1;
      end
    end
    upd_valid = update_offered;
    if (update_offered) begin
      upd_level = update_current.level[2:0];
      upd_x = update_current.x[5:0];
      upd_y = update_current.y[4:0];
      upd_data = update_current.data;
    end else if (scramble_inputs) begin
      upd_level = 3'(random.next());
      upd_x = 6'(random.next());
      upd_y = 5'(random.next());
      for (int word = 0; word < 4; word++) upd_data[64 * word +: 64] = random.next();
    end

    // done count
    if (done_total != done_driven) begin
      if (done_total < done_driven) fail("bench stimulus: done count moved backwards");
      done_driven = done_total;
      for (int index = 0; index < expected.size(); index++) begin
        if (complete_cycle[index] < 0 && expected[index].box.draw <= done_total) complete_cycle[index] = now;
      end
      check_sender_rules(now);
    end
    upd_done_draw = done_driven[11:0];

    // predicate back-pressure
    if (pred_ready_percent >= 100) pred_ready = 1'b1;
    else if (pred_ready_percent <= 0) pred_ready = 1'b0;
    else pred_ready = random.chance(pred_ready_percent);

    // SPAN write answered at the last edge
    if (span_commit) begin
      span_x = span_x_next;
      span_y = span_y_next;
      span_pending = 1'b0;
      span_commit = 1'b0;
    end
  endtask

  initial begin
    forever begin
      @(drive_tick);
      drive_step();
      @(sample_tick);
      sample_step();
      -> cycle_end;
    end
  end

  // AXI monitor, on aclk
  bit axi_judge = 1'b0;
  bit axi_reset_seen = 1'b1;
  bit axi_b_held = 1'b0;
  bit axi_r_held = 1'b0;
  logic [1:0] axi_held_bresp = '0;
  logic [31:0] axi_held_rdata = '0;
  logic [1:0] axi_held_rresp = '0;
  int axi_writes_open = 0;
  int axi_reads_open = 0;
  longint axi_reset_edge = -1;
  longint axi_release_edge = -1;
  int axi_reset_edges = 2;

  logic [31:0] axi_last_rdata = '0;
  longint axi_bound_start = -1;

  function automatic bit core_reset_window();
    return !rst_n || core_in_reset || (core_r >= 0 && cycle <= core_r + 6);
  endfunction

  always @(asample_tick) begin
    logic [40:0] outputs;
    outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
               s_axi_rdata, s_axi_rresp};

    // response codes, and read data between reads
    if (axi_judge && (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00)) begin
      fail($sformatf("bresp %b, rresp %b, both must always be 0", s_axi_bresp, s_axi_rresp));
    end
    if (axi_judge && !axi_reset_seen && s_axi_rvalid === 1'b0 && s_axi_rdata !== axi_last_rdata) begin
      fail($sformatf("rdata %08h while rvalid is low, expected the last read's %08h", s_axi_rdata, axi_last_rdata));
    end
    if (s_axi_rvalid === 1'b1) axi_last_rdata = s_axi_rdata;

    // Every access is answered within 16 aclk cycles of being offered to a
    // free slave. The count restarts until two cycles after box_ready may
    // rise again from a core reset.
    if (axi_judge && aresetn && !axi_reset_seen) begin
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
        if (axi_bound_start >= 0 && acycle + 1 - axi_bound_start > 16) begin
          fail($sformatf("AXI response %0d aclk cycles after the access was offered, bound 16", acycle + 1 - axi_bound_start));
        end
        axi_bound_start = -1;
      end else if (axi_writes_open + axi_reads_open > 0 || (s_axi_awvalid && s_axi_wvalid) || s_axi_arvalid) begin
        if (axi_bound_start < 0 || core_reset_window()) axi_bound_start = acycle;
      end else begin
        axi_bound_start = -1;
      end
    end else begin
      axi_bound_start = -1;
    end

    // outputs after an edge that sampled aresetn low; rdata clears one edge later
    if (axi_judge && axi_reset_seen && {outputs[40:34], outputs[1:0]} !== '0) begin
      fail($sformatf("AXI outputs not low after an aclk edge that sampled aresetn low (%011h)", outputs));
    end
    if (axi_judge && axi_reset_seen && axi_reset_edges >= 1 && s_axi_rdata !== '0) begin
      fail($sformatf("rdata %08h after the second aclk edge of an AXI reset, expected 0", s_axi_rdata));
    end
    if (axi_judge && !axi_reset_seen && $isunknown(outputs[40:34])) begin
      fail("unknown value on an AXI valid or ready");
    end

    // responses held until taken
    if (axi_judge && !axi_reset_seen) begin
      if (axi_b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_held_bresp)) fail("write response changed before bready");
      if (axi_r_held && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== axi_held_rdata || s_axi_rresp !== axi_held_rresp)) begin
        fail("read response changed before rready");
      end
      if (s_axi_bvalid === 1'b1 && axi_writes_open == 0) fail("write response with no write outstanding");
      if (s_axi_rvalid === 1'b1 && axi_reads_open == 0) fail("read response with no read outstanding");
      if ((s_axi_awvalid && s_axi_awready === 1'b1) != (s_axi_wvalid && s_axi_wready === 1'b1)) begin
        fail("write address and write data not taken at the same edge");
      end
    end

    // transfers at the coming edge
    if (axi_judge && !aresetn && ((s_axi_awvalid && s_axi_awready !== 1'b0) || (s_axi_wvalid && s_axi_wready !== 1'b0)
                                  || (s_axi_arvalid && s_axi_arready !== 1'b0))) begin
      fail("AXI access taken at an aclk edge that samples aresetn low");
    end
    if (axi_judge && aresetn && axi_writes_open + axi_reads_open > 0
        && ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_arvalid && s_axi_arready === 1'b1))) begin
      fail("AXI access taken while another is outstanding");
    end
    if (axi_judge && aresetn && s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_arvalid && s_axi_arready === 1'b1) begin
      fail("AXI read and write taken at the same edge");
    end
    if (s_axi_awvalid && s_axi_awready === 1'b1) axi_writes_open++;
    if (s_axi_arvalid && s_axi_arready === 1'b1) axi_reads_open++;
    axi_b_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
    axi_r_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
    if (s_axi_bvalid === 1'b1 && s_axi_bready) axi_writes_open--;
    if (s_axi_rvalid === 1'b1 && s_axi_rready) axi_reads_open--;
    axi_held_bresp = s_axi_bresp;
    axi_held_rdata = s_axi_rdata;
    axi_held_rresp = s_axi_rresp;

    // the coming edge samples aresetn
    if (axi_reset_seen && axi_reset_edges < 2) axi_reset_edges++;
    if (!aresetn) begin
      if (!axi_reset_seen) begin
        axi_reset_edge = acycle + 1;
        axi_reset_edges = 0;
      end
      axi_reset_seen = 1'b1;
      axi_writes_open = 0;
      axi_reads_open = 0;
      axi_b_held = 1'b0;
      axi_r_held = 1'b0;
      axi_last_rdata = '0;
    end else begin
      if (axi_reset_seen) axi_release_edge = acycle + 1;
      axi_reset_seen = 1'b0;
    end
  end

  // AXI master
  longint axi_last_start = -1;
  longint axi_last_taken = -1;
  longint axi_last_response = -1;

  function automatic void note_span_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    if (address[11:2] != REG_SPAN[11:2]) return;
    span_x_next = strobes[0] ? int'(data[3:0]) : span_x;
    span_y_next = strobes[1] ? int'(data[11:8]) : span_y;
    span_pending = 1'b1;
  endfunction

  // One write. The data follows the address by data_delay aclk cycles, and
  // the response waits bready_wait cycles after bvalid first shows.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hf,
                           input int bready_wait = 0, input int limit = 16, input int data_delay = 0);
    longint start;
    bit address_taken;
    bit data_taken;
    bit answered;
    int held;
    @(adrive_tick);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_awprot = 3'(random.next());
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    if (data_delay > 0) begin
      repeat (data_delay) @(adrive_tick);
    end
    s_axi_wvalid = 1'b1;
    s_axi_bready = bready_wait == 0;
    note_span_write(address, data, strobes);
    start = acycle;
    axi_last_start = start;
    address_taken = 1'b0;
    data_taken = 1'b0;
    answered = 1'b0;
    held = 0;
    while (!answered) begin
      @(asample_tick);
      if (!aresetn) break;
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_taken = 1'b1;
        axi_last_taken = acycle + 1;
        if (address[11:2] == REG_MBIST_CTRL[11:2] && data[0] && strobes[0]) start_edge = 2 * axi_last_taken - 1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1'b1;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        answered = 1'b1;
        axi_last_response = acycle + 1;
        if (address[11:2] == REG_SPAN[11:2]) span_commit = 1'b1;
      end
      if (s_axi_bvalid === 1'b1) held++;
      if (acycle + 1 - start - (held > 0 ? held - 1 : 0) > limit) begin
        fail($sformatf("AXI write to %03h not answered within %0d aclk cycles", address, limit));
        break;
      end
      @(adrive_tick);
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (held >= bready_wait) s_axi_bready = 1'b1;
    end
    @(adrive_tick);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input int rready_wait = 0,
                          input int limit = 16);
    longint start;
    bit address_taken;
    bit answered;
    int held;
    @(adrive_tick);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arprot = 3'(random.next());
    s_axi_rready = rready_wait == 0;
    start = acycle;
    axi_last_start = start;
    address_taken = 1'b0;
    answered = 1'b0;
    held = 0;
    data = 'x;
    while (!answered) begin
      @(asample_tick);
      if (!aresetn) break;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_taken = 1'b1;
        axi_last_taken = acycle + 1;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        answered = 1'b1;
        data = s_axi_rdata;
        axi_last_response = acycle + 1;
      end
      if (s_axi_rvalid === 1'b1) held++;
      if (acycle + 1 - start - (held > 0 ? held - 1 : 0) > limit) begin
        fail($sformatf("AXI read of %03h not answered within %0d aclk cycles", address, limit));
        break;
      end
      @(adrive_tick);
      if (address_taken) s_axi_arvalid = 1'b0;
      if (held >= rready_wait) s_axi_rready = 1'b1;
    end
    @(adrive_tick);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value) fail($sformatf("%s: read %03h gave %08h, expected %08h", what, address, data, value));
  endtask

  // sequencing tasks
  int next_tag = 0;

  task automatic wait_cycles(input longint count);
    repeat (count) @(cycle_end);
  endtask

  task automatic wait_acycles(input int count);
    repeat (count) @(asample_tick);
  endtask

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % 4096;
    return tag;
  endfunction

  function automatic void send_box(ref_box box, input int gap = 0);
    box_queue.push_back(box);
    box_gap.push_back(gap);
  endfunction

  function automatic void send_update(int level, int x, int y, logic [255:0] data, input int gap = 0);
    update_t update;
    update.level = level;
    update.x = x;
    update.y = y;
    update.data = data;
    update.draw = done_total;
    update.gap = gap;
    update_queue.push_back(update);
  endfunction

  task automatic wait_boxes_sent(input longint limit = 20000);
    longint start;
    start = cycle;
    while (box_queue.size() > 0 || box_offered) begin
      @(cycle_end);
      if (cycle - start > limit) begin
        fail($sformatf("%0d boxes not taken within %0d cycles", box_queue.size() + box_offered, limit));
        break;
      end
    end
  endtask

  task automatic wait_updates_sent(input longint limit = 20000);
    longint start;
    start = cycle;
    while (update_queue.size() > 0 || update_offered) begin
      @(cycle_end);
      if (cycle - start > limit) begin
        fail($sformatf("%0d updates not taken within %0d cycles", update_queue.size() + update_offered, limit));
        break;
      end
    end
  endtask

  // the oldest query still owed a predicate
  function automatic void report_waiting();
    ref_query query;
    if (expected.size() == 0) return;
    query = expected[0];
    $display("oldest query: tag %03h draw %0d (done %0d) accepted in cycle %0d, complete from cycle %0d, box %0d,%0d to %0d,%0d count %0d",
             query.box.tag, query.box.draw, done_total, query.accept_cycle, complete_cycle[0], query.box.x0, query.box.y0,
             query.box.x1, query.box.y1, query.box.count);
    $display("last predicate in cycle %0d, pred_valid %b, pred_ready %b, box_ready %b",
             last_predicate_cycle, pred_valid, pred_ready, box_ready);
  endfunction

  // every offered box taken and answered
  task automatic wait_drained(input longint limit = 20000);
    longint start;
    start = cycle;
    wait_boxes_sent(limit);
    while (expected.size() > 0) begin
      @(cycle_end);
      if (cycle - start > limit) begin
        fail($sformatf("%0d predicates missing after %0d cycles", expected.size(), limit));
        report_waiting();
        break;
      end
    end
  endtask

  // the back end completes the draw it is working on
  task automatic finish_draw();
    wait_updates_sent();
    done_total++;
    @(cycle_end);
  endtask

  task automatic fill_region(int level, int bx0, int bx1, int by0, int by1, int low, int high);
    for (int by = by0; by <= by1; by++) begin
      for (int bx = bx0; bx <= bx1; bx++) begin
        send_update(level, bx, by, random.block(low, high));
      end
    end
  endtask

  task automatic fill_pyramid(int low, int high);
    for (int level = 0; level < LEVELS; level++) begin
      fill_region(level, 0, level_blocks_x(level) - 1, 0, level_blocks_y(level) - 1, low, high);
    end
  endtask

  // resets
  task automatic power_up();
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (3) @(asample_tick);
    axi_judge = 1'b1;
    repeat (12) @(drive_tick);
    @(adrive_tick);
    aresetn = 1'b1;
    rst_n = 1'b1;
    wait_cycles(6);
  endtask

  // rst_n low for `length` edges, from the drive point of the next cycle
  task automatic core_reset(input int length = 8, input bit wait_release = 1'b1);
    @(drive_tick);
    rst_n = 1'b0;
    repeat (length) @(drive_tick);
    rst_n = 1'b1;
    if (wait_release) wait_cycles(5);
  endtask

  task automatic axi_reset(input int length = 4);
    @(adrive_tick);
    aresetn = 1'b0;
    repeat (length) @(adrive_tick);
    aresetn = 1'b1;
  endtask

  task automatic check_idle_status(input logic expected_idle, input string what);
    logic [31:0] data;
    axi_read(REG_STATUS, data);
    if (data !== {31'd0, expected_idle}) fail($sformatf("%s: STATUS read %08h", what, data));
  endtask

  function automatic longint now_ns();
    return longint'($realtime);
  endfunction

  // box over one level-0 block, any part of it
  function automatic ref_box block_box(int bx, int by, int zmin);
    int x0;
    int y0;
    x0 = 64 * bx + random.range(0, 63);
    y0 = 64 * by + random.range(0, 63);
    return make_box(take_tag(), done_total, x0, y0, random.range(x0, 64 * bx + 63), random.range(y0, 64 * by + 63), zmin);
  endfunction

  // bx columns by rows of level-0 blocks from block (bx, by)
  function automatic ref_box range_box(int bx, int by, int columns, int rows, int zmin);
    int x0;
    int y0;
    x0 = 64 * bx + random.range(0, 63);
    y0 = 64 * by + random.range(0, 63);
    return make_box(take_tag(), done_total, x0, y0, 64 * (bx + columns - 1) + random.range(0, 63),
                    64 * (by + rows - 1) + random.range(0, 63), zmin);
  endfunction

  // one-block boxes in every tile, draw complete, nothing else in the unit
  task automatic run_latency();
    ref_box box;
    longint worst;
    fill_region(0, 0, 3, 0, 1, 16'h4000, 16'h7fff);
    finish_draw();
    wait_cycles(20);
    worst = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      box = block_box(tile % 4, tile / 4, tile % 2 == 0 ? 16'h1000 : 16'h9000);
      send_box(box);
      wait_drained(200);
      $display("tile %0d: latency %0d cycles, visible %0d", tile, last_latency, last_predicate_visible);
      if (last_latency > worst) worst = last_latency;
      wait_cycles(30);
    end
    figure("box_latency_cycles", worst);
    if (worst > 18) fail($sformatf("box latency %0d cycles exceeds the bound of 18", worst));
  endtask

  task automatic run_idle();
    check_idle_status(1'b1, "after reset");
    wait_cycles(100);
    figure("idle_start_ns", now_ns());
    wait_cycles(3000);
    figure("idle_end_ns", now_ns());
    if (predicates_taken != 0 || pred_valid !== 1'b0) fail("predicate while idle");
    check_idle_status(1'b1, "after the idle window");
  endtask

  // one single-block box every four cycles
  task automatic run_partial();
    longint start_count;
    fill_region(0, 0, 39, 0, 3, 16'h2000, 16'hdfff);
    finish_draw();
    wait_cycles(20);
    for (int index = 0; index < 900; index++) begin
      send_box(block_box(random.range(0, 39), random.range(0, 3), random.range(16'h1000, 16'hefff)), 3);
    end
    while (predicates_taken < 50) @(cycle_end);
    figure("partial_start_ns", now_ns());
    start_count = predicates_taken;
    wait_cycles(3000);
    figure("partial_end_ns", now_ns());
    if (predicates_taken - start_count < 740) fail($sformatf("only %0d predicates in 3000 cycles", predicates_taken - start_count));
    wait_drained();
  endtask

  // eight-block boxes, one block in each tile
  task automatic run_boxrate();
    longint first_cycle;
    longint rate;
    fill_region(0, 0, 39, 0, 3, 16'h2000, 16'hdfff);
    finish_draw();
    wait_cycles(20);
    for (int index = 0; index < 1200; index++) begin
      send_box(range_box(4 * random.range(0, 9), 2 * random.range(0, 1), 4, 2, random.range(16'h1000, 16'hefff)));
    end
    while (predicates_taken < 100) @(cycle_end);
    first_cycle = last_predicate_cycle;
    while (predicates_taken < 1100) @(cycle_end);
    rate = 1000 * 1000 / (last_predicate_cycle - first_cycle);
    figure("boxes_per_kcycle", rate);
    if (rate < 950) fail($sformatf("box rate %0d per 1000 cycles, goal 950", rate));
    wait_drained();
  endtask

  // Bank operations per 1,000 cycles for a batch of hidden boxes sent to an
  // empty unit. Every block read of the batch falls between the edge that
  // takes its first box and the edge that shows its last predicate, and no
  // other block is read then, so the window holds all of the batch's reads
  // and nothing else. An update writes its bank at the third edge after the
  // one that takes it, and counts when that edge lies inside the window.
  task automatic batch_bank_ops(input ref_box batch [$], output longint rate);
    longint updates_by_cycle [longint];
    longint accepted_before;
    longint taken_before;
    longint blocks_before;
    longint visible_before;
    longint first_edge;
    longint last_edge;
    longint reads;
    longint writes;
    if (expected.size() != 0 || box_queue.size() != 0 || box_offered) fail("bench stimulus: bank count started with boxes in the unit");
    accepted_before = queries_accepted;
    taken_before = predicates_taken;
    blocks_before = blocks_retired;
    visible_before = predicates_visible;
    repeat (4) begin
      @(cycle_end);
      updates_by_cycle[cycle] = updates_taken;
    end
    foreach (batch[index]) send_box(batch[index]);

    first_edge = -1;
    while (predicates_taken - taken_before < batch.size()) begin
      @(cycle_end);
      updates_by_cycle[cycle] = updates_taken;
      if (first_edge < 0 && queries_accepted > accepted_before) first_edge = last_box_cycle + 1;
    end
    last_edge = last_predicate_cycle;

    // An update seen in cycle c writes at edge c+4.
    reads = blocks_retired - blocks_before;
    writes = updates_by_cycle[last_edge - 4] - updates_by_cycle[first_edge - 4];
    $display("window %0d cycles, %0d block reads, %0d updates", last_edge - first_edge, reads, writes);
    if (predicates_visible != visible_before) fail("bench stimulus: visible box in a bank count, so its walk may end early");
    if (reads + writes > 8 * (last_edge - first_edge)) fail("more bank operations counted than eight single-port banks can do");
    rate = 1000 * (reads + writes) / (last_edge - first_edge);
  endtask

  // Full load is hidden boxes of 8 x 4 level-0 blocks with silhouettes of at
  // most EDGES_PER_PASS edges and an update every cycle, spread evenly over
  // the banks.
  // Every texel of the pyramid stays below the nearest depths, so each box
  // walks all its blocks whichever updates it sees.
  task automatic run_workload();
    longint rate;
    ref_box box;
    ref_box batch [$];
    fill_pyramid(0, 16'h3fff);
    finish_draw();
    wait_cycles(20);

    // 8 x 4 blocks
    update_auto = 1;
    for (int index = 0; index < 800; index++) begin
      box = range_box(random.range(0, 32), random.range(0, 19), 8, 4, random.range(16'h4000, 16'hffff));
      hexagon_around(box, index % 8 == 0 ? random.range(0, EDGES_PER_PASS) : EDGES_PER_PASS);
      for (int tile = 0; tile < TILES; tile++) begin
        if (box_blocks_in_tile(box, span_x, span_y, tile) != 4) fail("bench stimulus: workload box without 4 blocks in a tile");
      end
      batch.push_back(box);
    end
    fork
      batch_bank_ops(batch, rate);
      begin
        while (predicates_taken < 100) @(cycle_end);
        figure("workload_start_ns", now_ns());
        while (predicates_taken < 700) @(cycle_end);
        figure("workload_end_ns", now_ns());
      end
    join
    figure("bank_ops_per_kcycle", rate);
    if (rate < 7600) fail($sformatf("%0d bank operations per 1000 cycles, goal 7600", rate));

    // random large boxes, recorded without a goal
    batch.delete();
    for (int index = 0; index < 400; index++) begin
      int x0;
      int y0;
      x0 = random.range(0, 2300);
      y0 = random.range(0, 1300);
      box = make_box(take_tag(), done_total, x0, y0, random.range(x0 + 256, 2700), random.range(y0 + 128, 1600),
                     random.range(16'h4000, 16'hffff));
      hexagon_around(box, random.range(0, 6));
      batch.push_back(box);
    end
    batch_bank_ops(batch, rate);
    figure("random_bank_ops_per_kcycle", rate);
    update_auto = 0;
    wait_drained();
  endtask

  // random stimulus
  // Small coefficients keep edge values near zero over many texels, so that
  // their low-order bits decide the test.
  function automatic int random_coefficient();
    case (random.range(0, 4))
      0: return 0;
      1: return random.range(-4, 4);
      2: return random.range(-64, 64);
      3: return random.range(-2048, 2048);
      default: return random.range(-32768, 32767);
    endcase
  endfunction

  function automatic void random_edges(ref_box box);
    int px;
    int py;
    int a;
    int b;
    box.count = random.range(0, 7);
    for (int k = 0; k < EDGES; k++) begin
      if (k >= box.count && k < 6 && box.count != 7) begin
        box.a[k] = int'(random.next());
        box.b[k] = int'(random.next());
        box.c[k] = int'(random.next());
      end else if (random.chance(75)) begin
        px = random.range(box.x0 < 4095 ? box.x0 : 4095, box.x1 > box.x0 ? (box.x1 < 4095 ? box.x1 : 4095) : box.x0);
        py = random.range(box.y0 < 4095 ? box.y0 : 4095, box.y1 > box.y0 ? (box.y1 < 4095 ? box.y1 : 4095) : box.y0);
        a = random_coefficient();
        b = random_coefficient();
        set_edge(box, k, a, b, px, py, random.range(-64, 64) * (random.chance(50) ? 1 : 64));
      end else if (random.chance(50)) begin
        set_edge(box, k, random.range(-64, 64), random.range(-64, 64), 0, 0, 1 << 24);
      end else begin
        box.a[k] = int'(random.next());
        box.b[k] = int'(random.next());
        box.c[k] = int'(random.next());
      end
    end
  endfunction

  function automatic ref_box random_box(longint draw);
    int kind;
    int x0;
    int y0;
    int x1;
    int y1;
    int zmin;
    ref_box box;
    kind = random.range(0, 99);
    x0 = random.range(0, 2559);
    y0 = random.range(0, 1439);
    if (kind < 40) begin
      x1 = x0 + random.range(0, 160);
      y1 = y0 + random.range(0, 160);
    end else if (kind < 70) begin
      x1 = x0 + random.range(0, 900);
      y1 = y0 + random.range(0, 600);
    end else if (kind < 85) begin
      x1 = random.range(x0, 2559);
      y1 = random.range(y0, 1439);
    end else if (kind < 90) begin
      x0 = random.range(0, 100);
      y0 = random.range(0, 100);
      x1 = random.range(2400, 4095);
      y1 = random.range(1300, 4095);
    end else if (kind < 95) begin
      if (random.chance(50)) begin
        x1 = random.range(0, 4095);
        y1 = random.range(0, 4095);
        x0 = random.range(0, 4095);
        y0 = random.range(0, 4095);
      end else begin
        x0 = random.range(2560, 4095);
        x1 = random.range(x0, 4095);
        y1 = random.range(y0, 4095);
      end
    end else begin
      x1 = random.range(2400, 4095);
      y1 = random.range(1300, 4095);
    end
    if (x1 > 4095) x1 = 4095;
    if (y1 > 4095) y1 = 4095;
    kind = random.range(0, 99);
    zmin = kind < 5 ? 0 : kind < 10 ? 16'hffff : random.range(16'h2000, 16'hffff);
    box = make_box(take_tag(), draw, x0, y0, x1, y1, zmin);
    box.reserved = random.range(0, 7);
    random_edges(box);
    return box;
  endfunction

  // blocks of varied depth, so that texel position decides visibility
  task automatic fill_pyramid_varied();
    int low;
    for (int level = 0; level < LEVELS; level++) begin
      for (int by = 0; by < level_blocks_y(level); by++) begin
        for (int bx = 0; bx < level_blocks_x(level); bx++) begin
          low = random.range(16'h1000, 16'hd000);
          send_update(level, bx, by, random.block(low, low + random.range(0, 16'h2fff)));
        end
      end
    end
  endtask

  // Level 0 hidden and every coarser level visible, so that a predicate
  // shows which level the unit chose for a box.
  task automatic fill_level_marker();
    for (int level = 0; level < LEVELS; level++) begin
      for (int by = 0; by < level_blocks_y(level); by++) begin
        for (int bx = 0; bx < level_blocks_x(level); bx++) begin
          send_update(level, bx, by, solid_block(level == 0 ? 16'h1000 : 16'hffff));
        end
      end
    end
  endtask

  // boxes whose level depends on SPAN
  task automatic span_probe(input int count);
    int x0;
    int y0;
    for (int index = 0; index < count; index++) begin
      x0 = random.range(0, 2400);
      y0 = random.range(0, 1300);
      send_box(make_box(take_tag(), done_total, x0, y0, x0 + random.range(0, 1400), y0 + random.range(0, 900), 16'h8000),
               random.range(0, 2));
    end
    wait_drained();
  endtask

  // updates of the current draw, then boxes of the next, then the draw completes
  task automatic traffic_epoch(input int boxes, input int updates);
    int level;
    for (int index = 0; index < updates; index++) begin
      level = random.range(0, 6);
      send_update(level, random.range(0, level_blocks_x(level) - 1), random.range(0, level_blocks_y(level) - 1),
                  random.chance(50) ? random.block(0, 16'hffff) : solid_block(random.range(0, 16'hffff)),
                  random.chance(70) ? 0 : random.range(1, 4));
    end
    for (int index = 0; index < boxes; index++) begin
      send_box(random_box(done_total + 1), random.chance(70) ? 0 : random.range(1, 6));
    end
    wait_updates_sent();
    done_total++;
  endtask

  // single-block boxes that all land in tile 0, with pred_ready low for long
  // stretches
  task automatic run_backpressure();
    longint held;
    fill_region(0, 0, 39, 0, 3, 16'h3000, 16'hcfff);
    finish_draw();
    wait_cycles(20);

    // hold until the unit is full
    pred_ready_percent = 0;
    for (int index = 0; index < 200; index++) begin
      send_box(block_box(4 * random.range(0, 9), 2 * random.range(0, 1), random.range(16'h2000, 16'hdfff)));
    end
    wait_cycles(1500);
    held = queries_accepted - predicates_taken;
    $display("held with pred_ready low: %0d queries", held);
    if (held < 64) fail($sformatf("only %0d queries taken with pred_ready low", held));
    if (box_ready !== 1'b0) fail("box_ready high with the unit full");
    if (pred_valid !== 1'b1) fail("no predicate offered with pred_ready low");

    // long stretches low, short ones high
    for (int stretch = 0; stretch < 12; stretch++) begin
      pred_ready_percent = 100;
      wait_cycles(random.range(1, 40));
      pred_ready_percent = 0;
      wait_cycles(random.range(100, 300));
    end
    pred_ready_percent = 100;
    wait_drained();

    // visible first blocks in tile 0 behind a held output
    pred_ready_percent = 5;
    for (int index = 0; index < 150; index++) begin
      send_box(range_box(0, 2 * random.range(0, 1), 5 * random.range(1, 2), 1, random.range(16'h2000, 16'hdfff)),
               random.chance(80) ? 0 : random.range(1, 20));
      send_box(block_box(4 * random.range(0, 9), 2 * random.range(0, 1), random.range(16'h2000, 16'hdfff)));
    end
    wait_boxes_sent(40000);
    pred_ready_percent = 100;
    wait_drained();
  endtask

  // The done count moves forward in steps that keep successive queries
  // within 2,047 draws of each other, with one query at each step.
  task automatic advance_draws(input longint target);
    while (done_total < target) begin
      done_total = target - done_total > 2000 ? done_total + 2000 : target;
      send_box(block_box(random.range(0, 39), random.range(0, 22), 16'h8000));
      wait_drained(400);
    end
  endtask

  // a query for the next draw waits while earlier-draw updates arrive
  task automatic order_round(input int queries, input bit lower);
    int bx [$];
    int by [$];
    for (int index = 0; index < queries; index++) begin
      bx.push_back(random.range(0, 39));
      by.push_back(random.range(0, 22));
      send_box(make_box(take_tag(), done_total + 1, 64 * bx[index], 64 * by[index], 64 * bx[index] + 63,
                        64 * by[index] + 63, 16'h8000));
    end
    wait_cycles(60);
    for (int index = 0; index < queries; index++) begin
      send_update(0, bx[index], by[index], solid_block(lower ? 16'h1000 : 16'hf000));
    end
    wait_cycles(random.range(0, 40));
    if (predicates_taken != queries_accepted - expected.size()) fail("predicate count out of step");
    finish_draw();
  endtask

  // Waiting queries with distinct draws fill every intake slot. The done
  // count then steps to the draw just before each query's own and then to
  // its own, so an early release shows as a predicate ahead of its draw and
  // a late one misses the release bound.
  task automatic slot_draw_pass(input int queries);
    longint draws [$];
    longint draw;
    longint start;
    longint taken;
    ref_box box;
    draw = done_total;
    for (int index = 0; index < queries; index++) begin
      draw += random.chance(50) ? 1 : random.range(2, 26);
      box = block_box(random.range(0, 39), random.range(0, 22), random.range(16'h1000, 16'hffff));
      box.draw = draw;
      draws.push_back(draw);
      send_box(box);
    end
    wait_cycles(100);

    // the specification's 64 cycles for the draw test, the 16-cycle latency and 20 to spare
    release_bound = 100;
    foreach (draws[index]) begin
      if (done_total < draws[index] - 1) begin
        done_total = draws[index] - 1;
        wait_cycles(random.range(24, 32));
      end
      taken = predicates_taken;
      done_total = draws[index];
      start = cycle;
      while (predicates_taken == taken && cycle - start < 120) @(cycle_end);
      wait_cycles(random.range(6, 12));
    end
    release_bound = 0;
    wait_drained(1000);
  endtask

  // The done count moves in the cycle right after the edge that took the
  // draw's last update, the earliest the back end may move it. Each query of
  // the next draw covers an updated block, so a read ahead of that write
  // shows in the predicate.
  task automatic tight_done_round(input int queries);
    int bx [$];
    int by [$];
    int blocks [$];
    int block;
    for (int index = 0; index < queries; index++) begin
      do begin
        block = random.range(0, 919);
      end while (block inside {blocks});
      blocks.push_back(block);
      bx.push_back(block % 40);
      by.push_back(block / 40);
      send_box(make_box(take_tag(), done_total + 1, 64 * bx[index], 64 * by[index], 64 * bx[index] + 63,
                        64 * by[index] + 63, 16'h8000));
    end
    wait_cycles(60);
    for (int index = 0; index < queries; index++) begin
      send_update(0, bx[index], by[index], solid_block(random.chance(50) ? 16'h1000 : 16'hf000));
    end
    do @(cycle_end); while (!(update_taken && update_queue.size() == 0));
    done_total++;
    wait_drained(400);
  endtask

  // The done count steps through several draws in successive cycles or with
  // short gaps, one waiting query a draw. None may come back early, and each
  // within the release bound.
  task automatic done_burst(input int steps, input int gap);
    ref_box box;
    longint base;
    base = done_total;
    for (int index = 1; index <= steps; index++) begin
      box = block_box(random.range(0, 39), random.range(0, 22), 16'h8000);
      box.draw = base + index;
      send_box(box);
    end
    wait_boxes_sent();
    wait_cycles(40);
    release_bound = 100;
    for (int index = 1; index <= steps; index++) begin
      done_total = base + index;
      wait_cycles(1 + gap);
    end
    wait_drained(400);
    release_bound = 0;
  endtask

  task automatic run_draworder();
    longint start;
    longint base;
    ref_box box;
    fill_region(0, 0, 39, 0, 22, 16'hf000, 16'hffff);
    finish_draw();
    wait_cycles(20);

    // waiting queries see the updates of the draw before theirs
    start = predicates_taken;
    for (int round = 0; round < 6; round++) begin
      order_round(random.range(1, 12), round % 2 == 0);
    end
    wait_drained();
    if (predicates_taken == start) fail("no predicates from the ordering rounds");

    // the done count at its earliest, and in bursts
    for (int round = 0; round < 12; round++) tight_done_round(round % 3 == 0 ? 1 : random.range(2, 6));
    for (int gap = 0; gap < 4; gap++) done_burst(5, gap);
    fill_region(0, 0, 39, 0, 22, 16'hf000, 16'hffff);
    finish_draw();

    // the intake holds at least 60 queries that wait for their draw
    start = queries_accepted;
    for (int index = 0; index < 70; index++) begin
      box = block_box(random.range(0, 39), random.range(0, 22), 16'h8000);
      box.draw = done_total + 1;
      send_box(box);
    end
    wait_cycles(300);
    $display("%0d queries taken while none is released", queries_accepted - start);
    if (queries_accepted - start < 60) fail($sformatf("only %0d queries taken while none is released", queries_accepted - start));
    if (queries_accepted - start < 70 && box_ready !== 1'b0) fail("box_ready high with a box waiting and the intake full");
    finish_draw();
    wait_drained();

    // A staircase of draws through every intake entry, done one step
    // behind. Each query must also come back soon after its draw completes.
    release_bound = 200;
    base = done_total;
    for (int index = 0; index < 140; index++) begin
      box = block_box(random.range(0, 39), random.range(0, 22), random.range(16'h1000, 16'hffff));
      base += random.range(0, 2);
      box.draw = base + 1;
      send_box(box);
    end
    while (box_queue.size() > 0 || box_offered || expected.size() > 0) begin
      wait_cycles(random.range(8, 16));
      if (done_total < base + 1) done_total++;
    end
    release_bound = 0;

    // several draws queued, completing one at a time
    for (int draw = 1; draw <= 5; draw++) begin
      for (int index = 0; index < 4; index++) begin
        box = block_box(random.range(0, 39), random.range(0, 22), 16'h8000);
        box.draw = done_total + draw;
        send_box(box);
      end
    end
    for (int draw = 1; draw <= 5; draw++) begin
      wait_cycles(80);
      for (int index = 0; index < 30; index++) begin
        send_update(0, random.range(0, 39), random.range(0, 22), solid_block(random.chance(50) ? 16'h1000 : 16'hf000));
      end
      finish_draw();
    end
    wait_drained();
    check_idle_status(1'b1, "after the queued draws");

    // across the wrap from 4095 to 0
    advance_draws((done_total / 4096 + 1) * 4096 - 4);
    for (int round = 0; round < 8; round++) begin
      order_round(random.range(1, 6), random.chance(50));
    end
    wait_drained();

    // done lagging by 2,047: the query waits
    base = done_total;
    send_box(block_box(random.range(0, 39), random.range(0, 22), 16'h8000));
    wait_drained();
    for (int index = 0; index < 2; index++) begin
      box = block_box(random.range(0, 39), random.range(0, 22), 16'h8000);
      box.draw = base + 2047;
      send_box(box);
    end
    wait_cycles(400);
    if (expected.size() != 2) fail($sformatf("%0d queries waiting for a draw 2047 ahead, expected 2", expected.size()));
    check_idle_status(1'b0, "with queries waiting");
    done_total = base + 2046;
    wait_cycles(200);
    if (expected.size() != 2) fail("queries released one draw early");
    done_total = base + 2047;
    wait_drained(400);

    // distinct draws in every intake slot, from several bases
    for (int pass = 0; pass < 6; pass++) begin
      advance_draws(done_total + random.range(1, 3000));
      slot_draw_pass(72);
    end

    // released queries stay released while done runs 2,048 and more ahead
    pred_ready_percent = 0;
    for (int index = 0; index < 40; index++) begin
      send_box(block_box(random.range(0, 39), random.range(0, 22), 16'h8000), random.range(0, 2));
    end
    wait_boxes_sent();
    wait_cycles(200);
    done_total += 3000;
    wait_cycles(300);
    pred_ready_percent = 100;
    wait_drained(1000);
    box = block_box(random.range(0, 39), random.range(0, 22), 16'h8000);
    box.draw = last_box_draw + 2047;
    send_box(box);
    wait_drained(400);
  endtask

  // SPAN writes now and then while traffic runs
  bit span_writer_on = 1'b0;
  bit span_writer_busy = 1'b0;

  task automatic span_writer();
    logic [31:0] value;
    span_writer_busy = 1'b1;
    while (span_writer_on) begin
      wait_acycles(random.range(300, 1500));
      if (!span_writer_on) break;
      value = {20'(random.next()), 4'(random.range(0, 15)), 4'(random.next()), 4'(random.range(0, 15))};
      if (random.chance(20)) value[3:0] = 4'(random.range(0, 2));
      axi_write(REG_SPAN, value, random.chance(80) ? 4'hf : 4'(random.next()));
    end
    span_writer_busy = 1'b0;
  endtask

  task automatic run_random();
    fill_pyramid_varied();
    finish_draw();
    wait_cycles(20);
    span_writer_on = 1'b1;
    fork
      span_writer();
    join_none
    for (int epoch = 0; epoch < 240; epoch++) begin
      case (random.range(0, 3))
        0: pred_ready_percent = 100;
        1: pred_ready_percent = random.range(60, 95);
        2: pred_ready_percent = random.range(10, 50);
        default: pred_ready_percent = random.range(3, 100);
      endcase

      // now and then a burst of one-block boxes into one tile
      if (random.chance(15)) begin
        int tile;
        tile = random.range(0, TILES - 1);
        for (int index = 0; index < random.range(10, 40); index++) begin
          send_box(block_box(4 * random.range(0, 9) + tile % 4, 2 * random.range(0, 10) + tile / 4,
                             random.range(16'h1000, 16'hffff)), random.chance(80) ? 0 : random.range(1, 3));
        end
      end
      traffic_epoch(random.range(0, 25), random.range(0, 30));
      if (random.chance(10)) wait_drained(40000);
      wait_cycles(random.range(0, 30));
    end
    span_writer_on = 1'b0;
    pred_ready_percent = 100;
    wait_drained(40000);
    while (span_writer_busy) @(cycle_end);
  endtask

  // One visible texel in an otherwise hidden pyramid decides the predicate,
  // so a wrong block address, level, texel rectangle or edge value at that
  // texel shows. Rounds step through every tile and texel position. Every
  // edge passes through the texel's favourable corner, most of them at
  // exactly zero and at most one at minus one, so that the lowest bits of
  // their values decide.
  task automatic needle_round(input int round);
    ref_box box;
    ref_box shifted;
    ref_geometry_t geometry;
    logic [255:0] block;
    int x0;
    int y0;
    int tx;
    int ty;
    int size;
    int a;
    int b;
    int target_tile;
    int target_texel;
    int chosen;
    int candidates;
    int decisive;
    int margin;
    target_tile = round % TILES;
    target_texel = (round / TILES) % 16;
    x0 = random.range(0, 2400);
    y0 = random.range(0, 1300);
    box = make_box(take_tag(), done_total + 1, x0, y0, x0 + random.range(100, random.chance(30) ? 400 : 2200),
                   y0 + random.range(100, random.chance(30) ? 300 : 1200), 16'h8000);
    geometry = box_geometry(box, span_x, span_y);

    // the needle, at the wanted tile and texel position when the range has one
    candidates = 0;
    for (int row = geometry.ty0; row <= geometry.ty1; row++) begin
      for (int column = geometry.tx0; column <= geometry.tx1; column++) begin
        if (block_tile(column / 4, row / 4) == target_tile && 4 * (row % 4) + column % 4 == target_texel) candidates++;
      end
    end
    tx = random.range(geometry.tx0, geometry.tx1);
    ty = random.range(geometry.ty0, geometry.ty1);
    if (candidates > 0) begin
      chosen = random.range(1, candidates);
      for (int row = geometry.ty0; row <= geometry.ty1; row++) begin
        for (int column = geometry.tx0; column <= geometry.tx1; column++) begin
          if (block_tile(column / 4, row / 4) == target_tile && 4 * (row % 4) + column % 4 == target_texel) begin
            chosen--;
            if (chosen == 0) begin
              tx = column;
              ty = row;
            end
          end
        end
      end
    end
    size = 16 << geometry.level;
    block = solid_block(16'h1000);
    block[16 * (4 * (ty % 4) + tx % 4) +: 16] = 16'(random.range(16'h8000, 16'hffff));
    send_update(geometry.level, tx / 4, ty / 4, block);

    // edges through the needle's corner
    box.count = random.chance(70) ? 6 : random.range(0, 5);
    decisive = random.chance(50) ? random.range(0, 5) : -1;
    for (int k = 0; k < box.count; k++) begin
      a = random_coefficient();
      b = random_coefficient();
      if (k == decisive) margin = -1;
      else if (random.chance(80)) margin = 0;
      else margin = random.range(1, 1 << random.range(0, 20));
      set_edge(box, k, a, b, a >= 0 ? tx * size + size - 1 : tx * size, b >= 0 ? ty * size + size - 1 : ty * size, margin);
    end
    send_box(box);
    if (tx < geometry.tx1) begin
      shifted = box.copy();
      shifted.tag = take_tag();
      shifted.x0 = (tx + 1) * size;
      send_box(shifted);
    end
    finish_draw();
    wait_drained();
    send_update(geometry.level, tx / 4, ty / 4, solid_block(16'h1000));
  endtask

  // Edge needles. With the whole pyramid at ffff the depth test always
  // passes, so the edges and the rectangle alone decide. Each box has one
  // texel T whose edge values are 0 to 15 (passes) or -16 to -1 (fails), so
  // a wrong bit in any edge value at T changes the predicate. When the edge
  // normals span every direction, every other texel fails some edge by 16
  // or more.
  function automatic int needle_coefficient();
    case (random.range(0, 5))
      0: return random.range(-3, 3);
      1: return random.range(-40, 40);
      2: return random.range(-900, 900);
      3: return random.range(-16000, 16000);
      4: return random.chance(50) ? random.range(16001, 32767) : random.range(-32768, -16001);
      default: return random.range(-200, 200);
    endcase
  endfunction

  function automatic bit fits_c(longint c);
    return c >= -67108864 && c <= 67108863;
  endfunction

  // no direction is on the passing side of every edge
  function automatic bit normals_span(int a [EDGES], int b [EDGES], int count);
    real angle [$];
    real gap;
    for (int k = 0; k < count; k++) begin
      if (a[k] != 0 || b[k] != 0) angle.push_back($atan2(real'(b[k]), real'(a[k])));
    end
    if (angle.size() < 3) return 1'b0;
    angle.sort();
    for (int index = 0; index < angle.size(); index++) begin
      gap = index + 1 < angle.size() ? angle[index + 1] - angle[index] : angle[0] + 2.0 * 3.14159265358979 - angle[index];
      if (gap > 3.14159265358979 - 1.0e-9) return 1'b0;
    end
    return 1'b1;
  endfunction

  // corner of texel (tx, ty) at which A·x + B·y is largest
  function automatic longint corner_value(int a, int b, int size, int tx, int ty);
    longint x;
    longint y;
    x = a >= 0 ? tx * size + size - 1 : tx * size;
    y = b >= 0 ? ty * size + size - 1 : ty * size;
    return longint'(a) * x + longint'(b) * y;
  endfunction

  // every edge passes T by 0 to 15, except `failing`, which misses by `failing_margin`
  function automatic bit needle_edges(ref_box box, int level, int tx, int ty, int failing, int failing_margin);
    int used;
    int size;
    int a [EDGES];
    int b [EDGES];
    int c [EDGES];
    longint value;
    bit fits;
    used = box.edges_used();
    size = 16 << level;
    for (int attempt = 0; attempt < 60; attempt++) begin
      fits = 1'b1;
      for (int k = 0; k < used; k++) begin
        a[k] = needle_coefficient();
        b[k] = needle_coefficient();
      end
      if (used >= 3 && attempt < 50 && !normals_span(a, b, used)) continue;
      for (int k = 0; k < used; k++) begin
        value = -corner_value(a[k], b[k], size, tx, ty) + (k == failing ? failing_margin : random.range(0, 15));
        if (!fits_c(value)) fits = 1'b0;
        c[k] = int'(value);
      end
      if (!fits) continue;
      for (int k = 0; k < used; k++) begin
        box.a[k] = a[k];
        box.b[k] = b[k];
        box.c[k] = c[k];
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Edges `first` and `second` form a band one unit narrower than the span
  // of the edge function over a texel, so that no texel passes both, and the
  // texels along the line through T miss one of them by 1 to 16. The other
  // edges pass every texel of the rectangle.
  function automatic bit band_edges(ref_box box, ref_geometry_t geometry, int tx, int ty, int first, int second);
    int used;
    int size;
    int a;
    int b;
    longint spread;
    longint c_first;
    longint c_second;
    longint value;
    int other_a;
    int other_b;
    used = box.edges_used();
    size = 16 << geometry.level;
    for (int attempt = 0; attempt < 60; attempt++) begin
      case (random.range(0, 3))
        0: begin
          a = random.range(-3, 3);
          b = random.range(-3, 3);
        end
        1: begin
          a = random.range(-40, 40);
          b = random.range(-40, 40);
        end
        2: begin
          a = random.chance(50) ? 0 : random.range(-600, 600);
          b = a == 0 ? random.range(-600, 600) : 0;
        end
        default: begin
          a = random.range(-600, 600);
          b = random.range(-8, 8);
        end
      endcase
      if (a == 0 && b == 0) continue;
      spread = (longint'(a < 0 ? -a : a) + longint'(b < 0 ? -b : b)) * (size - 1);
      c_first = -corner_value(a, b, size, tx, ty) + random.range(-16, -1);
      c_second = -c_first - spread - 1;
      if (!fits_c(c_first) || !fits_c(c_second)) continue;
      box.a[first] = a;
      box.b[first] = b;
      box.c[first] = int'(c_first);
      box.a[second] = -a;
      box.b[second] = -b;
      box.c[second] = int'(c_second);
      for (int k = 0; k < used; k++) begin
        if (k == first || k == second) continue;
        do begin
          other_a = needle_coefficient();
          other_b = needle_coefficient();
          value = -corner_value(other_a, other_b, size, other_a >= 0 ? geometry.tx0 : geometry.tx1,
                                other_b >= 0 ? geometry.ty0 : geometry.ty1) + random.range(0, 15);
        end while (!fits_c(value));
        box.a[k] = other_a;
        box.b[k] = other_b;
        box.c[k] = int'(value);
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // box of random size and place, any level, sometimes reaching off the screen
  function automatic ref_box needle_shape(output ref_geometry_t geometry);
    ref_box box;
    int width;
    int height;
    int x0;
    int y0;
    do begin
      width = random.range(16, 64) << random.range(0, 6);
      height = random.range(16, 64) << random.range(0, 5);
      x0 = random.range(0, 2559);
      y0 = random.range(0, 1439);
      if (random.chance(85)) begin
        if (x0 + width > 2560) x0 = 2560 - width > 0 ? random.range(0, 2560 - width) : 0;
        if (y0 + height > 1440) y0 = 1440 - height > 0 ? random.range(0, 1440 - height) : 0;
      end
      box = make_box(take_tag(), done_total, x0, y0, x0 + width - 1 > 4095 ? 4095 : x0 + width - 1,
                     y0 + height - 1 > 4095 ? 4095 : y0 + height - 1, random.range(0, 16'hffff));
      geometry = box_geometry(box, span_x, span_y);
    end while (geometry.empty);
    return box;
  endfunction

  int needle_target = 0;

  function automatic ref_box edge_needle_box();
    ref_box box;
    ref_geometry_t geometry;
    int kind;
    int target_tile;
    int target_texel;
    int tx;
    int ty;
    int found;
    int failing;
    int second;
    bit outside;
    bit built;
    box = needle_shape(geometry);
    random_edges(box);
    case (random.range(0, 19))
      0, 1: box.count = random.range(0, 2);
      2, 3, 4: box.count = random.range(3, 5);
      5, 6: box.count = 7;
      default: box.count = 6;
    endcase
    kind = random.range(0, 99);
    outside = kind >= 90;

    // T, at the wanted tile and texel position when the block range has one
    target_tile = needle_target % TILES;
    target_texel = (needle_target / TILES) % 16;
    needle_target++;
    found = 0;
    tx = random.range(geometry.tx0, geometry.tx1);
    ty = random.range(geometry.ty0, geometry.ty1);
    for (int row = 4 * geometry.by0; row <= 4 * geometry.by1 + 3; row++) begin
      for (int column = 4 * geometry.bx0; column <= 4 * geometry.bx1 + 3; column++) begin
        bit in_rect;
        bit near_rect;
        in_rect = column >= geometry.tx0 && column <= geometry.tx1 && row >= geometry.ty0 && row <= geometry.ty1;
        near_rect = !in_rect && column >= geometry.tx0 - 1 && column <= geometry.tx1 + 1
                 && row >= geometry.ty0 - 1 && row <= geometry.ty1 + 1;
        if (outside ? !near_rect : (!in_rect || block_tile(column / 4, row / 4) != target_tile
                                    || 4 * (row % 4) + column % 4 != target_texel)) continue;
        found++;
        if (random.range(1, found) == 1) begin
          tx = column;
          ty = row;
        end
      end
    end
    if (outside && found == 0) kind = 0;

    // With fewer than three edges the rectangle shrinks to T alone, and
    // every unused edge fails at T, so a unit that tests one shows.
    if (box.edges_used() < 3 && !outside) begin
      box.x0 = (tx << (4 + geometry.level)) + random.range(0, (16 << geometry.level) - 1);
      box.y0 = (ty << (4 + geometry.level)) + random.range(0, (16 << geometry.level) - 1);
      box.x1 = random.range(box.x0, ((tx + 1) << (4 + geometry.level)) - 1);
      box.y1 = random.range(box.y0, ((ty + 1) << (4 + geometry.level)) - 1);
      geometry = box_geometry(box, span_x, span_y);
      tx = geometry.tx0;
      ty = geometry.ty0;
      for (int k = box.edges_used(); k < EDGES; k++) begin
        longint value;
        do begin
          box.a[k] = needle_coefficient();
          box.b[k] = needle_coefficient();
          value = -corner_value(box.a[k], box.b[k], 16 << geometry.level, tx, ty) - random.range(1, 16);
        end while (!fits_c(value));
        box.c[k] = int'(value);
      end
    end

    // T passes alone, T misses one edge, a band, or T passes just outside the rectangle
    failing = random.range(0, 5);
    if (kind < 35 || kind >= 90) begin
      built = needle_edges(box, geometry.level, tx, ty, -1, 0);
    end else if (kind < 65) begin
      if (box.edges_used() == 0) box.count = random.range(1, 6);
      failing = failing % box.edges_used();
      built = needle_edges(box, geometry.level, tx, ty, failing, random.range(-16, -1));
    end else begin
      if (box.edges_used() < 2) box.count = random.range(2, 6);
      failing = failing % box.edges_used();
      second = (failing + random.range(1, box.edges_used() - 1)) % box.edges_used();
      built = band_edges(box, geometry, tx, ty, failing, second);
    end
    if (!built) fail("bench stimulus: no edges found for a needle box");
    return box;
  endfunction

  task automatic edge_needles(input int boxes);
    longint visible_before;
    longint taken_before;
    fill_pyramid(16'hffff, 16'hffff);
    finish_draw();
    wait_cycles(20);
    visible_before = predicates_visible;
    taken_before = predicates_taken;
    for (int index = 0; index < boxes; index++) begin
      send_box(edge_needle_box(), random.chance(95) ? 0 : random.range(1, 6));
    end
    wait_drained(boxes * 8 + 2000);
    $display("edge needles: %0d boxes, %0d visible", predicates_taken - taken_before, predicates_visible - visible_before);
  endtask

  // Depth needles. Over a pyramid of random depths, zmin is the highest
  // depth among the box's texels that pass its rectangle and edges, or one
  // above it, so the predicate rests on one texel read from the right word
  // and compared at equality.
  task automatic depth_needles(input int boxes);
    ref_box box;
    ref_geometry_t geometry;
    int peak;
    longint visible_before;
    longint taken_before;
    fill_pyramid(0, 16'hfffe);
    finish_draw();
    wait_cycles(20);
    visible_before = predicates_visible;
    taken_before = predicates_taken;
    for (int index = 0; index < boxes; index++) begin
      do begin
        box = needle_shape(geometry);
        if (random.chance(15)) begin
          box.x0 = random.range(0, 600);
          box.x1 = random.range(2000, 4095);
          box.y0 = random.range(0, 500);
        end
        random_edges(box);
        if (random.chance(40)) box.count = 0;
        if (!pyramid.peak_depth(box, span_x, span_y, peak)) fail("bench: depth needle over an unwritten block");
      end while (peak < 0);
      box.zmin = random.chance(50) ? peak : peak + 1;
      send_box(box, random.chance(95) ? 0 : random.range(1, 6));
    end
    wait_drained(boxes * 8 + 2000);
    $display("depth needles: %0d boxes, %0d visible", predicates_taken - taken_before, predicates_visible - visible_before);
  endtask

  // directed corner cases of the box test
  // Every block of every level holds a depth of its own. With SPAN at 1 x 1,
  // a box over one block is tested on that block's word, and two nearest
  // depths around the block's own show any other word that is read instead.
  task automatic address_sweep();
    int depth;
    int size;
    depth = 16'h0200;
    for (int level = 0; level < LEVELS; level++) begin
      for (int by = 0; by < level_blocks_y(level); by++) begin
        for (int bx = 0; bx < level_blocks_x(level); bx++) begin
          send_update(level, bx, by, solid_block(depth));
          depth += 41;
        end
      end
    end
    finish_draw();
    axi_write(REG_SPAN, 32'h0000_0101);
    depth = 16'h0200;
    for (int level = 0; level < LEVELS; level++) begin
      size = 64 << level;
      for (int by = 0; by < level_blocks_y(level); by++) begin
        for (int bx = 0; bx < level_blocks_x(level); bx++) begin
          send_box(make_box(take_tag(), done_total, bx * size, by * size, bx * size + size - 1, by * size + size - 1, depth));
          send_box(make_box(take_tag(), done_total, bx * size, by * size, bx * size + size - 1, by * size + size - 1,
                            depth + 1));
          depth += 41;
        end
      end
    end
    wait_drained();
    axi_write(REG_SPAN, 32'h0000_0408);
  endtask

  // One box walks a whole region of a level while a single block of it is
  // visible. A walker that steps to a wrong word in any row or column misses
  // that block. SPAN is set so that the region is tested at its own level.
  task automatic walk_one(int level, int columns, int rows, int samples);
    int size;
    int bx;
    int by;
    size = 64 << level;
    fill_region(level, 0, columns - 1, 0, rows - 1, 16'h0100, 16'h0fff);
    finish_draw();
    axi_write(REG_SPAN, {20'd0, 4'(rows), 4'd0, 4'(columns)});
    for (int index = 0; index < samples; index++) begin
      bx = samples >= columns * rows ? index % columns : random.range(0, columns - 1);
      by = samples >= columns * rows ? index / columns : random.range(0, rows - 1);
      send_update(level, bx, by, random.block(16'h8000, 16'hffff));
      finish_draw();
      send_box(make_box(take_tag(), done_total, 0, 0, columns * size - 1, rows * size - 1, 16'h7000));
      wait_drained();
      send_update(level, bx, by, random.block(16'h0100, 16'h0fff));
      finish_draw();
    end
  endtask

  task automatic walk_sweep();
    walk_one(0, 15, 15, 40);
    walk_one(1, 15, 12, 40);
    walk_one(2, 10, 6, 60);
    walk_one(3, 5, 3, 15);
    walk_one(4, 3, 2, 6);
    walk_one(5, 2, 1, 2);
    walk_one(6, 1, 1, 1);
    axi_write(REG_SPAN, 32'h0000_0408);
  endtask

  // Negative edge start values. Dispatch sends floor(E0 / 16) and each tile
  // shifts it right by L more, so an E0 of -1 to -15 must arrive as -1 and
  // fail, where a value rounded toward zero would pass. Each box covers one
  // block at level L (SPAN 1 x 1) over a pyramid at ffff, and edge 0 has
  // A and B at or below 0, so texel (4·bx0, 4·by0) has the highest value
  // and E0 alone decides the predicate. The other edges pass everywhere.
  task automatic edge_start_negative();
    int starts [$];
    int size;
    int bx;
    int by;
    int a;
    int b;
    int expected_visible;
    longint visible_before;
    ref_box box;
    axi_write(REG_SPAN, 32'h0000_0101);
    visible_before = predicates_visible;
    expected_visible = 0;
    for (int level = 0; level < LEVELS - 1; level++) begin
      size = 16 << level;
      starts = '{-17, -16, 0, 1, 15, 16, -size + 1, -size, -size - 1, size - 1};
      for (int value = -15; value <= -1; value++) starts.push_back(value);
      foreach (starts[index]) begin
        bx = random.range(0, level_blocks_x(level) - 1);
        by = random.range(0, level_blocks_y(level) - 1);
        box = make_box(take_tag(), done_total, bx * 4 * size, by * 4 * size, bx * 4 * size + 4 * size - 1,
                       by * 4 * size + 4 * size - 1, random.range(0, 16'hfffe));
        box.count = random.range(1, 6);
        case (index % 4)
          0: begin
            a = 0;
            b = 0;
          end
          1: begin
            a = -random.range(1, 3000);
            b = 0;
          end
          2: begin
            a = 0;
            b = -random.range(1, 3000);
          end
          default: begin
            a = -random.range(1, 3000);
            b = -random.range(1, 3000);
          end
        endcase
        set_edge(box, 0, a, b, 4 * bx * size + (a >= 0 ? size - 1 : 0), 4 * by * size + (b >= 0 ? size - 1 : 0),
                 starts[index]);
        for (int k = 1; k < EDGES; k++) set_edge(box, k, 0, 0, 0, 0, random.range(1, 1 << 24));
        send_box(box);
        if (starts[index] >= 0) expected_visible++;
      end
    end
    wait_drained();
    if (predicates_visible - visible_before != expected_visible) begin
      fail($sformatf("edge_start_negative: %0d visible, expected %0d (those with E0 >= 0)",
                     predicates_visible - visible_before, expected_visible));
    end
    axi_write(REG_SPAN, 32'h0000_0408);
  endtask

  task automatic run_edges();
    ref_box box;
    logic [255:0] block;

    // degenerate, off-screen and edge-crossing boxes
    fill_level_marker();
    finish_draw();
    wait_cycles(20);
    send_box(make_box(take_tag(), done_total, 700, 300, 699, 400, 0));
    send_box(make_box(take_tag(), done_total, 700, 300, 800, 299, 0));
    send_box(make_box(take_tag(), done_total, 4095, 4095, 0, 0, 0));
    send_box(make_box(take_tag(), done_total, 2560, 100, 3000, 200, 0));
    send_box(make_box(take_tag(), done_total, 100, 1440, 200, 2000, 0));
    send_box(make_box(take_tag(), done_total, 2560, 1440, 4095, 4095, 0));
    send_box(make_box(take_tag(), done_total, 4095, 0, 4095, 1439, 0));
    for (int index = 0; index < 40; index++) begin
      send_box(make_box(take_tag(), done_total, random.range(2000, 2559), random.range(0, 1439), random.range(2560, 4095),
                        random.range(0, 4095), 16'h8000));
      send_box(make_box(take_tag(), done_total, random.range(0, 2559), random.range(1000, 1439), random.range(0, 4095),
                        random.range(1440, 4095), 16'h8000));
    end
    send_box(make_box(take_tag(), done_total, 0, 0, 4095, 4095, 16'h8000));
    send_box(make_box(take_tag(), done_total, 0, 0, 2559, 1439, 16'h8000));
    wait_drained();

    // level 6 for every box with SPAN 0, and whole-screen boxes at level 6
    axi_write(REG_SPAN, 32'h0000_0000);
    span_probe(20);
    axi_write(REG_SPAN, 32'h0000_0101);
    send_box(make_box(take_tag(), done_total, 0, 0, 2559, 1439, 16'h8000));
    send_box(make_box(take_tag(), done_total, 0, 0, 4095, 4095, 16'h8000));
    span_probe(20);
    axi_write(REG_SPAN, 32'h0000_0f0f);
    span_probe(20);
    axi_write(REG_SPAN, 32'h0000_0408);

    // silhouettes, zero edges and a count of 7
    fill_pyramid_varied();
    finish_draw();
    wait_cycles(20);
    for (int index = 0; index < 300; index++) begin
      box = random_box(done_total);
      if (index % 3 == 0) begin
        box.count = index % 6 == 0 ? 7 : 6;
        for (int k = 0; k < EDGES; k++) begin
          set_edge(box, k, random.range(-2048, 2048), random.range(-2048, 2048),
                   random.range(box.x0, box.x0 + 200), random.range(box.y0, box.y0 + 200), random.range(-2000, 2000));
        end
      end else if (index % 3 == 1) begin
        box.count = 0;
      end
      send_box(box, random.range(0, 1));
    end
    box = make_box(take_tag(), done_total, 0, 0, 255, 255, 0);
    hexagon_around(box, 6);
    box.count = 7;
    set_edge(box, 5, 0, 0, 0, 0, -1);
    send_box(box);
    box = make_box(take_tag(), done_total, 0, 0, 255, 255, 0);
    for (int k = 0; k < EDGES; k++) set_edge(box, k, 0, 0, 0, 0, -1);
    send_box(box);
    wait_drained();

    // a visible first block, then another box in the same tile
    fill_region(0, 0, 39, 0, 3, 16'h1000, 16'h1fff);
    finish_draw();
    for (int index = 0; index < 40; index++) begin
      block = solid_block(16'h1000);
      block[16 * random.range(0, 15) +: 16] = 16'hf000;
      send_update(0, 0, 0, block);
      send_update(0, 4, 0, random.chance(50) ? block : solid_block(16'h1000));
      finish_draw();
      send_box(range_box(0, 0, 5, 1, 16'h8000));
      send_box(block_box(4 * random.range(0, 2), 0, 16'h8000));
      send_box(range_box(0, 0, 5, 1, 16'h8000), random.range(0, 3));
      send_box(range_box(4, 0, 1, 1, 16'h8000));
      wait_drained();
    end

    // an update that lowers a depth hides a visible box, and zmin equal to the depth
    for (int index = 0; index < 24; index++) begin
      int bx;
      int by;
      int depth;
      bx = random.range(0, 39);
      by = random.range(0, 22);
      depth = random.range(16'h2000, 16'hfff0);
      block = solid_block(16'h0100);
      block[16 * random.range(0, 15) +: 16] = 16'(depth);
      send_update(0, bx, by, solid_block(16'hffff));
      finish_draw();
      send_box(make_box(take_tag(), done_total, 64 * bx, 64 * by, 64 * bx + 63, 64 * by + 63, depth));
      wait_drained();
      send_update(0, bx, by, block);
      finish_draw();
      send_box(make_box(take_tag(), done_total, 64 * bx, 64 * by, 64 * bx + 63, 64 * by + 63, depth));
      send_box(make_box(take_tag(), done_total, 64 * bx, 64 * by, 64 * bx + 63, 64 * by + 63, depth + 1));
      send_box(make_box(take_tag(), done_total, 64 * bx, 64 * by, 64 * bx + 63, 64 * by + 63, depth - 1));
      wait_drained();
    end

    // single visible texels
    for (int level = 0; level < LEVELS; level++) begin
      fill_region(level, 0, level_blocks_x(level) - 1, 0, level_blocks_y(level) - 1, 16'h1000, 16'h1000);
    end
    finish_draw();
    for (int round = 0; round < 384; round++) needle_round(round);
    axi_write(REG_SPAN, 32'h0000_0201);
    for (int round = 0; round < 64; round++) needle_round(round);
    axi_write(REG_SPAN, 32'h0000_0101);
    for (int round = 0; round < 32; round++) needle_round(round);
    axi_write(REG_SPAN, 32'h0000_0f0f);
    for (int round = 0; round < 32; round++) needle_round(round);
    axi_write(REG_SPAN, 32'h0000_0408);

    // Updates outside the grid are taken and discarded. Each is followed by
    // a query of the block whose word it would reach if it were written,
    // with SPAN 1 x 1 so that a one-block box keeps that block's level.
    axi_write(REG_SPAN, 32'h0000_0101);
    for (int index = 0; index < 30; index++) begin
      int level;
      int x;
      int y;
      int alias_level;
      int alias_x;
      int alias_y;
      case (index % 3)
        0: begin
          level = 7;
          x = random.range(0, 7);
          y = random.range(0, 3);
        end
        1: begin
          level = random.range(0, 6);
          x = random.range(level_blocks_x(level), 63);
          y = random.range(0, level_blocks_y(level) - 1);
        end
        default: begin
          level = random.range(0, 6);
          x = random.range(0, level_blocks_x(level) - 1);
          y = random.range(level_blocks_y(level), 31);
        end
      endcase
      send_update(level, x, y, solid_block(16'hffff));
      finish_draw();
      if (block_at_word(block_tile(x, y), block_word(level, x, y), alias_level, alias_x, alias_y)) begin
        send_box(make_box(take_tag(), done_total, alias_x << (6 + alias_level), alias_y << (6 + alias_level),
                          ((alias_x + 1) << (6 + alias_level)) - 1, ((alias_y + 1) << (6 + alias_level)) - 1, 16'h8000));
      end
    end
    wait_drained();
    axi_write(REG_SPAN, 32'h0000_0408);
    for (int index = 0; index < 60; index++) begin
      send_box(range_box(random.range(0, 32), random.range(0, 19), 8, 4, 16'h8000));
      send_box(random_box(done_total));
    end
    wait_drained();
    address_sweep();
    walk_sweep();
    edge_needles(3000);
    edge_start_negative();
    depth_needles(1500);
  endtask

  // cycles with either input ready high, to judge the MBIST run between reads
  longint ready_high_cycles = 0;

  // the latest cycle in which upd_ready fell, and how long it stayed low
  longint ready_fall_cycle = -1;
  longint ready_low_length = -1;
  bit ready_box_low_at_fall = 1'b0;
  bit ready_was_high = 1'b0;

  always @(cycle_end) begin
    if (box_ready === 1'b1 || upd_ready === 1'b1) ready_high_cycles++;
    if (upd_ready === 1'b1) begin
      if (!ready_was_high && ready_fall_cycle >= 0 && ready_low_length < 0) ready_low_length = cycle - ready_fall_cycle;
      ready_was_high = 1'b1;
    end else begin
      if (ready_was_high) begin
        ready_fall_cycle = cycle;
        ready_low_length = -1;
        ready_box_low_at_fall = box_ready === 1'b0;
      end
      ready_was_high = 1'b0;
    end
  end

  task automatic wait_readies_high(input longint limit, input string what);
    longint start;
    start = cycle;
    while (box_ready !== 1'b1 || upd_ready !== 1'b1) begin
      @(cycle_end);
      if (cycle - start > limit) begin
        fail($sformatf("readies still low %0d cycles after %s", limit, what));
        break;
      end
    end
    @(cycle_end);
  endtask

  // START requests placed against transfers and resets. A request's write is
  // issued `lead` aclk cycles after the caller's next aclk edge, so its edge W
  // is known in advance from the slave's latency on an idle unit.
  typedef enum {START_IGNORED, START_DROPPED, START_RAN} start_outcome_t;
  longint start_latency = -1;

  task automatic start_write(input int lead);
    repeat (lead) @(adrive_tick);
    axi_write(REG_MBIST_CTRL, 32'h0000_0001, 4'hf, 0, 64);
  endtask

  function automatic string outcome_name(start_outcome_t outcome);
    case (outcome)
      START_IGNORED: return "ignored";
      START_DROPPED: return "dropped";
      default: return "started";
    endcase
  endfunction

  // what the readies show for the request taken at edge w, once they are high again
  function automatic start_outcome_t start_outcome(input longint fall_before, input longint w, input string what);
    if (ready_fall_cycle == fall_before) return START_IGNORED;
    if (ready_fall_cycle != w + 2) begin
      fail($sformatf("%s: readies fell after edge %0d, expected W+2 = %0d", what, ready_fall_cycle, w + 2));
    end
    if (!ready_box_low_at_fall) fail($sformatf("%s: box_ready high when upd_ready fell for a START request", what));
    if (ready_low_length > 100) return START_RAN;
    if (ready_low_length != 2) begin
      fail($sformatf("%s: readies low for %0d cycles after a dropped START request, expected 2", what, ready_low_length));
    end
    return START_DROPPED;
  endfunction

  task automatic expect_start(input start_outcome_t outcome, input start_outcome_t wanted, input logic [31:0] status_before,
                              input string what);
    if (outcome != wanted) fail($sformatf("%s: START request %s, expected %s", what, outcome_name(outcome), outcome_name(wanted)));
    if (wanted == START_RAN) expect_register(REG_MBIST_STATUS, 32'h0000_0006, {"MBIST_STATUS after a run, ", what});
    else expect_register(REG_MBIST_STATUS, status_before, {"MBIST_STATUS after a request that did not run, ", what});
  endtask

  // A box or an update taken at edge W+k for k = -3 to 2, or offered from
  // cycle W+2 or W+3 on. The request is ignored while anything is in the unit
  // in the cycle before W+1, dropped for a transfer at W+1 or W+2, and
  // otherwise runs, with the late transfer taken at the first edge after the
  // readies rise. An update taken at W-3 reaches its bank at edge W.
  task automatic start_against_transfer();
    longint fall_before;
    longint planned;
    longint taken;
    logic [31:0] status_before;
    start_outcome_t outcome;
    start_outcome_t wanted;
    bit is_box;
    string kind_name;
    string what;

    // request on an idle unit
    pyramid.forget();
    mbist_active = 1'b1;
    fall_before = ready_fall_cycle;
    axi_write(REG_MBIST_CTRL, 32'h0000_0001);
    start_latency = axi_last_taken - axi_last_start;
    wait_cycles(8);
    wait_readies_high(4000, "MBIST");
    expect_start(start_outcome(fall_before, start_edge, "idle unit"), START_RAN, 32'h0, "idle unit");
    mbist_active = 1'b0;

    for (int offset = -3; offset <= 4; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        is_box = kind == 0;
        if (offset <= 0) wanted = is_box || offset >= -2 ? START_IGNORED : START_RAN;
        else if (offset <= 2) wanted = START_DROPPED;
        else wanted = START_RAN;
        kind_name = is_box ? "box" : "update";
        if (offset < 0) what = $sformatf("%s taken at W-%0d", kind_name, -offset);
        else if (offset <= 2) what = $sformatf("%s taken at W+%0d", kind_name, offset);
        else what = $sformatf("%s offered from cycle W+%0d", kind_name, offset - 1);
        pyramid.forget();
        mbist_active = wanted == START_RAN;
        axi_read(REG_MBIST_STATUS, status_before);
        fall_before = ready_fall_cycle;
        fork
          start_write(4);
          begin
            @(adrive_tick);
            planned = 2 * (acycle + 4 + start_latency) - 1;
            while (cycle < planned + offset - 2) @(cycle_end);
            if (is_box) send_box(block_box(random.range(0, 39), random.range(0, 22), 0));
            else send_update(0, random.range(0, 39), random.range(0, 22), random.block(0, 16'hffff));
          end
        join
        if (start_edge != planned) fail($sformatf("bench: START write taken at edge %0d, planned %0d", start_edge, planned));
        wait_drained(4000);
        wait_updates_sent(4000);
        wait_readies_high(4000, what);
        taken = (is_box ? last_box_cycle : last_update_cycle) + 1;
        outcome = start_outcome(fall_before, planned, what);
        expect_start(outcome, wanted, status_before, what);
        if (offset <= 2 && taken != planned + offset) begin
          fail($sformatf("%s: taken at edge %0d, expected %0d", what, taken, planned + offset));
        end
        if (offset > 2 && outcome != START_IGNORED && taken != ready_fall_cycle + ready_low_length + 1) begin
          fail($sformatf("%s: taken at edge %0d, expected the first edge after the readies rose, %0d",
                         what, taken, ready_fall_cycle + ready_low_length + 1));
        end
        check_idle_status(1'b1, what);
        mbist_active = 1'b0;
      end
    end
  endtask

  // A core reset beginning at edge W+1 to W+4 leaves no MBIST running. An AXI
  // reset first sampled at W+2 drops the request, one at W+4 comes after the
  // start and leaves the run going.
  task automatic start_against_reset();
    longint planned;
    longint fall_before;
    logic [31:0] status_before;
    string what;
    bit response_seen;

    for (int offset = 1; offset <= 4; offset++) begin
      what = $sformatf("core reset from edge W+%0d", offset);
      pyramid.forget();
      mbist_active = 1'b1;
      fork
        start_write(4);
        begin
          @(adrive_tick);
          planned = 2 * (acycle + 4 + start_latency) - 1;
          while (cycle < planned + offset - 1) @(drive_tick);
          rst_n = 1'b0;
          repeat (10) @(drive_tick);
          rst_n = 1'b1;
        end
      join
      wait_cycles(6);
      if (start_edge != planned || core_f != planned + offset) begin
        fail($sformatf("bench: %s: START at edge %0d, core reset at %0d, planned %0d and %0d",
                       what, start_edge, core_f, planned, planned + offset));
      end
      expect_register(REG_MBIST_STATUS, 32'h0, {"MBIST_STATUS after a ", what});
      check_idle_status(1'b1, what);
      mbist_active = 1'b0;
    end

    for (int late = 0; late < 2; late++) begin
      what = $sformatf("AXI reset from edge W+%0d", 2 + 2 * late);
      pyramid.forget();
      mbist_active = late == 1;
      axi_read(REG_MBIST_STATUS, status_before);
      fall_before = ready_fall_cycle;
      response_seen = 1'b0;
      fork
        axi_write(REG_MBIST_CTRL, 32'h0000_0001, 4'hf, 0, 64);
        begin
          do @(asample_tick); while (!(s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1));
          repeat (1 + late) @(adrive_tick);
          aresetn = 1'b0;
          repeat (2) @(adrive_tick);
          aresetn = 1'b1;
        end
        begin
          do @(asample_tick); while (!(s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1));
          repeat (12) begin
            @(asample_tick);
            if (s_axi_bvalid === 1'b1) response_seen = 1'b1;
          end
        end
      join
      if (late == 0 && response_seen) fail($sformatf("%s: write response for a START write that the reset dropped", what));
      if (2 * axi_reset_edge - 1 != start_edge + 2 + 2 * late) begin
        fail($sformatf("bench: %s: AXI reset at clk edge %0d, START at %0d", what, 2 * axi_reset_edge - 1, start_edge));
      end
      wait_cycles(8);
      wait_readies_high(4000, what);
      expect_start(start_outcome(fall_before, start_edge, what), late == 1 ? START_RAN : START_DROPPED, status_before, what);
      mbist_active = 1'b0;
    end
  endtask

  // A box taken at W makes the unit busy at W+1, so the request is ignored.
  // The readies never fall, and a second box offered in the cycle that ends
  // at W+3 is taken at that edge.
  task automatic start_ignored_box();
    longint planned;
    longint fall_before;
    longint low_cycles;
    logic [31:0] status_before;
    longint accepted_before;
    longint taken_before;
    accepted_before = queries_accepted;
    taken_before = predicates_taken;
    axi_read(REG_MBIST_STATUS, status_before);
    fall_before = ready_fall_cycle;
    low_cycles = 0;
    fork
      start_write(4);
      begin
        @(adrive_tick);
        planned = 2 * (acycle + 4 + start_latency) - 1;
        while (cycle < planned - 2) @(cycle_end);
        send_box(block_box(random.range(0, 39), random.range(0, 22), 16'h8000));
        send_box(block_box(random.range(0, 39), random.range(0, 22), 16'h8000), 2);
        while (cycle < planned + 6) begin
          @(cycle_end);
          if (cycle >= planned && (box_ready !== 1'b1 || upd_ready !== 1'b1)) low_cycles++;
        end
      end
    join
    if (start_edge != planned) fail($sformatf("bench: START write taken at edge %0d, planned %0d", start_edge, planned));
    wait_drained(400);
    if (last_box_cycle + 1 != planned + 3) begin
      fail($sformatf("start_ignored_box: second box taken at edge %0d, expected W+3 = %0d", last_box_cycle + 1, planned + 3));
    end
    if (low_cycles != 0 || ready_fall_cycle != fall_before) fail("start_ignored_box: readies fell for an ignored START request");
    if (queries_accepted - accepted_before != 2 || predicates_taken - taken_before != 2) begin
      fail($sformatf("start_ignored_box: %0d boxes taken and %0d predicates, expected 2 and 2",
                     queries_accepted - accepted_before, predicates_taken - taken_before));
    end
    expect_register(REG_MBIST_STATUS, status_before, "MBIST_STATUS after an ignored START, start_ignored_box");
    check_idle_status(1'b1, "start_ignored_box");
  endtask

  // Level-0 blocks of bank words 0 and 1 hold known depths while a core
  // reset meets a START request at F = W+1 to W+4. Only the run that starts
  // at W+3 and is stopped at W+4 may write, and then only word 0 of each
  // bank (bx 0 to 3, by 0 and 1), with zeros. Each block is queried with
  // zmin one below and one above its depth.
  task automatic start_reset_pyramid();
    longint planned;
    int depth [2][8];
    int visible;
    int expected_visible;
    longint visible_before;
    string what;
    for (int offset = 1; offset <= 4; offset++) begin
      what = $sformatf("start_reset_pyramid, core reset from edge W+%0d", offset);
      for (int by = 0; by < 2; by++) begin
        for (int bx = 0; bx < 8; bx++) begin
          depth[by][bx] = random.range(16'h2000, 16'hefff);
          send_update(0, bx, by, solid_block(depth[by][bx]));
        end
      end
      finish_draw();
      wait_cycles(20);

      mbist_active = 1'b1;
      fork
        start_write(4);
        begin
          @(adrive_tick);
          planned = 2 * (acycle + 4 + start_latency) - 1;
          while (cycle < planned + offset - 1) @(drive_tick);
          rst_n = 1'b0;
          repeat (10) @(drive_tick);
          rst_n = 1'b1;
        end
      join
      wait_cycles(6);
      if (start_edge != planned || core_f != planned + offset) begin
        fail($sformatf("bench: %s: START at edge %0d, core reset at %0d, planned %0d and %0d",
                       what, start_edge, core_f, planned, planned + offset));
      end
      mbist_active = 1'b0;
      wait_readies_high(100, what);
      expect_register(REG_MBIST_STATUS, 32'h0, {"MBIST_STATUS, ", what});
      if (offset == 4) begin
        for (int by = 0; by < 2; by++) begin
          for (int bx = 0; bx < 4; bx++) pyramid.write(0, bx, by, '0, done_total - 1);
        end
      end

      visible_before = predicates_visible;
      expected_visible = 0;
      for (int by = 0; by < 2; by++) begin
        for (int bx = 0; bx < 8; bx++) begin
          send_box(make_box(take_tag(), done_total, 64 * bx, 64 * by, 64 * bx + 63, 64 * by + 63, depth[by][bx] - 1));
          send_box(make_box(take_tag(), done_total, 64 * bx, 64 * by, 64 * bx + 63, 64 * by + 63, depth[by][bx] + 1));
          if (offset < 4 || bx >= 4) expected_visible++;
        end
      end
      wait_drained(1000);
      visible = int'(predicates_visible - visible_before);
      if (visible != expected_visible) fail($sformatf("%s: %0d visible, expected %0d", what, visible, expected_visible));
      check_idle_status(1'b1, what);
    end
  endtask

  // After a complete run with no updates every texel reads 0, so a box with
  // zmin 0 is visible and one with zmin 1 is hidden, wherever it lies.
  task automatic mbist_pyramid_zero();
    longint mbist_cycles;
    longint visible_before;
    int expected_visible;
    int x0;
    int y0;
    int x1;
    int y1;
    ref_box box;
    ref_geometry_t geometry;
    run_mbist(mbist_cycles);
    pyramid.clear();
    visible_before = predicates_visible;
    expected_visible = 0;
    for (int index = 0; index < 60; index++) begin
      x0 = random.range(0, 2700);
      y0 = random.range(0, 1500);
      x1 = random.range(x0 - 20, x0 + (64 << random.range(0, 6)));
      y1 = random.range(y0 - 20, y0 + (64 << random.range(0, 5)));
      box = make_box(take_tag(), done_total, x0, y0, x1 < 0 ? 0 : x1 > 4095 ? 4095 : x1, y1 < 0 ? 0 : y1 > 4095 ? 4095 : y1, 0);
      for (int zmin = 0; zmin < 2; zmin++) begin
        box.tag = take_tag();
        box.zmin = zmin;
        send_box(box.copy());
      end
      geometry = box_geometry(box, span_x, span_y);
      if (!geometry.empty) expected_visible++;
    end
    wait_drained(2000);
    if (predicates_visible - visible_before != expected_visible) begin
      fail($sformatf("mbist_pyramid_zero: %0d visible, expected %0d (every box with zmin 0 on the screen)",
                     predicates_visible - visible_before, expected_visible));
    end
  endtask

  // Between two reads that both show RUNNING, the readies must stay low.
  task automatic run_mbist(output longint cycles);
    logic [31:0] status;
    longint start;
    longint issued;
    longint high_at_first = -1;
    start = cycle;
    mbist_active = 1'b1;
    pyramid.forget();
    axi_write(REG_MBIST_CTRL, 32'h0000_0001);
    status = '0;
    while (cycle - start < 4000) begin
      issued = ready_high_cycles;
      axi_read(REG_MBIST_STATUS, status);
      if (status[1]) break;
      if (status[0] && high_at_first < 0) high_at_first = ready_high_cycles;
      if (status[0] && issued > high_at_first) fail("box_ready or upd_ready high while MBIST runs");
      wait_cycles(50);
    end
    cycles = cycle - start;
    if (high_at_first < 0) fail("MBIST_STATUS.RUNNING never read 1");
    if (status !== 32'h0000_0006) fail($sformatf("MBIST_STATUS %08h at the end, expected DONE and PASS", status));
    if (cycles > 3000) fail($sformatf("MBIST took %0d cycles, limit 3000", cycles));
    while (box_ready !== 1'b1 || upd_ready !== 1'b1) begin
      @(cycle_end);
      if (cycle - start > 4000) begin
        fail("readies low after MBIST");
        break;
      end
    end
    mbist_active = 1'b0;
  endtask

  // A read of ID is offered in aclk cycle 0 and held while twelve writes to
  // SPAN follow one another. Each write is offered in the cycle after the
  // previous one's response or, with at_handshake, right after the previous
  // one is taken.
  task automatic read_among_writes(input bit at_handshake);
    localparam int WRITES = 12;
    string variant;
    logic [31:0] values [WRITES];
    longint start [WRITES];
    longint unsigned bits;
    longint read_start;
    longint next_edge;
    int offered;
    int taken;
    int answered;
    int writes_before_read;
    bit write_due;
    bit read_taken;
    bit read_answered;
    bit took_read;
    bit took_write;
    bit wrote_back;
    longint read_wait;
    longint longest_write;

    variant = at_handshake ? "next write offered at the handshake" : "next write offered after the response";
    for (int index = 0; index < WRITES; index++) begin
      bits = random.next();
      values[index] = {bits[31:12], 4'(index), bits[7:4], 4'(15 - index)};
    end

    @(adrive_tick);
    read_start = acycle;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_ID;
    s_axi_arprot = 3'(random.next());
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    offered = 0;
    taken = 0;
    answered = 0;
    writes_before_read = -1;
    write_due = 1'b1;
    read_taken = 1'b0;
    read_answered = 1'b0;
    read_wait = -1;
    longest_write = 0;
    while (1) begin
      if (write_due && offered < WRITES) begin
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_awaddr = REG_SPAN;
        s_axi_awprot = 3'(random.next());
        s_axi_wdata = values[offered];
        s_axi_wstrb = 4'hf;
        start[offered] = acycle;
        offered++;
      end
      write_due = 1'b0;

      // handshakes at the coming edge
      @(asample_tick);
      next_edge = acycle + 1;
      took_read = s_axi_arvalid && s_axi_arready === 1'b1;
      took_write = s_axi_awvalid && s_axi_awready === 1'b1;
      wrote_back = s_axi_bvalid === 1'b1 && answered < WRITES;
      if (took_read) begin
        read_taken = 1'b1;
        writes_before_read = taken;
      end
      if (took_write) taken++;
      if (s_axi_rvalid === 1'b1 && !read_answered) begin
        read_answered = 1'b1;
        read_wait = next_edge - read_start;
        if (read_wait > 16) begin
          fail($sformatf("%s: read of ID answered %0d aclk cycles after its offer, but every access must complete within 16",
                         variant, read_wait));
        end
        if (s_axi_rdata !== ID_VALUE || s_axi_rresp !== 2'b00) begin
          fail($sformatf("%s: read of ID gave %08h with response %b, expected %08h OKAY", variant, s_axi_rdata, s_axi_rresp,
                         ID_VALUE));
        end
      end
      if (wrote_back) begin
        if (next_edge - start[answered] > longest_write) longest_write = next_edge - start[answered];
        if (next_edge - start[answered] > 16) begin
          fail($sformatf("%s: write %0d of %0d answered %0d aclk cycles after its offer, but every access must complete within 16",
                         variant, answered + 1, WRITES, next_edge - start[answered]));
        end
        if (s_axi_bresp !== 2'b00) begin
          fail($sformatf("%s: write %0d of %0d answered %b, expected OKAY", variant, answered + 1, WRITES, s_axi_bresp));
        end
        answered++;
      end
      if (read_answered && answered == WRITES) break;
      if (next_edge - read_start > 400) begin
        fail($sformatf("%s: %0d of %0d writes and %0d of 1 read answered after 400 aclk cycles", variant, answered, WRITES,
                       read_answered));
        break;
      end

      @(adrive_tick);
      if (took_read) s_axi_arvalid = 1'b0;
      if (took_write) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_due = at_handshake;
      end
      if (wrote_back && !at_handshake) write_due = 1'b1;
    end
    @(adrive_tick);
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    $display("%s: read answered after %0d aclk cycles, behind %0d writes, writes after at most %0d", variant, read_wait,
             writes_before_read, longest_write);

    // A read held while a write is taken goes next.
    if (read_taken && writes_before_read != 1) begin
      fail($sformatf("%s: read of ID taken after %0d writes, expected after the first, since a read offered %s",
                     variant, writes_before_read, "at the edge that took the previous write goes first"));
    end
    expect_register(REG_SPAN, {20'd0, 4'(WRITES - 1), 4'd0, 4'(16 - WRITES)},
                    {"SPAN after the writes beside a held read, ", variant});

    // back to the SPAN that the boxes expect
    axi_write(REG_SPAN, {20'd0, 4'(span_y), 4'd0, 4'(span_x)});
  endtask

  task automatic run_axi_order();
    read_among_writes(1'b0);
    read_among_writes(1'b1);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    longint mbist_cycles;
    ref_box box;
    logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01c, 12'h020, 12'h100, 12'h404, 12'h800, 12'hffc};

    // power-up values, before any write
    expect_register(REG_SPAN, 32'h0000_0408, "SPAN at power-up");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_MBIST_CTRL, 32'h0, "MBIST_CTRL");
    expect_register(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after reset");
    expect_register(REG_STATUS, 32'h1, "STATUS after reset");
    fill_level_marker();
    finish_draw();
    wait_cycles(20);
    span_probe(40);

    // SPAN fields, strobes and address bits 1:0
    axi_write(REG_SPAN, 32'hffff_ffff);
    expect_register(REG_SPAN, 32'h0000_0f0f, "SPAN reserved bits");
    axi_write(REG_SPAN, 32'h0000_0305, 4'b0001);
    expect_register(REG_SPAN, 32'h0000_0f05, "SPAN low byte strobe");
    axi_write(REG_SPAN, 32'h0000_0207, 4'b0010);
    expect_register(REG_SPAN, 32'h0000_0205, "SPAN second byte strobe");
    axi_write(REG_SPAN, 32'h0000_0909, 4'b1100);
    axi_write(REG_SPAN, 32'h0000_0909, 4'b0000);
    expect_register(REG_SPAN, 32'h0000_0205, "SPAN with other strobes");
    axi_write(12'h006, 32'h0000_0306);
    expect_register(12'h005, 32'h0000_0306, "SPAN through address bits 1:0");
    expect_register(12'h003, ID_VALUE, "ID through address bits 1:0");
    span_probe(40);

    // read-only and unmapped addresses
    axi_write(REG_ID, 32'h1234_5678);
    axi_write(REG_STATUS, 32'h0);
    axi_write(REG_MBIST_STATUS, 32'hffff_ffff);
    axi_write(12'h014, 32'h0000_0102);
    axi_write(12'h104, 32'h0000_0102);
    axi_write(12'hffc, 32'h0000_0102);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, 32'h1, "STATUS after a write");
    expect_register(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a write");
    expect_register(REG_SPAN, 32'h0000_0306, "SPAN after unmapped writes");
    foreach (unmapped[index]) expect_register(unmapped[index], 32'h0, "unmapped address");

    // a write and a read offered together: the write goes first
    fork
      axi_write(REG_SPAN, 32'h0000_0406);
      axi_read(REG_SPAN, data);
    join
    if (data !== 32'h0000_0406) fail($sformatf("read offered with a write returned %08h, expected the new value", data));

    // a write offered while a read response is held, and the reverse
    fork
      axi_read(REG_SPAN, data, 12);
      begin
        wait_acycles(3);
        axi_write(REG_SPAN, 32'h0000_0203, 4'hf, 0, 40);
      end
    join
    if (data !== 32'h0000_0406) fail($sformatf("read held behind a write returned %08h", data));
    fork
      axi_write(REG_SPAN, 32'h0000_0406, 4'hf, 12);
      begin
        wait_acycles(3);
        axi_read(REG_SPAN, data, 0, 40);
      end
    join
    if (data !== 32'h0000_0406) fail($sformatf("read behind a held write response returned %08h", data));

    // a read goes ahead of a write that offers only its address
    fork
      axi_write(REG_SPAN, 32'h0000_0305, 4'hf, 0, 40, 12);
      begin
        wait_acycles(2);
        axi_read(REG_SPAN, data);
        if (data !== 32'h0000_0406) fail($sformatf("read behind a lone write address returned %08h", data));
      end
    join
    expect_register(REG_SPAN, 32'h0000_0305, "SPAN after a write with late data");
    axi_write(REG_SPAN, 32'h0000_0406);

    // write address or write data alone is not taken
    @(adrive_tick);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_SPAN;
    wait_acycles(6);
    @(adrive_tick);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0000_0101;
    s_axi_wstrb = 4'hf;
    wait_acycles(6);
    @(adrive_tick);
    s_axi_wvalid = 1'b0;
    expect_register(REG_SPAN, 32'h0000_0406, "SPAN after a lone address and lone data");
    run_axi_order();
    span_probe(20);

    // MBIST start while a query waits for its draw is ignored
    box = block_box(3, 3, 16'h8000);
    box.draw = done_total + 1;
    send_box(box);
    wait_boxes_sent();
    check_idle_status(1'b0, "with a query waiting");
    axi_write(REG_MBIST_CTRL, 32'h0000_0001);
    wait_cycles(40);
    expect_register(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a start while busy");
    if (box_ready !== 1'b1 || upd_ready !== 1'b1) fail("readies low after a start while busy");
    finish_draw();
    wait_drained();
    span_probe(20);

    // MBIST while idle, with a box and an update offered while it runs
    check_idle_status(1'b1, "before MBIST");
    fork
      run_mbist(mbist_cycles);
      begin
        wait_cycles(60);
        box = block_box(5, 5, 0);
        send_box(box);
        send_update(0, 5, 5, solid_block(16'h4000));
      end
    join
    figure("mbist_cycles", mbist_cycles);
    wait_drained();
    expect_register(REG_MBIST_STATUS, 32'h0000_0006, "MBIST_STATUS after the run");
    fill_level_marker();
    finish_draw();
    wait_cycles(20);
    span_probe(20);

    start_against_transfer();
    start_against_reset();
    start_ignored_box();
    start_reset_pyramid();
    mbist_pyramid_zero();
    fill_level_marker();
    finish_draw();
    wait_cycles(20);
    span_probe(10);

    // a core reset stops MBIST, clears its status and keeps SPAN
    pyramid.forget();
    mbist_active = 1'b1;
    axi_write(REG_MBIST_CTRL, 32'h0000_0001);
    wait_cycles(400);
    expect_register(REG_MBIST_STATUS, 32'h0000_0007, "MBIST_STATUS while running after a passing run");
    if (box_ready !== 1'b0 || upd_ready !== 1'b0) fail("readies high while MBIST runs");
    core_reset();
    wait_cycles(20);
    expect_register(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a core reset during MBIST");
    expect_register(REG_STATUS, 32'h1, "STATUS after a core reset during MBIST");
    fill_level_marker();
    finish_draw();
    wait_cycles(20);
    span_probe(20);
    core_reset();
    expect_register(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a core reset");
    expect_register(REG_SPAN, 32'h0000_0406, "SPAN after a core reset");
    expect_register(REG_STATUS, 32'h1, "STATUS after a core reset");
  endtask

  // boxes of the current draw and updates of the same draw, without waiting
  task automatic queue_traffic(input int boxes, input int updates);
    int level;
    for (int index = 0; index < boxes; index++) begin
      send_box(random_box(done_total), random.chance(70) ? 0 : random.range(1, 8));
    end
    for (int index = 0; index < updates; index++) begin
      level = random.range(0, 6);
      send_update(level, random.range(0, level_blocks_x(level) - 1), random.range(0, level_blocks_y(level) - 1),
                  random.block(0, 16'hffff), random.chance(60) ? 0 : random.range(1, 6));
    end
  endtask

  // An AXI write whose handshake falls on the edge where the core reset
  // begins. The edge is predicted from the slave's latency measured just
  // before, and checked afterwards.
  task automatic write_at_core_reset(input logic [11:0] address, input logic [31:0] value, input int phase);
    longint latency;
    longint handshake_edge;
    longint reset_edge;
    axi_write(REG_ID, 32'h0);
    latency = axi_last_taken - axi_last_start;
    fork
      axi_write(address, value, 4'hf, 0, 64);
      begin
        @(adrive_tick);
        handshake_edge = 2 * (acycle + latency) - 1;
        reset_edge = handshake_edge - phase;
        while (cycle < reset_edge - 1) @(drive_tick);
        rst_n = 1'b0;
        repeat (10) @(drive_tick);
        rst_n = 1'b1;
      end
    join
    wait_cycles(6);
    if (core_f != reset_edge) fail($sformatf("core reset began at edge %0d, planned %0d", core_f, reset_edge));
    if (2 * axi_last_taken - 1 != reset_edge + phase) begin
      fail($sformatf("AXI write taken at clk edge %0d, core reset began at edge %0d", 2 * axi_last_taken - 1, core_f));
    end
  endtask

  task automatic run_core_reset();
    int bx [$];
    int by [$];
    int block;
    longint start;
    longint dropped;
    ref_box box;

    // mid-traffic, with SPAN away from its default
    fill_pyramid_varied();
    finish_draw();
    wait_cycles(20);
    axi_write(REG_SPAN, 32'h0000_0306);
    dropped = queries_dropped;
    for (int round = 0; round < 4; round++) begin
      pred_ready_percent = random.range(30, 100);
      queue_traffic(80, 40);
      wait_cycles(random.range(50, 300));
      core_reset(random.range(8, 12));
      pred_ready_percent = 100;
      wait_drained();
      wait_updates_sent();
      expect_register(REG_SPAN, 32'h0000_0306, "SPAN after a core reset");
    end
    $display("%0d queries dropped by core resets", queries_dropped - dropped);
    if (queries_dropped == dropped) fail("no query in the unit at any core reset");
    finish_draw();
    queue_traffic(60, 0);
    wait_drained();

    // reset in the middle of an update stream, then queries on those blocks
    fill_region(0, 0, 39, 0, 22, 16'hf000, 16'hffff);
    finish_draw();
    for (int round = 0; round < 3; round++) begin
      bx.delete();
      by.delete();
      for (int index = 0; index < 40; index++) begin
        block = random.range(0, 919);
        bx.push_back(block % 40);
        by.push_back(block / 40);
        send_update(0, bx[index], by[index], solid_block(16'h1000));
      end
      start = updates_taken;
      while (updates_taken - start < 10 + 5 * round) @(cycle_end);
      @(drive_tick);
      rst_n = 1'b0;
      @(cycle_end);
      update_queue.delete();
      update_armed = 1'b0;
      repeat (9) @(drive_tick);
      rst_n = 1'b1;
      wait_cycles(6);
      $display("update stream cut after %0d of 40 updates", updates_taken - start);
      finish_draw();
      for (int index = 0; index < 40; index++) begin
        send_box(make_box(take_tag(), done_total, 64 * bx[index], 64 * by[index], 64 * bx[index] + 63,
                          64 * by[index] + 63, 16'h8000));
      end
      wait_drained();
      fill_region(0, 0, 39, 0, 22, 16'hf000, 16'hffff);
      finish_draw();
    end

    // a box and an update offered in the first cycle after the reset ends
    for (int round = 0; round < 2; round++) begin
      @(drive_tick);
      rst_n = 1'b0;
      repeat (8 + round) @(drive_tick);
      rst_n = 1'b1;
      @(cycle_end);
      send_box(block_box(random.range(0, 39), random.range(0, 22), 16'h8000));
      send_update(0, random.range(0, 39), random.range(0, 22), solid_block(16'h1000));
      wait_drained(200);
      wait_updates_sent(200);
      if (last_box_cycle + 1 != core_r + 5) fail($sformatf("box taken at edge %0d, expected R+5 = %0d", last_box_cycle + 1, core_r + 5));
      if (last_update_cycle + 1 != core_r + 5) fail($sformatf("update taken at edge %0d, expected R+5 = %0d", last_update_cycle + 1, core_r + 5));
      finish_draw();
    end

    // an AXI write taken at the edge where the core reset begins, both clk phases
    write_at_core_reset(REG_SPAN, 32'h0000_0104, 0);
    expect_register(REG_SPAN, 32'h0000_0104, "SPAN written at the core reset edge");
    write_at_core_reset(REG_SPAN, 32'h0000_0507, 1);
    expect_register(REG_SPAN, 32'h0000_0507, "SPAN written one clk edge after the core reset began");
    write_at_core_reset(REG_MBIST_CTRL, 32'h0000_0001, 0);
    expect_register(REG_MBIST_STATUS, 32'h0, "MBIST_CTRL written at the core reset edge");
    write_at_core_reset(REG_MBIST_CTRL, 32'h0000_0001, 1);
    expect_register(REG_MBIST_STATUS, 32'h0, "MBIST_CTRL written one clk edge after the core reset began");
    queue_traffic(60, 0);
    wait_drained();
  endtask

  // an access in the first aclk cycle after the AXI reset ends
  task automatic access_after_axi_reset(input logic [31:0] span_value, input string what = "an AXI reset");
    logic [31:0] data;
    axi_read(REG_SPAN, data);
    if (data !== span_value) fail($sformatf("SPAN read %08h after %s, expected %08h", data, what, span_value));
    if (axi_last_start != axi_release_edge) fail("bench: read not offered in the first aclk cycle after the AXI reset");
    if (axi_last_taken - axi_last_start > 4) begin
      fail($sformatf("read taken %0d aclk cycles after it was offered, after an AXI reset", axi_last_taken - axi_last_start));
    end
  endtask

  task automatic run_axi_reset();
    logic [31:0] data;
    longint dropped;
    longint base;
    ref_box box;

    // AXI reset alone, mid-access and mid-traffic
    fill_pyramid_varied();
    finish_draw();
    wait_cycles(20);
    axi_write(REG_SPAN, 32'h0000_0305);
    dropped = queries_dropped;
    pred_ready_percent = 70;
    queue_traffic(200, 120);
    fork
      axi_write(12'h020, 32'h0000_0102, 4'hf, 100);
      begin
        while (s_axi_bvalid !== 1'b1) @(asample_tick);
        wait_acycles(3);
        axi_reset(4);
      end
    join
    access_after_axi_reset(32'h0000_0305);
    fork
      axi_read(REG_ID, data, 100);
      begin
        while (s_axi_rvalid !== 1'b1) @(asample_tick);
        wait_acycles(2);
        axi_reset(3);
      end
    join
    access_after_axi_reset(32'h0000_0305);
    fork
      axi_read(REG_SPAN, data);
      axi_reset(5);
    join
    access_after_axi_reset(32'h0000_0305);
    fork
      axi_write(12'h020, 32'h0000_0102);
      begin
        @(adrive_tick);
        @(adrive_tick);
        axi_reset(2);
      end
    join
    access_after_axi_reset(32'h0000_0305);
    axi_reset(6);
    access_after_axi_reset(32'h0000_0305);

    // an AXI reset of one edge, right after a read: rdata is 0 from the next edge
    expect_register(REG_ID, ID_VALUE, "ID before a one-edge AXI reset");
    axi_reset(1);
    access_after_axi_reset(32'h0000_0305);

    // accesses offered only while aresetn is low are never taken
    for (int round = 0; round < 2; round++) begin
      @(adrive_tick);
      aresetn = 1'b0;
      @(adrive_tick);
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_awaddr = round == 0 ? REG_SPAN : REG_MBIST_CTRL;
      s_axi_wdata = round == 0 ? 32'h0000_0707 : 32'h0000_0001;
      s_axi_wstrb = 4'hf;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = REG_ID;
      repeat (4) @(adrive_tick);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      @(adrive_tick);
      aresetn = 1'b1;
      access_after_axi_reset(32'h0000_0305);
      expect_register(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after a start offered in an AXI reset");
    end

    // A SPAN write whose readies rose just before aresetn fell is not taken,
    // because the master drops its valids with the reset and the next edge
    // samples aresetn low. The address and data stay on the bus. We try it
    // with an even and an odd number of accesses since the previous reset.
    for (int round = 0; round < 2; round++) begin
      axi_reset(1);
      if (round == 1) access_after_axi_reset(32'h0000_0305);
      @(adrive_tick);
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_awaddr = REG_SPAN;
      s_axi_wdata = 32'h0000_0606;
      s_axi_wstrb = 4'hf;
      s_axi_bready = 1'b1;
      do @(adrive_tick); while (s_axi_awready !== 1'b1);
      aresetn = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      @(adrive_tick);
      aresetn = 1'b1;
      access_after_axi_reset(32'h0000_0305, "a SPAN write withdrawn at an AXI reset");
    end
    pred_ready_percent = 100;
    wait_drained();
    wait_updates_sent();
    if (queries_dropped != dropped) fail("queries dropped by an AXI reset");
    finish_draw();

    // SPAN across each reset alone and both together
    fill_level_marker();
    finish_draw();
    wait_cycles(20);
    span_probe(20);
    axi_reset(5);
    access_after_axi_reset(32'h0000_0305);
    span_probe(20);
    core_reset();
    expect_register(REG_SPAN, 32'h0000_0305, "SPAN after a core reset alone");
    span_probe(20);
    @(adrive_tick);
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (12) @(drive_tick);
    @(adrive_tick);
    aresetn = 1'b1;
    rst_n = 1'b1;
    wait_cycles(6);
    expect_register(REG_SPAN, 32'h0000_0408, "SPAN after both resets");
    span_probe(30);

    // each reset alone with the done count high
    advance_draws((done_total / 4096 + 1) * 4096 + 3000);
    for (int round = 0; round < 2; round++) begin
      base = done_total;
      for (int index = 0; index < 6; index++) send_box(random_box(base));
      for (int index = 0; index < 4; index++) send_box(random_box(base + 1));
      wait_boxes_sent();
      wait_cycles(30);
      if (round == 0) begin
        core_reset(8, 1'b0);
        @(cycle_end);
      end else begin
        axi_reset(4);
        access_after_axi_reset(32'h0000_0408);
      end
      for (int index = 0; index < 4; index++) send_box(random_box(base + 1));
      send_box(random_box(base + 2));
      wait_boxes_sent();
      wait_cycles(200);
      done_total = base + 1;
      wait_cycles(100);
      done_total = base + 2;
      wait_drained();
      span_probe(10);
    end

    // An AXI reset on an idle unit starts no MBIST, also right after an
    // ignored MBIST_CTRL.START, with an odd and an even number of accesses
    // since the last AXI reset.
    for (int round = 0; round < 2; round++) begin
      axi_reset(4);
      if (round == 1) access_after_axi_reset(32'h0000_0408);
      box = block_box(random.range(0, 39), random.range(0, 22), 16'h8000);
      box.draw = done_total + 1;
      send_box(box);
      wait_boxes_sent();
      wait_cycles(10);
      axi_write(REG_MBIST_CTRL, 32'h0000_0001);
      finish_draw();
      wait_drained();
      wait_cycles(20);
      axi_reset(4);
      wait_cycles(100);
      expect_register(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS after an AXI reset that followed an ignored start");
      check_idle_status(1'b1, "after an AXI reset that followed an ignored start");
    end

    // An AXI reset of one edge after a START that ran, with no access in
    // between, must not run the request again.
    pyramid.forget();
    mbist_active = 1'b1;
    axi_write(REG_MBIST_CTRL, 32'h0000_0001);
    wait_cycles(8);
    wait_readies_high(4000, "MBIST");
    mbist_active = 1'b0;
    wait_cycles(10);
    axi_reset(1);
    wait_cycles(40);
    expect_register(REG_MBIST_STATUS, 32'h0000_0006, "MBIST_STATUS after an AXI reset that followed a run");
    check_idle_status(1'b1, "after an AXI reset that followed a run");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    pyramid = new();

    // each run's watchdog is about three times its length on the RTL
    case (test_name)
      "workload": cycle_limit = 20000;
      "boxrate": cycle_limit = 5000;
      "latency": cycle_limit = 2000;
      "idle": cycle_limit = 10000;
      "partial": cycle_limit = 12000;
      "draworder": cycle_limit = 80000;
      "random": cycle_limit = 50000;
      "backpressure": cycle_limit = 30000;
      "core_reset": cycle_limit = 25000;
      "axi_reset": cycle_limit = 15000;
      "registers": cycle_limit = 55000;
      "edges": cycle_limit = 90000;
      "axi_order": cycle_limit = 2000;
      default: cycle_limit = 1000;
    endcase
    scramble_inputs = test_name inside {"draworder", "random", "backpressure", "core_reset", "axi_reset", "registers", "edges", "axi_order"};
    power_up();
    case (test_name)
      "workload": run_workload();
      "boxrate": run_boxrate();
      "latency": run_latency();
      "idle": run_idle();
      "partial": run_partial();
      "draworder": run_draworder();
      "random": run_random();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "registers": run_registers();
      "edges": run_edges();
      "axi_order": run_axi_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (expected.size() != 0) fail($sformatf("%0d queries never answered", expected.size()));
    if (pred_valid !== 1'b0) fail("predicate with no query at the end");
    finish_run();
  end
endmodule
