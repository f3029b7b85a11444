module mayfly_sju_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mayfly_model_pkg::*;

  localparam bit [11:0] ID_ADDRESS = 12'h000;
  localparam bit [11:0] RESET_STATUS_ADDRESS = 12'h004;
  localparam bit [11:0] STATUS_ADDRESS = 12'h010;
  localparam bit [11:0] ERROR_ADDRESS = 12'h014;
  localparam bit [11:0] IRQ_ENABLE_ADDRESS = 12'h018;
  localparam bit [11:0] ERROR_TAG_ADDRESS = 12'h01c;
  localparam bit [11:0] BIST_CONTROL_ADDRESS = 12'h020;
  localparam bit [11:0] BIST_STATUS_ADDRESS = 12'h024;
  localparam bit [11:0] BIST_FAIL_LOW_ADDRESS = 12'h028;
  localparam bit [11:0] BIST_FAIL_HIGH_ADDRESS = 12'h02c;
  localparam bit [11:0] DESCRIPTOR_ADDRESS = 12'h400;
  localparam bit [31:0] ID_VALUE = 32'h4d534a55;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  localparam int CORE_RESET_CYCLES = 24;
  localparam int AHB_RESET_CYCLES = 10;
  localparam real HCLK_HALF_NS = 1.25;

  // ports
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic hclk = 0;
  logic hresetn = 0;

  logic [511:0] s_a_tdata = '0;
  logic [63:0] s_a_tkeep = '0;
  logic s_a_tlast = 0;
  logic s_a_tvalid = 0;
  wire s_a_tready;
  logic [511:0] s_b_tdata = '0;
  logic [63:0] s_b_tkeep = '0;
  logic s_b_tlast = 0;
  logic s_b_tvalid = 0;
  wire s_b_tready;

  wire [511:0] m_r_tdata;
  wire [63:0] m_r_tkeep;
  wire [15:0] m_r_tuser;
  wire m_r_tlast;
  wire m_r_tvalid;
  logic m_r_tready = 0;

  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;

  logic scan_en = 0;
  logic scan_mode = 0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

  // a single subordinate, so the bus ready is its own unless the bench holds it low
  bit hready_hold = 0;
  assign hready = hreadyout && !hready_hold;

  mayfly_sju dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .s_a_tdata  (s_a_tdata),
    .s_a_tkeep  (s_a_tkeep),
    .s_a_tlast  (s_a_tlast),
    .s_a_tvalid (s_a_tvalid),
    .s_a_tready (s_a_tready),
    .s_b_tdata  (s_b_tdata),
    .s_b_tkeep  (s_b_tkeep),
    .s_b_tlast  (s_b_tlast),
    .s_b_tvalid (s_b_tvalid),
    .s_b_tready (s_b_tready),
    .m_r_tdata  (m_r_tdata),
    .m_r_tkeep  (m_r_tkeep),
    .m_r_tuser  (m_r_tuser),
    .m_r_tlast  (m_r_tlast),
    .m_r_tvalid (m_r_tvalid),
    .m_r_tready (m_r_tready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  real period_ns = 0.8889;
  real core_half_ns = 0.4445;
  string test = "workload";
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_ns = period_ns / 2.0;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  // hclk starts at an odd phase to the core clock
  initial begin
    #(0.37);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void fail(string reason);
    mayfly_report::fail(reason, test, cycle);
  endfunction

  // operand streams
  operand_beat_t stream_queue [2][$];
  int stream_job [2][$];
  longint intake_first [2][int];
  longint intake_last [2][int];
  logic stream_valid [2] = '{0, 0};
  logic [511:0] stream_data [2] = '{'0, '0};
  logic [63:0] stream_keep [2] = '{'0, '0};
  logic stream_last [2] = '{0, 0};
  logic stream_ready [2];
  longint stream_taken [2] = '{0, 0};
  int gap_percent = 0;
  int ready_percent = 100;
  bit stream_hold = 0;
  bit stream_pause [2] = '{0, 0};
  bit stream_flush = 0;

  assign s_a_tvalid = stream_valid[0];
  assign s_a_tdata = stream_data[0];
  assign s_a_tkeep = stream_keep[0];
  assign s_a_tlast = stream_last[0];
  assign s_b_tvalid = stream_valid[1];
  assign s_b_tdata = stream_data[1];
  assign s_b_tkeep = stream_keep[1];
  assign s_b_tlast = stream_last[1];
  assign stream_ready[0] = s_a_tready;
  assign stream_ready[1] = s_b_tready;

  always @(posedge core_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (stream_flush) begin
        stream_queue[k].delete();
        stream_job[k].delete();
        stream_valid[k] <= 0;
      end else begin
        if (stream_valid[k] && stream_ready[k]) begin
          if (!intake_first[k].exists(stream_job[k][0])) intake_first[k][stream_job[k][0]] = cycle;
          intake_last[k][stream_job[k][0]] = cycle;
          void'(stream_queue[k].pop_front());
          void'(stream_job[k].pop_front());
          stream_taken[k]++;
        end
        if (!stream_valid[k] || stream_ready[k]) begin
          if (stream_queue[k].size() > 0 && !stream_hold && !stream_pause[k] && random_range(0, 99) >= gap_percent) begin
            stream_valid[k] <= 1;
            stream_data[k] <= stream_queue[k][0].data;
            stream_keep[k] <= stream_queue[k][0].keep;
            stream_last[k] <= stream_queue[k][0].last;
          end else begin
            stream_valid[k] <= 0;
          end
        end
      end
    end
  end

  // result scoreboard
  typedef struct {
    longint cycle;
    realtime time_ns;
    int count;
    int job;
    int beat;
  } accepted_t;

  mayfly_model model = new();
  mayfly_job jobs[$];
  result_beat_t expected[$];
  int expected_beat_index[$];
  accepted_t accepted[$];
  bit checking = 0;
  bit record_beats = 0;
  longint result_beats = 0;
  longint result_count = 0;
  longint first_result_cycle = -1;
  longint last_result_cycle = -1;
  bit [511:0] held_data = '0;
  bit [63:0] held_keep = '0;
  bit [15:0] held_user = '0;
  bit held_last = 0;
  bit held_valid = 0;
  bit held_ready = 0;

  function automatic void check_beat();
    result_beat_t want;
    int index;
    accepted_t entry;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected result beat: keep %h last %0b user %h data %h", m_r_tkeep, m_r_tlast, m_r_tuser, m_r_tdata[319:0]));
      return;
    end
    want = expected.pop_front();
    index = expected_beat_index.pop_front();
    if (m_r_tkeep !== keep_of(want.count) || m_r_tlast !== want.last || m_r_tuser !== want.user) begin
      fail($sformatf("job %0d beat %0d: expected keep %h last %0b user %h, seen keep %h last %0b user %h (data %h, expected %h)",
                     want.job, index, keep_of(want.count), want.last, want.user, m_r_tkeep, m_r_tlast, m_r_tuser,
                     m_r_tdata[319:0], want.data));
      return;
    end
    for (int j = 0; j < want.count; j++) begin
      if (m_r_tdata[80*j +: 80] !== want.data[80*j +: 80]) begin
        fail($sformatf("job %0d beat %0d result %0d: expected coordinate %h A %h B %h, seen coordinate %h A %h B %h",
                       want.job, index, j, want.data[80*j +: 16], want.data[80*j+16 +: 32], want.data[80*j+48 +: 32],
                       m_r_tdata[80*j +: 16], m_r_tdata[80*j+16 +: 32], m_r_tdata[80*j+48 +: 32]));
        return;
      end
    end
    result_beats++;
    result_count += want.count;
    if (want.count > 0) begin
      if (first_result_cycle < 0) first_result_cycle = cycle;
      last_result_cycle = cycle;
    end
    if (record_beats) begin
      entry.cycle = cycle;
      entry.time_ns = $realtime;
      entry.count = want.count;
      entry.job = want.job;
      entry.beat = index;
      accepted.push_back(entry);
    end
  endfunction

  always @(posedge core_clk) begin
    if (checking) begin
      if (m_r_tvalid === 1'b1 && (m_r_tkeep[63:40] !== '0 || m_r_tdata[511:320] !== '0)) begin
        fail($sformatf("result beat with bits beyond four results: keep %h data[511:320] %h", m_r_tkeep, m_r_tdata[511:320]));
      end
      if (held_valid && !held_ready) begin
        if (m_r_tvalid !== 1'b1) fail("m_r_tvalid fell before m_r_tready");
        else if (m_r_tdata !== held_data || m_r_tkeep !== held_keep || m_r_tuser !== held_user || m_r_tlast !== held_last) begin
          fail("result beat changed while m_r_tready was low");
        end
      end
      if (m_r_tvalid === 1'b1 && m_r_tready) check_beat();
      if (m_r_tvalid !== 1'b1 && m_r_tvalid !== 1'b0) fail("m_r_tvalid unknown");
    end
    held_valid = checking && m_r_tvalid === 1'b1;
    held_ready = m_r_tready;
    held_data = m_r_tdata;
    held_keep = m_r_tkeep;
    held_user = m_r_tuser;
    held_last = m_r_tlast;
    m_r_tready <= random_range(0, 99) < ready_percent;
  end

  // port checks across core reset, from the second reset on, since the first starts from an unknown state
  int reset_low_edges = 0;
  int release_edges = 100;
  bit port_checks = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_low_edges <= reset_low_edges + 1;
      release_edges <= 0;
    end else begin
      reset_low_edges <= 0;
      if (release_edges < 100) release_edges <= release_edges + 1;
    end
    if (port_checks && ((!core_rst_n && reset_low_edges >= 4) || (core_rst_n && release_edges < 2))) begin
      if (s_a_tready !== 1'b0 || s_b_tready !== 1'b0 || m_r_tvalid !== 1'b0) begin
        fail($sformatf("core in reset but s_a_tready %b s_b_tready %b m_r_tvalid %b", s_a_tready, s_b_tready, m_r_tvalid));
      end
    end
  end

  // from an accepted BIST start to its end, when the banks see the engines' accesses
  bit memory_test = 0;

  // The value banks' access order is checked in their model while the core is out of reset and no BIST run
  // may be active, and each miss it counts fails the run.
  int bank_failures = 0;
  always @(posedge core_clk) begin
    fakeram7_256x32_check::armed <= core_rst_n === 1'b1 && !memory_test;
    if (fakeram7_256x32_check::failures != bank_failures) begin
      bank_failures = fakeram7_256x32_check::failures;
      mayfly_report::fail("a value bank was accessed out of order", test, cycle);
    end
  end

  // first operand ready after a BIST start, judged against the last busy status read
  bit bist_watch = 0;
  realtime bist_ready_seen = -1.0;
  always @(posedge core_clk) begin
    if (bist_watch && bist_ready_seen < 0 && (s_a_tready !== 1'b0 || s_b_tready !== 1'b0)) bist_ready_seen = $realtime;
  end

  // jobs
  int next_job_id = 0;
  bit [31:0] descriptors [128];
  bit descriptor_known [128];

  function automatic mayfly_job new_job(bit [15:0] tag);
    mayfly_job job = new();
    job.id = next_job_id++;
    job.a_tag = tag;
    job.b_tag = tag;
    return job;
  endfunction

  function automatic void submit(mayfly_job job, bit random_fill = 0, bit unwritten = 0);
    operand_beats_t beats;
    if (unwritten) begin
      if (descriptor_known[job.a_tag[6:0]]) fail($sformatf("job %0d expects descriptor %0d unwritten, but the bench wrote it", job.id, job.a_tag[6:0]));
      job.descriptor = '0;
    end else begin
      if (!descriptor_known[job.a_tag[6:0]]) fail($sformatf("job %0d uses descriptor %0d that the bench never wrote", job.id, job.a_tag[6:0]));
      job.descriptor = descriptors[job.a_tag[6:0]];
    end
    model.predict(job);
    beats = mayfly_stimulus::fiber_beats(job.a, job.a_tag, ELEMENTS_PER_BEAT, random_fill);
    foreach (beats[k]) begin
      stream_queue[0].push_back(beats[k]);
      stream_job[0].push_back(job.id);
    end
    beats = mayfly_stimulus::fiber_beats(job.b, job.b_tag, ELEMENTS_PER_BEAT, random_fill);
    foreach (beats[k]) begin
      stream_queue[1].push_back(beats[k]);
      stream_job[1].push_back(job.id);
    end
    foreach (job.beats[k]) begin
      expected.push_back(job.beats[k]);
      expected_beat_index.push_back(k);
    end
    jobs.push_back(job);
  endfunction

  task automatic wait_drain(int most_cycles, string what);
    longint start;
    start = cycle;
    while (expected.size() > 0 || stream_queue[0].size() > 0 || stream_queue[1].size() > 0 || stream_valid[0] || stream_valid[1]) begin
      @(posedge core_clk);
      if (cycle - start > most_cycles) begin
        fail($sformatf("%s: no completion within %0d cycles (%0d beats expected, %0d A and %0d B beats left, next expected job %0d)",
                       what, most_cycles, expected.size(), stream_queue[0].size(), stream_queue[1].size(),
                       expected.size() > 0 ? expected[0].job : -1));
      end
    end
  endtask

  function automatic void flush_traffic();
    stream_flush = 1;
    stream_queue[0].delete();
    stream_queue[1].delete();
    stream_job[0].delete();
    stream_job[1].delete();
    expected.delete();
    expected_beat_index.delete();
    checking = 0;
  endfunction

  // AHB-Lite manager
  typedef struct {
    bit [11:0] address;
    bit write;
    bit [2:0] size;
    bit [31:0] wdata;
    bit [31:0] rdata;
    int response;
    int waits;
  } ahb_transfer_t;

  // a class keeps this out of line at each of its many callers
  class ahb_request;
    static function ahb_transfer_t make(bit [11:0] address, bit write, bit [31:0] wdata, bit [2:0] size);
      ahb_transfer_t t;
      t.address = address;
      t.write = write;
      t.size = size;
      t.wdata = wdata;
      t.rdata = '0;
      t.response = ABANDONED;
      t.waits = 0;
      return t;
    endfunction
  endclass

  function automatic ahb_transfer_t transfer(bit [11:0] address, bit write, bit [31:0] wdata, bit [2:0] size = 3'b010);
    return ahb_request::make(address, write, wdata, size);
  endfunction

  // one process drives the bus, so that each caller adds only a request and a wait
  ahb_transfer_t ahb_request_list[$];
  ahb_transfer_t ahb_batch[$];
  ahb_transfer_t ahb_finished[$];
  bit ahb_batch_aligned = 0;
  int ahb_batch_number = 0;
  int ahb_done_number = 0;

  task automatic ahb_run(ref ahb_transfer_t list[$], input bit aligned = 0);
    int number;
    wait (ahb_done_number == ahb_batch_number);
    ahb_request_list = list;
    ahb_batch_aligned = aligned;
    ahb_batch_number++;
    number = ahb_batch_number;
    wait (ahb_done_number == number);
    list = ahb_finished;
  endtask

  // inputs change a little after the hclk edge, because in Verilator a process woken by the edge can
  // drive the design within that same edge, and a nonblocking assignment would be sampled a cycle early
  localparam real AHB_DRIVE_NS = 0.2;

  // transfers are pipelined: an address phase overlaps the previous data phase
  initial begin
    int next;
    int presented;
    int data;
    bit error_first;
    bit abandon;
    bit take;
    forever begin
      wait (ahb_done_number != ahb_batch_number);
      ahb_batch = ahb_request_list;
      next = 0;
      presented = -1;
      data = -1;
      error_first = 0;
      if (!ahb_batch_aligned) begin
        @(posedge hclk);
        #(AHB_DRIVE_NS);
      end
      if (ahb_batch.size() > 0) begin
        hsel = 1;
        htrans = 2'b10;
        haddr = ahb_batch[0].address;
        hwrite = ahb_batch[0].write;
        hsize = ahb_batch[0].size;
        presented = 0;
        next = 1;
      end
      while (presented >= 0 || data >= 0) begin
        @(posedge hclk);
        abandon = !hresetn;
        take = 0;
        if (!abandon && data < 0 && hreadyout !== 1'b1) fail("hreadyout low without a transfer in its data phase");
        if (!abandon && data >= 0) begin
          if (hreadyout === 1'b1) begin
            if (hresp === 1'b1 && !error_first) fail($sformatf("ERROR response to %h without its first cycle", ahb_batch[data].address));
            if (hresp !== 1'b1 && error_first) fail($sformatf("ERROR response to %h ended OKAY", ahb_batch[data].address));
            ahb_batch[data].response = hresp === 1'b1 ? ERROR : OKAY;
            ahb_batch[data].rdata = hrdata;
            error_first = 0;
            data = -1;
          end else begin
            if (hreadyout !== 1'b0) fail("hreadyout unknown");
            if (error_first) fail($sformatf("ERROR response to %h longer than two cycles", ahb_batch[data].address));
            error_first = hresp === 1'b1;
            ahb_batch[data].waits++;
          end
        end
        take = !abandon && hready === 1'b1;
        #(AHB_DRIVE_NS);
        if (abandon) begin
          hsel = 0;
          htrans = 2'b00;
          break;
        end
        if (take) begin
          if (presented >= 0) begin
            data = presented;
            presented = -1;
            hwdata = ahb_batch[data].write ? ahb_batch[data].wdata : random_word();
          end
          if (next < ahb_batch.size()) begin
            htrans = next % 2 == 1 ? 2'b11 : 2'b10;
            haddr = ahb_batch[next].address;
            hwrite = ahb_batch[next].write;
            hsize = ahb_batch[next].size;
            presented = next;
            next++;
          end else begin
            hsel = 0;
            htrans = 2'b00;
          end
        end
      end
      ahb_finished = ahb_batch;
      ahb_done_number = ahb_batch_number;
    end
  end

  int ahb_response;
  bit [31:0] ahb_rdata;

  // callers take turns, and each reads its outcome in the step in which it completes
  task automatic ahb_single(bit [11:0] address, bit write, bit [31:0] wdata, bit [2:0] size, bit aligned);
    int number;
    wait (ahb_done_number == ahb_batch_number);
    ahb_request_list.delete();
    ahb_request_list.push_back(transfer(address, write, wdata, size));
    ahb_batch_aligned = aligned;
    ahb_batch_number++;
    number = ahb_batch_number;
    wait (ahb_done_number == number);
    ahb_response = ahb_finished[0].response;
    ahb_rdata = ahb_finished[0].rdata;
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] value, output int response, input bit [2:0] size = 3'b010,
                           input bit aligned = 0);
    ahb_single(address, 1, value, size, aligned);
    response = ahb_response;
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] value, output int response, input bit [2:0] size = 3'b010,
                          input bit aligned = 0);
    ahb_single(address, 0, 0, size, aligned);
    value = ahb_rdata;
    response = ahb_response;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    if (address == BIST_CONTROL_ADDRESS && value[0]) memory_test = 1;
    ahb_single(address, 1, value, 3'b010, 0);
    if (ahb_response != OKAY) fail($sformatf("write of %h to %h ended %0d", value, address, ahb_response));
    if (address >= DESCRIPTOR_ADDRESS && address < DESCRIPTOR_ADDRESS + 512) begin
      descriptors[(address - DESCRIPTOR_ADDRESS) >> 2] = value;
      descriptor_known[(address - DESCRIPTOR_ADDRESS) >> 2] = 1;
    end
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    ahb_single(address, 0, 0, 3'b010, 0);
    if (ahb_response != OKAY) fail($sformatf("read of %h ended %0d", address, ahb_response));
    value = ahb_rdata;
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] value, string what);
    ahb_single(address, 0, 0, 3'b010, 0);
    if (ahb_response != OKAY || ahb_rdata !== value) fail($sformatf("%s: %h reads %h (response %0d), expected %h", what, address, ahb_rdata, ahb_response, value));
  endtask

  task automatic write_descriptor(int index, bit [31:0] value);
    reg_write(DESCRIPTOR_ADDRESS + 12'(4 * index), value);
  endtask

  task automatic wait_core_ready(int most_hclk_cycles, string what);
    bit [31:0] value;
    int response;
    int waited;
    waited = 0;
    forever begin
      ahb_read(RESET_STATUS_ADDRESS, value, response);
      if (response != OKAY) fail($sformatf("%s: RESET_STATUS read ended ERROR", what));
      if (value == 1) return;
      if (value != 0) fail($sformatf("%s: RESET_STATUS reads %h", what, value));
      waited += 2;
      if (waited > most_hclk_cycles) fail($sformatf("%s: core_ready not seen within %0d hclk cycles", what, most_hclk_cycles));
    end
  endtask

  task automatic wait_idle(int most_polls, string what);
    bit [31:0] value;
    for (int k = 0; k < most_polls; k++) begin
      reg_read(STATUS_ADDRESS, value);
      if (value == 32'h1) return;
    end
    fail($sformatf("%s: STATUS.idle not seen", what));
  endtask

  // resets
  task automatic core_reset_pulse(real extra_ns = 0.0);
    core_rst_n = 0;
    flush_traffic();
    model.core_reset();
    for (int k = 0; k < 128; k++) begin
      descriptor_known[k] = 0;
      descriptors[k][0] = 0;
    end
    #(CORE_RESET_CYCLES * period_ns + extra_ns);
    core_rst_n = 1;
    memory_test = 0;
    stream_flush = 0;
    checking = 1;
  endtask

  // hresetn changes just after an hclk edge and stays low for low_cycles edges; the domain is in reset from
  // the third edge after the fall, since the assertion passes a two-stage synchronizer
  task automatic ahb_reset_pulse(int low_cycles = AHB_RESET_CYCLES);
    #(AHB_DRIVE_NS);
    hresetn = 0;
    hsel = 0;
    htrans = 2'b00;
    for (int k = 0; k < low_cycles; k++) begin
      @(posedge hclk);
      if (k > 3 && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0)) begin
        fail($sformatf("hclk domain in reset but hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
      end
    end
    #(AHB_DRIVE_NS);
    hresetn = 1;
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
    #(AHB_DRIVE_NS);
  endtask

  task automatic initial_reset();
    random_seed(seed);
    for (int k = 0; k < 128; k++) begin
      descriptor_known[k] = 0;
      descriptors[k][0] = 0;
    end
    core_rst_n = 0;
    hresetn = 0;
    repeat (AHB_RESET_CYCLES + 2) @(posedge hclk);
    #(AHB_DRIVE_NS);
    hresetn = 1;
    #(5.0);
    core_rst_n = 1;
    checking = 1;
    wait_core_ready(40, "first reset");
    @(posedge core_clk);
    port_checks = 1;
  endtask

  // job builders
  function automatic mayfly_job dense_job(bit [15:0] tag, int unsigned first, int unsigned count);
    mayfly_job job = new_job(tag);
    job.a = mayfly_stimulus::dense_fiber(first, count);
    job.b = mayfly_stimulus::dense_fiber(first, count);
    return job;
  endfunction

  function automatic mayfly_job listed_job(bit [15:0] tag, int unsigned a_list[$], int unsigned b_list[$]);
    mayfly_job job = new_job(tag);
    element_t element;
    foreach (a_list[k]) begin
      element.coordinate = a_list[k];
      element.value = random_word();
      job.a.push_back(element);
    end
    foreach (b_list[k]) begin
      element.coordinate = b_list[k];
      element.value = random_word();
      job.b.push_back(element);
    end
    return job;
  endfunction

  function automatic int draw_length();
    case (random_range(0, 9))
      0: return 0;
      1, 2: return random_range(1, 8);
      3, 4, 5: return random_range(1, 80);
      default: return random_range(1, 600);
    endcase
  endfunction

  // B shares part of A's coordinates so that intersections give results
  function automatic mayfly_job random_job(bit [15:0] tag);
    mayfly_job job = new_job(tag);
    int a_length;
    int b_length;
    int unsigned low;
    int unsigned span;
    fiber_t extra;
    bit used [int unsigned];
    int unsigned merged[$];
    a_length = draw_length();
    b_length = draw_length();
    span = 1 << random_range(4, 16);
    if (span < 2 * (a_length + b_length)) span = 2 * (a_length + b_length);
    if (span > 65536) span = 65536;
    low = random_range(0, 65536 - span);
    job.a = mayfly_stimulus::sparse_fiber(low, low + span - 1, a_length);
    foreach (job.a[k]) begin
      if (random_range(0, 2) == 0 && used.num() < b_length) used[job.a[k].coordinate] = 1;
    end
    if (b_length > used.num()) begin
      extra = mayfly_stimulus::sparse_fiber(low, low + span - 1, b_length - used.num());
      foreach (extra[k]) used[extra[k].coordinate] = 1;
    end
    foreach (used[c]) merged.push_back(c);
    merged.sort();
    job.b.delete();
    foreach (merged[k]) begin
      element_t element;
      element.coordinate = merged[k];
      element.value = random_word();
      job.b.push_back(element);
    end
    return job;
  endfunction

  task automatic expect_errors(bit [1:0] bits, bit [15:0] tag, string what);
    reg_expect(ERROR_ADDRESS, {30'b0, bits}, what);
    if (bits != 0) reg_expect(ERROR_TAG_ADDRESS, {16'b0, tag}, what);
  endtask

  task automatic wait_irq(bit level, string what);
    for (int k = 0; k < 4; k++) begin
      @(posedge hclk);
      if (irq === level) return;
    end
    fail($sformatf("%s: irq not %0b", what, level));
  endtask

  task automatic run_jobs(mayfly_job list[$], int most_cycles, string what, bit random_fill = 0);
    foreach (list[k]) submit(list[k], random_fill);
    wait_drain(most_cycles, what);
  endtask

  // tests
  task automatic test_workload();
    int windows [4] = '{1, 2, 8, 512};
    mayfly_job list[$];
    mayfly_job big;
    int target;
    int chosen;
    longint run_start;
    longint best_start;
    int best_length;
    int length;
    int first;
    int last;
    realtime shift;
    for (int k = 0; k < 4; k++) begin
      write_descriptor(16 + k, descriptor(1, 1, 4'hf, 16'h5a00 + 16'(k)));
      list.push_back(dense_job(16'h0010 + 16'(k), 0, (1 << WINDOW_SHIFT) * windows[k]));
    end
    record_beats = 1;
    run_jobs(list, 40000, "workload");
    record_beats = 0;

    $display("FIGURE results_per_cycle %0.4f", real'(result_count) / real'(last_result_cycle - first_result_cycle + 1));
    foreach (list[k]) begin
      int first_beat;
      int last_beat;
      first_beat = -1;
      foreach (accepted[m]) begin
        if (accepted[m].job == list[k].id) begin
          if (first_beat < 0) first_beat = m;
          last_beat = m;
        end
      end
      $display("workload: job %0d of %0d windows taken on A in cycles %0d to %0d, on B %0d to %0d, results in %0d to %0d",
               list[k].id, windows[k], intake_first[0][list[k].id], intake_last[0][list[k].id], intake_first[1][list[k].id],
               intake_last[1][list[k].id], accepted[first_beat].cycle, accepted[last_beat].cycle);
    end
    foreach (accepted[k]) begin
      if (k > 0 && accepted[k].cycle != accepted[k-1].cycle + 1) begin
        $display("workload: %0d cycles without a beat before job %0d beat %0d", accepted[k].cycle - accepted[k-1].cycle - 1,
                 accepted[k].job, accepted[k].beat);
      end
    end

    // longest stretch at four results a cycle
    best_length = 0;
    best_start = 0;
    length = 0;
    foreach (accepted[k]) begin
      if (accepted[k].count == 4 && length > 0 && accepted[k].cycle == accepted[k-1].cycle + 1) begin
        length++;
      end else if (accepted[k].count == 4) begin
        length = 1;
        run_start = k;
      end else begin
        length = 0;
      end
      if (length > best_length) begin
        best_length = length;
        best_start = run_start;
      end
    end
    $display("FIGURE peak_start_ns %0.3f", accepted[best_start].time_ns);
    $display("FIGURE peak_end_ns %0.3f", accepted[best_start + best_length - 1].time_ns);

    // a segment of the long job that lane 0 joins, near its middle
    big = list[3];
    target = big.segments.size() / 2;
    chosen = -1;
    for (int k = target; k < big.segments.size(); k++) begin
      if (big.segments[k].lane == 0) begin
        chosen = k;
        break;
      end
    end
    if (chosen < 0) fail("no segment of the long job goes to lane 0");
    first = -1;
    last = -1;
    foreach (accepted[k]) begin
      if (accepted[k].job == big.id && accepted[k].beat == big.segments[chosen].first_beat) first = k;
      if (accepted[k].job == big.id && accepted[k].beat == big.segments[chosen].first_beat + big.segments[chosen].beats - 1) last = k;
    end
    if (first < 0 || last < 0) fail("lane 0 segment beats not recorded");
    if (accepted[last].cycle - accepted[first].cycle != big.segments[chosen].beats - 1) begin
      fail($sformatf("lane 0 segment %0d left in %0d cycles, not %0d", big.segments[chosen].index,
                     accepted[last].cycle - accepted[first].cycle + 1, big.segments[chosen].beats));
    end
    for (int k = first; k <= last; k++) begin
      if (accepted[k].count != 4) fail("lane 0 segment holds a partial beat");
    end
    // after its first segment the long job must leave at four results a cycle throughout
    first = -1;
    foreach (accepted[k]) begin
      if (accepted[k].job == big.id && accepted[k].beat == big.segments[1].first_beat) first = k;
      if (first >= 0 && k > first && accepted[k].job == big.id && accepted[k].count == 4 && accepted[k].cycle != accepted[k-1].cycle + 1) begin
        fail($sformatf("long job stalls for %0d cycles before its beat %0d", accepted[k].cycle - accepted[k-1].cycle - 1, accepted[k].beat));
        break;
      end
    end
    first = -1;
    foreach (accepted[k]) begin
      if (accepted[k].job == big.id && accepted[k].beat == big.segments[chosen].first_beat) first = k;
    end

    shift = 3 * period_ns;
    $display("FIGURE lane_peak_start_ns %0.3f", accepted[first].time_ns - shift);
    $display("FIGURE lane_peak_end_ns %0.3f", accepted[last].time_ns - shift);
  endtask

  task automatic test_intersect_rate();
    mayfly_job job;
    int unsigned a_list[$];
    int unsigned b_list[$];
    for (int unsigned k = 0; k < 2048; k++) begin
      for (int unsigned e = 0; e < 8; e++) a_list.push_back(16 * k + e);
      for (int unsigned e = 0; e < 4; e++) b_list.push_back(16 * k + e);
      for (int unsigned e = 8; e < 12; e++) b_list.push_back(16 * k + e);
    end
    write_descriptor(3, descriptor(1, 0, 4'hf, 16'h1234));
    job = listed_job(16'h0003, a_list, b_list);
    submit(job);
    wait_drain(20000, "intersect_rate");
    $display("FIGURE intersect_results_per_cycle %0.4f", real'(result_count) / real'(last_result_cycle - first_result_cycle + 1));
  endtask

  int job_count = 60;

  function automatic bit [31:0] random_descriptor();
    bit [3:0] mask;
    case (random_range(0, 3))
      0: mask = 4'b0001 << random_range(0, 3);
      1: mask = 4'hf;
      default: mask = 4'(random_range(1, 15));
    endcase
    return descriptor(1, random_range(0, 1), mask, 16'(random_word()));
  endfunction

  // a job has read its descriptor once its first A beat was taken more than eight cycles ago
  function automatic bit descriptor_settled(int index);
    foreach (jobs[k]) begin
      if (jobs[k].a_tag[6:0] == index && !(intake_first[0].exists(jobs[k].id) && intake_first[0][jobs[k].id] + 8 < cycle)) return 0;
    end
    return 1;
  endfunction

  task automatic test_sparse();
    mayfly_job job;
    int tag;
    int rewrites;
    bit done;
    rewrites = 0;
    for (int k = 0; k < 24; k++) write_descriptor(k, random_descriptor());

    // descriptor reads beside the traffic, where they meet the dispatcher's reads
    done = 0;
    fork
      begin
        int index;
        while (!done) begin
          index = random_range(0, 15);
          reg_expect(DESCRIPTOR_ADDRESS + 12'(4 * index), descriptors[index], "descriptor read during traffic");
          hclk_cycles(random_range(0, 30));
        end
      end
    join_none

    for (int n = 0; n < job_count; n++) begin
      if (n % 6 == 0) begin
        case (random_range(0, 3))
          0: gap_percent = 0;
          1: gap_percent = 20;
          2: gap_percent = 50;
          default: gap_percent = 85;
        endcase
        case (random_range(0, 3))
          0: ready_percent = 100;
          1: ready_percent = 80;
          2: ready_percent = 50;
          default: ready_percent = 15;
        endcase
      end
      tag = random_range(0, 23);

      // a rewrite that ends before the job's first beat is presented must be used
      if (tag >= 16) begin
        while (!descriptor_settled(tag)) @(posedge core_clk);
        write_descriptor(tag, random_descriptor());
        rewrites++;
      end
      job = random_job(16'(tag) | 16'(random_range(0, 511) << 7));
      submit(job, 1);
      while (stream_queue[0].size() > 200 || stream_queue[1].size() > 200) @(posedge core_clk);
    end
    wait_drain(200000, "sparse");
    done = 1;
    $display("sparse: %0d jobs, %0d results in %0d beats, %0d descriptor rewrites between jobs", job_count, result_count, result_beats, rewrites);
    reg_expect(ERROR_ADDRESS, 0, "sparse jobs set no error bit");
  endtask

  task automatic test_empty_tags();
    mayfly_job list[$];
    mayfly_job job;
    int unsigned none[$];
    int unsigned some[$];
    int unsigned other[$];
    longint start;
    longint taken [2];
    some = '{3, 9, 130, 700};
    other = '{9, 131, 700, 701};
    write_descriptor(8, descriptor(1, 0, 4'hf, 16'h0808));
    write_descriptor(9, descriptor(1, 1, 4'h5, 16'h0909));
    write_descriptor(10, descriptor(0, 1, 4'hf, 16'h0a0a));
    write_descriptor(11, descriptor(1, 1, 4'h0, 16'h0b0b));

    // eight jobs with empty fibers, then normal traffic
    list.push_back(listed_job(16'h0008, none, none));
    list.push_back(listed_job(16'h0009, none, none));
    list.push_back(listed_job(16'h0108, none, some));
    list.push_back(listed_job(16'h0109, none, some));
    list.push_back(listed_job(16'h0208, some, none));
    list.push_back(listed_job(16'h0209, some, none));
    list.push_back(listed_job(16'h0308, none, none));
    list.push_back(listed_job(16'h0309, other, none));
    list.push_back(listed_job(16'h0408, some, other));
    list.push_back(listed_job(16'h0409, some, other));
    run_jobs(list, 5000, "empty fibers");
    expect_errors(0, 0, "empty fibers");
    if (jobs[jobs.size() - 10].beats.size() != 1 || jobs[jobs.size() - 10].beats[0].count != 0) fail("model gives no null beat for an empty job");

    // mismatched tags, irq masked then enabled, then cleared
    job = listed_job(16'h8009, some, other);
    job.b_tag = 16'h8109;
    list.delete();
    list.push_back(job);
    run_jobs(list, 2000, "tag mismatch");
    expect_errors(2'b01, 16'h8009, "tag mismatch");
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
    wait_irq(1, "tag mismatch enabled");
    reg_write(ERROR_ADDRESS, 32'h2);
    expect_errors(2'b01, 16'h8009, "ERROR write of the other bit");
    reg_write(ERROR_ADDRESS, 32'h1);
    expect_errors(2'b00, 0, "ERROR cleared");
    wait_irq(0, "tag mismatch cleared");

    // invalid descriptor, then a zero lane mask, each followed by a valid job
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    list.delete();
    list.push_back(listed_job(16'h000a, some, other));
    list.push_back(listed_job(16'h0008, some, other));
    run_jobs(list, 2000, "invalid descriptor");
    wait_idle(20, "invalid descriptor");
    expect_errors(2'b10, 16'h000a, "invalid descriptor");
    wait_irq(1, "bad descriptor enabled");
    reg_write(ERROR_ADDRESS, 32'h3);
    wait_irq(0, "bad descriptor cleared");
    list.delete();
    list.push_back(listed_job(16'h7f0b, some, other));
    list.push_back(listed_job(16'h0009, some, other));
    run_jobs(list, 2000, "zero lane mask");
    wait_idle(20, "zero lane mask");
    expect_errors(2'b10, 16'h7f0b, "zero lane mask");
    reg_write(ERROR_ADDRESS, 32'h3);

    // both errors in one job, with long fibers that must be dropped whole
    job = dense_job(16'h040a, 0, 1500);
    job.b_tag = 16'h050a;
    list.delete();
    list.push_back(job);
    list.push_back(listed_job(16'h0009, some, other));
    run_jobs(list, 4000, "both errors");
    wait_idle(20, "both errors");
    expect_errors(2'b11, 16'h040a, "both errors");
    wait_irq(1, "both errors");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
    wait_irq(0, "irq disabled");
    reg_write(ERROR_ADDRESS, 32'h3);

    // B windows on one lane, against an empty A and against one A element in each window
    // The converter drops an empty end transfer in the cycle in which it takes the other operand's first
    // transfer, so a window without A elements must not take its lane longer than one with a single element.
    write_descriptor(12, descriptor(1, 1, 4'h1, 16'h0c0c));
    some.delete();
    other.delete();
    for (int unsigned w = 0; w < 64; w++) begin
      for (int unsigned e = 0; e < 4; e++) other.push_back(64 * w + 2 * e);
      some.push_back(64 * w + 2 * (w % 4));
    end
    for (int k = 0; k < 2; k++) begin
      start = cycle;
      list.delete();
      list.push_back(listed_job(16'h000c, k == 0 ? none : some, other));
      run_jobs(list, 2000, k == 0 ? "B windows against an empty A" : "B windows against one A element each");
      taken[k] = cycle - start;
    end
    $display("empty_tags: 64 B windows on one lane in %0d cycles against an empty A, %0d against one A element each",
             taken[0], taken[1]);
    if (taken[0] > taken[1]) fail($sformatf("B windows against an empty A take %0d cycles more", taken[0] - taken[1]));
  endtask

  task automatic test_framing();
    mayfly_job list[$];
    mayfly_job job;
    int unsigned a_list[$];
    int unsigned b_list[$];
    write_descriptor(1, descriptor(1, 0, 4'hf, 16'hf001));
    write_descriptor(2, descriptor(1, 1, 4'hf, 16'hf002));
    write_descriptor(4, descriptor(1, 0, 4'h6, 16'hf004));

    // one result, then a null last beat
    job = listed_job(16'h0001, '{0, 600}, '{0, 601});
    list.push_back(job);
    run_jobs(list, 1000, "A {0, 600} B {0, 601}");
    if (job.beats.size() != 2 || job.beats[0].count != 1 || job.beats[0].last || job.beats[1].count != 0 || !job.beats[1].last) begin
      fail("model framing of A {0, 600} B {0, 601}");
    end

    // windows with exactly 4, 5 and 8 matches
    a_list = '{1, 5, 9, 13, 77, 130, 131, 140, 150, 160, 200, 255, 256, 257, 258, 259, 260, 261, 262, 263, 300};
    b_list = '{1, 5, 9, 13, 20, 130, 131, 140, 150, 160, 201, 256, 257, 258, 259, 260, 261, 262, 263, 301};
    list.delete();
    list.push_back(listed_job(16'h0001, a_list, b_list));
    list.push_back(listed_job(16'h0002, a_list, b_list));
    list.push_back(listed_job(16'h0004, a_list, b_list));
    run_jobs(list, 1000, "4, 5 and 8 matches");
    if (jobs[jobs.size() - 3].beats.size() != 5) fail("model framing of 4, 5 and 8 matches");

    // lowest and highest coordinates
    list.delete();
    list.push_back(listed_job(16'h0001, '{0, 65535}, '{0, 65535}));
    list.push_back(listed_job(16'h0002, '{0, 65535}, '{0, 65535}));
    list.push_back(listed_job(16'h0001, '{65535}, '{0}));
    list.push_back(listed_job(16'h0002, '{65535}, '{0}));
    list.push_back(listed_job(16'h0002, '{65408, 65535}, '{65535}));
    list.push_back(listed_job(16'h0001, '{65534, 65535}, '{65535}));
    run_jobs(list, 1000, "coordinates 0 and 65535");

    // mixed short and long jobs over all lanes
    list.delete();
    for (int k = 0; k < 12; k++) begin
      if (k % 2 == 0) begin
        job = dense_job(16'h0002, random_range(0, 60000), random_range(600, 2600));
      end else begin
        job = new_job(16'h0001 + 16'(random_range(0, 1)));
        job.a = mayfly_stimulus::sparse_fiber(0, 2047, random_range(1, 10));
        job.b = mayfly_stimulus::sparse_fiber(0, 2047, random_range(1, 10));
        if (k == 3) job.b = job.a;
      end
      list.push_back(job);
    end
    run_jobs(list, 20000, "mixed jobs", 1);

    // four and five matches over one or two blocks of eight, in each lane alone and in both modes
    for (int lane = 0; lane < 4; lane++) begin
      for (int union_mode = 0; union_mode < 2; union_mode++) begin
        write_descriptor(8 + 2 * lane + union_mode, descriptor(1, union_mode, 4'(1 << lane), 16'hf100 + 16'(2 * lane + union_mode)));
      end
    end
    list.delete();
    for (int lane = 0; lane < 4; lane++) begin
      for (int union_mode = 0; union_mode < 2; union_mode++) begin
        list.push_back(group_count_job(16'(8 + 2 * lane + union_mode), union_mode));
      end
    end
    run_jobs(list, 60000, "group counts in each lane");
  endtask

  // Whether a window needs a second beat depends on a count of its matches over blocks of eight
  // coordinates, so each window holds four, five or eight matches split over one or two blocks.
  function automatic mayfly_job group_count_job(bit [15:0] tag, bit union_mode);
    int unsigned a_list[$];
    int unsigned b_list[$];
    int unsigned window;
    int splits [7][2] = '{'{4, 0}, '{5, 0}, '{8, 0}, '{4, 1}, '{3, 2}, '{3, 1}, '{2, 2}};
    window = 0;
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        foreach (splits[n]) begin
          int unsigned offsets[$];
          if ((first == second) != (splits[n][1] == 0)) continue;
          if (first > second && splits[n][0] == splits[n][1]) continue;
          offsets = block_offsets(first, splits[n][0]);
          if (splits[n][1] > 0) offsets = {offsets, block_offsets(second, splits[n][1])};
          offsets.sort();
          foreach (offsets[k]) begin
            int unsigned coordinate;
            coordinate = (window << WINDOW_SHIFT) + offsets[k];
            case (union_mode ? random_range(0, 2) : 2)
              0: a_list.push_back(coordinate);
              1: b_list.push_back(coordinate);
              default: begin
                a_list.push_back(coordinate);
                b_list.push_back(coordinate);
              end
            endcase
          end
          window++;
        end
      end
    end
    return listed_job(tag, a_list, b_list);
  endfunction

  typedef int unsigned offset_list_t[$];

  // distinct offsets in one block of eight
  function automatic offset_list_t block_offsets(int block, int count);
    int unsigned offsets[$];
    bit taken [8];
    int pick;
    while (offsets.size() < count) begin
      pick = random_range(0, 7);
      if (!taken[pick]) begin
        taken[pick] = 1;
        offsets.push_back(8 * block + pick);
      end
    end
    return offsets;
  endfunction

  task automatic ahb_idle_write(bit select, bit [1:0] kind, bit [11:0] address, bit [31:0] value);
    hclk_cycles(1);
    hsel = select;
    htrans = kind;
    haddr = address;
    hwrite = 1;
    hsize = 3'b010;
    hclk_cycles(1);
    hsel = 0;
    htrans = 2'b00;
    hwdata = value;
    for (int k = 0; k < 8; k++) begin
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("response to an address phase with hsel %0b htrans %0d", select, kind));
    end
  endtask

  task automatic test_registers();
    bit [11:0] unmapped [8] = '{12'h008, 12'h00c, 12'h030, 12'h100, 12'h3fc, 12'h600, 12'h800, 12'hffc};
    bit [31:0] value;
    bit [31:0] table_values [128];
    int response;
    ahb_transfer_t list[$];
    mayfly_job job;
    mayfly_job jobs_list[$];

    // reset values
    reg_expect(ID_ADDRESS, ID_VALUE, "reset value");
    reg_expect(RESET_STATUS_ADDRESS, 1, "reset value");
    reg_expect(STATUS_ADDRESS, 1, "reset value");
    reg_expect(ERROR_ADDRESS, 0, "reset value");
    reg_expect(IRQ_ENABLE_ADDRESS, 0, "reset value");
    reg_expect(ERROR_TAG_ADDRESS, 0, "reset value");
    reg_expect(BIST_CONTROL_ADDRESS, 0, "reset value");
    reg_expect(BIST_STATUS_ADDRESS, 0, "reset value");
    reg_expect(BIST_FAIL_LOW_ADDRESS, 0, "reset value");
    reg_expect(BIST_FAIL_HIGH_ADDRESS, 0, "reset value");
    if (irq !== 1'b0) fail("irq high after reset");

    // hclk registers answer without wait states
    list.push_back(transfer(ID_ADDRESS, 0, 0));
    list.push_back(transfer(RESET_STATUS_ADDRESS, 0, 0));
    list.push_back(transfer(ID_ADDRESS, 0, 0));
    ahb_run(list);
    foreach (list[k]) begin
      if (list[k].response != OKAY || list[k].waits != 0) fail($sformatf("hclk register %h: response %0d after %0d wait states", list[k].address, list[k].response, list[k].waits));
    end
    if (list[0].rdata != ID_VALUE || list[1].rdata != 1 || list[2].rdata != ID_VALUE) fail("back-to-back hclk register reads");

    // five wait states for a core access alone, at most nine for one that follows another
    hclk_cycles(12);
    list.delete();
    list.push_back(transfer(IRQ_ENABLE_ADDRESS, 0, 0));
    list.push_back(transfer(DESCRIPTOR_ADDRESS, 0, 0));
    list.push_back(transfer(STATUS_ADDRESS, 0, 0));
    ahb_run(list, 1);
    if (list[0].waits != 5) fail($sformatf("core access alone took %0d wait states, not 5", list[0].waits));
    for (int k = 1; k < 3; k++) begin
      if (list[k].waits > 9) fail($sformatf("core access after another took %0d wait states, over 9", list[k].waits));
    end
    $display("registers: wait states %0d alone, then %0d and %0d overlapped", list[0].waits, list[1].waits, list[2].waits);

    // a core write waits three more, until the synchronized hresetn shows that no reset was asserted by the edge
    // after the one that sampled its data
    hclk_cycles(12);
    list.delete();
    list.push_back(transfer(IRQ_ENABLE_ADDRESS, 1, 32'h1));
    list.push_back(transfer(IRQ_ENABLE_ADDRESS, 1, 32'h0));
    list.push_back(transfer(IRQ_ENABLE_ADDRESS, 0, 0));
    ahb_run(list, 1);
    if (list[0].waits != 8) fail($sformatf("core write alone took %0d wait states, not 8", list[0].waits));
    if (list[1].waits > 9) fail($sformatf("core write after another took %0d wait states, over 9", list[1].waits));
    if (list[2].waits > 9) fail($sformatf("core read after a write took %0d wait states, over 9", list[2].waits));
    if (list[2].rdata != 0) fail($sformatf("IRQ_ENABLE read %h after writes of 1 and 0", list[2].rdata));
    $display("registers: write wait states %0d alone, then %0d, then a read %0d", list[0].waits, list[1].waits, list[2].waits);

    // address phases that start no transfer
    ahb_idle_write(0, 2'b10, IRQ_ENABLE_ADDRESS, 32'h3);
    ahb_idle_write(1, 2'b00, IRQ_ENABLE_ADDRESS, 32'h3);
    ahb_idle_write(1, 2'b01, IRQ_ENABLE_ADDRESS, 32'h3);
    reg_expect(IRQ_ENABLE_ADDRESS, 0, "IRQ_ENABLE after address phases without a transfer");

    // an address phase held by another subordinate's wait state starts one transfer
    hready_hold = 1;
    fork
      ahb_write(IRQ_ENABLE_ADDRESS, 32'h2, response);
      begin
        hclk_cycles(4);
        hready_hold = 0;
      end
    join
    if (response != OKAY) fail("write held by hready ended ERROR");
    reg_expect(IRQ_ENABLE_ADDRESS, 2, "IRQ_ENABLE written after a held address phase");
    reg_write(IRQ_ENABLE_ADDRESS, 0);

    // read-only registers ignore writes
    reg_write(ID_ADDRESS, 32'hffffffff);
    reg_write(RESET_STATUS_ADDRESS, 32'h0);
    reg_write(STATUS_ADDRESS, 32'hfffffffe);
    reg_write(ERROR_TAG_ADDRESS, 32'hffffffff);
    reg_write(BIST_STATUS_ADDRESS, 32'hffffffff);
    reg_write(BIST_FAIL_LOW_ADDRESS, 32'hffffffff);
    reg_write(BIST_FAIL_HIGH_ADDRESS, 32'hffffffff);
    reg_write(BIST_CONTROL_ADDRESS, 32'hfffffffe);
    reg_expect(ID_ADDRESS, ID_VALUE, "ID after write");
    reg_expect(RESET_STATUS_ADDRESS, 1, "RESET_STATUS after write");
    reg_expect(STATUS_ADDRESS, 1, "STATUS after write");
    reg_expect(ERROR_TAG_ADDRESS, 0, "ERROR_TAG after write");
    reg_expect(BIST_STATUS_ADDRESS, 0, "BIST_STATUS after write");
    reg_expect(BIST_FAIL_LOW_ADDRESS, 0, "BIST_FAIL_LOW after write");
    reg_expect(BIST_FAIL_HIGH_ADDRESS, 0, "BIST_FAIL_HIGH after write");
    reg_expect(BIST_CONTROL_ADDRESS, 0, "BIST_CONTROL after write");

    // read-write bits, and address bits 1:0 ignored
    reg_write(IRQ_ENABLE_ADDRESS, 32'hffffffff);
    reg_expect(IRQ_ENABLE_ADDRESS, 3, "IRQ_ENABLE all ones");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    reg_expect(IRQ_ENABLE_ADDRESS, 2, "IRQ_ENABLE bit 1");
    reg_write(IRQ_ENABLE_ADDRESS | 12'h3, 32'h1);
    reg_expect(IRQ_ENABLE_ADDRESS | 12'h1, 1, "IRQ_ENABLE through byte address 0x01b");
    reg_expect(ID_ADDRESS | 12'h2, ID_VALUE, "ID through byte address 0x002");

    // transfers other than a word end ERROR and take no effect
    ahb_write(IRQ_ENABLE_ADDRESS, 32'h2, response, 3'b000);
    if (response != ERROR) fail("byte write to IRQ_ENABLE not ERROR");
    ahb_write(IRQ_ENABLE_ADDRESS, 32'h2, response, 3'b001);
    if (response != ERROR) fail("halfword write to IRQ_ENABLE not ERROR");
    ahb_read(IRQ_ENABLE_ADDRESS, value, response, 3'b011);
    if (response != ERROR) fail("doubleword read of IRQ_ENABLE not ERROR");
    ahb_read(ID_ADDRESS, value, response, 3'b000);
    if (response != ERROR) fail("byte read of ID not ERROR");
    reg_expect(IRQ_ENABLE_ADDRESS, 1, "IRQ_ENABLE after refused writes");
    write_descriptor(5, 32'h13572468);
    ahb_write(DESCRIPTOR_ADDRESS + 20, 32'hdeadbeef, response, 3'b001);
    if (response != ERROR) fail("halfword descriptor write not ERROR");
    ahb_write(BIST_CONTROL_ADDRESS, 32'h1, response, 3'b000);
    if (response != ERROR) fail("byte write to BIST_CONTROL not ERROR");
    reg_expect(DESCRIPTOR_ADDRESS + 20, 32'h13572468, "descriptor after refused write");
    reg_expect(STATUS_ADDRESS, 1, "no BIST after a refused start");
    reg_write(IRQ_ENABLE_ADDRESS, 0);

    // unmapped addresses
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hffffffff);
      reg_expect(unmapped[k], 0, "unmapped address");
    end
    reg_expect(IRQ_ENABLE_ADDRESS, 0, "IRQ_ENABLE after unmapped writes");

    // the whole descriptor table, written and read back with overlapped transfers
    for (int k = 0; k < 128; k++) table_values[k] = random_word();
    list.delete();
    for (int k = 0; k < 64; k++) list.push_back(transfer(DESCRIPTOR_ADDRESS + 12'(4 * k), 1, table_values[k]));
    ahb_run(list);
    for (int k = 64; k < 128; k++) write_descriptor(k, table_values[k]);
    list.delete();
    for (int k = 0; k < 64; k++) begin
      list.push_back(transfer(DESCRIPTOR_ADDRESS + 12'(4 * k), 0, 0));
    end
    list.push_back(transfer(DESCRIPTOR_ADDRESS + 12'(4 * 7), 1, ~table_values[7]));
    list.push_back(transfer(DESCRIPTOR_ADDRESS + 12'(4 * 7), 0, 0));
    list.push_back(transfer(ID_ADDRESS, 0, 0));
    list.push_back(transfer(DESCRIPTOR_ADDRESS + 12'(4 * 8), 0, 0));
    ahb_run(list);
    for (int k = 0; k < 64; k++) begin
      if (list[k].response != OKAY || list[k].rdata != table_values[k]) begin
        fail($sformatf("descriptor %0d reads %h (response %0d), expected %h", k, list[k].rdata, list[k].response, table_values[k]));
      end
    end
    if (list[65].rdata != ~table_values[7] || list[66].rdata != ID_VALUE || list[67].rdata != table_values[8]) begin
      fail("overlapped write and read of a descriptor");
    end
    table_values[7] = ~table_values[7];
    for (int k = 64; k < 128; k++) reg_expect(DESCRIPTOR_ADDRESS + 12'(4 * k), table_values[k], "descriptor table");

    // STATUS.idle low while a result waits, and W1C error bits
    write_descriptor(0, descriptor(1, 1, 4'h3, 16'h0000));
    write_descriptor(1, descriptor(0, 0, 4'h3, 16'h0000));
    ready_percent = 0;
    job = dense_job(16'h0000, 100, 40);
    submit(job);
    repeat (60) @(posedge core_clk);
    reg_expect(STATUS_ADDRESS, 0, "STATUS while a result waits");
    ready_percent = 100;
    wait_drain(2000, "held job");
    wait_idle(10, "held job");
    job = dense_job(16'h0001, 0, 10);
    job.b_tag = 16'h0002;
    jobs_list.push_back(job);
    run_jobs(jobs_list, 2000, "error bits");
    wait_idle(10, "error bits");
    expect_errors(2'b11, 16'h0001, "both error bits");
    reg_write(ERROR_ADDRESS, 32'hfffffffe);
    expect_errors(2'b01, 16'h0001, "ERROR after clearing bit 1");
    reg_write(ERROR_ADDRESS, 32'h0);
    expect_errors(2'b01, 16'h0001, "ERROR after writing zero");
    reg_write(ERROR_ADDRESS, 32'h1);
    reg_expect(ERROR_ADDRESS, 0, "ERROR after clearing bit 0");
    reg_expect(ERROR_TAG_ADDRESS, 16'h0001, "ERROR_TAG keeps the last tag");
  endtask

  // core reset from mid-traffic, then a fresh job
  task automatic traffic_then_core_reset(int before_cycles, bit probe);
    mayfly_job job;
    bit [31:0] value;
    int response;
    write_descriptor(6, descriptor(1, 1, 4'hf, 16'h0606));
    write_descriptor(7, descriptor(1, 0, 4'h3, 16'h0707));
    gap_percent = 10;
    ready_percent = 70;
    for (int k = 0; k < 4; k++) begin
      job = random_job(16'h0006 + 16'(k % 2));
      submit(job, 1);
    end
    repeat (before_cycles) @(posedge core_clk);
    #(random_range(1, 800) * 0.001);
    // the probe needs a longer reset than the minimum to fit its four accesses
    fork
      core_reset_pulse(probe ? 60.0 : 0.0);
      if (probe) begin
        #(5 * period_ns);
        ahb_read(IRQ_ENABLE_ADDRESS, value, response);
        if (response != ERROR) fail("core register read during a core reset not ERROR");
        ahb_write(DESCRIPTOR_ADDRESS + 12'(4 * 6), 0, response);
        if (response != ERROR) fail("descriptor write during a core reset not ERROR");
        ahb_read(RESET_STATUS_ADDRESS, value, response);
        if (response != OKAY || value != 0) fail($sformatf("RESET_STATUS during a core reset: response %0d value %h", response, value));
        ahb_read(ID_ADDRESS, value, response);
        if (response != OKAY || value != ID_VALUE) fail("ID during a core reset");
      end
    join
  endtask

  task automatic fresh_jobs(string what);
    mayfly_job list[$];
    write_descriptor(6, descriptor(1, 1, 4'hf, 16'h0606));
    write_descriptor(7, descriptor(1, 0, 4'h3, 16'h0707));
    gap_percent = 0;
    ready_percent = 100;
    list.push_back(dense_job(16'h0006, 1000, 700));
    list.push_back(random_job(16'h0007));
    list.push_back(random_job(16'h0006));
    run_jobs(list, 10000, what);
  endtask

  // a core reset clears every descriptor's valid bit and keeps the other fields
  function automatic bit [31:0] reset_valid(bit [31:0] word);
    return {word[31:1], 1'b0};
  endfunction

  task automatic sweep_core_reset(bit write);
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    int response;
    int length;
    int index;
    realtime start;
    realtime finish;
    string outcomes;

    // length of an undisturbed access, in hclk cycles
    index = 40;
    write_descriptor(index, 32'h0f0f0f0f);
    start = $realtime;
    if (write) write_descriptor(index, 32'h0f0f0f0f);
    else reg_read(DESCRIPTOR_ADDRESS + 12'(4 * index), value);
    finish = $realtime;
    length = int'((finish - start) / (2 * HCLK_HALF_NS)) + 1;

    outcomes = "";
    for (int k = 0; k <= length; k++) begin
      old_value = descriptors[index];
      new_value = random_word();
      fork
        begin
          if (write) ahb_write(DESCRIPTOR_ADDRESS + 12'(4 * index), new_value, response);
          else ahb_read(DESCRIPTOR_ADDRESS + 12'(4 * index), value, response);
        end
        begin
          @(posedge hclk);
          repeat (k) @(posedge hclk);
          #(random_range(50, 2450) * 0.001);
          core_reset_pulse();
        end
      join
      outcomes = {outcomes, response == OKAY ? "O" : (response == ERROR ? "E" : "A")};
      if (response == ABANDONED) fail("access abandoned without hresetn");
      if (!write && response == OKAY && value != old_value) begin
        fail($sformatf("read ended OKAY at a core reset %0d hclk cycles in with %h, not %h", k, value, old_value));
      end
      wait_core_ready(20, "after a core reset in an access");
      reg_read(DESCRIPTOR_ADDRESS + 12'(4 * index), value);
      if (write) begin
        if (response == OKAY && value != reset_valid(new_value)) begin
          fail($sformatf("write ended OKAY before a core reset %0d hclk cycles in, but the descriptor reads %h, not %h", k, value, reset_valid(new_value)));
        end
        if (response == ERROR && value != reset_valid(new_value) && value != reset_valid(old_value)) begin
          fail($sformatf("write ended ERROR at a core reset %0d hclk cycles in, descriptor reads %h (old %h, new %h)", k, value, old_value, new_value));
        end
      end else begin
        if (value != reset_valid(old_value)) fail("read at a core reset changed the descriptor");
      end

      // a stale request executed late would overwrite this value
      new_value = random_word();
      write_descriptor(index, new_value);
      repeat (6) @(posedge hclk);
      reg_expect(DESCRIPTOR_ADDRESS + 12'(4 * index), new_value, $sformatf("rewrite after a core reset %0d cycles in", k));
      index = index + 1;
      write_descriptor(index, random_word());
    end
    if (write) $display("reset_core: write of %0d hclk cycles, outcome by reset cycle (O okay, E error) %s", length, outcomes);
    else $display("reset_core: read of %0d hclk cycles, outcome by reset cycle (O okay, E error) %s", length, outcomes);
  endtask

  task automatic test_reset_core();
    bit [31:0] value;
    int response;
    int polls;
    mayfly_job job;

    // from mid-traffic, twice, with checks of the ports in reset
    traffic_then_core_reset(random_range(100, 600), 0);
    wait_core_ready(20, "core reset in traffic");
    fresh_jobs("fresh jobs after a core reset");
    traffic_then_core_reset(random_range(20, 90), 1);
    wait_core_ready(20, "core reset in traffic");
    reg_expect(DESCRIPTOR_ADDRESS + 12'(4 * 6), descriptor(0, 1, 4'hf, 16'h0606), "descriptor write refused in a core reset");
    fresh_jobs("fresh jobs after a second core reset");
    reg_expect(ERROR_ADDRESS, 0, "no error bit after a core reset");

    // a core reset clears the core registers but not the descriptor table
    reg_write(IRQ_ENABLE_ADDRESS, 3);
    write_descriptor(12, descriptor(0, 0, 0, 0));
    job = listed_job(16'h000c, '{1}, '{1});
    submit(job);
    wait_drain(500, "error before a core reset");
    wait_idle(10, "error before a core reset");
    expect_errors(2'b10, 16'h000c, "error before a core reset");
    wait_irq(1, "irq before a core reset");
    core_reset_pulse();
    wait_irq(0, "irq after a core reset");
    wait_core_ready(20, "core reset clears registers");
    reg_expect(ERROR_ADDRESS, 0, "ERROR after a core reset");
    reg_expect(ERROR_TAG_ADDRESS, 0, "ERROR_TAG after a core reset");
    reg_expect(IRQ_ENABLE_ADDRESS, 0, "IRQ_ENABLE after a core reset");
    reg_expect(DESCRIPTOR_ADDRESS + 12'(4 * 12), descriptor(0, 0, 0, 0), "descriptor kept across a core reset");

    // across every cycle of a descriptor write and read
    sweep_core_reset(1);
    sweep_core_reset(0);

    // an access in the first hclk cycle after the reset ends
    for (int k = 0; k < 2; k++) begin
      write_descriptor(20, 32'h00000000);
      @(posedge hclk);
      #(random_range(100, 2400) * 0.001);
      core_reset_pulse();
      if (k == 0) begin
        ahb_write(DESCRIPTOR_ADDRESS + 80, 32'h11111111, response, 3'b010, 1);
        if (response != ERROR) fail("descriptor write in the first cycle after a core reset not ERROR");
      end else begin
        ahb_read(IRQ_ENABLE_ADDRESS, value, response, 3'b010, 1);
        if (response != ERROR) fail("register read in the first cycle after a core reset not ERROR");
      end
      polls = 0;
      forever begin
        ahb_read(RESET_STATUS_ADDRESS, value, response);
        if (value == 1) break;
        ahb_read(DESCRIPTOR_ADDRESS + 80, value, response);
        if (response != ERROR) fail("core access before core_ready not ERROR");
        polls++;
        if (polls > 4) fail("core_ready late after a core reset");
      end
      reg_expect(DESCRIPTOR_ADDRESS + 80, 32'h00000000, "write refused before core_ready");
      write_descriptor(20, 32'h22222222);
      reg_expect(DESCRIPTOR_ADDRESS + 80, 32'h22222222, "write after core_ready");
    end

    // an access whose core side is already in reset while the hclk side still sees the core ready
    core_reset_before_access(1);
    core_reset_before_access(0);

    scan_mode_reset();
    fresh_jobs("fresh jobs after the sweeps");
  endtask

  // The core reset is asserted on the core falling edge that makes core_ready fall between 2.5 and 5 ns
  // before the address phase. The core is then in reset when the access starts, while the hclk side,
  // two stages behind, still sees it ready at the transfer's first edge.
  task automatic core_reset_before_access(bit write);
    bit [31:0] old_value;
    bit [31:0] value;
    int response;
    int index;
    realtime edge_time;
    index = 30 + write;
    write_descriptor(index, random_word());
    old_value = descriptors[index];
    @(posedge hclk);
    edge_time = $realtime;
    do @(negedge core_clk); while ($realtime < edge_time + 1.0);
    fork
      core_reset_pulse();
    join_none
    hclk_cycles(2);
    if (write) ahb_write(DESCRIPTOR_ADDRESS + 12'(4 * index), ~old_value, response, 3'b010, 1);
    else ahb_read(DESCRIPTOR_ADDRESS + 12'(4 * index), value, response, 3'b010, 1);
    if (response != ERROR) fail($sformatf("%s that starts with the core in reset ended %0d", write ? "write" : "read", response));
    wait (core_rst_n === 1'b1);
    wait_core_ready(20, "reset before an access");
    reg_expect(DESCRIPTOR_ADDRESS + 12'(4 * index), reset_valid(old_value), "access refused by a core reset");
  endtask

  // scan_mode takes the core reset from the pin, so the core enters reset on the first edge, not the third
  task automatic scan_mode_reset();
    port_checks = 0;
    scan_mode = 1;
    @(posedge core_clk);
    #(0.1);
    if (s_a_tready !== 1'b1 || s_b_tready !== 1'b1) fail("operand ports not ready before a reset in scan mode");
    core_rst_n = 0;
    flush_traffic();
    model.core_reset();
    for (int k = 0; k < 128; k++) begin
      descriptor_known[k] = 0;
      descriptors[k][0] = 0;
    end
    @(posedge core_clk);
    #(0.1);
    if (s_a_tready !== 1'b0 || s_b_tready !== 1'b0) fail("scan_mode did not take the core reset straight from the pin");
    #(CORE_RESET_CYCLES * period_ns);
    core_rst_n = 1;
    memory_test = 0;
    stream_flush = 0;
    checking = 1;

    // back to the synchronizer only once it has released as well
    repeat (4) @(posedge core_clk);
    scan_mode = 0;
    wait_core_ready(20, "core reset in scan mode");
    port_checks = 1;
  endtask

  task automatic sweep_ahb_reset(bit write);
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    int response;
    int index;
    string outcomes;
    index = 60;
    outcomes = "";
    write_descriptor(index, random_word());
    for (int k = 0; k <= 8; k++) begin
      old_value = descriptors[index];
      new_value = random_word();
      fork
        begin
          if (write) ahb_write(DESCRIPTOR_ADDRESS + 12'(4 * index), new_value, response);
          else ahb_read(DESCRIPTOR_ADDRESS + 12'(4 * index), value, response);
        end
        begin
          @(posedge hclk);
          repeat (k) @(posedge hclk);
          ahb_reset_pulse();
        end
      join
      outcomes = {outcomes, response == OKAY ? "O" : (response == ERROR ? "E" : "A")};
      if (response == OKAY && !write && value != old_value) fail($sformatf("read ended OKAY before hresetn with %h, not %h", value, old_value));
      reg_read(DESCRIPTOR_ADDRESS + 12'(4 * index), value);
      if (write && response == OKAY && value != new_value) fail("write ended OKAY before hresetn did not take effect");
      if (write && value != new_value && value != old_value) fail($sformatf("descriptor reads %h after a write cut by hresetn", value));
      if (!write && value != old_value) fail("read cut by hresetn changed the descriptor");
      new_value = random_word();
      write_descriptor(index, new_value);
      repeat (6) @(posedge hclk);
      reg_expect(DESCRIPTOR_ADDRESS + 12'(4 * index), new_value, $sformatf("rewrite after hresetn %0d cycles in", k));
      index++;
      write_descriptor(index, random_word());
    end
    if (write) $display("reset_ahb: write, outcome by reset cycle (O okay, A abandoned) %s", outcomes);
    else $display("reset_ahb: read, outcome by reset cycle (O okay, A abandoned) %s", outcomes);
  endtask

  task automatic test_reset_ahb();
    mayfly_job job;
    int response;
    bit [31:0] value;

    // operand traffic runs on through an hclk reset, and irq returns
    write_descriptor(6, descriptor(1, 1, 4'hf, 16'h0606));
    write_descriptor(13, descriptor(0, 0, 0, 0));
    reg_write(IRQ_ENABLE_ADDRESS, 2);
    job = listed_job(16'h000d, '{5}, '{5});
    submit(job);
    wait_drain(500, "bad descriptor before hresetn");
    wait_idle(10, "bad descriptor before hresetn");
    expect_errors(2'b10, 16'h000d, "bad descriptor before hresetn");
    wait_irq(1, "irq before hresetn");
    gap_percent = 20;
    ready_percent = 60;
    for (int k = 0; k < 6; k++) submit(random_job(16'h0006), 1);
    repeat (random_range(50, 300)) @(posedge core_clk);
    @(posedge hclk);
    ahb_reset_pulse();
    wait_irq(1, "irq after hresetn");
    reg_expect(IRQ_ENABLE_ADDRESS, 2, "IRQ_ENABLE kept across hresetn");
    expect_errors(2'b10, 16'h000d, "ERROR kept across hresetn");
    wait_drain(30000, "traffic across hresetn");
    reg_write(ERROR_ADDRESS, 3);
    wait_irq(0, "irq cleared");
    gap_percent = 0;
    ready_percent = 100;

    // across every cycle of a write and a read
    sweep_ahb_reset(1);
    sweep_ahb_reset(0);

    // accesses in the first, second and third address phase after hresetn rises
    for (int k = 0; k < 3; k++) begin
      @(posedge hclk);
      ahb_reset_pulse();
      if (k > 0) hclk_cycles(k);
      ahb_write(DESCRIPTOR_ADDRESS + 12'(4 * (90 + k)), 32'hc0de0000 + k, response, 3'b010, 1);
      if (response != OKAY) fail($sformatf("descriptor write %0d cycles after hresetn rose ended %0d", k, response));
      descriptors[90 + k] = 32'hc0de0000 + k;
      reg_expect(DESCRIPTOR_ADDRESS + 12'(4 * (90 + k)), 32'hc0de0000 + k, "descriptor written just after hresetn");
      @(posedge hclk);
      ahb_reset_pulse();
      if (k > 0) hclk_cycles(k);
      ahb_write(IRQ_ENABLE_ADDRESS, 32'h1 + k % 2, response, 3'b010, 1);
      if (response != OKAY) fail("IRQ_ENABLE write just after hresetn not OKAY");
      reg_expect(IRQ_ENABLE_ADDRESS, 32'h1 + k % 2, "IRQ_ENABLE written just after hresetn");
      @(posedge hclk);
      ahb_reset_pulse();
      if (k > 0) hclk_cycles(k);
      ahb_read(ID_ADDRESS, value, response, 3'b010, 1);
      if (response != OKAY || value != ID_VALUE) fail("ID read just after hresetn");
    end
    reg_write(IRQ_ENABLE_ADDRESS, 0);
    fresh_jobs("jobs after hresetn");
  endtask

  task automatic test_reset_both();
    int response;
    bit [31:0] value;
    for (int round = 0; round < 6; round++) begin
      write_descriptor(6, descriptor(1, 1, 4'hf, 16'h0606));
      write_descriptor(7, descriptor(1, 0, 4'h3, 16'h0707));
      gap_percent = random_range(0, 50);
      ready_percent = random_range(30, 100);
      for (int k = 0; k < 3; k++) submit(random_job(16'h0006 + 16'(random_range(0, 1))), 1);
      fork
        begin
          if (round % 2 == 0) begin
            ahb_write(DESCRIPTOR_ADDRESS + 12'(4 * (100 + round)), random_word(), response);
          end else begin
            ahb_read(DESCRIPTOR_ADDRESS + 12'(4 * 6), value, response);
          end
        end
        begin
          repeat (random_range(0, 400)) @(posedge core_clk);
          @(posedge hclk);
          #(random_range(50, 2400) * 0.001);
          fork
            core_reset_pulse();
            ahb_reset_pulse();
          join
        end
      join
      wait_core_ready(20, "both resets");
      reg_expect(ERROR_ADDRESS, 0, "ERROR after both resets");
      reg_expect(STATUS_ADDRESS, 1, "STATUS after both resets");
      fresh_jobs($sformatf("jobs after both resets, round %0d", round));
    end
  endtask

  task automatic start_bist_watch();
    bist_ready_seen = -1.0;
    bist_watch = 1;
  endtask

  // a status read that starts while the run is busy proves the ports were not ready until then
  task automatic wait_bist_end(realtime start, string what, bit [41:0] failing = '0);
    bit [31:0] value;
    realtime asked;
    realtime last_busy;
    last_busy = start;
    forever begin
      asked = $realtime;
      reg_read(STATUS_ADDRESS, value);
      if (value[1] == 0) break;
      last_busy = asked;
      if ($realtime - start > 4000 * period_ns) fail($sformatf("%s: BIST busy after 4,000 cycles", what));
    end
    bist_watch = 0;
    memory_test = 0;
    $display("bist: %s busy for at most %0d core cycles", what, int'(($realtime - start) / period_ns));
    if (last_busy == start) fail($sformatf("%s: bist_busy never seen", what));
    if (bist_ready_seen >= 0 && bist_ready_seen < last_busy) fail($sformatf("%s: operand ready high at %0.3f ns while the BIST ran", what, bist_ready_seen));
    reg_expect(BIST_STATUS_ADDRESS, failing == 0 ? 3 : 1, what);
    reg_expect(BIST_FAIL_LOW_ADDRESS, failing[31:0], what);
    reg_expect(BIST_FAIL_HIGH_ADDRESS, {22'b0, failing[41:32]}, what);
    for (int k = 0; k < 128; k++) begin
      descriptor_known[k] = 0;
      descriptors[k][0] = 0;
    end
  endtask

  task automatic run_bist(string what, bit [41:0] failing = '0);
    realtime start;
    reg_write(BIST_CONTROL_ADDRESS, 1);
    start = $realtime;
    start_bist_watch();
    wait_bist_end(start, what, failing);
  endtask

  task automatic test_bist();
    mayfly_job list[$];
    int response;
    bit [31:0] value;
    realtime start;
    longint taken;

    run_bist("first BIST");

    // a second start while a run is busy is refused
    reg_write(BIST_CONTROL_ADDRESS, 1);
    start = $realtime;
    start_bist_watch();
    reg_expect(BIST_STATUS_ADDRESS, 0, "BIST_STATUS cleared by a start");
    ahb_write(BIST_CONTROL_ADDRESS, 1, response);
    if (response != ERROR) fail("BIST start during a run not ERROR");
    ahb_write(DESCRIPTOR_ADDRESS + 12, 32'h1, response);
    if (response != ERROR) fail("descriptor write during a run not ERROR");
    ahb_read(DESCRIPTOR_ADDRESS + 12, value, response);
    if (response != ERROR) fail("descriptor read during a run not ERROR");
    wait_bist_end(start, "second BIST");

    // descriptors are undefined after a run: an invalid one must drop its job
    write_descriptor(3, descriptor(0, 1, 4'hf, 16'h3333));
    write_descriptor(4, descriptor(1, 1, 4'hf, 16'h4444));
    list.push_back(dense_job(16'h0003, 0, 300));
    list.push_back(dense_job(16'h0004, 0, 300));
    run_jobs(list, 3000, "jobs after BIST");
    wait_idle(10, "jobs after BIST");
    expect_errors(2'b10, 16'h0003, "stale descriptor after BIST");
    reg_write(ERROR_ADDRESS, 3);

    // a start while a job is in flight is refused and the job completes
    list.delete();
    list.push_back(dense_job(16'h0004, 0, 3000));
    taken = stream_taken[0];
    foreach (list[k]) submit(list[k]);
    while (stream_taken[0] == taken) @(posedge core_clk);
    ahb_write(BIST_CONTROL_ADDRESS, 1, response);
    if (response != ERROR) fail("BIST start with a job in flight not ERROR");
    wait_drain(5000, "job beside a refused BIST start");
    reg_expect(BIST_STATUS_ADDRESS, 3, "status kept after a refused start");
    write_descriptor(4, descriptor(1, 0, 4'h2, 16'h4444));
    list.delete();
    list.push_back(dense_job(16'h0004, 500, 600));
    run_jobs(list, 3000, "job after a refused BIST start");

    // a core reset clears the BIST status
    core_reset_pulse();
    wait_core_ready(20, "core reset after BIST");
    reg_expect(BIST_STATUS_ADDRESS, 0, "BIST_STATUS after a core reset");

    // a core reset in mid-run stops it, and the start, the last access before it, is not repeated after it
    reg_write(BIST_CONTROL_ADDRESS, 1);
    repeat (random_range(100, 1500)) @(posedge core_clk);
    #(random_range(1, 800) * 0.001);
    core_reset_pulse();
    wait_core_ready(20, "core reset in a BIST run");
    hclk_cycles(20);
    reg_expect(STATUS_ADDRESS, 1, "STATUS after a core reset in a BIST run");
    reg_expect(BIST_STATUS_ADDRESS, 0, "BIST_STATUS after a core reset in a BIST run");
    write_descriptor(4, descriptor(1, 1, 4'hc, 16'h4444));
    list.delete();
    list.push_back(dense_job(16'h0004, 3000, 900));
    run_jobs(list, 3000, "job after a core reset in a BIST run");
  endtask

  // intake

  // A at 16k to 16k+7 and B at 16k to 16k+3 and 16k+8 to 16k+11, four pairs of beats a window
  function automatic mayfly_job intersect_job(bit [15:0] tag, int unsigned first_window, int unsigned windows);
    int unsigned a_list[$];
    int unsigned b_list[$];
    for (int unsigned k = 4 * first_window; k < 4 * (first_window + windows); k++) begin
      for (int unsigned e = 0; e < 8; e++) a_list.push_back(16 * k + e);
      for (int unsigned e = 0; e < 4; e++) b_list.push_back(16 * k + e);
      for (int unsigned e = 8; e < 12; e++) b_list.push_back(16 * k + e);
    end
    return listed_job(tag, a_list, b_list);
  endfunction

  // no operand beat taken for this many cycles
  task automatic wait_intake_stall(int quiet_cycles, int most_cycles, string what);
    longint taken;
    int quiet;
    quiet = 0;
    for (int k = 0; k < most_cycles; k++) begin
      taken = stream_taken[0] + stream_taken[1];
      @(posedge core_clk);
      quiet = stream_taken[0] + stream_taken[1] == taken ? quiet + 1 : 0;
      if (quiet >= quiet_cycles) return;
    end
    fail($sformatf("%s: operand beats still taken after %0d cycles with the result port stalled", what, most_cycles));
  endtask

  // module variables, because a forked process sees copies of the task's own
  bit bursts_end = 0;
  bit bursts_ended = 0;

  task automatic test_queue_stall();
    write_descriptor(41, descriptor(1, 0, 4'hf, 16'h4141));
    write_descriptor(42, descriptor(1, 1, 4'hf, 16'h4242));
    write_descriptor(43, descriptor(1, 0, 4'h6, 16'h4343));
    gap_percent = 0;

    // result port held off while both streams run at the full feed
    ready_percent = 0;
    submit(intersect_job(16'h0029, 0, 160));
    submit(dense_job(16'h002a, 20000, 1500));
    submit(intersect_job(16'h002b, 600, 40));
    wait_intake_stall(100, 3000, "full feed");
    repeat (200) @(posedge core_clk);
    if (result_beats != 0) fail("result beat taken while m_r_tready was low");
    if (m_r_tvalid !== 1'b1) fail("no result beat waiting at the stalled port");
    $display("queue_stall: %0d A and %0d B beats taken before the intake stopped", stream_taken[0], stream_taken[1]);
    ready_percent = 100;
    wait_drain(20000, "release after a long stall");
    $display("queue_stall: drained at cycle %0d after the release", cycle);

    // a receiver that stops for hundreds of cycles at a time
    bursts_end = 0;
    bursts_ended = 0;
    fork
      begin
        while (!bursts_end) begin
          ready_percent = 0;
          repeat (random_range(100, 400)) @(posedge core_clk);
          ready_percent = 100;
          repeat (random_range(3, 60)) @(posedge core_clk);
        end
        bursts_ended = 1;
      end
    join_none
    submit(intersect_job(16'h002b, 10, 60));
    submit(random_job(16'h002a));
    submit(intersect_job(16'h0029, 200, 100));
    submit(dense_job(16'h0029, 100, 3000));
    submit(random_job(16'h002b));
    wait_drain(60000, "result port stalled in bursts");
    bursts_end = 1;
    wait (bursts_ended);
    ready_percent = 100;
  endtask

  // beats of eight elements, with a segment boundary before element e wherever bit e of the beat's pattern is set
  function automatic fiber_t cut_fiber(int unsigned patterns[$]);
    fiber_t fiber;
    element_t element;
    int unsigned coordinate;
    coordinate = random_range(0, 7);
    foreach (patterns[n]) begin
      for (int e = 0; e < 8; e++) begin
        if ((n > 0 || e > 0) && (patterns[n][e] || (e == 0 && (coordinate & 63) > 14))) begin
          coordinate = (((coordinate >> WINDOW_SHIFT) + 1 + (random_range(0, 3) == 0)) << WINDOW_SHIFT) + random_range(0, 7);
        end else if (n > 0 || e > 0) begin
          coordinate += random_range(1, 6);
        end
        element.coordinate = coordinate;
        element.value = random_word();
        fiber.push_back(element);
      end
    end
    return fiber;
  endfunction

  // B takes some of A's coordinates and some of its own, so that its beats cut elsewhere
  function automatic fiber_t partner_fiber(fiber_t fiber);
    fiber_t partner;
    element_t element;
    bit used [int unsigned];
    foreach (fiber[k]) begin
      if (random_range(0, 1) == 0) used[fiber[k].coordinate] = 1;
      if (random_range(0, 3) == 0 && fiber[k].coordinate < 65535) used[fiber[k].coordinate + 1] = 1;
    end
    foreach (used[c]) begin
      element.coordinate = c;
      element.value = random_word();
      partner.push_back(element);
    end
    return partner;
  endfunction

  task automatic test_segment_cuts();
    bit [3:0] masks [4] = '{4'hf, 4'h5, 4'h1, 4'he};
    int unsigned patterns[$];
    mayfly_job list[$];
    mayfly_job job;
    for (int k = 0; k < 8; k++) write_descriptor(64 + k, descriptor(1, k % 2, masks[k / 2], 16'h6400 + 16'(k)));

    // every pattern of boundaries in a beat: none, one in the lower or upper half, several, one at every element
    for (int half = 0; half < 2; half++) begin
      patterns.delete();
      for (int p = 0; p < 64; p++) patterns.push_back((64 * half + p) << 1);
      for (int k = 0; k < 8; k++) begin
        job = new_job(16'h0040 + 16'(k));
        job.a = cut_fiber(patterns);
        job.b = partner_fiber(job.a);
        if (k >= 4) begin
          fiber_t swap;
          swap = job.a;
          job.a = job.b;
          job.b = swap;
        end
        list.push_back(job);
      end
    end
    gap_percent = 0;
    ready_percent = 100;
    run_jobs(list, 40000, "segment boundaries inside beats");

    // beats of one to eight elements
    list.delete();
    for (int k = 0; k < 8; k++) begin
      job = new_job(16'h0040 + 16'(k));
      patterns.delete();
      for (int p = 0; p < 40; p++) patterns.push_back(random_range(0, 255) & 8'hfe);
      job.a = cut_fiber(patterns);
      job.b = partner_fiber(job.a);
      list.push_back(job);
    end
    run_jobs(list, 20000, "segment boundaries in partial beats", 1);
  endtask

  task automatic test_short_segments();
    bit [3:0] masks [4] = '{4'hf, 4'h1, 4'h3, 4'h7};
    mayfly_job list[$];
    mayfly_job job;
    int unsigned a_list[$];
    int unsigned b_list[$];
    int unsigned offset;
    for (int k = 0; k < 8; k++) write_descriptor(72 + k, descriptor(1, k % 2, masks[k / 2], 16'h7200 + 16'(k)));

    for (int k = 0; k < 8; k++) begin
      bit [15:0] tag;
      tag = 16'h0048 + 16'(k);

      // one element of A in even windows and one of B in odd windows
      a_list.delete();
      b_list.delete();
      for (int unsigned w = 0; w < 160; w++) begin
        if (w % 2 == 0) a_list.push_back(64 * w + random_range(0, 63));
        else b_list.push_back(64 * w + random_range(0, 63));
      end
      list.push_back(listed_job(tag, a_list, b_list));

      // one element of each operand in every window, at the same coordinate in half of them
      a_list.delete();
      b_list.delete();
      for (int unsigned w = 0; w < 160; w++) begin
        offset = random_range(0, 63);
        a_list.push_back(64 * w + offset);
        if (random_range(0, 1) == 0) b_list.push_back(64 * w + offset);
        else b_list.push_back(64 * w + (offset + random_range(1, 63)) % 64);
      end
      list.push_back(listed_job(tag, a_list, b_list));

      // whole windows of one operand while the other has none, then one element against a whole window
      a_list.delete();
      b_list.delete();
      for (int unsigned w = 0; w < 24; w++) begin
        offset = random_range(0, 63);
        for (int unsigned c = 0; c < 64; c++) begin
          case (w % 4)
            0: a_list.push_back(64 * w + c);
            1: b_list.push_back(64 * w + c);
            2: begin
              a_list.push_back(64 * w + c);
              if (c == offset) b_list.push_back(64 * w + c);
            end
            default: begin
              b_list.push_back(64 * w + c);
              if (c == offset) a_list.push_back(64 * w + c);
            end
          endcase
        end
      end
      list.push_back(listed_job(tag, a_list, b_list));
    end
    gap_percent = 0;
    ready_percent = 100;
    run_jobs(list, 40000, "short segments");
    ready_percent = 70;
    gap_percent = 10;
    foreach (list[k]) begin
      job = new_job(list[k].a_tag);
      job.a = list[k].a;
      job.b = list[k].b;
      submit(job, 1);
    end
    wait_drain(60000, "short segments in partial beats");
  endtask

  task automatic test_short_jobs();
    bit [3:0] masks [8] = '{4'h1, 4'h4, 4'h3, 4'ha, 4'h7, 4'hd, 4'hf, 4'h8};
    mayfly_job job;
    int unsigned low;
    int unsigned coordinate;
    for (int k = 0; k < 16; k++) write_descriptor(80 + k, descriptor(1, k % 2, masks[k / 2], 16'h8000 + 16'(k)));

    for (int round = 0; round < 2; round++) begin
      gap_percent = 0;
      ready_percent = round == 0 ? 100 : 60;
      for (int n = 0; n < 240; n++) begin
        job = new_job(16'h0050 + 16'(random_range(0, 15)));
        low = random_range(0, 65000);
        case (random_range(0, 5))
          // one beat each, in one or two windows
          0: begin
            job.a = mayfly_stimulus::sparse_fiber(low, low + 100, random_range(1, 8));
            job.b = mayfly_stimulus::sparse_fiber(low, low + 100, random_range(1, 8));
          end
          1: job.b = mayfly_stimulus::sparse_fiber(low, low + 20, random_range(1, 8));
          2: job.a = mayfly_stimulus::sparse_fiber(low, low + 20, random_range(1, 8));
          3: ;
          // one element each, at the same coordinate or not
          4: begin
            coordinate = low + random_range(0, 70);
            job.a = mayfly_stimulus::sparse_fiber(coordinate, coordinate, 1);
            if (random_range(0, 1) == 0) coordinate = low + random_range(0, 70);
            job.b = mayfly_stimulus::sparse_fiber(coordinate, coordinate, 1);
          end
          default: begin
            job.a = mayfly_stimulus::sparse_fiber(low, low, 1);
            job.b = mayfly_stimulus::sparse_fiber(low, low + 15, random_range(1, 8));
          end
        endcase
        submit(job, 1);
      end
      wait_drain(40000, $sformatf("short jobs back to back, m_r_tready %0d%%", ready_percent));
    end
    ready_percent = 100;
    reg_expect(ERROR_ADDRESS, 0, "short jobs set no error bit");
  endtask

  task automatic test_job_ends();
    mayfly_job list[$];
    mayfly_job job;
    write_descriptor(96, descriptor(1, 0, 4'hf, 16'h9696));
    write_descriptor(97, descriptor(1, 1, 4'h3, 16'h9797));
    write_descriptor(98, descriptor(1, 1, 4'hf, 16'h9898));

    // one fiber much longer than the other, so that tlast comes on A and B in different cycles
    for (int k = 0; k < 8; k++) begin
      job = new_job(16'h0060 + 16'(k % 3));
      job.a = mayfly_stimulus::dense_fiber(1000 * k, k % 2 == 0 ? 320 : 3);
      job.b = mayfly_stimulus::dense_fiber(1000 * k + 1, k % 2 == 0 ? 5 : 320);
      list.push_back(job);
    end
    gap_percent = 0;
    ready_percent = 100;
    run_jobs(list, 20000, "fibers of different lengths");

    // each stream held while the other runs ahead
    for (int held = 0; held < 2; held++) begin
      stream_pause[held] = 1;
      foreach (list[k]) begin
        job = new_job(list[k].a_tag);
        job.a = list[k].a;
        job.b = list[k].b;
        submit(job);
      end
      submit(random_job(16'h0062));
      repeat (400) @(posedge core_clk);
      stream_pause[held] = 0;
      wait_drain(20000, $sformatf("operand %s held", held == 0 ? "A" : "B"));
    end

    // uneven gaps on the two streams
    gap_percent = 40;
    ready_percent = 80;
    foreach (list[k]) begin
      job = new_job(list[k].a_tag);
      job.a = list[k].a;
      job.b = list[k].b;
      submit(job, 1);
    end
    wait_drain(30000, "uneven gaps");
    gap_percent = 0;
    ready_percent = 100;
  endtask

  task automatic test_reset_queues();
    mayfly_job list[$];
    for (int round = 0; round < 3; round++) begin
      write_descriptor(100, descriptor(1, 0, 4'hf, 16'ha0a0));
      write_descriptor(101, descriptor(1, 1, 4'h3, 16'ha1a1));
      gap_percent = 0;
      if (round < 2) begin
        // queues full behind a stalled result port
        ready_percent = 0;
        submit(intersect_job(16'h0064, 0, 200));
        submit(dense_job(16'h0065, 30000, 2000));
        wait_intake_stall(50, 1000, "queues before a core reset");
        repeat (random_range(0, 30)) @(posedge core_clk);
      end else begin
        // queues moving at the full feed
        ready_percent = 100;
        submit(intersect_job(16'h0064, 0, 300));
        repeat (random_range(50, 400)) @(posedge core_clk);
      end
      #(random_range(1, 800) * 0.001);
      core_reset_pulse();
      ready_percent = 100;
      wait_core_ready(20, "core reset with full queues");
      reg_expect(STATUS_ADDRESS, 1, "STATUS after a core reset with full queues");
      write_descriptor(100, descriptor(1, 0, 4'hf, 16'ha0a0));
      write_descriptor(101, descriptor(1, 1, 4'h3, 16'ha1a1));
      list.delete();
      list.push_back(intersect_job(16'h0064, 50, 40));
      list.push_back(dense_job(16'h0065, 100, 700));
      list.push_back(random_job(16'h0064));
      run_jobs(list, 10000, $sformatf("jobs after a core reset with full queues, round %0d", round));
    end
    reg_expect(ERROR_ADDRESS, 0, "no error bit after core resets with full queues");
  endtask

  task automatic test_bist_busy();
    mayfly_job list[$];
    int response;
    longint taken;
    write_descriptor(102, descriptor(1, 1, 4'hf, 16'ha2a2));
    write_descriptor(103, descriptor(1, 0, 4'hf, 16'ha3a3));

    // refused while operand beats are in flight
    taken = stream_taken[0];
    submit(dense_job(16'h0066, 0, 4000));
    submit(intersect_job(16'h0067, 100, 30));
    while (stream_taken[0] == taken) @(posedge core_clk);
    repeat (random_range(0, 100)) @(posedge core_clk);
    ahb_write(BIST_CONTROL_ADDRESS, 1, response);
    if (response != ERROR) fail("BIST start with operand beats in flight not ERROR");
    wait_drain(10000, "jobs beside a refused BIST start");

    // refused while a result waits at a stalled port
    ready_percent = 0;
    submit(listed_job(16'h0066, '{4, 90, 91}, '{4, 91, 92}));
    while (stream_queue[0].size() > 0 || stream_queue[1].size() > 0 || stream_valid[0] || stream_valid[1]) @(posedge core_clk);
    repeat (60) @(posedge core_clk);
    if (m_r_tvalid !== 1'b1) fail("no result waiting at the stalled port");
    reg_expect(STATUS_ADDRESS, 0, "STATUS with a result waiting");
    ahb_write(BIST_CONTROL_ADDRESS, 1, response);
    if (response != ERROR) fail("BIST start with a result waiting not ERROR");
    ready_percent = 100;
    wait_drain(2000, "result after a refused BIST start");
    wait_idle(10, "refused BIST starts");
    reg_expect(BIST_STATUS_ADDRESS, 0, "no BIST run after refused starts");

    // accepted once the unit has drained, and every macro passes after the traffic
    run_bist("BIST after traffic");
    write_descriptor(102, descriptor(1, 1, 4'hf, 16'ha2a2));
    write_descriptor(103, descriptor(1, 0, 4'h5, 16'ha3a3));
    list.push_back(dense_job(16'h0066, 5000, 600));
    list.push_back(intersect_job(16'h0067, 300, 20));
    run_jobs(list, 10000, "jobs after a BIST run");
  endtask

  task automatic test_dense_window_rate();
    mayfly_job job;
    int windows;
    windows = 256;
    write_descriptor(104, descriptor(1, 0, 4'hf, 16'ha4a4));
    job = new_job(16'h0068);
    job.a = mayfly_stimulus::dense_fiber(0, 64 * windows);
    for (int k = 0; k < job.a.size(); k += 2) begin
      element_t element;
      element.coordinate = job.a[k].coordinate;
      element.value = random_word();
      job.b.push_back(element);
    end
    gap_percent = 0;
    ready_percent = 100;
    submit(job);
    wait_drain(30000, "dense windows");
    $display("dense_window_rate: %0d windows of 64 A and 32 B elements, %0d results from cycle %0d to %0d", windows, result_count,
             first_result_cycle, last_result_cycle);
    $display("FIGURE dense_window_results_per_cycle %0.4f", real'(result_count) / real'(last_result_cycle - first_result_cycle + 1));
  endtask

  // a descriptor not written since the last core reset or BIST run drops its job with an error
  task automatic stale_descriptor_job(int stale, int fresh, bit [3:0] lanes, string what);
    mayfly_job list[$];
    mayfly_job job;
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    write_descriptor(fresh, descriptor(1, 0, lanes, 16'hc000 + 16'(fresh)));
    job = dense_job(16'(stale), 200, 700);
    submit(job, 0, 1);
    list.push_back(listed_job(16'(fresh), '{3, 9, 130, 700, 701}, '{9, 130, 131, 700, 701}));
    list.push_back(dense_job(16'(fresh), 4000, 300));
    run_jobs(list, 5000, what);
    wait_idle(20, what);
    expect_errors(2'b10, 16'(stale), what);
    wait_irq(1, what);
    reg_write(ERROR_ADDRESS, 32'h3);
    wait_irq(0, what);
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
  endtask

  task automatic test_descriptor_valid();
    mayfly_job list[$];

    stale_descriptor_job(37, 38, 4'hf, "descriptor never written");

    // in use before a core reset
    write_descriptor(33, descriptor(1, 0, 4'hf, 16'h2121));
    write_descriptor(34, descriptor(1, 1, 4'h6, 16'h2222));
    list.push_back(dense_job(16'h0021, 0, 500));
    list.push_back(listed_job(16'h0022, '{5, 70, 200}, '{6, 70, 300}));
    run_jobs(list, 3000, "jobs before a core reset");
    core_reset_pulse();
    wait_core_ready(20, "core reset");
    stale_descriptor_job(33, 35, 4'h5, "descriptor written before a core reset");
    stale_descriptor_job(34, 36, 4'h8, "union descriptor written before a core reset");

    // in use before a BIST run
    write_descriptor(40, descriptor(1, 1, 4'hf, 16'h2828));
    list.delete();
    list.push_back(dense_job(16'h0028, 0, 300));
    run_jobs(list, 3000, "job before a BIST run");
    wait_idle(10, "job before a BIST run");
    run_bist("BIST before a stale descriptor");
    stale_descriptor_job(40, 41, 4'h3, "descriptor written before a BIST run");
  endtask

  // fault injection: the memory models stick bits of the macros that +stuck_at_0 and +stuck_at_1 name

  // a part names an instance when its pieces between '*' appear in the path in their order, as in the models
  function automatic bit in_order(string path, string part);
    int from;
    int piece_start;
    string piece;
    from = 0;
    piece_start = 0;
    for (int i = 0; i <= part.len(); i++) begin
      if (i == part.len() || part[i] == 8'h2a) begin
        piece = part.substr(piece_start, i - 1);
        piece_start = i + 1;
        if (piece.len() > 0) begin
          int found;
          found = -1;
          for (int k = from; found < 0 && k + piece.len() <= path.len(); k++) begin
            if (path.substr(k, k + piece.len() - 1) == piece) found = k;
          end
          if (found < 0) return 0;
          from = found + piece.len();
        end
      end
    end
    return 1;
  endfunction

  function automatic bit path_listed(string path, string parts);
    string part;
    int start;
    start = 0;
    for (int i = 0; i <= parts.len(); i++) begin
      if (i == parts.len() || parts[i] == ",") begin
        part = parts.substr(start, i - 1);
        start = i + 1;
        if (part.len() > 0 && in_order(path, part)) return 1;
      end
    end
    return 0;
  endfunction

  // instance of the macro behind each BIST fail bit
  function automatic string macro_path(int index);
    int lane;
    int slot;
    if (index == 0) return "mayfly_sju_tb.dut.u_descriptor_ram.u_macro";
    if (index < 6) return $sformatf("mayfly_sju_tb.dut.u_staging_ram%0d.u_macro", index - 1);
    lane = (index - 6) / 9;
    slot = (index - 6) % 9;
    if (slot == 0) return $sformatf("mayfly_sju_tb.dut.u_lane%0d.u_mask_ring.u_mask_ram.u_macro", lane);
    if (slot < 5) return $sformatf("mayfly_sju_tb.dut.u_lane%0d.u_bank_a%0d.u_macro", lane, slot - 1);
    return $sformatf("mayfly_sju_tb.dut.u_lane%0d.u_bank_b%0d.u_macro", lane, slot - 5);
  endfunction

  task automatic test_bist_stuck();
    string zero_parts;
    string one_parts;
    bit [41:0] failing;
    bit [3:0] clean;
    mayfly_job list[$];
    zero_parts = "";
    one_parts = "";
    void'($value$plusargs("stuck_at_0=%s", zero_parts));
    void'($value$plusargs("stuck_at_1=%s", one_parts));
    failing = '0;
    for (int m = 0; m < 42; m++) failing[m] = path_listed(macro_path(m), zero_parts) || path_listed(macro_path(m), one_parts);
    if (failing == 0) fail("no macro named by +stuck_at_0 or +stuck_at_1");

    // value banks with a stuck bit would corrupt results, so the jobs keep to the other lanes
    clean = 4'hf;
    for (int lane = 0; lane < 4; lane++) begin
      if (failing[7 + 9 * lane +: 8] != 0) clean[lane] = 0;
    end
    if (!clean[0]) fail("the test needs lane 0's value banks free of faults");
    $display("bist_stuck: expected fail bits %h, jobs on lanes %b", failing, clean);

    // a stuck descriptor word reads as valid for lane 0 unless the valid flops hold it off
    stale_descriptor_job(110, 111, clean, "descriptor never written, with stuck bits");

    // every clean lane holds data when the run starts
    list.push_back(dense_job(16'h006f, 0, 3000));
    list.push_back(intersect_job(16'h006f, 100, 40));
    run_jobs(list, 10000, "jobs before a failing BIST run");
    wait_idle(10, "jobs before a failing BIST run");
    run_bist("BIST with stuck bits", failing);
    stale_descriptor_job(111, 112, clean, "descriptor written before a failing BIST run");
  endtask

  // watchdog
  real watchdog_ns = 80000.0;
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail("watchdog");
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("jobs=%d", job_count));
    initial_reset();
    case (test)
      "workload": test_workload();
      "intersect_rate": test_intersect_rate();
      "sparse": test_sparse();
      "empty_tags": test_empty_tags();
      "framing": test_framing();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
      "bist": test_bist();
      "descriptor_valid": test_descriptor_valid();
      "queue_stall": test_queue_stall();
      "segment_cuts": test_segment_cuts();
      "short_segments": test_short_segments();
      "short_jobs": test_short_jobs();
      "job_ends": test_job_ends();
      "reset_queues": test_reset_queues();
      "bist_busy": test_bist_busy();
      "dense_window_rate": test_dense_window_rate();
      "bist_stuck": test_bist_stuck();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_drain(100000, "end of test");
    repeat (20) @(posedge core_clk);
    if (m_r_tvalid !== 1'b0) fail("result beat left after the last expected one");
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
