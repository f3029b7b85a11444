MAYFLY-SJU specification
========================

MAYFLY-SJU is the sparse stream join unit of a sparse tensor accelerator. It is built in ASAP7 at 1.125 GHz as four hardened join lanes (``mayfly_lane``, instances ``u_lane0`` to ``u_lane3``) around a top level (``mayfly_sju``) that holds the register file, the dispatcher, the output merge and the port strips. What is seen at the ports is defined in the interface reference (``interface.rst``). This page describes how the unit produces it.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``WINDOW``
     - 64
     - coordinates in a window, allowed 64 to 128
   * - ``WINDOWS_PER_SEGMENT``
     - 4
     - most windows that a lane takes as one segment (256 coordinates)
   * - ``LANES``
     - 4
     - join lanes
   * - ``LANE_SCAN_CHAINS``
     - 8
     - scan chains in each lane
   * - ``TOP_SCAN_CHAINS``
     - 16
     - scan chains of the top's own registers (15 ``core_clk``, 1 ``hclk``)

The parameters live in ``mayfly_pkg`` and are never overridden per instance. A window is ``WINDOW`` aligned coordinates, so its index is ``coordinate >> log2(WINDOW)``. A lane accepts a segment of up to four aligned windows (``coordinate >> (log2(WINDOW) + 2)`` common to all its elements). The dispatcher cuts every segment at window boundaries, so each segment it sends is one window, and segment boundaries are common to A and B. The dispatcher's segment width is therefore a local parameter of its own files and not ``WINDOWS_PER_SEGMENT``, which the lane uses.

Internal interfaces
-------------------

Every lane output comes from a register, and every lane input is registered inside the lane before use, except ``out_ready``.

Lane ports (``mayfly_lane``):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the top, active low, registered once in the lane
   * - ``scan_en``
     - in
     - 1
     - scan enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - lane scan chains (outputs tied low in RTL, stitched by the flow)
   * - ``in_a_valid``, ``in_a_ready``
     - in, out
     - 1
     - operand A half-beat handshake, ``in_a_ready`` from a register
   * - ``in_a_data``
     - in
     - 192
     - four elements, element k in bits 48k+47:48k as {value[31:0], coordinate[15:0]}
   * - ``in_a_keep``
     - in
     - 4
     - element k present; present elements are 0 to n-1
   * - ``in_a_end``
     - in
     - 1
     - last A transfer of the segment; may carry no element (keep 0)
   * - ``in_union``
     - in
     - 1
     - segment operation, valid with every A transfer
   * - ``in_b_valid``, ``in_b_ready``, ``in_b_data``, ``in_b_keep``, ``in_b_end``
     - as A
     - as A
     - operand B half-beats
   * - ``out_valid``
     - out
     - 1
     - result beat valid, from the lane output register
   * - ``out_ready``
     - in
     - 1
     - merge takes the beat; drives the output register's hold enable directly
   * - ``out_data``
     - out
     - 320
     - four results in the result format (result j in bits 80j+79:80j)
   * - ``out_keep``
     - out
     - 4
     - result j present, results 0 to n-1
   * - ``out_end``
     - out
     - 1
     - last beat of the segment; may hold no result (keep 0)
   * - ``bist_start``
     - in
     - 1
     - level from the top's BIST controller; a rising edge starts the lane engine
   * - ``bist_done``
     - out
     - 1
     - engine finished since the last start
   * - ``bist_fail``
     - out
     - 9
     - [0] mask memory, [4:1] A banks 0 to 3, [8:5] B banks 0 to 3

A segment reaches a lane as a sequence of A transfers ending with ``in_a_end`` and a sequence of B transfers ending with ``in_b_end``. Each transfer holds up to four elements of one segment. The dispatcher sends a segment's elements in coordinate order, and it sends every segment that holds an element of either fiber, so a segment always has at least one A and one B transfer. A lane accepts the first transfer of a segment only while it holds fewer than two segments. A segment is held from its first accepted transfer until its end beat is taken by the merge.

Every segment leaves the lane as result beats followed by, or ending with, one beat whose ``out_end`` is high. A window's matches leave in groups of four from the lowest coordinate, one beat a group, so a beat never spans two windows.

