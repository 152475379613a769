Drain port and merge node trials (top-B to top-E)
=================================================

Run top-11 left two kinds of miss in the merge tree after routing: the grant register of a merge node drove 290 mux selects along the spine (-58.2 ps at SS), and ``drain_ready`` reached the port node's 288 output registers through a buffer tree and a hold mux, whose spread left no room between the path's setup and hold bounds. Four trials took the top from synthesis to the tree stage, or to global routing, on RTL changes for these paths (design review rows DR-26 and DR-27).

The trials ran the Makefile's stage scripts at three threads in build folders outside the repository, each on a worktree of its commit. The slice had not been rebuilt yet on this machine, so their slice views were written from slice-13's global-routed database (the same database as slice-11 and slice-12) by a scratch copy of the views script that reads global-route parasitics instead of an extraction. Those views give a slice latency of 292.1 ps at SS, against 277.7 ps on slice-12's final views, so the trials compare with each other and not with top-11's figures.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Change
     - Placement, worst setup (ideal clocks)
     - Tree stage, SS setup / FF hold
   * - top-B
     - 39b76a5
     - grant and skid valid copied by 29-bit group
     - -18.3 ps, ``drain_ready`` to the 288 drain output registers
     - stopped
   * - top-C
     - 296f52a
     - two-entry output buffer at the port node
     - -38.0 ps, ``drain_ready`` through the count to the input readies
     - +12.8 ps / -26.7 ps
   * - top-D
     - bf6b56e
     - ``drain_ready`` written as the last select of its registers
     - -66.6 ps, the same path
     - -9.7 ps / -10.9 ps
   * - top-E
     - 3886b96
     - read pointer copied by 16-bit group, drain clock offset removed
     - -18.1 ps
     - -2.9 ps / -21.9 ps

In top-B ``drain_ready`` still reached every drain output register, and the grant paths were gone from the worst list. In top-C the port node's buffer took ``drain_ready`` off the data registers, but the count logic put it six gates and a 220 um wire in front of the input ready registers, which the placer leaves next to the upstream nodes they drive. Top-D rewrote those next values with ``drain_ready`` as the last select. ABC maps the cone again for its own depth, so the gates stayed (AND2, OR3, AO21, AND3 and four wire buffers in placement), and the tree stage read the port's output paths as the worst, from a read pointer copy that drove 48 loads through two buffers:

.. code-block:: text

   u_drain_node6.g_buffer.read_pointer_reg/QN    69.4   828.9
   place6081/Y (BUFx10)                          38.1   867.0
   wire7528/Y (BUFx16f, 48 loads)                61.1   928.1
   _17465_/Y (NAND2x1)                           91.8  1019.9
   _17466_/Y (OA21x2)                            44.1  1064.0
   four buffers to the pin, output1744/Y        127.9  1191.9
   drain_header[10]                                    slack -9.7 ps

Top-E copies the read pointer for every 16 bits instead of 29, and the 30 ps clock offset of the drain registers goes, since no data register takes ``drain_ready`` any more. Its tree stage needed 15 leaf delay buffers against 102 in top-C, with the registers from -13.4 to +16.8 ps of the mean. The worst setup is the port's header bits at the far end of the pin row, where the mux sits about 100 um from its pin:

.. code-block:: text

   u_drain_node6.g_buffer.read_copy[16]_reg/QN (quarry_mce) drain_header[4] (output)   -2.90
   u_drain_node6.g_buffer.read_copy[16]_reg/QN (quarry_mce) drain_header[0] (output)    5.95
   drain_ready (input)   u_drain_node6.input0_ready_reg/D                                12.79

The FF hold misses at the tree stage are the cluster ready inputs into the slices' pins (-21.9 ps), which the global route stage repairs.

Top-E went on through global routing, where the port's ready registers, still next to the upstream nodes, set the worst setup and the spine's stage registers the worst hold, both on clock arrivals that had spread again after the stage's last global route:

.. code-block:: text

   stage 06_groute: SS setup -74.2 hold 10.2 ps, FF setup 97.3 hold -40.1 ps, core_clk ss latency 767.6 skew 106.5 ps
   drain_ready (input)  u_drain_node6.input0_ready_reg/D                    -74.19
   stage_data[85]_reg/QN  u_drain_stage3.skid_beat[85]_reg/D (hold, FF)     -40.15

Two floorplan changes followed, each judged at placement on top-E's synthesis:

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Change
     - Placement, worst setup (ideal clocks)
   * - top-F
     - 7120304
     - the port node's two input ready registers, found after ``drain_ready``, in a 14 x 12 um region beside its pin
     - -37.4 ps, ``read_copy[13]`` to ``drain_data[218]``, with ``drain_ready`` into the ready registers gone from the list
   * - top-G
     - 3e065cb
     - drain pins three M4 tracks apart from the spine's north edge up (about 47 um) instead of over the whole edge (115.7 um)
     - +13.2 ps

In top-F the far output bits still ran about 100 um from their mux to the pin, through three repeaters and the port buffer (``NAND2x1``, ``OA21x2``, then 128 ps of buffers). Packing the pins near the end of the merge tree in top-G removed that wire. Run top-12 is ``make final-top`` on these changes and slice-13's views (``runs/top_fourth_pass.rst``).

Clock routing layers
--------------------

The spread of the clock arrivals between global routes was measured on top-E's tree-stage database, with the global route alone repeated in one session and the arrivals read each time:

.. code-block:: text

   route 1, clock M4-M7: mean 760.3 ps, registers -31.4 to +34.0 ps
   route 2 (same netlist), clock M4-M7: mean 761.8 ps, registers -33.0 to +41.7 ps
   route, clock M6-M7: mean 726.1 ps, registers -35.8 to +45.3 ps
   route again, clock M6-M7: mean 726.1 ps, registers -35.8 to +45.3 ps
   route, clock M5-M7: mean 752.4 ps, registers -39.9 to +41.8 ps
   route again, clock M5-M7: mean 752.4 ps, registers -39.9 to +41.8 ps

A repeated route of the same netlist moved the latest register by 8 ps after the session's first route, and not at all between two later routes with the same layers. The larger moves between the stage's balance passes (30 ps of the mean in top-E) therefore come mostly from the buffers that each pass adds and the placement around them. That was inferred from these figures and not measured pass by pass. Clock wires on M6 and M7 alone would take 34 ps off the insertion delay, about 3 ps of each port path's derate; the flow keeps M4 to M7, since the tree is balanced on M5 estimates and the change was not taken through a tree stage.

Open
----

- The port's output paths start at a read pointer copy and pass a mux, so they have less room than from a register. With the pins packed they are no longer among the worst paths in top-12.
- ``drain_ready`` reaches the read pointer copies through the pointer's next value, 4.7 ps to spare in top-12 at global routing.
