Slice on the half-pitch grid (slice-11)
=======================================

Slice-11 is the slice of commit 808ee67 (core M5 straps at 2.7 um, ``runs/slice_grid_pitch.rst``) built by ``make final-slice THREADS=8``. Its stages up to detailed routing passed, and its ECO did not finish. Sign-off was then run on the routed database without the ECO, to measure the grid.

Stages
------

.. code-block:: text

   stage 04_place: worst setup slack -24.2 ps, tns -554.5 ps, utilization 0.486, 26301 cells, 10.2% SLVT
   stage 05_cts: SS setup 0.2 hold 23.0 ps, FF setup 189.4 hold 8.0 ps, core_clk ss latency 388.8 skew 28.4 ps
   stage 06_groute: SS setup 5.9 hold 24.0 ps, FF setup 178.5 hold 9.8 ps, utilization 0.555, 30553 cells
   stage: detailed route violations 0

Detailed routing took about 90 minutes on eight threads (13,685 violations after the first pass, 2,767 after the second, 0 after the sixth).

ECO
---

On the extracted routed database the ECO read SS setup 21.9 ps, SS hold 13.6 ps and FF hold 1.4 ps. It mended 84 nets over its 290 ps slew bar (48 drivers resized, 96 buffers added), added 27 hold buffers, and released 439 nets. Its detailed route then went as follows:

.. code-block:: text

   [ERROR DRT-1231] Pin u_requester.response_data_q\[51\]_reg/SE does not have access point
   stage: u_requester.response_data_q\[51\]_reg: 33 neighbours legalized again, 17 nets lose their wires
   [ERROR DRT-1231] Pin cluster_request_width\[0\]_reg/SI does not have access point
   stage: cluster_request_width\[0\]_reg: 21 neighbours legalized again, 4 nets lose their wires
   stage: detailed route violations 2597
   stage: eco: 150 cells added, 439 nets rerouted, 91.3 min

The third route reached 2,597 violations in its fifth pass and kept exactly that count to the 64th. They are shorts (1,114), end-of-line keep-outs (728) and metal spacing (500), mostly on M2 to M4, spread over both columns rather than gathered at the new cells. The stage stopped on them and ``make`` removed ``06_eco.odb``. Slice-10's ECO, on the 5.4 um grid, routed clean, so the denser M5 grid is the likely cause, but that was not shown. The ECO's rule of padding the cell that the router names and legalizing its neighbours again did not serve here, and the fall-back that reroutes every signal net was never reached, since the third route ended without an error.

Sign-off on the routed database
-------------------------------

The final stage and the GDS were written by the flow's scripts in a build outside the repository from ``06_route.odb`` in place of the ECO's database, and ``signoff run signoff/quarry_slice.toml -D build=...`` judged them. This is a measurement, not a result of ``make``.

.. code-block:: text

   PASS  ir           drop/VDD: 0.27127 % (at most 0.4), 1.71 mV at u_bank2.u_macro (72.191, 51.504)
                      drop/VSS: 0.27032 % (at most 0.4), 1.7 mV at u_bank2.u_macro (72.191, 51.504)
   FAIL  electrical   slew/func/SS: 172 pins over; worst hold3969/Y 0.4477 ns (at most 0.32)
   SIGNOFF FAIL quarry_slice (not signed off): 27 passed; failed: ir, electrical

The IR check failed only on its pending row, which nothing failed under. Every other check passed, DRC, LVS, equivalence, gate-level simulation, mutants and coverage among them.

=================================== =================== ===================
Figure                              slice-10            slice-11, no ECO
=================================== =================== ===================
Static IR drop, VDD / VSS           0.68% / 0.71%       0.27% / 0.27%
Setup / hold, worst mode and corner +2.4 / +5.0 ps      +9.5 / +4.2 ps
Pins over the 320 ps slew limit     0                   172 at SS
Virus power                         45.5 mW             45.5 mW
core_clk skew, port skew            41 ps, within 50    33.2 ps, 15.1 ps
Utilization after the last stage    55.9%               55.5%
=================================== =================== ===================

.. figure:: pictures/ir_signoff_slice11_vdd.png

   VDD drop of slice-11 at virus power, from the sign-off run's voltage file, drawn by ``scripts/ir_map.py`` from 0 (dark blue) to the slice's 2.52 mV share (red). The VSS map is ``ir_signoff_slice11_vss.png``.

Open
----

- The ECO must finish on this grid. Routing the released nets again with every other wire kept did not converge, so the next attempt should release every signal net at the first stop and route on the kept guides.
- The slice's views, and so the top, cannot be built by ``make`` until it does.