Shared wrappers:

.. list-table::
   :header-rows: 1

   * - module
     - ports
   * - ``mayfly_clock_gate``
     - ``clk``, ``enable``, ``scan_en``, ``gated_clk``: one ``ICGx1_ASAP7_75t_R``
   * - ``mayfly_sync``
     - ``clk``, ``d``, ``q``: two-stage synchronizer, parameter ``WIDTH``, no reset
   * - ``mayfly_value_bank``
     - wraps ``fakeram7_256x32``; see the memory table
   * - ``mayfly_mask_ram``
     - wraps ``fakeram7_64x256``
   * - ``mayfly_descriptor_ram``
     - wraps ``fakeram7_128x64``
   * - ``mayfly_staging_ram``
     - wraps ``fakeregfile_128x64``

Memory wrappers take a functional port and a BIST port and select the BIST port while ``bist_active`` is high:

.. list-table::
   :header-rows: 1

   * - wrapper
     - functional ports
     - BIST ports
   * - single port (256x32, 64x256, 128x64)
     - ``clk``, ``enable``, ``write``, ``address``, ``write_data``, ``read_data``
     - ``bist_active``, ``bist_enable``, ``bist_write``, ``bist_address``, ``bist_write_data``
   * - two port (staging)
     - ``clk``, ``write_enable``, ``write_address``, ``write_data``, ``read_enable``, ``read_address``, ``read_data``
     - ``bist_active``, ``bist_write_enable``, ``bist_write_address``, ``bist_write_data``, ``bist_read_enable``, ``bist_read_address``

Read data is valid in the cycle after the read. While ``enable`` (or ``read_enable``) is low the read data holds. A write returns the old word on ``read_data``, and the design never uses it.

The descriptor table's upper 32 bits are written with zero and not read by the function.

``mayfly_descriptor_ram`` also takes ``rst_n``. Because the macro holds no defined value after power-up or a BIST run, the wrapper keeps each descriptor's valid bit in a flop beside the macro. The 128 flops are cleared by the core reset and in every cycle in which ``bist_active`` is high. A functional write loads the addressed flop from bit 0 of the written word. A functional read loads the addressed flop into a read register, which replaces bit 0 of ``read_data`` from the next cycle on, so the dispatcher's valid check and a register-file read both see the flop in the same cycle as the rest of the word. While ``bist_active`` is high, ``read_data`` is the macro's own word, so the march test still covers bit 0 of the macro.

Data flow
---------

Operand beats enter the ingress registers in the west port strip, beside the operand pins. Each ingress checks ``tkeep``, counts the present elements and passes one tag a beat across the west lane column to the dispatcher in the spine. The dispatcher reads the job's descriptor, cuts the job into segments of one window and sends each segment, four elements a cycle per operand, to one lane of the job's lane mask. Two lanes take segments at once, so the dispatcher takes up to eight elements a cycle per operand and holds the part of a segment that its lane has not yet taken in a transfer queue. It records the lane of every segment in an order FIFO and, once the segment has been cut, whether it was the job's last.

In the lane, the converter turns the two half-beat streams into one mask entry per window that holds an element (the A and B occupancy masks) and writes the values in order into four banks per operand. The mask ring keeps the entries in one 64x256 SRAM. The join combines the masks (AND for an intersection, OR for a union), takes prefix popcounts of both masks and runs the window loop, which retires the four lowest matches a cycle. The gather turns each match into A and B value indices, reads the banks and defers any slot whose bank is busy. The packer emits one result beat for each loop group and ends every segment with an end beat.

The merge takes beats from the lane that the head of the order FIFO names until that segment's end beat, drops empty end beats that do not end a job, and sets ``tlast`` on the job's last beat. Beats pass the staging FIFO (five 128x64 two-port SRAMs, 128 beats) while it is empty and are held in it when the egress stalls. The egress, a two-entry buffer in the east port strip, drives the result pins.

Segments
--------

A segment is the 64 coordinates of one window (``coordinate >> 6`` at ``WINDOW`` 64). Segment boundaries are the same for A and B, so a segment holds all elements of both fibers in its coordinate range and can be joined alone. A segment that holds no element of either fiber is skipped. A job whose two fibers are empty goes to no lane and is recorded as a null entry, for which the merge sends one zero-keep ``tlast`` beat.

