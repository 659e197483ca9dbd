==========================
Shadbush-VOQ Design Review
==========================

The plan was reviewed before design work in three independent passes, each given only the
requirements and the plan, which worked concrete cases through it and recomputed its budgets.
A second review of the same kind followed, and the reference model later found one more case.
Every finding below has been fixed in *Shadbush-VOQ Specification* or its reason for no change
is given, and the last column names the testbench run (``+test=NAME``), model case or flow run
that covers it.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Input 0 streams 64-byte packets to output 3, a 60-byte and a 4-byte cell every 16
       cycles, which is the output's rate. Every continue decision finds a further cell, the pair
       is never released, and input 5's cells for output 3 wait for the whole stream.
     - serious
     - Token bucket of depth 2 at one cell per 9 cycles, so every queue at a full-rate output
       drains. The peak workload is not held.
     - ``+test=hotspot``, ``+test=workload``
   * - R2
     - Input 0 reads a cell, leaving bank 0 free every other cycle, while one-beat packets
       arrive every cycle. Each is a word 0 for bank 0, and the write queue overflows at its
       fifth word with TREADY still high.
     - serious
     - Four-word write buffer, and TREADY low once the words waiting, pushed and still to come
       from accepted beats exceed three, together with the token bucket.
     - ``+test=burst``
   * - R3
     - Output 2's neighbour holds 8 cells with the counter at 0. A core reset alone sets the
       counter back to 8, and the neighbour's 8 returns for its old cells are counted on top, so
       16 cells go to an 8-cell buffer.
     - serious
     - Credit counters reset to zero and each neighbour advertises after its own reset, so a core
       reset alone can only lose credits. ``rst_n`` is applied with the neighbours' resets.
     - ``+test=credit``, core reset while the egress model is stalled and holds 8 cells
   * - R4
     - ``lite_rst_n`` falls 0.1 ns before a ``clk`` edge as input 3 starts a packet, so some core
       flops see the enable set and others clear, and a slot leaks. ``rst_n`` clears a counter
       while the lite side captures it, and the read returns OKAY with a corrupt value.
     - serious
     - ``reset_sync`` asserts and releases on its own clock edge, with ``test_mode`` bypassing
       it. SLVERR is decided from the synchronized core reset, and the minimum reset lengths
       include the synchronizer.
     - ``+test=resets``, each reset at every phase, then free plus queued slots equal to *C*
   * - R5
     - All enables clear while input 5 holds cells for an output without credit and its read
       port is at word 4. A BIST start sends BIST data with valid parity, loses the queued cells
       and frees a slot twice.
     - serious
     - A start is accepted only while the block is idle, else SLVERR. A_MEN and A_BIST_MEN are
       low one cycle either side of each A_BIST_EN change. Queue managers, ingress state and
       scheduler are reinitialized together at the end, keeping credits. Status lives in the
       core domain.
     - ``+test=bist``
   * - R6
     - The macro wants A_DIN and A_BM held 1.05 ns and A_ADDR 0.85 ns after its clock at the
       slow corner. A flop on a balanced leaf gives about 0.38 ns, so about 2,300 macro pins
       would need delay cells.
     - serious
     - The macro clock pins are on an early branch that leads the slot's leaf clocks by about
       0.8 ns at the slow corner, and the read capture gains the same time. The setup of A_WEN
       and A_MEN is checked against it.
     - first clock-tree run (run record *First clock-tree run*: no delay cell in front of any
       macro pin, macro pin hold +0.105 ns slow and +0.060 ns fast, setup +0.016 ns)
   * - R7
     - Counting the full clock insertion delay into the 3.6 ns egress output budget leaves it
       0.25 ns short.
     - minor
     - No change. Port budgets count from the mean clock arrival at the port registers, so only
       skew counts, with a target under 150 ps.
     - first full sign-off run
   * - R8
     - Payloads of 13 to 20, 29 to 36 and 45 to 52 bytes put word 0 and the last word both in
       bank 0.
     - minor
     - The cell is linked once both words are in the write buffer, word 0 is written at edge 3,
       and an assertion checks that no word is read before it is written.
     - ``+test=latency``
   * - R9
     - Words beyond a short cell's length come from rows never written, X in simulation and
       stale data in silicon.
     - minor
     - The read port zeroes every byte beyond the length before it computes the parity.
     - ``+test=latency``, ``+test=random``
   * - R10
     - The plan released a pair when its output ran out of credit, against the rule that a pair
       stays matched until its queue empties.
     - minor
     - The pair stays matched and the continue decision waits for a credit.
     - ``+test=credit``
   * - R11
     - A null TLAST beat after a full cell needs a final cell with no payload, which the
       header's range of 1 to 60 did not allow.
     - minor
     - Length 0 is legal in a final cell.
     - ``+test=random``
   * - R12
     - An enable changed mid-packet either leaves an unterminated packet at the egress or stalls
       the upstream.
     - minor
     - The enables and TDEST are sampled at a packet's first beat only.
     - ``+test=enables``

The first review also recomputed the outline, the logic column, the pin counts, the south band's
tracks, the read slack, the crossbar and matching round delays, the uncontended latency, the
back-to-back hand-over, bank interleaving, addressing at 40 and 64 cells per input, and the grid,
and found no fault there.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - Output 3's neighbour drains one cell every 16 cycles, and inputs 0 and 1 each send a
       60-byte packet to output 3 every 15 cycles. Input 0 is matched first, its queue never
       empties, and input 1 is never granted output 3. Its slots fill and its TREADY stays low
       for every destination.
     - serious
     - Service limit. Once a pair has sent 64 cells while another input waits for its output,
       the partner input starts no new cell, its queue drains and the pair releases.
     - ``+test=slow_egress``
   * - S2
     - Input 1 sends one-beat packets to output 0 every 9 cycles, and input 0 one cell to output
       0 and then one-beat packets to output 1 every 9 cycles. Whenever output 0 is free input 0
       is busy, and the other way round, so the cell for output 0 never leaves, although every
       matched queue empties and credit is unlimited.
     - serious
     - Wait limit. A queue that has waited 256 cycles with its output holding credit is urgent,
       and its input, once free, requests only that output.
     - ``+test=streams``
   * - S3
     - ``rst_n`` and an egress neighbour's reset are released together. The neighbour
       advertises its buffers in its first two cycles, while the reset synchronizer still holds
       the credit counter at zero, so both credits are lost for good.
     - serious
     - The egress neighbours' resets are released at least 4 ``clk`` cycles after ``rst_n``, so
       that every pulse is sampled from the fourth rising edge after it, which always counts.
     - ``+test=resets``, at that minimum delay

