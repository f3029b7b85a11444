MAYFLY-SJU interface
====================

MAYFLY-SJU joins pairs of sparse fibers. Operand A and operand B fibers arrive on two AXI4-Stream subordinate ports, and the intersection or the union of their coordinates leaves on one AXI4-Stream manager port, each result carrying its coordinate and both values. Software sets up job descriptors, reads status and runs the memory BIST through an AHB-Lite subordinate. This page is the reference for everything that can be seen at the ports.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - core clock, 1.125 GHz (888.9 ps)
   * - ``core_rst_n``
     - in
     - core reset, active low, may change at any time
   * - ``hclk``
     - in
     - AHB-Lite clock, 400 MHz (2.5 ns), asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - AHB-Lite reset, active low, asserted at any time and released synchronously to ``hclk``

``hclk`` may stop between transfers. Both domains keep their state, the next access is served normally, and ``irq`` follows ``ERROR`` within four ``hclk`` cycles after ``hclk`` restarts.

``core_rst_n`` is synchronized to ``core_clk`` on both edges, so the core domain enters and leaves reset on a ``core_clk`` edge three cycles after the port changes. ``core_clk`` must run while ``core_rst_n`` is low. The minimum low time is 24 ``core_clk`` cycles, which is longer than three ``hclk`` periods and covers the synchronizer, the reset pipeline into the lanes and the report of the reset state to the ``hclk`` domain.

The assertion of ``hresetn`` is synchronized to ``hclk``, so the ``hclk`` domain enters reset on the third or fourth ``hclk`` edge after the port falls. Its release is taken directly, so the domain leaves reset on the first ``hclk`` edge after the port rises. ``hclk`` must run while ``hresetn`` is low. The minimum low time is 10 ``hclk`` cycles (25 ns), which covers the synchronizer and the request handshake into the core domain.

Each reset acts on its own domain only. The other domain keeps running and keeps its state.

While the core domain is in reset, and until it has left reset, ``s_a_tready``, ``s_b_tready`` and ``m_r_tvalid`` are low, so no beat is taken or given. From three ``hclk`` cycles after the core enters reset until it has left reset:

- every AHB access to a core-domain register or descriptor ends with an ERROR response;
- ``RESET_STATUS.core_ready`` reads 0.

A core reset discards every job in flight, the results not yet sent, the error bits and the BIST state, and it clears the ``valid`` bit of every descriptor. The other descriptor fields keep their values. After the core leaves reset, the first operand beat is accepted in the cycle in which ``tready`` is first seen high, and ``RESET_STATUS.core_ready`` reads 1 within four ``hclk`` cycles.

While the ``hclk`` domain is in reset, ``hreadyout`` is high, ``hresp`` is OKAY and ``irq`` is low. An access whose address phase is in the first ``hclk`` cycle after ``hresetn`` rises is served normally, and a core-domain read there takes one more wait state.

Operand ports
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``s_a_tdata[511:0]``
     - in
     - eight operand A elements
   * - ``s_a_tkeep[63:0]``
     - in
     - byte qualifiers
   * - ``s_a_tlast``
     - in
     - last beat of a fiber
   * - ``s_a_tvalid``
     - in
     - beat valid
   * - ``s_a_tready``
     - out
     - beat accepted, driven from a register
   * - ``s_b_*``
     - as A
     - operand B

A beat is transferred in a ``core_clk`` cycle in which ``tvalid`` and ``tready`` are both high. The source must hold ``tdata``, ``tkeep`` and ``tlast`` while ``tvalid`` is high and ``tready`` is low.

Element i of a beat occupies ``tdata[64i+63:64i]``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - coordinate
   * - 47:16
     - value
   * - 63:48
     - fiber tag

Element i is present when ``tkeep[8i+7:8i]`` is all ones. In a beat that holds elements, the present elements are elements 0 to n-1 (n from 1 to 8), in strictly increasing coordinate order, and every coordinate of a fiber is greater than every coordinate of its earlier beats. ``tlast`` marks the last beat of a fiber. An empty fiber is a single beat with ``tlast`` high and ``tkeep`` equal to ``64'h00c0``, which keeps only the tag bytes of element 0. No other ``tkeep`` pattern is allowed.

The tag of a fiber is the tag field of element 0 of its first beat. The tag fields of later elements and beats are not read. Bits 6:0 of A's tag select the job's descriptor.