The lane accepts segments of up to four aligned windows and delimits them by the end transfers alone, so a one-window segment is a case of its normal operation and the lane is unchanged. A lane holds at most two segments: one that it ingests and one that it joins. With one-window segments, a lane therefore never holds more than two windows, and its mask ring passes every window through its bypass and output registers: the ring writes a window to its memory only when three are already waiting. The mask memory is still written and read by BIST, and the bench's runs show no functional store, so the ring's memory path carries no traffic in this configuration. Each operand's value banks hold 1,024 values and a segment has at most 64 values per operand, so the banks never overwrite a value that has not been read. Each SRAM row holds a window's A mask in bits 63:0 and its B mask in bits 191:128, so at ``WINDOW`` 64 half of each 256-bit row is written and tested but not read.

Intake
~~~~~~

The dispatcher works in two stages for each operand.

The cutter takes the head beat of the operand's feed, a queue of four beats, and cuts it into transfers of up to four elements of one segment. Each transfer starts at the beat's cursor and ends at the middle or the end of the beat, at the beat's last kept element, or before an element of another segment. Its elements are moved down to slots 0 and up, and ``keep`` marks them from slot 0. In a cycle the cutter writes the transfer at the cursor and, when that transfer ends at the middle of the beat without a segment change and the beat goes on, also the transfer of the upper half. A beat that lies in one segment therefore leaves in one cycle. A beat that crosses a segment boundary takes one cycle for each transfer, because the cutter works on one segment at a time.

A transfer that ends at the end of a beat ends its segment when the beat carries ``tlast`` or when the next beat's first element lies in another segment, so the cutter writes it only once the next beat is in the feed. The feed's ready is a register that grants a beat in the following cycle, so it is asserted while the occupancy plus the beat that it has already granted is below four. With four entries, the head beat and the one after it are both present at the start of every cycle at the full feed, and a beat leaves every cycle. With three, the ready falls every third cycle and the ports run at two thirds of the feed.

The cutter opens the lowest segment present at either head, gives it the next lane of the job's lane mask and the next sequence number, writes the order FIFO entry, and closes the segment once each operand has written its end. An operand with no element in the segment writes an empty end transfer (``keep`` all zero). Job start, the descriptor checks and the dropping of a bad job's fibers are as in a one-stage dispatcher: a dropped fiber's beats leave the feed and write nothing. A job's descriptor is read while its first A beat waits at the ingress, so up to five jobs (four in the feed and one at the ingress) can wait for their start, and the queue of read descriptors holds eight.

Segments alternate between two transfer queues per operand, even and odd by their sequence number, so one queue holds the remainder of one segment while the other fills with the next. Each queue holds eight transfers in two banks that take alternate transfers, so a bank is written at most once and read at most once a cycle. A bank is a head register and three entries behind it. Every transfer is written into an entry and moves to the head register when the head is empty or leaves, so a transfer written into an empty bank reaches the head a cycle later, and the head has two cycles to refill between reads. The queue's head is the head register of the bank whose turn it is to be read. The cutter steers the first transfer of a cycle to the bank whose turn it is to be written and the second to the other bank, once for both queues of the operand. A queue entry holds 172 bits:

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - value and offset in the window of each of the four elements
     - 4 x (32 + 6)
   * - window index, once for the four elements
     - 10
   * - ``keep``
     - 4
   * - end flag and union flag
     - 2
   * - the segment's lane and its sequence number modulo four
     - 4

The cutter writes a transfer only when the queue it needs has two free entries at the start of the cycle.

There are no lane output registers at the top. The queue heads drive the lane ports directly. Lane ``l`` receives the head of the even or the odd queue, whichever targets it, with each coordinate rebuilt from the window index and the element's offset. Its valid is decoded from the two heads' lane and sequence fields and the current-segment state, which are all registers, and the lane registers every input before use. A head leaves when its valid is high and its lane's ready, a lane register, is high.