Found by the reference model
============================

After both reviews the reference model found the case below. Its fix changes the scheduler's
service limit, and the changed rule has not yet had a review of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - Input 0 sends 60-byte packets back to back to output 3, whose neighbour drains one cell
       per 16 cycles and which no other input wants, and one packet to output 5 in between. The
       queue for output 3 never empties, so the pair never releases, and the cell for output 5
       waits as long as the stream lasts. The service limit acted only for other inputs, and the
       wait limit cannot break a match.
     - serious
     - The service limit also holds an input that has an urgent queue for another output, so its
       pair drains and releases. The starvation bound falls to 792 *C* + 49,648 cycles.
     - ``+test=slow_egress``, which runs the slow_stream case after its own, and model case
       slow_stream (641 cycles against a bound of 9,912)

Closure of the routed layout
============================

The second full pass missed setup by 4.6 ns at sign-off. Reading its layout gave the cases C1 to
C9 below, the fourth pass's sign-off gave C10 to C12, the fifth pass gave C13 and C14, and the
sign-off of its ECO gave C15, and the work towards release 1.2 gave C16 onwards.
Changes of floorplan, grid and clock structure among the fixes were reviewed as the plan was, and
those findings follow in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - A slot's logic, about 195,000 um\ :sup:`2` with the placer's padding, does not fit its
       logic column, about 140,000 um\ :sup:`2` at the 0.6 density target. 2,260 cells of
       ``g_input[6]`` stood in slot 7's column, their nets detoured through the band, and global
       routing overflowed in 910 gcells.
     - serious
     - The floorplan budget is written into the specification. A fence for each input met it
       (3 to 44 cells outside their slot) but cost about 3 ns of setup at global route, because
       placement with fences cannot be timing-driven, and it was not adopted. With the router
       fix of C2 the second pass's placement and the third pass route globally without overflow.
     - run records *Floorplan budget and input fences* and *Third full pass*
   * - C2
     - The global router gave Metal5 43 tracks across a macro pair where 1,290 fit, and none in
       92 of the 108 gcell rows, so every net between slots went down into the band and back.
       It copies a macro's Metal4 obstructions onto the top routing layer, and halves a layer
       whose first via upwards is wider than its pitch (TopVia1 on Metal5).
     - serious
     - TopMetal1 joins the global router's range at no capacity and Via1 to Via4 are its
       default vias; detailed routing keeps Metal2 to Metal5. The grid's Metal5 straps are dense
       only within 40.5 um of each tap.
     - run records *Metal5 over the macro columns* (overflow 388 to 0 on the second pass's
       placement), *Third full pass* (944 violations until Metal5 lost its global-routing
       capacity in the grid's dense windows beside the taps) and *Fourth pass* (no overflow; the
       routing stage leaves 5 Metal5 violations at a window's north edge, see C12, and the ECO's
       route of the whole layout ends with none)
   * - C3
     - The router wrote diagonal access wires to macro pins off the Metal2 tracks and to some
       ports, and could not read them back (DRT-1010 on 66 nets), so the ECO removed every
       signal wire and routed the whole layout again.
     - serious
     - Each macro column stands less than a track inside its slot edge with its pin centres on
       the Metal2 tracks, held by the floorplan check and its off-track case. On the fourth pass
       the router still read 111 stored wires as diagonal on 106 nets, although the stored
       wires are orthogonal (a pin stub joined to the far end of the segment that turns at it),
       and after those nets were cleared it stopped at pins without access points (DRT-1231).
       The wires it misread were those that the ECO's extraction had rewritten; the fix is C17.
     - floorplan check and its off-track case (CI); the fourth pass's ECO attempts (run record
       *Fourth pass*)
   * - C4
     - The ECO repaired on the routing stage's wires, then routed the whole layout again, so
       ``g_output[2].u_egress.out_data[49]`` ended behind a nand2_1 driving 0.77 pF at 7.8 ns of
       slew. Its setup repair could not buffer (RSZ-0074).
     - serious
     - The ECO repairs on the extraction of the wires that stay, buffering slew and load along
       Steiner trees, and routes only the nets that it changed, in rounds until one gains under
       50 ps. The flow's extraction takes sign-off's corner scale of capacitance (1.12 slow,
       0.88 fast), with which it read the second pass exactly as sign-off did (-4.574 ns).
     - the fourth pass's ECO: extracted -0.531 ns with 8 slew and 2 load misses before, -0.183
       ns with 0 and 1 after one round; ``repair_design`` left the worst slack at the
       extraction's -0.531 ns. The whole layout is routed again from the guides (C3), so the
       repair does not see the final wires, and a second round stopped at DRT-0206; the ECO
       makes one round (run record *Fourth pass*)
   * - C5
     - The leaf split left the egress data clock gate of output 4 (slgcp_1) driving two buffer
       copies 250 um apart at 0.65 ns of slew, and the port registers spread over 534 ps. The
       register-file clock slew was 177 ps at 6 pins against 150 ps. Clock insertion at the
       port registers is about 4 ns at the slow corner.
     - serious
     - Every tree buffer that a clock gate drives stands beside the gate, and leaves split at
       200 um of half-perimeter. Insertion is not reduced yet: the worst crossbar path's clocks
       share the trunk to the slot 3 band tap (2.76 ns) and spend 1.25 ns (launch) and 1.15 ns
       (capture) apart, where the derate takes about 0.12 ns; a trunk on Metal5 and TopMetal1
       fed at the middle would change the clock structure and is left for its own review.
     - clock-tree stage on the second pass's placement (129 ps at the port registers, see
       V1); fourth pass's tree 130 ps, and sign-off's port skew and clock slew pass on its
       final layout (run record *Fourth pass*)
   * - C6
     - ``scan_in[4]`` to the SCD pin of ``g_input[2].u_queues.next_slot[29]`` missed hold by
       48 ps at the fast corner in every mode.
     - minor
     - The ECO repairs hold at both corners on the extraction of the final wires with a margin
       of 60 ps, with the test inputs free as in placement.
     - fourth pass: hold met at every corner in every mode at sign-off (run record *Fourth
       pass*)
   * - C7
     - A_MEN and A_WEN of ``g_input[3]`` bank 0 missed setup by 2.39 and 2.31 ns (sign-off's
       extraction of the second pass). Both came from ``u_mbist_ctrl.bist_active`` at the west
       end through 17 cells and 1,666 um, and the worst A_ADDR path (-0.547 ns) from the same
       register 2,551 um away. Every other macro input came from its own slot.
     - serious
     - Each cell buffer takes its own registered copy of the BIST busy flag (see the
       specification's memory test section), with an assertion that no access is present in the
       cycle where the two differ.
     - bench (16 runs pass, the BIST run included); ``make assertion-cases`` (a flag copy that
       stays set fires the assertion); fourth pass: no macro input among the five worst
       endpoints that sign-off reports, whose worst miss (-0.183 ns) ends in the BIST sequencer
   * - C8
     - Latency is 9 cycles against the bound of 11, so a crossbar register would fit if routed
       crossbar paths still missed.
     - minor
     - No register. On the fourth pass's final layout the worst misses end in the BIST
       sequencer, not on crossbar paths, so none is needed.
     - run record *Fourth pass*
   * - C9
     - 10,577 tie cells, one per flip-flop without a reset, take about 77,000 um\ :sup:`2` and
       17% of the cells.
     - minor
     - Not adopted. Merging the ties of each 20 um square, up to 8 loads, took 9,425 to 4,249 in
       the fenced runs, but in the timing-driven placement it stopped ``repair_design``
       (ORD-2018), and ``repair_tie_fanout -max_fanout 8`` still gave one tie per load.
     - run record *Floorplan budget and input fences*
   * - C10
     - The fourth pass's ECO wrote its database after the round's extraction, which drops the
       detailed router's patches, and sign-off's routing check found 16,464 Metal2, 2,234
       Metal3 and 909 Metal4 minimum-area violations and 3 Metal2 spacing violations.
     - serious
     - The ECO fills and writes its database before it extracts (commit 5c03e4c), as the final
       stage already did.
     - the ECO of commit 5c03e4c on the fourth pass's routed database: sign-off's ``routing``
       check passes 6 of 6 on its result, and DRC alone passes (run record *Fourth pass*)
   * - C11
     - 325 ports meet logic with no buffer between, which sign-off's electrical rule wants at
       each switching port. The flow inserts no port buffers, and the second pass's 299 were held
       under the open electrical row without being named.
     - serious
     - Placement puts an ``sg13g2_buf_2`` at each data and scan port after the chains are
       stitched (commit 13f27db), and every ``repair_timing`` of the flow keeps them with
       ``-skip_buffer_removal``; dont_touch on them stopped the ECO's ``repair_design`` (RSZ-3006:
       no buffer ahead of a dont_touch load). Placement's own count reads 0 ports without a
       buffer.
     - fifth pass: 1,026 port buffers, the flow reads no slew or load miss on the final layout,
       and sign-off's electrical check (run record *Fifth pass*)
   * - C12
     - The routing stage leaves Metal5 shorts at the north edge of a dense grid window, in the
       gcell row that the window covers only in part and that the global router keeps at full
       capacity.
     - minor
     - A window raised by one gcell moved the one short left into the next row. Each window now
       covers whole gcell rows (commit 224b341), so no row is partly covered.
     - run record *Metal5 shorts at a window's edge*; both routing stages of the sixth pass ended
       with 0 violations (run record *Sixth pass*)
   * - C13
     - The tree stage's setup repair strings rebuffer cells in series on a side path: 82 cells
       in runs of four or more on the fourth pass's tree database and 63 on its final layout,
       and on the fifth pass a run of 40 (4.7 ns) from ``g_input[6].u_queues.count[1]`` to
       ``head[2]`` that made the worst path (-0.187 ns), since no later repair removed it.
     - serious
     - The tree stage and the routing stage take out every run of four or more rebuffer cells
       that each drive only the next as soon as their setup repair ends, and repair on by sizing
       and swapping (commit 224b341); the ECO only counts them. Release 1.1's ECO removed them
       instead (commit 18fa87d). ``remove_buffers`` runs only with names, since with none it
       strips every buffer.
     - the sixth pass found no chain in either stage (run record *Sixth pass*); release 1.1:
       the ECO of commit 18fa87d removed the 40-cell chain and its final layout read +0.049 ns
       setup (run record *Fifth pass*)
   * - C14
     - The fifth pass's ECO route from the guides ends with 6 violations on one net
       (``net44196``, 432 um east-west across slot 5's macro column): Metal4 shorts with the
       macro and VSS and Metal5 spacing to VSS near (2,930.8, 527) um, which 30 iterations and
       three antenna rounds did not clear.
     - serious
     - Not fixed in the router. A fresh router session stopped at DRT-1010 on wires that the
       ECO's extraction had rewritten (C17); with the stored wires copied back a session can now
       start on them, and the ECO routes only the changed nets, so the whole layout is no longer
       routed again from the guides. The one-net repair in a fresh session was not run.
     - sign-off on the fifth pass's final layout: every rule item of its routing check (6 of 6)
       and of DRC (3 of 3) passes, and LVS passes, so its checks find nothing at that place
       (run record *Fifth pass*)
   * - C15
     - The tree stage balances the port registers on clock wires estimated from placement (130
       ps for ``clk``), and sign-off's extraction of the routed layout spreads them over 381 ps
       (fifth pass) and 399 ps (its ECO of commit 18fa87d) against 150 ps. Every leaf tap
       arrives 0.2 to 0.3 ns earlier than estimated, and slot 3's north tap 0.42 ns earlier: the
       wire from ``clk_slot_3`` to its first delay buffer was estimated at 0.39 ns and extracts
       at 0.20 ns, so the 42 ingress registers of input 3 arrive at 3.79 ns against 4.19 ns at
       the latest output register.
     - serious
     - Tried and not adopted. The ECO balanced the port registers again on the extraction of the
       routed wires (commit 9d6f9d5, reviewed as V5 to V11), which took ``clk`` to 162 ps, and
       with the buffers' routed delays (commit 43751fa) to 122 ps, within the specification.
       Both layouts missed setup by about 0.05 ns at ``u_mbist_ctrl.wait_count[3]``, a path
       that the balance does not touch and that release 1.1 meets by 0.049 ns, so the flow
       stays release 1.1's and the miss stays open until that path has margin of its own.
       With C16 and C21 the balance stands in release 1.2's ECO.
     - run record *Port-register clock balance in the ECO*; run record *Release 1.2* (147 ps
       with sign-off's extraction, own check passes)
   * - C16
     - ``u_mbist_ctrl.wait_count[3]`` met setup by +0.049 ns on release 1.1 and missed by 0.049
       and 0.054 ns on two other routes of the same netlist, on the path from
       ``g_input[5].u_read.bus_destination[5]``. Each read port's idle flag, a reduction of its
       registers, crossed about 3 mm to the BIST sequencer in the cycle that decides a start,
       and the ECO's repair stopped at +0.216 ns against its 0.25 ns margin.
     - serious
     - The block idle leaves the read ports out (commit 8fb84e8). A read port is busy only while
       its pair is matched or its output register holds a word, so the flag is the same at every
       edge, and the assertion ``read_ports_covered`` checks that no read port is busy while
       the block reads idle.
     - sign-off's bench check (16 of 16 items) with the assertion, ``make assertion-cases`` (a read port that
       stays busy two cycles past its last bus word fires it); the sixth pass's tree stage reads
       setup +0.001 ns, against -0.682 ns on the fifth pass (run record *Sixth pass*)
   * - C17
     - The ECO kept no stored wire (C3, C14): every ECO routed the whole layout again from its
       guides, which took 80 to 150 minutes, moved the timing of the whole block, and left no
       way to a metal-only change. The cause is the ECO's own extraction, which rewrites every
       wire in place as one ordered path and drops the router's patches; the router's reader
       then takes a turn into a pin stub's extended end as a diagonal (DRT-1010). The
       incremental global route also takes the detailed wires off some nets it routes again.
     - serious
     - Before the first route after either, the routing stage's wires are copied back onto
       every net whose pins are unchanged (commit 50bc143), and the router routes the changed
       nets alone. DRT-1231, met once on the fifth pass's ECO with its rebuffer chains removed,
       is not understood, so a route that stops falls back to the guides (commit c80051e).
     - run record *ECO on the stored wires* (a small ECO: 7 of 93,658 wires changed, all on the
       changed cells; the ECO of commit 50bc143 on the fifth pass's flow: 89,536 of 94,386
       wires kept); run record *Sixth pass* (87,690 of 93,562 kept, 5,039 changed by the round);
       run record *Release 1.2* (second round: 65 nets changed, 93,211 of 93,290 wires kept,
       router 0 violations)
   * - C18
     - The block carried no spare cells, so no metal-only ECO was possible.
     - serious
     - Spare groups in every region at placement (commit 128cf43), and in their second form
       (commit c9a7b1e, after V17 to V24) each group holds every function an ECO needs, with a
       scan flip-flop, and the own check measures the reach of each kind.
     - ``make spare-check`` in CI; the sixth pass (first form) through the final layout; the
       second form in release 1.2 (sign-off, DRC and LVS pass; every kind within 92.8 um of
       every register, run record *Release 1.2*)
   * - C19
     - The integration notes allowed ``lite_clk`` only 129 ps of lag behind ``clk`` at the pins,
       which a chip tree that divides the source of ``clk`` cannot promise across corners.
     - serious
     - The interface allows 200 ps either way at both corners, and every SDC adds it to the
       uncertainty between the clocks (400 ps setup, 250 ps hold), so the flow repairs and
       sign-off checks it (commit 6416475).
     - the sixth pass: hold +0.058 ns fast after the ECO, with the window; the worst setup path
       after the ECO is a ``clk`` to ``lite_clk`` path (-0.047 ns, run record *Sixth pass*);
       release 1.2: hold +0.0617 ns at sign-off with the window, into ``u_csr.axil_rdata[14]``
       (run record *Release 1.2*)
   * - C20
     - The fifth pass started detailed routing at -0.625 ns after the repair on the global
       routes.
     - minor
     - With C13's chains taken out where the repairs string them, C16, and no hold repair from
       the test inputs (commit 183bb0c), the sixth pass starts it at -0.137 ns.
     - run record *Sixth pass*
   * - C21
     - The ECO's setup repair stopped short of its 0.25 ns margin (RSZ-0062) on paths whose
       cells the earlier stages had sized for their own estimates: on the routing stage's
       extraction of commit 56cab2a, ``u_csr.axil_rdata[0]`` read -0.341 ns through ``buf_1``,
       ``buf_2`` and ``nand2_1`` cells driving 0.1 to 0.23 pF over 0.4 to 0.8 mm, and the sixth
       pass's sign-off failed there by 0.047 ns. The ECO kept the round with the better setup,
       and so the round that missed the port-register spread.
     - serious
     - Ahead of its repair_design, each ECO round sizes up every driver whose net spans over
       150 um and whose pin is under the setup margin (``buf`` and ``inv`` to size 8, gates
       from size 1 to 2; flip-flops, spares and clock nets left alone), and the round that
       meets setup, hold and the port-register spread is kept first (commit 0438598). The
       cells were sized at placement and the tree stage, whose repairs have no setup margin
       (the path read +0.275 ns there); a margin in those repairs was not tried, so the ECO
       mends what they leave.
     - a probe on that extraction (six cells one size up: -0.341 to +1.328 ns at that
       endpoint; the step: 185 cells in 5 s, worst setup -0.795 to -0.173 ns); the release
       1.2 run (run record *Release 1.2*)

Review of the closure changes
=============================

The changed parts of the plan (fixed outline, macro columns on the tracks, the global router's
layer range, gate-side clock buffers and 200 um leaves, the grid's dense straps near the taps,
and the BIST flag copied in each cell buffer) were reviewed from the requirements and the
specification alone. The one-cycle lag of the BIST flag was worked through at start, end and
both resets, and the outline, the macro shift, the band's tracks and the router's capacity
argument were recomputed, without fault.

The ECO's port-register clock balance (C15) was reviewed before its run from the requirements,
the plan, the stage scripts, the SDCs and the own port-register check. That review read no
database and timed nothing; its delays are interpolations of the kit's Liberty tables. Its
findings are V5 to V11.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The clock gate (slgcp_1) meets 150 ps of slew only up to about 21 fF at the slow corner.
       With every tree buffer that it drove moved beside it, a gate driving two buf_16 copies
       takes 32 fF (0.23 ns slow, 0.156 ns typical), and a buffer that legalization put 270 um
       away loads it with about 60 fF (0.39 ns).
     - serious
     - Each gate that feeds tree buffers drives one buf_8 beside it, which drives the wires to
       the buffers where the tree put them.
     - clock-tree stage on the second pass's placement (commit 8a54083): 88 gates buffered, port
       registers within 129 ps; not yet through routing
   * - V2
     - The Slots section gave the logic column at the planned outline with the old 2.88 um gap,
       and the floorplan stage printed 317.32 um at the frozen one.
     - minor
     - Both corrected: 294.46 um planned, 316.54 um built, printed from the macros' boxes.
     - specification, floorplan log
   * - V3
     - The Power grid section put the first TopMetal1 strap of the tap's net at 40.5 um from
       the tap. It stands at one strap pitch, 30.54 um, and the dense straps end 10 um beyond it.
     - minor
     - Text corrected. The estimates were made on the grid as built.
     - specification
   * - V4
     - The current density check scales the IR run's currents by power alone, and that run feeds
       the pads at 1.2 V, while the slow corner is at 1.08 V. At 1.08 V the chosen grid's
       estimates read 50.9% (Metal1), 46.1% (Via4) and 18.8 mV (1.74%) in place of 45.8%,
       41.5% and 16.91 mV.
     - minor
     - The check scales the sign-off IR run's currents by 1.25 times the workload's power over
       the run's power, and by the run's supply (1.2 V) over the slow corner's (1.08 V). It reads
       both from the sign-off run, the first from the IR run and the second from the slow
       corner's Liberty files, and fails when either is missing. On the second pass's sign-off
       results the worst strap reads 34.5% (VSS Metal1) and the worst via 9.9% (VDD TopVia1),
       against 31.1% and 8.9% before.
     - ``scripts/current_density.py`` at commit cdba40e on the second pass's sign-off results,
       cases ``current_density_supply_missing`` and ``current_density_corner_voltage_missing``
   * - V5
     - The balance is computed on the routing stage's wires, and the ECO's route from the guides
       replaces every clock wire, so the spread after it is not known in advance (the last two
       routes of the same layout read 381 and 399 ps). The ECO makes one round and writes its
       database whatever it reads.
     - serious
     - The aim is 100 ps under the 150 ps bar, the ECO prints the spread on its own extraction
       after the route, and the own check judges it on sign-off's parasitics. A second balance
       after the route is not possible in the ECO's session, since a second round's route
       stopped at DRT-0206 (C4).
     - first run (9d6f9d5): 162 ps on sign-off's extraction after the route, set by chains
       that ended past the latest register (V6); registers left alone did not move (run record
       *Port-register clock balance in the ECO*)
   * - V6
     - A fixed step of 0.1 ns with buf_8 cells overshoots: the first buffer sees the leaf's slew
       (about 0.14 ns of delay) and an 8 fF input in place of a 2.7 fF clock pin slows the leaf
       for every sink on it. A register just over the aim lands after the latest one.
     - serious
     - buf_2 cells (2.45 fF input), with the count that keeps each register at or before the
       latest, from stage delays timed on the routed layout after insertion (0.096 ns for the
       first, 0.094 ns for each next).
     - first run: one, two and four buffers moved registers by 0.101, 0.201 and 0.414 ns on
       sign-off's extraction against 0.096, 0.190 and 0.378 ns counted; the second run
       (43751fa) counts the routed delays and reads 122 ps
   * - V7
     - Slot 3's north tap is wrong as a whole, and buffers at the port registers alone put up
       to 0.4 ns between the ingress registers of input 3 and the logic and scan flops on the
       same leaf, where the plan balances taps first.
     - serious
     - Not adopted. Moving the tap would move every register on that leaf against the other
       leaves, whose paths the layout already meets. The new skew at the delayed registers is
       timed, and the ECO repairs setup and hold on it.
     - first run, sign-off's slack: 1 of 24,443 endpoints misses setup, on a path with no
       delayed register, and hold is met
   * - V8
     - After the edit the repair times the changed clock nets on estimates, hold at the delayed
       registers' scan inputs and at the ingress ports tightens, and the SDC's reference
       register for the port budgets could itself be delayed.
     - serious
     - The register that the SDC takes for the mean arrival keeps its clock. Hold is repaired
       with 60 ps of margin at both corners, with the test inputs free.
     - first run: sign-off's hold met in every mode at both corners; the ECO added 55 hold
       buffers (28 on release 1.1)
   * - V9
     - ``lite_clk`` port registers already meet 150 ps (120 ps routed), and buffers at some of
       them would upset its balance to the core tree at the crossing registers.
     - moderate
     - Adopted: a clock is balanced only where its port registers spread over 150 ps, so
       ``lite_clk`` is left alone.
     - the ECO's log (``lite_clk`` at 120 ps before the balance, which then skips it)
   * - V10
     - Buffers placed on top of their register may push the register away during legalization.
     - minor
     - Adopted: the balanced registers stay locked while their buffers are legalized.
     - first run: the ECO's placement check and sign-off's placement check pass
   * - V11
     - A port register on a clock gate's own output would add load to the gate (slgcp_1 meets
       150 ps only up to about 20 fF).
     - minor
     - The buf_2 input loads the net as the clock pin did.
     - first run: sign-off's clocks check (24 of 24) passes

