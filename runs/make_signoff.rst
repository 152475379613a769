Whole sign-off runs (make signoff)
===================================

Run signoff-1 at commit d610de8
-------------------------------

``make signoff`` (``SIGNOFF_CORES=10 THREADS=8``) ran in a clean clone of commit d610de8 whose ``build/`` linked to the cache that holds slice-13 and top-12. Every stage stamp of both levels equalled the content of that commit's inputs, so no stage ran again and only the GDS were streamed. The databases are therefore those of slice-13 (``make`` at commit dff7054, final stage again at 0e142c7) and top-12 (stages up to routing at 3e065cb, ECO at 5a9a718, final stage at 0e142c7). The clone had no locked limits beside it, so the lock check had nothing to compare (N/A). The run took about 3 h 50 min:

.. code-block:: text

   pass  layouts (57 s)
   pass  signoff-slice (1214 s)
   FAIL  signoff-top (7777 s)
   FAIL  record       22 of 24 items passed, 0 s
           fail excepted_endpoints: 1984, recorded as 1904 (within 0.02)
           fail exceptions: 20, recorded as 19 (within 0.02)
   OPEN  ir           0 of 2 items passed, 7302 s
   open  floorplan (4 s), listed in signoff/pending as floorplan.utilization
   open  flat-timing (1976 s), listed in signoff/pending as flat-timing
   signoff: 17 passed, 2 open, 1 failed
   SIGNOFF PASS quarry_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL quarry_mce (not signed off): 27 passed; failed: record; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Every figure equals the earlier runs on the same databases: slice setup +12.6 ps, hold +7.6 ps, power 45.58 mW, IR 0.27% per rail; top setup +32.0 ps, hold +2.8 ps, power 376.8 mW, 0 DRC violations in the 357 windows drawn, LVS clean. The project's scripts gave the figures of top-12's record (``runs/top_fourth_pass.rst``): scan shift through 4 slice and 8 top chains, four-state, SLVT share 10.4% and 1.3%, SRAM floors, grid-only IR split at 7.97 and 13.40 mV, bump table and clock report pass, and each bad twin fails as it must.

The top's only failure is its record. Top-12's figures were recorded before the false path on the scan inputs in func and mbist was replaced by a 10 ns bound without a hold check, which counts as one more exception over 80 more endpoints. ``signoff run signoff/quarry_mce.toml --only exceptions --record -j 4`` on the same build (85 min) renewed those two figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5102 s
   N/A   record       3 figures were written to runs/signoff.csv, not compared
   figures: exceptions=20 excepted_endpoints=1984 max_delays_ns=11
 The top's IR stays a ``tool:`` row. It was tried again in this run and reads the same 4.14% and 4.10%, because sign-off still draws each slice's current at one point.

Not run in signoff-1: the stages themselves, since no input had changed, and the release bars, which ``scripts/signoff.sh`` now adds at a level with no pending row of its own.

Release bars of the slice
-------------------------

``signoff run signoff/quarry_slice.toml --release -j 5`` ran on the same build from a clean clone of commit e6f22df placed beside the locked limits, so that the lock check compared them (34 min):

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS quarry_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

