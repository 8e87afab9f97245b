// Quiraing-OPU occlusion predicate unit, top level
module opu_top
  import opu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             aclk,
  input  logic             aresetn,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [15:0]      scan_in,
  output logic [15:0]      scan_out,

  input  logic             box_valid,
  input  logic [BOX_W-1:0] box_data,
  output logic             box_ready,

  output logic             pred_valid,
  output logic [11:0]      pred_tag,
  output logic             pred_visible,
  input  logic             pred_ready,

  input  logic             upd_valid,
  input  logic [2:0]       upd_level,
  input  logic [5:0]       upd_x,
  input  logic [4:0]       upd_y,
  input  logic [255:0]     upd_data,
  output logic             upd_ready,
  input  logic [11:0]      upd_done_draw,

  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic [2:0]       s_axi_awprot,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  input  logic [2:0]       s_axi_arprot,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp
);

  localparam int COLUMNS = TILES / 2;

  // scan chains are stitched after floorplan
  assign scan_out = '0;

  // reset pipeline
  logic core_hold;
  logic reset_hold;
  logic top_reset;
  logic tile_rst_n;
  logic update_clear;

  opu_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_hold   (core_hold),
    .reset_hold  (reset_hold),
    .top_reset   (top_reset),
    .tile_rst_n  (tile_rst_n),
    .update_clear(update_clear)
  );

  // control and MBIST status
  logic        mbist_start;
  logic        start_confirm;
  logic        axi_reset;
  logic        mbist_go;
  logic        mbist_active;
  logic        mbist_running;
  logic        mbist_done;
  logic        mbist_pass;
  logic [15:0] mbist_fail;
  logic [3:0]  span_x;
  logic [3:0]  span_y;
  logic        unit_idle;
  logic        input_hold;

  // A start request lowers both readies for two cycles, and MBIST starts at
  // the end of the second only if no box or update was taken meanwhile.
  assign input_hold = core_hold || mbist_active || mbist_start || start_confirm;

  // A run that starts at the first edge of a core reset never touches a
  // macro, so RUNNING reads 0 for it as for any run the reset ends.
  assign mbist_running = mbist_active && !reset_hold;

  opu_control u_control (
    .aclk         (aclk),
    .aresetn      (aresetn),
    .clk          (clk),
    .test_enable  (scan_en),
    .core_hold    (core_hold),
    .reset_hold   (reset_hold),
    .core_reset   (top_reset),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awprot (s_axi_awprot),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arprot (s_axi_arprot),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .span_x       (span_x),
    .span_y       (span_y),
    .mbist_start  (mbist_start),
    .start_confirm(start_confirm),
    .axi_reset    (axi_reset),
    .unit_idle    (unit_idle),
    .mbist_running(mbist_running),
    .mbist_done   (mbist_done),
    .mbist_pass   (mbist_pass),
    .mbist_fail   (mbist_fail)
  );

  // box input
  logic             box_empty;
  logic             slot_free;
  logic             record_valid;
  logic [BOX_W-1:0] record_box;
  logic [41:0]      record_info;

  opu_box_input u_box_input (
    .clk         (clk),
    .test_enable (scan_en),
    .reset       (top_reset),
    .hold        (input_hold),
    .box_valid   (box_valid),
    .box_data    (box_data),
    .box_ready   (box_ready),
    .span_x      (span_x),
    .span_y      (span_y),
    .slot_free   (slot_free),
    .empty       (box_empty),
    .record_valid(record_valid),
    .record_box  (record_box),
    .record_info (record_info)
  );

  // intake
  logic                mbist_ram_read;
  logic                mbist_ram_write;
  logic [5:0]          mbist_ram_addr;
  logic [15:0]         mbist_macro_active;
  logic [15:0]         mbist_macro_data;
  logic [7:0][63:0]    ram_read_data;
  logic                intake_valid;
  logic [511:0]        intake_record;
  logic                read_room;

  opu_intake u_intake (
    .clk          (clk),
    .test_enable  (scan_en),
    .reset        (top_reset),
    .write        (record_valid),
    .write_box    (record_box),
    .write_info   (record_info),
    .done_draw    (upd_done_draw),
    .record_valid (intake_valid),
    .record_data  (intake_record),
    .read_room    (read_room),
    .slot_free    (slot_free),
    .mbist_active (mbist_macro_active[15:8]),
    .mbist_write  (mbist_ram_write),
    .mbist_read   (mbist_ram_read),
    .mbist_addr   (mbist_ram_addr),
    .mbist_data   (mbist_macro_data[15:8]),
    .ram_read_data(ram_read_data)
  );

  // dispatch
  logic [TILES-1:0] credit_return;
  logic             order_room;
  logic             order_room_next;
  logic             order_empty;
  logic             send;
  logic [TILES-1:0] send_tiles;
  logic [11:0]      order_tag;
  logic [TILES-1:0] order_mask;
  logic [TILES-1:0] dispatch_valid;
  logic [BC_W-1:0]  dispatch_payload;
  logic             dispatch_busy;

  opu_dispatch u_dispatch (
    .clk            (clk),
    .test_enable    (scan_en),
    .reset          (top_reset),
    .record_valid   (intake_valid),
    .record_data    (intake_record),
    .read_room      (read_room),
    .credit_return  (credit_return),
    .order_room     (order_room),
    .order_room_next(order_room_next),
    .send           (send),
    .send_tiles     (send_tiles),
    .order_tag      (order_tag),
    .order_mask     (order_mask),
    .out_valid      (dispatch_valid),
    .out_payload    (dispatch_payload),
    .busy           (dispatch_busy)
  );

  // spine broadcast
  logic [TILES-1:0]              bc_valid;
  logic [TILES-1:0]              bc_wake;
  logic [COLUMNS-1:0][BC_W-1:0]  bc_box;
  logic [TILES-1:0]              bc_credit;

  opu_broadcast u_broadcast (
    .clk          (clk),
    .test_enable  (scan_en),
    .reset        (top_reset),
    .send_valid   (dispatch_valid),
    .send_payload (dispatch_payload),
    .wake_next    (send_tiles),
    .bc_valid     (bc_valid),
    .bc_wake      (bc_wake),
    .bc_box       (bc_box),
    .tile_credit  (bc_credit),
    .credit_return(credit_return)
  );

  // retire
  logic [TILES-1:0] res_valid;
  logic [TILES-1:0] res_visible;

  opu_retire u_retire (
    .clk            (clk),
    .test_enable    (scan_en),
    .reset          (top_reset),
    .core_hold      (core_hold),
    .reset_hold     (reset_hold),
    .push           (send),
    .push_tag       (order_tag),
    .push_mask      (order_mask),
    .order_room     (order_room),
    .order_room_next(order_room_next),
    .order_empty    (order_empty),
    .res_valid      (res_valid),
    .res_visible    (res_visible),
    .pred_valid     (pred_valid),
    .pred_tag       (pred_tag),
    .pred_visible   (pred_visible),
    .pred_ready     (pred_ready)
  );

  // block updates
  logic [TILES-1:0]              bank_stall;
  logic [TILES-1:0]              bank_write;
  logic [COLUMNS-1:0][7:0]       column_addr;
  logic [COLUMNS-1:0][255:0]     column_data;
  logic                          update_busy;

  opu_update_path u_update_path (
    .clk        (clk),
    .test_enable(scan_en),
    .hold       (input_hold),
    .clear      (update_clear),
    .upd_valid  (upd_valid),
    .upd_level  (upd_level),
    .upd_x      (upd_x),
    .upd_y      (upd_y),
    .upd_data   (upd_data),
    .upd_ready  (upd_ready),
    .bank_stall (bank_stall),
    .bank_write (bank_write),
    .column_addr(column_addr),
    .column_data(column_data),
    .busy       (update_busy)
  );

  // MBIST
  logic                      mbist_bank_enable;
  logic                      mbist_bank_write;
  logic [7:0]                mbist_bank_addr;
  logic                      mbist_bank_check;
  logic [TILES-1:0][255:0]   bank_read_data;
  logic [TILES-1:0]          bank_all_ones;
  logic [TILES-1:0]          bank_any_one;

  // The start is decided from registers only, one edge after the readies
  // fell, so unit_idle already shows a box or an update taken as they fell.
  // An AXI reset since the request also drops it.
  assign mbist_go = start_confirm && unit_idle && !reset_hold && !axi_reset;

  opu_mbist u_mbist (
    .clk           (clk),
    .test_enable   (scan_en),
    .clear         (top_reset),
    .reset_hold    (reset_hold),
    .start         (mbist_go),
    .start_window  (start_confirm),
    .active        (mbist_active),
    .macro_active  (mbist_macro_active),
    .macro_data    (mbist_macro_data),
    .bank_enable   (mbist_bank_enable),
    .bank_write    (mbist_bank_write),
    .bank_addr     (mbist_bank_addr),
    .ram_read      (mbist_ram_read),
    .ram_write     (mbist_ram_write),
    .ram_addr      (mbist_ram_addr),
    .bank_check    (mbist_bank_check),
    .bank_all_ones (bank_all_ones),
    .bank_any_one  (bank_any_one),
    .ram_read_data (ram_read_data),
    .done          (mbist_done),
    .pass          (mbist_pass),
    .fail          (mbist_fail)
  );

  assign unit_idle = box_empty && !dispatch_busy && order_empty
                  && !pred_valid && !update_busy && !mbist_active;

  // tiles and their banks
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int COLUMN = t % COLUMNS;

    logic       bank_req;
    logic [7:0] bank_addr;

    opu_bank u_bank (
      .clk         (clk),
      .test_enable (scan_en),
      .write       (bank_write[t]),
      .write_addr  (column_addr[COLUMN]),
      .write_data  (column_data[COLUMN]),
      .read        (bank_req),
      .read_addr   (bank_addr),
      .mbist_active(mbist_macro_active[t]),
      .mbist_enable(mbist_bank_enable),
      .mbist_write (mbist_bank_write),
      .mbist_addr  (mbist_bank_addr),
      .mbist_data  (mbist_macro_data[t]),
      .mbist_check (mbist_bank_check),
      .read_data   (bank_read_data[t]),
      .read_all_ones(bank_all_ones[t]),
      .read_any_one(bank_any_one[t])
    );

    opu_tile u_tile (
      .clk        (clk),
      .rst_n      (tile_rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .scan_in    (4'd0),
      .scan_out   (),
      .bc_valid   (bc_valid[t]),
      .bc_wake    (bc_wake[t]),
      .bc_box     (bc_box[COLUMN]),
      .bc_tile    (3'(t)),
      .bc_credit  (bc_credit[t]),
      .bank_req   (bank_req),
      .bank_addr  (bank_addr),
      .bank_stall (bank_stall[t]),
      .bank_rdata (bank_read_data[t]),
      .res_valid  (res_valid[t]),
      .res_visible(res_visible[t])
    );

    // The stall a cycle ahead keeps tile reads off update cycles. Before the
    // reset pipeline has run the registers on both sides are still unknown.
    always_ff @(posedge clk) begin
      if (!core_hold) begin
        assert (!(bank_write[t] && bank_req));
      end
    end
  end

endmodule