Review of release 1.2's changes
===============================

The block idle without the read ports (C16) and the window between the clock pins were reviewed
before their runs from the requirements, the specification, the RTL and the SDCs. That review
worked through the RTL cycle by cycle, timed a few flip-flops of the kit in scratch OpenSTA
sessions, and ran neither the bench nor the layout. Its first finding replaced the registered
read-port flag that it was given with the form adopted in C16.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V12
     - A register on each read port's flag changes no output, since the rest of the block is
       busy whenever a read port is, so a mutant that holds it at zero can't be caught, and it
       lags at the start of a read, the direction that matters.
     - minor
     - Adopted: the flag is left out of the block idle and an assertion checks that no read port
       is busy while the block reads idle.
     - C16
   * - V13
     - Release 1.1's fast hold into the ``lite_clk`` registers, +0.129 ns with 50 ps of
       uncertainty, reads about -0.071 ns with 250 ps, and the integration notes still allow
       129 ps of lag.
     - serious
     - The flow's hold repairs take the window from the SDC, and the integration notes are
       written again from the release layout.
     - the sixth pass: fast hold -0.005 ns after the tree stage and +0.011 ns after the routing
       stage's repair (run record *Sixth pass*)
   * - V14
     - OpenSTA times no path through a flip-flop's asynchronous clear by default, and sign-off
       turns on only recovery and removal, so the core reset's clear of registers that the
       register file reads on ``lite_clk`` is not timed against the window.
     - minor
     - Not adopted in the SDC. With the preset and clear arcs turned on, a scratch session on
       the fifth pass's placed database read the paths from the core reset synchronizer into
       the ``lite_clk`` registers at +2.519 ns setup and +0.204 ns hold, and from the lite reset
       synchronizer into ``clk`` registers at +2.455 and +0.222 ns, window included. Turned on
       in the SDC, the arcs would time every path through a cleared register into one that the
       same reset clears (+0.070 ns worst at placement), which no stage repairs.
     - scratch timing session only; not read on a routed layout
   * - V15
     - The specification's modes and the integration notes say the tester drives both clocks in
       phase in shift mode, while the SDCs apply the window in every mode.
     - minor
     - The window stays in shift mode, where the crossing paths' D-pin checks still apply, and
       the integration notes say so.
     - shift-mode timing of the sign-off run
   * - V16
     - The interface still said ``lite_clk`` is aligned with every other ``clk`` edge, and the
       budget between the domains gave 7.142 ns.
     - minor
     - Both corrected: within 200 ps, and 6.742 ns for setup.
     - interface and specification

