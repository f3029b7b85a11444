Design review
=============

The plan was reviewed against the requirements before design work began. Each row gives a case that failed in the plan, its severity, the fix now in the design (or the reason for none), and the test or run that covers it. Rows R1 to R12 come from the first review of the plan, rows S1 to S6 from a second one.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With bank reads winning over writes, a dense union of 1,024-coordinate fibers gave about 2.1 results a cycle, because only one lane ingested at a time.
     - serious
     - Converter writes win over gather reads. The dispatcher cuts each job into segments (four windows at first, one window since the fix of S1) and sends successive segments to successive lanes of the job's mask, so lanes ingest while others join.
     - bench ``test=workload`` (dense unions of 1, 2, 8 and 512 windows, ``results_per_cycle`` at least 3.98)
   * - R2
     - The staging FIFO never filled, so the planned peak-power state with all four lanes reading every bank did not exist.
     - serious
     - The lane's power window is ``u_lane0`` joining a dense segment. Sign-off counts every lane copy at that power, so the top sees all four lanes at peak.
     - bench ``test=workload`` prints ``lane_peak_start_ns``, ``lane_peak_end_ns``, ``peak_start_ns`` and ``peak_end_ns`` and checks lane 0's rate in its window
   * - R3
     - A packer that held results until a beat was full gave first results 16 to about 230 cycles after the mask read.
     - serious
     - One result beat per loop group of one to four results, partial beats marked by ``tkeep``.
     - latency test ``tests/latency_tb.sv`` (windows of one to five matches, fibers of different lengths, limit 13 cycles)
   * - R4
     - A registered ready from the merge to a lane repeated or halved the lane's beats.
     - moderate
     - The merge's ready drives the lane output register's hold enable directly, computed from the merge's own registers.
     - bench ``test=sparse`` (random backpressure, scoreboard of every result) and ``test=workload`` (four results a cycle)
   * - R5
     - Round-robin beats interleaved two jobs, so a job's ``tlast`` fell among another job's beats.
     - moderate
     - The merge follows the dispatcher's order FIFO and takes whole segments, so jobs stay contiguous and in order.
     - bench ``test=framing`` and ``test=sparse``
   * - R6
     - An empty fiber had no tag and wrote no window, so its job never ended and four such jobs stalled both streams.
     - serious
     - An empty fiber is one ``tlast`` beat with ``tkeep`` 64'h00c0. An empty job goes to no lane and the merge sends one zero-keep ``tlast`` beat.
     - bench ``test=empty_tags``
   * - R7
     - With ``hresetn`` through a synchronizer, a write in the first address phase after release was lost while ``hreadyout`` completed it.
     - serious
     - The release of ``hresetn`` reaches the ``hclk`` domain directly and is timed as an AHB input. Only its assertion passes a synchronizer.
     - bench ``test=reset_ahb`` (write in the first address phase after release, read back), ``make hresetn-assert``
   * - R8
     - A core reset during a register handshake cleared only the core half, so a held request ran twice or reported ERROR after taking effect.
     - serious
     - Each domain's reset state is seen by the other. Accesses end ERROR during a core reset, a new request waits for the acknowledge low, and the core side waits for the request low after reset.
     - bench ``test=reset_core`` and ``test=reset_ahb`` (minimum-length resets swept across every cycle of a write and a read)
   * - R9
     - BIST started mid-job corrupted queued data, and zeroed descriptors afterwards stalled both streams without status.
     - moderate
     - BIST starts only while the unit is idle (ERROR otherwise) and blocks the operand ports. Descriptors carry a valid bit, and a bad descriptor sets an error bit and drops the job.
     - bench ``test=bist`` and ``test=empty_tags``
   * - R10
     - With every port register in the spine, port nets ran 180 to 235 um and missed the result-port budget by up to 125 ps.
     - serious
     - Ingress and egress sit in port strips beside their pins. The egress is a two-entry buffer with a registered read pointer.
     - port budgets at global placement in CI, and sign-off timing at SS and FF
   * - R11
     - With one IR source per bump, the top's drop came to 3.1% at a 10 um strap pitch against a 2.0% share.
     - moderate
     - M8 and M9 straps at 6 um pitch or less per rail, with IR sources on every strap under each 16 um bump pad.
     - early IR run on the floorplan grid, sign-off ``ir``, and the project's IR script at 1.25 times
   * - R12
     - Sized at 0.15 um2 a cell, the top's flops alone overfilled the spine.
     - moderate
     - Areas come from flop counts. The staging sideband travels in the staging word, and the SRAMs sit in the south half of the spine.
     - utilization script on the synthesized netlists and the first top placement
   * - S1
     - An intersection with A = 16k+0..7 and B = 16k+0..3, 16k+8..11 should give four results a cycle at the full feed, but the dispatcher sends one half-beat per operand a cycle to one lane, so the ports stall half the time and the output is two results a cycle.
     - serious
     - Fixed after RTL freeze. The dispatcher cuts one-window segments at up to two transfers a cycle per operand and holds each segment's remainder in one of two transfer queues, so two lanes ingest at once (specification, Intake). The lane is unchanged.
     - bench ``test=intersect_rate`` (``intersect_results_per_cycle`` at least 3.98, a locked goal of the top), ``test=workload``, the latency test, and the intake runs listed below
   * - S2
     - ``core_rst_n`` asserted asynchronously into flops that use it synchronously can reach them on different edges, so a descriptor write can complete to a wrong address.
     - serious
     - Both edges of ``core_rst_n`` pass through a two-stage synchronizer, so assertion reaches every core flop on one edge. The cycles are counted in the minimum reset length.
     - sign-off ``crossings`` (reset scheme) and bench ``test=reset_core``
   * - S3
     - ``hresetn`` cleared the crossing's address and data while the core captured them, so a write could land on another descriptor.
     - serious
     - The payload registers have no reset and load only with a new request, after the acknowledge has been seen low.
     - sign-off ``crossings`` (qualified scheme) and bench ``test=reset_ahb``
   * - S4
     - A write that the core executed just before a core reset ends ERROR, although it took effect.
     - moderate
     - The interface states that a write ended ERROR by a core reset may or may not have taken effect, and the model accepts either value.
     - bench ``test=reset_core``
   * - S5
     - A job with result beats whose last segment gives no result needs a zero-keep ``tlast`` beat, which the result format excluded.
     - moderate
     - The interface states that a job whose highest window with elements gives no result ends with a zero-keep ``tlast`` beat, after any result beats.
     - bench ``test=framing`` (A = {0, 600}, B = {0, 601})
   * - S6
     - The descriptor valid bit was stored in the descriptor SRAM, which is undefined after power-up and after BIST. A fiber pair on a tag that software had not written could read as valid and be joined under a random lane mask, leaving with a random output tag and no error.
     - serious
     - Each descriptor's valid bit is a flop in the core domain, cleared by the core reset and by a BIST run and loaded by a descriptor write. The dispatcher and register reads see the flop in bit 0. Software still rewrites every descriptor it uses after a core reset or a BIST run.
     - bench: after a core reset and after BIST, a job on an unwritten tag sets ``bad_descriptor``, raises ``irq`` and sends no result beat, and the next valid job completes