The oldest segment that has not yet sent its end transfer for the operand is the current segment. The queue that holds it sends freely. The other queue sends only when the current queue's head is present and its own head belongs to the segment after the current one and to a different lane. A segment therefore reaches its lane only after every earlier segment of that lane has sent its end, and the two queues never drive one lane in the same cycle. When the current segment sends its end, the next segment becomes current, or the one after it when the next has already sent its end.

A core reset empties the feeds and the queues, closes any open segment, and sets the sequence counter and each operand's current segment to 0. BIST starts only while the unit is idle, so it always finds the queues empty.

Bank sharing
------------

Each value is written once and read at most once through a single-port bank. The converter writes four consecutive value indices a cycle per operand, one in each bank, and its writes win. A read on a bank that is written in the same cycle does not happen and the gather repeats it. A lane that ingests and joins at the same time therefore moves at most two values a cycle per operand, and the rotation of segments over the lanes keeps the unit at four results a cycle.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``core_clk``
     - 888.9 ps
     - 10 ns
     - lanes, dispatcher, merge, BIST, streams
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite register file

The clocks are asynchronous. Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes. Setup is timed at SS (0.63 V, 100 C) with 5% on-chip variation on cells and nets, and hold at SS and FF. The SRAM macros have typical timing views only, so they carry 10% derates, and every figure that rests on their timing is an estimate.

In ``shift`` both clocks run at 100 MHz from their own ports, and ``scan_en`` and ``scan_mode`` are held at 1. Chains never mix the two domains.

Crossings between the domains:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - register request
     - ``hclk``
     - ``core_clk``
     - two-stage synchronizer
   * - address, write flag, write data
     - ``hclk``
     - ``core_clk``
     - held while the request is high, qualified by the synchronized request
   * - register acknowledge
     - ``core_clk``
     - ``hclk``
     - two-stage synchronizer
   * - read data and error flag
     - ``core_clk``
     - ``hclk``
     - held while the acknowledge is high, qualified by the synchronized acknowledge
   * - core ready (reset state)
     - ``core_clk``
     - ``hclk``
     - two-stage synchronizer
   * - interrupt level
     - ``core_clk``
     - ``hclk``
     - two-stage synchronizer
   * - ``core_rst_n``
     - port
     - ``core_clk``
     - two-stage synchronizer on both edges, bypassed by ``scan_mode``

Every crossing runs from a register to a synchronizer or a qualified register and is bounded to one ``core_clk`` period (888.9 ps) in the SDC.

The lane's tree is its own. Each memory's clock pin has a buffer of its own beside it, driven from the nearest leaf of the ungated tree, and the clock gates are the SLVT twins of the RTL's cells, whose enable setup is about 35 ps at SS. The lane's handshake inputs (``in_a_valid``, ``in_b_valid``, ``out_ready``) feed its clock gates, whose clock arrives a gated subtree ahead of the registers, so they are budgeted 40% of the period outside the lane, and every other lane port 60%. The top drives ``out_ready`` from the merge's own flops, and the valids and data of each lane's inputs from its operand's transfer queue heads through a selection decoded from flops, so each is a flop, a few gates and the wire to the pin.

At the top, each port strip's registers form one branch, and the strips, the lanes' clock pins and the memories' clock pins are fed from the clock port, each through a buffer in a row 20 um above the die's edge, one where the feed turns from the spine and one at the branch or pin, with a repeater every 60 um on each leg. A feed of buffers scales from SS to FF as the tree does, where a leg of bare wire was balanced at SS and came 40 ps late at FF. The earlier strip's feed is delayed until both strips arrive together, because the port registers of both must stand within 44.4 ps of their common mean. The rest of the tree is held back until it is no earlier than the strips at SS. Before the tree is built, each of the 42 clock gates of the feeds, the transfer queues and the merge is split into copies with the same clock, enable and test enable, one for each group of at most 24 of its registers by place, standing at the group's centre (544 gates in all), since a gate over some 260 registers spread across the spine gave them a subtree of four levels and its enable lost that subtree. The tree builder balances the gates' clock pins with the flops that it clocks directly, so the flops behind the gates still arrive a gated subtree (60 to 150 ps at SS) later. Each leaf's directly clocked flops are therefore moved behind a chain of delay buffers, about 18 ps each at SS, until they come within 15 ps of the gated flops' mean; the gates stay on the leaf, and their enables have the subtree's latency less of the cycle. Each lane's feed is delayed until its clock pin arrives at the registers' mean less the lane's own latency as its view gives it (254.0 ps at SS), and each memory's until it arrives 40 ps ahead of the registers' mean, because the memories' inputs need 50 ps of hold and their read data leaves late.

