Quarry-MCE interface specification
==================================

This document states what is seen at the ports and registers of ``quarry_mce`` and of its partition ``quarry_slice``. A testbench can be written from it alone. Where two requests can meet on one address or resource, the outcome is given, or it is stated that the order is free.

All synchronous ports of the core domain are sampled and launched on the rising edge of ``core_clk``. "Edge *t*" names the rising edge at which a signal is sampled. A transfer on a valid/ready pair happens at an edge where both are high. Once asserted, a valid stays high with its payload unchanged until the transfer, except while the logic behind the port is in reset.

Top-level ports
---------------

The chip-level block is ``quarry_mce``. Port groups ``cluster0_`` to ``cluster7_`` are slice *s*'s cluster ports, wired straight to the slice without top-level registers.

============================ === ===== ========================================================
Port                         Dir Width Function
============================ === ===== ========================================================
``core_clk``                 in  1     core clock, 1.0 ns
``cfg_clk``                  in  1     configuration clock, 2.0 ns, divided from ``core_clk``
``core_rst_n``               in  1     core domain reset, active low
``cfg_rst_n``                in  1     configuration domain reset, active low
``clusterS_request_valid``   out 1     spare-port read request
``clusterS_request_ready``   in  1     the cluster accepts the request
``clusterS_request_address`` out 22    byte address in the 4 MB capture window
``clusterS_request_width``   out 2     word width code (table below)
``clusterS_response_valid``  in  1     read data returned
``clusterS_response_data``   in  128   read data, word in the low bits
``clusterS_notify_valid``    in  1     a live write to the page below
``clusterS_notify_page``     in  13    page number (512-byte pages)
``drain_valid``              out 1     drain beat valid
``drain_ready``              in  1     host DMA takes the beat
``drain_data``               out 256   beat data
``drain_header``             out 64    page header, constant over a packet
``drain_first``              out 1     first beat of a packet
``drain_last``               out 1     last beat of a packet
``axi_awvalid``              in  1     AXI4-Lite write address channel (``cfg_clk``)
``axi_awready``              out 1
``axi_awaddr``               in  16
``axi_awprot``               in  3     ignored
``axi_wvalid``               in  1     write data channel
``axi_wready``               out 1
``axi_wdata``                in  32
``axi_wstrb``                in  4
``axi_bvalid``               out 1     write response channel
``axi_bready``               in  1
``axi_bresp``                out 2     ``OKAY`` (0) or ``SLVERR`` (2)
``axi_arvalid``              in  1     read address channel
``axi_arready``              out 1
``axi_araddr``               in  16
``axi_arprot``               in  3     ignored
``axi_rvalid``               out 1     read data channel
``axi_rready``               in  1
``axi_rdata``                out 32
``axi_rresp``                out 2
``freeze_request``           out 1     to the emulation clock controller
``freeze_acknowledge``       in  1     emulation clock stopped
``tck``                      in  1     TAP clock, 50 ns, asynchronous
``tms``                      in  1
``tdi``                      in  1
``tdo``                      out 1     changes on the falling edge of ``tck``
``trst_n``                   in  1     TAP reset, active low, asynchronous
``scan_en``                  in  1     scan shift enable
``test_mode``                in  1     bypasses synchronizers for test
``scan_in``                  in  40    chains 4s to 4s+3 belong to slice s, 32 to 39 to the top
``scan_out``                 out 40
============================ === ===== ========================================================

Word width codes on ``request_width`` and in descriptors:

==== =========================================== ==========================
Code Word                                        Requests per 512-byte page
==== =========================================== ==========================
0    32 bits                                     128
1    64 bits                                     64
2    128 bits                                    32
3    128 bits (treated as code 2, and sent as 2) 32
==== =========================================== ==========================

Slice ports
-----------

``quarry_slice`` has the cluster and drain groups above with the same names and widths, without the ``clusterS_`` prefix on the cluster group (``cluster_request_valid`` and so on). Its other ports come from the top:

