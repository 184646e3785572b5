Placement: the scan enable net
==============================

The first full-size run stopped in timing-driven global placement. Its first repair pass
reported no progress for over fifteen minutes, at one thread::

   [INFO GPL-0101]    Iter: 268, overflow: 0.635, keep resizer changes at: 1, HPWL: 482523769
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     77797

Cause
-----

After the flops are swapped for scan flops and their test enables tied, ``scan_en`` is one net
with 20,976 loads (every SE pin of 20,514 scan flops, 444 unit clock gates and the scan output
gates). The next largest net had 2,575. With that net marked ``dont_touch`` in a separate
session, the same repair finished in 150 s, so the repair of ``scan_en`` was the stall. The run
was stopped.

Fix
---

The stitch step now splits ``scan_en`` by location before repair sees it: one cell for each
10 um tile of loads (330) and one for each 50 um tile above those (20).

- The second run used buffers marked ``dont_touch`` so that buffer removal ahead of
  timing-driven placement would keep them. Repair then failed on the trunk net::

     [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_en_trunk_1/A' is dont_touch. Cannot insert a buffer.
     [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

- The third run uses inverters in both levels, which keeps the polarity, survives buffer
  removal and leaves repair free to size and buffer. Its first repair pass finished::

     final |     +4.8% |     841 |    3747 |          1304 |         0

  The run reached detailed placement. Its figures were not read before the RTL changed and the
  next run rebuilt every stage, so they are not kept here.

.. list-table::
   :header-rows: 1

   * - run
     - ``scan_en`` split
     - first repair pass in global placement
   * - place-1
     - none, 20,976 loads
     - no result after 15 min, stopped
   * - place-2
     - ``dont_touch`` buffers
     - RSZ-3006
   * - place-3
     - 330 + 20 inverters
     - done, 3,747 buffers added