Resets
------

``core_rst_n`` passes through two plain flops on both edges, so assertion as well as release reaches every core flop as a timed synchronous reset on one ``core_clk`` edge. An asynchronous assertion would reach the reset gates of different flops on different edges, so a write enable could be captured while its address was already cleared. ``scan_mode`` selects the port instead of the synchronizer, so the reset is controllable in test. Each lane registers its reset input once more. Every core flop with a reset uses it synchronously, because ASAP7 scan flops have no asynchronous reset. The core reset clears the descriptor valid flops but not the descriptor macro.

``hresetn`` can be asserted at any time and is released synchronously to ``hclk`` by the AHB-Lite system. Its assertion passes two plain flops (``u_regfile.u_hresetn_sync``) before it reaches the ``hclk`` domain's flops, so they all enter reset on one edge, for the same reason as the core reset. The domain's reset is the port or the synchronizer's output, so the release reaches every flop directly, as a timed input, and a transfer in the first address phase after release meets flops that are already out of reset. The launch decision and the request's payload come from flops only, so the request flop and the payload flops load on one edge. The address phase is held in flops at its edge, the write data at the first edge of the data phase. A request is launched only while the synchronizer's output is high, and a write only from the fourth edge after its address phase, when that output shows ``hresetn`` high at the edge after the one that sampled its data. The wait is counted by a counter that no bus input loads: it is cleared while no request is pending and counts the edges after ``launch_pending`` rises, and the write data is sampled when it reads 0. A fall inside an edge's capture window leaves each flop that samples the bus free to take the old or the new value on its own, so the decision whether a write waits, and how long, rests on no such flop. A manager enters reset with ``hresetn`` and may then drive other values, so an assertion at or before any edge that sampled a write's address, write flag or data has reached the synchronizer's output before the write could launch, and the write is abandoned. A read changes nothing and launches from the first edge after its address phase; its write flag is held in the flop that chooses the wait, so an assertion that corrupts the flag gives either a read or a write that waits.

The crossing's address, write flag and write data registers have no reset. They load only when a new request is launched, after the acknowledge has been seen low, and hold until the acknowledge has been seen low again. A reset of the ``hclk`` domain therefore never changes them while the core captures them.

The core side executes a request once, on the synchronized request with its own acknowledge low, and after its own reset it accepts a request only once it has seen the request low. The ``hclk`` side issues a new request only after it has seen the acknowledge low, and ends an access with ERROR while it sees the core in reset. A write executed by the core in the cycles before a core reset can still end ERROR, so the interface leaves its effect open.

The minimum reset lengths in the interface reference cover these paths:

.. list-table::
   :header-rows: 1

   * - reset
     - path it must clear
     - cycles
   * - ``core_rst_n``
     - synchronizer (2), lane reset register (1), core ready to ``hclk`` (2 ``hclk``, about 6 ``core_clk``), withdrawal of the request and its acknowledge (about 8 ``core_clk``)
     - 24 ``core_clk``
   * - ``hresetn``
     - assertion synchronizer (2 ``hclk``, and 1 for a fall at an edge), request low through the core synchronizer (2 ``core_clk``), acknowledge low back through the ``hclk`` synchronizer (2 ``hclk``)
     - 10 ``hclk``

Memory BIST
-----------

Every macro sits behind a wrapper that selects a BIST port while its BIST is active. One engine at the top tests the descriptor table and, in parallel, the five staging memories. Each lane has one engine for its eight value banks in parallel and one for its mask memory. All engines run March C- (six elements, 10 operations a word) with solid backgrounds. The 256-word value banks set the run time at about 2,600 cycles. The register file starts a run only while the unit is idle, holds the operand ports not ready while it runs, and collects one fail bit per macro. The run clears every descriptor valid flop, so a job after the run finds its descriptor not valid until software writes it again.

