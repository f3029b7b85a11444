package bist_gates_pkg;

  bit counting = 0;
  int words [string];
  int writes [string];
  int reads [string];

endpackage

// counts the accesses of one macro model while the bench counts
module bist_macro_monitor #(
  parameter int WORDS = 256
) (
  input logic write_clk,
  input logic write,
  input logic read_clk,
  input logic read
);

  string name;

  initial begin
    name = $sformatf("%m");
    bist_gates_pkg::words[name] = WORDS;
    bist_gates_pkg::writes[name] = 0;
    bist_gates_pkg::reads[name] = 0;
  end

  always @(posedge write_clk) begin
    if (bist_gates_pkg::counting && write) bist_gates_pkg::writes[name] = bist_gates_pkg::writes[name] + 1;
  end

  always @(posedge read_clk) begin
    if (bist_gates_pkg::counting && read) bist_gates_pkg::reads[name] = bist_gates_pkg::reads[name] + 1;
  end

endmodule

bind fakeram7_256x32 bist_macro_monitor #(.WORDS(256)) u_monitor (
  .write_clk (clk),
  .write     (ce_in && we_in),
  .read_clk  (clk),
  .read      (ce_in && !we_in)
);

bind fakeram7_64x256 bist_macro_monitor #(.WORDS(64)) u_monitor (
  .write_clk (clk),
  .write     (ce_in && we_in),
  .read_clk  (clk),
  .read      (ce_in && !we_in)
);

bind fakeram7_128x64 bist_macro_monitor #(.WORDS(128)) u_monitor (
  .write_clk (clk),
  .write     (ce_in && we_in),
  .read_clk  (clk),
  .read      (ce_in && !we_in)
);

bind fakeregfile_128x64 bist_macro_monitor #(.WORDS(128)) u_monitor (
  .write_clk (wclk),
  .write     (wen_in),
  .read_clk  (rclk),
  .read      (ren_in)
);

