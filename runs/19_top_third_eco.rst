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

The hold margin took effect on ``u_egress/result_ready`` (its required time rose by 15 ps, from 722.44 to 737.44 ps) but not on ``u_egress/count[0]`` or ``count[1]``, whose required time stayed at 725.46 ps. The step found 12 registers from all 1,257 inputs at once (``get_fanout -from`` the whole list), where ``m_r_tready`` alone reaches 22, ``count[0]`` among them. The step stays as run, and is listed. The session already reads ``count[0]`` 21.4 ps short of hold at SS with the SDC's own uncertainty, so the margin would not have changed its repair.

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

Result
------

None yet: run 19 has no routed database, final database or sign-off, and run 18's figures stand. What the round has shown:

- The slew and load repair on extracted wires finds 435 pins over 80% of the limit. The chains cover the 16 long test-enable nets, which the repairer's own buffering could not.
- The setup repair in these sessions resizes, swaps and clones but never rebuffers (RSZ-0075 on every net), which leaves the detoured nets of the spine to sizing alone.
- The route after a round of about 600 changed cells and 16,000 nets routed again takes longer each round (round 2: 2 h 21 min to zero; round 3: 23 violations after 41 iterations of the second start, 5 h 30 min in), and its DRT-1231 stops come on pins that the repair did not touch. Most of the stripped nets belong to neighbours of changed cells: the next round strips only the changed cells' own nets.
- The hold margin step takes ``get_fanout`` of all inputs at once, which finds 12 registers where ``m_r_tready`` alone reaches 22: it should take the inputs one at a time. That alone does not mend ``count[0]``: the hold repair already read it 21.4 ps short without the margin and left it (RSZ-0064), since a delay on its input path costs the setup that the same path has (+20.1 ps at sign-off). The register's clock leaf, 84 ps later than the port budget's reference register, is the cause, and the fix belongs to the clock tree stage.