Design for test
---------------

Every flop except the synchronizer stages is a scan flop, in chains of at most 1,000 flops, each chain in one clock domain. Each lane has eight chains on its own scan ports, which the top connects straight to its own ports. The top's own registers form fifteen ``core_clk`` chains and one ``hclk`` chain. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``mayfly_clock_gate``, with ``scan_en`` on their test enable. No chain ends on a synchronizer's first stage.

Pipeline and latency
--------------------

The latency limit counts register edges from the cycle in which a window's masks are read to the cycle in which its first result beat is valid at the result port. Without contention the count is 12 against a limit of 13:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - 1
     - mask memory output (or the bypass register)
     - mask ring
   * - 2
     - entry register
     - join
   * - 3
     - block counts and rank-class prefix
     - join
   * - 4
     - window loop
     - join
   * - 5
     - group register
     - join
   * - 6
     - value ranks of the group
     - join
   * - 7
     - bank address
     - gather
   * - 8
     - bank data
     - gather
   * - 9
     - lane output register
     - packer
   * - 10
     - merge input
     - merge
   * - 11
     - merge or bypass output
     - merge
   * - 12
     - egress entry, driving the pins
     - egress

The SRAM's clock-to-output time (218 ps typical) leaves too little of the cycle for a popcount, so the entry is registered before counting. A plain find-first-four and clear over 64 or 128 bits does not fit one cycle at SS, so the prefix stage gives each match its rank modulo four. The window loop keeps one remaining mask for each rank class and clears the lowest bit of each class in a cycle, which retires exactly the four lowest matches. The loop is the only loop-carried path of the join. A bank conflict or a converter write stalls the loop through a registered signal, and the deferred slots are read in later cycles while the group still leaves as one beat.

The lane's output queue holds up to four beats (the output register and three more), because a beat takes four cycles from its first bank read to the return of its credit. That depth keeps four results a cycle through a dense union.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - figure
     - case
     - goal
     - measured
   * - ``results_per_cycle``
     - dense unions of 1, 2, 8 and 512 windows, four lanes
     - at least 3.98
     - 3.9914
   * - ``intersect_results_per_cycle``
     - intersection at the full feed, 512 windows, four lanes
     - at least 3.98
     - 3.9844
   * - ``dense_window_results_per_cycle``
     - 256 windows of 64 A elements and 32 B elements at the even coordinates
     - none
     - 2.6451

The figures were measured on the RTL with ``scripts/run_bench.sh`` (its default runs). The latency test (``scripts/run_bench.sh --latency``) gives 12 cycles against the limit of 13.

A dense union keeps a lane's four banks per operand busy with writes while it ingests, so a lane starts joining a segment only after it has taken all of it. Every segment of a dense job is one window of 16 transfers per operand, which the lane takes in 16 cycles and joins in 16, so two lanes in the job's mask are enough to sustain four results a cycle over a long job. The workload's only gaps are 16 cycles inside its two-window job and 2 at the start of its eight-window job.

