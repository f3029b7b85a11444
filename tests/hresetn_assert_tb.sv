module hresetn_assert_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real CORE_PERIOD_NS = 0.8889;
  localparam int AHB_RESET_CYCLES = 10;
  localparam real DRIVE_NS = 0.2;
  localparam real WINDOW_NS = 0.02;

  localparam logic [11:0] IRQ_ENABLE = 12'h018;
  localparam logic [11:0] DESCRIPTOR_5 = 12'h414;
  localparam logic [11:0] DESCRIPTOR_7 = 12'h41c;
  localparam logic [31:0] DATA_10 = 32'h0a0a_1010;
  localparam logic [31:0] DATA_5 = 32'h5555_0505;
  localparam logic [31:0] DATA_7 = 32'h7777_0707;

  logic hclk = 0;
  logic core_clk = 0;
  logic hresetn = 0;
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic data_phase = 0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  wire request;
  wire request_write;
  wire [7:0] request_address;
  wire [31:0] request_write_data;
  logic acknowledge = 0;

  assign hready = !data_phase || hreadyout === 1'b1;

  mayfly_regfile dut (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .irq                (irq),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (32'h0),
    .response_error     (1'b0),
    .core_ready         (1'b1),
    .core_irq           (1'b0)
  );

  initial forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;

  initial begin
    #(0.31);
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  // core side: two-stage synchronizer of the request, one execution a request, acknowledge until the request falls
  logic request_meta = 0;
  logic request_seen = 0;
  string executed [$];

  always @(posedge core_clk) begin
    request_meta <= request;
    request_seen <= request_meta;
    if (request_seen === 1'b1 && !acknowledge) begin
      executed.push_back($sformatf("%s %h %h", request_write ? "write" : "read", request_address, request_write_data));
      acknowledge <= 1;
    end else if (request_seen === 1'b0) begin
      acknowledge <= 0;
    end
  end

  int failures = 0;

  task automatic fail(string text);
    failures++;
    $display("HRESETN FAIL %s at %0.3f ns", text, $realtime);
  endtask

  function automatic string access(logic [11:0] address, logic [31:0] data);
    return $sformatf("write %h %h", {address[11:9] == 3'b010, address[8:2]}, data);
  endfunction

  // address phase, then the data phase until hreadyout; abandoned when hresetn falls
  task automatic write(logic [11:0] address, logic [31:0] data, output bit completed, input bit aligned = 0);
    completed = 0;
    if (!aligned) begin
      @(posedge hclk);
      #(DRIVE_NS);
    end
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1;
    @(posedge hclk);
    #(DRIVE_NS);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data;
    data_phase = 1;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) break;
      if (hreadyout === 1'b1) begin
        if (hresp !== 1'b0) fail($sformatf("write of %h to %h ended with hresp %b", data, address, hresp));
        completed = 1;
        break;
      end
    end
    #(DRIVE_NS);
    data_phase = 0;
  endtask

  task automatic release_reset();
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1;
  endtask

  task automatic settle();
    repeat (8) @(posedge hclk);
    if (request !== 1'b0 || acknowledge !== 1'b0) fail($sformatf("request %b and acknowledge %b still up", request, acknowledge));
  endtask

  // A manager enters reset with hresetn: from the fall it drives HSEL low, HTRANS IDLE and the reset values of
  // HADDR, HWRITE and HWDATA, until hresetn rises. A fall inside an edge's capture window leaves that edge's flops
  // free to read hresetn and the bus either way: the window either makes them unknown at that edge, or shows the
  // bus flops the reset values and the synchronizer hresetn still high. A third window at the address-phase edge
  // lets the bus-sampling flops disagree among themselves: launch_pending, hreadyout and the address-phase flops
  // take the write, while every other flop, the write wait among them, sees no transfer and the synchronizer
  // reads hresetn high.
  task automatic manager_reset();
    force hsel = 1'b0;
    force htrans = 2'b00;
    force haddr = 12'h000;
    force hwrite = 1'b0;
    force hwdata = 32'h0;
  endtask

  task automatic manager_unknown();
    force hsel = 1'bx;
    force htrans = 2'bxx;
    force haddr = 12'hxxx;
    force hwrite = 1'bx;
    force hwdata = 32'hxxxx_xxxx;
  endtask

  // the values that the flops named here take from a write's address phase, set just after the edge
  logic [7:0] taken_address;

  task automatic take_address_phase(logic [11:0] address);
    taken_address = {address[11:9] == 3'b010, address[8:2]};
    force dut.launch_pending = 1'b1;
    force dut.hreadyout = 1'b0;
    force dut.address_phase_address = taken_address;
    force dut.address_phase_write = 1'b1;
    #(0.001);
    release dut.launch_pending;
    release dut.hreadyout;
    release dut.address_phase_address;
    release dut.address_phase_write;
  endtask

  task automatic manager_release();
    release hsel;
    release htrans;
    release haddr;
    release hwrite;
    release hwdata;
  endtask

  // The fall of hresetn is swept over an abandoned write to target, whose previous completed write was of old_data.
  task automatic run_case(string name, logic [11:0] target, logic [31:0] old_data, logic [31:0] new_data,
                          int edge_offset, real fall_ns, int window, bit after_release = 0);
    bit completed;
    executed.delete();
    write(target, old_data, completed);
    if (!completed) fail($sformatf("%s: the write of %h to %h did not complete", name, old_data, target));
    settle();
    // in the third window the write before the abandoned one goes to another register, with other data
    if (window == 3) begin
      write(DESCRIPTOR_7, DATA_7, completed);
      if (!completed) fail($sformatf("%s: the write of %h to %h did not complete", name, DATA_7, DESCRIPTOR_7));
      settle();
    end
    executed.delete();
    if (after_release) begin
      @(posedge hclk);
      #(DRIVE_NS);
      hresetn = 0;
      manager_reset();
      repeat (AHB_RESET_CYCLES) @(posedge hclk);
      #(DRIVE_NS);
      hresetn = 1;
      manager_release();
    end
    fork
      write(target, new_data, completed, after_release);
      begin
        // edge 0 takes the address phase, edge 1 the first edge of its data phase
        do @(negedge hclk); while (!(hsel && htrans[1]));
        repeat (edge_offset) @(negedge hclk);
        if (window == 1) begin
          #(HCLK_PERIOD_NS / 2.0 - WINDOW_NS);
          hresetn = 1'bx;
          manager_unknown();
          #(2 * WINDOW_NS);
        end else if (window == 2) begin
          // the fall inside the window, read as low by the bus flops and as high by the synchronizer
          #(HCLK_PERIOD_NS / 2.0 - WINDOW_NS);
          manager_reset();
          #(2 * WINDOW_NS);
        end else if (window == 3) begin
          // the fall inside the window of the address-phase edge, taken by some bus-sampling flops and not others
          #(HCLK_PERIOD_NS / 2.0 - WINDOW_NS);
          manager_reset();
          #(2 * WINDOW_NS);
          take_address_phase(target);
        end else begin
          #(1.5 * HCLK_PERIOD_NS + fall_ns);
        end
        hresetn = 0;
        manager_reset();
      end
    join
    release_reset();
    manager_release();
    settle();
    // A read changes no register or descriptor (the core's registers and table have no read side effect), so a
    // read made of a corrupted address phase is allowed; any write must be the abandoned one.
    foreach (executed[k])
      if (executed[k].substr(0, 4) == "write" && executed[k] != access(target, new_data))
        fail($sformatf("%s: the core executed \"%s\", which software did not issue after its last completed access", name, executed[k]));
    if (executed.size() > 1) fail($sformatf("%s: the core executed %0d accesses for one write", name, executed.size()));
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0) fail($sformatf("%s: hreadyout %b, hresp %b, irq %b after reset", name, hreadyout, hresp, irq));
    if (executed.size() == 1) $display("hresetn: %s: the abandoned write took effect", name);
    else $display("hresetn: %s: the abandoned write did not take effect", name);

    // the next access after the release is served normally
    executed.delete();
    write(DESCRIPTOR_7, DATA_7, completed);
    if (!completed) fail($sformatf("%s: the write to DESCRIPTOR[7] after reset did not complete", name));
    settle();
    if (executed.size() != 1 || executed[0] != access(DESCRIPTOR_7, DATA_7))
      fail($sformatf("%s: the write to DESCRIPTOR[7] after reset executed %0d accesses", name, executed.size()));
  endtask

  task automatic sweep(string what, logic [11:0] target, logic [31:0] old_data, logic [31:0] new_data);
    for (int edge_number = 0; edge_number <= 5; edge_number++)
      run_case($sformatf("%s: fall in the window of edge %0d", what, edge_number), target, old_data, new_data, edge_number, 0.0, 1);
    for (int edge_number = 0; edge_number <= 5; edge_number++)
      run_case($sformatf("%s: fall in the window of edge %0d, read high by the synchronizer", what, edge_number), target, old_data, new_data, edge_number, 0.0, 2);
    run_case($sformatf("%s: fall in the window of edge 0, taken by launch_pending and the address-phase flops only", what),
             target, old_data, new_data, 0, 0.0, 3);
    // an access in the first cycle after a release, and hresetn asserted again in the window of each edge of it
    for (int edge_number = 0; edge_number <= 5; edge_number++)
      run_case($sformatf("%s: fall in the window of edge %0d of the first access after a release", what, edge_number),
               target, old_data, new_data, edge_number, 0.0, 1, 1);
    run_case($sformatf("%s: fall in the window of edge 0 of the first access after a release, taken by launch_pending and the address-phase flops only", what),
             target, old_data, new_data, 0, 0.0, 3, 1);
    // from 1.25 ns before the address-phase edge (edge 0) to edge 5, in steps of 0.25 ns
    for (int step = 0; step < 56; step++)
      run_case($sformatf("%s: fall %0.2f ns from edge 1", what, 0.25 * step - 3.75), target, old_data, new_data, 0, 0.25 * step - 3.75, 0);
  endtask

  initial begin
    release_reset();
    settle();
    sweep("DESCRIPTOR[5]", DESCRIPTOR_5, DATA_10, DATA_5);
    sweep("IRQ_ENABLE", IRQ_ENABLE, 32'h1, 32'h2);
    if (failures == 0) $display("HRESETN PASS");
    else $display("HRESETN FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    #(200000);
    $display("HRESETN FAIL time-out");
    $finish;
  end

endmodule
