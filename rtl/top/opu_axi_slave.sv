// AXI4-Lite slave on aclk, passing one register access at a time to the clk side.
// The readies rise for one cycle after the valids have been seen, write
// address and data together. The choice is made at the first edge at which the
// slave is free: a write offered with both valids goes first, unless a read was
// offered while the previous write was taken, and then the read goes first, so
// a held read waits behind one write at most. An accepted access is handed
// over by flipping request_toggle, and the clk side answers by copying it into
// acknowledge_toggle, so the access runs exactly once whatever the clk phase.
// All outputs and handover signals are aclk flops. The valids and aresetn
// reach no gate enable: the protocol state and the sampled reset run on the
// ungated aclk, and the capture gates open on the readies, which imply a held
// valid.
module opu_axi_slave (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        test_enable,
  input  logic        core_hold,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        axi_reset,
  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_word,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data
);

  logic write_ready;
  logic read_ready;
  logic pending;
  logic free;
  logic write_offer;
  logic write_take;
  logic read_take;
  logic answered;
  logic read_waited;
  logic read_first;

  assign free = !write_ready && !read_ready && !pending && !s_axi_bvalid && !s_axi_rvalid;
  assign write_offer = s_axi_awvalid && s_axi_wvalid;
  assign write_take = write_ready && write_offer;
  assign read_take = read_ready && s_axi_arvalid;
  assign answered = pending && (request_toggle == acknowledge_toggle);
  assign read_first = s_axi_arvalid && (read_waited || !write_offer);

  // sampled AXI reset for the clk side
  always_ff @(posedge aclk) begin
    axi_reset <= !aresetn;
  end

  // protocol state
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      read_waited <= 1'b0;
      pending <= 1'b0;
      request_toggle <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      write_ready <= free && write_offer && !read_first && !core_hold;
      read_ready <= free && read_first && !core_hold;
      read_waited <= (read_waited && !read_take) || (write_take && s_axi_arvalid);
      pending <= write_take || read_take || (pending && !answered);
      request_toggle <= request_toggle ^ (write_take || read_take);
      s_axi_bvalid <= (s_axi_bvalid && !s_axi_bready) || (answered && request_write);
      s_axi_rvalid <= (s_axi_rvalid && !s_axi_rready) || (answered && !request_write);
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // access capture
  logic access_clk;
  logic data_clk;

  opu_clock_gate u_access_gate (
    .clk        (aclk),
    .enable     (write_ready | read_ready),
    .test_enable(test_enable),
    .gated_clk  (access_clk)
  );

  // A master keeps its valids high until the ready, so a high ready is a
  // transfer at this edge.
  always_ff @(posedge access_clk) begin
    request_write <= write_ready;
    request_word <= write_ready ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
  end

  opu_clock_gate u_data_gate (
    .clk        (aclk),
    .enable     (write_ready),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= s_axi_wdata;
    request_strobe <= s_axi_wstrb;
  end

  // read data
  logic rdata_clk;

  opu_clock_gate u_rdata_gate (
    .clk        (aclk),
    .enable     ((answered & !request_write) | axi_reset),
    .test_enable(test_enable),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (axi_reset) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= response_data;
    end
  end

endmodule
