Function checks: bench, coverage and mutants
============================================

The testbench ``quarry_mce_tb`` has twelve runs and takes about 16 s on the RTL at both levels, the slice being tested where it stands as ``dut.u_slice0`` to ``dut.u_slice7``. The figures below come from ``signoff run --only lock,design,bench,coverage,mutants`` at commit 64689cb, on the RTL of release 1.2, whose ``axi`` and ``live`` runs also hold the scenarios of its three faults (``runs/release_1_2.rst``). The slice's sign-off on slice-14 gave the same.

======== ======================= ======================= ================ ================
Level    Mutants, all            Mutants, control        Lines            Branches
======== ======================= ======================= ================ ================
slice    29 of 30 (bar 26)       20 of 20 (bar 14)       659 of 659       317 of 318
top      28 of 30 (bar 26)       18 of 20 (bar 14)       1,171 of 1,171   575 of 578
======== ======================= ======================= ================ ================

Throughput of the virus run: ``slice_page_cycles`` 33.76 (limit 34) and ``drain_page_cycles`` 16.00 (limit 16). Page times with the port free, 128.00, 65.00 and 33.12 cycles for 32-, 64- and 128-bit words.

Survivors
---------

The first draws left 6 survivors in the slice (24 of 30) and 6 at the top. Each got a test: a cluster that raises ``request_ready`` only in answer to ``request_valid``, a BIST run timed against its 5,124 + 128 cycles, a capture started inside the map fill, a page count with bit 9 set and one above 8192, and descriptors sharing one map word whose later page is written after its live copy. The draw on the RTL with the drain port's two-entry buffer (commit 3886b96) left a sixth at the top, the walker's ``capture_live_done`` inverted in slice 5, which flips the slice's busy and waiting flags every cycle until its first capture. The bench's ``core_reset`` run now leaves each slice out of one capture after a core reset and checks that it stays idle through the freeze, which catches it. The six listed below were each worked through by hand, and none can be seen at the ports with this design. They are listed as weaknesses of the bench, not as proved equivalences:

============================================================ ============================================================================================
Mutant                                                       Why no run sees it
============================================================ ============================================================================================
tracker ``entry_valid[1]`` stuck at 0 in the notify merge    A notify to a word queued in slot 1 takes a second entry. Both are written in order, so only queue occupancy changes, which can at most move a skipped clear.
tracker ``queue_mask[12]`` stuck at 1 in the forwarding      Needs the write stage and a queue entry on one word during a read. An update to the word leaving the queue merges into it, so this never occurs.
tracker ``write_word == map_read_word`` stuck at 0           A collision needs a notify three cycles before a frozen read of that word. The walker's first frozen read comes later than the last legal notify.
bank buffer ``bank_write[3]`` stuck at 1 in the enable       Adds idle reads of bank 3 whose data no output uses.
tracker ``notify_word == clear_word`` stuck at 0             A notify and a clear to one word in one cycle take two entries applied in order, with the same map result.
TAP synchronizer ``test_mode`` arm                           Used only in scan test, where ``test_mode`` is high. The bench holds it low, as the specification requires in function.
============================================================ ============================================================================================

Coverage leaves the walker's wait for clear room in the frozen pass (no notify arrives while ``freeze_acknowledge`` is high) and the ``test_mode`` arms of both synchronizers. No exclusion is used.

Notify latency of the dirty tracker
-----------------------------------

The top-level bench sees the dirty map only through recopied pages, so it gives the window after ``freeze_acknowledge`` in which a notify is still recopied (``notify_window_cycles``) and not the latency itself. ``make notify-latency`` measures the latency on the tracker, the map wrapper and the macro model alone (``tb/quarry_dirty_tracker_tb.sv``, Verilator). It drives a notify at edge *t* and a map read issued at edge *t* + *k*, for *k* from 0 to 8, from a cleared word each time. It then checks two notifies to one word on consecutive edges, the three orders of a notify and a clear on one bit, and 30 phases of a notify and a map read on every edge against a model that requires every notify up to the edge before the read. At the commit that adds the bench, whose RTL is that of commit aa7b9b3:

.. code-block:: text

   page 165 seen by reads at t+0 to t+8: 011111111
   notify seen by map reads issued from t+1 on, whose data reaches the walker 2 edges later
   FIGURE notify_visible_cycles 3
   pages 323 and 380 seen by reads at t+1+0 to t+1+8: 111111111 and 011111111
   FIGURE map_forward_cycles 3
   stress: every notify reaches the walker by t+3
   notify-latency: pass

A notify is in the walker's data three cycles after the edge that samples it, the interface specification's figure, against the limit of 5. The second of two notifies to one word on consecutive edges reaches the walker as fast as a single one, because it merges into the first one's pending entry. ``make notify-latency-bad`` builds the same bench with one more register between its notify drive and the tracker. The figure becomes 4 and the bench fails, as it must:

.. code-block:: text

   FIGURE notify_visible_cycles 4
   FAIL notify_visible_cycles 4 above the specified 3
   the notify latency bench rejected the late notifies, as it must

The bench runs in CI and in ``make signoff`` from the commit that added it. It was not part of run signoff-2, whose commit comes before it.

Not checked here
----------------

The bench sees done and fail of every macro, and drives a stuck bit in two macro models in ``+test=bist_fail``. The sign-off's gate-level simulation runs the bench on the synthesized and final netlists of both levels. No simulation here has gate or wire delays, so glitches on crossings are left to the crossing check.