======================= === ===== ====================================================================
Port                    Dir Width Function
======================= === ===== ====================================================================
``core_clk``            in  1     core clock
``core_reset``          in  1     synchronous reset, active high, from the top's pipeline
``config_valid``        in  1     one-cycle pulse, one register access
``config_write``        in  1     1 for a write
``config_address``      in  8     byte offset in the slice window, bits 1:0 zero
``config_write_data``   in  32
``config_strobe``       in  4     byte enables of a write
``status_valid``        out 1     one-cycle pulse, the answer to the access
``status_error``        out 1     the access is answered ``SLVERR``
``status_read_data``    out 32    read data, zero for a write or an error
``capture_start``       in  1     one-cycle pulse, start a capture
``capture_sequence``    in  8     capture number, stable while a capture runs
``freeze_acknowledge``  in  1     the top's ``freeze_acknowledge``, two cycles late
``capture_live_done``   out 1     the live pass's last request has been accepted at the cluster port
``capture_frozen_done`` out 1     the frozen pass's last request has been accepted at the cluster port
``capture_idle``        out 1     no pass runs, and every record has left the drain
``bist_start``          in  1     one-cycle pulse, start the march test
``bist_busy``           out 1     the march test or a map fill runs
``bist_done``           out 5     per macro: banks 0 to 3, then the dirty map
``bist_fail``           out 5     per macro, final one cycle before its done
``scan_en``             in  1
``test_mode``           in  1
``scan_in``             in  4
``scan_out``            out 4
======================= === ===== ====================================================================

A slice answers every ``config_valid`` with exactly one ``status_valid`` 1 to 4 cycles later. The top never has two accesses outstanding to one slice. Once high, ``capture_live_done`` and ``capture_frozen_done`` stay high until the next ``capture_start`` or core reset. ``capture_live_done``, ``capture_frozen_done`` and ``capture_idle`` are low from edge *t* + 2, where *t* is the edge at which ``capture_start`` is sampled.

Cluster port
------------