The spare cells' first form (commit 128cf43) was reviewed from the requirements, the
specification, the stage scripts and the own check, with read-only timing sessions on a placed
and a routed database of that form. Its findings are V17 to V24, and the second form (commit
c9a7b1e) takes them up.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V17
     - The spare flip-flop was a plain ``sg13g2_dfrbp_1``, so a register made from it in an ECO
       could join no scan chain, and the scan check counts only flip-flops with a scan input.
     - serious
     - The spare is ``sg13g2_sdfrbpq_1`` with every input tied low. The scan-shift and floorplan
       checks leave out unused spares alone, judged by their connections.
     - ``make scan-check`` with the case ``scan_spare_flop_used``
   * - V18
     - The gates rotated over six groups, so 70 to 72% of the registers had no spare of a given
       gate within 100 um (a mux2 up to 416 um away), and the check measured flip-flops only.
     - serious
     - Every group holds a nand2, a mux2, an inverter, a buffer and a delay cell with its
       flip-flop, and the check measures the reach of each kind. The distance stays a straight
       line between cell centres, since a 100 um Manhattan bar would take about twice the groups.
     - ``make spare-check``: 92.0 to 92.8 um by kind on the placed database
   * - V19
     - The check would fail the first ECO that uses a spare (reach, mix and the cases' fixed
       names).
     - serious
     - Used spares are told from unused ones by their connections and listed. A register out of
       reach only because a spare near it was used is reported and does not fail, and the cases
       pick unused spares by query.
     - the case ``spare_cells_buffer_used`` (passes and lists the buffer)
   * - V20
     - No group had a constant 1, while 7,361 registers hold RESET_B on a tie-high.
     - minor
     - Each group holds an ``sg13g2_tiehi`` with its output open.
     - ``make spare-check`` (mix)
   * - V21
     - A metal-only ECO could add neither an antenna diode nor a hold delay cell.
     - minor
     - Each group holds an ``sg13g2_antennanp`` and an ``sg13g2_dlygate4sd3_1``.
     - ``make spare-check`` (mix)
   * - V22
     - ``check_constraints`` excused any unclocked register whose clock pin a tie cell drives.
     - minor
     - Only the clock pins of ``spare_*`` cells are excused.
     - a scratch placement with a design register's clock on a tie cell failed the check
   * - V23
     - The effect of the spares on timing was not measured through routing and the ECO.
     - minor
     - Measured on the sixth pass (run record *Sixth pass*).
     - run record *Sixth pass*
   * - V24
     - Four groups stand inside the grid's dense Metal5 windows, where the global router gives
       Metal5 no capacity, which makes ECO routes there harder.
     - minor
     - Not changed. Rows on either side of a window would stand at least 137 um apart, beyond
       the reach, so moving them would take a third column of groups in those logic columns.
     - none

