// Intake queue of 64 pending query records in eight register-file macros.
// Records are tested in arrival order against a four-cycle delayed copy of
// the done count, at most one a cycle, and a record that passes stays
// released because the release pointer never moves back. The oldest released
// record is read only when dispatch says its read data register will take it
// a cycle later (read_room), so every read is used and one record can leave
// every cycle while dispatch is not stalled.
module opu_intake
  import opu_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 reset,

  input  logic                 write,
  input  logic [BOX_W-1:0]     write_box,
  input  logic [41:0]          write_info,

  input  logic [11:0]          done_draw,

  output logic                 record_valid,
  output logic [511:0]         record_data,
  input  logic                 read_room,
  output logic                 slot_free,

  input  logic [7:0]           mbist_active,
  input  logic                 mbist_write,
  input  logic                 mbist_read,
  input  logic [5:0]           mbist_addr,
  input  logic [7:0]           mbist_data,
  output logic [7:0][63:0]     ram_read_data
);

  localparam int SLICES = 8;

  logic [6:0]  write_ptr;
  logic [6:0]  release_ptr;
  logic [6:0]  read_ptr;
  logic        in_flight;
  logic [11:0] draw_q [INTAKE_DEPTH];
  logic [11:0] done_first;
  logic [11:0] done_q [1:3];

  // done count delay line
  // It has no reset because any reset value would read as done for half of
  // all draw ids. The first register takes the port on the ungated clock.
  // The other three shift only while two neighbours differ, since a shift of
  // equal values changes nothing, and during reset to flush unknown values
  // at power-up.
  logic done_clk;

  always_ff @(posedge clk) begin
    done_first <= done_draw;
  end

  opu_clock_gate u_done_gate (
    .clk        (clk),
    .enable     (reset || (done_first != done_q[1]) || (done_q[1] != done_q[2])
                 || (done_q[2] != done_q[3])),
    .test_enable(test_enable),
    .gated_clk  (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_q[1] <= done_first;
    done_q[2] <= done_q[1];
    done_q[3] <= done_q[2];
  end

  // draw ids, one gated entry each
  for (genvar entry = 0; entry < INTAKE_DEPTH; entry++) begin : g_draw
    logic [11:0] draw;
    logic        entry_clk;

    opu_clock_gate u_gate (
      .clk        (clk),
      .enable     (write && (write_ptr[5:0] == 6'(entry))),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      draw <= write_box[BOX_DRAW +: 12];
    end

    assign draw_q[entry] = draw;
  end

  // release test
  // The draw id under test is held in its own register, loaded one record
  // ahead, so that the 64-way select is off the path from the done count to
  // the release pointer. With nothing stored left to test, the record being
  // written this cycle is tested straight from the box register, so a query
  // whose draw is done is read at the next edge.
  logic        test_stored;
  logic        test_valid;
  logic [11:0] test_draw;
  logic [11:0] test_draw_q;
  logic [5:0]  test_next_q;
  logic [11:0] lag;
  logic        release_one;
  logic        test_clk;

  assign test_stored = (release_ptr != write_ptr);
  assign test_valid = test_stored || write;
  assign test_draw = test_stored ? test_draw_q : write_box[BOX_DRAW +: 12];
  assign lag = done_q[3] - test_draw;
  assign release_one = test_valid && !lag[11];

  opu_clock_gate u_test_gate (
    .clk        (clk),
    .enable     (release_one || write || reset),
    .test_enable(test_enable),
    .gated_clk  (test_clk)
  );

  always_ff @(posedge test_clk) begin
    if (reset) begin
      test_next_q <= 6'd1;
    end else begin
      test_next_q <= test_next_q + 6'(release_one);
    end

    if (release_one && (test_next_q != write_ptr[5:0])) begin
      test_draw_q <= draw_q[test_next_q];
    end else if (release_one || !test_stored) begin
      test_draw_q <= write_box[BOX_DRAW +: 12];
    end
  end

  // read
  // A record is read only when dispatch will take it at the end of the next
  // cycle, so the read in flight always leaves and frees its slot.
  logic read_here;
  logic read;

  assign read_here = (read_ptr != release_ptr);
  assign read = !reset && read_here && read_room;
  assign slot_free = in_flight;

  // pointers
  logic pointer_clk;

  opu_clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (write || release_one || in_flight || read_here || reset),
    .test_enable(test_enable),
    .gated_clk  (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      write_ptr <= '0;
      release_ptr <= '0;
      read_ptr <= '0;
      in_flight <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 7'(write);
      release_ptr <= release_ptr + 7'(release_one);
      read_ptr <= read_ptr + 7'(read);
      in_flight <= read;
    end
  end

  // record macros
  logic [511:0]            write_record;
  logic [SLICES-1:0][63:0] read_data;

  assign write_record = {22'd0, write_info, write_box};

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    opu_intake_ram u_ram (
      .clk         (clk),
      .write       (write),
      .write_addr  (write_ptr[5:0]),
      .write_data  (write_record[64*slice +: 64]),
      .read        (read),
      .read_addr   (read_ptr[5:0]),
      .mbist_active(mbist_active[slice]),
      .mbist_write (mbist_write),
      .mbist_read  (mbist_read),
      .mbist_addr  (mbist_addr),
      .mbist_data  (mbist_data[slice]),
      .read_data   (read_data[slice])
    );
  end

  assign ram_read_data = read_data;
  assign record_valid = in_flight;
  assign record_data = read_data;

endmodule
