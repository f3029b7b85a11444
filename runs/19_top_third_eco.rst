Run 19: a third ECO round, with buffer chains on the test-enable nets
=====================================================================

Run 19 is run 18's routed top with a third round of the ECO stage (commit ``26af364``): round 2's result, renamed ``7_3_eco2``, is repaired once more on its own extracted wires and routed again. Every stage up to round 2 is run 18's. The round runs on eight threads, by hand with the stage's committed steps and environment (``flow/mayfly_sju/rules.mk``), since rounds 1 and 2 already stood.

Diagnosis
---------

Run 18's sign-off left these misses that a round on the routed top can reach:

- Slew. 168 pins at SS. The worst are the clock gates' test enables in ``u_merge`` (up to 2.03 ns), on two nets, each driven by a BUFx16f, that span 128 and 139 um to 24 and 28 loads. Round 2's repair tried to buffer them and failed (RSZ-0075). Next come single-load nets of the merge that round 2 routed again with long detours (``u_merge/net10221``: 82.2 fF and 14.1 kOhm for pins 86 um apart, 1.52 ns at ``u_merge/_4774_/B2``), and 19 pins on the clock port's own net (0.38 to 0.42 ns at the root buffers' inputs).
- Setup. The worst path (-184.0 ps) runs through that same detoured net: 494.7 ps of wire from ``u_merge/wire10274`` to ``u_merge/_4774_/B2``.
- Hold. ``u_egress/count[0]`` reads -11.9 ps at SS with +20.1 ps of setup on the same input path, so that a delay cell at its input would break setup. Its clock leaf (``clkbuf_leaf_delay_9_04316``) is 84 ps later than the port budget's reference register.