Review of the output disable change
===================================

The specification and interface of the output disable change were reviewed from the
requirements and the changed documents by a reviewer who had written neither, against the RTL
as it stood at three points: the first form, which sampled OUTPUT_DISABLE at the inputs straight
from the register file, the form with the core's copy of the register, and the final form, whose
ready decision reads PORT_ENABLE alone. The review ran its own pin-level simulations of each form
and of the reference model. O1 to O11 are its findings. O12 and O13 are the two timing cases of
the ECO's placement runs that led to the second and the final form, and O14 to O19 were found by
the own checks and sign-off's checks on the ECO's routed layouts (run record *Output disable
ECO*). O20 to O22 are the findings of a second review, of the clock and scan structure of the
ECO's thirteenth form, from the requirements, the ECO stage and the patched documents by a
reviewer who had written none of them; it read netlists, Liberty tables and run logs and ran no
tool.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - Output 3's neighbour stops returning credits while input 0 is matched to it with cells
       queued, and the pair has had its 64 grants. The service-limit hold then stays up, so input
       0 takes no first beat at all, dropped or kept, though it has free slots. The text
       promised that packets for a disabled output are dropped at every input.
     - serious
     - Not changed in the design, which builds the change in metal alone. Admission states the
       limit: a pair is not released, and such an input takes no first beat until credits return
       or the core is reset.
     - model case ``test_stalled_output_keeps_its_pair_and_the_input_slots``
   * - O2
     - A lite reset comes while a packet for a disabled output is being dropped. The text said
       that a packet that started earlier is delivered intact, but it stays dropped.
     - minor
     - Resets and Lite reset alone: a packet keeps the outcome of its first beat.
     - review simulation only
   * - O3
     - The edge at which the inputs see a lite reset was not stated: PORT_ENABLE and
       OUTPUT_DISABLE clear through the asynchronous clear just after ``lite_clk`` edge *A* + 1,
       an arc that the timer does not time (V14).
     - minor
     - Resets gives old values up to *A* + 1, either at the next ``clk`` edge, and cleared values
       from *A* + 2.
     - review simulation only
   * - O4
     - After a lite reset firmware enables a port again, and packets for the output that it had
       disabled are queued again, since OUTPUT_DISABLE cleared too.
     - minor
     - Resets and Lite reset alone: firmware writes OUTPUT_DISABLE before PORT_ENABLE.
     - none (a rule for firmware)
   * - O5
     - With the core's copy OUTPUT_DISABLE reaches the inputs one edge after PORT_ENABLE, so
       the text that both reach the sampling with the same delay was false. The freedom at
       *L* + 1 that the text gave PORT_ENABLE also broke the claim that the token level can be
       tracked exactly.
     - moderate
     - Requests that meet: PORT_ENABLE's new value from *L* + 1, OUTPUT_DISABLE's old value at
       *L* + 1 and new value from *L* + 2. Admission gives the reason for the copy.
     - ``+test=output_disable``, model case ``test_output_disable_is_sampled_at_the_first_beat``
   * - O6
     - In the final form, after a one-beat packet at an enabled port that is dropped for its
       output, TREADY is low for one edge, while the text said that such packets meet the same
       TREADY as at a disabled port.
     - minor
     - TREADY and Writing a cell state the case and its reason (O13).
     - ``+test=output_disable``, model case
       ``test_one_beat_packet_dropped_for_its_output_holds_tready_one_edge``
   * - O7
     - A neighbour that failed is reset alone while the output is disabled. It advertises its
       buffers again on top of the credits that the counter still holds, and after the bit is
       cleared it can be overrun.
     - moderate
     - Admission: a failed neighbour is recovered only by a core reset together with its own,
       and firmware clears the bit after that reset.
     - none (a rule for integration)
   * - O8
     - The starvation bound was stated without its condition, though a stalled output holds a
       matched input's other cells for as long as it stalls.
     - minor
     - Egress states the bound while every neighbour returns credits at full rate.
     - none
   * - O9
     - DROP_COUNT was said to count exactly the packets dropped up to an edge, which saturation
       and core resets contradict.
     - minor
     - Port enable and drop: min(*n*, 0xFFFF) since the last core reset.
     - model case ``test_drop_count_saturates_for_a_disabled_output``
   * - O10
     - OCCUPANCY's reset value was given only at *C* = 64, though the block is built at 40.
     - minor
     - The register map gives both.
     - none
   * - O11
     - A new reference model reads PORT_ENABLE as 0xFF, against the register map's reset value.
     - minor
     - Reference model says so: the model starts enabled so that traffic runs without a write.
     - none
   * - O12
     - OUTPUT_DISABLE sampled at the inputs straight from the register file, at the west end, as
       PORT_ENABLE is: the path to input 7 through spare buffers and the select muxes read
       -5.126 ns at the placement run's global route, and no choice of spares gives the 4.1 mm
       and four mux levels the 5.6 ns that the ``lite_clk`` to ``clk`` path leaves.
     - serious
     - A copy of OUTPUT_DISABLE in the ``clk`` domain, as two clones near the middle of inputs
       0 to 3 and of inputs 4 to 7, with the write delay of O5.
     - run record *Output disable ECO*, sign-off's slack check
   * - O13
     - ``tdest`` selecting the bit for the ready decision: the path from the pins, after their
       3.2 ns input delay and hold cells, through the select muxes to the TREADY register read
       -2.830 ns at global route.
     - serious
     - The ready decision reads PORT_ENABLE alone (O6). The input register's enable still takes
       the bit, through muxes on the way from the pins to the register, which take the
       ``tdest`` bits after the port's input buffer.
     - run record *Output disable ECO*, sign-off's slack check
   * - O14
     - Each input's ``beat_enable`` register follows the ``tdest`` pins through the new muxes, so
       it is a port register, clocked up to 174 ps before the earliest port register of the
       release: the port-register skew read 325 ps against 150 ps.
     - serious
     - Each ``beat_enable`` keeps its leaf and takes the spare buffer nearest it between the
       leaf and its clock pin, which brings its arrival into the port registers' window; no cell
       is added, and ``[frozen]`` lists the eight buffers under ``except``.
     - ``scripts/port_register_clock.sh`` on the ECO's layout
   * - O15
     - The spare-cell check failed four regions that hold no unused spare of a kind after the
       ECO used them, though each group still holds every kind.
     - minor
     - A kind that an ECO used up is reported, as a register whose nearest spare was used is; a
       region that holds none of a kind still fails.
     - ``make spare-check`` and its bad cases
   * - O16
     - A mux on ``axil_bresp``'s next state made it differ from the synthesized patched netlist
       in states of the one-hot state register with more than one bit set, where the synthesized
       logic ors the states' branches.
     - moderate
     - The ECO changes the decode of a mapped write address and of a core-side one, which the
       response and the write enables share.
     - sign-off's ``equiv``
   * - O17
     - Sign-off's ``frozen`` counted three cells as added: the tie-high cells that gave the ECO a
       constant 1 and so gained their first net.
     - minor
     - The ECO takes no constant 1: CONFIG's bit 16 is its old next state or'ed with the CONFIG
       read, and the read decode uses buffers instead of inverters.
     - sign-off's ``frozen`` and goals
   * - O18
     - Sign-off's ``rtl`` found 25 registers of ``u_mbist_ctrl`` whose next states differ from
       the patched RTL, on the routed form whose ``equiv`` found O16.
     - serious
     - The cause was not traced. The next routed form, with O14, O16 and O17 mended and the read
       decode taken through buffers, passes ``rtl`` (6 of 6) and ``equiv`` (6 of 6).
     - sign-off's ``rtl``
   * - O19
     - A mux at the data pin of each read data register of bits 7:0, which sit at the west end
       where the spare groups hold one mux each, stood up to 330 um from its register: the path
       from ``g_input[7].u_queues.queued_cells[2]`` to ``u_csr.axil_rdata[2]`` read -0.096 ns at
       sign-off.
     - serious
     - The eight registers take OUTPUT_DISABLE through their scan inputs. Their scan enable is
       ``scan_en`` or'ed with the read of index 5, and each one's scan input is its
       OUTPUT_DISABLE bit, whose flip-flop joins the ``lite_clk`` chain just ahead of it. Their
       data paths stay as they were. Test access states it.
     - sign-off's ``equiv`` and ``slack``, the bench's ``+test=registers``, the own scan check
   * - O20
     - The thirteenth form's first routed attempt gave a ``beat_enable`` that arrived early two
       spare buffers in series, the second in another group, so that the clock went out to the
       first and back past the register. The stage read the arrival with the new nets' pins
       only, which left out 25 to 35 fF of wire on each and would have put four registers 30 to
       100 ps after the window's bound.
     - serious
     - Each register takes at most its nearest buffer, its arrival is read with 0.25 fF for
       each um of the new net, and the stage stops if it lands outside the window.
     - ``scripts/port_register_clock.sh`` on the ECO's layout
   * - O21
     - A later clock at ``beat_enable`` shortens the paths that start there. The path from input
       7's ``beat_enable`` to ``u_mbist_ctrl.bist_fail[7]`` had +0.267 ns on release 1.2 and
       +0.111 ns on the twelfth run, whose register arrived 0.2 ns later.
     - moderate
     - The registers land near the window's lower bound, and the stage reports the paths from
       each ``beat_enable``.
     - sign-off's ``slack``
   * - O22
     - The patched documents still described the twelfth run's form (O13, O14), and Test access
       said that ``scan_en`` alone selects every scan input.
     - minor
     - O13 and O14 describe the thirteenth form, O19 to O21 add its cases, and Test access names
       the eight read data registers.
     - none