The requester issues one read of one word per request, at byte address ``{page, 9'b0} + index * bytes``, where ``index`` counts words in the page from 0. The address is aligned to the word width. The cluster answers every accepted request with exactly one ``response_valid`` pulse, in order, 2 to 8 cycles after the accepting edge, with no back-pressure. The data is the memory word as it stands at the accepting edge. Only the low 32, 64 or 128 bits of ``response_data`` are read. The requester keeps no more requests outstanding than its response buffer can hold, so a response is never lost.

Live accesses have priority on the cluster's spare port. The cluster holds ``request_ready`` low on cycles that the live design uses, which can last any number of cycles.

A notify is sampled at every edge at which ``notify_valid`` is high. It has no ready: the tracker takes one notify every cycle. The emulation clock controller guarantees that the notify of every live write is sampled at the cluster port no later than the edge at which ``freeze_acknowledge`` is first sampled high at the top port. The cluster must also make a live write visible to every spare-port read that it accepts at or after the edge at which the write's notify is sampled. A notify that ran ahead of its write could otherwise be cleared before a copy that still reads the old data.

After a core reset ends, the requester issues no request for 8 cycles, and a response that arrives with no request outstanding is dropped. During a core reset, ``request_valid`` is low and notifies and responses are ignored.

Drain port
----------

Each page copy leaves as one packet of 16 beats. Beat *d* carries bytes 32 *d* to 32 *d* + 31 of the page, little-endian (byte 32 *d* in bits 7:0). ``drain_first`` is high on beat 0 and ``drain_last`` on beat 15. ``drain_header`` holds the page header on every beat of the packet.

===== ==============================================================
Bits  Header field
===== ==============================================================
12:0  page number
15:13 slice number (inserted by the top; zero at a slice's own port)
17:16 word width code of the descriptor (code 3 appears as 2)
18    pass: 0 live, 1 frozen
23:19 descriptor index
31:24 capture sequence number
63:32 zero
===== ==============================================================

The top's drain merge is a tree of 2:1 packet round-robin nodes: a node switches input only between packets. While every slice has a record ready, each slice gets one packet in eight and the drain carries a beat on every cycle that ``drain_ready`` is high. A slice offers the first beat of a record only when all 17 of its wide lines are in the banks, so a packet, once started, is never delayed by the slice's cluster port.

``drain_data``, ``drain_header``, ``drain_first`` and ``drain_last`` are defined only while ``drain_valid`` is high. The last merge node holds up to two beats and its ready toward the tree is a register, so ``drain_ready`` is sampled by registers alone and can arrive late in the cycle.

The host keeps the last copy of each page that it receives for a capture. A core reset can end a packet without ``drain_last``. The host drops a packet that a ``drain_first`` interrupts.

Capture
-------

Software writes descriptors to the slices it will use, then writes ``CAPTURE_CONTROL`` with the slice mask and ``START``. The top's capture controller takes the start only when no capture and no BIST run. It assigns the next sequence number and pulses ``capture_start`` to the enabled slices.

A slice whose map fill is still running holds the start until the fill ends. It then walks its descriptors from index 0 to ``DESCRIPTOR_ENTRIES`` - 1. An entry with a page count of zero is skipped. The pages of an entry are ``base_page`` to ``base_page + page_count - 1``, modulo 8192.

Live pass. For each descriptor in order, and for each map word that holds pages of the descriptor, the walker first clears the bits of exactly those pages of that word (one masked write of zeros through the tracker), then reads the pages in order on the spare port. A clear is issued only after the first request of the third page before the cleared word's first page, in walk order, has been accepted at the cluster port, and only while the tracker's pending-word queue has two free entries. While no two notifies are sampled within eight cycles of each other, every clear finds room. A clear that finds no room is skipped, and the walker copies its pages anyway. Their bits stay set, so the frozen pass copies them again, and ``CLEARS_SKIPPED`` counts the skip. Pages of overlapping descriptors are copied once for each descriptor. A range that wraps back into its own first map word visits that word twice, each time with its own clear and, in the frozen pass, its own map read.

Freeze. When every enabled slice has raised ``capture_live_done``, so that its last live request has been accepted at the cluster port, the top raises ``freeze_request``. When the top samples ``freeze_acknowledge`` high, the acknowledge reaches each slice through two registers. The walker then scans the map over each descriptor's range in order. For each map word with set bits in the range, it clears exactly those bits and copies those pages with the pass bit set in their headers. Frozen-pass pages therefore leave in range order, each once, under the first descriptor that holds them.

When every enabled slice has raised ``capture_frozen_done``, the top drops ``freeze_request``. Once the controller has dropped ``freeze_acknowledge`` and every enabled slice shows ``capture_idle``, the capture is done: ``CAPTURE_STATUS.DONE`` is set and the controller returns to idle.

The image that the host keeps then equals the cluster's memory at freeze for every page of every descriptor. A page written during the live pass after its clear, whether before, during or after its copy, has its bit set and costs only a recopy in the frozen pass.

Dirty tracker
-------------

Page *p* is bit *p* mod 64 of map word *p* / 64. A notify sets its page's bit and a clear clears the bits of its mask. Updates wait in a pending-word queue of four entries, and one entry is written to the map in each cycle. An update to a word that already has an entry merges into that entry, so two updates to one word on consecutive cycles take one map write. A map read by the walker returns the map word with every pending and in-flight update applied.

===================================================== ========================================================================
Case                                                  Outcome
===================================================== ========================================================================
Notify sampled at edge *t*                            seen by every walker map read issued at edge *t* + 1 or later
Notify and clear on one bit in one cycle              the bit is set (the notify counts as later)
Notify, then clear, on one bit                        the bit is clear
Clear, then notify, on one bit                        the bit is set
Notify during the map fill                            discarded (the fill sets every bit)
Clear while the queue has fewer than two free entries not issued in the live pass (skipped, counted); waits in the frozen pass
===================================================== ========================================================================

The walker issues no map read of the frozen pass before edge *F* + 2, where *F* is the first edge at which its ``freeze_acknowledge`` is sampled high. A map read's data reaches the walker two edges after the read is issued, so a notify sampled at edge *t* is in the walker's data at edge *t* + 3, inside the limit of 5. With the top's two registers, a notify sampled in the cycle in which ``freeze_acknowledge`` rises at the top port is visible to the frozen pass.

After a core reset, and after every BIST run, the tracker writes ones to all 128 map words, so the map reads all-dirty. The fill takes 128 cycles.

Bank buffer
-----------

A page record is 17 wide lines of 256 bits: a header line, then 16 data lines. The header line's bits 63:0 hold the header, and its other bits are zero. The banks hold 30 records. The reader has priority over the writer at each bank pair and never reads one pair in two consecutive cycles. A half line whose pair is being read waits one cycle in its column's holding register. The order of records at the drain is the order of their pages at the cluster port.

Configuration registers
-----------------------

AXI4-Lite on ``cfg_clk``, 32-bit data, 16-bit byte address. Address bits 1:0 are ignored. The register block serves one access at a time. A write needs both its address and its data. When a write and a read are both waiting, the write is served first. Bytes whose ``axi_wstrb`` bit is low keep their value. A read of an unmapped address, or a write to one, is answered ``SLVERR`` with read data zero. Write-only bits and bits that no field names read as zero.

Global registers:

====== =================== ======= =======================================================================================================================================================================================================================================================================================
Offset Register            Access  Fields
====== =================== ======= =======================================================================================================================================================================================================================================================================================
0x000  ``IDENTITY``        RO      0x514D4345
0x004  ``CAPTURE_CONTROL`` RW      7:0 ``SLICE_ENABLE`` (reset 0). 8 ``START``, write 1 to start, reads 0
0x008  ``CAPTURE_STATUS``  RO, W1C 0 ``BUSY``, from the taken start until ``DONE`` has been set. 1 ``LIVE``, from the taken start until ``freeze_request`` rises. 2 ``FREEZE_REQUEST``. 3 ``FREEZE_ACKNOWLEDGE``. 4 ``DONE`` (W1C). 5 ``START_REFUSED`` (W1C). 6 ``CORE_RESET``. 15:8 ``SEQUENCE`` of the last start taken
0x00C  ``MBIST_CONTROL``   RW      0 ``START``, write 1 to start, reads 0. 1 ``BUSY``. 2 ``REFUSED`` (W1C). 3 ``DONE``, all 40 macros done
0x010  ``MBIST_DONE_LOW``  RO      19:0 done of macros 0 to 19
0x014  ``MBIST_DONE_HIGH`` RO      19:0 done of macros 20 to 39
0x018  ``MBIST_FAIL_LOW``  RO      19:0 fail of macros 0 to 19
0x01C  ``MBIST_FAIL_HIGH`` RO      19:0 fail of macros 20 to 39
====== =================== ======= =======================================================================================================================================================================================================================================================================================

Macro *m* = 5 *s* + *k* is macro *k* of slice *s*, where *k* 0 to 3 are banks 0 to 3 and *k* 4 is the dirty map.

Slice window *s* starts at 0x1000 + 0x100 *s*. The top passes the low 8 address bits to the slice as ``config_address``:

============ ================== ====== ======================================================================================================================================================================================================================
Offset       Register           Access Fields
============ ================== ====== ======================================================================================================================================================================================================================
0x00 + 4 *i* ``DESCRIPTOR[i]``  RW     12:0 ``BASE_PAGE``. 27:14 ``PAGE_COUNT`` (0 unused, at most 8192). 29:28 ``WIDTH``. Reset 0
0x80         ``SLICE_STATUS``   RO     0 live pass. 1 live done. 2 frozen pass. 3 frozen done. 4 banks empty (no line in the banks, holding registers or drain queue). 5 map fill. 6 BIST busy. 12:8 BIST done. 20:16 BIST fail. 31:24 ``DESCRIPTOR_ENTRIES``
0x84         ``PAGES_COPIED``   RO     15:0 page copies started in the current or last capture, saturating
0x88         ``PAGES_RECOPIED`` RO     15:0 page copies started in the frozen pass, saturating
0x8C         ``CLEARS_SKIPPED`` RO     15:0 live-pass clears skipped, saturating
============ ================== ====== ======================================================================================================================================================================================================================

Index *i* runs from 0 to ``DESCRIPTOR_ENTRIES`` - 1. ``SLICE_STATUS`` bit 0 is high from the start, including while the start waits for the map fill. Bits 0 and 2 fall once the walker has handed the pass's last read to the requester. Bits 1 and 3 show ``capture_live_done`` and ``capture_frozen_done``, so each rises once that read has been accepted at the cluster port, and neither is set while the port holds it. A page count above 8192 reads back as written and acts as 8192. The counters clear when the slice takes a start.

Outcomes where accesses meet:

==================================================================================== ========================================
Case                                                                                 Outcome
==================================================================================== ========================================
Descriptor write from a slice's start edge until its ``capture_frozen_done`` is high ignored, ``SLVERR``
Descriptor read while a capture runs                                                 ``OKAY``, current value
Access to a slice window while the core domain is in reset                           ``SLVERR``
Slice access on the spine when ``core_rst_n`` is asserted                            ``SLVERR``
``START`` of either kind written while the core is in reset                          ignored, ``SLVERR``
Capture ``START`` with ``SLICE_ENABLE`` zero                                         refused: ``START_REFUSED`` set, ``OKAY``
Capture ``START`` while a capture or BIST runs                                       refused: ``START_REFUSED`` set, ``OKAY``
BIST ``START`` while a capture or BIST runs                                          refused: ``REFUSED`` set, ``OKAY``
Capture and BIST starts decided in one cycle                                         capture taken, BIST refused
BIST starts from AXI and the TAP in one cycle                                        one BIST run, neither start refused
==================================================================================== ========================================

The capture controller decides every start, from AXI or the TAP, in one place on ``core_clk``, so a start that is still on its way to the slices is counted as running.

The write response of a ``START`` is sent after the controller has decided, so a read that follows it sees ``BUSY`` or the refused bit. A write with ``START`` during a core reset is answered ``SLVERR``, but its ``SLICE_ENABLE`` and W1C bits take effect. A capture start and a BIST start decided in one cycle refuse the BIST start even when the capture start is itself refused for an empty mask. Writes to ``IDENTITY`` and to the ``MBIST_DONE`` and ``MBIST_FAIL`` registers are answered ``SLVERR``. So are writes to ``SLICE_STATUS`` and the three counters, which change nothing. Writes to ``CAPTURE_STATUS`` and ``MBIST_CONTROL`` are answered ``OKAY`` and their read-only bits are ignored. ``SEQUENCE`` resets to 0 with the core domain, so the first capture after a core reset is numbered 1. ``DONE`` of a capture is set once the last beat has left the drain port.

MBIST
-----

A BIST run tests all 40 macros, each slice's by its own controller, with a march test. It destroys the contents of the banks and the map, and the map reads all-dirty after the fill that follows. ``bist_done`` of a macro rises one cycle after its ``bist_fail`` is final, and both hold until the next BIST start or a core reset. ``MBIST_CONTROL.BUSY`` is high from a taken start until every slice has dropped ``bist_busy``, which includes the map fill after the march, and ``MBIST_CONTROL.DONE`` and the done bits read 0 while it is high. The done bits that AXI and the TAP read come from one ``core_clk`` register per macro. They rise in the cycle in which ``BUSY`` falls, after every fail bit of the run is final. A core reset in the middle of a run clears ``BUSY`` and these registers at one edge, so neither reader sees a done bit of the abandoned run. A BIST start that arrives during the map fill after a core reset is taken. A run takes 5,124 cycles from the slice's ``bist_start`` to its done bits, followed by the 128-cycle map fill.

TAP
---

IEEE 1149.1 controller with a 4-bit instruction register. ``trst_n`` resets the controller to Test-Logic-Reset directly, without a release synchronizer. ``tms`` must be high while ``trst_n`` rises. The controller responds to the first rising edge of ``tck`` after that. Capture-IR loads 0b0001. Test-Logic-Reset selects ``IDCODE``.

================= ====== ========= =================================================================================================
Instruction       Code   DR length Function
================= ====== ========= =================================================================================================
``IDCODE``        0b0001 32        0x1514D001
``MBIST_CONTROL`` 0b1000 1         Update-DR with 1 requests a BIST start. Capture-DR loads 0
``MBIST_STATUS``  0b1001 82        Capture-DR loads bit 0 busy, 1 refused, 41:2 done of macros 0 to 39, 81:42 fail of macros 0 to 39
``BYPASS``        0b1111 1         also every other code
================= ====== ========= =================================================================================================

The refused bit of ``MBIST_STATUS`` shows whether the last BIST start, from AXI or the TAP, was refused, and clears on a taken start. The request of ``MBIST_CONTROL`` leaves the TAP at the rising edge of ``tck`` that ends Update-DR and reaches the core domain by a four-phase handshake, so a ``trst_n`` can never look like a new request. An Update-DR that comes while the previous handshake is still completing (about 5 ``tck`` cycles) is dropped. Data registers shift toward ``tdo`` from bit 0. The status seen by the TAP passes through two-flop synchronizers, so it trails the core domain by up to three ``tck`` cycles.

Resets
------

Each raw reset is sampled by two flops of its own clock on both edges, so a domain's reset rises and falls only on its own clock. A reset pulse must last at least 4 cycles of its domain's clock. The core reset reaches every core register, in the top and in the slices, three edges after ``core_rst_n`` is first sampled low, and leaves them three edges after it is first sampled high. ``CAPTURE_STATUS.CORE_RESET`` follows one or two core cycles later, and a slice access is served normally once it reads 0. Core and configuration registers reset synchronously. The TAP resets asynchronously from ``trst_n``.

============== ========================================================================================================================================================================================================================================================================================================================================================================================================
Reset          Effect
============== ========================================================================================================================================================================================================================================================================================================================================================================================================
``core_rst_n`` Slices, merge, configuration bus and capture controller reset. A capture or BIST run is abandoned, ``freeze_request`` falls, the drain can end a packet without ``drain_last``, and BIST done and fail clear. A slice access that is on the spine, or arrives during the reset, is answered ``SLVERR``. A BIST request from the TAP that reaches the core domain during the reset is lost, one taken before the reset starts a run that the reset abandons, and the next request is taken. The map fill follows the reset. The configuration domain keeps running.
``cfg_rst_n``  The AXI4-Lite block and the bridge's configuration side reset. ``SLICE_ENABLE`` and the sticky status bits clear. AXI ready outputs are low during the reset. The core domain keeps running, including a capture. A slice access already on the spine completes in the core domain and its answer is discarded. After the reset, the bridge takes a slice access only when no older one is on the spine.
``trst_n``     The TAP resets. An MBIST start requested before the reset has already been passed to the core domain or is lost, and the order is free.
============== ========================================================================================================================================================================================================================================================================================================================================================================================================

No port accepts a transfer while the logic behind it is in reset. An access in the first cycle after a reset ends is served normally.

Test ports
----------

``scan_en`` selects the shift path of every scan chain and the test enable of every clock gate. ``test_mode`` bypasses the reset and clock-domain synchronizers so that scan controls the resets directly. Both are held low in function. Scan chains are inserted after synthesis. The RTL has the ports, with ``scan_out`` driven low.