The session's extraction sets the same cut resistances as sign-off's (V1 to V3 17.2 ohm and so on, from the platform's ``setRC.tcl``): a SPEF of run 18's final database from the stage's extract step gives the same capacitance and resistance as sign-off's ``SS.spef`` on the five nets compared (the clock port's, a test-enable net, a crossing and two of the merge's), and the round's timing before repair (-184.0 ps) equals sign-off's.

Change
------

Round 3 (``ECO_ROUND=3``) adds three steps to the round's repair:

- The slew and load repair aims 20% under the slew limit and 10% under the load limits, so that nets routed again have room.
- Every net that reaches a clock gate's test enable and spans more than 30 um gets a chain of BUFx4f buffers: loads within 30 um of the driver stay, and each further group of loads within 30 um gets a buffer, which also drives the next group's. These nets hold one value in each mode (``scan_en`` and ``scan_mode`` by case analysis), so the chain costs no timing.
- The hold margin for the registers that capture an input now escapes the brackets in their names.

A root buffer at the clock port was tried in the same session and left out: the new net has no parasitics until it is routed, so the session saw the 19 root buffers switch together, where the port net's wire had them about 8 ps apart, and hold repair then found 1,252 endpoints and inserted 1,679 buffers for skew that the routed net would not have. The port buffer belongs in the clock tree stage of a full run.

Repair
------

.. code-block:: text

   timing 7_3_eco.before_repair: setup WNS -184.0 ps, TNS -29451.6 ps, hold WNS -21.4 ps
   eco: hold uncertainty of 23 ps on 12 registers that capture an input port
   [INFO RSZ-0034] Found 435 slew violations.
   [INFO RSZ-0036] Found 8 capacitance violations.
   [INFO RSZ-0039] Resized 119 instances.
   [INFO RSZ-0038] Inserted 312 buffers in 349 nets.
   eco: test-enable net net10146, 48 loads, 2 chain buffers
   ... (16 nets, 28 chain buffers)
          0* |  0 |   0 |  0 |  0 |  0 | +0.0% | -183.968 | -255622.2 | -28656.4 | 745 | u_merge/staging_write_data\[41\]$_DFF_P_/D
       final |  0 | 187 |  0 | 20 | 73 | +0.0% |  -65.984 | -252377.2 |  -5159.9 | 260 | u_lane1/in_a_valid
   [INFO RSZ-0046] Found 60 endpoints with hold violations.
       final |  0 |  61 |  0 | +0.0% | -21.389 | -44.543 | u_egress/count[0]$_SDFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 609 cells new, resized or moved
   eco: 14741 nets of neighbouring cells routed again
   eco: 15957 nets routed again
   7_3_eco_repair: 815 s

With the 20% margin the slew and load repair found 435 slew and 8 load violations, and sized 119 drivers and added 312 buffers. The chains took 28 buffers on 16 test-enable nets across the unit, not only the two in ``u_merge``, since every such net spans more than 30 um. The setup repair took the worst slack from -184.0 to -66.0 ps in its own reading by sizing (110 up, 77 threshold swaps), 20 clones and 73 pin swaps. It inserted no buffer: every attempt to rebuffer a net stopped with RSZ-0075, over a thousand times, because the session times the wires from the SPEF and builds no placement estimate from which the repairer makes its buffer trees. Hold repair added 61 buffers and left ``u_egress/count[0]`` (see below).

The hold margin took effect on ``u_egress/result_ready`` (its required time rose by 15 ps, from 722.44 to 737.44 ps) but not on ``u_egress/count[0]`` or ``count[1]``, whose required time stayed at 725.46 ps. The step found 12 registers, where ``m_r_tready`` alone reaches 22, ``count[0]`` among them. The first reading of this record blamed ``get_fanout -from`` on the whole list of inputs; the cause, found when the round was run again, is that the step looked each register up in the database under the timer's plain name, and the database holds the names with brackets escaped (``u_egress/count\[0\]$_SDFF_PN0_``), so that only the 12 registers without brackets were found (round 2 found the same 12). The session already reads ``count[0]`` 21.4 ps short of hold at SS with the SDC's own uncertainty, so the margin would not have changed its repair.

Route
-----

The round's route (``scripts/eco_route.sh``, eight threads) stopped in its third iteration, 66 minutes in, with DRT-1231 on a flop's data pin that the repair had not touched:

.. code-block:: text

   iteration   0: 66,115 violations
   iteration   1: 10,848
   [ERROR DRT-1231] Pin u_dispatcher/u_feed_b/entry\[1099\]$_DFF_P_/D does not have access point

The stage's retry then stopped at once, because it looked the cell up under the pin's plain name, where the database holds the escaped one (``entry\[1099\]$_DFF_P_``). The retry now tries both names (commit ``c8ec1f8``), and the second attempt was started from the repaired database with the first attempt's list, as the stage would have run it: it stripped the 56 nets around the pin before routing.

.. code-block:: text

   iteration   0: 60,195 violations     iteration  10:  340
   iteration   1:  9,617                iteration  12:  215
   iteration   3:  1,798                iteration  14:  152
   iteration   5:    782                iteration  15:  141

The later iterations took 5 to 10 minutes each, against round 2's 36 iterations in 2 h 21 min, and the second attempt still had 141 violations after its 15th iteration, 2 h 45 min in. At that pace it needed about two and a half hours more than the time left, so it was stopped and the machine given to the release run on run 18. The repaired database (``7_3_eco_repair.odb``) and the access list are kept in the build folder; the round's route starts again from them.

Route again
-----------

The route was started again from the same inputs: the kept repaired database (``7_3_eco_repair.odb``, the 22:05 write of the repair whose log is quoted above) and the first attempt's access list, on eight threads, with the stage's committed steps. It followed the stopped attempt's counts exactly through its 15th iteration, as a run on a pinned thread count should, and went on:

.. code-block:: text

   iteration  15: 141 violations     iteration  21:  59
   iteration  16: 133                iteration  25:  61
   iteration  17: 337                iteration  26:  54
   iteration  18: 108                iteration  28:  51
   iteration  19:  94                iteration  41:  23
   iteration  20:  62

It was stopped after its 41st iteration with 23 violations, 5 h 30 min after it started, to land within the working session: from the 21st iteration on the count stayed between 23 and 61, with iterations of 1 to 12 minutes. Run 19 still has no routed database, and run 18's figures stand.

Diagnosis. The round changed 609 cells, whose own nets number about 1,200, but 15,957 nets lost their wires: 14,741 of them belong to cells within 1 um of a changed cell, the guard that run 17's first ECO route added after DRT-1231 stopped it on an untouched neighbour's pin. Round 2 stripped 13,649 nets for 327 changed cells and took 2 h 21 min to zero; round 1, 23,312 for 1,110 cells. Each round since has routed a tenth to a fifth of the top's nets again, and from the 11th iteration on, most iterations' time was set by one or two busy workers (cpu time over elapsed 1.1 to 1.9 on eight threads in 25 of the 31). The retry on DRT-1231 now finds a pin under its escaped or plain name and strips the nets around it alone (commit ``c8ec1f8``), so the blanket guard can go: the next round strips only the nets of changed cells and lets the retry handle a pin left without access.

Third start: the changed cells' nets alone
------------------------------------------

The round was run again from round 2's database (``7_3_eco2``, its SPEF kept), with only the nets of new, resized or moved cells stripped (commit ``34b54d5``: the neighbour margin is 0 from round 3 on) and the port hold margin mended and then left at the SDC's 8 ps (below). The repair (829 s) changed 610 cells, one more than before, and stripped 1,218 nets, against 15,957:

.. code-block:: text

   eco: 610 cells new, resized or moved
   eco: 0 nets of neighbouring cells routed again
   eco: 1218 nets routed again

Its setup and slew figures are those of the first repair: setup from -184.0 to -66.0 ps in the session's own reading (189 sized, 20 clones, 73 pin swaps, no buffer), 312 slew and load buffers, and 28 chain buffers on 16 test-enable nets. Without the margin the hold repair met 65 endpoints and left -18.1 ps on ``u_egress/g_data[1].u_slice/read_select[0]``. The route (``scripts/eco_route.sh``, eight threads) stopped twice on DRT-1231, each time on a pin that the repair had not touched, and its retry began again from the repaired database with the pin's surroundings stripped:

.. code-block:: text

   attempt 1: iteration 0: 32,511   1: 4,440   then DRT-1231 at u_dispatcher/u_feed_b/entry\[1099\]$_DFF_P_/D (52 min)
   attempt 2: 63 nets around the pin stripped
              iteration 0: 32,669   1: 4,435   2: 3,141   3: 1,442   4: 1,046   5: 685
              then DRT-1231 at u_lane2/scan_out[7] (1 h 25 min)
   attempt 3: 136 nets stripped; stopped in its first iteration

The first two iterations took 20 to 22 minutes each, about the time that the first start's took with thirteen times as many nets stripped (31 and 29 minutes), and iteration 0 left half the violations (32,511 against 60,195). After that the counts ran close to the first start's (685 after the 6th iteration, against 782). The third attempt, which would have begun again from iteration 0, could not reach zero and leave time for sign-off in the working session, so it was stopped. Run 19 has no routed database, and run 18's figures stand.

Diagnosis. Fewer stripped nets shorten the first iterations but not the run: an ECO route here costs about 40 minutes for its first two iterations whatever it strips, and each DRT-1231 throws the attempt away and starts again from the repaired database. Both stops came in a later iteration (the 3rd and the 7th), on pins whose own nets were not stripped: the first on the same flop pin as the first start's, the second on a lane's scan output. The access list grows by one pin an attempt. What would end this: a route that keeps its wires when it meets a pin without access (strip the pin's surroundings and route on from the routed state), or strip, before the first attempt, the surroundings of every pin that a previous attempt of the stage named (here two pins).

The hold margin. Run again, the margin step found 1,046 registers instead of 12: it had looked each register up in the database under the timer's plain name, and the database holds the names with brackets escaped (commit ``599ea0f``). On all 1,046 registers' clock pins the 23 ps uncertainty also tightened their scan-shift and internal paths, and the hold repair met 1,396 endpoints and stopped at -31.7 ps on a transfer queue's scan input. Set on the inputs' minimum delay instead, so that only the port paths tighten, the 15 ps more takes the violators from 6 to 220 (a session on ``7_3_eco2``). That session reads the port paths worse than sign-off read them on run 18's final database, which the final stage made from ``7_3_eco2``: ``u_egress/count[0]`` at -21.4 ps at SS (sign-off -11.9 ps), and ``scan_in[36]`` into a transfer queue's scan input at -9.3 ps at FF (sign-off -6.7 ps). The margin would add only buffers, so it stays at the SDC's 8 ps and the step does not run (commit ``8921b41``).

Result
------

None: run 19 has no routed database, final database or sign-off, and run 18's figures stand. What the round has shown:

- The slew and load repair on extracted wires finds 435 pins over 80% of the limit. The chains cover the 16 long test-enable nets, which the repairer's own buffering could not.
- The setup repair in these sessions resizes, swaps and clones but never rebuffers (RSZ-0075 on every net), which leaves the detoured nets of the spine to sizing alone.
- The ECO route on the full top costs about 40 minutes for its first two iterations whether it strips 1,218 nets or 15,957, and after them its counts run alike (685 against 782 violations after six iterations). Stripping only the changed cells' nets halves the first count and no more. Each DRT-1231, which comes in a later iteration on a pin that the repair did not touch, throws the attempt away; round 3's starts, about 12 hours of routing in all, did not reach zero. Three ECO rounds on one routed top are more than the stage can route in a working session; the next full run takes its fixes at the tree stage (run 21) so that one round suffices.
- The hold margin step found only the 12 registers whose names hold no brackets; found under both names, its uncertainty on their clock pins tightened their scan and internal paths too, and set on the inputs' delay it only adds buffers, since the session already reads the port paths worse than sign-off. It stays at the SDC's 8 ps. ``u_egress/count[0]`` is not mended by a margin: the hold repair already read it 21.4 ps short and left it (RSZ-0064), since a delay on its input path costs the setup that the same path has (+20.1 ps at sign-off). Its clock leaf, 84 ps later than the port budget's reference register, is the cause; run 21's port buffer, at the tree stage, takes 135 ps off every insertion delay, and its tree's hold repair mends the register (+4.9 ps).