Review of the full-rate intake
------------------------------

The changed specification sections (Segments, Intake, Throughput) were read against the requirements before the RTL was written, with the unchanged lane's RTL and a behavioural model of the specified intake driving four lane instances. The cases worked were a full queue with the result port stalled, segment boundaries inside a beat, one-element and one-sided segments, back-to-back short jobs on masks of one to four lanes, job ends, a core reset and a BIST start with the queues full, and the rate claims. The ordering rule between the two queues held on all fifteen lane masks. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The end flag of a beat's last transfer depends on the next beat's first element. With the three-beat feed and its registered ready, the ports ran at two beats in three cycles, and the intersection at 2.67 results a cycle.
     - serious
     - The feed holds four beats, so the next beat is present when a beat's last transfer is cut.
     - bench ``test=intersect_rate``
   * - I2
     - The text budgeted 22 cycles from a segment's first transfer to its end beat. The path is about 31 cycles, because the same lane's ingest of the segment four later blocks the bank reads for eight cycles, which leaves the lanes' two-segment limit about one cycle of slack at the intersection's rate.
     - moderate
     - The specification gives the real path and the slack.
     - bench ``test=intersect_rate`` and ``test=workload``
   * - I3
     - The intersection gives about 3.1 results a cycle on three lanes and 2.1 on two, while the text said two lanes keep the ports ready.
     - moderate
     - The specification and the interface state that the intersection needs all four lanes, and that two lanes suffice for a dense union only.
     - bench ``test=short_jobs`` (masks of one to four lanes, results checked)
   * - I4
     - With one common element per window, one-window segments give about 0.62 results a cycle, against 1.00 with four-window segments.
     - moderate
     - Not fixed. Segments stay one window, because the queue depth grows with the segment length. The sparse rate is stated in the specification as a limit of the change.
     - none; the figure is from the review's model
   * - I5
     - The dense-window example (3.2 results a cycle) holds only with B at the window's lower 32 coordinates; with B at the even coordinates bank conflicts give about 2.7.
     - minor
     - The example names B's coordinates.
     - bench ``test=dense_window_rate`` prints the figure
   * - I6
     - The reset sentence did not clear the sequence counter, the current segment of each operand or the open segment, so after a reset mid-traffic neither queue head matched the current segment.
     - minor
     - A core reset clears all three.
     - bench ``test=reset_queues``
   * - I7
     - The interface still gave four-window segments, an intake of four elements a cycle and two lanes for four results, and the specification carried the old workload figures.
     - minor
     - Both documents were brought up to date.
     - review of the text

The lane's mutant check then found four survivors that no stimulus at the top can reach: with one-window segments every mask entry ends its segment and no window is ever stored in the mask ring's memory, so mutants of the segment-end flag, the quad-keep total, the ring's memory select and the mask memory's enable leave every port unchanged. The check passes at 26 of 30; the survivors are listed in the run record.

Two changes for area were made with the review's findings, because about 8,000 flops of queues and lane registers would have started the top near 70% utilization in the frozen die: a queue entry holds the window index once with each element's offset and value, and the queue heads drive the lane ports through a selection without a register of their own. The lane registers every input before use.


Timing of the intake's clock gates
----------------------------------

Layout runs 14 and 15 found one timing fault of the intake's RTL that no placement or clock tree recovers (``runs/14_top_hold_and_gates.rst``). Each beat slot of the feeds and each entry of the transfer queues is loaded through a clock gate whose enable is the slot's load decision of the same cycle: the job start, the segment open, the transfer write and the beat pop, about 690 ps of logic at SS from the job queue's pointer or ``segment_open``. A clock gate's enable must settle before the clock reaches the gate, a gated subtree ahead of the registers that launch it, so the cone has the period less that subtree. Split by place into gates of at most 24 registers, the gates' clock pins still stand 100 to 200 ps ahead of the registers, and setup misses by 142.1 ps after the tree. The fault is open: a fix moves the load decision a cycle earlier (a beat queue whose slots load from a write pointer known a cycle ahead, and a head selected by a read pointer) or loads the slots through data enables, each an RTL change after freeze with its bench runs.