The intake needs eight elements a cycle per operand when a segment gives fewer results than it has elements. The case that sets it is an intersection with A at 16k to 16k+7 and B at 16k to 16k+3 and 16k+8 to 16k+11: each pair of beats gives four results. A one-window segment then holds 32 elements per operand, eight transfers, and 16 results. It arrives in four cycles, while its lane takes nine (eight transfers and the converter's close cycle). The next segment arrives in the following four cycles and goes to the next lane through the other queue, so two lanes take a segment each at any time and the ports stay ready. This needs all four lanes in the job's mask, because a lane cannot read its banks while it ingests and holds at most two segments. A cycle model of the intake gives about 3.1 results a cycle with three lanes and 2.1 with two.

The queue depth follows from that case. A segment of n transfers is written at two a cycle and read at one from the cycle after its first write, so its queue holds k transfers at the start of its k-th write cycle (2(k - 1) written and k - 2 read), and the write needs two free entries then. The segment is therefore taken at the full feed while n/2 is at most the depth less two. The intersection's eight transfers need a depth of six. The queues hold eight, so that a lane that takes no transfer for up to two cycles does not stall the ports, and any segment of up to twelve transfers per operand (48 elements) arrives at the full feed. A denser window is taken at six to eight elements a cycle. A window of 64 elements of A and 32 matching elements of B at the window's lower 32 coordinates gives 32 results and takes about ten cycles instead of eight, or 3.2 results a cycle for such windows alone. With B at the even coordinates, the A value indices of a group fall in two banks, so every group takes two read cycles in the lane and the rate falls to the 2.6451 in the table.

The segment length is one window because the queue depth grows with it: at four windows the intersection's segment holds 32 transfers per operand and each queue would need 18 entries. It cannot be shorter, because a lane holds at most two segments until the merge has taken their end beats. Four lanes then hold eight segments, which must cover the time from a segment's first transfer at its lane to its end beat at the merge. For the intersection that is 31 cycles: two input registers, eight transfers, the close cycle, the join, eight cycles in which the segment four later, which reaches the same lane, blocks the bank reads with its writes, the remaining groups and the end beat. Eight one-window segments of the intersection hold 128 results, 32 cycles of output, so the two-segment limit leaves about one cycle of slack at this rate. The same blocking stops the output for eight cycles after the first result beat, which the figure above includes. Half-window segments would hold only 16 cycles of output.

One-window segments cost rate on sparse fibers. When A and B share one element in every window, every window is a segment, and the eight segments that the lanes can hold limit the unit to about 0.62 results a cycle in a cycle model of the intake, where segments of four windows gave 1.00 (one window per beat). Windows with up to four matches lose in the same way. This is a known limit of the design.

The four queues hold 32 entries of 172 bits, and the feeds' fourth entries add two beats of 427 bits. With the deeper job queue, the intake adds 6,152 flops to the top. The top's synthesized netlist grows from 28,153 to 50,568 cells and its cell area, macros included, from 5,476 to 8,768 um2 (Yosys, before scan insertion), and the floorplan's areas below are those of this netlist.

Floorplan
---------

Areas come from the synthesized netlists, with every flop counted as a scan flop. The lane's outline follows from its area at 47% utilization, and the top's spine and port strips from the top's area at 52%. The lane's figures are those of run 04, the top's those of run 13, after the full-rate intake.

.. list-table::
   :header-rows: 1

   * - item
     - lane
     - top
   * - cells after synthesis
     - 28,300
     - 50,568
   * - flops
     - 4,921
     - 12,498
   * - standard cell area with scan flops
     - 3,959 um2
     - 7,958 um2
   * - macro area
     - 4,365 um2 (one 64x256, eight 256x32)
     - 1,766 um2 (one 128x64, five two-port 128x64)
   * - placement area at the target utilization
     - 17,711 um2 (175.39 x 100.98 um core)
     - 18,733 um2 (spine and port strips)

The lane's die adds 1.08 um on each side to its core (177.77 x 103.14 um). Along the top's width, the west port strip (8.05 um), a routing corridor (5.02 um), a lane, a spine corridor (5.02 um), the spine (60.75 um), a spine corridor (5.02 um), a lane, a routing corridor (5.02 um) and the east port strip (6.05 um) give 450.47 um. Along its height, the south margin (16.13 um), a lane, the channel (11.87 um), a lane and the north margin (16.01 um) give 250.29 um. The die is 450.47 x 250.29 um (112,748 um2), 1.80 to 1, and the top starts at 51.9% in the spine and strips. The die's area is frozen, and at 52% the spine takes the width that the corridors gave up, so the aspect stays at 1.80: a die of 1.7 to 1 at that area is 7.5 um taller, which the margins would take as routing, and 12.7 um narrower, which the spine cannot give.

The spine's memories stand in three rows: the descriptor table beside one staging memory at the die's south edge, two staging memories back to back below an 80 um band about the channel, which is left to the merge, and two back to back at the die's north edge. A lane's pins run up its spine-facing edge, results from 5.6 to 47.4 um, operand B from 48.9 to 73.9 um and operand A from 74.9 to 100.0 um of its height, and a memory blocks M1 to M4, so the spine's wires to the pins at a memory's height pass over it on M6 or go round it. Above the band, the upper pair would stand at the north lanes' result and operand B pins; at the north edge it meets only the top 16 um of their operand A pins. The lower pair still spans the south lanes' results and operand B.

Crossing plan
~~~~~~~~~~~~~

Signals cross a lane column only in its channel and its north and south margins (the bands), on M2, M4 and M6, where a micron of height holds about 64 tracks. Each band is planned at 30 crossings a micron of height, about half of them, which leaves the rest to the band's own repeater wiring and to the top's other nets.

.. list-table::
   :header-rows: 1

   * - column
     - bus
     - band
     - crossings (run 13)
   * - west
     - operand A (ingress A to the dispatcher)
     - north margin (15.7 um, 471 tracks), and the upper half of the channel
     - 254 in the north margin
   * - west
     - operand B (ingress B to the dispatcher)
     - south margin (15.8 um, 474 tracks), and the lower half of the channel
     - 241 in the south margin
   * - west
     - both, and the handshakes back to the strip
     - channel (11.87 um, 356 tracks, half to each operand)
     - 337
   * - east
     - results (merge to egress)
     - channel, overflow to the margins
     - 316 in the channel, 39 in the south margin, 3 in the north margin

Each operand's ingress has a fence in its own half of the west strip, beside its pins (A in the north half, B in the south half), so the climb from a strip register to its band stays inside that half and no corner gathers a whole bus. A net goes to the band that costs it the least climb, within the band's share; in the west column each bus gets half of the channel, so the channel cannot take one bus whole and send the other's entire climb to a margin. Run 12 placed 416 operand A crossings in the north margin this way, and its west strip's north corner overflowed.

Every crossing is a chain of four buffers at its band's height: a launch buffer in the corridor on the driver's side, a repeater at each of two stations over the column, at a third and two thirds of the lane's width, and a landing buffer in the corridor on the far side. The spans are about 60 um, where a ``BUFx4`` meets the 320 ps slew limit at SS with room for the detour to its row; run 12 left 200 um spans to driver sizing and read 770 ps. A station is a box of rows 5 um wide and the band's height, so a band's 30 crossings a micron (about 0.1 um2 of buffer each) fill it to about 60%. The stations and the corridor corners that hold the launch and landing buffers are the only rows in the bands; everything else in the bands and corridors is a hard placement blockage. Stations are not part of the utilization area, and their buffers are not counted in it.

The corridors carry routing only. They are 5 um wide: the bands' launch and landing stations fill their ends, and the climb to the bands runs on M3, M5 and M7 over the strips as well. With 12 um corridors and no stations, run 12 overflowed by 305 in the west strip's north corner; with the plan above on run 12's netlist the global route had no overflow and setup at global route was -152 ps before repair (run 13's record gives both).