module bist_gates_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [11:0] ID_ADDRESS = 12'h000;
  localparam bit [11:0] RESET_STATUS_ADDRESS = 12'h004;
  localparam bit [11:0] STATUS_ADDRESS = 12'h010;
  localparam bit [11:0] BIST_CONTROL_ADDRESS = 12'h020;
  localparam bit [11:0] BIST_STATUS_ADDRESS = 12'h024;
  localparam bit [11:0] BIST_FAIL_LOW_ADDRESS = 12'h028;
  localparam bit [11:0] BIST_FAIL_HIGH_ADDRESS = 12'h02c;
  localparam bit [31:0] ID_VALUE = 32'h4d534a55;

  localparam int MACROS = 42;
  localparam int LONGEST_RUN_CYCLES = 4000;
  localparam real CORE_HALF_NS = 0.4445;
  localparam real HCLK_HALF_NS = 1.25;
  localparam real AHB_DRIVE_NS = 0.2;

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic hclk = 0;
  logic hresetn = 0;

  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [31:0] hwdata = '0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire s_a_tready;
  wire s_b_tready;

  mayfly_sju dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .s_a_tdata  ('0),
    .s_a_tkeep  ('0),
    .s_a_tlast  (1'b0),
    .s_a_tvalid (1'b0),
    .s_a_tready (s_a_tready),
    .s_b_tdata  ('0),
    .s_b_tkeep  ('0),
    .s_b_tlast  (1'b0),
    .s_b_tvalid (1'b0),
    .s_b_tready (s_b_tready),
    .m_r_tdata  (),
    .m_r_tkeep  (),
    .m_r_tuser  (),
    .m_r_tlast  (),
    .m_r_tvalid (),
    .m_r_tready (1'b1),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'b010),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  initial forever #(CORE_HALF_NS) core_clk = ~core_clk;

  // hclk starts at an odd phase to the core clock
  initial begin
    #(0.37);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  int failures = 0;

  // first core edge with an operand port ready after the start was taken
  bit ready_watch = 0;
  realtime ready_seen = -1.0;
  always @(posedge core_clk) begin
    if (ready_watch && ready_seen < 0 && (s_a_tready !== 1'b0 || s_b_tready !== 1'b0)) ready_seen = $realtime;
  end

  function automatic void fail(string reason);
    $display("bist: FAIL %s", reason);
    failures++;
  endfunction

  // one AHB-Lite transfer at a time, with inputs a little after the hclk edge
  task automatic ahb(bit [11:0] address, bit write, bit [31:0] wdata, output bit [31:0] rdata, output bit error);
    int waits;
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    #(AHB_DRIVE_NS);
    hsel = 0;
    htrans = 2'b00;
    hwdata = wdata;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > 64) begin
        fail($sformatf("no response to %h within 64 hclk cycles", address));
        $finish;
      end
    end while (hreadyout !== 1'b1);
    rdata = hrdata;
    error = hresp !== 1'b0;
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] value);
    bit error;
    ahb(address, 0, 0, value, error);
    if (error) fail($sformatf("read of %h ended ERROR", address));
  endtask

  function automatic string macro_name(int index);
    int lane;
    int position;
    if (index == 0) return "descriptor table";
    if (index <= 5) return $sformatf("staging memory %0d", index - 1);
    lane = (index - 6) / 9;
    position = (index - 6) % 9;
    if (position == 0) return $sformatf("lane %0d mask memory", lane);
    if (position <= 4) return $sformatf("lane %0d A bank %0d", lane, position - 1);
    return $sformatf("lane %0d B bank %0d", lane, position - 5);
  endfunction

  initial begin
    bit [31:0] value;
    bit [63:0] fail_bits;
    bit error;
    bit busy_seen;
    realtime asked;
    realtime last_busy;
    longint start_cycle;
    int polls;
    int macros;

    // resets, both longer than their minimum
    repeat (12) @(posedge hclk);
    #(AHB_DRIVE_NS);
    hresetn = 1;
    repeat (40) @(posedge core_clk);
    #(0.1);
    core_rst_n = 1;

    polls = 0;
    do begin
      read_register(RESET_STATUS_ADDRESS, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 50);
    if (value[0] !== 1'b1) fail("RESET_STATUS.core_ready not seen");
    read_register(ID_ADDRESS, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    read_register(STATUS_ADDRESS, value);
    if (value !== 32'h1) fail($sformatf("STATUS reads %h before the run, not idle", value));
    if (failures > 0) begin
      $display("BIST GATES FAIL: the register file does not answer");
      $finish;
    end

    // run
    bist_gates_pkg::counting = 1;
    ahb(BIST_CONTROL_ADDRESS, 1, 32'h1, value, error);
    if (error) fail("BIST start ended ERROR");
    start_cycle = cycle;
    ready_watch = 1;
    busy_seen = 0;
    do begin
      asked = $realtime;
      read_register(STATUS_ADDRESS, value);
      if (value[1]) begin
        busy_seen = 1;
        last_busy = asked;
      end
    end while (value[1] === 1'b1 && cycle - start_cycle < LONGEST_RUN_CYCLES);
    bist_gates_pkg::counting = 0;
    ready_watch = 0;
    if (!busy_seen) fail("STATUS.bist_busy never seen");

    // a status read that starts while the run is busy shows that the ports were not ready until then
    if (busy_seen && ready_seen >= 0 && ready_seen < last_busy) begin
      fail($sformatf("an operand port ready at %0.3f ns while the BIST ran", ready_seen));
    end
    if (value[1] !== 1'b0) fail($sformatf("still busy after %0d core cycles", LONGEST_RUN_CYCLES));
    $display("bist: run over within %0d core cycles", cycle - start_cycle);

    // results
    read_register(BIST_STATUS_ADDRESS, value);
    if (value !== 32'h3) fail($sformatf("BIST_STATUS reads %h, not done and pass", value));
    read_register(BIST_FAIL_LOW_ADDRESS, value);
    fail_bits[31:0] = value;
    read_register(BIST_FAIL_HIGH_ADDRESS, value);
    fail_bits[63:32] = value;
    for (int m = 0; m < MACROS; m++) begin
      if (fail_bits[m]) fail($sformatf("macro %0d (%s) failed", m, macro_name(m)));
    end
    if (fail_bits[63:MACROS] != 0) fail($sformatf("fail bits above macro %0d: %h", MACROS - 1, fail_bits));

    // five writes and five reads a word in every macro
    macros = 0;
    foreach (bist_gates_pkg::words[name]) begin
      int expected;
      expected = 5 * bist_gates_pkg::words[name];
      macros++;
      $display("bist: %s, %0d words, %0d writes, %0d reads", name, bist_gates_pkg::words[name],
               bist_gates_pkg::writes[name], bist_gates_pkg::reads[name]);
      if (bist_gates_pkg::writes[name] != expected || bist_gates_pkg::reads[name] != expected) begin
        fail($sformatf("%s saw %0d writes and %0d reads, not %0d of each", name, bist_gates_pkg::writes[name],
                       bist_gates_pkg::reads[name], expected));
      end
    end
    if (macros != MACROS) fail($sformatf("%0d macro models in the netlist, not %0d", macros, MACROS));
    $display("bist: %0d macros, %0d fail bits set", macros, $countones(fail_bits));

    if (failures == 0) $display("BIST GATES PASS: %0d macros", MACROS);
    else $display("BIST GATES FAIL: %0d faults", failures);
    $finish;
  end

  initial begin
    #(200000.0);
    $display("BIST GATES FAIL: watchdog");
    $finish;
  end

endmodule