Review of the reset clears at the ports
=======================================

The own check of the reset clears (run record *Reset clears at the output ports*) found that the
core reset's asynchronous clear reaches the egress output registers and TREADY too late for
edge *A* + 2 at the slow corner. A change was proposed that would give each egress port's output
registers and each ingress port's TREADY register a second synchronizer stage of its own,
sampling the one first stage beside the registers that it clears. The proposal was reviewed from
the requirements, the documents, the RTL, the constraints and the flow scripts by a reviewer who
had written none of them; it ran no tool. R1 to R8 are its findings. The change was not made, and
the clear timing stays an open item with its figure.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A core reset at the slow corner, ``out7_valid``. A copy launched at the mean port-register
       clock still passes its own test mux and a net to eight registers whose pins are spread
       about 0.5 mm apart over the slot, so by the clock-tree stage's own figures the clear
       misses by 0.13 ns plus the net's delay. The copy is no port register, so no skew window
       holds its clock, and setup was read 0.6 ns worse at global route than at the tree stage
       in the sixth pass.
     - serious
     - Change not made.
     - own check ``reset_clear_timing``
   * - R2
     - No stage of the flow times the clear arcs, so nothing pulls a copy or its mux to its
       registers. The shift mode's hold repair and the functional removal checks now see short
       paths from ``rst_n`` and from a copy to the port registers of the west end, and a delay
       cell on a copy's mux output (as one was put on the core reset's test mux in the sixth
       pass) is longer than the whole margin.
     - serious
     - Change not made. A mend must make the clear paths visible to the repairs of the flow.
     - own check ``reset_clear_timing``
   * - R3
     - ``rst_n`` falls inside the first stage's aperture, and the first stage resolves between
       the time that a far copy needs (about 5.4 ns, after a 4.4 mm wire) and the time that the
       core's copy needs (about 6.8 ns). Today that is a success; with copies the core takes the
       reset one edge before the ports of the east end, with no copy metastable. The rate is
       that of a 5.4 ns synchronizer, and no constraint holds the 5.4 ns.
     - serious
     - Change not made.
     - reasoning
   * - R4
     - Following R3: ``in7_tready`` is cleared one edge after ingress 7's logic, so the
       neighbour can transfer a beat at *A* + 2 into logic in reset, which the requirements
       forbid; ``out7`` shows the word due at *A* + 1 with valid high; at release
       ``in7_tready`` first rises at *B* + 4. No bench run can show it, since the bench and the
       gate-level runs have no delays.
     - serious
     - Change not made.
     - reasoning
   * - R5
     - Sign-off's synchronizer rule reads that every stage but the last feeds the next
       flip-flop and nothing else. A first stage that feeds 17 second stages through a buffer
       tree may fail the crossings check, and that would be no fault of the command.
     - serious risk
     - Change not made; not run.
     - none
   * - R6
     - The own check as first committed followed the tree from one named synchronizer register,
       so with copies it would have found no core port and passed on the lite rows alone.
     - minor
     - The check follows every register of each synchronizer unit and stops when a reset
       clears no register behind an output (commit ca16f41).
     - own check ``reset_clear_timing``
   * - R7
     - The Liberty views are written with the clear arcs off, so the chip's timing has no arc
       for the clear to ``out{j}_valid`` or ``in{i}_tready``, and the integration notes did
       not say that the edge *A* + 2 rests on the block's own check.
     - minor
     - The integration notes said so, with the check's figure, until the synchronous port clear
       (next section) took the asynchronous clear off those ports.
     - integration notes
   * - R8
     - A single upset in one of 16 constant copies clears one egress port's registers while the
       core runs, and the cell goes on without ``sop``, a state that neither the interface nor
       the specification defines. With one second stage an upset resets the whole core.
     - minor
     - Change not made.
     - reasoning

