Scoreboard size
===============

``SB_ENTRIES`` is set from the cell count of the first synthesis and the throughput that the
workload run measures at each size.

The first synthesis at 32 entries gave 81,581 cells (17,397 um2 with macros) and the first
placement 86,919 instances, taps included (`place_first.rst`_). The scoreboard and the snoop
and response reconstructor hold most of it, and both scale with the entry count, so the
smallest size that keeps the throughput comes nearest 50,000 placed instances. No size in the
allowed range reaches it.

The workload run (``+test=workload``, 40-cycle round trip to the first CompData beat) was run
with the top's default changed in a scratch copy of the RTL at commit 7566b27:

.. list-table::
   :header-rows: 1

   * - ``SB_ENTRIES``
     - ``replay_cycles_per_request``
     - meets 2.0
   * - 24
     - 2.281
     - no
   * - 26
     - 2.110
     - no
   * - 28
     - 1.995
     - yes
   * - 30
     - 1.987
     - yes
   * - 32
     - 1.977
     - yes

The plan's bound of (L + 9) / 2 = 25 entries is too low, because an entry is held for about
15 cycles of the engine's own pipeline beside the round trip, not 9. At 28 entries the figure
is within 0.3% of the goal, which one more register stage in the request path would use up.
We therefore set 30 entries, which leaves about four cycles of pipeline margin. At 30 the
payload still fits one fakeregfile_32x46.

After the change, the twelve bench runs at commit 213790a plus this change gave the same
results as at 32 entries, with 1.987 cycles per request (the ``errors`` run fails on the drain
fault that the pending list held then, as it does at 32).

.. _place_first.rst: place_first.rst