A job is one A fiber and one B fiber. Both streams present the fibers of successive jobs in the same order, so the n-th A fiber and the n-th B fiber form the n-th job. The two streams need not be aligned in time, and the unit takes each stream's beats as far as its buffering allows. A source must present each stream's beats without waiting for transfers on the other stream, because the unit can hold one stream until the other's beats of the same window arrive.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``m_r_tdata[511:0]``
     - out
     - up to four results in bits 319:0, bits 511:320 zero
   * - ``m_r_tkeep[63:0]``
     - out
     - byte qualifiers
   * - ``m_r_tuser[15:0]``
     - out
     - the job's output tag
   * - ``m_r_tlast``
     - out
     - last beat of a job
   * - ``m_r_tvalid``
     - out
     - beat valid
   * - ``m_r_tready``
     - in
     - beat accepted by the receiver

Result j of a beat occupies ``m_r_tdata[80j+79:80j]``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - coordinate
   * - 47:16
     - A value
   * - 79:48
     - B value

Result j is present when ``m_r_tkeep[10j+9:10j]`` is all ones. The present results of a beat are results 0 to n-1, with n from 0 to 4, in increasing coordinate order. ``m_r_tkeep[63:40]`` is always zero. Once ``m_r_tvalid`` is high it stays high, with all other outputs held, until ``m_r_tready`` is high.

The results of a job are, in increasing coordinate order, every coordinate present in both fibers (intersection) or in either fiber (union). In a union, the value of an operand that lacks the coordinate reads as 0.

Beat framing:

- Coordinates are grouped in windows of 64 (``coordinate >> 6``). Every result of a beat has the same coordinate bits 15:6, so one beat never holds results of two windows. A window's results fill beats of four from its lowest coordinate, so only a window's last beat can hold fewer than four.
- The beats of one job are contiguous, and jobs leave in their input order.
- ``m_r_tlast`` is high on the job's last beat. When the job's highest window that holds elements gives at least one result, the last beat is that window's last result beat. Otherwise the job ends with one beat whose ``m_r_tkeep`` is all zero and whose ``m_r_tlast`` is high, whether or not result beats came before it. A job with no results therefore sends exactly one beat.
- Jobs are cut into segments of one window. A window that holds elements but gives no result adds no beat, except as the job's last window as stated above.
- ``m_r_tuser`` is the output tag of the job's descriptor on every beat of the job.

A job whose descriptor is not valid, or whose lane mask is zero, sends no beat at all (see Errors).

Job descriptors
---------------

The descriptor table holds 128 descriptors of 32 bits, read by bits 6:0 of A's tag.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``valid``
     - the descriptor may be used
   * - 1
     - ``union``
     - 1 for union, 0 for intersection
   * - 3:2
     - reserved
     - stored and read back, no effect
   * - 7:4
     - ``lane_mask``
     - lanes that may take the job's segments
   * - 15:8
     - reserved
     - stored and read back, no effect
   * - 31:16
     - ``output_tag``
     - sent on ``m_r_tuser``

Each ``valid`` bit is held in a register of its own. It is cleared by a core reset and by a BIST run, and a descriptor write loads it from bit 0 of the written word, so a descriptor can be withdrawn by writing it with ``valid`` low. A job on a descriptor that has not been written since the last core reset or BIST run is therefore dropped with ``bad_descriptor``. The other fields have no defined value after power-up and after a BIST run. Software must write every descriptor that a job will use after each core reset and each BIST run.

A read of ``DESCRIPTOR[i]`` returns the ``valid`` register in bit 0, which is the value that a job would use. The other bits return the last value written, or an undefined value if the descriptor has not been written since power-up or the last BIST run.

A job reads its descriptor once, two to eight ``core_clk`` cycles after its first A beat is taken (later only when several jobs start back to back). A descriptor write that has ended OKAY before that job's first A beat is presented is used by the job. A write that ends while the job's first A beat is presented, or up to 8 ``core_clk`` cycles and four ``hclk`` cycles later, may or may not be used, so the order between them is free. Software must not rewrite a descriptor while a job that uses it may be starting.

The job's lane mask selects the lanes that its segments can go to. A rotation pointer, at lane 0 after a core reset, chooses the lane: each segment that holds an element goes to the first lane of the mask at or after the pointer, counting cyclically, and the pointer then moves to the lane after it. The pointer persists from job to job. The mask changes throughput, never results. A dense union needs at least two lanes in its mask to reach the rate given under Throughput and latency. A job that gives fewer results than it has elements, such as the intersection under Throughput and latency, needs all four.

