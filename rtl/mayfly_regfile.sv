module mayfly_regfile (
  input  logic        hclk,
  input  logic        hresetn,

  // ahb-lite subordinate
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // request into the core domain
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_write_data,

  // answer from the core domain
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        response_error,
  input  logic        core_ready,
  input  logic        core_irq
);

  localparam logic [31:0] UNIT_ID = 32'h4d534a55;

  logic        hresetn_sync;
  logic        rst_n;
  logic        acknowledge_sync;
  logic        ready_sync;
  logic        irq_sync;
  logic        running;
  logic        launch_pending;
  logic        transfer;
  logic        word_size;
  logic        descriptor_space;
  logic        register_space;
  logic        core_space;
  logic        launch;
  logic        answered;
  logic [7:0]  address_phase_address;
  logic        address_phase_write;
  logic [1:0]  write_wait_count;
  logic [31:0] data_phase_write_data;
  logic [31:0] local_read_data;

  // An asynchronous assertion of hresetn reaches this domain's flops only through two stages, on one edge.
  // The release is synchronous to hclk and is taken straight from the pin, so that an access in the first
  // cycle after it is served.
  mayfly_sync u_hresetn_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hresetn_sync)
  );

  assign rst_n = hresetn || hresetn_sync;

  // synchronizers from the core domain
  mayfly_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  mayfly_sync u_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  mayfly_sync u_irq_sync (
    .clk (hclk),
    .d   (core_irq),
    .q   (irq_sync)
  );

  // interrupt held low while this domain is in reset
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign irq = irq_sync && running;

  // address decode
  assign transfer = hsel && htrans[1] && hready;
  assign word_size = hsize == 3'b010;
  assign descriptor_space = haddr[11:9] == 3'b010;
  assign register_space = haddr[11:6] == 6'd0 && haddr[5] != haddr[4];
  assign core_space = descriptor_space || register_space;

  always_comb begin
    case (haddr[11:2])
      10'd0: local_read_data = UNIT_ID;
      10'd1: local_read_data = {31'd0, ready_sync};
      default: local_read_data = 32'd0;
    endcase
  end

  // A new request waits for the previous acknowledge to fall, so the core never sees a request that it could
  // mistake for the one before. The decision and the payload come from flops only, so the request flop and the
  // payload flops load on one edge. A write launches only when the synchronizer shows hresetn high at the edge
  // after the one that sampled its data (the fourth edge after its address phase): an assertion at or before any
  // edge that sampled the write's address, write flag or data has then reached the synchronizer's output, so a
  // manager entering reset can never supply any part of a write. The wait is counted by write_wait_count, which
  // no bus input loads: it is cleared while launch_pending is low and counts edges while it is high. A read has
  // no effect and launches from the first edge after its address phase on; the flop that holds its write flag
  // is the one that chooses the wait, so a write flag that an assertion corrupts makes either a read or a write
  // that waits.
  assign launch = hresetn_sync && launch_pending && ready_sync && !acknowledge_sync &&
                  (!address_phase_write || write_wait_count == 2'd3);
  assign answered = request && ready_sync && acknowledge_sync;

  // transfer sequence
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      launch_pending <= 1'b0;
      request <= 1'b0;
    end else if (launch_pending) begin
      if (!ready_sync) begin
        launch_pending <= 1'b0;
        hresp <= 1'b1;
      end else if (launch) begin
        launch_pending <= 1'b0;
        request <= 1'b1;
      end
    end else if (request) begin
      if (!ready_sync) begin
        request <= 1'b0;
        hresp <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
        hresp <= response_error;
        hreadyout <= !response_error;
      end
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
    end else if (transfer && (!word_size || (core_space && !ready_sync))) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end else if (transfer && core_space) begin
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      launch_pending <= 1'b1;
    end else begin
      hresp <= 1'b0;
    end
  end

  // address phase; the write data is sampled at the first edge of the data phase, when write_wait_count reads 0
  always_ff @(posedge hclk) begin
    if (hreadyout && transfer) begin
      address_phase_address <= {descriptor_space, haddr[8:2]};
      address_phase_write <= hwrite;
    end
  end

  // edges since launch_pending rose, up to three; loaded from launch_pending only
  always_ff @(posedge hclk) begin
    if (!launch_pending) begin
      write_wait_count <= 2'd0;
    end else if (write_wait_count != 2'd3) begin
      write_wait_count <= write_wait_count + 2'd1;
    end
    if (launch_pending && write_wait_count == 2'd0) begin
      data_phase_write_data <= hwdata;
    end
  end

  // The payload has no reset and loads only at a launch, so a reset of this
  // domain never changes it while the core may still be taking it.
  always_ff @(posedge hclk) begin
    if (launch) begin
      request_address <= address_phase_address;
      request_write <= address_phase_write;
      request_write_data <= data_phase_write_data;
    end
  end

  // read data
  always_ff @(posedge hclk) begin
    if (answered) begin
      hrdata <= response_read_data;
    end else if (hreadyout && transfer) begin
      hrdata <= local_read_data;
    end
  end

endmodule
