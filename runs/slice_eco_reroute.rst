Slice ECO on the half-pitch grid (slice-12)
===========================================

Slice-12 is slice-11 with a new routing step in its ECO. The stages up to detailed routing are those of slice-11 (commit 808ee67): ``make final-slice THREADS=8`` at commit 8e4c6cb ran the global route stage again, since its script had changed for the top only, and the database came out identical (same SHA-256), so the detailed route of slice-11 was kept by the Makefile's content stamps. Only the ECO and what follows it ran again.

First attempt (commit 8e4c6cb, eight threads)
---------------------------------------------

The ECO made the same edits as in slice-11 (84 nets over the 290 ps slew bar, 48 drivers resized, 96 buffers added, 27 hold buffers, 439 nets changed). On a pin without an access point it now released the nets of the named cell without moving anything, and after a second stop released every signal net and routed again on the kept guides:

.. code-block:: text

   [ERROR DRT-1231] Pin u_requester.response_data_q\[51\]_reg/SE does not have access point
   stage: 1 pins without access, 5 nets lose their wires
   [ERROR DRT-1231] Pin cluster_request_width\[0\]_reg/SI does not have access point
   stage: 1 pins without access, 4 nets lose their wires
   stage: 28573 signal nets routed again on the kept guides
   stage: detailed route violations 2600

The two stops named the same pins as in slice-11, at the same pass. ``u_requester.response_data_q[51]_reg`` and its neighbours in the row stand where the detailed route of slice-11 had left them, so the missing access comes from the wires kept around the cell, not from its placement. The full release then ran without a stop, but its passes went 16,179, 5,235, 5,052, 2,600 and stayed at 2,600 to the 64th, each later pass taking under a second. The first detailed route of the same database, in a session of its own, had gone 13,685, 2,767, 2,657, 117, 18 and 0.

The 2,600 are the mix that slice-11's ECO kept (1,117 shorts, 728 end-of-line keep-outs, 500 metal spacing, 105 cut spacing, mostly M2 to M4), in clusters in both columns. Two routes in slice-11 and this one, each the second or third ``detailed_route`` of one session, stalled in the same way, while no first route of a session has. The router's state after a stopped run is the likely cause; it was not shown further.

Second attempt (commit 4d56bca, ten threads)
--------------------------------------------

The ECO now releases every signal net after its edits and calls ``detailed_route`` once.
The edits were those of the first attempt, and the route went as the first route of the database had:

.. code-block:: text

   stage: 28582 signal nets routed again on the kept guides
   [INFO DRT-0199]   Number of violations = 13579.
   [INFO DRT-0199]   Number of violations = 2635.
   [INFO DRT-0199]   Number of violations = 2452.
   [INFO DRT-0199]   Number of violations = 170.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   stage: detailed route violations 0
   stage 06_eco: SS setup 21.5 hold 15.1 ps, FF setup 184.7 hold 7.6 ps, core_clk ss latency 420.9 skew 26.1 ps
   stage: eco: 150 cells added, 439 nets rerouted, 65.8 min

Setup and hold stayed within 1.5 ps of the routed database before the edits (SS setup 21.9 ps, SS hold 13.6 ps, FF hold 1.4 ps, which the hold buffers raised to 7.6 ps). The new wires left four pins over the 320 ps limit on the ECO's extraction, up to 332.9 ps, on two nets of 5 loads driven by ``BUFx2_ASAP7_75t_L`` buffers. The final stage (commit 4273e4e) now swaps such a driver to the next faster flavour of the same footprint, which moves no wire:

.. code-block:: text

   stage: 2 drivers of nets over the slew limit take a faster flavour
   stage 06_final: SS setup 21.5 hold 15.1 ps, FF setup 184.7 hold 7.6 ps, core_clk ss latency 420.9 skew 26.1 ps

The views stage then wrote a mean register latency of 277.7 ps at SS, 212.6 ps at TT and 174.9 ps at FF (slice-11's routed database before its ECO: 274.1, 209.4 and 172.0 ps).

Sign-off
--------

``signoff run signoff/quarry_slice.toml -j 6 --record`` on the build of ``make final-slice`` at commit 4273e4e, with the rows ``quarry_slice:electrical`` and ``quarry_mce:levels`` taken off the pending list (a first run with them still there failed only on "nothing fails under the pending row"):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS quarry_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== =================== =================== ===================
Figure                              slice-10            slice-11, no ECO    slice-12
=================================== =================== =================== ===================
Setup / hold, worst mode and corner +2.4 / +5.0 ps      +9.5 / +4.2 ps      +12.6 / +7.6 ps
Pins over the 320 ps slew limit     0                   172 at SS           0
Static IR drop, VDD / VSS           0.68% / 0.71%       0.27% / 0.27%       0.27% / 0.27%
Virus power                         45.5 mW             45.5 mW             45.6 mW
core_clk skew, port skew            41 ps, within 50    33.2 ps, 15.1 ps    27.4 ps, 16.5 ps
Cell area                           4,212.6 um2         4,185.0 um2         4,204.8 um2
Mutants, lines, branches            29 of 30            29 of 30            29 of 30, 100%, 99.7%
=================================== =================== =================== ===================

The one surviving mutant is the tracker's ``entry_valid[1]`` in the notify merge, listed with its reasoning in ``runs/function_checks.rst``. The IR figure rests on the SRAMs' abstract power models and is an estimate.

With nothing pending at the slice, ``signoff run signoff/quarry_slice.toml -j 6 --release`` was then run on the same build at commit 6b60c2d (working tree, not a clean checkout):

.. code-block:: text

   PASS  record       23 of 23 items passed
   SIGNOFF PASS quarry_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is not the release of the design, which needs the top and a clean checkout.
