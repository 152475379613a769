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

Open
----

- The port's output paths start at a read pointer copy and pass a mux, so they take about 435 ps of the 450 ps that the 550 ps budget leaves. The drain pins fill the east edge from the spine to the die's corner (about 100 um), and the muxes of the far bits sit between the entries and their pins.
- ``drain_ready`` reaches the input ready registers through about six gates and a long wire, with 12.8 ps to spare at the tree stage.