Errors and interrupt
--------------------

.. list-table::
   :header-rows: 1

   * - condition
     - ``ERROR`` bit
     - effect on the job
   * - B's tag differs from A's tag (all 16 bits)
     - ``tag_mismatch``
     - none, the job uses A's tag and descriptor
   * - descriptor not valid, or lane mask zero
     - ``bad_descriptor``
     - both fibers are taken and dropped, no result beat

A job sets its error bits when it starts, after the jobs before it, and before ``STATUS.idle`` next reads 1. ``ERROR_TAG`` takes A's tag of every job that raises an error, whether or not the bit was already set. Both conditions can be set by one job. ``irq`` is high while any bit of ``ERROR`` that is enabled in ``IRQ_ENABLE`` is set. It follows the register within four ``hclk`` cycles.

If the hardware sets an error bit in the same cycle in which software clears it, the bit stays set.

AHB-Lite register file
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``hsel``
     - in
     - subordinate select
   * - ``haddr[11:0]``
     - in
     - byte address
   * - ``htrans[1:0]``
     - in
     - transfer type, NONSEQ and SEQ start a transfer
   * - ``hwrite``
     - in
     - write
   * - ``hsize[2:0]``
     - in
     - transfer size, only 3'b010 (word) is served
   * - ``hwdata[31:0]``
     - in
     - write data
   * - ``hready``
     - in
     - previous transfer complete
   * - ``hreadyout``
     - out
     - transfer done
   * - ``hresp``
     - out
     - 0 OKAY, 1 ERROR
   * - ``hrdata[31:0]``
     - out
     - read data
   * - ``irq``
     - out
     - interrupt, active high, level

A transfer starts when ``hsel``, ``htrans[1]`` and ``hready`` are high in an address phase. Address bits 1:0 are ignored. A transfer of any size other than a word, at any address, ends with an ERROR response and has no effect. An ERROR response takes two cycles, as AHB-Lite defines it. A word transfer to an address that is not in the table below ends OKAY, reads zero and has no effect. A write to a read-only register and a read of ``BIST_CONTROL`` also end OKAY and have no effect, and the read returns zero.

Registers in the ``hclk`` domain answer with no wait state. Every other register and the descriptor table live in the core domain. An access to them is carried across by a request and acknowledge handshake. A single read takes five wait states and a single write eight: a write is sent to the core only once the synchronized ``hresetn`` shows that no reset was asserted before the edge after the one that sampled its data, counted from the address phase by a counter that no bus input loads, so that a write abandoned by ``hresetn`` never takes effect with data or an address that a manager in reset drives. A read whose address phase is sampled at the edge that ends the previous core-domain access, or at the next edge, takes five to seven, because each request waits for the previous acknowledge to fall, and a write there takes eight or nine. A descriptor access can take one more while the dispatcher reads the table, and a write that starts the BIST up to three more while the operand ports stop.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - domain
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - hclk
     - RO
     - 0x4d534a55
     - identification
   * - 0x004
     - ``RESET_STATUS``
     - hclk
     - RO
     - the core's state, not changed by ``hresetn``
     - [0] ``core_ready``: the core domain is out of reset
   * - 0x010
     - ``STATUS``
     - core
     - RO
     - 0x1
     - [0] ``idle``: no job in flight and no result waiting; [1] ``bist_busy``. A job is in flight from its first beat taken on either port, and ``idle`` follows within two ``core_clk`` cycles.
   * - 0x014
     - ``ERROR``
     - core
     - RW1C
     - 0
     - [0] ``tag_mismatch``; [1] ``bad_descriptor``
   * - 0x018
     - ``IRQ_ENABLE``
     - core
     - RW
     - 0
     - [1:0] one enable for each ``ERROR`` bit
   * - 0x01c
     - ``ERROR_TAG``
     - core
     - RO
     - 0
     - [15:0] A's tag of the last job that raised an error
   * - 0x020
     - ``BIST_CONTROL``
     - core
     - WO
     - 0
     - [0] ``start``: writing 1 starts the memory BIST
   * - 0x024
     - ``BIST_STATUS``
     - core
     - RO
     - 0
     - [0] ``done``; [1] ``pass``
   * - 0x028
     - ``BIST_FAIL_LOW``
     - core
     - RO
     - 0
     - [31:0] fail bits of macros 0 to 31
   * - 0x02c
     - ``BIST_FAIL_HIGH``
     - core
     - RO
     - 0
     - [9:0] fail bits of macros 32 to 41
   * - 0x400 + 4i
     - ``DESCRIPTOR[i]``
     - core
     - RW
     - [0] 0, others kept
     - descriptor i, i from 0 to 127

