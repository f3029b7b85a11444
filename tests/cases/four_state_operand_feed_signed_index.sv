module mayfly_operand_feed
  import mayfly_pkg::*;
(
  input  logic                                          core_clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  input  logic                                          in_valid,
  output logic                                          in_ready,
  output logic                                          in_taken,
  input  logic [2*HALF_BEAT_ELEMENTS*ELEMENT_WIDTH-1:0] in_elements,
  input  logic [3:0]                                    in_count,
  input  logic                                          in_last,
  input  logic [TAG_WIDTH-1:0]                          in_tag,

  output logic                                          present,
  output logic                                          available,
  output logic [WINDOW_INDEX_WIDTH-1:0]                 segment,
  output logic                                          last,
  output logic                                          empty,
  output logic                                          segment_end,
  output logic [HALF_BEAT_ELEMENTS-1:0]                 keep,
  output logic [TAG_WIDTH-1:0]                          tag,
  output logic [HALF_BEAT_ELEMENTS*ELEMENT_WIDTH-1:0]   data,
  input  logic                                          consume,

  output logic                                          pair,
  output logic                                          upper_available,
  output logic                                          upper_last,
  output logic                                          upper_end,
  output logic [HALF_BEAT_ELEMENTS-1:0]                 upper_keep,
  output logic [HALF_BEAT_ELEMENTS*ELEMENT_WIDTH-1:0]   upper_data,
  input  logic                                          consume_upper,

  output logic                                          busy
);

  localparam int BEAT_ELEMENTS = 2 * HALF_BEAT_ELEMENTS;
  localparam int ENTRIES = 4;
  localparam int SEGMENT_SHIFT = WINDOW_BITS;
  localparam int SEGMENT_WIDTH = COORD_WIDTH - SEGMENT_SHIFT;
  localparam int OFFSET_WIDTH = $clog2(HALF_BEAT_ELEMENTS);
  localparam int CURSOR_WIDTH = $clog2(BEAT_ELEMENTS);
  localparam int OCCUPANCY_WIDTH = $clog2(ENTRIES + 1);

  // one transfer: cursor after it, whether it ends the beat, whether the
  // segment changes right after it inside the beat, and its keep
  typedef struct packed {
    logic [CURSOR_WIDTH-1:0]       next;
    logic                          beat_end;
    logic                          change;
    logic [HALF_BEAT_ELEMENTS-1:0] keep;
  } split_t;

  // limit[p] marks positions at or past the count, change[p] a segment change
  // before element p (element 0 against the previous beat), and opening is
  // the split of the beat's first transfer
  typedef struct packed {
    logic [BEAT_ELEMENTS-1:0][ELEMENT_WIDTH-1:0] elements;
    logic                                        empty;
    logic                                        last;
    logic [TAG_WIDTH-1:0]                        tag;
    logic [BEAT_ELEMENTS:1]                      limit;
    logic [BEAT_ELEMENTS-1:0]                    change;
    split_t                                      opening;
  } beat_t;

  function automatic logic [SEGMENT_WIDTH-1:0] segment_of(input logic [ELEMENT_WIDTH-1:0] element);
    return element[COORD_WIDTH-1:SEGMENT_SHIFT];
  endfunction

  // transfer from the cursor up to the half end, the beat end or a segment change
  function automatic split_t split_at(input logic empty_beat,
                                      input logic [BEAT_ELEMENTS:1] limit,
                                      input logic [BEAT_ELEMENTS-1:0] change,
                                      input logic [CURSOR_WIDTH-1:0] cursor);
    split_t                  result;
    logic                    half;
    logic [OFFSET_WIDTH-1:0] offset;
    logic                    found;
    logic [OFFSET_WIDTH:0]   local_end;
    logic [OFFSET_WIDTH:0]   size;
    logic [HALF_BEAT_ELEMENTS-1:0] keep_bits;
    {half, offset} = cursor;
    found = 1'b0;
    local_end = (OFFSET_WIDTH+1)'(HALF_BEAT_ELEMENTS);
    // signed index: for the upper half 8 becomes 4'sb1000, which is -8 and outside limit[8:1]
    result.beat_end = empty_beat || limit[(CURSOR_WIDTH+1)'(HALF_BEAT_ELEMENTS * int'(half) + HALF_BEAT_ELEMENTS)];
    result.change = !half && change[HALF_BEAT_ELEMENTS];
    for (int i = 1; i < HALF_BEAT_ELEMENTS; i++)
      if (i > int'(offset) && !found && (limit[{half, OFFSET_WIDTH'(i)}] || change[{half, OFFSET_WIDTH'(i)}])) begin
        found = 1'b1;
        local_end = (OFFSET_WIDTH+1)'(i);
        result.beat_end = empty_beat || limit[{half, OFFSET_WIDTH'(i)}];
        result.change = change[{half, OFFSET_WIDTH'(i)}];
      end
    result.next = {half, {OFFSET_WIDTH{1'b0}}} + CURSOR_WIDTH'(local_end);
    size = local_end - {1'b0, offset};
    for (int j = 0; j < HALF_BEAT_ELEMENTS; j++)
      keep_bits[j] = !empty_beat && (OFFSET_WIDTH+1)'(j) < size;
    result.keep = keep_bits;
    return result;
  endfunction

  beat_t                                            entry [ENTRIES];
  beat_t                                            source [ENTRIES];
  beat_t                                            incoming;
  logic [OCCUPANCY_WIDTH-1:0]                       occupancy;
  logic                                             ready_previous;
  logic [CURSOR_WIDTH-1:0]                          cursor;
  split_t                                           current;
  split_t                                           current_next;
  split_t                                           leaving;
  split_t                                           after_current;
  split_t                                           after_upper;
  split_t                                           upper;
  logic [SEGMENT_WIDTH-1:0]                         head_segment;
  logic [SEGMENT_WIDTH-1:0]                         head_segment_next;
  logic [SEGMENT_WIDTH-1:0]                         last_segment;

  logic [BEAT_ELEMENTS-1:0][ELEMENT_WIDTH-1:0]      in_list;
  logic [BEAT_ELEMENTS-1:0][ELEMENT_WIDTH-1:0]      head_elements;
  logic [CURSOR_WIDTH-1:0]                          in_final;
  logic [BEAT_ELEMENTS:1]                           in_limit;
  logic [BEAT_ELEMENTS-1:0]                         in_change;
  logic                                             half;
  logic [OFFSET_WIDTH-1:0]                          offset;
  logic                                             need_next;
  logic                                             upper_need_next;
  logic                                             take_upper;
  logic                                             advance;
  logic                                             renew;
  logic [HALF_BEAT_ELEMENTS-1:0][ELEMENT_WIDTH-1:0] slots;
  logic                                             pop;
  logic [OCCUPANCY_WIDTH-1:0]                       occupancy_next;
  logic [ENTRIES-1:0]                               load;
  logic [ENTRIES-1:0]                               entry_clock;

  // incoming beat with its segment changes and splits
  assign in_list = in_elements;
  assign in_taken = in_valid && ready_previous;
  assign in_final = in_count[CURSOR_WIDTH-1:0] - 1'b1;

  always_comb begin
    for (int p = 1; p <= BEAT_ELEMENTS; p++)
      in_limit[p] = 4'(p) >= in_count;
    in_change[0] = segment_of(in_list[0]) != last_segment;
    for (int k = 1; k < BEAT_ELEMENTS; k++)
      in_change[k] = segment_of(in_list[k]) != segment_of(in_list[k-1]);
  end

  assign incoming.elements = in_list;
  assign incoming.empty = in_count == '0;
  assign incoming.last = in_last;
  assign incoming.tag = in_tag;
  assign incoming.limit = in_limit;
  assign incoming.change = in_change;
  assign incoming.opening = split_at(in_count == '0, in_limit, in_change, '0);

  // transfer at the cursor, prepared in the previous cycle
  // A transfer that ends the beat takes its end flag from the next beat, so
  // it waits for that beat unless this one is the fiber's last.
  assign {half, offset} = cursor;
  assign head_elements = entry[0].elements;
  assign need_next = current.beat_end && !entry[0].last;
  assign present = occupancy != '0;
  assign available = present && (!need_next || occupancy > OCCUPANCY_WIDTH'(1));
  assign segment = head_segment;
  assign last = entry[0].last && current.beat_end;
  assign empty = entry[0].empty;
  assign segment_end = current.beat_end ? (entry[0].last || entry[1].change[0]) : current.change;
  assign keep = current.keep;
  assign tag = entry[0].tag;

  // slot j takes element offset + j of the half, and slots past the half end are not kept
  always_comb begin
    for (int j = 0; j < HALF_BEAT_ELEMENTS; j++) begin
      slots[j] = head_elements[{half, OFFSET_WIDTH'(HALF_BEAT_ELEMENTS - 1)}];
      for (int o = 0; o < HALF_BEAT_ELEMENTS; o++)
        if (o + j < HALF_BEAT_ELEMENTS && offset == OFFSET_WIDTH'(o))
          slots[j] = head_elements[{half, OFFSET_WIDTH'(o + j)}];
    end
  end

  assign data = slots;

  // upper half in the same cycle, when the transfer at the cursor stops at
  // the middle of the beat inside one segment
  assign upper = split_at(entry[0].empty, entry[0].limit, entry[0].change, CURSOR_WIDTH'(HALF_BEAT_ELEMENTS));
  assign pair = current.next == CURSOR_WIDTH'(HALF_BEAT_ELEMENTS) && !current.change && !current.beat_end;
  assign upper_need_next = upper.beat_end && !entry[0].last;
  assign upper_available = !upper_need_next || occupancy > OCCUPANCY_WIDTH'(1);
  assign upper_last = entry[0].last && upper.beat_end;
  assign upper_end = upper.beat_end ? (entry[0].last || entry[1].change[0]) : upper.change;
  assign upper_keep = upper.keep;
  assign upper_data = head_elements[BEAT_ELEMENTS-1:HALF_BEAT_ELEMENTS];

  // beat queue with its head in entry 0. The pop comes late in the cycle, so
  // it selects between prepared terms.
  assign take_upper = consume && consume_upper;
  assign leaving = take_upper ? upper : current;
  assign pop = consume && leaving.beat_end;
  assign occupancy_next = occupancy - OCCUPANCY_WIDTH'(pop) + OCCUPANCY_WIDTH'(in_taken);

  // with an entry behind it, an entry only loads when the head pops, so the
  // shift source depends on the occupancy alone
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      source[i] = incoming;
      if (i < ENTRIES - 1 && occupancy > OCCUPANCY_WIDTH'(i + 1))
        source[i] = entry[i + 1];
      if (pop)
        load[i] = occupancy > OCCUPANCY_WIDTH'(i + 1) || (in_taken && occupancy == OCCUPANCY_WIDTH'(i + 1));
      else
        load[i] = in_taken && occupancy == OCCUPANCY_WIDTH'(i);
    end
  end

  // next transfer: further into the head beat, or the first of a new head
  assign advance = consume && !leaving.beat_end;
  assign renew = pop || occupancy == '0;
  assign after_current = split_at(entry[0].empty, entry[0].limit, entry[0].change, current.next);
  assign after_upper = split_at(entry[0].empty, entry[0].limit, entry[0].change, upper.next);

  always_comb begin
    if (advance) begin
      current_next = take_upper ? after_upper : after_current;
      head_segment_next = segment_of(head_elements[leaving.next]);
    end else if (renew) begin
      current_next = source[0].opening;
      head_segment_next = segment_of(source[0].elements[0]);
    end else begin
      current_next = current;
      head_segment_next = head_segment;
    end
  end

  // in_ready promises room for a beat in the next cycle, counting the beat
  // that the previous promise may still bring
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      ready_previous <= 1'b0;
      in_ready <= 1'b0;
      cursor <= '0;
    end else begin
      occupancy <= occupancy_next;
      ready_previous <= in_ready;
      in_ready <= (OCCUPANCY_WIDTH+1)'(occupancy_next) + (OCCUPANCY_WIDTH+1)'(in_ready) < (OCCUPANCY_WIDTH+1)'(ENTRIES);
      if (advance)
        cursor <= leaving.next;
      else if (renew)
        cursor <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    current <= current_next;
    head_segment <= head_segment_next;
    if (in_taken)
      last_segment <= segment_of(in_list[in_final]);
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : slot
    beat_t stored;

    mayfly_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i])
      stored <= source[i];

    assign entry[i] = stored;
  end

  // queue bounds
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && rst_n) begin
      assert (!in_taken || occupancy != OCCUPANCY_WIDTH'(ENTRIES) || pop);
      assert (!consume || available);
      assert (!consume_upper || (consume && pair && upper_available));
    end
  end

  assign busy = present;

endmodule
