Function checks: bench, coverage and mutants
============================================

The testbench ``quarry_mce_tb`` has twelve runs and takes about 21 s on the RTL at both levels, the slice being tested where it stands as ``dut.u_slice0`` to ``dut.u_slice7``. The slice's figures come from its sign-off on run slice-13 (commit 3e065cb's bench, ``runs/slice_rebuild.rst``), and the top's from ``signoff run --only design,bench,coverage,mutants`` at commit 1823473, the bench that catches survivor 109 below.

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

Not checked here
----------------

The BIST fail logic cannot be driven from the ports with good macro models, and no committed test runs a faulty macro model, so the setting of ``bist_fail`` is not checked. Gate-level simulation of the netlists (``gatesim``) has not been run.