Bits not named read as 0 and ignore writes, except the reserved descriptor bits. ``IRQ_ENABLE`` is cleared by a core reset, like every other core-domain register.

Requests that meet in the register file:

- A core-domain access that is in progress when the core enters reset ends with ERROR, or with OKAY if it ends within three ``hclk`` cycles after the core enters reset. Either way a write may or may not have taken effect, and software must repeat it after the reset. A read that ends ERROR has no effect.
- A core-domain access that starts while the core is in reset, or before ``RESET_STATUS.core_ready`` reads 1, ends with ERROR and has no effect.
- An access in progress when ``hresetn`` is asserted is abandoned. If it was a write, it may or may not take effect, and no other register or descriptor changes. The next access after ``hresetn`` rises is served normally.
- A descriptor access and the dispatcher's descriptor read share one port of the table. The dispatcher goes first, and the access waits at most one cycle for it.
- A descriptor access while the BIST runs ends with ERROR and has no effect.

Memory BIST
-----------

The memory BIST runs a March C- test with solid backgrounds on all 42 macros at once: one engine at the top for the descriptor table and the five staging memories, and one engine in each lane for its mask memory and eight value banks.

Writing 1 to ``BIST_CONTROL.start`` starts a run if ``STATUS.idle`` is 1 and no run is busy. Otherwise the write ends with ERROR and has no effect, and the jobs in flight complete with correct results. During a run ``STATUS.bist_busy`` is 1 and ``s_a_tready`` and ``s_b_tready`` are low. When every engine has finished, ``BIST_STATUS.done`` is set, ``pass`` is 1 if no macro failed, and ``BIST_FAIL_LOW`` and ``BIST_FAIL_HIGH`` hold one bit for each macro that failed. A run takes under 4,000 ``core_clk`` cycles. A fail bit can be set before ``done``. The status of a run stays until the next start, which clears ``done``, ``pass`` and the fail bits, or until a core reset.

A start and a job's first operand beat that meet are ordered either way. Either the start ends with ERROR and the job completes, or the run goes first and the job follows it.

.. list-table::
   :header-rows: 1

   * - fail bit
     - macro
   * - 0
     - descriptor table (``fakeram7_128x64``)
   * - 1 to 5
     - staging memories 0 to 4 (``fakeregfile_128x64``)
   * - 6 + 9L
     - lane L mask memory (``fakeram7_64x256``), L from 0 to 3
   * - 7 + 9L + k
     - lane L operand A value bank k (``fakeram7_256x32``), k from 0 to 3
   * - 11 + 9L + k
     - lane L operand B value bank k (``fakeram7_256x32``), k from 0 to 3

After a run every macro holds undefined data, and every descriptor reads as not valid until it is written.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - test mode: bypasses the core reset synchronizer
   * - ``scan_in[47:0]``
     - in
     - chain inputs
   * - ``scan_out[47:0]``
     - out
     - chain outputs

Chains 0 to 31 run through the lanes, eight a lane (chain 8L+c is chain c of lane L). Chains 32 to 46 run through the top's ``core_clk`` registers and chain 47 through its ``hclk`` registers. In functional use ``scan_en`` and ``scan_mode`` are held low.

Throughput and latency
----------------------

Each operand port accepts up to one beat a cycle. Two lanes take segments at once and each writes four values a cycle for each operand, so the sustained intake is up to eight elements a cycle for each operand. A dense union, with at least two lanes in the job's lane mask and ``m_r_tready`` held high, gives at least 3.98 results a cycle at the result port over a job of 256 windows or more. An intersection with A at 16k to 16k+7 and B at 16k to 16k+3 and 16k+8 to 16k+11 for every k, with all four lanes in its mask and both ports at one beat a cycle, gives at least 3.98 results a cycle over a job of 512 windows.

From the cycle in which a lane reads a window's masks to the cycle in which that window's first result beat is valid on ``m_r_tdata``, without contention, at most 13 cycles pass.
