// March C- controller for the eight pyramid banks and the eight intake macros.
// We drive one operation a cycle to all 16 macros at once, walking the six
// elements up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0) over bank
// words 0 to 255. The intake macros follow the same sequence at words 0 to 63
// and sit out the rest. Read data is compared against the solid background,
// in the next cycle for the intake macros and one cycle later for the banks,
// whose words are reduced beside each macro, and every mismatch sets that
// macro's sticky fail flag.
module opu_mbist (
  input  logic              clk,
  input  logic              test_enable,
  input  logic              clear,
  input  logic              reset_hold,
  input  logic              start,
  input  logic              start_window,
  output logic              active,
  output logic [15:0]       macro_active,
  output logic [15:0]       macro_data,
  output logic              bank_enable,
  output logic              bank_write,
  output logic [7:0]        bank_addr,
  output logic              ram_read,
  output logic              ram_write,
  output logic [5:0]        ram_addr,
  output logic              bank_check,
  input  logic [7:0]        bank_all_ones,
  input  logic [7:0]        bank_any_one,
  input  logic [7:0][63:0]  ram_read_data,
  output logic              done,
  output logic              pass,
  output logic [15:0]       fail
);

  logic       op_valid;
  logic       op_write;
  logic       op_data;
  logic [7:0] address;
  logic [2:0] element;
  logic       check_bank;
  logic       check_bank_late;
  logic       check_ram;
  logic       expected;
  logic       expected_late;
  logic       started;
  logic       last_read;
  logic       last_compare;
  logic       last_check;

  // element decode
  logic two_ops;
  logic down;
  logic next_down;
  logic last_address;
  logic next_element;
  logic final_op;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign next_element = op_valid && (op_write || !two_ops) && last_address;
  assign final_op = next_element && (element == 3'd5);

  // sequencer
  logic control_clk;

  // The gate opens for the whole start window rather than for start itself.
  // start ends a die-wide idle check, and the gate's clock pin sits about
  // 385 ps ahead of the registers on the tree, so that enable missed setup by
  // 149 ps at global route (run TN3). In a window cycle without start, the
  // sequencer and the macro-side copies hold their state.
  opu_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (active | start_window | clear),
    .test_enable(test_enable),
    .gated_clk  (control_clk)
  );

  // keep: without it synthesis merges active into one of the macro-side
  // copies below, whose placement is then pulled toward the sequencer.
  (* keep *)
  always_ff @(posedge control_clk) begin
    if (clear) begin
      active <= 1'b0;
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_data <= 1'b0;
      address <= 8'd0;
      element <= 3'd0;
    end else if (start) begin
      active <= 1'b1;
      op_valid <= 1'b1;
      op_write <= 1'b1;
      op_data <= 1'b0;
      address <= 8'd0;
      element <= 3'd0;
    end else if (final_op) begin
      op_valid <= 1'b0;
    end else if (next_element) begin
      element <= element + 3'd1;
      address <= next_down ? 8'd255 : 8'd0;
      op_write <= 1'b0;
    end else if (op_valid && two_ops && !op_write) begin
      op_write <= 1'b1;
      op_data <= !op_data;
    end else if (op_valid) begin
      address <= down ? address - 8'd1 : address + 8'd1;
      op_write <= (element == 3'd0);
      op_data <= two_ops ? !op_data : op_data;
    end else if (last_check) begin
      active <= 1'b0;
    end
  end

  // compare pipeline
  always_ff @(posedge control_clk) begin
    if (clear) begin
      check_bank <= 1'b0;
      check_bank_late <= 1'b0;
      check_ram <= 1'b0;
      expected <= 1'b0;
      expected_late <= 1'b0;
      started <= 1'b0;
      last_read <= 1'b0;
      last_compare <= 1'b0;
      last_check <= 1'b0;
    end else begin
      check_bank <= op_valid && !op_write;
      check_bank_late <= check_bank;
      check_ram <= op_valid && !op_write && (address[7:6] == 2'd0);
      expected <= op_data;
      expected_late <= expected;
      started <= start;
      last_read <= final_op;
      last_compare <= last_read;
      last_check <= last_compare;
    end
  end

  // macro controls
  // Every macro enable is held low while the reset taps are active. A run
  // that starts at the first edge of a core reset would otherwise write word 0
  // of every macro before the clear from tap 1 reaches the sequencer.
  logic access;

  assign access = op_valid && !reset_hold;
  assign bank_enable = access;
  assign bank_write = op_write;
  assign bank_addr = address;
  assign bank_check = check_bank;
  assign ram_read = access && !op_write && (address[7:6] == 2'd0);
  assign ram_write = access && op_write && (address[7:6] == 2'd0);
  assign ram_addr = address[5:0];

  // macro-side copies
  // The input select and the write-data bit reach every input of the 16
  // macros along the spine, about 2,700 mux inputs each, and from a single
  // register the select missed setup by 43 to 49 ps at global route (run TN1).
  // Each macro therefore takes both from a register of its own, which the
  // placer puts beside it: bits 0 to 7 serve the banks, bits 8 to 15 the intake
  // macros. Every copy follows the next-state rule of active and op_data above,
  // so it equals them in every cycle; keep stops synthesis from merging the
  // copies back into one register.
  logic end_run;
  logic flip_data;

  assign end_run = !op_valid && last_check;
  assign flip_data = op_valid && two_ops && !next_element;

  for (genvar m = 0; m < 16; m++) begin : g_macro
    (* keep *)
    always_ff @(posedge control_clk) begin
      if (clear) begin
        macro_active[m] <= 1'b0;
        macro_data[m] <= 1'b0;
      end else if (start) begin
        macro_active[m] <= 1'b1;
        macro_data[m] <= 1'b0;
      end else begin
        if (end_run) begin
          macro_active[m] <= 1'b0;
        end
        if (flip_data) begin
          macro_data[m] <= !macro_data[m];
        end
      end
    end
  end

  // fail flags
  logic [15:0] mismatch;
  logic        fail_clk;

  // Each word is reduced to all-ones and any-one before the background bit
  // picks one of them, so expected fans out to 16 gates, not 2,560.
  for (genvar t = 0; t < 8; t++) begin : g_compare
    assign mismatch[t] = check_bank_late && (expected_late ? !bank_all_ones[t] : bank_any_one[t]);
    assign mismatch[8+t] = check_ram && (expected ? !(&ram_read_data[t]) : (|ram_read_data[t]));
  end

  // The flags clear in the cycle after the start, which keeps the start
  // request and its input paths off the flags' D pins. The first read of the
  // march comes 256 cycles later.
  opu_clock_gate u_fail_gate (
    .clk        (clk),
    .enable     (check_bank | check_bank_late | started | clear),
    .test_enable(test_enable),
    .gated_clk  (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (clear || started) begin
      fail <= '0;
    end else begin
      fail <= fail | mismatch;
    end
  end

  // run result
  logic result_clk;

  opu_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (last_check | clear),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (clear) begin
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      done <= 1'b1;
      pass <= !(|fail);
    end
  end

endmodule