Inside the lane, from the outer edge toward the spine: the mask memory flush with the outer edge, the join with its prefix networks, the eight value banks in four columns (A banks to the north, B banks to the south) with the gather crossbar between them, and the converter, packer and all 756 signal pins on the spine-facing edge. Global placement sees a density cap of 50% over the join and the crossbar, which are wire-bound under the densest straps. The east column is mirrored (MY), so both columns face the spine.

Power grid and IR budget
------------------------

The lane's grid runs M1 and M2 rails to M5 straps at a 2.7 um pitch and M6 straps at a 5.4 um pitch, and its M6 straps are its supply pins. The top owns the M8 and M9 straps at a pitch of 6 um or less per rail and reaches the lanes' M6 straps by vias through M7. VDD and VSS bumps alternate on a 50 um array, and the IR sources are points on every M9 strap of a rail under each of its 16 um bump pads.

The limit is 3% per rail at 1.25 times the peak workload's power, which is 2.4% at the workload's own power, at which sign-off measures. The drops of the two levels add, so the budget is shared as 0.4% in the lanes and 2.0% at the top. An early estimate on the top's floorplan grid, with vectorless activity, the SRAM power estimates and each lane at its estimated power, reads 2.10% on VDD and 2.24% on VSS at that power (2.62% and 2.80% at 1.25 times), above the top's share. These are estimates, and the grid is not final.
