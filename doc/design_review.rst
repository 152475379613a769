Design review
=============

The plan was reviewed before design work by reading it against the requirements. Each reviewer worked concrete cases through it and reported only faults that could be shown with a failing case. A second round of cases (DR-17 to DR-22) was worked through the plan and the interface specification later. Every fault below changed the plan, and DR-23 to DR-27, found in sign-off reports, changed the RTL. The last column names the testbench run (``+test=NAME``), model or flow run that covers it.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The reader alternates bank pairs every cycle and the writer every line, so every second line needs the pair being read. The drain falls to a page per 30 cycles or the slice exceeds 34.
     - The reader has priority. Each column writes its half line in its own cycle and waits one cycle in a holding register when its pair is read.
     - ``virus`` (both throughput figures)
   * - DR-2
     - serious
     - A store loop with a 32 KB stride sends a non-merging notify every cycle. Clears steal write cycles, the queue overflows and a notify is dropped, so a written page is skipped in the frozen pass.
     - Clears only while the queue has two free entries, so it cannot overflow. No notify is dropped outside the map fill.
     - ``notify_stream``, both Murphi models
   * - DR-3
     - serious
     - A capture started right after reset runs during the 128-write map fill, notifies overflow the queue, and a written page is skipped.
     - A start waits for the fill. Notifies during the fill are discarded, because the fill sets every bit.
     - ``core_reset``, ``mbist``
   * - DR-4
     - serious
     - MBIST started from the TAP during a live pass rewrites banks that are draining, and the walker's clears collide with the march.
     - BIST and capture exclude each other. A refused start sets a status bit that AXI and the TAP can read.
     - ``mbist``
   * - DR-5
     - serious
     - With port data alternating per word, every data line is {B, A}, so banks, columns and drain see a constant value and the virus is light.
     - Line *d* carries A, C, the inverse of A and the inverse of C as *d* modulo 4 is 0 to 3, with C differing from A in half its bits.
     - ``virus`` power report
   * - DR-6
     - serious
     - The kit's bank model ORs writes into the word, so a march reads ones and every bank fails. The register file's view has single-port pins.
     - Behavioural models of both macros from their Liberty pins, named as the macros' models.
     - ``mbist`` on RTL and netlists, ``virus`` (wraps the banks)
   * - DR-7
     - serious
     - A 32-bit descriptor at base page 2048 needs more than 18 address bits, and a 32-bit page takes 130 cycles, not 34.
     - The request carries a 22-bit byte address and the width. 34 cycles holds for 128-bit words, 66 and 130 for 64 and 32.
     - ``widths``
   * - DR-8
     - serious
     - A read on the spine when ``core_rst_n`` is asserted never returns. Writes during core reset were lost with ``OKAY``. After ``cfg_rst_n`` an old response answered a new read.
     - Slice accesses during or across a core reset complete with ``SLVERR``. After a configuration reset the bridge waits until the spine is empty.
     - ``core_reset``, ``cfg_reset``
   * - DR-9
     - serious
     - Responses to reads issued before a core reset arrive after it and shift every later record.
     - After a core reset the requester waits the port's maximum latency, and drops a response with nothing outstanding.
     - ``core_reset``
   * - DR-10
     - serious
     - With ``tck`` stopped, a ``trst_n`` pulse does not reset a TAP with synchronous reset, so an MBIST instruction can be active at power-up.
     - The TAP's flops reset asynchronously from ``trst_n``.
     - ``tap``, four-state simulation
   * - DR-11
     - serious
     - A 6 um north band at 56% holds less than the units' flops and too few M4 tracks for a 128-bit crossing.
     - The cluster interface fills the north ends of the columns and the north band is kept at least 8 um clear. Outlines grow.
     - slice placement and global route
   * - DR-12
     - serious
     - Slice port budgets derived without the top's clock latency pass in the slice and fail flat. East-region registers on an early branch put a 300 ps hold step on every east-to-spine path.
     - Clock latency plan: slice insertion stated in its views, the top balanced against the slices' registers, slice pins listed as offsets.
     - flat timing, clock check at both levels
   * - DR-13
     - serious
     - One source point per bump reads about 2.7% of drop, above the top's first share of 1.8%. The rail with fewer bump rows is 70 um from the die edge.
     - Shares of 0.4% (slice) and 2.0% (top). Bumps modeled as 16 um pads. The rail with fewer rows gets wider edge straps.
     - grid-only analysis of the top, IR check at both levels
   * - DR-14
     - minor
     - Done and fail set in one cycle can be sampled by the TAP as done without fail.
     - Done rises one cycle after fail is final.
     - ``mbist`` through the TAP; a failing macro in the fault simulation
   * - DR-15
     - minor
     - A core reset in mid-packet leaves the host without a packet boundary.
     - ``drain_first``, and the host drops an interrupted packet.
     - ``core_reset``
   * - DR-16
     - minor
     - Four top chains over about 6,000 top flops are longer than a slice's chains and set the shift time.
     - The top has as many chains as keep each no longer than a slice's.
     - scan shift simulation
   * - DR-17
     - serious
     - A notify every cycle to a new map word keeps the queue one entry short of the two that a clear needs, so the walker waits for ever and the capture hangs.
     - A live-pass clear that finds no room is skipped and its pages copied. Their bits stay set and the frozen pass recopies them.
     - ``notify_stream``, pipeline model
   * - DR-18
     - serious
     - An asynchronously asserted reset reaches a running domain's registers at different times, so a reset of one domain can create a transfer in the other.
     - Both edges of each raw reset are synchronized, so a domain's reset changes only on its own clock. Minimum pulse of four cycles.
     - ``core_reset``, ``cfg_reset``
   * - DR-19
     - serious
     - With both 128-bit words of a line equal, the response bus and coalescer switch 25% of their bits, a third of what real data can.
     - The second word of each line is the inverse of the first.
     - ``virus`` power report
   * - DR-20
     - serious
     - A slice that stalls mid-page after offering its first beats holds a merge grant, so the drain idles while the other slices fill.
     - A record is offered only when all 17 of its lines are in the banks.
     - ``backpressure``
   * - DR-21
     - serious
     - A capture start and a BIST start that reach a slice in one cycle are both accepted, and the march overwrites the capture.
     - Every start is decided by one arbiter on ``core_clk`` at the top. On a tie the capture is taken and the BIST start refused.
     - ``mbist``
   * - DR-22
     - serious
     - A release synchronizer on ``trst_n`` makes the TAP miss the first two ``tck`` edges, so a Shift-IR sequence ends in Run-Test/Idle.
     - ``trst_n`` reaches the TAP flops directly. ``tms`` must be high while ``trst_n`` rises.
     - ``tap``
   * - DR-23
     - serious
     - ``drain_ready`` arrives 550 ps into the cycle and enabled the clock gate of the last merge node's output register, whose clock pin sees the clock a gated subtree ahead of its registers. Run top-8 missed setup by 238.8 ps at SS on that enable.
     - The clock gates of the last merge node open on registered state alone, when a beat arrives or the skid holds one. ``drain_ready`` reaches flop inputs only. It selects whether the output register holds, through one mux level and a buffer tree, and feeds the node's occupancy and ready registers.
     - ``drain_toggle``, ``virus`` (drain page time), top sign-off timing
   * - DR-24
     - minor
     - A core reset in the middle of a BIST run clears ``bist_running`` and the done bits at one edge, so their combinational mask can pulse and show a done bit of the voided run to the TAP for one ``tck`` sample.
     - The masked done bits are registered on ``core_clk`` and cleared by the core reset, so only flops cross to ``tck``. The mask takes the next value of ``bist_running``, so AXI still reads them as 0 while ``BUSY`` is high.
     - ``bist_reset``, ``mbist``, crossing check
   * - DR-25
     - serious
     - One register in the east region drives the ``core_reset`` pins of all eight slices, so its wire to the west columns ends in a slice's input budget. Run top-9 missed setup by 134.9 ps at SS on global-route wires at the slices' reset pins.
     - Each column has its own reset register, loaded from ``core_reset_root`` and kept apart in synthesis, for its two slices and its merge node. The east register keeps the other top units. Every register still sees the reset one cycle after the synchronizer, and the long wire now runs between two top registers.
     - ``core_reset``, every other bench run, top sign-off timing
   * - DR-26
     - serious
     - Each merge node's grant and skid valid flag select all 290 bits of a beat, so one register drives 290 mux selects spread along the spine. Run top-11 missed setup by 58.2 ps at SS after routing from ``u_drain_node4.grant_reg`` and by 52.7 ps from ``u_drain_node6.grant_reg``.
     - Each 29-bit group of the beat takes its selects from registers of its own, loaded with the same next value and kept apart in synthesis. The single registers still drive the node's control.
     - every bench run (an assertion compares each copy with its register), top sign-off timing
   * - DR-27
     - serious
     - With the DR-23 fix, ``drain_ready`` still reaches 288 hold selects through a buffer tree. Its path must fit between a hold bound of about 110 ps (the drain registers' clock lead and the derate on 740 ps of insertion) and a setup bound of about 320 ps, and the spread of the buffer tree left no room: top-11's ECO ended at -3.2 ps of hold at ``drain_header[15]_reg`` with setup at its limit.
     - The port node holds two beats in two entries written and read in turn, and the port shows the entry that its read pointer names. A beat never moves between entries, so ``drain_ready`` reaches only the read pointer and its copies, the count and the readies. Each 29-bit group of the port takes its select from its own copy of the read pointer. The drain latency and the page time are unchanged.
     - ``drain_toggle``, ``backpressure``, ``virus`` (drain page time), assertions on the count and pointers, top sign-off timing
   * - DR-28
     - minor
     - The capture controller leaves its busy states at the edge that starts its two-cycle done event, and the sticky ``DONE`` is set at the next ``cfg_clk`` edge. A ``CAPTURE_STATUS`` read at that edge returns ``BUSY`` 0 with ``DONE`` 0, so a driver that polls ``BUSY`` concludes that the capture ended unfinished.
     - ``BUSY`` reads the controller's busy states or the done event. The MBIST ``BUSY`` and ``DONE`` bits are both ``core_clk`` levels, and the refused bits come from the register that releases the start's write response, so neither has the window.
     - ``axi`` (scenario ``capture_end``), the status poll of every run
   * - DR-29
     - minor
     - A slice registers ``capture_live_done`` each cycle from the walker's level and an idle requester, so a request of the frozen pass waiting at the cluster port clears it for as long as the port holds the request. ``SLICE_STATUS`` bit 1 reads 0 in that time, and ``capture_frozen_done`` has the same form.
     - Each done level holds once set, until the walker's own level falls after the next ``capture_start`` or at a core reset.
     - ``live`` (scenario ``live_done_hold``)
   * - DR-30
     - minor
     - The slice refuses descriptor writes while the walker is busy, and the walker leaves busy when it hands the frozen pass's last word to the requester. With ``cluster_request_ready`` low at that request, a descriptor write is answered ``OKAY`` and changes the table before ``capture_frozen_done``.
     - Writes are refused while the walker is busy or its frozen done has not yet reached the slice's ``capture_frozen_done``.
     - ``live`` (scenario ``descriptor_lock``)
