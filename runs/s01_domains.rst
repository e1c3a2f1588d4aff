First synthesis and the choice of DOMAINS
=========================================

The partition was synthesized at the slow corner (RVT and LVT, no SLVT) at three settings of
``DOMAINS`` from commit f2bc7a5, with the whole RTL and its eighteen macros. Counts are from the
synthesis report (``synth_counts.txt``), before the scan swap, buffers and inverters included.

.. list-table::
   :header-rows: 1

   * - DOMAINS
     - cells
     - cells without buffers
     - flip-flops
     - cell area (um2)
   * - 16
     - 108,608
     - 86,295
     - 25,925
     - 16,223
   * - 12
     - 88,954
     - 69,684
     - 21,729
     - 13,281
   * - 8
     - 69,486
     - 53,580
     - 17,533
     - 10,352

The requirements estimate 63,000 cells for a partition at 16 domains. The design is far above that
at 16, mainly because every queue keeps its head header in flops (about 7,900 flip-flops at 16
domains), the IDO buckets take 2,304 more, and each of the 2 x ``DOMAINS`` windows has a 64-bit
base register and comparator. At 8 domains the count drops by 36 %, close to the 40 % that the
requirements give, and 8 is the setting nearest 63,000 within the accepted range of 8 to 16.
``DOMAINS`` is set to 8.

The planned size is corrected accordingly: about 70,000 cells per partition at 8 domains, rather than
63,000. Nothing was padded or cut. The top's own logic came to 15,375 cells with the partitions as
black boxes, below its 28,000 estimate, because the estimate counted an egress FIFO that the plan did
not take.

The synthesis estimate of the worst path at 869.565 ps is 25 ps of slack at 8 domains (grant select
through the 24:1 head multiplexer into the beat scheduler's slot register). It is judged again after
the scan swap and placement.