Review of the synchronous port clear
====================================

After the rejected proposal, the core's port registers were given a synchronous clear from the
synchronizer's output, and the rest of the core its asynchronous clear from a hold stage one edge
later (specification, Resets). The change was reviewed before its layout, from the requirements,
the plan, the documents, the RTL, the constraints, the crossings rule of sign-off and the scan
flip-flop's Liberty, by a reviewer who had written none of them. It ran no tool and did not read
the flow scripts, the testbench or the own check's script. S1 to S7 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The OUTPUT_DISABLE copy in the ``clk`` domain took its clear from the hold stage, so it
       first loaded the register file's value at *B* + 3, the edge at which the first beat after
       a core reset can transfer. That beat would have been kept for a disabled output.
     - serious
     - The copy has no reset and follows the register file through a core reset
       (commit aab8992).
     - testbench, ``+test=resets``
   * - S2
     - The egress data register's clock gate took the word's valid from a core that enters
       reset between edges, so the gate's enable could change at any time in the cycle, with a
       runt pulse to the 64 data flip-flops.
     - minor
     - The gate's enable is the valid and the port clear, so it is low from just after *A* + 1
       to just after *B* + 1, and ``out{j}_data`` holds the word due at *A* + 1 (aab8992).
     - testbench, the egress model's data check after a cut cell
   * - S3
     - The clear adds a gate to the D inputs of the egress port registers, which end the
       crossbar's long paths.
     - minor
     - Read on the layout of the change (commit aab8992): at placement the 72 port registers' D
       pins have at least +0.645 ns at the slow corner, and the final layout meets setup.
     - run record *Synchronous port clear*
   * - S4
     - The synchronous clear of the credit input registers had no effect, since the scheduler
       is in reset at every edge that reads a value taken during the clear, and a mutant that
       lost it could not be caught.
     - minor
     - The credit input registers hold no reset (aab8992).
     - testbench, credits after ``rst_n``
   * - S5
     - An upset of the hold stage resets the core for a cycle while the port registers run, so
       TREADY can accept a beat into logic in reset. Before the change one upset of the second
       stage reset the ports and the core together.
     - minor
     - Not mended. An upset of the synchronizer or of the hold stage is a spurious core reset in
       either design, which loses every cell in the block, and the beat is lost with them. The
       block has no upset mitigation elsewhere.
     - reasoning
   * - S6
     - In shift mode ``rst_n`` reaches the D pins of the 72 port registers through the test mux,
       and the scan flip-flop's hold check on D holds while ``scan_en`` is high.
     - minor
     - The reviewer did not read the flow scripts. The clock-tree stage's shift-mode hold repair
       (``cts_shift.tcl``) runs under the shift constraints, which time hold from ``rst_n``. On
       the layout of the change its worst endpoint from ``rst_n`` was still the synchronizer's
       first stage (-0.13 ns, then +0.12 ns), and sign-off's shift-mode hold passes.
     - sign-off ``slack`` in shift mode, run record *Synchronous port clear*
   * - S7
     - The own check's case put delay cells on the asynchronous clear of ``out0_valid``'s
       register, which no longer has one, and the check failed a reset that clears no register
       behind an output.
     - minor
     - The check times every asynchronous clear behind an output, requires a timed path to
       every port register that takes a reset at a data pin, and fails only when a reset reaches
       no register behind an output by either route. Its case gives ``out7_valid``'s register an
       asynchronous clear from an ingress 7 register's tree through four delay cells.
     - own check ``reset_clear_timing``, its case
